source [file join [file dirname [info script]] layout.tcl]
set block [read_layout]
set target $::env(UTILIZATION_PCT)
set tolerance $::env(UTILIZATION_TOLERANCE)

set counted {cell 0.0 tap 0.0 macro 0.0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set class [master_class $master]
    if {$class eq "physical"} {
        continue
    }
    dict set counted $class [expr {[dict get $counted $class] + [master_area $master]}]
}
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]

set failures {}
if {$core_area <= 0.0 || [dict get $counted cell] == 0.0} {
    lappend failures "no core area or no cells in [$block getName]"
} else {
    set used [expr {[dict get $counted cell] + [dict get $counted tap] + [dict get $counted macro]}]
    set utilization [expr {100.0 * $used / $core_area}]
    puts [format "%s: cells %.1f, taps %.1f, macros %.1f um2 over a core of %.1f um2, %.2f%%, target %s%% within %s points" \
        [$block getName] [dict get $counted cell] [dict get $counted tap] [dict get $counted macro] \
        $core_area $utilization $target $tolerance]
    if {abs($utilization - $target) > $tolerance} {
        lappend failures [format "utilization %.2f%% is more than %s points from %s%%" $utilization $tolerance $target]
    }
}
finish utilization $failures
