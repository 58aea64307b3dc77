# -----------------------------------------------------------------------------
# gcv_bank_shift.sdc  Map bank partition, scan shift mode
# -----------------------------------------------------------------------------
# Times in ps, loads in fF. Port budgets are derived in Leyburn-GCV
# partition budgets, section 2.

source /opt/signoff/sdc.tcl

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

# Both clocks shift at 100 MHz on their functional ports
set clk_period       10000.0
set ring_period      10000.0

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

# Shift mode: scan enable held high
set_case_analysis 1 [get_ports scan_en]

# -----------------------------------------------------------------------------
# Drivers, loads and derates
# -----------------------------------------------------------------------------

# Every port faces a spine buffer of the top level
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The map SRAMs have only a typical timing view, so they carry twice the
# cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# -----------------------------------------------------------------------------
# clk interfaces
# -----------------------------------------------------------------------------

# Shift paths between the partition and the top take 30% of the period at
# the ports. Inputs keep the functional mode's 40 ps minimum, since the same
# spine registers drive them in both modes.
set port_max          3000
set input_min         40
set output_min        0

set clk_inputs  [get_ports {rst_n bank_id[*] dsp_valid[*] dsp_lba[*] dsp_ppa[*]
                            res_credit[*] fch_ready fil_* upd_* scan_in[*]}]
set clk_outputs [get_ports {dsp_credit[*] res_valid[*] res_live[*] res_err[*]
                            fch_valid fch_slot[*] fch_seg[*] scan_out[*]}]

set clk_outside [at_mean_arrival clk]
set_input_delay  {*}$clk_outside -max $port_max $clk_inputs
set_input_delay  {*}$clk_outside -min $input_min $clk_inputs
set_output_delay {*}$clk_outside -max $port_max $clk_outputs
set_output_delay {*}$clk_outside -min $output_min $clk_outputs

set_input_delay  {*}$clk_outside 0 [get_ports {scan_en test_mode}]

# -----------------------------------------------------------------------------
# ring_clk interfaces
# -----------------------------------------------------------------------------

set ring_max          3000
set ring_min          0

set ring_inputs  [get_ports {ring_rst_n ring_in_valid ring_in_frame[*] ring_scan_in}]
set ring_outputs [get_ports {ring_out_valid ring_out_frame[*] ring_scan_out}]

set ring_outside [at_mean_arrival ring_clk]
set_input_delay  {*}$ring_outside -max $ring_max $ring_inputs
set_input_delay  {*}$ring_outside -min $ring_min $ring_inputs
set_output_delay {*}$ring_outside -max $ring_max $ring_outputs
set_output_delay {*}$ring_outside -min $ring_min $ring_outputs

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------

# The ring node hands requests and answers between the two clocks with toggle
# flags through two-flop synchronizers, and holds the data stable until the
# toggle has been seen. The reset copies cross through synchronizers too.

# Ring to core: bounded to one clk period, so the toggle is seen in a fixed
# number of cycles and the held data has settled before it is used.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]

# Core to ring: the same bound on the acknowledge toggle and read data.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]

# Ring to core: the clocks are asynchronous, so no hold relation exists.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Core to ring: the clocks are asynchronous, so no hold relation exists.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
