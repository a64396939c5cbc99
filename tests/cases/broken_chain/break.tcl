# Broken scan chain

# Tie the scan input of the thousandth scan flop to scan_en, so that chain
# is cut in two
read_db $::env(CHECK_SOURCE)
set block [ord::get_db_block]
set count 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [incr count] == 1000} {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect [[$block findBTerm scan_en] getNet]
        puts "break: SI of [$inst getName] now on scan_en"
    }
}
write_db $::env(CHECK_BROKEN)
