# Pin plan by interface and edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set ::die_width [expr {double([$die dx]) / $dbu}]
set ::die_height [expr {double([$die dy]) / $dbu}]
set spine_middle [expr {$::die_height / 2}]
source [file join [file dirname [info script]] columns.tcl]
lassign [tile_columns $block] west pitch tile_width

# Track grids of the pin layers: {offset pitch width}
set ::pin_tracks {M4 {0.012 0.048 0.024} M6 {0.016 0.064 0.032} M7 {0.016 0.064 0.032}}

proc bits {name msb} {
    set names {}
    for {set bit $msb} {$bit >= 0} {incr bit -1} {
        lappend names "$name\[$bit\]"
    }
    return $names
}

# Spread pins from a start position along an edge, alternating over the given layers.
# Direction +1 or -1 sets which way the list runs from the start.
proc spread {pins edge start direction step layers} {
    set count 0
    foreach pin $pins {
        set layer [lindex $layers [expr {$count % [llength $layers]}]]
        lassign [dict get $::pin_tracks $layer] offset pitch width
        set position [expr {$start + $direction * $count * $step}]
        set position [expr {$offset + round(($position - $offset) / $pitch) * $pitch}]
        switch $edge {
            west  { set location [list 0 $position]; set size [list 0.4 $width] }
            east  { set location [list $::die_width $position]; set size [list 0.4 $width] }
            south { set location [list $position 0]; set size [list $width 0.4] }
            north { set location [list $position $::die_height]; set size [list $width 0.4] }
        }
        place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
        incr count
    }
}

set step 0.15

# Reset at the west end of the spine
spread {core_rst_n} west [expr {$spine_middle - 2 * $step}] 1 $step {M4}

# Parameters above them, bitstream below, both west
set parameter_pins [concat {par_ready par_valid} [bits par_data 295]]
spread [lreverse $parameter_pins] west [expr {$spine_middle + 2 * $step}] 1 $step {M4 M6}
set bitstream_pins [concat {bs_ready bs_valid} [bits bs_substream 5] [bits bs_data 127]]
spread $bitstream_pins west [expr {$spine_middle - 4 * $step}] -1 $step {M6 M4}

# Latents east, centred on the spine
set latent_pins [concat {lat_ready lat_valid} [bits lat_channel 7] [bits lat_data 255]]
set latent_top [expr {$spine_middle + [llength $latent_pins] * $step / 2}]
spread $latent_pins east $latent_top -1 $step {M4 M6}

# core_clk south in the middle channel, so that the clock trunk starts at the
# centre of the spine. APB follows east of it on M7 over the south row.
set middle_channel [expr {$west + 3 * $pitch + ($pitch + $tile_width) / 2}]
set apb_step 0.256
spread {core_clk} south $middle_channel 1 $apb_step {M7}
set apb_pins [concat {pclk presetn apb_psel apb_penable apb_pwrite apb_pready apb_pslverr} \
    [bits apb_paddr 11] [bits apb_pwdata 31] [bits apb_prdata 31]]
spread $apb_pins south [expr {$middle_channel + 4 * $apb_step}] 1 $apb_step {M7}

# Scan north, each tile's chains over its column, the top's chains and controls in the middle
for {set column 0} {$column < 8} {incr column} {
    set pins {}
    foreach index [list [expr {2 * $column}] [expr {2 * $column + 1}]] {
        foreach chain [list [expr {2 * $index}] [expr {2 * $index + 1}]] {
            lappend pins "scan_in\[$chain\]" "scan_out\[$chain\]"
        }
    }
    set centre [expr {$west + $column * $pitch + $tile_width / 2}]
    spread $pins north [expr {$centre - 4 * $apb_step}] 1 $apb_step {M7}
}
set top_scan_pins {scan_en scan_mode scan_in[32] scan_out[32] scan_in[33] scan_out[33] scan_in[34] scan_out[34]}
spread $top_scan_pins north [expr {$middle_channel - 4 * $apb_step}] 1 $apb_step {M7}
