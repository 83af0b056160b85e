window,column,row,first_draw,draws
0,0,0,s79,s79
1,1,0,s3,s3 s42
2,2,0,s80,s80
3,3,0,s6,s6
4,4,0,r32,r32 s40 s46 s34 s44
5,5,0,s46,s46 s79 s44
6,6,0,s11,s11 s46 s42
7,7,0,s11,s11 s79 s44
8,0,1,s46,s46 s35
9,1,1,s6,s6 s40
10,2,1,s40,s40
11,3,1,s40,s40
12,4,1,s3,s3 s68 s79 s34 s44
13,5,1,r32,r32 s68 s35
14,6,1,s6,s6 s46 s68 s79 s42
15,7,1,s42,s42 s34 s44
16,0,2,r32,r32 s6 s34
17,1,2,s6,s6 s44 s80
18,2,2,s44,s44
19,3,2,s11,s11 s42
20,4,2,s6,s6 s68 s34
21,5,2,s42,s42
22,6,2,s35,s35 s80
23,7,2,s6,s6 s40 s42 s35 s80
24,0,3,s46,s46
25,1,3,s11,s11 s40 s68 s79 s42
26,2,3,s34,s34
27,3,3,s11,s11 s3 s79 s44 s80
28,4,3,r32,r32 s42 s35 s80
29,5,3,s11,s11 s46 s68 s35
30,6,3,r32,r32 s34 s44
31,7,3,s46,s46 s68 s42
32,0,4,s79,s79 s35
33,1,4,s11,s11 s3 s42 s80
34,2,4,s68,s68
35,3,4,s40,s40 s44 s80
36,4,4,r32,r32 s6 s11 s68 s34
37,5,4,r32,r32 s3 s46 s34 s44 s80
38,6,4,s6,s6 s68
39,7,4,s68,s68 s35 s44 s80
40,0,5,s6,s6 s35
41,1,5,s40,s40 s34
42,2,5,s68,s68
43,3,5,r32,r32 s11 s46 s35 s34 s80
44,4,5,r32,r32 s11 s46 s35 s80
45,5,5,s3,s3 s68 s42 s80
46,6,5,s6,s6 s11 s44 s80
47,7,5,s46,s46 s79 s34 s44 s80
48,0,6,s11,s11 s3 s46 s79 s35
49,1,6,s3,s3 s42 s44
50,2,6,s3,s3
51,3,6,r32,r32 s46 s68 s34
52,4,6,s6,s6 s40 s79 s34
53,5,6,s6,s6 s40 s46 s35
54,6,6,s3,s3 s40 s79
55,7,6,s11,s11 s46 s68 s80
56,0,7,r32,r32 s46 s79 s42
57,1,7,s3,s3 s46 s68 s42 s35 s34
58,2,7,s68,s68
59,3,7,r32,r32 s11 s46 s68 s80
60,4,7,r32,r32 s3 s42
61,5,7,s3,s3 s40 s34 s44
62,6,7,r32,r32 s3 s40 s68 s35 s44
63,7,7,s11,s11 s40 s79 s34 s44 s80
64,0,8,s6,s6
65,1,8,s3,s3 s42 s44 s80
66,2,8,r32,r32 s11
67,3,8,s6,s6 s40 s46 s68 s42 s35 s34
68,4,8,r32,r32 s40 s46 s42 s35 s44
69,5,8,s3,s3 s40 s68
70,6,8,s6,s6 s11 s3 s34
71,7,8,s40,s40 s79 s34 s44
72,0,9,r32,r32 s46
73,1,9,s3,s3 s40 s46
74,2,9,s11,s11 s79
75,3,9,s11,s11 s40 s79 s42 s34
76,4,9,s11,s11 s3 s35 s80
77,5,9,r32,r32 s11 s46 s68 s79 s35
78,6,9,r32,r32 s6 s11 s68 s42 s35 s44 s80
79,7,9,r32,r32 s6 s11 s3 s40 s46 s79
80,0,10,s6,s6 s3 s79 s42
81,1,10,r32,r32 s6 s79
82,2,10,s11,s11
83,3,10,r32,r32 s3 s40 s46 s79 s35 s34 s44
84,4,10,s3,s3 s79 s35 s80
85,5,10,s68,s68 s79 s42 s34 s44
86,6,10,s40,s40 s42
87,7,10,r32,r32 s6 s11 s3 s40 s79 s42 s35
88,0,11,s6,s6 s80
89,1,11,s6,s6 s3 s46 s68 s42 s35 s34
90,2,11,r32,r32 s11 s3 s40 s68 s34 s44 s80
91,3,11,s11,s11 s79 s35 s80
92,4,11,s40,s40 s68 s34
93,5,11,s11,s11 s46 s79 s35 s80
94,6,11,r32,r32 s6 s46 s79 s44
95,7,11,r32,r32 s6 s40 s42 s44 s80
96,0,12,r32,r32 s35
97,1,12,s40,s40 s44 s80
98,2,12,s6,s6 s46 s68 s35 s34
99,3,12,s40,s40 s42 s80
100,4,12,s6,s6 s40 s42 s34 s80
101,5,12,s3,s3 s40 s44
102,6,12,r32,r32 s3 s40 s46 s79 s42 s35 s34
103,7,12,s6,s6 s46 s68 s42 s35 s34
104,0,13,r32,r32 s11 s3 s35 s34 s80
105,1,13,s6,s6 s11 s79 s35 s34 s44 s80
106,2,13,r32,r32 s6 s40 s79 s42 s44
107,3,13,r32,r32 s11 s68 s79
108,4,13,s46,s46
109,5,13,s40,s40 s79
110,6,13,s11,s11
111,7,13,r32,r32 s68 s35 s34
112,0,14,r32,r32 s3 s68 s42
113,1,14,s6,s6 s3 s46 s68 s42 s35 s34 s44 s80
114,2,14,r32,r32 s68 s35 s34 s80
115,3,14,s11,s11 s3 s42 s44
116,4,14,r32,r32 s79 s80
117,5,14,s6,s6 s3 s44
118,6,14,r32,r32 s6 s40 s79 s42
119,7,14,s6,s6 s40
120,0,15,s35,s35
121,1,15,s11,s11 s46
122,2,15,s6,s6 s3
123,3,15,s46,s46 s68 s44
124,4,15,s11,s11 s3 s68
125,5,15,s11,s11
126,6,15,s6,s6 s44
127,7,15,s3,s3 s79 s34 s80
