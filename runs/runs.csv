# runs.csv  Table of layout runs; one row per run that decided something
run,commit,stage,wns_ps,tns_ps,worst_hold_ps,gr_edges_short_of_tracks,router_drc,cell_area_um2,record
p01,2b691d2,placement,9.8,0.0,10.3,,,10447,p01_trial_placement.rst
r01,277af92,sign-off,16.1,0.0,-0.45,0,0,11898,r01_first_signoff.rst
r02,efd2c12,sign-off (stopped before DRC),20.1,0.0,13.1,0,0,11917,r02_clock_tree_and_grid.rst
r03,5786438,sign-off PASS,16.7,0.0,11.9,0,0,11963,r03_signoff_pass.rst
r04,ed35211,sign-off PASS (release),16.7,0.0,11.9,0,0,11963,r04_release.rst
r05,86cdf2f,1.0 sign-off PASS (release); ECO built and its views checked; ECO sign-off refused (no record),16.7,0.0,11.9,0,0,11963,r05_release_1_1.rst
r06,86cdf2f,ECO sign-off PASS (record),17.4,0.0,10.0,0,0,12002,r05_release_1_1.rst
r07,84b7854,ECO sign-off PASS (release),17.4,0.0,10.0,0,0,12002,r05_release_1_1.rst
r08,ad86204,derivative sign-off PASS (record),26.8,0.0,11.4,0,0,7255,r08_release_1_2.rst
r09,7e3b0cb,release run of 1.0 / 1.1 / derivative: three sign-off PASS (release); derivative figures,26.8,0.0,11.4,0,0,7255,r08_release_1_2.rst
r10,a398512,1.0 rebuilt with every DEF equal to commit 81c821f's; timing items PASS in func / shift / capture,16.7,0.0,11.9,,0,,r10_test_mode_constraints.rst
r10,a398512,1.1 ECO rebuilt with its DEFs equal to commit 81c821f's; timing items PASS,17.4,0.0,10.0,,0,,r10_test_mode_constraints.rst
r10,a398512,derivative (1.2 layout) rebuilt with its DEF equal to commit 81c821f's; timing items PASS,26.8,0.0,11.4,,0,,r10_test_mode_constraints.rst
r11,81c821f,derivative floorplan with turned macros (uncommitted scripts): no access point on 6084 macro pins,,,,,,,r11_derivative_strip.rst
r12,957cd31,derivative 3:1 strip through detailed route (uncommitted scripts); flow's routed timing,-1.1,-1.8,14.9,,0,,r11_derivative_strip.rst
r13,3dbe486,derivative 3:1 strip to GDS; sign-off --only layout and timing checks,42.8,0.0,10.8,0,0,7370,r11_derivative_strip.rst
r14,b903ed7,derivative sign-off PASS (record) on the 3:1 strip; scan shift and four-state PASS,42.8,0.0,10.8,0,0,7370,r14_release_1_3.rst
r15,76e42ef,release run of 1.0 / 1.1 / derivative: three sign-off PASS (release); derivative figures,42.8,0.0,10.8,0,0,7370,r14_release_1_3.rst
r16,86246e8,1.0 rebuilt with DEF and final netlist equal to release 1.3's; shift SDCs leave no endpoint unconstrained; timing items PASS,16.7,0.0,11.9,,0,,r16_shift_clocking.rst
r16,86246e8,1.1 ECO rebuilt with DEF and final netlist equal to release 1.3's; view checks PASS; plain OpenSTA figures,17.3,0.0,10.9,,0,,r16_shift_clocking.rst
r16,86246e8,derivative rebuilt with DEF and final netlist equal to release 1.3's; view checks PASS; plain OpenSTA figures,39.8,0.0,11.6,,0,,r16_shift_clocking.rst
r17,c984be8,speed grade gap: 1.1 RTL at 612 ps on the 1.0 floorplan to GDS (empty patch, margin 0); flow's routed timing,-8.6,-55.8,,,,,r17_speed_grade.rst
r18,9ce0049,speed grade to GDS with the RTL patch and spare cells; flow's routed timing; sign-off timing checks PASS (+25.0 ps),20.8,0.0,12.6,,0,14240,r17_speed_grade.rst
r19,5bc0a8e,speed grade sign-off PASS (record); views and checks; scan shift and four-state PASS,25.0,0.0,11.6,0,0,14240,r17_speed_grade.rst
r20,4bb9b41,release 1.0 sign-off PASS (record) with the constraints of r16; DEF as release 1.3; exceptions 9,16.7,0.0,11.9,0,0,11963,r17_speed_grade.rst
r21,4bb9b41,revision 1.1 sign-off PASS (record) with the constraints of r16; DEF as release 1.3; exceptions 9,17.4,0.0,10.0,0,0,12002,r17_speed_grade.rst
r22,4bb9b41,derivative sign-off PASS (record) with the constraints of r16; DEF as release 1.3; exceptions 9,42.8,0.0,10.8,0,0,7370,r17_speed_grade.rst
r23,845d476,release run of 1.0 / 1.1 / derivative / speed grade: four sign-off PASS (release); speed grade figures,25.0,0.0,11.6,0,0,14240,r23_release_1_4.rst
r24,8448426,scan_en switch timed in the capture mode of all four databases; DEFs equal to release 1.4's; views rebuilt and checked; timing and crossings checks PASS on 1.0 / 1.1 / derivative / speed grade,16.7,0.0,11.9,,0,,r24_scan_enable_timing.rst
r25,9b07a2d,revision 1.5 clamp ECO from spare cells: sign-off FAIL (slack listed in pending; rebuilt and record not yet in place); 102 spares, 0 cells added or moved,-40.3,,11.6,,0,14240,r25_clamp_eco.rst
r26,dd7f374,AXI slave mend on the speed grade from 3 spare cells: sign-off PASS (--record); 0 cells added or moved,25.0,0.0,11.6,,0,14240,r26_axi_slave_mend.rst
r27,108c5d4,AXI slave mend on revision 1.5 from 3 spare cells: sign-off OPEN (--record; slack listed in pending); 105 spares in use,-40.3,,11.6,,0,14240,r26_axi_slave_mend.rst
r28,5a4073e,AXI slave mend on release 1.0 (3 new cells): sign-off FAIL on electrical (INVx1 slew 345 ps); frozen/equiv/electrical/slack/routing pass again at 5b88955 with INVx3,16.7,0.0,11.9,,0,11963,r26_axi_slave_mend.rst
r29,5b88955,AXI slave mend on revision 1.1: partial (frozen/equiv/electrical/slack/routing pass); no whole run,17.4,,10.0,,,,r26_axi_slave_mend.rst
r30,b0017a5,AXI slave mend on the derivative (3 new cells): sign-off PASS (--record),42.8,0.0,10.8,,0,7370,r26_axi_slave_mend.rst
r31,7414075,AXI slave mend on release 1.0 (3 new cells; INVx3): sign-off PASS (--record),16.7,0.0,11.9,,0,11963,r26_axi_slave_mend.rst
r32,7414075,AXI slave mend on revision 1.1 (257 cells against 1.0): sign-off PASS (--record),17.4,0.0,10.0,,0,12002,r26_axi_slave_mend.rst
r33,86f9479,make signoff from a clean clone (no --record): 1.0/1.1/derivative/grade SIGNOFF PASS with frozen and goals measured; revision 1.5 SIGNOFF OPEN on its listed slack only,,,,,,,r33_clean_signoff.rst
