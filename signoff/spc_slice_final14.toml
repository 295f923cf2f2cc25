# ============================================================================
# spc_slice_final14.toml : sign-off configuration of the final slice, release 1.4
# ============================================================================

include = ["signoff/spc_slice.limits.toml", "signoff/spc_slice.common.toml"]
name    = "spc_slice-$variant"
design  = "designs/final14/spc_slice.json"

[vars]
variant = "final14"

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
[files]
synth = "build/final14/spc_slice/synth/synth.v"
def   = "build/final14/spc_slice/final/spc_slice.def"
gds   = "build/final14/spc_slice/final/spc_slice.gds"

# ----------------------------------------------------------------------------
# ECO on release 1.3, frozen to release 1.0
# ----------------------------------------------------------------------------
[frozen]
start  = "build/final/spc_slice/final/spc_slice.def"
keep   = ["pins", "pin_order", "outline"]
reason = "release 1.4 takes the core's side of the ring node's snapshot handshake out of the core reset by an ECO on the routed 1.3 layout of the final revision, itself reached by ECOs from the signed-off 1.0 layout, whose outline, pins and pin order the top and the chip keep"
