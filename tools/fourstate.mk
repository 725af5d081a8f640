# Four-state run in poppy, with the kit's cell and SRAM models

FOURSTATE_SIMULATOR := poppy
FOURSTATE_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
FOURSTATE_MODELS := \
  $(FOURSTATE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
  $(FOURSTATE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
  $(FOURSTATE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  -v $(FOURSTATE_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  -v $(FOURSTATE_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

# Top, then sources. poppy compiles and runs at once, every variable from X,
# and exits 1 on $error.
fourstate_run = $(FOURSTATE_SIMULATOR) sim -DFUNCTIONAL -nospecify --timescale 1ns/1ps --seed 1 \
  --top $(1) $(2) $(FOURSTATE_MODELS)
