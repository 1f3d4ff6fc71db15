# ==============================================================================
# stages.mk
# Layout stages of one level
# ==============================================================================

# Stages read and write $(BUILD)/<stage>.odb and .def. Each redoes when its
# scripts, settings or the previous stage change in content.

FLOW_SETTINGS := flow/load.tcl flow/common.tcl flow/$(LEVEL)/settings.tcl

LAYOUT_VIEWER ?= openroad -no_init -no_splash -exit

.PHONY: floorplan scan pdn place abstract picture check-floorplan
.PHONY: spares cts route eco finish gds final-picture

floorplan: $(BUILD)/floorplan.odb
scan:      $(BUILD)/scan.odb
pdn:       $(BUILD)/pdn.odb
place:     $(BUILD)/placed.odb
picture:   $(BUILD)/placed.png
spares:    $(BUILD)/spares.odb
cts:       $(BUILD)/cts.odb
route:     $(BUILD)/routed.odb
eco:       $(BUILD)/eco.odb
finish:    $(BUILD)/final.odb
gds:       $(BUILD)/final.gds
final-picture: $(BUILD)/final.png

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
# Spare cells
# ------------------------------------------------------------------------------

$(BUILD)/spares.odb: $(call hashed,flow/spares.tcl $(FLOW_SETTINGS) $(BUILD)/placed.odb) | $(LOGS)
	@echo "[$(LEVEL)] spare cells"
	@$(PNR) flow/spares.tcl > $(LOGS)/spares.log 2>&1 || $(fail) $(LOGS)/spares.log
	@grep -h "^spares: [0-9]* clusters" $(LOGS)/spares.log

# ------------------------------------------------------------------------------
# Clock tree, routing and fill
# ------------------------------------------------------------------------------

TIMING_SETTINGS := flow/scenes.tcl $(SDC_FILES)

$(BUILD)/cts.odb: $(call hashed,flow/cts.tcl flow/input_delay.tcl flow/$(LEVEL)/clock_tree.tcl \
                  $(FLOW_SETTINGS) \
                  $(TIMING_SETTINGS) $(wildcard $(PNR_HOOKS)/clock_tree.tcl) \
                  $(BUILD)/spares.odb) | $(LOGS)
	@echo "[$(LEVEL)] clock tree"
	@$(PNR) flow/cts.tcl > $(LOGS)/cts.log 2>&1 || $(fail) $(LOGS)/cts.log
	@grep -h "^worst slack\|^tns" $(LOGS)/cts.log

$(BUILD)/routed.odb: $(call hashed,flow/route.tcl $(FLOW_SETTINGS) $(TIMING_SETTINGS) \
                     $(BUILD)/cts.odb) | $(LOGS)
	@echo "[$(LEVEL)] routing"
	@$(PNR) flow/route.tcl > $(LOGS)/route.log 2>&1 || $(fail) $(LOGS)/route.log
	@grep -h "^worst slack\|^tns" $(LOGS)/route.log | tail -n 4

# Repair on extracted wires. With nothing to repair, eco.odb and eco.def are
# copies of the routed ones.
$(BUILD)/eco.odb: $(call hashed,flow/eco.tcl $(FLOW_SETTINGS) $(TIMING_SETTINGS) \
                  $(BUILD)/routed.odb) | $(LOGS)
	@echo "[$(LEVEL)] ECO"
	@$(PNR) flow/eco.tcl > $(LOGS)/eco.log 2>&1 || $(fail) $(LOGS)/eco.log
	@grep -h "^eco:" $(LOGS)/eco.log

$(BUILD)/final.odb: $(call hashed,flow/finish.tcl $(FLOW_SETTINGS) $(TIMING_SETTINGS) \
                    $(BUILD)/eco.odb) | $(LOGS)
	@echo "[$(LEVEL)] fill and final views"
	@$(PNR) flow/finish.tcl > $(LOGS)/finish.log 2>&1 || $(fail) $(LOGS)/finish.log
	@grep -h "^worst slack\|^tns\|^Design area" $(LOGS)/finish.log

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------

# The layer map of the kit's flow platform, used where it lies
LAYER_MAP ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/ihp-sg13g2/sg13g2.map

GDS_LEFS    := $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)
GDS_LAYOUTS := $(CELL_GDS) $(SRAM_GDS)
ifeq ($(LEVEL),dfr_top)
GDS_LEFS    += $(LINK_LEF)
GDS_LAYOUTS += $(dir $(LINK_LEF))final.gds
endif

# One DEF streamed with the LEFs and layouts of its cells and macros:
# $(call gds_merge,DEF,GDS,LEFS,LAYOUTS,LOG)
gds_merge = python3 flow/gds.py --def $(1) --map $(LAYER_MAP) --out $(2) \
    $(addprefix --lef ,$(3)) $(addprefix --layouts ,$(4)) > $(5) 2>&1 || $(fail) $(5)

$(BUILD)/final.gds: $(call hashed,flow/gds.py $(BUILD)/final.odb $(GDS_LAYOUTS) $(GDS_LEFS)) | $(LOGS)
	@echo "[$(LEVEL)] GDS"
	@$(call gds_merge,$(BUILD)/final.def,$@,$(GDS_LEFS),$(GDS_LAYOUTS),$(LOGS)/gds.log)
	@tail -n 1 $(LOGS)/gds.log

$(BUILD)/final.png: $(call hashed,flow/picture.tcl $(BUILD)/final.odb) | $(LOGS)
	@echo "[$(LEVEL)] final picture"
	@PICTURE_STAGE=final QT_QPA_PLATFORM=offscreen $(LAYOUT_VIEWER) flow/picture.tcl \
	    > $(LOGS)/final_picture.log 2>&1 || $(fail) $(LOGS)/final_picture.log

# ------------------------------------------------------------------------------
# Partition abstract
# ------------------------------------------------------------------------------

# One corner a session: with several loaded, every view gets the slow
# corner's clock-to-output.
ifeq ($(LEVEL),dfr_link)
$(LINK_VIEWS) &: $(call hashed,flow/abstract.tcl $(FLOW_SETTINGS) $(SDC_FILES) \
                 $(BUILD)/final.odb) | $(LOGS)
	@echo "[$(LEVEL)] abstract and timing views"
	@for corner in slow typ fast; do \
	    CORNER=$$corner $(PNR) flow/abstract.tcl > $(LOGS)/abstract_$$corner.log 2>&1 \
	        || { $(fail) $(LOGS)/abstract_$$corner.log; exit 1; }; \
	done
endif

# ------------------------------------------------------------------------------
# Floorplan check
# ------------------------------------------------------------------------------

.PHONY: check-floorplan-bad

# The check runs on the layout after the spare-cell stage, with the spare
# clusters on it.
check-floorplan: $(BUILD)/spares.odb
	@echo "[$(LEVEL)] floorplan check"
	@python3 scripts/check_floorplan.py --level $(LEVEL) --stage spares --def $(BUILD)/spares.def

# Each bad case is a copy of the spares layout with one fault, on which the
# check must fail the given item with a problem that matches the pattern.
# The clusters across a strip must leave a cell at the east end of the
# deskew band (x over 1000 um, y 200 to 300 um) out of reach.
# $(call floorplan_case,NAME,GENERATOR AND OPTIONS,ITEM,PATTERN)
FLOORPLAN_CASES := build/checks/floorplan/$(LEVEL)
comma := ,

floorplan_case = \
    python3 tests/cases/floorplan/$(2) $(BUILD)/spares.def $(FLOORPLAN_CASES)/$(1).def && { \
    python3 scripts/check_floorplan.py --level $(LEVEL) --stage spares --def $(FLOORPLAN_CASES)/$(1).def \
        --expect-failure "$(3)" --expect-detail "$(4)" > $(FLOORPLAN_CASES)/$(1).log; \
    status=$$?; tail -n 1 $(FLOORPLAN_CASES)/$(1).log; exit $$status; }

check-floorplan-bad: $(BUILD)/spares.odb
	@echo "[$(LEVEL)] floorplan check on cases that must fail"
	@mkdir -p $(FLOORPLAN_CASES)
	@python3 scripts/check_floorplan.py --expect-failure orientation \
	    --level dfr_link --def tests/cases/floorplan/flipped_sram.def \
	    --settings tests/cases/floorplan/flipped_sram.tcl
	@$(call floorplan_case,missing_mux,drop_spare_cell.py --cell spare_0_mux2,spare clusters,spare_0 lacks mux2)
	@$(call floorplan_case,tie_nine,overload_tie.py --cluster 0,spare ties,spare_0_tielo_. drives 9 pins)
	@$(call floorplan_case,output_net,connect_spare_output.py --cell spare_0_nand2_0,spare outputs,spare_0_nand2_0 Y on net)
	@$(call floorplan_case,off_chain,unchain_spare.py --cell spare_0_ff_0,spare chains,spare_0_ff_0 on no chain)
ifeq ($(LEVEL),dfr_link)
	@$(call floorplan_case,across_strip,cluster_across_strip.py,spare reach,at \(1[0-9][0-9][0-9]\.[0-9]$(comma) 2[0-9][0-9]\.[0-9]\))
	@$(call floorplan_case,in_loop,move_cluster.py --cluster 0 --into loop,spare keepouts,spare_0_.* in the decoder loop box)
	@$(call floorplan_case,grown,grow_cells.py --share 55.0,spare utilization,with spares)
else
	@$(call floorplan_case,in_channel,move_cluster.py --cluster 0 --into channel,spare keepouts,spare_0_.* in the west clock channel)
endif

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# GDS, LEF, Liberty and SPEF for each corner, netlist and SDC for each mode,
# of both levels, in build/handoff/<level>. The partition hands off the LEF
# and Liberty that the top was built with.
HANDOFF        := build/handoff/$(LEVEL)
HANDOFF_SPEF   := $(foreach corner,slow typ fast,$(HANDOFF)/$(LEVEL)_$(corner).spef)
HANDOFF_LIBS   := $(foreach corner,slow typ fast,$(HANDOFF)/$(LEVEL)_$(corner).lib)
HANDOFF_SDC    := $(foreach mode,func shift bist,$(HANDOFF)/$(LEVEL)_$(mode).sdc)
HANDOFF_VIEWS  := $(HANDOFF_SPEF) $(HANDOFF_SDC) $(HANDOFF)/$(LEVEL).v
ifeq ($(LEVEL),dfr_top)
HANDOFF_VIEWS  += $(HANDOFF_LIBS) $(HANDOFF)/$(LEVEL).lef
endif

.PHONY: handoff handoff-level
handoff:
	@$(MAKE) --no-print-directory LEVEL=dfr_link handoff-level
	@$(MAKE) --no-print-directory LEVEL=dfr_top handoff-level

handoff-level: $(HANDOFF)/$(LEVEL).gds $(HANDOFF_VIEWS) $(HANDOFF_LIBS) $(HANDOFF)/$(LEVEL).lef

$(HANDOFF)/$(LEVEL).gds: $(BUILD)/final.gds
	@mkdir -p $(@D)
	@cp $< $@

ifeq ($(LEVEL),dfr_link)
$(HANDOFF)/$(LEVEL).lef: $(LINK_LEF)
	@mkdir -p $(@D)
	@cp $< $@

$(HANDOFF)/$(LEVEL)_%.lib: $(BUILD)/$(LEVEL)_%.lib
	@mkdir -p $(@D)
	@cp $< $@
endif

# One corner a session, as for the partition's own views. The top's SPEF is
# extracted as sign-off extracts (flow/extract.tcl). The partition's keeps
# the flow's extraction, from which its Liberty view was written, because
# the top's timing model times the lanes through that view and flat timing
# through the SPEF; with sign-off's extraction the two read the lanes up to
# 0.1 ns apart.
ifeq ($(LEVEL),dfr_top)
HANDOFF_EXTRACTION := HANDOFF_EXTRACTION=flow/extract.tcl
endif
$(HANDOFF_VIEWS) &: $(call hashed,flow/handoff.tcl flow/extract.tcl flow/spef_scale.py $(FLOW_SETTINGS) \
                    $(SDC_FILES) $(BUILD)/final.odb) | $(LOGS)
	@echo "[$(LEVEL)] hand-off views"
	@for corner in slow typ fast; do \
	    CORNER=$$corner HANDOFF=$(HANDOFF) $(HANDOFF_EXTRACTION) \
	        $(PNR) flow/handoff.tcl > $(LOGS)/handoff_$$corner.log 2>&1 \
	        || { $(fail) $(LOGS)/handoff_$$corner.log; exit 1; }; \
	done

# ------------------------------------------------------------------------------
# Layout picture for the documents
# ------------------------------------------------------------------------------

# doc/layout.png and doc/layout_link.png are made by this rule from the
# final DEFs of the top and the partition
.PHONY: doc-picture
doc-picture:
	@$(MAKE) --no-print-directory LEVEL=dfr_top build/dfr_top/final.odb
	@echo "[dfr_top] picture for doc/layout.png"
	@PICTURE_STAGE=final PICTURE_FILE=doc/layout.png PICTURE_WIDTH=1200 LEVEL=dfr_top BUILD=build/dfr_top \
	    QT_QPA_PLATFORM=offscreen $(LAYOUT_VIEWER) flow/picture.tcl > build/dfr_top/logs/doc_picture.log 2>&1 \
	    || $(fail) build/dfr_top/logs/doc_picture.log
	@echo "[dfr_link] picture for doc/layout_link.png"
	@PICTURE_STAGE=final PICTURE_FILE=doc/layout_link.png PICTURE_WIDTH=600 LEVEL=dfr_link BUILD=build/dfr_link \
	    QT_QPA_PLATFORM=offscreen $(LAYOUT_VIEWER) flow/picture.tcl > build/dfr_link/logs/doc_picture.log 2>&1 \
	    || $(fail) build/dfr_link/logs/doc_picture.log

# ------------------------------------------------------------------------------
# Spare-cell tables for the integration notes
# ------------------------------------------------------------------------------

# doc/spares.rst is made by this rule from the final DEFs of both levels
.PHONY: doc-spares
doc-spares:
	@$(MAKE) --no-print-directory LEVEL=dfr_link build/dfr_link/final.odb
	@$(MAKE) --no-print-directory LEVEL=dfr_top build/dfr_top/final.odb
	@python3 scripts/spare_table.py --level dfr_link build/dfr_link/final.def "scan_in[0-3]" \
	    --level dfr_top build/dfr_top/final.def "scan_in[16-19]" --out doc/spares.rst
