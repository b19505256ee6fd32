source $::env(PLATFORM_TCL)
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) { read_liberty -corner $corner $lib }
}
read_db $::env(RESULTS_DIR)/2_floorplan.odb
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
source [file join [file dirname [info script]] lane_route_layers.tcl]
set_dont_use $::env(DONT_USE_CELLS)

# synthesis buffers go, and every port gets a buffer of its own
remove_buffers
buffer_ports

# The detailed router's last markers (lane-u, 44 after 24 passes) and the global router's one gcell of
# overflow lay below the middle context SRAM, where its data nets cross the east-west traffic under
# the SRAM row. Cells there are kept at a lower density, so that their pins leave M2 and M3 tracks
# to the crossing nets (runs/lane_eco.rst).
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set macros [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} \
  [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]]
set middle [[lindex $macros [expr {[llength $macros] / 2}]] getBBox]
set core [$block getCoreArea]
create_blockage -max_density 60 -region [list \
  [expr {double([$middle xMin]) / $microns - $::env(MACRO_HALO_X)}] [expr {double([$core yMin]) / $microns}] \
  [expr {double([$middle xMax]) / $microns + $::env(MACRO_HALO_X)}] [expr {double([$middle yMin]) / $microns}]]
set blockage [lindex [$block getBlockages] end]

global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven -keep_resize_below_overflow 0

# the legaliser's check counts the tap cells under the blockage as out of their rows
odb::dbBlockage_destroy $blockage

source flow/scripts/scan_stitch.tcl

# a fanout limit makes repair_design build trees for scan_en and rst_n, which slew repair alone
# would buffer as a chain
estimate_parasitics -placement
set_max_fanout 16 [current_design]
repair_design
detailed_placement

# setup repair with estimated wires, as the stock flow does after placement
estimate_parasitics -placement
set reports $::env(REPORTS_DIR)
report_worst_slack -max -digits 1 > $reports/3_place_repair.rpt
report_tns -digits 1 >> $reports/3_place_repair.rpt
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose

estimate_parasitics -placement
tee -file $reports/3_place_area.rpt {report_design_area}
report_worst_slack -max -digits 1 > $reports/3_place_timing.rpt
report_tns -digits 1 >> $reports/3_place_timing.rpt
report_worst_slack -min -digits 1 >> $reports/3_place_timing.rpt
report_checks -path_delay max -group_path_count 5 -corner slow -fields {slew cap fanout} -digits 1 >> $reports/3_place_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/3_place_timing.rpt

save_image -resolution 0.05 $::env(RESULTS_DIR)/3_place.png
# buffers added by repair have no supply connections until this
global_connect
write_db $::env(RESULTS_DIR)/3_place.odb
