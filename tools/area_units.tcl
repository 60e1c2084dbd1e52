# Synthesis of Dundalk-IMA with its units kept

# The settings below are copied from synth.tcl and must be changed together
# with it. That script builds as soon as it is read, and splitting its
# settings out would change the synthesis key and rebuild every stage.

# Read the arguments
lassign $argv out_dir pages sdc_file
set rtl_files [lrange $argv 3 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# Pin four threads, which give the same netlist as the eight of synth.tcl
set_thread_count 4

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

# Keep the units apart
set_keep_hierarchy ima_ctx ima_agen ima_pipe ima_regs ima_depth ima_alloc ima_ptab ima_xbar ima_bank ima_apb ima_apb_cdc

# Read the design
read_rtl -top ima -parameter PAGES=$pages $rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# Build
file mkdir $out_dir
synthesize -effort high

# Report and write
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
write_netlist $out_dir/ima.v
