# Timing repair with the clock tree built, its reports, and the database of the clock tree stage.
# Sourced at the end of the lane's and the top's clock tree scripts, with $reports set.

report_checks -path_delay min -group_path_count 3 -corner fast -digits 1 > $reports/4_cts_hold_before.rpt
repair_timing -setup -repair_tns 100

# the SRAM inputs need about 50 ps of hold at every corner: delay cells take it in fewer cells
# than BUFx2, which the platform's list bars with every other cell of a fractional size
unset_dont_use [get_lib_cells HB*]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 40
set_dont_use [get_lib_cells HB*]
detailed_placement
check_placement -verbose

estimate_parasitics -placement
tee -file $reports/4_cts_area.rpt {report_design_area}
report_worst_slack -max -digits 1 > $reports/4_cts_timing.rpt
report_tns -digits 1 >> $reports/4_cts_timing.rpt
report_worst_slack -min -digits 1 >> $reports/4_cts_timing.rpt
report_checks -path_delay max -group_path_count 5 -corner slow -fields {slew cap fanout} -digits 1 >> $reports/4_cts_timing.rpt
report_checks -path_delay min -group_path_count 5 -corner fast -digits 1 >> $reports/4_cts_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/4_cts_timing.rpt

global_connect
write_db $::env(RESULTS_DIR)/4_cts.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/4_cts.sdc
