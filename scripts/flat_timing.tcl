#------------------------------------------------------------------------------
# flat_timing.tcl
# Flat timing of tfo_top with its partitions
#------------------------------------------------------------------------------

set check_name flat_timing
source [file join [file dirname [info script]] flat_load.tcl]

proc reported {command} {
    with_output_to_variable text $command
    if {![regexp {(-?[0-9.]+(?:[eE][-+]?[0-9]+)?)\s*$} [string trim $text] -> value]} {
        fail "cannot read '$command': [string trim $text]"
    }
    return $value
}

if {$corner eq "slow"} {
    set side  max
    set check setup
} else {
    set side  min
    set check hold
}

#==============================================================================
# Slack
#==============================================================================

set worst [expr {[reported [list report_worst_slack -$side -digits 4]] * $to_ns}]
set total [expr {[reported [list report_tns -$side -digits 4]] * $to_ns}]

set paths [file join $report_dir ${mode}_${corner}_$check.rpt]
report_checks -path_delay $side -group_path_count 20 -sort_by_slack -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 4 > $paths

set summary [format "%s %s %s WNS %.4f ns TNS %.4f ns over %d partitions (%s)" \
    $mode $corner $check $worst $total [llength $partitions] $paths]
if {$worst < 0} {
    fail $summary
}
puts "flat_timing: PASS: $summary"
