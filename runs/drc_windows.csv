window,column,row,first_draw,draws
0,0,0,seed79,seed79
1,1,0,seed3,seed3 seed42
2,2,0,seed42,seed42
3,3,0,seed6,seed6
4,4,0,r26,r26 seed40 seed46 seed34
5,5,0,seed11,seed11 seed46 seed79
6,6,0,seed11,seed11 seed46 seed42
7,7,0,seed11,seed11 seed79
8,0,1,seed46,seed46 seed35
9,1,1,seed6,seed6 seed40
10,2,1,seed40,seed40
11,3,1,seed40,seed40
12,4,1,seed3,seed3 seed68 seed34 seed79
13,5,1,r26,r26 seed68 seed35
14,6,1,seed6,seed6 seed46 seed68 seed79 seed42
15,7,1,r26,r26 seed34 seed42
16,0,2,r26,r26 seed6 seed34
17,1,2,seed6,seed6
18,2,2,seed11,seed11
19,3,2,seed11,seed11 seed42
20,4,2,seed6,seed6 seed68 seed34
21,5,2,seed3,seed3 seed42
22,6,2,seed35,seed35
23,7,2,seed6,seed6 seed40 seed35 seed42
24,0,3,seed46,seed46
25,1,3,seed11,seed11 seed40 seed68 seed79 seed42
26,2,3,seed34,seed34
27,3,3,seed3,seed3 seed79
28,4,3,r26,r26 seed35 seed42
29,5,3,seed11,seed11 seed46 seed68 seed35
30,6,3,r26,r26 seed34
31,7,3,seed46,seed46 seed68 seed42
32,0,4,seed35,seed35 seed79
33,1,4,seed11,seed11 seed3 seed42
34,2,4,seed68,seed68
35,3,4,seed40,seed40
36,4,4,r26,r26 seed6 seed11 seed68 seed34
37,5,4,r26,r26 seed3 seed46 seed34
38,6,4,seed6,seed6 seed68
39,7,4,seed68,seed68 seed35
40,0,5,seed6,seed6 seed35
41,1,5,seed40,seed40 seed34
42,2,5,seed68,seed68
43,3,5,r26,r26 seed11 seed46 seed35 seed34
44,4,5,r26,r26 seed11 seed46 seed35
45,5,5,seed3,seed3 seed68 seed42
46,6,5,seed6,seed6 seed11 seed68
47,7,5,seed46,seed46 seed34 seed79
48,0,6,seed11,seed11 seed46 seed35 seed79
49,1,6,seed3,seed3 seed42
50,2,6,seed3,seed3
51,3,6,r26,r26 seed46 seed68 seed34
52,4,6,seed6,seed6 seed40 seed34 seed79
53,5,6,seed6,seed6 seed40 seed46 seed35
54,6,6,seed3,seed3 seed40 seed79
55,7,6,seed11,seed11 seed46 seed68
56,0,7,r26,r26 seed46 seed42
57,1,7,seed3,seed3 seed46 seed68 seed35 seed34
58,2,7,seed68,seed68
59,3,7,r26,r26 seed11 seed46 seed68
60,4,7,r26,r26 seed3 seed42
61,5,7,seed3,seed3 seed40 seed34
62,6,7,r26,r26 seed3 seed40 seed68 seed35
63,7,7,seed11,seed11 seed40 seed34 seed79
64,0,8,seed6,seed6
65,1,8,seed3,seed3 seed42
66,2,8,r26,r26 seed11
67,3,8,seed6,seed6 seed40 seed46 seed68 seed35 seed34 seed42
68,4,8,r26,r26 seed40 seed46 seed35 seed42
69,5,8,seed3,seed3 seed40 seed68
70,6,8,seed6,seed6 seed11 seed3 seed34
71,7,8,seed40,seed40 seed34 seed79
72,0,9,r26,r26 seed46
73,1,9,seed3,seed3 seed40 seed46 seed35
74,2,9,seed11,seed11 seed79
75,3,9,seed11,seed11 seed40 seed34 seed79 seed42
76,4,9,seed11,seed11 seed3 seed35
77,5,9,r26,r26 seed46 seed68 seed35
78,6,9,seed6,seed6 seed11 seed68 seed42
79,7,9,seed3,seed3 seed40 seed46 seed79
80,0,10,seed6,seed6 seed3 seed79 seed42
81,1,10,r26,r26 seed6 seed40 seed79
82,2,10,seed11,seed11 seed79
83,3,10,r26,r26 seed3 seed40 seed46 seed35 seed34 seed79
84,4,10,seed3,seed3 seed35 seed79
85,5,10,r26,r26 seed68 seed34 seed79 seed42
86,6,10,seed40,seed40 seed42
87,7,10,r26,r26 seed6 seed11 seed3 seed35 seed79 seed42
88,0,11,seed6,seed6
89,1,11,seed6,seed6 seed3 seed46 seed68 seed35 seed34 seed42
90,2,11,r26,r26 seed11 seed3 seed40 seed68 seed34
91,3,11,seed6,seed6 seed11 seed35 seed79
92,4,11,seed40,seed40 seed68 seed34
93,5,11,seed11,seed11 seed46 seed35 seed79
94,6,11,r26,r26 seed6 seed11 seed46 seed79
95,7,11,r26,r26 seed6 seed40 seed34 seed42
96,0,12,r26,r26 seed35
97,1,12,seed40,seed40 seed42
98,2,12,seed6,seed6 seed46 seed68 seed35 seed34
99,3,12,seed40,seed40 seed42
100,4,12,seed6,seed6 seed40 seed34 seed42
101,5,12,seed3,seed3 seed40
102,6,12,r26,r26 seed3 seed46 seed35 seed34 seed79 seed42
103,7,12,seed6,seed6 seed46 seed68 seed35 seed34 seed42
104,0,13,r26,r26 seed11 seed3 seed35 seed34
105,1,13,seed6,seed6 seed11 seed35 seed34 seed79
106,2,13,r26,r26 seed6 seed40 seed79 seed42
107,3,13,r26,r26 seed11 seed68 seed79
108,4,13,seed46,seed46
109,5,13,seed40,seed40 seed79
110,6,13,seed11,seed11
111,7,13,r26,r26 seed68 seed35
112,0,14,r26,r26 seed3 seed40 seed68 seed79 seed42
113,1,14,seed6,seed6 seed3 seed46 seed68 seed35 seed34 seed42
114,2,14,r26,r26 seed35 seed34
115,3,14,seed11,seed11 seed3 seed42
116,4,14,r26,r26 seed79
117,5,14,seed6,seed6 seed3
118,6,14,r26,r26 seed6 seed40 seed79
119,7,14,seed6,seed6 seed40
120,0,15,seed35,seed35
121,1,15,seed11,seed11 seed46
122,2,15,seed6,seed6 seed3
123,3,15,seed46,seed46 seed68
124,4,15,seed11,seed11 seed3 seed68
125,5,15,seed11,seed11
126,6,15,seed6,seed6
127,7,15,seed3,seed3 seed34 seed79
