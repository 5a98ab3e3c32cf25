# =============================================================================
# groute.tcl                   Global route, antenna diodes and repair
# =============================================================================

source [file dirname [info script]]/common.tcl

load_stage $::env(INPUT)
set ::clock_tree_built 1
read_constraints
set_dont_use [setting DONT_USE]
set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER] \
    -clock [setting CLOCK_MIN_LAYER]-[setting MAX_ROUTING_LAYER]

# Crowding on Metal2 slows the detailed router most, so the global router
# leaves it the largest share of free tracks.
foreach {layer adjustment} [setting LAYER_ADJUSTMENTS] {
    set_global_routing_layer_adjustment $layer $adjustment
}

# A level that repairs on placement parasitics estimates its clock nets with
# the layer that the clock tree used. Left at the platform's default, the
# top's estimate put its routed clock columns late enough to insert 1,346
# hold cells, against 1 with Metal4 on the same tree (R31, R40).
if {[setting REPAIR_PARASITICS] eq "placement"} {
    set_wire_rc -clock -layer [setting CLOCK_RC_LAYER]
}

# -----------------------------------------------------------------------------
# Level hooks
# -----------------------------------------------------------------------------
foreach hook [setting GROUTE_HOOK] {
    if {$hook ne "none"} {
        source $::env(LEVEL_DIR)/$hook
    }
}

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------
pin_access
set options [list -congestion_iterations [setting CONGESTION_ROUNDS] \
                  -congestion_report_file [report_file groute_congestion.rpt]]
set finish [list -end_incremental]
if {[setting ALLOW_CONGESTION]} {
    lappend options -allow_congestion
    lappend finish -allow_congestion
}
global_route {*}$options

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
# With routed parasitics every change reroutes its nets at once; on the top
# that took two hours for the first pass of repairs (R17), so a level may
# repair on placement parasitics and have its changed nets rerouted together
# afterwards. The second slew pass and the hold leftovers below always read
# the routes.
proc begin_repair {} {
    if {[setting REPAIR_PARASITICS] ne "global_routing"} {
        # The router must follow the repair's changes from their start: told
        # of them only afterwards, it crashed on the new nets when their
        # cells were legalised (GlobalRouter::addDirtyNet).
        global_route -start_incremental
    }
    estimate_parasitics -[setting REPAIR_PARASITICS]
}
proc end_repair {finish} {
    if {[setting REPAIR_PARASITICS] eq "global_routing"} {
        global_route -start_incremental
    }
    detailed_placement -max_displacement [setting DETAIL_MAX_DISPLACEMENT]
    global_route {*}$finish
}
begin_repair
foreach name [setting HELD_PORTS] {
    unset_case_analysis [get_ports $name]
}
repair_design -slew_margin [setting SLEW_MARGIN] -cap_margin [setting CAP_MARGIN]
end_repair $finish

# No new buffers here: chains of them, which this repair left on side paths,
# could not be taken out again once the nets are globally routed.
begin_repair
repair_timing -setup -setup_margin [setting SETUP_MARGIN] -repair_tns 100 \
    -sequence unbuffer,sizeup,swap,clone -max_utilization [setting MAX_UTILIZATION]

repair_timing -hold -hold_margin [setting HOLD_MARGIN] \
    -max_utilization [setting MAX_UTILIZATION]
end_repair $finish

# Where congestion is allowed, nets rerouted after the repair can come out
# longer than estimated, so slew and load are repaired once more on the
# final guides.
if {[setting ALLOW_CONGESTION]} {
    estimate_parasitics -global_routing
    repair_design -slew_margin [setting SLEW_MARGIN] -cap_margin [setting CAP_MARGIN]
    global_route -start_incremental
    detailed_placement -max_displacement [setting DETAIL_MAX_DISPLACEMENT]
    global_route {*}$finish
}
if {[setting HOLD_LEFTOVER_ROUNDS] > 0} {
    hold_leftovers [setting HOLD_LEFTOVER_CELL] [setting HOLD_LEFTOVER_ROUNDS] \
        [setting HOLD_MARGIN] [setting HOLD_LEFTOVER_RESERVE] $finish
}
foreach name [setting HELD_PORTS] {
    set_case_analysis 0 [get_ports $name]
}

# -----------------------------------------------------------------------------
# Antennas
# -----------------------------------------------------------------------------
# Diodes, and jumpers where the level allows them, on the global route.
# Where congestion is allowed, the repair's own reroute must allow it too, or
# it stops on a congested gcell (GRT-0232).
set antenna_options [list -iterations 5 -ratio_margin [setting ANTENNA_MARGIN]]
if {[setting ANTENNA_DIODES_ONLY]} {
    lappend antenna_options -diode_only
}
if {[setting ALLOW_CONGESTION]} {
    lappend antenna_options -allow_congestion
}
repair_antennas {*}$antenna_options
check_placement -verbose
check_antennas -report_file [report_file groute_antennas.txt]

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------
estimate_parasitics -global_routing
report_stage groute

global_connect
save_stage $::env(OUTPUT)
