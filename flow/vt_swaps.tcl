# ============================================================================
# vt_swaps.tcl  Slack queries and delay-cell swaps on return inputs
# ============================================================================

proc endpoint_slack {name delay} {
    set ends [find_timing_paths -path_delay $delay -endpoint_path_count 1 \
        -to [get_pins [string map {[ \\[ ] \\]} $name]]]
    if {[llength $ends] == 0} { return 1.0 }
    return [[lindex $ends 0] slack]
}

# Hold repair puts HB4xp67 delay cells on the return inputs, which run from
# the west pins to the pass-through register at mid-width. Where such a
# cell drives the long part of that wire, it adds up to 235 ps and 300 ps
# of slew at SS (run C4), which the two-instance check at SS pays for. Each
# delay cell on a return input path whose output slew at SS passes
# slew_limit goes to its SLVT twin, or else its LVT twin, where the
# endpoint keeps hold_margin (ps) and the worst hold stays above hold_floor
# (s); the worst output slew first. Returns the swaps, instance and master.
proc return_delay_cells {slew_limit hold_margin hold_floor out} {
    set delay_cells [dict create]
    foreach port [get_ports ref_in_*] {
        foreach end [find_timing_paths -from $port -path_delay max -endpoint_path_count 1] {
            set endpoint [get_full_name [$end pin]]
            foreach pin [[$end path] pins] {
                if {[get_property $pin direction] ne "output"} continue
                set cell [get_cells -of_objects $pin]
                if {![string match HB* [get_property $cell ref_name]]} continue
                set slew [get_property $pin slew_max]
                if {$slew > $slew_limit} {
                    dict set delay_cells [get_full_name $cell] [list [sta::sta_to_db_inst $cell] $endpoint $slew]
                }
            }
        }
    }
    puts $out "return inputs: [dict size $delay_cells] delay cells with more than $slew_limit ps of output slew at SS"
    set swaps {}
    foreach entry [lsort -real -decreasing -index 2 [dict values $delay_cells]] {
        lassign $entry inst endpoint slew
        if {[$inst isDoNotTouch]} continue
        set master [[$inst getMaster] getName]
        if {![regexp {^(.+)_ASAP7_75t_(L|R)$} $master -> base vt]} continue
        set twins [expr {$vt eq "R" ? {SL L} : {SL}}]
        foreach twin_vt $twins {
            set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_$twin_vt]
            if {$twin eq "NULL"} continue
            $inst swapMaster $twin
            if {[endpoint_slack $endpoint min] * 1e12 >= $hold_margin && [sta::worst_slack_cmd min] >= $hold_floor} {
                lappend swaps [list [$inst getName] [$twin getName]]
                puts $out [format "  %s (%.1f ps) %s to %s, hold at %s %.1f ps" [$inst getName] $slew \
                    $master [$twin getName] $endpoint [expr {[endpoint_slack $endpoint min] * 1e12}]]
                break
            }
            $inst swapMaster [[ord::get_db] findMaster $master]
        }
    }
    puts $out "return inputs: [llength $swaps] delay cells swapped to faster twins"
    return $swaps
}
