# ==============================================================================
# Makefile
# Build, check and sign-off entry points
# ==============================================================================

LEVEL   ?= dfr_link
BUILD   := build/$(LEVEL)
THREADS ?= 4
LOGS    := $(BUILD)/logs

include tools/tools.mk

.DEFAULT_GOAL := help
.DELETE_ON_ERROR:

# ------------------------------------------------------------------------------
# Design inputs
# ------------------------------------------------------------------------------

DESIGN    := designs/$(LEVEL).json
ifneq ($(origin RTL_FILES),command line)
RTL_FILES := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN) 2>/dev/null)
endif

SDC_DIR   := constraints/$(LEVEL)
SDC_FUNC  := $(SDC_DIR)/func.sdc
SDC_SHIFT := $(SDC_DIR)/shift.sdc
SDC_BIST  := $(SDC_DIR)/bist.sdc
SDC_FILES := $(wildcard $(SDC_DIR)/*.sdc)

SYNTH_NETLIST := $(BUILD)/synth.v

# Views of the hardened partition, read by the top
LINK_LEF      := build/dfr_link/dfr_link.lef
LINK_LIB_SLOW := build/dfr_link/dfr_link_slow.lib
LINK_LIB_TYP  := build/dfr_link/dfr_link_typ.lib
LINK_LIB_FAST := build/dfr_link/dfr_link_fast.lib

export LEVEL BUILD THREADS RTL_FILES SYNTH_NETLIST
export SDC_DIR SDC_FUNC SDC_SHIFT SDC_BIST
export LINK_LEF LINK_LIB_SLOW LINK_LIB_TYP LINK_LIB_FAST

# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------

# Stages redo when the content of an input changes, not its date. Each input
# gets a hash file that is rewritten only when the hash differs, and stages
# depend on these: $(call hashed,FILES)
HASHES := $(BUILD)/.hash
hashed  = $(foreach file,$(1),$(HASHES)/$(file).sha256)

$(HASHES)/%.sha256: % FORCE
	@mkdir -p $(@D)
	@sha256sum < $< > $@.new && if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

FORCE:

# Last lines of a failed step's log, then a failing exit: ... || $(fail) LOG
fail = sh -c 'tail -n 30 "$$0"; echo "failed, log: $$0"; exit 1'

$(LOGS):
	@mkdir -p $@

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# The top's synthesis times the partition by its slow Liberty view, so the
# partition's views are built first, whatever target starts the top.
SYNTH_INPUTS := tools/synth.tcl $(RTL_FILES) $(SDC_FILES) $(LIB_SLOW) $(SRAM_LIB_SLOW)
ifeq ($(LEVEL),dfr_top)
SYNTH_INPUTS += $(LINK_LIB_SLOW)
endif

.PHONY: synth
synth: $(SYNTH_NETLIST)

# The list itself is an input too, so a file taken out or reordered redoes it
$(HASHES)/synth.list: FORCE
	@mkdir -p $(@D)
	@echo '$(SYNTH_INPUTS)' | cmp -s - $@ || echo '$(SYNTH_INPUTS)' > $@

$(SYNTH_NETLIST): $(call hashed,$(SYNTH_INPUTS)) $(HASHES)/synth.list | $(LOGS)
	@test -n "$(RTL_FILES)" || { echo "no RTL list: $(DESIGN) is missing or has no files"; exit 1; }
	@echo "[$(LEVEL)] synthesis"
	@$(SYNTH) > $(LOGS)/synth.log 2>&1 || $(fail) $(LOGS)/synth.log
	@grep -h "FLOW-040" $(LOGS)/synth.log | sed 's/^Note: *//'

# ------------------------------------------------------------------------------
# Layout stages
# ------------------------------------------------------------------------------

-include flow/stages.mk
-include scripts/checks.mk

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# Equivalence of the flow's last netlist with the RTL, in stage order
FLOW_NETLISTS := $(foreach stage,placed cts routed final,$(wildcard $(BUILD)/$(stage).v))
EQUIV_NETLIST ?= $(lastword $(SYNTH_NETLIST) $(FLOW_NETLISTS))

.PHONY: equiv
equiv: $(SYNTH_NETLIST) | $(LOGS)
	@echo "[$(LEVEL)] equivalence of $(EQUIV_NETLIST)"
	@$(EQUIV) $(LEVEL) $(EQUIV_NETLIST) > $(LOGS)/equiv.log 2>&1 || $(fail) $(LOGS)/equiv.log
	@tail -n 1 $(LOGS)/equiv.log

# Constraints and taps before routing, on the placed layout or the netlist
EARLY_INPUT ?= $(firstword $(wildcard $(BUILD)/spares.def) $(SYNTH_NETLIST))

.PHONY: early
early: $(SYNTH_NETLIST) | $(LOGS)
	@echo "[$(LEVEL)] early sign-off on $(EARLY_INPUT)"
	@signoff run -j $(THREADS) signoff/$(LEVEL).toml --early $(EARLY_INPUT) > $(LOGS)/early.log 2>&1 || $(fail) $(LOGS)/early.log
	@tail -n 1 $(LOGS)/early.log

# Sign-off groups that need only the sources
.PHONY: front
FRONT_CHECKS ?= lock,design,bench,coverage,mutants

front: | $(LOGS)
	@echo "[$(LEVEL)] sign-off: $(FRONT_CHECKS)"
	@signoff run -j $(THREADS) signoff/$(LEVEL).toml --only $(FRONT_CHECKS) --out build/signoff/$(LEVEL).front > $(LOGS)/front.log 2>&1 || $(fail) $(LOGS)/front.log
	@tail -n 1 $(LOGS)/front.log

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

.PHONY: ci
# The top's sign-off simulates the partition by its final netlist, so the
# partition's flow runs to it first, spare cells included. The top's bench
# and mutants take longest, so they run beside the partition's chain and are
# waited for at the end. The floorplan and scan check reads the partition
# after its spare-cell stage.
ci:
	@mkdir -p build
	@$(MAKE) --no-print-directory LEVEL=dfr_link finish
	@$(MAKE) --no-print-directory LEVEL=dfr_top front > build/ci-top-front.log 2>&1 & top=$$!; \
	$(MAKE) --no-print-directory LEVEL=dfr_link front && \
	$(MAKE) --no-print-directory LEVEL=dfr_link equiv EQUIV_NETLIST=build/dfr_link/spares.v && \
	$(MAKE) --no-print-directory LEVEL=dfr_link early EARLY_INPUT=build/dfr_link/spares.def && \
	$(MAKE) --no-print-directory LEVEL=dfr_top early EARLY_INPUT=build/dfr_top/synth.v && \
	$(MAKE) --no-print-directory LEVEL=dfr_link check-floorplan check-floorplan-bad && \
	$(MAKE) --no-print-directory check-fault-benches check-fault-benches-bad; \
	chain=$$?; wait $$top; front=$$?; cat build/ci-top-front.log; \
	test $$chain -eq 0 && test $$front -eq 0

# ------------------------------------------------------------------------------
# Sign-off of both levels
# ------------------------------------------------------------------------------

# Every level to GDS, then one whole sign-off run at a time, the hand-off
# views and the own checks; every step runs even when an earlier one fails.
# The runs record their figures in runs/signoff.csv, which is committed.
.PHONY: signoff
signoff:
	@status=0; \
	$(MAKE) --no-print-directory LEVEL=dfr_link gds abstract || status=1; \
	signoff run -j $(THREADS) signoff/dfr_link.toml --record --out build/signoff/dfr_link || status=1; \
	$(MAKE) --no-print-directory LEVEL=dfr_top gds || status=1; \
	signoff run -j $(THREADS) signoff/dfr_top.toml --record --out build/signoff/dfr_top || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# ------------------------------------------------------------------------------
# Housekeeping
# ------------------------------------------------------------------------------

.PHONY: clean help
clean:
	rm -rf $(BUILD)

help:
	@echo "make synth|equiv|early|front [LEVEL=dfr_link|dfr_top] [THREADS=4]"
	@echo "make ci    source checks, partition flow to its final netlist, equivalence, early sign-off"
	@echo "make signoff    every level to GDS, whole sign-off runs, hand-off views and own checks"
	@echo "make handoff    hand-off views of both levels in build/handoff"
