# Top scan chain ends on free-running registers
#
# A chain's first and last flops are port registers: scan_in and
# scan_out reach them straight. Ordered by clock leaf, core chains 32 and
# 33 began at gain_registers[74] and ended at gain_registers[99] in run 26,
# whose clocks come through a clock gate and its balance buffer, 68 ps
# later at SS than the mean of the core_clk port registers: sign-off's
# port skew failed at these 4 registers (67.8 ps against 55.6), and hold
# missed by 17.0 ps at SS from scan_in[32], since the input budget counts
# from that mean. Here each chain that starts or ends on a gated register
# takes free-running flops for its ends: the free flop nearest scan_in
# moves to the head, the one nearest scan_out to the tail. The flops of the
# chain and its length stay as they are. Sourced after the chain order by
# clock leaf, whose procedures it uses.

global block
set block [ord::get_db_block]

# A register is gated when its clock comes through a clock gate
proc clock_gated {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver [signal_driver $net]
        if {$driver eq "NULL"} {
            return 0
        }
        set master [[$driver getInst] getMaster]
        if {[string match ICG* [$master getName]]} {
            return 1
        }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL"} {
            return 0
        }
        set net [$input getNet]
    }
    return 0
}

# The index, among the free flops of a chain, of the one nearest a port
proc nearest_free {block order free port exclude} {
    set box [[$block findBTerm $port] getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    set best {}
    foreach index $free {
        if {$index == $exclude} {
            continue
        }
        lassign [[lindex $order $index] getLocation] x y
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$best eq {} || $distance < [lindex $best 0]} {
            set best [list $distance $index]
        }
    }
    return [lindex $best 1]
}

# Each flop's successor and each chain's first flop, as the chain order
# left them
set next [dict create]
set first [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    lassign [chain_source [$inst findITerm SI]] kind source
    if {$kind eq "flop"} {
        dict set next [$source getName] $inst
    } elseif {$kind eq "port"} {
        foreach bterm [$source getBTerms] {
            if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
                dict set first $chain $inst
            }
        }
    }
}

set changed 0
foreach chain [lsort -integer [dict keys $first]] {
    set order {}
    set inst [dict get $first $chain]
    while {1} {
        lappend order $inst
        if {![dict exists $next [$inst getName]]} {
            break
        }
        set inst [dict get $next [$inst getName]]
        if {[llength $order] > [dict size $next] + 1} {
            utl::error FLW 982 "Chain $chain loops."
        }
    }
    set gated [lmap inst $order { clock_gated $inst }]
    set free [lsearch -all -exact $gated 0]
    if {[llength $free] < 2} {
        utl::warn FLW 983 "Chain $chain: fewer than two free-running flops; its ends stay."
        continue
    }
    if {![lindex $gated 0] && ![lindex $gated end]} {
        continue
    }
    # The free flops nearest the chain's ports, so that the links to the
    # ports stay short
    set head [nearest_free $block $order $free "scan_in\[$chain\]" -1]
    set tail [nearest_free $block $order $free "scan_out\[$chain\]" $head]
    set old_first [[lindex $order 0] getName]
    set old_last [[lindex $order end] getName]
    set middle {}
    for {set index 0} {$index < [llength $order]} {incr index} {
        if {$index != $head && $index != $tail} {
            lappend middle [lindex $order $index]
        }
    }
    set new_order [concat [list [lindex $order $head]] $middle [list [lindex $order $tail]]]
    if {[llength $new_order] != [llength $order]} {
        utl::error FLW 984 "Chain $chain: the new order lost flops."
    }

    # The load of the old last flop's QN net that leads to scan_out
    set tail_load [chain_tail_load $block $chain]
    set last_net [[[lindex $order end] findITerm QN] getNet]
    if {[$tail_load getNet] ne $last_net} {
        utl::error FLW 985 "Chain $chain: scan_out is not on the last flop's output."
    }

    # Connect each SI to the QN net of the flop before it, and the tail
    set net [chain_head_net $block $chain]
    foreach inst $new_order {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $net
        set net [[$inst findITerm QN] getNet]
    }
    if {[string match *dbITerm* $tail_load]} {
        # The chain order keeps its tail buffer from repair; the buffer
        # moves to the new last flop
        set tail_buffer [$tail_load getInst]
        set kept [$tail_buffer isDoNotTouch]
        $tail_buffer setDoNotTouch 0
        $tail_load disconnect
        $tail_load connect $net
        lassign [[lindex $new_order end] getLocation] x y
        $tail_buffer setLocation $x $y
        $tail_buffer setDoNotTouch $kept
    } else {
        $tail_load disconnect
        $tail_load connect $net
    }
    incr changed
    utl::info FLW 986 "Chain $chain: ends from $old_first and $old_last to [[lindex $new_order 0] getName] and [[lindex $new_order end] getName] ([llength $new_order] flops)."
}
utl::info FLW 987 "$changed chains given free-running ends."
