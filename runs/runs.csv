run,revision,date,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,commit
r01_synthesis_sizing,base,2026-12-23,synthesis,,,,,,635591,46879,uncommitted
r02_first_placement_planned_outline,base,2026-12-23,detailed placement,-10.97,-173.68,n/a,0.0989,n/a,976847,79860,uncommitted
r02_first_placement_grown_outline,base,2026-12-23,detailed placement,-0.14,-0.15,n/a,n/a,n/a,832024,79429,uncommitted
r02_first_placement_short_rows_cut,base,2026-12-23,detailed placement,-0.07,-0.07,n/a,n/a,n/a,822444,77851,uncommitted
r03_synthesis_margin,base,2026-12-23,detailed placement,0.40,0.00,n/a,0.0997,n/a,822524,78211,uncommitted
r03_synthesis_margin_desp8,base,2026-12-23,detailed placement,-0.28,-0.86,n/a,n/a,n/a,987856,89388,uncommitted
r04_clock_tree_hand_trunk,base,2026-12-24,clock tree before repair,-0.20,n/a,n/a,n/a,n/a,n/a,n/a,uncommitted
r04_clock_tree,base,2026-12-24,clock tree,0.58,0.00,0.15,n/a,n/a,843707,80098,uncommitted
r05_global_route_first,base,2026-12-24,global route,-0.04,-0.11,0.15,0,n/a,854979,n/a,uncommitted
r05_global_route_test_mode_free,base,2026-12-24,global route,0.88,0.00,0.15,0,n/a,850666,80528,uncommitted
r06_detailed_route,base,2026-12-24,detailed route,1.45,0.00,0.01,0,0,851218,80601,uncommitted
r07_final_signoff,base,2026-12-24,final (sign-off),0.86,0.00,0.11,n/a,0,n/a,n/a,uncommitted
r08_outline_at_freeze,base,2026-12-24,detailed route,0.81,0.00,0.12,0,0,855105,83031,uncommitted
r09_frozen_outline,base,2026-12-24,final (sign-off),0.80,0.00,0.12,0,0,854231,81300,c4c50aa
r10_signoff_pass,base,2026-12-24,final (sign-off),0.80,0.00,0.12,0,0,854231,81300,be90d1b
r10_make_signoff_clean_clone,base,2026-12-24,final (sign-off),0.80,0.00,0.12,0,0,854231,81300,4e60f1d
r11_scheduler_fix,base,2026-12-24,final (sign-off),0.22,0.00,0.12,0,0,865376,82918,2dddc05
f01_final_revision,final,2026-12-24,final (sign-off),1.24,0.00,0.13,0,0,941160,88636,2dddc05
r12_release_1_0,base,2026-12-24,final (release sign-off),0.22,0.00,0.12,0,0,865376,82918,2145ab3
f02_release_1_0,final,2026-12-24,final (release sign-off),1.24,0.00,0.13,0,0,941160,88636,2145ab3
r13_clock_gating,base,2026-12-25,final (sign-off of the layout checks),0.62,0.00,0.11,0,n/a,874510,82838,7a9cc30
f03_clock_gating,final,2026-12-25,final (sign-off of the layout checks),0.55,0.00,0.07,0,n/a,936865,87578,7a9cc30
r14_release_1_1,base,2026-12-25,final (release sign-off),0.62,0.00,0.11,0,0,874510,82838,2424e66
f04_release_1_1,final,2026-12-25,final (release sign-off),0.55,0.00,0.07,0,0,936865,87578,2424e66
r15_port1_tie,base,2026-12-25,final (sign-off with --record),0.84,0.00,0.10,0,0,868219,83431,01ef93d
f05_port1_tie,final,2026-12-25,final (sign-off with --record),0.66,0.00,0.09,0,0,939744,87326,01ef93d
r16_metal_eco,base,2026-12-25,final (metal change of r14; sign-off with --record),0.62,0.00,0.11,0,0,874510,82838,ef4e68b
f06_metal_eco,final,2026-12-25,final (metal change of f04; sign-off with --record),0.55,0.00,0.07,0,0,936865,87578,ef4e68b
r17_release_1_2,base,2026-12-25,final (release sign-off),0.62,0.00,0.11,0,0,874510,82838,b43df03
f07_release_1_2,final,2026-12-25,final (release sign-off),0.55,0.00,0.07,0,0,936865,87578,b43df03
r18_grade_classes,base,2026-12-25,release 1.2 layout timed at 11.111 ns (no sign-off),-1.60,-270.93,0.50,n/a,n/a,874510,82838,7c36da4
r18_grade_classes,final,2026-12-25,release 1.2 layout timed at 11.111 ns (no sign-off),-1.68,-246.33,0.47,n/a,n/a,936865,87578,7c36da4
r20_grade_90,base,2026-12-26,final (90 MHz grade; sign-off with --record),0.60,0.00,0.12,0,0,884244,84096,3101b73
f08_grade_90,final,2026-12-26,final (90 MHz grade; sign-off with --record),0.75,0.00,0.07,0,0,961671,90312,87459f5
r21_mended,base,2026-12-26,final (mended RTL; make signoff with --record; SIGNOFF FAIL on one SRAM output's capacitance),0.30,0.00,0.11,0,0,875061,83546,ca85b31
f09_mended,final,2026-12-26,final (mended RTL; make signoff with --record; SIGNOFF PASS),1.02,0.00,0.10,0,0,950965,89268,ca85b31
r22_load_repair,base,2026-12-26,final (SRAM outputs buffered after routing; make signoff with --record; SIGNOFF PASS),0.30,0.00,0.11,0,0,875068,83547,7308316
f10_load_repair,final,2026-12-26,final (layout of f09; make signoff with --record; SIGNOFF PASS),1.02,0.00,0.10,0,0,950965,89268,7308316
r23_link_queue,base,2026-12-27,final (job end behind a SEARCH mended; make signoff with --record; SIGNOFF PASS),0.58,0.00,0.12,0,0,878437,83317,9b317df
f11_link_queue,final,2026-12-27,final (job end behind a SEARCH mended; make signoff with --record; SIGNOFF PASS),0.95,0.00,0.10,0,0,953516,89413,9b317df
r24_code_groups,base,2026-12-27,final (code-group cases as extra benches; same layout as r23; make signoff with --record; SIGNOFF PASS),0.58,0.00,0.12,0,0,878437,83317,32b1185
f12_code_groups,final,2026-12-27,final (code-group cases as extra benches; same layout as f11; make signoff with --record; SIGNOFF PASS),0.95,0.00,0.10,0,0,953516,89413,32b1185
