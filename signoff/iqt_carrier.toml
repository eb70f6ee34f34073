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
