# =============================================================================
# vrx_slice.shift.sdc          Receiver slice, scan shift mode
# =============================================================================

set core_period 40.0
set ahb_period  40.0

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.34 [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 [get_clocks core_clk]

create_clock -name ahb_clk -period $ahb_period [get_ports ahb_hclk]
set_clock_uncertainty -setup 0.60 [get_clocks ahb_clk]
set_clock_uncertainty -hold  0.05 [get_clocks ahb_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
# Shift mode holds the scan enable and the test mode high.
set_case_analysis 1 [get_ports scan_en]
# Shift mode holds the scan enable and the test mode high.
set_case_analysis 1 [get_ports test_mode]

# -----------------------------------------------------------------------------
# Derates and electrical limits
# -----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

set_max_fanout 8 [current_design]

set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ahb_outside  [at_mean_arrival ahb_clk]

set in_max  16.0
set out_max 18.0

# -----------------------------------------------------------------------------
# Core clock ports
# -----------------------------------------------------------------------------
set core_inputs [get_ports {rx_valid rx_data* frm_symbol frm_sync frm_idle scan_in* scan_en test_mode}]
set_input_delay {*}$core_outside -max $in_max $core_inputs
set_input_delay {*}$core_outside -min 0.0     $core_inputs

set core_outputs [get_ports {dec_valid dec_first dec_sync dec_tone* dec_data* scan_out*}]
set_output_delay {*}$core_outside -max $out_max $core_outputs
set_output_delay {*}$core_outside -min 0.0      $core_outputs

# -----------------------------------------------------------------------------
# Core clock: reset
# -----------------------------------------------------------------------------
set_input_delay {*}$core_outside -max $in_max [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0.0     [get_ports core_rst_n]

# test_mode bypasses the synchronizers, so core_rst_n reaches every register
# that it clears directly. The tester changes it only while core_clk and
# ahb_hclk are stopped (integration notes, section 6), so no removal check
# applies, and its path is held to one shift period for recovery.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# -----------------------------------------------------------------------------
# AHB clock ports
# -----------------------------------------------------------------------------
# ahb_hresetn is released by the fabric on ahb_hclk, so it is timed like any
# other AHB input, with recovery and removal at the registers it clears.
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hready ahb_hwdata* ahb_hresetn scan_ahb_in}]
set_input_delay {*}$ahb_outside -max $in_max $ahb_inputs
set_input_delay {*}$ahb_outside -min 0.0     $ahb_inputs

set ahb_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp scan_ahb_out}]
set_output_delay {*}$ahb_outside -max $out_max $ahb_outputs
set_output_delay {*}$ahb_outside -min 0.0      $ahb_outputs

# -----------------------------------------------------------------------------
# Clock crossings
# -----------------------------------------------------------------------------
# The two clocks stay asynchronous in shift mode. Each crossing of the register
# handshake is held to one shift period, and the synchronizers absorb the rest.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ahb_clk] -to [get_clocks core_clk]
# The handshake data is stable before the synchronized request is seen.
set_false_path -hold -from [get_clocks ahb_clk] -to [get_clocks core_clk]

# The acknowledge and read data return through a synchronizer in the AHB domain.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ahb_clk]
# The read data is stable before the synchronized acknowledge is seen.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ahb_clk]
