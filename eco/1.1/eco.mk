# Release 1.1: an ECO on the routed database of release 1.0

ECO := build/eco
ECO_SRC := $(ECO)/src
ECO_PATCH := eco/nlic-1.1.patch
ECO_RTL = $(addprefix $(ECO_SRC)/,$(RTL))
ECO_BENCH_SOURCES = $(addprefix $(ECO_SRC)/,$(BENCH_SOURCES))

ECO_SYNTH_DIR := $(ECO)/synth
ECO_NETLIST := $(ECO)/synth.v
ECO_LEFS := $(KIT)/lef/sg13g2_stdcell.lef $(SRAM_LEFS)
ECO_CONES := $(ECO)/cones
ECO_CUT := $(ECO_CONES)/in/old.v $(ECO_CONES)/in/new.v $(ECO_CONES)/in/points.tsv

$(eval $(call content_sum,eco_src,$(RTL) $(wildcard tb/*) $(ECO_PATCH)))

# Patched copy of the RTL and the bench
$(ECO_SRC)/patched: $(SUMS)/eco_src
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --quiet < $(ECO_PATCH)
	touch $@

.PHONY: eco-sources
eco-sources: $(ECO_SRC)/patched

# Settings of the layout sessions
# Repair keeps 0.4 ns of setup in hand on global routes, and hold the 0.1 ns
# of release 1.0; the other settings are release 1.0's.
ECO_LAYOUT = NLIC_ROOT=$(CURDIR) KIT=$(KIT) SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" \
  ECO_SDC=flow/flow.sdc ECO_OUT=$(ECO) ECO_REPORTS=$(ECO)/reports ECO_PATCH=$(ECO)/patch.tcl \
  MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 SETUP_SLACK_MARGIN=0.4 HOLD_SLACK_MARGIN=0.1 \
  FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2"
ECO_SCRIPTS := eco/nets.tcl flow/padding.tcl

# Synthesis, the equivalence check of the cones and the layout steps
-include tools/eco.mk

# Changed registers
# Both netlists are cut at every register, clock gate and SRAM, and the
# equivalence check of the cut copies names the registers whose next state
# differs.
$(ECO_CUT) &: $(SYNTH_NETLIST) $(ECO_NETLIST) eco/cones.py
	rm -rf $(ECO_CONES)
	python3 eco/cones.py cut --old $(SYNTH_NETLIST) --new $(ECO_NETLIST) $(addprefix --lef ,$(ECO_LEFS)) --out $(ECO_CONES)/in

$(ECO)/patch.tcl $(ECO)/changed.txt &: $(ECO_CONES)/differ.txt eco/cones.py
	python3 eco/cones.py patch --old $(SYNTH_NETLIST) --new $(ECO_NETLIST) $(addprefix --lef ,$(ECO_LEFS)) \
	  --points $(ECO_CONES)/in/points.tsv --differ $(ECO_CONES)/differ.txt --report $(ECO)/changed.txt --patch $(ECO)/patch.tcl

.PHONY: eco-synth eco-cones
eco-synth: $(ECO_NETLIST)
eco-cones: $(ECO)/patch.tcl

# GDS
# KLayout reads the LEFs that its technology file names relative to the DEF's
# folder, so the file is written for build/eco; streamed from elsewhere the
# GDS would lose its vias with only a warning.
ECO_LYT := $(ECO)/klayout.lyt
ECO_GDS_FILES = $(KIT)/gds/sg13g2_stdcell.gds $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/gds/$(sram).gds)

$(ECO_LYT): $(SUMS)/kit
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
$(ECO)/reports/summary.txt: $(RESULTS)/6_final.def $(ECO)/final.def $(ECO)/final.v $(ECO)/changed.txt \
  $(ECO)/reports/timing_before.txt $(ECO)/reports/timing_after.txt eco/summary.py
	python3 eco/summary.py --before $(RESULTS)/6_final.def --after $(ECO)/final.def --netlist $(ECO)/final.v \
	  --changed $(ECO)/changed.txt --timing $(ECO)/reports/timing_before.txt $(ECO)/reports/timing_after.txt --out $@

.PHONY: eco
eco: $(ECO)/final.odb $(ECO)/final.def $(ECO)/final.v $(ECO)/final.spef $(ECO)/final.gds $(ECO)/reports/summary.txt
