# Global-route capacity of the lane's layers, read by the placer's routability mode and by the
# global router. Without a reduction the global router counted every track as free, reported no
# overflow, and left the detailed router a region below the middle context SRAM that it could not
# clear (runs/lane_sram_row.rst). M2 and M3 also carry the cells' pin access and keep a fifth in
# reserve; M4 and M5 carry no cell pins, only the SRAM pins and the straps, and keep less, so that the
# crossings below the SRAM row can move up to M4. With a quarter on M2 and M3 and 0.15 above, the
# first global route ended without overflow but the incremental route after repair at global route
# stopped on congestion (GRT-0116). With the M5 straps at 0.216 um, 0.1 on M4 and M5 left four
# gcells of vertical overflow beside the SRAM row while M5 was 15% used, so they keep 0.05.
set_global_routing_layer_adjustment M2 0.2
set_global_routing_layer_adjustment M3 0.2
set_global_routing_layer_adjustment M4 0.05
set_global_routing_layer_adjustment M5 0.05
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
