# ECO on the routed, filled database of a level: repair with parasitics extracted from its own
# wires, then detailed routing again inside the global route's guides. It reads and writes 6_1_fill.odb, between the flow's fill
# and final-report steps, and keeps the database it started from as 6_1_fill_routed.odb.
#
# The stages before it repair with estimated wires. Once routed, the extracted parasitics show
# setup misses at the slow corner and data pins over the slew limit (runs/lane_eco.rst).
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_1_fill.odb
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set_dont_use $::env(DONT_USE_CELLS)
write_db $::env(RESULTS_DIR)/6_1_fill_routed.odb
set ::eco_scripts [file dirname [file normalize [info script]]]
source [file join $::eco_scripts gate_skew.tcl]
source [file join $::eco_scripts hold_retune.tcl]

# Extraction drops the detailed router's patch shapes from the wires, and the router then finds
# broken nets on its next pass and crashes (checkConnectivity). So each extraction runs in a child
# session on a copy of the database.
proc extract {} {
  set ::env(ECO_DB) $::env(RESULTS_DIR)/6_eco_extract.odb
  set ::env(ECO_SPEF) $::env(RESULTS_DIR)/eco.spef
  write_db $::env(ECO_DB)
  exec openroad -no_splash -no_init -threads $::env(NUM_CORES) -exit \
    [file join $::eco_scripts route_eco_extract.tcl] >@ stdout 2>@ stderr
  file delete $::env(ECO_DB)
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_SPEF)
  }
}

proc report_eco {label} {
  global reports
  set file $reports/6_eco_$label.rpt
  report_worst_slack -max -digits 1 > $file
  report_tns -digits 1 >> $file
  report_worst_slack -min -digits 1 >> $file
  report_check_types -max_slew -max_capacitance -violators >> $file
  puts "route_eco: $label: [exec head -3 $file | tr \\n { }]"
}

# The SDC is read once the routed tree's parasitics are in, so that the port budgets count from
# the register nearest its mean arrival, as at sign-off. The flow's written SDC keeps the register
# chosen on the tree before routing, 21 ps early at the fast corner in lane-s, so the repairs added
# too much hold delay at the inputs and sign-off found their setup short (runs/lane_eco.rst).
extract
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# scan_en is held constant in both sign-off modes, so its paths to the scan enables are never
# timed there. Repaired in the flow they took a hold buffer on the enable's tree, and the hold
# repair stopped on the enables that it could not mend.
set_false_path -from [get_ports scan_en]

# At the top, the H-tree's tap delay is set again from the extracted arrivals (htree_balance.tcl).
set htree [expr {[$block findNet htree_arms] ne "NULL"}]
if {$htree} {
  source /opt/signoff/sdc.tcl
  source [file join $::eco_scripts htree_balance.tcl]
  read_lane_latency
}

# Nets that a repair creates have no parasitics in the extracted set, so a new buffer looked
# unloaded to the repairs after it. In top-u, repair_design put a BUFx2 on a 184 um net, setup repair
# saw its path at -1.7 ps, and once routed it drove 31 fF and the path read -51.4 ps
# (runs/lane_eco.rst). A load alone still hid the wire's resistance: in top-r2 the long-wire buffers
# before nine lane inputs were BUFx2, judged at 120 ps on a lumped 18.7 fF, and the routed nets
# reached 207 ps at the pins against the lane's 150 (runs/top_lane_input_slew.rst). Each new net
# therefore gets a pi model and a delay to each load, from its bounding box at the platform's signal
# values (0.173 fF/um, 0.0323 kohm/um), in every corner. The delay to a load is the wire's resistance
# up to it times the whole wire capacitance, twice the Elmore figure of a uniform line, because with
# that the routed net22742 of top-r2 read 202 ps against 207 extracted, and with the Elmore figure 161.
# A net that a repair splits keeps its name, and its extracted parasitics no longer fit it. In
# top-r3 the ECO's slew repair put two BUFx2 in a row on the net from u_cfg/ctx_clear_all towards
# the steering logic, setup repair ended with that path better than its worst (-16.2 ps), and once
# routed it read -69.3 ps (runs/top_lane_input_slew.rst). Nets whose pins changed are therefore
# modelled like new ones.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

proc annotate_new_nets {block} {
  set count 0
  set microns [$block getDbUnitsPerMicron]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set name [$net getName]
    if {[dict exists $::extracted_nets $name] && [dict get $::extracted_nets $name] eq [net_pins $net]} continue
    if {[llength [$net getITerms]] < 2 || [llength [$net getBTerms]]} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm } else { lappend loads $iterm }
    }
    if {$driver eq "" || ![llength $loads]} continue
    set length [net_box_length $net]
    set capacitance [expr {max(0.173 * $length, 0.01)}]
    set resistance [expr {max(0.0323 * $length, 0.001)}]
    set driver_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
    lassign [$driver getAvgXY] - driver_x driver_y
    foreach scene $::env(CORNERS) {
      sta::set_cmd_scene [sta::find_scene $scene]
      sta::set_pi_model $driver_pin [expr {$capacitance / 6.0}] [expr {$resistance * 12.0 / 25.0}] \
        [expr {$capacitance * 5.0 / 6.0}]
      foreach load $loads {
        lassign [$load getAvgXY] - x y
        set distance [expr {double(abs($x - $driver_x) + abs($y - $driver_y)) / $microns}]
        set elmore [expr {max(0.0323 * $distance * $capacitance, 0.001)}]
        sta::set_elmore $driver_pin "[[$load getInst] getName]/[[$load getMTerm] getName]" $elmore
      }
    }
    incr count
  }
  sta::set_cmd_scene [sta::find_scene [lindex $::env(CORNERS) 0]]
  puts "route_eco: wire models set on $count new or changed nets"
}

# The worst endpoints as the repairs left them, on modelled wires, and again once routed and
# extracted, to show where the repairs' estimate and the routed result part.
proc endpoint_slacks {count} {
  # the path ends lapse with the first pin query, so they are read first
  set ends {}
  foreach path [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    lappend ends [list [get_full_name [$path pin]] [get_property $path slack]]
  }
  set slacks [dict create]
  foreach end $ends {
    lassign $end name slack
    set data "-"
    set clock "-"
    set pin [sta::find_pin $name]
    if {$pin ne "NULL" && $pin ne ""} {
      set data [format %.1f [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]]
      set inst [$pin instance]
      set clock_pin [sta::find_pin "[get_full_name $inst]/CLK"]
      if {$clock_pin ne "NULL" && $clock_pin ne ""} {
        set clock [format %.1f [get_property $clock_pin arrival_max_rise]]
      }
    }
    dict set slacks $name [list $slack $data $clock]
  }
  return $slacks
}

# slack, data arrival and the capturing register's clock arrival, repaired and routed, in ps
proc compare_endpoints {repaired file} {
  set routed [endpoint_slacks 30]
  set listed [format "> %.1f" [tcl::mathfunc::max {*}[lmap item [dict values $repaired] {lindex $item 0}]]]
  set out [open $file w]
  puts $out [format "%-56s %9s %9s %9s %9s %9s %9s" endpoint slack routed data routed clock routed]
  dict for {name now} $routed {
    lassign $now slack data clock
    if {[dict exists $repaired $name]} {
      lassign [dict get $repaired $name] before_slack before_data before_clock
      set before_slack [format %.1f $before_slack]
    } else {
      lassign [list $listed - -] before_slack before_data before_clock
    }
    puts $out [format "%-56s %9s %9.1f %9s %9s %9s %9s" $name $before_slack $slack $before_data $data $before_clock $clock]
  }
  close $out
  puts "route_eco: repaired and routed slack of the worst endpoints in [file tail $file]"
}

# Slew first, then setup, then hold. Each is repaired with a margin because the rerouted nets come
# out a little different from the ones the repair saw.
proc repair_on_models {block} {
  # The slew repair's buffers start at BUFx3. In top-r3d it put two BUFx2 in a row on the band's
  # wires to u_lane3, which took 49 and 58 ps at the slow corner once routed, and the setup repair,
  # which saw them on modelled wires, left them at that size (runs/top_eco_estimate.rst).
  set_dont_use [get_lib_cells */BUFx2_ASAP7_75t_*]
  repair_design -slew_margin 15 -cap_margin 15
  annotate_new_nets $block
  # the first pass judged its own new nets without wires, so a second pass sees them modelled
  repair_design -slew_margin 15 -cap_margin 15
  annotate_new_nets $block
  unset_dont_use [get_lib_cells */BUFx2_ASAP7_75t_*]

  # The hold cells stay as they are during setup repair. In lane-v2 it swapped the delay cells on
  # the descriptor inputs to a faster threshold for its 10 ps margin, which took hold there from +0.4
  # to -23.6 ps, and hold repair could not add the delay back within the setup margin.
  set hold_cells {}
  foreach inst [$block getInsts] {
    if {[string match HB* [[$inst getMaster] getName]] || [regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
      lappend hold_cells [$inst getName]
    }
  }
  # Buffer removal is skipped: in a second round, on parasitics extracted again, it stopped OpenROAD
  # with signal 11 in estimateSlewsAfterBufferRemoval (lane-r5c).
  if {[llength $hold_cells]} { set_dont_touch [get_cells $hold_cells] }
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_pin_swap \
    -skip_buffering -skip_gate_cloning -skip_buffer_removal
  if {[llength $hold_cells]} { unset_dont_touch [get_cells $hold_cells] }
  unset_dont_use [get_lib_cells HB*]
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
  set_dont_use [get_lib_cells HB*]
  retune_hold_cells $block $::env(ECO_HOLD_MARGIN)
  for {set pass 1} {$pass <= 3} {incr pass} {
    if {![mend_hold_endpoints $block $::env(ECO_HOLD_MARGIN) $pass]} break
    retune_hold_cells $block $::env(ECO_HOLD_MARGIN)
  }
}

# every placed cell locked, with each cell's master, so that legalisation moves only what changes
proc lock_placed {block} {
  set masters [dict create]
  set locked {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return [list $masters $locked]
}

# Only new and resized cells move in legalisation. They keep a site clear on each side: placed
# without it, about 240 new cells left the detailed router at 32 to 92 markers after 18 passes.
proc legalize_changed {block masters locked round pass} {
  set moving {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
      lappend moving $inst
    } elseif {[$inst getPlacementStatus] eq "LOCKED" && [dict get $masters $name] ne [[$inst getMaster] getName]} {
      $inst setPlacementStatus PLACED
      lappend moving $inst
    }
  }
  puts "route_eco: round $round, $pass pass: [llength $moving] new or resized cells"
  set_placement_padding -global -left 0 -right 0
  foreach inst $moving {
    dpl::set_padding_inst $inst 1 1
  }
  # only the cells locked here are released, so the macros keep their own status
  detailed_placement
  foreach inst $locked {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
  }
}

set rounds $::env(ECO_ROUNDS)
for {set round 1} {$round <= $rounds} {incr round} {
  if {$round > 1} { extract }
  report_eco round${round}_before
  if {$htree} { report_htree "round $round, extracted" }

  remove_fillers
  lassign [lock_placed $block] masters locked
  if {[env_var_exists_and_non_empty PRE_GLOBAL_ROUTE_TCL]} {
    source $::env(PRE_GLOBAL_ROUTE_TCL)
  }
  global_route -start_incremental
  if {$htree} { htree_rebalance }
  set rerouted_clocks [delay_early_gates $block -20.0 24]
  # The gate delays move the mean clock arrival, and with it the register that the port budgets
  # count from: in lane-w the slow corner's mean went from 256.0 to 270.5 ps, and the repairs that
  # followed worked to the old register.
  if {[llength $rerouted_clocks]} {
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
    set_false_path -from [get_ports scan_en]
  }

  set ::extracted_nets [dict create]
  foreach net [$block getNets] { dict set ::extracted_nets [$net getName] [net_pins $net] }

  # The repairs place their buffers on the wire's straight line, and legalisation moves those that
  # fall over a lane or an SRAM: in top-r3e it moved cells up to 63.6 um, and the band's wires to
  # u_lane3, repaired to +16.8 ps on the buffers' first positions, read -24.5 ps once routed
  # (runs/top_eco_estimate.rst). So the repairs run a second time with the new nets modelled at their
  # legal positions, and only the cells that the second pass adds or resizes move again.
  repair_on_models $block
  legalize_changed $block $masters $locked $round first
  lassign [lock_placed $block] masters locked
  annotate_new_nets $block
  repair_on_models $block
  set repaired_slack [endpoint_slacks 300]
  legalize_changed $block $masters $locked $round second

  # Every data wire is routed again inside the guides, which the incremental global route kept
  # for the old nets and made for the new ones. Routing only the changed nets on the old wires
  # stopped the detailed router on pins without access points (DRT-1231) and left about 2,000
  # shorts with untouched wires that it did not remove in 24 passes. The clock nets keep their
  # wires, since the repair does not touch them and a new clock route moved hold by 40 ps
  # (runs/lane_eco.rst). The H-tree's wide-rule nets at the top are the exception: kept while the
  # data nets beside them were routed again, they ended with 21 spacing markers on M6 and M7 at
  # sign-off (top-s), so they are routed again with the data, as in the first route.
  # The clock nets are found by the timer's trace from the clocks' sources, not by their type, which
  # top_route_layers.tcl sets to signal on the band's tree and the global router sets back to CLOCK
  # on its own.
  global_route -end_incremental -congestion_report_file $reports/congestion_eco_$round.rpt
  set clock_nets [dict create]
  foreach net [sta::find_all_clk_nets] { dict set clock_nets [$net getName] 1 }
  if {![dict size $clock_nets]} { utl::error FLW 943 "no clock nets traced from the constraints' clocks" }
  set wires 0
  set kept {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {[dict exists $clock_nets $name] && ![string match htree_* $name] && $name ni $rerouted_clocks} {
      if {[$net getWire] ne "NULL"} { lappend kept $name }
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr wires
    }
  }
  puts "route_eco: round $round: $wires wires removed"
  puts "route_eco: round $round: [llength $kept] clock nets keep their wires: [join [lsort $kept]]"
  detailed_route -output_drc $reports/6_eco_drc_$round.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
}

extract
report_eco after
if {$htree} { report_htree "after the ECO, extracted" }
compare_endpoints $repaired_slack $reports/6_eco_estimate.rpt

# the later steps take the constraints without the ECO's own exception
unset_path_exceptions -from [get_ports scan_en]
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
