# =============================================================================
# eco.tcl : MIN_HITS cones patched into the routed block
# =============================================================================

set stage_name    eco
set stage_reports eco
source [file join [file dirname [info script]] stage.tcl]

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "eco: no instance $name" }
    return $inst
}
proc net_of {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: [$inst getName] has no pin $pin" }
    return [$iterm getNet]
}
proc is_buffer {inst} { return [string match BUFx* [[$inst getMaster] getName]] }

# -----------------------------------------------------------------------------
# Released database
# -----------------------------------------------------------------------------
extract_all released
timing_line released

source $::env(ECO_EDITS)

# Registers of a clock gate with at most this many registers are placed
# among them, counted this many times over a data pin.
set eco_anchor_siblings 256
set eco_anchor_weight   4
set eco_isolation_buffer BUFx2_ASAP7_75t_L

set touched {}
proc touch {net} {
    if {$net ne "NULL"} { dict set ::touched [$net getName] 1 }
}

# -----------------------------------------------------------------------------
# Cone inputs
# -----------------------------------------------------------------------------
# A register, clock gate or macro output is taken at its own pin. An input
# port is taken behind the buffer that the flow put at the port, so the port's
# load stays as released.
proc resolve {reference} {
    lassign $reference kind name pin
    switch $kind {
        net {
            set net [$::block findNet $name]
            if {$net eq "NULL"} { error "eco: no new net $name" }
            return $net
        }
        pin {
            set net [net_of [find_inst $name] $pin]
            if {$net eq "NULL"} { error "eco: $name/$pin drives no net" }
            return $net
        }
        port {
            set bterm [$::block findBTerm $name]
            if {$bterm eq "NULL"} { error "eco: no port $name" }
            set net [$bterm getNet]
            set loads [$net getITerms]
            if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
                set net [net_of [[lindex $loads 0] getInst] Y]
            }
            return $net
        }
    }
    error "eco: reference $reference is of no known kind"
}

# -----------------------------------------------------------------------------
# Nets behind the output ports
# -----------------------------------------------------------------------------
# Released nets that reach an output port through gates alone. New loads on
# them go behind a buffer of their own, so the ports' clock-to-output times
# stay as released.
set port_nets {}
set work {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} { lappend work [$bterm getNet] }
}
while {[llength $work]} {
    set net [lindex $work end]
    set work [lrange $work 0 end-1]
    if {[dict exists $port_nets [$net getName]]} continue
    dict set port_nets [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [[$iterm getInst] getMaster]
        if {[$driver isSequential] || [$driver isBlock] || [string match ICG* [$driver getName]]} continue
        foreach input [[$iterm getInst] getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend work [$input getNet] }
        }
    }
}

# -----------------------------------------------------------------------------
# New cells and nets
# -----------------------------------------------------------------------------
set db [ord::get_db]
foreach name $eco_nets {
    if {[$block findNet $name] ne "NULL"} { error "eco: net $name exists already" }
    odb::dbNet_create $block $name
}

set new_cells {}
foreach entry $eco_cells {
    lassign $entry name master_name pins
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "eco: no cell $master_name" }
    if {[$block findInst $name] ne "NULL"} { error "eco: instance $name exists already" }
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin reference} $pins {
        set net [resolve $reference]
        [$inst findITerm $pin] connect $net
        touch $net
    }
    lappend new_cells $inst
}

# New registers are scan flops from the start. Their clock pin joins the
# clock net of the nearest released register that shares their clock, once
# they have a place.
set new_registers {}
foreach entry $eco_registers {
    lassign $entry name master_name data output siblings
    if {![regexp {^(\w+?)_ASAP7_75t_(\w+)$} $master_name -> base flavour] || ![dict exists $scan_swap $base]} {
        error "eco: register $name has no scan twin for $master_name"
    }
    set inst [odb::dbInst_create $block [$db findMaster [dict get $scan_swap $base]_ASAP7_75t_$flavour] $name]
    [$inst findITerm D] connect [resolve $data]
    [$inst findITerm QN] connect [resolve [list net $output]]
    touch [resolve $data]
    lappend new_registers [list $inst $siblings]
    lappend new_cells $inst
}

# -----------------------------------------------------------------------------
# Changed points
# -----------------------------------------------------------------------------
set released_nets {}
foreach entry $eco_reconnect {
    lassign $entry name pin reference
    set iterm [[find_inst $name] findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend released_nets $old
        touch $old
        $iterm disconnect
    }
    $iterm connect [resolve $reference]
    touch [resolve $reference]
}

# Loads behind output ports
set isolated 0
set new_names {}
foreach inst $new_cells { dict set new_names [$inst getName] 1 }
dict for {name value} $port_nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set loads [lmap iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [dict exists $new_names [[$iterm getInst] getName]]} { set iterm } else continue
    }]
    if {![llength $loads]} continue
    set buffer [odb::dbInst_create $block [$db findMaster $eco_isolation_buffer] eco_isolation_$isolated]
    set output [odb::dbNet_create $block eco_isolation_net_$isolated]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    touch $output
    lappend new_cells $buffer
    incr isolated
}
step "eco: $isolated released nets behind output ports get a buffer for their new loads"

# -----------------------------------------------------------------------------
# Dead gates
# -----------------------------------------------------------------------------
# From each net that a changed point let go, gates that now drive nothing are
# removed, back to the registers, clock gates, macros and ports.
set removed {}
set work [lmap net $released_nets { $net getName }]
while {[llength $work]} {
    set net [$block findNet [lindex $work 0]]
    set work [lrange $work 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
    }
    if {$loads || $driver eq ""} continue
    set master [$driver getMaster]
    if {[$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
    set busy 0
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} { set busy 1 }
    }
    if {$busy} continue
    set inputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
    foreach input $inputs {
        touch $input
        lappend work [$input getName]
    }
}
step "eco: [llength $eco_cells] gates and [llength $eco_registers] registers added, [llength $removed] dead gates removed"
set record [open $report_dir/removed.txt w]
puts $record [join [lsort $removed] \n]
close $record
set record [open $report_dir/added.txt w]
puts $record [join [lsort [lmap inst $new_cells { $inst getName }]] \n]
close $record

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
# Each new cell starts at the mean of the pins that it connects to, the new
# ones among them taken where they stood in the last round. Legalization
# moves only new cells, because every released cell is locked in place.
remove_fillers
proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set spot {}
foreach inst $new_cells { dict set spot [$inst getName] "" }

# A register behind a clock gate is also drawn to the registers of its gate,
# so that its clock wire stays short.
set anchors {}
foreach entry $new_registers {
    lassign $entry inst siblings
    if {[llength $siblings] > $eco_anchor_siblings} continue
    set sum_x 0
    set sum_y 0
    foreach name $siblings {
        lassign [inst_center [find_inst $name]] x y
        incr sum_x $x
        incr sum_y $y
    }
    dict set anchors [$inst getName] [list [expr {$sum_x / [llength $siblings]}] [expr {$sum_y / [llength $siblings]}]]
}
for {set round 0} {$round < 30} {incr round} {
    foreach inst $new_cells {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            foreach other [$net getITerms] {
                set peer [$other getInst]
                if {$peer eq $inst} continue
                set name [$peer getName]
                if {[dict exists $spot $name]} {
                    set place [dict get $spot $name]
                    if {$place eq ""} continue
                } else {
                    set place [inst_center $peer]
                }
                incr sum_x [lindex $place 0]
                incr sum_y [lindex $place 1]
                incr count
            }
        }
        if {[dict exists $anchors [$inst getName]]} {
            lassign [dict get $anchors [$inst getName]] x y
            incr sum_x [expr {$eco_anchor_weight * $x}]
            incr sum_y [expr {$eco_anchor_weight * $y}]
            incr count $eco_anchor_weight
        }
        if {$count} { dict set spot [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] }
    }
}
foreach inst $new_cells {
    set place [dict get $spot [$inst getName]]
    if {$place eq ""} { error "eco: [$inst getName] connects to nothing placed" }
    $inst setLocation {*}$place
    $inst setPlacementStatus PLACED
}

set new_names {}
foreach inst $new_cells { dict set new_names [$inst getName] 1 }
set statuses {}
foreach inst [$block getInsts] {
    if {[dict exists $new_names [$inst getName]]} continue
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
detailed_placement
dict for {name status} $statuses { [$block findInst $name] setPlacementStatus $status }
check_placement

set moved 0
foreach inst $new_cells {
    lassign [dict get $spot [$inst getName]] x y
    lassign [inst_center $inst] new_x new_y
    set moved [expr {max($moved, abs($new_x - $x) + abs($new_y - $y))}]
}
step [format "eco: new cells legalized, the farthest %.1f um from its start" [to_um $moved]]

# -----------------------------------------------------------------------------
# Clocks of the new registers
# -----------------------------------------------------------------------------
proc distance {first second} {
    lassign [inst_center $first] x1 y1
    lassign [inst_center $second] x2 y2
    return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}
foreach entry $new_registers {
    lassign $entry inst siblings
    set best ""
    foreach name $siblings {
        set sibling [find_inst $name]
        set gap [distance $inst $sibling]
        if {$best eq "" || $gap < $best_gap} {
            set best $sibling
            set best_gap $gap
        }
    }
    set clock [net_of $best CLK]
    [$inst findITerm CLK] connect $clock
    touch $clock
    step [format "eco: %s clocked beside %s, %.1f um away" [$inst getName] [$best getName] [to_um $best_gap]]
}

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------
# Each new flop joins its clock's chains after the nearest flop that shares
# its clock, in the order that the clock tree stage left. It takes that
# flop's place in front of the next one, so the chain's inversion count
# changes and the chain list is written again.
set chains {}
set chain_of {}
set list [open $::env(ECO_CHAINS) r]
foreach line [split [read $list] \n] {
    if {[llength $line] != 2} continue
    lassign $line chain name
    dict lappend chains $chain $name
    dict set chain_of $name $chain
}
close $list

proc clock_root {inst} {
    set net [net_of $inst CLK]
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        set input [expr {[$driver findITerm CLK] ne "NULL" ? "CLK" : "A"}]
        set net [net_of $driver $input]
    }
    return ""
}

foreach entry $new_registers {
    lassign $entry inst siblings
    set root [clock_root $inst]
    set best ""
    dict for {name chain} $chain_of {
        if {($chain == $scan_ring_chain) != ($root eq "clk_ring")} continue
        set flop [$block findInst [string map {[ \\[ ] \\]} $name]]
        if {$flop eq "NULL"} { error "eco: chain flop $name is missing" }
        set gap [distance $inst $flop]
        if {$best eq "" || $gap < $best_gap} {
            set best $name
            set best_gap $gap
        }
    }
    set chain [dict get $chain_of $best]
    set order [dict get $chains $chain]
    set position [lsearch -exact $order $best]
    set plain [string map {\\ {}} [$inst getName]]
    set previous [find_inst [string map {[ \\[ ] \\]} $best]]
    # The last flop of a chain drives scan_out through its port buffer, which
    # a flop stitched behind it would bypass, so the stage stops there.
    if {$position == [llength $order] - 1} {
        error "eco: $plain would follow $best, the last flop of chain $chain, and take scan_out\[$chain\] off its port buffer"
    }
    set next_iterm [[find_inst [string map {[ \\[ ] \\]} [lindex $order $position+1]]] findITerm SI]
    set link [$next_iterm getNet]
    $next_iterm disconnect
    $next_iterm connect [net_of $inst QN]
    [$inst findITerm SI] connect $link
    [$inst findITerm SE] connect [net_of $previous SE]
    touch $link
    touch [net_of $previous SE]
    dict set chains $chain [linsert $order $position+1 $plain]
    dict set chain_of $plain $chain
    step [format "eco: %s stitched into chain %d after %s, %.1f um away" $plain $chain $best [to_um $best_gap]]
}

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------
# Only the derivative's change places spares. Their script places them with
# every other cell locked, clocks and stitches their flops and touches each
# net that it makes or changes.
if {[info exists ::env(ECO_SPARES)] && $::env(ECO_SPARES) ne ""} {
    source $::env(ECO_SPARES)
}

# The hand-off takes the order from scan_order.txt, as after the clock tree.
foreach file {scan_chains.txt scan_order.txt} {
    set record [open $build_dir/$file w]
    foreach chain [lsort -integer [dict keys $chains]] {
        foreach name [dict get $chains $chain] { puts $record "$chain $name" }
    }
    close $record
}

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
# Only nets whose pins changed lose their wires. New nets have none yet.
global_connect
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -start_incremental
set rerouted 0
dict for {name value} $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr rerouted
}
global_route -end_incremental
step "eco: $rerouted nets routed again or for the first time"

detailed_route -output_drc $report_dir/drc.rpt -verbose 1
set markers [detailed_route_num_drvs]
step "eco: $markers markers after detailed routing"
if {$markers} {
    write_db $build_dir/eco_stopped.odb
    error "eco: detailed routing ended with $markers markers, see $report_dir/drc.rpt"
}

# The repair stage may change only these nets and the new cells.
set record [open $report_dir/touched.txt w]
puts $record [join [lsort [dict keys $touched]] \n]
close $record

# -----------------------------------------------------------------------------
# Patched database
# -----------------------------------------------------------------------------
filler_placement $fill_cells
global_connect
check_placement
save_stage patched
extract_all patched
timing_line patched
close $steps
