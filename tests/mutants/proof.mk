# Property check of the mixer's cosine register against mutant 90
# The phase loop is cut where the NCO phase enters the mixer's phase register,
# so that register may load any value in its slots. That only adds behaviour,
# so a proof with the cut holds for the mixer as it is.

COSINE_CHECK := build/mutants/cosine_check
COSINE_CHECK_FILES := rtl/nlic_sine_rom.sv rtl/nlic_multiply_add.sv rtl/nlic_sequencer.sv rtl/nlic_mixer.sv \
  tests/mutants/cosine_clock_gate.sv tests/mutants/cosine_check.sv tests/mutants/cosine_check.sby

# The proof must pass, and the same check on a register that loads in the
# first half of a pair must fail
$(COSINE_CHECK)/answer: $(COSINE_CHECK_FILES) tests/mutants/proof.mk
	rm -rf $(COSINE_CHECK)
	mkdir -p $(COSINE_CHECK)
	cp $(COSINE_CHECK_FILES) $(COSINE_CHECK)/
	(cd $(COSINE_CHECK) && timeout 40m sby -f cosine_check.sby proof > proof.log 2>&1); \
	  grep -q "DONE (PASS, rc=0)" $(COSINE_CHECK)/proof.log || { tail -5 $(COSINE_CHECK)/proof.log; echo "cosine proof: no pass"; exit 1; }
	(cd $(COSINE_CHECK) && timeout 10m sby -f cosine_check.sby bad > bad.log 2>&1); \
	  grep -q "DONE (FAIL, rc=2)" $(COSINE_CHECK)/bad.log || { tail -5 $(COSINE_CHECK)/bad.log; echo "cosine proof: the bad register was not caught"; exit 1; }
	grep -h "DONE" $(COSINE_CHECK)/proof.log $(COSINE_CHECK)/bad.log > $@

cosine-proof: $(COSINE_CHECK)/answer
	cat $<

.PHONY: cosine-proof

# Miter of the sequencer against mutant 28, whose enables take any value in
# reset. The proof must pass, and it must fail where carrier_on is compared in
# every cycle and where aligned may rise in the first cycle after reset.
ENABLE_CHECK := build/mutants/enable_reset
ENABLE_CHECK_FILES := tests/mutants/enable_reset_clock_gate.sv tests/mutants/enable_reset_check.sv \
  tests/mutants/enable_reset_check.sby

$(ENABLE_CHECK)/answer: rtl/nlic_sequencer.sv tests/mutants/enable_reset.diff $(ENABLE_CHECK_FILES) tests/mutants/proof.mk
	rm -rf $(ENABLE_CHECK)
	mkdir -p $(ENABLE_CHECK)
	cp rtl/nlic_sequencer.sv $(ENABLE_CHECK_FILES) $(ENABLE_CHECK)/
	cp rtl/nlic_sequencer.sv $(ENABLE_CHECK)/nlic_sequencer_mutant.sv
	patch -p2 --no-backup-if-mismatch --quiet $(ENABLE_CHECK)/nlic_sequencer_mutant.sv < tests/mutants/enable_reset.diff
	(cd $(ENABLE_CHECK) && /usr/bin/time -f "%e s" -o proof.seconds timeout 40m sby -f enable_reset_check.sby proof > proof.log 2>&1); \
	  grep -q "DONE (PASS, rc=0)" $(ENABLE_CHECK)/proof.log || { tail -5 $(ENABLE_CHECK)/proof.log; echo "enable proof: no pass"; exit 1; }
	for task in every_cycle loose; do \
	  (cd $(ENABLE_CHECK) && timeout 10m sby -f enable_reset_check.sby $$task > $$task.log 2>&1); \
	  grep -q "DONE (FAIL, rc=2)" $(ENABLE_CHECK)/$$task.log || { tail -5 $(ENABLE_CHECK)/$$task.log; echo "enable proof: $$task did not fail"; exit 1; }; \
	done
	{ grep -h "DONE" $(ENABLE_CHECK)/proof.log; cat $(ENABLE_CHECK)/proof.seconds; \
	  grep -h "failed assertion\|DONE" $(ENABLE_CHECK)/every_cycle.log $(ENABLE_CHECK)/loose.log; } > $@

enable-proof: $(ENABLE_CHECK)/answer
	cat $<

.PHONY: enable-proof

# Bounded search for an output difference of mutant 106, the regenerator's
# datapath gate with busy inverted, framed by the sequencer in normal
# operation. The search must end in a counterexample, whose trace is left in
# the run folder. The check's mixer task follows b into the mixer's outputs,
# which takes far longer, so it is not run here.
DATAPATH_CHECK := build/mutants/datapath_busy
DATAPATH_CHECK_FILES := rtl/nlic_sequencer.sv rtl/nlic_rrc_rom.sv rtl/nlic_constellation_rom.sv \
  rtl/nlic_sine_rom.sv rtl/nlic_multiply_add.sv rtl/nlic_mixer.sv tests/mutants/regen_clock_gate.sv tests/mutants/datapath_busy_check.sv tests/mutants/datapath_busy_check.sby

$(DATAPATH_CHECK)/answer: rtl/nlic_regen.sv tests/mutants/regen_gates.diff tests/mutants/datapath_busy.diff \
  $(DATAPATH_CHECK_FILES) tests/mutants/proof.mk
	rm -rf $(DATAPATH_CHECK)
	mkdir -p $(DATAPATH_CHECK)
	cp $(DATAPATH_CHECK_FILES) rtl/nlic_regen.sv $(DATAPATH_CHECK)/
	patch -p2 --no-backup-if-mismatch --quiet $(DATAPATH_CHECK)/nlic_regen.sv < tests/mutants/regen_gates.diff
	cp $(DATAPATH_CHECK)/nlic_regen.sv $(DATAPATH_CHECK)/nlic_regen_mutant.sv
	patch -p2 --no-backup-if-mismatch --quiet $(DATAPATH_CHECK)/nlic_regen_mutant.sv < tests/mutants/datapath_busy.diff
	(cd $(DATAPATH_CHECK) && /usr/bin/time -f "%e s" -o search.seconds timeout 45m sby -f datapath_busy_check.sby search > search.log 2>&1); \
	  grep -q "DONE (FAIL, rc=2)" $(DATAPATH_CHECK)/search.log || { tail -5 $(DATAPATH_CHECK)/search.log; echo "datapath search: no difference found"; exit 1; }
	{ grep -h "failed assertion\|counterexample trace\|DONE" $(DATAPATH_CHECK)/search.log; tail -1 $(DATAPATH_CHECK)/search.seconds; } > $@

datapath-search: $(DATAPATH_CHECK)/answer
	cat $<

.PHONY: datapath-search

# Property check of the history's no-write rule: the SRAM's write pins stay
# low in every cycle in which the carrier is disabled or a restart is made,
# so also in the first cycle after a CONTROL write that disables it. The
# proof must pass, and it must fail on the intake with mutant 7, whose pop
# ignores the clear, and on one whose pop ignores the disable alone.
HISTORY_CHECK := build/mutants/history_write
HISTORY_CHECK_FILES := rtl/nlic_intake.sv rtl/nlic_sram_256x16.sv rtl/nlic_mbist_collar.sv \
  tests/mutants/history_macro.sv tests/mutants/intake_clock_gate.sv tests/mutants/history_write_check.sv \
  tests/mutants/history_write_check.sby

$(HISTORY_CHECK)/answer: $(HISTORY_CHECK_FILES) tests/mutants/history_pop.patch tests/mutants/history_disable.patch \
  tests/mutants/proof.mk
	rm -rf $(HISTORY_CHECK)
	mkdir -p $(HISTORY_CHECK)
	cp $(HISTORY_CHECK_FILES) $(HISTORY_CHECK)/
	cp rtl/nlic_intake.sv $(HISTORY_CHECK)/nlic_intake_mutant.sv
	patch -p2 --no-backup-if-mismatch --quiet $(HISTORY_CHECK)/nlic_intake_mutant.sv < tests/mutants/history_pop.patch
	cp rtl/nlic_intake.sv $(HISTORY_CHECK)/nlic_intake_disable.sv
	patch -p2 --no-backup-if-mismatch --quiet $(HISTORY_CHECK)/nlic_intake_disable.sv < tests/mutants/history_disable.patch
	(cd $(HISTORY_CHECK) && /usr/bin/time -f "%e s" -o proof.seconds timeout 20m sby -f history_write_check.sby proof > proof.log 2>&1); \
	  grep -q "DONE (PASS, rc=0)" $(HISTORY_CHECK)/proof.log || { tail -5 $(HISTORY_CHECK)/proof.log; echo "history proof: no pass"; exit 1; }
	for task in bad disable; do \
	  (cd $(HISTORY_CHECK) && timeout 10m sby -f history_write_check.sby $$task > $$task.log 2>&1); \
	  grep -q "DONE (FAIL, rc=2)" $(HISTORY_CHECK)/$$task.log || { tail -5 $(HISTORY_CHECK)/$$task.log; echo "history proof: $$task did not fail"; exit 1; }; \
	done
	{ grep -h "DONE" $(HISTORY_CHECK)/proof.log; cat $(HISTORY_CHECK)/proof.seconds; \
	  grep -h "failed assertion\|DONE" $(HISTORY_CHECK)/bad.log $(HISTORY_CHECK)/disable.log; } > $@

history-proof: $(HISTORY_CHECK)/answer
	cat $<

.PHONY: history-proof
