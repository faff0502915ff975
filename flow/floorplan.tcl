set build $::env(BUILD)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set_thread_count $::env(THREADS)
file mkdir $build/reports

# LIBRARIES
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach size {1024x64 64x64 1024x32} {
    read_lef $sram_dir/lef/RM_IHPSG13_1P_${size}_c2_bm_bist.lef
    read_liberty $sram_dir/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_slow_1p08V_125C.lib
}

# NETLIST
read_verilog $build/1_synth.v
link_design cryolite_sbe
read_sdc $::env(FUNC_SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {$value / double($::dbu)}] }
proc dbu {value} { return [expr {round($value * $::dbu)}] }

# MEASURED AREA
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    switch -glob [$master getType] {
        BLOCK* { set macro_area [expr {$macro_area + $area}] }
        CORE* {
            set cell_area [expr {$cell_area + $area}]
            incr cell_count
        }
    }
}

# CORE AND DIE
# The core side and margin are whole numbers of 30.24 um steps, the least common multiple
# of the site width (0.48) and the row height (3.78), so the square core holds whole rows
# and sites. The side is the step nearest to 56%, which lands just above it.
set utilization 0.56
set core_step 30.24
set core_needed [expr {sqrt(($cell_area + $macro_area) / $utilization)}]
set core_side [expr {round($core_needed / $core_step) * $core_step}]

set sealring_offset 70.0
set bondpad_depth 70.0
set pad_depth 180.0
set ring_gap 35.0
set io_offset [expr {$sealring_offset + $bondpad_depth}]
# Rows start on multiples of 3.78 um from the die origin, so the margin takes the same step
set core_margin [expr {ceil(($io_offset + $pad_depth + $ring_gap) / $core_step) * $core_step}]
set die_side [expr {$core_side + 2 * $core_margin}]
set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$core_margin + $core_side}]
set core_uy [expr {$core_margin + $core_side}]

initialize_floorplan \
    -die_area [list 0 0 $die_side $die_side] \
    -core_area [list $core_lx $core_ly $core_ux $core_uy] \
    -site CoreSite

# MACRO BUDGET
# Only the two logic bands change with the measured area. The strips, halos, columns and
# the gap between the LB and CAL2 rows keep the sizes of the architecture's budget.
proc sram {unit} {
    foreach inst [$::block getInsts] {
        if {[string match RM_IHPSG13_1P_* [[$inst getMaster] getName]]
            && [string match *u_core?u_${unit}?u_macro [$inst getName]]} {
            return $inst
        }
    }
    error "no SRAM instance for $unit"
}
proc width_of {unit} { return [um [[[sram $unit] getMaster] getWidth]] }
proc height_of {unit} { return [um [[[sram $unit] getMaster] getHeight]] }

set halo 40.0
set channel 80.0
set west_column 100.0
set north_strip 60.0
set south_strip 100.0
set back_gap 60.0
set east_column_min 100.0

set wide_row_width [expr {$west_column + [width_of fb0] + $channel + [width_of fb1]}]
set cal2_row_width [expr {$west_column + [width_of cal2] + $channel + [width_of ob0] + $channel + [width_of ob1]}]
set east_column [expr {$core_side - $wide_row_width}]
set east_column_cal2 [expr {$core_side - $cal2_row_width}]

set fixed_height [expr {$north_strip + $halo + [height_of fb0] + $halo \
    + $halo + [height_of lb0] + $back_gap + [height_of cal2] + $halo \
    + $halo + [height_of cal0] + $halo + $south_strip}]
set band_height [expr {$core_side - $fixed_height}]
# Band L carries the decomposition and, at the east end, the log stage, so it gets 330 of
# every 630 um that the two bands share, as in the architecture's 2.05 mm budget.
set band_u [expr {$band_height * 300.0 / 630.0}]
set band_l [expr {$band_height - $band_u}]

if {$east_column_cal2 < $east_column_min} {
    error "CAL2 row is [format %.1f $cal2_row_width] um wide, leaving [format %.1f $east_column_cal2] um of east column in a [format %.1f $core_side] um core"
}
if {$band_u < 150.0 || $band_l < 150.0} {
    error "bands of [format %.1f $band_u] and [format %.1f $band_l] um leave no room for logic"
}

# MACRO PLACEMENT
# Rows snap to the 3.78 um row grid and columns to the 0.48 um site grid.
proc snap {value step} { return [expr {round($value / $step) * $step}] }
proc place_sram {unit x y orient} {
    set inst [sram $unit]
    $inst setOrient $orient
    $inst setLocation [dbu [snap $x 0.48]] [dbu [snap $y 3.78]]
    $inst setPlacementStatus FIRM
}

set left [expr {$core_lx + $west_column}]
set right [expr {$left + [width_of fb0] + $channel}]
set fb_y [expr {$core_uy - $north_strip - $halo - [height_of fb0]}]
set lb_y [expr {$fb_y - $halo - $band_u - $halo - [height_of lb0]}]
set cal2_y [expr {$lb_y - $back_gap - [height_of cal2]}]
set cal0_y [expr {$core_ly + $south_strip + $halo}]

# Frame buffers face band U with their pins (south)
place_sram fb0 $left $fb_y R0
place_sram fb1 $right $fb_y R0

# Line buffers are mirrored so their pins face band U (north)
place_sram lb0 $left $lb_y MX
place_sram lb1 $right $lb_y MX

# CAL2 and the output buffers face band L (south)
set ob0_x [expr {$left + [width_of cal2] + $channel}]
place_sram cal2 $left $cal2_y R0
place_sram ob0 $ob0_x $cal2_y R0
place_sram ob1 [expr {$ob0_x + [width_of ob0] + $channel}] $cal2_y R0

# CAL0 and CAL1 are mirrored so their pins face band L (north)
place_sram cal0 $left $cal0_y MX
place_sram cal1 $right $cal0_y MX

# HALOS
set core_box [$block getCoreArea]
foreach unit {fb0 fb1 lb0 lb1 cal2 ob0 ob1 cal0 cal1} {
    set box [[sram $unit] getBBox]
    set margin [dbu $halo]
    odb::dbBlockage_create $block \
        [expr {max([$box xMin] - $margin, [$core_box xMin])}] \
        [expr {max([$box yMin] - $margin, [$core_box yMin])}] \
        [expr {min([$box xMax] + $margin, [$core_box xMax])}] \
        [expr {min([$box yMax] + $margin, [$core_box yMax])}]
}
cut_rows -halo_width_x $halo -halo_width_y $halo

# PAD RING
make_fake_io_site -name IOLibSite -width 1 -height $pad_depth
make_fake_io_site -name IOLibCSite -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite \
    -corner_site IOLibCSite -offset $io_offset

# A signal pad is found through the net of its port, a supply pad by its instance name.
proc pad {name} {
    set port [$::block findBTerm $name]
    if {$port ne "NULL"} {
        foreach iterm [[$port getNet] getITerms] {
            if {[string match PAD* [[[$iterm getInst] getMaster] getType]]} {
                return [[$iterm getInst] getName]
            }
        }
        error "port $name drives no pad"
    }
    foreach inst [$::block getInsts] {
        if {[string match PAD* [[$inst getMaster] getType]]
            && [string match *u_pad_${name}?* [$inst getName]]} {
            return [$inst getName]
        }
    }
    error "no pad for $name"
}
proc bits {bus first last} {
    set names {}
    set step [expr {$first <= $last ? 1 : -1}]
    for {set i $first} {$i != $last + $step} {incr i $step} {
        lappend names "${bus}\[$i\]"
    }
    return $names
}

# Each list runs along its side in the direction of rising coordinate (west and east
# from the bottom, north and south from the left). The link group meets at the
# north-west corner with rx_clk at the top of the west side, and the extra core pairs
# sit level with band L on the west and east sides.
set side(IO_WEST) [concat \
    iovss_west iovdd_west vss_west0 vdd_west0 vss_west1 vdd_west1 \
    [bits rx_data 15 0] rx_clk]
set side(IO_NORTH) [concat \
    rx_valid [bits rx_data 16 31] vdd_north0 vss_north0 iovdd_north iovss_north]
set side(IO_EAST) [concat \
    iovss_east iovdd_east irq vss_east0 vdd_east0 \
    [bits tx_data 0 7] tx_valid tx_clk [bits tx_data 8 15]]
set side(IO_SOUTH) [list \
    vdd_south0 vss_south0 spi_sclk spi_cs_n spi_mosi spi_miso clk rst_n \
    iovdd_south iovss_south scan_en test_mode vss_south1 vdd_south1]

# Pads are spread evenly over each side between the corner cells
set pad_width 80.0
set row_start [expr {$io_offset + $pad_depth}]
set row_length [expr {$die_side - 2 * $row_start}]
foreach row {IO_WEST IO_NORTH IO_EAST IO_SOUTH} {
    set count [llength $side($row)]
    set pitch [expr {$row_length / $count}]
    set index 0
    foreach name $side($row) {
        set location [expr {$row_start + $index * $pitch + ($pitch - $pad_width) / 2}]
        place_pad -row $row -location [snap $location 1.0] [pad $name]
        incr index
    }
}

# Pad supply pins join their nets before abutment, or the pad ring makes nets of its own
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 \
        sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
connect_by_abutment
set pad_cells [get_cells -filter "ref_name =~ sg13g2_IOPad*" *]
place_bondpad -bond bondpad_70x70 $pad_cells -offset [list 5.0 [expr {-$bondpad_depth}]]
remove_io_rows

# PORT PINS
# The bond-pad step draws each port pin on TopMetal2, above the signal layers. The pin moves
# to the I/O cell's own Metal5 pad-pin strip under the bond pad, where its label also lands.
set metal5 [[[ord::get_db] getTech] findLayer Metal5]
set moved_pins 0
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    set strip ""
    foreach iterm [[$bterm getNet] getITerms] {
        if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]
            && [[$iterm getMTerm] getName] eq "pad"} {
            set strip [$iterm getBBox]
        }
    }
    if {$strip eq ""} {
        error "port [$bterm getName] reaches no I/O cell pad pin"
    }
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $metal5 [$strip xMin] [$strip yMin] [$strip xMax] [$strip yMax]
    $bpin setPlacementStatus FIRM
    incr moved_pins
}

# TRACKS
# Metal1 to Metal5 use the cells' own grid, not the platform's pitches
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# SCAN FLOPS
# Flops become scan flops here because scan_replace crashes on IHP once the power grid exists
set_dft_config -max_chains 8 -clock_mixing clock_mix
scan_replace

# REPORT
set report [open $build/reports/floorplan.rpt w]
puts $report "Standard cells (synthesized)   $cell_count cells, [format %.0f $cell_area] um2"
puts $report "SRAMs                          [format %.0f $macro_area] um2"
puts $report "Core side at 56% utilization   sqrt(([format %.0f $cell_area] + [format %.0f $macro_area]) / $utilization) = [format %.1f $core_needed] um"
puts $report "Core side, nearest 30.24 um step [format %.2f $core_side] um"
puts $report "Utilization at that side        [format %.1f [expr {100 * ($cell_area + $macro_area) / ($core_side * $core_side)}]] %"
puts $report "Core margin                    $sealring_offset + $bondpad_depth + $pad_depth + $ring_gap rounded up = [format %.2f $core_margin] um"
puts $report "Die side                       [format %.2f $core_side] + 2 x [format %.2f $core_margin] = [format %.2f $die_side] um"
puts $report ""
puts $report "Width, FB, LB and CAL0/CAL1 rows: west column $west_column, SRAMs [width_of fb0] + $channel + [width_of fb1], east column [format %.1f $east_column] um"
puts $report "Width, CAL2 row: west column $west_column, SRAMs [width_of cal2] + $channel + [width_of ob0] + $channel + [width_of ob1], east column [format %.1f $east_column_cal2] um"
puts $report "Height: north strip $north_strip, halo $halo, FB row [height_of fb0], halo $halo, band U [format %.1f $band_u], halo $halo, LB row [height_of lb0], gap $back_gap, CAL2 row [height_of cal2], halo $halo, band L [format %.1f $band_l], halo $halo, CAL0/CAL1 row [height_of cal0], halo $halo, south strip $south_strip um"
puts $report ""
foreach row {IO_WEST IO_NORTH IO_EAST IO_SOUTH} {
    puts $report "$row ([llength $side($row)] pads): $side($row)"
}
puts $report "Port pins moved to Metal5: $moved_pins"
close $report

write_db $build/2_floorplan.odb
