# Merced-HN, functional mode

# clk_core
create_clock -name clk_core -period 7.5 [get_ports clk_core]
set_clock_uncertainty -setup 0.225 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# clk_mem
create_clock -name clk_mem -period 10.0 [get_ports clk_mem]
set_clock_uncertainty -setup 0.3 [get_clocks clk_mem]
set_clock_uncertainty -hold 0.05 [get_clocks clk_mem]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Mode
# The flow sets ::time_scan_paths to leave scan_en free, so that the shift paths from flop to flop
# get hold repair in the same run. Its own paths are timed in shift mode, so the flow ignores them.
if {![info exists ::time_scan_paths]} {
    # Scan shift is off in functional mode
    set_case_analysis 0 [get_ports scan_en]
} else {
    # Shift timing belongs to shift mode, where both clocks run at 40 ns
    set_false_path -from [get_ports scan_en]
}
# Reset synchronizers are not bypassed in functional mode
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_core clk_mem}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set mem_clock [at_mean_arrival clk_mem]

# Request ports
set request_inputs [get_ports -filter "direction == input" rn*]
set request_outputs [get_ports -filter "direction == output" rn*]
set_input_delay {*}$core_clock -max 4.1 $request_inputs
set_input_delay {*}$core_clock -min 0.0 $request_inputs
set_output_delay {*}$core_clock -max 4.1 $request_outputs
set_output_delay {*}$core_clock -min 0.0 $request_outputs

# Snoop bus
set snoop_inputs [get_ports -filter "direction == input" snp_*]
set snoop_outputs [get_ports -filter "direction == output" snp_*]
set_input_delay {*}$core_clock -max 3.4 $snoop_inputs
set_input_delay {*}$core_clock -min 0.0 $snoop_inputs
set_output_delay {*}$core_clock -max 3.4 $snoop_outputs
set_output_delay {*}$core_clock -min 0.0 $snoop_outputs

# AXI master
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$mem_clock -max 4.0 $axi_inputs
set_input_delay {*}$mem_clock -min 0.0 $axi_inputs
set_output_delay {*}$mem_clock -max 4.0 $axi_outputs
set_output_delay {*}$mem_clock -min 0.0 $axi_outputs

# Error flags
set_output_delay {*}$core_clock -max 4.1 [get_ports err_*]
set_output_delay {*}$core_clock -min 0.0 [get_ports err_*]

# Scan and test, at 40% of the period of each chain's clock
# Chains 0 to 6 are clocked by clk_core and chain 7 by clk_mem.
set core_test_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max 3.0 $core_test_inputs
set_input_delay {*}$core_clock -min 0.0 $core_test_inputs
set_output_delay {*}$core_clock -max 3.0 $core_scan_outputs
set_output_delay {*}$core_clock -min 0.0 $core_scan_outputs
set_input_delay {*}$mem_clock -max 4.0 [get_ports {scan_in[7]}]
set_input_delay {*}$mem_clock -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$mem_clock -max 4.0 [get_ports {scan_out[7]}]
set_output_delay {*}$mem_clock -min 0.0 [get_ports {scan_out[7]}]

# Resets
# Both resets are asserted asynchronously and released through a synchronizer in each domain.
# The input delays only anchor the pins to their clocks for the checks of unconstrained inputs.
set_input_delay {*}$core_clock 0.0 [get_ports rst_core_n]
set_input_delay {*}$mem_clock 0.0 [get_ports rst_mem_n]
# Bound their paths into the synchronizers to one clk_core period.
set_max_delay 7.5 -ignore_clock_latency -from [get_ports {rst_core_n rst_mem_n}]
# The reset pins keep no phase to either clock, so they have no hold check.
set_false_path -hold -from [get_ports {rst_core_n rst_mem_n}]

# Crossings between clk_core and clk_mem
# Every path between the two clocks is a crossing of the AXI bridge: Gray-coded FIFO pointers and
# level signals into a two-flop synchronizer, and FIFO rows read once their pointer has passed one.
# Bound each to one clk_core period, so that a pointer or a row never takes more than one sampling
# edge to arrive. The pairs name the clocks rather than the cells so that they cover no path inside
# one clock, such as a scan shift path out of a FIFO row.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_mem]
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk_mem] -to [get_clocks clk_core]
# The two clocks keep no phase, so a crossing has no hold check.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_mem]
set_false_path -hold -from [get_clocks clk_mem] -to [get_clocks clk_core]
