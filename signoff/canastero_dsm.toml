# Canastero-DSM sign-off configuration
include = "signoff/canastero_dsm.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/canastero_dsm.v"
def = "build/flow/canastero_dsm.final.def"
gds = "build/flow/canastero_dsm.final.gds"

# Modes
[[mode]]
name = "rate_a"
sdc = ["constraints/rate_a.sdc"]

[[mode]]
name = "rate_b"
sdc = ["constraints/rate_b.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SRAMs
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# Reset inputs
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "axi_aresetn", "fab_rst_n"]
modes = ["rate_a", "rate_b"]
reason = "outside pins, each taken by a two-flop synchronizer on the clock of the logic that it resets"

[[crossing]]
scheme = "static"
from = ["core_rst_n", "axi_aresetn", "fab_rst_n"]
modes = ["shift"]
reason = "the tester holds every reset while the chains shift, and the synchronizers are scan flops then"

# Clock mux handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_clock_reset.u_clock_mux.u_sync_b.stage2*"]
to = ["u_clock_reset.u_clock_mux.u_sync_a.stage1*"]
gated_by = ["u_clock_reset.u_clock_mux.select*"]
modes = ["rate_a", "rate_b"]
reason = "the clk_b gate's enable, with the select, requests the clk_a gate in clk_a's own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_reset.u_clock_mux.u_sync_a.stage2*"]
to = ["u_clock_reset.u_clock_mux.u_sync_b.stage1*"]
gated_by = ["u_clock_reset.u_clock_mux.select*"]
modes = ["rate_a", "rate_b"]
reason = "the clk_a gate's enable, with the select, requests the clk_b gate in clk_b's own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_reset.u_clock_mux.u_sync_a.stage2*", "u_clock_reset.u_clock_mux.u_sync_b.stage2*"]
to = ["u_clock_reset.u_clock_mux.u_sync_core.stage1*"]
modes = ["rate_a", "rate_b"]
reason = "both gate enables return to clk_core, where the mux reports that it has settled"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and stitched after global placement"

# Power
[power]
mode = "rate_a"
workload = "test=workload"
