# Scan chains stitched by location, and the scan enable's buffer tree

# Spare cells go in first, so that their flip-flops join the chains
source [file join [file dirname [file normalize [info script]]] spare_cells.tcl]

# The SRAM observation goes in next, so that its flip-flops join the chains
# and its clock gates the scan enable tree
source [file join [file dirname [file normalize [info script]]] shadow_observe.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set scan_master [$db findMaster sg13g2_sdfrbpq_1]
set gate_master [$db findMaster sg13g2_and2_1]
set buffer_master [$db findMaster sg13g2_buf_4]
set micron [$block getDbUnitsPerMicron]

# Chains by clock domain, as the interface numbers them
set chains {clk {0 1 2 3 4 5 6} hclk {7}}

# The kit's Liberty limits every output to a fanout of eight
set fanout 8

# Snake rows of about this height keep each hop short
set snake_row [expr {16 * $micron}]

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan_stitch: no port $name"
    }
    if {[$bterm getNet] eq "NULL"} {
        odb::dbNet_create $block $name
        $bterm connect [$block findNet $name]
    }
    return [$bterm getNet]
}

proc output_net {block iterm name} {
    if {[$iterm getNet] eq "NULL"} {
        $iterm connect [odb::dbNet_create $block $name]
    }
    return [$iterm getNet]
}

# Clock domain of a net: back through buffers and clock gates to a port
proc clock_port {net} {
    global roots
    set start $net
    while {![info exists roots($net)]} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            set roots($start) [[lindex $bterms 0] getName]
            return $roots($start)
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            error "scan_stitch: clock net [$net getName] has no driver"
        }
        set inputs [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}}]
        set clock [$driver findITerm CLK]
        set next [expr {$clock ne "NULL" ? $clock : [lindex $inputs 0]}]
        if {$clock eq "NULL" && [llength $inputs] != 1} {
            error "scan_stitch: clock net [$net getName] comes from [$driver getName], neither a buffer nor a clock gate"
        }
        set net [$next getNet]
    }
    set roots($start) $roots($net)
    return $roots($net)
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Scan flops by domain, each with its centre
array set flops {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $scan_master} {
        continue
    }
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
        error "scan_stitch: [$inst getName] is not placed; the chains follow the placement"
    }
    set domain [clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $chains $domain]} {
        error "scan_stitch: [$inst getName] is clocked from $domain, which has no chain"
    }
    lappend flops($domain) [list $inst {*}[centre $inst]]
}

# Order
# Each domain is cut into horizontal bands of equal count, one chain a band
# from south to north. A band runs as a snake over an even number of rows,
# east on one and back west on the next, so that both ends of each chain lie
# near the scan ports on the west edge.
set order {}
dict for {domain indices} $chains {
    if {![info exists flops($domain)]} {
        error "scan_stitch: no scan flops on $domain"
    }
    set members [lsort -integer -index 2 $flops($domain)]
    set count [llength $indices]
    set total [llength $members]
    for {set band 0} {$band < $count} {incr band} {
        set part [lrange $members [expr {$band * $total / $count}] [expr {($band + 1) * $total / $count - 1}]]
        set height [expr {[lindex $part end 2] - [lindex $part 0 2]}]
        set rows [expr {2 * max(1, round($height / (2.0 * $snake_row)))}]
        set size [llength $part]
        set chain {}
        for {set row 0} {$row < $rows} {incr row} {
            set slice [lsort -integer -index 1 [lrange $part [expr {$row * $size / $rows}] [expr {($row + 1) * $size / $rows - 1}]]]
            if {$row % 2} {
                set slice [lreverse $slice]
            }
            lappend chain {*}[lmap member $slice {lindex $member 0}]
        }
        dict set order [lindex $indices $band] $chain
    }
}

# Tie on each scan output
# The RTL drives the scan outputs low. The tie cell, or the buffers that serve
# this port alone behind a shared one, give way to the chain's gate.
proc untie {net} {
    set doomed {}
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            error "scan_stitch: [$net getName] is not tied low"
        }
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        set inputs [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $inputs] > 1} {
            error "scan_stitch: [$net getName] is not tied low"
        }
        if {[llength $loads]} {
            if {[llength $inputs]} {
                error "scan_stitch: [$net getName] is not tied low"
            }
            break
        }
        lappend doomed $driver
        if {![llength $inputs]} {
            break
        }
        set net [[lindex $inputs 0] getNet]
    }
    foreach inst $doomed {
        odb::dbInst_destroy $inst
    }
}

# Stitch
# The flow buffers the ports before the chains exist, so each scan port gets
# its own buffer here, beside its pin, as every other port has one.
set port_buffer [$db findMaster sg13g2_buf_1]

proc beside_pin {block inst port} {
    set pin [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    $inst setLocation [[$block getCoreArea] xMin] [$pin yMin]
    $inst setPlacementStatus PLACED
}

set test_mode [port_net $block test_mode]
dict for {index chain} $order {
    set buffer [odb::dbInst_create $block $port_buffer "scan_in_buffer_$index"]
    [$buffer findITerm A] connect [port_net $block "scan_in\[$index\]"]
    set net [odb::dbNet_create $block "scan_in_buffered_$index"]
    [$buffer findITerm X] connect $net
    beside_pin $block $buffer "scan_in\[$index\]"
    foreach inst $chain {
        [$inst findITerm SCD] connect $net
        set net [output_net $block [$inst findITerm Q] "[$inst getName]_scan_q"]
    }
    set out [port_net $block "scan_out\[$index\]"]
    untie $out
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$index"]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect $test_mode
    [$gate findITerm X] connect [odb::dbNet_create $block "scan_out_gated_$index"]
    beside_pin $block $gate "scan_out\[$index\]"
    set buffer [odb::dbInst_create $block $port_buffer "scan_out_buffer_$index"]
    [$buffer findITerm A] connect [[$gate findITerm X] getNet]
    [$buffer findITerm X] connect $out
    beside_pin $block $buffer "scan_out\[$index\]"
    puts "scan_stitch: chain $index, [llength $chain] flops"
}

# Scan enable tree
# Every scan enable pin, and whatever the RTL already hangs on scan_en, is
# split by location into groups of the fanout limit, each driven by a buffer
# at its centre, level by level up to the port.
set scan_en [port_net $block scan_en]
set loads [lmap iterm [$scan_en getITerms] {list $iterm {*}[centre [$iterm getInst]]}]
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $scan_master} {
        lappend loads [list [$inst findITerm SCE] {*}[centre $inst]]
    }
}

proc split_groups {members limit} {
    if {[llength $members] <= $limit} {
        return [list $members]
    }
    set xs [lmap member $members {lindex $member 1}]
    set ys [lmap member $members {lindex $member 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $axis $members]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] [split_groups [lrange $sorted $half end] $limit]]
}

set level 0
while {[llength $loads] > $fanout} {
    set drivers {}
    set number 0
    foreach group [split_groups $loads $fanout] {
        set buffer [odb::dbInst_create $block $buffer_master "scan_en_tree_${level}_$number"]
        set net [odb::dbNet_create $block "scan_en_level_${level}_$number"]
        set x [expr {round([tcl::mathop::+ {*}[lmap member $group {lindex $member 1}]] / double([llength $group]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap member $group {lindex $member 2}]] / double([llength $group]))}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm X] connect $net
        foreach member $group {
            set iterm [lindex $member 0]
            $iterm disconnect
            $iterm connect $net
        }
        lappend drivers [list [$buffer findITerm A] $x $y]
        incr number
    }
    puts "scan_stitch: scan enable tree level $level, $number buffers"
    set loads $drivers
    incr level
}
foreach member $loads {
    set iterm [lindex $member 0]
    $iterm disconnect
    $iterm connect $scan_en
}

# Supplies of the new gates and buffers
global_connect
