set build $::env(BUILD)
set_thread_count $::env(THREADS)
file mkdir $build/reports

read_db $build/5_4_eco.odb
set block [ord::get_db_block]
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# CLOCK FANOUT
# With 300 um between buffers the tree builder leaves short H-tree branches unbuffered,
# so the root of a compact tree can drive more than eight buffers (run S7: 16 on the
# coefficient bank's root). The root gets a twin on its own input, beside it, which takes
# the half of the loads farther along x, so the arrival of every register stays as it was.
# Antenna diodes are not loads here, as at sign-off.
remove_fillers
global_route -start_incremental
set changed {}
set report {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
            lassign [[$iterm getInst] getLocation] x y
            lappend loads [list $x $iterm]
        }
    }
    if {[llength $loads] <= 8 || $driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        continue
    }
    set input_net [[$driver findITerm A] getNet]
    set twin [odb::dbInst_create $block [$driver getMaster] [$driver getName]_twin]
    set twin_net [odb::dbNet_create $block [$net getName]_twin]
    $twin_net setSigType CLOCK
    [$twin findITerm A] connect $input_net
    [$twin findITerm X] connect $twin_net
    lassign [$driver getLocation] x y
    $twin setLocation [expr {$x + [[$driver getMaster] getWidth]}] $y
    $twin setPlacementStatus PLACED
    set sorted [lsort -integer -index 0 $loads]
    set half [expr {[llength $sorted] / 2}]
    foreach load [lrange $sorted $half end] {
        set iterm [lindex $load 1]
        $iterm disconnect
        $iterm connect $twin_net
    }
    lappend changed $net $input_net
    lappend report [format "%-40s %3d loads, %3d moved to %s" [$net getName] [llength $loads] \
        [expr {[llength $sorted] - $half}] [$twin getName]]
}

# Only the twins move in legalization, so no other wire is touched
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match *_twin [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach net $changed {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental

set drc_file $build/reports/clock_eco_drc.rpt
file delete $drc_file
detailed_route -output_drc $drc_file -verbose 1
set rounds 0
while {[check_antennas -report_file $build/reports/clock_eco_antenna_$rounds.rpt] > 0 && $rounds < 4} {
    repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 10
    check_placement
    detailed_route -output_drc $drc_file -verbose 1
    incr rounds
}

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
set antennas [check_antennas -report_file $build/reports/clock_eco_antenna.rpt]
set out [open $build/reports/clock_eco.rpt w]
puts $out "Clock nets over a fanout of 8: [llength $report]"
puts $out [join $report \n]
puts $out "Routing violations   $violations"
puts $out "Antenna violations   $antennas (after $rounds repair rounds)"
close $out
if {$violations > 0 || $antennas > 0} {
    write_db $build/5_5_clock_eco_failed.odb
    error "after the clock ECO: $violations routing violations, $antennas antenna violations"
}
write_db $build/5_5_clock_eco.odb
