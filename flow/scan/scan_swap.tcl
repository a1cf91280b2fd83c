source [file join [file dirname [info script]] scan_procs.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set clocks [scan::setting SCAN_CLOCKS {clk reg_clk}]
set keep [scan::setting SCAN_KEEP {u_tap.*}]

# scan enable
set enable_port [$block findBTerm [scan::setting SCAN_ENABLE scan_en]]
if {$enable_port eq "NULL"} {
    error "scan_swap.tcl: no port [scan::setting SCAN_ENABLE scan_en]"
}
set enable [scan::port_net $block $enable_port]

# shift input tie
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
if {$tie_master eq "NULL"} {
    error "scan_swap.tcl: no TIELOx1_ASAP7_75t_R in the libraries"
}
set tie_name [scan::setting SCAN_TIE scan_tie]
set tie [odb::dbNet_create $block $tie_name]
set tie_cell [odb::dbInst_create $block $tie_master $tie_name]
[$tie_cell findITerm L] connect $tie

# each flop is rebuilt under its old name, because swapMaster takes only masters with the same pins
set swapped 0
set plain {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(.+)$} $master -> size flavor]} {
        continue
    }
    set name [$inst getName]
    set clock [scan::clock_root [[$inst findITerm CLK] getNet]]
    if {[scan::matches $name $keep] || [lsearch -exact $clocks $clock] < 0} {
        lappend plain "$name ($master, clock [expr {$clock eq "" ? "unknown" : $clock}])"
        continue
    }
    set twin [$db findMaster SDFHx${size}_ASAP7_75t_$flavor]
    if {$twin eq "NULL"} {
        error "scan_swap.tcl: no scan flop for $master"
    }

    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set dont_touch [$inst isDoNotTouch]
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $enable
    [$scan findITerm SI] connect $tie
    $scan setDoNotTouch $dont_touch
    incr swapped
}

# what stays without scan
set others 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match SDFH* [$master getName]]} {
        incr others
    }
}
foreach line $plain {
    puts "scan_swap.tcl: kept plain $line"
}
puts "scan_swap.tcl: $swapped flops now scan flops, [llength $plain] kept plain, $others sequential cells without scan"
