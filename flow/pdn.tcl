set build $::env(BUILD)
set_thread_count $::env(THREADS)
file mkdir $build/reports

read_db $build/2_floorplan.odb
set block [ord::get_db_block]

# SUPPLY CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {.*u_macro} -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# GRID SIZING
# Virus load taken as 150 mW at 1.2 V, 125 mA, and 156 mA at 1.25 times that. The nine
# SRAMs take about 80 mW of it (92 to 118 pJ an access at up to one access a cycle).
# Static drop must stay under 1.6% of 1.2 V, 19 mV per rail. A mesh fed from its edge drops
# 0.0737 x I x Rsheet at its centre. TopMetal1 stripes of 4 um (0.021 ohm/sq) and TopMetal2
# stripes of 6 um (0.0145 ohm/sq) at 75.6 um for each net give 0.40 and 0.18 ohm/sq, so
# about 0.0737 x 0.156 x 0.29 = 3.3 mV in the mesh. That leaves most of the budget for the
# ring, the six pads of each rail and the via stacks down to Metal1.
set mesh_pitch 75.6
set tm1_width 4.0
set tm2_width 6.0

# CORE GRID
# The two ring lines of each layer are 10 um wide and run the length of the core side, so
# they stand 5 um apart: the kit's rule TM2.bR asks 5 um beside a TopMetal2 line wider than
# 5 um over a run of more than 50 um. TopMetal1 takes the same spacing to keep the corners
# square.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 5.0 \
    -core_offsets 5.0 -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_width -pitch $mesh_pitch \
    -offset 13.6 -spacing [expr {$mesh_pitch / 2 - $tm1_width}] -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $tm2_width -pitch $mesh_pitch \
    -offset 13.6 -spacing [expr {$mesh_pitch / 2 - $tm2_width}] -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM GRIDS
# Metal5 stripes cross the SRAMs' upright Metal4 pins. Measured from the macro edge, a VDD
# stripe at 10 um plus any multiple of 20 um crosses the VDD! periphery pins (the 38.8 um
# next to the pin edge) and the VDDARRAY! pins in both R0 and MX. The SRAMs around band L
# get twice the stripes, because the calibration fetch and the virus current meet there.
proc srams {units} {
    set found {}
    foreach inst [$::block getInsts] {
        if {![string match RM_IHPSG13_1P_* [[$inst getMaster] getName]]} {
            continue
        }
        foreach unit $units {
            if {[string match *u_core?u_${unit}?u_macro [$inst getName]]} {
                lappend found [$inst getName]
            }
        }
    }
    if {[llength $found] != [llength $units]} {
        error "found [llength $found] of the SRAMs $units"
    }
    return $found
}

set grids {upper {fb0 fb1 lb0 lb1} 40.0 lower {cal0 cal1 cal2 ob0 ob1} 20.0}
foreach {grid units pitch} $grids {
    define_pdn_grid -name sram_$grid -macro -instances [srams $units] \
        -grid_over_boundary -halo {1.0 1.0 1.0 1.0}
    add_pdn_stripe -grid sram_$grid -layer Metal5 -width 2.0 -pitch $pitch -offset 10.0 \
        -spacing [expr {$pitch / 2 - 2.0}] -starts_with POWER
    add_pdn_connect -grid sram_$grid -layers {Metal4 Metal5}
    add_pdn_connect -grid sram_$grid -layers {Metal5 TopMetal1}
}

pdngen

# CHECKS
check_power_grid -net VDD -error_file $build/reports/pdn_vdd.rpt
check_power_grid -net VSS -error_file $build/reports/pdn_vss.rpt

set report [open $build/reports/pdn.rpt w]
puts $report "Virus current at 1.25 x 150 mW / 1.2 V  156 mA"
puts $report "Drop budget per rail (1.6 % of 1.2 V)   19.2 mV"
puts $report "TopMetal1 stripes  $tm1_width um every $mesh_pitch um per net, [format %.2f [expr {0.021 * $mesh_pitch / $tm1_width}]] ohm/sq"
puts $report "TopMetal2 stripes  $tm2_width um every $mesh_pitch um per net, [format %.2f [expr {0.0145 * $mesh_pitch / $tm2_width}]] ohm/sq"
puts $report "Mesh drop estimate 0.0737 x 0.156 A x [format %.2f [expr {(0.021 * $mesh_pitch / $tm1_width + 0.0145 * $mesh_pitch / $tm2_width) / 2}]] ohm/sq = [format %.1f [expr {1000 * 0.0737 * 0.156 * (0.021 * $mesh_pitch / $tm1_width + 0.0145 * $mesh_pitch / $tm2_width) / 2}]] mV"
foreach {grid units pitch} $grids {
    puts $report "Metal5 over $units  2.0 um every $pitch um per net"
}
foreach net {VDD VSS} {
    set count 0
    foreach swire [[$block findNet $net] getSWires] {
        incr count [llength [$swire getWires]]
    }
    puts $report "$net  $count grid shapes, [llength [[$block findNet $net] getITerms]] pins"
}
close $report

write_db $build/3_pdn.odb
