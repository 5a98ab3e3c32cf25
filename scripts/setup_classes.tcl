# =============================================================================
# setup_classes.tcl            Setup misses of a routed level, by class
# =============================================================================
# Reads a routed database (DB) with the extraction of its ECO pass (SPEF, the
# prefix before _slow.spef and _fast.spef), or with SPEF empty a database
# with a global route and its estimate, under the functional constraints
# with propagated clocks,
# scan enable held at 0, and lists every endpoint short of 0 ns (one path
# each) in OUT, then the count and worst slack of each class: the endpoint
# register's output net against the startpoint register's, bit indices cut.
# A listing, not a check: it stops on a missing file.

source [file dirname [info script]]/../flow/common.tcl
load_stage $::env(DB)
# The constraints propagate the clocks only once the tree is built, as in the
# ECO stage.
set ::clock_tree_built 1
read_constraints
if {$::env(SPEF) ne ""} {
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(SPEF)_$corner.spef
    }
} elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
} else {
    error "setup_classes: no SPEF given and the database holds no global route"
}
set_case_analysis 0 [get_ports scan_en]

proc output_net {pin} {
    set db [sta::sta_to_db_pin $pin]
    if {$db ne "NULL"} {
        set q [[$db getInst] findITerm Q]
        if {$q ne "NULL" && [$q getNet] ne "NULL"} {
            return [[$q getNet] getName]
        }
    }
    return [get_full_name $pin]
}

set handle [open $::env(OUT) w]
set count [dict create]
set worst [dict create]
foreach path [find_timing_paths -path_delay max -slack_max 0.0 -group_path_count 1000000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$slack >= 0.0} continue
    set end [output_net [get_property $path endpoint]]
    set start [output_net [get_property $path startpoint]]
    puts $handle "[format %.3f $slack] [get_full_name [get_property $path endpoint]] $end <- $start"
    regsub -all {\\?\[[0-9]+\\?\]} "$end <- $start" {} class
    dict incr count $class
    if {![dict exists $worst $class] || $slack < [dict get $worst $class]} {
        dict set worst $class $slack
    }
}
puts $handle ""
puts $handle "class summary: endpoints, worst slack (ns), endpoint <- startpoint"
foreach class [lsort -command {apply {{a b} {expr {[dict get $::worst $a] < [dict get $::worst $b] ? -1 : 1}}}} [dict keys $count]] {
    puts $handle [format "%6d %9.3f  %s" [dict get $count $class] [dict get $worst $class] $class]
}
close $handle
puts "setup_classes: [tcl::mathop::+ 0 {*}[dict values $count]] endpoints short in [dict size $count] classes, written to $::env(OUT)"
