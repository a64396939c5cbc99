# Tile with too many SLVT cells

# Swap every RVT cell that has an SLVT twin, which lifts the share far over
# the 35% that the target check allows
read_db $::env(TARGETS_SOURCE)
set block [ord::get_db_block]
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regsub {_R$} $name {_SL} twin_name]} {
        continue
    }
    set twin [[ord::get_db] findMaster $twin_name]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
        incr swapped
    }
}
puts "to_slvt: $swapped RVT cells swapped to SLVT"
if {$swapped == 0} {
    exit 2
}
write_db $::env(TARGETS_BROKEN)
