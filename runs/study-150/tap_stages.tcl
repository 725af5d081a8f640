# Worst setup slack by endpoint group of the taps and the output, on a synthesized netlist without wires
# (NETLIST and SDC from the environment)
set kit build/kit/ihp-sg13g2
set sv $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_liberty $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sv/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $sv/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_slow_1p08V_125C.lib
read_verilog $::env(NETLIST)
link_design nlic
read_sdc $::env(SDC)
proc worst {label from to} {
  set pins [get_pins -quiet -hier $to]
  if {[llength $pins] == 0} { puts "STAGE $label: none"; return }
  set cmd [list report_checks -path_delay max -format end -digits 3 -to $pins]
  if {$from ne ""} {
    set cells [get_cells -quiet -hier $from]
    if {[llength $cells] == 0} { puts "STAGE $label: none"; return }
    lappend cmd -from $cells
  }
  sta::redirect_string_begin
  eval $cmd
  set text [sta::redirect_string_end]
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+\(\S+\)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)} $line -> end req act slack]} {
      puts [format "STAGE %-34s arrival %6s slack %6s  %s" $label $act $slack $end]
    }
  }
}
worst "operand, any source" "" {g_tap*u_tap.operand_*/D}
worst "operand, from step" {g_tap*u_tap.step_*} {g_tap*u_tap.operand_*/D}
worst "operand, from pending" {g_tap*u_tap.pending_*} {g_tap*u_tap.operand_*/D}
worst "operand, from coefficient" {g_tap*u_tap.g_order*word*} {g_tap*u_tap.operand_*/D}
worst "basis" "" {g_tap*u_tap.basis_*/D}
worst "products" "" {g_tap*u_tap.product_high*/D}
worst "products, low" "" {g_tap*u_tap.product_low*/D}
worst "resolve" "" {g_tap*u_tap.resolve_*/D}
worst "term" "" {g_tap*u_tap.term_*/D}
worst "step" "" {g_tap*u_tap.step_re*/D}
worst "pending" "" {g_tap*u_tap.pending_*/D}
worst "coefficient" "" {g_tap*u_tap.g_order*word*/D}
worst "saturation" "" {g_tap*u_tap.saturation*/D}
worst "output error" "" {u_output.e_*/D}
worst "output accumulators" "" {u_output.error_*/D}
worst "output clean" "" {u_output.clean_*/D}
worst "whole block" "" {*/D}
