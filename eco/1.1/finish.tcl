# Release 1.1: views of the routed database and its timing at both corners

set out $::env(ECO_OUT)
set reports $::env(ECO_REPORTS)

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_db $out/final.odb

# The blockages on the reserved tracks are the router's alone, so the DEF is
# written without them, as release 1.0's was.
foreach obstruction [[ord::get_db_block] getObstructions] {
    odb::dbObstruction_destroy $obstruction
}
write_def $out/final.def
write_verilog -remove_cells $::env(FILL_CELLS) $out/final.v

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(KIT)/setRC.tcl
extract_parasitics -ext_model_file $::env(KIT)/rcx_patterns.rules
write_spef $out/final.spef

# Extraction alone leaves the timer without wires, so the summary below read
# +1.355 ns of setup and -0.261 ns of hold until the SPEF was read back
read_spef $out/final.spef

report_worst_slack -max -digits 3 > $reports/final_timing.rpt
report_tns -max -digits 3 >> $reports/final_timing.rpt
report_worst_slack -min -digits 3 >> $reports/final_timing.rpt
report_tns -min -digits 3 >> $reports/final_timing.rpt
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} -digits 3 > $reports/final_setup.rpt
report_checks -path_delay min -corner slow -group_path_count 20 -digits 3 > $reports/final_hold_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -digits 3 > $reports/final_hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
