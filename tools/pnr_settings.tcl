# =============================================================================
# pnr_settings.tcl : laypnr settings kept in the layout database
# =============================================================================

# -----------------------------------------------------------------------------
# Noise cures
# -----------------------------------------------------------------------------
# laypnr's repairs buffer and size nets against crosstalk from their
# neighbours wherever they run among or over hardened blocks (RSZ-9976),
# which takes in every net of the top's spine. No limit asks for it, and
# sign-off times without crosstalk. On the global routes of the top, for 39
# ends short by 22 ps at most, the repair inserted 11,804 buffers and resized
# 13,459 cells with the cures, and no buffer and 5,811 cells without them.
set_signoff_parts -noise_cures 0
