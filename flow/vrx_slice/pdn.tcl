# =============================================================================
# pdn.tcl                      Receiver slice power grid
# =============================================================================

lassign [setting M4_STRAP]     m4_width m4_pitch m4_offset
lassign [setting M5_STRAP]     m5_width m5_pitch m5_offset
lassign [setting TM1_STRAP]    tm1_width tm1_pitch tm1_offset
lassign [setting SOUTH_RAM_M5] ram_m5_width ram_m5_pitch ram_m5_offset

set block [ord::get_db_block]
set core_x [expr {[[$block getCoreArea] xMin] / 1000.0}]
set cof_rams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq [setting COF_RAM]} {
        lappend cof_rams $inst
    }
}

# -----------------------------------------------------------------------------
# TopMetal1 pitch over the coefficient RAMs
# -----------------------------------------------------------------------------
# A turned RAM's VDD! covers only a band of 38.8 um along its pin edge.
# Without a strap of its own for each band (COF_VDD_BAND below), the
# TopMetal1 straps are laid so that a VDD strap runs over the middle of that
# band on every RAM, which needs the RAM pitch to be a whole number of strap
# pitches.
if {![info exists ::cfg(COF_VDD_BAND)]} {
    set bands {}
    foreach inst $cof_rams {
        lappend bands [expr {[[$inst getBBox] xMax] / 1000.0 - 38.825 / 2}]
    }
    set bands [lsort -real $bands]
    set tm1_offset [format %.2f [expr {fmod([lindex $bands 0] - $core_x, $tm1_pitch)}]]
    foreach band $bands {
        set off [expr {fmod($band - $core_x - $tm1_offset, $tm1_pitch)}]
        if {min($off, $tm1_pitch - $off) > 1.0} {
            error "the TopMetal1 pitch $tm1_pitch does not bring a VDD strap over the band at $band um"
        }
    }
}

# -----------------------------------------------------------------------------
# Own regions
# -----------------------------------------------------------------------------
# The TopMetal1 straps are the block's supply pins. They run over the whole
# block and join the tiles' and the top's own Metal5.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1    -width [setting RAIL_WIDTH] -followpins
add_pdn_stripe -grid core -layer Metal4    -width $m4_width  -pitch $m4_pitch  -offset $m4_offset
add_pdn_stripe -grid core -layer Metal5    -width $m5_width  -pitch $m5_pitch  -offset $m5_offset
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch -offset $tm1_offset -starts_with POWER
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# -----------------------------------------------------------------------------
# VDD straps over the coefficient RAMs' pin bands
# -----------------------------------------------------------------------------
# With COF_VDD_BAND each band gets a VDD strap of its own, in the widest part
# of the band that keeps clear of the block's straps, so that the channel
# widths are free of the strap pitch. The grid generator drops a strap that
# overlaps another of the same grid, even of the same net.
if {[info exists ::cfg(COF_VDD_BAND)]} {
    set band_depth [setting COF_VDD_BAND]
    set clearance [expr {$tm1_width / 2 + [setting TM1_SPACING]}]
    foreach inst $cof_rams {
        set east [expr {[[$inst getBBox] xMax] / 1000.0}]
        set pieces [list [list [expr {$east - $band_depth}] $east]]
        set first [expr {$core_x + $tm1_offset - $tm1_pitch}]
        for {set strap $first} {$strap < $east + $tm1_pitch} {set strap [expr {$strap + $tm1_pitch / 2}]} {
            set cut {}
            foreach piece $pieces {
                lassign $piece low high
                if {$strap + $clearance <= $low || $strap - $clearance >= $high} {
                    lappend cut $piece
                    continue
                }
                if {$strap - $clearance > $low} {
                    lappend cut [list $low [expr {$strap - $clearance}]]
                }
                if {$strap + $clearance < $high} {
                    lappend cut [list [expr {$strap + $clearance}] $high]
                }
            }
            set pieces $cut
        }
        set best {}
        foreach piece $pieces {
            lassign $piece low high
            if {$best eq "" || $high - $low > [lindex $best 1] - [lindex $best 0]} {
                set best $piece
            }
        }
        lassign $best low high
        set width [expr {min([setting COF_VDD_STRAP], floor(($high - $low) / 0.02) * 0.02)}]
        if {$width < [setting COF_VDD_STRAP_MIN]} {
            error "[$inst getName]: only [format %.2f [expr {$high - $low}]] um of its VDD! band is clear of the straps"
        }
        set centre [expr {($low + $high) / 2}]
        add_pdn_stripe -grid core -layer TopMetal1 -width $width -pitch $tm1_pitch \
            -offset [format %.2f [expr {$centre - $core_x}]] -number_of_straps 1 -nets VDD
        puts "[$inst getName]: VDD strap of [format %.2f $width] um at x = [format %.2f $centre] um"
    }
}

# -----------------------------------------------------------------------------
# Tiles
# -----------------------------------------------------------------------------
# The halos fill the channels between tiles, which hold no cells and so get
# none of the block's own grid.
set side [expr {[setting TILE_CHANNEL] / 2 + 0.2}]
define_pdn_grid -name tiles -macro -cells vrx_tile -grid_over_pg_pins -halo [list $side 0 $side 0]
add_pdn_connect -grid tiles -layers {Metal5 TopMetal1}

# -----------------------------------------------------------------------------
# Coefficient RAMs, turned
# -----------------------------------------------------------------------------
# Turned, their Metal4 supply stripes run east-west under the block's
# TopMetal1 straps. Stacked vias join the two where they cross; their Metal5
# pads are one cut row tall and capture.py moves them onto the Metal5
# tracks, so that Metal5 over the RAMs, the only east-west layer there,
# keeps its tracks for signals. The TopMetal1 pitch above puts a VDD strap
# over each RAM's VDD! band.
define_pdn_grid -name cof_rams -macro -cells [setting COF_RAM] -grid_over_boundary -halo {0 0 0 0}
add_pdn_connect -grid cof_rams -layers {Metal4 TopMetal1} -max_rows 1

# -----------------------------------------------------------------------------
# South RAMs, mirrored
# -----------------------------------------------------------------------------
# Their stripes run north-south, so a Metal5 macro grid crosses them and
# reaches the block's TopMetal1 straps.
define_pdn_grid -name south_rams -macro -cells [list [setting ERR_RAM] [setting BITS_RAM]] -grid_over_boundary -halo {2 2 2 2}
add_pdn_stripe -grid south_rams -layer Metal5 -width $ram_m5_width -pitch $ram_m5_pitch -offset $ram_m5_offset
add_pdn_connect -grid south_rams -layers {Metal4 Metal5}
add_pdn_connect -grid south_rams -layers {Metal5 TopMetal1}
