set build $::env(BUILD)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set_thread_count $::env(THREADS)
file mkdir $build/reports $build/timing

read_db $build/5_5_clock_eco.odb
set block [ord::get_db_block]

# FINAL DATABASE
# Filler went in before detailed routing. The database and DEF are written before
# extraction, which drops the router's patches.
global_connect
check_placement
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells {sg13g2_fill_* sg13g2_antennanp bondpad_70x70} $build/6_final.v

# PARASITICS
# One set of rules is given for the kit, so the slow and fast corners take it 11% up and
# down, as the sign-off extraction does.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final_typ.spef
adjust_rc -res_factor 1.11 -cc_factor 1.11 -gndc_factor 1.11
write_spef $build/6_final_slow.spef
set down [expr {0.89 / 1.11}]
adjust_rc -res_factor $down -cc_factor $down -gndc_factor $down
write_spef $build/6_final_fast.spef

# TIMING PER MODE AND CORNER
# Each mode and corner is timed in a session of its own, so a generated clock never
# mixes the latencies of two corners.
set corners {
    slow {stdcell_slow_1p08V_125C io_slow_1p08V_3p0V_125C slow_1p08V_125C}
    typ  {stdcell_typ_1p20V_25C io_typ_1p2V_3p3V_25C typ_1p20V_25C}
    fast {stdcell_fast_1p32V_m40C io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
set modes {func shift capture}
set sessions {}
foreach mode $modes {
    foreach {corner views} $corners {
        lassign $views stdcell io sram
        set report $build/timing/${mode}_$corner.rpt
        set script $build/timing/${mode}_$corner.tcl
        set out [open $script w]
        puts $out "read_liberty $platform/lib/sg13g2_$stdcell.lib"
        puts $out "read_liberty $platform/lib/sg13g2_$io.lib"
        foreach size {1024x64 64x64 1024x32} {
            puts $out "read_liberty $sram_dir/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_$sram.lib"
        }
        puts $out "read_db $build/6_final.odb"
        puts $out "set ::clock_tree_built 1"
        puts $out "read_sdc [file join [file dirname $::env(FUNC_SDC)] $mode.sdc]"
        puts $out "read_spef $build/6_final_$corner.spef"
        puts $out "puts \"mode $mode corner $corner extracted parasitics\""
        puts $out "puts \"setup WNS \[format %.3f \[sta::worst_slack -max\]\] TNS \[format %.3f \[sta::total_negative_slack -max\]\]\""
        puts $out "puts \"hold WNS \[format %.3f \[sta::worst_slack -min\]\] TNS \[format %.3f \[sta::total_negative_slack -min\]\]\""
        puts $out "report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 3"
        puts $out "report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3"
        puts $out "report_clock_skew -digits 3"
        puts $out "report_check_types -max_slew -max_capacitance -max_fanout -violators"
        close $out
        lappend sessions [exec openroad -no_init -no_splash -threads 2 -exit $script > $report 2>@1 &]
    }
    # Three sessions at a time keep within the stage's thread budget
    foreach pid $sessions {
        while {![catch {exec kill -0 $pid}]} {
            after 2000
        }
    }
    set sessions {}
}

set summary [open $build/reports/final_timing.rpt w]
puts $summary [format "%-8s %-5s %9s %10s %9s %10s" mode corner setup_wns setup_tns hold_wns hold_tns]
foreach mode $modes {
    foreach {corner views} $corners {
        set in [open $build/timing/${mode}_$corner.rpt]
        set text [read $in]
        close $in
        if {![regexp {setup WNS (\S+) TNS (\S+)} $text -> setup_wns setup_tns]
            || ![regexp {hold WNS (\S+) TNS (\S+)} $text -> hold_wns hold_tns]} {
            puts $summary [format "%-8s %-5s %s" $mode $corner "no result, see timing/${mode}_$corner.rpt"]
            continue
        }
        puts $summary [format "%-8s %-5s %9s %10s %9s %10s" $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]
    }
}
close $summary
