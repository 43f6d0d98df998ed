# =============================================================================
# check_floorplan.tcl : floorplan and scan targets of the placed design
# =============================================================================
# Reads FLOW_BUILD/floorplan.odb and FLOW_BUILD/place.odb. Any error stops
# the run with a non-zero exit, so a check that cannot run fails.

set root [file dirname [file dirname [file normalize [info script]]]]
set flow_dir [expr {[info exists ::env(FLOW_DIR)] && $::env(FLOW_DIR) ne "" ? $::env(FLOW_DIR) : "flow"}]
source $root/$flow_dir/settings.tcl
source $root/scripts/check_common.tcl
set build_dir $::env(FLOW_BUILD)

# Release 1.0 keeps each buffer's memories in a row at the north or south
# edge, the two-slot derivative each bank's pair in one column.
if {![info exists bank_layout]} { set bank_layout rows }

proc load {file} {
    if {![file exists $file]} { error "check_floorplan: $file is missing" }
    if {[ord::db_has_tech]} { ord::clear }
    read_db $file
    set ::block [ord::get_db_block]
    set ::tech  [ord::get_db_tech]
    set ::dbu   [$::tech getDbUnitsPerMicron]
}
proc to_um {value} { return [expr {double($value) / $::dbu}] }
proc plain_name {inst} { return [string map {\\ {}} [$inst getName]] }
proc matches_any {name patterns} {
    foreach pattern $patterns { if {[string match $pattern $name]} { return 1 } }
    return 0
}
proc area_of {master} { return [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}] }

# -----------------------------------------------------------------------------
# Outline at the floorplan
# -----------------------------------------------------------------------------
load $build_dir/floorplan.odb
set core [$block getCoreArea]
set core_width  [to_um [$core dx]]
set core_height [to_um [$core dy]]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
    set used [expr {$used + [area_of $master]}]
}
set utilization [expr {$used / ($core_width * $core_height)}]
expect {abs($utilization - $core_utilization) <= $utilization_tolerance} utilization \
    [format "%.2f%% of the core at the floorplan, target %.0f%%" [expr {100 * $utilization}] [expr {100 * $core_utilization}]]
expect {abs($core_width / $core_height - $core_aspect) <= 0.02 && $core_width > $core_height} aspect \
    [format "core %.2f x %.2f um, %.3f:1 with the long side east-west" $core_width $core_height [expr {$core_width / $core_height}]]

# -----------------------------------------------------------------------------
# Placed design
# -----------------------------------------------------------------------------
load $build_dir/place.odb
set core [$block getCoreArea]
set die  [$block getDieArea]
set core_x0 [to_um [$core xMin]]; set core_x1 [to_um [$core xMax]]
set core_y0 [to_um [$core yMin]]; set core_y1 [to_um [$core yMax]]
set die_width [to_um [$die xMax]]; set die_height [to_um [$die yMax]]

foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    set region_box([$region getName]) [list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
}
expect {[lsort [array names region_box]] eq [lsort {west memory lane east}]} regions \
    "regions [lsort [array names region_box]]"
expect {[lindex $region_box(west) 2] == [lindex $region_box(memory) 0] &&
        [lindex $region_box(memory) 2] == [lindex $region_box(lane) 0] &&
        [lindex $region_box(lane) 2] == [lindex $region_box(east) 0]} region_order \
    "west, memory, lane and east strips follow each other from west to east"

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
set macros {}
foreach inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { lappend macros $inst } }
expect {[llength $macros] == 9} macro_count "[llength $macros] macros"

set m4_tracks [lmap y [[$block findTrackGrid [$tech findLayer M4]] getGridY] { to_um $y }]
foreach inst $macros {
    set name [plain_name $inst]
    set orient [$inst getOrient]
    set box [$inst getBBox]
    set x0 [to_um [$box xMin]]; set x1 [to_um [$box xMax]]
    set y0 [to_um [$box yMin]]; set y1 [to_um [$box yMax]]
    expect {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} macro_fixed "$name is [$inst getPlacementStatus]"
    expect {$orient in {R0 MY MX R180}} macro_orient "$name in $orient"
    expect {$x0 >= $core_x0 && $x1 <= $core_x1 && $y0 >= $core_y0 && $y1 <= $core_y1} macro_inside "$name inside the core"

    set halo [$inst getHalo]
    expect {$halo ne "NULL" && abs([to_um [$halo xMin]] - $macro_halo) < 1e-3 && abs([to_um [$halo yMax]] - $macro_halo) < 1e-3} \
        macro_halo "$name has a halo of $macro_halo um"

    # Signal pins on the M4 tracks.
    set off_track 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set pin_box [$iterm getBBox]
        set y [to_um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
        set nearest [tcl::mathfunc::min {*}[lmap track $m4_tracks { expr {abs($track - $y)} }]]
        if {$nearest > 1e-3} { incr off_track }
    }
    expect {$off_track == 0} macro_tracks "$name has $off_track signal pins off the M4 tracks"

    if {[regexp {g_bank\[(\d+)\]\.u_hit_memory_([ab])\.} $name -> bank buffer]} {
        if {$bank_layout eq "rows"} {
            set side [expr {$bank % 2 == 0 ? "west" : "east"}]
            set expected [set orient_${buffer}_$side]
            expect {$orient eq $expected} bank_orient \
                "$name in $orient, $expected puts its pins toward the [expr {$side eq "west" ? "east" : "west"}] channel and the middle band"
            if {$buffer eq "a"} {
                expect {$core_y1 - $y1 < $macro_track_pitch} bank_edge [format "%s %.3f um below the north core edge" $name [expr {$core_y1 - $y1}]]
            } else {
                expect {$y0 - $core_y0 < $macro_track_pitch} bank_edge [format "%s %.3f um above the south core edge" $name [expr {$y0 - $core_y0}]]
            }
        } else {
            set facing [expr {$bank % 2 == 0 ? "south" : "north"}]
            set side [expr {$buffer eq "a" ? "west" : "east"}]
            set expected [set orient_${facing}_$side]
            expect {$orient eq $expected} bank_orient \
                "$name in $orient, $expected puts its read pins to the $facing and its pin edge on the bank's channel"
            if {$bank == 0} {
                expect {$core_y1 - $y1 < $macro_track_pitch} bank_edge [format "%s %.3f um below the north core edge" $name [expr {$core_y1 - $y1}]]
            } elseif {$bank == 3} {
                expect {$y0 - $core_y0 < $macro_track_pitch} bank_edge [format "%s %.3f um above the south core edge" $name [expr {$y0 - $core_y0}]]
            }
        }
        set column($bank$buffer) [list $x0 $x1]
        expect {$x0 >= [lindex $region_box(memory) 0] && $x1 <= [lindex $region_box(memory) 2]} bank_region "$name in the memory field"
    }
}
if {$bank_layout eq "rows"} {
    foreach {west east} {0 1 2 3} {
        foreach buffer {a b} {
            set channel [expr {[lindex $column($east$buffer) 0] - [lindex $column($west$buffer) 1]}]
            expect {abs($channel - $bank_channel) < 0.2} bank_channel [format "banks %s and %s of buffer %s %.2f um apart" $west $east $buffer $channel]
        }
    }
} else {
    foreach bank {0 1 2 3} {
        set channel [expr {[lindex $column(${bank}b) 0] - [lindex $column(${bank}a) 1]}]
        expect {abs($channel - $bank_channel) < 0.2} bank_channel [format "memories of bank %s %.2f um apart" $bank $channel]
    }
}

# Rows keep the halo clear around every macro.
set intruding 0
foreach inst $macros {
    set box [$inst getBBox]
    set hx0 [expr {[$box xMin] - round($macro_halo * $dbu)}]; set hx1 [expr {[$box xMax] + round($macro_halo * $dbu)}]
    set hy0 [expr {[$box yMin] - round($macro_halo * $dbu)}]; set hy1 [expr {[$box yMax] + round($macro_halo * $dbu)}]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] < $hx1 && [$row_box xMax] > $hx0 && [$row_box yMin] < $hy1 && [$row_box yMax] > $hy0} { incr intruding }
    }
}
expect {$intruding == 0} keepout "$intruding row pieces inside a macro halo"

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
proc pin_place {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} { error "check_floorplan: no port $name" }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
    return [list [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] [to_um [expr {([$box yMin] + [$box yMax]) / 2}]] [$layer getName]]
}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    lassign [pin_place $name] x y layer
    switch -glob $name {
        stub_* - seed_*  { set edge west;  set ok [expr {$x < 0.1 && $layer eq $pin_layer_side}] }
        track_*          { set edge east;  set ok [expr {$x > $die_width - 0.1 && $layer eq $pin_layer_side}] }
        default          { set edge south; set ok [expr {$y < 0.1 && $layer eq $pin_layer_south}] }
    }
    if {!$ok} { lappend misplaced "$name ($x, $y, $layer)" }
    lappend edge_pins($edge) [list $name $x $y]
}
expect {![info exists misplaced]} pin_sides "ports off their edge or layer: [expr {[info exists misplaced] ? $misplaced : "none"}]"

# Interface order: west and east from north to south, stubs before seeds.
foreach edge {west east} {
    set order [lmap pin [lsort -real -decreasing -index 2 $edge_pins($edge)] { lindex $pin 0 }]
    set stubs [lsearch -all -glob $order stub_*]
    set seeds [lsearch -all -glob $order seed_*]
    if {$edge eq "west"} {
        expect {[lindex $stubs end] < [lindex $seeds 0]} pin_order "west edge holds the stub interface north of the seed interface"
    }
    set data [lmap name $order { if {[regexp {_data\[(\d+)\]$} $name -> bit]} { set bit } else continue }]
    set stub_bits [lmap name $order { if {[regexp {^(stub|track)_data\[(\d+)\]$} $name -> group bit]} { set bit } else continue }]
    expect {$stub_bits eq [lsort -integer $stub_bits]} pin_order "$edge edge data bits in order from north to south"
}
lassign [pin_place clk_core] clock_x
lassign $region_box(memory) memory_x0 - memory_x1
expect {$clock_x > ($memory_x0 + $memory_x1) / 2 && $clock_x < [lindex $region_box(lane) 0]} clock_entry \
    [format "clk_core enters at x %.2f um, below the east end of the middle band" $clock_x]
set ring_x [lmap name [lsearch -all -inline -glob [lmap pin $edge_pins(south) { lindex $pin 0 }] ring_*] { lindex [pin_place $name] 0 }]
expect {[tcl::mathfunc::max {*}$ring_x] < [lindex $region_box(memory) 0] + 0.5 * ($memory_x1 - $memory_x0)} ring_corner \
    "ring ports lie in the south-west part of the south edge"

# -----------------------------------------------------------------------------
# Routing layers and the M7 reserve
# -----------------------------------------------------------------------------
set limits [open $root/[need_env FLOW_LIMITS] r]
set limit_text [read $limits]
close $limits
regexp {top_layer\s*=\s*"(\w+)"} $limit_text -> top_layer
regexp {top_supply_layer\s*=\s*"(\w+)"} $limit_text -> top_supply_layer
expect {[lindex [split $signal_layers -] 1] eq $top_layer} signal_layers "signals on $signal_layers, limit $top_layer"
expect {[lindex [split $clock_layers -] 1] eq $top_layer} clock_layers "clocks on $clock_layers, limit $top_layer"
set supply_layers {}
foreach net {VDD VSS} {
    foreach bpin [[$block findBTerm $net] getBPins] {
        foreach box [$bpin getBoxes] { lappend supply_layers [[$box getTechLayer] getName] }
    }
}
expect {[lsort -unique $supply_layers] eq $top_supply_layer} supply_pins "supply pins on [lsort -unique $supply_layers], limit $top_supply_layer"

set reserve_layer_db [$tech findLayer $reserve_layer]
set bands {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $reserve_layer_db} { lappend bands $box }
}
expect {[llength $bands] == 1} reserve_band "[llength $bands] $reserve_layer blockage"
if {[llength $bands] == 1} {
    set band [lindex $bands 0]
    set band_x0 [to_um [$band xMin]]
    set tracks [lmap x [[$block findTrackGrid $reserve_layer_db] getGridX] { to_um $x }]
    set inside [llength [lmap x $tracks { if {$x > $band_x0} { set x } else continue }]]
    expect {$inside >= [llength $tracks] * $reserve_share - 1 && [to_um [$band xMax]] >= $die_width
            && [$band yMin] <= 0 && [to_um [$band yMax]] >= $die_height} reserve_tracks \
        [format "band from x %.2f um to the east edge holds %d of %d %s tracks" $band_x0 $inside [llength $tracks] $reserve_layer]
    expect {$band_x0 >= $memory_x1} reserve_clear [format "band clear of the memory field, which ends at x %.2f um" $memory_x1]
    set in_band 0
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} { set via [$box getBlockVia] }
                    set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
                    set on_layer [expr {$reserve_layer in $layers}]
                } else {
                    set on_layer [expr {[$box getTechLayer] eq $reserve_layer_db}]
                }
                if {$on_layer && [$box xMax] > [$band xMin]} { incr in_band }
            }
        }
    }
    expect {$in_band == 0} reserve_grid "$in_band supply shapes or vias on $reserve_layer inside the band"
}

# -----------------------------------------------------------------------------
# Density and flavours after placement
# -----------------------------------------------------------------------------
# An engineering change has no placement stage of its own: it reads the
# routed block, whose clock tree and repair buffers placement did not have.
# There the routed density of the layout target check holds instead.
set routed [expr {[info exists ::env(FLOORPLAN_ROUTED)] && $::env(FLOORPLAN_ROUTED)}]
if {$routed} { puts "NOTE density: not counted on a routed database, see the layout target check" }
foreach name [expr {$routed ? {} : {west memory lane east}}] {
    lassign $region_box($name) x0 y0 x1 y1
    set room 0.0
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        set dx [expr {min($x1, [to_um [$row_box xMax]]) - max($x0, [to_um [$row_box xMin]])}]
        set dy [expr {min($y1, [to_um [$row_box yMax]]) - max($y0, [to_um [$row_box yMin]])}]
        if {$dx > 0 && $dy > 0} { set room [expr {$room + $dx * $dy}] }
    }
    set cells 0.0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        lassign [$inst getLocation] x y
        set x [to_um $x]; set y [to_um $y]
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} { set cells [expr {$cells + [area_of [$inst getMaster]]}] }
    }
    expect {$cells <= $region_density * $room} density [format "%s %.1f%%, limit %.0f%%" $name [expr {100 * $cells / $room}] [expr {100 * $region_density}]]
}

set all 0
set fast 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr all
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr fast }
}
expect {$fast <= $slvt_share_limit * $all} slvt_share [format "%.1f%% SLVT of %d cells, limit %.0f%%" [expr {100.0 * $fast / $all}] $all [expr {100 * $slvt_share_limit}]]

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
proc clock_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm getIoType] eq "OUTPUT"} { set driver [$iterm getInst] } }
        if {$driver eq ""} { return "" }
        set input [expr {[$driver findITerm CLK] ne "NULL" ? "CLK" : "A"}]
        set net [[$driver findITerm $input] getNet]
    }
    return ""
}

# The next scan flop behind a net, or "end" at the chain's output port.
# Repair may have put buffers or inverter pairs into the chain.
proc chain_step {net out depth} {
    if {[lsearch -exact [lmap bterm [$net getBTerms] { $bterm getName }] $out] >= 0} { return end }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} { return [$iterm getInst] }
    }
    if {$depth >= 16} { return "" }
    foreach iterm [$net getITerms] {
        set cell [$iterm getInst]
        if {[$iterm getIoType] ne "INPUT" || ![regexp {^(BUF|INV|CKINV|HB)} [[$cell getMaster] getName]]} continue
        foreach output [$cell getITerms] {
            if {[$output getIoType] ne "OUTPUT" || [$output getNet] eq "NULL"} continue
            set found [chain_step [$output getNet] $out [expr {$depth + 1}]]
            if {$found ne ""} { return $found }
        }
    }
    return ""
}

set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} { incr scan_flops }
    if {[string match DFFHQN* $master]} { lappend plain_flops [plain_name $inst] }
}
set stray [lmap name $plain_flops { if {[matches_any $name $scan_exclude]} continue; set name }]
expect {![llength $stray]} scan_swap "$scan_flops scan flops; plain flops outside the synchronizers: [expr {[llength $stray] ? [lrange $stray 0 4] : "none"}]"

set in_chains 0
set core_lengths {}
for {set chain 0} {$chain <= max($scan_core_chains - 1, $scan_ring_chain)} {incr chain} {
    set net [[$block findBTerm scan_in\[$chain\]] getNet]
    set length 0
    set clocks {}
    set ended 0
    while {$net ne "NULL" && $length <= $scan_flops} {
        set next [chain_step $net scan_out\[$chain\] 0]
        if {$next eq "end"} { set ended 1; break }
        if {$next eq ""} break
        lappend clocks [clock_of $next]
        incr length
        set net [[$next findITerm QN] getNet]
    }
    set clocks [lsort -unique $clocks]
    set want [expr {$chain == $scan_ring_chain ? "clk_ring" : "clk_core"}]
    expect {$ended && $clocks eq $want} scan_chain "chain $chain: $length flops on [join $clocks {, }], [expr {$ended ? "ends" : "does not end"}] at scan_out\[$chain\]"
    incr in_chains $length
    if {$chain != $scan_ring_chain} { lappend core_lengths $length }
}
expect {$in_chains == $scan_flops} scan_complete "$in_chains of $scan_flops scan flops in the chains"
set longest [tcl::mathfunc::max {*}$core_lengths]
set shortest [tcl::mathfunc::min {*}$core_lengths]
expect {$longest > 0 && ($longest - $shortest) <= $scan_balance * $longest} scan_balance \
    "core chains from $shortest to $longest flops, limit [expr {100 * $scan_balance}]%"

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------
# Only a level with spares sets FLOORPLAN_SPARES, to the script that placed
# them, whose settings give the cluster mix, the grid and the lane bins.
# Clusters are counted by the centre of their cells.
if {[info exists ::env(FLOORPLAN_SPARES)] && $::env(FLOORPLAN_SPARES) ne ""} {
    set spare_settings_only 1
    source [file join $root $::env(FLOORPLAN_SPARES)]
    proc cell_box {inst} {
        set box [$inst getBBox]
        return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    proc overlaps {box other} {
        lassign $box x0 y0 x1 y1
        lassign $other u0 v0 u1 v1
        return [expr {$x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1}]
    }
    proc edge_index {edges value} {
        for {set index 0} {$index < [llength $edges] - 2} {incr index} {
            if {$value < [lindex $edges $index+1]} break
        }
        return $index
    }
    proc cut_spans {spans x0 x1} {
        set result {}
        foreach span $spans {
            lassign $span left right
            if {$x1 <= $left || $x0 >= $right} {
                lappend result $span
                continue
            }
            if {$x0 > $left} { lappend result [list $left $x0] }
            if {$x1 < $right} { lappend result [list $x1 $right] }
        }
        return $result
    }
    proc center_of {inst} {
        lassign [cell_box $inst] x0 y0 x1 y1
        return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    }

    # Clusters and their mix
    set mix {}
    set tie_loads 0
    set cluster_area 0.0
    foreach {kind name count} $spare_mix {
        set master [[ord::get_db] findMaster $name]
        if {$master eq "NULL"} { error "check_floorplan: no cell $name" }
        dict set mix $kind $count
        set cluster_area [expr {$cluster_area + $count * [area_of $master]}]
        foreach mterm [$master getMTerms] {
            if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL" && ($kind ne "flop" || [$mterm getName] eq "D")} {
                incr tie_loads $count
            }
        }
    }
    set ties [expr {($tie_loads + $spare_tie_loads - 1) / $spare_tie_loads}]
    dict set mix tie $ties
    set cluster_area [expr {$cluster_area + $ties * [area_of [[ord::get_db] findMaster $spare_tie]]}]

    set spare_cells {}
    set members {}
    set counts {}
    foreach inst [$block getInsts] {
        if {![regexp {^spare_([a-z0-9]+)_([a-z]+)(\d+)$} [$inst getName] -> cluster kind index]} continue
        lappend spare_cells $inst
        dict lappend members $cluster $inst
        dict set counts $cluster $kind [expr {[dict exists $counts $cluster $kind] ? [dict get $counts $cluster $kind] + 1 : 1}]
    }
    set partial {}
    dict for {cluster found} $counts {
        set complete [expr {[dict size $found] == [dict size $mix]}]
        dict for {kind count} $mix {
            if {![dict exists $found $kind] || [dict get $found $kind] != $count} { set complete 0 }
        }
        if {!$complete} { lappend partial $cluster }
    }
    expect {[dict size $members] > 0 && ![llength $partial]} spare_mix \
        "[dict size $members] clusters of [join [lmap {kind count} $mix { list $count $kind }] {, }], [llength $spare_cells] cells; incomplete: [expr {[llength $partial] ? $partial : "none"}]"

    set centers {}
    dict for {cluster cells} $members {
        set sum_x 0
        set sum_y 0
        foreach inst $cells {
            lassign [center_of $inst] x y
            incr sum_x $x
            incr sum_y $y
        }
        dict set centers $cluster [list [expr {$sum_x / [llength $cells]}] [expr {$sum_y / [llength $cells]}]]
    }

    # Bank channels run between facing hit memories, up to the ends of their
    # halos, and take no spare. Nor does any macro's halo.
    set halo [expr {round($macro_halo * $dbu)}]
    set memories {}
    set keepouts {}
    foreach inst $macros {
        lassign [cell_box $inst] x0 y0 x1 y1
        lappend keepouts [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
        if {[[$inst getMaster] getName] eq $memory_master} { lappend memories [list $x0 $y0 $x1 $y1] }
    }
    set channels {}
    foreach west $memories {
        lassign $west wx0 wy0 wx1 wy1
        foreach east $memories {
            lassign $east ex0 ey0 ex1 ey1
            set y0 [expr {max($wy0, $ey0)}]
            set y1 [expr {min($wy1, $ey1)}]
            if {$ex0 > $wx1 && $ex0 - $wx1 <= round(($bank_channel + 1.0) * $dbu) && $y1 > $y0} {
                lappend channels [list $wx1 [expr {$y0 - $halo}] $ex0 [expr {$y1 + $halo}]]
            }
        }
    }
    set in_channel {}
    foreach inst $spare_cells {
        foreach box [concat $channels $keepouts] {
            if {[overlaps [cell_box $inst] $box]} {
                lappend in_channel [$inst getName]
                break
            }
        }
    }
    expect {[llength $channels] > 0 && ![llength $in_channel]} spare_keepout \
        "[llength $in_channel] spare cells in [llength $channels] bank channels or a macro halo[expr {[llength $in_channel] ? ", such as [lrange $in_channel 0 4]" : ""}]"

    # Room of a tile: its rows outside the channels less the cells other
    # than spares, by centre.
    set core_box [$block getCoreArea]
    set columns [expr {int(ceil([to_um [$core_box dx]] / $spare_pitch))}]
    set lines   [expr {int(ceil([to_um [$core_box dy]] / $spare_pitch))}]
    set tile_x {}
    set tile_y {}
    for {set i 0} {$i <= $columns} {incr i} { lappend tile_x [expr {[$core_box xMin] + [$core_box dx] * $i / $columns}] }
    for {set j 0} {$j <= $lines} {incr j} { lappend tile_y [expr {[$core_box yMin] + [$core_box dy] * $j / $lines}] }
    set room {}
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        set y [$row_box yMin]
        set j [edge_index $tile_y [expr {($y + [$row_box yMax]) / 2}]]
        set spans [list [list [$row_box xMin] [$row_box xMax]]]
        foreach channel $channels {
            lassign $channel cx0 cy0 cx1 cy1
            if {$y < $cy1 && [$row_box yMax] > $cy0} { set spans [cut_spans $spans $cx0 $cx1] }
        }
        foreach span $spans {
            lassign $span left right
            for {set i 0} {$i < $columns} {incr i} {
                set length [expr {min($right, [lindex $tile_x $i+1]) - max($left, [lindex $tile_x $i])}]
                if {$length > 0} { dict incr room c${i}r$j [expr {$length * [$row_box dy]}] }
            }
        }
    }
    dict for {tile area} $room { dict set room $tile [expr {double($area) / $dbu / $dbu}] }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || [string match spare_* [$inst getName]]} continue
        set box [cell_box $inst]
        set outside 1
        foreach channel $channels { if {[overlaps $box $channel]} { set outside 0 } }
        if {!$outside} continue
        lassign [center_of $inst] x y
        set tile c[edge_index $tile_x $x]r[edge_index $tile_y $y]
        if {[dict exists $room $tile]} { dict set room $tile [expr {[dict get $room $tile] - [area_of $master]}] }
    }

    # Clusters by tile
    set held {}
    dict for {cluster center} $centers {
        lassign $center x y
        dict lappend held c[edge_index $tile_x $x]r[edge_index $tile_y $y] $cluster
    }
    for {set j 0} {$j < $lines} {incr j} {
        for {set i 0} {$i < $columns} {incr i} {
            set tile c${i}r$j
            set free [expr {[dict exists $room $tile] ? [dict get $room $tile] : 0.0}]
            set found [expr {[dict exists $held $tile] ? [dict get $held $tile] : {}}]
            if {$free < $cluster_area && ![llength $found]} {
                puts [format "NOTE spare_tile: %s has no room for a cluster of %.2f um2 (%.1f um2)" $tile $cluster_area $free]
                continue
            }
            expect {[llength $found] > 0} spare_tile [format "%s (%.1f x %.1f um, %.1f um2 of free rows beside the spares): %s" \
                $tile [to_um [expr {[lindex $tile_x $i+1] - [lindex $tile_x $i]}]] \
                [to_um [expr {[lindex $tile_y $j+1] - [lindex $tile_y $j]}]] $free \
                [expr {[llength $found] ? [join $found {, }] : "no cluster"}]]
        }
    }

    # Clusters by lane field: a bin of the lane region belongs to the lane
    # with the most cell area in it.
    lassign $region_box(lane) lane_x0 lane_y0 lane_x1 lane_y1
    set lane_x0 [expr {round($lane_x0 * $dbu)}]
    set lane_y0 [expr {round($lane_y0 * $dbu)}]
    set lane_x1 [expr {round($lane_x1 * $dbu)}]
    set lane_y1 [expr {round($lane_y1 * $dbu)}]
    set bin [expr {round($spare_lane_bin * $dbu)}]
    set lane_count 0
    set lane_area {}
    foreach inst [$block getInsts] {
        if {![regexp {^g_lane\\?\[(\d+)\\?\]\.} [$inst getName] -> lane]} continue
        set lane_count [expr {max($lane_count, $lane + 1)}]
        lassign [center_of $inst] x y
        if {$x < $lane_x0 || $x >= $lane_x1 || $y < $lane_y0 || $y >= $lane_y1} continue
        set key [expr {($x - $lane_x0) / $bin}],[expr {($y - $lane_y0) / $bin}]
        dict set lane_area $key,$lane [expr {([dict exists $lane_area $key,$lane] ? [dict get $lane_area $key,$lane] : 0.0) + [area_of [$inst getMaster]]}]
    }
    set owner {}
    set owned {}
    dict for {key area} $lane_area {
        lassign [split $key ,] i j lane
        if {![dict exists $owned $i,$j] || $area > [dict get $owned $i,$j]} {
            dict set owner $i,$j $lane
            dict set owned $i,$j $area
        }
    }
    set lane_clusters {}
    dict for {cluster center} $centers {
        lassign $center x y
        if {$x < $lane_x0 || $x >= $lane_x1 || $y < $lane_y0 || $y >= $lane_y1} continue
        set key [expr {($x - $lane_x0) / $bin}],[expr {($y - $lane_y0) / $bin}]
        if {[dict exists $owner $key]} { dict lappend lane_clusters [dict get $owner $key] $cluster }
    }
    for {set lane 0} {$lane < $lane_count} {incr lane} {
        set found [expr {[dict exists $lane_clusters $lane] ? [dict get $lane_clusters $lane] : {}}]
        set bins [llength [lmap {key value} $owner { if {$value == $lane} { set key } else continue }]]
        expect {[llength $found] > 0} spare_lane \
            "lane $lane ($bins bins of the lane region): [expr {[llength $found] ? [join $found {, }] : "no cluster"}]"
    }

    # Gate inputs and flop data from tie cells, flop clocks from ungated leaves
    proc tied {iterm} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return 0 }
        foreach other [$net getITerms] {
            if {[$other getIoType] eq "OUTPUT" && [string match TIE* [[[$other getInst] getMaster] getName]]} { return 1 }
        }
        return 0
    }
    # A metal-only change lists the spares that it took, and those leave
    # their ties.
    set used {}
    if {[info exists ::env(FLOORPLAN_SPARES_USED)] && $::env(FLOORPLAN_SPARES_USED) ne ""} {
        set list [open $::env(FLOORPLAN_SPARES_USED) r]
        foreach line [split [read $list] \n] {
            if {[regexp {^\s*(#|$)} $line]} continue
            dict set used [lindex $line 0] 1
        }
        close $list
        if {![dict size $used]} { error "check_floorplan: $::env(FLOORPLAN_SPARES_USED) lists no spare" }
    }

    set loose {}
    set tied_inputs 0
    foreach inst $spare_cells {
        if {[$inst findITerm CLK] ne "NULL" || [dict exists $used [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] ne "INPUT" || [$iterm getSigType] ne "SIGNAL"} continue
            if {[tied $iterm]} { incr tied_inputs } else { lappend loose [$inst getName]/[[$iterm getMTerm] getName] }
        }
    }
    expect {$tied_inputs > 0 && ![llength $loose]} spare_ties \
        "$tied_inputs spare gate inputs on tie cells, untied: [expr {[llength $loose] ? [lrange $loose 0 4] : "none"}]"

    set bad_flops {}
    set spare_flops 0
    foreach inst $spare_cells {
        if {[$inst findITerm CLK] eq "NULL"} continue
        incr spare_flops
        set net [[$inst findITerm CLK] getNet]
        set gated 0
        set root ""
        for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
            if {[llength [$net getBTerms]]} {
                set root [[lindex [$net getBTerms] 0] getName]
                break
            }
            set driver ""
            foreach iterm [$net getITerms] { if {[$iterm getIoType] eq "OUTPUT"} { set driver [$iterm getInst] } }
            if {$driver eq ""} break
            if {[string match ICG* [[$driver getMaster] getName]]} { set gated 1 }
            set input [expr {[$driver findITerm CLK] ne "NULL" ? "CLK" : "A"}]
            set net [[$driver findITerm $input] getNet]
        }
        if {$gated || $root ni {clk_core clk_ring} || ![tied [$inst findITerm D]]} { lappend bad_flops [$inst getName] }
    }
    expect {$spare_flops > 0 && ![llength $bad_flops]} spare_flops \
        "$spare_flops spare flops, tied data and ungated clocks but for [expr {[llength $bad_flops] ? [lrange $bad_flops 0 4] : "none"}]"

    # Free spares of each cluster against the specification's table. A gate
    # is free with every input tied and its output open, and taken with no
    # input tied and its output driving a net.
    if {[info exists ::env(FLOORPLAN_SPARES_FREE)] && $::env(FLOORPLAN_SPARES_FREE) ne ""} {
        set kinds {xor aoi oai nand nor buf inv flop}
        set expected {}
        set list [open $::env(FLOORPLAN_SPARES_FREE) r]
        foreach line [split [read $list] \n] {
            if {[regexp {^\s*(#|$)} $line]} continue
            if {[llength $line] != [llength $kinds] + 1 || ![string is integer -strict [join [lrange $line 1 end] ""]]} {
                error "check_floorplan: unparsed line in $::env(FLOORPLAN_SPARES_FREE): $line"
            }
            dict set expected [lindex $line 0] [lrange $line 1 end]
        }
        close $list
        set counts {}
        set unclear {}
        set taken 0
        foreach inst $spare_cells {
            regexp {^spare_([a-z0-9]+)_([a-z]+)\d+$} [$inst getName] -> cluster kind
            if {![dict exists $counts $cluster]} { dict set counts $cluster [lrepeat [llength $kinds] 0] }
            if {$kind eq "tie"} continue
            if {$kind eq "flop"} {
                set free [tied [$inst findITerm D]]
            } else {
                set inputs [lmap iterm [$inst getITerms] {
                    if {[$iterm getIoType] ne "INPUT" || [$iterm getSigType] ne "SIGNAL"} continue
                    tied $iterm
                }]
                set output [[$inst findITerm Y] getNet]
                set free [expr {$output eq "NULL" && 0 ni $inputs}]
                set busy [expr {$output ne "NULL" && 1 ni $inputs}]
                if {!$free && !$busy} { lappend unclear [$inst getName] }
                if {$busy} {
                    incr taken
                    if {![dict exists $used [$inst getName]]} { lappend unclear [$inst getName] }
                }
            }
            if {$free} {
                set at [lsearch -exact $kinds $kind]
                dict set counts $cluster [lreplace [dict get $counts $cluster] $at $at [expr {[lindex [dict get $counts $cluster] $at] + 1}]]
            }
        }
        set wrong {}
        foreach cluster [lsort -dictionary [lsort -unique [concat [dict keys $counts] [dict keys $expected]]]] {
            set found [expr {[dict exists $counts $cluster] ? [dict get $counts $cluster] : "none"}]
            set wanted [expr {[dict exists $expected $cluster] ? [dict get $expected $cluster] : "none"}]
            if {$found ne $wanted} { lappend wrong "$cluster has {$found}, the table {$wanted}" }
        }
        expect {[dict size $expected] > 0 && ![llength $wrong] && ![llength $unclear] && $taken == [dict size $used]} spare_free \
            "[dict size $counts] clusters counted against the table, $taken spare gates taken, [dict size $used] listed; differ: [expr {[llength $wrong] ? [lrange $wrong 0 3] : "none"}]; neither free nor taken, or taken and unlisted: [expr {[llength $unclear] ? [lrange $unclear 0 4] : "none"}]"
    }
}

puts "$passed passed, $failed failed"
if {$failed} { exit 1 }
