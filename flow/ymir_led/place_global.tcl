# After global placement

# Free the gain register array, which stood fixed while the rest was placed
# round it, so that repair can size its flip-flops and legalization can
# make room for them
set freed 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && [string match registers/gain_registers* [$inst getName]]} {
        $inst setPlacementStatus PLACED
        incr freed
    }
}
utl::info FLW 985 "Gain register array: $freed cells free for repair."

source $::env(YMIR_FLOW_DIR)/scan_stitch.tcl
