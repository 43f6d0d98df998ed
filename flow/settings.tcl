# =============================================================================
# settings.tcl : layout settings by stage of the flow
# =============================================================================

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
set design_top            lapidary_tf
set platform_dir          $::env(FLOW_HOME)/platforms/asap7
set flavours              {L R SL}
set slvt_share_limit      0.25

# Repair would trade most LVT cells for RVT on leakage, so RVT stays out
# and LVT remains the main flavour. The fractional sizes stay out as on the
# platform.
set barred_cells          {*_ASAP7_75t_R *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL*}

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
# Utilization counts cells and macros over the core, from the synthesized
# netlist before scan insertion.
set core_utilization      0.52
set core_aspect           1.5
set utilization_tolerance 0.01

# Outline fixed at RTL freeze from the measured area: 8,962.5 um2 of cells
# and macros at 52% gives 17,237 um2, or 397 rows of 0.27 um by 2,978 sites
# of 0.054 um (160.812 x 107.190 um, aspect 1.50).
set core_rows             397
set core_sites            2978

# The margins are whole rows and whole M1 pitches, so rails and tracks stay
# aligned with the die corner.
set core_margin_x         1.08
set core_margin_y         1.08
set row_height            0.27
set site_width            0.054

# Hit memories sit in four bank columns. A and B rows face the middle band,
# and the two bank pairs stand back to back with only their halos between.
set macro_halo            2.0
set bank_channel          20.0
set bank_pair_gap         [expr {2 * $macro_halo}]
set table_offset_x        0.0
set macro_track_pitch     0.048

# Orientations by event buffer and side of the channel. West columns (banks 0
# and 2) show their pins to the east.
set orient_a_west         MY
set orient_a_east         R0
set orient_b_west         R180
set orient_b_east         MX
set table_orient          R0

# Regions from west to east, each sized from its units' area to this density.
set region_density        0.60
set region_fences         0
set region_min_width      8.0
set west_units            {u_stub_binner* u_ring_node*}
set memory_units          {u_seed_queue* u_seed_dispatch* u_event_control* u_fetch_arbiter* u_window_table* g_bank*}
set lane_units            {g_lane*}
set east_units            {u_track_formatter*}

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
set pin_layer_side        M4
set pin_layer_south       M5
set pin_corner_keepout    4.0

# Interfaces in their order along each edge: west from north to south, east
# from north to south, south from west to east.
set west_interfaces       {stub seed}
set east_interfaces       {track}
set south_ring_share      0.30

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
set signal_layers         M2-M7
set clock_layers          M4-M7
set reserve_layer         M7
set reserve_share         [expr {1.0 / 3.0}]

# -----------------------------------------------------------------------------
# Taps
# -----------------------------------------------------------------------------
set tap_cell              TAPCELL_ASAP7_75t_L
set tap_distance          25

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------
set rail_width            0.018
set m5_strap              {width 0.12  spacing 0.072 pitch 2.16  offset 1.5}
set m6_strap              {width 0.608 spacing 0.096 pitch 3.24  offset 1.504}
set m7_strap              {width 0.544 spacing 0.256 pitch 10.8}
set m8_strap              {width 1.6   spacing 1.0   pitch 5.4   offset 1.0}
set m9_strap              {width 1.6   spacing 1.0   pitch 21.6  offset 4.0}
set macro_m5_strap        {width 0.12  spacing 0.072 pitch 4.0   offset 2.0}
set cut_pitch_v6          {0.078 0.078}
set cut_pitch_v7          {0.078 0.078}
set cut_pitch_v8          {0.114 0.114}
set upper_layer_resistance {M8 8.4e-3 M9 8.9e-3}
set macro_power           {fakeram7_256x32 1.2e-3 fakeram7_64x28 0.5e-3}
set supply_voltage        0.63

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
# Synchronizer flops stay plain and out of the chains.
set scan_swap             {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_exclude          {*.u_sync_* u_reset_sync_*}
set scan_enable_port      scan_en
set scan_core_chains      7
set scan_ring_chain       7
set scan_balance          0.05

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
set place_density         0.60
set place_seed            1
set setup_margin          0
set report_path_count     1000
set report_unit_pairs     12

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
# Clock wires are estimated as M5, the middle of the clock layers.
set clock_wire_layer      M5
set clock_buffers         {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer     BUFx16f_ASAP7_75t_L
set clock_max_skew        30
set clock_max_slew        60
set clock_tap_buffer      BUFx4_ASAP7_75t_L
set clock_tap_candidates  8
set cts_setup_margin      10
set hold_margin           10

# -----------------------------------------------------------------------------
# Global and detailed routing
# -----------------------------------------------------------------------------
# Global routing stops here unless setup at its estimate is better than
# route_wns_stop, since extraction has been seen to gain back 20 to 45 ps.
set route_adjustment      0.25
set route_setup_margin    5
set route_wns_stop        -20
set fill_cells            {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set extraction_rules      $platform_dir/rcx_patterns.rules

# -----------------------------------------------------------------------------
# ECO and hand-off
# -----------------------------------------------------------------------------
# The routed block is repaired only where its own extraction misses these.
set eco_setup_margin      0
set eco_hold_margin       2
