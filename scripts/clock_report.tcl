set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set failures {}

# LIBRARIES AND DATABASE
define_corners slow
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach size {1024x64 64x64 1024x32} {
    read_liberty -corner slow $sram_dir/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_slow_1p08V_125C.lib
}
read_db $::env(ODB)
set block [ord::get_db_block]

# TIMING
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints func.sdc]
source $platform/setRC.tcl
if {[info exists ::env(SPEF_SLOW)] && $::env(SPEF_SLOW) ne ""} {
    read_spef $::env(SPEF_SLOW)
    set parasitics "extracted, $::env(SPEF_SLOW)"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
set_propagated_clock [all_clocks]
# Timing is updated in full before any pin property is read, because reading one from an
# unbuilt timing graph crashes the timer
report_worst_slack -max -digits 3

# CLOCK ROOTS
proc pad_net {port} {
    set bterm [$::block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "no port $port"
    }
    set found {}
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {[string match sg13g2_IOPadIn* [[$inst getMaster] getName]]} {
            lappend found [[$inst findITerm p2c] getNet]
        }
    }
    if {[llength $found] != 1 || [lindex $found 0] eq "NULL"} {
        error "port $port: expected one input pad with a core net, found [llength $found]"
    }
    return [lindex $found 0]
}

set roots {clk pipeline {other gates} rx_clk spi_sclk}
foreach root $roots {
    set network($root) {}
    set nets($root) {}
    set sinks($root) {}
    set others($root) {}
    set dummies($root) {}
    set leaves($root) {}
    set repeaters($root) {}
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc cell_kind {inst} {
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match sg13g2_buf_* $name]} {
        return buffer
    } elseif {[string match sg13g2_inv_* $name]} {
        return inverter
    } elseif {[string match sg13g2_dlygate* $name]} {
        return delay
    } elseif {[$master findMTerm GCLK] ne "NULL"} {
        return gate
    } elseif {[string match u_core.u_*_clock_mux.u_cell [$inst getName]]} {
        return mux
    }
    return other
}

proc sink_kind {inst pin} {
    if {$pin eq "CLK"} {
        return register
    } elseif {[string match scan_lockup_* [$inst getName]] && $pin in {GATE GATE_N}} {
        return latch
    } elseif {$pin in {A_CLK A_BIST_CLK}} {
        return sram
    }
    return ""
}

# NETWORK WALK
# Each queue entry holds a net, the number of buffers and inverters above it, and the cell
# that drives it when that cell is a buffer, inverter or delay cell.
proc walk {root start} {
    set queue [list [list $start 0 ""]]
    while {[llength $queue] > 0} {
        set queue [lassign $queue entry]
        lassign $entry net depth driver
        if {[info exists ::visited($net)]} {
            error "[$net getName] is reached twice in the clock network"
        }
        set ::visited($net) $root
        lappend ::nets($root) $net
        set loads 0
        set sink_count 0
        set stage_loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
                continue
            }
            incr loads
            set pin [[$iterm getMTerm] getName]
            set kind [cell_kind $inst]
            if {$kind in {buffer inverter delay}} {
                lappend ::network($root) $inst
                set below $depth
                if {$kind ne "delay"} {
                    incr below
                    incr stage_loads
                }
                set output [output_net $inst]
                if {$output eq "NULL"} {
                    lappend ::dummies($root) $inst
                } else {
                    lappend queue [list $output $below $inst]
                }
            } elseif {$kind eq "gate" && $pin eq "CLK"} {
                set name [$inst getName]
                if {[string match u_core.u_pipe_clock_gate* $name] || [string match pipe_clock_gate* $name]} {
                    set child pipeline
                } else {
                    set child "other gates"
                }
                lappend ::network($child) $inst
                lappend ::gated [list $child [output_net $inst]]
            } elseif {$kind eq "mux" && $pin eq "A0"} {
                lappend ::network($root) $inst
                lappend queue [list [output_net $inst] $depth ""]
            } elseif {$kind eq "mux" && $pin eq "A1"} {
                # The test clock input belongs to the clk tree that drives it
                continue
            } elseif {[sink_kind $inst $pin] ne ""} {
                lappend ::sinks($root) [list [$inst getName]/$pin [sink_kind $inst $pin] $depth]
                incr sink_count
            } else {
                lappend ::others($root) "[$inst getName]/$pin"
            }
        }
        if {$driver eq ""} {
            continue
        }
        if {$loads == 0 && [llength [$net getBTerms]] == 0} {
            lappend ::dummies($root) $driver
        }
        if {[cell_kind $driver] eq "delay"} {
            continue
        }
        if {$sink_count > 0} {
            lappend ::leaves($root) $driver
        }
        if {$loads == 1 && $stage_loads == 1} {
            lappend ::repeaters($root) $driver
        }
    }
}

set gated {}
walk clk [pad_net clk]
walk rx_clk [pad_net rx_clk]
walk spi_sclk [pad_net spi_sclk]
while {[llength $gated] > 0} {
    set gated [lassign $gated entry]
    lassign $entry child net
    if {$net eq "NULL"} {
        error "a clock gate of $child drives no net"
    }
    walk $child $net
}
if {[llength $network(pipeline)] == 0} {
    error "no pipeline clock gate found on the clock network"
}
foreach root {rx_clk spi_sclk} {
    set muxes [lsearch -all -inline -glob [lmap inst $network($root) {$inst getName}] *_clock_mux.u_cell]
    if {[llength $muxes] != 1} {
        error "$root passes [llength $muxes] clock muxes, expected one"
    }
}

set report [open $::env(OUT) w]
puts $report "Clock network of [$block getName]"
puts $report "database    $::env(ODB)"
puts $report "parasitics  $parasitics"
puts $report "timing      slow corner (1.08 V, 125 C), func.sdc, propagated clocks"
puts $report ""

# POWER
proc plain {name} {
    string map {\\ {}} $name
}

set power_read 0
if {[info exists ::env(POWER)] && $::env(POWER) ne ""} {
    set table [open $::env(POWER)]
    set header [gets $table]
    if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
        error "$::env(POWER): unexpected header '$header'"
    }
    set line_number 1
    while {[gets $table line] >= 0} {
        incr line_number
        set fields [split $line \t]
        if {[llength $fields] != 6} {
            error "$::env(POWER) line $line_number: [llength $fields] columns"
        }
        foreach value [lrange $fields 2 5] {
            if {![string is double -strict $value]} {
                error "$::env(POWER) line $line_number: '$value' is not a number"
            }
        }
        set power([plain [lindex $fields 0]]) [lrange $fields 2 5]
    }
    close $table
    set power_read 1
}

proc network_power {names} {
    set sums {0.0 0.0 0.0 0.0}
    set missing {}
    foreach name $names {
        if {![info exists ::power($name)]} {
            lappend missing $name
            continue
        }
        set sums [lmap sum $sums value $::power($name) {expr {$sum + 1e3 * $value}}]
    }
    return [list $sums $missing]
}

puts $report "POWER (mW)"
if {!$power_read} {
    puts $report "not computed: no power table was given (POWER unset)"
    lappend failures "power not computed"
} else {
    puts $report "table       $::env(POWER)"
    puts $report [format "%-12s %6s %10s %10s %10s %10s" root cells internal switching leakage total]
    set walked_names {}
    foreach root $roots {
        set names [lmap inst $network($root) {plain [$inst getName]}]
        lassign [network_power $names] sums missing
        set root_power($root) [lindex $sums 3]
        puts $report [format "%-12s %6d %10.3f %10.3f %10.3f %10.3f" $root [llength $network($root)] {*}$sums]
        if {[llength $missing] > 0} {
            puts $report "  missing from the table: [llength $missing] cells, [lrange $missing 0 9]"
            unset root_power($root)
            lappend failures "$root power incomplete"
        }
        lappend walked_names {*}$names
    }
    lassign [network_power $walked_names] sums missing
    puts $report [format "%-12s %6d %10.3f %10.3f %10.3f %10.3f" total [llength $walked_names] {*}$sums]
    if {[llength $missing] == 0} {
        set root_power(total) [lindex $sums 3]
    }

    # Sign-off books a cell as clock power when one of its output pins carries a clock, except
    # pads and macros, which go to groups of their own
    set clock_group {}
    set clock_pads {}
    foreach pin [get_pins -hierarchical * -filter {direction == output}] {
        if {[llength [get_property $pin clocks]] == 0} {
            continue
        }
        set name [plain [get_full_name [$pin instance]]]
        set master [[ord::get_db] findMaster [get_property [$pin instance] ref_name]]
        if {[$master isPad] || [$master isBlock]} {
            lappend clock_pads $name
        } else {
            lappend clock_group $name
        }
    }
    set clock_group [lsort -unique $clock_group]
    set clock_pads [lsort -unique $clock_pads]
    lassign [network_power $clock_group] sums missing
    puts $report [format "%-12s %6d %10.3f %10.3f %10.3f %10.3f" "timer group" [llength $clock_group] {*}$sums]
    if {[llength $missing] > 0} {
        puts $report "  missing from the table: [llength $missing] cells, [lrange $missing 0 9]"
    }

    foreach name $walked_names {
        set walked($name) 1
    }
    foreach name $clock_group {
        set grouped($name) 1
    }
    set group_only [lmap name $clock_group {if {[info exists walked($name)]} continue; set name}]
    set walk_only [lmap name $walked_names {if {[info exists grouped($name)]} continue; set name}]
    foreach {label names} [list "pads on clock nets" $clock_pads "timer group only" $group_only "walk only" $walk_only] {
        lassign [network_power $names] sums
        puts $report [format "%-19s %5d cells %10.3f mW" $label [llength $names] [lindex $sums 3]]
        foreach name [lrange $names 0 9] {
            lassign [network_power [list $name]] sums missing
            puts $report [format "  %-40s %10s" $name [expr {[llength $missing] ? "-" : [format %.3f [lindex $sums 3]]}]]
        }
        if {[llength $names] > 10} {
            puts $report "  and [expr {[llength $names] - 10}] more"
        }
    }
}
puts $report ""

# BUFFERS
set buffer_masters {}
foreach root $roots {
    foreach inst $network($root) {
        set name [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $name]} {
            lappend buffer_masters $name
        }
    }
}
set buffer_masters [lsort -unique -command {apply {{a b} {
    expr {[regsub {.*_} $a {}] - [regsub {.*_} $b {}]}
}}} $buffer_masters]

puts $report "BUFFERS"
set header [format "%-12s" root]
foreach name $buffer_masters {
    append header [format " %7s" [string map {sg13g2_ {}} $name]]
}
append header [format " %9s %6s %6s %6s %9s %6s" inverters delay dummy leaf repeaters depth]
puts $report $header
foreach root [concat $roots total] {
    set members [expr {$root eq "total" ? [concat {*}[lmap name $roots {set network($name)}]] : $network($root)}]
    set masters [lmap inst $members {[$inst getMaster] getName}]
    set line [format "%-12s" $root]
    foreach name $buffer_masters {
        append line [format " %7d" [llength [lsearch -all -exact $masters $name]]]
    }
    if {$root eq "total"} {
        set counts {}
        foreach group {dummies leaves repeaters} {
            lappend counts [llength [concat {*}[lmap name $roots {set ${group}($name)}]]]
        }
        set depth [tcl::mathfunc::max {*}[lmap name $roots {set tree_depth($name)}]]
    } else {
        set counts [list [llength $dummies($root)] [llength $leaves($root)] [llength $repeaters($root)]]
        set depth 0
        foreach sink $sinks($root) {
            set depth [expr {max($depth, [lindex $sink 2])}]
        }
        set tree_depth($root) $depth
    }
    append line [format " %9d %6d %6d %6d %9d %6d" \
        [llength [lsearch -all -glob $masters sg13g2_inv_*]] \
        [llength [lsearch -all -glob $masters sg13g2_dlygate*]] {*}$counts $depth]
    puts $report $line
}
set loose {}
foreach root $roots {
    foreach inst $dummies($root) {
        if {[output_net $inst] ne "NULL"} {
            lappend loose [$inst getName]
        }
    }
}
if {[llength $loose] > 0} {
    puts $report "[llength $loose] of the dummy loads drive a net with no load: [lrange $loose 0 9]"
}
puts $report ""

# SINKS
puts $report "SINKS (clock arrival at the slow corner, rise, max, ns)"
puts $report [format "%-12s %6s %9s %7s %9s %8s %8s %8s %8s" root sinks registers latches sram_pins min mean max spread]
set all_arrivals {}
foreach root [concat $roots total] {
    if {$root eq "total"} {
        set arrivals $all_arrivals
        set kinds [concat {*}[lmap name $roots {lmap sink $sinks($name) {lindex $sink 1}}]]
    } else {
        set arrivals {}
        set unknown($root) 0
        foreach sink $sinks($root) {
            set pin [sta::find_pin [lindex $sink 0]]
            if {$pin eq "NULL" || $pin eq ""} {
                error "no timing pin [lindex $sink 0]"
            }
            set arrival [get_property $pin arrival_max_rise]
            if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
                incr unknown($root)
                continue
            }
            lappend arrivals $arrival
        }
        lappend all_arrivals {*}$arrivals
        set kinds [lmap sink $sinks($root) {lindex $sink 1}]
    }
    set counts [lmap kind {register latch sram} {llength [lsearch -all -exact $kinds $kind]}]
    set line [format "%-12s %6d %9d %7d %9d" $root [llength $kinds] {*}$counts]
    if {[llength $arrivals] > 0 && [llength $arrivals] == [llength $kinds]} {
        set low [tcl::mathfunc::min {*}$arrivals]
        set high [tcl::mathfunc::max {*}$arrivals]
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        set insertion($root) $mean
        append line [format " %8.3f %8.3f %8.3f %8.3f" $low $mean $high [expr {$high - $low}]]
    } else {
        append line [format " %8s %8s %8s %8s" - - - -]
        lappend failures "$root arrivals incomplete"
    }
    puts $report $line
}
# The clk domain's insertion delay is the mean over its registers, gated or not, as the
# sign-off gives it
set domain_arrivals {}
foreach root {clk pipeline "other gates"} {
    foreach sink $sinks($root) {
        if {[lindex $sink 1] ne "sram"} {
            lappend domain_arrivals [get_property [sta::find_pin [lindex $sink 0]] arrival_max_rise]
        }
    }
}
set insertion(clk_domain) [expr {[tcl::mathop::+ {*}$domain_arrivals] / [llength $domain_arrivals]}]
puts $report [format "clk domain: %d registers and latches, mean arrival %.3f ns" \
    [llength $domain_arrivals] $insertion(clk_domain)]
foreach root $roots {
    if {$unknown($root) > 0} {
        puts $report "$root: $unknown($root) sinks have no clock arrival"
    }
    if {[llength $others($root)] > 0} {
        puts $report "$root also loads [llength $others($root)] pins that are neither tree cells nor sinks: [lrange $others($root) 0 9]"
    }
}
puts $report ""

# CLOCK WIRE
proc routed_lengths {net} {
    set lengths [dict create]
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    $iterator begin [$net getWire]
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $shape]} {
            set box [$shape cget -shape]
            if {[$box isVia]} {
                continue
            }
            # A segment's box reaches half a width past both of its end points
            set width [expr {[$box xMax] - [$box xMin]}]
            set height [expr {[$box yMax] - [$box yMin]}]
            dict incr lengths [[$shape cget -layer] getName] [expr {abs($width - $height)}]
        }
    }
    return $lengths
}

proc half_perimeter {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            lassign [[$iterm getInst] getLocation] x y
        }
        lappend xs $x
        lappend ys $y
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] < 2} {
        return 0
    }
    expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

set dbu [$block getDbUnitsPerMicron]
set routed 0
foreach root $roots {
    foreach net $nets($root) {
        if {[$net getWire] ne "NULL"} {
            set routed 1
        }
    }
}

if {$routed} {
    set layers {}
    foreach layer [[[ord::get_db] getTech] getLayers] {
        if {[$layer getRoutingLevel] > 0} {
            lappend layers [$layer getName]
        }
    }
    set used {}
    foreach root $roots {
        set unrouted($root) 0
        set lengths($root) [dict create]
        foreach net $nets($root) {
            if {[$net getWire] eq "NULL"} {
                incr unrouted($root)
                continue
            }
            dict for {layer length} [routed_lengths $net] {
                dict incr lengths($root) $layer $length
                dict incr lengths(total) $layer $length
                lappend used $layer
            }
        }
    }
    set layers [lmap layer $layers {if {$layer ni $used} continue; set layer}]
    puts $report "CLOCK WIRE (routed, um)"
    set header [format "%-12s %5s" root nets]
    foreach layer $layers {
        append header [format " %9s" $layer]
    }
    puts $report "$header [format %10s total] [format %9s unrouted]"
    set net_total 0
    set unrouted_total 0
    foreach root [concat $roots total] {
        if {$root eq "total"} {
            set net_count $net_total
            set open_count $unrouted_total
        } else {
            set net_count [llength $nets($root)]
            set open_count $unrouted($root)
            incr net_total $net_count
            incr unrouted_total $open_count
        }
        set line [format "%-12s %5d" $root $net_count]
        set sum 0
        foreach layer $layers {
            set length [expr {[dict exists $lengths($root) $layer] ? [dict get $lengths($root) $layer] : 0}]
            append line [format " %9.1f" [expr {double($length) / $dbu}]]
            incr sum $length
        }
        puts $report "$line [format %10.1f [expr {double($sum) / $dbu}]] [format %9d $open_count]"
    }
} else {
    puts $report "CLOCK WIRE (no routing in the database, half-perimeter of the clock nets, um)"
    puts $report [format "%-12s %5s %10s" root nets hpwl]
    set total 0
    foreach root $roots {
        set sum 0
        foreach net $nets($root) {
            incr sum [half_perimeter $net]
        }
        incr total $sum
        puts $report [format "%-12s %5d %10.1f" $root [llength $nets($root)] [expr {double($sum) / $dbu}]]
    }
    puts $report [format "%-12s %5d %10.1f" total [llength [concat {*}[lmap root $roots {set nets($root)}]]] [expr {double($total) / $dbu}]]
}
puts $report ""

# TRUNK NETS
# Nets of the tree that reach no register, latch or SRAM, so their length is the spacing
# between repeaters
proc is_trunk {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        set master [[$iterm getInst] getMaster]
        if {$pin in {A_CLK A_BIST_CLK GATE_N} || ($pin eq "CLK" && [$master findMTerm GCLK] eq "NULL")} {
            return 0
        }
    }
    return 1
}
proc net_length {net} {
    if {[$net getWire] eq "NULL"} {
        return [half_perimeter $net]
    }
    set sum 0
    dict for {layer length} [routed_lengths $net] {
        incr sum $length
    }
    return $sum
}
puts $report "TRUNK NETS ([expr {$routed ? "routed" : "half-perimeter"}] length of the nets that reach no sink, um)"
puts $report [format "%-12s %5s %9s %9s" root nets mean max]
foreach root $roots {
    set trunk_lengths {}
    foreach net $nets($root) {
        if {[is_trunk $net]} {
            lappend trunk_lengths [expr {double([net_length $net]) / $dbu}]
        }
    }
    if {[llength $trunk_lengths] == 0} {
        puts $report [format "%-12s %5d %9s %9s" $root 0 - -]
    } else {
        puts $report [format "%-12s %5d %9.1f %9.1f" $root [llength $trunk_lengths] \
            [expr {[tcl::mathop::+ {*}$trunk_lengths] / [llength $trunk_lengths]}] [tcl::mathfunc::max {*}$trunk_lengths]]
    }
}
puts $report ""

# BUDGET
if {[info exists ::env(BUDGET)] && $::env(BUDGET) ne ""} {
    source $::env(BUDGET)
    if {![array exists clock_budget_mw]} {
        error "$::env(BUDGET) sets no clock_budget_mw"
    }
    foreach name [concat [array names clock_budget_mw] [array names insertion_limit_ns]] {
        if {$name ni [concat $roots total clk_domain]} {
            error "$::env(BUDGET) names an unknown root '$name'"
        }
    }
    puts $report "BUDGET ($::env(BUDGET))"
    puts $report [format "%-12s %-16s %10s %10s  %s" root figure value limit status]
    foreach name [concat $roots total] {
        if {![info exists clock_budget_mw($name)]} {
            continue
        }
        if {[info exists root_power($name)]} {
            set value [format %.3f $root_power($name)]
            set status [expr {$root_power($name) <= $clock_budget_mw($name) ? "ok" : "OVER"}]
        } else {
            set value -
            set status "not computed"
        }
        puts $report [format "%-12s %-16s %10s %10.3f  %s" $name "power mW" $value $clock_budget_mw($name) $status]
        if {$status ne "ok"} {
            lappend failures "$name power $status"
        }
    }
    foreach name [concat $roots total clk_domain] {
        if {![info exists insertion_limit_ns($name)]} {
            continue
        }
        if {[info exists insertion($name)]} {
            set value [format %.3f $insertion($name)]
            set status [expr {$insertion($name) < $insertion_limit_ns($name) ? "ok" : "OVER"}]
        } else {
            set value -
            set status "not computed"
        }
        puts $report [format "%-12s %-16s %10s %10.3f  %s" $name "insertion ns" $value $insertion_limit_ns($name) $status]
        if {$status ne "ok"} {
            lappend failures "$name insertion delay $status"
        }
    }
    set checked 1
} else {
    puts $report "BUDGET"
    puts $report "not checked: no budget file was given (BUDGET unset)"
    set checked 0
}
close $report

if {$checked && [llength $failures] > 0} {
    puts "clock budget failed: [join $failures {, }]"
    exit 1
}
puts "clock report written to $::env(OUT)"
