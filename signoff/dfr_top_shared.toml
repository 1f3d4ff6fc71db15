# ============================================================================
# dfr_top_shared.toml
# Sign-off settings common to the top and its ECO
# ============================================================================

# axi_clk is clk divided by two outside the block, with its rising edges on
# every other rising edge of clk, and the constraints time the two together
related_clocks = [["clk", "axi_clk"]]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# The partition's views are named by each configuration, since included
# files cannot override each other.

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/dfr_top/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dfr_top/shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/dfr_top/bist.sdc"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flip-flops and chains are inserted after the floorplan; the RTL ties the top's scan_out low"

# ----------------------------------------------------------------------------
# Sample registers on the early clock branch
# ----------------------------------------------------------------------------

[[timing.offset]]
name   = ["u_slice*.sample_data*", "u_aligner.sample_valid*", "u_aligner.sample_first*"]
reason = "the sample bus counts its output budget from the clk pin, so its registers hang on an early branch about 0.4 ns ahead of the other registers on port paths (specification, section 8)"

# ----------------------------------------------------------------------------
# Supply taps on TopMetal2 from the chip's core ring
# ----------------------------------------------------------------------------

[power]
mode = "func"
sources.VDD = [["TopMetal2", 5.0, 720.24], ["TopMetal2", 5.0, 1120.24],
               ["TopMetal2", 5828.44, 720.24], ["TopMetal2", 5828.44, 1120.24],
               ["TopMetal2", 2898.72, 1665.76]]
sources.VSS = [["TopMetal2", 5.0, 680.24], ["TopMetal2", 5.0, 1080.24],
               ["TopMetal2", 5828.44, 680.24], ["TopMetal2", 5828.44, 1080.24],
               ["TopMetal2", 2934.72, 1665.76]]

# ----------------------------------------------------------------------------
# Port budgets beyond the specification's limits (test pins, and the
# functional ports in shift mode), from the mean arrival
# ----------------------------------------------------------------------------

[[timing.port]]
name     = ["tms", "tdi", "trst_n"]
input_ns = [0.0, 10.0]

[[timing.port]]
name      = ["tdo"]
output_ns = [0.0, 10.0]

[[timing.port]]
name     = ["scan_in"]
input_ns = [0.0, 3.0]

[[timing.port]]
name      = ["scan_out"]
output_ns = [0.0, 1.0]

[[timing.port]]
name     = ["lane*", "tx_event", "s_axi_*"]
modes    = ["shift"]
input_ns = [0.0, 3.0]

# The sample bus's receivers are clocked at the clk pin in shift mode too,
# at least 1.0 ns before the mean arrival at every corner, so their hold
# counted from the mean arrival is a minimum output delay of 1.0 ns
# (constraints/dfr_top/interface.sdc).
[[timing.port]]
name      = ["sample_*"]
modes     = ["shift"]
output_ns = [1.0, 3.8]

[[timing.port]]
name      = ["s_axi_*", "irq"]
modes     = ["shift"]
output_ns = [0.0, 3.8]

[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 10

# ----------------------------------------------------------------------------
# Structure and crossings
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "byte offset inside a 32-bit register; the register map is word addressed"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latch after the sample registers' segment of each top chain, for shift hold out of their early clock branch"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset.stage"]
reason = "core reset pin, asserted asynchronously and released through its own synchronizer"

[[crossing]]
scheme = "reset"
from   = ["s_axi_aresetn"]
to     = ["u_axi_reset.stage"]
reason = "AXI reset pin, asserted asynchronously and released through its own synchronizer in axi_clk"

[[crossing]]
scheme = "reset"
from   = ["u_bist_sync.stage[1]"]
reason = "the BIST request from the TAP, synchronized into clk, holds the data paths in reset through their own synchronizers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_slice0.bist_done_out"]
reason = "BIST done of each link, a level held until bist_run falls, into the TAP's tck domain"

[[crossing]]
scheme = "qualified"
from   = ["u_slice0.bist_fail_out"]
reason = "BIST fail of each link rises no later than its done in clk and holds with it, so the TAP samples it once, one tck edge after that link's synchronized done is first 1, and both reach the MBIST data register at the same edge"
