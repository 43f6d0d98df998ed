# =============================================================================
# lapidary_tf.shift.sdc : scan shift mode constraints
# =============================================================================

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
# Units are ps and fF. The tester shifts both domains at 200 MHz.

set shift_period  5000
set core_period   941

create_clock -name clk_core -period $shift_period [get_ports clk_core]
create_clock -name clk_ring -period $shift_period [get_ports clk_ring]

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
# Port environment
# -----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 6 [all_outputs]

# Every port carries 40% of the shift period, counted from the mean clock
# arrival at the registers.
source /opt/signoff/sdc.tcl
set core_edge    [at_mean_arrival clk_core]
set ring_edge    [at_mean_arrival clk_ring]
set shift_budget [expr {0.4 * $shift_period}]

# -----------------------------------------------------------------------------
# Core domain ports
# -----------------------------------------------------------------------------
set core_inputs [get_ports {stub_valid stub_data[*] stub_keep[*] stub_last
                            seed_valid seed_data[*] seed_keep seed_last
                            track_ready
                            scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {stub_ready seed_ready
                             track_valid track_data[*] track_keep track_last
                             scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

set_input_delay  {*}$core_edge -max $shift_budget $core_inputs
set_input_delay  {*}$core_edge -min 0             $core_inputs
set_output_delay {*}$core_edge -max $shift_budget $core_outputs
set_output_delay {*}$core_edge -min 0             $core_outputs

# -----------------------------------------------------------------------------
# Scan enable
# -----------------------------------------------------------------------------
# scan_en reaches the scan flops and clock gates of both domains, so it
# carries the shift budget against each clock. Against the other domain's
# clock it is bounded at one shift period, in place of the crossings' bound
# below, which its input delay alone would exceed.
set scan_enable [get_ports scan_en]
set_input_delay {*}$core_edge -max $shift_budget $scan_enable
set_input_delay {*}$core_edge -min 0             $scan_enable
set_input_delay {*}$ring_edge -max $shift_budget $scan_enable -add_delay
set_input_delay {*}$ring_edge -min 0             $scan_enable -add_delay
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks clk_core] -through $scan_enable -to [get_clocks clk_ring]
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks clk_ring] -through $scan_enable -to [get_clocks clk_core]

# -----------------------------------------------------------------------------
# Ring domain ports
# -----------------------------------------------------------------------------
set ring_inputs  [get_ports {ring_in_valid ring_in_data[*] ring_out_ready scan_in[7]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*] ring_in_ready scan_out[7]}]

set_input_delay  {*}$ring_edge -max $shift_budget $ring_inputs
set_input_delay  {*}$ring_edge -min 0             $ring_inputs
set_output_delay {*}$ring_edge -max $shift_budget $ring_outputs
set_output_delay {*}$ring_edge -min 0             $ring_outputs

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------
# Both resets reach only the asynchronous clears of reset synchronizers. Bound
# the wire at one functional core period, as in the functional mode.
set reset_ports [get_ports {rst_core_n rst_ring_n}]
set_max_delay $core_period -ignore_clock_latency -from $reset_ports
# Asynchronous assertion has no hold relation to either clock.
set_false_path -hold -from $reset_ports

# -----------------------------------------------------------------------------
# Crossings between clk_ring and clk_core
# -----------------------------------------------------------------------------
# No chain mixes the clocks, so the only paths between them are the write
# FIFO, the status snapshot and the reset state, which are synchronized or
# held stable. Keep the functional one-period bound on them.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
# Synchronized or held stable, so no hold relation exists between the clocks.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]

# The same structures seen from the core side: Gray read pointer, snapshot
# acknowledge and held snapshot words, bounded at one functional core period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
# Synchronized or held stable, so no hold relation exists between the clocks.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
