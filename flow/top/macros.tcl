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

# The channels carry wires only, so rows are kept in the spine, and in a band halfway up the west channel
# beside the southern slice for the clock repeaters. A hard blockage keeps the placer out of the band until
# clock_trunk.tcl places them.
set bottom [expr {round($spine_bottom * $dbu)}]
set top [expr {round($spine_top * $dbu)}]
set band_middle [expr {$edge + $slice_height / 2}]
set band_bottom [expr {round(($band_middle - $::env(TOP_REPEATER_BAND) / 2) * $dbu)}]
set band_top [expr {round(($band_middle + $::env(TOP_REPEATER_BAND) / 2) * $dbu)}]
set band_east [expr {round($west * $dbu)}]
set band {}
set removed 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $bottom && [$box yMax] <= $top} {
        continue
    }
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set spacing [$row getSpacing]
    lassign [$row getOrigin] origin_x origin_y
    odb::dbRow_destroy $row
    incr removed
    if {[$box yMin] >= $band_bottom && [$box yMax] <= $band_top} {
        set sites [expr {($band_east - $origin_x) / $spacing}]
        set kept [odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient HORIZONTAL $sites $spacing]
        lappend band [$kept getBBox]
    }
}
if {[llength $band] < 3} {
    error "macros.tcl: [llength $band] rows in the west channel's repeater band, three needed"
}

# The blockage leaves out the endcaps at both ends of the rows as the halo will cut them, since the placement
# check fails a fixed cell under a hard blockage.
set endcap [[[ord::get_db] findMaster $::env(TAP_CELL_NAME)] getWidth]
set row_east [expr {$band_east - round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set band_x1 [expr {[tcl::mathfunc::min {*}[lmap box $band {$box xMin}]] + $endcap}]
set band_x2 [expr {$origin_x + ($row_east - $origin_x) / $spacing * $spacing - $endcap}]
set band_y1 [tcl::mathfunc::min {*}[lmap box $band {$box yMin}]]
set band_y2 [tcl::mathfunc::max {*}[lmap box $band {$box yMax}]]
odb::dbBlockage_create $block $band_x1 $band_y1 $band_x2 $band_y2
puts [format "macros.tcl: %d rows outside the spine removed, %d of them kept west of the slices at %.3f to %.3f um" \
    $removed [llength $band] [microns $band_y1] [microns $band_y2]]
