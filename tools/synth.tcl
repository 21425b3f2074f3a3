# ARGUMENTS: OUT_DIR THREADS SDC RTL_FILES..
set out_dir [lindex $argv 0]
set_thread_count [lindex $argv 1]
set sdc_file [lindex $argv 2]
set rtl_files [lrange $argv 3 end]
file mkdir $out_dir $out_dir/reports

# LIBRARIES
# The first library sets the units (ps, fF), so the macros, in ns and pF, come last.
set platform_dir $env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM
foreach lib {
    asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
    asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz
    asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz
    asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz
    asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
    fakeram_256x64.lib
    fakeregfile_64x64.lib
} {
    read_liberty $lib_dir/$lib
}

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform_dir/lef/fakeram_256x64.lef
read_lef $platform_dir/lef/fakeregfile_64x64.lef
flow_source $platform_dir/setRC.tcl

# CELLS
# DFFHQx4 has no scan twin, so registers map to DFFHQNx* for the later swap to SDFHx*.
# Scan flops, asynchronous-reset flops and the weakest sizes stay out, as in the layout flow.
set_dont_use {
    DFFHQx4_ASAP7_75t_*
    DFFLQx4_ASAP7_75t_*
    DFFASRHQNx1_ASAP7_75t_*
    SDF*
    *x1p*_ASAP7*
    *xp*_ASAP7*
}

# REGISTERS
# Every register of the RTL keeps its name and the polarity it stores, so that the
# layout can be checked register by register against the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n cfg_rst_n}

# DESIGN
# For the table of cells per unit, each unit keeps its module while logic is still optimised
# over the borders, so the counts add up to those of the flat netlist.
if {[info exists env(SYNTH_UNITS)]} {
    set_keep_hierarchy -all -across
}
read_rtl -top lap {*}$rtl_files
link_design

# Clock gates are kept as instantiated, an always-enabled one included.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

read_sdc -read_dir /opt/signoff $sdc_file

# SYNTHESIS
synthesize -stages $out_dir/stages

# REPORTS
report_results > $out_dir/reports/results.txt
report_estimate -path_count 4 > $out_dir/reports/estimate.txt
report_cell_usage > $out_dir/reports/cells.txt
report_checks -path_count 20 > $out_dir/reports/checks.txt
report_check_types > $out_dir/reports/design_rules.txt
report_memories > $out_dir/reports/memories.txt
report_self_check > $out_dir/reports/self_check.txt
write_register_record $out_dir/reports/registers.tsv

write_netlist $out_dir/lap.v
