# ============================================================================
# check_liberty.tcl  Liberty models against the block's own timing
# ============================================================================

set tolerance 10.0
set load      10.0

set results build/flow/results
if {![info exists ::env(VIEWS_ODB)]} {
    foreach stage {6_final 5_route 4_cts} {
        if {[file exists $results/$stage.odb]} {
            set ::env(VIEWS_ODB) $results/$stage.odb
            break
        }
    }
}
set lib_dir build/views
if {[info exists ::env(VIEWS_LIB_DIR)]} { set lib_dir $::env(VIEWS_LIB_DIR) }
set report_dir build/own/views

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
# Each corner runs in a session of its own, as each model was written. The
# sessions take one thread, because path searches from a pin crash now and
# then in this OpenSTA when run on two.
if {![info exists ::env(LIBERTY_CORNER)]} {
    if {![info exists ::env(VIEWS_ODB)]} {
        puts "check_liberty: FAIL, no database with a clock tree"
        exit 1
    }
    puts "check_liberty: $::env(VIEWS_ODB) against $lib_dir"
    set failed {}
    foreach corner {SS TT FF} {
        set ::env(LIBERTY_CORNER) $corner
        set status [catch {exec openroad -exit -no_splash -threads 1 [info script] 2>@1} output]
        set lines [lsearch -all -inline -regexp [split $output "\n"] "^$corner "]
        puts [join $lines "\n"]
        if {$status || [llength $lines] == 0} {
            lappend failed $corner
        }
        if {![string match "$corner check_liberty: *" [lindex $lines end]]} {
            puts "$corner  FAIL  session    ended early:"
            puts [join [lrange [split $output "\n"] end-3 end] "\n"]
        }
    }
    unset ::env(LIBERTY_CORNER)
    if {[llength $failed]} {
        puts "check_liberty: FAIL at $failed"
        exit 1
    }
    puts "check_liberty: PASS"
    exit 0
}

set corner $::env(LIBERTY_CORNER)
set failures 0
proc item {name ok detail} {
    global corner failures
    puts [format "%s  %-4s  %-13s %s" $corner [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} { incr failures }
}
proc note {name detail} {
    global corner
    puts [format "%s  info  %-13s %s" $corner $name $detail]
}
proc verdict {} {
    global corner failures
    if {$failures} {
        puts "$corner check_liberty: FAIL, $failures items"
        exit 1
    }
    puts "$corner check_liberty: PASS"
    exit 0
}

# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------
# Arcs are keyed by pin, related pin, timing type and the pin's edge. A
# table on the load axis is taken at the check's output load.
proc table_at {index values x} {
    set n [llength $index]
    if {$n == 1} { return [lindex $values 0] }
    set i 1
    while {$i < $n - 1 && [lindex $index $i] < $x} { incr i }
    set x0 [lindex $index [expr {$i - 1}]]
    set x1 [lindex $index $i]
    set y0 [lindex $values [expr {$i - 1}]]
    set y1 [lindex $values $i]
    return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

set liberty $lib_dir/tawny_mc_[string tolower $corner].lib
if {![file readable $liberty]} {
    item model 0 "no $liberty"
    verdict
}
set model {}
set comment ""
set pin ""
set related ""
set type ""
set table ""
set index {}
set file [open $liberty]
while {[gets $file line] >= 0} {
    set line [string trim $line]
    if {[regexp {^comment\s*:\s*"([^"]*)"} $line -> text]} {
        set comment $text
    } elseif {[regexp {^pin\("([^"]+)"\)} $line -> pin]} {
        set related ""
    } elseif {[string match "timing()*" $line]} {
        set related ""
        set type combinational
    } elseif {[regexp {^related_pin\s*:\s*"([^"]+)"} $line -> related]} {
    } elseif {[regexp {^timing_type\s*:\s*(\w+)} $line -> type]} {
    } elseif {[regexp {^(rise_constraint|fall_constraint|cell_rise|cell_fall)\(} $line -> table]} {
        set index {0}
    } elseif {[regexp {^index_1\("([^"]+)"\)} $line -> numbers]} {
        set index [split [string map {" " ""} $numbers] ,]
    } elseif {[regexp {^values\("([^"]+)"\)} $line -> numbers] && $table ne ""} {
        set values [split [string map {" " ""} $numbers] ,]
        set edge [expr {[string match rise* $table] || $table eq "cell_rise" ? "rise" : "fall"}]
        if {$related ne "" && $type in {setup_rising setup_falling hold_rising hold_falling
                                         rising_edge falling_edge combinational}} {
            dict set model [list $pin $related $type $edge] [table_at $index $values $load]
        }
        set table ""
    }
}
close $file
if {[dict size $model] == 0} {
    item model 0 "no arcs read from $liberty"
    verdict
}

# ----------------------------------------------------------------------------
# Libraries, database, constraints
# ----------------------------------------------------------------------------
if {![info exists ::env(VIEWS_ODB)] || ![file exists $::env(VIEWS_ODB)]} {
    item database 0 "no database"
    verdict
}
set library $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {L R SL} {
    foreach file [glob $library/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_${vt}VT_${corner}_nldm_*.lib*] {
        read_liberty $file
    }
}
read_liberty $library/fakeregfile_128x64.lib

set odb_path $::env(VIEWS_ODB)
read_db $odb_path

# The model is timed from its pins, so the constraints may carry no driver
# and no load
set sdc build/views/tawny_mc_views.sdc
if {[info exists ::env(VIEWS_SDC)]} { set sdc $::env(VIEWS_SDC) }
if {![file readable $sdc]} {
    item constraints 0 "no $sdc"
    verdict
}
set file [open $sdc]
set drivers [regexp -line {^\s*set_(driving_cell|drive|load)\M} [read $file]]
close $file
item constraints [expr {!$drivers}] \
    "$sdc [expr {$drivers ? "sets a driver or a load" : "sets no driver and no load"}]"

unset -nocomplain ::env(TMC_SCAN_FREE)
set ::clock_tree_built 1
read_sdc $sdc

# The output load is set before the parasitics, as in the flow
set_load $load [all_outputs]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
set spef [file rootname $odb_path].spef
if {[info exists ::env(VIEWS_SPEF)]} { set spef $::env(VIEWS_SPEF) }
if {[file exists $spef]} {
    read_spef $spef
    set parasitics "extracted, [file tail $spef]"
} elseif {[info exists ::env(VIEWS_SPEF)]} {
    item parasitics 0 "no $spef"
    verdict
} else {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "estimated from placement, clock wire on M5"
}
note parasitics $parasitics

# The model must come from this database and parasitics, and be newer
set expected "$corner from [file tail $odb_path], $parasitics"
set fresh [expr {[file mtime $liberty] >= [file mtime $odb_path]}]
item source [expr {$comment eq $expected && $fresh}] \
    "model '$comment'[expr {$fresh ? "" : ", older than the database"}]"

# ----------------------------------------------------------------------------
# Block timing
# ----------------------------------------------------------------------------
# The model is written without the derates and port delays of the
# constraints, so the block is timed the same way: inputs arrive at the
# clock edge, outputs are required at it, and the output load is fixed.
unset_timing_derate
set inputs  [all_inputs -no_clocks]
set outputs [all_outputs]
set timed {}
set early {}

# Timing check pins in the fanout of each input and their clocks, so that
# each search visits those endpoints alone. The graph is timed once before
# it is walked.
proc fanout_checks {port} {
    set start [lindex [[sta::get_port_pin $port] vertices] 0]
    set seen [dict create $start 1]
    set level [list $start]
    set ends {}
    set clocks {}
    while {[llength $level]} {
        set next {}
        foreach vertex $level {
            set edges [$vertex in_edge_iterator]
            set check 0
            while {[$edges has_next]} {
                set edge [$edges next]
                if {[regexp {setup|hold|recovery|removal} [$edge role]]} {
                    set check 1
                    foreach clock [get_property [[$edge from] pin] clocks] {
                        dict set clocks [get_name $clock] 1
                    }
                }
            }
            $edges finish
            if {$check} { lappend ends [$vertex pin] }
            set edges [$vertex out_edge_iterator]
            while {[$edges has_next]} {
                set edge [$edges next]
                if {[$edge role] ni {wire combinational} || [$edge is_disabled_constant]} continue
                set to [$edge to]
                if {![dict exists $seen $to]} {
                    dict set seen $to 1
                    lappend next $to
                }
            }
            $edges finish
        }
        set level $next
    }
    return [list $ends [dict keys $clocks]]
}
sta::worst_slack_cmd max
set cones {}
foreach port $inputs {
    dict set cones [get_full_name $port] [fanout_checks $port]
}

proc edge_name {edge} { expr {$edge eq "^" ? "rising" : "falling"} }
proc ps {seconds} { expr {$seconds * 1e12} }

foreach clock [all_clocks] {
    set clock_name [get_name $clock]

    # Input to register: setup = data - clock + setup time,
    # hold = clock - data + hold time, the largest over the paths. Paths
    # come in slack order, which a maximum delay that ignores the clock
    # sets apart from this order, so every endpoint of the cone is read
    # (ten a group left inst_id 16.7 ps short at TT in run V9).
    set_input_delay 0 -clock $clock $inputs
    foreach port $inputs {
        set name [get_full_name $port]
        lassign [dict get $cones $name] ends clocks
        if {$clock_name ni $clocks} continue
        foreach edge {rise fall} {
            foreach end [find_timing_paths -${edge}_from $port -to $ends -path_delay min_max \
                             -group_path_count [expr {max(10, [llength $ends])}]] {
                if {!([$end is_check] || [$end is_path_delay])} continue
                set target [$end target_clk]
                if {$target eq "NULL" || [get_name $target] ne $clock_name} continue
                set data   [ps [$end data_arrival_time]]
                set latency [ps [$end target_clk_delay]]
                set margin [ps [$end margin]]
                if {[$end min_max] eq "max"} {
                    set type setup_[edge_name [[$end target_clk_edge] transition]]
                    set value [expr {$data - $latency + $margin}]
                } else {
                    set type hold_[edge_name [[$end target_clk_edge] transition]]
                    set value [expr {$latency - $data + $margin}]
                }
                set key [list $name $clock_name $type $edge]
                if {![dict exists $timed $key] || [dict get $timed $key] < $value} {
                    dict set timed $key $value
                }
            }
        }
    }
    unset_input_delay -clock $clock $inputs

    # Register to output: the latest arrival after the launching edge
    set_output_delay 0 -clock $clock $outputs
    set period [get_property $clock period]
    foreach port $outputs {
        set name [get_full_name $port]
        foreach edge {rise fall} {
            foreach end [find_timing_paths -from $clock -${edge}_to $port -path_delay min_max] {
                if {![$end is_output_delay]} continue
                set path [$end path]
                if {![regexp {^\S+ \S+ \S+ \S+ ([v^])} [$path tag] -> launch]} {
                    item tag 0 "unread path tag '[$path tag]' at $name"
                    continue
                }
                set value [expr {[ps [$path arrival]] - ($launch eq "^" ? 0.0 : $period / 2)}]
                set key [list $name $clock_name [edge_name $launch]_edge $edge]
                if {[$end min_max] eq "max"} {
                    dict set timed $key $value
                } else {
                    dict set early $key $value
                }
            }
        }
    }

    # Input to output without a register
    set_input_delay 0 -clock $clock $inputs
    foreach end [find_timing_paths -from $inputs -to $outputs -path_delay max \
                     -group_path_count 100000 -endpoint_path_count 1000 -unique_paths_to_endpoint] {
        set path  [$end path]
        set start [get_full_name [[$path start_path] pin]]
        set edge  [expr {[$end end_transition] eq "^" ? "rise" : "fall"}]
        set key   [list [get_full_name [$end pin]] $start combinational $edge]
        set value [ps [$path arrival]]
        if {![dict exists $timed $key] || [dict get $timed $key] < $value} {
            dict set timed $key $value
        }
    }
    unset_input_delay -clock $clock $inputs
    unset_output_delay -clock $clock $outputs
}

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
file mkdir $report_dir
set report [open $report_dir/liberty_[string tolower $corner].rpt w]
puts $report [format "%-24s %-9s %-14s %-4s %10s %10s %8s" pin related type edge model timed diff]
set rows {}
set only_model {}
set only_timed {}
dict for {key value} $model {
    if {![dict exists $timed $key]} {
        lappend only_model $key
        continue
    }
    set diff [expr {$value - [dict get $timed $key]}]
    lappend rows [list {*}$key $value [dict get $timed $key] $diff]
}
dict for {key value} $timed {
    if {![dict exists $model $key]} { lappend only_timed $key }
}
set ranked [lsort -real -decreasing -index 7 [lmap row $rows {concat $row [expr {abs([lindex $row 6])}]}]]
foreach row $ranked {
    puts $report [format "%-24s %-9s %-14s %-4s %10.2f %10.2f %8.2f" {*}[lrange $row 0 6]]
}
foreach key $only_model { puts $report "[join $key] model only" }
foreach key $only_timed { puts $report "[join $key] timed only" }
close $report

# One verdict for each kind of arc
set groups {
    setup         {setup_rising setup_falling}
    hold          {hold_rising hold_falling}
    clock-output  {rising_edge falling_edge}
    combinational {combinational}
}
dict for {group types} $groups {
    set count 0
    set worst 0.0
    set worst_row {}
    foreach row $rows {
        if {[lindex $row 2] ni $types} continue
        incr count
        if {abs([lindex $row 6]) >= abs($worst)} {
            set worst [lindex $row 6]
            set worst_row $row
        }
    }
    if {$count == 0} {
        set present [llength [lsearch -all -index 2 -regexp [concat $only_model $only_timed] [join $types |]]]
        item $group [expr {$present == 0}] \
            [expr {$present ? "$present arcs on one side only" : "none in the model or the block"}]
        continue
    }
    lassign $worst_row pin related type edge model_value timed_value
    item $group [expr {abs($worst) <= $tolerance}] \
        [format "%d arcs, worst %+.1f ps (%s %s %s %s: model %.1f, block %.1f)" \
             $count $worst $pin $edge $type $related $model_value $timed_value]
}
item coverage [expr {[llength $only_model] == 0 && [llength $only_timed] == 0}] \
    "[llength $only_model] arcs only in the model, [llength $only_timed] only in the block timing [lrange [concat $only_model $only_timed] 0 1]"

# Worst arcs
foreach row [lrange $ranked 0 4] {
    note worst [format "%-18s %-8s %-13s %-4s  model %7.1f  block %7.1f  %+6.1f ps" {*}[lrange $row 0 6]]
}

# A clock-to-output arc holds one value, the latest arrival, which hold
# checks outside also take
foreach {label pattern} {outputs * "return outputs" ref_out_*} {
    set spread 0.0
    set spread_pin ""
    dict for {key value} $early {
        if {[string match $pattern [lindex $key 0]] && [dict exists $timed $key]} {
            set gap [expr {[dict get $timed $key] - $value}]
            if {$gap > $spread} {
                set spread $gap
                set spread_pin [lindex $key 0]
            }
        }
    }
    note earliest [format "%s arrive up to %.1f ps before their arc value %s" $label $spread $spread_pin]
}

verdict
