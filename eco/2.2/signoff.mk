# Sign-off of release 2.2, after that of release 2.1

ECO_FINAL_DB := $(ECO)/final.odb
ECO_FINAL_DEF := $(ECO)/final.def
ECO_FINAL_GDS := $(ECO)/final.gds
ECO_FINAL_NETLIST := $(ECO)/final.v
ECO_FINAL_SPEF := $(ECO)/final.spef

# The own checks on the ECO's database. They have no placed views to fall back
# on, so a missing ECO database fails them rather than sending them to release
# 2.1's. Starting utilization is judged on release 2.1's floorplan, which the
# ECO keeps.
ECO_CHECKS = CHECKS=build/checks-eco CHECK_DESIGN=eco/design.json \
  CHECK_FINAL_DEF=$(ECO_FINAL_DEF) CHECK_PLACED_DEF= \
  CHECK_FINAL_NETLISTS=$(ECO_FINAL_NETLIST) CHECK_PLACED_NETLIST= \
  CHECK_FINAL_SPEF=$(ECO_FINAL_SPEF) FOURSTATE_BENCH=$(ECO_SRC)/tests/fourstate/nlic_fourstate_tb.sv

# Hand-off views of release 2.2, by the rules of release 2.1's
ECO_VIEWS = VIEWS=$(ECO)/views VIEW_DB=$(ECO_FINAL_DB) VIEW_DEF=$(ECO_FINAL_DEF) VIEW_GDS=$(ECO_FINAL_GDS) \
  VIEW_SUMS=$(ECO)/sums

.PHONY: views-eco views-eco-files own-checks-eco compliance-eco scan-shift-eco feed-points-eco signoff-eco \
  pictures-eco

views-eco: $(ECO_FINAL_DB) $(ECO_FINAL_DEF) $(ECO_FINAL_GDS)
	@$(MAKE) --no-print-directory views $(ECO_VIEWS)

# The views without their check, which runs among the own checks
views-eco-files: $(ECO_FINAL_DB) $(ECO_FINAL_DEF) $(ECO_FINAL_GDS)
	@$(MAKE) --no-print-directory $(addprefix $(ECO)/views/,$(notdir $(VIEW_FILES))) $(ECO_VIEWS)

own-checks-eco: $(ECO_SRC)/patched $(FLOORPLAN_DEF)
	@$(MAKE) --no-print-directory own-checks $(ECO_CHECKS) $(ECO_VIEWS)

# Single checks for the configuration's faults. They build nothing, because
# the fault is planted in the built files.
compliance-eco:
	@$(MAKE) --no-print-directory compliance $(ECO_CHECKS)

scan-shift-eco:
	@$(MAKE) --no-print-directory scan-shift $(ECO_CHECKS)

# Feed points of the static drop check, from the ECO's routed DEF
feed-points-eco: $(ECO_FINAL_DEF)
	python3 flow/feed_points.py --def $< --toml signoff/nlic_eco.toml

# The [frozen] table starts from release 2.1's routed DEF, so that is asked for
# here as well, and signoff-eco runs alone from an empty build folder.
signoff-eco: $(FINAL_DEF) $(FLOORPLAN_DEF) $(ECO_SRC)/patched $(ECO_NETLIST) $(ECO_FINAL_DB) $(ECO_FINAL_DEF) \
  $(ECO_FINAL_GDS) $(ECO_FINAL_NETLIST) $(ECO_FINAL_SPEF) views-eco-files
	python3 flow/feed_points.py --def $(ECO_FINAL_DEF) --toml signoff/nlic_eco.toml --check
	status=0; signoff run signoff/nlic_eco.toml $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory own-checks-eco || status=1; \
	exit $$status

# Release 2.1 and then release 2.2
# make signoff runs the targets in OWN_CHECKS once release 2.1's verdict is
# in, and goes on past a failure, so release 2.2's sign-off is added last.
# That make call then takes one goal at a time, so that the two releases never
# run side by side, even under -j.
OWN_CHECKS += signoff-eco

ifneq ($(filter signoff-eco,$(MAKECMDGOALS)),)
ifneq ($(words $(MAKECMDGOALS)),1)
.NOTPARALLEL:
endif
endif

# Picture of the routed ECO database
$(ECO)/pictures/layout.png: $(ECO_FINAL_DEF) flow/picture.tcl
	@mkdir -p $(@D)
	PICTURE_DEF=$< PICTURE_ROUTES=1 PICTURE=$@ $(PICTURE)

pictures-eco: $(ECO)/pictures/layout.png
