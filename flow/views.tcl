# =============================================================================
# views.tcl : Liberty timing view of the routed block at one corner
# =============================================================================
# Run once for each corner, with that corner alone loaded (FLOW_CORNERS).

source [file join [file dirname [info script]] setup.tcl]

set corner [lindex $corners 0]
set handoff_dir $build_dir/handoff
set_propagated_clock [all_clocks]
read_spef -corner $corner $handoff_dir/$design_top.spef
write_timing_model -corner $corner -library_name ${design_top}_$corner $handoff_dir/${design_top}_$corner.lib
