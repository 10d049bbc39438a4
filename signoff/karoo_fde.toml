# Karoo-FDE sign-off configuration, following the implementation
include = "signoff/karoo_fde.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/karoo_fde/base/1_2_yosys.v"
odb = "build/flow/results/asap7/karoo_fde/base/6_final.odb"
gds = "build/flow/results/asap7/karoo_fde/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/macros/fakeregfile_32x46.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis; the RTL holds only the scan ports"
