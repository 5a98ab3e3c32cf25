# =============================================================================
# ram_ties.tcl                 Tie cells beside the RAMs' tied inputs
# =============================================================================

# A tie cell's output diffusion is larger than the 0.16 um2 that the antenna
# deck takes for a diode, but protects the RAM's gate only from the layer at
# which its route reaches the pin. Each tied RAM input therefore gets its own
# tie cell at the nearest free site beside the pin.
set ram_masters [lmap name {COF_RAM ERR_RAM BITS_RAM} {setting $name}]
set tie_masters [setting TIE_CELLS]
set halo [ord::microns_to_dbu [setting MACRO_HALO]]
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Tied RAM inputs
# -----------------------------------------------------------------------------
set ram_ties_moved 0
set ram_ties_added 0
foreach ram [$block getInsts] {
    if {[[$ram getMaster] getName] ni $ram_masters} {
        continue
    }
    set box [$ram getBBox]
    set handled 0
    foreach iterm [$ram getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net isSpecial]} {
            continue
        }
        set tie_pin NULL
        foreach other [$net getITerms] {
            if {[[[$other getInst] getMaster] getName] in $tie_masters && [$other isOutputSignal]} {
                set tie_pin $other
            }
        }
        lassign [$iterm getAvgXY] found x y
        if {$tie_pin eq "NULL" || !$found} {
            continue
        }

        # A tie shared with other loads stays, and the pin gets a copy
        set tie [$tie_pin getInst]
        set master [$tie getMaster]
        if {[llength [$net getITerms]] > 2 || [llength [$net getBTerms]] > 0} {
            set tie [odb::dbInst_create $block $master ram_tie_$ram_ties_added]
            set tie_net [odb::dbNet_create $block ram_tie_net_$ram_ties_added]
            $iterm disconnect
            $iterm connect $tie_net
            [$tie findITerm [[$tie_pin getMTerm] getName]] connect $tie_net
            incr ram_ties_added
        } else {
            incr ram_ties_moved
        }

        # Nearest edge, then one halo out
        set width  [$master getWidth]
        set height [$master getHeight]
        set edges [list [expr {$x - [$box xMin]}] west [expr {[$box xMax] - $x}] east \
                        [expr {$y - [$box yMin]}] south [expr {[$box yMax] - $y}] north]
        switch [lindex [lsort -stride 2 -integer -index 0 $edges] 1] {
            west  { set x [expr {[$box xMin] - $halo - $width}];  set y [expr {$y - $height / 2}] }
            east  { set x [expr {[$box xMax] + $halo}];           set y [expr {$y - $height / 2}] }
            south { set y [expr {[$box yMin] - $halo - $height}]; set x [expr {$x - $width / 2}] }
            north { set y [expr {[$box yMax] + $halo}];           set x [expr {$x - $width / 2}] }
        }
        $tie setPlacementStatus PLACED
        $tie setLocation $x $y
        incr handled
    }
    puts "ram ties: [$ram getName] ([[$ram getMaster] getName]) $handled"
}
if {$ram_ties_moved + $ram_ties_added == 0} {
    error "no RAM input tied by [join $tie_masters {, }] found"
}
puts "ram ties: $ram_ties_moved moved, $ram_ties_added added"

# -----------------------------------------------------------------------------
# Legalisation
# -----------------------------------------------------------------------------
detailed_placement -max_displacement [setting DETAIL_MAX_DISPLACEMENT]
global_connect
check_placement
