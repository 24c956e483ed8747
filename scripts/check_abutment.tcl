# ============================================================================
# check_abutment.tcl  Return bus across two abutted instances
# ============================================================================

set skew 20.0
if {[info exists ::env(ABUT_SKEW)]} { set skew $::env(ABUT_SKEW) }
set lib_dir build/views
if {[info exists ::env(VIEWS_LIB_DIR)]} { set lib_dir $::env(VIEWS_LIB_DIR) }
set lef build/views/tawny_mc.lef
if {[info exists ::env(VIEWS_LEF)]} { set lef $::env(VIEWS_LEF) }
set work build/own/views
file mkdir $work

# Return bus bits, west edge to east edge
set return_bits [list valid]
for {set bit 0} {$bit < 8} {incr bit} { lappend return_bits "tag\[$bit\]" }
for {set bit 0} {$bit < 256} {incr bit} { lappend return_bits "data\[$bit\]" }

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
# Each corner runs in a session of its own, with that corner's model alone
if {![info exists ::env(ABUT_CORNER)]} {
    puts "check_abutment: models in $lib_dir, $skew ps between the clock pins"
    set failed {}

    # The bus only abuts when every bit leaves at the y and on the layer
    # where it enters. Each pin is taken at its first shape.
    set pins {}
    set width 0.0
    if {[file readable $lef]} {
        set file [open $lef]
        set pin ""
        while {[gets $file line] >= 0} {
            regexp {^\s*SIZE\s+(\S+)\s+BY} $line -> width
            regexp {^\s*PIN\s+(\S+)} $line -> pin
            regexp {^\s*LAYER\s+(\S+)} $line -> layer
            if {[string match ref_* $pin] && ![dict exists $pins $pin]
                && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
                dict set pins $pin [list $layer [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
            }
        }
        close $file
    }
    set misplaced {}
    foreach bit $return_bits {
        if {![dict exists $pins ref_in_$bit] || ![dict exists $pins ref_out_$bit]} {
            lappend misplaced $bit
            continue
        }
        lassign [dict get $pins ref_in_$bit]  in_layer  in_x  in_y
        lassign [dict get $pins ref_out_$bit] out_layer out_x out_y
        if {$in_layer ne $out_layer || abs($in_y - $out_y) > 0.001 || $in_x > 1.0 || $out_x < $width - 1.0} {
            lappend misplaced $bit
        }
    }
    set placed [expr {[llength $return_bits] - [llength $misplaced]}]
    set ok [expr {[llength $misplaced] == 0}]
    puts [format "LEF  %-4s  %-10s %d of %d return bits at one y and layer on both edges of %s %s" \
        [expr {$ok ? "PASS" : "FAIL"}] pins $placed [llength $return_bits] $lef [lrange $misplaced 0 3]]
    if {!$ok} { lappend failed LEF }

    foreach corner {SS FF} {
        set ::env(ABUT_CORNER) $corner
        set status [catch {exec sta -no_splash -exit -threads 2 [info script] 2>@1} output]
        set lines [lsearch -all -inline -regexp [split $output "\n"] "^$corner "]
        puts [join $lines "\n"]
        if {$status || [llength $lines] == 0} {
            lappend failed $corner
        }
        if {![string match "$corner check_abutment: *" [lindex $lines end]]} {
            puts "$corner  FAIL  session    ended early:"
            puts [join [lrange [split $output "\n"] end-3 end] "\n"]
        }
    }
    unset ::env(ABUT_CORNER)
    if {[llength $failed]} {
        puts "check_abutment: FAIL at $failed"
        exit 1
    }
    puts "check_abutment: PASS"
    exit 0
}

set corner $::env(ABUT_CORNER)
set failures 0
proc item {name ok detail} {
    global corner failures
    puts [format "%s  %-4s  %-10s %s" $corner [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} { incr failures }
}
proc note {name detail} {
    global corner
    puts [format "%s  info  %-10s %s" $corner $name $detail]
}
proc verdict {} {
    global corner failures
    if {$failures} {
        puts "$corner check_abutment: FAIL, $failures items"
        exit 1
    }
    puts "$corner check_abutment: PASS"
    exit 0
}

# ----------------------------------------------------------------------------
# Model and its ports
# ----------------------------------------------------------------------------
set liberty $lib_dir/tawny_mc_[string tolower $corner].lib
if {![file readable $liberty]} {
    item model 0 "no $liberty"
    verdict
}
set widths {}
set ports {}
set bus ""
set pin ""
set type ""
set file [open $liberty]
while {[gets $file line] >= 0} {
    if {[regexp {^\s*type\s*\("([^"]+)"\)} $line -> type]} {
    } elseif {[regexp {^\s*bit_width\s*:\s*(\d+)} $line -> width] && $type ne ""} {
        dict set widths $type $width
        set type ""
    } elseif {[regexp {^\s*bus\("([^"]+)"\)} $line -> bus]} {
        dict set ports $bus {}
    } elseif {[regexp {^\s*bus_type\s*:\s*"?([^";]+)} $line -> bus_type] && $bus ne ""} {
        dict set ports $bus [list [dict get $widths $bus_type]]
    } elseif {[regexp {^\s*pin\("([^"\[]+)"\)} $line -> pin]} {
        set bus ""
        dict set ports $pin {1}
    } elseif {[regexp {^\s*direction\s*:\s*(\w+)} $line -> direction]} {
        if {$bus ne "" && [llength [dict get $ports $bus]] == 1} {
            dict lappend ports $bus $direction
        } elseif {$bus eq "" && $pin ne "" && [llength [dict get $ports $pin]] == 1} {
            dict lappend ports $pin $direction
        }
    }
}
close $file
if {![dict exists $ports clk_core] || ![dict exists $ports ref_in_data] || ![dict exists $ports ref_out_data]} {
    item model 0 "$liberty has no clk_core or return bus"
    verdict
}

# ----------------------------------------------------------------------------
# Two-instance netlist
# ----------------------------------------------------------------------------
# u_west drives the return bus straight into u_east. Both clock pins hang
# on one clock port, and every other pin becomes a port of its own.
set top_ports {clk_core}
set declarations {"  input clk_core;"}
set wires {}
foreach instance {west east} {
    set connections($instance) {".clk_core(clk_core)"}
}
dict for {name shape} $ports {
    lassign $shape width direction
    set range [expr {$width > 1 ? "\[[expr {$width - 1}]:0\] " : ""}]
    if {$name eq "clk_core"} continue
    if {[regexp {^ref_in_(.*)$} $name -> field]} {
        lappend wires "  wire ${range}return_$field;"
        lappend connections(east) ".$name\(return_$field\)"
    } elseif {[regexp {^ref_out_(.*)$} $name -> field]} {
        lappend connections(west) ".$name\(return_$field\)"
    }
    foreach instance {west east} {
        if {($instance eq "west" && [string match ref_out_* $name])
            || ($instance eq "east" && [string match ref_in_* $name])} continue
        set port ${instance}_$name
        lappend top_ports $port
        lappend declarations "  [expr {$direction eq "output" ? "output" : "input"}] ${range}$port;"
        lappend connections($instance) ".$name\($port\)"
    }
}
set netlist $work/abutment_[string tolower $corner].v
set file [open $netlist w]
puts $file "module tawny_mc_pair ([join $top_ports {, }]);"
puts $file [join $declarations "\n"]
puts $file [join $wires "\n"]
foreach instance {west east} {
    puts $file "  tawny_mc u_$instance ([join $connections($instance) {, }]);"
}
puts $file "endmodule"
close $file

read_liberty $liberty
read_verilog $netlist
link_design tawny_mc_pair

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
# Period and uncertainty as the functional constraints state them
set file [open constraints/tawny_mc_func.sdc]
set sdc [read $file]
close $file
if {![regexp -line {^set core_period\s+([\d.]+)} $sdc -> period]
    || ![regexp -line {^set_clock_uncertainty -setup\s+([\d.]+)} $sdc -> setup_uncertainty]
    || ![regexp -line {^set_clock_uncertainty -hold\s+([\d.]+)} $sdc -> hold_uncertainty]} {
    item constraints 0 "no core period or uncertainty read from constraints/tawny_mc_func.sdc"
    verdict
}
# The clock is propagated, so that every arc is taken from the clock pins.
# An ideal clock would stand for the registers inside each model, and
# OpenSTA would then take the models' clock tree insertion off again.
# Its source pins are the two clock pins, each with its own latency.
set clock_pins [get_pins {u_west/clk_core u_east/clk_core}]
create_clock -name clk_core -period $period $clock_pins
set_propagated_clock [get_clocks clk_core]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk_core]
set_clock_uncertainty -hold  $hold_uncertainty  [get_clocks clk_core]
note clock "$period ps, uncertainty $setup_uncertainty ps setup and $hold_uncertainty ps hold, models without derates"

# ----------------------------------------------------------------------------
# Setup and hold across the bus
# ----------------------------------------------------------------------------
# The east clock pin is taken later and then earlier than the west one.
# A later capture clock is the hold case, an earlier one the setup case.
set receivers [get_pins u_east/ref_in_*]
set report $work/abutment_[string tolower $corner].rpt
close [open $report w]
foreach offset [list $skew [expr {-$skew}]] {
    set_clock_latency -source [expr {max($offset, 0)}]  [get_pins u_east/clk_core]
    set_clock_latency -source [expr {max(-$offset, 0)}] [get_pins u_west/clk_core]
    foreach side {max min} check {setup hold} {
        set worst ""
        set worst_pin ""
        set timed {}
        foreach end [find_timing_paths -to $receivers -path_delay $side \
                         -group_path_count [llength $receivers] -endpoint_path_count 1] {
            if {![$end is_check]} continue
            set pin [get_full_name [$end pin]]
            dict set timed $pin 1
            set slack [expr {[$end slack] * 1e12}]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
                set worst_pin $pin
            }
        }
        set label [format "%s %+g" $check $offset]
        if {$worst eq ""} {
            item $label 0 "no $check check reached u_east"
            continue
        }
        item $label [expr {$worst >= 0 && [dict size $timed] == [llength $receivers]}] \
            [format "worst slack %.1f ps at %s, %d of %d bits timed" $worst $worst_pin [dict size $timed] [llength $receivers]]
        sta::redirect_file_append_begin $report
        puts "# $check, east clock pin $offset ps"
        report_checks -to [get_pins $worst_pin] -path_delay $side -format full_clock_expanded \
            -fields {slew cap} -digits 1
        sta::redirect_file_end
    }
}

verdict
