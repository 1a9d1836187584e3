#------------------------------------------------------------------------------
# clock_skew.tcl
# core_clk skew over top and partition registers
#------------------------------------------------------------------------------

set check_name clock_skew
source [file join [file dirname [info script]] flat_load.tcl]

set clock_name [setting SKEW_CLOCK core_clk]
set limit_ps   [setting SKEW_LIMIT_PS 100]

#==============================================================================
# Register arrivals
#==============================================================================

# Skew here is global, the latest less the earliest clock arrival over every
# flip-flop of the clock at the top and in all partitions together, whether
# or not a path joins them. Each register's arrival is taken midway between
# its early and late arrival, so that the derates do not count as skew.
# Macros and clock gates are not counted as registers.

set pins [all_registers -clock $clock_name -rise_clock $clock_name -edge_triggered -clock_pins]

set arrivals {}
set levels {}
foreach pin $pins {
    set cell [get_property [get_property $pin instance] ref_name]
    set skip 0
    foreach pattern $typical_only {
        if {[string match $pattern $cell]} {
            set skip 1
        }
    }
    if {$skip} {
        continue
    }
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        fail "no clock arrival at [get_full_name $pin]"
    }
    set name [get_full_name $pin]
    set level top
    foreach instance $partitions {
        set prefix "[get_full_name $instance]/"
        if {[string first $prefix $name] == 0} {
            set level [get_full_name $instance]
        }
    }
    set arrival [expr {($early + $late) / 2.0 * $to_ns * 1000.0}]
    lappend arrivals [list $arrival $name]
    dict lappend levels $level $arrival
}

foreach level [concat top [lmap instance $partitions {get_full_name $instance}]] {
    if {![dict exists $levels $level]} {
        fail "$clock_name reaches no register of $level"
    }
}

#==============================================================================
# Skew
#==============================================================================

set arrivals [lsort -real -index 0 $arrivals]
lassign [lindex $arrivals 0] earliest earliest_pin
lassign [lindex $arrivals end] latest latest_pin
set skew [expr {$latest - $earliest}]

set table [file join $report_dir skew_${mode}_$corner.txt]
set handle [open $table w]
puts $handle [format "%-12s %9s %9s %9s %9s" level registers min_ps mean_ps max_ps]
dict for {level values} $levels {
    set sorted [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts $handle [format "%-12s %9d %9.1f %9.1f %9.1f" $level [llength $values] \
        [lindex $sorted 0] $mean [lindex $sorted end]]
}
puts $handle [format "earliest %.1f ps at %s" $earliest $earliest_pin]
puts $handle [format "latest   %.1f ps at %s" $latest $latest_pin]
close $handle

set summary [format "%s skew %.1f ps against %s ps, %s %s, %d registers (%s)" \
    $clock_name $skew $limit_ps $mode $corner [llength $arrivals] $table]
if {$skew > $limit_ps} {
    fail $summary
}
puts "clock_skew: PASS: $summary"
