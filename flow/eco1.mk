# ==============================================================================
# eco1.mk
# ECO 1, link disable, on the top's final database
# ==============================================================================

# The frozen sources stay as they are. Their patched copies, the patched
# RTL's netlist and the changed layout live in $(ECO_BUILD), and every step
# there redoes when the content of an input changes. The rules hold for
# LEVEL=dfr_top, whose final database is the start.
ECO_BUILD   := build/dfr_top_eco
ECO_SOURCES := $(ECO_BUILD)/src
ECO_LOGS    := $(ECO_BUILD)/logs
ECO_HASHES  := $(ECO_BUILD)/.hash
ECO_PATCHES := eco/rtl.patch eco/tb.patch eco/model.patch
ECO_DESIGN  := designs/dfr_top_eco.json
ECO_RTL     := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_DESIGN) 2>/dev/null)
ECO_BENCH   := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(ECO_DESIGN) 2>/dev/null)

FROZEN_SOURCES := $(sort $(wildcard rtl/*.sv tb/*.sv model/*.py model/tests/*.py))

eco_hashed = $(foreach file,$(1),$(ECO_HASHES)/$(file).sha256)

$(ECO_HASHES)/%.sha256: % FORCE
	@mkdir -p $(@D)
	@sha256sum < $< > $@.new && if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(ECO_LOGS):
	@mkdir -p $@

.PHONY: eco-sources eco-synth eco-patch eco-layout eco-gds eco-equiv eco-front

eco-sources: $(ECO_SOURCES)/.applied
eco-synth:   $(ECO_BUILD)/synth.v
eco-patch:   $(ECO_BUILD)/patch.json
eco-layout:  $(ECO_BUILD)/final.odb
eco-gds:     $(ECO_BUILD)/final.gds

# ------------------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------------------

$(ECO_SOURCES)/.applied: $(call eco_hashed,$(FROZEN_SOURCES) $(ECO_PATCHES)) | $(ECO_LOGS)
	@echo "[dfr_top_eco] frozen sources patched"
	@rm -rf $(ECO_SOURCES) && mkdir -p $(ECO_SOURCES)
	@cp -r rtl tb model $(ECO_SOURCES)/
	@for patch in $(ECO_PATCHES); do \
	    patch -p1 --no-backup-if-mismatch -d $(ECO_SOURCES) < $$patch > $(ECO_LOGS)/patch.log 2>&1 \
	        || { cat $(ECO_LOGS)/patch.log; echo "failed: $$patch"; exit 1; }; \
	done
	@touch $@

$(ECO_RTL) $(ECO_BENCH): $(ECO_SOURCES)/.applied ;

# ------------------------------------------------------------------------------
# Synthesis of the patched RTL
# ------------------------------------------------------------------------------

# The frozen synthesis script, on the patched copy. The netlist is the
# reference of sign-off's equivalence check for the ECO.
ECO_SYNTH_INPUTS := tools/synth.tcl $(ECO_RTL) $(SDC_FILES) $(LIB_SLOW) $(SRAM_LIB_SLOW) $(LINK_LIB_SLOW)

$(ECO_BUILD)/synth.v: $(call eco_hashed,$(ECO_SYNTH_INPUTS)) | $(ECO_LOGS)
	@echo "[dfr_top_eco] synthesis of the patched RTL"
	@BUILD=$(ECO_BUILD) RTL_FILES="$(ECO_RTL)" $(SYNTH) > $(ECO_LOGS)/synth.log 2>&1 \
	    || $(fail) $(ECO_LOGS)/synth.log

# ------------------------------------------------------------------------------
# Netlist patch
# ------------------------------------------------------------------------------

$(BUILD)/final.v: $(BUILD)/final.odb ;

$(ECO_BUILD)/patch.json: $(call eco_hashed,flow/eco_patch.py $(ECO_BUILD)/synth.v $(BUILD)/synth.v \
                         $(BUILD)/final.v $(LIB_SLOW)) | $(ECO_LOGS)
	@echo "[dfr_top_eco] netlist patch"
	@python3 flow/eco_patch.py --start $(BUILD)/final.v --old $(BUILD)/synth.v \
	    --new $(ECO_BUILD)/synth.v --liberty $(LIB_SLOW) --liberty $(SRAM_LIB_SLOW) \
	    --liberty $(LINK_LIB_SLOW) --out $@ --summary $(ECO_BUILD)/patch.txt \
	    > $(ECO_LOGS)/patch.log 2>&1 || $(fail) $(ECO_LOGS)/patch.log
	@tail -n 1 $(ECO_BUILD)/patch.txt

# The patch's own verification on a copy with one connection altered, which
# must fail
.PHONY: check-eco-patch-bad
check-eco-patch-bad: $(ECO_BUILD)/synth.v $(BUILD)/final.v
	@python3 tests/cases/eco_patch/run_case.py tests/cases/eco_patch/blank_select_on_blank_q.json \
	    --release $(BUILD) --new-synth $(ECO_BUILD)/synth.v --link-lib $(LINK_LIB_SLOW) \
	    --work $(ECO_BUILD)/patch_case

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

$(ECO_BUILD)/final.odb: $(call eco_hashed,flow/eco1.tcl flow/extract.tcl $(FLOW_SETTINGS) \
                        $(TIMING_SETTINGS) $(ECO_BUILD)/patch.json $(BUILD)/final.odb) | $(ECO_LOGS)
	@echo "[dfr_top_eco] ECO 1 on $(BUILD)/final.odb"
	@ECO_BUILD=$(ECO_BUILD) $(PNR) flow/eco1.tcl > $(ECO_LOGS)/eco1.log 2>&1 \
	    || $(fail) $(ECO_LOGS)/eco1.log
	@grep -h "^eco1:" $(ECO_LOGS)/eco1.log

$(ECO_BUILD)/final.gds: $(call eco_hashed,flow/gds.py $(ECO_BUILD)/final.odb $(GDS_LAYOUTS) $(GDS_LEFS)) | $(ECO_LOGS)
	@echo "[dfr_top_eco] GDS"
	@python3 flow/gds.py --def $(ECO_BUILD)/final.def --map $(LAYER_MAP) --out $@ \
	    $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --layouts ,$(GDS_LAYOUTS)) \
	    > $(ECO_LOGS)/gds.log 2>&1 || $(fail) $(ECO_LOGS)/gds.log
	@tail -n 1 $(ECO_LOGS)/gds.log

# ------------------------------------------------------------------------------
# Checks of the patched sources and netlist
# ------------------------------------------------------------------------------

eco-equiv: $(ECO_BUILD)/final.odb
	@echo "[dfr_top_eco] equivalence of $(ECO_BUILD)/final.v with the patched RTL"
	@BUILD=$(ECO_BUILD) RTL_FILES="$(ECO_RTL)" $(EQUIV) dfr_top $(ECO_BUILD)/final.v \
	    > $(ECO_LOGS)/equiv.log 2>&1 || $(fail) $(ECO_LOGS)/equiv.log
	@tail -n 1 $(ECO_LOGS)/equiv.log

eco-front: $(ECO_SOURCES)/.applied
	@echo "[dfr_top_eco] sign-off: $(FRONT_CHECKS)"
	@signoff run -j $(THREADS) signoff/dfr_top_eco.toml --only $(FRONT_CHECKS) \
	    --out build/signoff/dfr_top_eco.front > $(ECO_LOGS)/front.log 2>&1 || $(fail) $(ECO_LOGS)/front.log
	@tail -n 1 $(ECO_LOGS)/front.log

# ------------------------------------------------------------------------------
# Hand-off views of the top after the ECO
# ------------------------------------------------------------------------------

# As for the frozen top, one corner a session, with parasitics extracted as
# sign-off extracts them
ECO_HANDOFF       := build/handoff/dfr_top_eco
ECO_HANDOFF_VIEWS := $(foreach corner,slow typ fast,$(ECO_HANDOFF)/dfr_top_$(corner).spef \
                         $(ECO_HANDOFF)/dfr_top_$(corner).lib) \
                     $(foreach mode,func shift bist,$(ECO_HANDOFF)/dfr_top_$(mode).sdc) \
                     $(ECO_HANDOFF)/dfr_top.v $(ECO_HANDOFF)/dfr_top.lef

.PHONY: eco-handoff
eco-handoff: $(ECO_HANDOFF_VIEWS) $(ECO_HANDOFF)/dfr_top.gds

$(ECO_HANDOFF)/dfr_top.gds: $(ECO_BUILD)/final.gds
	@mkdir -p $(@D)
	@cp $< $@

$(ECO_HANDOFF_VIEWS) &: $(call eco_hashed,flow/handoff.tcl flow/extract.tcl flow/spef_scale.py \
                         $(FLOW_SETTINGS) $(SDC_FILES) $(ECO_BUILD)/final.odb) | $(ECO_LOGS)
	@echo "[dfr_top_eco] hand-off views"
	@for corner in slow typ fast; do \
	    CORNER=$$corner BUILD=$(ECO_BUILD) HANDOFF=$(ECO_HANDOFF) HANDOFF_EXTRACTION=flow/extract.tcl \
	        $(PNR) flow/handoff.tcl > $(ECO_LOGS)/handoff_$$corner.log 2>&1 \
	        || { $(fail) $(ECO_LOGS)/handoff_$$corner.log; exit 1; }; \
	done

# ------------------------------------------------------------------------------
# Frozen start
# ------------------------------------------------------------------------------

# The top's final DEF as the release 1.1 run built it (run record 013). The
# bad case is a copy with one cell moved by one site, which must fail.
FROZEN_START     := $(BUILD)/final.def
FROZEN_START_SUM := 72fdad539971bb04a94c8e92f4ae241dd6b6cdd489090722df98c47c0f6671e7
FROZEN_MOVED     := $(ECO_BUILD)/frozen_moved.def

compare_start = sum=$$(sha256sum < $(1) | cut -d' ' -f1); \
	if [ "$$sum" = "$(FROZEN_START_SUM)" ]; then echo "frozen start: $(1) equals release 1.1's"; \
	else echo "frozen start: $(1) differs from release 1.1's ($$sum)"; false; fi

.PHONY: check-frozen-start check-frozen-start-bad
check-frozen-start: $(BUILD)/final.odb
	@$(call compare_start,$(FROZEN_START))

check-frozen-start-bad: $(BUILD)/final.odb | $(ECO_LOGS)
	@sed '0,/^    - FILLER_0_0 sg13g2_fill_8 + SOURCE DIST + PLACED ( 30240 30240 )/s//    - FILLER_0_0 sg13g2_fill_8 + SOURCE DIST + PLACED ( 30720 30240 )/' \
	    $(FROZEN_START) > $(FROZEN_MOVED)
	@if cmp -s $(FROZEN_START) $(FROZEN_MOVED); then echo "frozen start bad case: nothing moved"; exit 1; fi
	@if ( $(call compare_start,$(FROZEN_MOVED)) ); then echo "frozen start bad case: passed"; exit 1; \
	else echo "frozen start bad case: failed as it must"; fi

# ------------------------------------------------------------------------------
# Layout picture for the documents
# ------------------------------------------------------------------------------

# doc/layout.png shows the top as ECO 1 left it
.PHONY: eco-doc-picture
eco-doc-picture: $(ECO_BUILD)/final.odb | $(ECO_LOGS)
	@echo "[dfr_top_eco] picture for doc/layout.png"
	@PICTURE_STAGE=final PICTURE_FILE=doc/layout.png PICTURE_WIDTH=1200 BUILD=$(ECO_BUILD) \
	    QT_QPA_PLATFORM=offscreen $(LAYOUT_VIEWER) flow/picture.tcl > $(ECO_LOGS)/doc_picture.log 2>&1 \
	    || $(fail) $(ECO_LOGS)/doc_picture.log
