# Hand-off views of the routed block, one kind of view a session
set dir $::env(VIEW_DIR)
set job $::env(VIEW_JOB)

if {$job eq "constraints"} {
    define_corners slow fast
    foreach lib $::env(SLOW_LIBS) {
        read_liberty -corner slow $lib
    }
    foreach lib $::env(FAST_LIBS) {
        read_liberty -corner fast $lib
    }
} else {
    foreach lib $::env(VIEW_LIBS) {
        read_liberty $lib
    }
}
read_db $::env(VIEW_DB)

switch $job {
    layout {
        # Abstract
        # Each layer in use is closed whole here, and flow/abstract.py then
        # opens room at the pins and the reserved Metal5 tracks.
        write_abstract_lef -bloat_occupied_layers $dir/abstract.lef

        # Netlists
        # Fill cells have no logic and no signal pins, so both netlists leave
        # them out.
        write_verilog -remove_cells $::env(VIEW_FILL_CELLS) $dir/nlic.v
        write_verilog -include_pwr_gnd -remove_cells $::env(VIEW_FILL_CELLS) $dir/nlic_pg.v
    }

    model {
        # Parasitics and timing model of one corner
        set corner $::env(VIEW_CORNER)
        set ::clock_tree_built 1
        read_sdc $::env(VIEW_SDC)
        extract_parasitics -ext_model_file $::env(KIT)/rcx_patterns.rules
        write_spef $dir/nlic_$corner.spef
        read_spef $dir/nlic_$corner.spef

        report_worst_slack -max -digits 3 > $dir/model_$corner.rpt
        report_worst_slack -min -digits 3 >> $dir/model_$corner.rpt
        write_timing_model -library_name nlic_$corner -cell_name nlic $dir/nlic_$corner.lib
    }

    constraints {
        # Timing of one mode's constraints at both corners
        set ::clock_tree_built 1
        read_sdc $::env(VIEW_SDC)
        source $::env(KIT)/setRC.tcl
        extract_parasitics -for_timing -ext_model_file $::env(KIT)/rcx_patterns.rules

        set report $::env(VIEW_REPORT)
        report_worst_slack -max -digits 3 > $report
        report_tns -max -digits 3 >> $report
        report_worst_slack -min -digits 3 >> $report
        report_tns -min -digits 3 >> $report
        check_setup -verbose >> $report
        foreach corner {slow fast} {
            report_checks -path_delay min_max -corner $corner -format end -group_path_count 100 -digits 3 >> $report
        }
        if {[info exists ::env(VIEW_WRITE_SDC)]} {
            write_sdc -digits 4 $::env(VIEW_WRITE_SDC)
        }
    }

    default {
        error "views: unknown job $job"
    }
}
