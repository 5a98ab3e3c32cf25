# =============================================================================
# trunk.tcl                    Core clock trunk of the slice top level
# =============================================================================

# core_clk enters at the middle of the west edge, climbs the west strip and
# runs east in the north margin to the middle of the tile row. There it splits
# into two branches of equal length, each ending above the middle tile of its
# half, and each branch feeds three taps, one above each tile's clock pin.
# The top's own registers (one tap for each column of the RAM strip, and one
# east of the tiles) and the RAMs hang on taps of their own, whose trees the
# tree builder makes. balance_trunk then pads the taps with delay cells:
# the six tile pins to the latest of them, the top's registers to a tile's
# internal insertion later, and each RAM clock pin earlier by its own offset.

proc trunk_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "cell $name is not in the library"
    }
    return $master
}

proc trunk_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

# A buffer at (x, y) in DBU, snapped to the site grid and the nearest row.
proc trunk_buffer {name master x y input output} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set site [[lindex [$block getRows] 0] getSite]
    set height [$site getHeight]
    set width [$site getWidth]
    set x [expr {[$core xMin] + (($x - [$core xMin]) / $width) * $width}]
    set y [expr {[$core yMin] + (($y - [$core yMin]) / $height) * $height}]
    set inst [odb::dbInst_create $block [trunk_master $master] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output_pin [$inst findITerm X]
    if {$output_pin eq "NULL"} {
        set output_pin [$inst findITerm Y]
    }
    $output_pin connect $output
    return $inst
}

# A chain of buffers from (x0, y0) to (x1, y1), one every TRUNK_STEP, and at
# least one. Returns the net at its far end.
proc trunk_chain {prefix net x0 y0 x1 y1 {count 0}} {
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$count == 0} {
        set count [expr {max(1, int(ceil(double($length) / [ord::microns_to_dbu [setting TRUNK_STEP]])))}]
    }
    for {set index 1} {$index <= $count} {incr index} {
        set x [expr {$x0 + ($x1 - $x0) * $index / $count}]
        set y [expr {$y0 + ($y1 - $y0) * $index / $count}]
        set next [trunk_net ${prefix}_$index]
        trunk_buffer ${prefix}_buf_$index [setting TRUNK_BUFFER] $x $y $net $next
        set net $next
    }
    return $net
}

proc build_trunk {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set port [$block findBTerm [setting TRUNK_CLOCK]]
    if {$port eq "NULL"} {
        error "no port [setting TRUNK_CLOCK]"
    }
    set root [$port getNet]

    # Sinks by kind
    set tiles {}
    set rams {}
    set logic {}
    foreach iterm [$root getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master getName] eq [setting TRUNK_TILE]} {
            lappend tiles [list [lindex [$iterm getAvgXY] 1] $iterm]
        } elseif {[$master isBlock]} {
            lappend rams $iterm
        } else {
            lappend logic $iterm
        }
    }
    if {[llength $tiles] != 6} {
        error "[llength $tiles] tile clock pins on [$root getName], the plan has 6"
    }

    # Falling-edge registers
    # The RAMs' pin registers hang on one inverter in the netlist. It is
    # replaced by an inverter in each west column, fed by the column's tap,
    # so that no inverted tree spans the RAM strip.
    set inverted {}
    set inverter_master ""
    set kept {}
    foreach iterm $logic {
        set inst [$iterm getInst]
        if {![regexp {^sg13g2_inv_} [[$inst getMaster] getName]]} {
            lappend kept $iterm
            continue
        }
        set output [[$inst findITerm Y] getNet]
        foreach load [$output getITerms] {
            if {[$load isInputSignal]} {
                lappend inverted $load
            }
        }
        set inverter_master [[$inst getMaster] getName]
        foreach pin [$inst getITerms] {
            $pin disconnect
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
    }
    set logic $kept
    foreach iterm $inverted {
        $iterm disconnect
    }
    set tiles [lsort -integer -index 0 $tiles]
    set tile_west [[[[lindex $tiles 0 1] getInst] getBBox] xMin]
    set tile_east [[[[lindex $tiles 5 1] getInst] getBBox] xMax]
    foreach entry $tiles {
        [lindex $entry 1] disconnect
    }
    foreach iterm [concat $rams $logic] {
        $iterm disconnect
    }

    # West strip and north margin
    set height [[[lindex [$block getRows] 0] getSite] getHeight]
    set y_trunk [expr {[$core yMax] - [setting TRUNK_ROW] * $height}]
    set pin [$port getBBox]
    set y_pin [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set x_west [expr {[$core xMin] + [ord::microns_to_dbu [setting TRUNK_WEST_OFFSET]]}]
    set start [trunk_net clk_trunk_root]
    trunk_buffer clk_trunk_root_buf [setting TRUNK_ROOT_BUFFER] $x_west $y_pin $root $start
    set climb [trunk_chain clk_trunk_climb $start $x_west $y_pin $x_west $y_trunk]

    # East along the margin to the middle of the tile row, leaving a tap for
    # the RAMs and one for the top's west registers on the way
    set pin_x {}
    foreach entry $tiles {
        lappend pin_x [lindex $entry 0]
    }
    set x_mid [expr {([lindex $pin_x 2] + [lindex $pin_x 3]) / 2}]
    set x_ram [expr {[centre_x $rams]}]
    set x_logic [expr {[centre_x $logic $tile_west]}]
    set x_first [expr {min($x_ram, $x_logic)}]
    set x_second [expr {max($x_ram, $x_logic)}]
    set net_first [trunk_chain clk_trunk_a $climb $x_west $y_trunk $x_first $y_trunk]
    set net_second [trunk_chain clk_trunk_b $net_first $x_first $y_trunk $x_second $y_trunk]
    set net_mid [trunk_chain clk_trunk_c $net_second $x_second $y_trunk $x_mid $y_trunk]
    if {$x_ram <= $x_logic} {
        set ram_source $net_first
        set logic_source $net_second
    } else {
        set ram_source $net_second
        set logic_source $net_first
    }

    # Two branches of equal length
    set x_left [lindex $pin_x 1]
    set x_right [lindex $pin_x 4]
    set count [expr {max(1, int(ceil(double($x_mid - $x_left) / [ord::microns_to_dbu [setting TRUNK_STEP]])))}]
    set left [trunk_chain clk_branch_w $net_mid $x_mid $y_trunk $x_left $y_trunk $count]
    set right [trunk_chain clk_branch_e $net_mid $x_mid $y_trunk $x_right $y_trunk $count]

    # Tile taps
    for {set index 0} {$index < 6} {incr index} {
        set source [expr {$index < 3 ? $left : $right}]
        set net [trunk_net clk_tile$index]
        trunk_buffer clk_tile${index}_tap [setting TAP_BUFFER] [lindex $pin_x $index] $y_trunk $source $net
        [lindex $tiles $index 1] connect $net
    }

    # Taps of the top's own trees
    # The RAMs hang on a spine across the RAM strip, with one tap above each
    # RAM's clock pin, so that each can be padded on its own.
    set spine [trunk_net clk_ram]
    trunk_buffer clk_ram_spine [setting TRUNK_BUFFER] $x_ram $y_trunk $ram_source $spine
    set index 0
    # A RAM's tap stands at its clock pin, and a buffer every RAM_DROP_STEP
    # brings the spine down to it. A single tap in the margin drove up to
    # 1 mm of wire to the south RAMs, whose clock slew then reached 2.7 ns.
    foreach iterm [lsort -command compare_x $rams] {
        lassign [$iterm getAvgXY] found x y
        set net [trunk_net clk_ram$index]
        set drop [expr {abs($y_trunk - $y)}]
        set count [expr {int(ceil(double($drop) / [ord::microns_to_dbu [setting RAM_DROP_STEP]]))}]
        set feed $spine
        if {$count > 1} {
            set feed [trunk_chain clk_ram${index}_drop $spine $x $y_trunk $x $y [expr {$count - 1}]]
        }
        trunk_buffer clk_ram${index}_tap [setting TAP_BUFFER] $x $y $feed $net
        $iterm connect $net
        incr index
    }
    set trees {}

    # The top's registers west of the last tile spread over 3 mm of the RAM
    # strip. On one tap their tree came out with 1.2 ns between its earliest
    # and latest leaves (R17): the tree builder had put a branch buffer in one
    # RAM channel and its six leaf buffers 1.35 mm away beyond the next RAM.
    # They now hang on one tap for each column of WEST_COLUMN um. Each tap stands at the register nearest its column's
    # centre of gravity, fed from a spine in the north margin by a run along
    # the margin and a drop, so that each tree is small and each is padded
    # to the same target on its own.
    set east_net [trunk_net clk_east]
    set west_logic $inverted
    set east_logic {}
    foreach iterm $logic {
        if {[lindex [$iterm getAvgXY] 1] > $tile_east} {
            $iterm connect $east_net
            lappend east_logic $iterm
        } else {
            lappend west_logic $iterm
        }
    }
    # Columns are centred on the channels between the coefficient RAMs: their
    # edges run through the middles of the RAMs, which hold no register, so
    # that no tree has to reach around a RAM.
    set ram_centres {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq [setting COF_RAM]} {
            set box [$inst getBBox]
            lappend ram_centres [expr {([$box xMin] + [$box xMax]) / 2}]
        }
    }
    if {![llength $ram_centres]} {
        error "no [setting COF_RAM] to align the west columns with"
    }
    set columns [west_columns $west_logic [tcl::mathfunc::min {*}$ram_centres]]
    if {[llength $columns] > 7} {
        error "[llength $columns] west columns, more than one spine buffer can drive"
    }
    set west_spine [trunk_net clk_west_spine]
    trunk_buffer clk_west_spine_buf [setting TRUNK_BUFFER] $x_logic $y_trunk $logic_source $west_spine
    set index 0
    foreach column $columns {
        lassign [nearest_sink $column] x_tap y_tap
        set feed $west_spine
        if {abs($x_tap - $x_logic) > [ord::microns_to_dbu [setting RAM_DROP_STEP]]} {
            set feed [trunk_chain clk_west${index}_run $feed $x_logic $y_trunk $x_tap $y_trunk]
        }
        set drop [expr {abs($y_trunk - $y_tap)}]
        set count [expr {int(ceil(double($drop) / [ord::microns_to_dbu [setting RAM_DROP_STEP]]))}]
        if {$count > 1} {
            set feed [trunk_chain clk_west${index}_drop $feed $x_tap $y_trunk $x_tap $y_tap [expr {$count - 1}]]
        }
        set net [trunk_net clk_west$index]
        trunk_buffer clk_west${index}_tap [setting TAP_BUFFER] $x_tap $y_tap $feed $net
        set falling {}
        foreach iterm $column {
            if {$iterm in $inverted} {
                lappend falling $iterm
            } else {
                $iterm connect $net
            }
        }
        lappend trees clk_west$index
        # The inverter takes the clock ahead of the tap, so that it is padded
        # to the registers' target on its own.
        if {[llength $falling]} {
            lassign [nearest_sink $falling] x_inv y_inv
            set inverse [trunk_net clk_west${index}_inverse]
            set inst [trunk_buffer clk_west${index}_inverter $inverter_master $x_inv $y_inv $feed $inverse]
            foreach iterm $falling {
                $iterm connect $inverse
            }
            lappend trees clk_west${index}_inverse
        }
        incr index
    }
    if {[llength $east_logic]} {
        set x_east [centre_x $east_logic]
        set feed [trunk_chain clk_trunk_e $right $x_right $y_trunk $x_east $y_trunk]
        trunk_buffer clk_east_tap [setting TAP_BUFFER] $x_east $y_trunk $feed $east_net
        lappend trees clk_east
    } else {
        odb::dbNet_destroy $east_net
    }

    # The AHB clock gets a tree of its own from its port
    foreach name [setting LOCAL_CLOCKS] {
        set port [$block findBTerm $name]
        if {$port eq "NULL" || [$port getNet] eq "NULL"} {
            error "no net on clock port $name"
        }
        lappend trees [[$port getNet] getName]
    }

    # Registers behind the top's clock gates get trees of their own
    foreach inst [$block getInsts] {
        set gclk [$inst findITerm GCLK]
        if {$gclk ne "NULL" && [$gclk getNet] ne "NULL"} {
            lappend trees [[$gclk getNet] getName]
        }
    }
    return $trees
}

proc compare_x {first second} {
    return [expr {[lindex [$first getAvgXY] 1] - [lindex [$second getAvgXY] 1]}]
}

proc centre_x {iterms {limit ""}} {
    set total 0.0
    set count 0
    foreach iterm $iterms {
        set x [lindex [$iterm getAvgXY] 1]
        if {$limit ne "" && $x > $limit} {
            continue
        }
        set total [expr {$total + $x}]
        incr count
    }
    if {$count == 0} {
        error "no sinks to centre a tap on"
    }
    return [expr {int($total / $count)}]
}

# Sinks in columns of WEST_COLUMN um whose edges lie at x_edge and every
# WEST_COLUMN from it. A column with fewer than WEST_COLUMN_MIN sinks joins
# its western neighbour (the first, its eastern one).
proc west_columns {iterms x_edge} {
    set width [ord::microns_to_dbu [setting WEST_COLUMN]]
    set bins [dict create]
    foreach iterm $iterms {
        set x [lindex [$iterm getAvgXY] 1]
        dict lappend bins [expr {int(floor(double($x - $x_edge) / $width))}] $iterm
    }
    set columns {}
    foreach key [lsort -integer [dict keys $bins]] {
        lappend columns [dict get $bins $key]
    }
    set merged {}
    foreach column $columns {
        if {[llength $merged] && [llength $column] < [setting WEST_COLUMN_MIN]} {
            lset merged end [concat [lindex $merged end] $column]
        } else {
            lappend merged $column
        }
    }
    if {[llength $merged] > 1 && [llength [lindex $merged 0]] < [setting WEST_COLUMN_MIN]} {
        set merged [lreplace $merged 0 1 [concat [lindex $merged 0] [lindex $merged 1]]]
    }
    return $merged
}

# The place of the sink nearest the sinks' centre of gravity, in DBU
proc nearest_sink {iterms} {
    set sx 0.0
    set sy 0.0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    set cx [expr {$sx / [llength $iterms]}]
    set cy [expr {$sy / [llength $iterms]}]
    set best ""
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set place [list $x $y]
        }
    }
    return $place
}

# -----------------------------------------------------------------------------
# Balance
# -----------------------------------------------------------------------------
proc pin_arrival {pin} {
    return [get_property [get_pins $pin] arrival_max_rise]
}

# Put one delay cell in front of the tap buffer.
proc pad_tap {tap master} {
    set block [ord::get_db_block]
    set inst [$block findInst $tap]
    set input [[$inst findITerm A] getNet]
    set index 0
    while {[$block findNet ${tap}_pad$index] ne "NULL"} {
        incr index
    }
    set net [trunk_net ${tap}_pad$index]
    [$inst findITerm A] disconnect
    [$inst findITerm A] connect $net
    set location [$inst getLocation]
    trunk_buffer ${tap}_pad${index}_cell $master [lindex $location 0] [lindex $location 1] $input $net
}

proc settle {} {
    set ::clock_tree_built 1
    read_constraints
    estimate_parasitics -placement
}

# Pads a tap until the arrival that measure returns reaches the target.
proc pad_to {tap target measure} {
    set cells [setting PAD_CELLS]
    for {set round 0} {$round < [setting PAD_ROUNDS]} {incr round} {
        set short [expr {$target - [{*}$measure]}]
        if {$short < [setting PAD_TOLERANCE]} {
            return $short
        }
        set chosen [lindex $cells end-1]
        foreach {master delay} $cells {
            if {$delay <= $short} {
                set chosen $master
                break
            }
        }
        pad_tap $tap $chosen
        settle
    }
    return [expr {$target - [{*}$measure]}]
}

# -----------------------------------------------------------------------------
# Local clock leaves
# -----------------------------------------------------------------------------
# The tree builder leaves the leaf buffers of a widely spread local clock on
# its H-tree's branch points, up to 650 um from their registers, and some of
# its clusters hold a register from the far side of the block (R24). Those
# leaf nets break the clock slew limit. Each register further than LEAF_PULL
# from its leaf buffer's cluster moves to the nearest other leaf of the same
# clock that has room, and each leaf buffer is then placed at the centre of
# its registers before the trees are legalized again. The leaves of one clock
# hang on one undivided tree, so any leaf can clock any of its registers.
proc sink_centre {iterms {median 0}} {
    set xs [lsort -real [lmap iterm $iterms {lindex [$iterm getAvgXY] 1}]]
    set ys [lsort -real [lmap iterm $iterms {lindex [$iterm getAvgXY] 2}]]
    if {$median} {
        set middle [expr {[llength $xs] / 2}]
        return [list [lindex $xs $middle] [lindex $ys $middle]]
    }
    return [list [expr {([lindex $xs 0] + [lindex $xs end]) / 2}] [expr {([lindex $ys 0] + [lindex $ys end]) / 2}]]
}

proc sink_distance {point iterm} {
    lassign [$iterm getAvgXY] found x y
    return [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
}

proc local_leaves {clock} {
    set leaves {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match clkbuf_*_$clock [$inst getName]]} {
            continue
        }
        set output [$inst findITerm X]
        set sinks {}
        foreach iterm [[$output getNet] getITerms] {
            if {$iterm eq $output} {
                continue
            }
            if {[string match clkbuf_* [[$iterm getInst] getName]]} {
                set sinks {}
                break
            }
            lappend sinks $iterm
        }
        if {[llength $sinks]} {
            dict set leaves $inst $sinks
        }
    }
    return $leaves
}

proc pull_local_leaves {} {
    set block [ord::get_db_block]
    set limit [expr {[setting LEAF_PULL] * [$block getDbUnitsPerMicron]}]
    set fanout [setting CTS_CLUSTER_SIZE]
    set regrouped 0
    set moved 0
    foreach clock [setting LOCAL_CLOCKS] {
        set leaves [local_leaves $clock]
        set centres [dict map {inst sinks} $leaves {sink_centre $sinks 1}]
        set counts [dict map {inst sinks} $leaves {llength $sinks}]

        # Regroup
        dict for {inst sinks} $leaves {
            foreach iterm $sinks {
                set own [sink_distance [dict get $centres $inst] $iterm]
                set best $inst
                set best_distance $own
                dict for {other centre} $centres {
                    set gap [sink_distance $centre $iterm]
                    if {$gap < $best_distance && [dict get $counts $other] < $fanout} {
                        set best $other
                        set best_distance $gap
                    }
                }
                if {$best ne $inst && $own - $best_distance > $limit} {
                    $iterm disconnect
                    $iterm connect [[$best findITerm X] getNet]
                    dict incr counts $inst -1
                    dict incr counts $best
                    incr regrouped
                }
            }
        }

        # Place
        dict for {inst sinks} [local_leaves $clock] {
            set master [$inst getMaster]
            lassign [sink_centre $sinks] x y
            set x [expr {int($x - [$master getWidth] / 2)}]
            set y [expr {int($y - [$master getHeight] / 2)}]
            lassign [$inst getLocation] x0 y0
            if {abs($x - $x0) + abs($y - $y0) > $limit} {
                $inst setLocation $x $y
                $inst setPlacementStatus PLACED
                incr moved
            }
        }
    }
    puts "local clock leaves: $regrouped registers regrouped, $moved leaf buffers moved to their registers"
}

proc balance_trunk {} {
    pull_local_leaves
    settle
    set handle [open [report_file trunk_balance.txt] w]

    set arrivals {}
    for {set index 0} {$index < 6} {incr index} {
        lappend arrivals [pin_arrival [tile_pin $index]]
    }
    set latest [tcl::mathfunc::max {*}$arrivals]
    puts $handle [format "tile pins before padding: %s ns" [join [lmap value $arrivals {format %.3f $value}] " "]]
    for {set index 0} {$index < 6} {incr index} {
        pad_to clk_tile${index}_tap $latest [list pin_arrival [tile_pin $index]]
    }
    set arrivals {}
    for {set index 0} {$index < 6} {incr index} {
        lappend arrivals [pin_arrival [tile_pin $index]]
    }
    set latest [tcl::mathfunc::max {*}$arrivals]
    puts $handle [format "tile pins after padding:  %s ns" [join [lmap value $arrivals {format %.3f $value}] " "]]

    set registers [expr {$latest + [tile_insertion]}]
    set targets {}
    for {set index 0} {[[ord::get_db_block] findNet clk_west$index] ne "NULL"} {incr index} {
        lappend targets clk_west${index}_tap clk_west$index $registers leaf_arrival
        if {[[ord::get_db_block] findNet clk_west${index}_inverse] ne "NULL"} {
            lappend targets clk_west${index}_inverter clk_west${index}_inverse $registers inverted_arrival
        }
    }
    for {set index 0} {[[ord::get_db_block] findNet clk_ram$index] ne "NULL"} {incr index} {
        set early [ram_early [ram_master clk_ram$index]]
        lappend targets clk_ram${index}_tap clk_ram$index [expr {$registers - $early}] leaf_arrival
    }
    if {[[ord::get_db_block] findInst clk_east_tap] ne "NULL"} {
        lappend targets clk_east_tap clk_east $registers leaf_arrival
    }
    foreach {tap net target measure} $targets {
        set before [$measure $net]
        pad_to $tap $target [list $measure $net]
        puts $handle [format "%-20s target %.3f ns, mean leaf arrival %.3f before, %.3f after" \
                          $net $target $before [$measure $net]]
    }
    close $handle
}

# RAM_EARLY is one offset for every RAM, or pairs of a RAM master and its own
# offset, in ns before the top's registers.
proc ram_early {master} {
    set offsets [setting RAM_EARLY]
    if {[llength $offsets] == 1} {
        return $offsets
    }
    if {[llength $offsets] % 2 || ![dict exists $offsets $master]} {
        error "RAM_EARLY gives no offset for $master"
    }
    return [dict get $offsets $master]
}

proc ram_master {net_name} {
    foreach iterm [[[ord::get_db_block] findNet $net_name] getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock]} {
            return [$master getName]
        }
    }
    error "$net_name reaches no RAM"
}

# The tile's views carry the mean insertion of its registers at the slow corner
proc tile_insertion {} {
    set handle [open $::env(TILE_CLOCK)]
    set text [read $handle]
    close $handle
    if {![regexp {insertion_ns\s+([0-9.]+)} $text -> value] || $value <= 0.0} {
        error "$::env(TILE_CLOCK) gives no insertion delay of a built tree"
    }
    return $value
}

proc tile_pin {index} {
    foreach iterm [[[ord::get_db_block] findNet clk_tile$index] getITerms] {
        if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            if {[[[$iterm getInst] getMaster] isBlock]} {
                return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            }
        }
    }
    error "clk_tile$index reaches no tile"
}

# Mean arrival at the leaf clock pins below a tap, through the buffers and
# gates that the tree builder and the RTL put there.
proc leaf_pins {net} {
    set leaves {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set output "NULL"
        if {![$master isBlock] && ![$master isSequential]} {
            foreach name {X Y GCLK} {
                set output [$inst findITerm $name]
                if {$output ne "NULL"} {
                    break
                }
            }
        }
        # The falling-edge registers behind an inverter share their column's
        # padding and are left out of its arrival.
        if {$output ne "NULL" && [[$output getMTerm] getName] eq "Y"} {
            continue
        }
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend leaves {*}[leaf_pins [$output getNet]]
        } elseif {$output eq "NULL"} {
            lappend leaves [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
    return $leaves
}

proc leaf_arrival {net_name} {
    set total 0.0
    set count 0
    foreach name [leaf_pins [[ord::get_db_block] findNet $net_name]] {
        set total [expr {$total + [get_property [get_pins $name] arrival_max_rise]}]
        incr count
    }
    if {$count == 0} {
        error "no leaves below $net_name"
    }
    return [expr {$total / $count}]
}

# The falling-edge registers' mean clock insertion: their clock pins rise
# half a period after the port's rising edge.
proc inverted_arrival {net_name} {
    set half [expr {[get_property [get_clocks [setting TRUNK_CLOCK]] period] / 2}]
    return [expr {[leaf_arrival $net_name] - $half}]
}

proc hold_trunk {} {
    set held 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^clk_(trunk|branch|tile[0-9]|ram|west|east)} [$inst getName]]} {
            $inst setPlacementStatus FIRM
            incr held
        }
    }
    puts "$held trunk cells held in place"
}
