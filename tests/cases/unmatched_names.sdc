# Constraints with a misspelt port and no output budgets, for the constraint checks

create_clock -name clk -period 11.764 [get_ports clk]
create_clock -name apb_clk -period 20.0 [get_ports apb_clk]
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
set_input_delay -clock clk 4.1 [get_ports {ds_in_valid ds_in_data[*] ds_in_tags[*]}]
