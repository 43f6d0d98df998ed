# =============================================================================
# synth.tcl : synthesis of lapidary_tf at the slow corner
# =============================================================================

proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "synth.tcl: $name is not set" }
    return $::env($name)
}

set top      [need SYNTH_TOP]
set sources  [need SYNTH_SOURCES]
set lanes    [need SYNTH_LANES]
set sdc      [need SYNTH_SDC]
set out      [need SYNTH_OUT]
set units    [need SYNTH_UNITS]
set resets   [need SYNTH_RESETS]
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out

set_thread_count [need SYNTH_THREADS]

# -----------------------------------------------------------------------------
# Libraries at SS
# -----------------------------------------------------------------------------
# LVT comes first, so it sets the units and is the main flavour. The macros
# come last.
set libraries {}
foreach flavour {LVT RVT SLVT} {
    foreach group {SEQ_%s_SS_nldm_220123.lib INVBUF_%s_SS_nldm_220122.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz
                   AO_%s_SS_nldm_211120.lib.gz OA_%s_SS_nldm_211120.lib.gz} {
        lappend libraries $platform/lib/NLDM/asap7sc7p5t_[format $group $flavour]
    }
}
foreach macro [need SYNTH_MACROS] {
    lappend libraries $platform/lib/NLDM/$macro.lib
}

# RVT is left to the layout: offered here it took three cells in four, so
# LVT would no longer be the main flavour. DFFHQx4 and the falling-edge flops
# have no scan twin, and the scan flops and clock gates come from the layout
# and the RTL. The fractional sizes stay out as on the platform, to ease
# routing.
set barred {
    *_ASAP7_75t_R DFFHQx4_* DFFLQ* SDF* ICG* DHL* DLL*
    *x1p*_ASAP7* *xp*_ASAP7*
}
read_liberty -dont_use $barred {*}$libraries
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
flow_source $platform/setRC.tcl

set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# -----------------------------------------------------------------------------
# Registers
# -----------------------------------------------------------------------------
# Every register of the RTL keeps its cell and its polarity, so that the
# sign-off's RTL comparison can pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {*}$resets

# Units keep their borders, built in place with the timing of the whole, so
# that every gate of the flat netlist carries its unit's path.
set_keep_hierarchy -in_place {*}$units

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
set files {}
set list [open $sources r]
foreach line [split [read $list] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} { lappend files $line }
}
close $list

read_rtl -top $top -parameter LANES=$lanes {*}$files
link_design $top

# Clock gates are instantiated in the RTL. Hold them as they stand, an
# always-enabled one too, so that scan_en reaches every SE pin.
set gates [get_cells -hierarchical -filter {ref_name =~ ICG*}]
if {[llength $gates]} { set_dont_touch $gates }

read_sdc -read_dir /opt/signoff $sdc

# -----------------------------------------------------------------------------
# Build
# -----------------------------------------------------------------------------
synthesize -effort high -stages $out/stages
report_results
report_results > $out/results.txt
report_checks -path_count 5 > $out/paths.txt
report_estimate > $out/estimate.txt
report_cell_usage -flat > $out/cells.txt
write_netlist -flat -paths $out/$top.v

# -----------------------------------------------------------------------------
# Cells by unit
# -----------------------------------------------------------------------------
# A unit is the first level of the instance path; the top's own cells and
# the hit memory wrappers count under their names.
set report [open $out/cells.txt r]
foreach line [split [read $report] \n] {
    if {[scan $line { %d %f %s} count area cell] == 3 && $count > 0} { set cell_area($cell) [expr {$area / $count}] }
}
close $report

set unit_cells {}
set unit_area {}
set netlist [open $out/$top.v r]
foreach line [split [read $netlist] \n] {
    if {![regexp {^\s+(\S+)\s+\\?(\S+)\s+\($} $line -> cell name] || ![info exists cell_area($cell)]} continue
    set unit [expr {[regexp {^([^.]+)\.} $name -> first] ? [regsub {\[\d+\]$} $first {}] : "(top)"}]
    if {[regexp {^([^.]+\.[^.]+)\.} $name -> path] && [string match {g_lane*} $path]} { set unit $path }
    dict incr unit_cells $unit
    if {![dict exists $unit_area $unit]} { dict set unit_area $unit 0.0 }
    dict set unit_area $unit [expr {[dict get $unit_area $unit] + $cell_area($cell)}]
}
close $netlist

set table [open $out/cells_by_unit.txt w]
puts $table [format "%-32s %8s %10s" unit cells area_um2]
set total_cells 0
set total_area 0.0
foreach unit [lsort [dict keys $unit_cells]] {
    puts $table [format "%-32s %8d %10.1f" $unit [dict get $unit_cells $unit] [dict get $unit_area $unit]]
    incr total_cells [dict get $unit_cells $unit]
    set total_area [expr {$total_area + [dict get $unit_area $unit]}]
}
puts $table [format "%-32s %8d %10.1f" total $total_cells $total_area]
close $table
