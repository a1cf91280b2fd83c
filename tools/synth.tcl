# gatesyn tools/synth.tcl: every setting comes from the environment that tools.mk exports

proc setting {name {fallback ""}} {
    if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
        return [string trim $::env($name)]
    }
    return $fallback
}

set top [setting SYNTH_TOP]
set netlist [setting SYNTH_NETLIST]
set reports [setting SYNTH_REPORTS [file dirname $netlist]]
file mkdir $reports

set_thread_count [setting SYNTH_THREADS 1]

# libraries, standard cells first since the first one sets the units
foreach library [setting SYNTH_LIBS] {
    read_liberty $library
}
set_dont_use [setting SYNTH_DONT_USE]

# registers keep their names and polarity so that equivalence and the rtl check can pair them
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# sources
foreach box [setting SYNTH_BLACKBOXES] {
    read_rtl -blackbox $box
}
foreach folder [setting SYNTH_INCLUDE] {
    read_rtl -include $folder
}
read_rtl -top $top {*}[setting SYNTH_FILES]
if {[setting SYNTH_RESETS] ne ""} {
    set_reset_inputs [setting SYNTH_RESETS]
}
link_design $top

# constraints are read in flow mode, with the scan controls left free
foreach variable {SIGNOFF_MODE SIGNOFF_CORNER SIGNOFF_ROLE} {
    unset -nocomplain ::env($variable)
}
read_sdc -read_dir [setting SYNTH_SDC_DIR /opt/signoff] [setting SYNTH_SDC]

synthesize -effort [setting SYNTH_EFFORT medium] -stages $reports/stages

report_results > $reports/results.txt
report_cell_usage > $reports/cells.txt
report_checks -path_count 20 -group_path_count 20 > $reports/paths.txt
report_estimate -path_count 10 > $reports/estimate.txt
write_netlist $netlist
