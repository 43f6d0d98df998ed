# =============================================================================
# repair.tcl : timing repair of the patched block, final views
# =============================================================================

set stage_name    repair
set stage_reports final
source [file join [file dirname [info script]] stage.tcl]

# -----------------------------------------------------------------------------
# Patched timing
# -----------------------------------------------------------------------------
foreach corner $corners { read_spef -corner $corner $build_dir/patched.spef }
timing_line patched

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
# Released cells and the released nets that the change left alone are held
# as they stand: the repair sizes the new cells and puts buffers on the new
# and changed nets, and legalization moves only what it added or sized. The
# new cones load released outputs, so slew and capacitance are repaired as
# well as timing.
proc read_names {file} {
    set names {}
    set list [open $file r]
    foreach name [split [string trim [read $list]] \n] { dict set names $name 1 }
    close $list
    return $names
}
set added [read_names $build_dir/reports/eco/added.txt]
set changed_nets [read_names $build_dir/reports/eco/touched.txt]
set held_nets {}
foreach net [$block getNets] {
    if {[dict exists $changed_nets [$net getName]]} continue
    $net setDoNotTouch 1
    lappend held_nets $net
}

remove_fillers
set before {}
set held {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    if {![dict exists $added [$inst getName]]} { lappend held $inst }
}
foreach inst $held { $inst setDoNotTouch 1 }

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin

set statuses {}
foreach inst $held {
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
detailed_placement
dict for {name status} $statuses { [$block findInst $name] setPlacementStatus $status }
foreach inst $held { $inst setDoNotTouch 0 }
foreach net $held_nets { $net setDoNotTouch 0 }
check_placement

set touched {}
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
    }
}
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
step "repair: $changed cells added, sized or moved, [dict size $touched] nets routed again"

set repaired [expr {$changed > 0}]
if {$repaired} {
    detailed_route -output_drc $report_dir/drc.rpt -verbose 1
    set markers [detailed_route_num_drvs]
    step "repair: $markers markers after detailed routing"
    if {$markers} {
        write_db $build_dir/repair_stopped.odb
        error "repair: detailed routing ended with $markers markers, see $report_dir/drc.rpt"
    }
}
filler_placement $fill_cells
global_connect
check_placement

# -----------------------------------------------------------------------------
# Final database
# -----------------------------------------------------------------------------
save_stage final
write_verilog -remove_cells [concat $tap_cell $fill_cells] $build_dir/final.v
if {$repaired} {
    extract_all final
} else {
    file copy -force $build_dir/patched.spef $build_dir/final.spef
}
timing_line final
close $steps
source [file join [file dirname [info script]] .. .. flow reports.tcl]

# The floorplan check reads the layout without its fill.
remove_fillers
write_db $build_dir/unfilled.odb
