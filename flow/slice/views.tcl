foreach library $::env(LIBS) {
    read_liberty $library
}
read_db $::env(DB)
set ::SIGNOFF_MODE func
set routed [expr {[info exists ::env(ROUTED)] && [string is true -strict $::env(ROUTED)]}]

# a routed slice is timed with its tree and extracted wires, a placed one with ideal clocks and estimates
if {$routed} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$routed} {
    set_propagated_clock [all_clocks]
    extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
} else {
    estimate_parasitics -placement
}

write_timing_model -library_name vmap_slice_$::env(CORNER) -cell_name vmap_slice $::env(LIB)

if {![info exists ::env(LEF)]} {
    exit
}

# the abstract blocks every layer that the slice uses, so the top keeps M7 and above. The writer also
# blocks the threshold implant layers, which are dropped here because the top's placer reads them as
# placement blockages over the slice's whole outline.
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
        set keep [regexp {^M[1-6]$} $layer]
    }
    if {$keep} {
        lappend kept $line
    }
}
set file [open $::env(LEF) w]
puts $file [join $kept \n]
close $file
