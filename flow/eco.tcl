# =============================================================================
# eco.tcl : last timing repair on the routed block, final views
# =============================================================================

set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

set report_dir $build_dir/reports/final
file mkdir $report_dir

proc extract_all {name} {
    extract_parasitics -ext_model_file $::extraction_rules
    write_spef $::build_dir/$name.spef
    foreach corner $::corners { read_spef -corner $corner $::build_dir/$name.spef }
}
proc worst {} {
    list [sta::worst_slack -max -corner ss] [sta::worst_slack -min -corner ff] [sta::worst_slack -min -corner ss]
}

# -----------------------------------------------------------------------------
# Routed timing
# -----------------------------------------------------------------------------
extract_all eco
lassign [worst] setup hold_ff hold_ss
set notes [list [format "eco: routed    setup at ss %.1f ps, hold at ff %.1f ps, at ss %.1f ps" $setup $hold_ff $hold_ss]]

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
# Only a routed block that misses is touched. Fillers make way, the changed
# and moved nets lose their wires, and the router takes up what is left.
set repaired [expr {$setup < $eco_setup_margin || min($hold_ff, $hold_ss) < $eco_hold_margin}]
if {$repaired} {
    remove_fillers
    set before {}
    foreach inst [$block getInsts] { dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]] }

    global_route -start_incremental
    repair_timing -setup -setup_margin $eco_setup_margin
    repair_timing -hold -hold_margin $eco_hold_margin
    detailed_placement

    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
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
    lappend notes "eco: [dict size $touched] nets routed again"

    detailed_route -output_drc $report_dir/drc.rpt -verbose 1
    set markers [detailed_route_num_drvs]
    lappend notes "eco: $markers markers after detailed routing"
    if {$markers} {
        write_db $build_dir/eco_stopped.odb
        error "eco: detailed routing ended with $markers markers, see $report_dir/drc.rpt"
    }
    filler_placement $fill_cells
    global_connect
    check_placement
}

# -----------------------------------------------------------------------------
# Final database
# -----------------------------------------------------------------------------
save_stage final
write_verilog -remove_cells [concat $tap_cell $fill_cells] $build_dir/final.v

if {$repaired} {
    extract_all final
    lassign [worst] setup hold_ff hold_ss
} else {
    file copy -force $build_dir/eco.spef $build_dir/final.spef
}
lappend notes [format "eco: final     setup at ss %.1f ps, hold at ff %.1f ps, at ss %.1f ps" $setup $hold_ff $hold_ss]
set steps [open $report_dir/steps.txt w]
puts $steps [join $notes \n]
close $steps
source [file join [file dirname [info script]] reports.tcl]
