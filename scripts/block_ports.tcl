# =============================================================================
# block_ports.tcl : port slacks of the routed block at one corner
# =============================================================================

source [file join [file dirname [file dirname [file normalize [info script]]]] flow setup.tcl]

# The block is loaded as the timing view was written from it: the view's own
# SDC, one corner alone and the hand-off parasitics.
set corner [lindex $corners 0]
set_propagated_clock [all_clocks]
read_spef -corner $corner [need_env VIEWS_HANDOFF]/$design_top.spef
set out [open $build_dir/block_$corner.txt w]

# -----------------------------------------------------------------------------
# Reference registers
# -----------------------------------------------------------------------------
# Port delays count from the clock at one register near the mean arrival.
# Its late and early arrivals let the view's side place the same delays.
set source [open $sdc_file r]
set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]*\}\]} [read $source]]]
close $source
foreach reference $references {
    regexp {\{([^\}]*)\}} $reference -> name
    set pin [get_pins $name]
    if {[llength $pin] != 1} { error "block_ports: reference pin $name not found" }
    puts $out [format "reference %s %.3f %.3f" $name [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}

# -----------------------------------------------------------------------------
# Worst path of every port
# -----------------------------------------------------------------------------
proc port_path {port direction delay} {
    if {$direction eq "input"} {
        return [lindex [find_timing_paths -from $port -path_delay $delay] 0]
    }
    return [lindex [find_timing_paths -to $port -path_delay $delay] 0]
}

set found {}
foreach port [get_ports *] {
    if {[get_property $port direction] in {input output}} { dict set found [get_full_name $port] $port }
}
set ports {}
foreach name [lsort -dictionary [dict keys $found]] { dict set ports $name [dict get $found $name] }

# Against the reference register an output path keeps a reconvergence credit
# for the clock buffers that the two share. The view cannot carry it, so the
# credit is measured here and then left out.
dict for {name port} $ports {
    set direction [get_property $port direction]
    if {$direction ne "output"} continue
    foreach delay {max min} {
        set path [port_path $port $direction $delay]
        if {$path ne ""} { set credit($name,$delay) [get_property $path slack] }
    }
}
sta::set_crpr_enabled 0

dict for {name port} $ports {
    set direction [get_property $port direction]
    foreach delay {max min} {
        set path [port_path $port $direction $delay]
        if {$path eq ""} {
            puts $out "port $name $direction $delay none"
            continue
        }
        set slack [get_property $path slack]
        set inside [get_property $path [expr {$direction eq "input" ? "endpoint" : "startpoint"}]]
        puts $out [format "port %s %s %s %.3f %s" $name $direction $delay $slack [get_full_name $inside]]
        if {[info exists credit($name,$delay)]} {
            puts $out [format "credit %s %s %.3f" $name $delay [expr {$credit($name,$delay) - $slack}]]
        }
    }
}
close $out

# -----------------------------------------------------------------------------
# Top that holds the view
# -----------------------------------------------------------------------------
set buses {}
set directions {}
dict for {name port} $ports {
    set base $name
    if {[regexp {^(.+)\[([0-9]+)\]$} $name -> base bit]} {
        dict lappend buses $base $bit
    } else {
        dict set buses $name {}
    }
    dict set directions $base [get_property $port direction]
}
set netlist [open $build_dir/view_top.v w]
puts $netlist "module view_top ([join [dict keys $buses] {, }]);"
dict for {base bits} $buses {
    set direction [dict get $directions $base]
    set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
    puts $netlist "  $direction $range$base;"
}
puts $netlist "  $design_top u_block ([join [lmap base [dict keys $buses] { string cat .$base ($base) }] {, }]);"
puts $netlist "endmodule"
close $netlist
puts "block_ports: [dict size $ports] ports at $corner"
