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
# The layers listed must not change: a metal-only change may rewire M1 to
# M7 and V1 to V6, and nothing above them
[frozen]
start  = "build/flow/results/6_final.odb"
keep   = ["base_layers", "pins", "pin_order", "outline"]
layers = ["M8", "M9", "V7", "V8"]
