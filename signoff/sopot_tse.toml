include = "signoff/sopot_tse.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/sopot_tse/1_synth.v"
odb = "build/sopot_tse/6_final.odb"
gds = "build/sopot_tse/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Queue-pair tables
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis; the RTL ties scan_out low"

[power]
mode = "func"
