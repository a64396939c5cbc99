# Flat timing across the tile boundary

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

proc say {text} {
    puts "flat: $text"
    flush stdout
}

proc ps {seconds} { format %.1f [expr {$seconds * 1e12}] }

proc need_file {path what} {
    if {![file readable $path]} { error "cannot read the $what $path" }
    if {[file size $path] == 0} { error "the $what $path is empty" }
}

# Run the whole session under one catch, so that any read, link or script
# error ends it with a non-zero status instead of a partial record.
if {[catch {

set root [file normalize [setting FLAT_ROOT [file join [file dirname [info script]] ..]]]
set top [setting FLAT_TOP ymir_led]
set block [setting FLAT_BLOCK ymir_tile]
if {$block eq $top} { set block "" }
set mode [setting FLAT_MODE func]
set corner [setting FLAT_CORNER SS]
set path_count [setting FLAT_PATHS 5]

# Mode and corner
switch -- $mode {
    func { set sdc_default constraints/$top.sdc }
    shift { set sdc_default constraints/$top.shift.sdc }
    default { error "unknown mode '$mode', expected func or shift" }
}
switch -- $corner {
    SS { set role slow; set lib_variable WC_NLDM_LIB_FILES }
    FF { set role fast; set lib_variable BC_NLDM_LIB_FILES }
    TT { set role typical; set lib_variable TC_NLDM_LIB_FILES }
    default { error "unknown corner '$corner', expected SS, FF or TT" }
}
set sdc [file normalize [file join $root [setting FLAT_SDC $sdc_default]]]

# Inputs
set signoff_dir [file join $root build signoff]
set top_dir [setting FLAT_TOP_DIR $signoff_dir/$top]
set top_netlist [setting FLAT_TOP_NETLIST $top_dir/layout/final.v]
set top_spef [setting FLAT_TOP_SPEF $top_dir/parasitics/$corner.spef]
set out [file normalize [setting FLAT_OUT [file join $root build flat $top $mode $corner]]]
file mkdir $out
need_file $sdc "SDC"
need_file $top_netlist "netlist of $top"
need_file $top_spef "parasitics of $top"
if {$block ne ""} {
    set block_dir [setting FLAT_BLOCK_DIR $signoff_dir/$block]
    set block_netlist [setting FLAT_BLOCK_NETLIST $block_dir/layout/final.v]
    set block_spef [setting FLAT_BLOCK_SPEF $block_dir/parasitics/$corner.spef]
    set block_count [setting FLAT_BLOCK_COUNT 16]
    need_file $block_netlist "netlist of $block"
    need_file $block_spef "parasitics of $block"
}
say "$top, mode $mode, corner $corner, reports in $out"

# Check that each SPEF was extracted from the design it is read for
proc spef_header {path key} {
    set channel [open $path]
    if {[string match *.gz $path]} { zlib push gunzip $channel }
    set value ""
    for {set line 0} {$line < 40 && [gets $channel text] >= 0} {incr line} {
        if {[regexp "^\\*$key\\s+\"?(\[^\"\]*)\"?" $text -> value]} break
    }
    close $channel
    return [string trim $value]
}
proc check_spef {path design} {
    set found [spef_header $path DESIGN]
    if {$found eq ""} { error "$path has no *DESIGN line, so it is no SPEF" }
    if {$found ne $design} { error "$path holds the parasitics of '$found', not of $design" }
}
check_spef $top_spef $top
if {$block ne ""} { check_spef $block_spef $block }

# Ask the platform for the corner's Liberty list, as the flow does
set platform_dir [setting PLATFORM_DIR [file join [setting FLOW_HOME /opt/orfs/flow] platforms asap7]]
set libraries [setting FLAT_LIBS ""]
if {$libraries eq ""} {
    set ::env(PLATFORM_DIR) $platform_dir
    set ::env(ASAP7_USE_VT) [setting FLAT_VT "LVT RVT SLVT"]
    set query "include \$(PLATFORM_DIR)/config.mk\nshow:\n\t@echo \$($lib_variable)\n"
    set libraries [exec -ignorestderr make --no-print-directory -s -f - show << $query]
}
if {[llength $libraries] == 0} { error "the platform lists no Liberty files for corner $corner" }

# Copy the sequential libraries without the clock gate's arc condition.
# OpenSTA passes no rising edge through an ICG whose enable or test enable is
# held at 1, which would leave every gated register untimed in shift. Sign-off
# reads its libraries the same way.
set lib_copy [file join $out lib]
file mkdir $lib_copy
set read_list {}
foreach library $libraries {
    need_file $library "Liberty file"
    if {![string match *_SEQ_* [file tail $library]]} {
        lappend read_list $library
        continue
    }
    set channel [open $library]
    set text [read $channel]
    close $channel
    set pattern {(timing_type : combinational_fall;\s*\n)\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\s*\n}
    set count [regsub -all $pattern $text {\1} text]
    if {[string match "*cell (ICG*" $text] && $count == 0} { error "no clock gate arc condition found in $library" }
    set copy [file join $lib_copy [file tail $library]]
    set channel [open $copy w]
    puts -nonewline $channel $text
    close $channel
    lappend read_list $copy
}

# Read libraries
suppress_msg 1212
foreach library $read_list { read_liberty $library }
say "read [llength $read_list] Liberty files"

# Read and link the netlists
read_verilog $top_netlist
if {$block ne ""} { read_verilog $block_netlist }
link_design -no_black_boxes $top

# Check that every leaf cell has a timing model
set leaf_count 0
set no_model {}
foreach instance [sta::network_leaf_instances] {
    incr leaf_count
    if {[$instance liberty_cell] eq "NULL"} { dict incr no_model [[$instance cell] name] }
}
if {[dict size $no_model]} { error "cells without a Liberty model: $no_model" }
say "linked $top, $leaf_count leaf cells"

# Find the block instances by their cell
set top_instance [sta::top_instance]
set blocks {}
set children [$top_instance child_iterator]
while {[$children has_next]} {
    set child [$children next]
    if {$block ne "" && [[$child cell] name] eq $block} {
        if {[$child is_leaf]} { error "[get_full_name $child] is linked as a leaf cell, not to the netlist of $block" }
        set inside [$child child_iterator]
        set empty [expr {![$inside has_next]}]
        $inside finish
        if {$empty} { error "[get_full_name $child] is linked to an empty module $block" }
        lappend blocks $child
    }
}
$children finish
if {$block ne "" && [llength $blocks] != $block_count} {
    error "found [llength $blocks] instances of $block, expected $block_count"
}
set block_names [lmap instance $blocks { get_full_name $instance }]
if {[llength $blocks]} { say "[llength $blocks] instances of $block: [lrange $block_names 0 1] ..." }

# Read parasitics, the top's own and the block's once for every instance
proc read_parasitics {path instances} {
    global out
    # A SPEF whose divider is not '/' spells the flat netlist's escaped names,
    # such as \ranking/net12836, with a bare '/', which the reader does not
    # match to the netlist's names. Read a copy with the divider '/' and each
    # '/' inside a name escaped, as the netlist has them.
    if {[spef_header $path DIVIDER] ne "/"} {
        set copy [file join $out [file rootname [file tail $path]]_divider.spef]
        exec sed -e {s#^\*DIVIDER .*#*DIVIDER /#} -e {/^\*DIVIDER/!s#\([^\\]\)/#\1\\/#g} $path > $copy
        need_file $copy "copy of $path"
        say "read $path through a copy with the divider '/'"
        set path $copy
    }
    sta::set_path_divider [spef_header $path DIVIDER]
    if {![llength $instances]} {
        read_spef $path
    }
    foreach instance $instances {
        read_spef -path [get_full_name $instance] $path
    }
    sta::set_path_divider /
}
set start [clock seconds]
read_parasitics $top_spef {}
if {$block ne ""} { read_parasitics $block_spef $blocks }
say "read [expr {1 + [llength $blocks]}] SPEF files in [expr {[clock seconds] - $start}] s"

# Check that every loaded driver is annotated
proc check_annotation {} {
    global out
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    set channel [open $out/annotation.rpt w]
    puts $channel $annotation
    close $channel
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
        error "cannot read the output of report_parasitic_annotation, see $out/annotation.rpt"
    }

    # Leave out drivers that reach no load, such as the tree's dummy loads and
    # unstitched scan inputs, which no extractor writes a net for.
    set loaded {}
    set unloaded 0
    set section unannotated
    foreach line [lrange [split $annotation \n] 1 end] {
        set name [string trim $line]
        if {[string match "Found *" $name]} { set section partial }
        if {$name eq "" || $section ne "unannotated"} continue
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} { set pin [lindex [get_ports -quiet $name] 0] }
        if {$pin eq "" || $pin eq "NULL"} { error "report_parasitic_annotation names '$name', which is not in the netlist" }
        set loads 0
        foreach vertex [$pin vertices] {
            set edges [$vertex out_edge_iterator]
            while {[$edges has_next]} {
                if {[[$edges next] role] eq "wire"} { incr loads }
            }
            $edges finish
        }
        if {$loads} { lappend loaded $name } else { incr unloaded }
    }
    if {[llength $loaded] != $unannotated - $unloaded} {
        error "could not sort the $unannotated unannotated drivers, see $out/annotation.rpt"
    }
    if {[llength $loaded] || $partial} {
        error "[llength $loaded] loaded drivers unannotated (first [lindex $loaded 0]) and $partial partially annotated, see $out/annotation.rpt"
    }
    say "every loaded driver annotated, $unloaded drivers without a load"
}
check_annotation

# Constrain as sign-off does
set ::SIGNOFF_MODE $mode
set ::SIGNOFF_CORNER $corner
set ::SIGNOFF_ROLE $role
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE) $role
set ::clock_tree_built 1
set here [pwd]
cd $root
set start [clock seconds]
source $sdc
cd $here
foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
say "read [file tail $sdc] in [expr {[clock seconds] - $start}] s"

# Read the parasitics again, because the arrivals that the SDC asked for
# froze each net's reduced model before the last loads were set. The top's
# file alone would leave the nets that cross into a block partly annotated,
# so the blocks' files are read after it again.
set start [clock seconds]
read_parasitics $top_spef {}
if {$block ne ""} { read_parasitics $block_spef $blocks }
check_annotation
say "read the SPEF files again in [expr {[clock seconds] - $start}] s"

# Check the derates
write_sdc -no_timestamp $out/effective.sdc
set channel [open $out/effective.sdc]
set effective [read $channel]
close $channel
set derates {}
foreach line [split $effective \n] {
    if {![regexp {^set_timing_derate\s+(.*)\s+(\S+)$} $line -> flags value]} continue
    if {[regexp {\-data|\-clock|\[} $flags]} continue
    set kinds [regexp -all -inline {cell_delay|net_delay} $flags]
    if {![llength $kinds]} { set kinds {cell_delay net_delay} }
    foreach side {early late} {
        if {[string match "*-$side*" $flags]} {
            foreach kind $kinds { dict set derates $side,$kind $value }
        }
    }
}
foreach {side value} {early 0.95 late 1.05} {
    foreach kind {cell_delay net_delay} {
        if {![dict exists $derates $side,$kind] || abs([dict get $derates $side,$kind] - $value) > 1e-6} {
            error "the SDC sets no $side derate of $value on ${kind}s"
        }
    }
}
say "derates 0.95 early and 1.05 late on cells and nets"

# Owner of a pin: the block instance it lies in, or the top
set owner_cache [dict create]
proc owner {pin} {
    global owner_cache top_instance block
    if {[$pin is_top_level_port]} { return top }
    set instance [$pin instance]
    if {$instance eq $top_instance} { return top }
    if {[dict exists $owner_cache $instance]} { return [dict get $owner_cache $instance] }
    set upper $instance
    while {[set parent [$upper parent]] ne $top_instance} { set upper $parent }
    set name top
    if {$block ne "" && [[$upper cell] name] eq $block} { set name [get_full_name $upper] }
    dict set owner_cache $instance $name
    return $name
}

# Clock arrival at the registers, all of them and the top's own
set latencies [::clock_arrival::latencies]
set arrival {}
foreach clock [dict keys $latencies] {
    set all {}
    set own {}
    dict for {pin corners} [dict get $latencies $clock] {
        set time [lindex $corners 1]
        lappend all $time
        if {[owner $pin] eq "top"} { lappend own $time }
    }
    set mean_all [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    set mean_own [expr {[llength $own] ? [tcl::mathop::+ {*}$own] / [llength $own] : "nan"}]
    dict set arrival $clock [list [llength $all] [ps $mean_all] [llength $own] [ps $mean_own]]
    say "$clock reaches [llength $all] registers at [ps $mean_all] ps on average, the top's [llength $own] at [ps $mean_own] ps"
}

# Whole-design figures
say "timing"
set figures [dict create top $top mode $mode corner $corner cells $leaf_count blocks [llength $blocks]]
set start [clock seconds]
foreach {side word} {max setup min hold} {
    set worst [sta::worst_slack_cmd $side]
    set total [sta::total_negative_slack_cmd $side]
    set failing [sta::endpoint_violation_count $side]
    if {$worst > 1e-3} { error "no constrained $word path, so there is no $word slack" }
    dict set figures ${word}_wns_ps [ps $worst]
    dict set figures ${word}_tns_ps [ps $total]
    dict set figures ${word}_failing $failing
}

# Split every endpoint's worst path by where it starts and ends
foreach {side word} {max setup min hold} {
    foreach class {top tile across} {
        dict set figures ${word}_${class}_endpoints 0
        dict set figures ${word}_${class}_failing 0
        dict set figures ${word}_${class}_wns_ps ""
    }
    set worst_across {}
    set worst_tile {}
    say "splitting the $word endpoints"
    foreach end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1 -sort_by_slack] {
        set slack [$end slack]
        set end_pin [$end pin]
        set start_pin [get_property $end startpoint]
        set to [owner $end_pin]
        set from [owner $start_pin]
        if {$from ne $to} {
            set class across
        } elseif {$to eq "top"} {
            set class top
        } else {
            set class tile
        }
        # A failing path that starts and ends in one tile but leaves it on
        # the way, such as a tile's result through the return crossbar into
        # its own return port, crosses the boundary twice
        if {$class eq "tile" && $slack < 0} {
            foreach point [get_property $end points] {
                if {[owner [get_property $point pin]] ne $to} {
                    set class across
                    break
                }
            }
        }
        dict incr figures ${word}_${class}_endpoints
        if {$slack < 0} { dict incr figures ${word}_${class}_failing }
        set wns [dict get $figures ${word}_${class}_wns_ps]
        if {$wns eq "" || [ps $slack] < $wns} { dict set figures ${word}_${class}_wns_ps [ps $slack] }
        if {$class eq "across" && [llength $worst_across] < $path_count} {
            lappend worst_across [list $start_pin $end_pin $from $to]
        }
        if {$class eq "tile" && [llength $worst_tile] < $path_count} {
            lappend worst_tile [list $start_pin $end_pin $from $to]
        }
    }

    # Report by pins, because the next search frees every path end found so far
    report_checks -path_delay $side -group_path_count $path_count -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 > $out/$word.rpt
    # The worst paths across a tile boundary, and inside one tile, since a
    # tile's own paths see the top's clock arrival and loads only here
    foreach {class list} [list across $worst_across tile $worst_tile] {
        set channel [open $out/${word}_${class}.rpt w]
        close $channel
        foreach pair $list {
            lassign $pair start_pin end_pin from to
            set channel [open $out/${word}_${class}.rpt a]
            puts $channel "Path from $from to $to\n"
            close $channel
            report_checks -path_delay $side -from $start_pin -to $end_pin -format full_clock_expanded \
                -fields {slew cap fanout} -digits 1 >> $out/${word}_${class}.rpt
        }
    }
}
say "timed and split the endpoints in [expr {[clock seconds] - $start}] s"

# Check that every figure is there
foreach {side word} {max setup min hold} {
    foreach key [list ${word}_wns_ps ${word}_tns_ps ${word}_failing] {
        if {![string is double -strict [dict get $figures $key]]} { error "figure $key is missing" }
    }
    set counted 0
    foreach class {top tile across} { incr counted [dict get $figures ${word}_${class}_endpoints] }
    if {$counted == 0} { error "no $word endpoint was found" }
}

# Write the record
dict for {clock values} $arrival {
    lassign $values all mean_all own mean_own
    dict set figures ${clock}_registers $all
    dict set figures ${clock}_arrival_ps $mean_all
    dict set figures ${clock}_top_arrival_ps $mean_own
}
foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock label
    dict set figures ${clock}_reference $label
}
dict set figures top_netlist $top_netlist
dict set figures top_spef $top_spef
if {$block ne ""} {
    dict set figures block_netlist $block_netlist
    dict set figures block_spef $block_spef
}
set met [expr {[dict get $figures setup_failing] == 0 && [dict get $figures hold_failing] == 0}]
dict set figures status [expr {$met ? "met" : "missed"}]
set channel [open $out/figures.tsv w]
dict for {key value} $figures { puts $channel "$key\t$value" }
close $channel

say [format "setup WNS %s ps, TNS %s ps, %s failing; hold WNS %s ps, THS %s ps, %s failing; %s" \
    [dict get $figures setup_wns_ps] [dict get $figures setup_tns_ps] [dict get $figures setup_failing] \
    [dict get $figures hold_wns_ps] [dict get $figures hold_tns_ps] [dict get $figures hold_failing] \
    [dict get $figures status]]
foreach word {setup hold} {
    foreach class {top tile across} {
        say [format "%s %-6s %6d endpoints, %5d failing, worst %s ps" $word $class \
            [dict get $figures ${word}_${class}_endpoints] [dict get $figures ${word}_${class}_failing] \
            [dict get $figures ${word}_${class}_wns_ps]]
    }
}

} message]} {
    puts "flat: FAILED: $message"
    exit 1
}

# A timing miss is a figure of the record, not a failure of the run, so the
# session ends with 0 whenever every figure was measured.
exit 0
