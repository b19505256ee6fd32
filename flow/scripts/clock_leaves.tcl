# Leaf buffers of the gated branches stood up to 23 um from the registers that they drive, and those
# leaves broke the 60 ps clock slew limit at the typical corner (runs/clock_trees.rst). Each buffer
# that drives only register clock pins is moved to the centre of its registers before legalisation.
# The tree builder's dummy loads (an inverter with its output open) move with the buffer. One of them
# kept its net from counting as a leaf in lane-w, and that BUFx12 stayed in the channel east of the
# header SRAM while its 16 registers stood west of it, at up to 99 ps of slew at TT. In lane-r3 a
# dummy that was a clock inverter (CKINVDCx5p33) did the same, at 64.3 ps at TT, and in lane-r5 one
# that was a buffer.
proc centre_clock_leaves {block} {
  set moved 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set xs {}
    set ys {}
    set dummies {}
    set clock_dummies {}
    set leaf 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$iterm isOutputSignal]} {
        set driver $inst
        continue
      }
      if {[string match INV* [$master getName]] && [[$inst findITerm Y] getNet] eq "NULL"} {
        lappend dummies $inst
        continue
      }
      if {[regexp {^(CKINV|BUF)} [$master getName]] && [[$inst findITerm Y] getNet] eq "NULL"} {
        lappend clock_dummies $inst
        continue
      }
      if {[$master isBlock] || ![string match DFF* [$master getName]] && ![string match SDF* [$master getName]]} {
        set leaf 0
        break
      }
      set box [$inst getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {!$leaf || $driver eq "" || [llength $xs] < 2} continue
    if {![string match BUF* [[$driver getMaster] getName]] || [$driver isFixed]} continue

    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set middle [expr {[llength $xs] / 2}]
    set width [[$driver getMaster] getWidth]
    set height [[$driver getMaster] getHeight]

    # A clock inverter or a buffer as dummy load keeps its buffer in place unless the buffer stands
    # far from its registers. Then the dummy is removed and the buffer moves alone: moved together,
    # as dummies of every such leaf, they filled the strip west of the header SRAM and the lane's
    # global route failed (lane-r4). In lane-r5 a BUFx8 dummy kept a leaf buffer 25 um from its
    # registers, across two context SRAMs, at 68.8 ps at TT.
    if {[llength $clock_dummies]} {
      set box [$driver getBBox]
      set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - [lindex $xs $middle]) + abs(([$box yMin] + [$box yMax]) / 2 - [lindex $ys $middle])}]
      if {$distance < 8 * [$block getDbUnitsPerMicron]} continue
      foreach dummy $clock_dummies {
        puts "clock_leaves: dummy load [$dummy getName] removed from leaf [$net getName]"
        odb::dbInst_destroy $dummy
      }
    }
    $driver setLocation [expr {[lindex $xs $middle] - $width / 2}] [expr {[lindex $ys $middle] - $height / 2}]
    $driver setPlacementStatus PLACED
    foreach dummy $dummies {
      $dummy setLocation [expr {[lindex $xs $middle] + $width / 2}] [expr {[lindex $ys $middle] - $height / 2}]
      $dummy setPlacementStatus PLACED
    }
    incr moved
  }
  puts "clock_leaves: $moved leaf buffers moved to the median of their registers"
}

# The tree builder can leave a register on a branch net, among the inputs of leaf buffers: in top-s,
# u_steer/lane_clear[0] hung on a net that drove 14 leaf buffers over 80 um, and its clock pin was
# 148 ps of slew against 60 (runs/clock_trees.rst). Each such register moves to the nearest leaf net
# below the same branch, so that it stays behind the same clock gates.
proc is_register {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match DFF* $name] || [string match SDF* $name]}]
}

proc branch_leaves {net} {
  set leaves {}
  set registers_only 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_register $inst]} continue
    set master [[$inst getMaster] getName]
    # the tree builder's dummy loads (an inverter with its output open) count for nothing
    if {[string match INV* $master] && [[$inst findITerm Y] getNet] eq "NULL"} continue
    set registers_only 0
    if {![string match BUF* $master]} continue
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend leaves {*}[branch_leaves [$out getNet]]
      }
    }
  }
  if {$registers_only} { return [list $net] }
  return $leaves
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

proc hang_stray_sinks {block} {
  set moved 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set strays {}
    set buffers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[is_register $inst]} {
        lappend strays $iterm
      } elseif {[string match BUF* [[$inst getMaster] getName]]} {
        incr buffers
      }
    }
    if {!$buffers || ![llength $strays]} continue
    set leaves [lsearch -all -inline -not -exact [branch_leaves $net] $net]
    if {![llength $leaves]} continue
    foreach iterm $strays {
      lassign [$iterm getAvgXY] - x y
      set best ""
      foreach leaf $leaves {
        set driver [net_driver $leaf]
        if {$driver eq ""} continue
        set box [$driver getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $leaf] }
      }
      if {$best eq ""} continue
      $iterm disconnect
      $iterm connect [lindex $best 1]
      puts "clock_leaves: [[$iterm getInst] getName] moved from branch [$net getName] to leaf [[lindex $best 1] getName]"
      incr moved
    }
  }
  puts "clock_leaves: $moved registers moved from branch nets to leaf nets"
}

# The placer can leave a clock gate far from the tree below it: in top-u, u_merge/g_input[1].u_gate
# stood 24.7 um from the one buffer that it drives, and that unbuffered net reached 171 ps of slew
# against 60 (runs/clock_trees.rst). Each gate moves to the median of its loads, so that the long
# wire is the one on its clock input, which a tree buffer drives.
proc gates_to_loads {block} {
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [$inst isFixed]} continue
    set output [$inst findITerm GCLK]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set xs {}
    set ys {}
    foreach iterm [[$output getNet] getITerms] {
      if {$iterm eq $output} continue
      lassign [$iterm getAvgXY] - x y
      lappend xs $x
      lappend ys $y
    }
    if {![llength $xs]} continue
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set middle [expr {[llength $xs] / 2}]
    set box [$inst getBBox]
    set x [expr {[lindex $xs $middle] - [$box getDX] / 2}]
    set y [expr {[lindex $ys $middle] - [$box getDY] / 2}]
    if {abs($x - [$box xMin]) + abs($y - [$box yMin]) < 5 * [$block getDbUnitsPerMicron]} continue
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved
  }
  puts "clock_leaves: $moved clock gates moved to the median of their loads"
}

# A register whose data input is a tie cell has no pull in placement but its scan chain and the
# ideal clock, and can land far from the leaf that the tree builder gives it: in top-v2,
# u_merge/g_input[1].data[0] (TIEHI on D) stood 97 um west of its leaf buffer and its six
# siblings, and its clock pin reached 131.6 ps of slew against 60 (runs/clock_trees.rst). Each
# such register, with its tie cell, moves to its leaf buffer before legalisation; the scan chains
# are stitched again by location afterwards.
proc pull_tied_registers {block} {
  set moved 0
  foreach inst [$block getInsts] {
    if {![is_register $inst]} continue
    set data [$inst findITerm D]
    set clock [$inst findITerm CLK]
    if {$data eq "NULL" || $clock eq "NULL" || [$data getNet] eq "NULL" || [$clock getNet] eq "NULL"} continue
    set tie [net_driver [$data getNet]]
    if {$tie eq "" || ![string match TIE* [[$tie getMaster] getName]]} continue
    set leaf [net_driver [$clock getNet]]
    if {$leaf eq ""} continue
    set box [$leaf getBBox]
    set register_box [$inst getBBox]
    if {abs([$box xMin] - [$register_box xMin]) + abs([$box yMin] - [$register_box yMin]) < 10 * [$block getDbUnitsPerMicron]} continue
    $inst setLocation [$box xMax] [$box yMin]
    $inst setPlacementStatus PLACED
    if {[llength [[$data getNet] getITerms]] == 2} {
      $tie setLocation [$box xMax] [$box yMin]
      $tie setPlacementStatus PLACED
    }
    incr moved
  }
  puts "clock_leaves: $moved registers with a tied data input moved to their leaf buffer"
}

# The tree builder's clusters can take in a register far from the rest: in top-r6 the leaf of
# u_framebuf/g_entry[4].entry_clk at (111.4, 23.5) um served nine registers within 6 um and data[201]
# 41 um away, and that branch gave data[201] and data[231] 62.3 ps of slew at TT against 60. A register
# more than 12 um from its leaf buffer moves to the nearest leaf below the same clock gate, or the same
# root, when that leaf's buffer is at least 8 um nearer and drives fewer than 12 registers.
proc is_dummy_load {inst} {
  set output [$inst findITerm Y]
  return [expr {[regexp {^(INV|CKINV|BUF)} [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] eq "NULL"}]
}

proc gate_leaves {net} {
  set driver [net_driver $net]
  while {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    set input [[$driver findITerm A] getNet]
    if {$input eq "NULL"} break
    set net $input
    set driver [net_driver $net]
  }
  return [branch_leaves $net]
}

proc leaf_registers {net} {
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      lappend registers $iterm
    } elseif {![is_dummy_load $inst]} {
      return ""
    }
  }
  return $registers
}

proc centre_distance {inst x y} {
  set box [$inst getBBox]
  return [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
}

proc rehang_far_registers {block} {
  set unit [$block getDbUnitsPerMicron]
  set far [expr {12 * $unit}]
  set gain [expr {8 * $unit}]
  set room 12
  set moved 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
    set registers [leaf_registers $net]
    set leaves ""
    foreach iterm $registers {
      lassign [$iterm getAvgXY] - x y
      set distance [centre_distance $driver $x $y]
      if {$distance <= $far} continue
      if {$leaves eq ""} { set leaves [lsearch -all -inline -not -exact [gate_leaves $net] $net] }
      set best ""
      foreach leaf $leaves {
        set other [net_driver $leaf]
        if {$other eq "" || [llength [leaf_registers $leaf]] >= $room} continue
        set other_distance [centre_distance $other $x $y]
        if {$best eq "" || $other_distance < [lindex $best 0]} { set best [list $other_distance $leaf] }
      }
      if {$best eq "" || [lindex $best 0] + $gain > $distance} continue
      $iterm disconnect
      $iterm connect [lindex $best 1]
      puts [format "clock_leaves: %s moved from leaf %s (%.1f um) to leaf %s (%.1f um)" [[$iterm getInst] getName] \
        [$net getName] [expr {double($distance) / $unit}] [[lindex $best 1] getName] [expr {double([lindex $best 0]) / $unit}]]
      incr moved
    }
  }
  puts "clock_leaves: $moved registers moved to a nearer leaf below the same gate"
}
