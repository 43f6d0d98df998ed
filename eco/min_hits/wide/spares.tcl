# =============================================================================
# spares.tcl : spare cell clusters of the derivative's change
# =============================================================================

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------
# Cluster mix, placed largest first
set spare_mix {
    flop  SDFHx1_ASAP7_75t_L   2
    xor   XOR2x1_ASAP7_75t_L   2
    aoi   AOI22x1_ASAP7_75t_L  3
    oai   OAI22x1_ASAP7_75t_L  3
    nand  NAND2x1_ASAP7_75t_L  6
    nor   NOR2x1_ASAP7_75t_L   6
    buf   BUFx2_ASAP7_75t_L    2
    inv   INVx1_ASAP7_75t_L    6
}
set spare_tie           TIELOx1_ASAP7_75t_L
set spare_tie_loads     16

# A tile pitch of 28 um keeps every point within 20 um of a tile centre.
set spare_pitch         28.0

# Lane field bins and clusters a clock leaf may take
set spare_lane_bin      6.0
set spare_leaf_clusters 2

# The floorplan check takes the settings above and stops here.
if {[info exists spare_settings_only] && $spare_settings_only} return

# -----------------------------------------------------------------------------
# Cluster masters and measured area
# -----------------------------------------------------------------------------
proc spare_master {name} {
    set master [$::db findMaster $name]
    if {$master eq "NULL"} { error "spares: no cell $name" }
    return $master
}
proc spare_area {master} {
    return [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
}

set cluster_cells {}
set tie_loads 0
foreach {kind name count} $spare_mix {
    set master [spare_master $name]
    for {set index 0} {$index < $count} {incr index} { lappend cluster_cells [list $kind$index $master] }
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL" && ($kind ne "flop" || [$mterm getName] eq "D")} {
            incr tie_loads $count
        }
    }
}
set tie_count [expr {($tie_loads + $spare_tie_loads - 1) / $spare_tie_loads}]
for {set index 0} {$index < $tie_count} {incr index} { lappend cluster_cells [list tie$index [spare_master $spare_tie]] }
set cluster_area 0.0
foreach cell $cluster_cells { set cluster_area [expr {$cluster_area + [spare_area [lindex $cell 1]]}] }

set design_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
    set design_area [expr {$design_area + [spare_area $master]}]
}
step [format "spares: a cluster is %d cells with %d tie cells for %d inputs, %.2f um2" \
    [llength $cluster_cells] $tie_count $tie_loads $cluster_area]

# -----------------------------------------------------------------------------
# Keep-outs
# -----------------------------------------------------------------------------
# A bank channel is the gap between two hit memories that face each other,
# up to the ends of their halos. Macros keep their halo as well.
set halo [um $macro_halo]
set keepouts {}
set channels {}
set memories {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    if {[[$inst getMaster] getName] eq $memory_master} { lappend memories $box }
}
foreach west $memories {
    foreach east $memories {
        set gap [expr {[$east xMin] - [$west xMax]}]
        set y0 [expr {max([$west yMin], [$east yMin])}]
        set y1 [expr {min([$west yMax], [$east yMax])}]
        if {$gap > 0 && $gap <= [um [expr {$bank_channel + 1.0}]] && $y1 > $y0} {
            lappend channels [list [$west xMax] [expr {$y0 - $halo}] [$east xMin] [expr {$y1 + $halo}]]
        }
    }
}
lappend keepouts {*}$channels
step "spares: [llength $channels] bank channels kept free of spares"

proc inside {x y box} {
    lassign $box x0 y0 x1 y1
    return [expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}]
}
proc overlaps {box other} {
    lassign $box x0 y0 x1 y1
    lassign $other u0 v0 u1 v1
    return [expr {$x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1}]
}
proc in_channel {box} {
    foreach channel $::channels { if {[overlaps $box $channel]} { return 1 } }
    return 0
}

# -----------------------------------------------------------------------------
# Free sites
# -----------------------------------------------------------------------------
# Free gaps by row, cut to whole sites
set first_row   [lindex [$block getRows] 0]
set row_height  [[$first_row getSite] getHeight]
set site_width  [[$first_row getSite] getWidth]

set taken {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED} || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
        dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
}

proc cut {gaps x0 x1} {
    set result {}
    foreach gap $gaps {
        lassign $gap left right
        if {$x1 <= $left || $x0 >= $right} {
            lappend result $gap
            continue
        }
        if {$x0 > $left} { lappend result [list $left $x0] }
        if {$x1 < $right} { lappend result [list $x1 $right] }
    }
    return $result
}

set gaps {}
set row_orient {}
set row_pieces {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set origin [$box xMin]
    dict set row_orient $y [$row getOrient]
    dict lappend row_pieces $y [list [$box xMin] [$box xMax]]
    set free [list [list [$box xMin] [$box xMax]]]
    if {[dict exists $taken $y]} {
        foreach span [dict get $taken $y] { set free [cut $free {*}$span] }
    }
    foreach keepout $keepouts {
        lassign $keepout x0 y0 x1 y1
        if {$y < $y1 && $y + $row_height > $y0} { set free [cut $free $x0 $x1] }
    }
    foreach gap $free {
        lassign $gap left right
        set left  [expr {$origin + (($left - $origin + $site_width - 1) / $site_width) * $site_width}]
        set right [expr {$origin + (($right - $origin) / $site_width) * $site_width}]
        if {$right > $left} { dict lappend gaps $y [list $left $right] }
    }
}
set row_keys [lsort -integer [dict keys $row_orient]]

# -----------------------------------------------------------------------------
# Grid of tiles and regions
# -----------------------------------------------------------------------------
set core [$block getCoreArea]
set columns [expr {int(ceil([to_um [$core dx]] / $spare_pitch))}]
set lines   [expr {int(ceil([to_um [$core dy]] / $spare_pitch))}]
set tile_x {}
set tile_y {}
for {set column 0} {$column <= $columns} {incr column} { lappend tile_x [expr {[$core xMin] + [$core dx] * $column / $columns}] }
for {set line 0} {$line <= $lines} {incr line} { lappend tile_y [expr {[$core yMin] + [$core dy] * $line / $lines}] }
proc edge_index {edges value} {
    for {set index 0} {$index < [llength $edges] - 2} {incr index} {
        if {$value < [lindex $edges $index+1]} break
    }
    return $index
}

# Region density as the layout target check counts it
set region_box {}
foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    dict set region_box [$region getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {![dict exists $region_box lane]} { error "spares: no lane region" }
set region_rows {}
set region_cells {}
dict for {name box} $region_box {
    lassign $box x0 y0 x1 y1
    set rows 0.0
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        set dx [expr {min($x1, [$row_box xMax]) - max($x0, [$row_box xMin])}]
        set dy [expr {min($y1, [$row_box yMax]) - max($y0, [$row_box yMin])}]
        if {$dx > 0 && $dy > 0} { set rows [expr {$rows + [to_um $dx] * [to_um $dy]}] }
    }
    dict set region_rows $name $rows
    dict set region_cells $name 0.0
}
proc region_at {x y} {
    dict for {name box} $::region_box { if {[inside $x $y $box]} { return $name } }
    return ""
}

# Room by strip of tile and region, outside the bank channels
set strip_x [lsort -integer -unique [concat $tile_x [lmap {name box} $region_box { lindex $box 0 }]]]
set room {}
dict for {y pieces} $row_pieces {
    set middle [expr {$y + $row_height / 2}]
    set line [edge_index $tile_y $middle]
    foreach piece $pieces {
        set spans [list $piece]
        foreach channel $channels {
            lassign $channel cx0 cy0 cx1 cy1
            if {$y < $cy1 && $y + $row_height > $cy0} { set spans [cut $spans $cx0 $cx1] }
        }
        foreach span $spans {
            lassign $span left right
            for {set strip 0} {$strip < [llength $strip_x] - 1} {incr strip} {
                set length [expr {min($right, [lindex $strip_x $strip+1]) - max($left, [lindex $strip_x $strip])}]
                if {$length > 0} { dict incr room $strip,$line [expr {$length * $row_height}] }
            }
        }
    }
}
dict for {key area} $room { dict set room $key [expr {double($area) / $dbu / $dbu}] }
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || [$inst getPlacementStatus] in {NONE UNPLACED}} continue
    lassign [inst_center $inst] x y
    set region [region_at $x $y]
    if {$region ne "" && [$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP}} {
        dict set region_cells $region [expr {[dict get $region_cells $region] + [spare_area $master]}]
    }
    set box [$inst getBBox]
    if {[in_channel [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} continue
    set key [edge_index $strip_x $x],[edge_index $tile_y $y]
    if {[dict exists $room $key]} { dict set room $key [expr {[dict get $room $key] - [spare_area $master]}] }
}
proc room_of {x0 x1 line} {
    set total 0.0
    for {set strip 0} {$strip < [llength $::strip_x] - 1} {incr strip} {
        if {[lindex $::strip_x $strip] < $x0 || [lindex $::strip_x $strip+1] > $x1} continue
        if {[dict exists $::room $strip,$line]} { set total [expr {$total + [dict get $::room $strip,$line]}] }
    }
    return $total
}

# A tile with room for a cluster takes one. Where the tile crosses a region
# edge, each side with room is a candidate, and placement takes the side
# whose region is least dense, since the spares count against the density.
set tiles {}
set crowded {}
for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
        set x0 [lindex $tile_x $column]
        set x1 [lindex $tile_x $column+1]
        set y0 [lindex $tile_y $line]
        set y1 [lindex $tile_y $line+1]
        set free [room_of $x0 $x1 $line]
        if {$free < $cluster_area} {
            lappend crowded [format "c%dr%d (%.1f um2)" $column $line $free]
            continue
        }
        set target_x [expr {($x0 + $x1) / 2}]
        set target_y [expr {($y0 + $y1) / 2}]
        set sides {}
        dict for {name box} $region_box {
            set left  [expr {max($x0, [lindex $box 0])}]
            set right [expr {min($x1, [lindex $box 2])}]
            if {$right <= $left || [room_of $left $right $line] < $cluster_area} continue
            set x [expr {min(max($target_x, $left), $right - 1)}]
            lappend sides [list $name [list $x $target_y] [list $left $y0 $right $y1]]
        }
        dict set tiles c${column}r$line $sides
    }
}
step [format "spares: grid of %d x %d tiles of %.1f x %.1f um, %d with room for a cluster, none in %s" $columns $lines \
    [to_um [expr {[$core dx] / $columns}]] [to_um [expr {[$core dy] / $lines}]] [dict size $tiles] [join $crowded {, }]]

# -----------------------------------------------------------------------------
# Lane fields
# -----------------------------------------------------------------------------
# A bin of the lane region belongs to the lane with the most cell area in
# it. Each lane's cluster goes to its bin with the most of its area,
# counting the neighbouring bins that the lane holds too.
lassign [dict get $region_box lane] lane_x0 lane_y0 lane_x1 lane_y1
set bin [um $spare_lane_bin]

set lane_area {}
foreach inst [$block getInsts] {
    if {![regexp {^g_lane\\?\[(\d+)\\?\]\.} [$inst getName] -> lane]} continue
    lassign [inst_center $inst] x y
    if {![inside $x $y [dict get $region_box lane]]} continue
    set key [expr {($x - $lane_x0) / $bin}],[expr {($y - $lane_y0) / $bin}],$lane
    dict set lane_area $key [expr {([dict exists $lane_area $key] ? [dict get $lane_area $key] : 0.0) + [spare_area [$inst getMaster]]}]
}
set lane_count 0
set owner {}
set owned {}
dict for {key area} $lane_area {
    lassign [split $key ,] i j lane
    set lane_count [expr {max($lane_count, $lane + 1)}]
    if {![dict exists $owned $i,$j] || $area > [dict get $owned $i,$j]} {
        dict set owner $i,$j $lane
        dict set owned $i,$j $area
    }
}
proc lane_area_at {i j lane} {
    if {![dict exists $::owner $i,$j] || [dict get $::owner $i,$j] != $lane} { return 0.0 }
    return [dict get $::lane_area $i,$j,$lane]
}

set lanes {}
for {set lane 0} {$lane < $lane_count} {incr lane} {
    set best ""
    foreach key [lsort -dictionary [dict keys $owner]] {
        lassign [split $key ,] i j
        if {[dict get $owner $key] != $lane} continue
        set score 0.0
        foreach di {-1 0 1} {
            foreach dj {-1 0 1} { set score [expr {$score + [lane_area_at [expr {$i + $di}] [expr {$j + $dj}] $lane]}] }
        }
        if {$best eq "" || $score > $best_score} {
            set best [list $i $j]
            set best_score $score
        }
    }
    if {$best eq ""} { error "spares: lane $lane holds no bin of the lane region" }
    lassign $best i j
    set box [list [expr {$lane_x0 + $i * $bin}] [expr {$lane_y0 + $j * $bin}] \
                  [expr {min($lane_x1, $lane_x0 + ($i + 1) * $bin)}] [expr {min($lane_y1, $lane_y0 + ($j + 1) * $bin)}]]
    lassign $box x0 y0 x1 y1
    dict set lanes lane$lane [list [list lane [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] $box]]
}
step "spares: $lane_count lane fields on bins of $spare_lane_bin um"

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
# Nearest free site inside the cluster's box
proc best_site {width target box} {
    lassign $target tx ty
    lassign $box bx0 by0 bx1 by1
    set best ""
    set rows [lsort -integer -index 1 [lmap y $::row_keys { list $y [expr {abs($y + $::row_height / 2 - $ty)}] }]]
    foreach entry $rows {
        lassign $entry y dy
        if {$best ne "" && $dy >= $best_cost} break
        if {![dict exists $::gaps $y] || $y < $by0 || $y + $::row_height > $by1} continue
        foreach gap [dict get $::gaps $y] {
            lassign $gap left right
            if {$left < $bx0} { set left [expr {$left + (($bx0 - $left + $::site_width - 1) / $::site_width) * $::site_width}] }
            if {$right > $bx1} { set right [expr {$right - (($right - $bx1 + $::site_width - 1) / $::site_width) * $::site_width}] }
            if {$right - $left < $width} continue
            set x [expr {$tx - $width / 2}]
            set x [expr {$left + round(double($x - $left) / $::site_width) * $::site_width}]
            set x [expr {min(max($x, $left), $right - $width)}]
            set cost [expr {abs($x + $width / 2 - $tx) + $dy}]
            if {$best eq "" || $cost < $best_cost} {
                set best [list $x $y]
                set best_cost $cost
            }
        }
    }
    return $best
}

# Lanes go first, so that each takes its own bin before a tile's cluster
# can fill it.
set spare_cells {}
set cluster_of {}
set cluster_box {}
set clusters [dict merge $lanes $tiles]
dict for {cluster sides} $clusters {
    set best ""
    foreach side $sides {
        set name [lindex $side 0]
        set density [expr {([dict get $region_cells $name] + $cluster_area) / [dict get $region_rows $name]}]
        if {$best eq "" || $density < $best_density} {
            set best $side
            set best_density $density
        }
    }
    lassign $best region target box
    dict set region_cells $region [expr {[dict get $region_cells $region] + $cluster_area}]
    dict set cluster_box $cluster $box
    foreach cell $cluster_cells {
        lassign $cell suffix master
        set site [best_site [$master getWidth] $target $box]
        if {$site eq ""} { error "spares: no site for spare_${cluster}_$suffix in its box" }
        lassign $site x y
        dict set gaps $y [cut [dict get $gaps $y] $x [expr {$x + [$master getWidth]}]]
        set inst [odb::dbInst_create $block $master spare_${cluster}_$suffix]
        $inst setOrient [dict get $row_orient $y]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        lappend spare_cells $inst
        dict set cluster_of [$inst getName] $cluster
    }
}

# Legalization with every other cell locked
set spare_names {}
foreach inst $spare_cells { dict set spare_names [$inst getName] [$inst getLocation] }
set statuses {}
foreach inst [$block getInsts] {
    if {[dict exists $spare_names [$inst getName]]} continue
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
detailed_placement
dict for {name status} $statuses { [$block findInst $name] setPlacementStatus $status }
check_placement

set moved 0
foreach inst $spare_cells {
    lassign [dict get $spare_names [$inst getName]] x y
    lassign [$inst getLocation] new_x new_y
    set moved [expr {max($moved, abs($new_x - $x) + abs($new_y - $y))}]
    set box [$inst getBBox]
    if {[in_channel [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} { error "spares: [$inst getName] lies in a bank channel" }
}

set centers {}
dict for {cluster box} $cluster_box {
    set sum_x 0
    set sum_y 0
    foreach cell $cluster_cells {
        lassign [inst_center [find_inst spare_${cluster}_[lindex $cell 0]]] x y
        incr sum_x $x
        incr sum_y $y
    }
    set center [list [expr {$sum_x / [llength $cluster_cells]}] [expr {$sum_y / [llength $cluster_cells]}]]
    if {![inside {*}$center $box]} { error "spares: cluster $cluster left its box" }
    dict set centers $cluster $center
}
for {set lane 0} {$lane < $lane_count} {incr lane} {
    lassign [dict get $centers lane$lane] x y
    set key [expr {($x - $lane_x0) / $bin}],[expr {($y - $lane_y0) / $bin}]
    if {![dict exists $owner $key] || [dict get $owner $key] != $lane} { error "spares: cluster lane$lane is outside its lane's field" }
}

set spare_area_total [expr {[dict size $clusters] * $cluster_area}]
step [format "spares: %d clusters placed (%d on the grid, %d in lane fields), %d cells, %.1f um2, %.2f%% of %.1f um2 of cells" \
    [dict size $clusters] [dict size $tiles] $lane_count [llength $spare_cells] $spare_area_total \
    [expr {100 * $spare_area_total / $design_area}] $design_area]
step [format "spares: legalized, the farthest moved %.2f um" [to_um $moved]]
dict for {name rows} $region_rows {
    step [format "spares:   region %-6s %.2f%% with the spares" $name [expr {100 * [dict get $region_cells $name] / $rows}]]
}

# Reach of the clusters, sampled about every micron
set reach 0
set reach_channel 0
set step_x [um 1.0]
foreach y $row_keys {
    if {($y / $row_height) % 4} continue
    set py [expr {$y + $row_height / 2}]
    foreach piece [dict get $row_pieces $y] {
        lassign $piece x0 x1
        for {set px $x0} {$px < $x1} {incr px $step_x} {
            set nearest ""
            dict for {cluster center} $centers {
                lassign $center cx cy
                set gap [expr {hypot($px - $cx, $py - $cy)}]
                if {$nearest eq "" || $gap < $nearest} { set nearest $gap }
            }
            if {[in_channel [list $px $py [expr {$px + 1}] [expr {$py + 1}]]]} {
                set reach_channel [expr {max($reach_channel, $nearest)}]
            } else {
                set reach [expr {max($reach, $nearest)}]
            }
        }
    }
}
step [format "spares: every row point within %.1f um of a cluster, bank channels within %.1f um" [to_um $reach] [to_um $reach_channel]]

# -----------------------------------------------------------------------------
# Tie cells
# -----------------------------------------------------------------------------
# Tie nets, flop data first
dict for {cluster center} $centers {
    set loads {}
    foreach cell $cluster_cells {
        lassign $cell suffix master
        if {[string match tie* $suffix]} continue
        set inst [find_inst spare_${cluster}_$suffix]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL"} continue
            if {[string match flop* $suffix] && [$mterm getName] ne "D"} continue
            if {[string match flop* $suffix]} { set loads [linsert $loads 0 $iterm] } else { lappend loads $iterm }
        }
    }
    for {set index 0} {$index < $tie_count} {incr index} {
        set tie [find_inst spare_${cluster}_tie$index]
        # A net must not take its tie cell's name, which a Verilog module
        # cannot hold twice.
        set net [odb::dbNet_create $block spare_${cluster}_low$index]
        [lindex [lmap iterm [$tie getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0] connect $net
        foreach iterm [lrange $loads [expr {$index * $spare_tie_loads}] [expr {($index + 1) * $spare_tie_loads - 1}]] {
            $iterm connect $net
        }
        touch $net
    }
}

# -----------------------------------------------------------------------------
# Clock leaves
# -----------------------------------------------------------------------------
# A leaf is ungated when the way back to its clock port passes buffers and
# inverters alone.
proc clock_path {net} {
    set gated 0
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [list [$bterm getName] $gated] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} break
        if {[string match ICG* [[$driver getMaster] getName]]} { set gated 1 }
        set input [expr {[$driver findITerm CLK] ne "NULL" ? "CLK" : "A"}]
        set net [net_of $driver $input]
    }
    return [list "" $gated]
}

set leaves {}
set ring_box ""
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [string match ICG* [$master getName]] || [dict exists $spare_names [$inst getName]]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    set net [$clock_pin getNet]
    set name [$net getName]
    if {![dict exists $leaves $name]} { dict set leaves $name [clock_path $net] }
    lassign [dict get $leaves $name] root gated

    # Ring node area
    if {$root eq "clk_ring" && [string match u_ring_node* [$inst getName]]} {
        set box [$inst getBBox]
        if {$ring_box eq ""} {
            set ring_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        } else {
            lassign $ring_box x0 y0 x1 y1
            set ring_box [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                               [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
        }
    }
}
if {$ring_box eq ""} { error "spares: the ring node has no clk_ring register" }
set ungated {clk_core {} clk_ring {}}
dict for {name path} $leaves {
    lassign $path root gated
    if {!$gated && [dict exists $ungated $root]} { dict lappend ungated $root [$block findNet $name] }
}
step [format "spares: %d ungated leaf nets of clk_core and %d of clk_ring, ring node area x %.1f to %.1f, y %.1f to %.1f um" \
    [llength [dict get $ungated clk_core]] [llength [dict get $ungated clk_ring]] \
    [to_um [lindex $ring_box 0]] [to_um [lindex $ring_box 2]] [to_um [lindex $ring_box 1]] [to_um [lindex $ring_box 3]]]

proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] { if {![$iterm isOutputSignal]} { incr count } }
    return $count
}

# A cluster's flops join the nearest ungated leaf of their clock, measured
# to the nearest cell on the leaf, unless that leaf is full already.
set flop_clock {}
set leaf_loads {}
set leaf_clusters {}
set farthest 0
dict for {cluster center} $centers {
    set clock [expr {[inside {*}$center $ring_box] ? "clk_ring" : "clk_core"}]
    set flops {}
    foreach cell $cluster_cells {
        if {[string match flop* [lindex $cell 0]]} { lappend flops [find_inst spare_${cluster}_[lindex $cell 0]] }
    }
    set best ""
    foreach net [dict get $ungated $clock] {
        if {[dict exists $leaf_clusters [$net getName]] && [dict get $leaf_clusters [$net getName]] >= $spare_leaf_clusters} continue
        set cost 0
        foreach flop $flops {
            set nearest ""
            foreach iterm [$net getITerms] {
                set gap [distance $flop [$iterm getInst]]
                if {$nearest eq "" || $gap < $nearest} { set nearest $gap }
            }
            set cost [expr {max($cost, $nearest)}]
        }
        if {$best eq "" || $cost < $best_cost} {
            set best $net
            set best_cost $cost
        }
    }
    if {$best eq ""} { error "spares: no free ungated leaf of $clock for cluster $cluster" }
    if {![dict exists $leaf_loads [$best getName]]} { dict set leaf_loads [$best getName] [load_count $best] }
    dict incr leaf_clusters [$best getName]
    foreach flop $flops {
        [$flop findITerm CLK] connect $best
        dict set flop_clock [$flop getName] [$best getName]
    }
    touch $best
    set farthest [expr {max($farthest, $best_cost)}]
}
step [format "spares: flops on %d ungated leaves, the farthest %.1f um from its leaf" [dict size $leaf_loads] [to_um $farthest]]
dict for {name before} $leaf_loads {
    step [format "spares:   %-28s %3d loads, %3d with the spares" $name $before [load_count [$block findNet $name]]]
}

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------
# Spares join their clock's chains at the tails. The ring node's clusters go
# to the ring chain. The others, from west to east, fill the core chains
# shortest first, in the chains' own west to east order.
proc chain_lengths {} {
    set lengths {}
    foreach chain [lsort -integer [dict keys $::chains]] { lappend lengths $chain [llength [dict get $::chains $chain]] }
    return $lengths
}
set lengths_before [chain_lengths]

set ring_clusters {}
set core_clusters {}
dict for {cluster center} $centers {
    if {[inside {*}$center $ring_box]} {
        lappend ring_clusters [list $cluster {*}$center]
    } else {
        lappend core_clusters [list $cluster {*}$center]
    }
}
set flops_per_cluster 0
foreach cell $cluster_cells { if {[string match flop* [lindex $cell 0]]} { incr flops_per_cluster } }

set share {}
for {set chain 0} {$chain < $scan_core_chains} {incr chain} { dict set share $chain 0 }
foreach entry $core_clusters {
    set shortest ""
    for {set chain 0} {$chain < $scan_core_chains} {incr chain} {
        set length [expr {[llength [dict get $chains $chain]] + $flops_per_cluster * [dict get $share $chain]}]
        if {$shortest eq "" || $length < $shortest_length} {
            set shortest $chain
            set shortest_length $length
        }
    }
    dict incr share $shortest
}
set sorted [lsort -integer -index 1 [lsort -integer -index 2 $core_clusters]]
set groups [list $scan_ring_chain $ring_clusters]
set first 0
for {set chain 0} {$chain < $scan_core_chains} {incr chain} {
    set count [dict get $share $chain]
    lappend groups $chain [lrange $sorted $first [expr {$first + $count - 1}]]
    incr first $count
}

# The new tail takes the first pin on the way from the old tail to the
# chain's port, which may pass buffers that the flow put there.
proc port_step {net port depth} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} { return $bterm }
    }
    if {$depth >= 16} { return "" }
    foreach iterm [$net getITerms] {
        set cell [$iterm getInst]
        if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} [[$cell getMaster] getName]]} continue
        foreach output [$cell getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            if {[port_step [$output getNet] $port [expr {$depth + 1}]] ne ""} { return $iterm }
        }
    }
    return ""
}

# A chain's clusters run north along the west half and back south along the
# east half, because tail and port both lie at the south edge.
foreach {chain group} $groups {
    if {![llength $group]} continue
    set by_x [lsort -integer -index 1 $group]
    set half [expr {[llength $by_x] / 2}]
    set route [concat [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]] \
                      [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]]
    set order [dict get $chains $chain]
    set tail [find_inst [string map {[ \\[ ] \\]} [lindex $order end]]]
    set enable [net_of $tail SE]
    set port scan_out\[$chain\]
    foreach entry $route {
        set cluster [lindex $entry 0]
        foreach cell $cluster_cells {
            lassign $cell suffix
            if {![string match flop* $suffix]} continue
            set flop [find_inst spare_${cluster}_$suffix]
            set link [net_of $tail QN]
            set exit [port_step $link $port 0]
            if {$exit eq ""} { error "spares: [$tail getName] does not lead to $port" }
            set output [odb::dbNet_create $block [$flop getName]_scan]
            [$flop findITerm QN] connect $output
            $exit disconnect
            $exit connect $output
            [$flop findITerm SI] connect $link
            [$flop findITerm SE] connect $enable
            touch $link
            touch $output
            lappend order [$flop getName]
            dict set chain_of [$flop getName] $chain
            set tail $flop
        }
    }
    touch $enable
    dict set chains $chain $order
}

set lengths_after [chain_lengths]
set changes {}
set core_after {}
foreach {chain before} $lengths_before {
    set after [dict get $lengths_after $chain]
    lappend changes "$chain: $before to $after"
    if {$chain != $scan_ring_chain} { lappend core_after $after }
}
set longest [tcl::mathfunc::max {*}$core_after]
set shortest [tcl::mathfunc::min {*}$core_after]
step "spares: chain lengths [join $changes {, }]"
step [format "spares: core chains %d to %d flops, %.2f%% apart, limit %.0f%%" $shortest $longest \
    [expr {100.0 * ($longest - $shortest) / $longest}] [expr {100 * $scan_balance}]]
if {$longest - $shortest > $scan_balance * $longest} { error "spares: core chains differ by more than the balance limit" }

# -----------------------------------------------------------------------------
# Record
# -----------------------------------------------------------------------------
set record [open $report_dir/spares.txt w]
puts $record [format "# %-26s %-22s %9s %9s  %-8s %-28s %s" name master x_um y_um cluster net chain]
foreach inst $spare_cells {
    set name [$inst getName]
    lassign [$inst getLocation] x y
    if {[dict exists $flop_clock $name]} {
        set net [dict get $flop_clock $name]
        set chain [dict get $chain_of $name]
    } else {
        set net [lindex [lmap iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} { [$iterm getNet] getName } else continue
        }] 0]
        set chain -
    }
    puts $record [format "%-28s %-22s %9.3f %9.3f  %-8s %-28s %s" $name [[$inst getMaster] getName] \
        [to_um $x] [to_um $y] [dict get $cluster_of $name] $net $chain]
}
close $record
