# Equivalence proofs of mutants of the RTL, against the RTL as it stands

MUTANTS := build/mutants
MUTANT_PATCHES := $(sort $(wildcard tests/mutants/*.patch))
MUTANT_NAMES := $(basename $(notdir $(MUTANT_PATCHES)))
MUTANT_BUDGET := 1200

MUTANT_CELLS := $(KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
MUTANT_LEFS := $(KIT)/lef/sg13g2_tech.lef $(KIT)/lef/sg13g2_stdcell.lef
MUTANT_SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
MUTANT_HISTORY_MODEL := $(MUTANT_SRAM_MODELS)/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
  $(MUTANT_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# Scope and expected answer of each mutant
# The intake proofs read the history SRAM through the kit's functional model,
# because at the macro's pins the extra write of history_pop is a true
# difference. hold is held low as in functional mode, where test_mode and
# scan_en are never both high.
MUTANT_TOP.history_pop := nlic_intake
MUTANT_MODELS.history_pop := $(MUTANT_HISTORY_MODEL)
MUTANT_CONSTANTS.history_pop := {hold: 0}
MUTANT_EXPECT.history_pop := equivalent

MUTANT_TOP.history_read := nlic_intake
MUTANT_MODELS.history_read := $(MUTANT_HISTORY_MODEL)
MUTANT_CONSTANTS.history_read := {hold: 0}
MUTANT_EXPECT.history_read := not equivalent

MUTANT_TOP.cosine_load := nlic
MUTANT_CONSTANTS.cosine_load := {scan_en: 0}
MUTANT_EXPECT.cosine_load := equivalent

# A step shift that follows the register file one cycle late moves its
# order's STEP slot, which no bench run sees. The register file and tap 0 are
# compared in a wrapper whose slot counts as the sequencer's does, with the
# bus request free at the register file's synchronizer.
MUTANT_TOP.step_shift1_late := nlic_step_pair
MUTANT_SOURCES.step_shift1_late := tests/mutants/step_pair.sv
MUTANT_CONSTANTS.step_shift1_late := {scan_en: 0}
MUTANT_EXPECT.step_shift1_late := not equivalent

MUTANT_TOP.step_shift3_late := nlic_step_pair
MUTANT_SOURCES.step_shift3_late := tests/mutants/step_pair.sv
MUTANT_CONSTANTS.step_shift3_late := {scan_en: 0}
MUTANT_EXPECT.step_shift3_late := not equivalent

MUTANT_TOP.step_shift5_late := nlic_step_pair
MUTANT_SOURCES.step_shift5_late := tests/mutants/step_pair.sv
MUTANT_CONSTANTS.step_shift5_late := {scan_en: 0}
MUTANT_EXPECT.step_shift5_late := not equivalent

$(foreach order,1 3 5,$(MUTANTS)/step_shift$(order)_late/answer): tests/mutants/step_pair.sv

# The regenerator's slot copies that no run catches, in a wrapper whose slot
# counts as the sequencer's does (scripts/counted_unit.py). The frame and
# carrier inputs stay free there, so a difference shows that the unit's
# outputs can differ, not that the block's can.
REGEN_COUNTED := $(MUTANTS)/counted/nlic_regen_counted.sv

MUTANT_TOP.regen_slot_copy_early := nlic_regen_counted
MUTANT_SOURCES.regen_slot_copy_early := $(REGEN_COUNTED)
MUTANT_CONSTANTS.regen_slot_copy_early := {scan_en: 0}
MUTANT_EXPECT.regen_slot_copy_early := not equivalent

MUTANT_TOP.regen_slot_copy_late := nlic_regen_counted
MUTANT_SOURCES.regen_slot_copy_late := $(REGEN_COUNTED)
MUTANT_CONSTANTS.regen_slot_copy_late := {scan_en: 0}
MUTANT_EXPECT.regen_slot_copy_late := not equivalent

MUTANT_TOP.regen_slot_is_0_1_early := nlic_regen_counted
MUTANT_SOURCES.regen_slot_is_0_1_early := $(REGEN_COUNTED)
MUTANT_CONSTANTS.regen_slot_is_0_1_early := {scan_en: 0}
MUTANT_EXPECT.regen_slot_is_0_1_early := not equivalent

MUTANT_TOP.regen_busy_span_stuck := nlic_regen_counted
MUTANT_SOURCES.regen_busy_span_stuck := $(REGEN_COUNTED)
MUTANT_CONSTANTS.regen_busy_span_stuck := {scan_en: 0}
MUTANT_EXPECT.regen_busy_span_stuck := not equivalent

$(foreach name,regen_slot_copy_early regen_slot_copy_late regen_slot_is_0_1_early regen_busy_span_stuck,$(MUTANTS)/$(name)/answer): $(REGEN_COUNTED)

$(MUTANTS)/counted/%_counted.sv: rtl/%.sv scripts/counted_unit.py
	mkdir -p $(@D)
	python3 scripts/counted_unit.py --rtl $< --module $* --out $@

# The output stage's push and error load a slot late keep the stream but move
# clean_valid, which the bench's ports do not time
MUTANT_TOP.output_slot_is_6_late := nlic_output_counted
MUTANT_SOURCES.output_slot_is_6_late := $(MUTANTS)/counted/nlic_output_counted.sv
MUTANT_CONSTANTS.output_slot_is_6_late := {scan_en: 0}
MUTANT_EXPECT.output_slot_is_6_late := not equivalent

$(MUTANTS)/output_slot_is_6_late/answer: $(MUTANTS)/counted/nlic_output_counted.sv

# The delay line's read a slot early, proved through the SRAM's functional
# model with the test hold low as in functional mode. The composite stream
# and frames stay free there, so a difference need not reach the block.
MUTANT_TOP.delay_slot_is_5_early := nlic_delay_counted
MUTANT_SOURCES.delay_slot_is_5_early := $(MUTANTS)/counted/nlic_delay_counted.sv
MUTANT_MODELS.delay_slot_is_5_early := $(MUTANT_SRAM_MODELS)/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
  $(MUTANT_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
MUTANT_CONSTANTS.delay_slot_is_5_early := {scan_en: 0, sram_hold: 0}
MUTANT_EXPECT.delay_slot_is_5_early := not equivalent

$(MUTANTS)/delay_slot_is_5_early/answer: $(MUTANTS)/counted/nlic_delay_counted.sv

# Settings by scope
MUTANT_RESET.nlic := {rst_n: 0, hresetn: 0}
MUTANT_CLOCKS.nlic := ['clk', 'hclk']
MUTANT_CONTROL.nlic := off
MUTANT_RESET.nlic_intake := {rst_n: 0}
MUTANT_CLOCKS.nlic_intake := ['clk']
MUTANT_CONTROL.nlic_intake := on
MUTANT_RESET.nlic_regen_counted := {rst_n: 0}
MUTANT_CLOCKS.nlic_regen_counted := ['clk']
MUTANT_CONTROL.nlic_regen_counted := on
MUTANT_RESET.nlic_output_counted := {rst_n: 0}
MUTANT_CLOCKS.nlic_output_counted := ['clk']
MUTANT_CONTROL.nlic_output_counted := on
MUTANT_RESET.nlic_delay_counted := {rst_n: 0}
MUTANT_CLOCKS.nlic_delay_counted := ['clk']
MUTANT_CONTROL.nlic_delay_counted := on
MUTANT_RESET.nlic_step_pair := {rst_n: 0}
MUTANT_CLOCKS.nlic_step_pair := ['clk']
MUTANT_CONTROL.nlic_step_pair := on

# Units that read an SRAM through its model take the cell library alone, and
# the others compare the macros at their pins. The model's words are built
# as registers, which needs the raised memory limit of the synthesis below.
mutant_libs = $(if $(MUTANT_MODELS.$(1)),$(MUTANT_CELLS),$(MUTANT_CELLS) $(wordlist 2,$(words $(SLOW_LIBS)),$(SLOW_LIBS)))
mutant_lefs = $(if $(MUTANT_MODELS.$(1)),$(MUTANT_LEFS),$(MUTANT_LEFS) $(SRAM_LEFS))
mutant_lib_list = [$(subst $(space),$(comma) ,$(foreach lib,$(call mutant_libs,$(1)),'$(abspath $(lib))'))]

# The checker refuses a path through a link, so it runs in the real folder.
MUTANTS_REAL = $(realpath $(dir $(MUTANTS)))/$(notdir $(MUTANTS))

$(MUTANTS)/%/answer: tests/mutants/%.patch $(SUMS)/rtl $(SUMS)/kit tools/mutants.mk tools/mutant.yaml
	rm -rf $(MUTANTS)/$*
	mkdir -p $(MUTANTS)/$*/in
	cp -r rtl $(MUTANTS)/$*/
	patch -d $(MUTANTS)/$* -p1 --no-backup-if-mismatch --quiet < $<
	$(GATESYN) ref --top $(MUTANT_TOP.$*) $(addprefix --lib ,$(call mutant_libs,$*)) -D FUNCTIONAL \
	  --findings $(MUTANTS)/$*/in/ref.found -o $(MUTANTS)/$*/in/ref.v $(RTL) $(MUTANT_MODELS.$*) $(MUTANT_SOURCES.$*) \
	  > $(MUTANTS)/$*/ref.log 2>&1 || { tail -20 $(MUTANTS)/$*/ref.log; exit 1; }
	$(GATESYN) --top $(MUTANT_TOP.$*) $(addprefix --lib ,$(call mutant_libs,$*)) $(addprefix --lef ,$(call mutant_lefs,$*)) \
	  -D FUNCTIONAL $(addprefix --dont-use ,$(DONT_USE)) --same-polarity --registers keep --mem-max-bits 65536 \
	  --period 7519 --threads $(THREADS) --stages $(MUTANTS)/$*/in/stages -o $(MUTANTS)/$*/in/mutant.v \
	  $(addprefix $(MUTANTS)/$*/,$(RTL)) $(MUTANT_MODELS.$*) $(MUTANT_SOURCES.$*) \
	  > $(MUTANTS)/$*/synth.log 2>&1 || { tail -20 $(MUTANTS)/$*/synth.log; exit 1; }
	sed -e "s|@TOP@|$(MUTANT_TOP.$*)|; s|@LIBS@|$(call mutant_lib_list,$*)|; s|@RESET@|$(MUTANT_RESET.$(MUTANT_TOP.$*))|" \
	  -e "s|@CLOCKS@|$(MUTANT_CLOCKS.$(MUTANT_TOP.$*))|; s|@CONSTANTS@|$(or $(MUTANT_CONSTANTS.$*),{})|; s|@CONTROL@|$(MUTANT_CONTROL.$(MUTANT_TOP.$*))|" \
	  -e "s|@THREADS@|$(THREADS)|; s|@BUDGET@|$(MUTANT_BUDGET)|" tools/mutant.yaml > $(MUTANTS)/$*/job.yaml
	cd $(MUTANTS_REAL)/$* && { /usr/bin/time -f "%e" -o seconds $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; echo $$? > exit; }
	@case $$(cat $(MUTANTS)/$*/exit) in \
	  0) answer="equivalent" ;; \
	  1) answer="not equivalent" ;; \
	  2) answer="no answer" ;; \
	  *) answer="refused or failed" ;; \
	esac; \
	verdict=$$(grep -m1 -o "Verdict: .*" $(MUTANTS)/$*/eqcheck.log | cut -c1-240); \
	why=$$(python3 -c "import json, sys; print(json.load(open(sys.argv[1])).get('why') or '')" \
	  $(MUTANTS)/$*/report.json 2>/dev/null | cut -c1-400); \
	printf '%s\n' "$$answer" "exit $$(cat $(MUTANTS)/$*/exit), $$(tail -1 $(MUTANTS)/$*/seconds) s, $(MUTANT_TOP.$*)" \
	  "$${verdict:-no verdict line}" "$$why" > $@

# One line a mutant; an answer other than the expected one fails
define mutant_line
answer=$$(sed -n 1p $(MUTANTS)/$(1)/answer); \
if [ "$$answer" = "$(MUTANT_EXPECT.$(1))" ]; then result=pass; \
else result="FAIL, expected $(or $(MUTANT_EXPECT.$(1)),nothing)"; status=1; fi; \
printf '%-14s %-16s %s: %s\n' $(1) "$$answer" "$$(sed -n 2p $(MUTANTS)/$(1)/answer)" "$$result";
endef

.PHONY: mutant-proofs
mutant-proofs: $(foreach name,$(MUTANT_NAMES),$(MUTANTS)/$(name)/answer)
	@test -n "$(MUTANT_NAMES)" || { echo "no mutant patches in tests/mutants"; exit 1; }
	@status=0; $(foreach name,$(MUTANT_NAMES),$(call mutant_line,$(name))) exit $$status
