# nlic: synthesis, layout to GDS, and the checks

SHELL := /bin/bash
.DEFAULT_GOAL := place
.DELETE_ON_ERROR:

THREADS := 4
ROUTE_THREADS := 8
BUILD := build/flow
SUMS := $(BUILD)/sums

# Core clock period (ns)
# The default is the one that the constraints give themselves, which sign-off
# reads with no environment. The tools see the period only where it differs,
# so that a default build reads the constraints exactly as sign-off does.
# Sign-off would time a build of another period at the default one, so such a
# build stops at make signoff and make early before anything is made.
CLK_PERIOD_DEFAULT := $(shell sed -n 's/^set clk_period_ns //p' constraints/func.sdc)
CLK_PERIOD_NS := $(CLK_PERIOD_DEFAULT)
ifneq ($(CLK_PERIOD_NS),$(CLK_PERIOD_DEFAULT))
export NLIC_CLK_PERIOD_NS := $(CLK_PERIOD_NS)
signoff early: period-default
else
unexport NLIC_CLK_PERIOD_NS
endif
DESIGN_PERIOD := $(shell python3 -c 'import json; print(next(c["period_ns"] for c in json.load(open("design.json"))["clocks"] if c["port"] == "clk"))')

.PHONY: period-default
period-default:
	@echo "period: FAIL, sign-off times the constraints at $(CLK_PERIOD_DEFAULT) ns, so a build at CLK_PERIOD_NS=$(CLK_PERIOD_NS) cannot be signed off"; exit 1

RTL := $(sort $(wildcard rtl/*.sv))

# Run-time copy of the platform, which the yield rules edit
PLATFORM_SOURCE := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT := build/kit/ihp-sg13g2
SRAM_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS := RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
SRAM_LEFS := $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/lef/$(sram).lef)
SLOW_LIBS := $(KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/lib/$(sram)_slow_1p08V_125C.lib)
FAST_LIBS := $(KIT)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/lib/$(sram)_fast_1p32V_m55C.lib)
DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2

SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(BUILD)/synth.v
UNIT_COUNTS := $(SYNTH_DIR)/units/cells.txt

# Layout by OpenROAD-flow-scripts, one stage after another
ORFS_WORK := $(abspath $(BUILD)/orfs)
RESULTS := $(ORFS_WORK)/results/ihp-sg13g2/nlic/base
LOGS := $(ORFS_WORK)/logs/ihp-sg13g2/nlic/base
REPORTS := $(ORFS_WORK)/reports/ihp-sg13g2/nlic/base
FLOORPLAN_TCL := $(BUILD)/floorplan.tcl
HOOKS := flow/rules.tcl flow/padding.tcl flow/tracks.tcl flow/pdn.tcl flow/scan_swap.tcl \
  flow/scan_stitch.tcl flow/spare_cells.tcl flow/shadow_observe.tcl flow/floorplan.py flow/flow.sdc

PLACE_DIR := $(BUILD)/place
PLACED_DEF := $(PLACE_DIR)/nlic.def
PLACED_NETLIST := $(PLACE_DIR)/nlic.v

CTS_DIR := $(BUILD)/cts
GRT_DIR := $(BUILD)/grt
FINAL_DEF := $(BUILD)/final.def
FINAL_GDS := $(BUILD)/final.gds
FINAL_DIR := $(BUILD)/final

include tools/tools.mk

# The flow's goals of one call run in order, since each reads the one before,
# so its make takes no jobs from ours
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(ORFS_WORK) \
  NLIC_NETLIST=$(abspath $(SYNTH_NETLIST)) NLIC_FLOORPLAN=$(abspath $(FLOORPLAN_TCL)) \
  $(ORFS_TOOLS)

# Timing reports of a saved stage, by flow/stage_timing.tcl
STAGE_TIMING = NLIC_ROOT=$(CURDIR) SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" KIT=$(KIT) SDC=flow/flow.sdc

.PHONY: synth synth-units size-table floorplan place cts grt route gds final equiv early check-flow placed-power cts-power \
  check-targets ci signoff pictures feed-points spare-table kit clean-flow FORCE

# Content sums
# Each sum file is rewritten only when the names or contents of its inputs
# change, so that stages rebuild on content and not on timestamps. A change to
# a stage's own hook restarts the flow from that stage.
define content_sum
$(SUMS)/$(1): FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) /dev/null > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call content_sum,rtl,$(RTL)))
$(eval $(call content_sum,synth,tools/synth.tcl tools/tools.mk constraints/func.sdc))
$(eval $(call content_sum,flow,flow/config.mk flow/flow.sdc flow/rules.tcl flow/padding.tcl flow/pdn.tcl \
  flow/scan_swap.tcl flow/scan_stitch.tcl flow/spare_cells.tcl flow/shadow_observe.tcl constraints/func.sdc constraints/shift.sdc))
$(eval $(call content_sum,floorplan,$(wildcard flow/floorplan.py) flow/spare_cells.tcl))
$(eval $(call content_sum,cts,flow/cts.tcl flow/post_cts.tcl))
$(eval $(call content_sum,grt,flow/global_route.tcl flow/recover_power.tcl))

# The period has a sum of its own, on which synthesis and the floorplan
# depend, so that a change of period rebuilds every stage. Both modes'
# constraints must default to the period in design.json. The value must be a
# plain number of ns, because synthesis only warns on an SDC line that fails
# and would go on with no clock.
$(SUMS)/period: FORCE
	@mkdir -p $(@D)
	@echo '$(CLK_PERIOD_NS)' | grep -qxE '[0-9]+(\.[0-9]{1,3})?' || \
	  { echo "period: FAIL, CLK_PERIOD_NS=$(CLK_PERIOD_NS) is not a period in ns such as 6.667"; exit 1; }
	@for sdc in constraints/func.sdc constraints/shift.sdc; do \
	  grep -qxF 'set clk_period_ns $(DESIGN_PERIOD)' $$sdc || \
	    { echo "period: FAIL, $$sdc does not default to the $(DESIGN_PERIOD) ns of design.json"; exit 1; }; \
	done
	@echo "clk period $(CLK_PERIOD_NS) ns" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_NETLIST) $(UNIT_COUNTS) $(RESULTS)/2_floorplan.odb: $(SUMS)/period

$(SUMS)/platform: FORCE
	@mkdir -p $(@D)
	@{ find $(PLATFORM_SOURCE) -type f -printf '%P %s %T@\n' | sort; sha256sum flow/tracks.tcl; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Kit
# The copy takes our own routing tracks in place of the platform's.
$(SUMS)/kit: $(SUMS)/platform
	rm -rf $(KIT)
	mkdir -p $(dir $(KIT))
	cp -r $(PLATFORM_SOURCE) $(KIT)
	cp flow/tracks.tcl $(KIT)/make_tracks.tcl
	touch $@

kit: $(SUMS)/kit

# Synthesis
synth: $(SYNTH_NETLIST)

synth-units: $(UNIT_COUNTS)

# Cells and area by unit and by kind, flip-flops at the scan flip-flop's area
size-table: $(UNIT_COUNTS) scripts/size_table.py
	python3 scripts/size_table.py --netlist $(SYNTH_DIR)/units/nlic.v \
	  --lib $(KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib | tee $(SYNTH_DIR)/units/size.txt

# Floorplan
$(FLOORPLAN_TCL): $(SYNTH_NETLIST) $(SUMS)/floorplan
	@test -f flow/floorplan.py || { echo "flow/floorplan.py is missing: the floorplan cannot be generated"; exit 1; }
	python3 flow/floorplan.py --netlist $(SYNTH_NETLIST) --out $@

$(RESULTS)/2_floorplan.odb: $(SYNTH_NETLIST) $(FLOORPLAN_TCL) $(SUMS)/flow $(SUMS)/kit
	@for hook in $(HOOKS); do \
	  test -f $$hook || { echo "$$hook is missing: the floorplan stage needs it"; exit 1; }; \
	done
	rm -rf $(RESULTS) $(LOGS) $(REPORTS)
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	$(ORFS) do-floorplan

floorplan: $(RESULTS)/2_floorplan.odb

# Placement: global placement with the scan chains, electrical repair, legalization
$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb
	rm -f $(RESULTS)/3_* $(LOGS)/3_* $(REPORTS)/3_*
	$(ORFS) do-place

$(PLACED_DEF) $(PLACED_NETLIST) &: $(RESULTS)/3_place.odb flow/placed.tcl
	@mkdir -p $(PLACE_DIR)
	PLACED_DB=$(RESULTS)/3_place.odb PLACED_DIR=$(PLACE_DIR) KIT=$(KIT) \
	  SLOW_LIBS="$(SLOW_LIBS)" SDC=constraints/func.sdc \
	  $(PNR) flow/placed.tcl 2>&1 | tee $(PLACE_DIR)/placed.log; test $${PIPESTATUS[0]} -eq 0

place: $(PLACED_DEF) $(PLACED_NETLIST)

# Clock tree and its timing repair
$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(SUMS)/cts
	rm -f $(RESULTS)/4_* $(LOGS)/4_* $(REPORTS)/4_*
	$(ORFS) do-cts

$(CTS_DIR)/timing.rpt: $(RESULTS)/4_cts.odb flow/stage_timing.tcl
	@mkdir -p $(CTS_DIR)
	STAGE_DB=$(RESULTS)/4_cts.odb STAGE_DIR=$(CTS_DIR) STAGE_PARASITICS=placement $(STAGE_TIMING) \
	  $(PNR) flow/stage_timing.tcl 2>&1 | tee $(CTS_DIR)/timing.log; test $${PIPESTATUS[0]} -eq 0

# The tree's cells by level, and the clock-layer rule estimated on it, so that
# a tree that would break the rule stops here rather than after routing
TREE_LEFS := $(KIT)/lef/sg13g2_tech.lef $(KIT)/lef/sg13g2_stdcell.lef $(SRAM_LEFS)

$(CTS_DIR)/clock_layers.txt: $(RESULTS)/4_cts.odb scripts/cts_tree.tcl scripts/clock_layers.py
	@mkdir -p $(CTS_DIR)
	NLIC_ROOT=$(CURDIR) TREE_DB=$(RESULTS)/4_cts.odb TREE_DIR=$(CTS_DIR) TREE_LIBS="$(TYPICAL_LIBS)" TREE_SDC=flow/flow.sdc KIT=$(KIT) \
	  $(PNR) scripts/cts_tree.tcl > $(CTS_DIR)/tree.log 2>&1 || { tail -5 $(CTS_DIR)/tree.log; exit 1; }
	cat $(CTS_DIR)/tree.txt
	python3 scripts/clock_layers.py --def $(CTS_DIR)/nlic.def $(addprefix --lef ,$(TREE_LEFS)) --design design.json \
	  --report $@.new
	mv $@.new $@

cts: $(CTS_DIR)/timing.rpt $(CTS_DIR)/clock_layers.txt

# Global route, its repairs and antenna repair
$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(SUMS)/grt
	rm -f $(RESULTS)/5_* $(LOGS)/5_* $(REPORTS)/5_*
	$(ORFS) do-5_1_grt

$(GRT_DIR)/timing.rpt: $(RESULTS)/5_1_grt.odb flow/stage_timing.tcl
	@mkdir -p $(GRT_DIR)
	STAGE_DB=$(RESULTS)/5_1_grt.odb STAGE_DIR=$(GRT_DIR) STAGE_PARASITICS=global_routing $(STAGE_TIMING) \
	  $(PNR) flow/stage_timing.tcl 2>&1 | tee $(GRT_DIR)/timing.log; test $${PIPESTATUS[0]} -eq 0

grt: $(GRT_DIR)/timing.rpt

# Detailed route on more threads, then fill cells
$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb
	rm -f $(RESULTS)/5_2_* $(RESULTS)/5_3_* $(RESULTS)/5_route.* $(LOGS)/5_2_* $(LOGS)/5_3_*
	$(ORFS) NUM_CORES=$(ROUTE_THREADS) do-5_2_route
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

route: $(RESULTS)/5_route.odb

# Final database, DEF and parasitics, then the GDS merged with the cells' and SRAMs' layouts
$(RESULTS)/6_final.def: $(RESULTS)/5_route.odb
	rm -f $(RESULTS)/6_* $(LOGS)/6_*
	$(ORFS) do-finish

$(FINAL_DEF): $(RESULTS)/6_final.def
	cp $< $@

$(FINAL_GDS): $(RESULTS)/6_final.def
	$(ORFS) do-gds
	cp $(RESULTS)/6_final.gds $@

gds: $(FINAL_DEF) $(FINAL_GDS)

$(FINAL_DIR)/timing.rpt: $(RESULTS)/6_final.def flow/stage_timing.tcl
	@mkdir -p $(FINAL_DIR)
	STAGE_DB=$(RESULTS)/6_final.odb STAGE_DIR=$(FINAL_DIR) STAGE_PARASITICS=extracted $(STAGE_TIMING) \
	  $(PNR) flow/stage_timing.tcl 2>&1 | tee $(FINAL_DIR)/timing.log; test $${PIPESTATUS[0]} -eq 0

final: gds $(FINAL_DIR)/timing.rpt

# Power of the placed design on the workload's activity
# The testbench's workload run on the placed netlist gives each net's toggles
# and high time as SAIF, which the power script reads at the typical corner
# with placement parasitics. POWER_REFERENCE can name a sign-off instance
# table (power/instances.tsv) to compare with, by kind and by unit.
POWER_DIR := $(BUILD)/power
ACTIVITY_DIR := $(POWER_DIR)/activity
ACTIVITY_NETLIST := $(PLACED_NETLIST)
ACTIVITY_BENCH := tb/nlic_tb.sv tb/nlic_ahb_checker.sv
ACTIVITY_SAIF := $(ACTIVITY_DIR)/workload.saif
ACTIVITY_CELL_LIB := $(KIT)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
TYPICAL_LIBS := $(KIT)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/lib/$(sram)_typ_1p20V_25C.lib)

include tools/activity.mk

# The power tool reads activity onto pins, so each net's figures go to the
# cell pins on it.
$(POWER_DIR)/placed.saif: $(ACTIVITY_SAIF) scripts/saif_pins.py
	python3 scripts/saif_pins.py --netlist $(ACTIVITY_NETLIST) --saif $(ACTIVITY_SAIF) --out $@

POWER_LEFS := $(KIT)/lef/sg13g2_tech.lef $(KIT)/lef/sg13g2_stdcell.lef $(SRAM_LEFS)
POWER = NLIC_ROOT=$(CURDIR) TYPICAL_LIBS="$(TYPICAL_LIBS)" POWER_LEFS="$(POWER_LEFS)" KIT=$(KIT) SDC=constraints/func.sdc \
  openroad -no_init -no_splash -threads $(THREADS) -exit scripts/power.tcl

$(POWER_DIR)/placed.rpt: $(POWER_DIR)/placed.saif $(PLACED_DEF) scripts/power.tcl scripts/power_summary.py
	POWER_DEF=$(PLACED_DEF) POWER_SAIF=$(POWER_DIR)/placed.saif POWER_DIR=$(POWER_DIR) POWER_NAME=placed \
	  $(POWER) 2>&1 | tee $(POWER_DIR)/placed.log; test $${PIPESTATUS[0]} -eq 0
	python3 scripts/power_summary.py --instances $(POWER_DIR)/placed_instances.tsv \
	  --report $(POWER_DIR)/placed_power.rpt --annotation $(POWER_DIR)/placed_annotation.rpt \
	  $(if $(POWER_REFERENCE),--reference $(POWER_REFERENCE)) > $@.new
	mv $@.new $@
	cat $@

placed-power: $(POWER_DIR)/placed.rpt

# The same activity on the clock tree's database, for the tree's own power.
# The tree's new cells are not in the simulated netlist and take their
# drivers' activity.
$(POWER_DIR)/cts.rpt: $(POWER_DIR)/placed.saif $(CTS_DIR)/clock_layers.txt scripts/power.tcl scripts/power_summary.py
	POWER_DEF=$(CTS_DIR)/nlic.def POWER_SAIF=$(POWER_DIR)/placed.saif POWER_DIR=$(POWER_DIR) POWER_NAME=cts POWER_TREE=1 \
	  $(POWER) 2>&1 | tee $(POWER_DIR)/cts.log; test $${PIPESTATUS[0]} -eq 0
	python3 scripts/power_summary.py --instances $(POWER_DIR)/cts_instances.tsv \
	  --report $(POWER_DIR)/cts_power.rpt --annotation $(POWER_DIR)/cts_annotation.rpt \
	  $(if $(POWER_REFERENCE),--reference $(POWER_REFERENCE)) > $@.new
	mv $@.new $@
	cat $@

cts-power: $(POWER_DIR)/cts.rpt

# Pictures of the placed and the routed layout
PICTURES := $(BUILD)/pictures
PICTURE = KIT=$(KIT) SRAM_LEFS="$(SRAM_LEFS)" PICTURE_WIDTH=560 QT_QPA_PLATFORM=offscreen \
  openroad -no_init -exit flow/picture.tcl

$(PICTURES)/placement.png: $(PLACED_DEF) flow/picture.tcl
	@mkdir -p $(@D)
	PICTURE_DEF=$< PICTURE_ROUTES=0 PICTURE=$@ $(PICTURE)

$(PICTURES)/layout.png: $(FINAL_DEF) flow/picture.tcl
	@mkdir -p $(@D)
	PICTURE_DEF=$< PICTURE_ROUTES=1 PICTURE=$@ $(PICTURE)

pictures: $(PICTURES)/placement.png $(PICTURES)/layout.png

# Feed points of the static drop check, from the routed DEF
feed-points: $(FINAL_DEF)
	python3 flow/feed_points.py --def $< --toml signoff/nlic.toml

# Spare cells of the routed block, written into the integration notes
spare-table: $(FINAL_DEF) scripts/spare_table.py
	python3 scripts/spare_table.py --def $(FINAL_DEF) --notes doc/integration.rst

# Checks on the placed design
check-flow: $(PLACED_DEF)
	python3 scripts/check_flow.py --logs $(LOGS) --reports $(PLACE_DIR) --netlist $(PLACED_NETLIST)
	python3 scripts/check_taps.py --netlist $(PLACED_NETLIST)

equiv: $(EQ_DIR)/pass

early: $(PLACED_DEF)
	signoff run signoff/nlic.toml --early $(PLACED_DEF)

FLOORPLAN_DEF := $(BUILD)/floorplan/nlic.def

$(FLOORPLAN_DEF): $(RESULTS)/2_floorplan.odb flow/floorplan_def.tcl
	@mkdir -p $(@D)
	FLOORPLAN_DB=$< FLOORPLAN_DEF=$@ $(PNR) flow/floorplan_def.tcl > $(@D)/floorplan_def.log 2>&1

check-targets: $(PLACED_DEF) $(FLOORPLAN_DEF)
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --start-def $(FLOORPLAN_DEF) --config flow/config.mk

ci: place check-flow equiv early check-targets

# Sign-off of the routed block
# The project's own checks come from scripts/checks.mk, which adds its
# targets to OWN_CHECKS; each runs after the sign-off command, whose verdict
# comes first.
OWN_CHECKS :=
-include scripts/checks.mk

# Worst paths and clock tree figures of the routed block
-include scripts/reports.mk

signoff: $(FINAL_DEF) $(FINAL_GDS) $(SYNTH_NETLIST) $(PLACED_DEF) $(FLOORPLAN_DEF)
	python3 flow/feed_points.py --def $(FINAL_DEF) --toml signoff/nlic.toml --check
	status=0; signoff run signoff/nlic.toml $(SIGNOFF_ARGS) || status=1; \
	$(if $(strip $(OWN_CHECKS)),$(MAKE) --no-print-directory -k $(OWN_CHECKS) || status=1;) \
	exit $$status

clean-flow:
	rm -rf $(BUILD) $(KIT)

-include tb/bench.mk
-include tools/mutants.mk
-include tools/units.mk
-include tests/mutants/proof.mk

# Hand-off views
-include flow/views.mk
-include scripts/power.mk

# Timing by unit and stage
-include scripts/study.mk
