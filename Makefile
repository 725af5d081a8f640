# nlic: synthesis, layout through global placement, and the flow's checks

SHELL := /bin/bash
.DEFAULT_GOAL := place
.DELETE_ON_ERROR:

THREADS := 4
BUILD := build/flow
SUMS := $(BUILD)/sums

RTL := $(sort $(wildcard rtl/*.sv))

# Run-time copy of the platform, which the yield rules edit
PLATFORM_SOURCE := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT := build/kit/ihp-sg13g2
SRAM_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS := RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
SRAM_LEFS := $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/lef/$(sram).lef)
SLOW_LIBS := $(KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/lib/$(sram)_slow_1p08V_125C.lib)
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
HOOKS := flow/rules.tcl flow/pdn.tcl flow/scan_swap.tcl flow/scan_stitch.tcl flow/floorplan.py

PLACE_DIR := $(BUILD)/place
PLACED_DEF := $(PLACE_DIR)/nlic.def
PLACED_NETLIST := $(PLACE_DIR)/nlic.v

include tools/tools.mk

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(ORFS_WORK) \
  NLIC_NETLIST=$(abspath $(SYNTH_NETLIST)) NLIC_FLOORPLAN=$(abspath $(FLOORPLAN_TCL)) \
  $(ORFS_TOOLS)

.PHONY: synth synth-units floorplan place eqcheck early check-flow ci kit clean-flow FORCE

# Content sums
# Each sum file is rewritten only when the names or contents of its inputs
# change, so that stages rebuild on content and not on timestamps.
define content_sum
$(SUMS)/$(1): FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) /dev/null > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call content_sum,rtl,$(RTL)))
$(eval $(call content_sum,synth,tools/synth.tcl tools/tools.mk constraints/func.sdc))
$(eval $(call content_sum,flow,flow/config.mk $(filter-out flow/placed.tcl,$(wildcard flow/*.tcl)) constraints/func.sdc constraints/shift.sdc))
$(eval $(call content_sum,floorplan,$(wildcard flow/floorplan.py)))

$(SUMS)/platform: FORCE
	@mkdir -p $(@D)
	@find $(PLATFORM_SOURCE) -type f -printf '%P %s %T@\n' | sort > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Kit
$(SUMS)/kit: $(SUMS)/platform
	rm -rf $(KIT)
	mkdir -p $(dir $(KIT))
	cp -r $(PLATFORM_SOURCE) $(KIT)
	touch $@

kit: $(SUMS)/kit

# Synthesis
synth: $(SYNTH_NETLIST)

synth-units: $(UNIT_COUNTS)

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

# Global placement
$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/2_floorplan.odb
	rm -f $(RESULTS)/3_* $(LOGS)/3_* $(REPORTS)/3_*
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(PLACED_DEF) $(PLACED_NETLIST) &: $(RESULTS)/3_3_place_gp.odb flow/placed.tcl
	@mkdir -p $(PLACE_DIR)
	PLACED_DB=$(RESULTS)/3_3_place_gp.odb PLACED_DIR=$(PLACE_DIR) KIT=$(KIT) \
	SLOW_LIBS="$(SLOW_LIBS)" SDC=constraints/func.sdc \
	$(PNR) flow/placed.tcl 2>&1 | tee $(PLACE_DIR)/placed.log; test $${PIPESTATUS[0]} -eq 0

place: $(PLACED_DEF) $(PLACED_NETLIST)

# Checks on the placed design
check-flow: $(PLACED_DEF)
	python3 scripts/check_flow.py --logs $(LOGS) --reports $(PLACE_DIR)

eqcheck: $(EQ_DIR)/pass

early: $(PLACED_DEF)
	signoff run signoff/nlic.toml --early $(PLACED_DEF)

ci: place check-flow eqcheck early

clean-flow:
	rm -rf $(BUILD) $(KIT)

-include tb/bench.mk
