# Merced-HN, scan shift mode

# Test clocks
# Both clocks come from the tester at 25 MHz. No chain mixes them.
create_clock -name clk_core -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.3 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

create_clock -name clk_mem -period 40.0 [get_ports clk_mem]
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
# Every flop shifts, and the clock gates pass the clock, while scan_en is high
set_case_analysis 1 [get_ports scan_en]
# The reset synchronizers are bypassed in test mode, so the reset pins reach the flops directly
set_case_analysis 1 [get_ports test_mode]
# The tester holds rst_core_n inactive while the chains shift
set_case_analysis 1 [get_ports rst_core_n]
# The tester holds rst_mem_n inactive while the chains shift
set_case_analysis 1 [get_ports rst_mem_n]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_core clk_mem}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

# Port budgets, at 40% of the test period
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set mem_clock [at_mean_arrival clk_mem]

# clk_core ports
set core_inputs [get_ports -filter "direction == input" {rn* snp_* scan_en test_mode rst_core_n}]
set core_inputs [concat $core_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]]
set core_outputs [get_ports -filter "direction == output" {rn* snp_* err_*}]
set core_outputs [concat $core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]]
set_input_delay {*}$core_clock -max 16.0 $core_inputs
set_input_delay {*}$core_clock -min 0.0 $core_inputs
set_output_delay {*}$core_clock -max 16.0 $core_outputs
set_output_delay {*}$core_clock -min 0.0 $core_outputs

# clk_mem ports
set mem_inputs [get_ports -filter "direction == input" {axi_* rst_mem_n scan_in[7]}]
set mem_outputs [get_ports -filter "direction == output" {axi_* scan_out[7]}]
set_input_delay {*}$mem_clock -max 16.0 $mem_inputs
set_input_delay {*}$mem_clock -min 0.0 $mem_inputs
set_output_delay {*}$mem_clock -max 16.0 $mem_outputs
set_output_delay {*}$mem_clock -min 0.0 $mem_outputs

# Crossings between clk_core and clk_mem
# The crossings keep their functional bound, which holds whatever phase the tester gives the clocks.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_mem]
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk_mem] -to [get_clocks clk_core]
# The tester need not keep a phase between the clocks, so a crossing has no hold check.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_mem]
set_false_path -hold -from [get_clocks clk_mem] -to [get_clocks clk_core]
