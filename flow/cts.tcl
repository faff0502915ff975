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

read_db $build/4_3_scan.odb
read_sdc $::env(FUNC_SDC)
source $platform/setRC.tcl
# Clock nets above the leaves are routed on Metal4 and Metal5 (global route stage)
set_wire_rc -clock -layers {Metal4 Metal5}
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set block [ord::get_db_block]

proc sram_units {} {
    set units {}
    foreach inst [$::block getInsts] {
        if {[string match RM_IHPSG13_1P_* [[$inst getMaster] getName]]
            && [regexp {u_core.u_([a-z0-9]+).u_macro$} [$inst getName] -> unit]} {
            lappend units $unit [$inst getName]
        }
    }
    if {[llength $units] != 18} {
        error "found [expr {[llength $units] / 2}] SRAMs, expected 9"
    }
    return $units
}

# SRAM CLOCK PINS
# The SRAM clock pins leave the clock net while the tree is built, so that the tree
# builder does not balance them as a separate macro tree. They are hung on the
# register tree afterwards, at a chosen point.
set clock_net [[[$block findInst [lindex [sram_units] 1]] findITerm A_CLK] getNet]
foreach {unit name} [sram_units] {
    foreach pin {A_CLK A_BIST_CLK} {
        set iterm [[$block findInst $name] findITerm $pin]
        if {[$iterm getNet] ne $clock_net} {
            error "$name/$pin is not on [$clock_net getName]"
        }
        $iterm disconnect
    }
}

# PIPELINE GATE CLONES
# One gate clocked about 2,250 pipeline registers in every region, so its tree crossed the
# core a second time beside the ungated one. The gate is cloned once for each cluster of
# its registers, and the ungated tree reaches every clone as it reaches any other sink.
# The clones share the gate's enable and test enable.
set dbu [$block getDbUnitsPerMicron]
set pipe_clone_count 8
set pipe_gate [$block findInst u_core.u_pipe_clock_gate.u_cell]
set pipe_net [[$pipe_gate findITerm GCLK] getNet]
set pipe_sinks {}
foreach iterm [$pipe_net getITerms] {
    if {[$iterm isInputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        lappend pipe_sinks [list $x $y $iterm]
    }
}

proc split_sinks {sinks count} {
    if {$count == 1} {
        return [list $sinks]
    }
    set xs [lmap sink $sinks {lindex $sink 0}]
    set ys [lmap sink $sinks {lindex $sink 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set ordered [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $sinks]
    set half [expr {[llength $ordered] / 2}]
    return [concat [split_sinks [lrange $ordered 0 [expr {$half - 1}]] [expr {$count / 2}]] \
        [split_sinks [lrange $ordered $half end] [expr {$count / 2}]]]
}
proc centroid_of {sinks} {
    set x 0
    set y 0
    foreach sink $sinks {
        incr x [lindex $sink 0]
        incr y [lindex $sink 1]
    }
    return [list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]]
}

# Halving at the median gives clusters of equal size, and a few rounds of nearest-centre
# assignment then make them compact across the band edges.
set clusters [split_sinks $pipe_sinks $pipe_clone_count]
for {set round 0} {$round < 6} {incr round} {
    set centres [lmap cluster $clusters {centroid_of $cluster}]
    set next [lrepeat [llength $centres] {}]
    foreach sink $pipe_sinks {
        set best 0
        set best_distance 1e18
        foreach centre $centres index [lsearch -all $centres *] {
            set distance [expr {abs([lindex $sink 0] - [lindex $centre 0]) + abs([lindex $sink 1] - [lindex $centre 1])}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best $index
            }
        }
        lset next $best [concat [lindex $next $best] [list $sink]]
    }
    set clusters [lmap cluster $next {expr {[llength $cluster] > 0 ? $cluster : [continue]}}]
}

set pipe_master [$pipe_gate getMaster]
set clone_report {}
foreach cluster $clusters index [lsearch -all $clusters *] {
    lassign [centroid_of $cluster] x y
    # The gate goes on the register nearest the centre, which always stands on a free row
    set nearest [lindex [lsort -integer -index 3 [lmap sink $cluster {
        list {*}$sink [expr {abs([lindex $sink 0] - $x) + abs([lindex $sink 1] - $y)}]
    }]] 0]
    if {$index == 0} {
        set gate $pipe_gate
        set net $pipe_net
    } else {
        set gate [odb::dbInst_create $block $pipe_master pipe_clock_gate_$index]
        foreach pin {CLK GATE SCE} {
            [$gate findITerm $pin] connect [[$pipe_gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block pipe_clk_$index]
        $net setSigType CLOCK
        [$gate findITerm GCLK] connect $net
        foreach sink $cluster {
            set iterm [lindex $sink 2]
            $iterm disconnect
            $iterm connect $net
        }
    }
    $gate setLocation [lindex $nearest 0] [lindex $nearest 1]
    $gate setPlacementStatus PLACED
    lappend clone_report [format "%-32s %-14s %5d registers at %8.1f %8.1f um" [$gate getName] [$net getName] \
        [llength $cluster] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
detailed_placement

# The enable and test enable now reach eight gates across the core
estimate_parasitics -placement
repair_design
set report [open $build/reports/cts_pipe_clones.rpt w]
puts $report [join $clone_report \n]
close $report

# CLOCK TREE
# Leaves are buffer 4 cells for at most eight sinks within 60 um, the levels above are
# buffer 8 cells spaced by the clock wire's RC, and the root is a buffer 16. Dummy loads
# are left out, because the branches they balance are then tapped by arrival below. The
# tree is kept out of the SRAMs and their halos.
clock_tree_synthesis \
    -root_buf sg13g2_buf_16 \
    -tree_buf sg13g2_buf_8 \
    -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_enable \
    -sink_clustering_size 8 \
    -sink_clustering_max_diameter 60 \
    -sink_clustering_buffer sg13g2_buf_4 \
    -distance_between_buffers 300 \
    -obstruction_aware \
    -dont_use_dummy_load \
    -apply_ndr none \
    -repair_clock_nets

# LEAF BUFFERS
# Legalization can push a leaf buffer out of an SRAM halo and away from its registers.
# Such a buffer is moved onto its registers, where rows are free, and legalized again.
set leaf_moves 0
foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} {
        continue
    }
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} {
        continue
    }
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
            lassign [[$iterm getInst] getLocation] x y
            lappend sinks [list $x $y]
        }
    }
    if {[llength $sinks] == 0} {
        continue
    }
    lassign [centroid_of $sinks] x y
    lassign [$inst getLocation] buffer_x buffer_y
    if {abs($buffer_x - $x) + abs($buffer_y - $y) > 50 * $dbu} {
        set nearest [lindex [lsort -integer -index 2 [lmap sink $sinks {
            list {*}$sink [expr {abs([lindex $sink 0] - $x) + abs([lindex $sink 1] - $y)}]
        }]] 0]
        $inst setLocation [lindex $nearest 0] [lindex $nearest 1]
        incr leaf_moves
    }
}
detailed_placement
puts "leaf buffers moved onto their registers: $leaf_moves"
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SPI CLOCK DELAY
# The SPI inputs may change until 16 ns after the falling spi_sclk edge, which leaves 4 ns
# to the rising edge, while in capture mode the same inputs need over 4 ns of hold delay
# against clk. Three delay cells ahead of the SPI clock mux's functional input clock the
# SPI domain about 2 ns later in functional mode, so that delay fits the setup budget. The
# test clock and the crossings, bounded without clock latency, are unaffected.
foreach index {0 1 2} {
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 \
        -load_pins [list [get_pins u_core.u_spi_clock_mux.u_cell/A0]] \
        -buffer_name spi_clock_delay_$index -net_name spi_clock_delay_net_$index
}
estimate_parasitics -placement

# SRAM CLOCK TAPS
# Every SRAM input wants up to 1.05 ns of hold at the slow corner (0.41 at the fast one)
# and its registers give about 0.35 ns of clock-to-output, so the SRAMs are clocked a
# nanosecond earlier than the registers around them, instead of buffering well over a
# thousand input pins at their crowded edge. The same lead gives the 7.3 ns read path
# into the DOUT registers that much more room. The inputs have several nanoseconds of
# setup slack, so the lead costs nothing there. Each SRAM gets its own buffer, fed from
# the tree buffer whose arrival and distance best fit the wanted clock arrival. The tree
# reaches the north SRAM row late, so a tap may reach a millimetre back towards the root
# for its lead. A buffer 16 beside the tree buffer drives that wire, which is routed
# with the trunks, and a buffer 8 beside the SRAM drives its two clock pins.
set sram_lead 1.0
set feed_buffer sg13g2_buf_16
set tap_buffer sg13g2_buf_8
set tap_delay 0.2

proc arrival {pin} {
    set found [sta::find_pin $pin]
    if {$found eq "NULL" || $found eq ""} {
        error "no pin $pin"
    }
    return [get_property $found arrival_max_rise]
}

# Mean clock arrival of the registers that drive an SRAM's functional inputs, found
# back through any buffers that placement put on the way
proc driving_register {iterm {depth 0}} {
    set net [$iterm getNet]
    if {$net eq "NULL" || $depth > 8} {
        return ""
    }
    foreach other [$net getITerms] {
        if {![$other isOutputSignal]} {
            continue
        }
        set inst [$other getInst]
        if {[$inst findITerm CLK] ne "NULL"} {
            return $inst
        }
        # Buffers pass on A. The scan muxes in front of tx_data take the core's data on A1.
        foreach pin {A A1 A0} {
            set input [$inst findITerm $pin]
            if {$input ne "NULL"} {
                set register [driving_register $input [expr {$depth + 1}]]
                if {$register ne ""} {
                    return $register
                }
            }
        }
    }
    return ""
}
proc input_register_arrival {name} {
    set total 0.0
    set count 0
    foreach iterm [[$::block findInst $name] getITerms] {
        if {![regexp {^A_(ADDR|DIN|MEN|WEN|REN)} [[$iterm getMTerm] getName]]} {
            continue
        }
        set register [driving_register $iterm]
        if {$register ne ""} {
            set total [expr {$total + [arrival [$register getName]/CLK]}]
            incr count
        }
    }
    if {$count == 0} {
        error "no registers found at the inputs of $name"
    }
    return [expr {$total / $count}]
}

# Buffers of the ungated clk tree, with their output nets
set taps {}
foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} {
        continue
    }
    set output [$inst findITerm X]
    set net [$output getNet]
    if {$net eq "NULL" || ![string match *core_clk* [$net getName]]} {
        continue
    }
    lappend taps $inst
}

proc pick_tap {pool x y target loads {current ""} {distance_weight 0.0002} {wire_delay 0.00015}} {
    set best ""
    set best_cost 1e9
    foreach inst $pool {
        set extra [expr {$inst eq $current ? 0 : $loads}]
        if {[info exists ::reserved($inst)]} {
            incr extra $::reserved($inst)
        }
        # The driver's own pin counts among the net's pins
        if {[llength [[[$inst findITerm X] getNet] getITerms]] + $extra > 9} {
            continue
        }
        set late [arrival [$inst getName]/X]
        lassign [$inst getLocation] tap_x tap_y
        # A millimetre of wire is taken as 0.15 ns at the slow corner
        set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($::dbu)}]
        set cost [expr {abs($late + $wire_delay * $distance - $target) + $distance_weight * $distance}]
        if {$cost < $best_cost} {
            set best_cost $cost
            set best $inst
        }
    }
    if {$best eq ""} {
        error "no free clock tree buffer near [expr {$x / $::dbu}] [expr {$y / $::dbu}]"
    }
    return $best
}

proc place_beside {inst tap} {
    lassign [$tap getLocation] x y
    $inst setLocation [expr {$x + 8 * $::dbu}] $y
    $inst setPlacementStatus PLACED
}
set tap_report {}
foreach {unit name} [sram_units] {
    set macro [$block findInst $name]
    lassign [[$macro findITerm A_CLK] getAvgXY] found pin_x pin_y
    set registers [input_register_arrival $name]
    set best [pick_tap $taps $pin_x $pin_y [expr {$registers - $sram_lead - $tap_delay}] 1 "" 0.00005]

    set feed [odb::dbInst_create $block [[ord::get_db] findMaster $feed_buffer] sram_clock_feed_$unit]
    set feed_net [odb::dbNet_create $block ${name}_clk_feed]
    $feed_net setSigType CLOCK
    [$feed findITerm A] connect [[$best findITerm X] getNet]
    [$feed findITerm X] connect $feed_net
    place_beside $feed $best

    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $tap_buffer] sram_clock_$unit]
    set tap_net [odb::dbNet_create $block ${name}_clk]
    $tap_net setSigType CLOCK
    [$buffer findITerm A] connect $feed_net
    [$buffer findITerm X] connect $tap_net
    [$macro findITerm A_CLK] connect $tap_net
    [$macro findITerm A_BIST_CLK] connect $tap_net
    $buffer setLocation [expr {$pin_x - 2 * $dbu}] $pin_y
    $buffer setPlacementStatus PLACED
    lappend tap_report $unit $name $best $registers $pin_x $pin_y
}
detailed_placement
global_connect
estimate_parasitics -placement

# The first taps measure the delay from a tap to its SRAM, fitted as a constant and a
# part that grows with distance, and each SRAM then picks its tap again with that model.
set sums {0.0 0.0 0.0 0.0}
foreach {unit name tap registers pin_x pin_y} $tap_report {
    lassign [$tap getLocation] tap_x tap_y
    set distance [expr {(abs($tap_x - $pin_x) + abs($tap_y - $pin_y)) / double($dbu)}]
    set delay [expr {[arrival $name/A_CLK] - [arrival [$tap getName]/X]}]
    lassign $sums sum_x sum_y sum_xx sum_xy
    set sums [list [expr {$sum_x + $distance}] [expr {$sum_y + $delay}] \
        [expr {$sum_xx + $distance * $distance}] [expr {$sum_xy + $distance * $delay}]]
}
lassign $sums sum_x sum_y sum_xx sum_xy
set count [expr {[llength $tap_report] / 6}]
set slope [expr {($count * $sum_xy - $sum_x * $sum_y) / ($count * $sum_xx - $sum_x * $sum_x)}]
set slope [expr {max($slope, 0.0)}]
set offset [expr {($sum_y - $slope * $sum_x) / $count}]
set moves {}
foreach {unit name tap registers pin_x pin_y} $tap_report {
    set best [pick_tap $taps $pin_x $pin_y [expr {$registers - $sram_lead - $offset}] 1 $tap 0.00005 $slope]
    if {$best ne $tap} {
        incr reserved($best)
    }
    lappend moves $unit $name $best $registers
}
array unset reserved
foreach {unit name best registers} $moves {
    set feed [$block findInst sram_clock_feed_$unit]
    [$feed findITerm A] disconnect
    [$feed findITerm A] connect [[$best findITerm X] getNet]
    place_beside $feed $best
}
set tap_report $moves
detailed_placement
global_connect
estimate_parasitics -placement

set report [open $build/reports/cts_clock_taps.rpt w]
puts $report [format "tap to SRAM delay %.3f ns + %.3f ns/mm" $offset [expr {1000 * $slope}]]
puts $report [format "%-6s %-30s %10s %10s %8s" sram tap registers_ns sram_ns lead_ns]
foreach {unit name tap registers} $tap_report {
    set sram [arrival $name/A_CLK]
    puts $report [format "%-6s %-30s %10.3f %10.3f %8.3f" $unit [$tap getName] $registers $sram [expr {$registers - $sram}]]
}
close $report

# GATED BRANCHES
# The tree builder hangs the clock gates on a short tree of their own and balances
# nothing across them, so the coefficient and calibration banks were clocked 1 ns before
# the ungated registers and the pipeline 0.5 ns after them. Hold repair then filled the
# paths between them, and lost 0.5 ns again once routed. Each gate is moved to the tap
# whose arrival brings its registers to the mean of the ungated ones.
proc clock_sinks {net} {
    set sinks {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set next {}
        foreach current $nets {
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match sg13g2_buf_* $master]} {
                    # The tree's dummy loads are buffers with nothing on their output
                    set output [[$inst findITerm X] getNet]
                    if {$output ne "NULL"} {
                        lappend next $output
                    }
                } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match *lgcp* $master]} {
                    lappend sinks $inst
                }
            }
        }
        set nets $next
    }
    return $sinks
}
proc mean_arrival {insts} {
    set total 0.0
    foreach inst $insts {
        set total [expr {$total + [arrival [$inst getName]/CLK]}]
    }
    return [expr {$total / [llength $insts]}]
}

foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    if {[string match sg13g2_IOPadIn* [[[$iterm getInst] getMaster] getName]]} {
        set clock_root [[[$iterm getInst] findITerm p2c] getNet]
    }
}
set ungated [mean_arrival [clock_sinks $clock_root]]
set moves {}
foreach gate [$block getInsts] {
    if {![string match *lgcp* [[$gate getMaster] getName]]
        || [string match *u_tx_clock_gate* [$gate getName]]} {
        continue
    }
    set gated [mean_arrival [clock_sinks [[$gate findITerm GCLK] getNet]]]
    set now [arrival [$gate getName]/CLK]
    if {abs($ungated - $gated) < 0.15} {
        continue
    }
    lassign [$gate getLocation] gate_x gate_y
    set tap [pick_tap $taps $gate_x $gate_y [expr {$now + $ungated - $gated}] 1]
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect [[$tap findITerm X] getNet]
    lappend moves $gate $tap $gated
}
detailed_placement
estimate_parasitics -placement
set report [open $build/reports/cts_clock_taps.rpt a]
puts $report [format "ungated registers %.3f ns" $ungated]
foreach {gate tap gated} $moves {
    set after [mean_arrival [clock_sinks [[$gate findITerm GCLK] getNet]]]
    puts $report [format "%-40s %-26s registers %.3f -> %.3f ns" [$gate getName] [$tap getName] $gated $after]
}
close $report

# PORT BRANCHES
# The registers on the pad paths sit beside their pads (placement stage). Each group is
# clocked from a branch of its own, a root buffer and a leaf buffer for every eight
# registers, hung on the tree buffer that brings the group to the mean arrival of its
# domain. Port budgets count from that mean, and sign-off holds port registers within
# 0.5 ns of it.
source [file join [file dirname [info script]] port_cells.tcl]

proc centroid {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        lassign [$inst getLocation] inst_x inst_y
        incr x $inst_x
        incr y $inst_y
    }
    return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}
proc clock_buffer {name master location net} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    set output [odb::dbNet_create $::block ${name}_clk]
    $output setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $output
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    return $inst
}
proc tap_pool {pattern} {
    set pool {}
    foreach inst [$::block getInsts] {
        if {![string match clkbuf* [$inst getName]]} {
            continue
        }
        set net [[$inst findITerm X] getNet]
        if {$net ne "NULL" && [string match $pattern [$net getName]]} {
            lappend pool $inst
        }
    }
    if {[llength $pool] == 0} {
        error "no clock tree buffers on $pattern"
    }
    return $pool
}
# Registers are taken in order along their pad side, eight to a leaf
proc build_branch {name registers target pool {early {}}} {
    set along {}
    foreach inst $registers {
        lassign [$inst getLocation] x y
        lappend along [list [expr {$x + $y}] $inst]
    }
    set ordered [lmap pair [lsort -integer -index 0 $along] {lindex $pair 1}]
    set groups {}
    set count [expr {([llength $ordered] + 7) / 8}]
    set size [expr {([llength $ordered] + $count - 1) / $count}]
    for {set index 0} {$index < [llength $ordered]} {incr index $size} {
        lappend groups [lrange $ordered $index [expr {$index + $size - 1}]]
    }
    lassign [centroid $registers] x y
    set loads [expr {1 + [llength $early]}]
    set tap [pick_tap $pool $x $y [expr {$target - 0.45}] $loads]
    set tap_net [[$tap findITerm X] getNet]
    if {[llength $groups] == 1} {
        set root [clock_buffer ${name}_leaf_0 sg13g2_buf_8 [list $x $y] $tap_net]
        set leaves [list $root]
    } else {
        set root [clock_buffer ${name}_root sg13g2_buf_16 [list $x $y] $tap_net]
        set leaves {}
        foreach group $groups {
            lappend leaves [clock_buffer ${name}_leaf_[llength $leaves] sg13g2_buf_8 \
                [centroid $group] [[$root findITerm X] getNet]]
        }
    }
    foreach leaf $leaves group $groups {
        foreach inst $group {
            [$inst findITerm CLK] disconnect
            [$inst findITerm CLK] connect [[$leaf findITerm X] getNet]
        }
    }

    set loads [list [$root findITerm A]]
    foreach inst $early {
        [$inst findITerm CLK] disconnect
        [$inst findITerm CLK] connect $tap_net
        lappend loads [$inst findITerm CLK]
    }
    lappend ::branches [list $name $registers $loads $target $x $y $pool $tap]
}
# Once the branches are legalized, each one's own delay is measured and its tap chosen again
proc retap_branches {} {
    set moves {}
    foreach branch $::branches {
        lassign $branch name registers loads target x y pool tap
        set branch_delay [expr {[mean_arrival $registers] - [arrival [$tap getName]/X]}]
        set new_tap [pick_tap $pool $x $y [expr {$target - $branch_delay}] [llength $loads] $tap]
        if {$new_tap ne $tap} {
            incr ::reserved($new_tap) [llength $loads]
        }
        lappend moves [list $name $registers $loads $target $new_tap]
    }
    # Arrivals are read only between edits, so every tap is chosen before any moves
    foreach move $moves {
        lassign $move name registers loads target tap
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect [[$tap findITerm X] getNet]
        }
    }
    estimate_parasitics -placement
    set report {}
    foreach move $moves {
        lassign $move name registers loads target tap
        lappend report [format "%-16s %-30s registers %7.3f ns, domain mean %7.3f ns" $name [$tap getName] \
            [mean_arrival $registers] $target]
    }
    return $report
}

set clock_mean [mean_arrival [clock_sinks $clock_root]]
set clock_pool [tap_pool *core_clk*]
set branches {}

# Output link, its forwarded clock and the irq register. The tx_clk gate hangs on the
# branch's input, so that it leads the tx registers by the branch's own delay, and the
# tx_clk pad's slower rise is left to hold repair one corner at a time.
set tx_registers {}
foreach port [concat tx_valid [lmap bit {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} {string cat tx_data\[$bit\]}]] {
    lappend tx_registers [lindex [output_path [pad_of $port]] end]
}
set tx_gate [$block findInst u_core.u_frame_tx.u_tx_clock_gate.u_cell]
lassign [$tx_gate getLocation] gate_x gate_y
insert_buffer -net core_tx_clk -buffer_cell sg13g2_buf_16 -buffer_name tx_clock_buffer \
    -location [list [expr {$gate_x / double($dbu)}] [expr {$gate_y / double($dbu) + 3.78}]]
estimate_parasitics -placement
build_branch tx_branch $tx_registers $clock_mean $clock_pool [list $tx_gate]

set irq_register [lindex [output_path [pad_of irq]] end]
build_branch irq_branch [list $irq_register] $clock_mean $clock_pool

# Input link, one branch for each pad side
set rx_mux [$block findInst u_core.u_rx_clock_mux.u_cell]
set rx_net [[$rx_mux findITerm X] getNet]
set rx_mean [mean_arrival [clock_sinks $rx_net]]
set rx_pool [tap_pool *[$rx_net getName]*]
foreach side {west north} {
    set registers {}
    foreach port [concat rx_valid [lmap bit [lsearch -all [lrepeat 32 x] x] {string cat rx_data\[$bit\]}]] {
        set pad [pad_of $port]
        if {[side_of $pad] eq $side} {
            lappend registers {*}[input_registers $pad]
        }
    }
    build_branch rx_${side}_branch $registers $rx_mean $rx_pool
}

detailed_placement
global_connect
estimate_parasitics -placement
set branch_report [retap_branches]

# TEST CLOCK TAPS
# In test mode clk reaches the link and SPI domains through their clock muxes. Each mux's
# test input hangs on the clk tree buffer that brings that domain's port registers to the
# clk mean, as in functional mode they sit at their own domain's mean.
set mux_moves {}
foreach {domain mux_name} {rx u_core.u_rx_clock_mux.u_cell spi u_core.u_spi_clock_mux.u_cell} {
    set mux [$block findInst $mux_name]
    set mux_delay [expr {[mean_arrival [clock_sinks [[$mux findITerm X] getNet]]] - [arrival $mux_name/A0]}]
    lassign [$mux getLocation] mux_x mux_y
    set tap [pick_tap $clock_pool $mux_x $mux_y [expr {$clock_mean - $mux_delay}] 1]
    incr reserved($tap)
    lappend mux_moves $domain $mux $tap $mux_delay
}
foreach {domain mux tap mux_delay} $mux_moves {
    [$mux findITerm A1] disconnect
    [$mux findITerm A1] connect [[$tap findITerm X] getNet]
}
estimate_parasitics -placement
foreach {domain mux tap mux_delay} $mux_moves {
    lappend branch_report [format "%-16s %-30s A1 at %7.3f ns, domain %7.3f ns after A0, clk mean %7.3f ns" \
        ${domain}_test [$tap getName] [arrival [$mux getName]/A1] $mux_delay $clock_mean]
}

set report [open $build/reports/cts_clock_taps.rpt a]
puts $report [join $branch_report \n]
close $report

# UNLOADED TREE BUFFERS
# Moving gates and branches to their taps can leave a tree buffer with nothing to drive
set removed {}
foreach inst [$block getInsts] {
    set input [$inst findITerm A]
    set output [$inst findITerm X]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || $input eq "NULL"
        || [$input getNet] eq "NULL" || [[$input getNet] getSigType] ne "CLOCK"} {
        continue
    }
    set net [$output getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
    }
}
estimate_parasitics -placement
set report [open $build/reports/cts_clock_taps.rpt a]
puts $report "unloaded tree buffers removed: [llength $removed] $removed"
close $report

# FAR CLOCK PINS
# A clock pin more than 250 um from its driver gets a leaf buffer beside it. Placement
# parasitics read these long nets well under their routed slew (run S6 found a gate's
# clock pin at 0.24 ns at the typical corner), while the buffer's own input may be slow.
# The port branches keep their own structure.
proc clock_pins {} {
    set pins [get_pins -hierarchical */CLK]
    lappend pins {*}[get_pins -hierarchical */A_CLK] {*}[get_pins -hierarchical */GATE_N]
    return $pins
}
set port_cells {}
foreach branch $branches {
    foreach inst [lindex $branch 1] {
        dict set port_cells [$inst getName] 1
    }
    foreach iterm [lindex $branch 2] {
        dict set port_cells [[$iterm getInst] getName] 1
    }
}
set slew_report {}
foreach pin [clock_pins] {
    set sink [sta::sta_to_db_pin $pin]
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1 || [dict exists $port_cells [[$sink getInst] getName]]} {
        continue
    }
    set source [$block findInst [get_full_name [[lindex $driver 0] instance]]]
    lassign [$sink getAvgXY] found sink_x sink_y
    lassign [$source getLocation] source_x source_y
    if {abs($sink_x - $source_x) + abs($sink_y - $source_y) > 250 * $dbu} {
        set leaf [clock_buffer clock_leaf_[llength $slew_report] sg13g2_buf_4 \
            [list $sink_x $sink_y] [$sink getNet]]
        $sink disconnect
        $sink connect [[$leaf findITerm X] getNet]
        lappend slew_report "[$leaf getName] added for [get_full_name $pin], [expr {(abs($sink_x - $source_x) + abs($sink_y - $source_y)) / $dbu}] um from [$source getName]"
    }
}
detailed_placement
estimate_parasitics -placement

# CLOCK PIN SLEW
# Sign-off holds every clock pin to 150 ps at the typical corner. A pin slower than 0.16 ns
# at the slow corner gets a larger driver, at most twice, or a leaf buffer of its own.
set next_size {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
for {set round 0} {$round < 2} {incr round} {
    set resized {}
    foreach pin [clock_pins] {
        if {[get_property $pin slew_max_rise] < 0.16} {
            continue
        }
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            set inst [$driver instance]
            set cell [get_property $inst ref_name]
            if {[lsearch -exact $resized [get_full_name $inst]] >= 0} {
                continue
            }
            if {[dict exists $next_size $cell]} {
                replace_cell $inst [dict get $next_size $cell]
                lappend resized [get_full_name $inst]
                lappend slew_report "[get_full_name $inst] $cell -> [dict get $next_size $cell] for [get_full_name $pin]"
                continue
            }
            # A sink far from a driver that cannot grow gets a leaf buffer of its own
            set sink [sta::sta_to_db_pin $pin]
            set source [$block findInst [get_full_name $inst]]
            lassign [[$sink getInst] getLocation] sink_x sink_y
            lassign [$source getLocation] source_x source_y
            if {abs($sink_x - $source_x) + abs($sink_y - $source_y) > 100 * $dbu} {
                set leaf [clock_buffer clock_leaf_[llength $slew_report] sg13g2_buf_8 \
                    [list $sink_x $sink_y] [$sink getNet]]
                $sink disconnect
                $sink connect [[$leaf findITerm X] getNet]
                lappend slew_report "[$leaf getName] added for [get_full_name $pin]"
            }
        }
    }
    estimate_parasitics -placement
}
set report [open $build/reports/cts_clock_taps.rpt a]
puts $report "clock leaves added and drivers sized up for clock pin slew: [llength $slew_report]"
puts $report [join $slew_report \n]
close $report
detailed_placement

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the clock arrival at the registers once the tree exists
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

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
set summary $build/reports/cts_summary.rpt
file delete $summary
timing_summary $summary "after the tree, before repair"

# TIMING REPAIR
# With both corners loaded, tx_clk takes the slow latency into the fast corner, so its
# data ports are judged below in a session per corner and left out of repair here.
set_false_path -to [get_ports {tx_valid tx_data[*]}]
repair_timing -setup -setup_margin 0.0 -repair_tns 100
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement -verbose
optimize_mirroring
global_connect
estimate_parasitics -placement
timing_summary $summary "after repair and legalization"

write_db $build/5_1_cts.odb

# REPORTS
report_cts -out_file $build/reports/cts.rpt
set timing $build/reports/cts_timing.rpt
file delete $timing
foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3 >> $timing
    report_checks -path_delay min -scenes $corner -group_path_count 5 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3 >> $timing
    report_clock_skew -setup -scenes $corner -digits 3 >> $timing
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
report_design_area >> $summary

# SESSIONS OF THEIR OWN
proc session {name lines} {
    file mkdir $::build/scripts
    set script $::build/scripts/cts_$name.tcl
    set out [open $script w]
    puts $out [join $lines \n]
    close $out
    exec openroad -no_init -no_splash -threads $::env(THREADS) -exit $script > $::build/logs/cts_$name.log 2>@1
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
set fast_views {fast fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C}

# TEST MODES
# With test_mode high the rx_clk and spi_sclk domains run on clk, so their crossings
# become register paths with hold checks. Each test mode gets a hold repair of its own,
# with the test inputs' paths delayed first. Output paths count from tx_clk in capture
# mode and are repaired below with one corner loaded.
set sdc_dir [file dirname $::env(FUNC_SDC)]
set flow_dir [file dirname [info script]]
foreach mode {capture shift} {
    set lines [list "define_corners slow fast"]
    lappend lines {*}[liberty_lines [concat $slow_views $fast_views]]
    lappend lines \
        "source $flow_dir/port_hold.tcl" \
        "read_db $build/5_1_cts.odb" \
        "set ::clock_tree_built 1" \
        "read_sdc $sdc_dir/$mode.sdc" \
        "source $platform/setRC.tcl" \
        "set_wire_rc -clock -layers {Metal4 Metal5}" \
        "set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}" \
        "estimate_parasitics -placement" \
        "set_false_path -hold -to \[all_outputs\]" \
        "set out \[open $build/reports/cts_summary.rpt a\]" \
        "puts \$out \"== $mode mode, hold before and after its repair\"" \
        "foreach corner {slow fast} { puts \$out \"\$corner hold WNS \[format %.3f \[sta::worst_slack -min -scene \$corner\]\]\" }" \
        "puts \$out \"input delay cells \[delay_input_paths cts_${mode}_input_delay 0.3\]\"" \
        "estimate_parasitics -placement" \
        "repair_timing -hold -hold_margin 0.05" \
        "detailed_placement" \
        "global_connect" \
        "estimate_parasitics -placement" \
        "foreach corner {slow fast} { puts \$out \"\$corner hold WNS \[format %.3f \[sta::worst_slack -min -scene \$corner\]\]\" }" \
        "close \$out" \
        "write_db $build/5_1_cts.odb"
    session $mode $lines
}

# FORWARDED CLOCK PER CORNER
# Paths against tx_clk are judged with one corner loaded at a time. Hold is repaired at
# the fast corner in each mode that times outputs against tx_clk, and setup is reported
# at the slow one.
foreach {mode views action} [list \
        func $fast_views repair capture $fast_views repair \
        func $slow_views report capture $slow_views report] {
    set corner [lindex $views 0]
    set rpt $build/reports/cts_tx_clk_${mode}_$corner.rpt
    set lines [list "define_corners $corner"]
    lappend lines {*}[liberty_lines $views]
    lappend lines \
        "read_db $build/5_1_cts.odb" \
        "set ::clock_tree_built 1" \
        "read_sdc $sdc_dir/$mode.sdc" \
        "source $platform/setRC.tcl" \
        "set_wire_rc -clock -layers {Metal4 Metal5}" \
        "set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}" \
        "estimate_parasitics -placement" \
        "set ports \[get_ports {tx_valid tx_data\[*\] irq spi_miso}\]" \
        "report_checks -path_delay min_max -to \$ports -format full_clock_expanded -digits 3 > $rpt"
    if {$action eq "repair"} {
        lappend lines \
            "source $flow_dir/port_hold.tcl" \
            "set block \[ord::get_db_block\]" \
            "set out \[open $build/reports/cts_summary.rpt a\]" \
            "puts \$out \"$mode mode, $corner corner: output delay cells \[delay_output_paths cts_${mode}_output_delay 0.1\]\"" \
            "close \$out" \
            "detailed_placement" \
            "global_connect" \
            "estimate_parasitics -placement" \
            "write_db $build/5_1_cts.odb" \
            "report_checks -path_delay min_max -to \$ports -format full_clock_expanded -digits 3 >> $rpt"
    }
    lappend lines \
        "report_checks -path_delay max -to \$ports -group_path_count 20 -format end -digits 3 >> $rpt" \
        "report_checks -path_delay min -to \$ports -group_path_count 20 -format end -digits 3 >> $rpt"
    session tx_clk_${mode}_$corner $lines
}
