foreach library $::env(LIBS) {
    read_liberty $library
}
read_db $::env(DB)
read_spef $::env(SPEF)

set ::SIGNOFF_MODE $::env(MODE)
set ::env(SIGNOFF_MODE) $::env(MODE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(OUT)]} {
    write_sdc -no_timestamp $::env(OUT)
}

puts [format "slack %s setup %.3f hold %.3f setup_tns %.3f hold_tns %.3f" $::env(MODE) [worst_slack -max] [worst_slack -min] \
    [total_negative_slack -max] [total_negative_slack -min]]
