# clk
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

source constraints/hcp_derate.sdc
source constraints/hcp_boundary.sdc

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# inputs captured at the boundary; the budgets come from flat timing of the top, where the
# steering crossbar and the wires to the northern lanes take most of the cycle
set boundary_inputs [get_ports {rst_n desc_valid desc_data[*] desc_stamp[*] ctx_clear ctx_clear_all ctx_clear_index[*]}]
set_input_delay {*}$outside -max 750 $boundary_inputs
set_input_delay {*}$outside -min 0 $boundary_inputs

# record handshake into the FIFO read logic
set_input_delay {*}$outside -max 550 [get_ports rec_ready]
set_input_delay {*}$outside -min 0 [get_ports rec_ready]

# registered outputs, each captured by a band register in the top before any logic
set registered_outputs [get_ports {desc_ready rec_valid rec_data[*] rec_units[*] rec_stamp[*]}]
set_output_delay {*}$outside -max 600 $registered_outputs
set_output_delay {*}$outside -min 0 $registered_outputs

# Scan: the top's own scan ports take 400 ps outside, and its buffers to the lanes come on top.
# The inputs get 650 ps because lane 2's chains enter on the west edge, 173 um from its scan pins,
# and flat timing of top-r2 found them there 594 ps after the lane's mean clock, while the lane met
# its scan inputs with 118 ps to spare at 550 (lane-r2).
set_input_delay {*}$outside -max 650 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max 550 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
