# ============================================================================
# spc_slice_final13.toml : sign-off configuration of the final slice, release 1.3
# ============================================================================

include = ["signoff/spc_slice.limits.toml", "signoff/spc_slice.common.toml"]
name    = "spc_slice-$variant"
design  = "designs/final13/spc_slice.json"

[vars]
variant = "final13"

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
[files]
synth = "build/final13/spc_slice/synth/synth.v"
def   = "build/final13/spc_slice/final/spc_slice.def"
gds   = "build/final13/spc_slice/final/spc_slice.gds"

# ----------------------------------------------------------------------------
# ECO on release 1.2, frozen to release 1.0
# ----------------------------------------------------------------------------
[frozen]
start  = "build/final/spc_slice/final/spc_slice.def"
keep   = ["pins", "pin_order", "outline"]
reason = "release 1.3 makes the ring node's crossings safe against a reset of either domain by an ECO on the routed 1.2 layout of the final revision, itself reached by ECOs from the signed-off 1.0 layout, whose outline, pins and pin order the top and the chip keep"
