# Ymir-LED top constraints

source /opt/signoff/sdc.tcl

# Mode
if {![info exists shift_mode]} {
    set shift_mode 0
}
if {$shift_mode} {
    set core_period 10000
} else {
    set core_period 1111
}
set apb_period 10000

# Clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name pclk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test mode only selects the raw resets. Hold it in every session, high in
# shift and low otherwise, so that the reset bypass is not timed as a crossing.
set_case_analysis $shift_mode [get_ports scan_mode]

# Hold shift enable only in a sign-off session, so that the flow still repairs
# hold on the shift paths.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis $shift_mode [get_ports scan_en]
}

# Drivers and loads
# The cells' own 320 ps is set for every pin. Without it, repair left 552 ps
# on a spine net into a tile (run 19, estimated at placement). The tiles'
# timing views limit their data inputs to the last transition of their
# constraint tables (250 ps), which is tighter there.
set_max_transition 320 [current_design]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [get_ports par_ready]
set_load 20 [get_ports bs_ready]
set_load 10 [get_ports {lat_valid lat_data[*] lat_channel[*]}]
set_load 10 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_load 10 [get_ports {scan_out[*]}]

# Budgets count from the mean clock arrival at the registers
set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival pclk]

# Parameters, west
set par_inputs [get_ports {par_valid par_data[*]}]
set_input_delay {*}$core_outside -max 445 $par_inputs
set_input_delay {*}$core_outside -min 0 $par_inputs
set_output_delay {*}$core_outside -max 445 [get_ports par_ready]
set_output_delay {*}$core_outside -min 0 [get_ports par_ready]

# Bitstream, west
set bs_inputs [get_ports {bs_valid bs_data[*] bs_substream[*]}]
set_input_delay {*}$core_outside -max 555 $bs_inputs
set_input_delay {*}$core_outside -min 0 $bs_inputs
set_output_delay {*}$core_outside -max 555 [get_ports bs_ready]
set_output_delay {*}$core_outside -min 0 [get_ports bs_ready]

# Latents, east
set lat_outputs [get_ports {lat_valid lat_data[*] lat_channel[*]}]
set_input_delay {*}$core_outside -max 500 [get_ports lat_ready]
set_input_delay {*}$core_outside -min 0 [get_ports lat_ready]
set_output_delay {*}$core_outside -max 500 $lat_outputs
set_output_delay {*}$core_outside -min 0 $lat_outputs

# APB, south
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 5000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Scan, north
# Chain 34 is the top's pclk chain, every other chain runs on core_clk. Each
# gets 40% of its clock's period.
set scan_budget [expr {0.4 * $core_period}]
set core_scan_inputs [get_ports {scan_en scan_mode}]
set core_scan_outputs {}
for {set chain 0} {$chain < 34} {incr chain} {
    lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max $scan_budget $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max $scan_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set apb_scan_budget [expr {0.4 * $apb_period}]
set_input_delay {*}$apb_outside -max $apb_scan_budget [get_ports {scan_in[34]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[34]}]
set_output_delay {*}$apb_outside -max $apb_scan_budget [get_ports {scan_out[34]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[34]}]

# Resets
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$apb_outside 0 [get_ports presetn]

# Variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Both resets are asserted asynchronously and released through synchronizers
# in each domain. Bound their wires to one core_clk period so that both ends
# see an assertion well inside the 40 ns minimum reset.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n presetn}]
# Hold does not apply to an asynchronous reset input.
set_false_path -hold -from [get_ports {core_rst_n presetn}]

# The APB request is held in pclk registers and announced by a toggle. The
# core end acts on it only after the toggle has passed both synchronizer
# stages, two core_clk edges after it moved, so the held request and the
# toggle are bounded to two core_clk periods.
set_max_delay [expr {2 * $core_period}] -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks core_clk]
# Hold is meaningless between the asynchronous clocks.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks core_clk]

# The acknowledge and the read data return the same way, held in core_clk
# registers, so they get the same bound.
set_max_delay [expr {2 * $core_period}] -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks pclk]
# Hold is meaningless between the asynchronous clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pclk]

# Shift enable only changes in shift, at 10 ns, which is nine func cycles.
# The flow times it over those nine cycles and keeps the hold check at the
# launch edge. Sign-off holds it by case analysis, so there it is left out.
if {![info exists ::env(SIGNOFF_MODE)]} {
    set_multicycle_path -setup 9 -from [get_ports scan_en]
    set_multicycle_path -hold 8 -from [get_ports scan_en]
}
