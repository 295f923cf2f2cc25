# ============================================================================
# spc_top_final.toml : sign-off configuration of the final top
# ============================================================================

include  = ["signoff/spc_top.limits.toml", "signoff/spc_top.common.toml"]
name     = "spc_top-$variant"
design   = "designs/final/spc_top.json"
patience = 6

[vars]
variant = "final"

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
[files]
synth = "build/final/spc_top/synth/synth.v"
def   = "build/final/spc_top/final/spc_top.def"
gds   = "build/final/spc_top/final/spc_top.gds"

# ----------------------------------------------------------------------------
# Slice
# ----------------------------------------------------------------------------
[[macro]]
name = "spc_slice"
lef  = "build/final/spc_slice/views_routed/spc_slice.lef"
gds  = "build/final/spc_slice/final/spc_slice.gds"
lib  = { slow = "build/final/spc_slice/views_routed/spc_slice_SS.lib", typical = "build/final/spc_slice/views_routed/spc_slice_TT.lib", fast = "build/final/spc_slice/views_routed/spc_slice_FF.lib" }

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["qd*_quad[125]", "qd*_quad[126]", "qd*_quad[127]"]
reason = "quad bits 127 to 125 are reserved and driven low"

# ----------------------------------------------------------------------------
# ECO on the base
# ----------------------------------------------------------------------------
[frozen]
start  = "build/spc_top/final/spc_top.def"
keep   = ["pins", "pin_order", "outline"]
reason = "the coarse-pixel drop is an ECO on the signed-off base layout, whose outline and pins the chip keeps"
