# =============================================================================
# spare_list.tcl : spare cells of a final database for the top
# =============================================================================
# FLOW_DB names the database and SPARE_LIST the list to write. A flop is
# given with its clock net, a gate or tie cell with its tie net. Where a
# metal-only change names the spares that it took (SPARES_USED), each line
# also says whether the cell is free or which test took it.

foreach name {FLOW_DB SPARE_LIST} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "spare_list: $name is not set" }
}
set used {}
if {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne ""} {
    set list [open $::env(SPARES_USED) r]
    foreach line [split [read $list] \n] {
        if {[regexp {^\s*(#|$)} $line]} continue
        lassign $line cell master lane slot
        dict set used $cell "lane$lane.slot$slot"
    }
    close $list
    if {![dict size $used]} { error "spare_list: $::env(SPARES_USED) lists no spare" }
}

set marking [dict size $used]

read_db $::env(FLOW_DB)
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

set lines {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_([a-z0-9]+)_[a-z]+\d+$} $name -> cluster]} continue
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL"} {
        set net [$clock getNet]
    } else {
        set net NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
                set net [$iterm getNet]
                break
            }
        }
    }
    if {$net eq "NULL"} { error "spare_list: $name is neither clocked nor tied" }
    lassign [$inst getLocation] x y
    set place [format "%-22s %-20s %9.3f %9.3f  %-5s %-8s" $name [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient] $cluster]
    if {$marking} {
        set line [format "%s %-12s %s" $place [expr {[dict exists $used $name] ? [dict get $used $name] : "free"}] [$net getName]]
        dict unset used $name
    } else {
        set line "$place [$net getName]"
    }
    lappend lines $line
}
if {![llength $lines]} { error "spare_list: no spare cells in $::env(FLOW_DB)" }
if {[dict size $used]} { error "spare_list: [dict size $used] listed spares are not in the database, such as [lindex [dict keys $used] 0]" }

set list [open $::env(SPARE_LIST) w]
if {$marking} {
    puts $list [format "# %-20s %-20s %9s %9s  %-5s %-8s %-12s %s" cell master x_um y_um orient cluster use net]
} else {
    puts $list [format "# %-20s %-20s %9s %9s  %-5s %-8s %s" cell master x_um y_um orient cluster net]
}
puts $list [join $lines \n]
close $list
puts "spare_list: [llength $lines] spare cells written to $::env(SPARE_LIST)"
