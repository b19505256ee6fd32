# The flow's constraints for the top: the functional constraints with scan_en left free, so that
# placement, the clock tree and routing repair hold on the shift paths as well. Sign-off times each
# mode from its own file (the functional and the shift constraints), not from this one.
source constraints/hcp_top.sdc

# Left free, scan_en would be timed into the cfg_clk flops' scan multiplexers and clock gates under
# the functional 1 ns bound on clk-to-cfg_clk crossings. That bound is for the functional crossings,
# where scan_en is held at 0 and these paths do not exist; while the chains shift, the shift
# constraints time scan_en at their 10 ns period. Only setup is cut here: hold on these paths is
# still repaired.
set_false_path -setup -from [get_ports scan_en] -to [get_clocks cfg_clk]
