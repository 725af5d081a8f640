# Tools of release 2.2: synthesis of the patched RTL and the equivalence checks

# Synthesis with the script and settings of release 2.1
$(ECO_NETLIST): $(ECO_SRC)/patched $(SUMS)/synth $(SUMS)/kit
	@mkdir -p $(ECO_SYNTH_DIR)
	rm -rf $(ECO_SYNTH_DIR)/stages
	$(SYNTH_ENV) SYNTH_RTL="$(ECO_RTL)" SYNTH_STAGES=$(ECO_SYNTH_DIR)/stages \
	  SYNTH_REPORTS=$(ECO_SYNTH_DIR)/reports SYNTH_OUT=$@ \
	  $(GATESYN) tools/synth.tcl 2>&1 | tee $(ECO_SYNTH_DIR)/synth.log; test $${PIPESTATUS[0]} -eq 0

$(ECO_UNIT_COUNTS): $(ECO_SRC)/patched $(SUMS)/synth $(SUMS)/kit
	@mkdir -p $(ECO_SYNTH_DIR)/units
	$(SYNTH_ENV) SYNTH_RTL="$(ECO_RTL)" SYNTH_STAGES=$(ECO_SYNTH_DIR)/units/stages \
	  SYNTH_REPORTS=$(ECO_SYNTH_DIR)/units SYNTH_OUT=$(ECO_SYNTH_DIR)/units/nlic.v \
	  SYNTH_UNITS=1 $(GATESYN) tools/synth.tcl > $(ECO_SYNTH_DIR)/units/synth.log 2>&1

# Equivalence of the routed netlist with the patched RTL, as for the placed
# netlist of release 2.1
# The checker runs in the real folder with its inputs one level below. The
# scan outputs are taken off and scan_en is held low, so the chains are not
# compared.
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

# Equivalence of the routed netlist with the synthesized netlist of the
# patched RTL, gate level on both sides. Registers are matched freely, since
# the spare flip-flop that holds the new flag keeps its layout name.
ECO_EQ_SYNTH_DIR = $(realpath $(ECO))/eqcheck_synth

ECO_SYNTH_JOB = "input_paths: ['in/synth.v', 'in/routed.v']" "verilog_design1_top: 'nlic'" "verilog_design2_top: 'nlic'" \
  "liberty_files: $(EQ_LIBS)" "mode: replace" "clock: ['clk', 'hclk']" "control_rule: off" "constants: {scan_en: 0}" \
  "threads: $(THREADS)" "budget_wall_s: 1800" "report_json: 'report.json'"

$(ECO)/eqcheck_synth/pass: $(ECO)/final.v $(ECO_NETLIST) tools/eco.mk tools/strip_ports.py
	rm -rf $(ECO_EQ_SYNTH_DIR)
	mkdir -p $(ECO_EQ_SYNTH_DIR)/in
	python3 tools/strip_ports.py scan_out < $(ECO_NETLIST) > $(ECO_EQ_SYNTH_DIR)/in/synth.v
	python3 tools/strip_ports.py scan_out < $(ECO)/final.v > $(ECO_EQ_SYNTH_DIR)/in/routed.v
	printf '%s\n' $(ECO_SYNTH_JOB) > $(ECO_EQ_SYNTH_DIR)/job.yaml
	cd $(ECO_EQ_SYNTH_DIR) && $(EQCHECK) --config job.yaml 2>&1 | tee eqcheck.log; test $${PIPESTATUS[0]} -eq 0
	touch $@

.PHONY: eco-equiv
eco-equiv: $(ECO)/eqcheck/pass $(ECO)/eqcheck_synth/pass
