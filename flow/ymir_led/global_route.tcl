# Ymir-LED top global routing and repair

utl::set_metrics_stage "globalroute__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(PRE_GLOBAL_ROUTE_TCL)
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

proc gate_report {label} {
    estimate_parasitics -global_routing
    puts "gate $label:"
    report_worst_slack -max -digits 2
    report_worst_slack -min -digits 2
    report_tns -max -digits 1
    puts "gate $label: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance misses"
}

# Count the setup misses by the top-level instance of their start and end
# point, so that the classes of path that decide the gate show beyond the
# five worst endpoints. Tile pins count as "tiles".
proc gate_groups {label} {
    set paths [find_timing_paths -path_delay max -group_path_count 20000 \
        -endpoint_path_count 1 -slack_max 0]
    set total [llength $paths]
    array set count {}
    array set worst {}
    array set worst_ends {}
    foreach path $paths {
        set ends {}
        foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
            set name [get_full_name $pin]
            set unit [lindex [split $name /] 0]
            if {[llength [split $name /]] == 1} {
                set unit "port"
            } elseif {[string match tiles* $unit]} {
                set unit "tiles"
            }
            lappend ends $unit
        }
        set key [join $ends " -> "]
        set slack [get_property $path slack]
        incr count($key)
        if {![info exists worst($key)] || $slack < $worst($key)} {
            set worst($key) $slack
            set worst_ends($key) [list [get_property $path startpoint] [get_property $path endpoint]]
        }
    }
    puts "gate $label: $total setup misses by start and end unit"
    set rows {}
    foreach key [array names worst] {
        lappend rows [list $worst($key) $key]
    }
    foreach row [lsort -real -index 0 $rows] {
        set key [lindex $row 1]
        puts [format "  %-40s %6d  worst %8.2f ps" $key $count($key) $worst($key)]
    }

    # The worst path of the eight worst classes, with slews and loads
    foreach row [lrange [lsort -real -index 0 $rows] 0 7] {
        set key [lindex $row 1]
        lassign $worst_ends($key) from to
        puts "gate $label: worst path of $key"
        report_checks -from $from -to $to -fields {slew cap fanout} -digits 1 -scenes slow
    }
}

# Keep repair off the tiles and their halos. The resizer puts a buffer on
# its net's Steiner tree wherever that runs, over a tile too, so
# legalization must be free to carry it to the tile's edge.
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($::env(YMIR_HALO_UM) * $dbu)}]
set reach_x 0
set reach_y 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
        set reach_x [expr {max($reach_x, int(ceil(([$box getDX] / 2.0 + $halo) / $dbu)) + 2)}]
        set reach_y [expr {max($reach_y, int(ceil(([$box getDY] / 2.0 + $halo) / $dbu)) + 2)}]
    }
}

# Repair slew and capacitance on the placement's estimate first. The chain
# order after the tree makes new shift links, and in run 19 some of them
# crossed the register region unbuffered (2.17 ns at scan inputs). The
# resizer stops with ORD-2033 when it runs in the tree's own session after
# the chains are ordered, so it runs here, on the saved database.
# Both modes hold the scan_mode port constant by case analysis, and
# repair leaves a constant net alone: in run 26 its 205 um net to the two
# reset synchronizers' bypass had no buffer, and sign-off read 942.1 ps of
# slew at SS against 320. The case analysis is lifted for this repair.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_mode]
repair_design_helper
set_case_analysis 0 [get_ports scan_mode]
detailed_placement -max_displacement [list $reach_x $reach_y]
check_placement -verbose

# Route every net
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
gate_report "global route"
gate_groups "global route"

# Repair slew, capacitance, setup and hold on the global routes, then
# legalize and route the changed nets. The incremental route starts only
# after repair: inside it, every repeater that repair_design inserts makes
# FastRoute reroute the dirty nets by maze routing, and on run 19's top
# the first 4,000 of 46,931 nets took over 20 minutes.
# The incremental route takes the same resistance-aware layer assignment
# as the full route.
set incremental_args {}
if {"-resistance_aware" in $::env(GLOBAL_ROUTE_ARGS)} {
    lappend incremental_args -resistance_aware
}
for {set round 1} {$round <= $::env(YMIR_GRT_REPAIR_ROUNDS)} {incr round} {
    if {$round == 1} {
        repair_design_helper
        gate_report "repair_design"
    }
    repair_timing_helper
    gate_report "repair_timing $round"
    # Setup and hold repair leave slew misses of their own (45 after 4 on
    # side run 25-x15), which repair_design takes again
    repair_design_helper
    gate_report "repair_design after timing $round"
    global_route -start_incremental
    detailed_placement -max_displacement [list $reach_x $reach_y]
    check_placement -verbose
    global_route -end_incremental -allow_congestion {*}$incremental_args \
        -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_$round.rpt
    gate_report "after repair $round"
    gate_groups "after repair $round"
}
puts "gate final:"

# Report the worst paths for the gate
report_checks -path_delay max -group_path_count 5 -format end -scenes slow
report_checks -path_delay min -group_path_count 5 -format end -scenes fast
report_checks -path_delay max -fields {slew cap fanout} -digits 1 -scenes slow

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc

# Shift mode at the slow corner
read_sdc $::env(YMIR_SHIFT_SDC)
set_propagated_clock [all_clocks]
puts "gate shift:"
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
