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
# Parasitics before constraints, as in sign-off and skew.tcl
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $::env(YMIR_SDC)
set_propagated_clock [all_clocks]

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
write_db $::env(ECO_OUTPUT)
trim_report "after $kept swaps"
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
utl::info FLW 993 "Skew trim: ended."
