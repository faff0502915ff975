# INPUT HOLD
# Test-mode inputs have no hold budget at the pin, while clk reaches their registers
# through its pad and tree. A delay cell in front of each register pin that misses hold
# takes the path off the port net, where hold repair can add more, and leaves the port's
# other loads alone (the functional D pin beside a chain head's SCD). Pins within the margin
# get one too, since a delay cell's extracted delay came out up to 0.25 ns under its estimate.
proc delay_input_paths {prefix margin} {
    set pins {}
    foreach path_end [find_timing_paths -path_delay min -from [all_inputs -no_clocks] \
            -slack_max $margin -group_path_count 10000 -endpoint_path_count 1] {
        lappend pins [get_full_name [get_property $path_end endpoint]]
    }
    set count 0
    foreach pin [lsort -unique $pins] {
        insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list [get_pins $pin]] \
            -buffer_name ${prefix}_$count -net_name ${prefix}_net_$count
        incr count
    }
    return $count
}

# OUTPUT HOLD
# Hold repair leaves paths to output ports alone. The output link and its forwarded clock
# share their insertion delay, and tx_clk leaves through a pad that rises slower than a data
# pad falls, so data that misses hold against tx_clk gets delay cells in front of its pad.
proc delay_output_paths {prefix margin} {
    # A delay cell gives about 0.25 ns at the fast corner
    set step 0.22
    set count 0
    foreach path_end [find_timing_paths -path_delay min -to [all_outputs] \
            -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
        set port [get_full_name [get_property $path_end endpoint]]
        set cells [expr {int(ceil(($margin - [get_property $path_end slack]) / $step))}]
        foreach iterm [[[$::block findBTerm $port] getNet] getITerms] {
            set pad [$iterm getInst]
            if {![string match sg13g2_IOPadOut* [[$pad getMaster] getName]]} {
                continue
            }
            for {set cell 0} {$cell < $cells} {incr cell} {
                insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 \
                    -load_pins [list [get_pins [$pad getName]/c2p]] \
                    -buffer_name ${prefix}_$count -net_name ${prefix}_net_$count
                incr count
            }
        }
    }
    return $count
}
