run,commit or state,stage reached,WNS ps,TNS ps,hold ps,overflow,DRC count,area um2,cells
place_first_a,f7ed96b with the layout scripts uncommitted,scan (placement stopped at check_placement),,,,,,24440,57696
place_first_b,f7ed96b with the layout scripts uncommitted,place,63.7,0.0,-6.0,0,,26042,63585
place_first_c,f7ed96b with the layout scripts uncommitted,place (SS and FF loaded),91.9,0.0,-7.9,0,,26039,63585
cts_first,f7ed96b with the layout scripts uncommitted,cts (trial; tree not sound),-294.7,-26684.1,-374.5,,,,
synth_first_d2,7e195c4 with the RTL uncommitted,synthesis (REISSUE_DEPTH 2),-389.9,-31349.4,,,,26795,72540
synth_first_d4,7e195c4 with the RTL uncommitted,synthesis (REISSUE_DEPTH 4),-443.8,-38910.1,,,,27406,75579
synth_first_d6,7e195c4 with the RTL uncommitted,synthesis (REISSUE_DEPTH 6),-462.8,-39323.7,,,,28022,78413
cts_second,f516653 with the layout scripts uncommitted,cts (trial on the netlist of 75569 cells),-125.6,-964.6,10.0,,,,
route_first_a,f516653 with the layout scripts uncommitted,detailed route (331 violations; not extracted),88.6,0.0,8.5,0,331,31588,
route_first_b,f516653 with the layout scripts uncommitted,detailed route,144.8,0.0,-16.2,0,318,31648,
route_first_c,f516653 with the layout scripts uncommitted,finish and GDS,131.0,0.0,4.8,0,1,,
route_first_d,f516653 with the layout scripts uncommitted,finish and GDS,48.6,0.0,1.9,0,0,31495,94642
calibration_first_route,working tree with the former set-up,route (own extraction and timing at SS),117.0,0.0,,,,,
calibration_finished,working tree with the former set-up,finish (own extraction and timing at SS),132.5,0.0,,,1,,
calibration_new_rc,working tree with the new layer RC and margins 140/105/20/5 (the layout of route_first_d),finish (own extraction and timing at SS),66.3,0.0,,,0,31495,94642
calibration_new_setup,working tree with the new layer RC and margins 230/170/25/5,route (own extraction and timing at SS),187.5,0.0,,,0,31543,
route_first_e,f516653 with the layout scripts uncommitted,finish and GDS (sign-off slack and layout groups),179.1,0.0,7.6,0,0,31587,
route_first_f,f516653 with the layout scripts uncommitted,finish and GDS (sign-off slack and electrical),152.7,0.0,1.6,0,0,31575,
route_first_g,f516653 with the layout scripts uncommitted,finish and GDS (no sign-off run),169.5,0.0,0.5,0,0,31557,
signoff_final,1106b95,sign-off (whole run; audits unfinished when recorded),190.1,0.0,6.8,0,0,31530,94338
ir_grid,working tree with the new grid,finish (own timing; sign-off power and ir only),118.4,0.0,4.7,,,,
gatesim_backpressure,f3ea978 (trial synthesis in a side folder),synthesis and gate-level runs (12 runs from 4 starts pass),,,,,,,78386
failover_trial,trial copy outside the repository (16-job sequencer),placement (stopped: taps under a blockage at the larger die),,,,,,33455,106626
signoff_rehearsal,3ef4a30,sign-off (whole run; electrical and stale gatesim rows failed),187.4,0.0,4.2,0,0,31279,95517
eco_extraction,2b217aa (trial folder),sign-off parasitics slack electrical (pass),184.4,0.0,8.6,0,0,,
signoff_record,4a45d5b (clean checkout),sign-off (whole run; slew and shift hold failed; record written),197.1,0.0,-2.8,0,0,31441,97340
flow_split,45d0d6d against 577a7ee (2 threads to placement and 4 after),finish and views (split flow and flow before the split; same DEF at every stage),176.3,0.0,9.0,0,0,31653,
signoff_flowfix,577a7ee (clean checkout),whole sign-off up to ir (stopped by memory),184.4,0.0,8.6,0,,,98523
floorplan_taps,18da04d with the stand-in netlist of the failover trial,floorplan at eight fixed die sizes (no tap under a blockage),,,,,,,
failover_layout_a,18da04d (floorplan fix, before the flow split) with the stand-in netlist of the failover trial,finish (sign-off parasitics slack electrical),179.9,0.0,9.0,0,0,38679,134243
failover_layout_b,e79c4b9 with the stand-in netlist of the failover trial,finish (sign-off parasitics slack electrical),207.4,0.0,4.4,0,0,38619,131749
synth_failover_jobs,7c5e728,synthesis (estimate of the layout; one thread),-136,,,,,30560,96418
estimate_forecast_a,trial folder with the forecast of 72abb26 before the split of the stages but no occupancy term and margins 75 and 70 ps and a first clock plan,finish (own timing),45.3,0.0,9.6,0,0,31519,96762
stage_margins_b,dd1997c before the split of the stages with margins 200 and 90 ps (trial folder),finish (own timing),149.4,0.0,9.3,0,0,31586,97045
stage_margins_c,81d6100 (trial folder),finish (own timing),61.0,0.0,9.5,0,0,31625,99044
stage_margins_d,757226f (trial folder),finish (own timing),97.0,0.0,9.4,0,0,31625,98527
signoff_release,da69ab2 (checkout of c5f4ed9 moved to da69ab2),whole sign-off and own checks,27.3,0.0,1.5,0,0,20302.5,132301
stage_margins_e,bbbbdc5 with margins 285 and 175 ps (trial folder; 4 threads),finish and gds (sign-off parasitics slack electrical; slack check met),26.4,0.0,7.4,2,0,20176.9,131042
release_1_0,8f6ece2 (clean checkout; release run on 29416a9),whole sign-off and own checks; then the release run,33.3,0.0,2.2,2,0,20162,130058
record_margins,71a131e (clean checkout),whole sign-off and own checks (2 slew pins over; failover goal open),23.0,0.0,8.7,2,0,20322,132865
clock_gate_place,71a131e with clock gates moved at placement (trial folder from the scan database of record_margins; 4 threads),finish (sign-off parasitics slack electrical; slack check met),23.8,0.0,8.6,3,0,,
eco_rounds,b3df944 on the routed database of record_margins (eco and finish again; 8 threads),finish (sign-off parasitics slack electrical pass),23.0,0.0,8.7,2,0,,
record_closure,0895b03 (clean checkout),whole sign-off and own checks (stale slew pending row; failover goal open),23.8,0.0,8.6,3,0,20296,132313
crossbar_trial,first integrated netlist of the crossbar RTL (trial folder; derived die 305.424 x 220.320 um; 8 threads),groute (no overflow; die over the outline goal),-20.9,-20.9,0.6,0,,,
crossbar_layout,545a32e (RTL ca6f298) with the shift hold margin of 942f795 (clean clone; 8 threads),finish (sign-off parasitics slack electrical pass),42.9,0.0,11.0,6,0,,147708
record_repairs,3527ffe (RTL f189157; clean clone; 8 threads),whole sign-off (slack and gatesim fail) and own checks,-5.6,-5.6,10.6,1,0,,157279
eco_func_setup,record_repairs routed database with the ECO stage of 05619ef (second clone; 8 threads),finish (sign-off parasitics slack electrical pass),12.9,0.0,9.8,1,0,,
record_1_1,fae4a2c (RTL f189157; clean clone; layout 8 threads; sign-off 14),whole sign-off (SIGNOFF PASS) and own checks (capacitance share misses),18.1,0.0,8.7,11,0,,156566
record_1_1b,be90cf8 (RTL 267b250; layout in a clean clone of 7df3bdd with inputs unchanged at be90cf8; layout 8 threads; sign-off 14),whole sign-off (SIGNOFF PASS) and own checks (capacitance share misses),18.5,0.0,11.3,5,0,,155566
release_1_1,f7f213e (build of record_1_1b; sign-off 14 threads),release run (SIGNOFF PASS with --release; figures equal to the record),18.5,0.0,11.3,5,0,,155566
bench_rest_follow,c46eaa3 (testbench of 466e9cb; build of record_1_1b; sign-off 14 threads),bench coverage mutants gatesim (all pass; figures equal),,,,,,,
