add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps; the top reaches the M5 straps from above, so they are the lane's supply pins
define_pdn_grid -name lane -voltage_domains CORE -pins M5
add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M4 straps run at minimum width in the middle of a row, because a wider one leaves no room for
# the M2 to M5 via stacks of the rails beside it
add_pdn_stripe -grid lane -layer M4 -width 0.024 -spacing 0.246 -pitch 5.4 -offset 0.123 -starts_with POWER
# The M5 straps are the path along the lane from every crossing of the top's M8 straps, so their
# width sets most of the block's drop inside the lane (runs/top_grid.rst). 0.216 um is an odd
# multiple of the minimum width, as the rules require below 0.48 um.
add_pdn_stripe -grid lane -layer M5 -width 0.216 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M4 M5}

# context SRAMs: their M4 rails meet the M5 straps that cross them
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeregfile_128x64 \
  -halo [list $::env(MACRO_HALO_X) $::env(MACRO_HALO_Y) $::env(MACRO_HALO_X) $::env(MACRO_HALO_Y)]
add_pdn_connect -grid sram -layers {M4 M5}

# Trimmed M4 straps ended exactly at the edge of the first M5 strap past an SRAM halo, and the V4
# joint there lacked its end enclosure (V4.M4.EN.1), so the straps keep their ends.
pdngen -skip_trim
check_power_grid -net VDD
check_power_grid -net VSS
