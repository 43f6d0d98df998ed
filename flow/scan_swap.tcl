# =============================================================================
# scan_swap.tcl : mux-D scan flops in place of plain flops
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]

# SDFH has the pins of DFFHQN plus SE and SI, and the same QN function while
# SE is low. Each swapped flop keeps its name, place and nets; SE joins
# scan_en, and SI stays open until the chains are stitched by location.
set db [ord::get_db]
set enable_net [[$block findBTerm $scan_enable_port] getNet]
if {$enable_net eq "NULL"} { error "scan_swap: $scan_enable_port has no net" }

set swapped 0
set excluded {}
set others {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(\w+?)_ASAP7_75t_(\w+)$} $master_name -> base flavour]} continue
    if {![dict exists $scan_swap $base]} {
        if {[[$inst getMaster] isSequential]} { lappend others [plain_name $inst] }
        continue
    }
    set name [plain_name $inst]
    if {[matches_any $name $scan_exclude]} {
        lappend excluded $name
        continue
    }
    set scan_master [$db findMaster [dict get $scan_swap $base]_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} { error "scan_swap: no scan twin for $master_name" }

    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set inst_name [$inst getName]
    set group [$inst getGroup]
    set status [$inst getPlacementStatus]
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
    }
    [$scan_inst findITerm SE] connect $enable_net
    if {$group ne "NULL"} { $group addInst $scan_inst }
    if {$status ne "NONE" && $status ne "UNPLACED"} {
        $scan_inst setLocation $x $y
        $scan_inst setOrient $orient
        $scan_inst setPlacementStatus $status
    }
    incr swapped
}

puts "scan_swap: $swapped flops swapped, [llength $excluded] synchronizer flops kept plain"
foreach name $excluded { puts "scan_swap:   plain $name" }
puts "scan_swap: [llength $others] other sequential cells left as they are"
foreach name $others { puts "scan_swap:   other $name" }

global_connect
save_stage scan
