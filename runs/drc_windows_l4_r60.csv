window,column,row,first_draw,draws
0,0,0,s21,s21 s18 s17
1,1,0,s15,s15
2,2,0,s21,s21 s17
3,3,0,s1,s1 s2 s17
4,4,0,r59,r59 s23 s17
5,5,0,s14,s14 s23 s17
6,6,0,s23,s23 s18 s17
7,7,0,s21,s21 s14 s15
8,0,1,s21,s21 s17
9,1,1,s2,s2 s14 s23 s17
10,2,1,s2,s2
11,3,1,s21,s21
12,4,1,s1,s1
13,5,1,r59,r59 s1 s14 s17
14,6,1,s1,s1 s14 s15 s23 s17
15,7,1,s18,s18
16,0,2,r59,r59 s2 s21 s15
17,1,2,s23,s23
18,2,2,s2,s2 s21
19,3,2,s1,s1 s15 s23
20,4,2,r59,r59 s2 s17
21,5,2,s2,s2 s14 s23 s18
22,6,2,s23,s23
23,7,2,s15,s15 s17
24,0,3,r59,r59 s14
25,1,3,s1,s1 s18
26,2,3,s2,s2
27,3,3,s2,s2
28,4,3,r59,r59 s1 s15
29,5,3,s1,s1 s2 s15 s18 s17
30,6,3,r59,r59 s21 s15 s18
31,7,3,s14,s14
32,0,4,s21,s21
33,1,4,s21,s21 s18 s17
34,2,4,s21,s21 s17
35,3,4,s14,s14
36,4,4,r59,r59 s14
37,5,4,r59,r59 s14 s18
38,6,4,s1,s1 s2 s21 s18
39,7,4,s17,s17
40,0,5,s15,s15 s17
41,1,5,s1,s1 s18
42,2,5,r59,r59 s1 s14 s18
43,3,5,r59,r59 s2 s14 s18
44,4,5,r59,r59 s2 s23 s18
45,5,5,s21,s21 s14 s15 s23
46,6,5,s1,s1 s21 s23 s18
47,7,5,s15,s15
48,0,6,s2,s2 s23 s18
49,1,6,s2,s2 s18
50,2,6,s21,s21
51,3,6,r59,r59 s17
52,4,6,s23,s23
53,5,6,s15,s15 s17
54,6,6,s1,s1 s14 s15 s23 s17
55,7,6,s14,s14
56,0,7,r59,r59 s1 s21 s15
57,1,7,s21,s21 s14
58,2,7,r59,r59 s21 s14 s15 s23 s18 s17
59,3,7,r59,r59 s2 s14 s17
60,4,7,r59,r59 s2 s23
61,5,7,s1,s1 s17
62,6,7,r59,r59 s15 s23
63,7,7,s2,s2 s21
64,0,8,s14,s14
65,1,8,s21,s21 s15
66,2,8,r59,r59 s2 s21 s14 s15 s23
67,3,8,s2,s2 s15 s18
68,4,8,r59,r59 s21 s23 s18
69,5,8,s1,s1 s14 s15 s23
70,6,8,s21,s21 s23
71,7,8,s15,s15 s23 s17
72,0,9,r59,r59 s1 s21 s15 s18
73,1,9,s1,s1 s2 s14 s18
74,2,9,s1,s1 s2 s15 s23
75,3,9,s1,s1 s15 s23 s17
76,4,9,s1,s1 s21 s23 s18
77,5,9,r59,r59 s2 s21 s14 s18
78,6,9,s2,s2 s21 s14 s15
79,7,9,s2,s2 s14 s18 s17
80,0,10,r59,r59 s14
81,1,10,r59,r59 s1 s14 s15 s18 s17
82,2,10,s1,s1 s2 s15 s23 s17
83,3,10,r59,r59 s21 s18
84,4,10,s2,s2 s18
85,5,10,s1,s1 s23
86,6,10,s1,s1 s21 s15 s18
87,7,10,r59,r59 s14 s23 s18
88,0,11,s2,s2 s14 s15 s17
89,1,11,r59,r59 s1 s2 s14 s23 s18 s17
90,2,11,r59,r59 s21 s14 s18 s17
91,3,11,s2,s2 s15
92,4,11,s1,s1 s18 s17
93,5,11,s1,s1 s23 s17
94,6,11,r59,r59 s14
95,7,11,r59,r59 s15 s23
96,0,12,r59,r59 s1 s21 s14 s15 s23
97,1,12,s1,s1 s2 s18 s17
98,2,12,s1,s1 s2
99,3,12,s2,s2
100,4,12,s15,s15 s17
101,5,12,s21,s21 s15
102,6,12,r59,r59 s2 s17
103,7,12,s2,s2
104,0,13,r59,r59 s1
105,1,13,s1,s1 s21 s18
106,2,13,r59,r59 s1 s14
107,3,13,r59,r59 s2
108,4,13,s1,s1 s21 s15 s23
109,5,13,s21,s21 s23
110,6,13,s18,s18
111,7,13,r59,r59 s1 s21 s14 s23
