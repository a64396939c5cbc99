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
write_timing_model -library_name ymir_tile_$corner -cell_name ymir_tile \
    $views/ymir_tile_$corner.lib
puts "Wrote the $corner timing view"

# Write the abstract once, with the slow view
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/ymir_tile.lef
    puts "Wrote the abstract LEF"
}
