# =============================================================================
# settings.tcl : two-slot derivative settings over release 1.0's
# =============================================================================

source [file join [file dirname [info script]] .. settings.tcl]

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
set memory_master         fakeram7_128x64
set table_master          fakeram7_64x28
set macro_masters         [list $memory_master $table_master]

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
# Outline of the derivative's RTL freeze: 52.0% of the core at 1.5:1 for the
# synthesized netlist of 46,495 cells.
set core_rows             437
set core_sites            3282

# Each bank is one unit: memory A west and memory B east of a channel of
# their own, with their pin edges facing. Both read pin fields then lie on
# the same tracks, with the 2:1 select and the 64-bit read register between
# them, and the write data reach both memories from one bus. The four units
# form one column, banks 0 to 3 from north to south.
set bank_layout           column
set bank_channel          12.0

# Orientation by the side that the read pins face and the side of the
# channel that the memory stands on.
set orient_south_west     MY
set orient_south_east     R0
set orient_north_west     R180
set orient_north_east     MX
set table_orient          MY

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------
set macro_power           [list $memory_master 1.2e-3 $table_master 0.5e-3]
