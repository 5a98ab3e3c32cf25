# =============================================================================
# final.tcl                    Fill, final database, netlist and timing
# =============================================================================

source [file dirname [info script]]/common.tcl

load_stage $::env(INPUT)
set ::clock_tree_built 1
read_constraints

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------
# Plain fill only, because the kit's decap cells break M1.b.
filler_placement [setting FILL_CELLS]
global_connect
check_placement

# -----------------------------------------------------------------------------
# Hand-off files
# -----------------------------------------------------------------------------
save_stage $::build/6_final.odb
write_def $::build/6_final.def
write_verilog $::build/6_final.v
write_verilog -include_pwr_gnd $::build/6_final_pg.v
write_sdc -no_timestamp $::build/6_final.sdc

# -----------------------------------------------------------------------------
# Extracted timing
# -----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
write_spef $::build/6_final.spef
read_spef $::build/6_final.spef
report_stage final
