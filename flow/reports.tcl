# =============================================================================
# reports.tcl : placed timing, density, flavours and utilization
# =============================================================================
# Sourced at the end of a stage, with parasitics estimated or extracted.
# Stages after placement set report_dir to a folder of their own.

if {![info exists report_dir]} { set report_dir $build_dir/reports }
file mkdir $report_dir
set summary [open $report_dir/summary.txt w]
proc note {line} {
    puts $line
    puts $::summary $line
}

# -----------------------------------------------------------------------------
# Timing at SS in the functional mode
# -----------------------------------------------------------------------------
set wns  [sta::worst_slack -max -corner ss]
set tns  [sta::total_negative_slack -max -corner ss]
set hold [sta::worst_slack -min -corner ff]
note [format "timing: setup at ss, wns %.1f ps, tns %.1f ps" $wns $tns]
set tree [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
note [format "timing: hold at ff%s, worst %.1f ps" [expr {$tree ? "" : " before the clock tree"}] $hold]
report_checks -path_delay max -group_path_count 20 -sort_by_slack -digits 1 > $report_dir/setup_paths.txt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1 > $report_dir/hold_paths.txt
report_failing_paths -format tsv -bits -file $report_dir/failing_ends.tsv

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
# Register clock pins by their rise arrival at each corner, midway between
# early and late, as sign-off measures them; macros and clock gates are left
# out. Port registers are those that a port's path starts or ends at.
proc pin_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return "" }
    return [expr {($early + $late) / 2}]
}
if {$tree} {
    set port_registers {}
    foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] { dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1 }
    foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] { dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1 }
    foreach clock {clk_core clk_ring} {
        foreach corner {ss ff} {
            set times {}
            set port_times {}
            foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins -edge_triggered] {
                set cell [get_cells -of_objects $pin]
                if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} continue
                set time [pin_arrival $pin $corner]
                if {$time eq ""} continue
                lappend times $time
                if {[dict exists $port_registers [get_full_name $cell]]} { lappend port_times $time }
            }
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            set port_off [tcl::mathfunc::max 0 {*}[lmap time $port_times { expr {abs($time - $mean)} }]]
            note [format "clocks: %-8s at %s, %5d registers from %.1f to %.1f ps, mean %.1f ps, port registers within %.1f ps" \
                $clock $corner [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean $port_off]
        }
    }
    foreach corner {ss ff} {
        report_clock_skew -scenes $corner -digits 1 > $report_dir/clock_skew_$corner.txt
        report_clock_latency -scenes $corner -digits 1 > $report_dir/clock_latency_$corner.txt
    }
}

# The worst ends, grouped by the units at both ends of their paths, show
# what limits the clock whether or not it is met.
proc unit_of {pin} {
    set name [string map {\\ {}} [get_full_name $pin]]
    if {[regexp {^(g_lane\[\d+\]\.[^./]+)} $name -> unit]} { return $unit }
    if {[regexp {^([^./]+)[./]} $name -> unit]} { return [regsub {\[\d+\]$} $unit {}] }
    return "(top)"
}
set pairs {}
foreach path [find_timing_paths -path_delay max -group_path_count $report_path_count -endpoint_path_count 1 -sort_by_slack] {
    set key "[unit_of [$path startpoint]] -> [unit_of [$path endpoint]]"
    set slack [expr {[$path slack] * 1e12}]
    if {![dict exists $pairs $key]} { dict set pairs $key [list $slack 0] }
    lassign [dict get $pairs $key] worst count
    dict set pairs $key [list [expr {min($worst, $slack)}] [incr count]]
}
set ranked [lsort -real -index 1 [lmap {key value} $pairs { list $key {*}$value }]]
note "timing: the $report_path_count worst ends by start and end unit (worst slack ps, ends)"
foreach row [lrange $ranked 0 $report_unit_pairs-1] {
    note [format "  %-56s %8.1f %6d" {*}$row]
}

# -----------------------------------------------------------------------------
# Density by region
# -----------------------------------------------------------------------------
# Density is cell area over row area inside each region's box, fillers
# left out.
foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
    set room 0.0
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        set dx [expr {min($x1, [$row_box xMax]) - max($x0, [$row_box xMin])}]
        set dy [expr {min($y1, [$row_box yMax]) - max($y0, [$row_box yMin])}]
        if {$dx > 0 && $dy > 0} { set room [expr {$room + [to_um $dx] * [to_um $dy]}] }
    }
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
        set cell_box [$inst getBBox]
        set cx [expr {([$cell_box xMin] + [$cell_box xMax]) / 2}]
        set cy [expr {([$cell_box yMin] + [$cell_box yMax]) / 2}]
        if {$cx >= $x0 && $cx < $x1 && $cy >= $y0 && $cy < $y1} {
            set used [expr {$used + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
        }
    }
    note [format "density: %-6s %5.1f%% (%.1f of %.1f um2)" [$region getName] [expr {100 * $used / $room}] $used $room]
}

# -----------------------------------------------------------------------------
# Static IR drop
# -----------------------------------------------------------------------------
# An estimate at SS from the timer's default activity, with the specification's
# macro power. The platform gives M8 and M9 no resistance, which stops the
# analysis, so they take the extraction rules' values here.
foreach {layer resistance} $upper_layer_resistance {
    set_layer_rc -layer $layer -resistance $resistance
}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $macro_power $master]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master]
    }
}
foreach net {VDD VSS} {
    analyze_power_grid -net $net -corner ss -voltage_file $report_dir/ir_$net.csv
    set supply [expr {$net eq "VDD" ? $supply_voltage : 0.0}]
    set worst 0.0
    set file [open $report_dir/ir_$net.csv r]
    gets $file
    while {[gets $file line] >= 0} {
        set worst [expr {max($worst, abs([lindex [split $line ,] 5] - $supply))}]
    }
    close $file
    note [format "ir: %s worst drop %.1f mV, %.2f%% of %.2f V (estimate)" $net [expr {1000 * $worst}] \
        [expr {100 * $worst / $supply_voltage}] $supply_voltage]
}

# -----------------------------------------------------------------------------
# Flavours and utilization
# -----------------------------------------------------------------------------
set counted 0
foreach flavour $flavours { set flavour_count($flavour) 0 }
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {[regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour]} {
        incr flavour_count($flavour)
        incr counted
    }
}
foreach flavour $flavours {
    note [format "cells: %-2s %6d, %5.1f%%" $flavour $flavour_count($flavour) [expr {100.0 * $flavour_count($flavour) / $counted}]]
}
if {$flavour_count(SL) > $slvt_share_limit * $counted} { note "cells: SLVT share over [expr {100 * $slvt_share_limit}]%" }

set core [$block getCoreArea]
set core_area [expr {[to_um [$core dx]] * [to_um [$core dy]]}]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set cell_area [expr {$cell_area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
}
note [format "utilization: %.1f%% (%.1f um2 of cells, taps and macros over %.1f um2 of core)" \
    [expr {100 * $cell_area / $core_area}] $cell_area $core_area]
close $summary
