# =============================================================================
# lapidary_tf_1150.func.sdc : functional mode, 1.15 GHz grade
# =============================================================================

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
# Units are ps and fF, as in the ASAP7 libraries. Only clk_core's period
# differs from release 1.0. Port budgets stay in ps, since the neighbours'
# delays do not scale with this block's clock.

set core_period   870
set ring_period   10000

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_ring -period $ring_period [get_ports clk_ring]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# -----------------------------------------------------------------------------
# Variation
# -----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical Liberty view only, so their arcs get 10%
# instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_*]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
# Scan shift is off in functional operation, so the scan muxes select D and
# the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# -----------------------------------------------------------------------------
# Port environment
# -----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 6 [all_outputs]

# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set ring_edge [at_mean_arrival clk_ring]

# -----------------------------------------------------------------------------
# Stub interface (west)
# -----------------------------------------------------------------------------
set stub_inputs  [get_ports {stub_valid stub_data[*] stub_keep[*] stub_last}]
set stub_outputs [get_ports stub_ready]

set_input_delay  {*}$core_edge -max 470 $stub_inputs
set_input_delay  {*}$core_edge -min 0   $stub_inputs
set_output_delay {*}$core_edge -max 470 $stub_outputs
set_output_delay {*}$core_edge -min 0   $stub_outputs

# -----------------------------------------------------------------------------
# Seed interface (west)
# -----------------------------------------------------------------------------
set seed_inputs  [get_ports {seed_valid seed_data[*] seed_keep seed_last}]
set seed_outputs [get_ports seed_ready]

set_input_delay  {*}$core_edge -max 375 $seed_inputs
set_input_delay  {*}$core_edge -min 0   $seed_inputs
set_output_delay {*}$core_edge -max 375 $seed_outputs
set_output_delay {*}$core_edge -min 0   $seed_outputs

# -----------------------------------------------------------------------------
# Track interface (east)
# -----------------------------------------------------------------------------
set track_inputs  [get_ports track_ready]
set track_outputs [get_ports {track_valid track_data[*] track_keep track_last}]

set_input_delay  {*}$core_edge -max 425 $track_inputs
set_input_delay  {*}$core_edge -min 0   $track_inputs
set_output_delay {*}$core_edge -max 425 $track_outputs
set_output_delay {*}$core_edge -min 0   $track_outputs

# -----------------------------------------------------------------------------
# Register ring (south, clk_ring)
# -----------------------------------------------------------------------------
set ring_inputs  [get_ports {ring_in_valid ring_in_data[*] ring_out_ready}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*] ring_in_ready}]

set_input_delay  {*}$ring_edge -max 4000 $ring_inputs
set_input_delay  {*}$ring_edge -min 0    $ring_inputs
set_output_delay {*}$ring_edge -max 4000 $ring_outputs
set_output_delay {*}$ring_edge -min 0    $ring_outputs

# -----------------------------------------------------------------------------
# Scan ports (south)
# -----------------------------------------------------------------------------
# Chains 0 to 6 run on clk_core and chain 7 on clk_ring. The chain ends keep
# the shift mode's 40% budget here, so that they stay timed in this mode too.
set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set core_scan_budget  [expr {0.4 * $core_period}]
set ring_scan_budget  [expr {0.4 * $ring_period}]

set_input_delay  {*}$core_edge -max $core_scan_budget $core_scan_inputs
set_input_delay  {*}$core_edge -min 0                 $core_scan_inputs
set_output_delay {*}$core_edge -max $core_scan_budget $core_scan_outputs
set_output_delay {*}$core_edge -min 0                 $core_scan_outputs
set_input_delay  {*}$ring_edge -max $ring_scan_budget [get_ports scan_in[7]]
set_input_delay  {*}$ring_edge -min 0                 [get_ports scan_in[7]]
set_output_delay {*}$ring_edge -max $ring_scan_budget [get_ports scan_out[7]]
set_output_delay {*}$ring_edge -min 0                 [get_ports scan_out[7]]

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------
# Both resets are asynchronous and reach only the asynchronous clears of
# reset synchronizers, which release them a clock later in each domain. Bound
# the wire to the synchronizers at one core period and drop the hold check,
# since assertion may come at any time.
set reset_ports [get_ports {rst_core_n rst_ring_n}]
set_max_delay $core_period -ignore_clock_latency -from $reset_ports
# Asynchronous assertion has no hold relation to either clock.
set_false_path -hold -from $reset_ports

# -----------------------------------------------------------------------------
# Crossings between clk_ring and clk_core
# -----------------------------------------------------------------------------
# Ring to core carries the write FIFO's Gray write pointer, the snapshot
# request and the ring side's reset state into their two-flop synchronizers,
# and the FIFO entries, which the core loads only behind the synchronized
# pointer. Bound them at one core period so that a pointer bit settles within
# a synchronizer cycle.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
# These paths are synchronized or held stable, so hold has no meaning here.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]

# Core to ring carries the Gray read pointer and the snapshot acknowledge
# into their synchronizers, and the held snapshot words, which stay stable
# until the acknowledge is seen. The same one-period bound applies.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
# Synchronized or held stable, so no hold relation exists between the clocks.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
