# Ymir-LED top: trim of the skew buffers on the routed top
#
# The skew round's buffers come in whole steps of about 24 ps at SS. Where
# a path still misses setup at the slow corner into a branch that the
# round delayed, one of that branch's buffers takes the regular threshold
# voltage in place of the low one, which delays the branch by a few ps;
# the kit draws the flavours alike, so no wire changes. A swap is kept
# only if the worst setup slack at the slow corner grows and the worst hold
# slack at the fast corner stays above the lesser of its value before and
# ECO_SKEW_HOLD_FLOOR. On run 32's routed top the skew round left
# tiles[12] return_residual[5] at -3.4 ps and tiles[15]
# return_residual[8] at -0.3 ps, behind 3 and 1 skew buffers.
#
# Reads ECO_INPUT and its parasitics (ECO_SPEF), writes ECO_OUTPUT.

define_corners slow fast
foreach lib $::env(TOP_SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(TOP_FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(ECO_INPUT)
source $::env(YMIR_FLOW_DIR)/setrc.tcl
# Parasitics, constraints and parasitics again, as in sign-off and skew.tcl
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(YMIR_SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF)

proc trim_report {label} {
    utl::info FLW 990 [format "Skew trim %s: setup %.1f ps (TNS %.3f ns), hold %.1f ps." $label \
        [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e9}] \
        [expr {[sta::worst_slack_cmd min] * 1e12}]]
}
trim_report "before"

set db [ord::get_db]
set block [ord::get_db_block]
# The skew buffers on the clock of an endpoint's cell, nearest the cell
# first: its clock input traced up through buffers to the trunk
proc skew_buffers {inst} {
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL"} {
        set pin [$inst findITerm core_clk]
    }
    if {$pin eq "NULL"} {
        return {}
    }
    set found {}
    set net [$pin getNet]
    for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            break
        }
        if {[string match clock_skew_* [$driver getName]]} {
            lappend found $driver
        }
        set net [[$driver findITerm A] getNet]
    }
    return $found
}

set hold_before [expr {[sta::worst_slack_cmd min] * 1e12}]
set hold_limit [expr {min($hold_before, $::env(ECO_SKEW_HOLD_FLOOR))}]
set kept 0
for {set round 1} {$round <= $::env(ECO_SKEW_TRIM_ROUNDS)} {incr round} {
    set worst [expr {[sta::worst_slack_cmd max] * 1e12}]
    if {$worst >= 0} {
        break
    }
    set candidates {}
    foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -slack_max 0] {
        set pin [$path pin]
        if {[$pin is_top_level_port]} {
            continue
        }
        foreach buffer [skew_buffers [sta::sta_to_db_inst [$pin instance]]] {
            if {[regexp {^(.*)_L$} [[$buffer getMaster] getName] -> base] && $buffer ni $candidates} {
                lappend candidates $buffer
                break
            }
        }
    }
    set progress 0
    foreach buffer $candidates {
        set old [$buffer getMaster]
        regexp {^(.*)_L$} [$old getName] -> base
        set slower [$db findMaster ${base}_R]
        if {$slower eq "NULL"} {
            continue
        }
        $buffer swapMaster $slower
        set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
        set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
        if {$setup > $worst && $hold >= $hold_limit} {
            incr kept
            set progress 1
            utl::info FLW 991 [format "Skew trim %d: %s to %s, setup %.1f ps, hold %.1f ps." $round \
                [$buffer getName] [$slower getName] $setup $hold]
            set worst $setup
        } else {
            $buffer swapMaster $old
        }
    }
    if {!$progress} {
        utl::info FLW 992 "Skew trim $round: no swap gains."
        break
    }
}

# Port skew: the port registers clocked more than the limit before or after
# the mean clock arrival at SS. The buffers and gates on an early register's
# clock path, below the trunk, are the candidates; the one on the most early
# registers' paths takes the regular threshold voltage, and the swap is
# kept if the worst early register comes nearer the mean while the worst
# setup slack at SS stays at least the lesser of its value and 0 and the
# worst hold slack at FF above its limit. On run 32's routed top the skew
# round left the latents unit's port registers 67.5 ps before the mean at
# SS (258 of 1,188 over 55.6 ps).
proc port_registers {} {
    set found {}
    foreach path [find_timing_paths -path_delay max -corner slow -from [all_inputs] \
                      -group_path_count 1000000 -endpoint_path_count 1] {
        if {![$path is_path_delay] && ![[$path pin] is_top_level_port]} {
            dict set found [sta::sta_to_db_inst [[$path pin] instance]] 1
        }
    }
    foreach path [find_timing_paths -path_delay max -corner slow -to [all_outputs] \
                      -group_path_count 1000000 -endpoint_path_count 1] {
        set start [sta::get_property $path startpoint]
        if {![$path is_path_delay] && ![$start is_top_level_port]} {
            dict set found [sta::sta_to_db_inst [$start instance]] 1
        }
    }
    set registers {}
    foreach inst [dict keys $found] {
        set master [[$inst getMaster] getName]
        if {![string match ICG* $master] && ![[$inst getMaster] isBlock] && [$inst findITerm CLK] ne "NULL"} {
            lappend registers $inst
        }
    }
    return $registers
}
# The worst distance from the mean at SS (ps) over the given registers,
# signed: negative for early, and the early registers past the given bound
proc port_distance {registers bound} {
    lassign [::clock_arrival::measure core_clk] name pins means
    set mean [expr {[dict get $means slow] * 1e12}]
    set worst 0.0
    set early {}
    foreach inst $registers {
        set pin [sta::find_pin [$inst getName]/CLK]
        set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {![dict exists $times core_clk slow]} {
            continue
        }
        set distance [expr {[dict get $times core_clk slow] * 1e12 - $mean}]
        if {abs($distance) > abs($worst)} {
            set worst $distance
        }
        if {$distance < -$bound} {
            lappend early $inst
        }
    }
    return [list $worst $early]
}
# The buffers and gates of a register's clock path below the trunk
proc clock_cells {inst} {
    set cells {}
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || [string match clock_trunk* [$driver getName]] || [string match clock_input* [$driver getName]]} {
            break
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            lappend cells $driver
            set net [[$driver findITerm CLK] getNet]
        } elseif {[string match BUF* $master] || [string match INV* $master]} {
            lappend cells $driver
            set net [[$driver findITerm A] getNet]
        } else {
            break
        }
    }
    return $cells
}
set bound [expr {$::env(ECO_SKEW_PORT_LIMIT) - $::env(ECO_SKEW_PORT_ROOM)}]
set registers [port_registers]
lassign [port_distance $registers $bound] distance early
utl::info FLW 994 [format "Skew trim: %d port registers, worst %.1f ps from the mean at SS, %d earlier than %.1f ps." \
    [llength $registers] $distance [llength $early] $bound]
set tried {}
set port_swaps 0
for {set step 1} {$step <= $::env(ECO_SKEW_PORT_SWAPS) && [llength $early]} {incr step} {
    set coverage {}
    foreach inst $early {
        foreach cell [clock_cells $inst] {
            if {[regexp {_L$} [[$cell getMaster] getName]] && ![dict exists $tried [$cell getName]]} {
                dict incr coverage [$cell getName]
            }
        }
    }
    if {![dict size $coverage]} {
        utl::info FLW 995 "Skew trim: no clock cell left to swap for the port skew."
        break
    }
    set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $coverage] 0]
    dict set tried $best 1
    set cell [$block findInst $best]
    set old [$cell getMaster]
    regexp {^(.*)_L$} [$old getName] -> base
    set slower [$db findMaster ${base}_R]
    if {$slower eq "NULL"} {
        continue
    }
    set setup_before [expr {[sta::worst_slack_cmd max] * 1e12}]
    $cell swapMaster $slower
    lassign [port_distance $registers $bound] new_distance new_early
    set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
    set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
    if {abs($new_distance) < abs($distance) && $setup >= min($setup_before, 0.0) && $hold >= $hold_limit} {
        incr port_swaps
        utl::info FLW 996 [format "Skew trim: %s to %s, port skew %.1f ps at SS, %d early, setup %.1f ps, hold %.1f ps." \
            $best [$slower getName] $new_distance [llength $new_early] $setup $hold]
        set distance $new_distance
        set early $new_early
    } else {
        $cell swapMaster $old
    }
}
utl::info FLW 994 [format "Skew trim: %d swaps for the port skew, worst %.1f ps from the mean at SS, %d earlier than %.1f ps." \
    $port_swaps $distance [llength $early] $bound]

write_db $::env(ECO_OUTPUT)
trim_report "after $kept swaps"
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
utl::info FLW 993 "Skew trim: ended."
