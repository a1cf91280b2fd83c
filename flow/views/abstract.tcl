read_db $::env(DB)
set block [ord::get_db_block]

# supply pins on the straps of the grid's top layers, in place of the stubs at the die's edge
set supply_layers [expr {[info exists ::env(SUPPLY_LAYERS)] ? $::env(SUPPLY_LAYERS) : {}}]
if {[llength $supply_layers] > 0} {
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        set bterm [$block findBTerm [$net getName]]
        if {$bterm eq "NULL"} {
            error "supply net [$net getName] has no block terminal"
        }
        foreach pin [$bterm getBPins] {
            odb::dbBPin_destroy $pin
        }
        set count 0
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [[$wire getTechLayer] getName] ni $supply_layers} {
                    continue
                }
                set pin [odb::dbBPin_create $bterm]
                odb::dbBox_create $pin [$wire getTechLayer] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
                $pin setPlacementStatus FIRM
                incr count
            }
        }
        if {$count == 0} {
            error "supply net [$net getName] has no strap on $supply_layers"
        }
        puts "supply [$net getName] $count straps on $supply_layers"
    }
}

# The writer blocks every layer that the block uses, the threshold implants too. Only the routing layers
# named in OBSTRUCT stay blocked, because the placer of the level above reads an implant as a blockage.
write_abstract_lef -bloat_occupied_layers $::env(LEF)
set file [open $::env(LEF)]
set lines [split [string trimright [read $file] \n] \n]
close $file
set kept {}
set in_obstruction 0
set keep 1
foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
        set in_obstruction 0
        set keep 1
    } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
        set keep [expr {$layer in $::env(OBSTRUCT)}]
    }
    if {$keep} {
        lappend kept $line
    }
}
set file [open $::env(LEF) w]
puts $file [join $kept \n]
close $file
