# CLOCKS
set clk_period 892.857
set hclk_period 2500

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# TEST PINS
# Functional mode holds scan_en low so that every clock gate follows its own enable
# and every scan flop takes its functional input.
set_case_analysis 0 [get_ports scan_en]
# test_mode low selects the reset synchronizer output in place of the raw rst_n pin.
set_case_analysis 0 [get_ports test_mode]

# DRIVERS AND LOADS
# Set ::liberty_view to 1 before reading this file to write the block's timing views.
# write_timing_model folds the input driver into every arc, and the parent adds its own.
if {![info exists ::liberty_view] || !$::liberty_view} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The fakeram views are typical only, so the macros carry twice the margin of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]

# PORT BUDGETS
source /opt/signoff/sdc.tcl

# Core clock
set outside [at_mean_arrival clk]

set estimate_inputs [get_ports {est_valid est_station* est_first est_data*}]
set_input_delay {*}$outside -max 357 $estimate_inputs
set_input_delay {*}$outside -min 0 $estimate_inputs
set_output_delay {*}$outside -max 357 [get_ports est_ready]
set_output_delay {*}$outside -min 0 [get_ports est_ready]

set_input_delay {*}$outside -max 447 [get_ports pause]
set_input_delay {*}$outside -min 0 [get_ports pause]

set result_outputs [get_ports {res_valid res_data*}]
set_input_delay {*}$outside -max 402 [get_ports res_ready]
set_input_delay {*}$outside -min 0 [get_ports res_ready]
set_output_delay {*}$outside -max 402 $result_outputs
set_output_delay {*}$outside -min 0 $result_outputs

# Chains 0 to 6 hold the clk flops and chain 7 the hclk flops, as the flow stitches them.
set scan_budget [expr {0.40 * $clk_period}]
set scan_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$outside -max $scan_budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $scan_budget $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# The reset pin gets a zero delay only so that its two exceptions below have paths to act on.
set_input_delay {*}$outside 0 [get_ports rst_n]

# Fabric clock
set outside [at_mean_arrival hclk]

set bus_inputs [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set bus_outputs [get_ports {hreadyout hresp hrdata*}]
set_input_delay {*}$outside -max 1250 $bus_inputs
set_input_delay {*}$outside -min 0 $bus_inputs
set_output_delay {*}$outside -max 1250 $bus_outputs
set_output_delay {*}$outside -min 0 $bus_outputs

set scan_budget [expr {0.40 * $hclk_period}]
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_in[7]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[7]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[7]}]

# ASYNCHRONOUS PATHS
set crossing_bound $clk_period

# rst_n is asynchronous to both clocks and, with test_mode low, reaches only the first
# stage of the core reset synchronizer. Bound the wire to one clk period and drop the hold
# check, since the synchronizer absorbs a change near the edge.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# The start request lands on a two-flop synchronizer, and the shadow registers load the
# configuration only once the synchronized request is seen. The bound keeps both within
# one clk cycle of their hclk edge, and hold is dropped because the clocks are unrelated.
set core_side [get_cells {u_sequencer.u_request_sync.stage1* u_sequencer.shadow*}]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks hclk] -to $core_side
set_false_path -hold -from [get_clocks hclk] -to $core_side

# The start acknowledge and the core reset state return to hclk as levels, each through a
# two-flop synchronizer. Same bound, and hold is dropped for the same reason.
set fabric_side [get_cells {u_register_file.u_ack_sync.stage1* u_register_file.u_core_reset_sync.stage1*}]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to $fabric_side
set_false_path -hold -from [get_clocks clk] -to $fabric_side
