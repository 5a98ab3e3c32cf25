# =============================================================================
# vrx_tile.shift.sdc           Detection tile, scan shift mode
# =============================================================================

set period 40.0

# -----------------------------------------------------------------------------
# Core clock
# -----------------------------------------------------------------------------
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 0.34 [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 [get_clocks core_clk]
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

# A timing model is written without the clock driver, because write_timing_model
# would otherwise add its delay to every arc.
if {[info exists ::timing_model] && $::timing_model} {
    set driven [all_inputs -no_clocks]
} else {
    set driven [all_inputs]
}
set_driving_cell -lib_cell sg13g2_buf_2 -pin X $driven
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# -----------------------------------------------------------------------------
# Abutment buses
# -----------------------------------------------------------------------------
# Hold budgets are those of the functional mode, since the neighbours and
# their clock skew are the same.
set bus_in_max   16.0
set bus_out_max  18.0
set bus_in_min   0.15
set bus_out_min -0.30

set bus_inputs  [get_ports {smp_in_* cof_in_* dcn_in_* err_in_* scan_in*}]
set bus_outputs [get_ports {smp_out_* cof_out_* dcn_out_* err_out_* scan_out*}]

set_input_delay  {*}$outside -max $bus_in_max  $bus_inputs
set_input_delay  {*}$outside -min $bus_in_min  $bus_inputs
set_output_delay {*}$outside -max $bus_out_max $bus_outputs
set_output_delay {*}$outside -min $bus_out_min $bus_outputs

# -----------------------------------------------------------------------------
# Mode strap and test controls
# -----------------------------------------------------------------------------
set controls [get_ports {tile_mode* scan_en test_mode}]
set_input_delay {*}$outside -max $bus_in_max $controls
set_input_delay {*}$outside -min $bus_in_min $controls

# -----------------------------------------------------------------------------
# Reset
# -----------------------------------------------------------------------------
set_input_delay {*}$outside -max $bus_in_max [get_ports rst_n]
set_input_delay {*}$outside -min 0.0         [get_ports rst_n]

# test_mode bypasses the tile's synchronizer, so rst_n reaches every register
# that it clears directly. The tester changes the core reset only while the
# clocks are stopped (integration notes, section 6), so no removal check
# applies, and its path is held to one shift period for recovery.
set_max_delay $period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
