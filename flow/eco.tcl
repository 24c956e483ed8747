# ============================================================================
# eco.tcl  Slew and hold repair on the routed database by Vt swaps
# ============================================================================
# Repair at global route works on estimated wire, and after extraction a
# few long nets of the return bus miss the 320 ps transition limit at SS.
# An LVT or RVT cell and its SLVT twin share one layout apart from the
# threshold implant, so swapping the driver of such a net to SLVT changes
# no placement and no wire.
#
# extract_parasitics drops the router's patches from the wires, so the
# swaps are chosen in one session (TMC_ECO_STEP = choose) and applied to a
# fresh copy of the routed database in a second (TMC_ECO_STEP = apply).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
source $::env(TMC_ROOT)/flow/timing_report.tcl

set db     [ord::get_db]
set report $::env(REPORTS_DIR)/5_4_eco.rpt
set swaps  $::env(OBJECTS_DIR)/5_4_eco_swaps.txt

# ----------------------------------------------------------------------------
# Apply
# ----------------------------------------------------------------------------
if {$::env(TMC_ECO_STEP) eq "apply"} {
    set block [ord::get_db_block]
    set count 0
    set stream [open $swaps]
    foreach line [split [read $stream] "\n"] {
        if {$line eq ""} continue
        if {![regexp {^(\S+) (\S+)$} $line -> name master]} {
            error "eco.tcl: unreadable line '$line' in $swaps"
        }
        set inst [$block findInst $name]
        set twin [$db findMaster $master]
        if {$inst eq "NULL" || $twin eq "NULL"} {
            error "eco.tcl: cannot swap $name to $master"
        }
        $inst swapMaster $twin
        incr count
    }
    close $stream
    puts "ECO: $count drivers swapped in the routed database"
    write_db $::env(RESULTS_DIR)/5_4_eco.odb
    exit
}

close [open $report w]

# ----------------------------------------------------------------------------
# Extracted parasitics at both corners
# ----------------------------------------------------------------------------
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(OBJECTS_DIR)/5_4_eco.spef
write_spef $spef
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}
report_corners $::env(REPORTS_DIR)/5_4_eco_timing.rpt "extracted, before the swaps"

# ----------------------------------------------------------------------------
# Drivers of pins over the slew limit
# ----------------------------------------------------------------------------
proc slew_violators {} {
    set file $::env(OBJECTS_DIR)/5_4_eco_slew.rpt
    report_check_types -max_slew -violators > $file
    set pins {}
    set stream [open $file]
    foreach line [split [read $stream] "\n"] {
        if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    close $stream
    return [lsort -unique $pins]
}

proc slew_driver {pin_name} {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
    }
    if {$pin eq ""} { return "" }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} { return "" }
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} { return [$driver getInst] }
    }
    return ""
}

set swapped {}
for {set round 1} {$round <= 3} {incr round} {
    set pins [slew_violators]
    set out [open $report a]
    puts $out "round $round: [llength $pins] pins over the slew limit"
    set changed 0
    foreach pin $pins {
        set inst [slew_driver $pin]
        if {$inst eq ""} {
            puts $out "  $pin: no driving cell"
            continue
        }
        set master [[$inst getMaster] getName]
        if {![regexp {^(.+)_ASAP7_75t_(L|R)$} $master -> base]} {
            puts $out "  $pin: driver [$inst getName] is $master, left"
            continue
        }
        set twin [$db findMaster ${base}_ASAP7_75t_SL]
        if {$twin eq "NULL"} {
            puts $out "  $pin: no SLVT twin of $master"
            continue
        }
        $inst swapMaster $twin
        lappend swapped [list [$inst getName] ${base}_ASAP7_75t_SL]
        puts $out "  $pin: driver [$inst getName] $master to ${base}_ASAP7_75t_SL"
        incr changed
    }
    close $out
    if {$changed == 0} break
}

set left [slew_violators]
set out [open $report a]
puts $out "swapped [llength $swapped] drivers, [llength $left] pins over the limit left: $left"
close $out
puts "ECO: [llength $swapped] drivers swapped to SLVT, [llength $left] slew violations left"

# Drivers whose nets stay over the limit are split by the routing ECO
# (flow/eco_route.tcl)
set split [dict create]
foreach pin $left {
    set inst [slew_driver $pin]
    if {$inst ne ""} { dict set split [$inst getName] 1 }
}
set stream [open $::env(OBJECTS_DIR)/5_4_eco_split.txt w]
foreach name [dict keys $split] { puts $stream $name }
close $stream

# ----------------------------------------------------------------------------
# Hold at FF by slower twins
# ----------------------------------------------------------------------------
# Hold repair meets its margin on estimated wire, and extraction can leave
# an endpoint just under it, where two leaves of the tree lie far apart in
# arrival. A cell of the data path, from the endpoint back to the launching
# flip-flop, goes to its slower twin (SLVT to LVT, LVT to RVT), which shares
# its layout. A swap that takes setup at SS below its value before this
# step, or below zero, is undone.
set hold_margin 3.0
set setup_floor [expr {min([sta::worst_slack_cmd max], 0.0)}]
set out [open $report a]
puts $out "hold: endpoints under $hold_margin ps at FF, setup floor [format %.1f [expr {$setup_floor * 1e12}]] ps"

proc hold_slack {name} {
    set ends [find_timing_paths -path_delay min -endpoint_path_count 1 \
        -to [get_pins [string map {[ \\[ ] \\]} $name]]]
    if {[llength $ends] == 0} { return 1.0 }
    return [[lindex $ends 0] slack]
}

# Endpoints and the cells of their data paths, nearest the endpoint first.
# A swap rebuilds the timing graph, so paths are read before any swap.
set targets {}
foreach end [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 -slack_max $hold_margin] {
    set cells {}
    foreach pin [lrange [[$end path] pins] 1 end] {
        if {[get_property $pin direction] ne "output"} continue
        set cell [get_cells -of_objects $pin]
        lappend cells [sta::sta_to_db_inst $cell]
        if {[llength [get_pins -quiet -of_objects $cell -filter "is_clock==1"]]} break
    }
    lappend targets [list [get_full_name [$end pin]] $cells]
}

set held 0
foreach target $targets {
    lassign $target name cells
    set before [hold_slack $name]
    set slack $before
    foreach inst $cells {
        if {$slack * 1e12 >= $hold_margin} break
        set master [[$inst getMaster] getName]
        if {![regexp {^(.+)_ASAP7_75t_(SL|L)$} $master -> base vt]} continue
        set twin [$db findMaster ${base}_ASAP7_75t_[expr {$vt eq "SL" ? "L" : "R"}]]
        if {$twin eq "NULL"} continue
        $inst swapMaster $twin
        set trial [hold_slack $name]
        if {$trial <= $slack || [sta::worst_slack_cmd max] < $setup_floor} {
            $inst swapMaster [$db findMaster $master]
            continue
        }
        set slack $trial
        lappend swapped [list [$inst getName] [$twin getName]]
        incr held
        puts $out "  $name: [$inst getName] $master to [$twin getName]"
    }
    puts $out [format "  %s: %.1f to %.1f ps" $name [expr {$before * 1e12}] [expr {$slack * 1e12}]]
}
set ends [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 -slack_max 0]
puts $out "hold: $held cells swapped, [llength $ends] endpoints under 0 ps left"
close $out
puts "ECO: $held cells swapped to slower twins for hold, [llength $ends] hold misses left"
report_corners $::env(REPORTS_DIR)/5_4_eco_timing.rpt "extracted, after the swaps" append

set stream [open $swaps w]
foreach entry $swapped {
    puts $stream [join $entry " "]
}
close $stream
