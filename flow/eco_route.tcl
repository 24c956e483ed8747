# ============================================================================
# eco_route.tcl  Nets over the slew limit split, clock moves, on the routed
#                database
# ============================================================================
# A net that the Vt swaps of flow/eco.tcl leave over the transition limit
# carries too many loads for one driver once routed (run R3: 66 and 108
# loads, up to 351 ps at FF). Its loads are cut into groups along the
# net's longer side, each group gets a buffer of its own at its centre,
# and only the touched nets are routed again.
#
# Registers that flow/eco.tcl moves from inner nets of the clock tree to
# leaf nets are moved here, and their old and new nets routed again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_route.sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set group_size 24
set buffer_cell BUFx6f_ASAP7_75t_SL

set drivers {}
set stream [open $::env(OBJECTS_DIR)/5_4_eco_split.txt]
foreach line [split [read $stream] "\n"] {
    if {$line ne ""} { lappend drivers $line }
}
close $stream

# Registers that move from inner nets of the clock tree to leaf nets
# (flow/eco.tcl)
set moves {}
set stream [open $::env(OBJECTS_DIR)/5_4_eco_clock.txt]
foreach line [split [read $stream] "\n"] {
    if {$line eq ""} continue
    # Names hold brackets and backslashes, so the line is split, not read
    # as a list
    set fields [split $line " "]
    if {[llength $fields] != 3} { error "eco_route.tcl: unreadable line '$line'" }
    lappend moves $fields
}
close $stream

if {[llength $drivers] == 0 && [llength $moves] == 0} {
    puts "ECO route: no net to split, no register to move"
    write_db $::env(RESULTS_DIR)/5_5_eco_route.odb
    exit
}

# ----------------------------------------------------------------------------
# Routing state
# ----------------------------------------------------------------------------
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_global_routing_layer_adjustment M3 0.30

remove_fillers
global_route -start_incremental

# ----------------------------------------------------------------------------
# Clock moves
# ----------------------------------------------------------------------------
set touched {}
foreach move $moves {
    lassign $move inst_name pin_name net_name
    set inst [$block findInst $inst_name]
    set net  [$block findNet $net_name]
    if {$inst eq "NULL" || $net eq "NULL" || [$inst isDoNotTouch]} {
        error "eco_route.tcl: cannot move $inst_name/$pin_name to $net_name"
    }
    set iterm [$inst findITerm $pin_name]
    lappend touched [$iterm getNet] $net
    $iterm disconnect
    $iterm connect $net
    puts "ECO route: $inst_name/$pin_name to $net_name"
}

# ----------------------------------------------------------------------------
# Split
# ----------------------------------------------------------------------------
foreach name $drivers {
    set driver [$block findInst $name]
    if {$driver eq "NULL"} { error "eco_route.tcl: no instance $name" }
    set net [[$driver findITerm Y] getNet]
    lappend touched $net

    # Spare flip-flops are dont_touch and stay on the net
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getInst] isDoNotTouch]} continue
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set box [[$iterm getInst] getBBox]
            set x [$box xCenter]
            set y [$box yCenter]
        }
        lappend loads [list $iterm $x $y]
    }
    set box [$net getTermBBox]
    set axis [expr {[$box dx] >= [$box dy] ? 1 : 2}]
    set loads [lsort -integer -index $axis $loads]
    set groups [expr {([llength $loads] + $group_size - 1) / $group_size}]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]

    for {set g 0} {$g < $groups} {incr g} {
        set group [lrange $loads [expr {$g * $size}] [expr {($g + 1) * $size - 1}]]
        set pins {}
        set sum_x 0
        set sum_y 0
        foreach load $group {
            lassign $load iterm x y
            lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            incr sum_x $x
            incr sum_y $y
        }
        set x [expr {double($sum_x) / [llength $group] / $dbu}]
        set y [expr {double($sum_y) / [llength $group] / $dbu}]
        set buffer_name "split_${name}_$g"
        insert_buffer -buffer_cell $buffer_cell -load_pins $pins -location [list $x $y] \
            -buffer_name $buffer_name -net_name "${buffer_name}_net"
    }
    puts "ECO route: $name, [llength $loads] loads in $groups groups"
}

# ----------------------------------------------------------------------------
# Legalize the new buffers alone, route the touched nets again
# ----------------------------------------------------------------------------
# insert_buffer appends a number to each name
set added [lsearch -all -inline -glob [lmap inst [$block getInsts] {
    expr {[string match split_* [$inst getName]] ? $inst : ""}}] ?*]
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

# The router can stop on a pin of an untouched net that finds no access
# point among the wires around it (DRT-1231; run V8's routed database,
# u_apb_regs.snap_stale[1]/SE, after one clock move). The nets of such
# pins, listed by an earlier attempt, lose their wires too, and the
# Makefile runs the stage again after a stop.
set reroute_file $::env(OBJECTS_DIR)/5_5_eco_reroute.txt
set rerouted 0
if {[file exists $reroute_file]} {
    set stream [open $reroute_file]
    foreach name [lsort -unique [split [string trim [read $stream]] "\n"]] {
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "eco_route.tcl: net $name of $reroute_file is gone" }
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        incr rerouted
    }
    close $stream
}
puts "ECO route: $rerouted untouched nets routed again for pin access"
global_route -end_incremental

set args {}
append_env_var args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
set route_log $::env(REPORTS_DIR)/5_5_eco_route.log
set route_command [list detailed_route {*}$args \
                       -output_drc $::env(REPORTS_DIR)/5_5_eco_route_drc.rpt -verbose 1]
if {[catch {tee -file $route_log $route_command} message]} {
    set stream [open $route_log]
    set text [read $stream]
    close $stream
    set found 0
    foreach {line inst_name pin_name} [regexp -all -inline {Pin (\S+)/(\S+) does not have access point} $text] {
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL" || [[$inst findITerm $pin_name] getNet] eq "NULL"} {
            error "eco_route.tcl: no net for $inst_name/$pin_name of DRT-1231"
        }
        set stream [open $reroute_file a]
        puts $stream [[[$inst findITerm $pin_name] getNet] getName]
        close $stream
        incr found
    }
    if {$found == 0} { error "eco_route.tcl: detailed routing stopped, $message" }
    puts "ECO route: $found pins without an access point, their nets added to $reroute_file"
    exit 3
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/5_5_eco_route.odb
