window,column,row,first_draw,draws
0,0,0,,
1,1,0,s3,s3
2,2,0,,
3,3,0,s6,s6
4,4,0,base,base s40 s46
5,5,0,s11,s11 s46
6,6,0,s11,s11 s46
7,7,0,s11,s11
8,0,1,s46,s46 s35
9,1,1,s6,s6 s40
10,2,1,s40,s40
11,3,1,s40,s40
12,4,1,s3,s3 s68
13,5,1,base,base s68 s35
14,6,1,s6,s6 s46 s68
15,7,1,base,base
16,0,2,base,base s6
17,1,2,s6,s6
18,2,2,s11,s11
19,3,2,s11,s11
20,4,2,s6,s6 s68
21,5,2,s3,s3
22,6,2,s35,s35
23,7,2,s6,s6 s40 s35
24,0,3,s46,s46
25,1,3,s11,s11 s40 s68
26,2,3,,
27,3,3,s3,s3
28,4,3,base,base s35
29,5,3,s11,s11 s46 s68 s35
30,6,3,base,base
31,7,3,s46,s46 s68
32,0,4,s35,s35
33,1,4,s11,s11 s3
34,2,4,s68,s68
35,3,4,s40,s40
36,4,4,base,base s6 s11 s68
37,5,4,base,base s3 s46
38,6,4,s6,s6 s68
39,7,4,s68,s68 s35
40,0,5,s6,s6 s35
41,1,5,s40,s40
42,2,5,s68,s68
43,3,5,base,base s11 s46 s35
44,4,5,base,base s11 s46 s35
45,5,5,s3,s3 s68
46,6,5,s6,s6 s11 s68
47,7,5,s46,s46
48,0,6,s11,s11 s46 s35
49,1,6,s3,s3
50,2,6,s3,s3
51,3,6,base,base s46 s68
52,4,6,s6,s6 s40
53,5,6,s6,s6 s40 s46 s35
54,6,6,s3,s3 s40
55,7,6,s11,s11 s46 s68
56,0,7,base,base s46
57,1,7,s3,s3 s46 s68 s35
58,2,7,s68,s68
59,3,7,base,base s11 s46 s68
60,4,7,base,base s3
61,5,7,s3,s3 s40
62,6,7,base,base s3 s40 s68 s35
63,7,7,s11,s11 s40
64,0,8,s6,s6
65,1,8,s3,s3
66,2,8,base,base s11
67,3,8,s6,s6 s40 s46 s68 s35
68,4,8,base,base s40 s46 s35
69,5,8,s3,s3 s40 s68
70,6,8,s6,s6 s11 s3
71,7,8,s40,s40
72,0,9,base,base s46
73,1,9,s3,s3 s40 s46 s35
74,2,9,s11,s11
75,3,9,s11,s11 s40
76,4,9,s11,s11 s3 s35
77,5,9,base,base s46 s68 s35
78,6,9,s6,s6 s11 s68
79,7,9,s3,s3 s40 s46
80,0,10,s6,s6 s3
81,1,10,base,base s6 s40
82,2,10,s11,s11
83,3,10,base,base s3 s40 s46 s35
84,4,10,s3,s3 s35
85,5,10,base,base s68
86,6,10,s40,s40
87,7,10,base,base s6 s11 s3 s35
88,0,11,s6,s6
89,1,11,s6,s6 s3 s46 s68 s35
90,2,11,base,base s11 s3 s40 s68
91,3,11,s6,s6 s11 s35
92,4,11,s40,s40 s68
93,5,11,s11,s11 s46 s35
94,6,11,base,base s6 s11 s46
95,7,11,base,base s6 s40
96,0,12,base,base s35
97,1,12,s40,s40
98,2,12,s6,s6 s46 s68 s35
99,3,12,s40,s40
100,4,12,s6,s6 s40
101,5,12,s3,s3 s40
102,6,12,base,base s3 s46 s35
103,7,12,s6,s6 s46 s68 s35
104,0,13,base,base s11 s3 s35
105,1,13,s6,s6 s11 s35
106,2,13,base,base s6 s40
107,3,13,base,base s11 s68
108,4,13,s46,s46
109,5,13,s40,s40
110,6,13,s11,s11
111,7,13,base,base s68 s35
112,0,14,base,base s3 s40 s68
113,1,14,s6,s6 s3 s46 s68 s35
114,2,14,base,base s35
115,3,14,s11,s11 s3
116,4,14,base,base
117,5,14,s6,s6 s3
118,6,14,base,base s6 s40
119,7,14,s6,s6 s40
120,0,15,s35,s35
121,1,15,s11,s11 s46
122,2,15,s6,s6 s3
123,3,15,s46,s46 s68
124,4,15,s11,s11 s3 s68
125,5,15,s11,s11
126,6,15,s6,s6
127,7,15,s3,s3
