# =============================================================================
# tap_slews.tcl : tap slews, placement estimate against extraction
# =============================================================================

set stage_name    taps
set stage_reports taps
source [file join [file dirname [info script]] .. min_hits stage.tcl]

# -----------------------------------------------------------------------------
# Tap pins
# -----------------------------------------------------------------------------
# A tap is a net that a taken spare reads and that no taken spare drives:
# a dz bit, or a buffered tap's own net. Its slew is the worst at the taken
# spares' pins, as the mapping stage reads it.
set taken {}
set list [open $build_dir/reports/map/spares_used.txt r]
foreach line [split [read $list] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign $line cell master lane slot
    dict set taken $cell [list $lane $slot]
}
close $list
if {[dict size $taken] == 0} { error "taps: no taken spares in spares_used.txt" }

proc sta_pin {iterm} {
    return [get_pins [string map {\\ {} [ \\[ ] \\]} "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"]]
}

set taps {}
foreach cell [dict keys $taken] {
    set inst [$block findInst $cell]
    if {$inst eq "NULL"} { error "taps: no spare $cell" }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set driven 0
        foreach other [$net getITerms] {
            if {[$other isOutputSignal] && [dict exists $taken [[$other getInst] getName]]} { set driven 1 }
        }
        if {$driven} continue
        dict lappend taps [$net getName] $iterm
        dict set owner [$net getName] [dict get $taken $cell]
    }
}
step "taps: [dict size $taps] tap nets read by [dict size $taken] taken spares"

proc worst_slews {} {
    set result {}
    dict for {name pins} $::taps {
        set worst 0.0
        foreach iterm $pins { set worst [expr {max($worst, [get_property [sta_pin $iterm] slew_max])}] }
        dict set result $name $worst
    }
    return $result
}

# -----------------------------------------------------------------------------
# Estimate and extraction
# -----------------------------------------------------------------------------
# The mapped database has the final netlist, so the final parasitics read
# onto it give the extracted slews at the same pins.
estimate_parasitics -placement
set estimated [worst_slews]
foreach corner $corners { read_spef -corner $corner [need_env TAP_SPEF] }
set extracted [worst_slews]

set name [expr {[info exists ::env(TAP_REPORT)] && $::env(TAP_REPORT) ne "" ? $::env(TAP_REPORT) : "tap_slews.txt"}]
set report [open $report_dir/$name w]
puts $report [format "# %-40s %4s %4s %9s %9s %9s" net lane slot estimate extracted error]
set low 0.0
set high 0.0
foreach name [lsort -dictionary [dict keys $taps]] {
    set error [expr {[dict get $estimated $name] - [dict get $extracted $name]}]
    set low [expr {min($low, $error)}]
    set high [expr {max($high, $error)}]
    puts $report [format "%-42s %4d %4d %9.1f %9.1f %+9.1f" $name {*}[dict get $owner $name] \
        [dict get $estimated $name] [dict get $extracted $name] $error]
}
close $report
step [format "taps: estimate minus extraction (%s) from %+.1f to %+.1f ps over %d taps" [file tail [need_env TAP_SPEF]] $low $high [dict size $taps]]
