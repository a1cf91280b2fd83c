# four slices round the spine, the completion buffer at its west end and the volume table at its east end

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]
set west $::env(TOP_WEST_CHANNEL)
set middle $::env(TOP_MIDDLE_CHANNEL)
set edge $::env(TOP_EDGE_CHANNEL)

proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

# slices: bit 1 of the index is east, bit 0 north
set slices [instances_of vmap_slice]
if {[llength $slices] != 4} {
    error "macros.tcl: expected four vmap_slice instances, found [llength $slices]"
}
set master [[lindex $slices 0] getMaster]
set slice_width [microns [$master getWidth]]
set slice_height [microns [$master getHeight]]
set spine_bottom [expr {$edge + $slice_height}]
set spine_top [expr {$die_top - $edge - $slice_height}]
set east_x [expr {$west + $slice_width + $middle}]
if {$east_x + $slice_width > $die_right || $spine_top - $spine_bottom < 40.0} {
    error "macros.tcl: slices of $slice_width x $slice_height um do not fit the die with a spine"
}

# the northern slices are mirrored about x, so that every slice's port edge faces the spine.
foreach inst $slices {
    if {![regexp {u_slice([0-9])$} [$inst getName] -> index]} {
        error "macros.tcl: cannot tell the slice index of [$inst getName]"
    }
    set x [expr {$index & 2 ? $east_x : $west}]
    if {$index & 1} {
        set y $spine_top
        set orient MX
    } else {
        set y $edge
        set orient R0
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
}

# SRAMs in facing pairs: the west macro of a pair is mirrored about y, so that both face the gap
# between them with their pins.
set completion [instances_of fakeram7_64x256]
set volume [instances_of fakeram_256x64]
set srams [concat $completion $volume]
if {[llength $completion] != 2 || [llength $volume] != 4} {
    error "macros.tcl: expected two completion and four volume SRAMs, found [llength $completion] and [llength $volume]"
}
set between 2.0

proc row_width {instances gap between} {
    set width 0.0
    foreach inst $instances {
        set width [expr {$width + [microns [[$inst getMaster] getWidth]]}]
    }
    set pairs [expr {[llength $instances] / 2}]
    return [expr {$width + $pairs * $gap + ($pairs - 1) * $between}]
}

proc place_pairs {instances x bottom top gap between} {
    foreach {west_sram east_sram} $instances {
        foreach inst [list $west_sram $east_sram] orient {MY R0} {
            set master [$inst getMaster]
            set width [microns [$master getWidth]]
            set y [expr {$bottom + ($top - $bottom - [microns [$master getHeight]]) / 2}]
            place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
            set x [expr {$x + $width + ($orient eq "MY" ? $gap : $between)}]
        }
    }
}

# The completion buffer's gap is wide enough for its read multiplexer, prefetch queue and port stage, so
# that the 1,046 macro pins are wired inside it. With only the BIST multiplexers there, the read path
# sat in the strips above and below the macros and its wires overflowed M6 over them.
place_pairs $completion $west $spine_bottom $spine_top $::env(TOP_COMPLETION_GAP) $between

# The volume table stands at the east end, where few wires pass along the spine.
set core_right [microns [[$block getCoreArea] xMax]]
set volume_width [row_width $volume $::env(TOP_VOLUME_GAP) $between]
place_pairs $volume [expr {$core_right - $::env(TOP_VOLUME_MARGIN) - $volume_width}] \
    $spine_bottom $spine_top $::env(TOP_VOLUME_GAP) $between

foreach inst [concat $slices $srams] {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "macros.tcl: %-40s %-3s %8.3f %8.3f" [$inst getName] [$inst getOrient] \
        [microns [$box xMin]] [microns [$box yMin]]]
}

# the channels carry wires only, so rows are kept in the spine alone.
set bottom [expr {round($spine_bottom * $dbu)}]
set top [expr {round($spine_top * $dbu)}]
set removed 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $bottom || [$box yMax] > $top} {
        odb::dbRow_destroy $row
        incr removed
    }
}
puts "macros.tcl: $removed rows outside the spine removed, [llength [$block getRows]] kept"
