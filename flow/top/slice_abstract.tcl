# stand-in views of vmap_slice from its planned outline and the slice flow's grid script, used until the slice
# flow writes its own. At the slow corner the timing arcs give each port 40% of the core clock, as the slice's
# constraints budget it.

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_verilog $::env(PORTS)
link_design vmap_slice

# outline
set margin 1.08
set width [expr {$::env(SLICE_CORE_WIDTH) + 2 * $margin}]
set height [expr {$::env(SLICE_CORE_HEIGHT) + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $width $height] \
    -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
source $platform/openRoad/make_tracks.tcl

# pins take the middle 150 um of the north edge, the core links west of the clock and the memory links
# east of it, so that the west slices' pins clear the top's SRAM row.
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports -quiet $pattern] {
            lappend names [get_name $port]
        }
    }
    return $names
}

proc spread {from to groups} {
    set counts [lmap group $groups {llength [port_names $group]}]
    set total [tcl::mathop::+ {*}$counts]
    set at $from
    foreach group $groups count $counts {
        set span [expr {($to - $from) * $count / double($total)}]
        set_io_pin_constraint -region [format "top:%.3f-%.3f" $at [expr {$at + $span}]] \
            -pin_names [port_names $group]
        set at [expr {$at + $span}]
    }
}

set middle [expr {$width / 2}]
spread [expr {$middle - 75.0}] [expr {$middle - 1.0}] {{cpl_*} {dsp_*} {ctl_* sts_* rst_n} {bist_* scan_* test_mode}}
set_io_pin_constraint -region [format "top:%.3f-%.3f" [expr {$middle - 0.5}] [expr {$middle + 0.5}]] -pin_names clk
spread [expr {$middle + 1.0}] [expr {$middle + 75.0}] {{fill_*} {nf_*} {wb_*}}
place_pins -hor_layers M4 -ver_layers M5 -min_distance 1 -min_distance_in_tracks

# supply straps as the slice flow makes them
source $::env(SLICE_FLOW)/pdn.tcl
pdngen

write_abstract_lef -bloat_occupied_layers $::env(OUT)/vmap_slice.lef

# ports by bus
set block [ord::get_db_block]
set buses {}
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$term getName]
    set index -1
    regexp {^(.*)\[([0-9]+)\]$} $name -> name index
    set direction [string tolower [$term getIoType]]
    if {![dict exists $buses $name] || $index > [lindex [dict get $buses $name] 1]} {
        dict set buses $name [list $direction $index]
    }
}

# liberty: the slow corner takes the budget, the faster ones a share of it
set header {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  leakage_power_unit : "1nW";
  pulling_resistance_unit : "1kohm";
  capacitive_load_unit (1, ff);
  nom_process : 1;
  nom_temperature : 100;
  nom_voltage : 0.63;
  default_max_transition : 320;
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_fall : 90;}
set bus_type {
  type (bus_WIDTH) {
    base_type : array;
    data_type : bit;
    bit_width : WIDTH;
    bit_from : HIGH;
    bit_to : 0;
    downto : true;
  }}
set cell {
    area : AREA;
    is_macro_cell : true;
    dont_use : true;
    dont_touch : true;
    interface_timing : true;}
set clock_pin {
      direction : input;
      clock : true;
      capacitance : 2.0;}
set input_pin {
      direction : input;
      capacitance : 1.0;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("ARC"); }
        fall_constraint (scalar) { values ("ARC"); }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("0"); }
        fall_constraint (scalar) { values ("0"); }
      }}
set output_pin {
      direction : output;
      max_capacitance : 40.0;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("ARC"); }
        cell_fall (scalar) { values ("ARC"); }
        rise_transition (scalar) { values ("25"); }
        fall_transition (scalar) { values ("25"); }
      }}

foreach {corner scale} {slow 1.0 typical 0.8 fast 0.65} {
    set arc [format %.1f [expr {0.40 * $::env(CORE_PERIOD) * $scale}]]
    set text {}
    append text "library (vmap_slice) \{"
    append text $header \n
    set widths [lmap {name info} $buses {expr {[lindex $info 1] + 1}}]
    foreach bits [lsort -unique -integer $widths] {
        if {$bits > 0} {
            append text [string map [list WIDTH $bits HIGH [expr {$bits - 1}]] $bus_type] \n
        }
    }
    set area [expr {$width * $height}]
    append text "  cell (vmap_slice) \{"
    append text [string map [list AREA [format %.1f $area]] $cell] \n
    dict for {name info} $buses {
        lassign $info direction index
        if {$name eq "clk"} {
            set body $clock_pin
        } elseif {$direction eq "input"} {
            set body [string map [list ARC $arc] $input_pin]
        } else {
            set body [string map [list ARC $arc] $output_pin]
        }
        if {$index >= 0} {
            append text "    bus ($name) \{\n      bus_type : bus_[expr {$index + 1}];$body\n    \}" \n
        } else {
            append text "    pin ($name) \{$body\n    \}" \n
        }
    }
    append text "  \}\n\}" \n
    set file [open $::env(OUT)/vmap_slice_$corner.lib w]
    puts -nonewline $file $text
    close $file
}
