# Dundalk-IMA scan shift mode

source /opt/signoff/sdc.tcl

# Both clocks at the tester's 25 MHz
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name apb_clk -period 40.0 [get_ports apb_clk]

# Margins for both clocks
set_clock_uncertainty -setup 0.35 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Hold the block in shift
# The tester holds scan_mode high through the whole test, which bypasses the
# reset synchronizers and opens every clock gate.
set_case_analysis 1 [get_ports scan_mode]
# scan_en is high for the whole shift, so every scan flip-flop loads SCD.
set_case_analysis 1 [get_ports scan_en]

# Electrical limits of the kit
set_max_fanout 8 [current_design]

# Name the ports by clock
set core_inputs [get_ports {ds_in_valid ds_in_data[*] ds_in_tag[*] us_out_ready
    us_in_valid us_in_data[*] us_in_tag[*] ds_out_ready
    scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {ds_in_ready us_out_valid us_out_data[*] us_out_tag[*]
    us_in_ready ds_out_valid ds_out_data[*] ds_out_tag[*]
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*] scan_in[7]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[7]}]
set resets [get_ports {rst_n apb_rst_n}]

# Drive and load the ports as in functional mode
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk apb_clk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X \
    [concat $core_inputs $apb_inputs $resets [get_ports {scan_en scan_mode}]]
set_load 0.020 [get_ports {ds_in_ready us_out_valid us_out_data[*] us_out_tag[*]
    us_in_ready ds_out_valid ds_out_data[*] ds_out_tag[*]}]
set_load 0.055 [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[*]}]

# Budget every port at a quarter of the shift period on each side
set core_edge [at_mean_arrival clk]
set apb_edge [at_mean_arrival apb_clk]
set_input_delay {*}$core_edge -max 10.0 $core_inputs
set_input_delay {*}$core_edge -min 0.0 $core_inputs
set_output_delay {*}$core_edge -max 10.0 $core_outputs
set_output_delay {*}$core_edge -min 0.0 $core_outputs
set_input_delay {*}$apb_edge -max 10.0 $apb_inputs
set_input_delay {*}$apb_edge -min 0.0 $apb_inputs
set_output_delay {*}$apb_edge -max 10.0 $apb_outputs
set_output_delay {*}$apb_edge -min 0.0 $apb_outputs

# Bound the raw resets
# In shift the resets reach every flip-flop through the synchronizer bypass.
# They are static while the chains shift, so a bound of one shift period
# covers them and hold is not checked.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
# The same holds for the APB reset.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports apb_rst_n]
set_false_path -hold -from [get_ports apb_rst_n]

# Bound the crossings between the two clocks
# The tester runs both clocks from one source but the block does not rely
# on it: the synchronizer first stages still see data from the other clock,
# which must land within one shift period. Hold is not checked between them.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]
# The same bound in the other direction.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]
