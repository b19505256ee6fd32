# Threshold swaps on the routed, extracted database, after the route ECO. A cell's R, L and SL
# masters share their outline and pins and differ only in the implant layers, so a swap keeps every
# wire and the extracted parasitics stay valid. The route ECO's own timing after its reroute read
# desc_data[113] of u_lane1 at -6.3 ps where sign-off read -16.9 ps (top-r10); a fresh session on the
# final database with its own extraction reads the same -16.9 ps as sign-off, so this stage runs in
# one of its own (runs/top_vt_eco.rst).
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_1_fill.odb
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)

# extraction in a child session on a copy, as in the route ECO
set ::env(ECO_DB) $::env(RESULTS_DIR)/6_vt_extract.odb
set ::env(ECO_SPEF) $::env(RESULTS_DIR)/vt.spef
write_db $::env(ECO_DB)
exec openroad -no_splash -no_init -threads $::env(NUM_CORES) -exit \
  [file join [file dirname [file normalize [info script]]] route_eco_extract.tcl] >@ stdout 2>@ stderr
file delete $::env(ECO_DB)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
file delete $::env(ECO_SPEF)

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# scan_en is held constant in both sign-off modes
set_false_path -from [get_ports scan_en]

set setup_corner [lindex $::env(CORNERS) 0]
set hold_corner [lindex $::env(CORNERS) end]
set setup_margin $::env(VT_SETUP_MARGIN)
set hold_margin $::env(VT_HOLD_MARGIN)

set clock_nets [dict create]
foreach net [sta::find_all_clk_nets] { dict set clock_nets [$net getName] 1 }
if {![dict size $clock_nets]} { utl::error FLW 950 "no clock nets traced from the constraints' clocks" }

# the master of the next threshold in the given direction, or nothing
proc next_master {master direction} {
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master -> base vt]} { return "" }
  set order [expr {$direction eq "faster" ? {R L SL} : {SL L R}}]
  set index [lsearch -exact $order $vt]
  if {$index == [llength $order] - 1} { return "" }
  set name ${base}_ASAP7_75t_[lindex $order [expr {$index + 1}]]
  if {[get_lib_cells -quiet */$name] eq ""} { return "" }
  return $name
}

# combinational cells that drive the path's data pins, without registers, macros and clock cells
proc path_cells {path_end} {
  set cells {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    set inst [$pin instance]
    if {$inst eq "NULL" || $inst eq ""} continue
    set name [get_full_name $inst]
    set db_inst [$::block findInst $name]
    if {$db_inst eq "NULL"} continue
    set master [[$db_inst getMaster] getName]
    if {[regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} $master] || [[$db_inst getMaster] getType] ne "CORE"} continue
    set out_net [[$db_inst findITerm Y] getNet]
    if {$out_net ne "NULL" && [dict exists $::clock_nets [$out_net getName]]} continue
    if {$name ni $cells} { lappend cells $name }
  }
  return $cells
}

proc output_slack {name kind} {
  set worst 1e9
  foreach pin [get_pins -quiet $name/*] {
    if {[get_property $pin direction] ne "output"} continue
    set worst [expr {min($worst, [get_property $pin $kind])}]
  }
  return $worst
}

proc slvt_share {} {
  set total 0
  set slvt 0
  foreach inst [$::block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_* $master] || [string match TAPCELL* $master] || [string match FILLER* $master] || [string match DECAP* $master]} continue
    incr total
    if {[string match *_ASAP7_75t_SL $master]} { incr slvt }
  }
  return [expr {double($slvt) / $total}]
}

# One endpoint: swap, one cell at a time, the cell of its worst path that gains the most, as long as
# the cell's other check keeps its margin. kind is setup or hold.
proc mend_endpoint {end kind} {
  if {$kind eq "setup"} {
    lassign [list slack_max slack_min max faster $::setup_margin $::hold_margin $::setup_corner] \
      own other delay direction margin other_margin corner
  } else {
    lassign [list slack_min slack_max min slower $::hold_margin $::setup_margin $::hold_corner] \
      own other delay direction margin other_margin corner
  }
  set pin [get_pins $end]
  set swaps {}
  for {set step 0} {$step < 16} {incr step} {
    set slack [get_property $pin $own]
    if {$slack >= $margin} break
    set path_end [lindex [find_timing_paths -to $pin -path_delay $delay -corner $corner] 0]
    set best ""
    set best_slack $slack
    foreach name [path_cells $path_end] {
      set master [get_property [get_cells $name] ref_name]
      set swap [next_master $master $direction]
      if {$swap eq ""} continue
      replace_cell $name $swap
      set new_slack [get_property $pin $own]
      set kept [output_slack $name $other]
      replace_cell $name $master
      if {$kept < $other_margin || $new_slack <= $best_slack + 0.1} continue
      set best [list $name $master $swap]
      set best_slack $new_slack
    }
    if {$best eq ""} break
    lassign $best name master swap
    replace_cell $name $swap
    lappend swaps "$name $master>$swap"
  }
  set slack [get_property $pin $own]
  puts [format "vt_eco: %s %s %.1f ps after %d swaps: %s" $kind $end $slack [llength $swaps] [join $swaps {, }]]
  return [expr {$slack >= $margin}]
}

proc misses {kind margin corner} {
  set delay [expr {$kind eq "setup" ? "max" : "min"}]
  set ends {}
  foreach path_end [find_timing_paths -path_delay $delay -corner $corner -group_path_count 500 \
      -endpoint_path_count 1 -slack_max $margin -sort_by_slack] {
    lappend ends [get_full_name [$path_end pin]]
  }
  return $ends
}

# Worst slacks are read from the paths: after replace_cell and its reversals, report_worst_slack
# read -1201.6 ps in the session where report_checks read +5.9 ps.
proc worst {delay} {
  set path_end [lindex [find_timing_paths -path_delay $delay -sort_by_slack] 0]
  return [format %.1f [get_property $path_end slack]]
}

proc report_vt {label} {
  set file $::reports/6_vt_$label.rpt
  set out [open $file w]
  puts $out "worst setup slack [worst max]"
  puts $out "worst hold slack [worst min]"
  close $out
  report_check_types -max_slew -max_capacitance -violators >> $file
  report_checks -path_delay max -digits 1 >> $file
  report_checks -path_delay min -digits 1 >> $file
  puts "vt_eco: $label: [exec head -2 $file | tr \\n { }], SLVT [format %.1f [expr {100.0 * [slvt_share]}]]% of cells"
}

report_vt before
set unmended 0
foreach end [misses setup $setup_margin $setup_corner] {
  if {![mend_endpoint $end setup]} { incr unmended }
}
foreach end [misses hold $hold_margin $hold_corner] {
  if {![mend_endpoint $end hold]} { incr unmended }
}
report_vt after
puts "vt_eco: $unmended endpoints left below their margin"

# the SLVT share is a target of its own, and the swaps must not take it there
if {[slvt_share] > $::env(VT_SLVT_SHARE)} {
  utl::error FLW 951 "SLVT share [format %.3f [slvt_share]] above $::env(VT_SLVT_SHARE) after the swaps"
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb
