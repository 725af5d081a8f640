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
