set build $::env(BUILD)
set_thread_count $::env(THREADS)
file mkdir $build/reports

read_db $::env(ECO_START)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The filler comes out so that the new cells find free sites; the route stage places it again
remove_fillers
set start_places {}
foreach inst [$block getInsts] {
    dict set start_places [$inst getName] [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

# EDIT PROCEDURES
proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "no net $name in the start database"
    }
    return $net
}
proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name in the start database"
    }
    return $inst
}
proc new_net {name} {
    if {[$::block findNet $name] ne "NULL"} {
        error "net $name exists already"
    }
    return [odb::dbNet_create $::block $name]
}
proc pin_net {inst_name pin} {
    set net [[[find_inst $inst_name] findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "$inst_name/$pin is not connected"
    }
    return $net
}
proc loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
            incr count
        }
    }
    return $count
}
proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
set added {}
set edits {}
# pins is a list of pin name and net pairs; the cell waits at anchor until legalization
proc add_cell {name master_name pins anchor} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "no master $master_name"
    }
    set inst [odb::dbInst_create $::block $master $name]
    foreach {pin net} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "$master_name has no pin $pin"
        }
        $iterm connect $net
    }
    lassign $anchor x y
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
    lappend ::added $inst
    return $inst
}
proc move_pin {iterm net} {
    lappend ::edits [list [pin_name $iterm] [[$iterm getNet] getName] [$net getName]]
    $iterm disconnect
    $iterm connect $net
}
proc centre {names} {
    set x 0.0
    set y 0.0
    foreach name $names {
        set box [[find_inst $name] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
    }
    set count [llength $names]
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}
proc offset {anchor dx dy} {
    lassign $anchor x y
    return [list [expr {$x + $dx}] [expr {$y + $dy}]]
}
proc bit_name {stem index} {
    return "$stem\\\[$index\\\]"
}

# START NETS
# Registers as release 1.3's synthesis names them: hold_valid's register takes the name of
# the net it drives, rx_word_valid, and hold_start's Q net is rx_word[32]. The write enable
# of the FIFO is every functional load of hold_valid, the input pins on its net other than
# the next scan flop's SCD and antenna diodes.
set hold_valid [pin_net u_core.rx_word_valid_reg Q]
set hold_start [pin_net u_core.u_link_rx.hold_start_reg Q]
set in_valid [pin_net u_core.u_link_rx.in_valid_reg Q]
set enable_loads {}
foreach iterm [$hold_valid getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD"
        && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
        lappend enable_loads $iterm
    }
}
if {[llength $enable_loads] == 0} {
    error "hold_valid has no functional load"
}
set anchor [centre {u_core.rx_word_valid_reg u_core.u_link_rx.hold_start_reg u_core.u_link_rx.gap_reg}]

# CLOCK, RESET AND SCAN ENABLE
# The counter gets two new buffer 4 leaves, six flops each, on a trunk net of the rx_clk
# tree that feeds leaves and has room for two more loads, and two buffers each of the rx_clk reset and the scan
# shift net, so that every clock, reset and scan-enable net keeps the fanout limit of 8.
# Each buffer goes on the net of its tree with room whose driver is nearest to the counter.
proc tree_nets {root} {
    set nets {}
    set queue [list [find_net $root]]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        lappend nets $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                set output [[$inst findITerm X] getNet]
                if {$output ne "NULL"} {
                    lappend queue $output
                }
            }
        }
    }
    return $nets
}
# A trunk that feeds leaves drives only buffers whose nets drive no buffer
proc feeds_leaves {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set output [[[$iterm getInst] findITerm X] getNet]
        foreach load [$output getITerms] {
            if {[$load isInputSignal] && [string match sg13g2_buf_* [[[$load getInst] getMaster] getName]]} {
                return 0
            }
        }
    }
    return 1
}
# kind trunk: a net of buffers that feed leaves; any: a net of the tree
proc pick_net {root room anchor kind} {
    lassign $anchor x y
    set best ""
    set best_distance 1e9
    foreach net [tree_nets $root] {
        if {[loads $net] + $room > 8} {
            continue
        }
        set sinks 0
        set buffers 0
        set driver ""
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[string match sg13g2_buf_* [$master getName]]} {
                incr buffers
            } elseif {[$iterm isInputSignal]} {
                incr sinks
            }
        }
        if {$driver eq "" || ($kind eq "trunk" && ($sinks > 0 || $buffers == 0 || ![feeds_leaves $net]))} {
            continue
        }
        lassign [$driver getLocation] driver_x driver_y
        set distance [expr {hypot($driver_x / double($::dbu) - $x, $driver_y / double($::dbu) - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no net under $root with room for $room more loads"
    }
    return $best
}
set trunk [pick_net u_core.rx_domain_clk 2 $anchor trunk]
set reset_net [pick_net u_core.rx_rst_n 2 $anchor any]
set shift_net [pick_net u_core.scan_shift 2 $anchor any]
foreach half {0 1} {
    set base($half) [offset $anchor [expr {$half * 14 + 8}] 0]
    set leaf($half) [new_net eco_burst_clk_$half]
    add_cell eco_burst_clkbuf_$half sg13g2_buf_4 [list A $trunk X $leaf($half)] [offset $base($half) 0 10]
    set reset($half) [new_net eco_burst_rst_$half]
    add_cell eco_burst_rstbuf_$half sg13g2_buf_1 [list A $reset_net X $reset($half)] [offset $base($half) 4 10]
    set enable($half) [new_net eco_burst_se_$half]
    add_cell eco_burst_sebuf_$half sg13g2_buf_1 [list A $shift_net X $enable($half)] [offset $base($half) 8 10]
}

# BURST LENGTH CAP
# capped = burst_words[11] & burst_words[0], which the count reaches only at 2,049.
# The FIFO's write enable is hold_valid & (hold_start | ~in_valid | ~capped), the inverse of
# an O21AI of hold_start and NAND3(in_valid, bit 11, bit 0) with hold_valid.
# The count's enable is hold_valid & (hold_start | ~capped). A start word (hold_valid and
# hold_start, when the enable is high as well) sets the count to 1; otherwise each bit
# toggles when the enable and every lower bit are high.
for {set bit 0} {$bit < 12} {incr bit} {
    set q($bit) [new_net [bit_name u_core.u_link_rx.burst_words $bit]]
}
proc logic_place {column row} {
    return [offset $::anchor [expr {$column * 6 + 8}] [expr {$row * 4 - 12}]]
}
set cut [new_net u_core.u_link_rx.eco_not_capped_in_word]
set write_n [new_net u_core.u_link_rx.eco_write_n]
set write [new_net u_core.u_link_rx.word_valid]
set capped_n [new_net u_core.u_link_rx.eco_not_capped]
set count_enable_n [new_net u_core.u_link_rx.eco_count_enable_n]
set count_enable [new_net u_core.u_link_rx.eco_count_enable]
add_cell eco_burst_cut sg13g2_nand3_1 [list A $in_valid B $q(11) C $q(0) Y $cut] [logic_place 0 0]
add_cell eco_burst_write_n sg13g2_o21ai_1 [list A1 $hold_start A2 $cut B1 $hold_valid Y $write_n] [logic_place 1 0]
add_cell eco_burst_write sg13g2_inv_2 [list A $write_n Y $write] [logic_place 2 0]
add_cell eco_burst_capped_n sg13g2_nand2_1 [list A $q(11) B $q(0) Y $capped_n] [logic_place 0 1]
add_cell eco_burst_enable_n sg13g2_o21ai_1 [list A1 $hold_start A2 $capped_n B1 $hold_valid Y $count_enable_n] [logic_place 1 1]
add_cell eco_burst_enable sg13g2_inv_1 [list A $count_enable_n Y $count_enable] [logic_place 2 1]
# A start word in the hold stage, one gate for each six bits
foreach half {0 1} {
    set start_word($half) [new_net u_core.u_link_rx.eco_start_word_$half]
    add_cell eco_burst_start_$half sg13g2_and2_1 [list A $hold_start B $hold_valid X $start_word($half)] \
        [logic_place [expr {3 + $half}] 1]
}

# Bit 0: start word | (bit 0 ^ enable)
set toggle0 [new_net u_core.u_link_rx.eco_toggle_0]
set next(0) [new_net u_core.u_link_rx.eco_next_0]
add_cell eco_burst_toggle_0 sg13g2_xor2_1 [list A $q(0) B $count_enable X $toggle0] [logic_place 0 2]
add_cell eco_burst_next_0 sg13g2_or2_1 [list A $start_word(0) B $toggle0 X $next(0)] [logic_place 1 2]
# Bit i above 0: ~start word & (bit i ^ carry i), carry i = enable & bits 0 to i - 1
set carry $count_enable
for {set bit 1} {$bit < 12} {incr bit} {
    set column [expr {($bit - 1) % 4}]
    set row [expr {3 + 2 * (($bit - 1) / 4)}]
    set carry_next [new_net u_core.u_link_rx.eco_carry_$bit]
    add_cell eco_burst_carry_$bit sg13g2_and2_1 [list A $carry B $q([expr {$bit - 1}]) X $carry_next] [logic_place [expr {$column * 3}] $row]
    set carry $carry_next
    set same [new_net u_core.u_link_rx.eco_same_$bit]
    set next($bit) [new_net u_core.u_link_rx.eco_next_$bit]
    add_cell eco_burst_same_$bit sg13g2_xnor2_1 [list A $q($bit) B $carry Y $same] [logic_place [expr {$column * 3 + 1}] $row]
    add_cell eco_burst_next_$bit sg13g2_nor2_1 [list A $start_word([expr {$bit / 6}]) B $same Y $next($bit)] \
        [logic_place [expr {$column * 3 + 2}] $row]
}

# COUNTER FLOPS
for {set bit 0} {$bit < 12} {incr bit} {
    set half [expr {$bit / 6}]
    set flop($bit) [add_cell "[bit_name u_core.u_link_rx.burst_words $bit]_reg" sg13g2_sdfrbpq_1 \
        [list CLK $leaf($half) D $next($bit) RESET_B $reset($half) SCE $enable($half) Q $q($bit)] \
        [offset $base($half) [expr {($bit % 6) * 2 - 6}] [expr {20 + ($bit % 2) * 4}]]]
}

# The FIFO's write enable moves from hold_valid to the capped write enable. The end mark
# that the FIFO stores is hold_valid & ~in_valid, and the capped write enable is the same
# whenever in_valid is low, so its gate moves as well.
foreach iterm $enable_loads {
    move_pin $iterm $write
}

# SCAN CHAINS
# Each half of the counter follows an rx_clk flop within 100 um of the counter, in the two
# shortest chains that have one, so no lockup latch is needed.
set report_in [open $::env(CHAIN_REPORT)]
set chain_text [read $report_in]
close $report_in
set chain_of {}
set chain_length {}
set chain -1
foreach line [split $chain_text \n] {
    if {[regexp {^chain (\d+)$} $line -> number]} {
        set chain $number
    } elseif {$chain >= 0 && [regexp {^\s+length\s+(\d+)$} $line -> length]} {
        dict set chain_length $chain $length
    } elseif {$chain >= 0 && [regexp {^\s+\d+\s+(\S+)\s} $line -> name]} {
        dict set chain_of $name $chain
    }
}
proc scan_next {flop_name} {
    set net [[[find_inst $flop_name] findITerm Q] getNet]
    set next {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            lappend next $iterm
        }
    }
    return $next
}
set candidates {}
lassign $anchor anchor_x anchor_y
foreach net [tree_nets u_core.rx_domain_clk] {
    if {$net eq $leaf(0) || $net eq $leaf(1)} {
        continue
    }
    foreach load [$net getITerms] {
        set name [[$load getInst] getName]
        if {![$load isInputSignal] || ![dict exists $chain_of $name] || [llength [scan_next $name]] != 1} {
            continue
        }
        lassign [[$load getInst] getLocation] x y
        set distance [expr {hypot($x / double($dbu) - $anchor_x, $y / double($dbu) - $anchor_y)}]
        if {$distance <= 100.0} {
            lappend candidates [list [dict get $chain_length [dict get $chain_of $name]] $distance \
                [dict get $chain_of $name] $name]
        }
    }
}
set inserts {}
set used_chains {}
foreach candidate [lsort -integer -index 0 [lsort -real -index 1 $candidates]] {
    lassign $candidate length distance chain name
    if {[lsearch $used_chains $chain] < 0 && [llength $used_chains] < 2} {
        lappend used_chains $chain
        lappend inserts $name
    }
}
if {[llength $inserts] != 2} {
    error "no two scan predecessors within 100 um of the counter: $candidates"
}
set inserts [list [lindex $inserts 0] [lmap bit {0 1 2 3 4 5} {set flop($bit)}] \
    [lindex $inserts 1] [lmap bit {6 7 8 9 10 11} {set flop($bit)}]]
proc splice {after new_flops} {
    set old_next [scan_next $after]
    set net [[[find_inst $after] findITerm Q] getNet]
    set old_next [lindex $old_next 0]
    $old_next disconnect
    foreach new_flop $new_flops {
        [$new_flop findITerm SCD] connect $net
        set net [[$new_flop findITerm Q] getNet]
    }
    $old_next connect $net
}
foreach {after new_flops} $inserts {
    splice $after $new_flops
}

# FANOUT
# Every net of a new cell keeps the limit of 8 loads
set over {}
set checked {}
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $checked [$net getName]]} {
            continue
        }
        dict set checked [$net getName] 1
        if {[loads $net] > 8} {
            lappend over "[$net getName] [loads $net]"
        }
    }
}
if {[llength $over] > 0} {
    error "nets over fanout 8 after the edits: $over"
}

# LEGALIZATION
# Start cells are locked, so only the new cells move to free sites. Clock wires and the
# spare tie nets' wires on Metal1 and Metal2 are placement blockages, since the held-wiring
# route moves neither and a new cell under them would cover its pins: the tie nets are not
# in the route's lists when their pins keep their nets.
source [file join [file dirname [info script]] clock_blockages.tcl]
set clock_blockages [add_clock_blockages $block]
set tie_blockages {}
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
    if {![string match spare_*_lo [$net getName]] || [$net getWire] eq "NULL"} {
        continue
    }
    $path_iterator begin [$net getWire]
    while {[$path_iterator getNextPath $path]} {
        while {[$path_iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia] || [lsearch {Metal1 Metal2} [[$shape getTechLayer] getName]] < 0} {
                continue
            }
            lappend tie_blockages [odb::dbBlockage_create $block [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
}
foreach inst [$block getInsts] {
    if {[lsearch -exact $added $inst] < 0} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_places $name]} {
        continue
    }
    lassign [dict get $start_places $name] location orient status
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        error "start cell $name moved from $location to [$inst getLocation]"
    }
    $inst setPlacementStatus $status
}
remove_blockages [concat $clock_blockages $tie_blockages]
check_placement

# REPORTS
set out [open $build/reports/burstcap_cells.rpt w]
puts $out [format "%-40s %-18s %9s %9s" cell master x_um y_um]
foreach inst $added {
    lassign [$inst getLocation] x y
    puts $out [format "%-40s %-18s %9.2f %9.2f" [$inst getName] [[$inst getMaster] getName] \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
puts $out "\ncells added          [llength $added]"
puts $out "clock wire blockages [llength $clock_blockages]"
puts $out "tie wire blockages  [llength $tie_blockages]"
puts $out "pin moves (pin, from net, to net)"
foreach edit $edits {
    puts $out [format "  %-36s %-36s %s" {*}$edit]
}
puts $out "scan inserts (chain, after, new flops)"
foreach {after new_flops} $inserts {
    puts $out "  [dict get $chain_of $after] $after [lmap new_flop $new_flops {$new_flop getName}]"
}
foreach {name net} [list trunk $trunk reset $reset_net scan_enable $shift_net hold_valid $hold_valid \
        hold_start $hold_start in_valid $in_valid word_valid $write] {
    puts $out [format "%-12s %-44s loads %d" $name [$net getName] [loads $net]]
}
close $out

# CHAIN REPORT
# Release 1.3's report with the new flops after their predecessors, for the shift simulation
set added_to {}
foreach {after new_flops} $inserts {
    dict incr added_to [dict get $chain_of $after] [llength $new_flops]
}
set out [open $build/reports/scan_chains.rpt w]
set chain -1
set position 0
foreach line [split $chain_text \n] {
    if {[regexp {^(\d+)(\s+rx_data\S+\s+tx_data\S+\s+)(\d+)(\s+\d+\s+)(\d+)(\s+\d+)$} $line -> number gap1 length gap2 cycles rest]
        && [dict exists $added_to $number]} {
        set extra [dict get $added_to $number]
        set line [format "%s%s%4d%s%4d%s" $number $gap1 [expr {$length + $extra}] $gap2 [expr {$cycles + $extra}] $rest]
    } elseif {[regexp {^chain (\d+)$} $line -> number]} {
        set chain $number
        set position 0
    } elseif {[regexp {^(\s+)length(\s+)(\d+)$} $line -> gap1 gap2 length] && [dict exists $added_to $chain]} {
        set line "${gap1}length$gap2[expr {$length + [dict get $added_to $chain]}]"
    } elseif {$chain >= 0 && [regexp {^\s+\d+\s+(\S+)(\s+.*)$} $line -> name rest]} {
        incr position
        puts $out [format "%6d %-70s %s" $position $name [string trim $rest]]
        foreach {after new_flops} $inserts {
            if {$after eq $name} {
                foreach new_flop $new_flops {
                    incr position
                    lassign [$new_flop getLocation] x y
                    puts $out [format "%6d %-70s %-30s %9.2f %9.2f" $position [$new_flop getName] "(ECO)" \
                        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
                }
            }
        }
        continue
    }
    puts $out $line
}
close $out

write_db $build/5_6_burstcap.odb
