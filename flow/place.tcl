# =============================================================================
# place.tcl : global placement, scan stitching and placed timing
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]

# -----------------------------------------------------------------------------
# First placement and scan chains
# -----------------------------------------------------------------------------
global_placement -skip_io -density $place_density -random_seed $place_seed
source [file join [file dirname [info script]] scan_stitch.tcl]

# -----------------------------------------------------------------------------
# Timing-driven placement and repair
# -----------------------------------------------------------------------------
global_placement -timing_driven -density $place_density -random_seed $place_seed
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement
estimate_parasitics -placement

save_stage place
# Taps have no function, so the netlist leaves them out.
write_verilog -remove_cells [list $tap_cell] $build_dir/place.v

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] reports.tcl]
