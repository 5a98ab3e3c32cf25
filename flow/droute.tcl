# =============================================================================
# droute.tcl                   Detailed route and antenna clean-up
# =============================================================================

source [file dirname [info script]]/common.tcl

load_stage $::env(INPUT)
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER] \
    -clock [setting CLOCK_MIN_LAYER]-[setting MAX_ROUTING_LAYER]

if {![grt::have_routes]} {
    error "the database holds no global route"
}

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------
set options [list -droute_end_iter [setting DROUTE_END_ITER] \
                  -or_seed 7 -verbose 1 \
                  -output_drc [report_file droute_drc.rpt]]
detailed_route {*}$options

# A diode added after detailed routing costs another pass of the router, so
# the loop stops as soon as no diode is added.
for {set round 0} {$round < [setting ANTENNA_ROUNDS]} {incr round} {
    if {[catch {repair_antennas -ratio_margin [setting ANTENNA_MARGIN]} added]} {
        puts "antenna repair stopped in round $round: $added"
        break
    }
    if {!$added} {
        break
    }
    detailed_placement
    global_connect
    detailed_route {*}$options
}
check_antennas -report_file [report_file droute_antennas.txt]

if {![design_is_routed]} {
    error "the design has unrouted nets"
}

save_stage $::env(OUTPUT)
