# Equivalence of changed units with release 3.1's, sequential from reset

UNITS := build/units
UNIT_RELEASE := 9866048
UNIT_BUDGET := 1200
UNIT_NAMES := tap regen mixer output intake delay regs

UNIT_CELLS := $(KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
UNIT_LIBS := $(UNIT_CELLS) $(wordlist 2,$(words $(SLOW_LIBS)),$(SLOW_LIBS))
UNIT_LEFS := $(KIT)/lef/sg13g2_tech.lef $(KIT)/lef/sg13g2_stdcell.lef $(SRAM_LEFS)
UNIT_LIB_LIST = [$(subst $(space),$(comma) ,$(foreach lib,$(UNIT_LIBS),'$(abspath $(lib))'))]

# Scope of each unit
# A unit that registers its own slot compares is compared inside a wrapper
# whose slot comes from a free-running counter, as the sequencer's does, on
# both sides (UNIT_COUNTED). UNIT_PARAMETERS gives the top the parameters that
# the block sets. A unit may be compared with a later commit than release
# 3.1's, or through a top of its own on either side; each such case is stated
# below with its reason. The planted copy must prove different, or the unit's
# run shows nothing.

# The tap is compared with its state after the change of its cross factors
# (1e75348), which is release 3.1's tap with the conjugate's sign moved onto
# the basis factor and the factor registered at the basis load. That step is
# left to tests/units/tap_sign.smt2 (the product identity, below) and to the
# record, because the search gives no answer on the unpaired factor registers
# within its budget. The revised side forms the step shifts from MU and BOOST
# as the register file does, so that both sides have release 3.1's ports. The
# three real products, the same expressions of the same registers on both
# sides since 1e75348, become black boxes compared at their pins on both
# sides (UNIT_EDIT), because the search gave no answer on them either.
UNIT_MODULE.tap := nlic_tap
UNIT_COUNTED.tap := yes
UNIT_COMMIT.tap := 1e75348
UNIT_EDIT_FILE.tap := rtl/nlic_tap.sv
UNIT_EDIT.tap := tests/units/tap_products.sed
UNIT_EDIT_LINES.tap := 3
UNIT_BOXES.tap := tap_common_product tap_cross_product
UNIT_BOX_FILES.tap := tests/units/tap_common_product.sv tests/units/tap_cross_product.sv
UNIT_CONSTANTS.tap := {scan_en: 0}
UNIT_REVISED_TOP.tap := nlic_tap_stepped
UNIT_REVISED_FILES.tap := tests/units/nlic_tap_stepped.sv
UNIT_PLANT_FILE.tap := rtl/nlic_tap.sv
UNIT_PLANT.tap := s/assign phi_difference = 18'(phi_im) - 18'(phi_re);/assign phi_difference = 18'(phi_re) - 18'(phi_im);/

# The regenerator's timing and shaping products are black boxes on both
# sides, as the tap's are, because the search gave no answer on the whole
# unit. Their expressions and operands are release 3.1's.
UNIT_MODULE.regen := nlic_regen
UNIT_COUNTED.regen := yes
UNIT_EDIT_FILE.regen := rtl/nlic_regen.sv
UNIT_EDIT.regen := tests/units/regen_products.sed
UNIT_EDIT_LINES.regen := 10
UNIT_BOXES.regen := regen_timing_product regen_shaping_product
UNIT_BOX_FILES.regen := tests/units/regen_timing_product.sv tests/units/regen_shaping_product.sv
UNIT_CONSTANTS.regen := {scan_en: 0}
UNIT_PLANT_FILE.regen := rtl/nlic_regen.sv
UNIT_PLANT.regen := s/slot_is_4 <= (slot_next == 3'd4);/slot_is_4 <= (slot_next == 3'd5);/

UNIT_MODULE.mixer := nlic_mixer
UNIT_COUNTED.mixer := yes
UNIT_CONSTANTS.mixer := {scan_en: 0}
UNIT_PLANT_FILE.mixer := rtl/nlic_mixer.sv
UNIT_PLANT.mixer := s/final_second <= slot_next\[0\];/final_second <= !slot_next[0];/

UNIT_MODULE.output := nlic_output
UNIT_COUNTED.output := yes
UNIT_PARAMETERS.output := MEMORY_TAPS=2
UNIT_CONSTANTS.output := {scan_en: 0}
UNIT_PLANT_FILE.output := rtl/nlic_output.sv
UNIT_PLANT.output := s/slot_is_6 <= (slot_next == 3'd6);/slot_is_6 <= (slot_next == 3'd5);/

# hold is low in functional mode, where test_mode and scan_en are never both
# high, as for the intake's mutant proofs.
UNIT_MODULE.intake := nlic_intake
UNIT_COUNTED.intake := yes
UNIT_CONSTANTS.intake := {scan_en: 0, hold: 0}
UNIT_PLANT_FILE.intake := rtl/nlic_intake.sv
UNIT_PLANT.intake := s/slot_is_7 <= (slot == 3'd6);/slot_is_7 <= (slot == 3'd7);/

UNIT_MODULE.delay := nlic_delay
UNIT_COUNTED.delay := yes
UNIT_CONSTANTS.delay := {scan_en: 0, sram_hold: 0}
UNIT_PLANT_FILE.delay := rtl/nlic_delay.sv
UNIT_PLANT.delay := s/slot_is_5 <= (slot == 3'd4);/slot_is_5 <= (slot == 3'd3);/

# The register file's step shifts are compared with 15 + MU - BOOST of
# release 3.1's register file at every cycle, through a reference top that
# forms them from its step fields.
UNIT_MODULE.regs := nlic_regs
UNIT_PARAMETERS.regs := MEMORY_TAPS=2
UNIT_CONSTANTS.regs := {scan_en: 0}
UNIT_REFERENCE_TOP.regs := nlic_regs_shifts
UNIT_REFERENCE_FILES.regs := tests/units/nlic_regs_shifts.sv
UNIT_PLANT_FILE.regs := rtl/nlic_regs.sv
# Release 4.1 holds core-ready low for 24 cycles after a core reset, where
# release 3.1 waited two. The revised side's wait is cut back to two cycles
# (UNIT_REVISED_EDIT, one line), so the run proves everything else equal;
# the wait itself is left to the bench's core_reset and reset_cut runs.
UNIT_REVISED_EDIT_FILE.regs := rtl/nlic_regs.sv
UNIT_REVISED_EDIT.regs := s/assign ready_waited = (ready_wait == 5'd23);/assign ready_waited = (ready_wait == 5'd2);/
UNIT_PLANT.regs := s/step_shift5 <= 5'd15 + 5'(write_data\[11:8\]) - 5'(write_data\[19:16\]);/step_shift5 <= 5'd15 + 5'(write_data[11:8]) - 5'(write_data[15:12]);/

unit_reference_top = $(or $(UNIT_REFERENCE_TOP.$(1)),$(UNIT_MODULE.$(1))$(if $(UNIT_COUNTED.$(1)),_counted))
unit_revised_top = $(or $(UNIT_REVISED_TOP.$(1)),$(UNIT_MODULE.$(1))$(if $(UNIT_COUNTED.$(1)),_counted))
unit_commit = $(or $(UNIT_COMMIT.$(1)),$(UNIT_RELEASE))
unit_own_wrapper = $(if $(UNIT_COUNTED.$(1)),$(if $(UNIT_REVISED_TOP.$(1)),,$(UNITS)/$(1)$(2)/counted.sv))

# The reference RTL, file by file from its commit
$(UNITS)/commit-%/rtl.list: tools/units.mk
	rm -rf $(@D)
	mkdir -p $(@D)/rtl
	for file in $$(git ls-tree --name-only $* rtl/); do \
	  git show $*:$$file > $(@D)/$$file || exit 1; \
	done
	ls $(@D)/rtl/*.sv > $@

# The checker refuses a path through a link, so it runs in the real folder.
UNITS_REAL = $(realpath $(dir $(UNITS)))/$(notdir $(UNITS))

# One run: the reference from its commit, the revised side from the RTL as it
# stands (unit) or from a copy with the planted difference (unit-planted). A
# counted unit gets a wrapper written from each side's own source.
define unit_run
$(UNITS)/$(1)$(2)/answer: $(UNITS)/commit-$(call unit_commit,$(1))/rtl.list $(SUMS)/rtl $(SUMS)/kit tools/units.mk \
  tools/mutant.yaml scripts/counted_unit.py $(UNIT_REFERENCE_FILES.$(1)) $(UNIT_REVISED_FILES.$(1)) \
  $(UNIT_EDIT.$(1)) $(UNIT_BOX_FILES.$(1))
	rm -rf $(UNITS)/$(1)$(2)
	mkdir -p $(UNITS)/$(1)$(2)/in $(UNITS)/$(1)$(2)/reference
	cp -r rtl $(UNITS)/$(1)$(2)/
	cp -r $(UNITS)/commit-$(call unit_commit,$(1))/rtl $(UNITS)/$(1)$(2)/reference/
	$(if $(UNIT_EDIT.$(1)),for side in $(UNITS)/$(1)$(2) $(UNITS)/$(1)$(2)/reference; do \
	  cp $$$$side/$(UNIT_EDIT_FILE.$(1)) $$$$side/unedited; \
	  sed -i -f $(UNIT_EDIT.$(1)) $$$$side/$(UNIT_EDIT_FILE.$(1)); \
	  test $$$$(diff $$$$side/unedited $$$$side/$(UNIT_EDIT_FILE.$(1)) | grep -c '^>') -eq $(UNIT_EDIT_LINES.$(1)) \
	    || { echo "$(1)$(2): the edit did not apply in full to $$$$side"; exit 1; }; \
	done)
	$(if $(UNIT_REVISED_EDIT.$(1)),cp $(UNITS)/$(1)$(2)/$(UNIT_REVISED_EDIT_FILE.$(1)) $(UNITS)/$(1)$(2)/unrevised; \
	  sed -i "$(UNIT_REVISED_EDIT.$(1))" $(UNITS)/$(1)$(2)/$(UNIT_REVISED_EDIT_FILE.$(1)); \
	  test $$$$(diff $(UNITS)/$(1)$(2)/unrevised $(UNITS)/$(1)$(2)/$(UNIT_REVISED_EDIT_FILE.$(1)) | grep -c '^>') -eq 1 \
	    || { echo "$(1)$(2): the revised side's edit did not apply"; exit 1; })
	$(if $(2),cp $(UNITS)/$(1)$(2)/$(UNIT_PLANT_FILE.$(1)) $(UNITS)/$(1)$(2)/unplanted; \
	  sed -i "$(UNIT_PLANT.$(1))" $(UNITS)/$(1)$(2)/$(UNIT_PLANT_FILE.$(1)); \
	  ! cmp -s $(UNITS)/$(1)$(2)/$(UNIT_PLANT_FILE.$(1)) $(UNITS)/$(1)$(2)/unplanted \
	  || { echo "$(1)$(2): the planted difference did not apply"; exit 1; })
	$(if $(UNIT_COUNTED.$(1)),python3 scripts/counted_unit.py --rtl $(UNITS)/$(1)$(2)/reference/rtl/$(UNIT_MODULE.$(1)).sv \
	  --module $(UNIT_MODULE.$(1)) --out $(UNITS)/$(1)$(2)/reference/counted.sv)
	$(if $(call unit_own_wrapper,$(1),$(2)),python3 scripts/counted_unit.py \
	  --rtl rtl/$(UNIT_MODULE.$(1)).sv --module $(UNIT_MODULE.$(1)) --out $(call unit_own_wrapper,$(1),$(2)))
	$(GATESYN) ref --top $(call unit_reference_top,$(1)) $(addprefix -G ,$(UNIT_PARAMETERS.$(1))) $(addprefix --lib ,$(UNIT_LIBS)) \
	  $(addprefix --blackbox ,$(UNIT_BOXES.$(1))) -D FUNCTIONAL --findings $(UNITS)/$(1)$(2)/in/ref.found -o $(UNITS)/$(1)$(2)/in/ref.v \
	  $(UNITS)/$(1)$(2)/reference/rtl/*.sv $(UNIT_REFERENCE_FILES.$(1)) $(UNIT_BOX_FILES.$(1)) \
	  $(if $(UNIT_COUNTED.$(1)),$(UNITS)/$(1)$(2)/reference/counted.sv) \
	  > $(UNITS)/$(1)$(2)/ref.log 2>&1 || { tail -20 $(UNITS)/$(1)$(2)/ref.log; exit 1; }
	$(GATESYN) --top $(call unit_revised_top,$(1)) $(addprefix -G ,$(UNIT_PARAMETERS.$(1))) $(addprefix --lib ,$(UNIT_LIBS)) \
	  $(addprefix --lef ,$(UNIT_LEFS)) $(addprefix --blackbox ,$(UNIT_BOXES.$(1))) -D FUNCTIONAL \
	  $(addprefix --dont-use ,$(DONT_USE)) --same-polarity --registers keep \
	  --period 6667 --threads $(THREADS) --stages $(UNITS)/$(1)$(2)/in/stages -o $(UNITS)/$(1)$(2)/in/revised.v \
	  $(addprefix $(UNITS)/$(1)$(2)/,$(RTL)) $(UNIT_REVISED_FILES.$(1)) $(UNIT_BOX_FILES.$(1)) $(call unit_own_wrapper,$(1),$(2)) \
	  > $(UNITS)/$(1)$(2)/synth.log 2>&1 || { tail -20 $(UNITS)/$(1)$(2)/synth.log; exit 1; }
	sed -e "s|in/mutant.v|in/revised.v|; s|@LIBS@|$(UNIT_LIB_LIST)|; s|@RESET@|{rst_n: 0}|" \
	  -e "s|^verilog_design1_top: .*|verilog_design1_top: '$(call unit_reference_top,$(1))'|" \
	  -e "s|^verilog_design2_top: .*|verilog_design2_top: '$(call unit_revised_top,$(1))'|" \
	  -e "s|@CLOCKS@|['clk']|; s|@CONSTANTS@|$(or $(UNIT_CONSTANTS.$(1)),{})|; s|@CONTROL@|on|" \
	  -e "s|@THREADS@|$(THREADS)|; s|@BUDGET@|$(UNIT_BUDGET)|" tools/mutant.yaml > $(UNITS)/$(1)$(2)/job.yaml
	cd $(UNITS_REAL)/$(1)$(2) && { /usr/bin/time -f "%e" -o seconds $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; echo $$$$? > exit; }
	@case $$$$(cat $(UNITS)/$(1)$(2)/exit) in \
	  0) answer="equivalent" ;; \
	  1) answer="not equivalent" ;; \
	  2) answer="no answer" ;; \
	  *) answer="refused or failed" ;; \
	esac; \
	verdict=$$$$(grep -m1 -o "Verdict: .*" $(UNITS)/$(1)$(2)/eqcheck.log | cut -c1-240); \
	printf '%s\n' "$$$$answer" \
	  "exit $$$$(cat $(UNITS)/$(1)$(2)/exit), $$$$(tail -1 $(UNITS)/$(1)$(2)/seconds) s, $(call unit_revised_top,$(1)) against $(call unit_commit,$(1))" \
	  "$$$${verdict:-no verdict line}" > $$@
endef

$(foreach name,$(UNIT_NAMES),$(eval $(call unit_run,$(name),)))
$(foreach name,$(UNIT_NAMES),$(eval $(call unit_run,$(name),-planted)))

# The tap's product identity, by an SMT solver in place of the equivalence
# check, which gave no answer on it. Every check must give unsat, and a copy
# that leaves out the sign's move must give sat.
$(UNITS)/tap-sign/answer: tests/units/tap_sign.smt2 tools/units.mk
	rm -rf $(@D)
	mkdir -p $(@D)
	z3 $< > $(@D)/proof.log 2>&1; \
	  test "$$(sort -u $(@D)/proof.log)" = unsat && test $$(grep -c . $(@D)/proof.log) -eq 4 \
	  || { cat $(@D)/proof.log; echo "tap sign: the identity was not proved"; exit 1; }
	sed 's/(bvmul A (bvneg B))/(bvmul A B)/' $< > $(@D)/planted.smt2
	! cmp -s $(@D)/planted.smt2 $< || { echo "tap sign: the planted difference did not apply"; exit 1; }
	z3 $(@D)/planted.smt2 > $(@D)/planted.log 2>&1; grep -qx sat $(@D)/planted.log \
	  || { cat $(@D)/planted.log; echo "tap sign: the planted difference was not found"; exit 1; }
	echo "proved, 4 checks unsat; planted copy sat" > $@

# The tap against release 3.1's in simulation, as a bound on the step that no
# tool proves: random inputs with the basis and error limits favoured, three
# seeds, and the planted copy, which must show mismatches
UNIT_COMPARE_SEEDS := 1 2 3
UNIT_COMPARE_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
UNIT_COMPARE_FILES := tests/units/tap_compare.sv tests/units/nlic_tap_stepped.sv rtl/nlic_clock_gate.sv \
  $(UNIT_COMPARE_CELLS)/sg13g2_udp.v $(UNIT_COMPARE_CELLS)/sg13g2_stdcell.v

$(UNITS)/tap-compare/answer: $(UNITS)/commit-$(UNIT_RELEASE)/rtl.list $(UNIT_COMPARE_FILES) rtl/nlic_tap.sv tools/units.mk
	rm -rf $(@D)
	mkdir -p $(@D)
	sed 's/^module nlic_tap #(/module nlic_tap_release #(/' $(UNITS)/commit-$(UNIT_RELEASE)/rtl/nlic_tap.sv > $(@D)/nlic_tap_release.sv
	grep -q '^module nlic_tap_release #(' $(@D)/nlic_tap_release.sv || { echo "tap compare: the release tap was not renamed"; exit 1; }
	sed "$(UNIT_PLANT.tap)" rtl/nlic_tap.sv > $(@D)/nlic_tap_planted.sv
	! cmp -s $(@D)/nlic_tap_planted.sv rtl/nlic_tap.sv || { echo "tap compare: the planted difference did not apply"; exit 1; }
	for seed in $(UNIT_COMPARE_SEEDS); do \
	  $(POPPY) sim -DFUNCTIONAL --top tap_compare --seed $$seed $(UNIT_COMPARE_FILES) $(@D)/nlic_tap_release.sv rtl/nlic_tap.sv \
	    > $(@D)/seed$$seed.log 2>&1 && grep -qx 'TAP COMPARE PASS' $(@D)/seed$$seed.log \
	    || { tail -5 $(@D)/seed$$seed.log; echo "tap compare: seed $$seed failed"; exit 1; }; \
	done
	! $(POPPY) sim -DFUNCTIONAL --top tap_compare --seed 1 $(UNIT_COMPARE_FILES) $(@D)/nlic_tap_release.sv $(@D)/nlic_tap_planted.sv \
	  > $(@D)/planted.log 2>&1 || { tail -5 $(@D)/planted.log; echo "tap compare: the planted copy passed"; exit 1; }
	grep -q 'TAP COMPARE FAIL' $(@D)/planted.log || { tail -5 $(@D)/planted.log; echo "tap compare: the planted copy gave no verdict"; exit 1; }
	{ grep -h '^TAP COMPARE [0-9]' $(@D)/seed*.log; grep -h '^TAP COMPARE [0-9]' $(@D)/planted.log | sed 's/^/planted: /'; } > $@

# Each unit must prove equal, and its planted copy must prove different
define unit_line
for run in $(1) $(1)-planted; do \
  answer=$$(sed -n 1p $(UNITS)/$$run/answer); \
  expect=equivalent; test $$run = $(1) || expect="not equivalent"; \
  if [ "$$answer" = "$$expect" ]; then result=pass; else result="FAIL, expected $$expect"; status=1; fi; \
  printf '%-20s %-16s %s: %s\n' $$run "$$answer" "$$(sed -n 2p $(UNITS)/$$run/answer)" "$$result"; \
done;
endef

.PHONY: unit-proofs
unit-proofs: $(foreach name,$(UNIT_NAMES),$(UNITS)/$(name)/answer $(UNITS)/$(name)-planted/answer) $(UNITS)/tap-sign/answer \
  $(UNITS)/tap-compare/answer
	@status=0; $(foreach name,$(UNIT_NAMES),$(call unit_line,$(name))) printf '%-20s %s\n' tap-sign "$$(cat $(UNITS)/tap-sign/answer)"; \
	sed 's/^/tap-compare          /' $(UNITS)/tap-compare/answer; \
	exit $$status
