set build $::env(BUILD)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set_thread_count $::env(THREADS)
file mkdir $build/reports

# LIBRARIES
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $platform/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
foreach size {1024x64 64x64 1024x32} {
    read_liberty -corner slow $sram_dir/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_slow_1p08V_125C.lib
    read_liberty -corner fast $sram_dir/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_fast_1p32V_m55C.lib
}

read_db $build/5_1_cts.odb
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM ANTENNA DIODES
# The SRAM abstracts carry no antenna areas, so the router's antenna check cannot see
# the gates behind their inputs, nor the missing diffusion behind their outputs. A diode
# goes on every net that enters an SRAM and beside every gate that an SRAM output drives.
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set diode_count 0
proc add_diode {net x y} {
    set inst [odb::dbInst_create $::block $::diode sram_diode_$::diode_count]
    incr ::diode_count
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
}
proc tied {net} {
    foreach iterm [$net getITerms] {
        if {[string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}
foreach macro [$block getInsts] {
    if {![string match RM_IHPSG13_1P_* [[$macro getMaster] getName]]} {
        continue
    }
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [tied $net]} {
            continue
        }
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            add_diode $net $x $y
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && [$load getInst] ne $macro} {
                    lassign [[$load getInst] getLocation] x y
                    add_diode $net $x $y
                }
            }
        }
    }
}
detailed_placement
global_connect

# ROUTING RESOURCES
# Metal2 and Metal3 carry the cell pin escapes, so they are reserved the most, which
# halved detailed routing time at this size against a flat adjustment. The clock layer
# range holds only for the clock nets above the leaves, so the trunks run on Metal4 and
# Metal5 while each leaf net reaches its registers on any layer.
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# GLOBAL ROUTE
pin_access
if {[catch {global_route -congestion_iterations 100 -verbose \
        -congestion_report_file $build/reports/grt_congestion.rpt} message]} {
    write_db $build/5_2_grt_failed.odb
    error $message
}

proc timing_summary {file title} {
    set out [open $file a]
    puts $out "== $title"
    foreach corner {slow fast} {
        puts $out [format "%-5s setup WNS %8.3f TNS %10.3f   hold WNS %8.3f TNS %10.3f" $corner \
            [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
            [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
    }
    close $out
}
set summary $build/reports/grt_summary.rpt
file delete $summary
estimate_parasitics -global_routing
# With both corners loaded, tx_clk takes the slow latency into the fast corner, so its
# data ports are judged in a session per corner and left out of repair here.
set_false_path -to [get_ports {tx_valid tx_data[*]}]
timing_summary $summary "after global route"

# REPAIR WITH ROUTE PARASITICS
repair_design -slew_margin 20 -cap_margin 20
# Detailed routing cost the long band L paths up to 0.7 ns against the global estimate,
# so setup is repaired here with a margin.
repair_timing -setup -setup_margin 0.3 -repair_tns 100
repair_timing -hold -hold_margin 0.05
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
timing_summary $summary "after repair"

# ANTENNAS
# The resizer stops on an inconsistent parasitics state (EST-0104) after antenna repair,
# so the antennas come last
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
check_antennas -report_file $build/reports/grt_antenna.rpt
global_connect
estimate_parasitics -global_routing
timing_summary $summary "after antenna repair"

write_db $build/5_2_grt.odb
write_guides $build/5_2_grt.guide

# REPORTS
set timing $build/reports/grt_timing.rpt
file delete $timing
foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3 >> $timing
    report_checks -path_delay min -scenes $corner -group_path_count 5 -digits 3 >> $timing
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
report_design_area >> $summary
set out [open $summary a]
puts $out "SRAM antenna diodes placed before routing: $diode_count"
puts $out "Overflow: none, since global_route stops on any (its table is in the stage log)"
puts $out "Antenna violations after repair: [check_antennas]"
close $out
