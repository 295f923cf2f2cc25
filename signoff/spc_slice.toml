# ============================================================================
# spc_slice.toml : sign-off configuration of the slice
# ============================================================================

include = ["signoff/spc_slice.limits.toml", "signoff/spc_slice.common.toml"]
name    = "spc_slice-$variant"
design  = "designs/spc_slice.json"

[vars]
variant = "base"

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
[files]
synth = "build/spc_slice/synth/synth.v"
def   = "build/spc_slice/final/spc_slice.def"
gds   = "build/spc_slice/final/spc_slice.gds"
