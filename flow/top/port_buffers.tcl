# An input port must reach its gates through a buffer (registers may take it directly), which the sign-off
# command's electrical check asks for. The flow's repairs can take a port's buffer away, as they did on nf_ready
# in top-24b and top-27.

# input ports other than the clocks whose net meets a gate that is no buffer
proc unbuffered_ports {} {
    set block [ord::get_db_block]
    set found {}
    foreach port [get_ports -filter "direction == input"] {
        if {[get_full_name $port] in {clk reg_clk tck}} {
            continue
        }
        set net [$block findNet [get_full_name [get_nets -quiet -of_objects $port]]]
        if {$net eq "NULL"} {
            continue
        }
        foreach term [$net getITerms] {
            set master [[$term getInst] getMaster]
            if {[$term isInputSignal] && ![$master isSequential] && ![regexp {^(BUF|HB)} [$master getName]]} {
                lappend found $port
                break
            }
        }
    }
    return $found
}

# Each port that meets logic directly gets back the one of CELLS that leaves its paths the most setup slack.
# The names of the new buffers are returned.
proc buffer_ports {cells caller} {
    set block [ord::get_db_block]
    set inserted {}
    foreach port [unbuffered_ports] {
        set net [$block findNet [get_full_name [get_nets -of_objects $port]]]
        set name [get_full_name $port]
        set best ""
        set best_slack -1e9
        foreach cell $cells {
            insert_buffer -buffer_cell $cell -net [$net getName] -buffer_name port_buffer
            set buffer ""
            foreach term [$net getITerms] {
                if {[$term isInputSignal]} {
                    set buffer [[$term getInst] getName]
                }
            }
            set slack [get_property $port slack_max]
            if {$slack > $best_slack} {
                set best $cell
                set best_slack $slack
            }
            remove_buffers [list $buffer]
        }
        insert_buffer -buffer_cell $best -net [$net getName] -buffer_name port_buffer
        foreach term [$net getITerms] {
            if {[$term isInputSignal]} {
                lappend inserted [[$term getInst] getName]
            }
        }
        puts [format "%s: %s meets logic directly, %s inserted, setup %.1f ps through it" $caller $name $best $best_slack]
    }
    return $inserted
}
