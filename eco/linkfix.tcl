set build $::env(BUILD)
set_thread_count $::env(THREADS)
file mkdir $build/reports

read_db $::env(ECO_START)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set edits {}

# NETS OF THE CHANGE
# Registers as the frozen synthesis names them. A register's functional loads are the
# input pins on its output net other than the next scan flop's SCD and antenna diodes.
proc q_net {register} {
    set inst [$::block findInst $register]
    if {$inst eq "NULL"} {
        error "no register $register in the start database"
    }
    return [[$inst findITerm Q] getNet]
}
proc functional_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD"
            && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] == 0} {
        error "[$net getName] has no functional load"
    }
    return $loads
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
proc move_pin {iterm net} {
    lappend ::edits [list [pin_name $iterm] [[$iterm getNet] getName] [$net getName]]
    $iterm disconnect
    $iterm connect $net
}

set ending [q_net u_core.u_frame_rx.ending_reg]
set single [q_net u_core.u_frame_rx.single_reg]
set single_taken [[[$block findInst u_core.u_frame_rx.single_reg] findITerm D] getNet]
set free_available [q_net u_core.fb_free_available_reg]
set crc_error [q_net u_core.rx_crc_error_reg]
set framing_error [q_net u_core.rx_framing_error_reg]
set free_loads [functional_loads $free_available]

# SPARE ISLAND
# The island nearest to the loads of fb_free_available gives a NOR2, a NAND2 and an
# inverter for the OR of that flag and the two error flags.
set x 0.0
set y 0.0
foreach iterm $free_loads {
    set box [[$iterm getInst] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
}
set x [expr {$x / [llength $free_loads]}]
set y [expr {$y / [llength $free_loads]}]
set island ""
set island_distance 1e12
foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_nand2_0$} [$inst getName] -> number]} {
        set box [$inst getBBox]
        set distance [expr {hypot(([$box xMin] + [$box xMax]) / 2.0 - $x, ([$box yMin] + [$box yMax]) / 2.0 - $y)}]
        if {$distance < $island_distance} {
            set island $number
            set island_distance $distance
        }
    }
}
if {$island eq ""} {
    error "no spare island in the start database"
}
set spares {}
foreach kind {nor2 inv nand2} {
    set inst [$block findInst spare_${island}_${kind}_0]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [loads [$iterm getNet]] > 0} {
            error "[$inst getName] is in use already"
        }
    }
    $inst setDoNotTouch 0
    dict set spares $kind $inst
}
# The ending register's loads take the tie net of the inverter's group. Its Q is ending
# itself, as it resets to 0.
set tie [[[dict get $spares inv] findITerm A] getNet]

# EDITS
# fb_free_available resets to 1 and the design's flops reset to 0, so its register holds the
# complement, and so do the loads expect. buffer_free = fb_free_available | crc_error |
# framing_error is the NAND2 of the error flags' NOR2 and that Q, and its loads take the
# inverter of it.
proc new_net {name} {
    if {[$::block findNet $name] ne "NULL"} {
        error "net $name exists already"
    }
    return [odb::dbNet_create $::block $name]
}
set no_error [new_net u_core.u_frame_rx.eco_no_error]
set buffer_free [new_net u_core.u_frame_rx.buffer_free]
set no_buffer [new_net u_core.u_frame_rx.eco_no_buffer]
set nor [dict get $spares nor2]
set nand [dict get $spares nand2]
set inv [dict get $spares inv]
move_pin [$nor findITerm A] $crc_error
move_pin [$nor findITerm B] $framing_error
[$nor findITerm Y] connect $no_error
move_pin [$nand findITerm A] $no_error
move_pin [$nand findITerm B] $free_available
[$nand findITerm Y] connect $buffer_free
move_pin [$inv findITerm A] $buffer_free
[$inv findITerm Y] connect $no_buffer
foreach iterm $free_loads {
    move_pin $iterm $no_buffer
}

# A one-word burst fails framing in the cycle of its take: single's loads take its D net
foreach iterm [functional_loads $single] {
    move_pin $iterm $single_taken
}

# Reading no longer pauses: ending's loads are held low
foreach iterm [functional_loads $ending] {
    move_pin $iterm $tie
}
dict for {kind inst} $spares {
    $inst setDoNotTouch 1
}

# CHECKS
set over {}
foreach net [list $tie $single_taken $crc_error $framing_error $free_available $no_error $buffer_free $no_buffer] {
    if {[loads $net] > 8} {
        lappend over "[$net getName] [loads $net]"
    }
}
if {[llength $over] > 0} {
    error "nets over fanout 8 after the edits: $over"
}

# REPORT
set out [open $build/reports/linkfix_edits.rpt w]
puts $out [format "spare island %s, %.1f um from the loads of fb_free_available" $island [expr {$island_distance / $dbu}]]
dict for {kind inst} $spares {
    lassign [$inst getLocation] cell_x cell_y
    puts $out [format "  %-22s %-16s %9.2f %9.2f" [$inst getName] [[$inst getMaster] getName] \
        [expr {$cell_x / double($dbu)}] [expr {$cell_y / double($dbu)}]]
}
puts $out "\npin moves (pin, from net, to net)"
foreach edit $edits {
    puts $out [format "  %-36s %-36s %s" {*}$edit]
}
puts $out "\nloads after the edits"
foreach net [list $tie $single_taken $crc_error $framing_error $free_available $buffer_free $no_buffer] {
    puts $out [format "  %-36s %d" [$net getName] [loads $net]]
}
close $out

# The scan chains are release 1.2's, for the shift simulation
file copy -force $::env(CHAIN_REPORT) $build/reports/scan_chains.rpt

write_db $build/5_6_linkfix.odb
