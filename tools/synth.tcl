# ==============================================================================
# synth.tcl
# Synthesis of one level to a flat netlist
# ==============================================================================

set level   $::env(LEVEL)
set build   $::env(BUILD)
set reports $build/reports
file mkdir $reports

set_thread_count $::env(THREADS)

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# Cells first, macros last: the first library sets the units.
read_liberty $::env(LIB_SLOW)
read_liberty $::env(SRAM_LIB_SLOW)
if {$level eq "dfr_top" && [info exists ::env(LINK_LIB_SLOW)] && [file exists $::env(LINK_LIB_SLOW)]} {
    read_liberty $::env(LINK_LIB_SLOW)
}
set_dont_use $::env(SYNTH_DONT_USE)

# Without the technology LEF the library's wire load model is used, which
# more than doubles the estimate of a large block.
read_lef -tech $::env(TECH_LEF)

# ------------------------------------------------------------------------------
# Registers
# ------------------------------------------------------------------------------

# Registers keep their names, polarity and count, also where they are constant
# or equal from reset, so that sign-off's RTL comparison can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Every module keeps its border, so that each cell of the flat netlist is
# named by its module path. Optimising across borders (-across) left a third
# of the decoder's cells in no module, and its area was no smaller.
set_keep_hierarchy -all

# ------------------------------------------------------------------------------
# Sources and constraints
# ------------------------------------------------------------------------------

set sources $::env(RTL_FILES)
if {$level eq "dfr_top"} {
    read_rtl -top $level -blackbox dfr_link {*}$sources
} else {
    read_rtl -top $level {*}$sources
}

read_sdc -read_dir /opt/signoff $::env(SDC_FUNC)

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------

# The highest effort takes about two minutes on the partition against
# seconds, for 1.4% less area there (910,135 against 923,480 um2 with the
# SRAMs), which the partition's utilization limit needs.
file delete -force $build/synth_stages
synthesize -effort max -stages $build/synth_stages

write_netlist -flat -paths $build/synth.v
write_register_record $reports/synth_registers.tsv

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

report_results                    > $reports/synth_results.txt
report_cell_usage                 > $reports/synth_cells.txt
report_cell_usage -flat           > $reports/synth_cells_flat.txt
report_estimate -path_count 4     > $reports/synth_estimate.txt
report_checks -path_count 40      > $reports/synth_paths.txt
report_checks -path_count 20000 -format end > $reports/synth_endpoints.txt
report_check_types -violators     > $reports/synth_checks.txt
report_self_check                 > $reports/synth_self_check.txt
