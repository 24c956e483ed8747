# ============================================================================
# write_liberty.tcl  Liberty model of tawny_mc at one corner
# ============================================================================

# One corner a session: with several corners loaded, the fast model would
# take the slow clock-to-output times and hide hold misses.
set corner [expr {[info exists ::env(VIEWS_CORNER)] ? [string toupper $::env(VIEWS_CORNER)] : ""}]
if {$corner ni {SS TT FF}} {
    puts "write_liberty: VIEWS_CORNER must be SS, TT or FF, not '$corner'"
    exit 1
}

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
    puts "write_liberty: no database with a clock tree"
    exit 1
}
set views build/views
set sdc   $views/tawny_mc_views.sdc
if {[info exists ::env(VIEWS_SDC)]} { set sdc $::env(VIEWS_SDC) }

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

set odb_path $::env(VIEWS_ODB)
read_db $odb_path

# Functional mode, scan enable held low
unset -nocomplain ::env(TMC_SCAN_FREE)
set ::clock_tree_built 1
read_sdc $sdc

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
set spef [file rootname $odb_path].spef
if {[info exists ::env(VIEWS_SPEF)]} { set spef $::env(VIEWS_SPEF) }
if {[file exists $spef]} {
    read_spef $spef
    set parasitics "extracted, [file tail $spef]"
} elseif {[info exists ::env(VIEWS_SPEF)]} {
    puts "write_liberty: $spef does not exist"
    exit 1
} else {
    # The tree is routed on M5 and above, so its wire is estimated on M5
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "estimated from placement, clock wire on M5"
}

# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------
set name    tawny_mc_[string tolower $corner]
set liberty $views/$name.lib
file mkdir $views
write_timing_model -library_name $name -cell_name tawny_mc $liberty.new

# The comment names the database and parasitics, which the Liberty check
# compares with its own
set source "$corner from [file tail $odb_path], $parasitics"
set file [open $liberty.new]
set text [read $file]
close $file
if {![regsub {comment\s*:\s*"[^"]*";} $text "comment : \"$source\";" text]} {
    puts "write_liberty: no comment attribute in $liberty.new"
    exit 1
}
set file [open $liberty w]
puts -nonewline $file $text
close $file
file delete $liberty.new

puts "write_liberty: $liberty, $source"
