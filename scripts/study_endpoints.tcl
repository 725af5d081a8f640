# Setup slack of every endpoint of a saved stage, slow corner
set dir $::env(STUDY_DIR)
set stage $::env(STUDY_STAGE)

# Inputs
foreach file [list $::env(STUDY_DB) $::env(SDC) $::env(KIT)/setRC.tcl {*}$::env(SLOW_LIBS) {*}$::env(FAST_LIBS)] {
    if {![file readable $file]} {
        error "study: $file is missing"
    }
}
file mkdir $dir

# Both corners, as the flow's stage reports load them, so that the port
# budgets' reference arrival is the same as theirs; setup is read at the slow one.
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(STUDY_DB)

# Placement is timed with ideal clocks, as the flow does before the tree
if {$stage ne "place"} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC)
source $::env(KIT)/setRC.tcl
if {$stage eq "grt"} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# One line per endpoint: its worst path's start, check, slack and clocks.
# The check is the path's kind: a register or macro check by its role, an
# output delay, or a maximum delay.
proc name_of {object} {
    if {$object eq "" || $object eq "NULL"} {
        return -
    }
    get_full_name $object
}

proc master_of {pin} {
    if {[get_property $pin is_port]} {
        return port
    }
    get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]
}

proc dump {path} {
    set ends [find_timing_paths -path_delay max -corner slow -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    set out [open $path w]
    puts $out "# endpoint master startpoint master check slack_ns arrival_ns required_ns launch capture"
    foreach end $ends {
        set endpoint [get_property $end endpoint]
        set startpoint [get_property $end startpoint]
        if {[$end is_path_delay]} {
            set check max_delay
        } elseif {[$end is_output_delay]} {
            set check output
        } elseif {[$end is_gated_clock]} {
            set check gating
        } else {
            set check [$end check_role]
        }
        puts $out [join [list [name_of $endpoint] [master_of $endpoint] [name_of $startpoint] [master_of $startpoint] $check \
            [format %.4f [get_property $end slack]] \
            [format %.4f [expr {[$end data_arrival_time] * 1e9}]] [format %.4f [expr {[$end data_required_time] * 1e9}]] \
            [name_of [get_property $end startpoint_clock]] [name_of [get_property $end endpoint_clock]]] \t]
    }
    puts $out "# end of [llength $ends] endpoints"
    close $out
    puts "study: $path, [llength $ends] endpoints"
}

# Full reports of the listed endpoints' worst paths
proc worst_paths {list path} {
    set pins {}
    set in [open $list]
    foreach line [split [read $in] \n] {
        if {[string trim $line] ne ""} {
            lappend pins [lindex $line 0]
        }
    }
    close $in
    set out [open $path w]
    close $out
    foreach name $pins {
        if {[llength [get_pins -quiet $name]]} {
            set to [get_pins $name]
        } elseif {[llength [get_ports -quiet $name]]} {
            set to [get_ports $name]
        } else {
            error "study: no pin or port $name"
        }
        report_checks -path_delay max -corner slow -to $to -format full_clock_expanded \
            -fields {fanout cap slew input_pins} -digits 3 >> $path
    }
}

dump $dir/$stage.txt
if {[info exists ::env(STUDY_PATHS)] && $stage ne "place"} {
    worst_paths $::env(STUDY_PATHS) $dir/${stage}_paths.rpt
}

# At placement the flow repairs nothing for setup. The same repair as
# flow/placed.tcl, in this session only, shows whether the logic itself fits
# the period once placed.
if {$stage eq "place"} {
    repair_design
    repair_timing -setup
    estimate_parasitics -placement
    dump $dir/place_repaired.txt
    if {[info exists ::env(STUDY_PATHS)]} {
        worst_paths $::env(STUDY_PATHS) $dir/place_repaired_paths.rpt
    }
}
