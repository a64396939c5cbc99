# Top clock balance

# The flow sources this file inside a procedure, so the variables that
# the procedures below share are made global
global block tile_insertion delay_master delay_count
# The tree builder does not balance the branches behind the clock gates
# against the free registers, and it sees the tiles' clock pins as sinks
# with no delay. Each branch is measured at SS, as the mean late arrival at
# its registers, and delay buffers are put at the head of every branch that
# is early, so that all branches end near the latest one.
set block [ord::get_db_block]
set delay_master $::env(YMIR_TRUNK_BUFFER)

# Read the tile's insertion delay at SS from its timing view
set view [open $::env(YMIR_TILE_VIEWS)/ymir_tile_slow.lib]
set text [read $view]
close $view
set insertion {}
foreach kind {min max} {
    if {![regexp "timing_type : ${kind}_clock_tree_path;\[^\"\]*\"(\[0-9.\]+)\"" $text -> value]} {
        utl::error FLW 951 "The tile's slow view has no ${kind}_clock_tree_path."
    }
    lappend insertion $value
}
set tile_insertion [expr {([lindex $insertion 0] + [lindex $insertion 1]) / 2}]

proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
}

# Clock pins of the registers and tiles below a net, through clock buffers
# and gates
proc sinks_below {net} {
    set sinks {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master] || [string match ICG* $master]} {
                set output [expr {[string match ICG* $master] ? "GCLK" : "Y"}]
                set next [[$inst findITerm $output] getNet]
                if {$next ne "NULL"} {
                    lappend pending $next
                }
            } else {
                lappend sinks [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
    return $sinks
}

# Branches: the tile pins of each column, each column's free registers, and
# the registers behind each clock gate. A branch is given by the pins at its
# head and by the clock pins that it reaches.
proc branches {} {
    global block tile_insertion
    set result {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master eq "ymir_tile"} {
            set head [$inst findITerm core_clk]
            lappend result [list [list $head] [list [sta::find_pin [$inst getName]/core_clk]] $tile_insertion]
        } elseif {[string match ICG* $master]} {
            set gated [[$inst findITerm GCLK] getNet]
            set heads {}
            foreach iterm [$gated getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend heads $iterm
                }
            }
            set sinks [sinks_below $gated]
            if {[llength $sinks]} {
                lappend result [list $heads $sinks 0.0]
            }
        }
    }
    foreach net [$block getNets] {
        if {[string match clock_column_*_register_lead_*_net [$net getName]]} {
            set heads {}
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && ![string match clock_column_* [[$iterm getInst] getName]]} {
                    lappend heads $iterm
                }
            }
            if {[llength $heads]} {
                lappend result [list $heads [sinks_below $net] 0.0]
            }
        }
    }
    return $result
}

# Put one delay buffer in front of the given input pins, next to the first.
# insert_buffer is not used, because it stops on the module hierarchy.
set delay_count 0
proc delay_heads {heads} {
    global block delay_master delay_count
    set master [[ord::get_db] findMaster $delay_master]
    set first [lindex $heads 0]
    set source [$first getNet]
    set name clock_balance_$delay_count
    incr delay_count
    set buffer [odb::dbInst_create $block $master $name]
    foreach iterm [$source getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
        }
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    foreach head $heads {
        $head disconnect
        $head connect $net
    }
}

# Measure, then delay each early branch by whole buffers. The second pass
# tops up the branches that are still early against the first target, and
# never raises the target.
set buffer_delay $::env(YMIR_BALANCE_BUFFER_PS)
set target 0.0
for {set pass 1} {$pass <= 2} {incr pass} {
    estimate_parasitics -placement
    set measured {}
    foreach branch [branches] {
        lassign $branch heads sinks extra
        set arrival [expr {[mean_arrival $sinks] + $extra}]
        lappend measured [list $heads $arrival]
        if {$pass == 1} {
            set target [expr {max($target, $arrival)}]
        }
    }
    set added 0
    set branch_count 0
    set latest 0.0
    foreach item $measured {
        lassign $item heads arrival
        set latest [expr {max($latest, $arrival)}]
        set count [expr {int(floor(($target - $arrival) / $buffer_delay))}]
        for {set stage 0} {$stage < $count} {incr stage} {
            delay_heads $heads
        }
        if {$count > 0} {
            incr branch_count
            incr added $count
        }
    }
    utl::info FLW 952 "Clock balance pass $pass: target [format %.1f $target] ps, latest branch [format %.1f $latest] ps, $added buffers on $branch_count branches."
}
