# ============================================================================
# scan_insert.tcl  Scan flip-flops and scan muxes by odb
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# Source of a net, seen through buffers and inverters: a port or a pin
proc signal_source {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return $bterm }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} { return $driver }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

set scan_enable [[$block findBTerm scan_en] getNet]

# ----------------------------------------------------------------------------
# Plain flip-flops
# ----------------------------------------------------------------------------
# Every DFFHQN becomes SDFHx1 under the same name. Both have only an
# inverted output, so the functional polarity is kept and the chains invert
# at every stage.
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx\d_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> vt]} continue
    set name [$inst getName]
    set nets {}
    foreach term {CLK D QN} {
        dict set nets $term [[$inst findITerm $term] getNet]
    }
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_$vt] $name]
    dict for {term net} $nets {
        if {$net ne "NULL"} { [$scan findITerm $term] connect $net }
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}

# ----------------------------------------------------------------------------
# Asynchronous-clear flip-flops
# ----------------------------------------------------------------------------
# No scan flip-flop has an asynchronous clear, so the port handshake
# flip-flops get a mux ahead of D (AO22, B1 is the scan input). The reset
# synchronizer stages, cleared straight from a reset port, stay out of scan.
set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_L] scan_en_inverter]
set scan_enable_n [odb::dbNet_create $block scan_en_n]
[$inverter findITerm A] connect $scan_enable
[$inverter findITerm Y] connect $scan_enable_n

set muxed 0
set excluded {}
foreach inst [$block getInsts] {
    if {![regexp {^DFFASRHQNx\d_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> vt]} continue
    set name [$inst getName]
    set clear [signal_source [[$inst findITerm RESETN] getNet]]
    if {$clear ne "" && [string match "*BTerm*" $clear]} {
        lappend excluded $name
        continue
    }

    set data [$inst findITerm D]
    set functional [$data getNet]
    set mux [odb::dbInst_create $block [$db findMaster AO22x1_ASAP7_75t_$vt] ${name}_scan_mux]
    set muxed_net [odb::dbNet_create $block ${name}_scan_d]
    $data disconnect
    $data connect $muxed_net
    [$mux findITerm A1] connect $functional
    [$mux findITerm A2] connect $scan_enable_n
    [$mux findITerm B2] connect $scan_enable
    [$mux findITerm Y]  connect $muxed_net
    incr muxed
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set report [open $::env(REPORTS_DIR)/scan_insert.rpt w]
puts $report "scan flip-flops          $swapped"
puts $report "muxed async flip-flops   $muxed"
puts $report "reset synchronizer flops [llength $excluded]"
foreach name $excluded {
    puts $report "  excluded $name"
}
close $report
puts "Scan insertion: $swapped SDFHx1, $muxed muxed, [llength $excluded] excluded"
