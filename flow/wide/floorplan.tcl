# =============================================================================
# floorplan.tcl : derivative outline, bank units, regions, pins and taps
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]

# -----------------------------------------------------------------------------
# Measured area
# -----------------------------------------------------------------------------
set cell_area  0.0
set macro_area 0.0
foreach name {west memory lane east other} { set unit_area($name) 0.0 }
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    set name [plain_name $inst]
    set region other
    foreach candidate {west memory lane east} {
        if {[matches_any $name [set ${candidate}_units]]} { set region $candidate; break }
    }
    set unit_area($region) [expr {$unit_area($region) + $area}]
}
puts [format "floorplan: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------
# Whole rows and sites nearest to the planned utilization and aspect, unless
# the settings hold a frozen outline, which the netlist must then fit.
if {$core_rows eq ""} {
    set core_area  [expr {($cell_area + $macro_area) / $core_utilization}]
    set core_rows  [expr {int(round(sqrt($core_area / $core_aspect) / $row_height))}]
    set core_sites [expr {int(round($core_area / ($core_rows * $row_height) / $site_width))}]
    puts "floorplan: outline from the netlist, $core_rows rows of $core_sites sites"
}
set core_height [expr {$core_rows * $row_height}]
set core_width  [expr {$core_sites * $site_width}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
if {abs($utilization - $core_utilization) > $utilization_tolerance} {
    error [format "floorplan: the netlist fills %.1f%% of the fixed core, planned %.0f%%" \
        [expr {100 * $utilization}] [expr {100 * $core_utilization}]]
}
set die_width   [expr {$core_width + 2 * $core_margin_x}]
set die_height  [expr {$core_height + 2 * $core_margin_y}]
set core_x0     $core_margin_x
set core_y0     $core_margin_y
set core_x1     [expr {$core_x0 + $core_width}]
set core_y1     [expr {$core_y0 + $core_height}]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl
puts [format "floorplan: core %.3f x %.3f um (%d rows, %d sites), die %.3f x %.3f um, utilization %.2f%%" \
    $core_width $core_height $core_rows $core_sites $die_width $die_height [expr {100 * $utilization}]]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
set memories {}
set tables {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $memory_master} { lappend memories $inst }
    if {$master eq $table_master}  { lappend tables $inst }
}
if {[llength $memories] != 8 || [llength $tables] != 1} {
    error "floorplan: expected 8 $memory_master and 1 $table_master, found [llength $memories] and [llength $tables]"
}

set memory_width  [to_um [[[lindex $memories 0] getMaster] getWidth]]
set memory_height [to_um [[[lindex $memories 0] getMaster] getHeight]]
if {$core_height < 4 * $memory_height + 6 * $macro_halo + 20 * $row_height} {
    error "floorplan: core height $core_height leaves no gaps in the bank column"
}

# The first M4 pin of a macro is its offset from the bottom edge in R0. A macro
# is moved inward by less than one track pitch to put its pins on the tracks.
set m4_grid [$block findTrackGrid [$tech findLayer M4]]
set m4_y0   [to_um [lindex [$m4_grid getGridY] 0]]
proc first_pin_y {master} {
    set lowest {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
                if {$lowest eq "" || $y < $lowest} { set lowest $y }
            }
        }
    }
    return [to_um $lowest]
}
proc on_track {y0 orient master direction} {
    set height [to_um [$master getHeight]]
    set pin [first_pin_y $master]
    set pin_y [expr {$orient in {MX R180} ? $y0 + $height - $pin : $y0 + $pin}]
    set pitch $::macro_track_pitch
    set off [expr {fmod($pin_y - $::m4_y0, $pitch)}]
    if {$off < 0} { set off [expr {$off + $pitch}] }
    if {abs($off) < 1e-4 || abs($off - $pitch) < 1e-4} { return $y0 }
    return [expr {$direction > 0 ? $y0 + $pitch - $off : $y0 - $off}]
}
proc site_x {x} {
    set step $::site_width
    return [expr {$::core_x0 + round(($x - $::core_x0) / $step) * $step}]
}
proc site_floor {x} {
    set step $::site_width
    return [expr {$::core_x0 + floor(($x - $::core_x0) / $step + 1e-6) * $step}]
}
proc site_ceil {x} {
    set step $::site_width
    return [expr {$::core_x0 + ceil(($x - $::core_x0) / $step - 1e-6) * $step}]
}
proc track_positions {layer axis} {
    set grid [$::block findTrackGrid [$::tech findLayer $layer]]
    set list [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
    return [lmap position $list { to_um $position }]
}

# The west strip is sized from its units at the region density. The bank
# column follows it, memory A, channel, memory B, and the memory field runs
# on east of the column to the M7 reserve.
set reserve_tracks [track_positions $reserve_layer x]
set reserve_count  [expr {int(ceil([llength $reserve_tracks] * $reserve_share))}]
set reserve_pitch  [expr {[lindex $reserve_tracks 1] - [lindex $reserve_tracks 0]}]
set reserve_x0     [expr {[lindex $reserve_tracks end-[expr {$reserve_count - 1}]] - $reserve_pitch / 2.0}]

set west_width [expr {max($region_min_width, $unit_area(west) / ($region_density * $core_height))}]
set memory_x0  [site_ceil [expr {$core_x0 + $west_width}]]
set memory_x1  [site_floor $reserve_x0]
set memory_x(a) [site_x [expr {$memory_x0 + $macro_halo}]]
set memory_x(b) [site_x [expr {$memory_x(a) + $memory_width + $bank_channel}]]
set column_x1  [expr {$memory_x(b) + $memory_width + $macro_halo}]
if {$column_x1 >= $memory_x1} { error "floorplan: the bank column reaches into the M7 reserve" }

# Banks 0 and 3 are flush with the north and south edges. Banks 1 and 2
# stand back to back about the middle, so that the read pins of banks 0 and
# 1 face each other across one gap and those of banks 2 and 3 across another.
# Each unit has its lower edge, the side its read pins face, and the way it
# may move by less than a track pitch to put its pins on the tracks.
set middle [expr {($core_y0 + $core_y1) / 2.0}]
set unit(0) [list [expr {$core_y1 - $memory_height}] south -1]
set unit(1) [list [expr {$middle + $macro_halo}] north 1]
set unit(2) [list [expr {$middle - $macro_halo - $memory_height}] south -1]
set unit(3) [list $core_y0 north 1]

# Memory A stands west of its channel and shows its pins east, B the reverse.
foreach inst $memories {
    if {![regexp {g_bank\[(\d+)\]\.u_hit_memory_([ab])\.} [plain_name $inst] -> bank buffer]} {
        error "floorplan: [plain_name $inst] is no hit memory of a bank"
    }
    lassign $unit($bank) unit_y facing direction
    set orient [set orient_${facing}_[expr {$buffer eq "a" ? "west" : "east"}]]
    set y [on_track $unit_y $orient [$inst getMaster] $direction]
    place_macro -macro_name [$inst getName] -location [list $memory_x($buffer) $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    set unit_box($bank,$buffer) [list $memory_x($buffer) $y [expr {$memory_x($buffer) + $memory_width}] [expr {$y + $memory_height}]]
    puts [format "floorplan: %-36s %-4s at %7.3f %7.3f" [plain_name $inst] $orient $memory_x($buffer) $y]
}

# The window table stands against the back of bank 1's memory B, clear of
# both gaps and of the passage between banks 1 and 2, with its pins toward
# the arbiter and the dispatcher.
set table [lindex $tables 0]
set table_master_db [$table getMaster]
set table_width  [to_um [$table_master_db getWidth]]
set table_height [to_um [$table_master_db getHeight]]
lassign $unit_box(1,b) - unit_y0 - unit_y1
set table_x [site_x [expr {$column_x1 + $macro_halo + $table_offset_x}]]
set table_y [on_track [expr {($unit_y0 + $unit_y1 - $table_height) / 2.0}] $table_orient $table_master_db 1]

# A halo edge that cuts an M6 strap leaves that strap without vias to M5 along
# the table (PDN-0110), so the table moves by whole M4 pitches until both
# halo edges lie between straps.
proc on_m6_strap {y} {
    set offset [expr {$y - $::core_y0 - [dict get $::m6_strap offset]}]
    set phase [expr {fmod($offset, [dict get $::m6_strap pitch])}]
    if {$phase < 0} { set phase [expr {$phase + [dict get $::m6_strap pitch]}] }
    return [expr {$phase < 2 * [dict get $::m6_strap width] + [dict get $::m6_strap spacing]}]
}
set limit [expr {int(ceil([dict get $m6_strap pitch] / $macro_track_pitch))}]
for {set step 0} {$step <= $limit} {incr step} {
    set found ""
    foreach candidate [list [expr {$table_y - $step * $macro_track_pitch}] [expr {$table_y + $step * $macro_track_pitch}]] {
        if {![on_m6_strap [expr {$candidate - $macro_halo}]] && ![on_m6_strap [expr {$candidate + $table_height + $macro_halo}]]} {
            set found $candidate
            break
        }
    }
    if {$found ne ""} break
}
if {$found eq ""} { error "floorplan: no place for the window table between the M6 straps" }
set table_y $found
if {$table_x + $table_width + $macro_halo > $memory_x1} { error "floorplan: the window table reaches into the M7 reserve" }
place_macro -macro_name [$table getName] -location [list $table_x $table_y] -orientation $table_orient -exact
$table setPlacementStatus FIRM

foreach inst [concat $memories $tables] {
    odb::dbBox_create $inst [um $macro_halo] [um $macro_halo] [um $macro_halo] [um $macro_halo]
}

lassign $unit_box(0,a) - bank0_y0
lassign $unit_box(1,a) - - - bank1_y1
lassign $unit_box(2,a) - bank2_y0
lassign $unit_box(3,a) - - - bank3_y1
puts [format "floorplan: bank column x %.2f to %.2f, channels %.2f um, gaps y %.2f to %.2f and %.2f to %.2f" \
    $memory_x0 $column_x1 $bank_channel $bank1_y1 $bank0_y0 $bank3_y1 $bank2_y0]

# -----------------------------------------------------------------------------
# Regions
# -----------------------------------------------------------------------------
# The lane field takes what the east strip leaves.
set east_width [expr {max($region_min_width, $unit_area(east) / ($region_density * $core_height))}]
set east_x0    [site_floor [expr {$core_x1 - $east_width}]]
set region_box(west)   [list $core_x0   $core_y0 $memory_x0 $core_y1]
set region_box(memory) [list $memory_x0 $core_y0 $memory_x1 $core_y1]
set region_box(lane)   [list $memory_x1 $core_y0 $east_x0   $core_y1]
set region_box(east)   [list $east_x0   $core_y0 $core_x1   $core_y1]
if {$memory_x1 >= $east_x0} { error "floorplan: no room is left for the lane field" }

# Each region's row area, less the macros with their halos, must hold its
# units at the region density.
set macros [concat $memories $tables]
proc macro_keepout {x0 x1} {
    set keepout 0.0
    foreach inst $::macros {
        set box [$inst getBBox]
        set left   [expr {max($x0, [to_um [$box xMin]] - $::macro_halo)}]
        set right  [expr {min($x1, [to_um [$box xMax]] + $::macro_halo)}]
        set bottom [expr {max($::core_y0, [to_um [$box yMin]] - $::macro_halo)}]
        set top    [expr {min($::core_y1, [to_um [$box yMax]] + $::macro_halo)}]
        if {$right > $left && $top > $bottom} { set keepout [expr {$keepout + ($right - $left) * ($top - $bottom)}] }
    }
    return $keepout
}
foreach name {west memory lane east} {
    lassign $region_box($name) x0 y0 x1 y1
    set room [expr {($x1 - $x0) * $core_height - [macro_keepout $x0 $x1]}]
    set need [expr {$unit_area($name) / $region_density}]
    puts [format "floorplan: region %-6s x %7.2f to %7.2f, %7.1f um2 of cells, %7.1f um2 of rows, %.1f%% full" \
        $name $x0 $x1 $unit_area($name) $room [expr {100 * $unit_area($name) / $room}]]
    if {$need > $room} { error "floorplan: the $name region is too small for its units at [expr {100 * $region_density}]%" }
}

# Regions that tile the core stay empty unless fenced, because the placer
# would close each one to every other cell, repair and clock buffers too.
# Empty ones still mark the boxes for the density report.
foreach name {west memory lane east} {
    lassign $region_box($name) x0 y0 x1 y1
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region [um $x0] [um $y0] [um $x1] [um $y1]
    if {$region_fences} {
        set group [odb::dbGroup_create $region $name]
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock] && [matches_any [plain_name $inst] [set ${name}_units]]} {
                $group addInst $inst
            }
        }
    }
}
puts [format "floorplan: %.1f um2 of cells belong to no region" $unit_area(other)]

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
# Buses are taken bit by bit from the low end.
proc interface_ports {names} {
    set ports {}
    foreach name $names {
        set bits {}
        foreach bterm [$::block getBTerms] {
            set port [$bterm getName]
            if {$port eq $name} { lappend bits [list -1 $port] }
            if {[regexp {^(.*)\[(\d+)\]$} $port -> base index] && $base eq $name} { lappend bits [list $index $port] }
        }
        if {![llength $bits]} { error "floorplan: no port $name" }
        foreach bit [lsort -integer -index 0 $bits] { lappend ports [lindex $bit 1] }
    }
    return $ports
}

# Spreads the ports evenly between two positions on an edge, each on a track.
proc spread_pins {ports edge from to} {
    set count [llength $ports]
    if {$edge in {west east}} {
        set layer $::pin_layer_side
        set tracks [track_positions $layer y]
    } else {
        set layer $::pin_layer_south
        set tracks [track_positions $layer x]
    }
    set step [expr {$count > 1 ? ($to - $from) / double($count - 1) : 0}]
    set index 0
    foreach port $ports {
        set want [expr {$from + $index * $step}]
        set best [lindex $tracks 0]
        foreach track $tracks { if {abs($track - $want) < abs($best - $want)} { set best $track } }
        switch $edge {
            west  { set location [list 0 $best] }
            east  { set location [list $::die_width $best] }
            south { set location [list $best 0] }
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

set edge_top    [expr {$die_height - $pin_corner_keepout}]
set edge_bottom $pin_corner_keepout
set edge_right  [expr {$die_width - $pin_corner_keepout}]

set west_ports [interface_ports {stub_valid stub_data stub_keep stub_last stub_ready
                                 seed_valid seed_data seed_keep seed_last seed_ready}]
spread_pins $west_ports west $edge_top $edge_bottom

set east_ports [interface_ports {track_valid track_data track_keep track_last track_ready}]
spread_pins $east_ports east $edge_top $edge_bottom

# The ring node sits in the south-west corner, so its ports take the south
# edge of the west strip, clear of the bank column. Scan pairs follow in
# chain order.
set ring_ports [interface_ports {ring_in_valid ring_in_data ring_in_ready ring_out_valid ring_out_data ring_out_ready}]
set ring_end   $memory_x0
spread_pins $ring_ports south $pin_corner_keepout $ring_end

set test_ports {clk_ring rst_ring_n}
lappend test_ports scan_in\[$scan_ring_chain\] scan_out\[$scan_ring_chain\] rst_core_n $scan_enable_port
for {set chain 0} {$chain < $scan_core_chains} {incr chain} {
    lappend test_ports scan_in\[$chain\] scan_out\[$chain\]
}
set test_step [expr {($edge_right - $ring_end) / double([llength $test_ports] + 1)}]
spread_pins $test_ports south [expr {$ring_end + $test_step}] [expr {$edge_right - $test_step}]

# clk_core enters below the arbiter at the east end of the memory field,
# half a step off the nearest spread pin.
set clock_x [expr {$memory_x1 - $macro_halo - 1.0}]
set slot [expr {floor(($clock_x - $ring_end - $test_step) / $test_step - 0.5)}]
set clock_x [expr {$ring_end + $test_step + ($slot + 0.5) * $test_step}]
spread_pins clk_core south $clock_x $clock_x

# -----------------------------------------------------------------------------
# Routing layers and the M7 reserve
# -----------------------------------------------------------------------------
set_routing_layers -signal $signal_layers -clock $clock_layers

# A third of the M7 tracks, taken as one band at the east side of the block,
# carries the die's stub bus. Block routing stays out of it.
odb::dbObstruction_create $block [$tech findLayer $reserve_layer] \
    [um $reserve_x0] 0 [um $die_width] [um $die_height]
puts [format "floorplan: %s reserve of %d of %d tracks, x %.3f to %.3f" \
    $reserve_layer $reserve_count [llength $reserve_tracks] $reserve_x0 $die_width]

# -----------------------------------------------------------------------------
# Taps
# -----------------------------------------------------------------------------
# Rows end half a row beyond the halo above and below a macro. A rail that
# touches the halo edge would meet the grid's M5 straps only at their ends.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y [expr {$macro_halo + $row_height / 2}]

report_design_area
save_stage floorplan
