# =============================================================================
# check_targets.tcl : layout targets outside the sign-off's checks
# =============================================================================

set root [file dirname [file dirname [file normalize [info script]]]]
set flow_dir [expr {[info exists ::env(FLOW_DIR)] && $::env(FLOW_DIR) ne "" ? $::env(FLOW_DIR) : "flow"}]
source $root/$flow_dir/setup.tcl
source $root/scripts/check_common.tcl

set routed [need_env TARGETS_ROUTED]
proc note {item detail} { puts "NOTE $item: $detail" }
proc area_of {master} { return [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}] }
proc physical_only {master} {
    return [expr {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
                  || [string match {FILLER*} [$master getName]] || [string match {DECAP*} [$master getName]]}]
}

# -----------------------------------------------------------------------------
# Utilization and density
# -----------------------------------------------------------------------------
# Utilization counts cells and macros over the core, as at the floorplan.
# Density counts cells over the rows inside each region.
set core [$block getCoreArea]
set core_area [expr {[to_um [$core dx]] * [to_um [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [area_of $master]}]
    } elseif {![physical_only $master]} {
        set cell_area [expr {$cell_area + [area_of $master]}]
    }
}
note utilization [format "%.1f%% (%.1f um2 of cells and %.1f um2 of macros over %.1f um2), %.0f%% at the floorplan" \
    [expr {100 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area [expr {100 * $core_utilization}]]

set regions [$block getRegions]
expect {[llength $regions] > 0} regions "[llength $regions] placement regions"
foreach region $regions {
    set box [lindex [$region getBoundaries] 0]
    set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
    set room 0.0
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        set dx [expr {min($x1, [$row_box xMax]) - max($x0, [$row_box xMin])}]
        set dy [expr {min($y1, [$row_box yMax]) - max($y0, [$row_box yMin])}]
        if {$dx > 0 && $dy > 0} { set room [expr {$room + [to_um $dx] * [to_um $dy]}] }
    }
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [physical_only $master]} continue
        set cell_box [$inst getBBox]
        set cx [expr {([$cell_box xMin] + [$cell_box xMax]) / 2}]
        set cy [expr {([$cell_box yMin] + [$cell_box yMax]) / 2}]
        if {$cx >= $x0 && $cx < $x1 && $cy >= $y0 && $cy < $y1} {
            set used [expr {$used + [area_of $master]}]
        }
    }
    expect {$room > 0 && $used <= $region_density * $room} density \
        [format "%s %.1f%% of %.1f um2 of rows, limit %.0f%%" [$region getName] \
            [expr {$room > 0 ? 100 * $used / $room : 0}] $room [expr {100 * $region_density}]]
}

# -----------------------------------------------------------------------------
# Threshold flavours
# -----------------------------------------------------------------------------
set cells 0
set fast 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [physical_only $master]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr fast }
}
expect {$cells > 0 && $fast <= $slvt_share_limit * $cells} slvt_share \
    [format "%.1f%% SLVT of %d cells, limit %.0f%%" [expr {$cells ? 100.0 * $fast / $cells : 0}] $cells [expr {100 * $slvt_share_limit}]]

# -----------------------------------------------------------------------------
# Clock insertion delay and skew
# -----------------------------------------------------------------------------
# A sink's insertion delay is its rise arrival from the clock port, midway
# between the early and late arrival under the constraints' derates, which is
# how the sign-off places the mean that the port budgets count from. It is
# measured only on the layout's own extracted parasitics.
proc rise_arrival {pin clock corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0} { return "" }
    if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} { return "" }
    return [expr {($early + $late) / 2}]
}

proc spread {values} {
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    return [list [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

set spef_pattern [expr {[info exists ::env(TARGETS_SPEF)] ? $::env(TARGETS_SPEF) : ""}]
if {$spef_pattern ne ""} {
    foreach corner {ss ff} {
        read_spef -corner $corner [need_file [string map [list %CORNER% $corner] $spef_pattern]]
    }
    note clock_parasitics "$spef_pattern at ss and ff"
}
set_propagated_clock [all_clocks]

# Port registers take a data input port or drive a data output port.
set data_inputs  [get_ports -filter "direction == input" {stub_* seed_* track_* ring_* scan_in[*]}]
set data_outputs [get_ports -filter "direction == output" {stub_* seed_* track_* ring_* scan_out[*]}]
set port_cells {}
foreach pin [concat [get_fanout -from $data_inputs -endpoints_only -flat] [get_fanin -to $data_outputs -startpoints_only -flat]] {
    if {![get_property $pin is_port]} { dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1 }
}

# Sinks are the rising-edge flip-flops, so clock gates are none, and the SRAM
# clock pins are counted apart.
set macro_cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { dict set macro_cells [plain_name $inst] 1 }
}
foreach clock {clk_core clk_ring} {
    set registers {}
    set port_pins {}
    set sram_pins {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[dict exists $macro_cells [string map {\\ {}} [get_full_name $cell]]]} {
            lappend sram_pins $pin
            continue
        }
        lappend registers $pin
        if {[dict exists $port_cells [get_full_name $cell]]} { lappend port_pins $pin }
    }
    set others [expr {[llength [all_registers -clock $clock -clock_pins]] - [llength $registers] - [llength $sram_pins]}]
    expect {[llength $registers] > 100 && [llength $port_pins] > 100 && $others == 0} sinks_$clock \
        "[llength $registers] registers, [llength $port_pins] of them on port paths, [llength $sram_pins] SRAM clock pins and $others other clock pins on $clock"
    if {$spef_pattern eq ""} {
        note insertion_$clock "not measured without extracted parasitics"
        continue
    }

    # The sign-off holds port registers to 5% of the period or 30 ps from the
    # mean, whichever is larger.
    set period [get_property [get_clocks $clock] period]
    set port_limit [expr {max(0.05 * $period, 30.0)}]
    foreach corner {ss ff} {
        set times      [lmap pin $registers { rise_arrival $pin $clock $corner }]
        set port_times [lmap pin $port_pins { rise_arrival $pin $clock $corner }]
        set sram_times [lmap pin $sram_pins { rise_arrival $pin $clock $corner }]
        set missing [llength [lsearch -all -exact [concat $times $sram_times] ""]]
        expect {$missing == 0} arrivals_${clock}_$corner "$missing of [expr {[llength $times] + [llength $sram_times]}] clock pins without a rise arrival"
        if {$missing} continue

        lassign [spread $times] earliest mean latest
        note insertion_${clock}_$corner [format "%d registers, mean %.1f ps, %.1f to %.1f ps, skew %.1f ps" \
            [llength $times] $mean $earliest $latest [expr {$latest - $earliest}]]
        if {[llength $sram_times]} {
            lassign [spread $sram_times] sram_earliest sram_mean sram_latest
            note sram_clock_${clock}_$corner [format "%d SRAM clock pins, mean %.1f ps, %.1f to %.1f ps" \
                [llength $sram_times] $sram_mean $sram_earliest $sram_latest]
        }
        lassign [spread $port_times] port_earliest port_mean port_latest
        note port_skew_${clock}_$corner [format "%d port registers %+.1f to %+.1f ps from the mean, limit %.1f ps" \
            [llength $port_times] [expr {$port_earliest - $mean}] [expr {$port_latest - $mean}] $port_limit]
    }
}

# -----------------------------------------------------------------------------
# Reserved M7 band
# -----------------------------------------------------------------------------
set reserve_layer_db [$tech findLayer $reserve_layer]
set bands {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $reserve_layer_db} { lappend bands $box }
}
expect {[llength $bands] == 1} reserve_band "[llength $bands] $reserve_layer blockage for the reserved band"

proc on_reserve_layer {shape} {
    if {![$shape isVia]} { return [expr {[$shape getTechLayer] eq $::reserve_layer_db}] }
    set via [$shape getTechVia]
    if {$via eq "NULL"} { set via [[$shape getVia] getTechVia] }
    if {$via eq "NULL"} { return 1 }
    return [expr {$::reserve_layer_db in [list [$via getBottomLayer] [$via getTopLayer]]}]
}

set wired_nets 0
set in_band {}
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr wired_nets
    if {[llength $bands] != 1} continue
    set band [lindex $bands 0]
    $walker begin $wire
    while {[$walker next $shape]} {
        if {[$shape xMax] <= [$band xMin] || [$shape xMin] >= [$band xMax]} continue
        if {[$shape yMax] <= [$band yMin] || [$shape yMin] >= [$band yMax]} continue
        if {[on_reserve_layer $shape]} {
            lappend in_band [$net getName]
            break
        }
    }
}
if {$routed} {
    expect {$wired_nets > 0} routing "$wired_nets signal nets wired"
    expect {[llength $in_band] == 0} reserve_wires \
        "[llength $in_band] signal nets on $reserve_layer inside the band[expr {[llength $in_band] ? ", such as [lrange $in_band 0 4]" : ""}]"
} else {
    note reserve_wires "not checked before routing ($wired_nets signal nets wired)"
}

puts "$passed passed, $failed failed"
if {$failed} { exit 1 }
