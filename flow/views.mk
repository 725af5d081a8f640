# Hand-off views of the routed block

VIEWS := build/views
VIEW_DB := $(RESULTS)/6_final.odb
VIEW_DEF := $(RESULTS)/6_final.def
VIEW_GDS := $(FINAL_GDS)
VIEW_SUMS := $(SUMS)
STA := sta
OPENROAD := openroad

TYP_LIBS := $(KIT)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/lib/$(sram)_typ_1p20V_25C.lib)
VIEW_LIBS_slow = $(SLOW_LIBS)
VIEW_LIBS_typ = $(TYP_LIBS)
VIEW_LIBS_fast = $(FAST_LIBS)
VIEW_CORNERS := slow typ fast
VIEW_MODES := func shift capture
VIEW_FILL_CELLS := $(shell sed -n 's/^export FILL_CELLS *= *//p' flow/config.mk)

# Reserved Metal5 tracks, as the integration notes give them: first centre,
# period, and the opening that a 0.20 um chip wire and its spacing need (um)
VIEW_RESERVED := 0.63 1.26 0.62

VIEW_FILES := $(addprefix $(VIEWS)/,nlic.gds nlic.lef nlic.v nlic_pg.v nlic_pins.csv) \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/nlic_$(corner).lib $(VIEWS)/nlic_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),$(VIEWS)/nlic_$(mode).sdc)

define view_sum
$(VIEW_SUMS)/$(1): FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) /dev/null > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

VIEW_RUN = VIEW_DIR=$(VIEWS) VIEW_DB=$(VIEW_DB) KIT=$(KIT)

# The timer's delay settings for the models, which name its own commands
VIEW_TIMING := tools/model_timing.tcl

VIEW_SCRIPTS := flow/views.tcl flow/views.mk flow/abstract.py flow/standalone_sdc.py flow/config.mk \
  constraints/func.sdc constraints/shift.sdc constraints/capture.sdc $(VIEW_TIMING) $(SUMS)/period
VIEW_PIN_SCRIPTS := flow/pin_order.py doc/interface.rst

.PHONY: views views-check views-selftest handoff

$(eval $(call view_sum,views,$(VIEW_SCRIPTS)))
$(eval $(call view_sum,views-pins,$(VIEW_PIN_SCRIPTS)))
$(eval $(call view_sum,views-database,$(VIEW_DB)))

# The views take the period as the constraints do
$(VIEW_SUMS)/views: $(SUMS)/period

# The sum of the routed database is taken once the flow has written it
$(VIEW_SUMS)/views-database: $(VIEW_DEF)

# GDS, merged with the cells' and SRAMs' layouts by the flow
$(VIEWS)/nlic.gds: $(VIEW_GDS)
	@mkdir -p $(@D)
	cp $< $@

# Abstract and netlists
# The chip may cross the block on the reserved Metal5 tracks alone, so the
# abstract closes every layer that the block uses apart from those tracks
# and room at the pins.
$(VIEWS)/nlic.lef $(VIEWS)/nlic.v $(VIEWS)/nlic_pg.v &: $(VIEW_SUMS)/views-database $(VIEW_SUMS)/views
	@mkdir -p $(VIEWS)
	VIEW_JOB=layout VIEW_LIBS="$(SLOW_LIBS)" VIEW_FILL_CELLS="$(VIEW_FILL_CELLS)" $(VIEW_RUN) \
	  $(PNR) flow/views.tcl 2>&1 | tee $(VIEWS)/layout.log; test $${PIPESTATUS[0]} -eq 0
	python3 flow/abstract.py --lef $(VIEWS)/abstract.lef --tech-lef $(KIT)/lef/sg13g2_tech.lef \
	  --def $(VIEW_DEF) --out $(VIEWS)/nlic.lef
	rm $(VIEWS)/abstract.lef

# Timing models
# The models take the functional constraints without the drive at the inputs,
# which would go into the clock ports' arcs, and without the on-chip variation
# derates, which the chip applies to the model's arcs as to any cell.
$(VIEWS)/model_func.sdc: constraints/func.sdc $(VIEW_SUMS)/views
	@mkdir -p $(@D)
	grep -v -e '^set_driving_cell' -e '^set_timing_derate' $< > $@
	@! grep -n -e 'set_driving_cell' -e 'set_timing_derate' $@ || { echo "views: $@ still drives or derates"; rm $@; exit 1; }

# Each corner in a session of its own, because a session with several corners
# gives the fast model the slow corner's clock-to-output times.
$(VIEWS)/nlic_%.lib $(VIEWS)/nlic_%.spef: $(VIEWS)/model_func.sdc $(VIEW_SUMS)/views-database $(VIEW_SUMS)/views
	@test -n "$(VIEW_LIBS_$*)" || { echo "views: no libraries for the corner $*"; exit 1; }
	VIEW_JOB=model VIEW_CORNER=$* VIEW_LIBS="$(VIEW_LIBS_$*)" VIEW_SDC=$< VIEW_TIMING=$(VIEW_TIMING) $(VIEW_RUN) \
	  $(PNR) flow/views.tcl 2>&1 | tee $(VIEWS)/model_$*.log; test $${PIPESTATUS[0]} -eq 0

# Constraints
# Each mode's file is handed over as it is, with its comments and reasons,
# except that the registers which the port budgets count from are written out
# in place of the helper that finds them. The file is handed over only if it
# times the block exactly as the mode's own file does.
$(VIEWS)/nlic_%.sdc: constraints/%.sdc $(VIEW_SUMS)/views-database $(VIEW_SUMS)/views
	@mkdir -p $(@D)
	VIEW_JOB=reference VIEW_SDC=$< VIEW_REFERENCE=$(VIEWS)/reference_$*.txt \
	  SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" $(VIEW_RUN) \
	  $(PNR) flow/views.tcl 2>&1 | tee $(VIEWS)/sdc_$*.log; test $${PIPESTATUS[0]} -eq 0
	python3 flow/standalone_sdc.py --sdc $< --reference $(VIEWS)/reference_$*.txt --out $@.new
	VIEW_JOB=constraints VIEW_SDC=$< VIEW_REPORT=$(VIEWS)/sdc_$*_own.rpt \
	  $(VIEW_RUN) SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" \
	  $(PNR) flow/views.tcl 2>&1 | tee -a $(VIEWS)/sdc_$*.log; test $${PIPESTATUS[0]} -eq 0
	VIEW_JOB=constraints VIEW_SDC=$@.new VIEW_REPORT=$(VIEWS)/sdc_$*_handed.rpt VIEW_WRITE_SDC=$(VIEWS)/sdc_$*_written.sdc \
	  $(VIEW_RUN) SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" \
	  $(PNR) flow/views.tcl 2>&1 | tee -a $(VIEWS)/sdc_$*.log; test $${PIPESTATUS[0]} -eq 0
	@if diff -q $(VIEWS)/sdc_$*_own.rpt $(VIEWS)/sdc_$*_handed.rpt > /dev/null; then \
	  echo "views: nlic_$*.sdc times the block as $< does ($$(grep -c '' $(VIEWS)/sdc_$*_own.rpt) report lines alike)"; \
	  mv $@.new $@; \
	else \
	  diff $(VIEWS)/sdc_$*_own.rpt $(VIEWS)/sdc_$*_handed.rpt | head -20; \
	  echo "views: FAIL, the $* constraints written out time the block differently from $<"; rm $@.new; exit 1; \
	fi

# Pin order
$(VIEWS)/nlic_pins.csv: $(VIEW_DEF) $(VIEW_SUMS)/views-pins
	@mkdir -p $(@D)
	python3 flow/pin_order.py --def $< --csv $@ --interface doc/interface.rst

# Checks of the views
VIEW_CHECK = python3 scripts/check_views.py --verilog $(VIEWS)/nlic.v --verilog-pg $(VIEWS)/nlic_pg.v \
  --sdc $(VIEWS)/sdc_func_written.sdc --gds $(VIEWS)/nlic.gds --reserved $(VIEW_RESERVED) --sta $(STA) \
  --openroad $(OPENROAD) --tech-lef $(KIT)/lef/sg13g2_tech.lef

# Each model is also timed at its ports against the flat netlist with the
# same corner's libraries and SPEF.
VIEW_PIN_CHECK = python3 flow/pin_order.py --csv $(VIEWS)/nlic_pins.csv --interface doc/interface.rst
VIEW_ALL = --lef $(VIEWS)/nlic.lef $(foreach corner,$(VIEW_CORNERS),--liberty $(VIEWS)/nlic_$(corner).lib) \
  $(foreach corner,$(VIEW_CORNERS),--flat $(VIEWS)/nlic_$(corner).lib $(VIEWS)/nlic_$(corner).spef $(VIEW_LIBS_$(corner)))

views-check: $(VIEW_FILES)
	$(VIEW_PIN_CHECK)
	$(VIEW_CHECK) $(VIEW_ALL)

views: $(VIEW_FILES) views-check

# Views at sign-off
# make signoff builds the views ahead of the sign-off command, and this check
# of its own judges them afterwards without building anything. A view that is
# missing, or older than the last change to its routed database, constraints
# or scripts, fails.
VIEW_CURRENT = python3 scripts/views_current.py --sum $(VIEW_SUMS)/views-database $(VIEW_DB) \
  --sum $(VIEW_SUMS)/views $(VIEW_SCRIPTS) --sum $(VIEW_SUMS)/views-pins $(VIEW_PIN_SCRIPTS) \
  --view $(VIEWS)/nlic.gds $(VIEW_GDS) --view $(VIEWS)/nlic_pins.csv $(VIEW_DEF) $(VIEW_SUMS)/views-pins \
  $(foreach view,$(filter-out %/nlic.gds %/nlic_pins.csv,$(VIEW_FILES)),--view $(view) $(VIEW_SUMS)/views-database $(VIEW_SUMS)/views)

handoff:
	@$(VIEW_CURRENT)
	@status=0; \
	$(VIEW_PIN_CHECK) || status=1; \
	$(VIEW_CHECK) $(VIEW_ALL) || status=1; \
	if [ $$status -eq 0 ]; then echo "handoff: PASS, the views in $(VIEWS) are current and pass the pin order and views checks"; \
	else echo "handoff: FAIL, the views in $(VIEWS) fail the pin order or views check"; fi; \
	exit $$status

# Committed copies of the views, which sign-off holds equal to the build
signoff: $(VIEW_FILES)

# Each check must fail on a bad input: two neighbouring pins swapped, a model
# whose comp_valid is timed from hclk, an abstract whose clean_valid is an
# input, the fast model compared with the slow corner's flat netlist, and at
# sign-off a missing model, a model older than its inputs and a routed
# database changed since the views were written.
FAULTS := $(VIEWS)/faults

views-selftest: $(VIEW_FILES)
	@rm -rf $(FAULTS)
	@mkdir -p $(FAULTS)
	sed -e 's/^comp_i\[0\],/SWAP,/' -e 's/^comp_i\[1\],/comp_i[0],/' -e 's/^SWAP,/comp_i[1],/' \
	  $(VIEWS)/nlic_pins.csv > $(FAULTS)/nlic_pins.csv
	sed -e '/pin("comp_valid")/,/^    }/ s/related_pin : "clk"/related_pin : "hclk"/' \
	  $(VIEWS)/nlic_slow.lib > $(FAULTS)/nlic_slow.lib
	sed -e '/PIN clean_valid$$/,/END clean_valid/ s/DIRECTION OUTPUT/DIRECTION INPUT/' \
	  $(VIEWS)/nlic.lef > $(FAULTS)/nlic.lef
	@for fault in nlic_pins.csv nlic_slow.lib nlic.lef; do \
	  cmp -s $(FAULTS)/$$fault $(VIEWS)/$$fault && { echo "views-selftest: FAIL, $$fault was not changed"; exit 1; }; \
	done; true
	@mkdir -p $(FAULTS)/missing $(FAULTS)/stale $(FAULTS)/sums
	ln -s $(abspath $(filter-out %/nlic_fast.lib,$(VIEW_FILES))) $(FAULTS)/missing/
	ln -s $(abspath $(filter-out %/nlic_typ.lib,$(VIEW_FILES))) $(FAULTS)/stale/
	cp $(VIEWS)/nlic_typ.lib $(FAULTS)/stale/
	touch -d '2000-01-01' $(FAULTS)/stale/nlic_typ.lib
	cp -p $(VIEW_SUMS)/views $(VIEW_SUMS)/views-pins $(VIEW_SUMS)/views-database $(FAULTS)/sums/
	sed -i -e '1 { s/^0/1/; t' -e 's/^./0/ }' $(FAULTS)/sums/views-database
	@cmp -s $(FAULTS)/sums/views-database $(VIEW_SUMS)/views-database && { echo "views-selftest: FAIL, the database sum was not changed"; exit 1; }; true
	@status=0; \
	python3 flow/pin_order.py --csv $(FAULTS)/nlic_pins.csv --interface doc/interface.rst > $(FAULTS)/pins.log 2>&1 && status=1; \
	cat $(FAULTS)/pins.log; grep -q '^pin order: FAIL' $(FAULTS)/pins.log || status=1; \
	$(VIEW_CHECK) --lef $(VIEWS)/nlic.lef --liberty $(FAULTS)/nlic_slow.lib > $(FAULTS)/liberty.log 2>&1 && status=1; \
	cat $(FAULTS)/liberty.log; grep -q '^views: FAIL' $(FAULTS)/liberty.log || status=1; \
	$(VIEW_CHECK) --lef $(FAULTS)/nlic.lef --liberty $(VIEWS)/nlic_slow.lib > $(FAULTS)/lef.log 2>&1 && status=1; \
	cat $(FAULTS)/lef.log; grep -q '^views: FAIL' $(FAULTS)/lef.log || status=1; \
	$(VIEW_CHECK) --lef $(VIEWS)/nlic.lef --liberty $(VIEWS)/nlic_fast.lib \
	  --flat $(VIEWS)/nlic_fast.lib $(VIEWS)/nlic_slow.spef $(SLOW_LIBS) > $(FAULTS)/corner.log 2>&1 && status=1; \
	cat $(FAULTS)/corner.log; grep -q '^views: FAIL' $(FAULTS)/corner.log || status=1; \
	for fault in missing stale; do \
	  $(MAKE) --no-print-directory handoff VIEWS=$(FAULTS)/$$fault > $(FAULTS)/$$fault.log 2>&1 && status=1; \
	  cat $(FAULTS)/$$fault.log; grep -q '^handoff: FAIL' $(FAULTS)/$$fault.log || status=1; \
	done; \
	$(MAKE) --no-print-directory handoff VIEW_SUMS=$(FAULTS)/sums > $(FAULTS)/database.log 2>&1 && status=1; \
	cat $(FAULTS)/database.log; grep -q '^handoff: FAIL' $(FAULTS)/database.log || status=1; \
	if [ $$status -eq 0 ]; then echo "views-selftest: PASS, each check failed on its bad input"; \
	else echo "views-selftest: FAIL, a check passed a bad input or gave no verdict"; fi; \
	exit $$status
