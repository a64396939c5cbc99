# Ymir-LED top: clock skew round on the routed top
#
# The trunk is built so that every column sees the same buffers and the
# same wire (clock_tree.tcl), and the branches are balanced on estimated
# wires after the tree (clock_balance.tcl). The router cannot always keep
# the trunk straight: on run 31's top the two west nets of the trunk's
# first level (clock_trunk_west_repeater_net and clock_trunk_west_net) were
# routed around the register region, 35.9 and 32.4 fF against 9.6 and 10.2
# fF for their east twins, so that the west tiles saw the clock 92 to 108
# ps after the east tiles at SS. Paths from the west tiles and the west
# registers into the east tiles missed setup by up to 88.6 ps, and the port
# registers of the latents unit, in the east, were clocked 68.6 ps before
# the mean.
#
# This round measures the routed top and puts delay buffers at the head of
# the clock branches that are early, as clock_balance.tcl does on
# estimated wires. A branch is one tile's clock pin, or the registers on
# one leaf net of the tree. The number of buffers of each branch comes
# from skew_plan.py: the most setup slack at the slow corner between
# branches, up to ECO_SKEW_GOAL, with no hold slack between branches at the
# fast corner taken below the lesser of its own value and
# ECO_SKEW_HOLD_FLOOR, and the port registers within ECO_SKEW_SPREAD of
# each other at each corner. Each input whose hold slack at the fast corner
# is below ECO_SKEW_INPUT_HOLD_FLOOR gets delay buffers between its port
# and its input buffer. Only the nets at the changed heads are routed again.
#
# The round runs in three sessions (ECO_SKEW_PHASE). Each of "slow" and
# "fast" loads one corner, as sign-off does, and writes its measures: with
# both corners in one session the port budgets count from a register
# chosen for both, and on run 31's top the worst input hold slack at FF
# read +21.4 ps so against -7.2 ps at sign-off. "apply" loads both corners,
# makes the plan from the two measures and applies it. With
# ECO_SKEW_DRY_RUN set, it stops after the buffers are placed and reports
# the timing on estimated wires for the new nets.

set phase $::env(ECO_SKEW_PHASE)
set stem [file rootname $::env(ECO_OUTPUT)]
if {$phase in {apply touch}} {
    define_corners slow fast
    foreach lib $::env(TOP_SLOW_LIBS) {
        read_liberty -corner slow $lib
    }
    foreach lib $::env(TOP_FAST_LIBS) {
        read_liberty -corner fast $lib
    }
} elseif {$phase eq "slow"} {
    foreach lib $::env(TOP_SLOW_LIBS) {
        read_liberty $lib
    }
} elseif {$phase eq "fast"} {
    foreach lib $::env(TOP_FAST_LIBS) {
        read_liberty $lib
    }
} else {
    utl::error FLW 961 "Skew round: no phase $phase."
}
read_db [expr {$phase eq "touch" ? $::env(ECO_OUTPUT) : $::env(ECO_INPUT)}]
source $::env(YMIR_FLOW_DIR)/setrc.tcl
# Read the parasitics, the constraints and the parasitics again, as
# sign-off does. The SDC counts the port budgets from the register nearest
# the mean clock arrival (at_mean_arrival), which only the routed wires
# place where sign-off finds it.
proc read_parasitics {phase stem} {
    if {$phase eq "touch"} {
        read_spef -corner slow $stem.spef
        read_spef -corner fast $stem.spef
    } elseif {$phase eq "apply"} {
        read_spef -corner slow $::env(ECO_SPEF)
        read_spef -corner fast $::env(ECO_SPEF)
    } else {
        read_spef $::env(ECO_SPEF)
    }
}
read_parasitics $phase $stem
set ::clock_tree_built 1
# Constrained as sign-off's function mode, with the shift enable held, so
# that the port registers are those of sign-off's port skew and not every
# scan flop behind scan_en
set ::env(SIGNOFF_MODE) func
read_sdc $::env(YMIR_SDC)
set_propagated_clock [all_clocks]
read_parasitics $phase $stem
set_dont_use $::env(TOP_DONT_USE)

proc skew_report {label} {
    set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
    set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
    set tns [expr {[sta::total_negative_slack_cmd max] * 1e9}]
    set slew [sta::max_slew_violation_count]
    set cap [sta::max_capacitance_violation_count]
    utl::info FLW 960 [format "Skew round %s: setup %.1f ps (TNS %.3f ns), hold %.1f ps, %d slew and %d capacitance misses." \
        $label $setup $tns $hold $slew $cap]
}
skew_report "before"

# Touch: on the routed and extracted result of the apply session, the
# cells of the data paths that still miss setup at the slow corner take the
# fastest threshold voltage, in rounds, as long as the worst hold slack at
# the fast corner stays above the lesser of its value before and the floor.
# The kit draws the flavours alike, so no wire changes.
if {$phase eq "touch"} {
    set hold_before [expr {[sta::worst_slack_cmd min] * 1e12}]
    set hold_limit [expr {min($hold_before, $::env(ECO_SKEW_HOLD_FLOOR))}]
    set db [ord::get_db]
    set block [ord::get_db_block]
    set total 0
    for {set round 1} {$round <= $::env(ECO_SKEW_TOUCH_ROUNDS)} {incr round} {
        if {[sta::worst_slack_cmd max] >= 0} {
            break
        }
        utl::teeStringBegin
        report_checks -path_delay max -corner slow -group_path_count 200 -endpoint_path_count 1 \
            -slack_max 0 -format full
        set text [utl::teeStringEnd]
        set swaps {}
        foreach line [split $text \n] {
            if {![regexp {^\s*[-0-9.]+\s+[-0-9.]+\s+[v^] (\S+)/\S+ \((\S+)_(L|R)\)$} $line -> inst_name cell flavour]} {
                continue
            }
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} {
                set inst [$block findInst [string map [list {[} {\[} {]} {\]}] $inst_name]]
            }
            if {$inst eq "NULL" || [dict exists $swaps [$inst getName]]} {
                continue
            }
            set fast [$db findMaster ${cell}_SL]
            if {$fast eq "NULL"} {
                continue
            }
            dict set swaps [$inst getName] [list $inst [$inst getMaster]]
            $inst swapMaster $fast
        }
        if {![dict size $swaps]} {
            utl::info FLW 980 "Skew round touch $round: no cell left to swap on the failing paths."
            break
        }
        set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
        if {$hold < $hold_limit} {
            dict for {name item} $swaps {
                lassign $item inst old_master
                $inst swapMaster $old_master
            }
            utl::info FLW 980 "Skew round touch $round: [dict size $swaps] swaps taken back, hold [format %.1f $hold] ps below [format %.1f $hold_limit] ps."
            break
        }
        incr total [dict size $swaps]
        skew_report "touch $round, [dict size $swaps] cells to the fastest threshold voltage"
    }
    write_db $::env(ECO_OUTPUT)
    skew_report "after touch, $total swaps"
    report_checks -path_delay max -group_path_count 5 -format end
    report_checks -path_delay min -group_path_count 5 -format end
    report_check_types -max_slew -max_capacitance -violators
    utl::info FLW 971 "Skew round: touch ended."
    exit
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $::env(YMIR_TRUNK_BUFFER)]
if {$master eq "NULL"} {
    utl::error FLW 961 "Skew round: no master $::env(YMIR_TRUNK_BUFFER)."
}

# The column of a register: its clock traced up through buffers and clock
# gates to a lead chain of the trunk (clock_tree.tcl), or -1
proc column_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 40} {incr depth} {
        if {$net eq "NULL"} {
            return -1
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return -1
        }
        if {[regexp {^clock_column_(\d+)_} [$driver getName] -> column]} {
            return $column
        }
        set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
        set iterm [$driver findITerm $input]
        if {$iterm eq "NULL"} {
            return -1
        }
        set net [$iterm getNet]
    }
    return -1
}

# Branches: T<n> for tile n; L<net> for the registers on one leaf net of
# the tree whose sinks are all registers, so that a buffer at its head
# moves those registers alone; STILL for the other core_clk registers and
# the clock gates, which keep their clock; FIXED for the pclk domain, which
# no column clocks. On run 31's top the worst path that the tiles did not
# bind, ranking into registers/gain_value at -27.2 ps, ran between columns
# whose registers were joined by hold slack of 12 to 24 ps at FF, so no
# count of buffers for whole columns could mend it.
set leaf_ok {}
proc leaf_branch {net} {
    global leaf_ok
    set name [$net getName]
    if {[dict exists $leaf_ok $name]} {
        return [dict get $leaf_ok $name]
    }
    set driver ""
    set ok 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [[$iterm getInst] getMaster]
        } elseif {[$iterm isInputSignal]} {
            set sink [$iterm getInst]
            # The tree builder's dummy loads (clkload*) drive nothing
            set load_only [expr {[string match clkload* [$sink getName]] &&
                                 [[$sink findITerm Y] getNet] eq "NULL"}]
            if {!$load_only && ([[$iterm getMTerm] getName] ne "CLK" || [string match ICG* [[$sink getMaster] getName]])} {
                set ok 0
            }
        }
    }
    if {$driver eq "" || !([string match BUF* [$driver getName]] || [string match ICG* [$driver getName]])} {
        set ok 0
    }
    set branch [expr {$ok ? "L$name" : "STILL"}]
    dict set leaf_ok $name $branch
    return $branch
}
set branch_of {}
set members {}
foreach cell [get_cells *] {
    set inst [sta::sta_to_db_inst $cell]
    set master_name [[$inst getMaster] getName]
    if {$master_name eq "ymir_tile"} {
        if {![regexp {(\d+)} [$inst getName] -> index]} {
            utl::error FLW 962 "Skew round: tile [$inst getName] has no index."
        }
        set branch T$index
    } elseif {[set clock_pin [$inst findITerm CLK]] ne "NULL"} {
        if {[column_of $inst] < 0} {
            set branch FIXED
        } elseif {[string match ICG* $master_name] || [$clock_pin getNet] eq "NULL"} {
            set branch STILL
        } else {
            set branch [leaf_branch [$clock_pin getNet]]
        }
    } else {
        continue
    }
    dict set branch_of [$inst getName] $branch
    dict lappend members $branch $cell
}
set leaves 0
dict for {branch cells} $members {
    if {[string match L* $branch]} {
        incr leaves
    }
}
foreach branch [lsort [dict keys $members]] {
    if {![string match L* $branch]} {
        utl::info FLW 963 "Skew round: branch $branch, [llength [dict get $members $branch]] clocked cells."
    }
}
utl::info FLW 963 "Skew round: $leaves leaf branches."
proc branch_of_pin {pin} {
    global branch_of
    if {[$pin is_top_level_port]} {
        return PORT
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    set name [$inst getName]
    if {![dict exists $branch_of $name]} {
        utl::warn FLW 976 "Skew round: $name is in no branch, taken as FIXED."
        dict set branch_of $name FIXED
    }
    return [dict get $branch_of $name]
}

# Measures of one corner: the worst slack from each branch (and from the
# inputs) to each branch (and to the outputs), setup at the slow corner and
# hold at the fast one; the clock arrival of the port registers in each
# branch; at the fast corner, each input's worst hold slack
if {$phase ne "apply"} {
    set out [open ${stem}_$phase.txt w]
    set kind [expr {$phase eq "slow" ? "SETUP" : "HOLD"}]
    set side [expr {$phase eq "slow" ? "max" : "min"}]
    # The port registers: those that a path from an input ends at or a
    # path to an output starts from
    set port_registers {}
    set sources [dict create PORT [all_inputs]]
    dict for {branch cells} $members {
        dict set sources $branch $cells
    }
    dict for {branch cells} $sources {
        set worst {}
        foreach path [find_timing_paths -path_delay $side -from $cells \
                          -group_path_count 1000000 -endpoint_path_count 1] {
            # A path under set_max_delay -ignore_clock_latency (resets and
            # crossings) does not move with the clock
            if {[$path is_path_delay]} {
                continue
            }
            set to [branch_of_pin [$path pin]]
            if {$branch eq "PORT" && $to ne "PORT"} {
                dict set port_registers [[sta::sta_to_db_inst [[$path pin] instance]] getName] 1
            }
            if {$to eq "PORT" && $branch ne "PORT"} {
                set start [sta::get_property $path startpoint]
                if {![$start is_top_level_port]} {
                    dict set port_registers [[sta::sta_to_db_inst [$start instance]] getName] 1
                }
            }
            set slack [expr {[$path slack] * 1e12}]
            if {![dict exists $worst $to] || $slack < [dict get $worst $to]} {
                dict set worst $to $slack
            }
        }
        dict for {to slack} $worst {
            puts $out [format "%s %s %s %.2f" $kind $branch $to $slack]
        }
    }
    utl::info FLW 964 "Skew round: [dict size $port_registers] port registers and tiles at $phase."
    set arrivals {}
    dict for {name unused} $port_registers {
        set branch [expr {[dict exists $branch_of $name] ? [dict get $branch_of $name] : "FIXED"}]
        # Clock gates are no sinks of the tree, for sign-off's port skew too
        set inst [[ord::get_db_block] findInst $name]
        if {$branch in {FIXED PORT} || [string match T* $branch] ||
            ($inst ne "NULL" && [string match ICG* [[$inst getMaster] getName]])} {
            continue
        }
        set pin [sta::find_pin $name/CLK]
        if {$pin eq "NULL" || $pin eq ""} {
            continue
        }
        set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {![dict exists $times core_clk]} {
            continue
        }
        dict for {corner time} [dict get $times core_clk] {
            set time [expr {$time * 1e12}]
            if {[dict exists $arrivals $branch]} {
                lassign [dict get $arrivals $branch] low high
                dict set arrivals $branch [list [expr {min($low, $time)}] [expr {max($high, $time)}]]
            } else {
                dict set arrivals $branch [list $time $time]
            }
        }
    }
    if {![dict size $arrivals]} {
        utl::error FLW 964 "Skew round: no port register arrival measured at $phase."
    }
    dict for {branch range} $arrivals {
        puts $out [format "ARRIVAL %s %s %.2f %.2f" $phase $branch {*}$range]
    }
    if {$phase eq "fast"} {
        set low_inputs 0
        foreach port [all_inputs] {
            set name [get_full_name $port]
            if {$name in {core_clk pclk}} {
                continue
            }
            foreach path [find_timing_paths -path_delay min -from $port -group_path_count 1 -endpoint_path_count 1] {
                if {[$path is_path_delay]} {
                    continue
                }
                set slack [expr {[$path slack] * 1e12}]
                if {$slack < $::env(ECO_SKEW_INPUT_HOLD_FLOOR)} {
                    puts $out [format "HOLDPORT %s %.2f" $name $slack]
                    incr low_inputs
                }
            }
        }
        utl::info FLW 964 "Skew round: $low_inputs inputs with hold slack below $::env(ECO_SKEW_INPUT_HOLD_FLOOR) ps at fast."
    }
    close $out
    utl::info FLW 971 "Skew round: $phase measures written."
    exit
}

# The plan, from both corners' measures
set measures ${stem}_measures.txt
set out [open $measures w]
puts $out "STEP slow $::env(ECO_SKEW_STEP_SLOW)"
puts $out "STEP fast $::env(ECO_SKEW_STEP_FAST)"
puts $out "OPTION hold_floor $::env(ECO_SKEW_HOLD_FLOOR)"
puts $out "OPTION spread $::env(ECO_SKEW_SPREAD)"
puts $out "OPTION most $::env(ECO_SKEW_MOST)"
puts $out "OPTION goal $::env(ECO_SKEW_GOAL)"
# The port budgets count from a register near the mean clock arrival,
# which stays with the registers that keep their clock
puts $out "TIE PORT STILL"
set hold_ports {}
foreach part {slow fast} {
    if {![file exists ${stem}_$part.txt]} {
        utl::error FLW 965 "Skew round: no $part measures (${stem}_$part.txt)."
    }
    set in [open ${stem}_$part.txt]
    foreach line [split [read $in] \n] {
        if {[regexp {^HOLDPORT (\S+) (\S+)$} $line -> port slack]} {
            dict set hold_ports $port $slack
        } elseif {$line ne ""} {
            puts $out $line
        }
    }
    close $in
}
close $out
if {[catch {exec python3 $::env(YMIR_FLOW_DIR)/skew_plan.py $measures} plan]} {
    utl::error FLW 965 "Skew round: no plan: $plan"
}
set counts {}
foreach line [split $plan \n] {
    if {[regexp {^COUNT (\S+) (\d+)$} $line -> branch count]} {
        dict set counts $branch $count
    } elseif {[string match "SPREAD dropped*" $line]} {
        utl::warn FLW 979 "Skew round: $line."
    } elseif {[regexp {^PLAN (\S+) (\S+) (\d+)$} $line -> target before total]} {
        utl::info FLW 966 "Skew round: plan for setup $target ps at SS between branches (now $before ps), $total buffers."
    } else {
        utl::error FLW 967 "Skew round: unparsed plan line: $line"
    }
}
if {![info exists total]} {
    utl::error FLW 967 "Skew round: the plan has no PLAN line."
}

# Record every net's pins and their places, to find the nets that change
remove_fillers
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
    if {[$net getSigType] in {SIGNAL CLOCK}} {
        dict set before [$net getName] [net_signature $net]
    }
}
set old_cells {}
foreach inst [$block getInsts] {
    dict set old_cells [$inst getName] 1
}
global_route -start_incremental

# One delay buffer in front of the given input pins, placed at the driver
# of their net, or at the first pin's cell where a port drives the net;
# legalization moves it to a free site
set skew_count 0
proc delay_heads {heads {kind clock_skew} {cell ""}} {
    global block master skew_count
    if {$cell eq ""} {
        set cell $master
    }
    set source [[lindex $heads 0] getNet]
    set x ""
    foreach iterm [$source getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
        }
    }
    if {$x eq "" && [llength [$source getBTerms]]} {
        lassign [[[lindex $heads 0] getInst] getLocation] x y
    }
    if {$x eq ""} {
        utl::error FLW 968 "Skew round: net [$source getName] has no driver."
    }
    set name ${kind}_$skew_count
    incr skew_count
    set buffer [odb::dbInst_create $block $cell $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType [$source getSigType]
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    foreach head $heads {
        $head disconnect
        $head connect $net
    }
}
dict for {branch count} $counts {
    if {[regexp {^T(\d+)$} $branch -> index]} {
        set heads {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] eq "ymir_tile" && [regexp {(\d+)} [$inst getName] -> found] && $found == $index} {
                lappend heads [$inst findITerm core_clk]
            }
        }
    } elseif {[regexp {^L(.+)$} $branch -> net_name]} {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            utl::error FLW 969 "Skew round: no leaf net $net_name."
        }
        set heads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend heads $iterm
            }
        }
    } else {
        utl::error FLW 969 "Skew round: the plan delays branch $branch, which has no head."
    }
    if {[llength $heads] == 0} {
        utl::error FLW 969 "Skew round: branch $branch has no head."
    }
    for {set stage 0} {$stage < $count} {incr stage} {
        delay_heads $heads
    }
    utl::info FLW 970 "Skew round: branch $branch delayed by $count buffers."
}

# Delay buffers between each input whose hold slack at the fast corner is
# below ECO_SKEW_INPUT_HOLD_FLOOR and its input buffer, as many as the
# slack needs at ECO_SKEW_HOLD_STEP ps each
set hold_master [[ord::get_db] findMaster $::env(ECO_SKEW_HOLD_BUFFER)]
if {$hold_master eq "NULL"} {
    utl::error FLW 961 "Skew round: no master $::env(ECO_SKEW_HOLD_BUFFER)."
}
set hold_buffers 0
dict for {port slack} $hold_ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        utl::error FLW 969 "Skew round: no input $port."
    }
    set heads {}
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend heads $iterm
        }
    }
    if {![llength $heads]} {
        utl::error FLW 969 "Skew round: input $port drives no cell."
    }
    set count [expr {int(ceil(($::env(ECO_SKEW_INPUT_HOLD_FLOOR) - $slack) / $::env(ECO_SKEW_HOLD_STEP)))}]
    for {set stage 0} {$stage < $count} {incr stage} {
        delay_heads $heads input_hold $hold_master
        incr hold_buffers
    }
}
utl::info FLW 970 "Skew round: $hold_buffers hold buffers at [dict size $hold_ports] inputs."

# Legalize the new buffers with every other cell locked, away from the
# tiles (as eco.tcl)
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
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $old_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement -max_displacement [list $reach_x $reach_y]
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Timing with the new nets estimated and every other net as routed
estimate_parasitics -placement
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF)
skew_report "after the buffers, new nets estimated"
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
# Slew: the driver of each net whose pin comes within ECO_SKEW_SLEW_ROOM
# ps of its limit at either corner takes the fastest threshold voltage of
# its cell. The kit draws the flavours alike, so no wire changes. Run 31's
# second repair round left 3 pins of one register-file net 0.5 to 1.0 ps
# over the 320 ps limit at FF (registers/net20210, 57 loads, driven by a
# BUFx16f of regular threshold).
set slew_limit 320
set_max_transition [expr {$slew_limit - $::env(ECO_SKEW_SLEW_ROOM)}] [current_design]
utl::teeStringBegin
report_check_types -max_slew -violators
set slew_text [utl::teeStringEnd]
set_max_transition $slew_limit [current_design]
set swapped 0
set seen {}
foreach line [split $slew_text \n] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
        continue
    }
    # The report escapes no bracket, so the pin is found by its name alone
    set pin [sta::find_pin $pin_name]
    if {$pin eq "" || $pin eq "NULL"} {
        utl::warn FLW 977 "Skew round: no pin $pin_name from the slew report."
        continue
    }
    set net [$pin net]
    if {$net eq "" || $net eq "NULL"} {
        continue
    }
    set drivers {}
    set pins [$net pin_iterator]
    while {[$pins has_next]} {
        set other [$pins next]
        if {[$other is_driver]} {
            lappend drivers $other
        }
    }
    $pins finish
    foreach driver $drivers {
        if {[$driver is_top_level_port]} {
            continue
        }
        set inst [sta::sta_to_db_inst [$driver instance]]
        if {[dict exists $seen [$inst getName]]} {
            continue
        }
        dict set seen [$inst getName] 1
        set name [[$inst getMaster] getName]
        if {[regsub {_(L|R)$} $name _SL fast] && [set fast_master [[ord::get_db] findMaster $fast]] ne "NULL"} {
            $inst swapMaster $fast_master
            incr swapped
            utl::info FLW 978 "Skew round: [$inst getName] from $name to $fast for the slew at $pin_name."
        }
    }
}
skew_report "after $swapped threshold-voltage swaps for slew"
report_check_types -max_slew -max_capacitance -violators
if {$::env(ECO_SKEW_DRY_RUN)} {
    utl::info FLW 971 "Skew round: dry run, stopped before routing."
    exit
}

# Drop the wires of every net whose pins changed or moved, and of the
# nets of each cell within ECO_NEIGHBOUR_UM of a new buffer in its row
set rerouted 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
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
set reach [expr {round($::env(ECO_NEIGHBOUR_UM) * $dbu)}]
set rows [dict create]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set neighbours 0
foreach inst [$block getInsts] {
    if {[dict exists $old_cells [$inst getName]]} {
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
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr neighbours
            }
        }
    }
}
utl::info FLW 972 "Skew round: $skew_count buffers added, $rerouted nets to route again; $neighbours nets of their neighbours lose their wires too."
pin_access
global_route -end_incremental -allow_congestion {*}$::env(ECO_INCREMENTAL_ARGS)

# The detailed router can stop on a pin without an access point
# (DRT-1231): its cell's nets lose their wires and it runs again, at most
# five times (as eco.tcl)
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
        utl::error FLW 973 "Skew round: detailed routing failed: $message"
    }
    foreach {match pin} $pins {
        set inst_name [file dirname $pin]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {"\\" ""} $inst_name]]
        }
        if {$inst eq "NULL"} {
            utl::error FLW 974 "Skew round: no instance $inst_name for the pin without access."
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        utl::info FLW 975 "Skew round: $pin had no access point; the nets of [$inst getName] are routed again."
    }
}

# Fill and supply connections as the flow's last steps made them; the
# chain-end buffers are kept from repair and freed for global_connect
# (as eco.tcl)
filler_placement $::env(TOP_FILL_CELLS)
set chain_end_buffers {}
foreach inst [$block getInsts] {
    if {[string match scan_out_buffer_*_end [$inst getName]] && [$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend chain_end_buffers $inst
    }
}
global_connect
foreach inst $chain_end_buffers {
    $inst setDoNotTouch 1
}
check_placement
write_db $::env(ECO_OUTPUT)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set eco_spef "[file rootname $::env(ECO_OUTPUT)].spef"
write_spef $eco_spef
read_spef -corner slow $eco_spef
read_spef -corner fast $eco_spef
skew_report "after routing"
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -violators
