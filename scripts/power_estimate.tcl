set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# TYPICAL VIEWS
# The sign-off reads power at the typical corner, where clock power comes out about a fifth
# higher than with the slow views that the flow stages load.
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
foreach size {1024x64 64x64 1024x32} {
    read_liberty $sram_dir/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_typ_1p20V_25C.lib
}
read_db $::env(ODB)
source $platform/setRC.tcl
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
} else {
    estimate_parasitics -placement
}
foreach port [get_ports -quiet {tx_* irq spi_miso}] {
    set_load -pin_load 5.0 $port
}

# ACTIVITY
# A sign-off run's activity file names the pins of its own layout. Registers, logic and
# the gates' pins keep their names from one layout to the next, while the clock tree is
# new, so every unannotated pin of the tree takes the activity of the pin that drives it.
namespace eval ::so {}
source $::env(ACTIVITY)
set block [ord::get_db_block]
proc user_activity {pin} {
    set activity [get_property $pin activity]
    if {[lindex $activity 2] eq "user"} {
        return [lrange $activity 0 1]
    }
    return ""
}
proc copy_activity {from to} {
    set from_pin [get_pins -quiet $from]
    set to_pin [get_pins -quiet $to]
    if {$from_pin ne "" && $to_pin ne "" && [user_activity $from_pin] ne "" && [user_activity $to_pin] eq ""} {
        sta::set_power_pin_activity $to_pin {*}[user_activity $from_pin]
    }
}

# Clones of the pipeline gate run with the gate itself
foreach inst [$block getInsts] {
    if {[string match pipe_clock_gate_* [$inst getName]]} {
        foreach pin {CLK GATE SCE GCLK} {
            copy_activity u_core.u_pipe_clock_gate.u_cell/$pin [$inst getName]/$pin
        }
    }
}

set annotated 0
set pins [get_pins -quiet -hierarchical */A]
lappend pins {*}[get_pins -quiet -hierarchical */X]
set queue {}
foreach inst [$block getInsts] {
    set output [$inst findITerm X]
    if {$output eq "NULL"} {
        set output [$inst findITerm GCLK]
    }
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
        continue
    }
    lappend queue [$output getNet]
}
set seen {}
while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
        continue
    }
    dict set seen [$net getName] 1
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
    }
    if {$driver eq "" || [user_activity $driver] eq ""} {
        continue
    }
    set activity [user_activity $driver]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
        if {$pin ne "" && [user_activity $pin] eq ""} {
            sta::set_power_pin_activity $pin {*}$activity
            incr annotated
        }
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            set output [get_pins -quiet [$inst getName]/X]
            if {$output ne "" && [user_activity $output] eq ""} {
                sta::set_power_pin_activity $output {*}$activity
                incr annotated
            }
            set next [[$inst findITerm X] getNet]
            if {$next ne "NULL"} {
                lappend queue $next
            }
        }
    }
}
puts "clock tree pins annotated from their drivers: $annotated"

# PER INSTANCE
set table [open $::env(OUT) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set power {}
foreach inst [sta::network_leaf_instances] {
    set name [string map {\\ {}} [get_full_name $inst]]
    set figures [sta::instance_power $inst [sta::cmd_scene]]
    dict set power $name [lindex $figures 3]
    puts $table [join [list $name [get_property $inst ref_name] {*}$figures] \t]
}
close $table
report_power -digits 3

# CLOCK GROUP
# As at sign-off, an instance belongs to the clock network when an output pin carries a
# clock in functional mode. The constraints are read only now, so that they do not change
# the activity above.
set ::clock_tree_built 1
read_sdc [file dirname [info script]]/../constraints/func.sdc
set clock_instances {}
foreach pin [get_pins -hierarchical * -filter {direction == output}] {
    if {[llength [get_property $pin clocks]]} {
        dict set clock_instances [string map {\\ {}} [get_full_name [$pin instance]]] 1
    }
}
set total 0.0
foreach name [dict keys $clock_instances] {
    set total [expr {$total + [dict get $power $name]}]
}
puts [format "clock network: %d instances, %.2f mW" [dict size $clock_instances] [expr {1000 * $total}]]
