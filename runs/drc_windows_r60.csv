window,column,row,first_draw,draws
0,0,0,s20,s20
1,1,0,s3,s3 s20 s25
2,2,0,s80,s80
3,3,0,s1,s1 s2 s10
4,4,0,r59_900,r59_900 r59_800 s10 s57 s44
5,5,0,s38,s38 s13 s14 s44
6,6,0,s10,s10 s20 s25
7,7,0,s10,s10 s20 s21 s14 s25 s44
8,0,1,s57,s57
9,1,1,s2,s2 s38 s14
10,2,1,s2,s2
11,3,1,s21,s21
12,4,1,s1,s1 s3 s13 s25 s44
13,5,1,r59_900,r59_900 r59_800 s20 s14
14,6,1,s1,s1 s38 s13 s57 s25
15,7,1,s38,s38 s44
16,0,2,r59_900,r59_900 r59_800 s2
17,1,2,s10,s10 s44 s80
18,2,2,s44,s44
19,3,2,s1,s1 s13 s20
20,4,2,s2,s2 s20
21,5,2,s3,s3 s20 s14
22,6,2,s57,s57 s80
23,7,2,s13,s13 s25 s80
24,0,3,s14,s14
25,1,3,s38,s38
26,2,3,s25,s25
27,3,3,s2,s2 s3 s20 s44
28,4,3,r59_900,r59_900 r59_800 s1 s21 s25 s80
29,5,3,s1,s1 s2 s25
30,6,3,r59_900,r59_900 r59_800 s13 s44
31,7,3,s1,s1 s38 s14 s25
32,0,4,s10,s10 s21
33,1,4,s3,s3 s21 s80
34,2,4,s21,s21
35,3,4,s38,s38 s57 s14 s80
36,4,4,r59_900,r59_900 r59_800 s13 s14
37,5,4,r59_900,r59_900 r59_800 s3 s38 s13 s57 s14 s44 s80
38,6,4,s1,s1 s2 s10 s13
39,7,4,s10,s10 s38 s57 s20 s44 s80
40,0,5,s57,s57
41,1,5,s10,s10
42,2,5,s13,s13 s14 s25
43,3,5,r59_900,r59_900 r59_800 s2 s38 s13 s14 s25 s80
44,4,5,r59_900,r59_900 r59_800 s2 s13 s25 s80
45,5,5,s3,s3 s13 s57 s20 s21 s14 s25 s80
46,6,5,s1,s1 s10 s44 s80
47,7,5,s13,s13 s44 s80
48,0,6,s2,s2
49,1,6,s2,s2 s3 s38 s44
50,2,6,s3,s3 s21
51,3,6,r59_900,r59_900 r59_800 s38 s13 s21
52,4,6,s10,s10 s20
53,5,6,s10,s10
54,6,6,s1,s1 s3 s13 s14 s25
55,7,6,s38,s38 s14 s80
56,0,7,r59_900,r59_900 r59_800 s1 s21
57,1,7,s3,s3 s57 s14
58,2,7,s38,s38 s13
59,3,7,r59_900,r59_900 r59_800 s2 s10 s14 s80
60,4,7,r59_900,r59_900 r59_800 s2 s3 s38 s13 s20 s21
61,5,7,s1,s1 s10 s3 s38 s13 s25 s44
62,6,7,r59_900,r59_900 r59_800 s10 s3 s57 s25 s44
63,7,7,s2,s2 s20 s21 s14 s44 s80
64,0,8,s57,s57 s14
65,1,8,s3,s3 s13 s20 s21 s44 s80
66,2,8,r59_900,r59_900 r59_800 s25
67,3,8,s10,s10 s57
68,4,8,r59_900,r59_900 r59_800 s1 s10 s21 s44
69,5,8,s1,s1 s3 s57 s14
70,6,8,s10,s10 s3 s57 s21 s25
71,7,8,s38,s38 s21 s25 s44
72,0,9,r59_900,r59_900 r59_800 s1
73,1,9,s2,s2 s3 s20 s14 s25
74,2,9,s2,s2 s10 s38
75,3,9,s1,s1 s57 s20 s21 s25
76,4,9,s1,s1 s10 s3 s38 s57 s20 s21 s25 s80
77,5,9,r59_900,r59_900 r59_800 s2 s10 s13 s57 s21 s14 s25
78,6,9,r59_900,r59_900 r59_800 s1 s2 s38 s57 s21 s14 s44 s80
79,7,9,r59_900,r59_900 r59_800 s2 s10 s3 s38 s57 s21 s14 s25
80,0,10,s3,s3 s20 s14
81,1,10,r59_900,r59_900 r59_800 s1 s38 s13 s20 s14
82,2,10,s2,s2 s13
83,3,10,r59_900,r59_900 r59_800 s2 s10 s3 s38 s57 s20 s21 s44
84,4,10,s2,s2 s10 s3 s20 s14 s80
85,5,10,s1,s1 s13 s20 s44
86,6,10,s1,s1 s10 s3 s38 s20 s21 s25
87,7,10,r59_900,r59_900 r59_800 s3 s57 s20 s14
88,0,11,s2,s2 s10 s14 s25 s80
89,1,11,s1,s1 s2 s10 s3 s57
90,2,11,r59_900,r59_900 r59_800 s10 s3 s13 s57 s20 s21 s14 s44 s80
91,3,11,s2,s2 s13 s57 s80
92,4,11,s1,s1 s2 s57 s20
93,5,11,s1,s1 s38 s13 s20 s80
94,6,11,r59_900,r59_900 r59_800 s10 s38 s14 s25 s44
95,7,11,r59_900,r59_900 r59_800 s44 s80
96,0,12,r59_900,r59_900 r59_800 s1 s57 s21 s14 s25
97,1,12,s1,s1 s2 s57 s20 s14 s44 s80
98,2,12,s1,s1 s2 s57 s21
99,3,12,s2,s2 s13 s25 s80
100,4,12,s10,s10 s21 s44 s80
101,5,12,s2,s2 s3 s38 s13 s20 s21 s25 s44
102,6,12,r59_900,r59_900 r59_800 s2 s3 s57 s21
103,7,12,s2,s2
104,0,13,r59_900,r59_900 r59_800 s1 s3 s57 s80
105,1,13,s1,s1 s2 s38 s21 s14 s25 s44 s80
106,2,13,r59_900,r59_900 r59_800 s1 s10 s38 s13 s57 s20 s14 s25 s44
107,3,13,r59_900,r59_900 r59_800 s2
108,4,13,s1,s1 s13 s57 s21
109,5,13,s13,s13 s21
110,6,13,s13,s13 s57
111,7,13,r59_900,r59_900 r59_800 s1 s20 s21
112,0,14,r59_900,r59_900 r59_800 s3 s38 s21
113,1,14,s1,s1 s38 s13 s57 s20 s21 s14 s44 s80
114,2,14,r59_900,r59_900 r59_800 s2 s10 s20 s80
115,3,14,s1,s1 s3 s44
116,4,14,r59_900,r59_900 r59_800 s10 s38 s13 s57 s80
117,5,14,s1,s1 s3 s20 s21 s44
118,6,14,r59_900,r59_900 r59_800 s38
119,7,14,s38,s38
120,0,15,s10,s10 s38
121,1,15,s1,s1
122,2,15,s3,s3 s25
123,3,15,s10,s10 s13 s25 s44 s80
124,4,15,s3,s3
125,5,15,s20,s20
126,6,15,s10,s10 s38 s44
127,7,15,s3,s3 s25 s80
