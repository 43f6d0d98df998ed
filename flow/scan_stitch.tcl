# =============================================================================
# scan_stitch.tcl : scan chains stitched by location
# =============================================================================
# Sourced by the placement stage after its first global placement.

# A flop belongs to the clock port that its clock pin reaches back through
# buffers, inverters and clock gates.
proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate getIoType] eq "OUTPUT"} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set cell [$driver getInst]
        set input [expr {[$cell findITerm CLK] ne "NULL" ? "CLK" : "A"}]
        set next [$cell findITerm $input]
        if {$next eq "NULL"} { return "" }
        set net [$next getNet]
    }
    return ""
}

# A chain runs north along the west half of its flops and back south along
# the east half, so it starts and ends near the south edge.
proc chain_order {flops} {
    set sorted [lsort -real -index 1 $flops]
    set half [expr {[llength $sorted] / 2}]
    set west [lsort -real -index 2 [lrange $sorted 0 [expr {$half - 1}]]]
    set east [lsort -real -decreasing -index 2 [lrange $sorted $half end]]
    return [lmap entry [concat $west $east] { lindex $entry 0 }]
}

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} { error "scan_stitch: no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set entry [list $inst [to_um $x] [to_um $y]]
    switch [clock_source [$inst findITerm CLK]] {
        clk_core { lappend core_flops $entry }
        clk_ring { lappend ring_flops $entry }
        default  { error "scan_stitch: [plain_name $inst] reaches no clock port" }
    }
}

# Core flops are cut into strips of equal count from west to east.
set chains {}
set core_sorted [lsort -real -index 1 $core_flops]
set total [llength $core_sorted]
for {set chain 0} {$chain < $scan_core_chains} {incr chain} {
    set first [expr {$chain * $total / $scan_core_chains}]
    set last  [expr {($chain + 1) * $total / $scan_core_chains - 1}]
    dict set chains $chain [chain_order [lrange $core_sorted $first $last]]
}
dict set chains $scan_ring_chain [chain_order $ring_flops]

set lengths [lmap chain [dict keys $chains] { if {$chain == $scan_ring_chain} continue; llength [dict get $chains $chain] }]
set spread [expr {([tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]) / double([tcl::mathfunc::max {*}$lengths])}]
if {$spread > $scan_balance} { error "scan_stitch: core chains differ by [format %.1f [expr {100 * $spread}]]%" }

set record [open $build_dir/scan_chains.txt w]
dict for {chain flops} $chains {
    set previous [port_net scan_in\[$chain\]]
    foreach inst $flops {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        puts $record "$chain [plain_name $inst]"
    }

    # The RTL ties scan_out low; the tie goes once the last flop drives it.
    set out [$block findBTerm scan_out\[$chain\]]
    set old [$out getNet]
    $out disconnect
    $out connect $previous
    if {$old ne "NULL" && [llength [$old getITerms]] <= 1 && [llength [$old getBTerms]] == 0} {
        foreach iterm [$old getITerms] { odb::dbInst_destroy [$iterm getInst] }
        odb::dbNet_destroy $old
    }
    puts "scan_stitch: chain $chain, [llength $flops] flops"
}
close $record
