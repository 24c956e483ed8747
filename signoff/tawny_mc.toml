# ============================================================================
# tawny_mc.toml  Sign-off configuration of the Tawny-MC block
# ============================================================================
include  = ["signoff/tawny_mc.limits.toml", "signoff/tawny_mc_common.toml"]
design   = "design.json"
patience = 8

[files]
synth = "build/flow/results/1_synth.v"
odb   = "build/flow/results/6_final.odb"
gds   = "build/flow/results/6_final.gds"

# ----------------------------------------------------------------------------
# Goals of release 1.2
# ----------------------------------------------------------------------------
# 10% fewer cells and 5% less power on the workload than release 1.1
# (86,995 cells and 50.7 mW, run V6)
[[goal]]
figure = "synth_cells"
max    = 78300

[[goal]]
figure = "power_mw"
max    = 48.2
