run,date,rtl,tracker_depth,stage_reached,logic_cells,cell_area_um2,wns_ns,tns_ns,hold_wns_ns,overflow,drc,utilization_pct,record
S1,2026-12-24,working tree after c8861a8's parent (21:15),32,synthesis,79104,1407982,,,,,,,S1_first_synthesis.rst
P1,2026-12-24,same as S1,32,placement (repair_design only),79104,,-28.95,-79347,-0.06,"GPL 11.4% tiles; trial global route 12830",,53,P1_P2_first_placements.rst
S2,2026-12-24,working tree of 23:14,24,synthesis,61992,1236807,,,,,,,S1_first_synthesis.rst
P2,2026-12-24,same as S2,24,placement (repair_design only),61992,1236807,-27.87,-68699,-0.15,not routed,,53,P1_P2_first_placements.rst
