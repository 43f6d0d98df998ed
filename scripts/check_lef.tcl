# =============================================================================
# check_lef.tcl : abstract against the pin order and the routed block
# =============================================================================

set root [file dirname [file dirname [file normalize [info script]]]]
set flow_dir [expr {[info exists ::env(FLOW_DIR)] && $::env(FLOW_DIR) ne "" ? $::env(FLOW_DIR) : "flow"}]
source $root/$flow_dir/settings.tcl
source $root/scripts/check_common.tcl

set handoff    [need_env VIEWS_HANDOFF]
set lef_file   [need_file $handoff/$design_top.lef]
# VIEWS_PINS names another level's pin order, against which a grade is held.
set pins_file  [need_file [expr {[info exists ::env(VIEWS_PINS)] && $::env(VIEWS_PINS) ne "" ? $::env(VIEWS_PINS) : "$handoff/$design_top.pins"}]]
read_db [need_file [need_env VIEWS_DB]]
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# Only the first ten failures of a kind are printed; all of them count.
proc fail {item detail} {
    incr ::failed
    if {[incr ::printed([lindex [split $item _] 0])] <= 10} { puts "FAIL $item: $detail" }
}
proc dbu {value} { return [expr {round($value * $::dbu)}] }

# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------
# Every line must be one of the statements below, so that a shape the check
# does not read cannot slip past it.
set number  {(-?[0-9]+(?:\.[0-9]+)?)}
set macro   ""
set class   ""
set origin  {}
set size    {}
set foreign {}
set lef_pins {}
set state   top
set unparsed {}
set source [open $lef_file r]
set line_number 0
foreach line [split [read $source] \n] {
    incr line_number
    set line [regsub -all {\s+} [string trim $line] " "]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    switch -- $state {
        top {
            if {[regexp {^(VERSION \S+|BUSBITCHARS "\S+"|DIVIDERCHAR "\S+") ;$} $line]} continue
            if {$line eq "UNITS"} { set state units; continue }
            if {[regexp {^MACRO (\S+)$} $line -> macro]} { set state macro; continue }
            if {$line eq "END LIBRARY"} continue
        }
        units {
            if {[regexp "^DATABASE MICRONS $number ;\$" $line -> lef_dbu]} continue
            if {$line eq "END UNITS"} { set state top; continue }
        }
        macro {
            if {[regexp "^FOREIGN (\\S+) $number $number ;\$" $line -> name x y]} { set foreign [list $name $x $y]; continue }
            if {[regexp {^CLASS (\S+) ;$} $line -> class]} continue
            if {[regexp "^ORIGIN $number $number ;\$" $line -> x y]} { set origin [list $x $y]; continue }
            if {[regexp "^SIZE $number BY $number ;\$" $line -> x y]} { set size [list $x $y]; continue }
            if {[regexp {^SYMMETRY [XYR90 ]+ ;$} $line]} continue
            if {[regexp {^PIN (\S+)$} $line -> pin]} {
                dict set lef_pins $pin {direction {} use {} shapes {}}
                set state pin
                continue
            }
            if {$line eq "OBS"} { set state obstruction; continue }
            if {$line eq "END $macro"} { set state top; continue }
        }
        pin {
            if {[regexp {^DIRECTION (\S+) ;$} $line -> value]} { dict set lef_pins $pin direction $value; continue }
            if {[regexp {^USE (\S+) ;$} $line -> value]} { dict set lef_pins $pin use $value; continue }
            if {[regexp {^SHAPE (\S+) ;$} $line]} continue
            if {$line eq "PORT"} { set state port; set layer ""; continue }
            if {$line eq "END $pin"} { set state macro; continue }
        }
        port {
            if {[regexp {^LAYER (\S+) ;$} $line -> layer]} continue
            if {$layer ne "" && [regexp "^RECT $number $number $number $number ;\$" $line -> x0 y0 x1 y1]} {
                dict with lef_pins $pin {
                    lappend shapes [list $layer [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
                }
                continue
            }
            if {$line eq "END"} { set state pin; continue }
        }
        obstruction {
            if {[regexp {^LAYER (\S+) ;$} $line]} continue
            if {[regexp "^RECT $number $number $number $number ;\$" $line]} continue
            if {$line eq "END"} { set state macro; continue }
        }
    }
    lappend unparsed "$line_number: $line"
}
close $source
set origin_text [expr {[llength $origin] ? $origin : "none, so 0 0"}]
if {![llength $origin]} { set origin {0 0} }
expect {![llength $unparsed] && $state eq "top" && $macro ne ""} lef_read \
    "[dict size $lef_pins] pins in MACRO $macro, unread lines: [llength $unparsed][expr {[llength $unparsed] ? ", first at line [lindex $unparsed 0]" : ""}]"

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------
# A shape of the abstract sits at its LEF position plus ORIGIN, relative to
# the die's lower left corner.
set die [$block getDieArea]
set die_x0 [$die xMin]
set die_y0 [$die yMin]
set shift_x [expr {[dbu [lindex $origin 0]] + $die_x0}]
set shift_y [expr {[dbu [lindex $origin 1]] + $die_y0}]
set lef_size [lmap value $size { dbu $value }]
expect {$macro eq $design_top && $class eq "BLOCK" && [lindex $foreign 0] eq $design_top
        && [llength $lef_size] == 2 && [lindex $lef_size 0] == [$die dx] && [lindex $lef_size 1] == [$die dy]
        && [dbu [lindex $origin 0]] == -$die_x0 && [dbu [lindex $origin 1]] == -$die_y0
        && [llength $foreign] == 3 && [dbu [lindex $foreign 1]] == $die_x0 && [dbu [lindex $foreign 2]] == $die_y0} outline \
    [format "MACRO %s, CLASS %s, SIZE %s, ORIGIN %s, FOREIGN %s, die %.3f x %.3f um at %.3f %.3f" $macro $class $size $origin_text $foreign \
        [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] [expr {$die_x0 / double($dbu)}] [expr {$die_y0 / double($dbu)}]]

# -----------------------------------------------------------------------------
# Pins against the routed block
# -----------------------------------------------------------------------------
set db_pins {}
foreach bterm [$block getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    dict set db_pins [$bterm getName] [list direction [$bterm getIoType] use [$bterm getSigType] shapes [lsort $shapes]]
}

set wrong 0
set matched 0
foreach name [lsort -dictionary [lsort -unique [concat [dict keys $lef_pins] [dict keys $db_pins]]]] {
    if {![dict exists $db_pins $name]} { fail pin_$name "in the abstract, not in the block"; incr wrong; continue }
    if {![dict exists $lef_pins $name]} { fail pin_$name "in the block, not in the abstract"; incr wrong; continue }
    set lef [dict get $lef_pins $name]
    set db  [dict get $db_pins $name]
    set placed [lsort [lmap shape [dict get $lef shapes] {
        lassign $shape layer x0 y0 x1 y1
        list $layer [expr {$x0 + $shift_x}] [expr {$y0 + $shift_y}] [expr {$x1 + $shift_x}] [expr {$y1 + $shift_y}]
    }]]
    set problems {}
    if {[dict get $lef direction] ne [dict get $db direction]} {
        lappend problems "direction [dict get $lef direction] against [dict get $db direction]"
    }
    if {[dict get $lef use] ne [dict get $db use]} {
        lappend problems "use [dict get $lef use] against [dict get $db use]"
    }
    if {![llength $placed] || $placed ne [dict get $db shapes]} {
        lappend problems "shapes {[lrange $placed 0 1]} against {[lrange [dict get $db shapes] 0 1]} (dbu)"
    }
    if {[llength $problems]} {
        fail pin_$name [join $problems ", "]
        incr wrong
    } else {
        incr matched
    }
}
if {$wrong} {
    puts "NOTE pins_block: $wrong of [dict size $lef_pins] pins differ from the routed block"
} else {
    expect {$matched > 0} pins_block "$matched pins agree with the routed block in direction, use, layer and every shape"
}

# -----------------------------------------------------------------------------
# Pins against the pin order
# -----------------------------------------------------------------------------
# Each signal pin's centre, as the order file rounds it, and the edge that
# its shape touches. The file runs west and east from north to south, then
# south from west to east.
set width  [lindex $lef_size 0]
set height [lindex $lef_size 1]
proc edge_of {x0 y0 x1 y1} {
    if {$x0 <= 0} { return west }
    if {$x1 >= $::width} { return east }
    if {$y0 <= 0} { return south }
    if {$y1 >= $::height} { return north }
    return inside
}

set source [open $pins_file r]
set lines [split [string trimright [read $source] \n] \n]
close $source
set order {}
set unread {}
if {[regexp {^edge\s+port\s+layer\s+x_um\s+y_um$} [lindex $lines 0]]} {
    foreach line [lrange $lines 1 end] {
        if {[regexp "^(west|east|south|north)\\s+(\\S+)\\s+(\\S+)\\s+$number\\s+$number\$" $line -> edge name layer x y]} {
            lappend order [list $edge $name $layer [dbu $x] [dbu $y]]
        } else {
            lappend unread $line
        }
    }
} else {
    set unread [list [lindex $lines 0]]
}
expect {[llength $order] > 0 && ![llength $unread]} order_read \
    "[llength $order] pins in the order file, unread lines: [llength $unread][expr {[llength $unread] ? ", such as [lindex $unread 0]" : ""}]"

set signal_pins [lsort [dict keys [dict filter $lef_pins script {name pin} { expr {[dict get $pin use] ni {POWER GROUND}} }]]]
set listed [lsort [lmap entry $order { lindex $entry 1 }]]
set wrong 0
if {$listed ne $signal_pins} {
    fail order_pins "the order file lists [llength $listed] ports and the abstract has [llength $signal_pins] signal pins"
    incr wrong
}
# A level with an outline of its own keeps another level's pin order by
# edge, layer and sequence alone (VIEWS_PIN_CENTRES=0), so its abstract's
# pins are put in order by their own centres.
set compare_centres [expr {![info exists ::env(VIEWS_PIN_CENTRES)] || $::env(VIEWS_PIN_CENTRES) ne "0"}]
set rank {west 0 east 1 south 2 north 3}
set previous {}
set farthest 0
foreach entry $order {
    lassign $entry edge name layer x y
    if {![dict exists $lef_pins $name]} continue
    set shapes [dict get $lef_pins $name shapes]
    lassign [lindex $shapes 0] lef_layer x0 y0 x1 y1
    foreach shape [lrange $shapes 1 end] {
        lassign $shape - sx0 sy0 sx1 sy1
        set x0 [expr {min($x0, $sx0)}]; set y0 [expr {min($y0, $sy0)}]
        set x1 [expr {max($x1, $sx1)}]; set y1 [expr {max($y1, $sy1)}]
    }
    set centre_x [expr {($x0 + $x1) / 2}]
    set centre_y [expr {($y0 + $y1) / 2}]
    set lef_edge [edge_of [expr {$x0 + [dbu [lindex $origin 0]]}] [expr {$y0 + [dbu [lindex $origin 1]]}] \
                          [expr {$x1 + [dbu [lindex $origin 0]]}] [expr {$y1 + [dbu [lindex $origin 1]]}]]
    set problems {}
    if {$layer ne $lef_layer} { lappend problems "layer $layer against $lef_layer" }
    if {$compare_centres} {
        set farthest [expr {max($farthest, abs($x - $centre_x - $shift_x), abs($y - $centre_y - $shift_y))}]
        if {abs($x - $centre_x - $shift_x) > 1 || abs($y - $centre_y - $shift_y) > 1} {
            lappend problems [format "centre %.3f %.3f against %.3f %.3f um" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
                [expr {($centre_x + $shift_x) / double($dbu)}] [expr {($centre_y + $shift_y) / double($dbu)}]]
        }
    }
    if {$edge ne $lef_edge} { lappend problems "edge $edge against $lef_edge" }
    set key [list [dict get $rank $edge] [expr {$edge in {west east} ? -($centre_y + $shift_y) : $centre_x + $shift_x}]]
    if {[llength $previous] && ([lindex $key 0] < [lindex $previous 0]
            || ([lindex $key 0] == [lindex $previous 0] && [lindex $key 1] < [lindex $previous 1]))} {
        lappend problems "out of order"
    }
    set previous $key
    if {[llength $problems]} {
        fail order_$name [join $problems ", "]
        incr wrong
    }
}
if {$wrong} {
    puts "NOTE order_pins: $wrong differences between the order file and the abstract"
} else {
    if {$compare_centres} {
        expect {[llength $order] > 0} order_pins \
            [format "%d ports agree with the abstract in layer, edge, order and centre, at most %.3f um apart" \
                [llength $order] [expr {$farthest / double($dbu)}]]
    } else {
        expect {[llength $order] > 0} order_pins \
            [format "%d ports agree with the abstract in layer, edge and order; centres not compared" [llength $order]]
    }
}

# -----------------------------------------------------------------------------
# Reserved M7 band
# -----------------------------------------------------------------------------
# The hand-off step already fails when an obstruction of the abstract reaches
# into the band. Pins are outside that test, so they are checked here.
set bands {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $reserve_layer} { lappend bands [$box xMin] }
}
set in_band {}
if {[llength $bands] == 1} {
    set band_x0 [lindex $bands 0]
    dict for {name pin} $lef_pins {
        foreach shape [dict get $pin shapes] {
            lassign $shape layer x0 y0 x1 y1
            if {$layer eq $reserve_layer && $x1 + $shift_x > $band_x0} { lappend in_band $name }
        }
    }
    set detail [format "%d %s pin shapes east of the band edge at x %.3f um" [llength $in_band] $reserve_layer [expr {$band_x0 / double($dbu)}]]
} else {
    set detail "[llength $bands] $reserve_layer bands in the routed block, one expected"
}
expect {[llength $bands] == 1 && ![llength $in_band]} reserve_pins $detail

puts "$passed passed, $failed failed"
if {$failed} { exit 1 }
