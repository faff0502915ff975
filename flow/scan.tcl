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

read_db $build/4_2_dpl.odb
read_sdc $::env(FUNC_SDC)
source $platform/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 8

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "[$inst getName]/$pin has no net"
    }
    return [$iterm getNet]
}

# SCAN SHIFT NET
# Every clock gate's test enable is the core's scan_en AND test_mode, so its net is the
# one net that all SCE pins share.
set shift_nets {}
set clock_gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        lappend clock_gates [$inst getName]
        set net [pin_net $inst SCE]
        if {[lsearch -exact $shift_nets $net] < 0} {
            lappend shift_nets $net
        }
    }
}
if {[llength $shift_nets] != 1} {
    error "clock gates' SCE pins are on [llength $shift_nets] nets, expected one"
}
set shift_net [lindex $shift_nets 0]
set shift_driver "none"
foreach iterm [$shift_net getITerms] {
    if {[$iterm isOutputSignal]} {
        set shift_driver "[[$iterm getInst] getName] ([[[$iterm getInst] getMaster] getName])"
    }
}

# SCAN FLOPS
# scan_replace swapped every flop in the floorplan stage, so a flop without SCD is an error.
set flops {}
set plain_flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SCD] ne "NULL"} {
        lappend flops $inst
    } elseif {[$master findMTerm CLK] ne "NULL" && [$master findMTerm Q] ne "NULL"} {
        lappend plain_flops [$inst getName]
    }
}
if {[llength $plain_flops] > 0} {
    error "[llength $plain_flops] flops have no scan input, first [lindex $plain_flops 0]"
}
foreach flop $flops {
    if {[[$flop findITerm SCD] getNet] ne "NULL"} {
        error "[$flop getName] is already stitched"
    }
    [$flop findITerm SCE] connect $shift_net
    set branch([$flop getName]) [[pin_net $flop CLK] getName]
}

# SYNCHRONIZER PAIRS
# A first stage must feed its second stage and nothing else, so each first stage is
# stitched straight into the flop that its Q drives and never ends a chain.
set paired {}
set sync_pairs {}
foreach flop $flops {
    if {![string match *stage1_reg [$flop getName]]} {
        continue
    }
    set loads {}
    foreach iterm [[pin_net $flop Q] getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D"} {
            lappend loads [$iterm getInst]
        }
    }
    if {[llength $loads] != 1} {
        error "[$flop getName] drives [llength $loads] flops, expected its second stage"
    }
    set second [lindex $loads 0]
    if {$branch([$flop getName]) ne $branch([$second getName])} {
        error "[$flop getName] and [$second getName] are on different clock nets"
    }
    lappend sync_pairs [list $flop $second]
    lappend paired [$flop getName] [$second getName]
}

# STITCH ITEMS
# An item is a flop or a synchronizer pair, placed at its first flop.
set items {}
foreach pair $sync_pairs {
    lassign [center [lindex $pair 0]] x y
    lappend items [list $pair $x $y]
}
foreach flop $flops {
    if {[lsearch -exact $paired [$flop getName]] < 0} {
        lassign [center $flop] x y
        lappend items [list [list $flop] $x $y]
    }
}

# CHAIN HEADS
# Chain i starts at the link input register of rx_data[i], which sits by that pad. Its
# scan data pin then shares the pad's path with its functional data pin: in func mode both
# are rx_clk paths from the same port, timed with the link's own input budget. A chain
# head in the clk domain would take that path as an rx_clk-to-clk crossing, bounded at one
# period from the rx_clk edge, which is less than the delay its hold in shift and capture
# needs behind 4 ns of clock insertion (run S2: -0.774 ns).
set heads {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set head($chain) [$block findInst "u_core.u_link_rx.in_data\\\[$chain\\\]_reg"]
    if {$head($chain) eq "NULL" || [$head($chain) findITerm SCD] eq "NULL"} {
        error "no link input register in_data\[$chain\] to head chain $chain"
    }
    lappend heads [$head($chain) getName]
}
set items [lmap item $items {
    if {[llength [lindex $item 0]] == 1 && [[lindex $item 0 0] getName] in $heads} {
        continue
    }
    set item
}]

# BANDS
# The chains run west to east, each through one horizontal band holding an eighth of the
# flops, so the chain lengths differ by at most two flops.
set items [lsort -integer -decreasing -index 2 $items]
set flop_total [expr {[llength $flops] - $chain_count}]
set band 0
set filled 0
for {set k 0} {$k < $chain_count} {incr k} {
    set band_items($k) {}
}
foreach item $items {
    set limit [expr {round(($band + 1) * double($flop_total) / $chain_count)}]
    if {$filled >= $limit && $band < $chain_count - 1} {
        incr band
    }
    lappend band_items($band) $item
    incr filled [llength [lindex $item 0]]
}
for {set k 0} {$k < $chain_count} {incr k} {
    set band_top($k) [lindex $band_items($k) 0 2]
    set band_bottom($k) [lindex $band_items($k) end 2]
}

# CHAIN ENDS
# Scan input i is the core pin of the rx_data[i] pad, scan output i the A pin of the
# placeholder buffer in front of the tx_data[i] multiplexer.
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [$block findBTerm "rx_data\[$chain\]"]
    if {$port eq "NULL"} {
        error "no port rx_data\[$chain\]"
    }
    set scan_in($chain) ""
    foreach iterm [[$port getNet] getITerms] {
        set pad [$iterm getInst]
        if {[string match PAD* [[$pad getMaster] getType]] && [$pad findITerm p2c] ne "NULL"} {
            set scan_in($chain) [pin_net $pad p2c]
            set scan_in_pad($chain) [$pad getName]
            lassign [center $pad] scan_in_x($chain) scan_in_y($chain)
        }
    }
    if {$scan_in($chain) eq ""} {
        error "rx_data\[$chain\] drives no input pad"
    }
    set out_buffer [$block findInst "u_core.g_scan_out\\\[$chain\\\].u_scan_out.u_cell"]
    if {$out_buffer eq "NULL"} {
        error "no scan output buffer for chain $chain"
    }
    set scan_out($chain) $out_buffer
    set scan_out_y($chain) [lindex [center $out_buffer] 1]
}

# BAND ASSIGNMENT
# Pairwise swaps from chain order, minimizing the north-south detour from the scan input
# to the band and from the band to the scan output.
proc detour {chain band} {
    set cost 0
    foreach y [list $::scan_in_y($chain) $::scan_out_y($chain)] {
        if {$y > $::band_top($band)} {
            incr cost [expr {$y - $::band_top($band)}]
        } elseif {$y < $::band_bottom($band)} {
            incr cost [expr {$::band_bottom($band) - $y}]
        }
    }
    return $cost
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set band_of($chain) $chain
}
set improved 1
while {$improved} {
    set improved 0
    for {set a 0} {$a < $chain_count} {incr a} {
        for {set b [expr {$a + 1}]} {$b < $chain_count} {incr b} {
            set now [expr {[detour $a $band_of($a)] + [detour $b $band_of($b)]}]
            set swapped [expr {[detour $a $band_of($b)] + [detour $b $band_of($a)]}]
            if {$swapped < $now} {
                set keep $band_of($a)
                set band_of($a) $band_of($b)
                set band_of($b) $keep
                set improved 1
            }
        }
    }
}

# CHAIN ORDER
# Within a band the flops go by clock branch, so a chain changes branch at most once per
# branch. Each branch is swept in serpentine columns, west to east or east to west, and
# the chain takes next the branch and direction that starts nearest to where it stands.
set min_strip [expr {10 * $dbu}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set groups [dict create]
    foreach item $band_items($band_of($chain)) {
        dict lappend groups $branch([[lindex $item 0 0] getName]) $item
    }
    set sweeps [dict create]
    dict for {name members} $groups {
        set xs [lmap item $members {lindex $item 1}]
        set ys [lmap item $members {lindex $item 2}]
        set x0 [tcl::mathfunc::min {*}$xs]
        set width [expr {[tcl::mathfunc::max {*}$xs] - $x0}]
        set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set strip [expr {max($min_strip, int(sqrt(3.0 * $width * $height / [llength $members])))}]
        set keyed {}
        foreach item $members {
            set column [expr {([lindex $item 1] - $x0) / $strip}]
            set y_key [expr {$column % 2 ? -[lindex $item 2] : [lindex $item 2]}]
            lappend keyed [list $item $column $y_key]
        }
        set keyed [lsort -integer -index 2 $keyed]
        set eastward [lmap entry [lsort -integer -increasing -index 1 $keyed] {lindex $entry 0}]
        set westward [lmap entry [lsort -integer -decreasing -index 1 $keyed] {lindex $entry 0}]
        dict set sweeps $name [list $eastward $westward]
    }

    lassign [center $head($chain)] here_x here_y
    set order($chain) [list $head($chain)]
    while {[dict size $sweeps] > 0} {
        set best_distance ""
        dict for {name options} $sweeps {
            foreach sweep $options {
                lassign [lindex $sweep 0] flops x y
                set distance [expr {abs($x - $here_x) + abs($y - $here_y)}]
                if {$best_distance eq "" || $distance < $best_distance} {
                    set best_distance $distance
                    set best_name $name
                    set best_sweep $sweep
                }
            }
        }
        foreach item $best_sweep {
            lappend order($chain) {*}[lindex $item 0]
        }
        lassign [lindex $best_sweep end] flops here_x here_y
        dict unset sweeps $best_name
    }
}

# STITCH
# A negative-level latch on the launching flop's clock holds the shifted bit for half a
# cycle wherever the next flop sits on another clock branch.
set latch_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]
set latch_count 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set lockups($chain) {}
    set crossings($chain) {}
    set wire($chain) 0
    set previous ""
    foreach flop $order($chain) {
        if {$previous eq ""} {
            [$flop findITerm SCD] connect $scan_in($chain)
            set previous $flop
            continue
        }
        lassign [center $previous] x0 y0
        lassign [center $flop] x1 y1
        set wire($chain) [expr {$wire($chain) + abs($x1 - $x0) + abs($y1 - $y0)}]
        set from_branch $branch([$previous getName])
        set to_branch $branch([$flop getName])
        if {$from_branch eq $to_branch} {
            [$flop findITerm SCD] connect [pin_net $previous Q]
        } else {
            set suffix ${chain}_[llength $lockups($chain)]
            set name scan_lockup_$suffix
            set latch [odb::dbInst_create $block $latch_master $name]
            set tie [odb::dbInst_create $block $tie_master scan_tie_$suffix]
            set high [odb::dbNet_create $block scan_high_$suffix]
            set held [odb::dbNet_create $block scan_held_$suffix]
            [$tie findITerm L_HI] connect $high
            [$latch findITerm RESET_B] connect $high
            [$latch findITerm GATE_N] connect [pin_net $previous CLK]
            [$latch findITerm D] connect [pin_net $previous Q]
            [$latch findITerm Q] connect $held
            [$flop findITerm SCD] connect $held
            foreach cell [list $latch $tie] {
                $cell setLocation {*}[$previous getLocation]
                $cell setPlacementStatus PLACED
            }
            lappend lockups($chain) [list $name [$previous getName] [$flop getName]]
            lappend crossings($chain) "$from_branch -> $to_branch"
            incr latch_count
        }
        set previous $flop
    }
    set last($chain) $previous
}

# SCAN OUTPUTS
# Synthesis ties each placeholder buffer low. The tie cell goes once it drives nothing.
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set input [$scan_out($chain) findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect [pin_net $last($chain) Q]
    if {$tie_net ne "NULL"} {
        set users [llength [$tie_net getITerms]]
        if {$users == 1 && [llength [$tie_net getBTerms]] == 0} {
            set tie [[lindex [$tie_net getITerms] 0] getInst]
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $tie_net
        }
    }
    lassign [center $last($chain)] x0 y0
    lassign [center $scan_out($chain)] x1 y1
    set wire($chain) [expr {$wire($chain) + abs($x1 - $x0) + abs($y1 - $y0)}]
}

# CHECKS
foreach flop $flops {
    foreach pin {SCD SCE} {
        if {[[$flop findITerm $pin] getNet] eq "NULL"} {
            error "[$flop getName]/$pin is not connected"
        }
    }
}
foreach pair $sync_pairs {
    lassign $pair first second
    if {[[$second findITerm SCD] getNet] ne [[$first findITerm Q] getNet]} {
        error "[$first getName] is not followed by [$second getName] in its chain"
    }
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    if {[string match *stage1_reg [$last($chain) getName]]} {
        error "chain $chain ends on the synchronizer stage [$last($chain) getName]"
    }
    set length($chain) [llength $order($chain)]
}
set lengths [lmap chain [lsort -integer [array names length]] {set length($chain)}]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {$longest > 1.02 * $shortest} {
    error "chains from $shortest to $longest flops are not balanced within 2%"
}

# REPAIR
# The scan enable is freed from the functional case analysis here, or repair_design takes
# it for a constant and leaves every flop's SCE on one inverter.
foreach pin [list [get_ports scan_en] [get_ports test_mode] \
        [get_pins u_pad_scan_en.u_cell/p2c] [get_pins u_pad_test_mode.u_cell/p2c]] {
    unset_case_analysis $pin
}
estimate_parasitics -placement
repair_design

# LEGALIZATION
detailed_placement
check_placement -verbose
global_connect
foreach inst [$block getInsts] {
    if {[string match scan_lockup_* [$inst getName]]} {
        foreach pin {VDD VSS} {
            if {[[$inst findITerm $pin] getNet] eq "NULL"} {
                error "[$inst getName]/$pin has no supply"
            }
        }
    }
}

# REPORT
set report [open $build/reports/scan_chains.rpt w]
puts $report "scan shift net    [$shift_net getName], driven by $shift_driver"
puts $report "clock gates       [llength $clock_gates] ([join $clock_gates {, }])"
puts $report "scan flops        $flop_total"
puts $report "lockup latches    $latch_count"
puts $report "synchronizers     [llength $sync_pairs] first stages, each followed by its second stage"
puts $report ""
puts $report [format "%-6s %-12s %-12s %6s %8s %6s %10s" chain scan_in scan_out length lockups cycles wire_um]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    puts $report [format "%-6d %-12s %-12s %6d %8d %6d %10.0f" $chain rx_data\[$chain\] tx_data\[$chain\] \
        $length($chain) [llength $lockups($chain)] $length($chain) [expr {$wire($chain) / double($dbu)}]]
}
puts $report ""
puts $report "A lockup latch is transparent while its launching clock is low, so it adds no shift cycle."
puts $report "wire_um is the Manhattan length between cell centers, scan input pad to scan output buffer."
for {set chain 0} {$chain < $chain_count} {incr chain} {
    puts $report ""
    puts $report "chain $chain"
    puts $report "  scan in      $scan_in_pad($chain) p2c, net [$scan_in($chain) getName]"
    puts $report "  scan out     [$scan_out($chain) getName] A"
    puts $report "  length       $length($chain)"
    set visited [list $branch([[lindex $order($chain) 0] getName])]
    foreach crossing $crossings($chain) {
        lappend visited [lindex $crossing end]
    }
    puts $report "  branches     [join $visited { -> }]"
    foreach crossing $crossings($chain) lockup $lockups($chain) {
        lassign $lockup name from to
        puts $report "  lockup       $name after $from ($crossing)"
    }
    set position 0
    foreach flop $order($chain) {
        incr position
        lassign [center $flop] x y
        puts $report [format "  %4d %-70s %-28s %9.2f %9.2f" $position [$flop getName] \
            $branch([$flop getName]) [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
}
close $report

write_db $build/4_3_scan.odb
write_verilog $build/4_3_scan.v
