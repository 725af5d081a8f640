# Sign-off power by unit and kind, and register activity of the workload run

POWER_SIGNOFF ?= build/signoff/nlic
POWER_DIR ?= build/power
POWER_LABEL ?= $(POWER_SIGNOFF)
POWER_NETLIST ?= $(POWER_SIGNOFF)/layout/final.v
POWER_LIBS ?= $(PLATFORM_SOURCE)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(wildcard $(POWER_SIGNOFF)/power/macro*.lib)
POWER_LIB_ARGS = $(foreach lib,$(POWER_LIBS),--liberty $(lib))
POWER_SIGNALS ?= u_sequencer.frame_run u_sequencer.update_on g_tap[0].u_tap.access_here g_tap[1].u_tap.access_here

.PHONY: power-table power-table-faults register-activity

power-table:
	@mkdir -p $(POWER_DIR)
	python3 scripts/power_table.py --power $(POWER_SIGNOFF)/power/instances.tsv \
	  --report $(POWER_SIGNOFF)/report.json --netlist $(POWER_NETLIST) \
	  --activity $(POWER_SIGNOFF)/activity/activity.tcl $(POWER_LIB_ARGS) \
	  --output $(POWER_DIR)/units.tsv --flops $(POWER_DIR)/flops.tsv --clock $(POWER_DIR)/clock.tsv \
	  --cells $(POWER_DIR)/cells.tsv --kinds $(POWER_DIR)/kinds.tsv \
	  --label "$(POWER_LABEL)"

# The table on two bad copies of its inputs, each of which it must refuse:
# a report whose power_mw is 1% above the instances' sum, and a netlist,
# power file and activity whose mixer NCO words carry release 2.2's names,
# which no kind rule names any more.
POWER_FAULTS := $(POWER_DIR)/faults

power-table-faults:
	@mkdir -p $(POWER_FAULTS)
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); report["figures"]["power_mw"] *= 1.01; \
	  json.dump(report, open(sys.argv[2], "w"))' $(POWER_SIGNOFF)/report.json $(POWER_FAULTS)/report.json
	sed -E 's/(theta|integral)_word/\1/g' $(POWER_NETLIST) > $(POWER_FAULTS)/final.v
	sed -E 's/(theta|integral)_word/\1/g' $(POWER_SIGNOFF)/power/instances.tsv > $(POWER_FAULTS)/instances.tsv
	sed -E 's/(theta|integral)_word/\1/g' $(POWER_SIGNOFF)/activity/activity.tcl > $(POWER_FAULTS)/activity.tcl
	@status=0; \
	for fault in total names; do \
	  if [ $$fault = total ]; then \
	    inputs="--power $(POWER_SIGNOFF)/power/instances.tsv --report $(POWER_FAULTS)/report.json \
	      --netlist $(POWER_NETLIST) --activity $(POWER_SIGNOFF)/activity/activity.tcl"; \
	    says="differs from the sign-off"; \
	  else \
	    inputs="--power $(POWER_FAULTS)/instances.tsv --report $(POWER_SIGNOFF)/report.json \
	      --netlist $(POWER_FAULTS)/final.v --activity $(POWER_FAULTS)/activity.tcl"; \
	    says="matches the kind rule"; \
	  fi; \
	  python3 scripts/power_table.py $$inputs $(POWER_LIB_ARGS) --output $(POWER_FAULTS)/units_$$fault.tsv \
	    > $(POWER_FAULTS)/$$fault.log 2>&1 && { echo "power-table-faults: $$fault: FAIL, the table was written"; status=1; continue; }; \
	  if grep -q "$$says" $(POWER_FAULTS)/$$fault.log; then \
	    echo "power-table-faults: $$fault: refused, $$(tail -1 $(POWER_FAULTS)/$$fault.log)"; \
	  else \
	    echo "power-table-faults: $$fault: FAIL, refused for another reason: $$(tail -1 $(POWER_FAULTS)/$$fault.log)"; status=1; \
	  fi; \
	done; \
	exit $$status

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
