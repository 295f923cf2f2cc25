# ============================================================================
# spc_slice_base11.toml : sign-off configuration of the base slice, release 1.1
# ============================================================================

include = ["signoff/spc_slice.limits.toml", "signoff/spc_slice.common.toml"]
name    = "spc_slice-$variant"
design  = "designs/base11/spc_slice.json"

[vars]
variant = "base11"

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
[files]
synth = "build/base11/spc_slice/synth/synth.v"
def   = "build/base11/spc_slice/final/spc_slice.def"
gds   = "build/base11/spc_slice/final/spc_slice.gds"

# ----------------------------------------------------------------------------
# ECO on release 1.0
# ----------------------------------------------------------------------------
[frozen]
start  = "build/spc_slice/final/spc_slice.def"
keep   = ["pins", "pin_order", "outline"]
reason = "release 1.1 fixes the livelock of release 1.0 by an ECO on the signed-off 1.0 layout of the base revision, whose outline, pins and pin order the top and the chip keep"
