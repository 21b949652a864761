run,date,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,commit
r01_synthesis_sizing,2026-12-23,synthesis,,,,,,635591,46879,uncommitted
r02_first_placement_planned_outline,2026-12-23,detailed placement,-10.97,-173.68,n/a,0.0989,n/a,976847,79860,uncommitted
r02_first_placement_grown_outline,2026-12-23,detailed placement,-0.14,-0.15,n/a,n/a,n/a,832024,79429,uncommitted
r02_first_placement_short_rows_cut,2026-12-23,detailed placement,-0.07,-0.07,n/a,n/a,n/a,822444,77851,uncommitted
r03_synthesis_margin,2026-12-23,detailed placement,0.40,0.00,n/a,0.0997,n/a,822524,78211,uncommitted
r03_synthesis_margin_desp8,2026-12-23,detailed placement,-0.28,-0.86,n/a,n/a,n/a,987856,89388,uncommitted
