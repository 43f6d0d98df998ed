# =============================================================================
# handoff.tcl : netlist, parasitics, constraints, abstract and pin order
# =============================================================================

set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

# The views describe the functional mode, as the SDC gives it.
set_case_analysis 0 [get_ports $scan_enable_port]

set handoff_dir $build_dir/handoff
file mkdir $handoff_dir

# -----------------------------------------------------------------------------
# Netlist, parasitics and constraints
# -----------------------------------------------------------------------------
write_verilog -remove_cells [concat $tap_cell $fill_cells] $handoff_dir/$design_top.v
# The chains as the clock tree stage ordered them, beside the netlist.
file copy -force $build_dir/scan_order.txt $handoff_dir/scan_chains.txt
file copy -force $build_dir/final.spef $handoff_dir/$design_top.spef
write_sdc -digits 3 $handoff_dir/$design_top.sdc

# Port budgets count from the register nearest the mean clock arrival. A
# level whose spares a later metal change may take (HANDOFF_FUNCTIONAL_REFERENCE)
# names the nearest functional register instead, by the same rule.
if {[info exists ::env(HANDOFF_FUNCTIONAL_REFERENCE)] && $::env(HANDOFF_FUNCTIONAL_REFERENCE) eq "1"} {
    set file [open $handoff_dir/$design_top.sdc r]
    set text [read $file]
    close $file
    set swaps {}
    foreach {match clock pin} [regexp -all -inline {\-clock \[get_clocks \{(\S+)\}\][^\n]*-reference_pin \[get_pins \{(spare_[^/]+/CLK)\}\]} $text] {
        if {[dict exists $swaps $pin]} continue
        set found [::clock_arrival::sinks $clock]
        set offsets {}
        dict for {corner pins} $found {
            set mean [::clock_arrival::mean $pins]
            dict for {sink time} $pins {
                if {[string match spare_* [get_full_name $sink]]} continue
                dict lappend offsets [get_full_name $sink] [expr {abs($time - $mean)}]
            }
        }
        if {![dict size $offsets]} { error "handoff: no functional register of $clock to reference" }
        set ranked [lmap {sink gaps} $offsets { list [tcl::mathfunc::max {*}$gaps] $sink }]
        set chosen [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 1]
        dict set swaps $pin $chosen
        puts "handoff: $clock budgets count from $chosen, not from the spare $pin"
    }
    set file [open $handoff_dir/$design_top.sdc w]
    puts -nonewline $file [string map [concat {*}[lmap {pin chosen} $swaps { list "{$pin}" "{$chosen}" }]] $text]
    close $file
}

# The timing views are made from the same constraints without the driving
# cells, whose slow-corner delay would enter every arc of a view.
set source [open $handoff_dir/$design_top.sdc r]
set target [open $handoff_dir/views.sdc w]
foreach line [split [read $source] \n] {
    if {![string match set_driving_cell* $line]} { puts $target $line }
}
# The reset inputs leave the views. Their only bound is a set_max_delay that
# ignores clock latency, which a view can hold only as a setup arc shortened
# by the synchronizer's clock arrival, so the top would see up to 179 ps more
# room than the block has. The integration notes give the wire delay instead.
puts $target "set_false_path -from \[get_ports {rst_core_n rst_ring_n}\]"
close $source
close $target

# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------
# The M7 reserve is the die's, so its obstruction leaves the loaded copy
# before the abstract is written, and the band stays open in the LEF.
set band_x0 ""
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne $reserve_layer} continue
    set band_x0 [to_um [$box xMin]]
    odb::dbObstruction_destroy $obstruction
}
if {$band_x0 eq ""} { error "handoff: no $reserve_layer reserve in the database" }
write_abstract_lef $handoff_dir/$design_top.lef

set lef [open $handoff_dir/$design_top.lef r]
set in_obstruction 0
set layer ""
set in_band 0
foreach line [split [read $lef] \n] {
    if {[regexp {^\s*OBS\b} $line]} { set in_obstruction 1 }
    if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} continue
    if {$in_obstruction && $layer eq $reserve_layer && [regexp {RECT\s+\S+\s+\S+\s+(\S+)} $line -> x1] && $x1 > $band_x0 + 0.001} {
        incr in_band
    }
}
close $lef
if {$in_band} { error "handoff: $in_band $reserve_layer shapes of the abstract reach into the reserve" }
puts [format "handoff: %s clear in the abstract east of x %.3f um" $reserve_layer $band_x0]

# -----------------------------------------------------------------------------
# Pin order
# -----------------------------------------------------------------------------
# Each edge from one corner to the other: west and east from north to south,
# south from west to east.
set die [$block getDieArea]
set pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pin [lindex [$bterm getBPins] 0]
    set box [$pin getBBox]
    set x [to_um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set layer [[[lindex [$pin getBoxes] 0] getTechLayer] getName]
    if {[$box xMin] <= [$die xMin]} {
        lappend pins [list 0 [expr {-$y}] west [$bterm getName] $layer $x $y]
    } elseif {[$box xMax] >= [$die xMax]} {
        lappend pins [list 1 [expr {-$y}] east [$bterm getName] $layer $x $y]
    } elseif {[$box yMin] <= [$die yMin]} {
        lappend pins [list 2 $x south [$bterm getName] $layer $x $y]
    } else {
        lappend pins [list 3 $x north [$bterm getName] $layer $x $y]
    }
}
set order [open $handoff_dir/$design_top.pins w]
puts $order [format "%-6s %-24s %-5s %9s %9s" edge port layer x_um y_um]
foreach pin [lsort -integer -index 0 [lsort -real -index 1 $pins]] {
    lassign $pin - - edge name layer x y
    puts $order [format "%-6s %-24s %-5s %9.3f %9.3f" $edge $name $layer $x $y]
}
close $order
