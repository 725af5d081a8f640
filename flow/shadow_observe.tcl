# Observation of the SRAM input pins: taps, XOR trees and observe flip-flops

set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
set xor_master [$db findMaster sg13g2_xor2_1]
set observe_master [$db findMaster sg13g2_sdfrbpq_1]
set gate_master [$db findMaster sg13g2_slgcp_1]
set high_master [$db findMaster sg13g2_tiehi]
set driver_master [$db findMaster sg13g2_buf_2]

# Macros in the order of their index: the four histories, then the delay banks
set macros {}
foreach pattern {{g_carrier\[(\d)\]\.u_intake\.u_history\.u_macro} {u_delay\.g_bank\[(\d)\]\.u_sram\.u_macro}} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp "^$pattern\$" [string map {\\ ""} [$inst getName]] -> index]} {
            lappend found [list $index $inst]
        }
    }
    lappend macros {*}[lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}
if {[llength $macros] != 6} {
    error "shadow_observe: found [llength $macros] of the six SRAMs"
}

# Nets shared by every group
proc single_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "shadow_observe: port $name has no net"
    }
    return [$bterm getNet]
}
set test_mode [single_net test_mode]
set scan_en [single_net scan_en]
set clock ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        set clock [[$inst findITerm CLK] getNet]
        break
    }
}
if {$clock eq "" || $clock eq "NULL"} {
    error "shadow_observe: no clock gate to take the core clock from"
}

proc pin_x {iterm} {
    set box [$iterm getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# Tree assignment
# A stuck-at fault that flips an even number of pins of one tree leaves its
# parity alone. The write and read enables come from one write select, so the
# three enables go to three trees. The collar's write data is one value for
# every bit of a word, so every tree takes an odd number of data pins.
proc odd_sizes {count parts} {
    if {($count - $parts) % 2} {
        incr parts
    }
    set sizes [lrepeat $parts 1]
    set pairs [expr {($count - $parts) / 2}]
    for {set i 0} {$i < $pairs} {incr i} {
        lset sizes [expr {$i % $parts}] [expr {[lindex $sizes [expr {$i % $parts}]] + 2}]
    }
    return [lsort -integer $sizes]
}

# Data pins that share a net in their fan-in
# The write data's leg logic is fed through buffer trees, so a stuck-at fault
# on one branch flips the data pins of that branch together when the collar
# writes. Each such set of pins must meet some tree in an odd number of pins,
# or the fault leaves every parity alone. The sets are read back through four
# levels of logic from each pin, up to the first flip-flops.
proc shared_sets {data width} {
    set reached {}
    set bit -1
    foreach iterm $data {
        incr bit
        set queue [list [list [$iterm getNet] 0]]
        set seen {}
        while {[llength $queue]} {
            set queue [lassign $queue item]
            lassign $item net level
            if {[dict exists $seen [$net getName]]} {
                continue
            }
            dict set seen [$net getName] 1
            dict lappend reached [$net getName] $bit
            if {$level == 4} {
                continue
            }
            foreach driver [$net getITerms] {
                if {![$driver isOutputSignal]} {
                    continue
                }
                set inst [$driver getInst]
                if {[[$inst getMaster] isSequential]} {
                    continue
                }
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                        lappend queue [list [$input getNet] [expr {$level + 1}]]
                    }
                }
            }
        }
    }
    set sets {}
    dict for {net bits} $reached {
        set bits [lsort -integer -unique $bits]
        if {[llength $bits] > 1 && [llength $bits] < $width} {
            lappend sets $bits
        }
    }
    return [lsort -unique $sets]
}

# Shared sets that meet every tree in an even number of pins
proc even_sets {sets tree_of} {
    set even 0
    foreach bits $sets {
        set tally {}
        foreach bit $bits {
            dict incr tally [lindex $tree_of $bit]
        }
        set odd 0
        dict for {tree count} $tally {
            if {$count % 2} {
                set odd 1
                break
            }
        }
        if {!$odd} {
            incr even
        }
    }
    return $even
}

set tree_limit 9
set observed 0
set trees_made 0
set xors_made 0
set row [expr {round(3.78 * $micron)}]
foreach macro $macros index {0 1 2 3 4 5} {
    set width [expr {[string match *256x48* [[$macro getMaster] getName]] ? 48 : 16}]
    set pin_edge [[$macro getBBox] yMin]
    set depth [expr {$pin_edge - 4 * $row}]
    set control [lmap pin {A_MEN A_WEN A_REN} {$macro findITerm $pin}]
    set address [lmap bit {0 1 2 3 4 5 6 7} {$macro findITerm "A_ADDR\[$bit\]"}]
    set data {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend data [$macro findITerm "A_DIN\[$bit\]"]
    }
    set sets [shared_sets $data $width]

    set nets {}
    foreach iterm [concat $control $address $data] {
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "shadow_observe: [$macro getName] has a functional input without a net"
        }
        lappend nets [[$iterm getNet] getName]
    }
    if {[llength [lsort -unique $nets]] != [llength $nets]} {
        error "shadow_observe: two inputs of [$macro getName] share a net, whose taps would cancel"
    }

    # The memory test guide below the macro is a fence for everything else,
    # so the observation joins its group to stay at the pin edge
    set wrapper [string map {\\ "" .u_macro ""} [$macro getName]]
    set guide [$block findGroup [string map {. _ \[ _ \] ""} $wrapper]]
    if {$guide eq "NULL"} {
        error "shadow_observe: no placement guide below [$macro getName]"
    }

    # Pin drivers
    # Each tapped pin gets a buffer of its own just outside the macro's
    # keep-out, and the tap goes on the short net from it to the pin. The net
    # behind the buffer stays free for the repairs, so that slew, capacitance
    # and hold into the SRAM are mended there, ahead of the tap.
    set taps {}
    foreach iterm [concat $control $address $data] {
        set pin [[$iterm getMTerm] getName]
        set name [string map {\[ _ \] ""} $pin]
        set driver [odb::dbInst_create $block $driver_master "shadow_driver_${index}_$name"]
        set net [odb::dbNet_create $block "shadow_pin_${index}_$name"]
        [$driver findITerm A] connect [$iterm getNet]
        $iterm disconnect
        $iterm connect $net
        [$driver findITerm X] connect $net
        $driver setLocation [pin_x $iterm] [expr {$pin_edge - 3 * $row}]
        $driver setPlacementStatus PLACED
        $guide addInst $driver
        lappend taps $iterm
    }

    # Data pins nearest the enables join the enables' trees, three, three and
    # five of them; the rest go in runs along the edge
    set centre [pin_x [lindex $control 0]]
    set by_distance [lsort -integer -index 1 [lmap iterm $data {list $iterm [expr {abs([pin_x $iterm] - $centre)}]}]]
    set near [lmap entry [lrange $by_distance 0 10] {lindex $entry 0}]
    set far [lmap entry [lrange $by_distance 11 end] {lindex $entry 0}]
    set trees [list \
        [concat [lindex $control 0] [lrange $address 0 3] [lrange $near 0 2]] \
        [concat [lindex $control 1] [lrange $address 4 7] [lrange $near 3 5]] \
        [concat [lindex $control 2] [lrange $near 6 10]]]
    set far [lsort -integer -index 1 [lmap iterm $far {list $iterm [pin_x $iterm]}]]
    set start 0
    foreach size [odd_sizes [llength $far] [expr {([llength $far] + $tree_limit - 1) / $tree_limit}]] {
        lappend trees [lmap entry [lrange $far $start [expr {$start + $size - 1}]] {lindex $entry 0}]
        incr start $size
    }

    # Data pins are swapped between trees, which keeps each tree's size,
    # until every shared set meets some tree in an odd number of pins
    set tree_of [lrepeat $width -1]
    set tree 0
    foreach members $trees {
        foreach iterm $members {
            set bit [lsearch -exact $data $iterm]
            if {$bit >= 0} {
                lset tree_of $bit $tree
            }
        }
        incr tree
    }
    set even [even_sets $sets $tree_of]
    set swaps 0
    while {$even > 0 && $swaps < 20} {
        set best $even
        set pair {}
        for {set first 0} {$first < $width} {incr first} {
            for {set second [expr {$first + 1}]} {$second < $width} {incr second} {
                set a [lindex $tree_of $first]
                set b [lindex $tree_of $second]
                if {$a == $b} {
                    continue
                }
                set trial [lreplace [lreplace $tree_of $first $first $b] $second $second $a]
                set count [even_sets $sets $trial]
                if {$count < $best} {
                    set best $count
                    set pair [list $first $second]
                }
            }
        }
        if {$pair eq ""} {
            break
        }
        lassign $pair first second
        set a [lindex $tree_of $first]
        lset tree_of $first [lindex $tree_of $second]
        lset tree_of $second $a
        set even $best
        incr swaps
    }
    set rebuilt {}
    set tree 0
    foreach members $trees {
        set kept {}
        foreach iterm $members {
            if {[lsearch -exact $data $iterm] < 0} {
                lappend kept $iterm
            }
        }
        for {set bit 0} {$bit < $width} {incr bit} {
            if {[lindex $tree_of $bit] == $tree} {
                lappend kept [lindex $data $bit]
            }
        }
        lappend rebuilt $kept
        incr tree
    }
    set trees $rebuilt
    puts "shadow_observe: macro $index, [llength $sets] shared sets of data pins, $swaps swaps, $even left even in every tree"

    # Clock gate and reset tie of the group, at the middle of the pin edge
    set gate [odb::dbInst_create $block $gate_master "shadow_clock_gate_$index"]
    set gated [odb::dbNet_create $block "shadow_clock_$index"]
    [$gate findITerm CLK] connect $clock
    [$gate findITerm GATE] connect $test_mode
    [$gate findITerm SCE] connect $scan_en
    [$gate findITerm GCLK] connect $gated
    $gate setLocation $centre $depth
    $gate setPlacementStatus PLACED
    $guide addInst $gate
    set tie [odb::dbInst_create $block $high_master "shadow_tie_$index"]
    set high [odb::dbNet_create $block "shadow_reset_$index"]
    [$tie findITerm L_HI] connect $high
    $tie setLocation $centre [expr {$depth - $row}]
    $tie setPlacementStatus PLACED
    $guide addInst $tie

    # Trees
    # Each level pairs neighbours along the edge, and each XOR sits between
    # its two inputs, a few rows below the pins.
    set tree 0
    foreach members $trees {
        set level [lsort -integer -index 1 [lmap iterm $members {list [$iterm getNet] [pin_x $iterm]}]]
        set count 0
        set height 0
        while {[llength $level] > 1} {
            set next {}
            foreach {left right} $level {
                if {$right eq ""} {
                    lappend next $left
                    continue
                }
                set cell [odb::dbInst_create $block $xor_master "shadow_xor_${index}_${tree}_$count"]
                set out [odb::dbNet_create $block "shadow_tree_${index}_${tree}_$count"]
                [$cell findITerm A] connect [lindex $left 0]
                [$cell findITerm B] connect [lindex $right 0]
                [$cell findITerm X] connect $out
                set x [expr {([lindex $left 1] + [lindex $right 1]) / 2}]
                $cell setLocation $x [expr {$depth - (2 + $height) * $row}]
                $cell setPlacementStatus PLACED
                $guide addInst $cell
                lappend next [list $out $x]
                incr count
            }
            set level $next
            incr height
        }
        set flop [odb::dbInst_create $block $observe_master "shadow_observe_${index}_$tree"]
        [$flop findITerm D] connect [lindex $level 0 0]
        [$flop findITerm CLK] connect $gated
        [$flop findITerm RESET_B] connect $high
        $flop setLocation [lindex $level 0 1] [expr {$depth - (2 + $height) * $row}]
        $flop setPlacementStatus PLACED
        $guide addInst $flop
        incr xors_made $count
        incr observed [llength $members]
        incr trees_made
        puts "shadow_observe: macro $index tree $tree, [llength $members] pins, $count XOR cells"
        incr tree
    }

    # Taps stay next to their pins
    # Repair may neither buffer nor split a tapped net, so that nothing comes
    # between a tap and its pin.
    foreach iterm $taps {
        [$iterm getNet] setDoNotTouch 1
    }
}
puts "shadow_observe: $observed pins in $trees_made trees, $xors_made XOR cells, $observed pin drivers, six clock gates"
