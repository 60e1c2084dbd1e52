# Dundalk-IMA functional mode

source /opt/signoff/sdc.tcl

# Core clock, 85 MHz
create_clock -name clk -period 11.764 [get_ports clk]

# APB clock, 50 MHz
create_clock -name apb_clk -period 20.0 [get_ports apb_clk]

# Margins for both clocks
set_clock_uncertainty -setup 0.35 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Hold test mode off
# The chip holds scan_mode low outside test, which puts the reset
# synchronizers and the clock gates in their functional setting.
set_case_analysis 0 [get_ports scan_mode]
# scan_en is low outside scan shift, so every scan flip-flop loads D.
set_case_analysis 0 [get_ports scan_en]

# Electrical limits of the kit
set_max_fanout 8 [current_design]

# Name the interfaces
set framer_inputs [get_ports {ds_in_valid ds_in_data[*] ds_in_tag[*] us_out_ready}]
set framer_outputs [get_ports {ds_in_ready us_out_valid us_out_data[*] us_out_tag[*]}]
set modem_inputs [get_ports {us_in_valid us_in_data[*] us_in_tag[*] ds_out_ready}]
set modem_outputs [get_ports {us_in_ready ds_out_valid ds_out_data[*] ds_out_tag[*]}]
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set resets [get_ports {rst_n apb_rst_n}]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

# Drive every input from a port buffer of the neighbouring block
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk apb_clk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X \
    [concat $framer_inputs $modem_inputs $apb_inputs $resets [get_ports {scan_en scan_mode scan_in[*]}]]

# Load outputs with the wire to that buffer
set_load 0.020 [concat $framer_outputs $modem_outputs]
set_load 0.055 [concat $apb_outputs [get_ports {scan_out[*]}]]

# Budget the framer side
set core_edge [at_mean_arrival clk]
set_input_delay {*}$core_edge -max 4.1 $framer_inputs
set_input_delay {*}$core_edge -min 0.0 $framer_inputs
set_output_delay {*}$core_edge -max 4.1 $framer_outputs
set_output_delay {*}$core_edge -min 0.0 $framer_outputs

# Budget the modem side
set_input_delay {*}$core_edge -max 5.9 $modem_inputs
set_input_delay {*}$core_edge -min 0.0 $modem_inputs
set_output_delay {*}$core_edge -max 5.9 $modem_outputs
set_output_delay {*}$core_edge -min 0.0 $modem_outputs

# Budget the APB
set apb_edge [at_mean_arrival apb_clk]
set_input_delay {*}$apb_edge -max 8.0 $apb_inputs
set_input_delay {*}$apb_edge -min 0.0 $apb_inputs
set_output_delay {*}$apb_edge -max 8.0 $apb_outputs
set_output_delay {*}$apb_edge -min 0.0 $apb_outputs

# Budget the scan ports like the framer side
# Their values do not matter in functional mode, but the chain heads can
# lie a millimetre from the pins, so they get the block's tightest port
# budget rather than the shift one.
set_input_delay {*}$core_edge -max 4.1 $core_scan_in
set_input_delay {*}$core_edge -min 0.0 $core_scan_in
set_output_delay {*}$core_edge -max 4.1 $core_scan_out
set_output_delay {*}$core_edge -min 0.0 $core_scan_out
set_input_delay {*}$apb_edge -max 4.1 [get_ports {scan_in[7]}]
set_input_delay {*}$apb_edge -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_edge -max 4.1 [get_ports {scan_out[7]}]
set_output_delay {*}$apb_edge -min 0.0 [get_ports {scan_out[7]}]

# Leave the scan outputs untimed
# scan_out carries chain data only in shift and the chip ignores it in
# functional mode, so the path from the last flip-flop of a chain is false.
set_false_path -to [get_ports {scan_out[*]}]

# Bound the raw resets
# rst_n is asynchronous and reaches only its reset synchronizer here. It
# must arrive within one clk period, and its release is synchronized
# inside, so hold is not checked.
set_max_delay 11.764 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
# apb_rst_n likewise, within one apb_clk period.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports apb_rst_n]
set_false_path -hold -from [get_ports apb_rst_n]

# Bound the register crossing
# clk and apb_clk are asynchronous. Every bit of the handshake and of the
# held address, data and read data must land within one period of the
# faster clock (11.764 ns). That is less than the two destination cycles
# of synchronizer delay before the held bits are sampled, so they are
# stable when read. Hold has no meaning between unrelated clocks.
set_max_delay 11.764 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]
# The same bound from apb_clk to clk.
set_max_delay 11.764 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]
