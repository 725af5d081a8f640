# Synthesis of nlic at the slow corner
set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set reports $::env(SYNTH_REPORTS)
file mkdir $reports

set_thread_count $::env(SYNTH_THREADS)

# Cells, SRAM views and wires
read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(SYNTH_LIBS)
read_lef {*}$::env(SYNTH_LEFS)
set_tie_cells -per_port -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Buffer trees are built for the flow to keep, so placement starts from sized
# nets and no throwaway buffers are left for it to strip.
set_layout_estimate -figures {hand_over 0}

# Registers stay as the RTL names them, constant and equal ones too, and never
# hold their complement, so the sign-off's checks and the equivalence check
# find every register of the source.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set_reset_inputs {rst_n hresetn}
read_slang -top $top {*}$::env(SYNTH_RTL)

# Per-unit counts come from a second build that keeps the modules apart; the
# flow's netlist is always the flat one.
if {[info exists ::env(SYNTH_UNITS)] && $::env(SYNTH_UNITS)} {
    set_keep_hierarchy -all
}

# Clock gates instantiated by the RTL stay even where an enable is constant
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

synthesize -stages $::env(SYNTH_STAGES)

report_results > $reports/results.txt
report_cell_usage > $reports/cells.txt
report_estimate > $reports/estimate.txt
report_design_area > $reports/area.txt
report_checks -path_count 20 > $reports/paths.txt
write_netlist $out
