# Sourced by flat_timing.tcl and clock_report.tcl, which set script_defaults, script_flags and
# script_files first.

set option [dict merge {
  -corner ""
  -top_netlist ""
  -lane_netlist ""
  -top_spef ""
  -lane_spef ""
  -no_parasitics 0
  -sdc constraints/hcp_top_func.sdc
  -lib_dir /opt/orfs/flow/platforms/asap7/lib/NLDM
  -sram_lib /opt/orfs/flow/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
  -reports build/reports/flat
} $script_defaults]
set flags [concat -no_parasitics $script_flags]
foreach name $script_flags { dict set option $name 0 }

set words $argv
while {[llength $words]} {
  set words [lassign $words name]
  if {![dict exists $option $name]} { error "unknown option $name (known: [dict keys $option])" }
  if {$name in $flags} {
    dict set option $name 1
    continue
  }
  if {![llength $words]} { error "$name needs a value" }
  set words [lassign $words value]
  dict set option $name $value
}

proc need_file {name} {
  set path [dict get $::option $name]
  if {$path eq ""} { error "$name is required" }
  if {![file readable $path]} { error "$name $path: no such file" }
  return $path
}

set inputs [concat -top_netlist -lane_netlist -sdc -sram_lib $script_files]
if {![dict get $option -no_parasitics]} { lappend inputs -top_spef -lane_spef }
foreach name $inputs { need_file $name }

set corner [dict get $option -corner]
switch -- $corner {
  slow { set process SS }
  fast { set process FF }
  default { error "-corner must be slow or fast, not '$corner'" }
}
set reports [dict get $option -reports]
file mkdir $reports
set failures 0
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}

proc judge {name ok detail} {
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

proc figure {name args} {
  puts "FIGURE $name $::corner [join $args]"
}

proc ps {value} { format %.1f $value }

# liberty
# Standard cells come first, so that the session's time unit is the kit's picosecond and the SDC reads in ps.
suppress_msg 1212
define_corners $corner
set lib_dir [dict get $option -lib_dir]
foreach vt {LVT RVT SLVT} {
  foreach name [list AO_${vt}_${process}_nldm_211120.lib.gz INVBUF_${vt}_${process}_nldm_220122.lib.gz \
                  OA_${vt}_${process}_nldm_211120.lib.gz SEQ_${vt}_${process}_nldm_220123.lib \
                  SIMPLE_${vt}_${process}_nldm_211120.lib.gz] {
    set path $lib_dir/asap7sc7p5t_$name
    if {![file readable $path]} { error "liberty $path: no such file" }
    read_liberty $path
  }
}
read_liberty [need_file -sram_lib]

# netlists
read_verilog [need_file -lane_netlist]
read_verilog [need_file -top_netlist]
link_design -no_black_boxes hcp_top

set lane_cells [get_cells -quiet -hierarchical * -filter "ref_name == hcp_lane"]
set lane_names [lsort [lmap cell $lane_cells { get_full_name $cell }]]
if {$lane_names ne $lanes} {
  error "hcp_top must hold exactly the lane copies $lanes, found: $lane_names"
}
set sram_count [dict create top 0 u_lane0 0 u_lane1 0 u_lane2 0 u_lane3 0]
foreach cell [get_cells -hierarchical * -filter "ref_name == fakeregfile_128x64"] {
  set level [lindex [split [get_full_name $cell] /] 0]
  dict incr sram_count [expr {$level in $lanes ? $level : "top"}]
}
if {$sram_count ne {top 8 u_lane0 3 u_lane1 3 u_lane2 3 u_lane3 3}} {
  error "expected 8 SRAMs in the top and 3 in each lane, found $sram_count"
}

# parasitics
if {[dict get $option -no_parasitics]} {
  if {[dict get $option -top_spef] ne "" || [dict get $option -lane_spef] ne ""} {
    error "-no_parasitics and a SPEF file exclude each other"
  }
  puts "NOTE no parasitics read: every wire counts as zero, so the figures only exercise the script"
} else {
  read_spef [need_file -top_spef]
  foreach lane $lanes { read_spef -path $lane [need_file -lane_spef] }

  # A driver without parasitics is timed as if its wire were zero. Only unloaded nets, such as unused SRAM
  # outputs, may stay so.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set section ""
  set loaded {}
  set unloaded 0
  foreach line [split $annotation \n] {
    if {[string trim $line] eq ""} continue
    if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
      set section full
    } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
      set section partial
    } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {[llength $pin] != 1} { error "parasitic annotation lists '$name', which is no pin of the design" }
      set loads 0
      foreach net [get_nets -quiet -of_objects $pin] {
        # an output pin on no net (an unused SRAM output in the final netlist) has no loads
        if {$net eq "NULL"} continue
        set connected [$net connected_pin_iterator]
        while {[$connected has_next]} {
          set other [$connected next]
          if {[$other is_leaf] && [get_property $other direction] eq "input"} { incr loads }
        }
        $connected finish
      }
      if {$section eq "partial" || $loads} { lappend loaded "$name ($section, $loads loads)" } else { incr unloaded }
    } else {
      error "unexpected line in the parasitic annotation report: '$line'"
    }
  }
  figure unannotated_unloaded_drivers $unloaded
  judge parasitics/annotation [expr {![llength $loaded]}] \
    [expr {[llength $loaded] ? "loaded drivers without parasitics: [join $loaded {, }]" : "every loaded driver annotated, $unloaded unloaded drivers without"}]
}

# constraints
# With a tree, the SDC's port delays refer to the mean arrival of the built tree. A netlist from before
# the tree keeps ideal clocks.
set ideal_clocks [expr {[dict exists $option -ideal_clocks] && [dict get $option -ideal_clocks]}]
if {$ideal_clocks} {
  puts "NOTE ideal clocks: the netlist has no clock tree"
} else {
  set ::clock_tree_built 1
}
source [need_file -sdc]
if {!$ideal_clocks} { set_propagated_clock [all_clocks] }

set clock [sta::find_clock clk]
if {$clock eq "NULL" || abs([$clock period] - 1e-9) > 1e-15} { error "the SDC must define clk at 1.0 ns in ps units" }
set period [sta::time_sta_ui [$clock period]]

# Properties read before the first timing update crash OpenSTA, so time the design here.
set setup_worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_worst [sta::time_sta_ui [sta::worst_slack_cmd min]]

# registers by level
set registers [dict create top {}]
set memories [dict create top {}]
foreach lane $lanes {
  dict set registers $lane {}
  dict set memories $lane {}
}
set is_memory [dict create]
foreach pin [all_registers -clock clk -clock_pins] {
  set cell [$pin instance]
  set level [lindex [split [get_full_name $cell] /] 0]
  if {$level ni $lanes} { set level top }
  set reference [get_property $cell ref_name]
  if {![dict exists $is_memory $reference]} {
    dict set is_memory $reference [get_property [lindex [get_lib_cells */$reference] 0] is_memory]
  }
  if {[dict get $is_memory $reference]} {
    dict lappend memories $level $cell
  } else {
    dict lappend registers $level $pin
  }
}

proc level_cells {level} {
  set cells [dict get $::memories $level]
  foreach pin [dict get $::registers $level] { lappend cells [$pin instance] }
  return $cells
}

proc finite {value} {
  expr {[string is double -strict $value] && abs($value) < 1e20}
}

# worst hold slack from one set of registers to another, "" without a path
proc worst_hold {from to} {
  set worst ""
  foreach end [find_timing_paths -path_delay min -from $from -to $to -group_path_count 1] {
    set slack [sta::time_sta_ui [$end slack]]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

# leaf pins of one direction inside a lane on the flat net of one of its ports
proc port_pins {lane port direction} {
  set found {}
  foreach net [get_nets -quiet -of_objects [get_pins $lane/$port]] {
    set connected [$net connected_pin_iterator]
    while {[$connected has_next]} {
      set pin [$connected next]
      if {[$pin is_leaf] && [get_property $pin direction] eq $direction && [string match $lane/* [get_full_name $pin]]} {
        lappend found $pin
      }
    }
    $connected finish
  }
  return $found
}

proc crossing_hold {} {
  set top [level_cells top]
  foreach lane $::lanes {
    set cells [level_cells $lane]
    foreach {direction from to} [list top_to_lane $top $cells lane_to_top $cells $top] {
      set slack [worst_hold $from $to]
      if {$slack eq ""} {
        judge crossing/hold/$lane/$direction 0 "no timed path from [lindex [split $direction _] 0] registers to [lindex [split $direction _] 2] registers"
        continue
      }
      figure crossing_hold_slack_ps $lane $direction [ps $slack]
      judge crossing/hold/$lane/$direction [expr {$slack >= 0}] "worst hold slack [ps $slack] ps"
      report_checks -path_delay min -from $from -to $to -format full_clock_expanded >> $::report
    }
  }
}

puts "NOTE corner $corner, top [dict get $option -top_netlist], lane [dict get $option -lane_netlist], SDC [dict get $option -sdc]"
