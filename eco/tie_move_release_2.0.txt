# ============================================================================
# tie_move_release_2.0.txt    stand-in metal change on release 2.0
# ============================================================================

# Release 2.0 has no revision cells. One reset pin moves from one tie-high
# net to a neighbouring one, which keeps the function and leaves both nets
# within the fanout limit of 8.
net net2492 u_expn.g_lane[1].u_cov.expanded[20]$_DFFE_PP_/RESET_B
