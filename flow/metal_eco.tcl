# ============================================================================
# metal_eco.tcl  Metal-only change on the routed database
# ============================================================================
# The change list (METAL_CHANGES) moves pins between nets with the procs
# below, and only the nets it touches are routed again. No cell is added,
# removed, moved, resized or swapped, and the fill stays, so the base
# layers of the signed-off database are kept.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_base.odb 6_0_base.sdc

set block [ord::get_db_block]
set touched {}

# ----------------------------------------------------------------------------
# Cells and wires of the base
# ----------------------------------------------------------------------------
proc metal_cells {block} {
    set rows {}
    foreach inst [$block getInsts] {
        lappend rows [list [$inst getName] [[$inst getMaster] getName] \
            {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    }
    return [lsort -index 0 $rows]
}

proc metal_wires {block} {
    set wires [dict create]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        dict set wires [$net getName] [list [$wire getId] [$wire length] [$wire count]]
    }
    return $wires
}

proc metal_unchanged {block base_cells} {
    set cells [metal_cells $block]
    if {[llength $cells] != [llength $base_cells]} {
        error "metal ECO: [llength $base_cells] cells in the base, [llength $cells] now"
    }
    set changed 0
    foreach base $base_cells cell $cells {
        if {$base ne $cell} {
            puts "Metal ECO: cell changed, base {$base}, now {$cell}"
            incr changed
        }
    }
    if {$changed > 0} { error "metal ECO: $changed cells changed" }
}

set base_cells [metal_cells $block]
set base_wires [metal_wires $block]
puts "Metal ECO: base has [llength $base_cells] cells, [dict size $base_wires] routed nets"

# ----------------------------------------------------------------------------
# Change commands
# ----------------------------------------------------------------------------
proc metal_instance {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "metal ECO: no instance $name" }
    return $inst
}

proc metal_pin {inst_name pin_name} {
    set iterm [[metal_instance $inst_name] findITerm $pin_name]
    if {$iterm eq "NULL"} { error "metal ECO: no pin $inst_name/$pin_name" }
    if {[$iterm getSigType] in {POWER GROUND}} { error "metal ECO: $inst_name/$pin_name is a supply pin" }
    return $iterm
}

proc metal_touch {net} {
    global touched
    if {[lsearch -exact $touched [$net getName]] < 0} { lappend touched [$net getName] }
}

# Tie cells, spares and their tie nets are dont_touch, which the database
# enforces on every connection, so the flag is lifted for one change.
proc metal_rewire {iterm net} {
    set inst  [$iterm getInst]
    set nets  [lsearch -all -inline -not -exact [list [$iterm getNet] $net] NULL]
    set kept  [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set flags [lmap item $nets { $item isDoNotTouch }]
    foreach item $nets { $item setDoNotTouch 0 }

    $iterm disconnect
    if {$net ne "NULL"} { $iterm connect $net }

    foreach item $nets flag $flags { $item setDoNotTouch $flag }
    $inst setDoNotTouch $kept
}

proc metal_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    return ""
}

# Cut a pin from its net
proc metal_cut {inst_name pin_name} {
    set iterm [metal_pin $inst_name $pin_name]
    set net [$iterm getNet]
    if {$net eq "NULL"} { error "metal ECO: $inst_name/$pin_name is on no net" }
    metal_touch $net
    metal_rewire $iterm NULL
    puts "Metal ECO: cut $inst_name/$pin_name from [$net getName]"
}

# Move a pin from its net, if any, to another net
proc metal_connect {inst_name pin_name net_name} {
    set iterm [metal_pin $inst_name $pin_name]
    set net [[ord::get_db_block] findNet $net_name]
    if {$net eq "NULL"} { error "metal ECO: no net $net_name" }
    set old [$iterm getNet]
    if {$old eq $net} { error "metal ECO: $inst_name/$pin_name is on $net_name already" }
    if {[$iterm isOutputSignal]} {
        set driver [metal_driver $net]
        if {$driver ne ""} { error "metal ECO: $net_name has a driver, $driver" }
    }

    if {$old ne "NULL"} { metal_touch $old }
    metal_touch $net
    metal_rewire $iterm $net
    set from [expr {$old eq "NULL" ? "no net" : [$old getName]}]
    puts "Metal ECO: $inst_name/$pin_name from $from to $net_name"
}

# Move a metal revision bit to the high or the low cell of its tie pair.
# A net left on the other output holds no load and no wire, so it goes.
proc metal_tie {wrapper value} {
    set block [ord::get_db_block]
    set outputs [dict create]
    foreach inst [$block getInsts] {
        if {![string match "$wrapper.*" [$inst getName]]} continue
        set master [[$inst getMaster] getName]
        if {[string match TIEHI* $master]} {
            set kind high
        } elseif {[string match TIELO* $master]} {
            set kind low
        } else {
            error "metal ECO: $wrapper holds [$inst getName], a $master"
        }
        if {[dict exists $outputs $kind]} { error "metal ECO: $wrapper holds two $kind cells" }
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} { dict set outputs $kind $iterm }
        }
    }
    if {[dict size $outputs] != 2} { error "metal ECO: $wrapper is not a tie pair" }
    if {$value ni {high low}} { error "metal ECO: $wrapper, value $value is neither high nor low" }

    set target [dict get $outputs $value]
    set source [dict get $outputs [expr {$value eq "high" ? "low" : "high"}]]
    set net [$source getNet]
    if {$net eq "NULL"} { error "metal ECO: $wrapper is $value already" }
    set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    if {$loads < 1} { error "metal ECO: $wrapper drives no load" }

    set spare [$target getNet]
    if {$spare ne "NULL"} {
        if {[llength [$spare getITerms]] != 1 || [llength [$spare getBTerms]] != 0 || [$spare getWire] ne "NULL"} {
            error "metal ECO: [$spare getName] on the $value cell of $wrapper is in use"
        }
        metal_rewire $target NULL
        $spare setDoNotTouch 0
        odb::dbNet_destroy $spare
    }
    metal_touch $net
    metal_rewire $source NULL
    metal_rewire $target $net
    puts "Metal ECO: $wrapper to $value, [$net getName] with $loads loads"
}

# ----------------------------------------------------------------------------
# Changes
# ----------------------------------------------------------------------------
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_global_routing_layer_adjustment M3 0.30

global_route -start_incremental
source $::env(METAL_CHANGES)
if {[llength $touched] == 0} { error "metal ECO: $::env(METAL_CHANGES) changes nothing" }
metal_unchanged $block $base_cells

# ----------------------------------------------------------------------------
# Route the touched nets again
# ----------------------------------------------------------------------------
# The fill cells stay in place: they carry no signal pin and block no
# routing track, and removing them would change the base layers.
foreach name $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "metal ECO: net $name is gone" }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

# On a routed database the router can stop on a pin of an untouched net
# that finds no access point among the wires around it (DRT-1231). The
# nets of such pins, listed by an earlier attempt, lose their wires too
# and are routed again; flow/metal.mk runs the stage again after a stop.
set reroute_file $::env(OBJECTS_DIR)/6_0_metal_reroute.txt
set rerouted {}
if {[file exists $reroute_file]} {
    set stream [open $reroute_file]
    set rerouted [lsort -unique [split [string trim [read $stream]] "\n"]]
    close $stream
}
foreach name $rerouted {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "metal ECO: net $name of $reroute_file is gone" }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "Metal ECO: [llength $rerouted] untouched nets routed again for pin access"
global_route -end_incremental

set args {}
append_env_var args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
set route_log $::env(REPORTS_DIR)/6_0_metal_route.log
set route_command [list detailed_route {*}$args \
                       -output_drc $::env(REPORTS_DIR)/6_0_metal_drc.rpt -verbose 1]
if {[catch {tee -file $route_log $route_command} message]} {
    set stream [open $route_log]
    set text [read $stream]
    close $stream
    set found 0
    foreach {line inst_name pin_name} [regexp -all -inline {Pin (\S+)/(\S+) does not have access point} $text] {
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ ""} $inst_name]] }
        if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL" || [[$inst findITerm $pin_name] getNet] eq "NULL"} {
            error "metal ECO: no net for $inst_name/$pin_name of DRT-1231"
        }
        set stream [open $reroute_file a]
        puts $stream [[[$inst findITerm $pin_name] getNet] getName]
        close $stream
        incr found
    }
    if {$found == 0} { error "metal ECO: detailed routing stopped, $message" }
    puts "Metal ECO: $found pins without an access point, their nets added to $reroute_file"
    exit 3
}

# Kept for inspection, since the routing takes most of the stage's time
write_db $::env(RESULTS_DIR)/6_0_metal_routed.odb

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
metal_unchanged $block $base_cells

set wires [metal_wires $block]
set others {}
foreach name [lsort -unique [concat [dict keys $base_wires] [dict keys $wires]]] {
    set before [expr {[dict exists $base_wires $name] ? [dict get $base_wires $name] : ""}]
    set after  [expr {[dict exists $wires $name] ? [dict get $wires $name] : ""}]
    if {$before ne $after && $name ni $touched} { lappend others $name }
}
foreach name $touched {
    set net [$block findNet $name]
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins > 1 && [$net getWire] eq "NULL"} { error "metal ECO: $name is not routed" }
    puts [format "Metal ECO: %-40s %3d pins" $name $pins]
}
foreach name $rerouted {
    if {[[$block findNet $name] getWire] eq "NULL"} { error "metal ECO: $name is not routed" }
}

# The router may move a neighbour's wire to clear a violation. That is
# still a metal-only change, so such nets are listed, not refused.
set stream [open $::env(REPORTS_DIR)/6_0_metal_nets.rpt w]
foreach name $touched  { puts $stream "changed $name" }
foreach name $rerouted { puts $stream "pin access $name" }
foreach name $others   { if {$name ni $rerouted} { puts $stream "neighbour $name" } }
close $stream
puts "Metal ECO: [llength $others] other nets routed again"

set violations 0
set stream [open $::env(REPORTS_DIR)/6_0_metal_drc.rpt]
foreach line [split [read $stream] "\n"] {
    if {[string match "violation type:*" $line]} { incr violations }
}
close $stream
if {$violations > 0} { error "metal ECO: $violations routing violations" }
puts "Metal ECO: [llength $base_cells] cells unchanged, [llength $touched] nets changed, no violation"

# The final report reads the filled database, as after the flow's fill
write_db $::env(RESULTS_DIR)/6_1_fill.odb
