# Ymir-LED tile timing view

# Load one corner
set corner $::env(TILE_CORNER)
foreach lib $::env(TILE_LIBS) {
    read_liberty $lib
}
read_db $::env(TILE_WORK)/eco.odb
read_spef $::env(TILE_SPEF)

# Constrain without input drivers
set ::clock_tree_built 1
set ::ymir_tile_no_driver 1
read_sdc $::env(YMIR_TILE_SDC)
set_propagated_clock [all_clocks]

# Read the parasitics again, because the arrival that the SDC asked for
# fixed each net's reduced model before the loads were final
read_spef $::env(TILE_SPEF)

# Keep the source latency out of the model
set_clock_latency -source 0 [all_clocks]
report_clock_min_period
write_timing_model -library_name ymir_tile_$corner -cell_name ymir_tile \
    $::env(TILE_WORK)/ymir_tile_$corner.lib
puts "Wrote the $corner timing view"

# Write the abstract once, with the slow view
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(TILE_WORK)/ymir_tile.lef
    puts "Wrote the abstract LEF"
}
