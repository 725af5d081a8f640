# Clock tree as built, before routing: its DEF and its cells by level
set dir $::env(TREE_DIR)

foreach lib $::env(TREE_LIBS) {
    read_liberty $lib
}
read_db $::env(TREE_DB)
write_def $dir/nlic.def

# Clock cells by their Liberty function
set kinds {}
foreach cell [get_lib_cells */*] {
    if {[get_property $cell is_clock_gate]} {
        dict set kinds [get_name $cell] gate
    } elseif {[get_property $cell is_buffer]} {
        dict set kinds [get_name $cell] buffer
    } elseif {[get_property $cell is_inverter]} {
        dict set kinds [get_name $cell] inverter
    }
}

# Walk each tree from its port
# A cell is a leaf cell when it drives a register or SRAM clock pin; gates and
# buffers in front of other tree cells form the trunk.
set block [ord::get_db_block]
set out [open $dir/tree.txt w]
foreach port {clk hclk} {
    set queue [list [list [[$block findBTerm $port] getNet] 0]]
    set cells {}
    set deepest 0
    set sinks 0
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net level
        set deepest [expr {max($deepest, $level)}]
        foreach term [$net getITerms] {
            if {![$term isInputSignal] && [$term getIoType] ne "INPUT"} {
                continue
            }
            set inst [$term getInst]
            set master [[$inst getMaster] getName]
            if {![dict exists $kinds $master] || [[$term getMTerm] getName] ni {A CLK}} {
                incr sinks
                continue
            }
            set kind [dict get $kinds $master]
            set leaf 1
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    foreach load [[$output getNet] getITerms] {
                        set load_master [[[$load getInst] getMaster] getName]
                        if {[$load isInputSignal] && [dict exists $kinds $load_master] && [[$load getMTerm] getName] in {A CLK}} {
                            set leaf 0
                        }
                    }
                    lappend queue [list [$output getNet] [expr {$level + 1}]]
                }
            }
            set place [expr {$leaf ? "leaf" : "trunk"}]
            dict incr cells "$kind $place $master"
        }
    }
    puts $out "clock $port: $sinks sinks, $deepest levels of cells"
    foreach key [lsort [dict keys $cells]] {
        puts $out "  [format %-36s $key] [dict get $cells $key]"
    }
}
close $out

# Slew and skew at the register clock pins, placement parasitics
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC)
source $::env(KIT)/setRC.tcl
estimate_parasitics -placement
set out [open $dir/tree.txt a]
foreach clock {clk hclk} {
    set slews {}
    set arrivals {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        lappend slews [get_property $pin slew_max]
        lappend arrivals [get_property $pin arrival_max_rise]
    }
    set slews [lsort -real $slews]
    set arrivals [lsort -real $arrivals]
    puts $out [format "clock %s: %d clock pins, slew at most %.3f ns, arrival %.3f to %.3f ns" $clock \
        [llength $slews] [lindex $slews end] [lindex $arrivals 0] [lindex $arrivals end]]
}
close $out
