# Ymir-LED top: settings before global routing

# Route the clock nets at the default width and spacing. The tree builder
# gives the root net of every gated branch a rule of double spacing (450
# nets), and the global router gave those rules up a few dozen nets at a
# time, each time after another 30 rounds of rip-up, so that it did not end
# within 64 rounds (runs/14-top-spine.rst).
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr ndr_nets
    }
}
puts "route_setup: took the non-default rule off $ndr_nets clock nets"
