# ginseng-hdc scan shift mode

# core_clk, from the tester
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 1.2 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# ahb_hclk, from the tester
create_clock -name ahb_hclk -period 40.0 [get_ports ahb_hclk]
set_clock_uncertainty -setup 1.2 [get_clocks ahb_hclk]
set_clock_uncertainty -hold 0.05 [get_clocks ahb_hclk]

# dac_clk, forwarded from the divider
create_generated_clock -name dac_clk -source [get_ports core_clk] -divide_by 4 [get_ports dac_clk]
set_clock_uncertainty -setup 4.8 [get_clocks dac_clk]
set_clock_uncertainty -hold 0.05 [get_clocks dac_clk]

# Ideal clocks until the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Every flip-flop takes its scan input, every clock gate is held open and the
# reset synchronizers are bypassed, as the tester drives them in shift.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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
set tester_budget 10.0

# Core clock ports
# In shift the sample registers move on every core edge as part of a chain,
# so dac_sample is strobed against the core clock like the other outputs.
set core_inputs [get_ports {line_data[*] line_last line_valid mask_ready scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {line_ready mask_data[*] mask_plane[*] mask_valid mask_latch dac_sample[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max $tester_budget $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max $tester_budget $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# AHB-Lite ports and the last scan chain
# Each scan chain holds the flip-flops of one clock, and the few of ahb_hclk
# form the last chain.
set ahb_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready scan_in[7]}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] scan_out[7]}]
set_input_delay {*}$ahb_outside -max $tester_budget $ahb_inputs
set_input_delay {*}$ahb_outside -min 0.0 $ahb_inputs
set_output_delay {*}$ahb_outside -max $tester_budget $ahb_outputs
set_output_delay {*}$ahb_outside -min 0.0 $ahb_outputs

# Core reset
# core_rst_n has no clock in any mode. Through the bypass it reaches every
# clear pin in shift, and its delay there is bounded to one shift period.
set async_bound 40.0
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] $async_bound
set_false_path -hold -from [get_ports core_rst_n]

# Crossings between core_clk and ahb_hclk
# The tester runs both clocks at one period but no chain mixes them, so paths
# between the two are functional crossings only, bounded to one shift period.
# Hold is left out because the two clocks have no fixed phase.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ahb_hclk] $async_bound
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ahb_hclk]
set_max_delay -ignore_clock_latency -from [get_clocks ahb_hclk] -to [get_clocks core_clk] $async_bound
set_false_path -hold -from [get_clocks ahb_hclk] -to [get_clocks core_clk]
