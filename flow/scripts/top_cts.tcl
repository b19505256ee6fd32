source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set reports $::env(REPORTS_DIR)
set_dont_use $::env(DONT_USE_CELLS)

# the lane pins' ideal latency of the placement stage gives way to the built tree
unset_clock_latency [get_pins u_lane*/clk]

# clock wires are estimated on M5 for the band's tree, not at the platform's 51 ohm/um
set_wire_rc -clock -layer M5

# the lanes get the H-tree, so their clock pins leave the net while the top's tree is built
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "hcp_lane"} {
    [$inst findITerm clk] disconnect
  }
}
source [file join [file dirname [info script]] sram_clocks.tcl]
set sram_pins [detach_sram_clocks $block]

# Routed leaves of 18 flops over 28 um reached 107 ps of slew at the typical corner in the lane,
# against 60, so clusters are held to 10 flops within 16 um at both levels.
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -balance_levels \
  -sink_clustering_size 10 -sink_clustering_max_diameter 16 \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

attach_sram_clocks $block $sram_pins

source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] top_htree.tcl]
source [file join [file dirname [info script]] clock_leaves.tcl]
hang_stray_sinks $block
pull_tied_registers $block
centre_clock_leaves $block
rehang_far_registers $block
source [file join [file dirname [info script]] far_leaves.tcl]
split_far_registers $block
centre_clock_leaves $block
gates_to_loads $block
detailed_placement
global_connect

source [file join [file dirname [info script]] gate_balance.tcl]
set_propagated_clock [all_clocks]
shorten_root_delay $block clk
balance_gated_branches $block clk 3

# the port budgets count from the tree's mean arrival from here on, with its wires estimated
estimate_parasitics -placement
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] scan_restitch.tcl]
detailed_placement
estimate_parasitics -placement
tee -file $reports/4_cts_skew.rpt {report_clock_skew -digits 1}
report_tap "after legalization"

# port ready registers
# Each port's ready register closes the loop from the descriptor pins through the lane counts of
# hcp_steer. Its 400 ps input budget counts from the late arrival at a register near the tree's mean,
# while the register captures on its own early arrival, so 5% OCV on about 440 ps of tree costs the
# loop about 45 ps. One buffer on each of the four clock pins puts them about 25 ps after the mean.
# Two buffers (top-r9) made them the latest registers of both levels and took the clock skew to
# 101.1 ps at SS, so a flop that would pass 30 ps after the mean at SS or 25 ps at FF gets none.
source [file join [file dirname [info script]] gate_skew.tcl]
set mean_slow [mean_clock_arrival clk slow]
set mean_fast [mean_clock_arrival clk fast]
set ready_registers {}
foreach inst [$block getInsts] {
  if {[string match {u_ingress*/ready_q*} [$inst getName]]} { lappend ready_registers $inst }
}
set ready_buffers 0
foreach inst $ready_registers {
  set late_slow [expr {[register_arrival $inst slow] - $mean_slow}]
  set late_fast [expr {[register_arrival $inst fast] - $mean_fast}]
  set count 0
  if {$late_slow + 25.0 < 30.0 && $late_fast + 15.0 < 25.0} {
    set count 1
  }
  for {set step 1} {$step <= $count} {incr step} {
    set name ready_skew_[incr ready_buffers]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins "[$inst getName]/CLK"] \
      -buffer_name $name -net_name ${name}_net
  }
  puts [format "ready skew: %s %.1f ps from the mean at SS, %.1f at FF, %d buffers" [$inst getName] \
    $late_slow $late_fast $count]
}
detailed_placement
estimate_parasitics -placement
set mean_slow [mean_clock_arrival clk slow]
set mean_fast [mean_clock_arrival clk fast]
foreach inst $ready_registers {
  puts [format "ready skew: %s now %.1f ps from the mean at SS, %.1f at FF" [$inst getName] \
    [expr {[register_arrival $inst slow] - $mean_slow}] [expr {[register_arrival $inst fast] - $mean_fast}]]
}

source [file join [file dirname [info script]] cts_repair.tcl]
