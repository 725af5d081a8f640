# Sign-off of release 1.1, the ECO, beside that of release 1.0

ECO_FINAL_DEF := $(ECO)/final.def
ECO_FINAL_GDS := $(ECO)/final.gds
ECO_FINAL_NETLIST := $(ECO)/final.v
ECO_FINAL_DB := $(ECO)/final.odb

# The own checks on the ECO's database. They have no placed views to fall back
# on, so a missing ECO database fails them rather than sending them to 1.0's.
# The starting utilization is that of release 1.0's floorplan.
ECO_CHECKS = CHECKS=build/checks-eco CHECK_DESIGN=eco/design.json \
  CHECK_FINAL_DEF=$(ECO_FINAL_DEF) CHECK_PLACED_DEF= \
  CHECK_FINAL_NETLISTS=$(ECO_FINAL_NETLIST) CHECK_PLACED_NETLIST= \
  CHECK_FINAL_SPEF=$(ECO)/final.spef

.PHONY: own-checks-eco views-eco signoff-1.0 signoff-eco frozen-check

own-checks-eco: $(ECO_SRC)/patched $(FLOORPLAN_DEF)
	@$(MAKE) --no-print-directory own-checks $(ECO_CHECKS)

# Hand-off views of release 1.1, by the rules of release 1.0's
ECO_VIEWS = VIEWS=$(ECO)/views VIEW_DB=$(ECO_FINAL_DB) VIEW_DEF=$(ECO_FINAL_DEF) VIEW_GDS=$(ECO_FINAL_GDS) \
  VIEW_SUMS=$(ECO)/sums

views-eco: $(ECO_FINAL_DEF) $(ECO_FINAL_GDS)
	@$(MAKE) --no-print-directory views $(ECO_VIEWS)

$(ECO)/views/stamp: $(ECO_FINAL_DEF) $(ECO_FINAL_GDS)
	@$(MAKE) --no-print-directory $(addprefix $(ECO)/views/,$(notdir $(VIEW_FILES))) $(ECO_VIEWS)
	touch $@

# Release 1.0 and then the ECO; `make -j2 signoff` runs the two side by side
signoff: signoff-1.0 signoff-eco

# The [frozen] table starts from release 1.0's routed DEF, which only
# signoff-1.0 asked for, so signoff-eco alone found it missing
signoff-eco: $(FINAL_DEF) $(ECO_FINAL_DEF) $(ECO_FINAL_GDS) $(ECO_FINAL_NETLIST) $(ECO_NETLIST) $(ECO)/views/stamp $(ECO_SRC)/patched
	python3 flow/feed_points.py --def $(ECO_FINAL_DEF) --toml signoff/nlic_eco.toml --check
	$(MAKE) --no-print-directory frozen-check
	status=0; signoff run signoff/nlic_eco.toml $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory own-checks-eco || status=1; \
	exit $$status

# The committed [frozen] table must list exactly the cells that this build removed
$(ECO)/frozen.toml: $(ECO)/reports/summary.txt eco/frozen.py
	python3 eco/frozen.py --removed $(ECO)/reports/removed.txt --start build/flow/final.def --out $@

frozen-check: $(ECO)/frozen.toml
	@cmp -s $< signoff/nlic_eco.frozen.toml || { diff $< signoff/nlic_eco.frozen.toml | head; \
	  echo "frozen: FAIL, signoff/nlic_eco.frozen.toml differs from the cells this build removed"; exit 1; }
	@echo "frozen: signoff/nlic_eco.frozen.toml agrees with the cells this build removed"

# Picture of the routed ECO database
$(ECO)/pictures/layout.png: $(ECO_FINAL_DEF) flow/picture.tcl
	@mkdir -p $(@D)
	PICTURE_DEF=$< PICTURE_ROUTES=1 PICTURE=$@ $(PICTURE)

.PHONY: pictures-eco
pictures-eco: $(ECO)/pictures/layout.png
