set build $::env(BUILD)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sdc_dir [file dirname $::env(FUNC_SDC)]
set_thread_count $::env(THREADS)
set work $build/eco
file mkdir $build/reports $build/logs $build/scripts $work
set start [clock seconds]

# ECO PROCEDURES
# A net keeps its routing only if every pin on it belongs to the same cell at the same
# place as before the repair. The procedures go to a file, so the test-mode sessions share them.
proc net_pins {} {
    set pins {}
    foreach net [$::block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set pin_list {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pin_list [list [$inst getName] [[$iterm getMTerm] getName] \
                [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        }
        dict set pins [$net getName] [lsort $pin_list]
    }
    return $pins
}
proc destroy_changed_wires {before} {
    set count 0
    dict for {name pin_list} [net_pins] {
        if {[dict exists $before $name] && [dict get $before $name] eq $pin_list} {
            continue
        }
        set wire [[$::block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr count
    }
    return $count
}
proc placement_state {} {
    set state {}
    foreach inst [$::block getInsts] {
        dict set state [$inst getName] [[$inst getMaster] getName]
    }
    return $state
}
# Cells that the repair left alone are locked while the new and resized ones are legalized
proc lock_unchanged {state} {
    set locked {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $state $name]
            && [dict get $state $name] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    return $locked
}
proc unlock {locked} {
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}
proc cell_count {} {
    set count 0
    foreach inst [$::block getInsts] {
        if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
            incr count
        }
    }
    return $count
}
set procedures $build/scripts/eco_procedures.tcl
set out [open $procedures w]
foreach name {net_pins destroy_changed_wires placement_state lock_unchanged unlock cell_count} {
    puts $out [list proc $name [info args $name] [info body $name]]
}
close $out

# SESSIONS
proc session {name lines} {
    set script $::build/scripts/eco_$name.tcl
    set out [open $script w]
    puts $out [join $lines \n]
    close $out
    exec openroad -no_init -no_splash -threads $::env(THREADS) -exit $script > $::build/logs/eco_$name.log 2>@1
}
proc liberty_lines {corners} {
    set lines {}
    foreach {corner stdcell io sram} $corners {
        lappend lines "read_liberty -corner $corner $::platform/lib/sg13g2_stdcell_$stdcell.lib"
        lappend lines "read_liberty -corner $corner $::platform/lib/sg13g2_io_$io.lib"
        foreach size {1024x64 64x64 1024x32} {
            lappend lines "read_liberty -corner $corner $::sram_dir/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_$sram.lib"
        }
    }
    return $lines
}
set slow_views {slow slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C}
set typ_views {typ typ_1p20V_25C typ_1p2V_3p3V_25C typ_1p20V_25C}
set fast_views {fast fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C}

# One set of rules is given for the kit, so the slow and fast corners take it 11% up and
# down, as in the finishing stage and the sign-off extraction
proc extract {odb stem} {
    set down [expr {0.89 / 1.11}]
    session extract_$stem [list \
        "read_db $odb" \
        "define_process_corner -ext_model_index 0 X" \
        "extract_parasitics -ext_model_file $::platform/rcx_patterns.rules" \
        "write_spef $::work/${stem}_typ.spef" \
        "adjust_rc -res_factor 1.11 -cc_factor 1.11 -gndc_factor 1.11" \
        "write_spef $::work/${stem}_slow.spef" \
        "adjust_rc -res_factor $down -cc_factor $down -gndc_factor $down" \
        "write_spef $::work/${stem}_fast.spef"]
    foreach corner {slow typ fast} {
        if {![file exists $::work/${stem}_$corner.spef]} {
            error "no $corner parasitics for $odb, see $::build/logs/eco_extract_$stem.log"
        }
    }
}

# Each mode and corner is timed in a session of its own with one corner loaded, as at
# sign-off, three sessions of two threads at a time
proc time_modes {odb stem} {
    set results {}
    foreach mode {func shift capture} {
        set sessions {}
        foreach views [list $::slow_views $::typ_views $::fast_views] {
            set corner [lindex $views 0]
            set script $::work/${stem}_${mode}_$corner.tcl
            set report $::work/${stem}_${mode}_$corner.rpt
            set out [open $script w]
            puts $out "define_corners $corner"
            puts $out [join [liberty_lines $views] \n]
            puts $out "read_db $odb"
            puts $out "set ::clock_tree_built 1"
            puts $out "read_sdc $::sdc_dir/$mode.sdc"
            puts $out "read_spef -corner $corner $::work/${stem}_$corner.spef"
            puts $out "puts \"setup WNS \[format %.3f \[sta::worst_slack -max\]\] TNS \[format %.3f \[sta::total_negative_slack -max\]\]\""
            puts $out "puts \"hold WNS \[format %.3f \[sta::worst_slack -min\]\] TNS \[format %.3f \[sta::total_negative_slack -min\]\]\""
            puts $out "report_checks -path_delay max -group_path_count 3 -digits 3"
            puts $out "report_checks -path_delay min -group_path_count 10 -digits 3"
            puts $out "set_false_path -hold -from \[all_inputs -no_clocks\]"
            puts $out "set_false_path -hold -to \[all_outputs\]"
            puts $out "puts \"register hold WNS \[format %.3f \[sta::worst_slack -min\]\]\""
            close $out
            lappend sessions [exec openroad -no_init -no_splash -threads 2 -exit $script > $report 2>@1 &]
        }
        foreach pid $sessions {
            while {![catch {exec kill -0 $pid}]} {
                after 2000
            }
        }
        foreach corner {slow typ fast} {
            set in [open $::work/${stem}_${mode}_$corner.rpt]
            set text [read $in]
            close $in
            if {![regexp {setup WNS (\S+) TNS (\S+)} $text -> setup_wns setup_tns]
                || ![regexp {\nhold WNS (\S+) TNS (\S+)} $text -> hold_wns hold_tns]
                || ![regexp {register hold WNS (\S+)} $text -> register_wns]} {
                error "no timing result in $::work/${stem}_${mode}_$corner.rpt"
            }
            dict set results $mode $corner [list $setup_wns $setup_tns $hold_wns $hold_tns $register_wns]
        }
    }
    return $results
}

# TIMING OF THE ROUTED DATABASE
extract $build/5_3_route.odb route
set before [time_modes $build/5_3_route.odb route]

# TEST MODES AND FORWARDED CLOCK
# With test_mode high the rx_clk and spi_sclk domains run on clk, so their crossings are
# register paths with hold checks. Each test mode repairs hold in a session of its own,
# with delay cells first on the test inputs' register pins. Paths against tx_clk are
# repaired with the fast corner alone loaded, since with both loaded the generated
# clock takes the slow latency. The filler comes out here and goes back after routing.
set steps $work/steps.rpt
file delete $steps
set input $build/5_3_route.odb
set flow_dir [file dirname [info script]]
foreach {step mode views exclusions} [list \
        shift shift [concat $slow_views $fast_views] {"set_false_path -hold -to \[all_outputs\]"} \
        capture capture [concat $slow_views $fast_views] {"set_false_path -hold -to \[all_outputs\]"} \
        tx_func func $fast_views {} \
        tx_capture capture $fast_views {}] {
    set output $work/$step.odb
    file delete $output
    set corners [lmap {corner stdcell io sram} $views {set corner}]
    set lines [list "define_corners $corners"]
    lappend lines {*}[liberty_lines $views]
    lappend lines \
        "source $procedures" \
        "source $flow_dir/port_hold.tcl" \
        "read_db $input" \
        "set block \[ord::get_db_block\]" \
        "set ::clock_tree_built 1" \
        "read_sdc $sdc_dir/$mode.sdc" \
        "source $platform/setRC.tcl"
    foreach corner $corners {
        lappend lines "read_spef -corner $corner $work/route_$corner.spef"
    }
    lappend lines \
        "set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}" \
        "set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5" \
        "set_global_routing_layer_adjustment Metal2 0.65" \
        "set_global_routing_layer_adjustment Metal3 0.5" \
        "set_global_routing_layer_adjustment Metal4 0.15" \
        "set_global_routing_layer_adjustment Metal5 0.15" \
        {*}$exclusions \
        "remove_fillers" \
        "set cells \[cell_count\]" \
        "set hold_before \[lmap corner {$corners} {sta::worst_slack -min -scene \$corner}\]" \
        "set pins \[net_pins\]" \
        "set state \[placement_state\]" \
        "global_route -start_incremental"
    if {$mode ne "func"} {
        lappend lines "delay_input_paths eco_${step}_input_delay 0.3"
    }
    if {[llength $corners] == 1} {
        lappend lines "delay_output_paths eco_${step}_output_delay 0.05"
    }
    lappend lines \
        "repair_timing -hold -hold_margin 0.05 -skip_pin_swap" \
        "set locked \[lock_unchanged \$state\]" \
        "detailed_placement" \
        "unlock \$locked" \
        "check_placement" \
        "set rerouted \[destroy_changed_wires \$pins\]" \
        "global_route -end_incremental" \
        "set hold_after \[lmap corner {$corners} {sta::worst_slack -min -scene \$corner}\]" \
        "set out \[open $steps a\]" \
        "puts \$out \[format {%-10s %-9s %7d %7d %9d %s -> %s} $step [join $corners +] \$cells \[cell_count\] \$rerouted \[lmap value \$hold_before {format %.3f \$value}\] \[lmap value \$hold_after {format %.3f \$value}\]\]" \
        "close \$out" \
        "write_db $output"
    session $step $lines
    if {![file exists $output]} {
        error "$step hold repair wrote no database, see $build/logs/eco_$step.log"
    }
    set input $output
}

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

read_db $input
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source $platform/setRC.tcl
read_spef -corner slow $work/route_slow.spef
read_spef -corner fast $work/route_fast.spef
set eco_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set_dont_use $eco_dont_use
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# FUNCTIONAL REPAIR
# With both corners loaded, tx_clk takes the slow latency into the fast corner, so its data
# ports are left out here. The finishing stage times them one corner at a time.
set_false_path -to [get_ports {tx_valid tx_data[*]}]
set drc_file $build/reports/eco_drc.rpt
# LIMITS ON EXTRACTED WIRES
# repair_design judges a net on its global-route estimate, which reads some long nets a third
# lighter than extraction: run S2 ended with drivers over the capacitance limit and SRAM pins
# over the slew limit on nets that no repair had touched. Each pin within 10% of its limit on
# the extracted wires (the slow corner, where the limits bind) is repaired. An SRAM input
# gets a buffer beside it, since on a long net the wire and not the driver sets its slew. A
# cell's pin gets a stronger driver on its net: the next drive strength of the same cell,
# or for an SRAM output a buffer beside the pin. Pad pins that face the board are held to
# their delay tables instead, and are left out.
proc limit_pins {} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -max_count 400 -scenes slow -digits 4
    set text [sta::redirect_string_end]
    set targets {}
    set parsed 0
    foreach line [split $text \n] {
        if {![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\((MET|VIOLATED)\)} $line -> name limit value]} {
            continue
        }
        incr parsed
        if {$value < 0.9 * $limit} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            continue
        }
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match RM_IHPSG13_* $master] && [get_property $pin direction] eq "input"} {
            dict set targets $name [list load $name $value $limit]
            continue
        }
        foreach net_pin [get_pins -of_objects [get_nets -of_objects $pin]] {
            if {[get_property $net_pin direction] ne "output"} {
                continue
            }
            set master [get_property [get_cells -of_objects $net_pin] ref_name]
            if {![string match sg13g2_IOPad* $master]} {
                dict set targets [get_full_name $net_pin] [list driver $name $value $limit]
            }
        }
    }
    if {$parsed == 0} {
        error "no slew or capacitance check was read from report_check_types"
    }
    return $targets
}
proc pin_location {pin} {
    set iterm [sta::sta_to_db_pin [get_pins $pin]]
    lassign [$iterm getAvgXY] found x y
    set dbu [$::block getDbUnitsPerMicron]
    return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
proc repair_extracted_limits {step} {
    set report [open $::build/reports/eco_limits_$step.rpt w]
    puts $report "Pins within 10% of a slew or capacitance limit on extracted wires, slow corner"
    puts $report [format {%-44s %-44s %-26s %-26s} pin repaired from to]
    set count 0
    set changed {}
    foreach pass {1 2} {
        set targets [limit_pins]
        foreach target [dict keys $targets] {
            # A changed net keeps its extracted wire until it is routed again
            if {[dict exists $changed $target]} {
                continue
            }
            lassign [dict get $targets $target] kind name value limit
            set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $target]]]
            set master [[$inst getMaster] getName]
            set change ""
            if {$kind eq "load"} {
                insert_buffer -load_pins [get_pins $target] -buffer_cell sg13g2_buf_4 \
                    -location [pin_location $target] \
                    -buffer_name eco_limit_$count -net_name eco_limit_net_$count
                set change "sg13g2_buf_4 before it"
            } elseif {[get_property [get_pins $target] is_clock]} {
                # The clock tree keeps its balance: a clock driver is reported, not changed.
                set change "none: clock tree"
            } elseif {[regexp {^(sg13g2_.*_)([0-9]+)$} $master -> stem drive]} {
                foreach stronger {2 4 8 16} {
                    set cell ${stem}$stronger
                    if {$stronger > $drive && [get_lib_cells -quiet */$cell] ne ""
                        && $cell ni $::eco_dont_use} {
                        replace_cell [$inst getName] $cell
                        set change $cell
                        break
                    }
                }
            } elseif {[string match RM_IHPSG13_* $master]} {
                insert_buffer -net [get_full_name [get_nets -of_objects [get_pins $target]]] \
                    -buffer_cell sg13g2_buf_4 -location [pin_location $target] \
                    -buffer_name eco_limit_$count -net_name eco_limit_net_$count
                set change "sg13g2_buf_4 after it"
            }
            if {$change eq ""} {
                set change "none: no stronger cell"
            } elseif {![string match none:* $change]} {
                incr count
            }
            dict set changed $target $change
            puts $report [format {%-44s %-44s %-26s %-26s %s} $name $target $master $change \
                "[format %.4f $value] of [format %.4f $limit] (pass $pass)"]
        }
    }
    puts $report "Repaired pins: $count"
    close $report
    return $count
}

# NEW CELLS OVER SRAMS
# Repair puts a buffer on the straight line of its net, which can fall on an SRAM. The
# legalizer then moves it to the nearest free row, up to 260 um away and often past the far
# side of the SRAM, and the net to the SRAM pin comes out long (a trial ECO gave an
# address pin a 1.7 ns slew). A new cell within an SRAM or its halo is moved out across the
# nearest edge, opposite the SRAM pin that it drives or is driven by where it has one.
proc move_off_srams {state} {
    set dbu [$::block getDbUnitsPerMicron]
    set halo [expr {41 * $dbu}]
    set boxes {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend boxes [list $inst [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
        }
    }
    set moved 0
    foreach inst [$::block getInsts] {
        if {[dict exists $state [$inst getName]] || [[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach entry $boxes {
            lassign $entry macro x0 y0 x1 y1
            if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} {
                continue
            }
            # Aim at the SRAM pin on one of the cell's nets, if any
            set target_x $x
            set target_y $y
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial]} {
                    continue
                }
                foreach other [$net getITerms] {
                    if {[$other getInst] eq $macro} {
                        lassign [$other getAvgXY] found target_x target_y
                    }
                }
            }
            set distances [list [expr {$target_x - $x0}] [expr {$x1 - $target_x}] \
                [expr {$target_y - $y0}] [expr {$y1 - $target_y}]]
            set nearest [lindex [lsort -integer -indices $distances] 0]
            set width [expr {[$box xMax] - [$box xMin]}]
            set height [expr {[$box yMax] - [$box yMin]}]
            switch $nearest {
                0 { set new_x [expr {$x0 - $width}]; set new_y [expr {$target_y - $height / 2}] }
                1 { set new_x $x1; set new_y [expr {$target_y - $height / 2}] }
                2 { set new_x [expr {$target_x - $width / 2}]; set new_y [expr {$y0 - $height}] }
                3 { set new_x [expr {$target_x - $width / 2}]; set new_y $y1 }
            }
            $inst setLocation $new_x $new_y
            incr moved
            break
        }
    }
    return $moved
}
proc functional_repair {step {timing_repair 1}} {
    set cells [cell_count]
    set hold_before [list [sta::worst_slack -min -scene slow] [sta::worst_slack -min -scene fast]]
    set pins [net_pins]
    set state [placement_state]
    global_route -start_incremental
    repair_extracted_limits $step
    if {$timing_repair} {
        # Long nets that detailed routing made slower than the global estimate break the slew
        # and capacitance limits, and are buffered or resized here with the extracted parasitics.
        repair_design -slew_margin 20 -cap_margin 20
        # New and resized nets are timed on estimates until they are routed, which read up to
        # 0.9 ns better than the extracted wires of repair buffers, so both repairs keep a margin.
        repair_timing -setup -setup_margin 0.3 -repair_tns 100 -skip_pin_swap
    }
    repair_timing -hold -hold_margin 0.1 -skip_pin_swap
    puts "New cells moved off SRAMs: [move_off_srams $state]"
    set locked [lock_unchanged $state]
    detailed_placement
    unlock $locked
    check_placement -verbose
    set rerouted [destroy_changed_wires $pins]
    global_route -end_incremental
    set out [open $::steps a]
    puts $out [format {%-10s %-9s %7d %7d %9d %s -> %s} $step slow+fast $cells [cell_count] $rerouted \
        [lmap value $hold_before {format %.3f $value}] \
        [list [format %.3f [sta::worst_slack -min -scene slow]] [format %.3f [sta::worst_slack -min -scene fast]]]]
    close $out

    # Rerouted nets can break the antenna rule again. The diodes go in while the rows are
    # still free of filler.
    file delete $::drc_file
    detailed_route -output_drc $::drc_file -verbose 1
    set rounds 0
    while {[check_antennas -report_file $::build/reports/eco_antenna_${step}_$rounds.rpt] > 0 && $rounds < 4} {
        repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 10
        check_placement
        detailed_route -output_drc $::drc_file -verbose 1
        incr rounds
    }
    return $rounds
}
set rounds [functional_repair func]

# SECOND ROUND
# The wires of the first round's buffers are extracted and judged again, since their
# estimates left slew, capacitance and setup misses behind.
write_db $work/first_round.odb
extract $work/first_round.odb first_round
read_spef -corner slow $work/first_round_slow.spef
read_spef -corner fast $work/first_round_fast.spef
incr rounds [functional_repair func_again]

# LAST ROUND
# The second round's repair_design again buffers on estimates, and in run S3 it left a
# buf_1 270 um from u_core.u_lb1.u_macro/A_BIST_ADDR[5] (0.645 ns against 0.595). The last
# round repairs only the pins that the extracted wires put near a limit, and hold.
write_db $work/second_round.odb
extract $work/second_round.odb second_round
read_spef -corner slow $work/second_round_slow.spef
read_spef -corner fast $work/second_round_fast.spef
incr rounds [functional_repair limits 0]

# FILLER CELLS
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement
global_connect

# ROUTING CHECKS
if {![file exists $drc_file]} {
    error "the router wrote no violation report"
}
set violations 0
set in [open $drc_file]
foreach line [split [read $in] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
        incr violations
    }
}
close $in
set antennas [check_antennas -report_file $build/reports/eco_antenna.rpt]
if {$violations > 0 || $antennas > 0} {
    write_db $build/5_4_eco_failed.odb
    error "after the ECO: $violations routing violations, $antennas antenna violations"
}
write_db $build/5_4_eco.odb

# TIMING AFTER THE ECO
extract $build/5_4_eco.odb eco
set after [time_modes $build/5_4_eco.odb eco]

# REPORT
set report [open $build/reports/eco.rpt w]
puts $report "Extracted parasitics, one session for each mode and corner. The register column"
puts $report "is hold without the paths from input ports and to output ports."
puts $report ""
set columns "%-8s %-5s %8s %9s %8s %9s %8s   %8s %9s %8s %9s %8s"
puts $report [format "%-14s %-46s   %-46s" "" "before the ECO" "after the ECO"]
puts $report [format $columns mode corner setup tns hold tns register setup tns hold tns register]
foreach mode {func shift capture} {
    foreach corner {slow typ fast} {
        puts $report [format $columns $mode $corner \
            {*}[dict get $before $mode $corner] {*}[dict get $after $mode $corner]]
    }
}
puts $report ""
puts $report "Repair steps, hold WNS in the repair session (nets added by an earlier step have no extracted parasitics)"
puts $report [format {%-10s %-9s %7s %7s %9s %s} step corners cells_in cells_out rerouted "hold WNS before -> after"]
set in [open $steps]
set text [read $in]
close $in
puts -nonewline $report $text
puts $report "Cells added          [expr {[cell_count] - [lindex [split $text \n] 0 2]}]"
puts $report ""
puts $report "Routing violations   $violations"
puts $report "Antenna violations   $antennas (after $rounds repair rounds)"
puts $report "Run time             [expr {([clock seconds] - $start) / 60}] min"
close $report
