source /opt/signoff/sdc.tcl

set mode flow
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift capture bist}} {
    error "vmap_top.sdc: unknown mode $mode"
}

# core clock
# the tester shifts at 200 MHz from one source that drives clk and reg_clk alike.
if {$mode eq "shift"} {
    set core_period 5000
} else {
    set core_period 714
}
create_clock -name clk -period $core_period [get_ports clk]

# register port clock
set register_period 5000
create_clock -name reg_clk -period $register_period [get_ports reg_clk]

# test clock
set test_period 20000
create_clock -name tck -period $test_period [get_ports tck]

set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_max_transition -clock_path 60 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the SRAMs have a typical view only, so their arcs take twice the derate of the cells
foreach macro {fakeram_256x64 fakeram7_64x256} {
    set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$macro]
    set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$macro]
}

# test controls
# the scan mode bit is a flop of the TAP, and the memory test select is the mode flop of each top March
# engine (bit 14 of its bus). Both are static while a mode runs, so each mode holds them on the flops'
# outputs. Those outputs are QN, so the case values are the inverse of the bits.
proc test_pins {pattern} {
    set pins [get_pins -quiet -hierarchical $pattern]
    if {[llength $pins] == 0} {
        error "vmap_top.sdc: no pin matches $pattern"
    }
    return $pins
}
set scan_mode {u_tap*test_mode*/QN}
set memory_test {u_bist*_march.bist[14]*/QN}

switch -- $mode {
    func {
        # functional traffic, scan muxes and reset bypass off, SRAMs on their functional ports
        set_case_analysis 0 [get_ports scan_en]
        set_case_analysis 1 [test_pins $scan_mode]
        set_case_analysis 1 [test_pins $memory_test]
    }
    bist {
        # the March engines own the SRAM pins at speed, scan is off
        set_case_analysis 0 [get_ports scan_en]
        set_case_analysis 1 [test_pins $scan_mode]
        set_case_analysis 0 [test_pins $memory_test]
    }
    shift {
        # scan enabled and resets bypassed to the ports
        set_case_analysis 1 [get_ports scan_en]
        set_case_analysis 0 [test_pins $scan_mode]
    }
    capture {
        # functional data into the scan flops with the resets bypassed, and the tester keeps both
        # resets released during capture cycles, so the bypass adds no path from a reset pin
        set_case_analysis 0 [get_ports scan_en]
        set_case_analysis 0 [test_pins $scan_mode]
        set_case_analysis 1 [get_ports {rst_n reg_rst_n}]
    }
    flow {
        # placement and repair see scan and functional paths alike, so shift paths get their hold repair
        # too. The scan mode bit is static in every mode, so its paths are cut here rather than repaired.
        set scan_mode_cells [get_cells -quiet -hierarchical u_tap*test_mode*]
        if {[llength $scan_mode_cells] > 0} {
            set_false_path -from $scan_mode_cells
        }
    }
}

# drivers and loads
# The clock pins stand under the southern slices, 130 um from the first place where the tile can put a cell,
# so each is driven by the largest driver that the port budgets allow (BUFx8). The integration notes state it.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {clk reg_clk tck}]
set_load 4.0 [all_outputs]

# request and completion links
set outside [at_mean_arrival clk]
set request_in [get_ports {req_valid req_data* cpl_ready}]
set request_out [get_ports {cpl_valid cpl_data* cpl_tag* cpl_count* cpl_status* req_ready}]
set_input_delay {*}$outside -max [expr {0.45 * $core_period}] $request_in
set_input_delay {*}$outside -min 0 $request_in
set_output_delay {*}$outside -max [expr {0.45 * $core_period}] $request_out
set_output_delay {*}$outside -min 0 $request_out

# memory links
set memory_in [get_ports {nf_ready fill_valid fill_data* fill_id* fill_beat* fill_last wb_ready}]
set memory_out [get_ports {nf_valid nf_addr* nf_id* fill_ready wb_valid wb_data* wb_addr* wb_beat* wb_last}]
set_input_delay {*}$outside -max [expr {0.55 * $core_period}] $memory_in
set_input_delay {*}$outside -min 0 $memory_in
set_output_delay {*}$outside -max [expr {0.55 * $core_period}] $memory_out
set_output_delay {*}$outside -min 0 $memory_out

# register port
set register_outside [at_mean_arrival reg_clk]
set register_in [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_out [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$register_outside -max [expr {0.40 * $register_period}] $register_in
set_input_delay {*}$register_outside -min 0 $register_in
set_output_delay {*}$register_outside -max [expr {0.40 * $register_period}] $register_out
set_output_delay {*}$register_outside -min 0 $register_out

# test access port
# tdo leaves on the falling edge of tck and the tester samples it on the next rising edge.
set test_outside [at_mean_arrival tck]
set_input_delay {*}$test_outside -max [expr {0.40 * $test_period}] [get_ports {tms tdi}]
set_input_delay {*}$test_outside -min 0 [get_ports {tms tdi}]
set_output_delay {*}$test_outside -max [expr {0.20 * $test_period}] [get_ports tdo]
set_output_delay {*}$test_outside -min 0 [get_ports tdo]

# scan ports and scan enable, from the tester on the core clock
set scan_in [get_ports {scan_in* scan_en}]
set_input_delay {*}$outside -max [expr {0.40 * $core_period}] $scan_in
set_input_delay {*}$outside -min 0 $scan_in

# Every chain ends on a slice's lockup latch, which opens while clk is low, so scan_out is timed from the
# falling edge with the same share of the period outside.
set_output_delay {*}$outside -clock_fall -max [expr {0.40 * $core_period}] [get_ports scan_out*]
set_output_delay {*}$outside -clock_fall -min 0 [get_ports scan_out*]

# The scan ports and the enable carry data only in shift, whose clock is seven core periods long. The
# flow's own mode times everything at the core period, so it gives their paths those seven periods and
# repair spends no cells on them. Hold stays at the launch edge, and shift times them at 5 ns.
if {$mode eq "flow"} {
    set shift_cycles [expr {int(5000 / $core_period)}]
    set_multicycle_path -setup $shift_cycles -from [get_ports {scan_in* scan_en}]
    set_multicycle_path -hold [expr {$shift_cycles - 1}] -from [get_ports {scan_in* scan_en}]
    set_multicycle_path -setup $shift_cycles -to [get_ports scan_out*]
    set_multicycle_path -hold [expr {$shift_cycles - 1}] -to [get_ports scan_out*]

    # A chain changes between clk and reg_clk through a lockup latch, and that hop shifts only in shift mode,
    # where the two clocks come from one source. The latches exist once the chains are stitched, so the
    # constraints read before that find none.
    set lockups [get_pins -quiet scan_lockup_*/Q]
    if {[llength $lockups] > 0} {
        set_false_path -setup -from [get_clocks clk] -through $lockups -to [get_clocks reg_clk]
        set_false_path -setup -from [get_clocks reg_clk] -through $lockups -to [get_clocks clk]
    }
}

# The tester drives scan_in and samples scan_out only while it shifts, so setup through them is cut in the
# other modes. Hold stays timed.
if {$mode in {func capture bist}} {
    set_false_path -setup -from [get_ports scan_in*] -to [get_clocks clk]
    set_false_path -setup -to [get_ports scan_out*]
}

# A chain that starts in the register port makes its scan input a crossing into reg_clk outside shift. The
# input changes only at the 5 ns shift clock, so that crossing is bounded by its period. Which chains start
# there depends on the stitch.
if {$mode ne "shift"} {
    set register_ends {}
    set nets [get_nets -quiet scan_in*]
    for {set depth 0} {$depth < 12 && [llength $nets] > 0} {incr depth} {
        set next {}
        foreach pin [get_pins -quiet -of_objects $nets -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            if {[regexp {^(BUF|HB)} [get_property $cell ref_name]]} {
                lappend next {*}[get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
            } elseif {[string match u_regport* [get_full_name $pin]]} {
                lappend register_ends $pin
            }
        }
        set nets $next
    }
    if {[llength $register_ends] > 0} {
        set_max_delay -ignore_clock_latency -from [get_ports scan_in*] -to $register_ends 5000
    }
}
if {$mode eq "flow"} {
    # scan_en reaches the register port's flops only in shift, where clk and reg_clk come from one source
    set_false_path -setup -from [get_ports scan_en] -to [get_clocks reg_clk]
}

# resets
# outside the scan modes each reset is asynchronous and enters through a two-flop synchronizer, whose
# first stage gets one period of its own clock. In shift the bypass makes them tester inputs.
if {$mode eq "shift"} {
    set_input_delay {*}$outside -max [expr {0.40 * $core_period}] [get_ports rst_n]
    set_input_delay {*}$outside -min 0 [get_ports rst_n]
    set_input_delay {*}$register_outside -max [expr {0.40 * $register_period}] [get_ports reg_rst_n]
    set_input_delay {*}$register_outside -min 0 [get_ports reg_rst_n]
} elseif {$mode ne "capture"} {
    set_max_delay -ignore_clock_latency -from [get_ports rst_n] $core_period
    set_false_path -hold -from [get_ports rst_n]
    set_max_delay -ignore_clock_latency -from [get_ports reg_rst_n] $register_period
    set_false_path -hold -from [get_ports reg_rst_n]
}

# the test reset clears the TAP asynchronously, and the tester releases it with tck held still.
set_max_delay -ignore_clock_latency -from [get_ports trst_n] [expr {0.25 * $test_period}]
set_false_path -hold -from [get_ports trst_n]

# clock crossings
# Every crossing goes through a two-flop synchronizer or is held data qualified by one, and the register port
# learns of a core reset through its own synchronizer of rst_n. Each direction is bounded by the faster clock's
# period, so held data settles before its qualifier has passed the synchronizer, and its hold check is cut.
set crossings [list \
    clk reg_clk $core_period \
    reg_clk clk $core_period \
    clk tck $core_period \
    tck clk $core_period]
foreach {from to bound} $crossings {
    if {$mode eq "shift" && $from in {clk reg_clk} && $to in {clk reg_clk}} {
        continue
    }
    set_max_delay -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to] $bound
    set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}

# In shift the tester drives clk and reg_clk from one source, so the paths between them are timed. Only the
# chains' hops through the lockup latches carry data there: scan_en selects the scan input of every flop, and
# the functional crossings into the flops' data pins carry nothing, so their hold checks are cut.
proc data_pins_of {clock} {
    set pins {}
    foreach pin [all_registers -clock [get_clocks $clock] -data_pins] {
        if {[get_property $pin lib_pin_name] eq "D" && ![string match scan_lockup_* [get_full_name $pin]]} {
            lappend pins $pin
        }
    }
    return $pins
}
if {$mode eq "shift"} {
    set_false_path -hold -from [get_clocks reg_clk] -to [data_pins_of clk]
    set_false_path -hold -from [get_clocks clk] -to [data_pins_of reg_clk]
}
