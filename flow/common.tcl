# =============================================================================
# common.tcl                   Views, settings and databases for every stage
# =============================================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set level    $::env(LEVEL)
set build    $::env(BUILD_DIR)

set_thread_count $::env(NUM_CORES)

source [file dirname [info script]]/settings.tcl

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------
proc read_physical_views {} {
    read_lef $::platform/lef/sg13g2_tech.lef
    read_lef $::platform/lef/sg13g2_stdcell.lef
    foreach lef [env_list MACRO_LEFS] {
        read_lef $lef
    }
}

# The slow corner sets up, the fast one holds. Each macro brings a view of both.
proc read_timing_views {} {
    define_corners slow fast
    read_liberty -corner slow $::platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty -corner fast $::platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
    foreach lib [env_list MACRO_SLOW_LIBS] {
        read_liberty -corner slow $lib
    }
    foreach lib [env_list MACRO_FAST_LIBS] {
        read_liberty -corner fast $lib
    }
}

proc env_list {name} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    return {}
}

# -----------------------------------------------------------------------------
# Databases and constraints
# -----------------------------------------------------------------------------
proc load_stage {path} {
    read_timing_views
    read_db $path
    read_constraints
    source $::platform/setRC.tcl
}

proc read_constraints {} {
    read_sdc $::env(SDC_FILE)
}

proc save_stage {path} {
    file mkdir [file dirname $path]
    write_db $path.partial
    file rename -force $path.partial $path
}

proc report_file {name} {
    file mkdir $::build/reports
    return $::build/reports/$name
}

proc report_stage {stage} {
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > [report_file ${stage}_setup.txt]
    report_checks -path_delay min -group_path_count 5 -digits 3 > [report_file ${stage}_hold.txt]
    report_tns > [report_file ${stage}_summary.txt]
    report_wns >> [report_file ${stage}_summary.txt]
    report_worst_slack -min >> [report_file ${stage}_summary.txt]
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> [report_file ${stage}_summary.txt]
    report_design_area >> [report_file ${stage}_summary.txt]
}

# -----------------------------------------------------------------------------
# Rebuffer chains
# -----------------------------------------------------------------------------
# Chains of three or more rebuffer cells in series, left by the repair on
# side paths, cost about 0.1 ns a cell. They are removed before the nets are
# globally routed, since removing a buffer after that stops the tool.
proc remove_rebuffer_chains {} {
    set chained [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match rebuffer* [$inst getName]]} continue
        foreach iterm [[[$inst findITerm A] getNet] getITerms] {
            if {[$iterm isOutputSignal] && [string match rebuffer* [[$iterm getInst] getName]]} {
                dict lappend chained [$inst getName] [[$iterm getInst] getName]
                dict lappend chained [[$iterm getInst] getName] [$inst getName]
            }
        }
    }
    set cells {}
    set seen [dict create]
    foreach start [dict keys $chained] {
        if {[dict exists $seen $start]} continue
        set group [list $start]
        dict set seen $start 1
        for {set index 0} {$index < [llength $group]} {incr index} {
            foreach next [dict get $chained [lindex $group $index]] {
                if {![dict exists $seen $next]} {
                    dict set seen $next 1
                    lappend group $next
                }
            }
        }
        if {[llength $group] >= 3} {
            lappend cells {*}$group
        }
    }
    puts "removing [llength $cells] rebuffer cells in chains"
    if {[llength $cells]} {
        remove_buffers {*}$cells
    }
    return [llength $cells]
}

# -----------------------------------------------------------------------------
# Hold leftovers
# -----------------------------------------------------------------------------
# repair_timing -hold can stop with endpoints still short of hold (RSZ-0064),
# most of them scan data pins whose launch and capture flops hang on
# different clock taps, and some output ports. Each round puts one delay
# cell in front of every
# endpoint still short by more than the margin, where the endpoint has
# setup slack to spare at every corner, and routes the new nets
# incrementally. Returns the number of cells inserted.
proc hold_leftovers {cell rounds margin setup_reserve finish} {
    set block [ord::get_db_block]
    set added 0
    for {set round 1} {$round <= $rounds} {incr round} {
        estimate_parasitics -global_routing
        set paths [find_timing_paths -path_delay min -slack_max $margin \
                       -group_path_count 100000 -endpoint_path_count 1]
        # Path ends do not outlive a timing update, which a slack query can
        # start, so their pins are taken first.
        set ends {}
        foreach path $paths {
            lappend ends [get_property $path endpoint]
        }
        set loads {}
        foreach pin $ends {
            if {[get_property $pin slack_max] < $setup_reserve} continue
            lappend loads $pin
        }
        puts "hold leftovers, round $round: [llength $paths] endpoints short, [llength $loads] with setup to spare"
        if {[llength $loads] == 0} break
        global_route -start_incremental
        # The inserts legalise each new cell, which needs the placer's grid.
        detailed_placement -max_displacement [setting DETAIL_MAX_DISPLACEMENT]
        foreach pin $loads {
            incr added
            if {[get_property $pin is_port]} {
                # An output port: the cell goes between the port and its
                # driver, beside the port.
                set box [[$block findBTerm [get_full_name $pin]] getBBox]
                set core [$block getCoreArea]
                set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax])}]
                set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax])}]
                insert_buffer -buffer_cell $cell -net [get_full_name [get_nets -of_objects $pin]] \
                    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
                    -buffer_name hold_leftover_$added -net_name hold_leftover_net_$added
                continue
            }
            set iterm [sta::sta_to_db_pin $pin]
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                set box [[$iterm getInst] getBBox]
                set x [$box xMin]
                set y [$box yMin]
            }
            insert_buffer -buffer_cell $cell -load_pins $pin \
                -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
                -buffer_name hold_leftover_$added -net_name hold_leftover_net_$added
        }
        detailed_placement -max_displacement [setting DETAIL_MAX_DISPLACEMENT]
        global_route {*}$finish
    }
    estimate_parasitics -global_routing
    puts "hold leftovers: $added delay cells"
    return $added
}
