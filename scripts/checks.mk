# Own checks: scan shift, SRAM taps and shadow-logic faults, four-state run, yield rules, targets and hand-off views

CHECKS := build/checks
CHECK_THREADS := 8
CHECK_RESULTS := build/flow/orfs/results/ihp-sg13g2/nlic/base
CHECK_KIT := build/kit/ihp-sg13g2
CHECK_SRAM_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
CHECK_SRAMS := RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
CHECK_LEFS := $(CHECK_KIT)/lef/sg13g2_tech.lef $(CHECK_KIT)/lef/sg13g2_stdcell.lef \
  $(foreach sram,$(CHECK_SRAMS),$(CHECK_SRAM_VIEWS)/lef/$(sram).lef)
CHECK_LIBS := $(CHECK_KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach sram,$(CHECK_SRAMS),$(CHECK_SRAM_VIEWS)/lib/$(sram)_slow_1p08V_125C.lib)

# Routed views, and the placed ones where routing has not yet run
CHECK_PLACED_DEF := build/flow/place/nlic.def
CHECK_FLOORPLAN_DEF := build/flow/floorplan/nlic.def
CHECK_PLACED_NETLIST := build/flow/place/nlic.v
CHECK_FINAL_DEF := build/flow/final.def
CHECK_FINAL_NETLISTS := build/flow/final.v $(CHECK_RESULTS)/6_final.v
CHECK_FINAL_SPEF := $(CHECK_RESULTS)/6_final.spef
CHECK_DESIGN := design.json

# Chosen when the recipe runs, so that views built earlier in the same run count
scan_netlist = $(firstword $(wildcard $(CHECK_FINAL_NETLISTS)) $(CHECK_PLACED_NETLIST))
compliance_def = $(firstword $(wildcard $(CHECK_FINAL_DEF)) $(CHECK_PLACED_DEF))

FOURSTATE_BENCH := tests/fourstate/nlic_fourstate_tb.sv
FOURSTATE_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(CHECK_DESIGN)"))["files"]))')

-include tools/fourstate.mk
-include tools/shadow.mk

SHADOW_FAULTS := $(CHECKS)/shadow-faults
SHADOW_PROCESSES := 4

# The hand-off views' check, handoff, stands with their rules in flow/views.mk
OWN_CHECKS += scan-shift taps shadow-faults fourstate compliance targets handoff

.PHONY: scan-shift taps shadow-faults shadow-faults-selftest fourstate compliance targets own-checks

# Scan shift through every chain
scan-shift:
	@test -f $(scan_netlist) || { echo "scan-shift: FAIL, no netlist: neither $(CHECK_FINAL_NETLISTS) nor $(CHECK_PLACED_NETLIST)"; exit 1; }
	@echo "scan-shift: on $(scan_netlist)$(if $(filter $(CHECK_PLACED_NETLIST),$(scan_netlist)), (placed; no routed netlist yet))"
	python3 scripts/scan_shift.py --netlist $(scan_netlist) --work $(CHECKS)/scan --threads $(CHECK_THREADS)

# Nothing between an SRAM input's tap and its pin
taps:
	@test -f $(scan_netlist) || { echo "taps: FAIL, no netlist: neither $(CHECK_FINAL_NETLISTS) nor $(CHECK_PLACED_NETLIST)"; exit 1; }
	python3 scripts/check_taps.py --netlist $(scan_netlist)

# Stuck-at faults on the SRAM multiplexer legs, seen at the shadow observe flip-flops
shadow-faults:
	@test -n "$(SHADOW_VERILATE)" || { echo "shadow-faults: FAIL, tools/shadow.mk gives no simulator command"; exit 1; }
	@test -f $(scan_netlist) || { echo "shadow-faults: FAIL, no netlist: neither $(CHECK_FINAL_NETLISTS) nor $(CHECK_PLACED_NETLIST)"; exit 1; }
	@echo "shadow-faults: on $(scan_netlist)$(if $(filter $(CHECK_PLACED_NETLIST),$(scan_netlist)), (placed; no routed netlist yet))"
	python3 scripts/shadow_faults.py --netlist $(scan_netlist) --work $(SHADOW_FAULTS) \
	  --verilate "$(SHADOW_VERILATE)" --processes $(SHADOW_PROCESSES)

# The check must fail on the netlist with its taps cut and on the one with a
# tap moved back from its pin; this target passes only when both fail so.
SHADOW_BAD := $(SHADOW_FAULTS)/bad

shadow-faults-selftest:
	@test -f $(scan_netlist) || { echo "shadow-faults-selftest: FAIL, no netlist"; exit 1; }
	@mkdir -p $(SHADOW_BAD)
	python3 tests/faults/cut_taps.py --netlist $(scan_netlist) --out $(SHADOW_BAD)/cut_taps.v
	python3 tests/faults/move_tap.py --netlist $(scan_netlist) --out $(SHADOW_BAD)/move_tap.v
	@status=0; \
	for bad in cut_taps move_tap; do \
	  python3 scripts/shadow_faults.py --netlist $(SHADOW_BAD)/$$bad.v --work $(SHADOW_BAD)/$$bad \
	    --verilate "$(SHADOW_VERILATE)" --processes $(SHADOW_PROCESSES) > $(SHADOW_BAD)/$$bad.log 2>&1 && status=1; \
	  grep '^figure:' $(SHADOW_BAD)/$$bad.log; tail -1 $(SHADOW_BAD)/$$bad.log; \
	  grep -q '^shadow-faults: FAIL, [0-9]* faults reach a macro pin but no observe flip-flop' $(SHADOW_BAD)/$$bad.log || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "shadow-faults-selftest: PASS, the check failed on both bad netlists"; \
	else echo "shadow-faults-selftest: FAIL, the check passed a bad netlist or failed for another reason"; fi; \
	exit $$status

# Control outputs known after reset, in a four-state run of the RTL
fourstate:
	@test -n "$(fourstate_run)" || { echo "fourstate: FAIL, tools/fourstate.mk gives no simulator command"; exit 1; }
	@for file in $(FOURSTATE_BENCH) $(FOURSTATE_RTL); do \
	  test -f $$file || { echo "fourstate: FAIL, $$file is missing"; exit 1; }; \
	done
	@mkdir -p $(CHECKS)/fourstate
	@status=0; \
	timeout 600 $(call fourstate_run,nlic_fourstate_tb,$(abspath $(FOURSTATE_BENCH) $(FOURSTATE_RTL))) \
	  > $(CHECKS)/fourstate/run.log 2>&1 || status=$$?; \
	grep -m 10 -i 'error' $(CHECKS)/fourstate/run.log; \
	verdict=$$(grep '^FOURSTATE ' $(CHECKS)/fourstate/run.log | tail -1); \
	echo "fourstate: $${verdict:-no verdict} (exit $$status, $(CHECKS)/fourstate/run.log)"; \
	[ $$status -eq 0 ] && [ "$${verdict%%:*}" = "FOURSTATE PASS" ]

# Yield rules on the routed DEF, or on the placed one until routing exists
compliance:
	@test -f $(compliance_def) || { echo "compliance: FAIL, no DEF: neither $(CHECK_FINAL_DEF) nor $(CHECK_PLACED_DEF)"; exit 1; }
	python3 scripts/compliance.py --def $(compliance_def) $(addprefix --lef ,$(CHECK_LEFS)) --design $(CHECK_DESIGN) \
	  --report $(CHECKS)/compliance.txt \
	  --stage "$(if $(filter $(CHECK_PLACED_DEF),$(compliance_def)),placed; no routed DEF yet,routed)"

# Utilization and the clocks at the port registers. The slow corner's
# parasitics are the hand-off views' where they are newer than the routed
# database, and the flow's nominal ones otherwise.
TARGETS_VIEW_SPEF := build/views/nlic_slow.spef
TARGETS_SPEF ?= $(or $(shell test $(TARGETS_VIEW_SPEF) -nt $(CHECK_RESULTS)/6_final.odb && echo $(TARGETS_VIEW_SPEF)),$(wildcard $(CHECK_FINAL_SPEF)))

targets:
	python3 scripts/targets.py --start-def $(CHECK_FLOORPLAN_DEF) --def $(CHECK_FINAL_DEF) \
	  $(addprefix --lef ,$(CHECK_LEFS)) $(addprefix --lib ,$(CHECK_LIBS)) --sdc constraints/func.sdc \
	  $(if $(TARGETS_SPEF),--spef $(TARGETS_SPEF),--rc $(CHECK_KIT)/setRC.tcl) \
	  --design $(CHECK_DESIGN) --work $(CHECKS)/targets

# All six, each run whatever the others gave
own-checks:
	@status=0; \
	for check in scan-shift taps shadow-faults fourstate compliance targets handoff; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || status=1; \
	done; \
	exit $$status
