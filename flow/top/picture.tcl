foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

set hidden {}
foreach control {Nets/Power Nets/Ground Instances/Physical/*} {
    lappend hidden -display_option [list $control false]
}
set resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 0.25}]
save_image -resolution $resolution {*}$hidden $::env(IMAGE)
