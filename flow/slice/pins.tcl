# port edge
# Every port is on the north edge, the request and control links west of the clock pin and the memory links east of it.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set left [expr {[$die xMin] / double($dbu) + 2.0}]
set right [expr {[$die xMax] / double($dbu) - 2.0}]
set middle [expr {($left + $right) / 2}]

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports -quiet $pattern] {
            lappend names [get_name $port]
        }
    }
    return $names
}

# spread groups along one stretch of the edge, each in proportion to its pin count
proc spread {from to groups} {
    set counts {}
    set total 0
    foreach group $groups {
        set count [llength [port_names $group]]
        lappend counts $count
        incr total $count
    }
    set at $from
    foreach group $groups count $counts {
        if {$count == 0} {
            continue
        }
        set span [expr {($to - $from) * $count / double($total)}]
        set_io_pin_constraint -region [format "top:%.3f-%.3f" $at [expr {$at + $span}]] \
            -pin_names [port_names $group]
        set at [expr {$at + $span}]
    }
}

spread $left [expr {$middle - 1.0}] {
    {cpl_*}
    {dsp_*}
    {ctl_* sts_* rst_n}
    {bist_* scan_* test_mode}
}
set_io_pin_constraint -region [format "top:%.3f-%.3f" [expr {$middle - 0.5}] [expr {$middle + 0.5}]] -pin_names clk
spread [expr {$middle + 1.0}] $right {
    {fill_*}
    {nf_*}
    {wb_*}
}
