# ============================================================================
# revision_0002.txt    metal change list of the revision 0x0002 trial
# ============================================================================

revision 16'h0002
