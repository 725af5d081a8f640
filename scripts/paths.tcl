# Worst paths of the routed block in one mode at one corner, with extracted parasitics
set dir $::env(PATHS_DIR)
set mode $::env(PATHS_MODE)
set corner $::env(PATHS_CORNER)
set rules $::env(KIT)/rcx_patterns.rules

# Inputs
foreach file [list $::env(PATHS_DB) $::env(PATHS_SDC) $::env(KIT)/setRC.tcl $rules {*}$::env(PATHS_LIBS)] {
    if {![file readable $file]} {
        error "paths: $file is missing"
    }
}
file mkdir $dir

# One corner a session, as sign-off times it
foreach lib $::env(PATHS_LIBS) {
    read_liberty $lib
}
read_db $::env(PATHS_DB)

set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
foreach clock {clk hclk} {
    if {[llength [get_clocks -quiet $clock]] != 1} {
        error "paths: $::env(PATHS_SDC) defines no clock $clock"
    }
    if {![get_property [get_clocks $clock] is_propagated]} {
        error "paths: clock $clock is not propagated"
    }
}

source $::env(KIT)/setRC.tcl
extract_parasitics -for_timing -ext_model_file $rules

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Position of a pin in um, the pin's own shapes first
proc location {pin} {
    global block micron
    set name [get_full_name $pin]
    if {[get_property $pin is_port]} {
        set box [[$block findBTerm $name] getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]]
    }
    set term [$block findITerm $name]
    lassign [$term getAvgXY] found x y
    if {!$found} {
        set box [[$term getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list [expr {$x / double($micron)}] [expr {$y / double($micron)}]
}

# Loads on the net that a pin drives
proc fanout {pin} {
    global block
    set name [get_full_name $pin]
    if {[get_property $pin is_port]} {
        set net [[$block findBTerm $name] getNet]
    } else {
        set net [[$block findITerm $name] getNet]
    }
    if {$net eq "NULL" || $net eq ""} {
        return 0
    }
    expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}
}

# One search, written twice: the full report for reading and the points for the summary
proc paths {name search} {
    global dir
    report_checks {*}$search -fields {input_pin net fanout cap slew} -digits 3 -no_line_splits > $dir/$name.rpt
    set ends [find_timing_paths {*}$search]
    if {![llength $ends]} {
        error "paths: $name finds no path ($search)"
    }
    set out [open $dir/$name.paths w]
    foreach end $ends {
        set start [get_full_name [get_property $end startpoint]]
        set finish [get_full_name [get_property $end endpoint]]
        puts $out [join [list path $start $finish [$end path_group_name] [$end check_role] \
            [get_property $end slack] [get_property $end arrival] [get_property $end required] \
            [$end is_path_delay]] \t]
        foreach point [get_property $end points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port]} {
                set instance -
                set cell port
            } else {
                set instance [get_full_name [get_cells -of_objects $pin]]
                set cell [get_property [get_cells -of_objects $pin] ref_name]
            }
            set direction [get_property $pin direction]
            set loads [expr {$direction eq "output" || [get_property $pin is_port] ? [fanout $pin] : 0}]
            lassign [location $pin] x y
            puts $out [join [list point [get_full_name $pin] $instance $cell $direction \
                [get_property $point arrival] [format %.2f $x] [format %.2f $y] $loads] \t]
        }
    }
    close $out
}

# SRAM outlines, to tell which wires pass them
set out [open $dir/srams.txt w]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts $out [join [list [$inst getName] [[$inst getMaster] getName] \
            [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron)}] \
            [expr {[$box xMax] / double($micron)}] [expr {[$box yMax] / double($micron)}]] \t]
    }
}
close $out

# Worst paths of every group, and worst hold
if {$corner eq "slow"} {
    paths setup {-path_delay max -group_path_count 3 -endpoint_path_count 1 -sort_by_slack}
}
paths hold {-path_delay min -group_path_count 1 -endpoint_path_count 1 -sort_by_slack}

# Setup slack of every endpoint within 2 ns of zero, to compare the units
if {$mode eq "func" && $corner eq "slow"} {
    set out [open $dir/endpoints.txt w]
    foreach end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 2.0] {
        puts $out [join [list [get_full_name [get_property $end endpoint]] [$end path_group_name] [get_property $end slack]] \t]
    }
    close $out
}

# Port groups against their budgets, setup at the slow corner and hold at the fast one
if {$mode eq "func"} {
    set check [dict get {slow max fast min} $corner]
    foreach {group patterns} {composite {comp_*} decisions {dec*} clean {clean_*} ahb {ahb_*} hresetn {hresetn}} {
        set inputs [get_ports -quiet -filter "direction == input" $patterns]
        set outputs [get_ports -quiet -filter "direction == output" $patterns]
        if {[llength $inputs]} {
            paths port_${group}_in_$check [list -path_delay $check -from $inputs -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
        }
        if {[llength $outputs]} {
            paths port_${group}_out_$check [list -path_delay $check -to $outputs -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
        }
        if {![llength $inputs] && ![llength $outputs]} {
            error "paths: no port matches $patterns"
        }
    }
}

# Crossings between clk and hclk, each under its set_max_delay
if {$mode eq "func" && $corner eq "slow"} {
    foreach {crossing from to} {
        request hclk u_regs.u_request_sync.*
        acknowledge clk u_ahb.u_acknowledge_sync.*
        core_ready clk u_ahb.u_core_ready_sync.*
        address u_ahb.address* clk
        write u_ahb.write$* clk
        write_data u_ahb.write_data* clk
        read_data u_regs.read_data* hclk
    } {
        set ends {}
        foreach pattern [list $from $to] {
            if {$pattern in {clk hclk}} {
                lappend ends [get_clocks $pattern]
            } else {
                set cells [get_cells -quiet $pattern]
                if {![llength $cells]} {
                    error "paths: crossing $crossing, no register matches $pattern"
                }
                lappend ends $cells
            }
        }
        paths crossing_$crossing [list -path_delay max -from [lindex $ends 0] -to [lindex $ends 1] \
            -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    }
}
