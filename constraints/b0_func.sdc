# ginseng-hdc B0 functional mode: the 165 MHz grade. Same constraints as
# the 137.5 MHz grade, with the faster core and DAC clocks and their
# uncertainties, a quarter of the faster period for the test ports and one
# faster period for the crossings and the reset.

# core_clk
create_clock -name core_clk -period 6.06 [get_ports core_clk]
set_clock_uncertainty -setup 0.1818 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# ahb_hclk
create_clock -name ahb_hclk -period 20.0 [get_ports ahb_hclk]
set_clock_uncertainty -setup 0.6 [get_clocks ahb_hclk]
set_clock_uncertainty -hold 0.05 [get_clocks ahb_hclk]

# dac_clk, forwarded from the divider so that the DAC data is timed at its pin
create_generated_clock -name dac_clk -source [get_ports core_clk] -divide_by 4 [get_ports dac_clk]
set_clock_uncertainty -setup 0.7272 [get_clocks dac_clk]
set_clock_uncertainty -hold 0.05 [get_clocks dac_clk]

# Ideal clocks until the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# The layout flow sets SCAN_PORTS_FREE and leaves both test ports free, so
# that its hold repair also sees the shift paths. Sign-off and synthesis read
# the case analysis below.
if {![info exists ::env(SCAN_PORTS_FREE)]} {
  # Scan shift is off and the reset synchronizers are in use, so the scan
  # muxes and the reset bypass carry no timed path.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# Drive and load
set clock_ports [get_ports {core_clk ahb_hclk}]
set data_inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X $clock_ports
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $data_inputs
set_load 0.015 [all_outputs]

# On-chip variation
# Every macro here has slow, typical and fast views, so no instance takes the
# wider derate of a typical-only view.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ahb_outside [at_mean_arrival ahb_hclk]

# Line input, west edge
set line_inputs [get_ports {line_data[*] line_last line_valid}]
set_input_delay {*}$core_outside -max 2.6 $line_inputs
set_input_delay {*}$core_outside -min 0.0 $line_inputs
set_output_delay {*}$core_outside -max 2.6 [get_ports line_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports line_ready]

# Mask stream, east edge
set mask_outputs [get_ports {mask_data[*] mask_plane[*] mask_valid mask_latch}]
set_input_delay {*}$core_outside -max 3.3 [get_ports mask_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports mask_ready]
set_output_delay {*}$core_outside -max 3.3 $mask_outputs
set_output_delay {*}$core_outside -min 0.0 $mask_outputs

# DAC samples, south edge, against dac_clk at its pin
set dac_outputs [get_ports {dac_sample[*]}]
set_output_delay -clock dac_clk -max 3.6 $dac_outputs
set_output_delay -clock dac_clk -min 0.0 $dac_outputs

# dac_sample changes on the core edge at which dac_clk falls, two core periods
# before the DAC captures on the rising edge, so setup gets two core periods.
# The RTL asserts that the channels load their outputs only on that edge, and
# the testbench checks the edge of every dac_sample change in every run.
set_multicycle_path -setup -start 2 -from [get_clocks core_clk] -to $dac_outputs

# The next change comes two core periods after that rising edge, so hold is
# checked against the edge that launches it, three core periods on.
set_multicycle_path -hold -start 3 -from [get_clocks core_clk] -to $dac_outputs

# AHB-Lite, north edge
# ahb_hresetn is released synchronously to ahb_hclk, so it is timed as a plain
# AHB input.
set ahb_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$ahb_outside -max 10.0 $ahb_inputs
set_input_delay {*}$ahb_outside -min 0.0 $ahb_inputs
set_output_delay {*}$ahb_outside -max 10.0 $ahb_outputs
set_output_delay {*}$ahb_outside -min 0.0 $ahb_outputs

# Test ports, a quarter of the period
# Each scan chain holds the flip-flops of one clock, and the few of ahb_hclk
# form the last chain, so that chain's ports are timed against ahb_hclk.
set test_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set test_budget [expr {0.25 * 6.06}]
set_input_delay {*}$core_outside -max $test_budget $test_inputs
set_input_delay {*}$core_outside -min 0.0 $test_inputs
set_output_delay {*}$core_outside -max $test_budget $test_outputs
set_output_delay {*}$core_outside -min 0.0 $test_outputs
set ahb_test_budget [expr {0.25 * 20.0}]
set_input_delay {*}$ahb_outside -max $ahb_test_budget [get_ports {scan_in[7]}]
set_input_delay {*}$ahb_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$ahb_outside -max $ahb_test_budget [get_ports {scan_out[7]}]
set_output_delay {*}$ahb_outside -min 0.0 [get_ports {scan_out[7]}]

# Core reset
# core_rst_n is asserted asynchronously and released through a synchronizer in
# each clock, so it has no clock and only a bound on its delay to those stages.
set async_bound 6.06
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] $async_bound
set_false_path -hold -from [get_ports core_rst_n]

# Crossings between core_clk and ahb_hclk
# Requests and acknowledges pass through two-stage synchronizers, and address,
# data and response are held until the handshake completes. The delay of each
# crossing is bounded to one core period so that the held words settle before
# the synchronized request is seen. Hold is left out because the receiving
# clock has no fixed phase.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ahb_hclk] $async_bound
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ahb_hclk]
set_max_delay -ignore_clock_latency -from [get_clocks ahb_hclk] -to [get_clocks core_clk] $async_bound
set_false_path -hold -from [get_clocks ahb_hclk] -to [get_clocks core_clk]
