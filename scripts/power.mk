# Sign-off power by unit and kind, and register activity of the workload run

POWER_SIGNOFF ?= build/signoff/nlic
POWER_DIR ?= build/power
POWER_LABEL ?= $(POWER_SIGNOFF)
POWER_NETLIST ?= $(POWER_SIGNOFF)/layout/final.v
POWER_LIBS ?= $(PLATFORM_SOURCE)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(wildcard $(POWER_SIGNOFF)/power/macro*.lib)
POWER_LIB_ARGS = $(foreach lib,$(POWER_LIBS),--liberty $(lib))
POWER_SIGNALS ?= u_sequencer.frame_run u_sequencer.update_on g_tap[0].u_tap.access_here g_tap[1].u_tap.access_here

.PHONY: power-table register-activity

power-table:
	@mkdir -p $(POWER_DIR)
	python3 scripts/power_table.py --power $(POWER_SIGNOFF)/power/instances.tsv \
	  --report $(POWER_SIGNOFF)/report.json --netlist $(POWER_NETLIST) \
	  --activity $(POWER_SIGNOFF)/activity/activity.tcl $(POWER_LIB_ARGS) \
	  --output $(POWER_DIR)/units.tsv --flops $(POWER_DIR)/flops.tsv --clock $(POWER_DIR)/clock.tsv \
	  --cells $(POWER_DIR)/cells.tsv \
	  --label "$(POWER_LABEL)"

# The counter module names every flip-flop group of the routed netlist by its
# RTL path, so the netlist and the simulated RTL must be of one release.
register-activity: $(BENCH_SOURCES) $(BENCH_RTL)
	@mkdir -p $(POWER_DIR)
	python3 scripts/register_activity.py --netlist $(POWER_NETLIST) $(POWER_LIB_ARGS) \
	  counter --output $(POWER_DIR)/nlic_activity.sv $(foreach signal,$(POWER_SIGNALS),--signal $(signal))
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  -DFUNCTIONAL --top-module nlic_activity -Mdir $(POWER_DIR)/obj -o nlic_activity -j $(THREADS) \
	  --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	  $(POWER_DIR)/nlic_activity.sv $(BENCH_SOURCES) $(BENCH_RTL) $(BENCH_MODELS) > $(POWER_DIR)/build.log 2>&1 \
	  || { tail -40 $(POWER_DIR)/build.log; exit 1; }
	rm -f $(POWER_DIR)/register_counts.txt
	$(POWER_DIR)/obj/nlic_activity +verilator+seed+1 +test=workload +period_ns=$(BENCH_PERIOD_NS) \
	  +register_counts=$(POWER_DIR)/register_counts.txt > $(POWER_DIR)/workload.log 2>&1
	test "$$(grep -v '^- ' $(POWER_DIR)/workload.log | tail -1)" = "BENCH PASS"
	python3 scripts/register_activity.py --netlist $(POWER_NETLIST) $(POWER_LIB_ARGS) \
	  table --counts $(POWER_DIR)/register_counts.txt --power $(POWER_SIGNOFF)/power/instances.tsv \
	  --activity $(POWER_SIGNOFF)/activity/activity.tcl \
	  --output $(POWER_DIR)/registers.tsv --slots $(POWER_DIR)/slots.tsv --label "$(POWER_LABEL)"
