# ============================================================================
# spc_top_final14.toml : sign-off configuration of the final top, release 1.4
# ============================================================================

include  = ["signoff/spc_top.limits.toml", "signoff/spc_top.common.toml"]
name     = "spc_top-$variant"
design   = "designs/final14/spc_top.json"
patience = 6

[vars]
variant = "final14"

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
[files]
synth = "build/final14/spc_top/synth/synth.v"
def   = "build/final14/spc_top/final/spc_top.def"
gds   = "build/final14/spc_top/final/spc_top.gds"

# ----------------------------------------------------------------------------
# Slice
# ----------------------------------------------------------------------------
[[macro]]
name = "spc_slice"
lef  = "build/final14/spc_slice/views_routed/spc_slice.lef"
gds  = "build/final14/spc_slice/final/spc_slice.gds"
lib  = { slow = "build/final14/spc_slice/views_routed/spc_slice_SS.lib", typical = "build/final14/spc_slice/views_routed/spc_slice_TT.lib", fast = "build/final14/spc_slice/views_routed/spc_slice_FF.lib" }

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["qd*_quad[125]", "qd*_quad[126]", "qd*_quad[127]"]
reason = "quad bits 127 to 125 are reserved and driven low"

# ----------------------------------------------------------------------------
# ECO on release 1.3, frozen to release 1.0
# ----------------------------------------------------------------------------
[frozen]
start  = "build/final/spc_top/final/spc_top.def"
keep   = ["pins", "pin_order", "outline"]
reason = "release 1.4 takes the core's side of the ring node's snapshot handshake out of the core reset by an ECO on the routed 1.3 layout of the final revision, itself reached by ECOs from the signed-off 1.0 layout, whose outline, pins and pin order the chip keeps"
