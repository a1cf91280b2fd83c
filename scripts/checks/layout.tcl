proc read_layout {} {
    if {[info exists ::env(DB)] && $::env(DB) ne ""} {
        set inputs [list $::env(DB)]
    } else {
        set inputs [list {*}$::env(LEFS) $::env(DEF)]
    }
    foreach path $inputs {
        if {![file readable $path]} {
            error "no layout file $path"
        }
    }
    if {[info exists ::env(DB)] && $::env(DB) ne ""} {
        read_db $::env(DB)
    } else {
        foreach lef $::env(LEFS) {
            read_lef $lef
        }
        read_def $::env(DEF)
    }
    set block [ord::get_db_block]
    if {$block eq "NULL"} {
        error "no design in the layout"
    }
    return $block
}

proc master_area {master} {
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    return [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}

# cell, tap, physical (fill and decap) or macro, as the placement figures count them
proc master_class {master} {
    if {[$master isBlock]} {
        return macro
    }
    set type [$master getType]
    if {[$master isFiller] || $type eq "CORE_SPACER"} {
        return physical
    }
    if {$type in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        return tap
    }
    return cell
}

proc finish {check failures} {
    if {[llength $failures] > 0} {
        foreach failure $failures {
            puts "FAIL  $failure"
        }
        puts "$check: FAIL"
        exit 1
    }
    puts "$check: PASS"
}
