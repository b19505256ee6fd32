# Chains are stitched by location at placement, when the clock tree is not known. Between two flops on
# different leaves the capture clock is often a few ps later than the launch clock, which the short
# QN to SI path can't cover, and hold repair then put a delay cell on about half of the links. So once
# the tree is built the chains are stitched again: leaves in order of falling clock arrival, flops by
# location within a leaf, so that no link runs from an earlier to a later leaf. The scan ports, their
# buffers and the chain lengths stay as they were.

source /opt/signoff/sdc.tcl
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
estimate_parasitics -placement

# clock arrival of every register at the slow corner
set arrival [dict create]
dict for {clock pins} [::clock_arrival::latencies] {
  dict for {pin corners} $pins {
    dict set arrival [[[sta::sta_to_db_pin $pin] getInst] getName] [dict get $corners slow]
  }
}

# the clock port of each flop, and the chains of each clock domain
source [file join [file dirname [info script]] scan_common.tcl]

set old_chains {}
set report [open $::env(REPORTS_DIR)/scan_chains.rpt]
gets $report
while {[gets $report line] >= 0} {
  if {[regexp {^([0-9]+) (\S+) ([0-9]+) } $line -> chain clock length]} {
    dict set old_chains $chain [list $clock $length]
  }
}
close $report

set band [expr {round(8 * 0.27 * $microns)}]
set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  if {![dict exists $arrival $name]} {
    utl::error FLW 950 "scan_restitch: no clock arrival at $name"
  }
  set leaf [[[$inst findITerm CLK] getNet] getName]
  set box [$inst getBBox]
  set row [expr {([$box yMin] + [$box yMax]) / 2 / $band}]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  dict lappend leaves $leaf [list $row [expr {$row % 2 ? -$x : $x}] $inst [dict get $arrival $name]]
}

# leaves of each domain in order of falling mean arrival
set order {}
dict for {leaf members} $leaves {
  set total 0.0
  foreach member $members { set total [expr {$total + [lindex $member 3]}] }
  set mean [expr {$total / [llength $members]}]
  set clock [clock_port [[[lindex [lindex $members 0] 2] findITerm CLK] getNet]]
  dict lappend order $clock [list $mean $leaf]
}

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report "chain clock flops first last"
set released {}
dict for {clock range} $domains {
  lassign $range first last
  set flops {}
  foreach entry [lsort -real -decreasing -index 0 [dict get $order $clock]] {
    foreach member [lsort -integer -index 0 [lsort -integer -index 1 [dict get $leaves [lindex $entry 1]]]] {
      lappend flops [lindex $member 2]
    }
  }
  set start 0
  for {set chain $first} {$chain <= $last} {incr chain} {
    lassign [dict get $old_chains $chain] old_clock length
    if {$old_clock ne $clock} {
      utl::error FLW 951 "scan_restitch: chain $chain was on $old_clock, not $clock"
    }
    set members [lrange $flops $start [expr {$start + $length - 1}]]
    incr start $length

    # scan_out must not hang on a synchronizer, so such a flop moves away from the end
    for {set index [expr {$length - 1}]} {$index >= 0} {incr index -1} {
      if {![regexp {^hcp_sync(\$|$)} [[[lindex $members $index] getModule] getName]]} break
    }
    set members [concat [lreplace $members $index $index] [list [lindex $members $index]]]

    # the chain's head is the scan_in buffer's output, its tail the scan_out buffer's input
    set head [[[$block findInst scan_in_buffer_$chain] findITerm Y] getNet]
    set tail ""
    foreach iterm [[[$block findBTerm "scan_out\[$chain\]"] getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set tail [[$iterm getInst] findITerm A] }
    }
    if {$tail eq ""} {
      utl::error FLW 952 "scan_restitch: no buffer drives scan_out\[$chain\]"
    }

    set net $head
    foreach flop $members {
      set si [$flop findITerm SI]
      lappend released [[$si getNet] getName]
      $si disconnect
      $si connect $net
      set net [[$flop findITerm QN] getNet]
    }
    lappend released [[$tail getNet] getName]
    $tail disconnect
    $tail connect $net

    puts $report "$chain $clock $length [[lindex $members 0] getName] [[lindex $members end] getName]"
    foreach flop $members { puts $report "  [$flop getName]" }
  }
  if {$start != [llength $flops]} {
    utl::error FLW 953 "scan_restitch: $clock has [llength $flops] scan flops, and its chains hold $start"
  }
}
close $report

# buffers that repair put on the old links and that now drive nothing go, and so do their nets
set removed 0
while {[llength $released] > 0} {
  set next {}
  foreach name [lsort -unique $released] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr loads } elseif {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$loads > 0} continue
    if {$driver ne ""} {
      if {![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} continue
      lappend next [[[$driver findITerm A] getNet] getName]
      odb::dbInst_destroy $driver
      incr removed
    }
    odb::dbNet_destroy $net
  }
  set released $next
}
puts "scan_restitch: chains stitched again by clock arrival, $removed buffers of old links removed"
