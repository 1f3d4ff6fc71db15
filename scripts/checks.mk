# ==============================================================================
# checks.mk
# Own checks beyond sign-off, with their bad cases
# ==============================================================================

include tools/checks.mk

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
# The checks read the final views. CHECK_STAGE=placed runs them on the placed
# netlists, with parasitics estimated from the placement and ideal clocks.
CHECK_STAGE        ?= final
CHECK_THREADS      ?= 3
CHECKS             := build/checks

# CHECK_TOP names the top's sign-off configuration and design file.
CHECK_TOP          ?= dfr_top
CHECK_LINK         ?= dfr_link
DECODER_RTL        ?= rtl

CHECK_LINK_NETLIST ?= build/dfr_link/$(CHECK_STAGE).v
CHECK_TOP_NETLIST  ?= build/dfr_top/$(CHECK_STAGE).v
CHECK_SIGNOFF      ?= build/signoff
XPROP_BAD_CASE     ?= tests/cases/xprop/rvalid_unreset.json

# Flat timing reads the hand-off netlists and SPEF of each level, written
# from the final database, one extraction scaled per corner. make signoff
# builds them after both sign-off runs and before the own checks. The
# sign-off runs' parasitics are not read, because their slow and fast files
# carry the same capacitances (release run), and build/<level>/final.spef is
# one file for both corners.
HANDOFF_TOP  ?= build/handoff/dfr_top
HANDOFF_LINK ?= build/handoff/dfr_link

ifeq ($(CHECK_STAGE),placed)
FLAT_INPUTS := --top-netlist $(CHECK_TOP_NETLIST) --link-netlist $(CHECK_LINK_NETLIST) \
               --estimate build/dfr_top/placed.odb build/dfr_link/placed.odb
else
FLAT_INPUTS := --top-netlist $(HANDOFF_TOP)/dfr_top.v --link-netlist $(HANDOFF_LINK)/dfr_link.v \
               --top-spef $(HANDOFF_TOP)/dfr_top_%.spef --link-spef $(HANDOFF_LINK)/dfr_link_%.spef
endif

OWN_CHECKS := check-scan check-scan-bad check-scan-segments check-scan-segments-bad \
              check-mbist check-mbist-bad \
              check-xprop check-xprop-bad check-flat-timing check-flat-timing-bad \
              check-flat-timing-edge-bad check-flat-timing-spef-bad \
              check-ir check-ir-bad check-views check-views-bad \
              check-decoder-interval check-floorplans check-fault-benches check-fault-benches-bad

.PHONY: own-checks $(OWN_CHECKS)

# Every own check runs even when one fails, and the target fails at the end
CHECKS_ENTRY := $(firstword $(MAKEFILE_LIST))

own-checks:
	@failed=""; \
	for target in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory -f $(CHECKS_ENTRY) $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks: all passed"

$(OWN_CHECKS): THREADS = $(CHECK_THREADS)

# ------------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------------
check-scan:
	@python3 scripts/check_scan.py --level dfr_link --netlist $(CHECK_LINK_NETLIST) \
	    --sim "$(SIM_NETLIST)" --build $(CHECKS)/scan/dfr_link
	@python3 scripts/check_scan.py --level dfr_top --netlist $(CHECK_TOP_NETLIST) \
	    --link-netlist $(CHECK_LINK_NETLIST) --sim "$(SIM_NETLIST)" --build $(CHECKS)/scan/dfr_top

check-scan-bad:
	@mkdir -p $(CHECKS)/scan/swapped
	@python3 tests/cases/scan/swap_links.py $(CHECK_LINK_NETLIST) $(CHECKS)/scan/swapped/dfr_link.v
	@python3 scripts/check_scan.py --level dfr_link --netlist $(CHECKS)/scan/swapped/dfr_link.v \
	    --sim "$(SIM_NETLIST)" --build $(CHECKS)/scan/swapped --expect-failure "chain 0"

# Sample registers in one segment a chain, closed by a lockup latch, on the
# top's layout. The bad case takes one latch out of its chain.
CHECK_TOP_DEF ?= build/dfr_top/$(CHECK_STAGE).def

check-scan-segments:
	@python3 scripts/check_floorplan.py --level dfr_top --def $(CHECK_TOP_DEF)

check-scan-segments-bad:
	@mkdir -p $(CHECKS)/scan/bypassed
	@python3 tests/cases/scan/bypass_lockup.py $(CHECK_TOP_DEF) $(CHECKS)/scan/bypassed/dfr_top.def
	@python3 scripts/check_floorplan.py --level dfr_top --def $(CHECKS)/scan/bypassed/dfr_top.def \
	    --expect-failure "scan segment"

# ------------------------------------------------------------------------------
# Memory BIST through the TAP
# ------------------------------------------------------------------------------
check-mbist:
	@python3 scripts/check_mbist.py --top-netlist $(CHECK_TOP_NETLIST) \
	    --link-netlist $(CHECK_LINK_NETLIST) --sim "$(SIM_NETLIST)" --build $(CHECKS)/mbist/good

check-mbist-bad:
	@python3 scripts/check_mbist.py --top-netlist $(CHECK_TOP_NETLIST) \
	    --link-netlist $(CHECK_LINK_NETLIST) --sim "$(SIM_NETLIST)" --build $(CHECKS)/mbist/stuck \
	    --case tests/cases/mbist/stuck_bit.json --expect-failure "fail:"

# ------------------------------------------------------------------------------
# Control outputs known after reset
# ------------------------------------------------------------------------------
check-xprop:
	@python3 scripts/check_xprop.py --rtl --design $(CHECK_TOP) --sim "$(SIM_CHECK)" --build $(CHECKS)/xprop/rtl
	@python3 scripts/check_xprop.py --netlists $(CHECK_TOP_NETLIST) $(CHECK_LINK_NETLIST) \
	    --sim "$(SIM_NETLIST)" --build $(CHECKS)/xprop/netlist

check-xprop-bad:
	@python3 scripts/check_xprop.py --rtl --design $(CHECK_TOP) --sim "$(SIM_CHECK)" --build $(CHECKS)/xprop/unreset \
	    --case $(XPROP_BAD_CASE) --expect-failure "unknown s_axi_rvalid"

# ------------------------------------------------------------------------------
# Flat timing across the hierarchy
# ------------------------------------------------------------------------------
check-flat-timing:
	@python3 scripts/check_flat_timing.py $(FLAT_INPUTS) --pnr "$(PNR)" \
	    --build $(CHECKS)/flat_timing/$(CHECK_STAGE)

# A 5 ns clk period fails the core's own register-to-register setup
check-flat-timing-bad:
	@python3 scripts/check_flat_timing.py $(FLAT_INPUTS) --pnr "$(PNR)" \
	    --build $(CHECKS)/flat_timing/tight_period --case tests/cases/flat_timing/tight_period.json \
	    --expect-failure "setup slow func clk between registers"

# The lane budget put back on the mean clock arrival, which the check must
# refuse whatever the slack
check-flat-timing-edge-bad:
	@python3 scripts/check_flat_timing.py $(FLAT_INPUTS) --pnr "$(PNR)" \
	    --build $(CHECKS)/flat_timing/mean_lanes --case tests/cases/flat_timing/mean_lanes.json \
	    --expect-failure "reference slow func lanes"

# The top's SPEF without net _0001_, which u_aligner.dropped[0] drives into
# three loads, so its driver is unannotated with a wire
DROPPED_NET := $(CHECKS)/flat_timing/dropped_net

check-flat-timing-spef-bad:
	@mkdir -p $(DROPPED_NET)
	@for corner in slow fast; do \
	    python3 tests/cases/flat_timing/drop_net.py --net _0001_ \
	        $(HANDOFF_TOP)/dfr_top_$$corner.spef $(DROPPED_NET)/dfr_top_$$corner.spef || exit 1; \
	done
	@python3 scripts/check_flat_timing.py --top-netlist $(HANDOFF_TOP)/dfr_top.v \
	    --link-netlist $(HANDOFF_LINK)/dfr_link.v --top-spef $(DROPPED_NET)/dfr_top_%.spef \
	    --link-spef $(HANDOFF_LINK)/dfr_link_%.spef --pnr "$(PNR)" --build $(DROPPED_NET) \
	    --expect-failure "parasitics slow func: u_aligner.dropped[0]"

# ------------------------------------------------------------------------------
# IR drop and current density at 1.25 times peak
# ------------------------------------------------------------------------------
check-ir:
	@python3 scripts/check_ir.py --level dfr_link --run $(CHECK_SIGNOFF)/$(CHECK_LINK) \
	    --config signoff/$(CHECK_LINK).toml --maps $(CHECKS)/ir/dfr_link
	@python3 scripts/check_ir.py --level dfr_top --run $(CHECK_SIGNOFF)/$(CHECK_TOP) \
	    --config signoff/$(CHECK_TOP).toml --maps $(CHECKS)/ir/dfr_top --note doc/grid_note.rst

check-ir-bad:
	@python3 scripts/check_ir.py --level dfr_link --run tests/cases/ir/run \
	    --maps $(CHECKS)/ir/bad --expect-failure "current"

# ------------------------------------------------------------------------------
# Top's timing model against flat timing
# ------------------------------------------------------------------------------
# The hand-off views of both levels, as make handoff leaves them, with the
# SPEF of each corner as flat timing reads it
VIEWS_TOP  ?= $(HANDOFF_TOP)
VIEWS_LINK ?= $(HANDOFF_LINK)
VIEWS_FLAT  = --top-netlist $(VIEWS_TOP)/dfr_top.v --link-netlist $(VIEWS_LINK)/dfr_link.v \
              --top-spef $(VIEWS_TOP)/dfr_top_%.spef --link-spef $(VIEWS_LINK)/dfr_link_%.spef \
              --pnr "$(PNR)"

check-views:
	@python3 scripts/check_views.py --model $(VIEWS_TOP)/dfr_top_%.lib $(VIEWS_FLAT) \
	    --build $(CHECKS)/views/handoff

# A copy of the model with tx_event's setup and hold 0.5 ns too small
check-views-bad:
	@mkdir -p $(CHECKS)/views/shifted
	@for corner in slow fast; do \
	    python3 tests/cases/views/shift_arcs.py --pins tx_event --by -0.5 \
	        $(VIEWS_TOP)/dfr_top_$$corner.lib $(CHECKS)/views/shifted/dfr_top_$$corner.lib || exit 1; \
	done
	@python3 scripts/check_views.py --model $(CHECKS)/views/shifted/dfr_top_%.lib $(VIEWS_FLAT) \
	    --build $(CHECKS)/views/shifted --expect-failure "hold slow tx_event"

# ------------------------------------------------------------------------------
# Checks of other scripts
# ------------------------------------------------------------------------------
# Decoder initiation interval of 31 cycles, by its unit testbench
check-decoder-interval:
	@DECODER_RTL=$(DECODER_RTL) tests/unit/decoder/run.sh

# Utilization, channels, pins and chains of both placed levels. The placed
# views are read as they are, so that the check never starts the flow. After
# the clock tree and at the end the spare cells are checked too, with their
# clock leaves and chains, and the bad cases are copies of the final layouts.
# Every run goes ahead when one fails, and the target fails at the end.
FLOORPLAN_FINAL := $(CHECKS)/floorplan/final

# $(call final_case,LEVEL,NAME,GENERATOR AND OPTIONS,ITEM,PATTERN)
final_case = \
    ( rm -f $(FLOORPLAN_FINAL)/$(2).log; \
      python3 tests/cases/floorplan/$(3) build/$(1)/final.def $(FLOORPLAN_FINAL)/$(2).def || exit 1; \
      python3 scripts/check_floorplan.py --level $(1) --stage final --def $(FLOORPLAN_FINAL)/$(2).def \
          --expect-failure "$(4)" --expect-detail "$(5)" > $(FLOORPLAN_FINAL)/$(2).log; \
      code=$$?; tail -n 1 $(FLOORPLAN_FINAL)/$(2).log; exit $$code ) || status=1

check-floorplans:
	@mkdir -p $(FLOORPLAN_FINAL)
	@status=0; \
	python3 scripts/check_floorplan.py --level dfr_link --def build/dfr_link/placed.def || status=1; \
	python3 scripts/check_floorplan.py --level dfr_top --def build/dfr_top/placed.def || status=1; \
	python3 scripts/check_floorplan.py --expect-failure orientation --level dfr_link \
	    --def tests/cases/floorplan/flipped_sram.def --settings tests/cases/floorplan/flipped_sram.tcl || status=1; \
	for level in dfr_link dfr_top; do \
	    for stage in cts final; do \
	        echo "[$$level] floorplan and spare cells on $$stage.def"; \
	        python3 scripts/check_floorplan.py --level $$level --stage $$stage --def build/$$level/$$stage.def \
	            || status=1; \
	    done; \
	done; \
	echo "floorplan check on final layouts that must fail"; \
	$(call final_case,dfr_link,gated_clock,move_spare_clock.py --onto gate --cell spare_0_ff_0,spare clock,spare_0_ff_0 CLK behind a clock gate); \
	$(call final_case,dfr_link,long_chain,lengthen_chain.py --chain 0 --donor 1 --length 1251,spare chains,scan_in.0. holds 1251 flip-flops); \
	$(call final_case,dfr_top,sample_clock,move_spare_clock.py --onto sample --cell spare_0_ff_0,spare clock,spare_0_ff_0 CLK on the sample branch); \
	$(call final_case,dfr_top,in_channel,move_cluster.py --cluster 0 --into channel,spare keepouts,spare_0_.* in the west clock channel); \
	exit $$status

# ------------------------------------------------------------------------------
# Fault-model runs of the top testbench
# ------------------------------------------------------------------------------
# A late bist_fail at the TAP and resets asserted just before the crossing's
# edges, by models bound into the top's RTL. The bad case shows the MBIST
# register's done bits from the synchronizers, a cycle before fail.
check-fault-benches:
	@python3 scripts/check_fault_benches.py --sim "$(SIM_CHECK)" --build $(CHECKS)/fault_benches/rtl

check-fault-benches-bad:
	@python3 scripts/check_fault_benches.py --sim "$(SIM_CHECK)" --build $(CHECKS)/fault_benches/bad \
	    --case tests/cases/fault_benches/done_unqualified.json --only bist_fail_lag --expect-failure bist_fail_lag
