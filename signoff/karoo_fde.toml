# Karoo-FDE sign-off configuration, following the implementation
include = "signoff/karoo_fde.limits.toml"
design = "design.json"
patience = 4

# the flow's results folder and the views built from it; a build elsewhere
# passes -D results=... and -D views=...
[vars]
results = "build/flow/results/asap7/karoo_fde/base"
views = "build/views"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# The specification sets its targets, the static drop among them, at the
# slow corner
[power]
corner = "SS"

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

# The specification gives the clock and reset pins no driver, and the scan
# ports and the shift mode no budgets. These entries add them at the same
# strength as the functional ports.
[[timing.port]]
name = ["clk", "ring_clk", "rst_n", "ring_rst_n", "scan_en"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["smp_*", "coef_*", "sym*", "ring_in", "ring_out", "ring_shift", "ring_update", "ring_capture"]
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Crossings between clk and ring_clk, and the asynchronous resets
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.acknowledge", "u_ring.config_loaded", "u_ring.flags", "u_ring.request"]
reason = "Request and acknowledge levels and the sticky status flags, each through a two-flop synchronizer (interface specification, register ring transfer protocol)"

[[crossing]]
scheme = "qualified"
from = ["u_ring.shadow"]
to = ["u_ring.shadow_early"]
reason = "The ring holds its shadow configuration while the request toggles; the core takes it only after the request has passed its synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.u_first", "u_ring_reset_sync.u_second"]
reason = "Ring reset asserts asynchronously and is released through its own synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.u_first", "u_reset_sync.u_second"]
reason = "Core reset asserts asynchronously and is released through its own synchronizer"

# hand-off views, written by make views from the signed-off database
[[rebuilt]]
committed = "views/karoo_fde.lef"
built = "$views/karoo_fde.lef"

[[rebuilt]]
committed = "views/karoo_fde_*.lib"
built = "$views/karoo_fde_*.lib"
