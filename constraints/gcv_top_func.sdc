# -----------------------------------------------------------------------------
# gcv_top_func.sdc  Scanner top level, functional mode
# -----------------------------------------------------------------------------
# Times in ps, loads in fF.

source /opt/signoff/sdc.tcl

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

set clk_period       740.7
set ring_period      5000.0

create_clock -name clk      -period $clk_period  [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# Clock slew at every pin of the tree, under a tenth of the period, with
# room for the kit update's added wire capacitance
set_max_transition -clock_path 70 [all_clocks]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Scan shift is off in functional mode. The layout flow sets SCAN_FREE to
# leave both pins free, so that hold is also repaired on the shift paths.
if {![info exists ::env(SCAN_FREE)]} {
  # Functional mode: scan enable held low
  set_case_analysis 0 [get_ports scan_en]
  # Functional mode: reset synchronizers in use
  set_case_analysis 0 [get_ports test_mode]
}

# -----------------------------------------------------------------------------
# Drivers, loads and derates
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The order buffer SRAMs have only a typical timing view, so they carry
# twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# -----------------------------------------------------------------------------
# clk interfaces
# -----------------------------------------------------------------------------

set clk_outside [at_mean_arrival clk]

# Summary stream, west edge
set summary_max      300
set_input_delay  {*}$clk_outside -max $summary_max [get_ports {s_sum_tvalid s_sum_tdata[*] s_sum_tlast s_sum_tuser[*]}]
set_input_delay  {*}$clk_outside -min 0            [get_ports {s_sum_tvalid s_sum_tdata[*] s_sum_tlast s_sum_tuser[*]}]
set_output_delay {*}$clk_outside -max $summary_max [get_ports s_sum_tready]
set_output_delay {*}$clk_outside -min 0            [get_ports s_sum_tready]

# Relocation stream, west edge
set relocation_max   300
set_output_delay {*}$clk_outside -max $relocation_max [get_ports {m_rel_tvalid m_rel_tdata[*] m_rel_tkeep[*] m_rel_tlast m_rel_tuser[*]}]
set_output_delay {*}$clk_outside -min 0               [get_ports {m_rel_tvalid m_rel_tdata[*] m_rel_tkeep[*] m_rel_tlast m_rel_tuser[*]}]
set_input_delay  {*}$clk_outside -max $relocation_max [get_ports m_rel_tready]
set_input_delay  {*}$clk_outside -min 0               [get_ports m_rel_tready]

# Map read master, north edge
set map_max          405
set map_inputs  [get_ports {m_map_arready m_map_rvalid m_map_rid[*] m_map_rdata[*] m_map_rresp[*] m_map_rlast}]
set map_outputs [get_ports {m_map_arvalid m_map_araddr[*] m_map_arid[*] m_map_arlen[*] m_map_arsize[*]
                            m_map_arburst[*] m_map_rready}]
set_input_delay  {*}$clk_outside -max $map_max $map_inputs
set_input_delay  {*}$clk_outside -min 0        $map_inputs
set_output_delay {*}$clk_outside -max $map_max $map_outputs
set_output_delay {*}$clk_outside -min 0        $map_outputs

# Update notices, south edge
set notice_max       335
set_input_delay  {*}$clk_outside -max $notice_max [get_ports {s_upd_valid s_upd_lba[*]}]
set_input_delay  {*}$clk_outside -min 0           [get_ports {s_upd_valid s_upd_lba[*]}]
set_output_delay {*}$clk_outside -max $notice_max [get_ports s_upd_ready]
set_output_delay {*}$clk_outside -min 0           [get_ports s_upd_ready]

# Scan data, south edge. The tester moves scan data only in shift, once per
# shift period (10 ns), and takes 30% of that period outside the block. A
# capture in this mode launches the scan outputs for the tester's next shift
# strobe, and no flop takes its scan input while scan_en is 0. Each scan data
# path is therefore bounded by the shift period with the shift budget outside.
set shift_period     10000.0
set scan_max         3000
set_input_delay  {*}$clk_outside -max $scan_max [get_ports scan_in[*]]
set_input_delay  {*}$clk_outside -min 0         [get_ports scan_in[*]]
set_output_delay {*}$clk_outside -max $scan_max [get_ports scan_out[*]]
set_output_delay {*}$clk_outside -min 0         [get_ports scan_out[*]]

# Scan inputs: the next strobe is a shift edge, one shift period on.
set_max_delay $shift_period -from [get_ports scan_in[*]]

# Scan outputs: the tester strobes them one shift period after the capture.
set_max_delay $shift_period -to [get_ports scan_out[*]]

# scan_en and test_mode are held by case analysis in both modes, and change
# only between shift and capture, with the clocks stopped.
set_input_delay  {*}$clk_outside 0 [get_ports {scan_en test_mode}]

if {[info exists ::env(SCAN_FREE)]} {
  # Layout flow only: scan_en and test_mode must settle before the first
  # shift edge, one shift period after they change, and not within a clk
  # cycle. Both ports are constant in every sign-off mode.
  set_max_delay $shift_period -from [get_ports {scan_en test_mode}]
}

# -----------------------------------------------------------------------------
# ring_clk interfaces
# -----------------------------------------------------------------------------

set ring_outside [at_mean_arrival ring_clk]

# Register ring, south edge
set ring_max         2250
set_input_delay  {*}$ring_outside -max $ring_max [get_ports {ring_in_valid ring_in_frame[*]}]
set_input_delay  {*}$ring_outside -min 0         [get_ports {ring_in_valid ring_in_frame[*]}]
set_output_delay {*}$ring_outside -max $ring_max [get_ports {ring_out_valid ring_out_frame[*]}]
set_output_delay {*}$ring_outside -min 0         [get_ports {ring_out_valid ring_out_frame[*]}]

# Ring scan chain, south edge, with the same shift budget as the core chains
set_input_delay  {*}$ring_outside -max $scan_max [get_ports ring_scan_in]
set_input_delay  {*}$ring_outside -min 0         [get_ports ring_scan_in]
set_output_delay {*}$ring_outside -max $scan_max [get_ports ring_scan_out]
set_output_delay {*}$ring_outside -min 0         [get_ports ring_scan_out]

# Ring scan input: the next strobe is a shift edge, one shift period on.
set_max_delay $shift_period -from [get_ports ring_scan_in]

# Ring scan output: the tester strobes it one shift period after the capture.
set_max_delay $shift_period -to [get_ports ring_scan_out]

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------

# rst_n and ring_rst_n are asserted asynchronously and leave through the
# reset synchronizers, so they carry a bound instead of an input delay.

# Core reset: reaches its synchronizer within one clk period.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]

# Core reset: asynchronous, so no hold relation exists.
set_false_path -hold -from [get_ports rst_n]

# Ring reset: reaches its synchronizer within one clk period.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports ring_rst_n]

# Ring reset: asynchronous, so no hold relation exists.
set_false_path -hold -from [get_ports ring_rst_n]

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------

# Every ring node hands requests and answers between the two clocks with
# toggle flags through two-flop synchronizers, and holds the data stable until
# the toggle has been seen. The reset copies cross through synchronizers too.

# Ring to core: bounded to one clk period, so the toggle is seen in a fixed
# number of cycles and the held data has settled before it is used.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]

# Core to ring: the same bound on the acknowledge toggle and read data.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]

# Ring to core: the clocks are asynchronous, so no hold relation exists.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Core to ring: the clocks are asynchronous, so no hold relation exists.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
