# =============================================================================
# check_resets.tcl : reset assertion reaches the logic at clock edges
# =============================================================================

set root [file dirname [file dirname [file normalize [info script]]]]
set flow_dir [expr {[info exists ::env(FLOW_DIR)] && $::env(FLOW_DIR) ne "" ? $::env(FLOW_DIR) : "flow"}]
source $root/$flow_dir/setup.tcl

# A flop with an asynchronous set or clear changes its output at no clock
# edge, and the timer starts no path at a set or clear pin. Such an output
# must therefore reach only the flops of its own reset synchronizer, whose
# last stage then drives the logic from a clock edge.
set passed 0
set failed 0
set async_flops 0

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential]} continue
    set async_pins [lmap mterm [$master getMTerms] {
        set name [$mterm getName]
        if {$name ni {SETN RESETN}} continue
        set iterm [$inst findITerm $name]
        if {[$iterm getNet] eq "NULL"} continue
        set name
    }]
    if {![llength $async_pins]} continue
    incr async_flops

    set name [plain_name $inst]
    set owner [join [lrange [split $name .] 0 end-1] .]
    set strays {}
    set endpoints 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] ne "OUTPUT"} continue
        set pin [get_pins -quiet [$inst getName]/[$mterm getName]]
        if {$pin eq ""} continue
        foreach end [get_fanout -from $pin -endpoints_only -flat] {
            incr endpoints
            set end_name [string map {\\ {}} [get_full_name $end]]
            if {$owner eq "" || ![string match "$owner.*" $end_name]} {
                lappend strays $end_name
            }
        }
    }

    if {$owner eq "" || ![string match u_reset_sync_* $owner]} {
        puts "FAIL $name: asynchronous set or clear outside a reset synchronizer"
        incr failed
    } elseif {$endpoints == 0} {
        puts "FAIL $name: output reaches no endpoint"
        incr failed
    } elseif {[llength $strays]} {
        puts "FAIL $name: asynchronous output reaches [llength $strays] endpoints outside $owner, such as [lrange $strays 0 2]"
        incr failed
    } else {
        puts "PASS $name: output reaches $endpoints endpoints, all inside $owner"
        incr passed
    }
}

if {$async_flops == 0} {
    puts "FAIL no flop with an asynchronous set or clear found"
    incr failed
}
puts "$passed passed, $failed failed"
