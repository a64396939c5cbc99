# Netlist for the scan shift simulation

read_db $::env(SCAN_DB)
set block [ord::get_db_block]

# Collect fill, tap and decap masters, which have no function
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}

write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
puts "scan-shift: wrote [file tail $::env(SCAN_NETLIST)] from [$block getName]"
