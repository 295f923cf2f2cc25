# ============================================================================
# spc_slice_final.toml : sign-off configuration of the final slice
# ============================================================================

include = ["signoff/spc_slice.limits.toml", "signoff/spc_slice.common.toml"]
name    = "spc_slice-$variant"
design  = "designs/final/spc_slice.json"

[vars]
variant = "final"

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
[files]
synth = "build/final/spc_slice/synth/synth.v"
def   = "build/final/spc_slice/final/spc_slice.def"
gds   = "build/final/spc_slice/final/spc_slice.gds"

# ----------------------------------------------------------------------------
# ECO on the base
# ----------------------------------------------------------------------------
[frozen]
start  = "build/spc_slice/final/spc_slice.def"
keep   = ["pins", "pin_order", "outline"]
reason = "the coarse-pixel drop is an ECO on the signed-off base layout, whose outline and pins the top and the chip keep"
