# Top clock leaves: each leaf buffer at its registers
#
# The tree builder clusters sinks by place but can leave a cluster's
# buffer on the spine, far from the registers that it drives. In run 26
# the leaf of bridge/request_synchronizer and nine bridge/core_rdata
# registers, which stand in the channel between tiles[6] and tiles[8] at
# y 71 to 86 um, was driven by a BUFx8 at y 139 um: 90 um of leaf wire,
# and sign-off read 70.7 ps of clock-pin slew at TT at its 10 registers
# against 60. Each buffer that the tree builder added and that drives
# only registers and clock gates is moved here to the middle of its sinks
# when it lies more than YMIR_LEAF_REACH_UM outside their bounding box.
# The longer wire then lies ahead of the buffer, where no register sees
# its slew; legalization follows in the tree step.

global block
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round($::env(YMIR_LEAF_REACH_UM) * $dbu)}]
set moved 0
foreach net [$block getNets] {
    set driver NULL
    set sinks {}
    set registers_only 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            # A register's or a clock gate's clock pin; a tile's is core_clk
            if {[[$iterm getMTerm] getName] ne "CLK" || [[[$iterm getInst] getMaster] isBlock]} {
                set registers_only 0
            }
            lappend sinks $iterm
        }
    }
    if {$driver eq "NULL" || [llength $sinks] == 0 || !$registers_only || [llength [$net getBTerms]] > 0} {
        continue
    }
    set inst [$driver getInst]
    if {![string match clkbuf_* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
    }
    # The sinks' bounding box, from their cells' boxes
    set x0 {}
    foreach iterm $sinks {
        set box [[$iterm getInst] getBBox]
        if {$x0 eq {}} {
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        } else {
            set x0 [expr {min($x0, [$box xMin])}]
            set y0 [expr {min($y0, [$box yMin])}]
            set x1 [expr {max($x1, [$box xMax])}]
            set y1 [expr {max($y1, [$box yMax])}]
        }
    }
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    set dx [expr {max(0, $x0 - $cx, $cx - $x1)}]
    set dy [expr {max(0, $y0 - $cy, $cy - $y1)}]
    if {$dx + $dy <= $reach} {
        continue
    }
    # To the sink nearest the middle of the box, where a cell can stand
    set mx [expr {($x0 + $x1) / 2}]
    set my [expr {($y0 + $y1) / 2}]
    set best {}
    foreach iterm $sinks {
        lassign [[$iterm getInst] getLocation] sx sy
        set distance [expr {abs($sx - $mx) + abs($sy - $my)}]
        if {$best eq {} || $distance < [lindex $best 0]} {
            set best [list $distance $sx $sy]
        }
    }
    utl::info FLW 980 [format "Clock leaf %s: %s moved %.1f um to its %d sinks." \
        [$net getName] [$inst getName] [expr {($dx + $dy) / double($dbu)}] [llength $sinks]]
    $inst setLocation [lindex $best 1] [lindex $best 2]
    incr moved
}
utl::info FLW 981 "$moved clock leaf buffers moved to their sinks."
