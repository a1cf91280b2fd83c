foreach lef $::env(LEFS) {
    read_lef $lef
}
read_def $::env(DEF)

set hidden {}
foreach control {Nets/Power Nets/Ground Instances/Physical/*} {
    lappend hidden -display_option [list $control false]
}
save_image -resolution 0.2 {*}$hidden $::env(IMAGE)
