foreach library $::env(LIBS) {
    read_liberty $library
}
read_db $::env(DB)

# Extracted wires come ahead of the constraints, whose port budgets follow the clock arrival. The timer sees
# them only once the SPEF is read back.
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SPEF)
read_spef $::env(SPEF)

set ::SIGNOFF_MODE $::env(MODE)
set ::env(SIGNOFF_MODE) $::env(MODE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name $::env(CELL)_$::env(CORNER) -cell_name $::env(CELL) $::env(LIB)

# Clock arrival at the rising-edge registers, midway between early and late as the port budgets count it.
# The SRAMs are left out, as they are from the budgets' reference.
set out [open $::env(ARRIVAL) w]
puts $out "corner $::env(CORNER)"
foreach clock [all_clocks] {
    set middle {}
    set late {}
    set early {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property [get_lib_cells -of_objects $cell] is_memory]} {
            continue
        }
        set max [get_property $pin arrival_max_rise]
        set min [get_property $pin arrival_min_rise]
        lappend middle [expr {($max + $min) / 2}]
        lappend late $max
        lappend early $min
    }
    if {[llength $middle] == 0} {
        continue
    }
    puts $out [format "clock %s registers %d mean_ps %.1f late_max_ps %.1f early_min_ps %.1f" [get_name $clock] \
        [llength $middle] [expr {[tcl::mathop::+ {*}$middle] / [llength $middle]}] [tcl::mathfunc::max {*}$late] \
        [tcl::mathfunc::min {*}$early]]
}
close $out
