# SRAM clock pins leave the clock net while the tree is built, because the builder would give
# them a macro tree of their own that is not balanced against the registers. Afterwards each SRAM
# gets a buffer of the free-running clock of its own, beside its clock pins, on the tree of the
# clock port that it had before.

# the input port that a net's drivers lead back to through buffers only, or "" where a clock gate
# or other logic stands between
proc free_running_port {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return "" }
    set net [[$driver findITerm A] getNet]
  }
}

# returns a list of {pin port}: each SRAM clock pin with the clock port of its net
proc detach_sram_clocks {block} {
  set pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
    foreach name {rclk wclk} {
      set iterm [$inst findITerm $name]
      set port [free_running_port [$iterm getNet]]
      if {$port eq ""} {
        utl::error FLW 941 "[$inst getName]/$name is not on a free-running clock net"
      }
      lappend pins [list $iterm $port]
      $iterm disconnect
    }
  }
  return $pins
}

proc attach_sram_clocks {block pins} {
  set leaves {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    set registers 0
    set buffers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match clkbuf_* [[$iterm getInst] getName]] || [string match ICG* $master]} {
        incr buffers
      } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" && [[$iterm getInst] isCore]} {
        incr registers
      }
    }
    set port [free_running_port $net]
    if {$registers > 0 && $buffers == 0 && $port ne ""} { dict lappend leaves $port $inst }
  }

  # A leaf near the SRAM can be far away where the registers around it are gated, so each SRAM gets
  # a buffer of its own beside its clock pins: a copy of the buffer that drives the nearest leaf
  # buffer, on that buffer's input net. The SRAM is then clocked about one buffer ahead of the
  # registers, which gives its inputs their 50 ps of hold and its read data more time.
  set macros {}
  set ports {}
  foreach entry $pins {
    lassign $entry iterm port
    dict lappend macros [$iterm getInst] $iterm
    if {[dict exists $ports [$iterm getInst]] && [dict get $ports [$iterm getInst]] ne $port} {
      utl::error FLW 942 "[[$iterm getInst] getName] has clock pins on two clocks"
    }
    dict set ports [$iterm getInst] $port
  }
  dict for {macro macro_pins} $macros {
    set port [dict get $ports $macro]
    if {![dict exists $leaves $port]} {
      utl::error FLW 940 "no free-running leaf of the $port tree for the clock pins of [$macro getName]"
    }
    lassign [[lindex $macro_pins 0] getAvgXY] - px py
    set best ""
    set best_distance 0
    foreach leaf [dict get $leaves $port] {
      lassign [$leaf getLocation] lx ly
      set distance [expr {abs($lx - $px) + abs($ly - $py)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    set parent ""
    foreach iterm [[[$best findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal] && [string match clkbuf_* [[$iterm getInst] getName]]} { set parent [$iterm getInst] }
    }
    # a leaf on the root net has no buffer above it, and the SRAM then takes a copy of the leaf
    if {$parent eq ""} { set parent $best }
    set name sram_clock_[string map {/ _} [$macro getName]]
    set buffer [odb::dbInst_create $block [$parent getMaster] $name]
    $buffer setLocation [expr {$px - [[$parent getMaster] getWidth] - 2 * [$block getDbUnitsPerMicron]}] $py
    $buffer setPlacementStatus PLACED
    $buffer setSourceType TIMING
    [$buffer findITerm A] connect [[$parent findITerm A] getNet]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach iterm $macro_pins { $iterm connect $net }
    puts [format "sram_clocks: %s on %s, a %s buffer, a copy of %s above %s %.1f um away" [$macro getName] $name \
      $port [$parent getName] [$best getName] \
      [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
  }
}
