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
# Clock arrival at the clk_core registers
# -----------------------------------------------------------------------------
# A SPEF from extraction is read where one is given, else wires are estimated
# from the placement. Late arrivals are taken at SS and early ones at FF.
if {[info exists ::env(TARGETS_SPEF)] && $::env(TARGETS_SPEF) ne ""} {
    foreach corner {ss ff} {
        read_spef -corner $corner [string map [list %CORNER% $corner] $::env(TARGETS_SPEF)]
    }
    set parasitics "extracted"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from the placement"
}
set_propagated_clock [all_clocks]

set clock_pins [all_registers -clock clk_core -clock_pins]
expect {[llength $clock_pins] > 1000} clock_registers "[llength $clock_pins] register clock pins on clk_core"

proc spread {values} {
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [list [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

# Port registers take an input port or drive an output port of the domain.
set core_inputs  [get_ports {stub_valid stub_data[*] stub_keep[*] stub_last seed_valid seed_data[*] seed_keep seed_last track_ready}]
set core_outputs [get_ports {stub_ready seed_ready track_valid track_data[*] track_keep track_last}]
proc instance_of {pin} {
    if {[get_property $pin is_port]} { return "" }
    return [get_full_name [get_cells -of_objects $pin]]
}
set port_instances {}
foreach path [find_timing_paths -from $core_inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    lappend port_instances [instance_of [get_property $path endpoint]]
}
foreach path [find_timing_paths -to $core_outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    lappend port_instances [instance_of [get_property $path startpoint]]
}
set port_instances [lsort -unique $port_instances]
set port_pins {}
foreach pin $clock_pins {
    if {[lsearch -sorted -exact $port_instances [instance_of $pin]] >= 0} { lappend port_pins $pin }
}
expect {[llength $port_pins] > 100} port_registers "[llength $port_pins] clk_core registers on port paths"

set core_period [get_property [get_clocks clk_core] period]
foreach corner {ss ff} property {arrival_max_rise arrival_min_rise} {
    set arrivals [lmap pin $clock_pins { get_property $pin $property }]
    lassign [spread $arrivals] earliest mean latest
    note insertion_$corner [format "clk_core insertion delay %.1f ps mean, %.1f to %.1f ps, skew %.1f ps (%s)" \
        $mean $earliest $latest [expr {$latest - $earliest}] $parasitics]

    # The sign-off's rule for port registers on ASAP7 is 5% of the period or
    # 30 ps from the mean, so both figures stand beside the spread.
    set port_arrivals [lmap pin $port_pins { get_property $pin $property }]
    lassign [spread $port_arrivals] port_earliest port_mean port_latest
    note port_skew_$corner [format "port registers %+.1f to %+.1f ps about their mean of %.1f ps, rule %.0f ps (5%%) or 30 ps" \
        [expr {$port_earliest - $port_mean}] [expr {$port_latest - $port_mean}] $port_mean [expr {0.05 * $core_period}]]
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
