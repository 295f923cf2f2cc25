# ============================================================================
# spc_top.toml : sign-off configuration of the top
# ============================================================================

include  = ["signoff/spc_top.limits.toml", "signoff/spc_top.common.toml"]
name     = "spc_top-$variant"
design   = "design.json"
patience = 6

[vars]
variant = "base"

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
[files]
synth = "build/spc_top/synth/synth.v"
def   = "build/spc_top/final/spc_top.def"
gds   = "build/spc_top/final/spc_top.gds"

# ----------------------------------------------------------------------------
# Slice
# ----------------------------------------------------------------------------
[[macro]]
name = "spc_slice"
lef  = "build/spc_slice/views_routed/spc_slice.lef"
gds  = "build/spc_slice/final/spc_slice.gds"
lib  = { slow = "build/spc_slice/views_routed/spc_slice_SS.lib", typical = "build/spc_slice/views_routed/spc_slice_TT.lib", fast = "build/spc_slice/views_routed/spc_slice_FF.lib" }

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["qd*_quad[124]", "qd*_quad[125]", "qd*_quad[126]", "qd*_quad[127]"]
reason = "quad bits 127 to 124 are reserved and driven low"
