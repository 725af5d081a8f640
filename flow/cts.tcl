# Clock tree: padding for the legalization that follows the tree
source [file join [file dirname [info script]] padding.tcl]

# Port buffers
# Sign-off wants a buffer between every port and the logic. The setup repair
# after the tree removes buffers that it finds redundant, and it once took the
# one on dec2_valid, so the buffers on the ports' nets are kept from here on.
# The clock ports' nets are left to the tree.
set block [ord::get_db_block]
set kept 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {clk hclk}} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
            incr kept
        }
    }
}
puts "cts: $kept port buffers kept through the repairs"

# Clock gates by their Liberty function
set gate_masters {}
foreach cell [get_lib_cells */*] {
    if {[get_property $cell is_clock_gate]} {
        lappend gate_masters [get_name $cell]
    }
}
set gate_masters [lsort -unique $gate_masters]

# Each gate to the centre of its sinks
# A gate left where global placement put it can sit far from the registers it
# clocks, and every leaf cluster behind it then starts with a long wire that
# toggles only while the gate is open. Moving the gate onto its sinks keeps
# that wire short at the cost of a longer enable, which the tree's timing and
# the repair after it see.
set moved 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $gate_masters || [$inst isFixed]} {
        continue
    }
    set sum_x 0
    set sum_y 0
    set sinks 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal]} {
                lassign [$load getAvgXY] found x y
                if {$found} {
                    incr sum_x $x
                    incr sum_y $y
                    incr sinks
                }
            }
        }
    }
    if {$sinks == 0} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {$sum_x / $sinks - [$box getDX] / 2}]
    set y [expr {$sum_y / $sinks - [$box getDY] / 2}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved
}
puts "clock gates: $moved of the masters $gate_masters moved to the centre of their sinks"

# Loads of SRAM outputs beside their pins
# The history SRAMs abut in a column, so a buffer that the placement repair
# puts on a read output, or the register that captures it, can land below the
# next SRAM, and the wire across it breaks the output's capacitance limit once
# it is routed. From each output we follow single loads through buffers to the
# capturing register and move each of them onto the pin; legalization takes
# them to the nearest free sites. The register then drives its own loads over
# the longer wire, which the repairs after the tree buffer as they need.
set pulled 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            continue
        }
        set net [$iterm getNet]
        while {$net ne "NULL"} {
            set loads [lmap load [$net getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
            if {[llength $loads] != 1} {
                break
            }
            set load [[lindex $loads 0] getInst]
            set cell [get_lib_cells -of_objects [get_cells [$load getName]]]
            if {[$load isFixed] || !([get_property $cell is_buffer] || [get_property $cell is_sequential])} {
                break
            }
            $load setLocation $x $y
            $load setPlacementStatus PLACED
            incr pulled
            if {[get_property $cell is_sequential]} {
                break
            }
            set net [[lindex [lmap pin [$load getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}] 0] getNet]
        }
    }
}
puts "sram outputs: $pulled buffers and registers moved onto their pins"
detailed_placement

# Tree settings
# The flow's own arguments, with the leaf buffers and the slew at the register
# clock pins added. Every leaf toggles in each cycle that its gate is open, and
# a leaf buffer's own power grows with its size, so the leaves get the two
# smallest buffers and the builder picks the one that meets the slew aim. At
# 0.2 ns on the slow corner that aim leaves the typical corner near 0.1 ns,
# against the 0.15 ns that sign-off allows. The trunk keeps buffers, no
# inverters, as release 2.1 built it.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
    -distance_between_buffers $::env(CTS_BUF_DISTANCE) -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_buffer {sg13g2_buf_1 sg13g2_buf_2} -max_sink_slew 0.2 -no_inverters]
