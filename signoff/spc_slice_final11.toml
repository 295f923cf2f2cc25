# ============================================================================
# spc_slice_final11.toml : sign-off configuration of the final slice, release 1.1
# ============================================================================

include = ["signoff/spc_slice.limits.toml", "signoff/spc_slice.common.toml"]
name    = "spc_slice-$variant"
design  = "designs/final11/spc_slice.json"

[vars]
variant = "final11"

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
[files]
synth = "build/final11/spc_slice/synth/synth.v"
def   = "build/final11/spc_slice/final/spc_slice.def"
gds   = "build/final11/spc_slice/final/spc_slice.gds"

# ----------------------------------------------------------------------------
# ECO on release 1.0
# ----------------------------------------------------------------------------
[frozen]
start  = "build/final/spc_slice/final/spc_slice.def"
keep   = ["pins", "pin_order", "outline"]
reason = "release 1.1 fixes the livelock of release 1.0 by an ECO on the signed-off 1.0 layout of the final revision, whose outline, pins and pin order the top and the chip keep"
