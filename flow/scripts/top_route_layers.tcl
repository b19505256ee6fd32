# The router takes a net of type CLOCK to the clock layers. Only the H-tree keeps that type, so
# that it alone is held to M6 and M7; the band's tree is routed like any other net.
# The band's tree also loses the tree builder's default rule (double spacing on its root nets). The
# global router drops such a rule one net at a time where it meets congestion and then restarts its
# overflow passes; with the band's gated roots that kept top-route-3 in global routing for over 50
# minutes (runs/). The H-tree keeps its own rule.
set block [ord::get_db_block]
set released 0
set unruled 0
foreach net [$block getNets] {
  if {[regexp {^htree_(trunk|arms|leg)} [$net getName]]} {
    continue
  }
  if {[$net getSigType] eq "CLOCK"} {
    $net setSigType SIGNAL
    incr released
  }
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr unruled
  }
}
puts "top_route_layers: $released clock nets of the band's tree routed as signals, $unruled without a non-default rule"
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M6-M7

source [file join [file dirname [info script]] lane_output_drivers.tcl]
