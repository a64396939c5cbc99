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
exec python3 $::env(TILE_FLOW_DIR)/view_tables.py $views/ymir_tile_$corner.lib {*}$parts >@ stdout
foreach part $parts {
    file delete [lindex [split $part :] 1]
}
puts "Wrote the $corner timing view"

# Write the abstract once, with the slow view
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/ymir_tile.lef
    puts "Wrote the abstract LEF"
}
