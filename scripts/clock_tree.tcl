# Clock tree of the routed block at one corner, with extracted parasitics
set dir $::env(TREE_DIR)
set corner $::env(TREE_CORNER)
set rules $::env(KIT)/rcx_patterns.rules

# Inputs
foreach file [list $::env(TREE_DB) $::env(TREE_SDC) $::env(KIT)/setRC.tcl $rules {*}$::env(TREE_LIBS)] {
    if {![file readable $file]} {
        error "clock tree: $file is missing"
    }
}
file mkdir $dir

foreach lib $::env(TREE_LIBS) {
    read_liberty $lib
}
read_db $::env(TREE_DB)

set ::clock_tree_built 1
read_sdc $::env(TREE_SDC)
set clocks {clk hclk}
foreach clock $clocks {
    if {[llength [get_clocks -quiet $clock]] != 1} {
        error "clock tree: $::env(TREE_SDC) defines no clock $clock"
    }
    if {![get_property [get_clocks $clock] is_propagated]} {
        error "clock tree: clock $clock is not propagated"
    }
}

source $::env(KIT)/setRC.tcl
extract_parasitics -for_timing -ext_model_file $rules

# Latency and skew as the constraints have them, derates and CRPR included
report_clock_latency -digits 3 > $dir/latency_$corner.rpt
report_clock_skew -setup -digits 3 > $dir/skew_setup_$corner.rpt
report_clock_skew -hold -digits 3 > $dir/skew_hold_$corner.rpt

# Insertion delay is measured without the derates
unset_timing_derate
report_clock_latency -digits 3 > $dir/latency_nominal_$corner.rpt

set out [open $dir/tree_$corner.txt w]

# Clock cells by their Liberty function
set buffers {}
set inverters {}
set gates {}
foreach cell [get_lib_cells */*] {
    set name [get_name $cell]
    if {[get_property $cell is_clock_gate]} {
        lappend gates $name
    } elseif {[get_property $cell is_buffer]} {
        lappend buffers $name
    } elseif {[get_property $cell is_inverter]} {
        lappend inverters $name
    }
}

proc unescape {name} {
    string map {\\[ [ \\] ] \\/ /} $name
}

# Register clock pins with their nominal arrival
if {[llength [all_registers -fall_clock [all_clocks] -clock_pins]]} {
    error "clock tree: registers on the falling edge, which these figures leave out"
}
# The observe flip-flops' gates are held shut by test_mode in func, so the
# mode gives their clock pins no arrival; they are counted apart.
set arrival {}
set memories {}
set unclocked {}
set total 0
foreach clock $clocks {
    foreach pin [all_registers -rise_clock [get_clocks $clock] -clock_pins] {
        set name [get_full_name $pin]
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {$early eq "" || $late eq ""} {
            error "clock tree: no clock arrival at $name"
        }
        if {$early eq "INF" && $late eq "-INF"} {
            dict set unclocked $name $clock
            incr total
            continue
        }
        dict set arrival $clock $name [expr {($early + $late) / 2.0}]
        if {[get_property [get_cells -of_objects $pin] is_memory]} {
            dict set memories $name 1
        }
        incr total
    }
}
if {$total != [llength [all_registers -cells]]} {
    error "clock tree: $total register clock pins on clk and hclk, but [llength [all_registers -cells]] registers"
}

# Walk each tree from its port, counting the cells on the way to every sink
set block [ord::get_db_block]
foreach clock $clocks {
    set port [$block findBTerm [get_full_name [get_property [get_clocks $clock] sources]]]
    set queue [list [list [$port getNet] 0 -]]
    set counts [dict create buffer 0 inverter 0 gate 0 diode 0 other 0]
    set sinks {}
    set below {}
    set others {}
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net level gate
        foreach term [$net getITerms] {
            if {[$term getIoType] ne "INPUT"} {
                continue
            }
            set inst [$term getInst]
            set master [[$inst getMaster] getName]
            set pin "[unescape [$inst getName]]/[[$term getMTerm] getName]"
            if {[dict exists $unclocked $pin]} {
                continue
            }
            if {[dict exists $arrival $clock $pin]} {
                dict set sinks $pin $level
                if {$gate ne "-"} {
                    dict incr below $gate
                }
                continue
            }
            # Antenna diodes on a clock net load it but pass nothing on
            if {[string match sg13g2_antenna* $master]} {
                dict incr counts diode
                continue
            }
            if {$master in $gates} {
                set kind gate
            } elseif {$master in $buffers} {
                set kind buffer
            } elseif {$master in $inverters} {
                set kind inverter
            } else {
                dict incr counts other
                lappend others $pin
                continue
            }
            dict incr counts $kind
            set next $gate
            if {$kind eq "gate"} {
                set next [unescape [$inst getName]]
                dict set below $next 0
            }
            foreach output [$inst getITerms] {
                if {[$output getIoType] eq "OUTPUT" && [$output getSigType] ni {POWER GROUND} && [$output getNet] ne "NULL"} {
                    if {$kind eq "gate"} {
                        set loads [expr {[llength [[$output getNet] getITerms]] - 1}]
                        set time [get_property [get_pins $pin] arrival_max_rise]
                        puts $out [join [list gate $clock $next $master [expr {$level + 1}] $loads [format %.4f $time]] \t]
                    }
                    lappend queue [list [$output getNet] [expr {$level + 1}] $next]
                }
            }
        }
    }

    # Every register and SRAM of the clock must be reached
    set missing {}
    dict for {pin time} [dict get $arrival $clock] {
        if {![dict exists $sinks $pin]} {
            lappend missing $pin
        }
    }
    if {[llength $missing]} {
        error "clock tree: [llength $missing] sinks of $clock not reached from its port, such as [lindex $missing 0]"
    }

    dict for {pin level} $sinks {
        set kind [expr {[dict exists $memories $pin] ? "sram" : "register"}]
        puts $out [join [list sink $clock $kind $pin $level [format %.4f [dict get $arrival $clock $pin]]] \t]
    }
    dict for {kind count} $counts {
        puts $out [join [list cells $clock $kind $count] \t]
    }
    foreach pin $others {
        puts $out [join [list other $clock $pin] \t]
    }
    dict for {gate count} $below {
        puts $out [join [list below $clock $gate $count] \t]
    }
}
foreach clock $clocks {
    puts $out [join [list period $clock [get_property [get_clocks $clock] period]] \t]
}
dict for {pin clock} $unclocked {
    puts $out [join [list unclocked $clock $pin] \t]
}
puts $out [join [list registers [llength [all_registers -cells]]] \t]
close $out
