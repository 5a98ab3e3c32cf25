# =============================================================================
# gplace.tcl                   Port buffers and global placement
# =============================================================================

source [file dirname [info script]]/common.tcl

load_stage $::env(INPUT)
set_dont_use [setting DONT_USE]
set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER]
set_global_routing_layer_adjustment [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER] [setting LAYER_ADJUSTMENT]

# -----------------------------------------------------------------------------
# Ties
# -----------------------------------------------------------------------------
foreach pin {sg13g2_tiehi/L_HI sg13g2_tielo/L_LO} {
    repair_tie_fanout -separation [setting TIE_SEPARATION] [lindex [get_lib_pins */$pin] 0]
}

# -----------------------------------------------------------------------------
# Port buffers
# -----------------------------------------------------------------------------
# Every switching port gets its own buffer next to the pin. Ports held by case
# analysis are skipped by buffer_ports, so they get one by insert_buffer.
buffer_ports -buffer_cell [setting PORT_BUFFER]
foreach name [setting HELD_PORTS] {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "held port $name has no net"
    }
    # Without explicit names insert_buffer crashes on a flat netlist
    insert_buffer -net $name -buffer_cell [setting PORT_BUFFER] \
        -buffer_name ${name}_port_buffer -net_name ${name}_buffered
}

# -----------------------------------------------------------------------------
# Global placement
# -----------------------------------------------------------------------------
set options [list -density [setting PLACE_DENSITY] \
                  -pad_left [setting CELL_PADDING] -pad_right [setting CELL_PADDING]]
if {[setting TIMING_DRIVEN]} {
    lappend options -timing_driven
}
if {[setting ROUTABILITY_DRIVEN]} {
    lappend options -routability_driven
}
lappend options {*}[setting GPL_OPTIONS]
global_placement {*}$options

# With FIXED_FOR_GPLACE the cells that the floorplan stage fixed for the
# global placer become movable again, so that the later legalizations may
# shift one that a repair sized up.
if {[info exists ::cfg(FIXED_FOR_GPLACE)] && [setting FIXED_FOR_GPLACE]} {
    set released 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
            $inst setPlacementStatus PLACED
            incr released
        }
    }
    puts "$released cells fixed for global placement released"
}

estimate_parasitics -placement
report_design_area
global_connect
save_stage $::env(OUTPUT)
