# Tools of the flow: synthesis, layout, simulation and equivalence

GATESYN := gatesyn
LAYPNR := /usr/local/bin/laypnr
EQCHECK := eqcheck
POPPY := poppy

# The layout tool runs every OpenROAD step of the flow and the project's scripts
PNR := $(LAYPNR) -no_init -threads $(THREADS) -exit
PNR_ROUTE := $(LAYPNR) -no_init -threads $(ROUTE_THREADS) -exit
ORFS_TOOLS := OPENROAD_EXE=$(LAYPNR)

# Synthesis
SYNTH_ENV = SYNTH_TOP=nlic \
  SYNTH_RTL="$(RTL)" \
  SYNTH_LIBS="$(SLOW_LIBS)" \
  SYNTH_LEFS="$(KIT)/lef/sg13g2_tech.lef $(KIT)/lef/sg13g2_stdcell.lef $(SRAM_LEFS)" \
  SYNTH_DONT_USE="$(DONT_USE)" \
  SYNTH_SDC=constraints/func.sdc \
  SYNTH_SDC_DIR=/opt/signoff \
  SYNTH_THREADS=$(THREADS)

$(SYNTH_NETLIST): $(SUMS)/rtl $(SUMS)/synth $(SUMS)/kit
	@mkdir -p $(SYNTH_DIR)
	rm -rf $(SYNTH_DIR)/stages
	$(SYNTH_ENV) SYNTH_STAGES=$(SYNTH_DIR)/stages SYNTH_REPORTS=$(SYNTH_DIR)/reports SYNTH_OUT=$@ \
	  $(GATESYN) tools/synth.tcl 2>&1 | tee $(SYNTH_DIR)/synth.log; test $${PIPESTATUS[0]} -eq 0

# Cell counts by unit, from a build that keeps the modules apart
$(UNIT_COUNTS): $(SUMS)/rtl $(SUMS)/synth $(SUMS)/kit
	@mkdir -p $(SYNTH_DIR)/units
	$(SYNTH_ENV) SYNTH_STAGES=$(SYNTH_DIR)/units/stages SYNTH_REPORTS=$(SYNTH_DIR)/units SYNTH_OUT=$(SYNTH_DIR)/units/nlic.v \
	  SYNTH_UNITS=1 $(GATESYN) tools/synth.tcl > $(SYNTH_DIR)/units/synth.log 2>&1

# Equivalence of the placed netlist with the RTL
# The checker refuses inputs reached through a link and inputs in its own
# folder, so it runs in the real folder of the build with its inputs one level
# below. The scan outputs are taken off both sides and scan_en is held low, so
# the chains stitched after placement are not compared.
EQ_DIR = $(realpath $(BUILD))/eqcheck
comma := ,
EQ_LIBS = [$(subst $(space),$(comma) ,$(foreach lib,$(SLOW_LIBS),'$(abspath $(lib))'))]
space := $(subst ,, )

$(EQ_DIR)/pass: $(PLACED_NETLIST) $(SUMS)/rtl tools/eqcheck.yaml tools/strip_ports.py
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	$(GATESYN) ref --top nlic $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
	  --findings $(EQ_DIR)/in/ref.found -o $(EQ_DIR)/in/ref.v $(RTL)
	python3 tools/strip_ports.py scan_out < $(PLACED_NETLIST) > $(EQ_DIR)/in/placed.v
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	sed -e "s|@LIBS@|$(EQ_LIBS)|; s|@THREADS@|$(THREADS)|" tools/eqcheck.yaml > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && $(EQCHECK) --config job.yaml 2>&1 | tee eqcheck.log; test $${PIPESTATUS[0]} -eq 0
	touch $@
