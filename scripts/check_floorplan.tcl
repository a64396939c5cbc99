# Ymir-LED tile floorplan and scan check

set failures 0

proc report {ok message} {
    global failures
    if {$ok} {
        puts "check_floorplan: ok    $message"
    } else {
        puts "check_floorplan: FAIL  $message"
        incr failures
    }
}

proc layer_level {name} {
    set layer [[ord::get_db_tech] findLayer $name]
    if {$layer eq "NULL"} {
        error "unknown layer $name"
    }
    return [$layer getRoutingLevel]
}

proc microns {value} {
    return [ord::dbu_to_microns $value]
}

# Read the inputs
foreach name {CHECK_ODB CHECK_CONFIG} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        puts "check_floorplan: cannot read $name"
        puts "usage: CHECK_ODB=placed.odb CHECK_CONFIG=config.mk openroad -no_init -exit check_floorplan.tcl"
        exit 2
    }
}
puts "check_floorplan: database $::env(CHECK_ODB)"
puts "check_floorplan: settings $::env(CHECK_CONFIG)"
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
if {[$block getName] ne "ymir_tile"} {
    puts "check_floorplan: the database holds [$block getName], not ymir_tile"
    exit 2
}

set settings [dict create]
set channel [open $::env(CHECK_CONFIG)]
foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> key value]} {
        dict set settings $key $value
    }
}
close $channel
foreach key {CORE_AREA MAX_ROUTING_LAYER IO_PLACER_V} {
    if {![dict exists $settings $key]} {
        puts "check_floorplan: the settings lack $key"
        exit 2
    }
}

# Utilization of the placed core and of the core that the settings ask for
set cell_area 0.0
set placed 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILL* [$master getName]] || [string match DECAP* [$master getName]]} {
        continue
    }
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$inst isPlaced]} {
        incr placed
    }
}
report [expr {$placed == [llength [$block getInsts]]}] "every instance is placed ($placed)"

set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * $cell_area / $core_area}]
report [expr {$utilization >= 55.0 && $utilization <= 65.0}] \
    [format "utilization %.1f%% of the placed core (55 to 65)" $utilization]

lassign [dict get $settings CORE_AREA] x1 y1 x2 y2
set asked_area [expr {($x2 - $x1) * ($y2 - $y1)}]
set asked [expr {100.0 * $cell_area / $asked_area}]
report [expr {$asked >= 55.0 && $asked <= 65.0}] \
    [format "utilization %.1f%% of the core in the settings (55 to 65)" $asked]

# Routing layers
set top_level [layer_level M5]
set max_layer [dict get $settings MAX_ROUTING_LAYER]
report [expr {[layer_level $max_layer] <= $top_level}] "MAX_ROUTING_LAYER $max_layer is at most M5"

set high_shapes 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $top_level} {
                incr high_shapes
            }
        }
    }
}
report [expr {$high_shapes == 0}] "no supply shape above M5 ($high_shapes found)"

# Pins
set pin_layers [dict get $settings IO_PLACER_V]
report [expr {[lsort $pin_layers] eq {M3 M5}}] "pin layers in the settings are M3 and M5 ($pin_layers)"

set die [$block getDieArea]
set misplaced {}
set signal_pins 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    if {!$supply} {
        incr signal_pins
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$supply} {
                set good [expr {$layer eq "M5"}]
            } else {
                set good [expr {$layer in {M3 M5} && [$box yMin] == [$die yMin]}]
            }
            if {!$good} {
                lappend misplaced "$name ($layer)"
            }
        }
    }
    if {!$supply && [llength [$bterm getBPins]] == 0} {
        lappend misplaced "$name (not placed)"
    }
}
report [expr {[llength $misplaced] == 0}] \
    "all $signal_pins signal pins on the south edge on M3 or M5, supply pins on M5"
foreach entry [lrange $misplaced 0 9] {
    puts "    misplaced pin: $entry"
}

# Scan ports
set missing {}
foreach {name direction} {scan_en INPUT scan_in[0] INPUT scan_in[1] INPUT scan_out[0] OUTPUT scan_out[1] OUTPUT} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getIoType] ne $direction} {
        lappend missing $name
    }
}
report [expr {[llength $missing] == 0}] "scan ports scan_en, scan_in\[1:0\] and scan_out\[1:0\] present $missing"

# Follow scan_en through the buffers that repair added
set enable_nets {}
set pending [list [[$block findBTerm scan_en] getNet]]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $enable_nets [$net getName]]} {
        continue
    }
    dict set enable_nets [$net getName] 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
}

# Scan flops and clock gates
set plain_flops 0
set loose_enables 0
set scan_flops 0
set gates 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL|SDFL)} $master_name]} {
        incr plain_flops
    } elseif {[string match SDFH* $master_name] || [string match ICG* $master_name]} {
        if {[string match SDFH* $master_name]} {
            incr scan_flops
        } else {
            incr gates
        }
        set net [[$inst findITerm SE] getNet]
        if {$net eq "NULL" || ![dict exists $enable_nets [$net getName]]} {
            incr loose_enables
        }
    }
}
report [expr {$plain_flops == 0 && $scan_flops > 0}] "every flop is a scan flop ($scan_flops SDFH, $plain_flops others)"
report [expr {$loose_enables == 0}] "SE of every scan flop and clock gate ($gates) is driven from scan_en ($loose_enables not)"

# Trace each chain back from scan_out to scan_in through the buffers and
# inverters that repair added
set on_chain {}
foreach index {0 1} {
    set net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set length 0
    set start ""
    while {$net ne "NULL"} {
        set ports [lmap bterm [$net getBTerms] {$bterm getName}]
        if {"scan_in\[$index\]" in $ports} {
            set start scan_in
            break
        }
        set source NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set source $iterm
            }
        }
        if {$source eq "NULL"} {
            break
        }
        set inst [$source getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            if {[dict exists $on_chain [$inst getName]]} {
                break
            }
            dict set on_chain [$inst getName] $index
            incr length
            set net [[$inst findITerm SI] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    report [expr {$start eq "scan_in" && $length > 0}] "chain $index runs from scan_in\[$index\] to scan_out\[$index\] ($length flops)"
    set chain_length($index) $length
}
report [expr {[dict size $on_chain] == $scan_flops}] "every scan flop is on a chain ([dict size $on_chain] of $scan_flops)"
set longer [expr {max($chain_length(0), $chain_length(1))}]
set shorter [expr {min($chain_length(0), $chain_length(1))}]
report [expr {$longer - $shorter <= 0.01 * $longer + 1}] "chains are balanced within 1% ($shorter and $longer flops)"

if {$failures} {
    puts "check_floorplan: $failures checks failed"
    exit 1
}
puts "check_floorplan: all checks passed"
