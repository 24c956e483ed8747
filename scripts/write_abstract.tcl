# ============================================================================
# write_abstract.tcl  LEF, netlist, GDS and SPEF views of tawny_mc
# ============================================================================

set results build/flow/results
if {![info exists ::env(VIEWS_ODB)]} {
    foreach stage {6_final 5_route 4_cts} {
        if {[file exists $results/$stage.odb]} {
            set ::env(VIEWS_ODB) $results/$stage.odb
            break
        }
    }
}
if {![info exists ::env(VIEWS_ODB)] || ![file exists $::env(VIEWS_ODB)]} {
    puts "write_abstract: no database with a clock tree"
    exit 1
}
set odb_path $::env(VIEWS_ODB)
set views build/views
file mkdir $views
read_db $odb_path

# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
write_abstract_lef -bloat_occupied_layers $views/tawny_mc.lef

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
# Taps, fill and decaps have no function and stay out of the netlist
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(CORE_SPACER|CORE_WELLTAP|CORE_ANTENNACELL|ENDCAP)} [$master getType]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $views/tawny_mc.v

# ----------------------------------------------------------------------------
# GDS and SPEF of the same database
# ----------------------------------------------------------------------------
foreach suffix {gds spef} {
    set flow_file [file rootname $odb_path].$suffix
    if {[file exists $flow_file]} {
        file copy -force $flow_file $views/tawny_mc.$suffix
        puts "write_abstract: $views/tawny_mc.$suffix from $flow_file"
    } else {
        puts "write_abstract: $odb_path has no $suffix beside it"
    }
}

puts "write_abstract: $views/tawny_mc.lef and $views/tawny_mc.v from $odb_path"
