# ==============================================================================
# eco2.mk
# ECO 2, correction limit, on release 2.0's partition
# ==============================================================================

# Release 2.1's ECO, kept as it ran at commit 69fb35f: the Makefile does not
# include this file, since the correction limit is part of the source and
# both levels are laid out from it. At that commit, make signoff ran these
# rules.

# Release 2.0's sources stay as they are. Their patched copy, the patched
# RTL's netlist, the changed partition and the top's merged GDS live in the
# folders below, and every step there redoes when the content of an input
# changes. The start is release 2.0's final partition in build/dfr_link.
ECO2_SOURCES := build/eco2/src
ECO2_LINK    := build/dfr_link_eco2
ECO2_TOP     := build/dfr_top_eco2
ECO2_LOGS    := build/eco2/logs
ECO2_HASHES  := build/eco2/.hash
ECO2_PATCHES := $(wildcard eco/rtl.patch eco/model.patch eco/tb.patch)
ECO2_START   := build/dfr_link

eco2_files   = $(shell python3 -c 'import json,sys; d=json.load(open(sys.argv[1])); print(" ".join(d["files"] if sys.argv[2] == "rtl" else d["bench"]["files"]))' $(1) $(2) 2>/dev/null)
ECO2_RTL     := $(call eco2_files,designs/dfr_link_eco2.json,rtl)
ECO2_TOP_RTL := $(call eco2_files,designs/dfr_top_eco2.json,rtl)

RELEASE_SOURCES := $(sort $(wildcard rtl/*.sv tb/*.sv model/*.py model/tests/*.py))

eco2_hashed = $(foreach file,$(1),$(ECO2_HASHES)/$(file).sha256)

$(ECO2_HASHES)/%.sha256: % FORCE
	@mkdir -p $(@D)
	@sha256sum < $< > $@.new && if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(ECO2_LOGS):
	@mkdir -p $@

# The partition's views after ECO 2, named as the top reads them
ECO2_VIEW_VARS := LINK_LEF=$(ECO2_LINK)/dfr_link.lef LINK_LIB_SLOW=$(ECO2_LINK)/dfr_link_slow.lib \
                  LINK_LIB_TYP=$(ECO2_LINK)/dfr_link_typ.lib LINK_LIB_FAST=$(ECO2_LINK)/dfr_link_fast.lib
ECO2_VIEWS     := $(ECO2_LINK)/dfr_link.lef $(foreach corner,slow typ fast,$(ECO2_LINK)/dfr_link_$(corner).lib)

.PHONY: eco2-sources eco2-synth eco2-layout eco2-gds eco2-views eco2-top eco2-equiv eco2-front

eco2-sources: $(ECO2_SOURCES)/.applied
eco2-synth:   $(ECO2_LINK)/synth.v
eco2-layout:  $(ECO2_LINK)/final.odb
eco2-gds:     $(ECO2_LINK)/final.gds
eco2-views:   $(ECO2_VIEWS)
eco2-top:     $(ECO2_TOP)/final.gds

# ------------------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------------------

$(ECO2_SOURCES)/.applied: $(call eco2_hashed,$(RELEASE_SOURCES) $(ECO2_PATCHES)) | $(ECO2_LOGS)
	@echo "[eco2] release 2.0 sources patched"
	@rm -rf $(ECO2_SOURCES) && mkdir -p $(ECO2_SOURCES)
	@cp -r rtl tb model $(ECO2_SOURCES)/
	@for patch in $(ECO2_PATCHES); do \
	    patch -p1 --no-backup-if-mismatch -d $(ECO2_SOURCES) < $$patch > $(ECO2_LOGS)/patch.log 2>&1 \
	        || { cat $(ECO2_LOGS)/patch.log; echo "failed: $$patch"; exit 1; }; \
	done
	@touch $@

$(sort $(ECO2_RTL) $(ECO2_TOP_RTL)): $(ECO2_SOURCES)/.applied ;

# ------------------------------------------------------------------------------
# Synthesis of the patched partition
# ------------------------------------------------------------------------------

# Release 2.0's synthesis script on the patched copy. The netlist is the
# reference of sign-off's equivalence check for the ECO, and its stages
# serve the own equivalence run.
ECO2_SYNTH_INPUTS := tools/synth.tcl $(ECO2_RTL) $(wildcard constraints/dfr_link/*.sdc) $(LIB_SLOW) $(SRAM_LIB_SLOW)

$(ECO2_LINK)/synth.v: $(call eco2_hashed,$(ECO2_SYNTH_INPUTS)) | $(ECO2_LOGS)
	@echo "[eco2] synthesis of the patched partition"
	@mkdir -p $(ECO2_LINK)
	@LEVEL=dfr_link BUILD=$(ECO2_LINK) RTL_FILES="$(ECO2_RTL)" SYNTH_NETLIST=$@ \
	    SDC_DIR=constraints/dfr_link SDC_FUNC=constraints/dfr_link/func.sdc \
	    SDC_SHIFT=constraints/dfr_link/shift.sdc SDC_BIST=constraints/dfr_link/bist.sdc \
	    $(SYNTH) > $(ECO2_LOGS)/synth.log 2>&1 || $(fail) $(ECO2_LOGS)/synth.log
	@grep -h "FLOW-040" $(ECO2_LOGS)/synth.log | sed 's/^Note: *//'

# ------------------------------------------------------------------------------
# Metal-only change of the partition
# ------------------------------------------------------------------------------

ECO2_FLOW := flow/load.tcl flow/common.tcl flow/dfr_link/settings.tcl flow/scenes.tcl \
             flow/extract.tcl $(wildcard constraints/dfr_link/*.sdc)

# The partition's settings for a router session in the ECO's folder
ECO2_LINK_ENV := LEVEL=dfr_link BUILD=$(ECO2_LINK) SDC_FUNC=constraints/dfr_link/func.sdc \
                 SDC_SHIFT=constraints/dfr_link/shift.sdc SDC_BIST=constraints/dfr_link/bist.sdc

$(ECO2_LINK)/final.odb: $(call eco2_hashed,flow/eco2.tcl $(ECO2_FLOW) $(ECO2_START)/final.odb) | $(ECO2_LOGS)
	@echo "[eco2] ECO 2 on $(ECO2_START)/final.odb"
	@mkdir -p $(ECO2_LINK)
	@$(ECO2_LINK_ENV) ECO2_START=$(ECO2_START)/final.odb \
	    $(PNR) flow/eco2.tcl > $(ECO2_LOGS)/eco2.log 2>&1 || $(fail) $(ECO2_LOGS)/eco2.log
	@grep -h "^eco2:" $(ECO2_LOGS)/eco2.log

$(ECO2_LINK)/final.v $(ECO2_LINK)/final.def $(ECO2_LINK)/spares_used.json: $(ECO2_LINK)/final.odb ;

# Slack at the change's endpoints before it, for the comparison in the run
# record
$(ECO2_LINK)/eco2_start_paths.rpt: $(call eco2_hashed,flow/eco2_start.tcl $(ECO2_FLOW) $(ECO2_START)/final.odb) | $(ECO2_LOGS)
	@echo "[eco2] slack at the change's endpoints on $(ECO2_START)/final.odb"
	@mkdir -p $(ECO2_LINK)
	@$(ECO2_LINK_ENV) ECO2_START=$(ECO2_START)/final.odb \
	    $(PNR) flow/eco2_start.tcl > $(ECO2_LOGS)/eco2_start.log 2>&1 || $(fail) $(ECO2_LOGS)/eco2_start.log

ECO2_GDS_LEFS    := $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)
ECO2_GDS_LAYOUTS := $(CELL_GDS) $(SRAM_GDS)

$(ECO2_LINK)/final.gds: $(call eco2_hashed,flow/gds.py $(ECO2_LINK)/final.def $(ECO2_GDS_LAYOUTS) $(ECO2_GDS_LEFS)) | $(ECO2_LOGS)
	@echo "[eco2] partition GDS"
	@$(call gds_merge,$(ECO2_LINK)/final.def,$@,$(ECO2_GDS_LEFS),$(ECO2_GDS_LAYOUTS),$(ECO2_LOGS)/gds_link.log)
	@tail -n 1 $(ECO2_LOGS)/gds_link.log

# Abstract and timing views, one corner a session as in release 2.0
$(ECO2_VIEWS) &: $(call eco2_hashed,flow/abstract.tcl $(ECO2_FLOW) $(ECO2_LINK)/final.odb) | $(ECO2_LOGS)
	@echo "[eco2] partition abstract and timing views"
	@for corner in slow typ fast; do \
	    $(ECO2_LINK_ENV) CORNER=$$corner $(ECO2_VIEW_VARS) $(PNR) flow/abstract.tcl \
	        > $(ECO2_LOGS)/abstract_$$corner.log 2>&1 \
	        || { $(fail) $(ECO2_LOGS)/abstract_$$corner.log; exit 1; }; \
	done

# ------------------------------------------------------------------------------
# Top with the changed partition
# ------------------------------------------------------------------------------

# The top's own layout is release 2.0's; its DEF is copied so that the
# frozen check compares it with the start, and its GDS is merged again with
# the partition's after ECO 2.
$(ECO2_TOP)/final.def: build/dfr_top/final.def
	@mkdir -p $(@D)
	@cp $< $@

ECO2_TOP_LEFS    := $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) $(ECO2_LINK)/dfr_link.lef
ECO2_TOP_LAYOUTS := $(CELL_GDS) $(SRAM_GDS) $(ECO2_LINK)/final.gds

$(ECO2_TOP)/final.gds: $(call eco2_hashed,flow/gds.py $(ECO2_TOP)/final.def $(ECO2_TOP_LAYOUTS) $(ECO2_TOP_LEFS)) | $(ECO2_LOGS)
	@echo "[eco2] top GDS with the partition of ECO 2"
	@$(call gds_merge,$(ECO2_TOP)/final.def,$@,$(ECO2_TOP_LEFS),$(ECO2_TOP_LAYOUTS),$(ECO2_LOGS)/gds_top.log)
	@tail -n 1 $(ECO2_LOGS)/gds_top.log

# ------------------------------------------------------------------------------
# Checks of the patched sources and netlist
# ------------------------------------------------------------------------------

eco2-equiv: $(ECO2_LINK)/final.odb $(ECO2_LINK)/synth.v
	@echo "[eco2] equivalence of $(ECO2_LINK)/final.v with the patched RTL"
	@LEVEL=dfr_link BUILD=$(ECO2_LINK) RTL_FILES="$(ECO2_RTL)" $(EQUIV) dfr_link $(ECO2_LINK)/final.v \
	    > $(ECO2_LOGS)/equiv.log 2>&1 || $(fail) $(ECO2_LOGS)/equiv.log
	@tail -n 1 $(ECO2_LOGS)/equiv.log

# Sign-off groups that need only the sources, for both ECO configurations
ECO2_FRONT_LINK ?= lock,design,bench,coverage,mutants
ECO2_FRONT_TOP  ?= lock,design,bench

eco2-front: $(ECO2_SOURCES)/.applied
	@echo "[eco2] sign-off: dfr_link_eco2 $(ECO2_FRONT_LINK), dfr_top_eco2 $(ECO2_FRONT_TOP)"
	@signoff run -j $(THREADS) signoff/dfr_top_eco2.toml --only $(ECO2_FRONT_TOP) \
	    --out build/signoff/dfr_top_eco2.front > $(ECO2_LOGS)/front_top.log 2>&1 & top=$$!; \
	signoff run -j $(THREADS) signoff/dfr_link_eco2.toml --only $(ECO2_FRONT_LINK) \
	    --out build/signoff/dfr_link_eco2.front > $(ECO2_LOGS)/front_link.log 2>&1; link=$$?; \
	wait $$top; top=$$?; \
	tail -n 1 $(ECO2_LOGS)/front_link.log $(ECO2_LOGS)/front_top.log; \
	test $$link -eq 0 || $(fail) $(ECO2_LOGS)/front_link.log; \
	test $$top -eq 0 || $(fail) $(ECO2_LOGS)/front_top.log

# ------------------------------------------------------------------------------
# Hand-off views of release 2.1
# ------------------------------------------------------------------------------

# The partition's views after ECO 2, with its SPEF from the flow's extraction
# as in release 2.0, and the top's views with the partition of ECO 2 inside:
# its timing model, LEF, netlist, SPEF (sign-off's extraction) and SDC, and
# its GDS merged with the changed partition. One corner a session.
HANDOFF_21      := build/handoff/2.1
HANDOFF_21_LINK := $(HANDOFF_21)/dfr_link
HANDOFF_21_TOP  := $(HANDOFF_21)/dfr_top

HANDOFF_21_LINK_VIEWS := $(foreach corner,slow typ fast,$(HANDOFF_21_LINK)/dfr_link_$(corner).spef) \
                         $(foreach mode,func shift bist,$(HANDOFF_21_LINK)/dfr_link_$(mode).sdc) \
                         $(HANDOFF_21_LINK)/dfr_link.v
HANDOFF_21_TOP_VIEWS  := $(foreach corner,slow typ fast,$(HANDOFF_21_TOP)/dfr_top_$(corner).spef \
                             $(HANDOFF_21_TOP)/dfr_top_$(corner).lib) \
                         $(foreach mode,func shift bist,$(HANDOFF_21_TOP)/dfr_top_$(mode).sdc) \
                         $(HANDOFF_21_TOP)/dfr_top.v $(HANDOFF_21_TOP)/dfr_top.lef
HANDOFF_21_COPIES     := $(HANDOFF_21_LINK)/dfr_link.gds $(HANDOFF_21_LINK)/dfr_link.lef \
                         $(foreach corner,slow typ fast,$(HANDOFF_21_LINK)/dfr_link_$(corner).lib) \
                         $(HANDOFF_21_TOP)/dfr_top.gds

.PHONY: handoff eco2-handoff
handoff: eco2-handoff
eco2-handoff: $(HANDOFF_21_LINK_VIEWS) $(HANDOFF_21_TOP_VIEWS) $(HANDOFF_21_COPIES)

$(HANDOFF_21_LINK)/dfr_link.gds: $(ECO2_LINK)/final.gds
$(HANDOFF_21_LINK)/dfr_link.lef: $(ECO2_LINK)/dfr_link.lef
$(HANDOFF_21_LINK)/dfr_link_slow.lib: $(ECO2_LINK)/dfr_link_slow.lib
$(HANDOFF_21_LINK)/dfr_link_typ.lib: $(ECO2_LINK)/dfr_link_typ.lib
$(HANDOFF_21_LINK)/dfr_link_fast.lib: $(ECO2_LINK)/dfr_link_fast.lib
$(HANDOFF_21_TOP)/dfr_top.gds: $(ECO2_TOP)/final.gds
$(HANDOFF_21_COPIES):
	@mkdir -p $(@D)
	@cp $< $@

ECO2_TOP_FLOW := flow/load.tcl flow/common.tcl flow/dfr_top/settings.tcl flow/scenes.tcl \
                 flow/extract.tcl $(wildcard constraints/dfr_top/*.sdc)

$(HANDOFF_21_LINK_VIEWS) &: $(call eco2_hashed,flow/handoff.tcl flow/spef_scale.py $(ECO2_FLOW) \
                            $(ECO2_LINK)/final.odb) | $(ECO2_LOGS)
	@echo "[eco2] hand-off views of the partition"
	@for corner in slow typ fast; do \
	    $(ECO2_LINK_ENV) CORNER=$$corner HANDOFF=$(HANDOFF_21_LINK) \
	        $(PNR) flow/handoff.tcl > $(ECO2_LOGS)/handoff_link_$$corner.log 2>&1 \
	        || { $(fail) $(ECO2_LOGS)/handoff_link_$$corner.log; exit 1; }; \
	done

$(HANDOFF_21_TOP_VIEWS) &: $(call eco2_hashed,flow/handoff.tcl flow/spef_scale.py $(ECO2_TOP_FLOW) \
                           build/dfr_top/final.odb $(ECO2_VIEWS)) | $(ECO2_LOGS)
	@echo "[eco2] hand-off views of the top"
	@for corner in slow typ fast; do \
	    LEVEL=dfr_top BUILD=build/dfr_top CORNER=$$corner HANDOFF=$(HANDOFF_21_TOP) \
	        HANDOFF_EXTRACTION=flow/extract.tcl $(ECO2_VIEW_VARS) \
	        SDC_FUNC=constraints/dfr_top/func.sdc SDC_SHIFT=constraints/dfr_top/shift.sdc \
	        SDC_BIST=constraints/dfr_top/bist.sdc \
	        $(PNR) flow/handoff.tcl > $(ECO2_LOGS)/handoff_top_$$corner.log 2>&1 \
	        || { $(fail) $(ECO2_LOGS)/handoff_top_$$corner.log; exit 1; }; \
	done

# ------------------------------------------------------------------------------
# Layout picture for the documents
# ------------------------------------------------------------------------------

# doc/layout_link.png shows the partition as ECO 2 left it; doc/layout.png,
# the top, is release 2.0's layout and comes from make doc-picture
.PHONY: eco2-doc-picture
eco2-doc-picture: $(ECO2_LINK)/final.odb | $(ECO2_LOGS)
	@echo "[eco2] picture for doc/layout_link.png"
	@PICTURE_STAGE=final PICTURE_FILE=doc/layout_link.png PICTURE_WIDTH=600 LEVEL=dfr_link BUILD=$(ECO2_LINK) \
	    QT_QPA_PLATFORM=offscreen $(LAYOUT_VIEWER) flow/picture.tcl > $(ECO2_LOGS)/doc_picture.log 2>&1 \
	    || $(fail) $(ECO2_LOGS)/doc_picture.log

# ------------------------------------------------------------------------------
# Floorplan check of the partition after ECO 2
# ------------------------------------------------------------------------------

# The partition after ECO 2 is judged with the list of spares that the ECO
# used. Both files come from make eco2-layout and are read as they are.
# The bad case is a copy of the list without the spare mux2.
FLOORPLAN_ECO2_DEF  ?= $(ECO2_LINK)/final.def
FLOORPLAN_ECO2_USED ?= $(ECO2_LINK)/spares_used.json
FLOORPLAN_UNLISTED  := $(FLOORPLAN_FINAL)/unlisted_mux

.PHONY: check-floorplan-eco2
check-floorplan-eco2:
	@mkdir -p $(FLOORPLAN_FINAL)
	@status=0; \
	echo "[dfr_link] floorplan and spare cells after ECO 2, with its used spares"; \
	python3 scripts/check_floorplan.py --level dfr_link --stage final --def $(FLOORPLAN_ECO2_DEF) \
	    --used $(FLOORPLAN_ECO2_USED) || status=1; \
	( rm -f $(FLOORPLAN_UNLISTED).log; \
	  python3 tests/cases/floorplan/unlist_spare.py --cell spare_28_mux2 \
	      $(FLOORPLAN_ECO2_USED) $(FLOORPLAN_UNLISTED).json || exit 1; \
	  python3 scripts/check_floorplan.py --level dfr_link --stage final --def $(FLOORPLAN_ECO2_DEF) \
	      --used $(FLOORPLAN_UNLISTED).json --expect-failure "spare ties" \
	      --expect-detail "spare_28_mux2 A0" > $(FLOORPLAN_UNLISTED).log; \
	  code=$$?; tail -n 1 $(FLOORPLAN_UNLISTED).log; exit $$code ) || status=1; \
	exit $$status

# ------------------------------------------------------------------------------
# ECO 2's start and the top of release 2.1
# ------------------------------------------------------------------------------
# Release 2.0's final DEFs as its release run built them (run record 020).
# ECO 2 starts from the rebuilt ones, which must equal them, and the top's
# layout of release 2.1 is release 2.0's unchanged. Sign-off's frozen check
# refuses a start equal to the final layout, so this comparison stands in
# for it at the top (signoff/pending). The bad case moves one fill cell of
# the top by one site.
RELEASE_20_LINK_DEF := 050a5fbebdc3069780bd2b1877b186667d5d2b246ed41a3d28f9340fbcdb93b0
RELEASE_20_TOP_DEF  := 0bf66106960fcea6e0dda1c846faa647407858690d5c462761b1d921d171481d
ECO2_START_MOVED    := $(CHECKS)/eco2_start/moved.def

compare_def = sum=$$(sha256sum < $(1) | cut -d' ' -f1); \
	if [ "$$sum" = "$(2)" ]; then echo "eco2 start: $(1) equals release 2.0's $(3)"; \
	else echo "eco2 start: $(1) differs from release 2.0's $(3) ($$sum)"; false; fi

check-eco2-start:
	@status=0; \
	( $(call compare_def,build/dfr_link/final.def,$(RELEASE_20_LINK_DEF),partition) ) || status=1; \
	( $(call compare_def,build/dfr_top/final.def,$(RELEASE_20_TOP_DEF),top) ) || status=1; \
	( $(call compare_def,$(ECO2_TOP)/final.def,$(RELEASE_20_TOP_DEF),top) ) || status=1; \
	exit $$status

check-eco2-start-bad:
	@mkdir -p $(dir $(ECO2_START_MOVED))
	@python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	new = re.sub(r"(- FILLER_\S+ \S+ \+ SOURCE DIST \+ PLACED \( )(\d+)", lambda m: m.group(1) + str(int(m.group(2)) + 480), text, count=1); \
	sys.exit("no fill cell found") if new == text else open(sys.argv[2], "w").write(new)' \
	    $(ECO2_TOP)/final.def $(ECO2_START_MOVED)
	@if ( $(call compare_def,$(ECO2_START_MOVED),$(RELEASE_20_TOP_DEF),top) ); then \
	    echo "eco2 start bad case: passed"; exit 1; \
	else echo "eco2 start bad case: failed as it must"; fi
