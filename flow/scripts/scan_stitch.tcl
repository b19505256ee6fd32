set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

source [file join [file dirname [info script]] scan_common.tcl]
set limit $::env(SCAN_CHAIN_LIMIT)

# scan flops by domain, in serpentine order over bands of eight rows
set band [expr {round(8 * 0.27 * $microns)}]
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $clock]} {
    error "scan_stitch: [$inst getName] is clocked from '$clock', which has no chains"
  }
  set box [$inst getBBox]
  set row [expr {([$box yMin] + [$box yMax]) / 2 / $band}]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  dict lappend flops $clock [list $row [expr {$row % 2 ? -$x : $x}] $inst]
}

# a port buffer inside the core, next to the pin, for detailed placement to legalize
lassign $::env(MIN_BUF_CELL_AND_PORTS) buffer_cell buffer_input buffer_output
proc port_buffer {block bterm name} {
  set master [[ord::get_db] findMaster [lindex $::env(MIN_BUF_CELL_AND_PORTS) 0]]
  set core [$block getCoreArea]
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation \
    [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [$master getWidth])}] \
    [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report "chain clock flops first last"
set released [list [$block findNet scan_tie_low]]
set constants 0
dict for {clock range} $domains {
  lassign $range first last
  set chains [expr {$last - $first + 1}]
  set ordered {}
  foreach flop [lsort -integer -index 0 [lsort -integer -index 1 [dict get $flops $clock]]] {
    lappend ordered [lindex $flop 2]
  }
  set count [llength $ordered]
  if {$count > $chains * $limit} {
    error "scan_stitch: $count $clock flops do not fit $chains chains of $limit"
  }

  # equal lengths, the longer chains first
  set start 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set length [expr {$count / $chains + ($chain < $count % $chains)}]
    set members [lrange $ordered $start [expr {$start + $length - 1}]]
    incr start $length

    # scan_out must not hang on a synchronizer, so such a flop moves away from the end
    for {set index [expr {$length - 1}]} {$index >= 0} {incr index -1} {
      if {![regexp {^hcp_sync(\$|$)} [[[lindex $members $index] getModule] getName]]} break
    }
    if {$index < 0} { error "scan_stitch: chain [expr {$first + $chain}] holds only synchronizer flops" }
    set members [concat [lreplace $members $index $index] [list [lindex $members $index]]]

    # scan_in had no load before, so it gets its port buffer here
    set port [expr {$first + $chain}]
    set scan_in [$block findBTerm "scan_in\[$port\]"]
    set buffer [port_buffer $block $scan_in scan_in_buffer_$port]
    set net [odb::dbNet_create $block scan_chain_$port]
    [$buffer findITerm $buffer_input] connect [$scan_in getNet]
    [$buffer findITerm $buffer_output] connect $net

    foreach flop $members {
      set si [$flop findITerm SI]
      $si disconnect
      $si connect $net
      set net [[$flop findITerm QN] getNet]
    }

    # the last flop drives scan_out through the port buffer of the unstitched port, or a new one
    set scan_out [$block findBTerm "scan_out\[$port\]"]
    set buffer ""
    foreach iterm [[$scan_out getNet] getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} { set buffer [$iterm getInst] }
    }
    if {$buffer eq ""} {
      set buffer [port_buffer $block $scan_out scan_out_buffer_$port]
      lappend released [$scan_out getNet]
      $scan_out disconnect
      set port_net [odb::dbNet_create $block scan_out_$port]
      $scan_out connect $port_net
      [$buffer findITerm $buffer_output] connect $port_net
    } else {
      lappend released [[$buffer findITerm $buffer_input] getNet]
      [$buffer findITerm $buffer_input] disconnect
    }
    [$buffer findITerm $buffer_input] connect $net

    puts $report "$port $clock $length [[lindex $members 0] getName] [[lindex $members end] getName]"
    foreach flop $members { puts $report "  [$flop getName]" }
  }
}
close $report

# ties that drove only the scan inputs or the unstitched scan_out ports go; a constant that
# still has loads loses the name of the port it no longer reaches
foreach net [lsort -unique $released] {
  if {$net eq "NULL"} continue
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
  if {$loads > 0} {
    if {![llength [$net getBTerms]] && [$block findBTerm [$net getName]] ne "NULL"} { $net rename constant_[incr constants] }
    continue
  }
  foreach iterm [$net getITerms] {
    if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} { odb::dbInst_destroy [$iterm getInst] }
  }
  odb::dbNet_destroy $net
}
puts "scan_stitch: [dict size $flops] clock domains stitched, chains in $::env(REPORTS_DIR)/scan_chains.rpt"
