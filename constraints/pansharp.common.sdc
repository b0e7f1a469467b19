# ============================================================================
# pansharp.common.sdc    margins, port loads and clock crossings
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Margins and derates
# ----------------------------------------------------------------------------

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

set_max_fanout 8 [current_design]

# ----------------------------------------------------------------------------
# Port electrical
# ----------------------------------------------------------------------------

set_load 0.015 [all_outputs]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# ----------------------------------------------------------------------------
# clk and pclk crossings
# ----------------------------------------------------------------------------

# Configuration, snapshot handshakes and status events cross from pclk to
# clk through two-stage synchronizers, or as words held stable by such a
# handshake. The bound keeps each crossing wire under one core period, so a
# held word settles before its synchronized qualifier arrives.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]

# Hold has no meaning between unrelated clocks, and the bound above covers
# the crossing.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Status events and handshake acknowledges cross from clk to pclk in the
# same way, under the same bound.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]

# Hold has no meaning between unrelated clocks, and the bound above covers
# the crossing.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
