# =============================================================================
# eco_limits.tcl               Fanout, slew and capacitance misses after the ECO
# =============================================================================

# The ECO passes (eco.tcl) repair on the extraction, but their repair_design
# has no parasitics of its own for routed nets (EST-0027), and no pass counts
# fanout. This stage reads the extraction of the last pass's result and mends
# each limit miss by hand, touching only the nets of the miss:
# - a driver over its fanout limit is cloned beside itself, and its loads are
#   shared out in order of height, so that every copy stays on the same level
#   of its tree (no clock level is added);
# - a net with a pin over the slew or capacitance limit less a margin
#   (ECO_LIMIT_MARGIN, percent of the limit) gets one buffer
#   (ECO_LIMIT_BUFFER) at its driver, which then drives all of its loads
#   (insert_buffer appends a number to the names it is given);
# - with ECO_CLOCK_SINK_SLEW, a register clock pin over that slew gets a
#   buffer (ECO_CLOCK_SINK_BUFFER) beside its register;
# - with ECO_CLOCK_ROOT_MOVE, a clock's root buffer far from its input port
#   is moved beside the port;
# - with ECO_PORT_BUFFER_MOVE, the input buffer of a setup miss from an
#   input port is moved beside its port.
# The new cells are legalised with every other cell locked, the changed nets
# are routed again, and diodes are added in bounded rounds.

source [file dirname [info script]]/common.tcl

set start [clock seconds]
proc mark {step} {
    puts "eco_limits: $step at [expr {[clock seconds] - $::start}] s"
}

load_stage $::env(INPUT)
set_dont_use [setting DONT_USE]
set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER] \
    -clock [setting CLOCK_MIN_LAYER]-[setting MAX_ROUTING_LAYER]
foreach {layer adjustment} [setting LAYER_ADJUSTMENTS] {
    set_global_routing_layer_adjustment $layer $adjustment
}
if {![grt::have_routes]} {
    error "the database holds no global route"
}

# The extraction runs in a session of its own, as in eco.tcl.
set spef [file rootname $::env(OUTPUT)]_routed
exec env SPEF_PREFIX=$spef openroad -no_init -no_splash -exit \
    [file dirname [info script]]/extract.tcl > [report_file [setting ECO_TAG]_extract.log] 2>@ stderr
foreach {corner scale} [setting CORNER_CAPACITANCE] {
    read_spef -corner $corner ${spef}_$corner.spef
}
# The port budgets are timed from the register nearest each clock's mean
# arrival (at_mean_arrival in the SDC), chosen when the SDC is read with the
# tree built. Read before the extraction, it chose on latencies without wires:
# in R76 it took an AHB register whose clock came 0.22 ns later at the fast
# corner than that of sign-off's choice, and this stage's hold read +0.055 ns
# at worst where sign-off read -0.019 ns (from ahb_hwdata[30]). The SDC is
# therefore read after the extraction.
set ::clock_tree_built 1
read_constraints
remove_fillers

set block [ord::get_db_block]
set old_cells [dict create]
foreach inst [$block getInsts] {
    dict set old_cells [$inst getName] 1
}

# A check listing runs from the worst pin on, and each line names a pin, its
# limit, its value and (for slew and capacitance) its slack, and ends in
# (VIOLATED) or (MET). It is read with -max_count rather than -violators,
# since -violators left out a pin 0.9 fF over its limit in R53 (_24285_/Q,
# 300.9 fF against 300 fF), which sign-off then failed. A pin is a miss when
# its value exceeds its limit less the margin, in percent of the limit. The
# listing is lengthened until it holds every pin or its last slack clears the
# margin at the largest limit listed, so that no pin within the margin is
# left out.
proc limit_misses {option margin} {
    for {set count 500} {$count <= 512000} {set count [expr {$count * 4}]} {
        sta::redirect_string_begin
        report_check_types $option -max_count $count -digits 5
        set text [sta::redirect_string_end]
        set found {}
        set rows 0
        set widest 0.0
        set last_slack ""
        foreach line [split $text "\n"] {
            if {![regexp {\((VIOLATED|MET)\)\s*$} $line]} continue
            set fields [lrange [regexp -inline -all {\S+} $line] 0 end-1]
            if {[llength $fields] < 3 || [llength $fields] > 4} {
                error "eco_limits: cannot read the check line: $line"
            }
            foreach field [lrange $fields 1 end] {
                if {![string is double -strict $field]} {
                    error "eco_limits: cannot read the check line: $line"
                }
            }
            lassign $fields pin limit value
            incr rows
            set widest [expr {max($widest, $limit)}]
            set last_slack [expr {$limit - $value}]
            if {$value > $limit * (1.0 - $margin / 100.0)} {
                lappend found [list $pin $limit $value]
            }
        }
        if {$rows < $count || ($last_slack > 0 && $last_slack > $widest * $margin / 100.0)} {
            return $found
        }
    }
    error "eco_limits: the $option listing does not clear the margin in 512000 pins"
}

proc pin_iterm {pin_name} {
    set cut [string last / $pin_name]
    set inst [[ord::get_db_block] findInst [string range $pin_name 0 [expr {$cut - 1}]]]
    if {$cut < 0 || $inst eq "NULL"} {
        error "eco_limits: no cell for the pin $pin_name"
    }
    return [$inst findITerm [string range $pin_name [expr {$cut + 1}] end]]
}

proc load_iterms {net} {
    return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

set touched {}

# -----------------------------------------------------------------------------
# Slew and capacitance misses, read before any edit
# -----------------------------------------------------------------------------
set limit_nets {}
set margin [setting ECO_LIMIT_MARGIN]
foreach miss [concat [limit_misses -max_slew $margin] [limit_misses -max_capacitance $margin]] {
    set net [[pin_iterm [lindex $miss 0]] getNet]
    if {$net ne "NULL" && [$net getName] ni $limit_nets} {
        lappend limit_nets [$net getName]
    }
}
# Register clock pins with a slow edge, read before any edit too
set slow_sinks {}
if {[setting ECO_CLOCK_SINK_SLEW] > 0} {
    foreach pin [all_registers -clock_pins] {
        if {[get_property $pin slew_max] > [setting ECO_CLOCK_SINK_SLEW]} {
            lappend slow_sinks [get_full_name $pin]
        }
    }
}

# -----------------------------------------------------------------------------
# Fanout
# -----------------------------------------------------------------------------
global_route -start_incremental
set fanout_misses [limit_misses -max_fanout 0]
puts "eco_limits: [llength $fanout_misses] drivers over the fanout limit"
foreach miss $fanout_misses {
    lassign $miss pin_name limit fanout
    set driver [pin_iterm $pin_name]
    if {![$driver isOutputSignal]} {
        error "eco_limits: the fanout miss $pin_name is not an output"
    }
    set inst [$driver getInst]
    set net [$driver getNet]
    set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $inputs] != 1 || [llength [$net getBTerms]]} {
        error "eco_limits: [$inst getName] is not a one-input driver of cells only"
    }
    set input_net [[lindex $inputs 0] getNet]
    set loads [lsort -command {apply {{a b} {
        lassign [[$a getInst] getLocation] ax ay
        lassign [[$b getInst] getLocation] bx by
        expr {$ay != $by ? ($ay < $by ? -1 : 1) : ($ax < $bx ? -1 : ($ax > $bx))}
    }}} [load_iterms $net]]
    set limit [expr {int($limit)}]
    set groups [expr {([llength $loads] + $limit - 1) / $limit}]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    lappend touched [$net getName] [$input_net getName]
    lassign [$inst getLocation] x y
    for {set k 1} {$k < $groups} {incr k} {
        set clone [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_copy$k"]
        set clone_net [odb::dbNet_create $block "[$net getName]_copy$k"]
        $clone_net setSigType [$net getSigType]
        if {[$net getNonDefaultRule] ne "NULL"} {
            $clone_net setNonDefaultRule [$net getNonDefaultRule]
        }
        [$clone findITerm [[[lindex $inputs 0] getMTerm] getName]] connect $input_net
        [$clone findITerm [[$driver getMTerm] getName]] connect $clone_net
        foreach load [lrange $loads [expr {$k * $size}] [expr {($k + 1) * $size - 1}]] {
            $load disconnect
            $load connect $clone_net
        }
        $clone setOrient [$inst getOrient]
        $clone setLocation $x $y
        $clone setPlacementStatus PLACED
        lappend touched [$clone_net getName]
    }
    puts "eco_limits: $pin_name drove $fanout loads (limit $limit), now $groups drivers of at most $size"
}

# -----------------------------------------------------------------------------
# Slew and capacitance
# -----------------------------------------------------------------------------
puts "eco_limits: [llength $limit_nets] nets with a pin over the slew or capacitance limit"
set added 0
foreach name $limit_nets {
    set net [$block findNet $name]
    if {[$net getSigType] eq "CLOCK" || [llength [$net getBTerms]]} {
        error "eco_limits: the limit miss on $name is on a clock or a port, which this stage does not buffer"
    }
    set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    if {[llength $drivers] != 1} {
        error "eco_limits: $name has [llength $drivers] drivers"
    }
    set pins [lmap iterm [load_iterms $net] {
        set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq ""} {
            error "eco_limits: no timing pin for a load of $name"
        }
        set pin
    }]
    lassign [[[lindex $drivers 0] getInst] getLocation] x y
    incr added
    insert_buffer -buffer_cell [setting ECO_LIMIT_BUFFER] -load_pins $pins \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
        -buffer_name eco_limit_$added -net_name eco_limit_net_$added
    lappend touched $name
    puts "eco_limits: $name buffered at its driver ([llength $pins] loads)"
}

# -----------------------------------------------------------------------------
# Clock sinks with slow edges
# -----------------------------------------------------------------------------
# The global router can detour a clock leaf net around a crowded region. In
# R74 it took the AHB leaf of _26521_ over 2,110 um for a half-perimeter of
# 368 um, and that register's clock edge read 0.45 ns at the slow corner
# (386 ps at the typical one, where sign-off allows 150 ps). Such a register
# gets a buffer of its own beside it, so its edge no longer comes straight
# off the long wire.
puts "eco_limits: [llength $slow_sinks] register clock pins over [setting ECO_CLOCK_SINK_SLEW] ns of slew"
set sink_buffers 0
foreach name $slow_sinks {
    set iterm [pin_iterm $name]
    set net [$iterm getNet]
    lassign [[$iterm getInst] getLocation] x y
    incr sink_buffers
    insert_buffer -buffer_cell [setting ECO_CLOCK_SINK_BUFFER] -load_pins [get_pins $name] \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
        -buffer_name eco_clock_sink_$sink_buffers -net_name eco_clock_sink_net_$sink_buffers
    set sink_net [$iterm getNet]
    $sink_net setSigType CLOCK
    lappend touched [$net getName] [$sink_net getName]
    puts "eco_limits: $name buffered beside its register ([format %.3f [get_property [get_pins $name] slew_max]] ns before)"
}

# -----------------------------------------------------------------------------
# Clock root buffers at their ports
# -----------------------------------------------------------------------------
# The tree builder puts a clock's root buffer at the centre of its tree, so
# the chip's driver carries the wire from the port. In R74 that was the AHB
# clock, whose root stood 1,075 um from its pin. A root buffer further from
# its port than ECO_CLOCK_ROOT_MOVE (um, 0 for none) is moved beside the
# port. Every sink of the clock gains the same delay, and only the inputs
# timed against the clock's mean arrival and held to the core period at
# the crossing (ahb_hresetn) see it.
if {[setting ECO_CLOCK_ROOT_MOVE] > 0} {
    set core [$block getCoreArea]
    set limit [expr {[setting ECO_CLOCK_ROOT_MOVE] * [$block getDbUnitsPerMicron]}]
    foreach port [$block getBTerms] {
        set net [$port getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [$port getIoType] ne "INPUT"} continue
        set loads [$net getITerms]
        if {[llength $loads] != 1} continue
        set root [[lindex $loads 0] getInst]
        if {![string match sg13g2_buf_* [[$root getMaster] getName]]} continue
        set box [$port getBBox]
        set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [[$root getMaster] getWidth])}]
        set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [[$root getMaster] getHeight])}]
        lassign [$root getLocation] old_x old_y
        if {abs($old_x - $x) + abs($old_y - $y) <= $limit} continue
        $root setLocation $x $y
        $root setPlacementStatus PLACED
        dict unset old_cells [$root getName]
        foreach iterm [$root getITerms] {
            if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
                lappend touched [[$iterm getNet] getName]
            }
        }
        puts "eco_limits: clock root [$root getName] of port [$port getName] moved from\
              ([expr {$old_x / 1000.0}], [expr {$old_y / 1000.0}]) um to its port"
    }
}

# -----------------------------------------------------------------------------
# Input buffers on setup misses from ports
# -----------------------------------------------------------------------------
# The placer may pull a port's input buffer far from its port, and the chip's
# weak driver then carries the whole wire. With ECO_PORT_BUFFER_MOVE, an
# input buffer on a setup miss from its port is moved beside the port and
# legalised with the new cells. In R73 ahb_hresetn reached the core side's
# link reset synchronizer 0.188 ns late, with its buffer 683 um from the pin.
if {[setting ECO_PORT_BUFFER_MOVE]} {
    set core [$block getCoreArea]
    set moved {}
    foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
        set pins [lreverse [[$path path] pins]]
        if {[llength $pins] < 3 || ![[lindex $pins 0] is_top_level_port]} continue
        set buffer_input [sta::sta_to_db_pin [lindex $pins 1]]
        if {$buffer_input eq "NULL"} continue
        set buffer [$buffer_input getInst]
        if {![string match sg13g2_buf_* [[$buffer getMaster] getName]] || [$buffer getName] in $moved} continue
        set ports [[$buffer_input getNet] getBTerms]
        if {[llength $ports] != 1} continue
        set box [[lindex $ports 0] getBBox]
        set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
        set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
        lassign [$buffer getLocation] old_x old_y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        dict unset old_cells [$buffer getName]
        lappend moved [$buffer getName]
        foreach iterm [$buffer getITerms] {
            if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
                lappend touched [[$iterm getNet] getName]
            }
        }
        puts "eco_limits: [$buffer getName] of port [[lindex $ports 0] getName] moved from\
              ([expr {$old_x / 1000.0}], [expr {$old_y / 1000.0}]) um to its port\
              ([sta::format_time [$path slack] 4] ns)"
    }
    puts "eco_limits: [llength $moved] input buffers moved to their ports"
}

# -----------------------------------------------------------------------------
# Legalisation of the new cells alone
# -----------------------------------------------------------------------------
proc legalise_new_cells {} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $::old_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement -max_displacement [setting DETAIL_MAX_DISPLACEMENT]
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

legalise_new_cells
mark "edits"

set finish [list -end_incremental]
if {[setting ALLOW_CONGESTION]} {
    lappend finish -allow_congestion
}
global_route {*}$finish

# -----------------------------------------------------------------------------
# Antennas and detailed route
# -----------------------------------------------------------------------------
# The nets of every new cell are routed again with the touched ones: the
# clones, the buffers and, after each round of repair, the diodes.
proc new_cell_nets {old_cells} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $old_cells [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                lappend names [$net getName]
            }
        }
        dict set old_cells [$inst getName] 1
    }
    return [list $names $old_cells]
}

set antenna_options [list -diode_only -iterations 1 -ratio_margin [setting ANTENNA_MARGIN]]
if {[setting ALLOW_CONGESTION]} {
    lappend antenna_options -allow_congestion
}
set route_options [list -droute_end_iter [setting DROUTE_END_ITER] \
                        -or_seed 7 -verbose 1 -output_drc [report_file [setting ECO_TAG]_drc.rpt]]

proc route_again {names step} {
    set block [ord::get_db_block]
    for {set round 1} {$round <= [setting ECO_ANTENNA_ROUNDS]} {incr round} {
        repair_antennas {*}$::antenna_options
        lassign [new_cell_nets $::old_cells] fresh ::old_cells
        set names [lsort -unique [concat $names $fresh]]
        if {![llength $names]} {
            puts "eco_limits: $step, round $round, no net to route again"
            break
        }
        puts "eco_limits: $step, round $round, [llength $names] nets to route again"
        foreach name $names {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                error "eco_limits: no net $name to route again"
            }
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
        detailed_route {*}$::route_options
        mark "$step, round $round, detailed route"
        set handle [open [report_file [setting ECO_TAG]_drc.rpt]]
        puts "eco_limits: $step, round $round, [regexp -all {violation type:} [read $handle]] router violations"
        close $handle
        set names {}
        if {[check_antennas -report_file [report_file [setting ECO_TAG]_antennas.txt]] == 0} break
    }
}

route_again $touched limits

# -----------------------------------------------------------------------------
# Hold on the stage's own extraction
# -----------------------------------------------------------------------------
# The clones change clock loads and the buffers change data paths, and no
# stage after this one repairs hold: R54's top rested on +0.0009 ns after it.
# The routed result is extracted again, and a hold repair bounded in cells
# and held to the setup margin runs on it. Its cells are legalised with
# every other cell locked and their nets routed again.
if {[setting ECO_FINAL_HOLD_MARGIN] > 0} {
    set before_hold [file rootname $::env(OUTPUT)]_before_hold.odb
    save_stage $before_hold
    set spef_hold [file rootname $::env(OUTPUT)]_hold
    exec env INPUT=$before_hold SPEF_PREFIX=$spef_hold openroad -no_init -no_splash -exit \
        [file dirname [info script]]/extract.tcl > [report_file [setting ECO_TAG]_hold_extract.log] 2>@ stderr
    foreach {corner scale} [setting CORNER_CAPACITANCE] {
        read_spef -corner $corner ${spef_hold}_$corner.spef
    }
    # The budgets keep the registers chosen on the first extraction, since
    # OpenSTA can't replace an input delay that has a reference pin. The log
    # says whether a clock's nearest register to its mean arrival changed.
    foreach clock [all_clocks] {
        set name [sta::get_name $clock]
        set before [lmap key [array names ::clock_arrival::chosen $name,*] {lindex [split $key ,] 1}]
        if {[catch {at_mean_arrival $name} words] || [llength $words] < 4} {
            continue
        }
        set now [sta::get_full_name [lindex $words 3]]
        if {$now in $before} {
            puts "eco_limits: port budgets of $name still from $now"
        } else {
            puts "eco_limits: port budgets of $name from [join $before], nearest the mean is now $now"
        }
    }
    foreach name [setting HELD_PORTS] {
        unset_case_analysis [get_ports $name]
    }
    puts "eco_limits: hold before the repair [sta::format_time [sta::worst_slack_cmd min] 4] ns"
    global_route -start_incremental
    repair_timing -hold -hold_margin [setting ECO_FINAL_HOLD_MARGIN] -setup_margin [setting SETUP_MARGIN] \
        -max_buffer_percent [setting ECO_FINAL_HOLD_CELLS] -max_utilization [setting MAX_UTILIZATION]
    foreach name [setting HELD_PORTS] {
        set_case_analysis 0 [get_ports $name]
    }
    legalise_new_cells
    global_route {*}$finish
    lassign [new_cell_nets $old_cells] fresh ignored
    puts "eco_limits: hold repair added [llength [lsort -unique $fresh]] nets of new cells"
    route_again {} hold
}

if {![design_is_routed]} {
    error "the design has unrouted nets"
}
save_stage $::env(OUTPUT)
mark "saved"
