# ==============================================================================
# stages.mk
# Layout stages of one level
# ==============================================================================

# Stages read and write $(BUILD)/<stage>.odb and .def. Each redoes when its
# scripts, settings or the previous stage change in content.

FLOW_SETTINGS := flow/load.tcl flow/common.tcl flow/$(LEVEL)/settings.tcl

LAYOUT_VIEWER ?= openroad -no_init -no_splash -exit

.PHONY: floorplan scan pdn place abstract picture check-floorplan

floorplan: $(BUILD)/floorplan.odb
scan:      $(BUILD)/scan.odb
pdn:       $(BUILD)/pdn.odb
place:     $(BUILD)/placed.odb
picture:   $(BUILD)/placed.png

# ------------------------------------------------------------------------------
# Partition views for the top
# ------------------------------------------------------------------------------

LINK_VIEWS := $(LINK_LEF) $(LINK_LIB_SLOW) $(LINK_LIB_TYP) $(LINK_LIB_FAST)

ifeq ($(LEVEL),dfr_top)
FLOORPLAN_VIEWS := $(LINK_VIEWS)

# The partition's own make brings its views up to date first, in the folder
# that holds them. Their hashes change only when a view's content does.
$(LINK_VIEWS) &: FORCE
	@$(MAKE) --no-print-directory LEVEL=dfr_link BUILD=$(patsubst %/,%,$(dir $(LINK_LEF))) abstract
else
FLOORPLAN_VIEWS :=

abstract: $(LINK_VIEWS)
endif

# ------------------------------------------------------------------------------
# Floorplan, scan swap, power grid
# ------------------------------------------------------------------------------

$(BUILD)/floorplan.odb: $(call hashed,flow/floorplan.tcl flow/$(LEVEL)/floorplan.tcl \
                        $(FLOW_SETTINGS) $(SYNTH_NETLIST) $(FLOORPLAN_VIEWS)) | $(LOGS)
	@echo "[$(LEVEL)] floorplan"
	@$(PNR) flow/floorplan.tcl > $(LOGS)/floorplan.log 2>&1 || $(fail) $(LOGS)/floorplan.log

$(BUILD)/scan.odb: $(call hashed,flow/scan.tcl $(FLOW_SETTINGS) $(BUILD)/floorplan.odb) | $(LOGS)
	@echo "[$(LEVEL)] scan flip-flops"
	@$(PNR) flow/scan.tcl > $(LOGS)/scan.log 2>&1 || $(fail) $(LOGS)/scan.log
	@grep -h "^scan:" $(LOGS)/scan.log

$(BUILD)/pdn.odb: $(call hashed,flow/pdn.tcl flow/$(LEVEL)/pdn.tcl $(FLOW_SETTINGS) \
                  $(BUILD)/scan.odb) | $(LOGS)
	@echo "[$(LEVEL)] power grid"
	@$(PNR) flow/pdn.tcl > $(LOGS)/pdn.log 2>&1 || $(fail) $(LOGS)/pdn.log

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

$(BUILD)/placed.odb: $(call hashed,flow/place.tcl flow/stitch.tcl $(FLOW_SETTINGS) \
                     $(SDC_FILES) $(BUILD)/pdn.odb) | $(LOGS)
	@echo "[$(LEVEL)] placement"
	@$(PNR) flow/place.tcl > $(LOGS)/place.log 2>&1 || $(fail) $(LOGS)/place.log
	@grep -h "^chain \|^worst slack\|^tns\|^Design area" $(LOGS)/place.log

$(BUILD)/placed.png: $(call hashed,flow/picture.tcl $(BUILD)/placed.odb) | $(LOGS)
	@echo "[$(LEVEL)] picture"
	@PICTURE_STAGE=placed QT_QPA_PLATFORM=offscreen $(LAYOUT_VIEWER) flow/picture.tcl \
	    > $(LOGS)/picture.log 2>&1 || $(fail) $(LOGS)/picture.log

# ------------------------------------------------------------------------------
# Partition abstract
# ------------------------------------------------------------------------------

# One corner a session: with several loaded, every view gets the slow
# corner's clock-to-output.
ifeq ($(LEVEL),dfr_link)
$(LINK_VIEWS) &: $(call hashed,flow/abstract.tcl $(FLOW_SETTINGS) $(SDC_FILES) \
                 $(BUILD)/placed.odb) | $(LOGS)
	@echo "[$(LEVEL)] abstract and timing views"
	@for corner in slow typ fast; do \
	    CORNER=$$corner $(PNR) flow/abstract.tcl > $(LOGS)/abstract_$$corner.log 2>&1 \
	        || { $(fail) $(LOGS)/abstract_$$corner.log; exit 1; }; \
	done
endif

# ------------------------------------------------------------------------------
# Floorplan check
# ------------------------------------------------------------------------------

# The check runs on the placed design, then on a case that must fail.
check-floorplan: $(BUILD)/placed.odb
	@echo "[$(LEVEL)] floorplan check"
	@python3 scripts/check_floorplan.py --level $(LEVEL) --def $(BUILD)/placed.def
	@echo "floorplan check on tests/cases/floorplan, which must fail"
	@python3 scripts/check_floorplan.py --expect-failure orientation \
	    --level dfr_link --def tests/cases/floorplan/flipped_sram.def \
	    --settings tests/cases/floorplan/flipped_sram.tcl
