# ============================================================================
# pansharp.shift.sdc    scan shift mode constraints
# ============================================================================

set core_period     40.0
set apb_period      40.0
set crossing_bound  $core_period

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk  -period $core_period [get_ports clk]
create_clock -name pclk -period $apb_period  [get_ports pclk]

# ----------------------------------------------------------------------------
# Test pins and resets
# ----------------------------------------------------------------------------

# test_mode is held high through scan test, shift and capture alike. With
# scan_en high it keeps the SRAMs disabled.
set_case_analysis 1 [get_ports test_mode]

# The tester holds both resets released while the chains shift, so that no
# clear reaches a flop on a chain.
set_case_analysis 1 [get_ports {rst_n presetn}]

source [file join [file dirname [info script]] pansharp.common.sdc]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# Chains 0 to 7 shift on clk and chain 8 on pclk.
set core_clock [at_mean_arrival clk]
set apb_clock  [at_mean_arrival pclk]

set chain_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$core_clock -max 10.0 $chain_inputs
set_input_delay  {*}$core_clock -min 0.0  $chain_inputs
set_output_delay {*}$core_clock -max 10.0 $chain_outputs
set_output_delay {*}$core_clock -min 0.0  $chain_outputs

set_input_delay  {*}$apb_clock -max 10.0 [get_ports {scan_in[8]}]
set_input_delay  {*}$apb_clock -min 0.0  [get_ports {scan_in[8]}]
set_output_delay {*}$apb_clock -max 10.0 [get_ports {scan_out[8]}]
set_output_delay {*}$apb_clock -min 0.0  [get_ports {scan_out[8]}]

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

# scan_en is left free, so that shift, capture and the enable's own change
# between them are all timed at the shift period. It reaches the chains and
# clock gates of both clocks, so it has a budget on each. The top drives it
# from one pad or test register to every engine through a tree of its own,
# so it gets half the period, twice a chain input's budget, and must not
# change before the edge at the registers' mean arrival.
set scan_enable [get_ports scan_en]
set_input_delay  {*}$core_clock -max 20.0 $scan_enable
set_input_delay  {*}$core_clock -min 0.0  $scan_enable
set_input_delay  {*}$apb_clock  -max 20.0 -add_delay $scan_enable
set_input_delay  {*}$apb_clock  -min 0.0  -add_delay $scan_enable

# ----------------------------------------------------------------------------
# Functional ports
# ----------------------------------------------------------------------------

set functional_inputs  [get_ports {pan_valid pan_data[*] pan_eol pan_eos ms_valid ms_data[*] out_ready
                                   paddr[*] psel penable pwrite pwdata[*] pstrb[*] pprot[*]}]
set functional_outputs [get_ports {pan_ready ms_ready out_valid out_data[*] out_eol out_eos
                                   prdata[*] pready pslverr irq}]

# While the chains shift, the functional ports carry nothing that the tester
# observes. They have no budget in this mode, and the scan ports' 10 ns bound
# keeps their paths timed.
set_max_delay 10.0 -from $functional_inputs

# The same bound holds the functional outputs while the chains shift.
set_max_delay 10.0 -to $functional_outputs
