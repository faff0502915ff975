# PORT CELLS
# Placement and the clock tree stage find the registers on the pad paths the same way.
proc pad_of {port} {
    foreach iterm [[[$::block findBTerm $port] getNet] getITerms] {
        if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
            return [$iterm getInst]
        }
    }
    error "port $port drives no pad"
}
proc driver_of {iterm} {
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
            return [$other getInst]
        }
    }
    return ""
}
proc output_path {pad} {
    set path {}
    set inst [driver_of [$pad findITerm c2p]]
    while {$inst ne "" && [llength $path] < 4} {
        lappend path $inst
        if {[$inst findITerm CLK] ne "NULL"} {
            return $path
        }
        # The scan muxes take the core's data on A1
        set next ""
        foreach pin {A A1} {
            if {[$inst findITerm $pin] ne "NULL"} {
                set next [driver_of [$inst findITerm $pin]]
                break
            }
        }
        set inst $next
    }
    error "no register behind [$pad getName]"
}
proc input_registers {pad} {
    set registers {}
    foreach iterm [[[$pad findITerm p2c] getNet] getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "D" && [$inst findITerm CLK] ne "NULL"} {
            lappend registers $inst
        }
    }
    if {[llength $registers] == 0} {
        error "no register behind [$pad getName]"
    }
    return $registers
}
proc side_of {pad} {
    set box [$pad getBBox]
    set die [$::block getDieArea]
    set distances [list \
        west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
        south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
    set best ""
    foreach {side distance} $distances {
        if {$best eq "" || $distance < $nearest} {
            set best $side
            set nearest $distance
        }
    }
    return $best
}
