# Ymir-LED tile scan chains

set block [ord::get_db_block]

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc median {values} {
    set sorted [lsort -integer $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# Order cells in bands of the given height, alternating the x direction
# from band to band, south to north or north to south
proc snake {insts band direction} {
    set tagged {}
    foreach inst $insts {
        lassign [centre $inst] x y
        lappend tagged [list [expr {$y / $band}] $x $inst]
    }
    set bands [lsort -integer -unique [lmap item $tagged {lindex $item 0}]]
    if {$direction eq "north"} {
        set bands [lsort -integer -increasing $bands]
    } else {
        set bands [lsort -integer -decreasing $bands]
    }
    set sorted {}
    set flip 0
    foreach row $bands {
        set members [lsearch -all -inline -exact -integer -index 0 $tagged $row]
        set order [expr {$flip ? "-decreasing" : "-increasing"}]
        foreach item [lsort -integer $order -index 1 $members] {
            lappend sorted [lindex $item 2]
        }
        set flip [expr {!$flip}]
    }
    return $sorted
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Link SI to the previous QN along the list, from scan_in to scan_out.
# A port buffer is kept, and the tie cell that held scan_out low is removed.
proc stitch {block chain insts} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in_$chain"]
        $port connect $net
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set net [[[$iterm getInst] findITerm Y] getNet]
        }
    }
    foreach inst $insts {
        [$inst findITerm SI] connect $net
        set q [$inst findITerm QN]
        set net [$q getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_scan"]
            $q connect $net
        }
    }

    set output [$block findBTerm "scan_out\[$chain\]"]
    set tied [$output getNet]
    set load $output
    while {[set source [driver $tied]] ne "NULL" && [string match BUF* [[[$source getInst] getMaster] getName]]} {
        set load [[$source getInst] findITerm A]
        set tied [$load getNet]
    }
    if {$source eq "NULL" || ![string match TIE* [[[$source getInst] getMaster] getName]]} {
        utl::error FLW 932 "scan_out\[$chain\] is not held by a tie cell."
    }
    $load disconnect
    if {$load eq $output} {
        # Give the port its own buffer, as every other output has one
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$chain"]
        lassign [[$source getInst] getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $block "scan_out_$chain"]
        [$buffer findITerm Y] connect $net
    }
    $load connect $net
    if {[llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
        odb::dbInst_destroy [$source getInst]
        odb::dbNet_destroy $tied
    }
    utl::info FLW 931 "Chain $chain: [llength $insts] flip-flops."
}

# Collect the scan flip-flops
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}
if {[llength $flops] == 0} {
    utl::error FLW 933 "No scan flip-flop to stitch."
}

# Split the tile into west and east halves at the flops' median x, and each
# half into an inner and an outer column. A chain starts at the scan ports on
# the south edge, runs north through its inner column and returns south
# through its outer one.
set middle [median [lmap inst $flops {lindex [centre $inst] 0}]]
set columns {west_inner {} west_outer {} east_inner {} east_outer {}}
foreach inst $flops {
    lassign [centre $inst] x y
    lappend halves([expr {$x < $middle ? "west" : "east"}]) $inst
}
foreach side {west east} {
    set split [median [lmap inst $halves($side) {lindex [centre $inst] 0}]]
    foreach inst $halves($side) {
        set x [lindex [centre $inst] 0]
        set inner [expr {$side eq "west" ? $x >= $split : $x < $split}]
        dict lappend columns ${side}_[expr {$inner ? "inner" : "outer"}] $inst
    }
}

# Bands of eight rows
set band [expr {8 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
stitch $block 0 [concat [snake [dict get $columns west_inner] $band north] \
    [snake [dict get $columns west_outer] $band south]]
stitch $block 1 [concat [snake [dict get $columns east_inner] $band north] \
    [snake [dict get $columns east_outer] $band south]]
