# ============================================================================
# layout_hooks.tcl    laypnr options outside OpenROAD's command set
# ============================================================================

# Clock tree: bound the skew and build for balance, because the tree builder
# otherwise spends skew on timing and left 0.91 ns between registers.
set cts_tool_options [list -max_skew 0.2 -no_timing -max_slew $cts_max_slew]
