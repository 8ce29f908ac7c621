run,level,stage,outline_um,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
01,fpin_part,synthesis,,,,,,,6145.5,28943,depth 2; depth 4 gave 31016 on an earlier RTL
02,fpin_part,placement repair,102 x 95,89.4,0,0.9,,,6794,,utilization 73.2% fails the 60 +/- 10 target
03,fpin_part,placement repair,108 x 95,90.5,0,0.5,,,6841,30802,utilization 69.6%; equivalent to the RTL
04,fpin_top,placement repair,576 x 109,-171.5,-843.5,5.7,,,48327,,scan_out setup timed in func mode
05,fpin_top,global route,576 x 109,205.0,0,8.2,0,,48327,,scan ports setup false in func mode
06,fpin_top,global route,600 x 109,207.8,0,7.5,5,,50628,13164,5 tracks over above P1's north pins
07,fpin_part,placement repair,108 x 95,70.9,0,1.1,,,6841,30859,north pins 8 tracks apart and 2 um from the east edge
08,fpin_top,global route,600 x 109,218.9,0,10.4,1,,50640,13334,with run 07's partition; 1 track over at the same spot
