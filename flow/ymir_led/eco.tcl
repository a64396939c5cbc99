# Ymir-LED top timing and electrical ECO on the routed database, one round
#
# The last slew, setup and hold misses of the routed top are repaired here
# on the routed wires, and only the nets that change are routed again: the
# same steps as the tile's ECO stage. Run 26 left 196 setup endpoints
# (-77.9 ps at SS, the beat broadcast to the east tiles), 13 hold endpoints
# (-17.0 ps) and 4 slew misses after detailed routing, against -22.03 ps,
# +10.01 ps and 4 misses on the global routes. The stage runs in rounds
# (flow.mk): each round reads the last one's routed database and the
# parasitics extracted from it, so that the nets that a round adds on
# estimated wires are repaired again on their routed wires.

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
# Read the parasitics, the constraints and the parasitics again, as
# sign-off does. The SDC counts the port budgets from the register nearest
# the mean clock arrival (at_mean_arrival), which only the routed wires
# place where sign-off finds it: read ahead of the parasitics, the stage
# chose another register and read the worst input hold at FF +6.8 ps on
# run 31's routed top, where sign-off read -7.2 ps. The second read drops
# the reduced wire models that the SDC's arrivals fixed before its port
# loads were set.
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(YMIR_SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF)
# The cells that the flow keeps off, as its load step sets them
set_dont_use $::env(TOP_DONT_USE)

# Repair paths captured at a tile with more setup uncertainty, for what
# flat timing reads below the tile's view. A pin's uncertainty replaces the
# clock's for hold too, so the SDC's hold uncertainty is set again with it:
# set for setup alone, it left hold into the tiles 8 ps easier than
# sign-off on run 32's top.
set tile_clock_pins [get_pins -hierarchical tiles*/core_clk]
set_clock_uncertainty -setup $::env(ECO_TILE_SETUP_UNCERTAINTY) $tile_clock_pins
set_clock_uncertainty -hold $::env(ECO_TILE_HOLD_UNCERTAINTY) $tile_clock_pins

proc eco_report {label} {
    set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
    set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
    set tns [expr {[sta::total_negative_slack_cmd max] * 1e9}]
    set slew [sta::max_slew_violation_count]
    set cap [sta::max_capacitance_violation_count]
    utl::info FLW 970 [format "ECO %s: setup %.1f ps (TNS %.3f ns), hold %.1f ps, %d slew and %d capacitance misses." \
        $label $setup $tns $hold $slew $cap]
}
eco_report "before repair"
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_check_types -max_slew -max_capacitance -violators

# Record every net's pins and their places, to find the nets that change.
# The fill goes first; it is placed again after routing.
remove_fillers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# A cell's footprint: its master without the threshold-voltage flavour.
# The kit draws the L, R and SL flavours of a cell alike, so a swap between
# them changes no pin or wire and needs no routing.
proc footprint {inst} {
    regsub {_(L|R|SL)$} [[$inst getMaster] getName] "" name
    return $name
}
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[footprint $inst]"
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
    dict set old_cells [$inst getName] [footprint $inst]
}

# Keep repair off the tiles and their halos, as the global routing step
# does: legalization carries a new cell from over a tile to its edge
set halo [expr {round($::env(YMIR_HALO_UM) * $dbu)}]
set reach_x 0
set reach_y 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set reach_x [expr {max($reach_x, int(ceil(([$box getDX] / 2.0 + $halo) / $dbu)) + 2)}]
        set reach_y [expr {max($reach_y, int(ceil(([$box getDY] / 2.0 + $halo) / $dbu)) + 2)}]
    }
}

# Repair slew and capacitance first, then setup and hold. New and resized
# cells take estimated wires until the detailed
# router has run. The margins follow the tile's ECO stage, where sign-off
# read paths up to 6 ps slower than this stage's own parasitics.
# The scan_mode port's net is constant in both modes, and repair leaves a
# constant net alone, so the case analysis is lifted for the first repair.
# The chain-end buffers that the chain order puts before each scan_out port
# are kept from repair in the flow; here they may be sized and their port
# nets buffered (run 27 before the ECO: 517.4 ps of slew at scan_out[32]).
# The incremental router starts ahead of repair, as in the tile's ECO
# stage, so that it gives guides to the nets that repair makes. Started
# after repair (run 27's first ECO), it left 46 new nets of hold buffers
# and clones without guides, and the detailed router without wires (LVS
# opens). The routing layers and the capacity adjustment are the
# platform's settings, which the flow's floorplan step applied.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental
set chain_end_buffers {}
foreach inst [$block getInsts] {
    if {[string match scan_out_buffer_*_end [$inst getName]] && [$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend chain_end_buffers $inst
    }
}
# Both repairs of slew and capacitance keep the flow's margins of 30%
# (global_route.tcl): new cells take estimated wires until they are routed,
# and in side run 29-e1 a new net read 375 ps after routing against a
# limit of 320.
# The resizer estimates the wires of the nets that it changes from a
# parasitics source of its own, which read_spef does not set. Without one
# it warned EST-0027 and timed every new or changed net with no wire at all:
# in run 29 the stage read +15.0 ps after repair and -92.2 ps once the new
# nets were routed, behind wire25285, a BUFx2 that repair_design had sized
# for no wire and that drove 42.2 fF at 277.7 ps. A placement estimate ahead
# of read_spef sets that source; the routed parasitics then replace the
# estimate on every net, and the resizer estimates again only the nets that
# it changes. On run 29's routed top the worst setup slack read -92.2 ps
# from the parasitics file alone and -92.2 ps so (-59.8 ps on the
# placement estimate alone).
# The estimate comes after the fill is removed, whose supply pins
# otherwise leave nets for the estimator to update and repair stops on
# EST-0104.
# Scale the estimate's signal wire capacitance to the routed wires first.
# On run 30's routed top extraction found 1.165 times the estimate's wire
# capacitance on the nets of 5 fF or more, so each round sized the nets
# that it changed for wires too light: its second round read +13.7 ps
# after repair and -38.5 ps once routed. Two more rounds with the ratio
# that each measured on its own input met setup after routing (side runs
# 30-e1 and 30-e2). Resistance is left at the platform's value, since the
# routed nets read 0.82 to 1.13 times the estimate's.
set platform_rc [read [open $::env(PLATFORM_DIR)/setRC.tcl]]
if {![regexp {set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $platform_rc -> wire_res wire_cap]} {
    utl::error FLW 979 "ECO: the platform's setRC.tcl gives no signal wire values."
}
set estimate_spef "[file rootname $::env(ECO_OUTPUT)]_estimate.spef"
foreach old_spef [glob -nocomplain "[file rootname $estimate_spef]*.spef"] {
    file delete $old_spef
}
estimate_parasitics -placement -spef_file $estimate_spef
set slow_spef [lindex [glob -nocomplain "[file rootname $estimate_spef]*slow*.spef"] 0]
if {$slow_spef eq ""} {
    set slow_spef $estimate_spef
}
if {![file exists $slow_spef] ||
    [catch {exec python3 $::env(YMIR_FLOW_DIR)/wire_scale.py $::env(ECO_SPEF) $slow_spef} scale_report] ||
    ![regexp {ratio (\S+) over} $scale_report -> wire_ratio]} {
    utl::error FLW 979 "ECO: no wire capacitance ratio from $slow_spef: [expr {[info exists scale_report] ? $scale_report : {no estimate written}}]"
}
set_wire_rc -signal -resistance $wire_res -capacitance [expr {$wire_cap * $wire_ratio}]
utl::info FLW 978 "ECO: $scale_report; signal wires estimated at [format %.4g [expr {$wire_cap * $wire_ratio}]] fF/um."
estimate_parasitics -placement
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF)
eco_report "with the resizer's parasitics source"
unset_case_analysis [get_ports scan_mode]
repair_design -slew_margin 30 -cap_margin 30 -verbose
set_case_analysis 0 [get_ports scan_mode]
foreach inst $chain_end_buffers {
    $inst setDoNotTouch 1
}
eco_report "after repair_design"
# No gate cloning: a clone takes half of its original's loads over wires
# that the repair only estimates. In side run 29-e1 one clone (clone23858)
# drove twelve crossbar pins at 375 ps of slew after routing.
# No buffer removal: with the placement estimate as the resizer's source,
# removing a buffer merges the global routes of its two nets, and on run
# 29's routed top that stopped on a pin without a route segment
# (GRT-0703); run 29's stage, timed without wires, removed none.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_gate_cloning -skip_buffer_removal -verbose
eco_report "after setup repair"
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
eco_report "after hold repair"
# Setup and hold repair can leave slew misses of their own
repair_design -slew_margin 30 -cap_margin 30 -verbose
eco_report "after the second repair_design"

set resized {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $old_cells $name] && [dict get $old_cells $name] ne [footprint $inst]} {
        dict set resized $name 1
    }
}
set added [expr {[llength [$block getInsts]] - [dict size $old_cells]}]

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
detailed_placement -max_displacement [list $reach_x $reach_y]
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
# The detailed router stops when a pin has lost every access point to its
# net's old wires (DRT-1231). On run 26's finished top (side runs 26-e1 and
# 26-e2) it stopped so at the shift enable of a skid register, then of a
# FIFO flop, each time half an hour into its first round, and the next
# attempt began from the last one's violations (28,611 at half of the
# first round, against 13,760). With ECO_REROUTE_ALL set, every signal
# net loses its wires and is routed again on its guides, as in the flow's
# routing step, which converges on them; the clock nets keep theirs.
# Otherwise the nets of every cell in the same row within ECO_NEIGHBOUR_UM
# of a changed cell lose their wires, ahead of routing.
if {$::env(ECO_REROUTE_ALL)} {
    set all 0
    foreach net [$block getNets] {
        if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr all
        }
    }
    utl::info FLW 977 "ECO: every signal net routed again, $all nets lose their wires."
}
set reach [expr {round($::env(ECO_NEIGHBOUR_UM) * $dbu)}]
set rows [dict create]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set neighbours 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $old_cells $name] && ![dict exists $resized $name]} {
        continue
    }
    set box [$inst getBBox]
    foreach item [dict get $rows [$box yMin]] {
        lassign $item x0 x1 other
        if {$x1 < [$box xMin] - $reach || $x0 > [$box xMax] + $reach || $other eq $inst} {
            continue
        }
        foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr neighbours
            }
        }
    }
}
utl::info FLW 973 "ECO: $rerouted nets to route again, $added cells added, [dict size $resized] cells resized; $neighbours nets of their neighbours lose their wires too."
# Access points for the new, resized and moved cells ahead of the
# incremental route, as the flow's global routing step computes them, so
# that the changed nets' guides reach a point that the detailed router
# can use. Without them the router stopped on DRT-1231 at
# latents/fifo_entries[3].stored[3] pin SE in side runs 26-e2 and 28-e1;
# with them (side run 28-e2) it did not, and the violations fell from
# 41,910 after the first round to 80 after the fifth.
pin_access
global_route -end_incremental -allow_congestion {*}$::env(ECO_INCREMENTAL_ARGS)
write_db $::env(ECO_PLACED)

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
        utl::info FLW 976 "ECO: $pin had no access point; $cleared nets of [$inst getName] to route again."
    }
}

# Fill and supply connections as the flow's last steps made them.
# global_connect skips a don't-touch cell (ODB-0383), so the chain-end
# buffers, which the tree step adds after the grid and keeps from repair,
# had their supply pins on no net in runs 26 and 27; they are freed for it.
filler_placement $::env(TOP_FILL_CELLS)
foreach inst $chain_end_buffers {
    $inst setDoNotTouch 0
}
global_connect
foreach inst $chain_end_buffers {
    $inst setDoNotTouch 1
}
check_placement

# Write the database before extraction, which drops the router's patches,
# then judge the result with the parasitics of the new wires
write_db $::env(ECO_OUTPUT)
# Extraction keeps its result to itself; timing reads the new wires only
# from a parasitics file. Without this, the report after routing in run 27's
# second ECO read the pre-route estimate (+15.4 ps) where sign-off read
# -281.5 ps.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set eco_spef "[file rootname $::env(ECO_OUTPUT)].spef"
write_spef $eco_spef
read_spef -corner slow $eco_spef
read_spef -corner fast $eco_spef
eco_report "after routing, with the tiles' uncertainty"
unset_clock_uncertainty -setup -hold $tile_clock_pins
eco_report "after routing"
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -violators
