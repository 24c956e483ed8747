# ============================================================================
# tawny_mc_metal_rev1.toml  Sign-off of metal revision 1 of Tawny-MC
# ============================================================================
include  = ["signoff/tawny_mc.limits.toml", "signoff/tawny_mc_common.toml"]
name     = "tawny_mc-metal_rev1"
design   = "build/metal/design.json"
patience = 8

# The synthesized netlist is that of the RTL after the change's patch
[files]
synth = "build/metal/synth/1_synth.v"
odb   = "build/metal/results/6_final.odb"
gds   = "build/metal/results/6_final.gds"

# ----------------------------------------------------------------------------
# Metal-only change
# ----------------------------------------------------------------------------
[frozen]
start  = "build/flow/results/6_final.odb"
keep   = ["base_layers", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7",
          "V1", "V2", "V3", "V4", "V5", "V6"]
