include = "signoff/iqt_top.limits.toml"
design = "designs/iqt_top.json"
related_clocks = [["clk_core", "clk_cfg"]]
patience = 4

[files]
synth = "build/iqt_top/1_synth.v"
odb = "build/iqt_top/6_final.odb"
gds = "build/iqt_top/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/iqt_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iqt_top.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/iqt_top.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[macro]]
name = "iqt_carrier"
lef = "build/iqt_carrier/views/iqt_carrier.lef"
gds = "build/iqt_carrier/6_final.gds"
lib = { slow = "build/iqt_carrier/views/iqt_carrier_SS.lib", typical = "build/iqt_carrier/views/iqt_carrier_TT.lib", fast = "build/iqt_carrier/views/iqt_carrier_FF.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and stitched after placement"

[power]
workload = "test=virus"
