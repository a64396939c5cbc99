# Ymir-LED tile timing ECO

# Load both corners and the routed tile with the flow's parasitics. They
# are read, not extracted here, because extraction drops the router's
# patches from the database.
define_corners slow fast
foreach lib $::env(TILE_SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(TILE_FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(ECO_INPUT)
# Keep to the flow's cells: the list is the one that the flow's stages use
set_dont_use $::env(TILE_DONT_USE)
source $::env(TILE_FLOW_DIR)/setrc.tcl
# Read the parasitics, the constraints and the parasitics again, as
# sign-off does, so that the register from which the SDC counts the port
# budgets (at_mean_arrival) is chosen on the routed wires
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(YMIR_TILE_SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF)
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -violators

# Record every net's pins and their places, to find the nets that change
set block [ord::get_db_block]
# A cell's footprint is its master without the threshold-voltage flavour.
# The kit draws the flavours alike, so a swap between them needs no
# routing: rerouted for its swaps, run 33's tile lost 10.5 ps at SS on a
# path that repair had not touched, behind a net of 29 loads.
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

# Repair slew, setup and hold on the routed wires. New and resized cells
# take their wires from global routing until the detailed router has run.
remove_fillers
set_routing_layers -signal M2-M5 -clock M2-M5
set_global_routing_layer_adjustment M2-M5 0.25
global_route -start_incremental
repair_design -verbose
# Setup is repaired with 25 ps to spare, since the detailed router moves
# untouched nets beside the changed ones: on run 33's tile a path that
# repair had left at +5.6 ps came out at -4.9 ps, behind a rerouted net of
# 29 loads, and run 31's tile lost 14.3 ps from repair to routing. Repair
# only sizes cells and swaps pins: a new buffer is timed on the global
# routes, and with this margin rebuffering stopped the stage on a net
# whose global route reached 1 of its 5 pins (RSZ-0074).
repair_timing -setup -setup_margin 25 -skip_buffering -skip_gate_cloning -skip_buffer_removal -verbose
repair_timing -hold -hold_margin 5 -verbose

# Delay the D input of each register that still misses hold at FF by whole
# buffers, where its setup slack at SS can pay for them with 10 ps to spare. repair_timing
# leaves the port registers, whose window between the input budgets is
# narrow, a few picoseconds short.
set delay_master [[ord::get_db] findMaster $::env(ECO_HOLD_BUFFER)]
set delay_ps $::env(ECO_HOLD_BUFFER_PS)
set slow_delay_ps $::env(ECO_HOLD_BUFFER_SLOW_PS)
set added 0
set skipped 0
# Take the pins first, because the next timing query frees the path ends
set misses {}
foreach path_end [find_timing_paths -path_delay min -corner fast -slack_max 0 -group_path_count 5000 -endpoint_path_count 1] {
    lappend misses [list [$path_end pin] [expr {[$path_end slack] * 1e12}]]
}
foreach miss $misses {
    lassign $miss pin hold_slack
    set count [expr {int(ceil((5.0 - $hold_slack) / $delay_ps))}]
    set setup_slack [get_property $pin slack_max]
    if {$setup_slack < $count * $slow_delay_ps + 10.0} {
        incr skipped
        continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    for {set stage 0} {$stage < $count} {incr stage} {
        set buffer [odb::dbInst_create $block $delay_master eco_hold_$added]
        $buffer setLocation {*}[$inst getLocation]
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block eco_hold_${added}_net]
        [$buffer findITerm A] connect [$iterm getNet]
        [$buffer findITerm Y] connect $net
        $iterm disconnect
        $iterm connect $net
        incr added
    }
}
utl::info FLW 962 "ECO: $added hold buffers put in by hand, $skipped endpoints left for want of setup slack."

set resized {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $old_cells $name] && [dict get $old_cells $name] ne [footprint $inst]} {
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
utl::info FLW 961 "ECO: $rerouted nets to route again."
global_route -end_incremental
detailed_route -droute_end_iter 64 -verbose 1

# Fill and supply connections as the flow's last steps made them
filler_placement $::env(TILE_FILL_CELLS)
global_connect
check_placement

# Write the database before extraction, which drops the router's patches,
# then judge the result with the parasitics of the new wires. Timing reads
# them only from a file: without it, run 33's tile read its estimate
# (+12.0 ps at SS) where sign-off read -4.9 ps.
write_db $::env(ECO_OUTPUT)
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set eco_spef "[file rootname $::env(ECO_OUTPUT)].spef"
write_spef $eco_spef
read_spef -corner slow $eco_spef
read_spef -corner fast $eco_spef
report_worst_slack -max
report_worst_slack -min
