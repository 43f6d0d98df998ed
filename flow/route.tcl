# =============================================================================
# route.tcl : global and detailed routing, fill
# =============================================================================

set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

set report_dir $build_dir/reports/route
file mkdir $report_dir

proc timing_note {label} {
    set line [format "route: %-14s setup at ss %.1f ps, tns %.1f ps, hold at ff %.1f ps, at ss %.1f ps" $label \
        [sta::worst_slack -max -corner ss] [sta::total_negative_slack -max -corner ss] \
        [sta::worst_slack -min -corner ff] [sta::worst_slack -min -corner ss]]
    puts $line
    return $line
}

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------
# The M7 reserve is an obstruction in the database, so no wire enters it.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $report_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
set notes [list [timing_note "global route"]]

# Repair on the routes' estimate, then route the touched nets again.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repaired.rpt
estimate_parasitics -global_routing
lappend notes [timing_note "repaired"]
report_checks -path_delay max -group_path_count 10 -sort_by_slack -digits 1 > $report_dir/global_setup_paths.txt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 1 > $report_dir/global_hold_paths.txt

set wns [sta::worst_slack -max -corner ss]
if {$wns < $route_wns_stop} {
    write_db $build_dir/route_stopped.odb
    error [format "route: setup at global route is %.1f ps, under %.1f ps; detailed routing not started" $wns $route_wns_stop]
}

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------
detailed_route -output_drc $report_dir/drc.rpt -verbose 1
set markers [detailed_route_num_drvs]
lappend notes "route: $markers markers after detailed routing"
if {$markers} {
    write_db $build_dir/route_stopped.odb
    error "route: detailed routing ended with $markers markers, see $report_dir/drc.rpt"
}

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------
# Taps are placed already. Filler cells carry no metal but their rails, so
# they go in after routing.
filler_placement $fill_cells
global_connect
check_placement

# The database and DEF are written before extraction, which drops the
# router's patches.
save_stage route
write_verilog -remove_cells [concat $tap_cell $fill_cells] $build_dir/route.v

# -----------------------------------------------------------------------------
# Extracted timing
# -----------------------------------------------------------------------------
# One extraction read into each corner, so that each times its own SPEF.
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/route.spef
foreach corner {ss ff} { read_spef -corner $corner $build_dir/route.spef }
lappend notes [timing_note "extracted"]

set summary [open $report_dir/steps.txt w]
puts $summary [join $notes \n]
close $summary
source [file join [file dirname [info script]] reports.tcl]
