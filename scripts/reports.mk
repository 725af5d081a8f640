# Worst paths and clock tree figures of the routed block

REPORTS_DIR := build/reports
PATHS_DIR := $(REPORTS_DIR)/paths
TREE_DIR := $(REPORTS_DIR)/clock_tree
ROUTED_DB = $(RESULTS)/6_final.odb
MODE_SDC_DIR := constraints
TREE_SDC := constraints/func.sdc
TREE_TYP_LIBS = $(KIT)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/lib/$(sram)_typ_1p20V_25C.lib)
TREE_CORNERS := slow typ fast
CELL_STAGES := 3_place 4_cts 5_1_grt 5_route 6_final

.PHONY: paths clock-tree

# Worst paths, one mode and corner a session, then the hold and delay cells of each saved stage
paths:
	@test -f $(ROUTED_DB) || { echo "paths: FAIL, $(ROUTED_DB) is missing, so there is no routed block to time"; exit 1; }
	rm -rf $(PATHS_DIR) $(REPORTS_DIR)/paths.txt
	@mkdir -p $(PATHS_DIR)
	@for session in func:slow func:fast shift:slow shift:fast capture:slow capture:fast; do \
	  mode=$${session%:*}; corner=$${session#*:}; \
	  case $$corner in slow) libs="$(SLOW_LIBS)";; fast) libs="$(FAST_LIBS)";; esac; \
	  echo "paths: $$mode mode, $$corner corner"; \
	  PATHS_DB=$(ROUTED_DB) PATHS_DIR=$(PATHS_DIR)/$${mode}_$$corner PATHS_MODE=$$mode PATHS_CORNER=$$corner \
	    PATHS_SDC=$(MODE_SDC_DIR)/$$mode.sdc PATHS_LIBS="$$libs" KIT=$(KIT) \
	    $(PNR) scripts/paths.tcl > $(PATHS_DIR)/$${mode}_$$corner.log 2>&1 \
	    || { tail -3 $(PATHS_DIR)/$${mode}_$$corner.log; \
	         echo "paths: FAIL, the $$mode $$corner session stopped, see $(PATHS_DIR)/$${mode}_$$corner.log"; exit 1; }; \
	done
	@for stage in $(CELL_STAGES); do \
	  CELLS_DB=$(RESULTS)/$$stage.odb CELLS_OUT=$(PATHS_DIR)/$$stage.cells \
	    $(PNR) scripts/delay_cells.tcl > $(PATHS_DIR)/cells_$$stage.log 2>&1 \
	    || { tail -3 $(PATHS_DIR)/cells_$$stage.log; echo "paths: FAIL, no delay cells read from $$stage"; exit 1; }; \
	done
	python3 scripts/paths_summary.py --reports $(PATHS_DIR) --logs $(LOGS) --database $(ROUTED_DB) --out $(REPORTS_DIR)/paths.txt

# Clock tree figures at each corner
clock-tree:
	@test -f $(ROUTED_DB) || { echo "clock tree: FAIL, $(ROUTED_DB) is missing, so there is no routed block to measure"; exit 1; }
	rm -rf $(TREE_DIR) $(REPORTS_DIR)/clock_tree.txt
	@mkdir -p $(TREE_DIR)
	@for corner in $(TREE_CORNERS); do \
	  case $$corner in slow) libs="$(SLOW_LIBS)";; typ) libs="$(TREE_TYP_LIBS)";; fast) libs="$(FAST_LIBS)";; esac; \
	  echo "clock tree: $$corner corner"; \
	  TREE_DB=$(ROUTED_DB) TREE_DIR=$(TREE_DIR) TREE_CORNER=$$corner TREE_SDC=$(TREE_SDC) \
	    TREE_LIBS="$$libs" KIT=$(KIT) \
	    $(PNR) scripts/clock_tree.tcl > $(TREE_DIR)/$$corner.log 2>&1 \
	    || { tail -3 $(TREE_DIR)/$$corner.log; \
	         echo "clock tree: FAIL, the $$corner session stopped, see $(TREE_DIR)/$$corner.log"; exit 1; }; \
	done
	python3 scripts/clock_tree_summary.py --reports $(TREE_DIR) --corners $(TREE_CORNERS) --database $(ROUTED_DB) \
	  --out $(REPORTS_DIR)/clock_tree.txt
