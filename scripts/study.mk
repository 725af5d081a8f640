# Setup slack by unit and stage at placement, after the tree and on global routes

STUDY_DIR := $(BUILD)/study
STUDY = NLIC_ROOT=$(CURDIR) SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" KIT=$(KIT) SDC=flow/flow.sdc STUDY_DIR=$(STUDY_DIR)
STUDY_CLASSES := python3 scripts/study_classes.py

.PHONY: study study-selftest

# Each stage is dumped, classified, and then timed again for the full reports
# of every class's worst endpoint. Placement also gives the dump after the
# in-session setup repair (place_repaired).
study: $(RESULTS)/3_place.odb $(RESULTS)/4_cts.odb $(RESULTS)/5_1_grt.odb scripts/study_endpoints.tcl scripts/study_classes.py
	@mkdir -p $(STUDY_DIR)
	@for stage in place:3_place cts:4_cts grt:5_1_grt; do \
	  name=$${stage%:*}; db=$(RESULTS)/$${stage#*:}.odb; \
	  $(STUDY) STUDY_STAGE=$$name STUDY_DB=$$db $(PNR) scripts/study_endpoints.tcl > $(STUDY_DIR)/$$name.log 2>&1 \
	    || { tail -3 $(STUDY_DIR)/$$name.log; echo "study: FAIL, the $$name session stopped"; exit 1; }; \
	  labels=$$name; test $$name = place && labels="place place_repaired"; \
	  for label in $$labels; do \
	    $(STUDY_CLASSES) --dump $$label=$(STUDY_DIR)/$$label.txt --out $(STUDY_DIR)/$$label.rst --worst $(STUDY_DIR)/worst > /dev/null || exit 1; \
	  done; \
	  paths=$(STUDY_DIR)/worst/$$name.txt; test $$name = place && paths=$(STUDY_DIR)/worst/place_repaired.txt; \
	  $(STUDY) STUDY_STAGE=$$name STUDY_DB=$$db STUDY_PATHS=$$paths $(PNR) scripts/study_endpoints.tcl > $(STUDY_DIR)/$${name}_paths.log 2>&1 \
	    || { tail -3 $(STUDY_DIR)/$${name}_paths.log; echo "study: FAIL, the $$name path session stopped"; exit 1; }; \
	done
	$(STUDY_CLASSES) --dump place=$(STUDY_DIR)/place.txt --dump place_repaired=$(STUDY_DIR)/place_repaired.txt \
	  --dump cts=$(STUDY_DIR)/cts.txt --dump grt=$(STUDY_DIR)/grt.txt --out $(STUDY_DIR)/classes.rst

# The classifier must fail on an endpoint that fits no class, on a line that
# does not parse and on a dump cut short.
study-selftest: $(STUDY_DIR)/grt.txt
	@rm -rf $(STUDY_DIR)/faults
	@mkdir -p $(STUDY_DIR)/faults
	awk -F '\t' -v OFS='\t' '!done && $$5 == "setup" && $$1 ~ /\/D$$/ && $$4 ~ /^sg13g2_s?dfrbpq/ \
	  { $$1 = "u_nowhere.flag$$_DFF_PP0_/D"; done = 1 } 1' $< > $(STUDY_DIR)/faults/unclassified.txt
	sed '3 s/\t[^\t]*$$//' $< > $(STUDY_DIR)/faults/unparsed.txt
	sed '$$d' $< > $(STUDY_DIR)/faults/cut.txt
	@status=0; \
	for fault in unclassified unparsed cut; do \
	  cmp -s $(STUDY_DIR)/faults/$$fault.txt $< && { echo "study-selftest: FAIL, the $$fault dump was not changed"; status=1; continue; }; \
	  $(STUDY_CLASSES) --dump $$fault=$(STUDY_DIR)/faults/$$fault.txt --out $(STUDY_DIR)/faults/$$fault.rst \
	    > $(STUDY_DIR)/faults/$$fault.log 2>&1 && status=1; \
	  cat $(STUDY_DIR)/faults/$$fault.log; grep -q '^study classes: FAIL' $(STUDY_DIR)/faults/$$fault.log || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "study-selftest: PASS, the classifier failed on each bad dump"; \
	else echo "study-selftest: FAIL, the classifier passed a bad dump or gave no verdict"; fi; \
	exit $$status
