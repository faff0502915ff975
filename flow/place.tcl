set build $::env(BUILD)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set_thread_count $::env(THREADS)
file mkdir $build/reports

# LIBRARIES
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach size {1024x64 64x64 1024x32} {
    read_liberty $sram_dir/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_slow_1p08V_125C.lib
}

read_db $build/3_pdn.odb
read_sdc $::env(FUNC_SDC)
source $platform/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set block [ord::get_db_block]

# PORT REGISTERS
# The link, irq and forwarded-clock registers are placed beside their pads and held there
# through global placement, so that the wire from register to pad stays short and the
# clock tree stage can clock each group from a branch of its own. Cells between a
# register and an output pad (the scan muxes on tx_data[7:0]) go with it.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
source [file join [file dirname [info script]] port_cells.tcl]
# Cells go in a line from the core edge inwards, level with the pad's centre
proc place_by_pad {pad cells} {
    set box [$pad getBBox]
    set site [expr {round(0.48 * $::dbu)}]
    set row [expr {round(3.78 * $::dbu)}]
    set margin [expr {round(2.4 * $::dbu)}]
    set side [side_of $pad]
    set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set offset $margin
    foreach inst $cells {
        set width [[$inst getMaster] getWidth]
        switch $side {
            east {
                set x [expr {[$::core xMax] - $offset - $width}]
                set y $centre_y
            }
            west {
                set x [expr {[$::core xMin] + $offset}]
                set y $centre_y
            }
            north {
                set x [expr {$centre_x + $offset - $margin}]
                set y [expr {[$::core yMax] - 2 * $row}]
            }
            south {
                set x [expr {$centre_x + $offset - $margin}]
                set y [expr {[$::core yMin] + $row}]
            }
        }
        set x [expr {[$::core xMin] + (($x - [$::core xMin]) / $site) * $site}]
        set y [expr {[$::core yMin] + (($y - [$::core yMin]) / $row) * $row}]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        lappend ::port_cells $inst
        set offset [expr {$offset + $width + $site}]
    }
}

set port_cells {}
foreach port [concat tx_valid irq spi_miso [lmap bit {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} {string cat tx_data\[$bit\]}]] {
    set pad [pad_of $port]
    place_by_pad $pad [output_path $pad]
}
place_by_pad [pad_of tx_clk] [list [$block findInst u_core.u_frame_tx.u_tx_clock_gate.u_cell]]
foreach port [concat rx_valid [lmap bit [lsearch -all [lrepeat 32 x] x] {string cat rx_data\[$bit\]}]] {
    set pad [pad_of $port]
    place_by_pad $pad [input_registers $pad]
}

# GLOBAL PLACEMENT
# A low target density spreads the logic over every free region, since the architecture
# holds each region under 45% before the clock tree. Routability mode is left off: the
# first placements routed globally with no overflow and Metal2 under 30% used, and the
# mode took most of the stage's 17 minutes.
global_placement -density 0.42 -timing_driven
write_db $build/4_1_gpl.odb
foreach inst $port_cells {
    $inst setPlacementStatus PLACED
}

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design

# TIE CELLS
# One tie-high cell from synthesis drives every tied SRAM pin (A_BM, A_BIST_BM, A_DLY), over
# a thousand loads, and Liberty's fanout limit of 8 holds there too. The split gives each
# pin a tie cell of its own.
repair_tie_fanout -max_fanout 8 -separation 2.0 sg13g2_tiehi/L_HI
repair_tie_fanout -max_fanout 8 -separation 2.0 sg13g2_tielo/L_LO
detailed_placement
check_placement -verbose
optimize_mirroring
check_placement
global_connect
check_power_grid -net VDD -error_file $build/reports/place_vdd.rpt
check_power_grid -net VSS -error_file $build/reports/place_vss.rpt
write_db $build/4_2_dpl.odb
write_def $build/4_2_dpl.def

# TIMING
estimate_parasitics -placement
set timing [open $build/reports/place_timing.rpt w]
puts $timing "func mode, slow_1p08V_125C, placement parasitics"
puts $timing "worst setup slack [format %.3f [sta::worst_slack -max]] ns"
puts $timing "total negative slack [format %.3f [sta::total_negative_slack -max]] ns"
close $timing
report_worst_slack -max >> $build/reports/place_timing.rpt
report_tns >> $build/reports/place_timing.rpt
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} \
    -digits 3 >> $build/reports/place_timing.rpt
report_checks -path_delay max -group_path_count 5 -sort_by_slack \
    -digits 3 >> $build/reports/place_timing.rpt
report_design_area >> $build/reports/place_timing.rpt

# LOCAL DENSITY
# Regions are cut from the SRAM outlines and their 40 um halos. Density is cell area over
# the free area of 20 um bins, so halos and channels do not count as room.
proc sram_box {unit} {
    foreach inst [$::block getInsts] {
        if {[string match RM_IHPSG13_1P_* [[$inst getMaster] getName]]
            && [string match *u_core?u_${unit}?u_macro [$inst getName]]} {
            return [$inst getBBox]
        }
    }
    error "no SRAM instance for $unit"
}
set halo [expr {40 * $dbu}]
set core [$block getCoreArea]
set west_end [expr {[[sram_box fb0] xMin] - $halo}]
set east_start [expr {[[sram_box fb1] xMax] + $halo}]
set north_start [expr {[[sram_box fb0] yMax] + $halo}]
set south_end [expr {[[sram_box cal0] yMin] - $halo}]
set regions [list \
    north_strip [list [$core xMin] $north_start [$core xMax] [$core yMax]] \
    band_u [list $west_end [expr {[[sram_box lb0] yMax] + $halo}] $east_start [expr {[[sram_box fb0] yMin] - $halo}]] \
    band_l [list $west_end [expr {[[sram_box cal0] yMax] + $halo}] $east_start [expr {[[sram_box cal2] yMin] - $halo}]] \
    west_column [list [$core xMin] $south_end $west_end $north_start] \
    east_column [list $east_start $south_end [$core xMax] $north_start] \
    south_strip [list [$core xMin] [$core yMin] [$core xMax] $south_end]]

set bin [expr {20 * $dbu}]
set blocked {}
foreach blockage [$block getBlockages] {
    lappend blocked [$blockage getBBox]
}
foreach inst [$block getInsts] {
    if {[string match BLOCK* [[$inst getMaster] getType]]} {
        lappend blocked [$inst getBBox]
    }
}
proc is_blocked {x y} {
    foreach box $::blocked {
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
            return 1
        }
    }
    return 0
}
set density [open $build/reports/place_density.rpt w]
puts $density [format "%-12s %10s %10s %8s" region free_um2 cells_um2 density]
foreach {name box} $regions {
    lassign $box x0 y0 x1 y1
    set free 0.0
    for {set x $x0} {$x < $x1} {set x [expr {$x + $bin}]} {
        for {set y $y0} {$y < $y1} {set y [expr {$y + $bin}]} {
            if {![is_blocked [expr {$x + $bin / 2}] [expr {$y + $bin / 2}]]} {
                set free [expr {$free + double(min($bin, $x1 - $x)) * min($bin, $y1 - $y)}]
            }
        }
    }
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![string match CORE* [$master getType]]} {
            continue
        }
        lassign [$inst getLocation] x y
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
        }
    }
    set scale [expr {double($dbu) * $dbu}]
    puts $density [format "%-12s %10.0f %10.0f %7.1f%%" $name [expr {$free / $scale}] \
        [expr {$used / $scale}] [expr {$free > 0 ? 100 * $used / $free : 0}]]
}
close $density
