set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# spine and slice clock pins
set slices {}
set spine_bottom 0
set spine_top [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "vmap_slice"} {
        continue
    }
    lappend slices $inst
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MX"} {
        set spine_top [expr {min($spine_top, [$box yMin])}]
    } else {
        set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
    }
}
if {[llength $slices] != 4} {
    error "clock_trunk.tcl: expected four slices, found [llength $slices]"
}
set middle_y [microns [expr {($spine_bottom + $spine_top) / 2}]]
set die_middle [microns [expr {[[$block getDieArea] xMax] / 2}]]
set west_x {}
set east_x {}
foreach inst $slices {
    lassign [[$inst findITerm clk] getAvgXY] found x y
    if {!$found} {
        error "clock_trunk.tcl: no place for the clock pin of [$inst getName]"
    }
    if {[microns $x] < $die_middle} {
        lappend west_x [microns $x]
    } else {
        lappend east_x [microns $x]
    }
}
proc mean {values} {
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    return [expr {$sum / [llength $values]}]
}
set west_leaf [mean $west_x]
set east_leaf [mean $east_x]

# The SRAM clock pins leave the net while the tree is built, since the tree builder would give them a
# macro tree of their own, early against the registers. cts.tcl hangs them on the register tree.
set ::sram_clock_pins {}
set completion_east 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
        set completion_east [expr {max($completion_east, [[$inst getBBox] xMax])}]
    }
    if {[[$inst getMaster] getName] in {fakeram_256x64 fakeram7_64x256}} {
        set term [$inst findITerm clk]
        if {[$term getNet] ne "NULL"} {
            $term disconnect
            lappend ::sram_clock_pins [$inst getName]
        }
    }
}

# trunk and H-tree
set port [$block findBTerm clk]
set root [$port getNet]
set buffer [$db findMaster $::env(TOP_TRUNK_BUFFER)]
if {$buffer eq "NULL"} {
    error "clock_trunk.tcl: no cell $::env(TOP_TRUNK_BUFFER)"
}
create_ndr -name clock_trunk -width *2 -spacing *2

proc trunk_stage {name x y input {master ""}} {
    set block [ord::get_db_block]
    if {$master eq ""} {
        set master $::trunk_master
    }
    set inst [odb::dbInst_create $block $master ${name}_buffer]
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    lappend ::trunk_cells ${name}_buffer
    return $net
}
set ::trunk_master $buffer
set ::trunk_cells {}

# Only the port and the trunk stay on the root net: registers and slices move to the two leaves.
# The scan lockup latches are kept from edits, so each is freed while its clock pin moves.
set sinks {}
foreach term [$root getITerms] {
    lappend sinks $term
}
set held {}
foreach term $sinks {
    set inst [$term getInst]
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend held $inst
    }
    $term disconnect
}

# Each clock pin's wire takes a repeater in the west channel's band of rows, halfway to the spine, and then
# a buffer at the spine's southwest corner. The band's blockage, which kept the placer out, goes first.
proc port_place {port} {
    set box [[lindex [$port getBPins] 0] getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
set core [$block getCoreArea]
set west_end [expr {[microns [$core xMin]] + 0.5}]
set spine_south [expr {[microns $spine_bottom] + 0.5}]
set channel_east [tcl::mathfunc::min {*}[lmap inst $slices {[$inst getBBox] xMin}]]
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage getInstance] eq "NULL" && ![$blockage isSoft] && [$box xMax] <= $channel_east && [$box yMax] < $spine_bottom} {
        odb::dbBlockage_destroy $blockage
    }
}
set ::band_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= $channel_east && [$box yMax] < $spine_bottom} {
        lappend ::band_rows [list [$box yMin] [$box xMax] [$row getOrient]]
    }
}
set ::band_rows [lsort -integer -index 0 $::band_rows]
if {[llength $::band_rows] < 3} {
    error "clock_trunk.tcl: [llength $::band_rows] rows in the west channel's repeater band, three needed"
}

# Each repeater is fixed at the east end of its row, next to the pins, since repair later fills the rest of
# the band with buffers of the nets that cross it, and pushed a placed repeater out to the spine.
proc repeater {name index input} {
    set block [ord::get_db_block]
    lassign [lindex $::band_rows $index] y east orient
    set endcap [[[ord::get_db] findMaster $::env(TAP_CELL_NAME)] getWidth]
    set x [expr {$east - $endcap - [$::trunk_master getWidth]}]
    set net [trunk_stage $name [microns $x] [microns $y] $input]
    set inst [$block findInst ${name}_buffer]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    return $net
}

lassign [port_place $port] port_x port_y
set repeated [repeater clk_repeater 0 $root]
set entry [trunk_stage clk_trunk_entry [expr {max($port_x, $west_end)}] $spine_south $repeated]
set corner [trunk_stage clk_trunk_corner $west_end $middle_y $entry]
set after_completion [expr {[microns $completion_east] + 2.0}]
set west [trunk_stage clk_trunk_west $after_completion $middle_y $corner]

# Each half has a buffer of its own at the middle, since one buffer driving both 112 um branches left
# 75 ps of slew at the leaves. A larger stage halfway to the middle drives the pair, which reached 61 ps
# over the 115 um from the west stage.
set centre [trunk_stage clk_trunk_centre [expr {($after_completion + $die_middle) / 2}] $middle_y $west \
    [$db findMaster $::env(TOP_TRUNK_SPLIT_BUFFER)]]
set middle_west [trunk_stage clk_trunk_middle_west $die_middle $middle_y $centre]
set middle_east [trunk_stage clk_trunk_middle_east [expr {$die_middle + 1.0}] $middle_y $centre]

# The 113 um from the middle to each leaf take a repeater halfway, since driven whole they reached the leaf
# buffers at 53.6 to 63.4 ps of slew at the slow corner in flat timing.
set half_west [trunk_stage clk_trunk_half_west [expr {($die_middle + $west_leaf) / 2}] $middle_y $middle_west]
set half_east [trunk_stage clk_trunk_half_east [expr {($die_middle + 1.0 + $east_leaf) / 2}] $middle_y $middle_east]
set leaf_west [trunk_stage clk_leaf_west $west_leaf $middle_y $half_west]
set leaf_east [trunk_stage clk_leaf_east $east_leaf $middle_y $half_east]
set trunk_nets [list [$root getName] clk_repeater clk_trunk_entry clk_trunk_corner clk_trunk_west \
    clk_trunk_centre clk_trunk_middle_west clk_trunk_middle_east clk_trunk_half_west clk_trunk_half_east]

# The registers of each half and its two slice clock pins hang on its leaf, below which the tree builder
# balances the slices' own insertion delay, from their timing views, against the spine's registers.
foreach term $sinks {
    lassign [$term getAvgXY] found x y
    $term connect [expr {$found && [microns $x] >= $die_middle ? $leaf_east : $leaf_west}]
}
foreach inst $held {
    $inst setDoNotTouch 1
}

# the trunk nets take the rule clock_trunk, and nothing later resizes them. The router keeps the rule's double
# spacing but draws the wires at the default width (every segment TAPER in the DEF; runs/top_19_east_end.rst).
foreach name $trunk_nets {
    assign_ndr -ndr clock_trunk -net $name
}
set_dont_touch [get_cells $::trunk_cells]
set_dont_touch [get_nets $trunk_nets]
global_connect

# trees below the two leaves, and the register port and TAP clocks from a buffer at each port, so that
# the wire from the pin to the tree's root is driven by a clock buffer and not by the pad's driver
set tree_nets [list clk_leaf_west clk_leaf_east]
set index 0
foreach clock {reg_clk tck} {
    incr index
    set clock_port [$block findBTerm $clock]
    set clock_net [$clock_port getNet]
    set loads [$clock_net getITerms]
    set held {}
    foreach term $loads {
        set inst [$term getInst]
        if {[$inst isDoNotTouch]} {
            $inst setDoNotTouch 0
            lappend held $inst
        }
        $term disconnect
    }
    lassign [port_place $clock_port] clock_x clock_y
    set repeated [repeater ${clock}_repeater $index $clock_net]
    set_dont_touch [get_cells ${clock}_repeater_buffer]
    set clock_root [trunk_stage ${clock}_entry [expr {max($clock_x, $west_end) + 1.5 * $index}] $spine_south $repeated]
    foreach term $loads {
        $term connect $clock_root
    }
    foreach inst $held {
        $inst setDoNotTouch 1
    }
    lappend tree_nets [$clock_root getName]
    # the wires from the pin to the entry buffer take the trunk's rule, as the core clock's do
    foreach name [list [$clock_net getName] ${clock}_repeater] {
        assign_ndr -ndr clock_trunk -net $name
        set_dont_touch [get_nets $name]
    }
}
# Buffers alone, since the chain check follows a tree through buffers and plain inverters, and the builder
# otherwise takes clock inverters (CKINVDC) for the reg_clk tree.
set tree_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}
set ::env(CTS_ARGS) [list -clk_nets $tree_nets -buf_list $tree_buffers -sink_clustering_enable -repair_clock_nets]
puts [format "clock_trunk.tcl: entry at x %.2f, trunk at y %.2f, stages at x %.2f %.2f %.2f, leaves at %.2f and %.2f; %d sinks, %d SRAM clock pins held" \
    $port_x $middle_y $west_end $after_completion $die_middle $west_leaf $east_leaf [llength $sinks] [llength $::sram_clock_pins]]
