# Clock arrival report

# Print the spread of clock arrivals over a list of clock pins, late and early
proc arrival_spread {label pins} {
    if {![llength $pins]} {
        puts [format "clock: %-28s no pins" $label]
        return
    }
    foreach kind {max min} {
        set values [lsort -real [lmap pin $pins {get_property $pin arrival_${kind}_rise}]]
        set total 0.0
        foreach value $values {
            set total [expr {$total + $value}]
        }
        puts [format "clock: %-28s %s %5d pins  min %7.1f  mean %7.1f  max %7.1f  spread %6.1f ps" \
            $label [expr {$kind eq "max" ? "late " : "early"}] [llength $values] [lindex $values 0] \
            [expr {$total / [llength $values]}] [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}]]
    }
}

proc clock_pins {cells} {
    set pins {}
    foreach cell $cells {
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {[get_property $pin is_clock]} {
                lappend pins $pin
            }
        }
    }
    return $pins
}

# Follow a port's net through buffers and inverters to the flip-flops that
# it feeds, or that drive it
proc port_flops {bterm} {
    set flops {}
    set pending [list [$bterm getNet]]
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {$input != [$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(SDF|DFF|ASYNC)} $master]} {
                lappend flops [$inst getName]
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                set next [expr {$input ? "Y" : "A"}]
                lappend pending [[$inst findITerm $next] getNet]
            }
        }
    }
    return $flops
}

set block [ord::get_db_block]
foreach clock [all_clocks] {
    set name [get_property $clock name]
    set registers {}
    foreach cell [all_registers -clock $clock -cells] {
        if {[get_property $cell ref_name] ne "ymir_tile"} {
            lappend registers $cell
        }
    }
    arrival_spread "$name registers" [clock_pins $registers]
    set members {}
    foreach cell $registers {
        dict set members [get_full_name $cell] $cell
    }
    set port_cells {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ne "SIGNAL"} {
            continue
        }
        foreach flop [port_flops $bterm] {
            if {[dict exists $members $flop]} {
                dict set port_cells $flop [dict get $members $flop]
            }
        }
    }
    arrival_spread "$name port registers" [clock_pins [dict values $port_cells]]
}

# Tile clock pins
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ymir_tile"} {
        lappend tile_pins [sta::find_pin [$inst getName]/core_clk]
    }
}
if {[info exists tile_pins]} {
    arrival_spread "tile clock pins" $tile_pins
}
