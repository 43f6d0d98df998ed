# =============================================================================
# route.tcl : routing of the changed nets, final views
# =============================================================================

set stage_name    route
set stage_reports final
source [file join [file dirname [info script]] .. min_hits stage.tcl]

# -----------------------------------------------------------------------------
# Changed nets
# -----------------------------------------------------------------------------
# Only the nets that the mapping changed lose their wires. Every cell, fill
# included, stays as it is, and nothing is sized, buffered or moved.
set names {}
set list [open $build_dir/reports/map/nets.txt r]
foreach name [split [string trim [read $list]] \n] { lappend names $name }
close $list
if {![llength $names]} { error "route: no changed nets" }

set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -start_incremental
set rerouted 0
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "route: no net $name" }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr rerouted
}
global_route -end_incremental
step "route: $rerouted nets routed again or for the first time"

detailed_route -output_drc $report_dir/drc.rpt -verbose 1
set markers [detailed_route_num_drvs]
step "route: $markers markers after detailed routing"
if {$markers} {
    write_db $build_dir/route_stopped.odb
    error "route: detailed routing ended with $markers markers, see $report_dir/drc.rpt"
}

# The router must have left every cell where it was.
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] ||
        [dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        incr changed
    }
}
if {$changed || [dict size $cells_before] != [llength [$block getInsts]]} {
    error "route: $changed cells changed and [expr {[llength [$block getInsts]] - [dict size $cells_before]}] added"
}
step "route: every cell kept, fill included"

# -----------------------------------------------------------------------------
# Final database
# -----------------------------------------------------------------------------
save_stage final
write_verilog -remove_cells [concat $tap_cell $fill_cells] $build_dir/final.v
extract_all final
timing_line final

# The endpoints behind the tapped nets, with the slack expected at mapping.
set report [open $report_dir/endpoints.txt w]
puts $report [format "# %-64s %9s %9s" endpoint expected extracted]
set list [open $build_dir/reports/map/endpoints.txt r]
foreach line [split [read $list] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set name [lindex $line 0]
    set paths [find_timing_paths -to [get_pins $name] -path_delay max -scenes ss -group_path_count 1]
    if {![llength $paths]} { error "route: no timed path to $name" }
    puts $report [format "%-66s %9.1f %9.1f" $name [lindex $line 4] [get_property [lindex $paths 0] slack]]
}
close $list
close $report
close $steps
source [file join [file dirname [info script]] .. .. flow reports.tcl]

# The floorplan check reads the layout without its fill.
remove_fillers
write_db $build_dir/unfilled.odb
