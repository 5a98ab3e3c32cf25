# =============================================================================
# cts.tcl                      Clock trees and timing repair after them
# =============================================================================

source [file dirname [info script]]/common.tcl

load_stage $::env(INPUT)
set_dont_use [setting DONT_USE]
set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER] \
    -clock [setting CLOCK_MIN_LAYER]-[setting MAX_ROUTING_LAYER]
set_wire_rc -clock -layer [setting CLOCK_RC_LAYER]
set_wire_rc -signal -layer [setting SIGNAL_RC_LAYER]

# -----------------------------------------------------------------------------
# Trunk
# -----------------------------------------------------------------------------
# A level with a designed trunk builds it first and names the nets below its
# taps. The tree builder then works only on those nets.
set tree_nets {}
if {[setting CLOCK_TRUNK] ne "none"} {
    source $::env(LEVEL_DIR)/[setting CLOCK_TRUNK]
    set tree_nets [build_trunk]
}

# -----------------------------------------------------------------------------
# Trees
# -----------------------------------------------------------------------------
# The kit's fanout limit of 8 binds the clock nets too, so leaf clusters stay
# at 8 sinks.
set options [list -sink_clustering_enable \
                  -sink_clustering_size [setting CTS_CLUSTER_SIZE] \
                  -sink_clustering_max_diameter [setting CTS_CLUSTER_DIAMETER] \
                  -distance_between_buffers [setting CTS_BUFFER_DISTANCE] \
                  -buf_list [setting CTS_BUFFERS] \
                  -root_buf [setting CTS_ROOT_BUFFER] \
                  -repair_clock_nets -apply_ndr none]
if {[llength $tree_nets]} {
    lappend options -clk_nets $tree_nets
}
clock_tree_synthesis {*}$options

set_placement_padding -global -left [setting DETAIL_PADDING] -right [setting DETAIL_PADDING]
detailed_placement -max_displacement [setting DETAIL_MAX_DISPLACEMENT]

# The trunk is balanced on legal places and then held there, so that the
# repairs below cannot stretch its wires.
if {[setting CLOCK_TRUNK] ne "none"} {
    balance_trunk
    detailed_placement -max_displacement [setting DETAIL_MAX_DISPLACEMENT]
    hold_trunk
}

# -----------------------------------------------------------------------------
# Useful skew
# -----------------------------------------------------------------------------
# The tree builder ignores latencies set on pins, so a gated tree that comes
# out early is delayed by buffers between its gate and its root, one net at a
# time and before the repairs below.
if {[info exists ::cfg(CLOCK_DELAYS)]} {
    set index 0
    foreach {net count} [setting CLOCK_DELAYS] {
        if {[[ord::get_db_block] findNet $net] eq "NULL"} {
            error "clock delay net $net does not exist"
        }
        for {set step 1} {$step <= $count} {incr step} {
            incr index
            insert_buffer -net $net -buffer_cell [setting CLOCK_DELAY_CELL] \
                -buffer_name clkdelay_$index -net_name clkdelay_net_$index
        }
    }
}

# -----------------------------------------------------------------------------
# Timing repair with propagated clocks
# -----------------------------------------------------------------------------
# The constraints are read again with the tree in place, so that every clock
# is propagated and the port budgets follow the tree.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

foreach name [setting HELD_PORTS] {
    unset_case_analysis [get_ports $name]
}
repair_design -slew_margin [setting SLEW_MARGIN] -cap_margin [setting CAP_MARGIN]
repair_timing -setup -setup_margin [setting SETUP_MARGIN] -repair_tns 100 \
    -max_utilization [setting MAX_UTILIZATION]
if {[remove_rebuffer_chains]} {
    repair_timing -setup -setup_margin [setting SETUP_MARGIN] -repair_tns 100 \
        -sequence unbuffer,sizeup,swap,clone -max_utilization [setting MAX_UTILIZATION]
}
repair_timing -hold -hold_margin [setting HOLD_MARGIN] \
    -max_utilization [setting MAX_UTILIZATION]
foreach name [setting HELD_PORTS] {
    set_case_analysis 0 [get_ports $name]
}

detailed_placement -max_displacement [setting DETAIL_MAX_DISPLACEMENT]
optimize_mirroring
check_placement -verbose

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
estimate_parasitics -placement
report_clock_skew > [report_file cts_skew.txt]
report_clock_latency >> [report_file cts_skew.txt]
report_stage cts
set holds 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} {
        incr holds
    }
}
set handle [open [report_file cts_summary.txt] a]
puts $handle "hold buffers $holds"
close $handle

global_connect
save_stage $::env(OUTPUT)
