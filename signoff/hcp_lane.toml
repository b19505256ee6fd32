include = "signoff/hcp_lane.limits.toml"
design = "designs/hcp_lane.json"

[[mode]]
name = "func"
sdc = ["constraints/hcp_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hcp_lane_shift.sdc"]

[files]
synth = "build/lane/1_2_yosys.v"
odb = "build/lane/6_final.odb"
gds = "build/lane/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/model/fakeregfile_128x64.sv"]

# port budgets: the outside share of each path, counted from the mean clock arrival
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["rec_ready"]
modes = ["func"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = ["desc_ready"]
modes = ["func"]
output_ns = [0.0, 0.6]

[[timing.port]]
name = ["rst_n", "desc_*", "ctx_*"]
modes = ["func"]
input_ns = [0.0, 0.75]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["rec_*"]
modes = ["func"]
output_ns = [0.0, 0.6]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops at floorplan and the chains are stitched after placement"
