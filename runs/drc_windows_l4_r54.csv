window,column,row,first_draw,draws
0,0,0,s8,s8 s17 s18 s20 s45
1,1,0,s15,s15 s20
2,2,0,s38,s38 s40
3,3,0,s1,s1 s2 s7 s8 s17 s40
4,4,0,r53,r53 s8 s15 s17 s40
5,5,0,s17,s17 s38
6,6,0,s7,s7 s17 s18 s20
7,7,0,s15,s15 s45
8,0,1,s17,s17
9,1,1,s2,s2 s7 s8 s17 s38 s40
10,2,1,s2,s2 s40
11,3,1,s40,s40
12,4,1,s1,s1
13,5,1,r53,r53 s1 s17 s20
14,6,1,s1,s1 s8 s15 s17 s38 s40
15,7,1,s18,s18 s38 s45
16,0,2,r53,r53 s2 s15 s38 s45
17,1,2,s20,s20
18,2,2,s2,s2 s8 s17 s20
19,3,2,s1,s1 s7 s8 s15 s17 s20
20,4,2,r53,r53 s2 s17 s20
21,5,2,r53,r53 s2 s7 s8 s18 s20 s38
22,6,2,s40,s40
23,7,2,s8,s8 s15 s40
24,0,3,r53,r53 s20
25,1,3,s1,s1 s18 s38 s40
26,2,3,s2,s2
27,3,3,s2,s2 s20
28,4,3,r53,r53 s1 s15
29,5,3,s1,s1 s2 s8 s15 s17 s18
30,6,3,r53,r53 s15 s18 s20 s45
31,7,3,s38,s38
32,0,4,s8,s8 s38
33,1,4,s1,s1 s7 s17 s18
34,2,4,s17,s17
35,3,4,s38,s38 s40
36,4,4,r53,r53
37,5,4,r53,r53 s7 s18 s38 s45
38,6,4,s1,s1 s2 s8 s18
39,7,4,s17,s17 s38
40,0,5,s15,s15 s17 s20
41,1,5,s1,s1 s18 s40 s45
42,2,5,r53,r53 s1 s18
43,3,5,r53,r53 s2 s18 s38 s45
44,4,5,r53,r53 s2 s7 s8 s18 s38
45,5,5,s7,s7 s8 s15 s20
46,6,5,s1,s1 s18
47,7,5,s15,s15
48,0,6,s2,s2 s18 s45
49,1,6,s2,s2 s7 s18 s38
50,2,6,s7,s7 s45
51,3,6,r53,r53 s8 s17 s38
52,4,6,s7,s7 s20 s45
53,5,6,s15,s15 s17 s40 s45
54,6,6,s1,s1 s8 s15 s17 s20 s40 s45
55,7,6,s7,s7 s38
56,0,7,r53,r53 s1 s7 s15 s38 s40
57,1,7,s8,s8 s15
58,2,7,r53,r53 s15 s17 s18 s38
59,3,7,r53,r53 s2 s7 s8 s17 s45
60,4,7,r53,r53 s2 s8 s20 s45
61,5,7,s1,s1 s15 s17 s38 s40
62,6,7,r53,r53 s15 s40 s45
63,7,7,s2,s2 s20
64,0,8,s45,s45
65,1,8,s15,s15 s20 s40
66,2,8,r53,r53 s2 s7 s8
67,3,8,s18,s18 s40
68,4,8,r53,r53 s7 s8 s18 s40 s45
69,5,8,s1,s1 s7 s15 s40 s45
70,6,8,s7,s7
71,7,8,s7,s7 s15 s17 s38 s40
72,0,9,r53,r53 s1 s8 s15 s45
73,1,9,s2,s2 s18 s20 s40 s45
74,2,9,s1,s1 s2 s7 s8 s15 s38 s40 s45
75,3,9,s1,s1 s8 s15 s20 s40
76,4,9,s1,s1 s7 s18 s20 s38 s45
77,5,9,r53,r53 s2 s8 s18 s45
78,6,9,s2,s2 s8 s15 s38
79,7,9,s2,s2 s17 s18
80,0,10,s7,s7 s8 s20 s38 s45
81,1,10,r53,r53 s1 s7 s8 s17 s18 s20 s38 s40 s45
82,2,10,s1,s1 s2 s7 s17 s40
83,3,10,r53,r53 s8 s20 s38 s40
84,4,10,s2,s2 s18 s20 s45
85,5,10,s1,s1 s7 s20
86,6,10,s1,s1 s15 s18 s20 s38
87,7,10,r53,r53 s8 s18 s20 s45
88,0,11,s2,s2 s7 s15 s17 s18 s38
89,1,11,r53,r53 s1 s2 s7 s8 s17 s18
90,2,11,r53,r53 s2 s7 s15 s17 s18 s20 s38 s40
91,3,11,s2,s2 s15 s38
92,4,11,s1,s1 s7 s17 s18 s20 s40
93,5,11,s1,s1 s7 s17 s20 s38
94,6,11,r53,r53 s38
95,7,11,r53,r53 s15 s40
96,0,12,r53,r53 s1 s8 s15
97,1,12,s1,s1 s2 s8 s17 s18 s20 s40 s45
98,2,12,s1,s1 s2 s8 s17 s18 s45
99,3,12,s2,s2 s40
100,4,12,s8,s8 s15 s17 s40 s45
101,5,12,s15,s15 s20 s40 s45
102,6,12,r53,r53 s2 s17 s45
103,7,12,s2,s2 s7 s45
104,0,13,r53,r53 s1
105,1,13,s1,s1 s18
106,2,13,r53,r53 s1 s7 s20 s38
107,3,13,r53,r53 s2 s7 s45
108,4,13,s1,s1 s15
109,5,13,s7,s7 s38 s40
110,6,13,s7,s7 s18 s45
111,7,13,r53,r53 s1 s8 s20
