# Release 2.2: a metal-only ECO on the routed database of release 2.1

ECO := build/eco
ECO_SRC := $(ECO)/src
ECO_PATCH := eco/nlic-2.2.patch
ECO_COPIED := rtl tb model tests

# The patched RTL as eco/design.json lists it, which is what sign-off reads
ECO_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))')

ECO_SYNTH_DIR := $(ECO)/synth
ECO_NETLIST := $(ECO)/synth.v
ECO_UNIT_COUNTS := $(ECO_SYNTH_DIR)/units/cells.txt

# Patched copy of the RTL, bench, model and cases
$(eval $(call content_sum,eco_src,$(shell find $(ECO_COPIED) -type f ! -path '*/__pycache__/*' | sort) $(ECO_PATCH)))

$(ECO_SRC)/patched: $(SUMS)/eco_src
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 --fuzz=0 --no-backup-if-mismatch --quiet < $(ECO_PATCH)
	touch $@

.PHONY: eco-sources eco-synth eco-size-table eco
eco-sources: $(ECO_SRC)/patched

# Synthesis and equivalence of release 2.2
-include tools/eco.mk

# The layout change: $(ECO)/final.odb, final.def, final.v and final.spef
-include eco/layout.mk

eco-synth: $(ECO_NETLIST) eco-size-table

# Cells and area by unit, release 2.1 beside release 2.2
ECO_SIZE = python3 scripts/size_table.py --lib $(KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib --netlist

eco-size-table: $(UNIT_COUNTS) $(ECO_UNIT_COUNTS) scripts/size_table.py
	$(ECO_SIZE) $(SYNTH_DIR)/units/nlic.v > $(ECO_SYNTH_DIR)/units/size_2.1.txt
	$(ECO_SIZE) $(ECO_SYNTH_DIR)/units/nlic.v > $(ECO_SYNTH_DIR)/units/size.txt
	@awk '{ release = (NR == FNR) ? "old" : "new" } FNR == 1 { total[release] = $$3; area[release] = $$5 } \
	  /^Unit +cells/ { inside = 1; next } /^$$/ { inside = 0 } \
	  inside { name = $$1; for (i = 2; i <= NF - 4; i++) name = name " " $$i; \
	    if (!(name in seen)) { seen[name] = 1; order[++count] = name } \
	    cells[release, name] = $$(NF - 3); square[release, name] = $$(NF - 1) } \
	  END { printf "%-28s %10s %10s %7s %12s %12s\n", "Unit", "2.1 cells", "2.2 cells", "change", "2.1 um2", "2.2 um2"; \
	    for (i = 1; i <= count; i++) { name = order[i]; \
	      printf "%-28s %10d %10d %+7d %12d %12d\n", name, cells["old", name], cells["new", name], \
	        cells["new", name] - cells["old", name], square["old", name], square["new", name] } \
	    printf "%-28s %10d %10d %+7d %12d %12d\n", "Total", total["old"], total["new"], total["new"] - total["old"], area["old"], area["new"] }' \
	  $(ECO_SYNTH_DIR)/units/size_2.1.txt $(ECO_SYNTH_DIR)/units/size.txt | tee $(ECO_SYNTH_DIR)/units/size_table.txt

# GDS
# KLayout reads the LEFs that its technology file names relative to the DEF's
# folder, so the file is written for build/eco; streamed from elsewhere the
# GDS would lose its vias with only a warning.
ECO_LYT := $(ECO)/klayout.lyt
ECO_GDS_FILES = $(KIT)/gds/sg13g2_stdcell.gds $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/gds/$(sram).gds)

$(ECO_LYT): $(SUMS)/kit
	@mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT)/sg13g2.lyt --output $@ \
	  --lef-files $(KIT)/lef/sg13g2_tech.lef $(KIT)/lef/sg13g2_stdcell.lef $(SRAM_LEFS) \
	  --reference-dir $(ECO) --map-files $(KIT)/sg13g2.map

$(ECO)/final.gds: $(ECO)/final.def $(ECO_LYT)
	GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	  klayout -zz -rd design_name=nlic -rd in_def=$(ECO)/final.def -rd in_files="$(ECO_GDS_FILES)" \
	  -rd seal_file= -rd out_file=$@ -rd tech_file=$(ECO_LYT) -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(ECO)/gds.log; test $${PIPESTATUS[0]} -eq 0
	@! grep -i "warning.*via\|error" $(ECO)/gds.log

# Summary of the change
# Each DEF is cut into one line a cell, pin, supply net and net, and the two
# are compared line by line. A metal-only change shows rerouted nets and
# nothing else.
ECO_DEF_LINES = awk '/^DIEAREA / { print "outline", $$0 } \
  /^COMPONENTS / { kind = "cells"; next } /^PINS / { kind = "pins"; next } \
  /^SPECIALNETS / { kind = "supply_nets"; next } /^NETS / { kind = "nets"; next } \
  /^END / { kind = ""; statement = ""; next } \
  kind != "" { statement = statement " " $$0 } \
  kind != "" && /;[[:space:]]*$$/ { $$0 = statement; $$1 = $$1; print kind, $$0; statement = "" }'

$(ECO)/summary.txt: $(FINAL_DEF) $(ECO)/final.def
	@mkdir -p $(ECO)/summary
	$(ECO_DEF_LINES) $(FINAL_DEF) | LC_ALL=C sort > $(ECO)/summary/before.txt
	$(ECO_DEF_LINES) $(ECO)/final.def | LC_ALL=C sort > $(ECO)/summary/after.txt
	LC_ALL=C comm -3 $(ECO)/summary/before.txt $(ECO)/summary/after.txt > $(ECO)/summary/differ.txt
	@{ echo "Release 2.2 layout ($(ECO)/final.def) against release 2.1 ($(FINAL_DEF))"; echo; \
	  awk -F'\t' 'FILENAME != ARGV[3] { split($$0, field, " "); \
	      total[(FILENAME == ARGV[1]) ? "old" : "new", field[1]]++; next } \
	    $$1 != "" { split($$1, field, " "); old[field[1] " " field[3]] = 1; next } \
	    { split($$2, field, " "); new[field[1] " " field[3]] = 1 } \
	    END { for (item in old) { split(item, part, " "); if (item in new) changed[part[1]]++; else removed[part[1]]++ } \
	      for (item in new) { split(item, part, " "); if (!(item in old)) added[part[1]]++ } \
	      printf "%-12s %9s %9s %9s %9s %9s\n", "", "2.1", "2.2", "changed", "added", "removed"; \
	      split("cells pins supply_nets nets", kinds, " "); \
	      for (i = 1; i <= 4; i++) { kind = kinds[i]; \
	        printf "%-12s %9d %9d %9d %9d %9d\n", kind, total["old", kind], total["new", kind], \
	          changed[kind], added[kind], removed[kind] } \
	      printf "\noutline %s\n", (("outline" in changed) ? "differs" : "same") }' \
	    $(ECO)/summary/before.txt $(ECO)/summary/after.txt $(ECO)/summary/differ.txt; } | tee $@

eco: $(ECO)/final.odb $(ECO)/final.def $(ECO)/final.v $(ECO)/final.spef $(ECO)/final.gds $(ECO)/summary.txt

# Testbench runs of make bench on the patched copy
-include eco/bench.mk

# Mutants of release 2.2's new logic, each against the runs that must catch it
.PHONY: eco-mutants
eco-mutants: $(ECO_SRC)/patched eco/sat_mutants.py
	python3 eco/sat_mutants.py --source $(ECO_SRC) --work $(ECO)/mutants --threads $(THREADS)
