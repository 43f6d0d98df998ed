# =============================================================================
# cts.tcl : clock trees, timing repair after the tree
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]

# Shift paths from QN to SI need hold repair as well, so scan_en stays free
# from here on. Sign-off holds it in each mode by case analysis.
unset_case_analysis [get_ports $scan_enable_port]

# -----------------------------------------------------------------------------
# Macro clock pins
# -----------------------------------------------------------------------------
# The tree builder would put the SRAMs on a tree of their own, clocked well
# ahead of the registers. Their clock pins leave the net here and are hung
# on the register tree once it is built.
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    [$inst findITerm clk] disconnect
}

# -----------------------------------------------------------------------------
# Trees
# -----------------------------------------------------------------------------
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_skew $clock_max_skew -max_sink_slew $clock_max_slew
file mkdir $build_dir/reports/cts
report_cts -out_file $build_dir/reports/cts/tree.txt

proc output_of {inst} {
    lindex [lmap pin [$inst getITerms] { if {[$pin getIoType] eq "OUTPUT"} { set pin } else continue }] 0
}
proc is_clock_pin {iterm} {
    set master [[$iterm getInst] getMaster]
    return [expr {[$master isSequential] && [[$iterm getMTerm] getSigType] eq "CLOCK"}]
}

# The buffers of a tree that its port reaches through buffers alone, ahead of
# every clock gate, each with the net at its input.
proc ungated_buffers {port} {
    set found {}
    set nets [list [[$::block findBTerm $port] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm getIoType] ne "INPUT" || ![string match BUF* [[$inst getMaster] getName]]} continue
            lappend found [list $inst $net]
            lappend nets [[output_of $inst] getNet]
        }
    }
    return $found
}

# A clock of ten registers or fewer can be left with no buffer at all, which
# sign-off takes for a missing tree.
foreach clock {clk_core clk_ring} {
    set net [[$block findBTerm $clock] getNet]
    set direct [lmap iterm [$net getITerms] { if {[is_clock_pin $iterm]} { set iterm } else continue }]
    if {![llength $direct]} continue
    puts "cts: $clock drives [llength $direct] registers without a buffer"
    insert_buffer -buffer_cell $clock_root_buffer -net [get_nets $clock] -buffer_name ${clock}_root -net_name ${clock}_root
}

# -----------------------------------------------------------------------------
# Scan order by clock leaf
# -----------------------------------------------------------------------------
# Chains were stitched by location before the tree existed, so neighbours in
# a chain often hang on different branches, and most shift paths then need
# hold buffers. Each chain keeps its flops and its ends, and its flops are
# regrouped by the net that clocks them: a group comes where its flops stood
# on average in the old order.
set flop_by_name {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL"} { dict set flop_by_name [plain_name $inst] $inst }
}
set chains {}
set record [open $build_dir/scan_chains.txt r]
while {[gets $record line] >= 0} {
    lassign $line chain name
    if {![dict exists $flop_by_name $name]} { error "cts: scan flop $name is gone" }
    dict lappend chains $chain [dict get $flop_by_name $name]
}
close $record

set crossings_before 0
set crossings_after 0
set order [open $build_dir/scan_order.txt w]
dict for {chain flops} $chains {
    set groups {}
    set index 0
    foreach inst $flops {
        dict lappend groups [[[$inst findITerm CLK] getNet] getName] [list $index $inst]
        incr index
    }
    set ranked {}
    dict for {leaf members} $groups {
        set mean [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 0 }]] / double([llength $members])}]
        lappend ranked [list $mean [lmap member $members { lindex $member 1 }]]
    }
    # Within a group the chain goes on to the nearest flop left.
    set ordered {}
    set here [[lindex $flops 0] getLocation]
    foreach group [lsort -real -index 0 $ranked] {
        set left [lindex $group 1]
        while {[llength $left]} {
            set best 0
            set best_distance ""
            set position 0
            foreach inst $left {
                lassign [$inst getLocation] x y
                set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
                if {$best_distance eq "" || $distance < $best_distance} { set best $position; set best_distance $distance }
                incr position
            }
            set inst [lindex $left $best]
            lappend ordered $inst
            set here [$inst getLocation]
            set left [lreplace $left $best $best]
        }
    }

    set head [[[lindex $flops 0] findITerm SI] getNet]
    foreach inst $flops { [$inst findITerm SI] disconnect }
    set previous $head
    set previous_leaf ""
    foreach inst $ordered {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        set leaf [[$inst findITerm CLK] getNet]
        if {$previous_leaf ne "" && $leaf ne $previous_leaf} { incr crossings_after }
        set previous_leaf $leaf
        puts $order "$chain [plain_name $inst]"
    }
    set out [$block findBTerm scan_out\[$chain\]]
    $out disconnect
    $out connect $previous

    set previous_leaf ""
    foreach inst $flops {
        set leaf [[$inst findITerm CLK] getNet]
        if {$previous_leaf ne "" && $leaf ne $previous_leaf} { incr crossings_before }
        set previous_leaf $leaf
    }
}
close $order
puts "cts: shift paths between clock leaves, $crossings_before before and $crossings_after after the new order"

# Buffers and inverter pairs that repair had put between a flop and the next
# one's SI now drive nothing.
set removed 1
set dropped 0
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
        set net [[output_of $inst] getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
        incr removed
        incr dropped
    }
}
puts "cts: $dropped buffers and inverters left without loads removed"

# -----------------------------------------------------------------------------
# Ports
# -----------------------------------------------------------------------------
# Every port that switches gets a buffer of its own; the clock ports have the
# roots of their trees.
buffer_ports

# -----------------------------------------------------------------------------
# Constraints with the tree
# -----------------------------------------------------------------------------
# Port budgets count from the mean arrival at the registers, which is known
# only now.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports $scan_enable_port]
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# SRAM clocks on the register tree
# -----------------------------------------------------------------------------
# Each SRAM gets a buffer of its own beside its clock pin. The buffer is fed
# from whichever net of the free register tree near by brings the pin closest
# to the registers' mean arrival at SS, so that the SRAM is clocked neither
# ahead of the registers nor far behind them.
proc rise_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { error "cts: no arrival at [get_full_name $pin]" }
    return [expr {($early + $late) / 2}]
}

set register_mean [mean_clock_arrival clk_core ss]
set tree_buffers [ungated_buffers clk_core]
set macro_report [open $build_dir/reports/cts/macro_clocks.txt w]
foreach inst $macros {
    set pin [$inst findITerm clk]
    set box [$pin getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

    set macro_box [$inst getBBox]
    set side [expr {abs($pin_x - [$macro_box xMin]) < abs($pin_x - [$macro_box xMax]) ? -1 : 1}]
    set edge [expr {$side < 0 ? [$macro_box xMin] : [$macro_box xMax]}]
    set buffer_x [expr {[to_um $edge] + $side * ($macro_halo + 0.5)}]
    set name [string map {\\ {} . _ [ _ ] _} [plain_name $inst]]
    set sta_pin [get_pins -of_objects [get_cells -hierarchical [plain_name $inst]] -filter "name == clk"]

    set ranked {}
    foreach candidate $tree_buffers {
        lassign [[lindex $candidate 0] getLocation] x y
        lappend ranked [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] [lindex $candidate 1]]
    }
    set nets [lsort -unique [lmap candidate [lrange [lsort -integer -index 0 $ranked] 0 $clock_tap_candidates-1] { lindex $candidate 1 }]]

    $pin connect [lindex $nets 0]
    insert_buffer -buffer_cell $clock_tap_buffer -load_pins [list $sta_pin] \
        -location [list $buffer_x [to_um $pin_y]] -buffer_name ${name}_clock -net_name ${name}_clock
    set driver [lindex [lmap iterm [[$pin getNet] getITerms] { if {[$iterm getIoType] eq "OUTPUT"} { set iterm } else continue }] 0]
    set input [[$driver getInst] findITerm A]
    set best ""
    foreach candidate $nets {
        $input disconnect
        $input connect $candidate
        estimate_parasitics -placement
        set offset [expr {[rise_arrival $sta_pin ss] - $register_mean}]
        if {$best eq "" || abs($offset) < abs($best_offset)} { set best $candidate; set best_offset $offset }
    }
    $input disconnect
    $input connect $best
    puts $macro_report [format "%-40s %-40s %+7.1f ps" [plain_name $inst] [$best getName] $best_offset]
}
close $macro_report
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
repair_design
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement

save_stage cts

set report_dir $build_dir/reports/cts
source [file join [file dirname [info script]] reports.tcl]
