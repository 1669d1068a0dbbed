run,date,level,stage reached,WNS ps,TNS ps,worst hold ps,overflow,DRC count,cells,area um2,note
lane-gpl-1,2026-12-25,cqe_lane,global placement,-215.3,-18292.7,-4.4,0.0997,,65983,8574.0,lane RTL with a stand-in lane_ext; misses are all in the stand-in
top-gpl-1,2026-12-25,top,global placement,-167.4,-10317.1,,0.099,,44244,6140.6,top RTL with a stand-in lane abstract; fails check_setup on 1366 zinv_unit registers
