# =============================================================================
# port_timing.tcl : reference registers, hold at the pins, reset wires
# =============================================================================

set root [file dirname [file dirname [file normalize [info script]]]]
set flow_dir [expr {[info exists ::env(FLOW_DIR)] && $::env(FLOW_DIR) ne "" ? $::env(FLOW_DIR) : "flow"}]
source $root/$flow_dir/setup.tcl

set spef [need_env TIMING_SPEF]
set reset_ports [need_env TIMING_RESETS]
if {![file isfile $spef]} { error "port_timing: $spef is missing" }
foreach corner $corners { read_spef -corner $corner $spef }
set_propagated_clock [all_clocks]

set out [open $build_dir/port_timing.txt w]
proc write_line {text} {
    puts $text
    puts $::out $text
}
write_line "database $::env(FLOW_DB)"
write_line "constraints $sdc_file"
write_line "parasitics $spef"

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------
set source [open $sdc_file r]
set constraints [string map [list "\\\n" " "] [read $source]]
close $source

set references {}
set port_clocks {}
set delay_pattern {-clock \[get_clocks \{(\S+)\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{([^\}]+)\}\]}
foreach {match clock pin port} [regexp -all -inline -- $delay_pattern $constraints] {
    dict set references $clock $pin
    dict set port_clocks $port $clock
}
if {![dict size $references]} { error "port_timing: $sdc_file sets no port delay against a reference pin" }

set hold_uncertainty {}
foreach {match value clock} [regexp -all -inline -- {set_clock_uncertainty -hold ([0-9.]+) (\S+)} $constraints] {
    dict set hold_uncertainty $clock $value
}

set reset_bounds {}
foreach command [split $constraints \n] {
    if {![string match "set_max_delay*" $command] || ![regexp {([0-9.]+)\s*$} $command -> bound]} continue
    foreach port $reset_ports {
        if {[string first "get_ports {$port}" $command] >= 0} { dict set reset_bounds $port $bound }
    }
}

# -----------------------------------------------------------------------------
# Reference registers
# -----------------------------------------------------------------------------
# The sign-off checks an output's hold against the reference's early
# arrival, where this timer takes its late arrival less the reconvergence
# credit, so both arrivals are given.
proc arrivals {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return "" }
    return [list $early $late]
}
proc midway {pin corner} {
    set times [arrivals $pin $corner]
    if {$times eq ""} { return "" }
    return [expr {([lindex $times 0] + [lindex $times 1]) / 2}]
}

set early {}
dict for {clock pin} $references {
    foreach corner $corners {
        set times [arrivals [get_pins $pin] $corner]
        if {$times eq ""} { error "port_timing: no rise arrival at $pin" }
        dict set early $corner $clock [lindex $times 0]
        write_line [format "reference %s %s %s early %.1f late %.1f ps" $clock $corner $pin {*}$times]
    }
}

# Offset from the register mean, macros apart
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { dict set macros [plain_name $inst] 1 }
}
write_line ""
dict for {clock reference} $references {
    set pins {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {![dict exists $macros [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]]]} { lappend pins $pin }
    }
    set offsets {}
    foreach corner $corners {
        set times [lmap pin $pins { midway $pin $corner }]
        if {"" in $times} { error "port_timing: a $clock register has no rise arrival at $corner" }
        set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
        set at [midway [get_pins $reference] $corner]
        write_line [format "%s %s: %d registers, mean %.2f ps, reference at %.2f ps, %+.2f ps" \
            $clock $corner [llength $times] $mean $at [expr {$at - $mean}]]
        foreach pin $pins time $times { dict lappend offsets [get_full_name $pin] [expr {abs($time - $mean)}] }
    }
    set ranked [lsort -real -index 0 [lmap {name gaps} $offsets { list [tcl::mathfunc::max {*}$gaps] $name }]]
    set nearest [lindex $ranked 0]
    write_line [format "%s nearest the mean at every corner: %s, %.2f ps" $clock [lindex $nearest 1] [lindex $nearest 0]]
    set rank [lsearch -exact -index 1 $ranked $reference]
    if {$rank < 0} { error "port_timing: $reference is not a $clock register" }
    write_line [format "%s reference: %d of %d by its worst offset, %.2f ps" $clock [expr {$rank + 1}] [llength $ranked] \
        [lindex $ranked $rank 0]]
}

# -----------------------------------------------------------------------------
# Hold at the ports
# -----------------------------------------------------------------------------
proc worst_path {args} {
    return [lindex [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] 0]
}

set interfaces {
    stub  {stub_*}
    seed  {seed_*}
    track {track_*}
    ring  {ring_*}
    scan  {scan_in[*] scan_out[*]}
}

write_line ""
write_line "hold at the ports (ps): worst slack and port, outputs also against the reference's early arrival"
foreach corner {ff ss} {
    foreach {interface patterns} $interfaces {
        foreach direction {input output} {
            set ports [get_ports -quiet -filter "direction == $direction" $patterns]
            if {![llength $ports]} continue
            set worst ""
            set against_early ""
            foreach port $ports {
                set name [get_full_name $port]
                set path [worst_path [expr {$direction eq "input" ? "-from" : "-to"}] $port -path_delay min -scenes $corner]
                if {$path eq ""} continue
                set slack [get_property $path slack]
                if {$worst eq "" || $slack < [lindex $worst 0]} { set worst [list $slack $name] }
                if {$direction eq "output"} {
                    if {![dict exists $port_clocks $name]} { error "port_timing: $name has no port delay" }
                    set clock [dict get $port_clocks $name]
                    set margin [expr {[get_property $path arrival] - [dict get $early $corner $clock]
                                      - [dict get $hold_uncertainty $clock]}]
                    if {$against_early eq "" || $margin < [lindex $against_early 0]} { set against_early [list $margin $name] }
                }
            }
            if {$worst eq ""} {
                write_line [format "  %s %-6s %-7s no hold path" $corner $interface $direction]
                continue
            }
            set entry [format "  %s %-6s %-7s %7.1f %-18s" $corner $interface $direction {*}$worst]
            if {$against_early ne ""} { append entry [format "  early reference %7.1f %s" {*}$against_early] }
            write_line $entry
        }
    }
}

# -----------------------------------------------------------------------------
# Reset wires
# -----------------------------------------------------------------------------
# The bound ignores clock latency, so the wire with the synchronizer's setup
# is the bound less the slack.
write_line ""
foreach corner {ss ff} {
    foreach port $reset_ports {
        if {![dict exists $reset_bounds $port]} { error "port_timing: $sdc_file sets no bound on $port" }
        set bound [dict get $reset_bounds $port]
        set path [worst_path -from [get_ports $port] -path_delay max -scenes $corner]
        if {$path eq ""} { error "port_timing: no path from $port at $corner" }
        set slack [get_property $path slack]
        write_line [format "reset %s %s: slack %.2f ps against %.2f, wire with setup %.2f ps, arrival %.2f, required %.2f, to %s" \
            $corner $port $slack $bound [expr {$bound - $slack}] [get_property $path arrival] \
            [get_property $path required] [get_full_name [get_property $path endpoint]]]
    }
}
close $out
