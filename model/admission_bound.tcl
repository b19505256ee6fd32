#!/usr/bin/env tclsh
# usage: tclsh model/admission_bound.tcl [cycles] [latency]

set cycles [expr {[llength $argv] > 0 ? [lindex $argv 0] : 60000}]
set latency [expr {[llength $argv] > 1 ? [lindex $argv 1] : 16}]

# the pipeline takes 11 cycles, and 16 units ahead of a record's last unit cost it one more; the egress
# is fluid, which favours the block
set drain 16
set bound [expr {$drain * ($latency - 11)}]
set largest 6
set frame_units 1024
set word_units 16

# size mixes: units 2 to 6 with their weights
set mixes {
  {"2 and 6 units, 15 bytes" {9 0 0 0 7}}
  {"3 and 4 units, 15 bytes" {0 1 3 0 0}}
  {"2 to 6 units, 15 bytes"  {4 3 4 3 2}}
  {"2 and 6 units, 16 bytes" {1 0 0 0 1}}
  {"2 to 6 units, 16 bytes"  {1 1 1 1 1}}
  {"exactly 4 units, 16 bytes" {0 0 1 0 0}}
}

proc draw {weights} {
  set total [tcl::mathop::+ {*}$weights]
  set pick [expr {rand() * $total}]
  set units 2
  foreach weight $weights {
    if {$pick < $weight} {
      return $units
    }
    set pick [expr {$pick - $weight}]
    incr units
  }
  return 6
}

# one run: returns the accepted rate and the most units ever found ahead of a record
proc run {weights delay per_port cycles} {
  global bound drain largest frame_units word_units
  expr {srand(21)}
  set actual 0.0
  set known 0.0
  set pending {}
  set frame_fill 2
  set accepted 0
  set worst 0

  for {set cycle 0} {$cycle < $cycles} {incr cycle} {

    # records of unknown size at their largest
    set estimate $known
    foreach entry $pending {
      set estimate [expr {max(0.0, $estimate + $largest * [lindex $entry 0] - $drain)}]
    }
    if {$per_port} {
      set count [expr {min(4, max(0, int(($bound - $estimate) / $largest)))}]
    } else {
      set count [expr {$estimate + 4 * $largest <= $bound ? 4 : 0}]
    }

    # records of the cycle, and the frame end before them
    set units {}
    for {set index 0} {$index < $count} {incr index} {
      lappend units [draw $weights]
    }
    set vector [tcl::mathop::+ 0 {*}$units]
    set overhead 0
    if {$vector > 0} {
      if {$frame_fill + $vector > $frame_units} {
        set overhead [expr {(-$frame_fill) % $word_units + 2}]
        set frame_fill 2
      }
      incr frame_fill $vector
    }

    # units ahead of each record
    set ahead [expr {$actual + $overhead}]
    foreach size $units {
      set ahead [expr {$ahead + $size}]
      set worst [expr {max($worst, $ahead)}]
    }
    set actual [expr {max(0.0, $actual + $vector + $overhead - $drain)}]

    # sizes become known after the delay
    lappend pending [list $count [expr {$vector + $overhead}]]
    if {[llength $pending] > $delay} {
      set known [expr {max(0.0, $known + [lindex $pending 0 1] - $drain)}]
      set pending [lrange $pending 1 end]
    }
    incr accepted $count
  }
  return [list [expr {double($accepted) / $cycles}] $worst]
}

puts "cycles $cycles, latency $latency cycles, bound $bound units, egress $drain units per cycle"
puts [format "%-28s %5s %12s %12s %8s" mix delay "all ports" "per port" ahead]
foreach mix $mixes {
  lassign $mix name weights
  foreach delay {7 6 5 4 3 2 0} {
    lassign [run $weights $delay 0 $cycles] all_rate worst_all
    lassign [run $weights $delay 1 $cycles] port_rate worst_port
    puts [format "%-28s %5d %12.4f %12.4f %8.0f" $name $delay $all_rate $port_rate [expr {max($worst_all, $worst_port)}]]
  }
}
