# Workload activity of the placed netlist, compiled by poppy and written as SAIF

ACTIVITY_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
ACTIVITY_MODELS := \
  $(ACTIVITY_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
  $(ACTIVITY_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
  $(ACTIVITY_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(ACTIVITY_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(ACTIVITY_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

ACTIVITY_BIN := $(ACTIVITY_DIR)/obj/nlic_tb

# Cell delays are off (-nospecify, no SDF), so glitches are not counted.
$(ACTIVITY_BIN): $(ACTIVITY_NETLIST) $(ACTIVITY_BENCH) scripts/activity_dump.sv tools/activity.mk
	@mkdir -p $(ACTIVITY_DIR)
	rm -rf $(ACTIVITY_DIR)/obj
	poppy verilate --binary --timing --trace-saif --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-UNOPTFLAT -Wno-MODDUP -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
	  --top-module nlic_tb -Mdir $(ACTIVITY_DIR)/obj -o nlic_tb -j $(THREADS) \
	  --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	  $(ACTIVITY_BENCH) scripts/activity_dump.sv $(ACTIVITY_NETLIST) $(ACTIVITY_MODELS) \
	  > $(ACTIVITY_DIR)/build.log 2>&1 || { tail -40 $(ACTIVITY_DIR)/build.log; exit 1; }

$(ACTIVITY_SAIF): $(ACTIVITY_BIN)
	$(ACTIVITY_BIN) +verilator+seed+1 +test=workload +period_ns=7.519 +activity=$@.new \
	  > $(ACTIVITY_DIR)/run.log 2>&1 || { tail -20 $(ACTIVITY_DIR)/run.log; exit 1; }
	@grep -qx 'BENCH PASS' $(ACTIVITY_DIR)/run.log || { echo "activity: the workload run did not pass, see $(ACTIVITY_DIR)/run.log"; exit 1; }
	mv $@.new $@
