# ============================================================================
# flow/eco2_start.tcl
# Slack where ECO 2 lands, on its start database
# ============================================================================

source flow/load.tcl
read_db $::env(ECO2_START)
set ::clock_tree_built 1
source flow/scenes.tcl
source flow/extract.tcl

# The fail flag and the length register of the root search, and bit 7 and
# the LINK_CONFIG bits of the read data and the register block
set report $build/eco2_start_paths.rpt
file delete -force $report
foreach pattern {u_decoder.u_chien.fail* u_decoder.u_chien.length* u_regs.cfg_rdata?7?* u_regs.am_age_limit?0?*} {
    foreach pin [get_pins -quiet $pattern/D] {
        report_checks -to $pin -path_delay min_max -fields {fanout slew cap} -digits 3 >> $report
    }
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
