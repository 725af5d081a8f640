# Release 1.1: the new cones spliced into the routed database of release 1.0,
# placed and globally routed

set out $::env(ECO_OUT)
set reports $::env(ECO_REPORTS)
file mkdir $reports

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(ECO_START)

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(KIT)/setRC.tcl

# Routing layers and room as release 1.0 had them at global route
# The reserved-track blockages are still in the database, which keeps them
# until the DEF is written.
source $::env(KIT)/fastroute.tcl
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
source $::env(NLIC_ROOT)/flow/padding.tcl

source $::env(ECO_PATCH)
source [file join [file dirname [info script]] nets.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
set scan_master [$db findMaster sg13g2_sdfrbpq_1]
set fanout 8

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst [db_name $name]]
    if {$inst eq "NULL"} {
        error "splice: no instance $name in the database"
    }
    return $inst
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
            lappend found $iterm
        }
    }
    return $found
}

proc is_buffer {master} {
    return [regexp {^sg13g2_(buf|inv|dlygate4sd\d)_\d+$} $master]
}

proc slack_summary {label} {
    puts "splice: $label"
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -digits 3
    foreach corner {slow fast} {
        report_checks -path_delay min_max -corner $corner -format end -group_path_count 1 -digits 3
    }
}

set before [net_pins]
set placed_before {}
foreach inst [$block getInsts] {
    dict set placed_before [$inst getName] [$inst getPlacementStatus]
}

# Fill cells give way to the new logic and are placed again after routing
remove_fillers

global_route -start_incremental

# Patch
# New registers are scan flip-flops from the start, as the swap made every
# register of release 1.0. Cells and nets of the new cones take an eco_ prefix.
set new_insts {}
set new_flops {}
foreach entry $eco_new {
    lassign $entry name q_name
    set inst [odb::dbInst_create $block $scan_master [db_name $name]]
    [$inst findITerm Q] connect [odb::dbNet_create $block [db_name $q_name]]
    lappend new_insts $inst
    lappend new_flops $inst
}

proc eco_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet [db_name "eco_$name"]]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [db_name "eco_$name"]]
    }
    return $net
}

proc reference_net {reference} {
    lassign $reference kind name pin
    switch $kind {
        net {
            return [eco_net $name]
        }
        register - new {
            set net [[[find_inst $name] findITerm $pin] getNet]
            if {$net eq "NULL"} {
                error "splice: $name/$pin has no net"
            }
            return $net
        }
        pin {
            set net [[[find_inst $name] findITerm $pin] getNet]
            if {$net eq "NULL"} {
                error "splice: $name/$pin has no net"
            }
            return $net
        }
        port {
            set bterm [[ord::get_db_block] findBTerm [db_name $name]]
            if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
                error "splice: no port $name"
            }
            # Ports have their input buffers; the cone reads the buffered net
            set net [$bterm getNet]
            set readers [loads $net]
            if {[llength $readers] == 1 && [is_buffer [[[[lindex $readers 0] getInst] getMaster] getName]]} {
                set net [[[[lindex $readers 0] getInst] findITerm X] getNet]
            }
            return $net
        }
        default {
            error "splice: unknown reference $reference"
        }
    }
}

foreach entry $eco_cells {
    lassign $entry name master wiring
    set inst [odb::dbInst_create $block [$db findMaster $master] [db_name "eco_$name"]]
    if {$inst eq "NULL"} {
        error "splice: eco_$name ($master) could not be made"
    }
    lappend new_insts $inst
    foreach pair $wiring {
        lassign $pair pin reference
        [$inst findITerm $pin] connect [reference_net $reference]
    }
}

# Data inputs of the changed and new registers
set old_data {}
foreach entry $eco_changed {
    lassign $entry name reference
    set pin [[find_inst $name] findITerm D]
    lappend old_data [$pin getNet]
    $pin disconnect
    $pin connect [reference_net $reference]
}
foreach entry $eco_new {
    lassign $entry name q_name reference
    [[find_inst $name] findITerm D] connect [reference_net $reference]
}
puts "splice: [llength $eco_cells] cells and [llength $eco_new] scan flip-flops added, [llength $eco_changed] data inputs moved"

# Sweep
# Gates left without loads go, back from the old data inputs, but never a
# register, macro, clock gate or clock buffer, nor a cell that reads a port.
set removed {}
set pending [lmap net $old_data {$net getName}]
while {[llength $pending]} {
    set net [$block findNet [lindex $pending 0]]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [llength [loads $net]] || [llength [$net getBTerms]] || [$net getSigType] in {CLOCK POWER GROUND}} {
        continue
    }
    set source [driver $net]
    if {$source eq ""} {
        continue
    }
    set inst [$source getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || [$master getName] eq "sg13g2_slgcp_1"} {
        continue
    }
    set inputs {}
    set reads_port 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [[$iterm getNet] getName]
            if {[llength [[$iterm getNet] getBTerms]]} {
                set reads_port 1
            }
        }
    }
    if {$reads_port} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
            lappend removed "[[$iterm getInst] getName] sg13g2_antennanp"
            odb::dbInst_destroy [$iterm getInst]
        }
    }
    lappend removed "[$inst getName] [$master getName]"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    lappend pending {*}$inputs
}
puts "splice: [llength $removed] cells without loads removed"
set file [open $reports/removed.txt w]
puts $file [join [lsort $removed] "\n"]
close $file

# First places
# Each new cell starts at the mean of the cells it shares a net with, the new
# ones taken where the previous round put them; nets of more than 20 pins do
# not pull.
set index {}
set number 0
foreach inst $new_insts {
    dict set index [$inst getName] $number
    incr number
}
set fixed {}
set links {}
foreach inst $new_insts {
    set sx 0
    set sy 0
    set count 0
    set others {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 20} {
            continue
        }
        foreach other [$net getITerms] {
            set peer [$other getInst]
            if {$peer eq $inst} {
                continue
            }
            if {[dict exists $index [$peer getName]]} {
                lappend others [dict get $index [$peer getName]]
            } elseif {[$peer getPlacementStatus] ni {NONE UNPLACED}} {
                lassign [centre $peer] x y
                incr sx $x
                incr sy $y
                incr count
            }
        }
    }
    lappend fixed [list $sx $sy $count]
    lappend links $others
}
set core [$block getCoreArea]
set xs {}
set ys {}
foreach item $fixed {
    lassign $item sx sy count
    lappend xs [expr {$count ? $sx / double($count) : ([$core xMin] + [$core xMax]) / 2.0}]
    lappend ys [expr {$count ? $sy / double($count) : ([$core yMin] + [$core yMax]) / 2.0}]
}
for {set round 0} {$round < 40} {incr round} {
    set next_xs {}
    set next_ys {}
    foreach item $fixed others $links x $xs y $ys {
        lassign $item sx sy count
        set total [expr {$count + [llength $others]}]
        if {$total == 0} {
            lappend next_xs $x
            lappend next_ys $y
            continue
        }
        foreach other $others {
            set sx [expr {$sx + [lindex $xs $other]}]
            set sy [expr {$sy + [lindex $ys $other]}]
        }
        lappend next_xs [expr {$sx / double($total)}]
        lappend next_ys [expr {$sy / double($total)}]
    }
    set xs $next_xs
    set ys $next_ys
}
foreach inst $new_insts x $xs y $ys {
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    $inst setLocation [expr {round($x - $width / 2.0)}] [expr {round($y - $height / 2.0)}]
    $inst setPlacementStatus PLACED
}

# Every other cell is locked while the placers run, then gets its own
# status back, so that only new cells move.
proc with_old_locked {script} {
    global placed_before
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $placed_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    uplevel 1 $script
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# The new cells spread from there into the free room, at the density and
# with the room for routes of release 1.0's placement
with_old_locked {
    global_placement -incremental -density 0.65 -routability_driven
}

# Register outputs
# A register's output may already run through a tree of buffers that repair
# built for its old loads. Each new reader takes the copy of the output whose
# driver lies nearest to it, not the register's own pin: a new load on a far
# register pin slowed the address crossing into the read mux by 0.7 ns.
proc output_copies {net} {
    set copies [list $net]
    set pending [list $net]
    while {[llength $pending]} {
        set current [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [loads $current] {
            set inst [$iterm getInst]
            if {[regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]]} {
                set output [[$inst findITerm X] getNet]
                if {$output ne "NULL" && [$output getSigType] eq "SIGNAL"} {
                    lappend copies $output
                    lappend pending $output
                }
            }
        }
    }
    return $copies
}

set registers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential]} {
        set q [$inst findITerm Q]
        if {$q ne "NULL" && [$q getNet] ne "NULL"} {
            dict set registers [[$q getNet] getName] 1
        }
    }
}
set moved 0
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || ![dict exists $registers [$net getName]]} {
            continue
        }
        set place [centre $inst]
        set best $net
        set gap [distance [centre [[driver $net] getInst]] $place]
        foreach copy [lrange [output_copies $net] 1 end] {
            set copy_gap [distance [centre [[driver $copy] getInst]] $place]
            if {$copy_gap < $gap} {
                set best $copy
                set gap $copy_gap
            }
        }
        if {$best ne $net} {
            $iterm disconnect
            $iterm connect $best
            incr moved
        }
    }
}
puts "splice: $moved new inputs read a buffered copy of their register output"

# Clock domain of a clock net: back through buffers and clock gates to a port
proc clock_port {net} {
    global clock_roots
    set start $net
    set seen 0
    while {![info exists clock_roots($net)]} {
        if {[llength [$net getBTerms]]} {
            set clock_roots($net) [[lindex [$net getBTerms] 0] getName]
            break
        }
        set source [driver $net]
        if {$source eq "" || [incr seen] > 64} {
            set clock_roots($net) ""
            break
        }
        set inst [$source getInst]
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL"} {
            set clock [$inst findITerm A]
        }
        if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
            set clock_roots($net) ""
            break
        }
        set net [$clock getNet]
    }
    set clock_roots($start) $clock_roots($net)
    return $clock_roots($net)
}

# Clock
# A new flip-flop hangs on the nearest leaf net of its own tree (below the
# port, or below its clock gate) that has room under the fanout limit. Where
# none lies within 60 um, a copy of the nearest leaf buffer, fed from the
# same net as that buffer, starts a new leaf. The nets above the leaves keep
# the tree's levels and layers.
proc tree_leaves {root} {
    set leaves {}
    set pending [list [list $root 0]]
    set seen {}
    while {[llength $pending]} {
        lassign [lindex $pending 0] net parity
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        set registers 0
        set others 0
        foreach iterm [loads $net] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[is_buffer $master] && ![string match sg13g2_dlygate* $master]} {
                set output [[$inst findITerm [expr {[string match sg13g2_inv* $master] ? "Y" : "X"}]] getNet]
                if {$output ne "NULL"} {
                    lappend pending [list $output [expr {[string match sg13g2_inv* $master] ? 1 - $parity : $parity}]]
                }
            } elseif {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
                incr registers
            } else {
                incr others
            }
        }
        if {$registers && !$others && !$parity} {
            set source [driver $net]
            lappend leaves [list $net $registers [expr {$source eq "" ? "" : [$source getInst]}]]
        }
    }
    return $leaves
}

set reach [expr {60 * $micron}]
set clock_buffers {}
foreach entry $eco_new {
    lassign $entry name q_name data root
    set flop [find_inst $name]
    set place [centre $flop]
    set root_net [reference_net $root]
    if {![info exists leaves($root_net)]} {
        set leaves($root_net) [tree_leaves $root_net]
    }
    set best ""
    set nearest ""
    foreach leaf $leaves($root_net) {
        lassign $leaf net count source
        if {$source eq ""} {
            continue
        }
        set gap [distance [centre $source] $place]
        if {$count < $fanout && $gap <= $reach && ($best eq "" || $gap < [lindex $best 1])} {
            set best [list $net $gap]
        }
        if {$nearest eq "" || $gap < [lindex $nearest 1]} {
            set nearest [list $leaf $gap]
        }
    }
    if {$best eq ""} {
        # Nearest leaf buffer whose input net still has room
        set choice ""
        foreach leaf $leaves($root_net) {
            lassign $leaf net count source
            if {$source eq ""} {
                continue
            }
            set parent [[lindex [lmap iterm [$source getITerms] {expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}}] 0] getNet]
            if {[llength [loads $parent]] >= $fanout} {
                continue
            }
            set gap [distance [centre $source] $place]
            if {$choice eq "" || $gap < [lindex $choice 2]} {
                set choice [list $source $parent $gap]
            }
        }
        if {$choice eq ""} {
            error "splice: no leaf of the tree of [$root_net getName] has room for $name"
        }
        lassign $choice source parent
        set number [llength $clock_buffers]
        set buffer [odb::dbInst_create $block [$source getMaster] "eco_clkbuf_$number"]
        set leaf_net [odb::dbNet_create $block "eco_clknet_$number"]
        $leaf_net setSigType CLOCK
        set output [expr {[string match sg13g2_inv* [[$source getMaster] getName]] ? "Y" : "X"}]
        [$buffer findITerm A] connect $parent
        [$buffer findITerm $output] connect $leaf_net
        lassign $place x y
        $buffer setLocation [expr {$x - [[$source getMaster] getWidth] / 2}] [expr {$y - [[$source getMaster] getHeight] / 2}]
        $buffer setPlacementStatus PLACED
        lappend clock_buffers $buffer
        lappend new_insts $buffer
        lappend leaves($root_net) [list $leaf_net 0 $buffer]
        set best [list $leaf_net 0]
        puts "splice: new leaf eco_clknet_$number from [$parent getName] ([[$source getMaster] getName]) for $name"
    }
    set leaf_net [lindex $best 0]
    [$flop findITerm CLK] connect $leaf_net
    set updated {}
    foreach leaf $leaves($root_net) {
        lassign $leaf net count source
        if {$net eq $leaf_net} {
            incr count
        }
        lappend updated [list $net $count $source]
    }
    set leaves($root_net) $updated
}

# Reset and scan enable
# Each comes from the nearest register that shares the new flip-flop's clock
# and reset in the new netlist, on a net with room where one is near.
foreach entry $eco_new {
    lassign $entry name q_name data root group
    set flop [find_inst $name]
    set place [centre $flop]
    foreach pin {RESET_B SCE} {
        set best ""
        foreach peer $eco_peers($group) {
            set other [find_inst $peer]
            set net [[$other findITerm $pin] getNet]
            if {$net eq "NULL"} {
                continue
            }
            set gap [expr {[distance [centre $other] $place] + ([llength [loads $net]] >= $fanout ? 200 * $micron : 0)}]
            if {$best eq "" || $gap < [lindex $best 1]} {
                set best [list $net $gap]
            }
        }
        if {$best eq ""} {
            error "splice: no register near $name gives its $pin"
        }
        [$flop findITerm $pin] connect [lindex $best 0]
    }
}

# Scan chains
# Each new flip-flop goes into the chain of the nearest flip-flop of its own
# clock domain, right after it: it takes over that flip-flop's place as the
# scan data of the next one, so no chain crosses a domain.
proc scan_successor {flop} {
    set pending [list [[$flop findITerm Q] getNet]]
    set found {}
    set seen {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [loads $net] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SCD" || [string match scan_out_gate_* [$inst getName]]} {
                lappend found $iterm
            } elseif {[is_buffer $master]} {
                lappend pending [[$inst findITerm [expr {[string match sg13g2_inv* $master] ? "Y" : "X"}]] getNet]
            }
        }
    }
    if {[llength $found] != 1} {
        error "splice: [$flop getName] leads to [llength $found] scan data inputs"
    }
    return [lindex $found 0]
}

set chained {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $scan_master || [[$inst getMaster] getName] eq "sg13g2_sdfrbpq_2"} {
        if {[lsearch -exact $new_flops $inst] < 0} {
            lappend chained [list $inst [centre $inst] [clock_port [[$inst findITerm CLK] getNet]]]
        }
    }
}
set inserted {}
foreach entry $eco_new {
    lassign $entry name
    set flop [find_inst $name]
    set place [centre $flop]
    set domain [clock_port [[$flop findITerm CLK] getNet]]
    set best ""
    foreach item $chained {
        lassign $item other other_place other_domain
        if {$other_domain ne $domain} {
            continue
        }
        set gap [distance $other_place $place]
        if {$best eq "" || $gap < [lindex $best 1]} {
            set best [list $other $gap]
        }
    }
    if {$best eq ""} {
        error "splice: no scan chain on $domain for $name"
    }
    set previous [lindex $best 0]
    if {[dict exists $inserted [$previous getName]]} {
        set next [dict get $inserted [$previous getName]]
    } else {
        set next [scan_successor $previous]
    }
    set net [$next getNet]
    $next disconnect
    [$flop findITerm SCD] connect $net
    $next connect [[$flop findITerm Q] getNet]
    dict set inserted [$previous getName] [$flop findITerm SCD]
    dict set inserted [$flop getName] $next
    lappend chained [list $flop $place $domain]
    puts "splice: $name in the $domain chain after [$previous getName]"
}

global_connect

# Links
# Every pin of a new cell is on a net, and every net of the patch has one
# driver and at least one load.
set faults 0
set touched {}
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm getNet] eq "NULL"} {
            puts "splice: [$inst getName]/[[$iterm getMTerm] getName] is on no net"
            incr faults
        } else {
            dict set touched [[$iterm getNet] getName] 1
        }
    }
}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    set drivers [llength [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]]
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            incr drivers
        }
    }
    if {$drivers != 1} {
        puts "splice: net $name has $drivers drivers"
        incr faults
    }
    if {![llength [loads $net]] && ![llength [$net getBTerms]]} {
        puts "splice: net $name has no load"
        incr faults
    }
}
if {$faults} {
    error "splice: $faults faults in the links"
}

# Legalization
with_old_locked {
    detailed_placement
}
check_placement -verbose -report_file_name $reports/splice_placement.rpt
if {[file exists $reports/splice_placement.rpt] && [file size $reports/splice_placement.rpt]} {
    error "splice: the placement is not legal, see $reports/splice_placement.rpt"
}

set count [destroy_changed_wires $before]
puts "splice: wires of $count changed nets taken away"
global_route -end_incremental -congestion_report_file $reports/congestion_splice.rpt

estimate_parasitics -global_routing
slack_summary "after the splice, global route"
report_checks -path_delay max -corner slow -group_path_count 10 -digits 3 > $reports/splice_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 3 > $reports/splice_hold.rpt
write_db $out/splice.odb
