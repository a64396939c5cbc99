# Placement regions by function

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round($::env(YMIR_HALO_UM) * $dbu)}]

# Spine and column edges from the placed tiles
set spine_bottom [$core yMin]
set spine_top [$core yMax]
set lefts {}
set rights {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ymir_tile"} {
        continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MX"} {
        set spine_bottom [expr {max($spine_bottom, [$box yMax] + $halo)}]
    } else {
        set spine_top [expr {min($spine_top, [$box yMin] - $halo)}]
    }
    lappend lefts [$box xMin]
    lappend rights [$box xMax]
}
set lefts [lsort -integer -unique $lefts]
set rights [lsort -integer -unique $rights]

# Keep the regions on whole rows
set row [lindex [$block getRows] 0]
set row_height [[$row getSite] getHeight]
set row_bottom [lindex [$row getOrigin] 1]
set spine_bottom [expr {$row_bottom + int(ceil(double($spine_bottom - $row_bottom) / $row_height)) * $row_height}]
set spine_top [expr {$row_bottom + int(floor(double($spine_top - $row_bottom) / $row_height)) * $row_height}]
set spine_height [expr {$spine_top - $spine_bottom}]

# Cell area of the instances under a module, in DBU squared
proc module_area {block prefix} {
    set area 0
    foreach inst [$block getInsts] {
        if {[string match "$prefix/*" [$inst getName]]} {
            set master [$inst getMaster]
            set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
        }
    }
    return $area
}

# Make an inclusive region of boxes and a group of the modules' cells in it
proc make_region {block name modules boxes} {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    foreach box $boxes {
        odb::dbBox_create $region {*}$box
    }
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach inst [$block getInsts] {
        foreach module $modules {
            if {[string match "$module/*" [$inst getName]]} {
                $group addInst $inst
                incr count
            }
        }
    }
    utl::info FLW 941 "Region $name: $count cells in [llength $boxes] boxes."
}

# Each region is one box of the spine, long enough to hold its modules at the
# fill below. The placer takes a region as its bounding box and would put
# cells over the tiles inside it, so the end strips are left out. The
# regions of the middle and the west are filled to about a third only,
# because the tiles' buses pass them in the spine, and at 60% global
# routing could not pass them.
set fill 0.6
set bus_fill $::env(YMIR_BUS_REGION_FILL)

proc region_length {block modules fill height} {
    set area 0
    foreach module $modules {
        set area [expr {$area + [module_area $block $module]}]
    }
    return [expr {round($area / $fill / $height)}]
}

# Input, rank and deal at the west end, with the core reset synchronizer,
# whose output reaches the input ports' ready flags within the cycle
set west_modules {parameters bitstream ranking dealer resets/core_sync}
set west_length [region_length $block $west_modules $bus_fill $spine_height]
make_region $block west $west_modules [list \
    [list [$core xMin] $spine_bottom [expr {[$core xMin] + $west_length}] $spine_top]]

# Release at the middle, where the flags of all tiles meet
set release_length [region_length $block {releaser} $bus_fill $spine_height]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set release_left [expr {$middle - $release_length / 2}]
make_region $block release {releaser} [list \
    [list $release_left $spine_bottom [expr {$release_left + $release_length}] $spine_top]]

# Return crossbar east of the release
set crossbar_length [region_length $block {crossbar} $bus_fill $spine_height]
set crossbar_left [expr {$release_left + $release_length}]
make_region $block crossbar {crossbar} [list \
    [list $crossbar_left $spine_bottom [expr {$crossbar_left + $crossbar_length}] $spine_top]]

# Output FIFO at the east end
set east_length [region_length $block {latents} $fill $spine_height]
set east_left [expr {[$core xMax] - $east_length}]
make_region $block east {latents} [list [list $east_left $spine_bottom [$core xMax] $spine_top]]

# Registers between the deal and the release, which look up and store each
# issued vector's gain within one cycle. Global routing leaves its overflow
# at the register region wherever it stands (run 20: 1,855 of 1,866 gcell
# edges next to the deal, 1,942 of 2,856 east of the crossbar), so the
# region reaches the release. The placer still packs the cells next to the
# deal at its own density.
set registers_length [region_length $block {registers} $::env(YMIR_REGISTER_REGION_FILL) $spine_height]
set registers_left [expr {[$core xMin] + $west_length}]
source $::env(YMIR_FLOW_DIR)/register_array.tcl
set registers_length [expr {max($registers_length, $array_right - $registers_left)}]
set registers_length [expr {min($registers_length, $release_left - $registers_left)}]
make_region $block registers {registers} [list \
    [list $registers_left $spine_bottom [expr {$registers_left + $registers_length}] $spine_top]]

# APB bridge in the middle channel, south of the spine
set column [expr {[llength $lefts] / 2}]
make_region $block apb {bridge} [list \
    [list [expr {[lindex $rights [expr {$column - 1}]] + $halo}] [$core yMin] \
        [expr {[lindex $lefts $column] - $halo}] [expr {$spine_bottom - 2 * $halo}]]]
