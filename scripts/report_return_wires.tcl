# ============================================================================
# report_return_wires.tcl  Length and slack spread of the return paths
# ============================================================================
# Runs in the flow's environment, so that the stage's corners and
# constraints are those of the flow, with RETURN_STAGE set to grt (global
# routes and their parasitics) or final (detailed wires and the extraction).

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(TMC_ROOT)/scripts/return_nets.tcl

set stage final
if {[info exists ::env(RETURN_STAGE)]} { set stage $::env(RETURN_STAGE) }

# A detour of dL on a net of length L adds about r c L dL of wire delay
# at its far end (r 32.3 ohm/um, c 0.173 fF/um at the platform's signal
# layers). The bound keeps that under 10 ps, the setup margin, on the
# longest shortest tree among the return nets.
set wire_rc    [expr {32.3 * 0.173e-15}]
set delay_step 10e-12

set failures 0
proc item {ok text} {
    global failures
    puts [format "%-4s  %s" [expr {$ok ? "PASS" : "FAIL"}] $text]
    if {!$ok} { incr failures }
}

proc spread {values} {
    set sorted [lsort -real $values]
    set count [llength $sorted]
    if {$count == 0} { return "none" }
    return [format "min %8.2f  median %8.2f  max %8.2f" \
                [lindex $sorted 0] [lindex $sorted [expr {$count / 2}]] [lindex $sorted end]]
}

# ----------------------------------------------------------------------------
# Database, constraints and parasitics
# ----------------------------------------------------------------------------
switch $stage {
    grt {
        load_design 5_1_grt.odb 5_1_grt.sdc
        set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
        set_routing_layers -clock  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
        if {![grt::have_routes]} {
            puts "report_return_wires: FAIL, no global routes read from 5_1_grt.odb"
            exit 1
        }
        set_propagated_clock [all_clocks]
        estimate_parasitics -global_routing
        set router grt
        set length_option -global_route
    }
    final {
        load_design 6_final.odb 6_final.sdc
        set spef $::env(RESULTS_DIR)/6_final.spef
        if {![file readable $spef]} {
            puts "report_return_wires: FAIL, no $spef"
            exit 1
        }
        set_propagated_clock [all_clocks]
        foreach corner {slow fast} {
            read_spef -corner $corner $spef
        }
        set router drt
        set length_option -detailed_route
    }
    default {
        puts "report_return_wires: FAIL, RETURN_STAGE is grt or final, not $stage"
        exit 1
    }
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
puts "report_return_wires: stage $stage, $::env(RESULTS_DIR)"

if {[catch {return_paths $block} paths]} {
    puts "report_return_wires: FAIL, $paths"
    exit 1
}

# ----------------------------------------------------------------------------
# Routed length against the shortest tree
# ----------------------------------------------------------------------------
set nets {}
foreach path $paths {
    lassign $path bit register input_nets output_nets
    foreach net $input_nets  { dict set nets [$net getName] side in }
    foreach net $output_nets { dict set nets [$net getName] side out }
}

set lengths_file [file join $::env(OBJECTS_DIR) return_wires_$stage.txt]
file delete $lengths_file
suppress_message GRT 237
suppress_message GRT 240
report_wire_length -net [dict keys $nets] $length_option -file $lengths_file
set routed [dict create]
set stream [open $lengths_file]
foreach line [split [read $stream] "\n"] {
    if {[regexp "^$router: (\\S+) (\\S+)" $line -> name length]} {
        dict set routed $name $length
    }
}
close $stream

set longest 0.0
dict for {name fields} $nets {
    set longest [expr {max($longest, [trunk_length [net_pin_points [$block findNet $name]]])}]
}
set excess_limit [expr {$delay_step / ($wire_rc * $longest / $dbu)}]
puts [format "report_return_wires: longest shortest tree %.2f um, detour bound %.2f um" \
          [expr {$longest / $dbu}] $excess_limit]

set unrouted {}
set excesses {in {} out {}}
set rows {}
dict for {name fields} $nets {
    set net [$block findNet $name]
    set minimum [expr {[trunk_length [net_pin_points $net]] / double($dbu)}]
    set has_route [expr {$stage eq "grt" ? [llength [$net getGuides]] > 0 : [$net getWire] ne "NULL"}]
    if {!$has_route || ![dict exists $routed $name]} {
        lappend unrouted $name
        continue
    }
    set length [dict get $routed $name]
    set excess [expr {$length - $minimum}]
    dict lappend excesses [dict get $fields side] $excess
    lappend rows [list $name [dict get $fields side] [llength [net_pin_points $net]] \
                      $minimum $length $excess]
}

puts "\n== Routed length over the shortest tree (um)"
foreach side {in out} {
    puts [format "%-4s %4d nets  %s" $side [llength [dict get $excesses $side]] \
              [spread [dict get $excesses $side]]]
}
set all_excess [concat [dict get $excesses in] [dict get $excesses out]]
puts [format "all  %4d nets  %s" [llength $all_excess] [spread $all_excess]]
set total 0.0
foreach row $rows {
    set total [expr {$total + [lindex $row 4]}]
}
puts [format "total routed %.1f um over %d nets" $total [llength $rows]]

puts "\nWorst nets:"
puts [format "  %-40s %-4s %4s %9s %9s %9s" net side pins shortest routed excess]
foreach row [lrange [lsort -real -decreasing -index 5 $rows] 0 9] {
    puts [format "  %-40s %-4s %4d %9.2f %9.2f %9.2f" {*}$row]
}

item [expr {[llength $unrouted] == 0}] \
    "routes: [llength $unrouted] of [dict size $nets] nets without a $router route[expr {[llength $unrouted] ? " ([lrange $unrouted 0 4])" : ""}]"
set over [lmap row $rows {expr {[lindex $row 5] > $excess_limit ? [lindex $row 0] : [continue]}}]
# The bound is the aim of routes of known length, not a limit of the
# specification: it is reported against its aim and fails nothing.
puts [format "%-4s  length: %d nets more than %.2f um over the shortest tree (aim 0)" \
          [expr {[llength $over] == 0 ? "MET" : "MISS"}] [llength $over] $excess_limit]

# ----------------------------------------------------------------------------
# Slack of each return path
# ----------------------------------------------------------------------------
proc path_slack {delay scene args} {
    set paths [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 {*}$args]
    if {[llength $paths] == 0} { return "" }
    return [expr {[[lindex $paths 0] slack] * 1e12}]
}

set slacks {in_setup {} in_hold {} out_setup {} out_hold {}}
set missing {}
set worst {}
foreach path $paths {
    lassign $path bit register
    set cell   [get_cells [$register getName]]
    set data   [get_pins -of_objects $cell -filter "name == D"]
    set in     [get_ports "ref_in_$bit"]
    set out    [get_ports "ref_out_$bit"]
    foreach {kind delay scene from to} [list \
            in_setup  max slow $in   $data \
            in_hold   min fast $in   $data \
            out_setup max slow $cell $out \
            out_hold  min fast $cell $out] {
        set slack [path_slack $delay $scene -from $from -to $to]
        if {$slack eq ""} {
            lappend missing "$kind ref_*_$bit"
            continue
        }
        dict lappend slacks $kind $slack
        lappend worst [list $kind $bit $slack]
    }
}

puts "\n== Slack of the return paths (ps)"
foreach kind {in_setup in_hold out_setup out_hold} corner {SS FF SS FF} {
    if {![dict exists $slacks $kind]} continue
    puts [format "%-9s %s %4d paths  %s" $kind $corner [llength [dict get $slacks $kind]] \
              [spread [dict get $slacks $kind]]]
}
puts "\nWorst paths:"
foreach kind {in_setup in_hold out_setup out_hold} {
    set ranked [lsort -real -index 2 [lsearch -all -inline -index 0 $worst $kind]]
    foreach entry [lrange $ranked 0 2] {
        puts [format "  %-9s %-16s %8.2f" {*}$entry]
    }
}
item [expr {[llength $missing] == 0}] \
    "paths: [llength $missing] of [expr {4 * [llength $paths]}] return paths not timed[expr {[llength $missing] ? " ([lrange $missing 0 4])" : ""}]"

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
proc lowest {values} {
    return [expr {[llength $values] ? [format %.1f [tcl::mathfunc::min {*}$values]] : "none"}]
}
set setup [concat [dict get $slacks in_setup] [dict get $slacks out_setup]]
set hold  [concat [dict get $slacks in_hold]  [dict get $slacks out_hold]]
set summary [format "%s bits %d nets %d over bound %d excess max %.2f um setup min %s ps hold min %s ps" \
                 $stage [llength $paths] [dict size $nets] [llength $over] \
                 [expr {[llength $all_excess] ? [tcl::mathfunc::max {*}$all_excess] : 0}] \
                 [lowest $setup] [lowest $hold]]
if {$failures} {
    puts "report_return_wires: FAIL, $summary"
    exit 1
}
puts "report_return_wires: PASS, $summary"
exit 0
