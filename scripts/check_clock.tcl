# ============================================================================
# check_clock.tcl  Core clock insertion delay and skew by corner
# ============================================================================

set insertion_limit 350.0
set skew_limit      80.0

set results build/flow/results
if {![info exists ::env(CLOCK_ODB)]} {
    foreach stage {6_final 5_route 4_cts 3_place} {
        if {[file exists $results/$stage.odb]} {
            set ::env(CLOCK_ODB) $results/$stage.odb
            break
        }
    }
}

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
# Each corner runs in a session of its own, so that no latency mixes the
# slow and fast libraries.
if {![info exists ::env(CLOCK_CORNER)]} {
    puts "check_clock: $::env(CLOCK_ODB)"
    set failed {}
    foreach corner {SS FF} {
        set ::env(CLOCK_CORNER) $corner
        set status [catch {exec openroad -exit -no_splash -threads 3 [info script] 2>@1} output]
        set lines [lsearch -all -inline -regexp [split $output "\n"] "^$corner "]
        puts [join $lines "\n"]
        if {$status || [llength $lines] == 0} {
            lappend failed $corner
        }
        if {![string match "$corner check_clock: *" [lindex $lines end]]} {
            puts "$corner  FAIL  session    ended early:"
            puts [join [lrange [split $output "\n"] end-3 end] "\n"]
        }
    }
    unset ::env(CLOCK_CORNER)
    if {[llength $failed]} {
        puts "check_clock: FAIL at $failed"
        exit 1
    }
    puts "check_clock: PASS"
    exit 0
}

set corner $::env(CLOCK_CORNER)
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

# ----------------------------------------------------------------------------
# Libraries, database, constraints
# ----------------------------------------------------------------------------
set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {L R SL} {
    foreach file [glob $library/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_${vt}VT_${corner}_nldm_*.lib*] {
        read_liberty $file
    }
}
read_liberty $library/fakeregfile_128x64.lib

set odb_path $::env(CLOCK_ODB)
read_db $odb_path
set block [ord::get_db_block]

# Insertion delay is judged without the OCV derates of the SDC
set ::clock_tree_built 1
read_sdc constraints/tawny_mc_func.sdc
set_propagated_clock [all_clocks]
unset_timing_derate

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
set spef [file rootname $odb_path].spef
if {[info exists ::env(CLOCK_SPEF)]} { set spef $::env(CLOCK_SPEF) }
if {[file exists $spef]} {
    read_spef $spef
    note parasitics "extracted, $spef"
} else {
    # The tree is routed on M5 and above, so its wire is estimated on M5,
    # as the flow does, and not at the platform's 51 ohm/um
    set clock_layer M5
    if {[info exists ::env(CLOCK_WIRE_LAYER)]} { set clock_layer $::env(CLOCK_WIRE_LAYER) }
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    if {$clock_layer ne ""} { set_wire_rc -clock -layer $clock_layer }
    estimate_parasitics -placement
    note parasitics "estimated from placement, clock wire on [expr {$clock_layer eq "" ? "the platform's default" : $clock_layer}]"
}

# ----------------------------------------------------------------------------
# Clock pins of clk_core
# ----------------------------------------------------------------------------
# Walk the tree from the port through buffers, inverters and clock gates.
# The sinks are the clock pins of flip-flops, latches and SRAMs. A clock
# gate's own pin is a point inside the tree, held by the clock-gating checks
# and by insertion, so it is timed but left out of the skew.
set pins {}
set gates 0
set flops 0
set latches 0
set sram_pins 0
set buffers 0
set others {}
set depth 0
set level [list [[$block findBTerm clk_core] getNet]]
while {[llength $level]} {
    set next {}
    foreach net $level {
        # The tree builder leaves dummy loads with open outputs
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst   [$iterm getInst]
            set master [$inst getMaster]
            set name   [$master getName]
            set pin    [[$iterm getMTerm] getName]
            if {[$master isBlock] && $pin in {rclk wclk}} {
                lappend pins $iterm
                incr sram_pins
            } elseif {[string match "ICG*" $name]} {
                lappend pins $iterm
                incr gates
                lappend next [[$inst findITerm GCLK] getNet]
            } elseif {[regexp {^(BUF|INV|CKINV|HB)} $name]} {
                incr buffers
                lappend next [[$inst findITerm Y] getNet]
            } elseif {[regexp {^(SDF|DFF)} $name] && $pin eq "CLK"} {
                lappend pins $iterm
                incr flops
            } elseif {[regexp {^(DHL|DLL)} $name] && $pin eq "CLK"} {
                lappend pins $iterm
                incr latches
            } else {
                lappend others "[$inst getName]/$pin"
            }
        }
    }
    set level $next
    incr depth
}
note sinks "$flops flip-flops, $latches latches, $sram_pins SRAM clock pins; $gates clock gates, [llength $others] other loads [lrange $others 0 2]"
item tree [expr {$buffers > 0}] "$buffers buffers and inverters, $depth levels to the deepest sink"

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------
set latest   -1e30
set earliest 1e30
set sink_latest   -1e30
set sink_earliest 1e30
set sram_latest   -1e30
set sram_earliest 1e30
set sinks   0
set missing 0
foreach iterm $pins {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set arrival [get_property [sta::find_pin $name] arrival_max_rise]
    if {$arrival eq "" || abs($arrival) > 1e20} {
        incr missing
        continue
    }
    if {$arrival > $latest}   { set latest $arrival; set latest_pin $name }
    if {$arrival < $earliest} { set earliest $arrival; set earliest_pin $name }
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
        set sram_latest   [expr {max($sram_latest, $arrival)}]
        set sram_earliest [expr {min($sram_earliest, $arrival)}]
    }
    if {![string match "ICG*" [$master getName]]} {
        incr sinks
        if {$arrival > $sink_latest}   { set sink_latest $arrival }
        if {$arrival < $sink_earliest} { set sink_earliest $arrival; set sink_earliest_pin $name }
    }
}
set count [expr {[llength $pins] - $missing}]
item arrivals [expr {$missing == 0 && $sinks > 0}] "$count of [llength $pins] clock pins timed from clk_core, $sinks of them sinks"
if {$sinks == 0} {
    puts "$corner check_clock: FAIL"
    exit 1
}

item insertion [expr {$latest <= $insertion_limit}] \
    [format "%.1f ps at %s (%.0f)" $latest $latest_pin $insertion_limit]
note earliest [format "%.1f ps at %s" $sink_earliest $sink_earliest_pin]
if {$sram_pins} {
    note srams [format "%.1f to %.1f ps over %d clock pins" $sram_earliest $sram_latest $sram_pins]
}

# Skew over the sinks and over every clock pin
set pin_skew [expr {$latest - $earliest}]
set skew     [expr {$sink_latest - $sink_earliest}]
note "all pins" [format "%.1f ps of skew over %d clock pins, clock gates included (earliest %.1f ps at %s)" \
    $pin_skew $count $earliest $earliest_pin]
item skew [expr {$skew <= $skew_limit}] \
    [format "%.1f ps over %d sinks (%.0f)" $skew $sinks $skew_limit]

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$failures} {
    puts "$corner check_clock: FAIL, $failures items"
    exit 1
}
puts "$corner check_clock: PASS"
exit 0
