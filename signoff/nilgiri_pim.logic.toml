# ============================================================================
# nilgiri_pim.logic.toml  --  top-level structure and crossing entries
# ============================================================================

# axi_clk is clk divided by two outside the block. Every axi_clk edge falls on
# a clk edge with the 30 to 120 ps lag that the SDC carries, so paths between
# the two are timed as synchronous paths.
related_clocks = [["axi_clk", "clk"]]

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "scan lockup latches where a top chain changes clock branch"

[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY or SLVERR, whose low bit is 0"

# Channel controller address fields
[[allow]]
what   = "unread_input"
names  = [
  "cmd_data[14]", "cmd_data[15]", "cmd_data[16]", "cmd_data[17]", "cmd_data[18]", "cmd_data[19]", "cmd_data[20]", "cmd_data[21]",
  "cmd_data[22]", "cmd_data[23]", "cmd_data[24]", "cmd_data[25]", "cmd_data[26]", "cmd_data[27]", "cmd_data[28]", "cmd_data[29]",
  "cmd_data[30]", "cmd_data[31]", "cmd_data[32]", "cmd_data[33]", "cmd_data[34]", "cmd_data[35]", "cmd_data[36]", "cmd_data[37]",
  "cmd_data[38]", "cmd_data[39]", "cmd_data[40]", "cmd_data[41]", "cmd_data[42]", "cmd_data[43]", "cmd_data[44]", "cmd_data[45]",
  "cmd_data[46]", "cmd_data[47]", "cmd_data[48]", "cmd_data[49]", "cmd_data[50]", "cmd_data[51]", "cmd_data[52]", "cmd_data[53]",
  "cmd_data[54]", "cmd_data[55]", "cmd_data[56]", "cmd_data[57]", "cmd_data[58]", "cmd_data[59]", "cmd_data[60]", "cmd_data[61]",
  "cmd_data[62]", "cmd_data[63]",
]
reason = "reserved command bits that carry the channel controller's address fields"

[[allow]]
what   = "unread_input"
names  = ["s_axi_awprot", "s_axi_arprot"]
reason = "AXI protection attributes are accepted and ignored"

[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are word-wide, so byte address bits are ignored"

# ----------------------------------------------------------------------------
# Crossings between clk and tck
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_tap.bist_start"]
to     = ["u_mbist.u_start_sync.meta"]
reason = "START is a tck register level, and a run starts only on a rising edge of its pim_sync output"

[[crossing]]
scheme = "synchroniser"
from   = ["u_mbist.busy"]
to     = ["u_tap.u_busy_sync.meta"]
reason = "BUSY is a clk register of its own, equal to the state not being idle, and enters tck through pim_sync_tck"

[[crossing]]
scheme = "synchroniser"
from   = ["u_mbist.done"]
to     = ["u_tap.u_done_sync.meta"]
reason = "DONE is a clk register and enters tck through pim_sync_tck"

# FAIL is loaded one clk cycle before DONE rises and holds until the next
# run ends, long after DONE has fallen at that run's start.
[[crossing]]
scheme = "synchroniser"
from   = ["u_mbist.fail"]
to     = ["u_tap.g_fail_sync*"]
reason = "one pim_sync_tck a bit, read by the TAP only while the synchronised DONE is 1, when FAIL no longer changes"

# ----------------------------------------------------------------------------
# Reset pins
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
modes  = ["func", "mbist"]
from   = ["rst_n"]
to     = ["u_core_reset_sync.rst_meta_n"]
reason = "pim_reset_sync samples the pin twice in clk, and the domain resets synchronously from the second stage"

[[crossing]]
scheme = "reset"
modes  = ["func", "mbist"]
from   = ["axi_rst_n"]
to     = ["u_axi_reset_sync.rst_meta_n"]
reason = "pim_reset_sync samples the pin twice in axi_clk, and the domain resets synchronously from the second stage"

# In capture the AXI reset synchroniser runs on clk through the test clock mux
[[crossing]]
scheme = "reset"
modes  = ["capture"]
from   = ["rst_n", "axi_rst_n"]
to     = ["u_core_reset_sync.rst_meta_n", "u_axi_reset_sync.rst_meta_n"]
reason = "both reset pins are sampled twice in clk by pim_reset_sync, with no reset bypass in test"

# Synthesis encodes the TAP state one-hot, so trst_n rising near a tck edge
# with tms low could leave no state bit or two set.
[[crossing]]
scheme = "other"
modes  = ["func", "mbist"]
from   = ["trst_n"]
reason = "IEEE 1149.1 asynchronous TAP reset, released with tms high or tck stopped. The first tck edge then keeps Test-Logic-Reset, and only the synchronisers' first stages load new data"

[[crossing]]
scheme = "static"
modes  = ["capture"]
from   = ["trst_n"]
reason = "trst_n is held low through scan test, which keeps the TAP in reset"
