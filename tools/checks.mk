# ==============================================================================
# checks.mk
# Simulator options of the own checks
# ==============================================================================

# Threads are pinned. Netlists run from X with the kit's cell models and
# without their specify blocks.
SIM_CHECK   = $(SIM) --threads $(THREADS)
SIM_NETLIST = $(SIM_CHECK) -nospecify
