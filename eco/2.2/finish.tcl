# Release 2.2: DEF, netlist and parasitics of the routed ECO, and its timing

set out $::env(ECO_OUT)
set reports $::env(ECO_REPORTS)

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $out/route.odb
set block [ord::get_db_block]

# The blockages on the reserved tracks are the router's alone, so the DEF is
# written without them, as release 2.1's was.
foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
}
write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells $::env(FILL_CELLS) $out/final.v

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(KIT)/setRC.tcl
extract_parasitics -ext_model_file $::env(KIT)/rcx_patterns.rules
write_spef $out/final.spef
read_spef $out/final.spef

# Timing, whole block and through the new nets
report_worst_slack -max -digits 3 > $reports/final_timing.rpt
report_tns -max -digits 3 >> $reports/final_timing.rpt
report_worst_slack -min -digits 3 >> $reports/final_timing.rpt
report_tns -min -digits 3 >> $reports/final_timing.rpt
set new_nets [lsearch -all -inline [lmap net [$block getNets] {$net getName}] eco_*]
report_checks -path_delay max -corner slow -through [get_nets $new_nets] -group_path_count 40 \
    -endpoint_path_count 1 -fields {fanout cap slew} -digits 3 > $reports/final_new_setup.rpt
report_checks -path_delay min -corner fast -through [get_nets $new_nets] -group_path_count 40 \
    -endpoint_path_count 1 -digits 3 > $reports/final_new_hold.rpt
report_checks -path_delay min -corner slow -through [get_nets $new_nets] -group_path_count 40 \
    -endpoint_path_count 1 -digits 3 > $reports/final_new_hold_slow.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
