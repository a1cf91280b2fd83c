# scan flops
# Each flop is rebuilt as its scan twin under its own name, since the masters differ in pin count and cannot be
# swapped in place. SI stays open until the chains are stitched after placement.

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|SL|L)$} $master -> size flavor]} {
        continue
    }
    set twin [$db findMaster SDFHx${size}_ASAP7_75t_$flavor]
    if {$twin eq "NULL"} {
        error "scan_swap.tcl: no scan twin of $master"
    }

    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}

set left 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match SDFH* [$master getName]]} {
        puts "scan_swap.tcl: [$inst getName] ([[$inst getMaster] getName]) stays without scan"
        incr left
    }
}
puts "scan_swap.tcl: $swapped flops rebuilt as scan flops, $left other sequential cells"
