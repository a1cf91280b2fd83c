define_corners slow fast
foreach library $::env(SLOW_LIBS) {
    read_liberty -corner slow $library
}
foreach library $::env(FAST_LIBS) {
    read_liberty -corner fast $library
}
read_db $::env(DB)
source $::env(PLATFORM_DIR)/setRC.tcl
# timing reads the extraction back from SPEF, as every tool takes it. The routed layout's parasitics come from
# OpenROAD's extraction (extract.tcl), which is how the sign-off timing gets its own; the router's extraction
# gave the long north input wires 38% less capacitance. They are read ahead of the constraints, whose port
# budgets take their reference register from the clock arrival when they are read.
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
proc extract {rules spef} {
    extract_parasitics -ext_model_file $rules
    write_spef $spef
    read_spef $spef
}
read_spef $::env(ROUTED_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE)

# Clock buffers whose loads see more than ECO_CLOCK_SLEW at the slow corner on this extraction are made larger,
# as the specification holds every pin of the tree to 60 ps there. The tree builder left one reg_clk buffer of
# top-27 driving a 98 um wire, at whose end flat timing read 66.3 ps. A larger cell has its pins elsewhere, so
# the nets of every resized buffer are routed again below.
set block [ord::get_db_block]
set clock_sizes {BUFx8 BUFx12f BUFx16f BUFx24}
set resized_clock {}
foreach round {1 2} {
    foreach net [$block getNets] {
        set driver [$net getFirstOutput]
        if {[$net getSigType] ne "CLOCK" || $driver eq "NULL"} {
            continue
        }
        set inst [$driver getInst]
        if {![regexp {^(BUFx[0-9]+f?)(_ASAP7_75t_.*)$} [[$inst getMaster] getName] -> size flavour]} {
            continue
        }
        set index [lsearch -exact $clock_sizes $size]
        if {$index < 0 || $index == [llength $clock_sizes] - 1} {
            continue
        }
        set worst 0.0
        foreach term [$net getITerms] {
            if {[$term isInputSignal]} {
                set pin [get_pins -quiet [[$term getInst] getName]/[[$term getMTerm] getName]]
                if {[llength $pin] == 1} {
                    set worst [expr {max($worst, [get_property $pin slew_max])}]
                }
            }
        }
        if {$worst > $::env(ECO_CLOCK_SLEW)} {
            set master [[ord::get_db] findMaster [lindex $clock_sizes [expr {$index + 1}]]$flavour]
            puts [format "eco: clock buffer %s made %s, %.1f ps at its loads" [$inst getName] [$master getName] $worst]
            $inst swapMaster $master
            dict set resized_clock [$inst getName] 1
        }
    }
}
puts "eco: [dict size $resized_clock] clock buffers made larger"

set setup [worst_slack -max]
set hold [worst_slack -min]
puts [format "eco: before, setup %.1f ps, hold %.1f ps" $setup $hold]
report_checks -path_delay max -group_path_count 10 -format end > $::env(OUT).setup_before.txt
report_checks -path_delay min -group_path_count 10 -format end > $::env(OUT).hold_before.txt
# The sign-off command's extraction found the north inputs 12 ps slower than this one (run top-14), so
# setup repair aims 20 ps past zero.
set setup_margin 20
# A round with nothing under either margin has nothing to do; one with setup at +7.1 ps that stopped at zero
# left paths that the sign-off command and flat timing read 13 ps worse (top-27b).
source [file join [file dirname [info script]] port_buffers.tcl]
if {$setup >= $setup_margin && $hold >= $::env(HOLD_SLACK_MARGIN) && [dict size $resized_clock] == 0
    && [llength [unbuffered_ports]] == 0} {
    puts "eco: nothing to repair"
    write_db $::env(OUT)
    exit
}

# what each net connects before the edits
proc net_terms {net} {
    set terms {}
    foreach term [$net getITerms] {
        lappend terms "[[$term getInst] getName]/[[$term getMTerm] getName]"
    }
    return [lsort $terms]
}
set before {}
foreach net [$block getNets] {
    dict set before [$net getName] [net_terms $net]
}
set places {}
foreach inst [$block getInsts] {
    dict set places [$inst getName] [$inst getLocation]
}


# The registers at either end of a path within the margin of a miss take their SLVT twins, which have the same
# footprint and pins, so their wires stay. Repair does not change the flavour of a flop, and its hold buffers can
# bring new paths near a miss, so this runs before and after it. The faster flops cost hold on the paths they
# launch, which are repaired again.
proc swap_near_misses {block} {
    set swapped 0
    foreach path [find_timing_paths -path_delay max -group_path_count 2000 -slack_max $::setup_margin] {
        foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
            if {[get_property $pin is_port]} {
                continue
            }
            set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
            if {$inst eq "NULL" || ![[$inst getMaster] isSequential]} {
                continue
            }
            set name [[$inst getMaster] getName]
            if {[regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_SL} twin] && [set master [[ord::get_db] findMaster $twin]] ne "NULL"} {
                $inst swapMaster $master
                incr swapped
            }
        }
    }
    puts "eco: $swapped registers near a miss take SLVT"
}
swap_near_misses $block

# Hold buffers that the earlier stages put on paths from the input ports, on the router's smaller figures for
# the long input wires, come off where such a path is within the setup margin of a miss. Hold repair below
# then puts back what these parasitics ask for, at both corners.
proc input_hold_buffers {block margin} {
    set names {}
    foreach path [find_timing_paths -path_delay max -group_path_count 5000 -slack_max $margin] {
        if {![get_property [get_property $path startpoint] is_port]} {
            continue
        }
        foreach point [get_property $path points] {
            set name [get_full_name [get_property $point pin]]
            set slash [string last / $name]
            if {$slash < 0} {
                continue
            }
            set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
            if {$inst eq "NULL" || ![string match hold* [$inst getName]]
                || ![string match BUF* [[$inst getMaster] getName]]} {
                continue
            }
            dict set names [$inst getName] 1
        }
    }
    return [dict keys $names]
}
set padding [input_hold_buffers $block $setup_margin]
puts "eco: [llength $padding] hold buffers come off the input paths within $setup_margin ps of a setup miss"
if {[llength $padding] > 0} {
    remove_buffers $padding
    puts [format "eco: without them, setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]
}

# repair on extracted parasitics, then legalize
remove_fillers
global_route -start_incremental
# An input port that meets logic gets its buffer back before the repairs, and the new buffer is held while they
# run, since they would take it away for setup: in top-27 the flow's earlier repairs had left nf_ready driving a
# gate, and the buffer that the third round then put back cost its paths some 15 ps of setup that no repair
# came after. Holding every port buffer kept the repairs from enlarging the weak ones (top-27d, -10.7 ps on a
# fill_data input behind an HB1xp67), so only the new ones are held.
set held [buffer_ports $::env(PORT_BUFFERS) eco]
if {[llength $held] > 0} {
    set_dont_touch $held
}
puts "eco: [llength $held] port buffers put back and held"

# Hold repair pads the far port inputs, which can cost them setup, so setup is repaired once more after it.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
swap_near_misses $block
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
if {[llength $held] > 0} {
    unset_dont_touch $held
}
detailed_placement

# nets whose pins changed or moved lose their wires and are routed again
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $places $name] || [dict get $places $name] ne [$inst getLocation]
        || [dict exists $resized_clock $name]} {
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL"} {
                dict set changed [$net getName] $net
            }
        }
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [net_terms $net]} {
        dict set changed $name $net
    }
}
set rerouted 0
dict for {name net} $changed {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
puts "eco: $rerouted nets to route again"
global_route -end_incremental
detailed_route -output_drc $::env(OUT).drc.rpt -verbose 0
filler_placement $::env(FILL_CELLS)
global_connect

extract $rules $::env(OUT).spef
puts [format "eco: after, setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]
write_db $::env(OUT)
