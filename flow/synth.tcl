package require json
yosys -import

set build build/flow
if {[info exists ::env(BUILD)] && $::env(BUILD) ne ""} {
    set build $::env(BUILD)
}
file mkdir $build/reports

# LIBRARIES
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set pad_lib $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
set macro_libs {}
foreach macro {1024x64 64x64 1024x32} {
    lappend macro_libs $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${macro}_c2_bm_bist_slow_1p08V_125C.lib
}
foreach lib [list $cell_lib $pad_lib {*}$macro_libs] {
    read_liberty -lib $lib
}

# Pads are never logic, and the clock-gate cells are only used where the RTL instantiates them.
set dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set dont_use_args {}
foreach cell $dont_use {
    lappend dont_use_args -dont_use $cell
}

# SOURCES
set channel [open design.json]
set design [json::json2dict [read $channel]]
close $channel
set top [dict get $design top]
set sources [dict get $design files]
set include_args {}
if {[dict exists $design inc]} {
    foreach folder [dict get $design inc] {
        lappend include_args -I $folder
    }
}
set slang_args [list -D SYNTHESIS --ignore-assertions {*}$include_args]

# The core is elaborated on its own first, because slang overrides parameters only on a top
# module. The top then takes it as a black box, whose copied parameters are removed so that
# the instance binds to the elaborated core.
set core_args {}
if {[info exists ::env(LOG_TABLE_ENTRIES)] && $::env(LOG_TABLE_ENTRIES) ne ""} {
    lappend core_args -G LOG_TABLE_ENTRIES=$::env(LOG_TABLE_ENTRIES)
}
read_slang {*}$slang_args --top sbe_core {*}$core_args {*}$sources
read_slang {*}$slang_args --top $top --blackboxed-module sbe_core {*}$sources
set core_instance [tee -q -s result.string dump $top/t:sbe_core]
foreach {line name} [regexp -all -inline {parameter \\(\S+)} $core_instance] {
    setparam -unset $name $top/t:sbe_core
}
setattr -mod -unset top sbe_core
setattr -mod -set top 1 $top
hierarchy -check -top $top

# Pads, macros, clock gates and clock muxes stay exactly as instantiated
setattr -set keep 1 t:sg13g2_* t:RM_IHPSG13_*

# COARSE AND FINE SYNTHESIS
synth -top $top -run :fine
synth -top $top -run fine: -noabc
chformal -remove
delete t:\$print

# Flops are named after their output nets while the core is still a module of its own, since
# after flattening a flop that drives a port would take the name of the pad ring's net.
opt_clean -purge
yosys rename -wire -suffix _reg t:\$_*DFF* t:\$_DLATCH*
flatten
opt -purge

# An output pad drives one bit of a bus port, and opt_clean would keep the pad wrapper's net
# name for it, leaving an assignment that insbuf turns into a buffer after the pad.
yosys rename -hide o:* %a o:* %d
opt_clean -purge

# FLOPS AND LATCHES
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt
setundef -zero

# LOGIC
set constraint_file $build/abc.constr
set channel [open $constraint_file w]
puts $channel "set_driving_cell sg13g2_buf_4"
puts $channel "set_load 0.006"
close $channel
set abc_script "+strash;dch;map -B 0.9 {D};topo;stime -c;buffer -c;upsize -c {D};dnsize -c {D};stime -p"
abc -D 10000 -constr $constraint_file -script $abc_script -liberty $cell_lib {*}$dont_use_args
splitnets
opt_clean -purge

# TIES AND PASS-THROUGH NETS
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
opt_clean -purge

# CHECKS AND REPORTS
tee -o $build/reports/synth_check.txt check -mapped
check -assert -mapped

set lib_args {}
foreach lib [list $cell_lib $pad_lib {*}$macro_libs] {
    lappend lib_args -liberty $lib
}
tee -q -o $build/reports/synth_stat.txt stat {*}$lib_args

proc count_cells {pattern lib_args} {
    set statistics [tee -q -s result.json stat -json {*}$lib_args {*}$pattern]
    set modules [dict get $statistics modules]
    set statistics [lindex [dict values $modules] 0]
    return [list [dict get $statistics num_cells] [dict get $statistics area]]
}
set core_cells {t:sg13g2_* t:sg13g2_IOPad* %d}
set groups [list \
    "all cells" {*} \
    "standard cells" $core_cells \
    "standard cells without buffers" [concat $core_cells t:sg13g2_buf_* %d] \
    "standard cells without buffers and ties" [concat $core_cells t:sg13g2_buf_* %d t:sg13g2_tie* %d] \
    "buffers" {t:sg13g2_buf_*} \
    "flip-flops" {t:sg13g2_df*} \
    "SRAM macros" {t:RM_IHPSG13_*} \
    "pads" {t:sg13g2_IOPad*}]
set channel [open $build/reports/synth_stat.txt a]
puts $channel "\nSUMMARY"
puts $channel [format "%-42s %8s %14s" group cells "area um2"]
foreach {name pattern} $groups {
    lassign [count_cells $pattern $lib_args] count area
    puts $channel [format "%-42s %8d %14.1f" $name $count $area]
}
close $channel

# NETLIST
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
