# =============================================================================
# timing_classes.tcl : hold by path class and clock arrivals, routed block
# =============================================================================

set root [file dirname [file dirname [file normalize [info script]]]]
set flow_dir [expr {[info exists ::env(FLOW_DIR)] && $::env(FLOW_DIR) ne "" ? $::env(FLOW_DIR) : "flow"}]
source $root/$flow_dir/setup.tcl

set spef_pattern [need_env TIMING_SPEF]
set label        [need_env TIMING_LABEL]
set report_file  $build_dir/$label.txt
set report [open $report_file w]
proc line {text} {
    puts $text
    puts $::report $text
}

# The macros by instance name, as the timer spells it.
set macro_names {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { dict set macro_names [plain_name $inst] 1 }
}
if {![dict size $macro_names]} { error "timing_classes: no macros in the database" }
proc is_macro {cell} { dict exists $::macro_names [string map {\\ {}} [get_full_name $cell]] }

# -----------------------------------------------------------------------------
# Parasitics and constraints with the tree
# -----------------------------------------------------------------------------
# Extraction goes in before the SDC is read again, so that the register
# nearest the mean arrival is chosen on extracted wires, and again after it,
# as sign-off does. scan_en keeps the mode's case analysis.
proc read_parasitics {} {
    foreach corner $::corners {
        set file [string map [list %CORNER% $corner] $::spef_pattern]
        if {![file exists $file]} { error "timing_classes: no parasitics $file" }
        read_spef -corner $corner $file
    }
}
read_parasitics
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_parasitics

regexp {\.(\w+)\.sdc$} $sdc_file -> mode
line "mode $mode, corners $corners, parasitics $spef_pattern"
line "database $::env(FLOW_DB)"

# -----------------------------------------------------------------------------
# Hold ends by class
# -----------------------------------------------------------------------------
proc on_port {pin} { get_property $pin is_port }
proc on_macro {pin} {
    if {[on_port $pin]} { return 0 }
    is_macro [get_cells -of_objects $pin]
}
proc class_of {start end} {
    set from [expr {[on_port $start] ? "input" : [on_macro $start] ? "macro" : "register"}]
    set to   [expr {[on_port $end]   ? "output" : [on_macro $end] ? "macro" : "register"}]
    if {$to eq "register" && [get_property $end name] eq "SI"} { set to "scan input" }
    if {$to eq "register" && [string match ICG* [get_property [get_cells -of_objects $end] ref_name]]} { set to "clock gate" }
    return "$from to $to"
}

set classes {}
set ends [open $build_dir/$label.ends.tsv w]
set paths [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
if {![llength $paths]} { error "timing_classes: no hold paths" }
foreach path $paths {
    set start [get_property $path startpoint]
    set end   [get_property $path endpoint]
    set slack [get_property $path slack]
    set class [class_of $start $end]
    puts $ends [join [list $class [format %.3f $slack] [get_full_name $end] [get_full_name $start]] \t]
    if {![dict exists $classes $class]} {
        dict set classes $class [dict create count 0 near5 0 near10 0 worst $slack start $start end $end]
    }
    dict with classes $class {
        incr count
        if {$slack < 5} { incr near5 }
        if {$slack < 10} { incr near10 }
    }
}

close $ends

line ""
line "hold ends by class (slack in ps; ends under 5 and under 10 ps)"
line [format "  %-26s %8s %7s %6s %6s" class worst ends "<5" "<10"]
foreach class [lsort [dict keys $classes]] {
    dict with classes $class {
        line [format "  %-26s %8.1f %7d %6d %6d" $class $worst $count $near5 $near10]
    }
}
line [format "  worst hold %.1f ps over %d ends" [sta::worst_slack -min] [llength $paths]]

# The worst path of each class, with its clock paths.
foreach class [lsort [dict keys $classes]] {
    set start [dict get $classes $class start]
    set end   [dict get $classes $class end]
    line ""
    line "worst path, $class"
    with_output_to_variable text {report_checks -path_delay min -from $start -to $end -format full_clock_expanded -digits 1}
    line $text
}

# -----------------------------------------------------------------------------
# Hold at the ports
# -----------------------------------------------------------------------------
# Worst hold slack at each interface with its minimum delay of 0. An input
# still holds with a minimum input delay down to minus that slack, and an
# output's data leave no sooner than that slack after the reference.
set interfaces {
    stub  {stub_valid stub_data[*] stub_keep[*] stub_last stub_ready}
    seed  {seed_valid seed_data[*] seed_keep seed_last seed_ready}
    track {track_ready track_valid track_data[*] track_keep track_last}
    ring  {ring_in_valid ring_in_data[*] ring_out_ready ring_out_valid ring_out_data[*] ring_in_ready}
    scan  {scan_in[*] scan_out[*]}
}
line ""
line "hold at the ports by interface (worst slack ps, ends)"
foreach {interface patterns} $interfaces {
    foreach direction {input output} {
        set ports [get_ports -filter "direction == $direction" $patterns]
        if {![llength $ports]} continue
        set found [expr {$direction eq "input" ? [find_timing_paths -from $ports -path_delay min -group_path_count 100000 -endpoint_path_count 1]
                                               : [find_timing_paths -to $ports -path_delay min -group_path_count 100000 -endpoint_path_count 1]}]
        if {![llength $found]} {
            line [format "  %-6s %-7s no hold path" $interface $direction]
            continue
        }
        set worst [tcl::mathfunc::min {*}[lmap path $found { get_property $path slack }]]
        line [format "  %-6s %-7s %8.1f ps %5d ends" $interface $direction $worst [llength $found]]
    }
}

# -----------------------------------------------------------------------------
# Clock arrivals
# -----------------------------------------------------------------------------
# Rise arrival at each register's clock pin, midway between early and late,
# as sign-off takes it. Macros and clock gates are counted apart. Port
# registers take a data input port or drive a data output port.
proc pin_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return "" }
    return [expr {($early + $late) / 2}]
}
proc spread {values} {
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    return [list [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

set data_inputs  [get_ports -filter "direction == input" {stub_* seed_* track_* ring_* scan_in[*]}]
set data_outputs [get_ports -filter "direction == output" {stub_* seed_* track_* ring_* scan_out[*]}]
set port_registers {}
foreach pin [get_fanout -from $data_inputs -endpoints_only -flat] { dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1 }
foreach pin [get_fanin -to $data_outputs -startpoints_only -flat] {
    if {![get_property $pin is_port]} { dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1 }
}

line ""
line "clock arrivals (ps): registers min, mean, max, skew; port registers off the mean; macros min to max"
foreach clock {clk_core clk_ring} {
    foreach corner $corners {
        set times {}
        set port_times {}
        set macro_times {}
        set gate_times {}
        foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins -edge_triggered] {
            set cell [get_cells -of_objects $pin]
            set time [pin_arrival $pin $corner]
            if {$time eq ""} { error "timing_classes: no rise arrival at [get_full_name $pin]" }
            if {[is_macro $cell]} {
                lappend macro_times [list [get_full_name $cell] $time]
            } elseif {[string match ICG* [get_property $cell ref_name]]} {
                lappend gate_times $time
            } else {
                lappend times $time
                if {[dict exists $port_registers [get_full_name $cell]]} { lappend port_times $time }
            }
        }
        if {![llength $times]} { error "timing_classes: no registers on $clock" }
        lassign [spread $times] earliest mean latest
        set port_off [tcl::mathfunc::max 0 {*}[lmap time $port_times { expr {abs($time - $mean)} }]]
        line [format "  %-8s %s  %5d registers %6.1f %6.1f %6.1f  skew %5.1f  %4d port registers within %5.1f" \
            $clock $corner [llength $times] $earliest $mean $latest [expr {$latest - $earliest}] [llength $port_times] $port_off]
        if {[llength $gate_times]} {
            lassign [spread $gate_times] earliest mean latest
            line [format "  %-8s %s  %5d clock gates %6.1f %6.1f %6.1f" $clock $corner [llength $gate_times] $earliest $mean $latest]
        }
        foreach entry [lsort -index 0 $macro_times] {
            line [format "  %-8s %s  macro %-34s %6.1f" $clock $corner {*}$entry]
        }
    }
}

# Skew between launch and capture of timed pairs, from the timer itself.
foreach corner $corners {
    foreach check {setup hold} {
        with_output_to_variable text {report_clock_skew -$check -scenes $corner -digits 1}
        line ""
        line "report_clock_skew -$check at $corner"
        line [string trim $text]
    }
}

close $report
