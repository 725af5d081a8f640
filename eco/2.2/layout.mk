# Release 2.2: the layout change, a script on release 2.1's routed database

ECO_START_DB := $(RESULTS)/6_final.odb
ECO_START_DEF := $(RESULTS)/6_final.def
ECO_LIB := $(KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib

ECO_LAYOUT = NLIC_ROOT=$(CURDIR) KIT=$(KIT) PLATFORM_DIR=$(KIT) FASTROUTE_TCL=$(KIT)/fastroute.tcl \
  MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" \
  ECO_SDC=flow/flow.sdc ECO_START=$(ECO_START_DB) ECO_OUT=$(ECO) ECO_REPORTS=$(ECO)/reports \
  ECO_PATCH=$(ECO)/patch.tcl FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2"

# Release 2.1's routed DEF, byte for byte as its release build leaves it
# (eco/release-2.1.sha256, from the release build of 866a6ff)
$(ECO)/start.ok: $(ECO_START_DEF) eco/release-2.1.sha256
	@mkdir -p $(ECO)/reports
	cd $(RESULTS) && sha256sum --check --strict $(CURDIR)/eco/release-2.1.sha256
	touch $@

$(ECO)/start.v: $(ECO)/start.ok eco/start.tcl
	$(ECO_LAYOUT) ECO_START_NETLIST=$@ $(PNR) eco/start.tcl > $(ECO)/start.log 2>&1 || { tail -20 $(ECO)/start.log; exit 1; }

# Gate patch from the spares
$(ECO)/patch.tcl $(ECO)/reports/patch.txt &: $(ECO)/start.v eco/patch.py eco/netlist.py
	python3 eco/patch.py --netlist $(ECO)/start.v --def $(ECO_START_DEF) --lib $(ECO_LIB) \
	  --tcl $(ECO)/patch.tcl --report $(ECO)/reports/patch.txt

# Patch, incremental route and the ECO's database, DEF, netlist and parasitics
$(ECO)/route.odb: $(ECO)/patch.tcl eco/route.tcl flow/global_route.tcl flow/padding.tcl
	$(ECO_LAYOUT) $(PNR_ROUTE) eco/route.tcl 2>&1 | tee $(ECO)/route.log; test $${PIPESTATUS[0]} -eq 0

$(ECO)/final.odb $(ECO)/final.def $(ECO)/final.v $(ECO)/final.spef &: $(ECO)/route.odb eco/finish.tcl
	$(ECO_LAYOUT) $(PNR) eco/finish.tcl 2>&1 | tee $(ECO)/finish.log; test $${PIPESTATUS[0]} -eq 0

.PHONY: eco-layout
eco-layout: $(ECO)/final.def $(ECO)/final.v $(ECO)/final.spef
