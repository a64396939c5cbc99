# Ymir-LED tile constraints

if {![info exists ::ymir_tile_mode]} {
    set ::ymir_tile_mode func
}
set period [expr {$::ymir_tile_mode eq "shift" ? 10000.0 : 1111.0}]

# core_clk
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 33 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan enable is held by case analysis only in the sign-off modes (0 in func,
# 1 in shift). The flow leaves it free so that the shift paths get hold repair.
if {[info exists ::SIGNOFF_MODE]} {
    set_case_analysis [expr {$::ymir_tile_mode eq "shift" ? 1 : 0}] [get_ports scan_en]
}

# Drivers and loads
# The timing views are written without the driver, because write_timing_model
# would add its delay to every arc from the clock port.
if {![info exists ::ymir_tile_no_driver]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Port budgets
# The top keeps 80% of the period before a tile input and 75% after a tile
# output. An input at 85% left too short a window for the hold buffers that a
# fast input needs at FF. The tile needs more on its outputs because the scan
# flops have only QN, so every output register drives its port through an
# inverter. No input changes earlier than 30 ps after the mean clock arrival:
# the top's register and its wire to the tile give that delay, where the tile
# could give it only by hold buffers that the slow corner pays for. With a
# minimum of 0, repair left port registers short of hold at FF.
set ::ymir_tile_input_min 30.0
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max [expr {0.80 * $period}] $inputs
set_input_delay {*}$outside -min $::ymir_tile_input_min $inputs
set_output_delay {*}$outside -max [expr {0.75 * $period}] [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# scan_en only changes in shift, at 10 ns, which is nine func cycles. The flow
# times it over those nine cycles and keeps the hold check at the launch edge.
# Sign-off holds scan_en by case analysis, so there it is left out.
if {![info exists ::SIGNOFF_MODE] && $::ymir_tile_mode eq "func"} {
    set_multicycle_path -setup 9 -from [get_ports scan_en]
    set_multicycle_path -hold 8 -from [get_ports scan_en]
}
