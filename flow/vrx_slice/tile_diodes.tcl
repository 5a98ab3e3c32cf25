# =============================================================================
# tile_diodes.tcl              Antenna diodes where top wires meet the tiles
# =============================================================================

# The tile's abstract carries no antenna values, so the router cannot judge a
# top wire that ends on a gate inside a tile, nor a tile output that drives a
# long top wire. A diode is placed beside every tile input that the top drives
# and beside every top gate that a tile drives. Links between neighbouring
# tiles cross only the 10 um channel and get none here: each tile puts a
# diode beside its own west and east input pins (flow/vrx_tile/port_diodes.tcl).
set diode_master [[ord::get_db] findMaster [setting TILE_DIODE]]
if {$diode_master eq "NULL"} {
    error "cell [setting TILE_DIODE] is not in the library"
}
set tile_master [setting TILE_MASTER]
set diode_count 0

proc add_diode {net x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $::diode_master tile_diode_$::diode_count]
    incr ::diode_count
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
}

proc tile_driven {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[$iterm getInst] getMaster] eq $::tile_master_handle} {
            return 1
        }
    }
    return 0
}

set block [ord::get_db_block]
set tile_master_handle [[ord::get_db] findMaster $tile_master]
set step [ord::microns_to_dbu 2.0]
foreach tile [$block getInsts] {
    if {[$tile getMaster] ne $tile_master_handle} {
        continue
    }
    set box [$tile getBBox]
    foreach iterm [$tile getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL RESET SCAN TIEOFF}} {
            continue
        }

        # Tile input driven by the top
        if {[$iterm isInputSignal] && ![tile_driven $net]} {
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                continue
            }
            if {$x <= [$box xMin]} {
                set x [expr {[$box xMin] - $step}]
            } elseif {$x >= [$box xMax]} {
                set x [expr {[$box xMax] + $step / 4}]
            } elseif {$y >= [$box yMax]} {
                set y [expr {[$box yMax] + $step / 4}]
            }
            add_diode $net $x $y
            continue
        }

        # Top gates driven by the tile
        if {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                set inst [$load getInst]
                if {![$load isInputSignal] || [[$inst getMaster] isBlock]} {
                    continue
                }
                lassign [$inst getLocation] x y
                add_diode $net $x $y
            }
        }
    }
}
puts "tile diodes: $diode_count"

detailed_placement -max_displacement [setting DETAIL_MAX_DISPLACEMENT]
global_connect
check_placement
