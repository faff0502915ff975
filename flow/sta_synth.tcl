set build build/flow
if {[info exists ::env(BUILD)] && $::env(BUILD) ne ""} {
    set build $::env(BUILD)
}
set mode func
if {[info exists ::env(MODE)] && $::env(MODE) ne ""} {
    set mode $::env(MODE)
}
set reports $build/reports
file mkdir $reports
set_thread_count 4

# LIBRARIES
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macros {1024x64 64x64 1024x32}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_${macro}_c2_bm_bist.lef
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${macro}_c2_bm_bist_slow_1p08V_125C.lib
}

# NETLIST AND CONSTRAINTS
read_verilog $build/1_synth.v
link_design cryolite_sbe
read_sdc constraints/$mode.sdc
set prefix $reports/sta_synth_$mode
check_setup -verbose > ${prefix}_check_setup.txt

# Flop and enable nets outside ABC reach thousands of pins unbuffered, which hides the logic
# paths. They are buffered here in memory only, with no wire load, and the netlist is unchanged.
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
repair_design

# PATHS PER CLOCK GROUP
report_checks -path_delay max -group_path_count 1 -format end > ${prefix}_summary.txt
report_checks -path_delay min -group_path_count 1 -format end >> ${prefix}_summary.txt
report_checks -unconstrained -group_path_count 20 -format summary >> ${prefix}_summary.txt
report_tns >> ${prefix}_summary.txt
report_wns >> ${prefix}_summary.txt

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} \
    -digits 3 > ${prefix}_setup.txt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} \
    -digits 3 > ${prefix}_hold.txt

# Logic between flops, without the SRAM read and the port paths
set flops [get_cells -filter "ref_name =~ sg13g2_df*" *]
report_checks -path_delay max -from $flops -to $flops -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 3 > ${prefix}_setup_logic.txt
