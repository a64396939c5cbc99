# Top with one wide channel

# Move the easternmost column of tiles east until the channel west of it is
# 15 um wide, which the target check must refuse
read_db $::env(TARGETS_SOURCE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the tiles by master and the two easternmost column edges
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ymir_tile"} {
        lappend tiles $inst
    }
}
if {[llength $tiles] < 2} {
    puts "open_channel: only [llength $tiles] ymir_tile macros in $::env(TARGETS_SOURCE)"
    exit 2
}
set lefts [lsort -integer -unique [lmap inst $tiles {[$inst getBBox] xMin}]]
set east [lindex $lefts end]
set west_rights [lmap inst $tiles {expr {[[$inst getBBox] xMin] < $east ? [[$inst getBBox] xMax] : [continue]}}]
set channel [expr {$east - [tcl::mathfunc::max {*}$west_rights]}]

# Shift that column
set shift [expr {15 * $dbu - $channel}]
foreach inst $tiles {
    if {[[$inst getBBox] xMin] == $east} {
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x + $shift}] $y
        puts "open_channel: [$inst getName] moved [format %.2f [expr {double($shift) / $dbu}]] um east"
    }
}
write_db $::env(TARGETS_BROKEN)
