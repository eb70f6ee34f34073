include = "signoff/iqt_carrier.limits.toml"
design = "designs/iqt_carrier.json"

[files]
synth = "build/iqt_carrier/1_synth.v"
odb = "build/iqt_carrier/6_final.odb"
gds = "build/iqt_carrier/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/iqt_carrier.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iqt_carrier.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/iqt_carrier.sdc"]

# PORT BUDGETS
# The partition's own share of each cycle; the top takes the rest (the design plan,
# sections Floorplan and Latency budgets).
[[timing.port]]
name = ["in_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["cfg_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.350]

[[timing.port]]
name = ["xi_*", "st_req", "st_addr*", "rst_n", "start", "mbist_start", "test_mode", "scan_en", "scan_in*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.600]

[[timing.port]]
name = ["xo_*", "st_gnt", "st_rvalid", "st_rdata*", "win_done", "win_slot*", "status", "mbist_done", "mbist_fail*", "scan_out*"]
modes = ["func", "bist"]
output_ns = [0.0, 0.600]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and stitched after placement"

[power]
workload = "test=virus"
