# =============================================================================
# setup.tcl : derivative views, corners and parasitics
# =============================================================================

source [file join [file dirname [info script]] settings.tcl]

proc need_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "setup.tcl: $name is not set" }
    return $::env($name)
}

set build_dir  [need_env FLOW_BUILD]
set sdc_file   [need_env FLOW_SDC]
set_thread_count [need_env FLOW_THREADS]
file mkdir $build_dir/reports

# -----------------------------------------------------------------------------
# Corners
# -----------------------------------------------------------------------------
# SS times setup and FF times hold. The macros have a typical view only,
# which serves both corners. A timing view is written with its own corner
# alone loaded (FLOW_CORNERS).
set library_dir $platform_dir/lib/NLDM
set corners [expr {[info exists ::env(FLOW_CORNERS)] && $::env(FLOW_CORNERS) ne "" ? $::env(FLOW_CORNERS) : {ss ff}}]
define_corners {*}$corners
foreach corner $corners {
    set tag [string toupper $corner]
    foreach flavour {LVT RVT SLVT} {
        foreach group [list SEQ_${flavour}_${tag}_nldm_220123.lib INVBUF_${flavour}_${tag}_nldm_220122.lib.gz \
                            SIMPLE_${flavour}_${tag}_nldm_211120.lib.gz AO_${flavour}_${tag}_nldm_211120.lib.gz \
                            OA_${flavour}_${tag}_nldm_211120.lib.gz] {
            read_liberty -corner $corner $library_dir/asap7sc7p5t_$group
        }
    }
    foreach macro $macro_masters {
        read_liberty -corner $corner $library_dir/$macro.lib
    }
}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
# The first stage links the netlist; every later one restarts from the
# database of the stage before it.
if {[info exists ::env(FLOW_DB)] && $::env(FLOW_DB) ne ""} {
    read_db $::env(FLOW_DB)
} else {
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach flavour $flavours {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    foreach macro $macro_masters {
        read_lef $platform_dir/lef/$macro.lef
    }
    read_verilog [need_env FLOW_NETLIST]
    link_design $design_top
}

read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $barred_cells

# Behind the tree the clocks are propagated, and scan_en is left free so that
# the shift paths are timed too (see cts.tcl).
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
    unset_case_analysis [get_ports $scan_enable_port]
}

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Names and units
# -----------------------------------------------------------------------------
proc um {value} { return [expr {round($value * $::dbu)}] }
proc to_um {value} { return [expr {double($value) / $::dbu}] }

# Flat names keep the netlist's escapes, such as g_bank\[0\]; match without them.
proc plain_name {inst} { return [string map {\\ {}} [$inst getName]] }

proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

proc save_stage {name} {
    write_db  $::build_dir/$name.odb
    write_def $::build_dir/$name.def
}
