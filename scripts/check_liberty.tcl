# =============================================================================
# check_liberty.tcl : timing view against the routed block's port slacks
# =============================================================================

set root [file dirname [file dirname [file normalize [info script]]]]
set flow_dir [expr {[info exists ::env(FLOW_DIR)] && $::env(FLOW_DIR) ne "" ? $::env(FLOW_DIR) : "flow"}]
source $root/$flow_dir/settings.tcl
source $root/scripts/check_common.tcl

set corner   [need_env VIEWS_CORNER]
set handoff  [need_env VIEWS_HANDOFF]
set work     [need_env VIEWS_WORK]
set library  [need_file $handoff/${design_top}_$corner.lib]
set sdc_file [need_file $handoff/views.sdc]

# The view's tables are written to 0.01 ps, and its output arcs are
# interpolated on the load axis at the SDC's 6 fF, which costs well under
# 1 ps. A view off by a cell or wire delay stands clear of 2 ps.
set tolerance 2.0

# -----------------------------------------------------------------------------
# Block side
# -----------------------------------------------------------------------------
set references {}
set block {}
set credits {}
set block_ports {}
set source [open [need_file $work/block_$corner.txt] r]
foreach line [split [read $source] \n] {
    if {$line eq ""} continue
    if {[regexp {^reference (\S+) (\S+) (\S+)$} $line -> pin late early]} {
        dict set references $pin [list $late $early]
    } elseif {[regexp {^port (\S+) (input|output) (max|min) (\S+)} $line -> name direction delay slack]} {
        dict set block_ports $name $direction
        dict set block $name,$delay $slack
    } elseif {[regexp {^credit (\S+) (max|min) (\S+)$} $line -> name delay credit]} {
        dict set credits $name,$delay $credit
    } else {
        error "check_liberty: unparsed line in block_$corner.txt: $line"
    }
}
close $source

# -----------------------------------------------------------------------------
# View in a top of its own
# -----------------------------------------------------------------------------
read_liberty $library
read_verilog [need_file $work/view_top.v]
link_design view_top

set view_ports {}
foreach pin [get_pins u_block/*] {
    set direction [get_property $pin direction]
    if {$direction in {input output}} { dict set view_ports [lindex [split [get_full_name $pin] /] end] $direction }
}
set only_block {}
set only_view {}
set turned {}
dict for {name direction} $block_ports {
    if {![dict exists $view_ports $name]} {
        lappend only_block $name
    } elseif {[dict get $view_ports $name] ne $direction} {
        lappend turned $name
    }
}
dict for {name direction} $view_ports {
    if {![dict exists $block_ports $name]} { lappend only_view $name }
}
set detail "[dict size $view_ports] pins in the view, [dict size $block_ports] ports in the block"
foreach {label names} [list "only in the block" $only_block "only in the view" $only_view "direction differs" $turned] {
    if {[llength $names]} { append detail ", $label: [lrange $names 0 4]" }
}
expect {[dict size $view_ports] > 0 && ![llength $only_block] && ![llength $only_view] && ![llength $turned]} ports_$corner $detail

# -----------------------------------------------------------------------------
# Constraints of the view
# -----------------------------------------------------------------------------
# The view's SDC applies unchanged, but for two kinds of line. A port delay
# may count from a register of the block, which the top cannot see, so that
# register's clock arrival is added to the delay instead: late for a launch,
# early for a capture. The derates on the macro cells have no object here,
# because the macros are inside the view. The global derate stays, because
# the view's clock-to-output arcs carry none.
set source [open $sdc_file r]
set text [string map [list "\\\n" " "] [read $source]]
close $source
set applied 0
set dropped 0
set unparsed {}
foreach line [split $text \n] {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
    regexp {^(\S+)} $line -> command
    switch -- $command {
        current_design { incr dropped }
        create_clock - set_clock_uncertainty - set_propagated_clock - set_max_delay - set_false_path -
        set_case_analysis - set_load {
            if {[regexp {get_pins|get_cells|get_lib_cells|get_nets} $line]} {
                lappend unparsed $line
                continue
            }
            eval $line
            incr applied
        }
        set_timing_derate {
            if {[regexp {get_lib_cells \{fakeram7_} $line]} {
                incr dropped
            } elseif {[regexp {^set_timing_derate -(early|late) [0-9.]+$} $line]} {
                eval $line
                incr applied
            } else {
                lappend unparsed $line
            }
        }
        set_input_delay - set_output_delay {
            if {[regexp {^set_(input|output)_delay [-0-9.]+ [^\[]*\[get_clocks \{[^\}]*\}\] [-a-z_ ]*\[get_ports \{[^\}]*\}\]$} $line]} {
                eval $line
                incr applied
                continue
            }
            if {![regexp {^(\S+) ([-0-9.]+) (.*) -reference_pin \[get_pins \{([^\}]*)\}\] (\[get_ports \{[^\}]*\}\])$} \
                      $line -> command value options pin ports]
                || ![dict exists $references $pin]} {
                lappend unparsed $line
                continue
            }
            lassign [dict get $references $pin] late early
            set max [string match "* -max *" " $options "]
            if {$command eq "set_input_delay"} {
                set value [expr {$value + ($max ? $late : $early)}]
            } else {
                set value [expr {$value - ($max ? $early : $late)}]
            }
            eval "$command $value $options $ports"
            incr applied
        }
        default { lappend unparsed $line }
    }
}
expect {$applied > 0 && ![llength $unparsed]} sdc_$corner \
    "$applied lines of views.sdc applied, $dropped without object in the top, [llength $unparsed] not understood[expr {[llength $unparsed] ? ", such as [lindex $unparsed 0]" : ""}]"

# -----------------------------------------------------------------------------
# Port slacks
# -----------------------------------------------------------------------------
proc port_slack {name direction delay} {
    set port [get_ports $name]
    if {$direction eq "input"} {
        set path [lindex [find_timing_paths -from $port -path_delay $delay] 0]
    } else {
        set path [lindex [find_timing_paths -to $port -path_delay $delay] 0]
    }
    if {$path eq ""} { return none }
    return [get_property $path slack]
}

foreach delay {max min} check {setup hold} {
    set compared 0
    set outside 0
    set untimed {}
    set worst 0.0
    set worst_port ""
    dict for {name direction} $block_ports {
        if {![dict exists $view_ports $name]} continue
        set block_slack [dict get $block $name,$delay]
        set view_slack [port_slack $name $direction $delay]
        if {$block_slack eq "none" && $view_slack eq "none"} {
            lappend untimed $name
            continue
        }
        if {$block_slack eq "none" || $view_slack eq "none"} {
            puts "FAIL ${check}_$corner $name: timed on one side only, view $view_slack, block $block_slack"
            incr failed
            incr outside
            continue
        }
        incr compared
        set gap [expr {$view_slack - $block_slack}]
        if {abs($gap) > $tolerance} {
            puts [format "FAIL %s_%s %s: view %.2f ps, block %.2f ps, %+.2f ps" $check $corner $name $view_slack $block_slack $gap]
            incr failed
            incr outside
        } elseif {abs($gap) >= abs($worst)} {
            set worst $gap
            set worst_port $name
        }
    }
    set summary [format "%d ports compared, %d outside %.1f ps, the others within %+.2f ps (%s)" \
        $compared $outside $tolerance $worst $worst_port]
    if {$outside} {
        puts "NOTE ${check}_$corner: $summary"
    } else {
        expect {$compared > 0} ${check}_$corner $summary
    }
    puts "NOTE untimed_${check}_$corner: [llength $untimed] ports timed on neither side: $untimed"
}

set largest 0.0
dict for {key credit} $credits { set largest [expr {max($largest, $credit)}] }
puts [format "NOTE credit_%s: the block's outputs keep up to %.2f ps of reconvergence credit that the view leaves out" $corner $largest]

puts "$passed passed, $failed failed"
if {$failed} { exit 1 }
