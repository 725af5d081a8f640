# Tools of the release 1.1 layout change

# Synthesis of the patched RTL, with the script and settings of release 1.0
$(ECO_NETLIST): $(ECO_SRC)/patched $(SUMS)/synth $(SUMS)/kit
	@mkdir -p $(ECO_SYNTH_DIR)
	rm -rf $(ECO_SYNTH_DIR)/stages
	$(SYNTH_ENV) SYNTH_RTL="$(ECO_RTL)" SYNTH_STAGES=$(ECO_SYNTH_DIR)/stages \
	  SYNTH_REPORTS=$(ECO_SYNTH_DIR)/reports SYNTH_OUT=$@ \
	  $(GATESYN) tools/synth.tcl 2>&1 | tee $(ECO_SYNTH_DIR)/synth.log; test $${PIPESTATUS[0]} -eq 0

# Equivalence of the two cut netlists
# The checker runs in the real folder with its inputs one level below, as for
# the placed netlist. It ends with exit 1 where registers changed, so its
# verdict and points are read from the report. One run of six, on a loaded
# machine, stopped after 224 of the 232 points with the rest undecided, so the
# check runs once more when its report is refused, and a second refusal fails.
ECO_CONES_DIR = $(realpath $(ECO))/cones
ECO_CONES_RUN = (cd $(ECO_CONES_DIR) && { $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; echo "exit $$?" >> eqcheck.log; })

$(ECO_CONES)/differ.txt: $(ECO_CUT) tools/eco_cones.yaml tools/eco_points.py
	rm -f $@ $(ECO_CONES)/report.json $(ECO_CONES)/report.first.json $(ECO_CONES)/eqcheck.first.log
	sed -e "s|@LIBS@|$(EQ_LIBS)|; s|@THREADS@|$(THREADS)|" tools/eco_cones.yaml > $(ECO_CONES)/job.yaml
	$(ECO_CONES_RUN)
	grep -m1 "Verdict" $(ECO_CONES)/eqcheck.log
	python3 tools/eco_points.py $(ECO_CONES)/report.json > $@.new || { \
	  echo "eco_points: asking the equivalence check once more"; \
	  mv $(ECO_CONES)/eqcheck.log $(ECO_CONES)/eqcheck.first.log; \
	  mv $(ECO_CONES)/report.json $(ECO_CONES)/report.first.json; \
	  $(ECO_CONES_RUN); \
	  grep -m1 "Verdict" $(ECO_CONES)/eqcheck.log; \
	  python3 tools/eco_points.py $(ECO_CONES)/report.json > $@.new; }
	mv $@.new $@

# Layout steps, each a session of the layout tool on the scripts in eco/
$(ECO)/splice.odb: $(RESULTS)/6_final.def $(ECO)/patch.tcl eco/splice.tcl $(ECO_SCRIPTS)
	@mkdir -p $(ECO)/reports
	$(ECO_LAYOUT) ECO_START=$(RESULTS)/6_final.odb $(PNR) eco/splice.tcl 2>&1 | tee $(ECO)/splice.log; test $${PIPESTATUS[0]} -eq 0

$(ECO)/grt.odb: $(ECO)/splice.odb eco/repair.tcl $(ECO_SCRIPTS)
	$(ECO_LAYOUT) $(PNR) eco/repair.tcl 2>&1 | tee $(ECO)/repair.log; test $${PIPESTATUS[0]} -eq 0

$(ECO)/final.odb: $(ECO)/grt.odb eco/route.tcl $(ECO_SCRIPTS)
	$(ECO_LAYOUT) $(LAYPNR) -no_init -threads $(ROUTE_THREADS) -exit eco/route.tcl 2>&1 | tee $(ECO)/route.log; test $${PIPESTATUS[0]} -eq 0

$(ECO)/final.def $(ECO)/final.v $(ECO)/final.spef &: $(ECO)/final.odb eco/finish.tcl
	$(ECO_LAYOUT) $(PNR) eco/finish.tcl 2>&1 | tee $(ECO)/finish.log; test $${PIPESTATUS[0]} -eq 0

# Timing of the changed logic before (release 1.0) and after
$(ECO)/reports/timing_before.txt: $(RESULTS)/6_final.def $(ECO)/changed.txt eco/timing.tcl
	@mkdir -p $(@D)
	$(ECO_LAYOUT) ECO_TIMING_DB=$(RESULTS)/6_final.odb ECO_TIMING_LABEL=before ECO_CHANGED=$(ECO)/changed.txt \
	  $(PNR) eco/timing.tcl > $(ECO)/timing_before.log 2>&1 || { tail -20 $(ECO)/timing_before.log; exit 1; }

$(ECO)/reports/timing_after.txt: $(ECO)/final.odb $(ECO)/changed.txt eco/timing.tcl
	@mkdir -p $(@D)
	$(ECO_LAYOUT) ECO_TIMING_DB=$(ECO)/final.odb ECO_TIMING_LABEL=after ECO_CHANGED=$(ECO)/changed.txt \
	  $(PNR) eco/timing.tcl > $(ECO)/timing_after.log 2>&1 || { tail -20 $(ECO)/timing_after.log; exit 1; }

# Equivalence of the changed layout's netlist with the patched RTL, as for the
# placed netlist of release 1.0
ECO_EQ_DIR = $(realpath $(ECO))/eqcheck

$(ECO)/eqcheck/pass: $(ECO)/final.v $(ECO_SRC)/patched $(ECO_NETLIST) tools/eqcheck.yaml tools/strip_ports.py
	rm -rf $(ECO_EQ_DIR)
	mkdir -p $(ECO_EQ_DIR)/in
	$(GATESYN) ref --top nlic $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
	  --findings $(ECO_EQ_DIR)/in/ref.found -o $(ECO_EQ_DIR)/in/ref.v $(ECO_RTL)
	python3 tools/strip_ports.py scan_out < $(ECO)/final.v > $(ECO_EQ_DIR)/in/placed.v
	cp -r $(ECO_SYNTH_DIR)/stages $(ECO_EQ_DIR)/in/stages
	sed -e "s|@LIBS@|$(EQ_LIBS)|; s|@THREADS@|$(THREADS)|" tools/eqcheck.yaml > $(ECO_EQ_DIR)/job.yaml
	cd $(ECO_EQ_DIR) && $(EQCHECK) --config job.yaml 2>&1 | tee eqcheck.log; test $${PIPESTATUS[0]} -eq 0
	touch $@

.PHONY: eco-equiv
eco-equiv: $(ECO)/eqcheck/pass
