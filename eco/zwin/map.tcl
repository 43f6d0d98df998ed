# =============================================================================
# map.tcl : z acceptance tests mapped onto spare cells
# =============================================================================

set stage_name    map
set stage_reports map
source [file join [file dirname [info script]] .. min_hits stage.tcl]

proc need_file {name} {
    set path [need_env $name]
    if {![file exists $path]} { error "map: $name names $path, which does not exist" }
    return $path
}
proc centre {inst} {
    set box [$inst getBBox]
    return [list [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    error "map: net [$net getName] has no driver"
}
proc sta_pin {iterm} {
    return [get_pins [string map {\\ {} [ \\[ ] \\]} "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"]]
}

# -----------------------------------------------------------------------------
# Changed points
# -----------------------------------------------------------------------------
# Every point must be a candidate's acceptance register. Its next state is
# the released one and a test on the ten kept bits of dz, which are exact
# whenever the released test passes.
set points {}
set list [open [need_file METAL_POINTS] r]
foreach line [split [read $list] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {![regexp {^(g_lane\[(\d+)\]\.u_search_lane\.candidate_accepted\[([01])\]\$_SDFF_PP0_):data$} $line -> register lane slot]} {
        error "map: point $line is not a candidate acceptance register"
    }
    lappend points [list $register $lane $slot]
}
close $list
if {![llength $points]} { error "map: no points" }
step "map: [llength $points] acceptance registers to change"

# -----------------------------------------------------------------------------
# Nets of each test
# -----------------------------------------------------------------------------
# The final acceptance gate is an AND of the z compare, the phi compares and
# one early term, which holds data_valid (and for the odd slot the presence
# test). The test joins that term, so the z compare keeps its released path.
foreach corner $corners { read_spef -corner $corner [need_file METAL_SPEF] }

set tests {}
foreach point $points {
    lassign $point register lane slot
    set flop [$block findInst $register]
    if {$flop eq "NULL"} { error "map: no register $register" }
    set gate [[driver_of [[$flop findITerm D] getNet]] getInst]
    if {![regexp {^AND[2-5]x} [[$gate getMaster] getName]]} {
        error "map: $register is loaded by [[$gate getMaster] getName] [plain_name $gate], not by an AND gate"
    }

    set early {}
    foreach iterm [$gate getITerms] {
        if {![$iterm isInputSignal]} continue
        set sources [lmap pin [get_fanin -to [sta_pin $iterm] -startpoints_only] { get_full_name $pin }]
        set valid [lsearch -all -glob $sources "g_lane\\\[$lane\\\].u_search_lane.data_valid*"]
        set z [lsearch -all -regexp $sources {\.(stub_z|predicted_z)\[}]
        if {[llength $valid] && ![llength $z]} { lappend early $iterm }
    }
    if {[llength $early] != 1} {
        error "map: [plain_name $gate] has [llength $early] inputs behind data_valid and clear of z, not one"
    }

    set bits {}
    for {set bit 0} {$bit < 10} {incr bit} {
        set name "g_lane\[$lane\].u_search_lane.candidate_z\[[expr {$slot * 10 + $bit}]\]\$_DFF_P_"
        set dz_flop [$block findInst $name]
        if {$dz_flop eq "NULL"} { error "map: no register $name" }
        lappend bits [[$dz_flop findITerm D] getNet]
    }

    set x 0.0
    set y 0.0
    foreach net $bits {
        lassign [centre [[driver_of $net] getInst]] bit_x bit_y
        set x [expr {$x + $bit_x / 10}]
        set y [expr {$y + $bit_y / 10}]
    }
    dict set tests "$lane $slot" [dict create gate $gate pin [lindex $early 0] term [[lindex $early 0] getNet] \
        bits $bits x $x y $y]
}

# -----------------------------------------------------------------------------
# Endpoints behind the tapped nets
# -----------------------------------------------------------------------------
# The taps load the dz bits and the early terms, so every endpoint that they
# reach is timed at SS before and after, from the routed parasitics and from
# placement estimates with the new wires.
set tapped {}
dict for {key test} $tests {
    foreach net [concat [dict get $test bits] [list [dict get $test term]]] {
        lappend tapped [sta_pin [driver_of $net]]
    }
}
set endpoints [lsort -unique [lmap pin [get_fanout -from $tapped -endpoints_only] { get_full_name $pin }]]
proc endpoint_slacks {} {
    set slacks {}
    foreach name $::endpoints {
        set paths [find_timing_paths -to [get_pins $name] -path_delay max -scenes ss -group_path_count 1]
        dict set slacks $name [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
    }
    return $slacks
}
set routed_slacks [endpoint_slacks]
estimate_parasitics -placement
set estimated_before [endpoint_slacks]
step "map: [llength $endpoints] endpoints behind [llength $tapped] tapped nets"

# -----------------------------------------------------------------------------
# Spare clusters
# -----------------------------------------------------------------------------
set clusters {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_([a-z0-9]+)_([a-z]+)\d+$} [$inst getName] -> cluster kind]} continue
    lassign [centre $inst] cell_x cell_y
    dict lappend clusters $cluster [list $kind $inst $cell_x $cell_y]
}
set centres {}
set free {}
dict for {cluster cells} $clusters {
    set x 0.0
    set y 0.0
    foreach cell $cells {
        set x [expr {$x + [lindex $cell 2] / [llength $cells]}]
        set y [expr {$y + [lindex $cell 3] / [llength $cells]}]
    }
    dict set centres $cluster [list $x $y]
    foreach cell [lsort -dictionary -index 1 [lmap cell $cells { list [lindex $cell 0] [[lindex $cell 1] getName] }]] {
        dict lappend free $cluster [lindex $cell 0] [lindex $cell 1]
    }
}
proc free_count {cluster kind} {
    set count 0
    foreach {cell_kind name} [dict get $::free $cluster] { if {$cell_kind eq $kind} { incr count } }
    return $count
}
proc take {cluster kind} {
    set cells [dict get $::free $cluster]
    foreach {cell_kind name} $cells {
        if {$cell_kind ne $kind} continue
        set at [lsearch -exact $cells $name]
        dict set ::free $cluster [lreplace $cells $at-1 $at]
        return [$::block findInst $name]
    }
    error "map: cluster $cluster has no free $kind"
}

# A test takes thirteen gates: three NOR2, four NAND2, three INV, one
# AOI22, one OAI22 and one of either, so a cluster (six NAND2) holds one
# test. The tests are matched to clusters so that the longest wire from the
# dz cells through the cluster to the acceptance gate is as short as it can
# be, each test then taking its nearest cluster that leaves the rest
# matched. The return wire counts a quarter: it carries one net with slack
# to spare, where the taps load ten adder outputs that the z compare and the
# metric selection also read.
proc holds_test {cluster} {
    foreach {kind count} {nor 3 nand 4 inv 3} { if {[free_count $cluster $kind] < $count} { return 0 } }
    set aoi [free_count $cluster aoi]
    set oai [free_count $cluster oai]
    return [expr {$aoi >= 1 && $oai >= 1 && $aoi + $oai >= 3}]
}
set lengths {}
dict for {key test} $tests {
    lassign [centre [dict get $test gate]] gate_x gate_y
    dict for {cluster centre} $centres {
        if {![holds_test $cluster]} continue
        lassign $centre x y
        set length [expr {abs($x - [dict get $test x]) + abs($y - [dict get $test y]) + (abs($x - $gate_x) + abs($y - $gate_y)) / 4.0}]
        dict set lengths $key $cluster [format %.3f $length]
    }
}
proc try_match {key limit} {
    foreach cluster [dict keys [dict get $::lengths $key]] {
        if {[dict get $::lengths $key $cluster] > $limit || [dict exists $::seen $cluster]} continue
        dict set ::seen $cluster 1
        if {![dict exists $::owner $cluster] || [try_match [dict get $::owner $cluster] $limit]} {
            dict set ::owner $cluster $key
            return 1
        }
    }
    return 0
}
proc match_all {limit} {
    set ::owner {}
    dict for {key clusters} $::lengths {
        set ::seen {}
        if {![try_match $key $limit]} { return 0 }
    }
    return 1
}
set limit ""
foreach length [lsort -real -unique [concat {*}[lmap {key clusters} $lengths { dict values $clusters }]]] {
    if {[match_all $length]} { set limit $length; break }
}
if {$limit eq ""} { error "map: the spare clusters cannot hold every test" }

# Nearest first, keeping a full match within the limit.
foreach key [dict keys $tests] {
    dict set lengths $key [lsort -stride 2 -index 1 -real [dict get $lengths $key]]
}
set assigned {}
set fixed {}
foreach choice [lsort -real -index 0 [concat {*}[lmap {key clusters} $lengths { lmap {cluster length} $clusters { list $length $key $cluster } }]]] {
    lassign $choice length key cluster
    if {$length > $limit || [dict exists $assigned $key] || [dict exists $fixed $cluster]} continue
    set saved $lengths
    foreach other [dict keys $lengths] { if {$other ne $key} { dict unset lengths $other $cluster } }
    dict set lengths $key [list $cluster $length]
    if {[match_all $limit]} {
        dict set assigned $key [list $cluster $length]
        dict set fixed $cluster 1
    } else {
        set lengths $saved
    }
}
dict for {key choice} $assigned {
    set cluster [lindex $choice 0]
    dict set tests $key cluster $cluster
    dict set tests $key taken [dict create]
    foreach {role kind} {nor54 nor nor32 nor nor10 nor any52 nand any10 inv not_b7 inv above nand not_pos nand
                         pos_block nand neg_block oai not_b9 inv accept aoi} {
        dict set tests $key taken $role [take $cluster $kind]
    }
    set kind [expr {[free_count $cluster aoi] >= [free_count $cluster oai] ? "aoi" : "oai"}]
    dict set tests $key taken low_six [take $cluster $kind]
}
step [format "map: the longest path through a cluster is %.1f um" $limit]
if {[dict size $assigned] != [dict size $tests]} { error "map: only [dict size $assigned] of [dict size $tests] tests found spares" }

# -----------------------------------------------------------------------------
# Connections
# -----------------------------------------------------------------------------
# A spare input leaves its tie net for a functional net, and each spare
# output drives a new net. With b9..b0 the ten kept bits of dz and X the
# early term, the test passes X unless dz is 321 to 384 (01 with b7, or b6
# and a nonzero low part) or -384 to -321 (1010):
#   not_b6_low = !(b6 & (b5|b4|b3|b2|b1|b0))     above = b7 | (b6 & low)
#   pos_block  = !X | (b8 & above)               neg_block = !X | (!b8 & !b6)
#   accept     = b9 ? !neg_block : !pos_block
# so that b9 passes one gate and b8 two.
set touched {}
proc join_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "map: [$inst getName] has no pin $pin" }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set ::touched [$old getName] 1
        $iterm disconnect
    }
    $iterm connect $net
    dict set ::touched [$net getName] 1
}

set used [open $report_dir/spares_used.txt w]
puts $used [format "# %-20s %-20s %-6s %-5s %s" cell master lane slot net]
dict for {key test} $tests {
    lassign $key lane slot
    set cells [dict get $test taken]
    set nets {}
    dict for {role inst} $cells {
        set net [odb::dbNet_create $block "z_test_lane${lane}_slot${slot}_$role"]
        if {$net eq "NULL"} { error "map: net z_test_lane${lane}_slot${slot}_$role exists" }
        dict set nets $role $net
        join_pin $inst Y $net
        puts $used [format "%-22s %-20s %-6d %-5d %s" [$inst getName] [[$inst getMaster] getName] $lane $slot [$net getName]]
    }
    lassign [dict get $test bits] b0 b1 b2 b3 b4 b5 b6 b7 b8 b9
    set term [dict get $test term]

    join_pin [dict get $cells nor54] A $b5
    join_pin [dict get $cells nor54] B $b4
    join_pin [dict get $cells nor32] A $b3
    join_pin [dict get $cells nor32] B $b2
    join_pin [dict get $cells nor10] A $b1
    join_pin [dict get $cells nor10] B $b0
    join_pin [dict get $cells any52] A [dict get $nets nor54]
    join_pin [dict get $cells any52] B [dict get $nets nor32]
    join_pin [dict get $cells any10] A [dict get $nets nor10]
    set low_six [dict get $cells low_six]
    if {[[$low_six getMaster] getName] eq [[[dict get $cells accept] getMaster] getName]} {
        join_pin $low_six A1 $b6
        join_pin $low_six A2 [dict get $nets any52]
        join_pin $low_six B1 $b6
        join_pin $low_six B2 [dict get $nets any10]
    } else {
        join_pin $low_six A1 $b6
        join_pin $low_six A2 $b6
        join_pin $low_six B1 [dict get $nets any52]
        join_pin $low_six B2 [dict get $nets any10]
    }
    join_pin [dict get $cells not_b7] A $b7
    join_pin [dict get $cells above] A [dict get $nets not_b7]
    join_pin [dict get $cells above] B [dict get $nets low_six]
    join_pin [dict get $cells not_pos] A $b8
    join_pin [dict get $cells not_pos] B [dict get $nets above]
    join_pin [dict get $cells pos_block] A $term
    join_pin [dict get $cells pos_block] B [dict get $nets not_pos]
    join_pin [dict get $cells neg_block] A1 $term
    join_pin [dict get $cells neg_block] A2 $term
    join_pin [dict get $cells neg_block] B1 $b8
    join_pin [dict get $cells neg_block] B2 $b6
    join_pin [dict get $cells not_b9] A $b9
    join_pin [dict get $cells accept] A1 $b9
    join_pin [dict get $cells accept] A2 [dict get $nets neg_block]
    join_pin [dict get $cells accept] B1 [dict get $nets not_b9]
    join_pin [dict get $cells accept] B2 [dict get $nets pos_block]

    set pin [dict get $test pin]
    dict set ::touched [$term getName] 1
    $pin disconnect
    $pin connect [dict get $nets accept]
}

# -----------------------------------------------------------------------------
# Buffered taps
# -----------------------------------------------------------------------------
# A tap to a distant cluster can push a dz bit's slew past the library's
# limit at SS. Such a tap is driven by a spare buffer from the cluster
# nearest the bit's driver: the buffer takes the bit and drives the test's
# pins. The placement estimate reads up to 20 ps above the extracted
# slew here, so every tap estimated above 300 ps is buffered.
set slew_limit 300.0
estimate_parasitics -placement
set taps {}
dict for {key test} $tests {
    set cells [dict values [dict get $test taken]]
    foreach net [dict get $test bits] {
        set worst 0.0
        set pins {}
        foreach iterm [$net getITerms] {
            if {[lsearch -exact $cells [$iterm getInst]] < 0} continue
            lappend pins $iterm
            set worst [expr {max($worst, [get_property [sta_pin $iterm] slew_max])}]
        }
        if {$worst > $slew_limit} { lappend taps [list $worst $key $net $pins] }
    }
}

# The slowest tap takes the nearest free buffer first. The specification's
# bound on rerouted nets allows for sixteen buffered taps.
if {[llength $taps] > 16} { error "map: [llength $taps] taps need a buffer, more than the 16 that the bound allows" }
set buffered 0
foreach entry [lsort -real -decreasing -index 0 $taps] {
    lassign $entry worst key net pins
    lassign $key lane slot
    lassign [centre [[driver_of $net] getInst]] x y
    set nearest ""
    dict for {cluster centre} $centres {
        if {[free_count $cluster buf] == 0} continue
        set distance [expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}]
        if {$nearest eq "" || $distance < [lindex $nearest 1]} { set nearest [list $cluster $distance] }
    }
    if {$nearest eq ""} { error "map: no free spare buffer for [$net getName]" }
    set buffer [take [lindex $nearest 0] buf]
    set bit [lsearch -exact [dict get $tests $key bits] $net]
    set tap [odb::dbNet_create $block "z_test_lane${lane}_slot${slot}_tap$bit"]
    join_pin $buffer A $net
    join_pin $buffer Y $tap
    foreach iterm $pins {
        $iterm disconnect
        $iterm connect $tap
    }
    dict set tests $key taken tap$bit $buffer
    puts $used [format "%-22s %-20s %-6d %-5d %s" [$buffer getName] [[$buffer getMaster] getName] $lane $slot [$tap getName]]
    step [format "map: lane %d slot %d bit %d buffered in %s, %.1f um from its driver, the tap estimated at %.1f ps" \
        $lane $slot $bit [lindex $nearest 0] [lindex $nearest 1] $worst]
    incr buffered
}
close $used
step "map: $buffered taps buffered"

# -----------------------------------------------------------------------------
# Spares and timing after the change
# -----------------------------------------------------------------------------
set report [open $report_dir/clusters.txt w]
puts $report [format "# %-10s %-14s %s" test cluster length_um]
dict for {key choice} $assigned {
    lassign $key lane slot
    puts $report [format "lane%d.slot%d   %-14s %s" $lane $slot {*}$choice]
}
puts $report ""
puts $report [format "# %-10s %4s %4s %4s %4s %4s %4s %4s %4s" cluster xor aoi oai nand nor buf inv flop]
dict for {cluster cells} $free {
    puts $report [format "%-12s %4d %4d %4d %4d %4d %4d %4d %4d" $cluster {*}[lmap kind {xor aoi oai nand nor buf inv flop} { free_count $cluster $kind }]]
}
close $report

estimate_parasitics -placement
set estimated_after [endpoint_slacks]
set report [open $report_dir/endpoints.txt w]
puts $report [format "# %-64s %9s %9s %9s %9s" endpoint routed estimate changed expected]
set worst {}
foreach name $endpoints {
    set routed [dict get $routed_slacks $name]
    set before [dict get $estimated_before $name]
    set after [dict get $estimated_after $name]
    if {"none" in [list $routed $before $after]} { error "map: no timed path to $name" }
    set expected [expr {$routed + $after - $before}]
    puts $report [format "%-66s %9.1f %9.1f %9.1f %9.1f" $name $routed $before $after $expected]
    set group other
    regexp {\.([a-z_]+)\[\d+\]\$} $name -> group
    if {![dict exists $worst $group] || $expected < [lindex [dict get $worst $group] 1]} {
        dict set worst $group [list $routed $expected]
    }
}
close $report
dict for {group figures} $worst {
    step [format "map: %-20s worst setup at ss %.1f ps routed, %.1f ps expected with the taps" $group {*}$figures]
}

set record [open $report_dir/nets.txt w]
puts $record [join [lsort [dict keys $touched]] \n]
close $record
step "map: [dict size $tests] tests on [llength [lsort -unique [lmap {key choice} $assigned { lindex $choice 0 }]]] clusters, [dict size $touched] nets changed"

write_db $build_dir/mapped.odb
close $steps
