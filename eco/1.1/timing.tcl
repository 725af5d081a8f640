# Worst setup and hold paths into the changed and new registers, and of the
# whole block, at both corners on extracted parasitics

set reports $::env(ECO_REPORTS)
set label $::env(ECO_TIMING_LABEL)

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $::env(ECO_TIMING_DB)

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(KIT)/setRC.tcl
extract_parasitics -for_timing -ext_model_file $::env(KIT)/rcx_patterns.rules

# Data inputs of the registers in the change list that this database holds
set pins {}
set file [open $::env(ECO_CHANGED)]
foreach line [split [read $file] "\n"] {
    if {[regexp {^(new|changed) +(\S+\$\S+)$} $line -> kind name]} {
        set inst [[ord::get_db_block] findInst [string map [list "\[" "\\\[" "\]" "\\\]"] $name]]
        if {$inst ne "NULL"} {
            lappend pins [get_pins -of_objects [get_cells [$inst getName]] -filter "name == D"]
        }
    }
}
close $file
if {![llength $pins]} {
    error "timing: none of the changed registers is in the database"
}

set out [open $reports/timing_$label.txt w]
puts $out "$label: [llength $pins] data inputs of changed or new registers"
foreach corner {slow fast} {
    foreach {kind delay} {setup max hold min} {
        set path [lindex [find_timing_paths -to $pins -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack] 0]
        set whole [lindex [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack] 0]
        set line [format "%-5s %-5s changed logic %8.3f ns" $corner $kind [get_property $path slack]]
        append line [format "  from %s to %s" [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        append line [format "; whole block %8.3f ns" [get_property $whole slack]]
        puts $out $line
    }
}
close $out
foreach corner {slow fast} {
    report_checks -to $pins -path_delay max -corner $corner -fields {fanout cap slew} -digits 3 > $reports/timing_${label}_setup_$corner.rpt
    report_checks -to $pins -path_delay min -corner $corner -digits 3 > $reports/timing_${label}_hold_$corner.rpt
}
