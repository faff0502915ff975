set build $::env(BUILD)
set_thread_count $::env(THREADS)
file mkdir $build/reports

read_db $build/5_2_grt.odb
set block [ord::get_db_block]
set start [clock seconds]

# FILLER CELLS
# Filler goes in before routing, so the router sees the final rows. Decap cells are left
# out because they break Metal1 spacing in this kit.
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fillers
check_placement
global_connect

# DETAILED ROUTE
set drc_file $build/reports/drt_drc.rpt
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
detailed_route \
    -output_drc $drc_file \
    -drc_report_iter_step 10 \
    -verbose 1

# ANTENNAS
# Each repair reroutes the touched nets, so the rounds are few
set rounds 0
while {[check_antennas -report_file $build/reports/drt_antenna_$rounds.rpt] > 0 && $rounds < 2} {
    # The diodes need free sites, so the filler comes out around the repair
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 10
    filler_placement $fillers
    check_placement
    global_connect
    detailed_route -output_drc $drc_file -verbose 1
    incr rounds
}
set antennas [check_antennas -report_file $build/reports/drt_antenna.rpt]

write_db $build/5_3_route.odb

# REPORTS
set violations 0
if {[file exists $drc_file]} {
    set in [open $drc_file]
    foreach line [split [read $in] \n] {
        if {[string match "violation type:*" [string trim $line]]} {
            incr violations
        }
    }
    close $in
}
set summary [open $build/reports/drt_summary.rpt w]
puts $summary "Router violations    $violations"
puts $summary "Antenna violations   $antennas (after $rounds repair rounds)"
puts $summary "Run time             [expr {([clock seconds] - $start) / 60}] min"
close $summary
