# Synthesis of Dundalk-IMA

# Read the arguments
lassign $argv out_dir pages sdc_file
set rtl_files [lrange $argv 3 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set_thread_count 8

# Read the slow corner, SRAM last
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_2048x64_c2_bm_bist.lef

# Keep delay cells, the weakest buffer and pads out
set_dont_use -quiet {sg13g2_dlygate* sg13g2_buf_1 sg13g2_IOPad* sg13g2_Corner* sg13g2_Filler*}

# Keep every register of the source and its polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design
read_rtl -top ima -parameter PAGES=$pages $rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# Build at high effort, which came out smaller and faster at placement (run r22)
file mkdir $out_dir
synthesize -effort high -stages $out_dir/stages

# Report and write
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/ima.v
