set build $::env(BUILD)
set views $build/views
set work $views/check
set constraints [file dirname $::env(FUNC_SDC)]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set step $::env(VIEW_STEP)

# CORNERS
set corners {
    slow {stdcell_slow_1p08V_125C io_slow_1p08V_3p0V_125C slow_1p08V_125C}
    typ  {stdcell_typ_1p20V_25C io_typ_1p2V_3p3V_25C typ_1p20V_25C}
    fast {stdcell_fast_1p32V_m40C io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}

proc read_kit_liberty {corner} {
    lassign [dict get $::corners $corner] stdcell io sram
    read_liberty $::platform/lib/sg13g2_$stdcell.lib
    read_liberty $::platform/lib/sg13g2_$io.lib
    foreach size {1024x64 64x64 1024x32} {
        read_liberty $::sram_dir/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_$sram.lib
    }
}

# COMPARED PATHS
# Port paths timed both in the flat database and from the die model
set compared_paths {
    rx_data[0] {-from [get_ports {rx_data[0]}] -to [get_clocks rx_clk]}
    irq        {-to [get_ports irq]}
    tx_data[0] {-to [get_ports {tx_data[0]}]}
}

proc report_compared_paths {file} {
    set out [open $file w]
    foreach {name selection} $::compared_paths {
        set path [lindex [find_timing_paths -path_delay max {*}[subst $selection]] 0]
        if {$path eq ""} {
            error "no timed path for $name"
        }
        puts $out "$name [format %.3f [get_property $path slack]]"
        report_checks -path_delay max {*}[subst $selection] -format full_clock_expanded -digits 3
    }
    close $out
}

switch $step {
    write {
        read_db $build/6_final.odb

        # ABSTRACT
        write_abstract_lef $views/cryolite_sbe.lef

        # NETLISTS
        # Core and pad ring fillers, corners and bond pads have no function and no timing
        # model. Antenna diodes stay, because the SPEF names their nets.
        set physical {sg13g2_fill_* sg13g2_Filler* sg13g2_Corner bondpad_70x70}
        write_verilog -remove_cells $physical $views/cryolite_sbe.v
        write_verilog -include_pwr_gnd -remove_cells $physical $views/cryolite_sbe_pg.v

        # PARASITICS
        # Same rules and corner scaling as the finish stage
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        write_spef $views/cryolite_sbe_typ.spef
        adjust_rc -res_factor 1.11 -cc_factor 1.11 -gndc_factor 1.11
        write_spef $views/cryolite_sbe_slow.spef
        set down [expr {0.89 / 1.11}]
        adjust_rc -res_factor $down -cc_factor $down -gndc_factor $down
        write_spef $views/cryolite_sbe_fast.spef
    }

    sdc {
        set mode $::env(VIEW_MODE)
        read_kit_liberty slow
        read_db $build/6_final.odb
        set ::clock_tree_built 1
        read_sdc $constraints/$mode.sdc
        write_sdc -no_timestamp $views/cryolite_sbe_$mode.sdc
    }

    model {
        set corner $::env(VIEW_CORNER)

        # The model is characterized without the board's driving cell, which the
        # integrator's own constraints put back. The constraints are copied without it.
        set model_sdc $work/model_sdc
        file mkdir $model_sdc
        foreach source [glob $constraints/*.sdc] {
            set in [open $source]
            set text [read $in]
            close $in
            set out [open $model_sdc/[file tail $source] w]
            foreach line [split $text \n] {
                if {![regexp {^\s*set_driving_cell\s} $line]} {
                    puts $out $line
                }
            }
            close $out
        }

        # Only the corner's own kit views are loaded, so every arc is of that corner.
        read_kit_liberty $corner
        read_db $build/6_final.odb
        set ::clock_tree_built 1
        read_sdc $model_sdc/func.sdc
        read_spef $views/cryolite_sbe_$corner.spef
        write_timing_model -library_name cryolite_sbe_$corner -cell_name cryolite_sbe \
            $views/cryolite_sbe_$corner.lib
    }

    lef {
        read_lef $platform/lef/sg13g2_tech.lef
        read_lef $views/cryolite_sbe.lef
        set master [[ord::get_db] findMaster cryolite_sbe]
        if {$master eq "NULL"} {
            error "cryolite_sbe.lef defines no cryolite_sbe macro"
        }
        set empty {}
        foreach mterm [$master getMTerms] {
            if {[llength [$mterm getMPins]] == 0} {
                lappend empty [$mterm getName]
            }
        }
        if {[llength $empty] > 0} {
            error "LEF pins without shapes: $empty"
        }
        set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
        puts "macro cryolite_sbe [expr {[$master getWidth] / double($dbu)}] x\
            [expr {[$master getHeight] / double($dbu)}] um,\
            [llength [$master getMTerms]] pins"
    }

    netlist {
        set corner $::env(VIEW_CORNER)
        set mode $::env(VIEW_MODE)
        read_kit_liberty $corner
        read_liberty $views/cryolite_sbe_$corner.lib
        read_verilog $views/cryolite_sbe.v
        link_design cryolite_sbe
        read_sdc $views/cryolite_sbe_$mode.sdc
        read_spef $views/cryolite_sbe_$corner.spef
        report_parasitic_annotation
        puts "mode $mode corner $corner setup WNS [format %.3f [sta::worst_slack -max]]\
            hold WNS [format %.3f [sta::worst_slack -min]]"
    }

    power_netlist {
        # The netlist with supply pins is linked to the cells' LEF views alone, because the
        # kit's timing models have no supply pins and would leave every one open.
        read_lef $platform/lef/sg13g2_tech.lef
        read_lef $platform/lef/sg13g2_stdcell.lef
        read_lef $platform/lef/sg13g2_io.lef
        foreach size {1024x64 64x64 1024x32} {
            read_lef $sram_dir/lef/RM_IHPSG13_1P_${size}_c2_bm_bist.lef
        }
        read_verilog $views/cryolite_sbe_pg.v
        link_design cryolite_sbe
        set block [ord::get_db_block]
        set unconnected 0
        foreach inst [$block getInsts] {
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                    incr unconnected
                }
            }
        }
        puts "cryolite_sbe_pg.v: [llength [$block getInsts]] instances, $unconnected unconnected supply pins"
        if {$unconnected > 0} {
            error "$unconnected supply pins are left open in cryolite_sbe_pg.v"
        }
    }

    board {
        # The die model is placed in a board netlist with the die's own ports, which
        # keep the port constraints of the final timing.
        set corner $::env(VIEW_CORNER)
        read_kit_liberty $corner
        read_liberty $views/cryolite_sbe_$corner.lib

        set in [open $views/cryolite_sbe.v]
        set names {}
        set declarations {}
        while {[gets $in line] >= 0} {
            if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
                lappend names $name
                lappend declarations "  $direction $range$name;"
            } elseif {[regexp {^\s*wire\s} $line]} {
                break
            }
        }
        close $in
        if {[llength $names] == 0} {
            error "no port declarations in cryolite_sbe.v"
        }
        set connections [lmap name $names {string cat . $name ( $name )}]
        set out [open $work/board.v w]
        puts $out "module board ([join $names {, }]);"
        puts $out [join $declarations \n]
        puts $out "  cryolite_sbe u_die ([join $connections {, }]);"
        puts $out "endmodule"
        close $out

        # Port constraints of func as the final timing read them, without the lines that
        # name the die's own pins or cells
        set in [open $views/cryolite_sbe_func.sdc]
        set text [string map [list "\\\n" " "] [read $in]]
        close $in
        set out [open $work/board_func.sdc w]
        foreach line [split $text \n] {
            if {[regexp {get_pins|get_cells|get_nets|^\s*current_design} $line]} {
                continue
            }
            puts $out $line
        }
        close $out

        read_verilog $work/board.v
        link_design board
        read_sdc $work/board_func.sdc
        report_compared_paths $work/board_$corner.txt
    }

    flat {
        set corner $::env(VIEW_CORNER)
        read_kit_liberty $corner
        read_db $build/6_final.odb
        set ::clock_tree_built 1
        read_sdc $::env(FUNC_SDC)
        read_spef $build/6_final_$corner.spef
        report_compared_paths $work/flat_$corner.txt
        # The model is written without derating. The board derates its clock-to-output arcs
        # like any cell's, but not its setup arcs, so the paths are timed again without
        # derating to show how much of the difference that explains.
        unset_timing_derate
        report_compared_paths $work/flat_without_derating_$corner.txt
    }

    default {
        error "unknown view step '$step'"
    }
}
