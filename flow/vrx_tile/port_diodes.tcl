# =============================================================================
# port_diodes.tcl              Antenna diodes at the tile's link inputs
# =============================================================================

# A link from one tile to the next is one net in the flat layout: the driver
# in tile k, its wire to the east pin, the 10 um Metal3 crossing, and tile
# k+1's wire from its west pin to the gates. Neither tile's router sees the
# other's wire, and a driver that the net reaches only over a higher metal
# does not protect the gate while the lower layers are etched. The kit's
# antenna deck, made strict on that point as 'signoff help closing' gives it
# (section ihp-sg13g2), flagged 140 gate polygons in the top's GDS of R51,
# 100 over the ratio of 220, all at the five tile-to-tile boundaries. One
# diode beside each west and east input pin, inside the tile, joins every
# such gate to a diffusion through the pin's own layers. The north inputs
# come from the top, whose hook puts a diode beside each of them.
set diode_master [[ord::get_db] findMaster [setting PORT_DIODE]]
if {$diode_master eq "NULL"} {
    error "cell [setting PORT_DIODE] is not in the library"
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set diode_width [$diode_master getWidth]
set port_diodes 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} {
        continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL RESET SCAN TIEOFF}} {
        continue
    }
    set pins [$bterm getBPins]
    if {[llength $pins] != 1} {
        error "port [$bterm getName] has [llength $pins] pins"
    }
    set box [[lindex $pins 0] getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box xMax] <= [$core xMin]} {
        set x [$core xMin]
    } elseif {[$box xMin] >= [$core xMax]} {
        set x [expr {[$core xMax] - $diode_width}]
    } else {
        continue
    }
    set inst [odb::dbInst_create $block $diode_master port_diode_$port_diodes]
    incr port_diodes
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
}
if {$port_diodes == 0} {
    error "no west or east input pin found for a diode"
}
puts "port diodes: $port_diodes"

detailed_placement -max_displacement [setting DETAIL_MAX_DISPLACEMENT]
global_connect
check_placement
