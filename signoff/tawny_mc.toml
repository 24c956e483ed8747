# ============================================================================
# tawny_mc.toml  Sign-off configuration of the Tawny-MC block
# ============================================================================
include = "signoff/tawny_mc.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/flow/results/1_synth.v"
odb   = "build/flow/results/6_final.odb"
gds   = "build/flow/results/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/tawny_mc_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tawny_mc_shift.sdc"]

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

# ----------------------------------------------------------------------------
# Scan, added after synthesis
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by placement after synthesis"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_apb_n"]
modes  = ["func"]
reason = "asynchronous resets, released through two-stage synchronizers"

[[crossing]]
scheme = "static"
from   = ["inst_id"]
reason = "tied off by the SoC and never changed"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
[power]
workload = "test=workload"
