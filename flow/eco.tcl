# =============================================================================
# eco.tcl                      Timing, antenna and router fixes after routing
# =============================================================================

source [file dirname [info script]]/common.tcl

set start [clock seconds]
proc mark {step} {
    puts "eco: $step at [expr {[clock seconds] - $::start}] s"
}

load_stage $::env(INPUT)
set ::clock_tree_built 1
read_constraints
set_dont_use [setting DONT_USE]
set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER] \
    -clock [setting CLOCK_MIN_LAYER]-[setting MAX_ROUTING_LAYER]
foreach {layer adjustment} [setting LAYER_ADJUSTMENTS] {
    set_global_routing_layer_adjustment $layer $adjustment
}
if {![grt::have_routes]} {
    error "the database holds no global route"
}
remove_fillers

# -----------------------------------------------------------------------------
# Bookkeeping
# -----------------------------------------------------------------------------
# A net is routed again when any of its pins changes cell, master or place.
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set entry {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend entry [list [$inst getName] [[$iterm getMTerm] getName] \
                               [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        }
        dict set pins [$net getName] [lsort $entry]
    }
    return $pins
}

proc changed_nets {before} {
    set names {}
    dict for {name entry} [net_pins] {
        if {![dict exists $before $name] || [dict get $before $name] ne $entry} {
            lappend names $name
        }
    }
    return $names
}

# The incremental global route has already dropped the wires of every net it
# rerouted, diode nets included. The antenna check draws wires from the guides
# on nets that have none and leaves them, so they are removed here.
proc destroy_wires {names} {
    set block [ord::get_db_block]
    set count 0
    set names [lsort -unique $names]
    puts "eco: [llength $names] nets to route again"
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    puts "eco: wires of $count nets destroyed"
}

# Cells that the repair left alone are locked, so that the legaliser moves only
# new and resized cells and the rest of the wiring stays valid. A resized
# register among the FIRM ones at the west clock taps is freed for the
# legalisation, since it would otherwise overlap its neighbours.
proc legalise_changes {masters} {
    set locked {}
    set freed {}
    foreach inst [[ord::get_db_block] getInsts] {
        set status [$inst getPlacementStatus]
        set name [$inst getName]
        set same [expr {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]}]
        if {$status eq "PLACED" && $same} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        } elseif {$status eq "FIRM" && !$same} {
            $inst setPlacementStatus PLACED
            lappend freed $inst
        }
    }
    detailed_placement -max_displacement [setting DETAIL_MAX_DISPLACEMENT]
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    foreach inst $freed {
        $inst setPlacementStatus FIRM
    }
}

proc report_misses {label} {
    foreach {side name} {max setup min hold} {
        set ends [llength [find_timing_paths -path_delay $side -slack_max 0.0 \
                               -group_path_count 100000 -endpoint_path_count 1]]
        puts "eco: $label, $name: worst [sta::format_time [sta::worst_slack_cmd $side] 4] ns, $ends endpoints short"
    }
}

proc router_violations {path} {
    set handle [open $path]
    set count [regexp -all {violation type:} [read $handle]]
    close $handle
    return $count
}

# -----------------------------------------------------------------------------
# Extracted parasitics
# -----------------------------------------------------------------------------
# After an extraction in this session the router stopped on wires of
# untouched nets as non-orthogonal (DRT-1010), so the extraction runs in a
# session of its own.
set spef [file rootname $::env(OUTPUT)]_routed
exec env SPEF_PREFIX=$spef openroad -no_init -no_splash -exit \
    [file dirname [info script]]/extract.tcl > [report_file [setting ECO_TAG]_extract.log] 2>@ stderr
foreach {corner scale} [setting CORNER_CAPACITANCE] {
    read_spef -corner $corner ${spef}_$corner.spef
}
report_misses "extracted"
check_antennas -report_file [report_file [setting ECO_TAG]_antennas_before.txt]

set first_pins [net_pins]
set masters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
mark "start"

# -----------------------------------------------------------------------------
# Timing repair
# -----------------------------------------------------------------------------
global_route -start_incremental

repair_design -slew_margin [setting SLEW_MARGIN] -cap_margin [setting CAP_MARGIN]

# -----------------------------------------------------------------------------
# Long routed nets
# -----------------------------------------------------------------------------
# The repair above has no parasitics of its own for the routed nets (EST-0027)
# and left the long routes over the RAMs as they were: in R43, sign-off read
# 26 pins over the slew limit (worst 5.44 ns on a 1,700 um net) and 8 over
# the capacitance limit after two passes. The nets with a pin over a limit on
# the extraction are split by length, every other net held untouched meanwhile.
proc limit_miss_nets {} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set text [sta::redirect_string_end]
    set block [ord::get_db_block]
    set names {}
    foreach line [split $text "\n"] {
        if {![string match "*(VIOLATED)" $line]} continue
        set pin [lindex $line 0]
        set cut [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$cut - 1}]]]
        if {$cut < 0 || $inst eq "NULL"} {
            error "eco: cannot read the pin of the limit report line: $line"
        }
        set net [[$inst findITerm [string range $pin [expr {$cut + 1}] end]] getNet]
        lappend names [$net getName]
    }
    return [lsort -unique $names]
}
set long_nets [limit_miss_nets]
puts "eco: [llength $long_nets] nets with a pin over the slew or capacitance limit"
if {[setting ECO_MAX_WIRE_LENGTH] > 0 && [llength $long_nets]} {
    set held {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net isDoNotTouch] || [$net getName] in $long_nets} continue
        $net setDoNotTouch 1
        lappend held $net
    }
    repair_design -max_wire_length [setting ECO_MAX_WIRE_LENGTH] \
        -slew_margin [setting SLEW_MARGIN] -cap_margin [setting CAP_MARGIN]
    foreach net $held {
        $net setDoNotTouch 0
    }
}

# -----------------------------------------------------------------------------
# Weak drivers on long wires
# -----------------------------------------------------------------------------
# In R55 an sg13g2_a22oi_1, the kit's only size of that gate, drove 112 fF of
# routed wire 284 um to its one load and read 1.46 ns of slew at the slow
# corner: under the kit's limit of 2.51 ns, so no limit repair saw it, and
# the setup repair's buffering of the net failed (RSZ-0075). Six endpoints
# behind it missed setup by up to 0.254 ns. On every path short of the setup
# margin on the extraction, a cell output that reads more than
# ECO_SLOW_NET_SLEW (ns; 0 leaves this out) gets one ECO_SLOW_NET_BUFFER
# beside it that takes all its loads, so that the weak cell drives a stub.
proc slow_net_drivers {limit margin} {
    set block [ord::get_db_block]
    set drivers {}
    foreach path [find_timing_paths -path_delay max -slack_max $margin \
                      -group_path_count 100000 -endpoint_path_count 1] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
            if {[get_property $pin slew_max] <= $limit} continue
            set iterm [sta::sta_to_db_pin $pin]
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [$net isDoNotTouch]} continue
            if {[[[$iterm getInst] getMaster] isBlock]} continue
            dict set drivers [get_full_name $pin] [$net getName]
        }
    }
    return $drivers
}
if {[setting ECO_SLOW_NET_SLEW] > 0} {
    set added 0
    dict for {pin name} [slow_net_drivers [setting ECO_SLOW_NET_SLEW] [setting SETUP_MARGIN]] {
        set inst [[sta::sta_to_db_pin [get_pins $pin]] getInst]
        lassign [$inst getLocation] x y
        incr added
        puts "eco: slow net $name of $pin ([format %.3f [get_property [get_pins $pin] slew_max]] ns), buffered at its driver"
        insert_buffer -buffer_cell [setting ECO_SLOW_NET_BUFFER] -net [get_nets $name] \
            -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
            -buffer_name eco_slow_$added -net_name eco_slow_net_$added
    }
    puts "eco: $added slow nets buffered at their drivers"
}

# Setup is repaired with the test inputs held, as in the functional mode. Freed,
# they open a reset path that no repair can mend (RSZ-0062). Cells are only
# resized or swapped, so no net is split.
repair_timing -setup -setup_margin [setting SETUP_MARGIN] -repair_tns 100 \
    -sequence [setting SETUP_SEQUENCE] -max_utilization [setting MAX_UTILIZATION]

foreach name [setting HELD_PORTS] {
    unset_case_analysis [get_ports $name]
}
repair_timing -hold -hold_margin [setting HOLD_MARGIN] -max_utilization [setting MAX_UTILIZATION]

# -----------------------------------------------------------------------------
# Clock leaves
# -----------------------------------------------------------------------------
# The tree builder can leave a leaf buffer far from its registers, and the
# router then lengthens its net further: in R45 the leaf buffer of five
# access_clk registers stood 355 um from their centre, and its routed net read
# 205 ps of clock slew at the typical corner against 150, and in R46 a leaf
# with a dummy load of the tree builder read 193 ps. A leaf buffer that
# drives only standard-cell registers and dummy loads, and stands further than
# ECO_CLOCK_LEAF_DISTANCE (um, measured along x plus y) from their centre is
# moved there, and is legalised and routed again as a changed cell.
proc pull_clock_leaves {limit masters_name} {
    upvar $masters_name masters
    set block [ord::get_db_block]
    set moved 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
        set outputs [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
        if {[llength $outputs] != 1} continue
        set net [[lindex $outputs 0] getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $loads] < 2} continue
        # The tree builder's dummy loads (cells whose outputs drive nothing)
        # balance the leaf's load; they move with it.
        set registers {}
        set dummies {}
        set leaf 1
        foreach load $loads {
            set sink [$load getInst]
            if {[[$sink getMaster] isSequential] && ![[$sink getMaster] isBlock]} {
                lappend registers $sink
            } elseif {[llength [lmap iterm [$sink getITerms] {expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}}]] == 0} {
                lappend dummies $sink
            } else {
                set leaf 0
                break
            }
        }
        if {!$leaf || [llength $registers] < 2} continue
        set sx 0
        set sy 0
        foreach sink $registers {
            lassign [$sink getLocation] x y
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
        }
        set cx [expr {round($sx / double([llength $registers]))}]
        set cy [expr {round($sy / double([llength $registers]))}]
        lassign [$inst getLocation] x y
        set distance [expr {(abs($x - $cx) + abs($y - $cy)) / 1000.0}]
        if {$distance <= $limit} continue
        foreach cell [concat [list $inst] $dummies] {
            $cell setLocation $cx $cy
            dict unset masters [$cell getName]
        }
        puts "eco: clock leaf [$inst getName] moved [format %.1f $distance] um to its [llength $registers] registers, with [llength $dummies] dummy loads"
        incr moved
    }
    return $moved
}
if {[setting ECO_CLOCK_LEAF_DISTANCE] > 0} {
    pull_clock_leaves [setting ECO_CLOCK_LEAF_DISTANCE] masters
}
legalise_changes $masters
mark "repair"

# -----------------------------------------------------------------------------
# Hold leftovers
# -----------------------------------------------------------------------------
# One delay cell at the load pin of each endpoint that the repair left short
# (RSZ-0064), where setup has the reserve to spare.
set ends {}
foreach path [find_timing_paths -path_delay min -slack_max [setting HOLD_MARGIN] \
                  -group_path_count 100000 -endpoint_path_count 1] {
    lappend ends [get_property $path endpoint]
}
set added 0
foreach pin $ends {
    if {[get_property $pin is_port]} continue
    if {[get_property $pin slack_max] < [setting HOLD_LEFTOVER_RESERVE]} continue
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    if {!$found} {
        set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
        set x [$box xMin]
        set y [$box yMin]
    }
    incr added
    insert_buffer -buffer_cell [setting HOLD_LEFTOVER_CELL] -load_pins $pin \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
        -buffer_name eco_hold_$added -net_name eco_hold_net_$added
}
puts "eco: [llength $ends] hold endpoints short after repair, $added delay cells"
if {$added} {
    legalise_changes $masters
}

foreach name [setting HELD_PORTS] {
    set_case_analysis 0 [get_ports $name]
}
report_misses "after repair"

set finish [list -end_incremental]
if {[setting ALLOW_CONGESTION]} {
    lappend finish -allow_congestion
}
global_route {*}$finish
mark "incremental global route"

# -----------------------------------------------------------------------------
# Antennas and detailed route
# -----------------------------------------------------------------------------
# Only diodes are added. A jumper is drawn in the global route, which the router
# need not follow once a net is redrawn.
set antenna_options [list -diode_only -iterations 1 -ratio_margin [setting ANTENNA_MARGIN]]
if {[setting ALLOW_CONGESTION]} {
    lappend antenna_options -allow_congestion
}
set route_options [list -droute_end_iter [setting DROUTE_END_ITER] \
                        -or_seed 7 -verbose 1 -output_drc [report_file [setting ECO_TAG]_drc.rpt]]

# The nets in the router's last violations can be redrawn too. The report
# names the supply nets as well, whose special wiring stays.
set handle [open [report_file [setting DRC_REPORT]]]
set leftovers [lsort -unique [regexp -all -inline {net:\S+} [read $handle]]]
close $handle
set leftovers [lmap name $leftovers {string range $name 4 end}]
puts "eco: router leftovers on [llength $leftovers] nets: $leftovers"
if {![setting REROUTE_LEFTOVERS]} {
    set leftovers {}
}

set rounds [setting ECO_ANTENNA_ROUNDS]
if {![setting ECO_ANTENNA_REPAIR]} {
    set rounds 1
}
set before $first_pins
for {set round 1} {$round <= $rounds} {incr round} {
    if {[setting ECO_ANTENNA_REPAIR]} {
        repair_antennas {*}$antenna_options
    }
    set names [concat [changed_nets $before] $leftovers]
    if {![llength $names]} {
        puts "eco: round $round, no net to route again"
        break
    }
    destroy_wires $names
    mark "round $round, before detailed route"
    detailed_route {*}$route_options
    mark "round $round, detailed route"
    puts "eco: round $round, [router_violations [report_file [setting ECO_TAG]_drc.rpt]] router violations"
    set leftovers {}
    set before [net_pins]
    if {[check_antennas -report_file [report_file [setting ECO_TAG]_antennas.txt]] == 0} break
}

if {![design_is_routed]} {
    error "the design has unrouted nets"
}

save_stage $::env(OUTPUT)
mark "saved"
