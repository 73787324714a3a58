run,date,rtl,tracker_depth,stage_reached,logic_cells,cell_area_um2,wns_ns,tns_ns,hold_wns_ns,overflow,drc,utilization_pct,record
S1,2026-12-24,uncommitted tree of 21:15 (before c8861a8),32,synthesis,79104,1407982,,,,,,,S1_first_synthesis.rst
P1,2026-12-24,same as S1,32,placement (repair_design only),79104,,-28.95,-79347,-0.06,"GPL 11.4% tiles; trial global route 12830",,53,P1_P2_first_placements.rst
S2,2026-12-24,tree of 23:14 (same netlist figures as 6088859),24,synthesis,61992,1236807,,,,,,,S1_first_synthesis.rst
P2,2026-12-24,same as S2,24,placement (repair_design only),61992,1236807,-27.87,-68699,-0.15,not routed,,53,P1_P2_first_placements.rst
B1,2026-12-24,6088859,24,bench (signoff --only design,bench),61992,,,,,,,"all twelve runs pass; req_per_kcycle 1000, beats_per_kcycle 1000, snoop 4, forward 5"
M1,2026-12-24,6088859,24,coverage and mutants,61992,,,,,,,,"coverage 3 of 3; mutants 23 of 30 (bar 26), control passes"
