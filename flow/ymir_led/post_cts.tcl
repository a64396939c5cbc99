# Timing repair after the clock tree

# Balance the branches of the core_clk tree
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(YMIR_FLOW_DIR)/leaf_moves.tcl
estimate_parasitics -placement
source $::env(YMIR_FLOW_DIR)/clock_balance.tcl
detailed_placement

# Read the SDC again, so that the port budgets count from the registers' mean
# clock arrival instead of from the ideal clock
set ::clock_tree_built 1
read_sdc $::env(YMIR_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Report the arrivals at the registers and at the tiles' clock pins
source $::env(YMIR_FLOW_DIR)/clock_report.tcl

# Order the core chains by clock leaf, as in the tile
source $::env(YMIR_FLOW_DIR)/../ymir_tile/scan_restitch.tcl
source $::env(YMIR_FLOW_DIR)/chain_ends.tcl
source $::env(YMIR_FLOW_DIR)/port_repeaters.tcl
# The chain-end buffers that the script adds take the grid's supply
# connections here; in run 26 three of them had their supply pins on no
# net, and sign-off's drop analysis could not count their current.
# global_connect skips a don't-touch cell (ODB-0383), and the chain order
# keeps these buffers from repair, so they are freed for it; in run 27 a
# plain global_connect here left them unconnected.
set chain_end_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match scan_out_buffer_*_end [$inst getName]] && [$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend chain_end_buffers $inst
    }
}
global_connect
foreach inst $chain_end_buffers {
    $inst setDoNotTouch 1
}
estimate_parasitics -placement

# Keep hold buffers off the trunk of lat_ready, the port and its input
# buffer's output, which feed the output FIFO's 264 head selects. In run 25
# hold repair put two buffers there (75 ps at SS) and the port's setup
# then missed by 76.80 ps at global routing; behind the trunk, a buffer
# delays only the short branch that needs it.
set ready_trunk {}
set ready_net [[[ord::get_db_block] findBTerm lat_ready] getNet]
lappend ready_trunk [$ready_net getName]
foreach iterm [$ready_net getITerms] {
    set output [[$iterm getInst] findITerm Y]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend ready_trunk [[$output getNet] getName]
    }
}
set_dont_touch [get_nets $ready_trunk]
utl::info FLW 963 "Hold repair kept off the lat_ready trunk: [join $ready_trunk {, }]."

# Repair setup and hold, then legalize
repair_timing_helper
unset_dont_touch [get_nets $ready_trunk]
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
