run,date,level,stage reached,WNS ps,TNS ps,worst hold ps,overflow,DRC count,cells,area um2,note
lane-gpl-1,2026-12-25,cqe_lane,global placement,-215.3,-18292.7,-4.4,0.0997,,65983,8574.0,lane RTL with a stand-in lane_ext; misses are all in the stand-in
top-gpl-1,2026-12-25,top,global placement,-167.4,-10317.1,,0.099,,44244,6140.6,top RTL with a stand-in lane abstract; fails check_setup on 1366 zinv_unit registers
lane-gpl-2,2026-12-25,cqe_lane,global placement (stopped),,,,,,90411,12429.1,full lane RTL; check_setup found 2116 unconstrained endpoints behind four clock gates with ENA tied high
lane-gpl-3,2026-12-25,cqe_lane,global placement,-191.5,-577521.2,-4.1,0.0997,,79970,11679.2,opt_hier in synthesis; every miss over 5% is scan_en to SE before its tree is built; worst register path +68 ps
lane-gds-1,2026-12-25,cqe_lane,GDS and views,21.6,0.0,-8.8,0,2,95103,13033.9,signoff timing: setup met at every corner; hold -8.8 ps at FF on three cfg_addr inputs; two M4 spacing markers at stacked macro pins
