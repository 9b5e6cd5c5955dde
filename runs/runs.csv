run,commit or state,stage reached,WNS ps,TNS ps,hold ps,overflow,DRC count,area um2,cells
place_first_a,f7ed96b with the layout scripts uncommitted,scan (placement stopped at check_placement),,,,,,24440,57696
place_first_b,f7ed96b with the layout scripts uncommitted,place,63.7,0.0,-6.0,0,,26042,63585
place_first_c,f7ed96b with the layout scripts uncommitted,place (SS and FF loaded),91.9,0.0,-7.9,0,,26039,63585
cts_first,f7ed96b with the layout scripts uncommitted,cts (trial; tree not sound),-294.7,-26684.1,-374.5,,,,
synth_first_d2,7e195c4 with the RTL uncommitted,synthesis (REISSUE_DEPTH 2),-389.9,-31349.4,,,,26795,72540
synth_first_d4,7e195c4 with the RTL uncommitted,synthesis (REISSUE_DEPTH 4),-443.8,-38910.1,,,,27406,75579
synth_first_d6,7e195c4 with the RTL uncommitted,synthesis (REISSUE_DEPTH 6),-462.8,-39323.7,,,,28022,78413
