# macro clock pins off the clock net
# The builder would give the six macros a tree of their own, clocked well before the registers that take their
# read data, so they wait off the net and are hung on the register tree once it is built (see cts.tcl).
set block [ord::get_db_block]
set ::slice_macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        error "cts_prepare.tcl: clock pin of [$inst getName] is open"
    }
    lappend ::slice_macro_clocks [$inst getName] [$net getName]
    $pin disconnect
}
puts "cts_prepare.tcl: [expr {[llength $::slice_macro_clocks] / 2}] macro clock pins taken off the clock net"

# clock wires
set_wire_rc -clock -layer M5
