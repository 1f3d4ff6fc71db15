# ============================================================================
# dfr_link_shared.toml
# Sign-off settings common to the partition and its ECO
# ============================================================================

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/dfr_link/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dfr_link/shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/dfr_link/bist.sdc"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flip-flops and chains are inserted after the floorplan; the RTL ties scan_out low"

# ----------------------------------------------------------------------------
# Port budgets of the partition, derived from the top's in the specification
# ----------------------------------------------------------------------------

[[timing.port]]
name     = ["lane*"]
input_ns = [-1.55, 1.2]

[[timing.port]]
name     = ["frame_ready", "cfg_valid", "cfg_write", "cfg_addr", "cfg_wdata", "link_id", "scan_in"]
input_ns = [0.0, 3.0]

[[timing.port]]
name      = ["rst_done", "frame_data", "frame_valid", "frame_event", "frame_error", "event_ready", "link_fault", "cfg_ack", "cfg_rdata", "bist_done", "bist_fail", "scan_out"]
output_ns = [0.0, 4.0]

[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 10

# ----------------------------------------------------------------------------
# Structure and crossings
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["cfg_wdata[9]", "cfg_wdata[10]", "cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "the register bus carries 32 bits, and the partition stores only LINK_CONFIG bits 7:0 and COUNTER_CLEAR bits 8:0"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset_sync.stage"]
reason = "core reset pin, asserted asynchronously and released through the partition's own synchronizer"
