# Simulator command that compiles the shadow-logic fault check's C++ harness
# with the routed netlist (Verilator's options)

SHADOW_VERILATE := poppy verilate
