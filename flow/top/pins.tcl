set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]
set west $::env(TOP_WEST_CHANNEL)
set middle [expr {$die_right / 2}]

proc port_names {patterns {except {}}} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports -quiet $pattern] {
            if {[get_name $port] ni $except} {
                lappend names [get_name $port]
            }
        }
    }
    if {[llength $names] == 0} {
        error "pins.tcl: no port matches $patterns"
    }
    return $names
}

proc pins_on {edge from to patterns {except {}}} {
    set_io_pin_constraint -region [format "%s:%.3f-%.3f" $edge $from $to] -pin_names [port_names $patterns $except]
}

# the spine's height follows from the slice's outline, which the floorplan reads from its LEF master.
set slice [lindex [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "vmap_slice"} continue
    set inst
}] 0]
set slice_height [expr {[[$slice getMaster] getHeight] / double($dbu)}]
set spine_bottom [expr {$::env(TOP_EDGE_CHANNEL) + $slice_height}]
set spine_top [expr {$die_top - $::env(TOP_EDGE_CHANNEL) - $slice_height}]

# request in the lower half of the spine's west end, completion in the upper half
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]
pins_on left [expr {$spine_bottom + 1.0}] [expr {$spine_middle - 0.5}] {req_*}
pins_on left [expr {$spine_middle + 0.5}] [expr {$spine_top - 1.0}] {cpl_*}

# memory links across the middle of the north edge, above the final arbiters
set handshakes {nf_valid nf_ready wb_valid wb_ready}
pins_on top [expr {$middle - 150.0}] [expr {$middle - 50.0}] {nf_*} $handshakes
pins_on top [expr {$middle - 50.0}] [expr {$middle + 50.0}] {fill_*}
pins_on top [expr {$middle + 50.0}] [expr {$middle + 150.0}] {wb_*} $handshakes

# The ready inputs of the fetch and writeback links reach the load select of every port register of their
# link, so they and the valid outputs stand right above the two port stages in the middle of the spine.
pins_on top [expr {$middle - 20.0}] [expr {$middle - 14.0}] {nf_valid nf_ready}
pins_on top [expr {$middle + 20.0}] [expr {$middle + 26.0}] {wb_valid wb_ready}

# The three clock pins stand at the foot of the west channel, east of its M7 strap, so that their wires run
# north in the channel past the repeaters halfway up it (clock_trunk.tcl). Driven straight over the 130 um
# to the spine, the entry buffers of clk and reg_clk saw 59.9 and 71.1 ps of slew at the slow corner.
pins_on bottom [expr {$west - 2.4}] [expr {$west - 0.4}] {clk reg_clk tck}

# core reset and scan beside them, whose wires run north over the slice edge
pins_on bottom $west [expr {$west + 6.0}] {rst_n scan_*}

# register port and TAP under the southwestern slice
pins_on bottom [expr {$west + 10.0}] [expr {$west + 110.0}] {reg_*} {reg_clk}
pins_on bottom [expr {$west + 110.0}] [expr {$west + 130.0}] {tms tdi tdo trst_n}
