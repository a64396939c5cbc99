# Ymir-LED top timing and electrical ECO on the routed database
#
# The flow routes the top with no repair between global and detailed
# routing (see the Routing section of config.mk), so slew, capacitance,
# setup and hold are repaired here on the routed wires, and only the nets
# that change are routed again.

# Load both corners and the finished top with the flow's parasitics. They
# are read, not extracted here, because extraction drops the router's
# patches from the database.
define_corners slow fast
foreach lib $::env(TOP_SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(TOP_FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(ECO_INPUT)
source $::env(YMIR_FLOW_DIR)/setrc.tcl
set ::clock_tree_built 1
read_sdc $::env(YMIR_SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF)
# The cells that the flow keeps off, as its load step sets them
set_dont_use $::env(TOP_DONT_USE)

proc eco_report {label} {
    set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
    set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
    set tns [expr {[sta::total_negative_slack_cmd max] * 1e9}]
    set slew [sta::max_slew_violation_count]
    set cap [sta::max_capacitance_violation_count]
    utl::info FLW 970 [format "ECO %s: setup %.1f ps (TNS %.1f ns), hold %.1f ps, %d slew and %d capacitance misses." \
        $label $setup $tns $hold $slew $cap]
}
eco_report "before repair"
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end

# Record every net's pins and their places, to find the nets that change
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[[$inst getMaster] getName]"
    }
    return [lsort $pins]
}
set before {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL"} {
        dict set before [$net getName] [net_signature $net]
    }
}
set old_cells {}
foreach inst [$block getInsts] {
    dict set old_cells [$inst getName] [[$inst getMaster] getName]
}

# Repair slew and capacitance first, then setup and hold. New and resized
# cells take their wires from global routing until the detailed router has
# run. The margins follow the tile's ECO stage, where sign-off read paths
# up to 6 ps slower than this stage's own parasitics.
remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
repair_design -verbose
eco_report "after repair_design"
repair_timing -setup -setup_margin 12 -verbose
eco_report "after setup repair"
repair_timing -hold -hold_margin 8 -verbose
eco_report "after hold repair"

# Cells that repair put over a tile lie beyond legalization's reach
# (DPL-0036), so move each new cell to the nearest free edge of the tile's
# halo first. The channels between tiles are 10.6 um wide.
set halo [expr {round($::env(YMIR_HALO_UM) * $dbu)}]
set core [$block getCoreArea]
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend tiles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
proc over_tile {tiles x0 y0 x1 y1} {
    foreach tile $tiles {
        lassign $tile tx0 ty0 tx1 ty1
        if {$x0 < $tx1 && $x1 > $tx0 && $y0 < $ty1 && $y1 > $ty0} {
            return $tile
        }
    }
    return {}
}
set moved 0
foreach inst [$block getInsts] {
    if {[dict exists $old_cells [$inst getName]]} {
        continue
    }
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set w [expr {[$box xMax] - $x0}]
    set h [expr {[$box yMax] - $y0}]
    set tile [over_tile $tiles $x0 $y0 [expr {$x0 + $w}] [expr {$y0 + $h}]]
    if {$tile eq {}} {
        continue
    }
    lassign $tile tx0 ty0 tx1 ty1
    # Candidates: west, east, south and north of the tile, inside the core
    set best {}
    foreach cand [list [list [expr {$tx0 - $w}] $y0] [list $tx1 $y0] \
                      [list $x0 [expr {$ty0 - $h}]] [list $x0 $ty1]] {
        lassign $cand cx cy
        if {$cx < [$core xMin] || $cy < [$core yMin] ||
            $cx + $w > [$core xMax] || $cy + $h > [$core yMax]} {
            continue
        }
        if {[over_tile $tiles $cx $cy [expr {$cx + $w}] [expr {$cy + $h}]] ne {}} {
            continue
        }
        set dist [expr {abs($cx - $x0) + abs($cy - $y0)}]
        if {$best eq {} || $dist < [lindex $best 0]} {
            set best [list $dist $cx $cy]
        }
    }
    if {$best eq {}} {
        utl::error FLW 971 "ECO: no free place next to the tile for [$inst getName]."
    }
    $inst setLocation [lindex $best 1] [lindex $best 2]
    incr moved
}
utl::info FLW 972 "ECO: $moved new cells moved off the tiles."

set resized {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $old_cells $name] && [dict get $old_cells $name] ne [[$inst getMaster] getName]} {
        dict set resized $name 1
    }
}

# Legalize with the untouched cells locked, so that only new and resized
# cells move and the pins of the others keep their access
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $old_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" &&
        ![dict exists $resized [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Drop the wires of every net whose pins changed or moved
set rerouted 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
        continue
    }
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [net_signature $net]} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr rerouted
    }
}
utl::info FLW 973 "ECO: $rerouted nets to route again, [llength [dict keys $resized]] cells resized."
# Global routing again for every net, by CUGR as in the flow's routing
# step. The incremental router took over half an hour for the changed
# nets and had not ended, because every round of its maze routing
# crosses the edges that the other nets' guides leave over capacity.
# Nets that keep their wires keep them in detailed routing.
write_db $::env(ECO_PLACED)
pin_access
global_route -use_cugr -allow_congestion -verbose
# The detailed router can stop on a pin without an access point
# (DRT-1231), on a cell next to the changes. Its nets lose their wires too
# and the router runs again, at most five times.
set attempts 0
while 1 {
    utl::teeStringBegin
    set failed [catch {detailed_route -droute_end_iter $::env(ECO_ROUTE_ROUNDS) -verbose 1} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
        break
    }
    incr attempts
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
    if {$attempts > 5 || [llength $pins] == 0} {
        utl::error FLW 974 "ECO: detailed routing failed: $message"
    }
    foreach {match pin} $pins {
        set inst_name [file dirname $pin]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            set inst_name [string map {"\\" ""} $inst_name]
            set inst [$block findInst $inst_name]
        }
        set name $pin
        if {$inst eq "NULL"} {
            utl::error FLW 975 "ECO: no instance $inst_name for the pin without access."
        }
        set cleared 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr cleared
            }
        }
        utl::info FLW 976 "ECO: $name had no access point; $cleared nets of [$inst getName] to route again."
    }
}

# Fill and supply connections as the flow's last steps made them
filler_placement $::env(TOP_FILL_CELLS)
global_connect
check_placement

# Write the database before extraction, which drops the router's patches,
# then judge the result with the parasitics of the new wires
write_db $::env(ECO_OUTPUT)
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
eco_report "after routing"
