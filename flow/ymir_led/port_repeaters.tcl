# Repeaters between the chain-end buffers and their scan_out ports
#
# The chain order puts a buffer before each scan_out port at the chain's
# last flop, and keeps it from repair. All scan ports stand at the north
# edge, near x = 329 um, so the buffer's port net runs as far as its chain's
# last flop lies: in run 27, chain 32 ended 345.6 um from its pin and the
# routed net read 531.6 ps of slew at SS against 320, while chain 34's
# 247.1 um net read 125.5 ps and chain 33's 153.0 um read 87.7 ps. A
# port net longer than YMIR_SCAN_OUT_REACH_UM gets repeaters at even
# steps along its path: along the spine to the pin's x, then up the
# channel to the pin. Sourced after the chain ends, ahead of the supply
# connections and repair, which may size the repeaters.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {double($::env(YMIR_SCAN_OUT_REACH_UM)) * $dbu}]
set master [[ord::get_db] findMaster $::env(YMIR_SCAN_OUT_REPEATER)]
if {$master eq "NULL"} {
    utl::error FLW 990 "No cell $::env(YMIR_SCAN_OUT_REPEATER) for the scan_out repeaters."
}

# The boxes of the tiles, which no repeater may sit on
set tile_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend tile_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

set added 0
foreach buffer [$block getInsts] {
    if {![regexp {^scan_out_buffer_(\d+)_end$} [$buffer getName] -> chain]} {
        continue
    }
    set port [$block findBTerm "scan_out\[$chain\]"]
    set port_net [[$buffer findITerm Y] getNet]
    if {$port eq "NULL" || $port_net eq "NULL" || [$port getNet] ne $port_net} {
        utl::error FLW 991 "Chain $chain: scan_out is not on its chain-end buffer's output."
    }
    set box [$port getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    lassign [$buffer getLocation] bx by
    set dx [expr {$px - $bx}]
    set dy [expr {$py - $by}]
    set length [expr {abs($dx) + abs($dy)}]
    set count [expr {int(ceil($length / $reach)) - 1}]
    if {$count < 1} {
        continue
    }
    # The buffer now drives the first repeater, and the last one the port
    set driver_net [odb::dbNet_create $block "scan_out_${chain}_repeat_0"]
    set kept [$buffer isDoNotTouch]
    $buffer setDoNotTouch 0
    [$buffer findITerm Y] disconnect
    [$buffer findITerm Y] connect $driver_net
    $buffer setDoNotTouch $kept
    for {set index 1} {$index <= $count} {incr index} {
        set step [expr {$length * $index / ($count + 1.0)}]
        if {$step <= abs($dx)} {
            set x [expr {round($bx + ($dx < 0 ? -$step : $step))}]
            set y $by
        } else {
            set x $px
            set y [expr {round($by + ($dy < 0 ? -1 : 1) * ($step - abs($dx)))}]
        }
        foreach tile $tile_boxes {
            lassign $tile x0 y0 x1 y1
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                utl::error FLW 992 "Chain $chain: repeater $index would stand on a tile at ([expr {$x / $dbu}], [expr {$y / $dbu}]) um."
            }
        }
        set repeater [odb::dbInst_create $block $master "scan_out_repeater_${chain}_$index"]
        $repeater setLocation $x $y
        $repeater setPlacementStatus PLACED
        [$repeater findITerm A] connect $driver_net
        if {$index == $count} {
            [$repeater findITerm Y] connect $port_net
        } else {
            set driver_net [odb::dbNet_create $block "scan_out_${chain}_repeat_$index"]
            [$repeater findITerm Y] connect $driver_net
        }
        incr added
    }
    utl::info FLW 993 [format "Chain %d: port net of %.1f um, %d repeaters." $chain [expr {$length / $dbu}] $count]
}
utl::info FLW 994 "$added scan_out repeaters added."
