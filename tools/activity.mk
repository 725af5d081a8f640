# Workload activity of the placed netlist, compiled by poppy and written as SAIF

ACTIVITY_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
ACTIVITY_SRAM_MODELS := \
  $(ACTIVITY_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
  $(ACTIVITY_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
  $(ACTIVITY_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
ACTIVITY_CELL_MODELS := $(ACTIVITY_DIR)/cells.v
ACTIVITY_COUNTERS := $(ACTIVITY_DIR)/counters.sv
ACTIVITY_BIN := $(ACTIVITY_DIR)/obj/nlic_tb

# The cells are modelled from their Liberty functions, without delays, so
# glitches are not counted.
$(ACTIVITY_CELL_MODELS): $(ACTIVITY_CELL_LIB) scripts/cell_models.py
	@mkdir -p $(ACTIVITY_DIR)
	python3 scripts/cell_models.py --lib $(ACTIVITY_CELL_LIB) --out $@

# Every net of the block gets its own toggle and high-time counter, bound into
# the testbench, which writes them as SAIF at its end. Tracing with
# --trace-saif had not finished after half an hour (the kit's cell models,
# every level traced) or six minutes (these models, the block's level only).
$(ACTIVITY_COUNTERS): $(ACTIVITY_NETLIST) scripts/activity_counters.py
	@mkdir -p $(ACTIVITY_DIR)
	python3 scripts/activity_counters.py --netlist $(ACTIVITY_NETLIST) --out $@

$(ACTIVITY_BIN): $(ACTIVITY_NETLIST) $(ACTIVITY_BENCH) $(ACTIVITY_CELL_MODELS) $(ACTIVITY_COUNTERS) tools/activity.mk
	rm -rf $(ACTIVITY_DIR)/obj
	poppy verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-UNOPTFLAT -Wno-MODDUP -DFUNCTIONAL --x-initial unique --x-assign unique \
	  --top-module nlic_tb -Mdir $(ACTIVITY_DIR)/obj -o nlic_tb -j $(THREADS) \
	  --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	  $(ACTIVITY_BENCH) $(ACTIVITY_COUNTERS) $(ACTIVITY_NETLIST) $(ACTIVITY_CELL_MODELS) $(ACTIVITY_SRAM_MODELS) \
	  > $(ACTIVITY_DIR)/build.log 2>&1 || { tail -40 $(ACTIVITY_DIR)/build.log; exit 1; }

$(ACTIVITY_SAIF): $(ACTIVITY_BIN)
	$(ACTIVITY_BIN) +verilator+seed+1 +test=workload +period_ns=$(CLK_PERIOD_NS) +activity=$@.new \
	  > $(ACTIVITY_DIR)/run.log 2>&1 || { tail -20 $(ACTIVITY_DIR)/run.log; exit 1; }
	@grep -qx 'BENCH PASS' $(ACTIVITY_DIR)/run.log || { echo "activity: the workload run did not pass, see $(ACTIVITY_DIR)/run.log"; exit 1; }
	mv $@.new $@
