# macros, scan and crossings, shared by every release

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in the layout; the RTL has the ports with scan_out tied low"

# crossings in the test modes
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_smp_n", "rst_cfg_n"]
modes = ["shift", "capture"]
reason = "in test_mode the reset ports bypass the synchronizers and reach the flops directly; the tester holds them inactive through shift and capture"

[[crossing]]
scheme = "other"
from = ["axi_*", "rpt_ready"]
modes = ["capture"]
reason = "the tester holds the AXI and report inputs steady around the capture pulses; func times them"

[[crossing]]
scheme = "other"
from = ["axi_*"]
modes = ["shift"]
reason = "the tester holds the AXI inputs steady while the chains shift, and the functional paths they feed are only captured in capture; func times them"

[[crossing]]
scheme = "other"
from = ["u_cfg.*"]
modes = ["capture"]
reason = "in capture the clk_cfg flops run on clk_scan, whose pulse comes at least ten fast cycles after scan_en falls, after both OCC pulses; the paths are bounded by set_max_delay"

[[crossing]]
scheme = "other"
from = ["u_core.*", "u_front.*", "u_rst_level_core.*", "u_rst_level_smp.*"]
to = ["u_cfg.*"]
modes = ["capture"]
reason = "the clk_cfg flops take their clk_scan pulse after the OCC pulses have ended, so what they capture from the OCC domains is steady"

[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
modes = ["func", "capture"]
reason = "scan_out is read only in shift, where every chain flop is on clk_scan"

# crossings in func
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg.front_en", "u_front.clear_ack", "u_front.framing_errors_gray", "u_front.front_idle",
        "u_front.overflows_gray", "u_rst_level_smp.level", "u_sbuf.clear_request", "u_sbuf.read_ptr",
        "u_sbuf.write_ptr"]
reason = "sync_2ff on every level, handshake and one-bit symbol pointer between clk_smp and the other clocks; the 16-bit counters cross as registered Gray codes"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.taper", "u_cfg.taper_len", "u_cfg.prefix_len"]
to = ["u_front.taper_copy", "u_front.taper_len_copy", "u_front.prefix_copy"]
reason = "the front copies the taper and prefix settings through a clock gate opened once by the rise of the synchronized FRONT_EN; the settings are writable only while the front is disabled and idle"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_rst_sync_core.meta", "u_rst_sync_core.synced"]
modes = ["func"]
reason = "asserted asynchronously, released through the core reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_smp_n"]
to = ["u_rst_sync_smp.meta", "u_rst_sync_smp.synced"]
modes = ["func"]
reason = "asserted asynchronously, released through the smp reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_cfg_n"]
to = ["u_rst_sync_cfg.meta", "u_rst_sync_cfg.synced", "u_rst_sync_core.meta", "u_rst_sync_core.synced"]
modes = ["func"]
reason = "asserted asynchronously, released through the cfg synchronizer and, ANDed with rst_core_n, through the core one"

# scan stitch and word addressing
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock domain to the next; they hold the last bit of a domain for half a clk_scan cycle"

[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]"]
reason = "registers are 32-bit words at word-aligned addresses, so the interface ignores the two low address bits"
