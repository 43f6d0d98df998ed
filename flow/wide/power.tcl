# =============================================================================
# power.tcl : derivative power grid, M1 rails to M9
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

proc strap {grid layer values args} {
    add_pdn_stripe -grid $grid -layer $layer -width [dict get $values width] -spacing [dict get $values spacing] \
        -pitch [dict get $values pitch] -offset [dict get $values offset] {*}$args
}

# -----------------------------------------------------------------------------
# Standard cell grid
# -----------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
strap core M5 $m5_strap
strap core M6 $m6_strap

# M7 straps stop short of the reserve band, so that no via stack of the
# grid lands in it. The lane field and east strip draw their supply over M6
# from the band's west edge, so the offset puts the last M7 pair right there.
set reserve [lindex [$block getObstructions] 0]
set reserve_x0 [to_um [[$reserve getBBox] xMin]]
set m7_pitch [dict get $m7_strap pitch]
set m7_pair  [expr {2 * [dict get $m7_strap width] + [dict get $m7_strap spacing]}]
set m7_last  [expr {$reserve_x0 - [to_um [[$block getCoreArea] xMin]] - $m7_pair - [dict get $m7_strap spacing]}]
set m7_offset [expr {0.004 * floor(fmod($m7_last, $m7_pitch) / 0.004)}]
set m7_count [expr {int(round(($m7_last - $m7_offset) / $m7_pitch)) + 1}]
strap core M7 [dict replace $m7_strap offset $m7_offset] -number_of_straps $m7_count

strap core M8 $m8_strap
strap core M9 $m9_strap

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Cut pitches keep the stacked vias at the deck's spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_v6
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $cut_pitch_v7
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_v8

# -----------------------------------------------------------------------------
# Macro grid
# -----------------------------------------------------------------------------
# M5 straps cross the macros' M4 supply rails, clear of the pin edge.
define_pdn_grid -macro -name macros -cells $macro_masters -voltage_domains CORE \
    -halo {0 0 0 0}
strap macros M5 $macro_m5_strap
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
set unconnected 0
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        puts "power: $net: $message"
        incr unconnected
    }
}
if {$unconnected} { error "power: the grid leaves supply pins unconnected" }

save_stage power
