# ============================================================================
# pansharp.func.sdc    functional mode constraints
# ============================================================================

set core_period     8.00
set apb_period      20.0
set crossing_bound  $core_period

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk  -period $core_period [get_ports clk]
create_clock -name pclk -period $apb_period  [get_ports pclk]

# ----------------------------------------------------------------------------
# Test pins
# ----------------------------------------------------------------------------

# test_mode and scan_en are tied low in operation, so the SRAM disable of
# scan test, the scan inputs of every flop and the test enable of every
# clock gate are held out of functional timing.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] pansharp.common.sdc]

# ----------------------------------------------------------------------------
# clk: pan input
# ----------------------------------------------------------------------------

set core_clock [at_mean_arrival clk]

set pan_inputs  [get_ports {pan_valid pan_data[*] pan_eol pan_eos}]
set pan_outputs [get_ports pan_ready]
set_input_delay  {*}$core_clock -max 3.5 $pan_inputs
set_input_delay  {*}$core_clock -min 0.0 $pan_inputs
set_output_delay {*}$core_clock -max 3.5 $pan_outputs
set_output_delay {*}$core_clock -min 0.0 $pan_outputs

# ----------------------------------------------------------------------------
# clk: MS input
# ----------------------------------------------------------------------------

set ms_inputs  [get_ports {ms_valid ms_data[*]}]
set ms_outputs [get_ports ms_ready]
set_input_delay  {*}$core_clock -max 3.5 $ms_inputs
set_input_delay  {*}$core_clock -min 0.0 $ms_inputs
set_output_delay {*}$core_clock -max 3.5 $ms_outputs
set_output_delay {*}$core_clock -min 0.0 $ms_outputs

# ----------------------------------------------------------------------------
# clk: sharpened output
# ----------------------------------------------------------------------------

set out_inputs  [get_ports out_ready]
set out_outputs [get_ports {out_valid out_data[*] out_eol out_eos}]
set_input_delay  {*}$core_clock -max 4.3 $out_inputs
set_input_delay  {*}$core_clock -min 0.0 $out_inputs
set_output_delay {*}$core_clock -max 4.3 $out_outputs
set_output_delay {*}$core_clock -min 0.0 $out_outputs

# ----------------------------------------------------------------------------
# pclk: APB4 and interrupt
# ----------------------------------------------------------------------------

set apb_clock [at_mean_arrival pclk]

set apb_inputs  [get_ports {paddr[*] psel penable pwrite pwdata[*] pstrb[*] pprot[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr irq}]
set_input_delay  {*}$apb_clock -max 9.0 $apb_inputs
set_input_delay  {*}$apb_clock -min 0.0 $apb_inputs
set_output_delay {*}$apb_clock -max 9.0 $apb_outputs
set_output_delay {*}$apb_clock -min 0.0 $apb_outputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# rst_n and presetn are asserted asynchronously and reach only the clear pins
# of their two-stage reset synchronizers. The bound keeps the port-to-pin
# delay under one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n presetn}]

# Removal at the synchronizers has no meaning for an asynchronous assertion,
# and the bound above covers the path.
set_false_path -hold -from [get_ports {rst_n presetn}]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# The scan ports carry data only while scan_en is high. In operation they
# have no budget, and a bound of a quarter of the core period keeps every
# chain end timed. The bound counts from the register pins, because the
# clock tree's insertion delay belongs to no budget of these ports.
set_max_delay [expr {$core_period / 4.0}] -ignore_clock_latency -from [get_ports scan_in*]

# The same bound holds the chain outputs in operation.
set_max_delay [expr {$core_period / 4.0}] -ignore_clock_latency -to [get_ports scan_out*]
