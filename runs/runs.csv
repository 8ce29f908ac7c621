run,level,stage,outline_um,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
01,fpin_part,synthesis,,,,,,,6145.5,28943,depth 2; depth 4 gave 31016 on an earlier RTL
02,fpin_part,placement repair,102 x 95,89.4,0,0.9,,,6794,,utilization 73.2% fails the 60 +/- 10 target
03,fpin_part,placement repair,108 x 95,90.5,0,0.5,,,6841,30802,utilization 69.6%; equivalent to the RTL
04,fpin_top,placement repair,576 x 109,-171.5,-843.5,5.7,,,48327,,scan_out setup timed in func mode
05,fpin_top,global route,576 x 109,205.0,0,8.2,0,,48327,,scan ports setup false in func mode
06,fpin_top,global route,600 x 109,207.8,0,7.5,5,,50628,13164,5 tracks over above P1's north pins
07,fpin_part,placement repair,108 x 95,70.9,0,1.1,,,6841,30859,north pins 8 tracks apart and 2 um from the east edge
08,fpin_top,global route,600 x 109,218.9,0,10.4,1,,50640,13334,with run 07's partition; 1 track over at the same spot
09,fpin_part,detailed route,108 x 95,63.0,0,15.0,0,1431,6997,32535,macros of lanes 1-3 off the 0.432 um track grid; tree figures
10,fpin_part,final,108 x 95,52.0,0,13.2,0,0,7021,32230,aligned macros; 184 clock buffers; 1253 + 152 hold buffers
11,fpin_part,sign-off,108 x 95,59.5,0,12.8,0,0,7021,32234,FAIL: bench did not build without the top's memories
12,fpin_part,sign-off,108 x 95,59.5,0,12.8,0,0,7021,32234,FAIL: bench reset_axi and reset_sweep; mutants 83.3%
13,fpin_top,clock tree,600 x 109,122.6,0,12.7,,,,17558,balance overshot to 461 ps; 4084 hold buffers at the cap
14,fpin_top,global route,600 x 109,63.5,0,15.0,4,,51089,18811,balance closed at 353 ps; hold margin 15 ps
15,fpin_top,global route,600 x 109,148.6,0,11.5,8,,51110,18298,hold margin 5 ps
16,fpin_top,detailed route,600 x 109,153.8,0,9.6,2,0,51100,18196,track reserve 20%
17,fpin_top,final,600 x 109,126.7,0,8.8,4,0,50925,16392,new top RTL; cells without taps and fill
18,fpin_top,sign-off,600 x 109,139.9,0,8.4,,0,50925,16394,FAIL: net names equal to buffer names; partition vias merged with the top's
19,fpin_part,sign-off,108 x 95,59.5,0,12.8,0,0,7021,32234,FAIL: mutants 83.3% only; via cells renamed in the GDS
20,fpin_top,sign-off,600 x 109,139.9,0,8.4,,0,50925,16394,FAIL: constant AXI response bits; scan_in crossings; partition not passed
21,fpin_part,sign-off,108 x 95,59.5,0,12.8,0,0,7021,32234,FAIL only on a stale pending row; mutants 86.7%
22,fpin_part,sign-off,108 x 95,59.5,0,12.8,0,0,7021,32234,SIGNOFF PASS
23,fpin_top,sign-off,600 x 109,139.9,0,8.4,,0,50925,16394,SIGNOFF PASS
24,fpin_top,global route,600 x 109,126.4,0,8.5,4,,,16392,rebuild of run 17 at 27f40e7; overflow at P1's north-east corner
25,fpin_top,global route,600 x 109,111.3,0,9.6,0,,,18276,corridor blockage at P1 and P2
26,fpin_top,global route,600 x 109,68.7,0,8.8,0,,,15893,corridor blockage at P1 over 16 rows only
27,fpin_top,final,600 x 109,127.9,0,8.1,0,0,,17019,corridor blockage at P1; global route overflow 0
28,fpin_part,post-route repair,108 x 95,52.0,0,13.2,,0,,,no repair needed; fpin_top likewise (127.9 and 8.1 ps)
29,fpin_part,post-route repair,108 x 95,51.7,0,20.0,,0,,,trial at a 20 ps hold margin; 1008 hold buffers routed clean
30,fpin_top,own check,600 x 109,,,,,,,,port skew check now reads its extraction; P2 and P3 4.0 and 5.6 ps from the mean at SS
31,fpin_part,final,108 x 95,71.5,0,13.7,1,0,,32347,clock-path slew limit 75 ps; worst tree pin 54.7 ps at SS
32,fpin_top,final,600 x 109,207.5,0,8.2,0,0,,17288,clock-path slew limit 75 ps; memory clock buffers; worst tree pin 62.5 ps at SS
33,fpin_top,sign-off (layout checks),600 x 109,,,,,,,,FAIL: DEF with a soft partial blockage unreadable; blockage removed after placement
34,fpin_part,sign-off (all but bench),108 x 95,78.4,0,13.6,,0,,32351,all layout timing and deck checks pass; goals need the bench
35,fpin_top,sign-off (all but bench),600 x 109,211.7,0,8.0,0,0,,17290,all layout timing and deck checks pass; goals need the bench
36,fpin_part,sign-off (function),108 x 95,,,,,,,,bench mutants 29/30 and 20/20 gatesim power IR pass
37,fpin_top,sign-off (function),600 x 109,,,,,,,,bench coverage mutants 29/30 and 20/20 gatesim power IR pass
38,fpin_part,sign-off (clean clone),108 x 95,78.4,0,13.6,1,0,4681,32351,SIGNOFF PASS at 1a7a625
39,fpin_top,sign-off (clean clone),600 x 109,211.7,0,8.0,0,0,2744,17290,FAIL: record power_mw 128.06 against 124.6 recorded with the partition's old power
40,fpin_part,sign-off (release),108 x 95,78.4,0,13.6,1,0,4681,32351,SIGNOFF PASS in one make signoff from a fresh clone of 1a5f68b
41,fpin_top,sign-off (release),600 x 109,211.7,0,8.0,0,0,2744,17290,SIGNOFF PASS in the same run; make checks pass
42,fpin_part,sign-off,108 x 95,37.1,0,9.6,1,0,4701,32365,memory clock gates; FAIL only record: power_mw 19.08 and setup against 1.0's figures
43,fpin_top,sign-off (--record),600 x 109,142.9,0,4.8,1,0,2683,16710,power 87.27 mW; FAIL only levels: the partition's report of run 42 said FAIL
44,fpin_part,sign-off (--record),108 x 95,37.1,0,9.6,1,0,4701,32365,SIGNOFF PASS; figures recorded
45,fpin_part,sign-off (release 1.1),108 x 95,37.1,0,9.6,1,0,4701,32365,SIGNOFF PASS in one make signoff from a fresh clone of 9274686; record 21 of 21
46,fpin_top,sign-off (release 1.1),600 x 109,142.9,0,4.8,1,0,2683,16710,SIGNOFF PASS in the same run; make handoff-signoff and make checks pass
47,both,slack only,,65.2 / 136.7,0,-3.2 / 2.7,,,,31145 / 14242,hold buffers for hold repair alone; no padding past the margin; FF balance; ll_ budget 10 ps; FAIL shift hold in the partition and top hold 2.7 ps at a pacing memory
48,both,slack only,,64.1 / 116.6,0,5.1 / 7.0,,,,31170 / 14394,margins from measured drift (11/6 and 11/10 ps); flat hold -2.9 ps at FF on ll_ paths
49,both,slack only,,30.4 / 135.4,0,6.7 / 7.9,,,,31029 / 13766,scan order by clock leaf; ll_ budget 2 ps; flat hold -10.0 ps at SS and port skew 59.2 ps over 58.8
50,fpin_top,slack only,,194.1,0,4.8,,,,13902,balance one step less; flat hold +2.5 ps at FF under the 3 ps floor
51,both,slack only,,30.4 / 106.4,0,7.3 / 4.6,,,,31038 / 13804,ll_ budget 0; flat +5.9 ps FF and +12.8 ps SS hold; port skew across levels 35.2 ps SS
52,both,layout,,,,,,,,31126 / 13690,run 51 with the 1.1 margins: margins alone moved +88 and -114 cells
53,fpin_part,sign-off (--record),108 x 95,30.4,0,7.3,0,0,4589,31042,SIGNOFF PASS; placed and area goals met; figures recorded
54,fpin_top,slack only,,99.9,0,7.0,,,,13460,memory clocks tapped 40 ps before their launching registers at FF; memory hold buffers 392 -> 105
55,fpin_top,sign-off (--record),600 x 109,,,,1,0,,13460,FAIL equiv: scan order moved logic hung on scan_out_buffer_19 to the new chain end; stopped
56,both,layout,,,,,,,,31126 / 13454,run 54 with the 1.1 margins: margins alone moved +88 and -6 cells
57,fpin_top,sign-off (--record),600 x 109,100.1,0,5.5,1,0,2380,13462,scan_out paths with logic kept with the old chain end; FAIL only levels: the partition's GDS was rewritten after run 53
58,fpin_part,sign-off (--record),108 x 95,30.4,0,7.3,0,0,4589,31042,SIGNOFF PASS on the rewritten GDS; same figures as run 53
59,fpin_top,sign-off (--record),600 x 109,100.1,0,5.5,1,0,2380,13462,SIGNOFF PASS; power 87.23 mW; placed and area goals met; figures recorded
60,fpin_part,sign-off (release 1.2),108 x 95,30.4,0,7.3,0,0,4589,31042,SIGNOFF PASS in one make signoff from a fresh clone of 0ccd7dd; record 21 of 21; goals 7 of 7
61,fpin_top,sign-off (release 1.2),600 x 109,100.1,0,5.5,1,0,2380,13462,SIGNOFF PASS in the same run; record 22 of 22; goals 7 of 7; make handoff-signoff and make checks pass
62,fpin_part,sign-off,108 x 95,54.5,0,5.1,3,0,4656,31466,33 two-row spare clusters and no decap; every check passes but record (setup +54.5 ps against the recorded +30.4 ps)
63,fpin_part,sign-off (--record),108 x 95,82.9,0,-1.3,0,0,4643,31447,spares and decap; FAIL slack and goals on hold -1.3 ps at SS from scan_in[1] to its first SI and electrical on scan_in[1] without a port buffer
64,fpin_part,sign-off (--record),108 x 95,72.4,0,9.0,0,0,4658,31587,SIGNOFF PASS with a buffer behind every scan_in port; 28 spare clusters; decap on 64.7% of the free row area; figures recorded
65,fpin_top,sign-off (--record),600 x 109,182.4,0,9.7,4,0,2424,13700,SIGNOFF PASS; 29 spare clusters; decap on 77.5% of the free row area; power 87.99 mW; figures recorded
66,fpin_part,sign-off (release attempt),108 x 95,72.4,0,9.0,0,0,4658,31587,SIGNOFF PASS in a make signoff from a fresh clone of eb95472; record 21 of 21; goals 7 of 7
67,fpin_top,sign-off (release attempt),600 x 109,182.4,0,9.7,4,0,2424,13700,SIGNOFF PASS in the same run; make checks fails the flat timing hold floor at SS (-3.3 ps from els_desc_ready to u_desc_fifo.read_select[0])
68,fpin_top,sign-off (--record),600 x 109,42.6,0,10.8,0,0,2427,13724,SIGNOFF PASS after the ELS input's flow hold margin of 60 ps; flat hold +27.4 ps SS and +9.6 ps FF; figures recorded
69,fpin_part,sign-off (release attempt),108 x 95,72.4,0,9.0,0,0,4658,31587,SIGNOFF PASS in a make signoff from a fresh clone of bae8d5b; record 21 of 21; goals 7 of 7
70,fpin_top,sign-off (release attempt),600 x 109,42.6,0,10.8,0,0,2427,13724,SIGNOFF PASS in the same run; make checks fails the clock slew check on the 29 spare clock gates' open outputs
71,fpin_part,sign-off (release 1.3),108 x 95,72.4,0,9.0,0,0,4658,31587,SIGNOFF PASS in one make signoff from a fresh clone of c1fc274; record 21 of 21; goals 7 of 7
72,fpin_top,sign-off (release 1.3),600 x 109,42.6,0,10.8,0,0,2427,13724,SIGNOFF PASS in the same run; record 22 of 22; goals 7 of 7; make handoff-signoff and make checks pass
73,fpin_top_eco1,sign-off (trial without function),600 x 109,42.6,0,10.8,0,0,2427,13724,ECO 1 (four pin moves on seven nets) on the rebuilt 1.3 top; logic timing layout and decks pass; frozen 17 of 17 with nets_rerouted 7 and no cell added removed resized or moved; fails only levels (no partition run on this build) record (no row yet) and the bench goals (function not run)
74,fpin_part,sign-off,108 x 95,72.4,0,9.0,0,0,4658,31587,SIGNOFF PASS on the rebuild of 1.3 in the working build (GDS rewritten by the rebuild; same geometry by the base digests); record 21 of 21; goals 7 of 7
75,fpin_top_eco1,sign-off (--record),600 x 109,42.6,0,10.8,0,0,2427,13724,SIGNOFF PASS of the ECO 1 top on the working build; frozen 17 of 17; nets_rerouted 7; no cell added removed resized or moved; mutants 29 of 30 (survivor 19 as in 1.3); power 87.99 mW; figures recorded
76,fpin_part,sign-off (release 1.4),108 x 95,72.4,0,9.0,0,0,4658,31587,SIGNOFF PASS in one make signoff from a fresh clone of bf8b945; record 21 of 21; goals 7 of 7; layer digests of the rebuilt base equal release 1.3's
77,fpin_top,sign-off (release 1.4 base),600 x 109,42.6,0,10.8,0,0,2427,13724,SIGNOFF PASS in the same run; record 22 of 22; goals 7 of 7; the release 1.3 top rebuilt
78,fpin_top_eco1,sign-off (release 1.4),600 x 109,42.6,0,10.8,0,0,2427,13724,SIGNOFF PASS in the same run; record 22 of 22; goals 12 of 12; frozen 17 of 17; nets_rerouted 7; mask XOR on M2 to M4 and V1 to V3 only; both hand-offs and every own check of base and ECO pass
79,fpin_part,placement (1 GHz trial),108 x 95,43.7,0,,,,,31523,synthesis and placement at 1 GHz with the 1.3 RTL and the severity codes; ideal clocks; 9.4% LVT and 3.6% SLVT
80,fpin_top,placement (1 GHz trial),600 x 109,101.7,0,-36.0,,,,,ideal clocks; before the skid register
81,fpin_part,final (1 GHz),108 x 95,28.7,0,6.4,0,0,,32180,router's extraction; placed utilization 70.2% failed the floorplan check
82,fpin_top,final (1 GHz),600 x 109,21.7,0,10.9,0,0,,14110,skid register at the ELS port; clock slew 70.4 ps at a pacing memory gate
83,fpin_top,final (1 GHz),600 x 109,103.6,0,10.3,0,0,,14506,tree slew aim 50 ps; balance overshot into a trunk step; 82.9 ps at a trunk buffer; taken back
84,fpin_top,final (1 GHz),600 x 109,64.7,0,10.3,0,0,,14054,memory taps within 65 ps; worst tree pin 60.9 ps; ll_ registers 19.6 to 33.3 ps early at SS and 3.7 to 5.3 ps at FF
85,fpin_part_1g,sign-off,108 x 95,39.8,0,4.3,0,0,4701,32180,SIGNOFF PASS on run 81's partition; superseded by the new synthesis
86,fpin_part,sign-off,108 x 95,215.8,0,4.3,0,0,4701,32180,SIGNOFF PASS on run 81's partition; superseded by the new synthesis
87,fpin_part,final (1 GHz),108 x 95,45.8,0,6.6,0,0,,29994,partition synthesis at the higher effort; placed utilization 69.2%; the top's balance overshot (14907 cells)
88,fpin_top,final (1 GHz),600 x 109,97.5,0,10.9,0,0,,14499,balance by tree steps and leaf driver sizes; 418 hold buffers at the partition pins
89,fpin_part,final (1 GHz),108 x 95,27.1,0,7.4,0,0,,29987,10 ps more hold at the ll_ inputs in the layout; the top at 113.3 / 11.2 ps and 14304 cells with no hold buffer at the partition pins
90,fpin_part_1g,sign-off (--record),108 x 95,34.4,0,7.3,0,0,4629,29987,SIGNOFF PASS; 20.86 mW; figures recorded
91,fpin_part,sign-off (--record),108 x 95,210.4,0,7.3,0,0,4629,29987,SIGNOFF PASS; 19.33 mW; figures recorded
92,fpin_top_1g,sign-off (--record),600 x 109,118.8,0,11.1,0,0,2482,14304,SIGNOFF FAIL on ir only: VSS 2.175% (at most 2) at the clock root buffer in the top row under the north pins
93,fpin_top,final (1 GHz),600 x 109,112.8,0,10.9,0,0,,14251,no cells in the top row under the north pins; root buffer at 96.93 um; worst tree pin 67.0 ps
94,fpin_top_1g,sign-off (--record),600 x 109,119.2,0,8.9,0,0,2477,14251,SIGNOFF PASS; 94.88 mW; IR 0.67%; all levels 116810 logic cells; figures recorded
95,fpin_top,sign-off (--record),600 x 109,295.2,0,8.9,0,0,2477,14251,SIGNOFF PASS; 88.47 mW; IR 0.62%; figures recorded
96,fpin_part,sign-off (release 1.5),108 x 95,210.4,0,7.3,0,0,4629,29987,SIGNOFF PASS in one make signoff from a fresh clone of cfa7cc3 (70 min 16 s); record 21 of 21; goals 7 of 7
97,fpin_part_1g,sign-off (release 1.5),108 x 95,34.4,0,7.3,0,0,4629,29987,SIGNOFF PASS in the same run; record 21 of 21; goals 7 of 7; 20.86 mW
98,fpin_top,sign-off (release 1.5),600 x 109,295.2,0,8.9,0,0,2477,14251,SIGNOFF PASS in the same run; record 22 of 22; goals 7 of 7; levels 1 of 1
99,fpin_top_1g,sign-off (release 1.5),600 x 109,119.2,0,8.9,0,0,2477,14251,SIGNOFF PASS in the same run; record 22 of 22; goals 7 of 7; levels 1 of 1; both hand-offs and the own checks of both grades pass
100,fpin_part_deep,placement (deep trial at 1 GHz),77 x 134,60.6,0,,,,,,ideal clocks; utilization 69.3% of the core (floorplan 67.6%); worst end in the congestion monitor; row +48.0
101,fpin_top_deep,placement (deep trial at 1 GHz),443 x 148,119.9,0,,,,,,record pairs at the south and pacing pairs above; corridor global route overflow 3
102,fpin_part_deep,final (1 GHz),77 x 134,30.3,0,7.4,18,0,,30458,global route overflow 18 on adjusted capacity with free tracks (M6 17 M3 1) at the north row's macro edges; detailed route clean; pin access 0 missing
103,fpin_top_deep,final (1 GHz),443 x 148,,,,,,,14797,first arrangement at density 0.45; 575 rebuffers and 43 spare clusters; over the goal of 14500
104,fpin_top_deep,final (1 GHz),443 x 148,,,,,,,14786,pacing pairs in the middle of the center
105,fpin_top_deep,final (1 GHz),443 x 148,,,,,,,14521,record pairs above the pacing pairs next to the FIFO and the corridor
106,fpin_top_deep,final (1 GHz),443 x 148,56.5,0,10.3,17,0,,14291,placement density 0.55; pacing channels closed at the north and record channels at the south
107,fpin_top_deep,final (1 GHz),443 x 148,,,,,,,14272,placement density 0.65; not taken
108,fpin_top_deep,final (1 GHz),443 x 148,50.9,0,10.3,9,0,,14192,pacing pair channels in line with the record pair channels; router buffers 4380 -> 3921
109,fpin_part_deep,sign-off (--record),77 x 134,218.3,0,7.5,0,0,4675,30493,SIGNOFF PASS; 19.31 mW; IR 0.36%; figures recorded
110,fpin_part_deep_1g,sign-off (--record),77 x 134,42.3,0,7.5,0,0,4675,30493,SIGNOFF PASS; 20.83 mW; IR 0.42%; figures recorded
111,fpin_top_deep,sign-off (--record),443 x 148,226.4,0,7.8,0,0,2432,14192,SIGNOFF PASS; 88.35 mW; IR 0.90%; figures recorded
112,fpin_top_deep_1g,sign-off (--record),443 x 148,50.4,0,7.8,0,0,2432,14192,SIGNOFF PASS; 94.73 mW; IR 1.06%; figures recorded
113,fpin_part,sign-off (release 1.6),108 x 95,210.4,0,7.3,0,0,4629,29987,SIGNOFF PASS in one make signoff of both outlines from a fresh clone of 502c4be (2 h 30 min); record 21 of 21; goals 7 of 7; row layouts match release 1.5's layer digests
114,fpin_part_1g,sign-off (release 1.6),108 x 95,34.4,0,7.3,0,0,4629,29987,SIGNOFF PASS in the same run; record 21 of 21; 20.86 mW
115,fpin_top,sign-off (release 1.6),600 x 109,295.2,0,8.9,0,0,2477,14251,SIGNOFF PASS in the same run; record 22 of 22; levels 1 of 1; 88.47 mW
116,fpin_top_1g,sign-off (release 1.6),600 x 109,119.2,0,8.9,0,0,2477,14251,SIGNOFF PASS in the same run; record 22 of 22; levels 1 of 1; 94.88 mW; row hand-offs views and own checks pass
117,fpin_part_deep,sign-off (release 1.6),77 x 134,218.3,0,7.5,0,0,4675,30493,SIGNOFF PASS in the same run; record 21 of 21; goals 7 of 7; 19.31 mW; IR 0.36%
118,fpin_part_deep_1g,sign-off (release 1.6),77 x 134,42.3,0,7.5,0,0,4675,30493,SIGNOFF PASS in the same run; record 21 of 21; 20.83 mW
119,fpin_top_deep,sign-off (release 1.6),443 x 148,226.4,0,7.8,0,0,2432,14192,SIGNOFF PASS in the same run; record 22 of 22; levels 1 of 1; 88.35 mW; IR 0.90%
120,fpin_top_deep_1g,sign-off (release 1.6),443 x 148,50.4,0,7.8,0,0,2432,14192,SIGNOFF PASS in the same run; record 22 of 22; levels 1 of 1; 94.73 mW; deep hand-offs views and own checks pass
121,fpin_top_deep_eco2,ECO layout (patch at pin means; M2-M4),443 x 148,-866.5,-19382.1,31.1,,0,,,1 GHz router extraction; 66 added 35 removed; severity bits' x1 cells on 15-29 fF
122,fpin_top_deep_eco2,ECO layout (nearest equal nets; sizes and buffers),443 x 148,-473.3,,,,66,,,placement estimate after repair; route passes did not close; stopped
123,fpin_top_deep_eco2,ECO layout (depth-bounded patch; sizes and buffers),443 x 148,-302.7,,,,67,,,placement estimate; route passes did not close; stopped
124,fpin_top_deep_eco2,ECO layout (depth-bounded patch; no repair),443 x 148,-485.3,-7179.6,31.1,,0,,,74 added 35 removed; whole sign-off at 850 MHz is run 132
125,fpin_top_deep_eco2,ECO layout (124 with new cells sized),443 x 148,-465.8,-4917.6,31.1,,0,,,
126,fpin_top_deep_eco2,ECO layout (125 with loads weighted),443 x 148,-367.1,-6223.8,31.1,,0,,,
127,fpin_top_deep_eco2,ECO layout (126 with buffers; M2-M7),443 x 148,-317.9,,,,45,,,placement estimate; route passes did not close; stopped
128,fpin_top_deep_eco2,ECO layout (126 on M2-M7),443 x 148,-342.6,-4492.8,31.1,,0,,,
129,fpin_top_deep_eco2,ECO layout (cells by their loads; sinks first),443 x 148,-109.1,,,,5682,,,placement estimate; route diverged; stopped
130,fpin_top_deep_eco2,ECO layout (129 on sites clear of M1-M3 wiring),443 x 148,-146.1,-9006.5,31.1,,0,,,
131,fpin_top_deep_eco2,ECO layout (130 with 44 tap buffers),443 x 148,3.0,0,31.1,,0,,,118 added 35 removed; 231 nets rerouted; the ECO layout
132,fpin_top_deep_eco2,ECO layout (131 with the dont-use list kept),443 x 148,-3.2,-3.2,31.1,,0,,,
133,fpin_top_deep_eco2,ECO layout (132 with a same-footprint pass),443 x 148,50.8,0,31.1,,0,,,118 added 35 removed; 231 nets rerouted; the ECO layout
134,fpin_top_deep_eco2,sign-off (on run 124),443 x 148,-257.0,,,,,,,SIGNOFF FAIL: slack electrical frozen levels record; equiv rtl bench coverage mutants drc lvs pass
135,fpin_part_deep,sign-off (working build),77 x 134,218.3,0,7.5,0,0,4675,30493,SIGNOFF PASS; release 1.6's figures; for levels of the ECO runs
136,fpin_part_deep_1g,sign-off (working build),77 x 134,42.3,0,7.5,0,0,4675,30493,SIGNOFF PASS; release 1.6's figures
137,fpin_top_deep_eco2,sign-off (on run 131),443 x 148,196.4,0,8.0,0,0,2443,14275,SIGNOFF PASS; superseded by run 139
138,fpin_top_deep_eco2_1g,sign-off (on run 131),443 x 148,,,,,,,,stopped after slack frozen and electrical passed
139,fpin_top_deep_eco2,sign-off (on run 133),443 x 148,224.2,0,8.4,0,0,2440,14275,SIGNOFF PASS --record; 88.35 mW; IR 0.85%; 118 added 35 removed 231 rerouted
140,fpin_top_deep_eco2_1g,sign-off (on run 133),443 x 148,48.2,0,8.4,0,0,2440,14275,SIGNOFF PASS --record; 94.73 mW; IR 1.00%
141,fpin_top_1g,sign-off --only timing (release 1.6 row top rebuilt; new constraints),600 x 109,,,-26.5,,,,,window of 50 ps: 6 hold endpoints AXI hand-off to core access miss at FF; func_axi_late passes
142,fpin_top,flat check (release 1.6 row; new constraints; layout parasitics),600 x 109,203.1,0,-26.3,,,,,window as uncertainty: clk_axi to clk_core hold -26.3 ps FF (+23.7 ps without); scan_en settles 1728.2 ps SS
143,fpin_part,sign-off (release 1.7),108 x 95,251.0,0,6.0,5,0,4633,29951,SIGNOFF PASS --record; 19.22 mW; IR 0.40%
144,fpin_part_1g,sign-off (release 1.7),108 x 95,75.0,0,6.0,5,0,4633,29951,SIGNOFF PASS --record; 20.73 mW; IR 0.47%
145,fpin_top,sign-off (release 1.7),600 x 109,278.1,0,8.9,2,0,2492,14207,SIGNOFF PASS --record (second run; the first failed crossings in shift); 87.98 mW; IR 0.62%
146,fpin_top_1g,sign-off (release 1.7),600 x 109,102.1,0,8.9,2,0,2492,14207,SIGNOFF PASS --record; 94.30 mW; IR 0.67%
147,fpin_part_deep,sign-off (release 1.7),77 x 134,218.1,0,10.1,1,0,4649,30168,SIGNOFF PASS --record; 19.31 mW; IR 0.39%
148,fpin_part_deep_1g,sign-off (release 1.7),77 x 134,42.1,0,10.1,1,0,4649,30168,SIGNOFF PASS --record; 20.83 mW; IR 0.46%
149,fpin_top_deep,sign-off (release 1.7),443 x 148,277.9,0,8.1,2,0,2463,14249,SIGNOFF PASS --record; 88.28 mW; IR 0.60%
150,fpin_top_deep_1g,sign-off (release 1.7),443 x 148,101.9,0,8.1,2,0,2463,14249,SIGNOFF PASS --record; 94.65 mW; IR 0.70%
151,fpin_top_deep,post-route driver sizing trial (release 1.7 layout),443 x 148,,,,,,,,clkbuf_leaf_1_clk_core BUFx12f to BUFx16f: pacing memory 2 gate 66.5 ps on the old wiring and 72.6 ps with its net routed again (69.4 ps with BUFx24); not kept
152,fpin_top_deep,post-route wide-wire trial (release 1.7 layout),443 x 148,,,,,,,,twice width M4 to M7 and twice spacing on clknet_leaf_1_clk_core: pacing memory 2 gate 81.4 ps; not kept
153,fpin_top_deep,final (1 GHz),443 x 148,81.6,0,10.6,,,,14203,memory taps within 61 ps; worst tree pin 69.6 ps; sign-off --only slack electrical +264.4 ps setup and +10.0 ps hold; the release 1.8 layout
154,fpin_top_deep,final (1 GHz),443 x 148,93.4,0,11.3,,,,14714,tree slew aim 55 ps at the top and taps within 61 ps; worst tree pin 63.7 ps; 5021 buffers; over the 14500 cell goal; not kept
155,fpin_part,sign-off (release 1.8),108 x 95,251.0,0,6.0,5,0,4633,29951,SIGNOFF PASS --record; 19.22 mW; IR 0.40%; layout as release 1.7
156,fpin_part_1g,sign-off (release 1.8),108 x 95,75.0,0,6.0,5,0,4633,29951,SIGNOFF PASS --record; 20.73 mW; IR 0.47%
157,fpin_top,sign-off (release 1.8),600 x 109,278.1,0,8.9,2,0,2492,14207,SIGNOFF PASS --record; 87.98 mW; IR 0.62%; layout as release 1.7
158,fpin_top_1g,sign-off (release 1.8),600 x 109,102.1,0,8.9,2,0,2492,14207,SIGNOFF PASS --record; 94.30 mW; IR 0.67%
159,fpin_part_deep,sign-off (release 1.8),77 x 134,218.1,0,10.1,1,0,4649,30168,SIGNOFF PASS --record; 19.31 mW; IR 0.39%; layout as release 1.7
160,fpin_part_deep_1g,sign-off (release 1.8),77 x 134,42.1,0,10.1,1,0,4649,30168,SIGNOFF PASS --record; 20.83 mW; IR 0.46%
161,fpin_top_deep,sign-off (release 1.8),443 x 148,264.4,0,10.0,4,0,2472,14240,SIGNOFF PASS --record; 88.27 mW; IR 0.54%; worst tree pin 69.6 ps (own check)
162,fpin_top_deep_1g,sign-off (release 1.8),443 x 148,88.4,0,10.0,4,0,2472,14240,SIGNOFF PASS --record; 94.64 mW; IR 0.64%
163,fpin_top,clock slew check on sign-off's parasitics (release 1.8 layout),600 x 109,,,,,,,,worst tree pin 80.4 ps SS / 75.1 ps TT / 72.8 ps FF at clkbuf_2_1_0_clk_core/A against 70 ps held; 57.8 ps on the layout's extraction; check fails
164,fpin_top_deep,clock slew check on sign-off's parasitics (release 1.8 layout),443 x 148,,,,,,,,worst tree pin 70.8 ps SS at u_core_access.u_request_gate; 69.6 ps on the layout's extraction; check fails
165,fpin_top_deep,final (1 GHz),443 x 148,83.9,0,10.4,,,,14543,tree repeaters over 80 um placed before the memory taps; pacing memory 3 gate tapped at its leaf; 4974 buffers; over the 14500 cell goal; not kept
166,fpin_top,final (1 GHz),600 x 109,67.5,0,10.3,,,,14212,nine tree repeaters after the memory taps; worst tree pin 60.6 ps on sign-off's parasitics; sign-off --only timing +247.5 / +71.5 ps setup and +9.4 ps hold
167,fpin_top_deep,final (1 GHz),443 x 148,57.6,0,11.4,,,,14277,three tree repeaters after the memory taps; worst tree pin 63.6 ps on sign-off's parasitics; sign-off --only timing +241.2 / +65.2 ps setup and +9.9 ps hold
168,fpin_part,sign-off (release 1.9),108 x 95,251.0,0,6.0,5,0,4633,29951,SIGNOFF PASS --record; 19.22 mW; IR 0.40%; layout as release 1.8; lock not applicable outside the checkout
169,fpin_part_1g,sign-off (release 1.9),108 x 95,75.0,0,6.0,5,0,4633,29951,SIGNOFF PASS --record; 20.73 mW; IR 0.47%
170,fpin_top,sign-off (release 1.9),600 x 109,247.5,0,9.4,1,0,2492,14244,SIGNOFF PASS --record; 88.04 mW; IR 0.62%; worst tree pin 60.6 ps (own check)
171,fpin_top_1g,sign-off (release 1.9),600 x 109,71.5,0,9.4,1,0,2492,14244,SIGNOFF PASS --record; 94.36 mW; IR 0.67%
172,fpin_part_deep,sign-off (release 1.9),77 x 134,218.1,0,10.1,1,0,4649,30168,SIGNOFF PASS --record; 19.31 mW; IR 0.39%; layout as release 1.8
173,fpin_part_deep_1g,sign-off (release 1.9),77 x 134,42.1,0,10.1,1,0,4649,30168,SIGNOFF PASS --record; 20.83 mW; IR 0.46%
174,fpin_top_deep,sign-off (release 1.9),443 x 148,241.2,0,9.9,4,0,2461,14314,SIGNOFF PASS --record; 88.29 mW; IR 0.55%; worst tree pin 63.6 ps (own check)
175,fpin_top_deep_1g,sign-off (release 1.9),443 x 148,65.2,0,9.9,4,0,2461,14314,SIGNOFF PASS --record; 94.66 mW; IR 0.64%
