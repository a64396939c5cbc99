# Ymir-LED tile timing view

# Load one corner
set corner $::env(TILE_CORNER)
foreach lib $::env(TILE_LIBS) {
    read_liberty $lib
}
# The routed tile with its parasitics, or, for an early view, the clock
# tree's database with wires estimated from placement
set views $::env(TILE_VIEWS_DIR)
read_db $::env(TILE_DB)
if {$::env(TILE_SPEF) ne ""} {
    read_spef $::env(TILE_SPEF)
}

# Constrain without input drivers
set ::clock_tree_built 1
set ::ymir_tile_no_driver 1
read_sdc $::env(YMIR_TILE_SDC)
set_propagated_clock [all_clocks]

# Read the parasitics again, because the arrival that the SDC asked for
# fixed each net's reduced model before the loads were final
if {$::env(TILE_SPEF) ne ""} {
    read_spef $::env(TILE_SPEF)
} else {
    source $::env(TILE_FLOW_DIR)/setrc.tcl
    estimate_parasitics -placement
}

# Keep the source latency out of the model
set_clock_latency -source 0 [all_clocks]
report_clock_min_period

# One view at each input transition of TILE_VIEW_SLEWS (ps), joined into
# tables over the transition by view_tables.py. write_timing_model takes
# each constraint at the session's input transition: written at the ideal
# one, run 27's view read setup 29 ps short at 100 ps and 38 ps at 150
# ps, while the top drove 1,833 of the tiles' 3,408 inputs over 100 ps.
# The clock's pin keeps the ideal transition, as the tree's arcs want.
set parts {}
foreach slew $::env(TILE_VIEW_SLEWS) {
    set_input_transition $slew [all_inputs]
    set_input_transition 0 [get_ports core_clk]
    set part $views/ymir_tile_$corner.at_$slew.lib
    write_timing_model -library_name ymir_tile_$corner -cell_name ymir_tile $part
    lappend parts "$slew:$part"
}

# write_timing_model leaves the SDC's derates out of the setup and hold
# constraints, gives each output the derated latest arrival, which the top
# derates again, and holds every arc at the ideal clock transition. On run
# 32's top the fast view so read hold at release_gain[7] of tiles[6] 10 ps
# or more easier than flat timing did. The ports are measured here with
# the derates and without them, at each input and clock transition,
# against the ideal clock edge with no uncertainty, and view_tables.py puts
# the derated constraints and the plain arrivals into the view, both as
# tables over the clock transition too. The slow view takes the latest
# arrivals, since it decides setup at SS, and the fast and typical views
# the earliest, since they decide hold at FF and TT.
set data_inputs [all_inputs -no_clocks]
set_input_delay -clock core_clk 0 $data_inputs
set_output_delay -clock core_clk 0 [all_outputs]
set_clock_uncertainty 0 [all_clocks]
set measures $views/ymir_tile_$corner.measures.tsv
set channel [open $measures w]
puts $channel "period\t[get_property [get_clocks core_clk] period]"

# Record each port's slack by kind and edge
proc record_slacks {channel prefix ports} {
    foreach port $ports {
        set name [get_full_name $port]
        foreach kind {min max} {
            foreach edge {rise fall} {
                puts $channel "$prefix\t$name\t$kind\t$edge\t[get_property $port slack_${kind}_$edge]"
            }
        }
    }
}

foreach derates {derated plain} {
    if {$derates eq "plain"} {
        foreach kind {-cell_delay -net_delay -cell_check} {
            set_timing_derate -early 1.0 $kind
            set_timing_derate -late 1.0 $kind
        }
    }
    foreach clock_slew $::env(TILE_VIEW_CLOCK_SLEWS) {
        set_input_transition $clock_slew [get_ports core_clk]
        foreach slew $::env(TILE_VIEW_SLEWS) {
            set_input_transition $slew $data_inputs
            record_slacks $channel "$derates\t$clock_slew\t$slew" $data_inputs
        }
        foreach load $::env(TILE_VIEW_LOADS) {
            set_load $load [all_outputs]
            record_slacks $channel "$derates\t$clock_slew\tL$load" [all_outputs]
        }
    }
}
close $channel
set arrivals [expr {$corner eq "slow" ? "max" : "min"}]
exec python3 $::env(TILE_FLOW_DIR)/view_tables.py $views/ymir_tile_$corner.lib \
    --measures $measures --arrivals $arrivals {*}$parts >@ stdout
foreach part $parts {
    file delete [lindex [split $part :] 1]
}
puts "Wrote the $corner timing view"

# Write the abstract once, with the slow view
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/ymir_tile.lef
    puts "Wrote the abstract LEF"
}
