# =============================================================================
# picture.tcl : floorplan shapes of the routed layout for the picture
# =============================================================================

source [file join [file dirname [info script]] settings.tcl]

set def_file   $::env(PICTURE_DEF)
set shape_file $::env(PICTURE_SHAPES)

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour $flavours {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
}
read_def $def_file

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

proc box_um {box} {
    set scale [expr {double($::dbu)}]
    return [format "%.3f %.3f %.3f %.3f" [expr {[$box xMin] / $scale}] [expr {[$box yMin] / $scale}] \
                [expr {[$box xMax] / $scale}] [expr {[$box yMax] / $scale}]]
}

set out [open $shape_file w]
puts $out "die [box_um [$block getDieArea]]"

# -----------------------------------------------------------------------------
# Regions and the M7 reserve
# -----------------------------------------------------------------------------
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        puts $out "region [$region getName] [box_um $box]"
    }
}

set reserve_count 0
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $reserve_layer} {
        puts $out "reserve $reserve_layer [box_um $box]"
        incr reserve_count
    }
}
if {$reserve_count == 0} { error "picture.tcl: no $reserve_layer obstruction in $def_file" }

# -----------------------------------------------------------------------------
# Macros and cells
# -----------------------------------------------------------------------------
# Fill and tap cells are left out. Every other cell is tagged with the
# region whose units hold it and with its unit, with "spare" for a spare
# cell, "taken" for a spare that a metal change took (PICTURE_SPARES_USED),
# or with "other" for clock, repair and hold buffers.
set taken {}
if {[info exists ::env(PICTURE_SPARES_USED)] && $::env(PICTURE_SPARES_USED) ne ""} {
    set list [open $::env(PICTURE_SPARES_USED) r]
    foreach line [split [read $list] \n] {
        if {[regexp {^\s*(#|$)} $line]} continue
        dict set taken [lindex $line 0] 1
    }
    close $list
}
set cell_count 0
set macro_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [string map {\\ {}} [$inst getName]]
    if {[$master isBlock]} {
        puts $out "macro $name [$master getName] [box_um [$inst getBBox]]"
        incr macro_count
        continue
    }
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} continue
    set tag [expr {[string match spare_* $name] ? "spare -" : "other -"}]
    if {[dict exists $taken $name]} { set tag "taken -" }
    foreach region {west memory lane east} {
        if {$tag ne "other -"} break
        foreach pattern [set ${region}_units] {
            if {[string match $pattern $name]} { set tag "$region [lindex [split $name .] 0]"; break }
        }
        if {$tag ne "other -"} break
    }
    puts $out "cell $tag [box_um [$inst getBBox]]"
    incr cell_count
}

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
set pin_count 0
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        puts $out "pin [$bterm getName] [box_um [$bpin getBBox]]"
        incr pin_count
    }
}
close $out

puts "picture: $macro_count macros, $cell_count cells, $pin_count pins from $def_file"
