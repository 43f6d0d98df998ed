# =============================================================================
# stage.tcl : set-up and step log of the ECO stages
# =============================================================================
# The stage sets stage_name and stage_reports before it sources this file.

set ::clock_tree_built 1
source [file join [file dirname [info script]] .. .. $::env(FLOW_DIR) setup.tcl]

set report_dir $build_dir/reports/$stage_reports
file mkdir $report_dir
set steps [open $report_dir/steps.txt w]
proc step {line} {
    puts $line
    puts $::steps $line
    flush $::steps
}

proc extract_all {name} {
    extract_parasitics -ext_model_file $::extraction_rules
    write_spef $::build_dir/$name.spef
    foreach corner $::corners { read_spef -corner $corner $::build_dir/$name.spef }
}
proc timing_line {label} {
    step [format "%s: %-9s setup at ss %.1f ps, hold at ff %.1f ps, at ss %.1f ps" $::stage_name $label \
        [sta::worst_slack -max -corner ss] [sta::worst_slack -min -corner ff] [sta::worst_slack -min -corner ss]]
}
