# Bump feed points for sign-off

read_db $::env(BUMPS_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# M9 straps of a supply net, as boxes in DBU
proc straps {block net_name} {
    set boxes {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
                lappend boxes [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
            }
        }
    }
    return $boxes
}

proc on_strap {boxes x y} {
    foreach box $boxes {
        lassign $box left bottom right top
        if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
            return 1
        }
    }
    return 0
}

# Each rail has a bump every 50 um, VSS 25 um east of VDD. A bump of 16 um
# covers 16 um of its strap, so it feeds three points along it.
set pitch 50.0
set out [open $::env(BUMPS_TOML) w]
puts $out "# Bump feed points, written by flow/ymir_led/bumps.tcl (make top-bumps)"
puts $out "\[power\]"
foreach {net first} {VDD 25.0 VSS 50.0} {
    set boxes [straps $block $net]
    set points {}
    for {set x $first} {$x * $dbu < [$die xMax]} {set x [expr {$x + $pitch}]} {
        for {set y 25.0} {$y * $dbu < [$die yMax]} {set y [expr {$y + $pitch}]} {
            foreach offset {-6.0 0.0 6.0} {
                set point_y [expr {$y + $offset}]
                if {[on_strap $boxes [expr {round($x * $dbu)}] [expr {round($point_y * $dbu)}]]} {
                    lappend points [format {["M9", %.1f, %.1f]} $x $point_y]
                }
            }
        }
    }
    puts $out "sources.$net = \[[join $points {, }]\]"
    puts "bumps: $net has [expr {[llength $points] / 3}] bumps, [llength $points] feed points"
}
close $out
