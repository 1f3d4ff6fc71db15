# ==============================================================================
# tools.mk
# Tool commands and PDK views for the flow
# ==============================================================================

# ------------------------------------------------------------------------------
# Tool commands
# ------------------------------------------------------------------------------

# One Tcl script through the router, batch, e.g. $(PNR) flow/floorplan.tcl
PNR    = laypnr -exit -no_init -no_splash -threads $(THREADS)
SYNTH  = gatesyn tools/synth.tcl
SIM    = poppy sim
EQUIV  = tools/equiv.sh

# Options of the router's own, sourced by the flow's steps by name
PNR_HOOKS = tools/hooks

# ------------------------------------------------------------------------------
# PDK views
# ------------------------------------------------------------------------------

PDK_ROOT      ?= /opt/pdk
FLOW_HOME     ?= /opt/orfs/flow
KIT           := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM          := $(KIT)/sg13g2_sram
SRAM_NAME     := RM_IHPSG13_2P_256x32_c2_bm_bist

# Cell views come from the flow's platform, which sign-off reads too. The
# kit's own technology LEF names the top via rules viaTop1Array and
# viaTop2Array (viagen56 and viagen67 there) and has another TopMetal1 pitch,
# so a DEF written against it can't be read at sign-off.
PLATFORM_DIR  := $(FLOW_HOME)/platforms/ihp-sg13g2

TECH_LEF      := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF      := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
SRAM_LEF      := $(SRAM)/lef/$(SRAM_NAME).lef
CELL_GDS      := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds
SRAM_GDS      := $(SRAM)/gds/$(SRAM_NAME).gds
CELL_VERILOG  := $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SRAM_VERILOG  := $(SRAM)/verilog/$(SRAM_NAME).v

LIB_SLOW      := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
LIB_TYP       := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
LIB_FAST      := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
SRAM_LIB_SLOW := $(SRAM)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
SRAM_LIB_TYP  := $(SRAM)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib
SRAM_LIB_FAST := $(SRAM)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib

# Cells never placed as logic; synthesis also bars the delay and scan cells
DONT_USE      := sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp sg13g2_sighold \
                 sg13g2_ebufn_* sg13g2_einvn_*
SYNTH_DONT_USE := $(DONT_USE) sg13g2_dlygate4sd* sg13g2_sdf*

export PDK_ROOT FLOW_HOME PLATFORM_DIR TECH_LEF CELL_LEF SRAM_LEF CELL_GDS SRAM_GDS CELL_VERILOG SRAM_VERILOG
export LIB_SLOW LIB_TYP LIB_FAST SRAM_LIB_SLOW SRAM_LIB_TYP SRAM_LIB_FAST
export DONT_USE SYNTH_DONT_USE PNR_HOOKS
