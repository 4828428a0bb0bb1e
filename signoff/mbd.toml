include = "signoff/mbd.limits.toml"
design = "eco/eco3/design.json"
patience = 3
# clk_s6 is divided from clk_core on the block, so the two have a fixed phase
related_clocks = [["clk_core", "clk_s6"]]


# The layout build folder; another one can be judged with -D flow=FOLDER
[vars]
flow = "build/flow"

# The reference is the netlist of release 1.3's patched copy, synthesized in this build
[files]
synth = "$flow/synth/mbd.v"
def = "$flow/results/6_final.def"
gds = "$flow/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mbd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mbd_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement; the RTL ties scan_out low"

# The sub-6 framer is clocked by the forwarded clk_s6, a generated clock on its output port
[[timing.clock]]
name = "clk_s6_out"
modes = ["func"]
period_ns = 16.276
uncertainty_ns = [0.05, 0.488]

[[timing.clock]]
name = "clk_s6_out"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Scan ports in functional mode are timed to clk_core, where every chain begins and ends
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

# Shift: the tester's budget on clk_scan for every data port
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# A block with one bubble per packet must fail the workload run's sustained-rate check
[[fault]]
patch = "tests/cases/parser_bubble_eco3.patch"
fails = "bench:run/test=workload"

# A read port that scan_en does not hold off must fail the scan_enable run's held-read check
[[fault]]
patch = "tests/cases/sram_read_ungated_eco3.patch"
fails = "bench:run/test=scan_enable"

# The 1.2 drop rule, which counts an errored oversize packet in 0x36, must fail the drop_rules
# run's exact reads of 0x35 and 0x36
[[fault]]
patch = "tests/cases/drop_rule_eco2.patch"
fails = "bench:run/test=drop_rules"

# The 1.2 identity must fail the drop_rules run's read of register 0x00
[[fault]]
patch = "tests/cases/identity_eco2.patch"
fails = "bench:run/test=drop_rules"

# A scheduler that leaves out only a band at a level whose entry is 0 must fail the fade_short run
[[fault]]
patch = "tests/cases/entry_zero_only_eco3.patch"
fails = "bench:run/test=no_credit+fade+fade_short"

# A marker that may name the E-band while another is owed must fail the owed_markers run
[[fault]]
patch = "tests/cases/marker_owed_rule_eco3.patch"
fails = "bench:run/test=reset_eb+owed_markers+marker_flood"

# A marker that takes frame spare without a floor must fail the marker_flood run
[[fault]]
patch = "tests/cases/marker_floor_eco3.patch"
fails = "bench:run/test=reset_eb+owed_markers+marker_flood"

# Netlist structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches, placed where a chain passes from one domain's clock branch to another's. Each holds the shifted bit for half a clk_scan cycle and feeds only the next scan input"

[[allow]]
what = "unread_input"
names = ["mac_tkeep[0]"]
reason = "tkeep is read on the last beat only, where it must be contiguous from bit 0 with at least one bit set. Bit 0 is then always 1, and the byte count follows from the highest bit set"

# Crossings
# The shift mode is not searched, because clk_scan clocks every domain there. The reset ports
# therefore have no entry of their own in it, since one would match nothing.
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n", "rst_mac_n", "rst_eb_n", "rst_ring_n"]
reason = "reset ports, which may change at any time. Each reaches only the first stage of its own domain's synchronizer, whose output is used as a synchronous reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.write_gray", "u_ingress.record_write_gray", "u_ingress.read_gray", "u_ingress.record_read_gray", "u_egress_eb.write_gray", "u_egress_eb.taken_gray"]
gated_by = ["u_ingress.*_reset_pending", "u_ingress.*_reset_request", "u_ingress.u_*_reset_*_sync.stage[1]", "u_ingress.u_*_down_sync.stage[1]", "u_egress_eb.u_status_handshake.*_reset_pending", "u_egress_eb.u_status_handshake.*_reset_request", "u_egress_eb.u_status_handshake.u_*_reset_*_sync.stage[1]", "u_egress_eb.u_status_handshake.u_*_down_sync.stage[1]"]
reason = "Gray-coded FIFO pointers, one bit changing per step, each bit through a two-flop synchronizer under a 2 ns maximum delay, whose stages clear while its side is in reset by the FIFO's reset handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_clocking.u_eb_reset_sync.stage[1]"]
to = ["u_egress_eb.u_band_down_sync.stage"]
reason = "the synchronized E-band reset, retimed into clk_core as the scheduler's band down, a level that lasts at least four clk_eb cycles"

# A reset reaches the other side of each two-clock FIFO and handshake only through its reset
# handshake: a reset request, its acknowledge (the other side's synchronized copy of the request)
# and a down flag.
[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.mac_reset_request", "u_ingress.mac_down", "u_ingress.u_mac_reset_request_sync.stage[1]", "u_ingress.core_reset_request", "u_ingress.core_down", "u_ingress.u_core_reset_request_sync.stage[1]", "u_egress_eb.u_status_handshake.source_reset_request", "u_egress_eb.u_status_handshake.source_down", "u_egress_eb.u_status_handshake.u_source_reset_request_sync.stage[1]", "u_egress_eb.u_status_handshake.destination_reset_request", "u_egress_eb.u_status_handshake.destination_down", "u_egress_eb.u_status_handshake.u_destination_reset_request_sync.stage[1]", "u_ring_node.u_*_handshake.source_reset_request", "u_ring_node.u_*_handshake.source_down", "u_ring_node.u_*_handshake.u_source_reset_request_sync.stage[1]", "u_ring_node.u_*_handshake.destination_reset_request", "u_ring_node.u_*_handshake.destination_down", "u_ring_node.u_*_handshake.u_destination_reset_request_sync.stage[1]"]
reason = "reset handshake levels. A reset request is held until its acknowledge has been seen, the acknowledge until the request falls, and the down flag from the reset until the request is acknowledged, so a reset of any length is seen. A missed fall of a down flag only keeps the other side in reset longer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.core_busy", "u_ingress.packet_open"]
reason = "single-bit levels of the ingress FIFO (core side in reset, MAC side in a packet), each held for many cycles"

[[crossing]]
scheme = "synchroniser"
from = ["u_egress_eb.u_status_handshake.request", "u_egress_eb.u_status_handshake.acknowledge"]
gated_by = ["u_egress_eb.u_status_handshake.*_reset_pending", "u_egress_eb.u_status_handshake.*_reset_request", "u_egress_eb.u_status_handshake.u_*_reset_*_sync.stage[1]", "u_egress_eb.u_status_handshake.u_*_down_sync.stage[1]"]
reason = "toggle request and acknowledge of the E-band status handshake, each flipped once per transfer and held until answered"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.u_request_handshake.request", "u_ring_node.u_request_handshake.acknowledge", "u_ring_node.u_response_handshake.request", "u_ring_node.u_response_handshake.acknowledge"]
gated_by = ["u_ring_node.u_*_handshake.*_reset_pending", "u_ring_node.u_*_handshake.*_reset_request", "u_ring_node.u_*_handshake.u_*_reset_*_sync.stage[1]", "u_ring_node.u_*_handshake.u_*_down_sync.stage[1]"]
reason = "toggle request and acknowledge of the counter handshakes, each flipped once per transfer and held until answered"

[[crossing]]
scheme = "qualified"
from = ["u_ingress.record_memory"]
to = ["u_ingress.head"]
reason = "packet-end records, written in clk_mac and read into the head register only once the record write pointer has crossed, so the entry is stable"

[[crossing]]
scheme = "qualified"
from = ["u_egress_eb.u_status_handshake.held_data", "u_ring_node.u_request_handshake.held_data", "u_ring_node.u_response_handshake.held_data"]
reason = "handshake bundles, held by the source from its request toggle until the acknowledge and loaded only when the synchronized request changes"

[[crossing]]
scheme = "static"
from = ["u_ring_node.g_table[*].eb_entry", "u_ring_node.g_table[*].s6_entry"]
reason = "payload tables, quasi-static ring registers written only while their level is not in use and read in clk_core at a reload, under a 2 ns maximum delay"

# Hand-off views committed in views/, against those of the last hand-off build
[[rebuilt]]
committed = "views/*.lef"
built = "$flow/handoff/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "$flow/handoff/*.lib"

# Static IR drop: fed only where the chip's TopMetal2 straps cross the TopMetal1 stripes, at an
# assumed strap pitch of 100 um. Written by
#   python3 scripts/power_sources.py build/flow/results/6_final.def --pitch 100 --offset 25
[power]
sources.VDD = [
  ["TopMetal1", 37.60, 25.00], ["TopMetal1", 113.20, 25.00], ["TopMetal1", 188.80, 25.00], ["TopMetal1", 264.40, 25.00],
  ["TopMetal1", 340.00, 25.00], ["TopMetal1", 415.60, 25.00], ["TopMetal1", 491.20, 25.00], ["TopMetal1", 566.80, 25.00],
  ["TopMetal1", 642.40, 25.00], ["TopMetal1", 718.00, 25.00], ["TopMetal1", 793.60, 25.00], ["TopMetal1", 869.20, 25.00],
  ["TopMetal1", 944.80, 25.00], ["TopMetal1", 1020.40, 25.00], ["TopMetal1", 1096.00, 25.00], ["TopMetal1", 1171.60, 25.00],
  ["TopMetal1", 1247.20, 25.00], ["TopMetal1", 1322.80, 25.00], ["TopMetal1", 1398.40, 25.00], ["TopMetal1", 1474.00, 25.00],
  ["TopMetal1", 1549.60, 25.00], ["TopMetal1", 1625.20, 25.00], ["TopMetal1", 1700.80, 25.00], ["TopMetal1", 1776.40, 25.00],
  ["TopMetal1", 1852.00, 25.00], ["TopMetal1", 1927.60, 25.00], ["TopMetal1", 2003.20, 25.00], ["TopMetal1", 2078.80, 25.00],
  ["TopMetal1", 2154.40, 25.00], ["TopMetal1", 2230.00, 25.00], ["TopMetal1", 2305.60, 25.00], ["TopMetal1", 2381.20, 25.00],
  ["TopMetal1", 2456.80, 25.00], ["TopMetal1", 2532.40, 25.00], ["TopMetal1", 37.60, 125.00], ["TopMetal1", 113.20, 125.00],
  ["TopMetal1", 188.80, 125.00], ["TopMetal1", 264.40, 125.00], ["TopMetal1", 340.00, 125.00], ["TopMetal1", 415.60, 125.00],
  ["TopMetal1", 491.20, 125.00], ["TopMetal1", 566.80, 125.00], ["TopMetal1", 642.40, 125.00], ["TopMetal1", 718.00, 125.00],
  ["TopMetal1", 793.60, 125.00], ["TopMetal1", 869.20, 125.00], ["TopMetal1", 944.80, 125.00], ["TopMetal1", 1020.40, 125.00],
  ["TopMetal1", 1096.00, 125.00], ["TopMetal1", 1171.60, 125.00], ["TopMetal1", 1247.20, 125.00], ["TopMetal1", 1322.80, 125.00],
  ["TopMetal1", 1398.40, 125.00], ["TopMetal1", 1474.00, 125.00], ["TopMetal1", 1549.60, 125.00], ["TopMetal1", 1625.20, 125.00],
  ["TopMetal1", 1700.80, 125.00], ["TopMetal1", 1776.40, 125.00], ["TopMetal1", 1852.00, 125.00], ["TopMetal1", 1927.60, 125.00],
  ["TopMetal1", 2003.20, 125.00], ["TopMetal1", 2078.80, 125.00], ["TopMetal1", 2154.40, 125.00], ["TopMetal1", 2230.00, 125.00],
  ["TopMetal1", 2305.60, 125.00], ["TopMetal1", 2381.20, 125.00], ["TopMetal1", 2456.80, 125.00], ["TopMetal1", 2532.40, 125.00],
  ["TopMetal1", 37.60, 225.00], ["TopMetal1", 113.20, 225.00], ["TopMetal1", 188.80, 225.00], ["TopMetal1", 264.40, 225.00],
  ["TopMetal1", 340.00, 225.00], ["TopMetal1", 415.60, 225.00], ["TopMetal1", 491.20, 225.00], ["TopMetal1", 566.80, 225.00],
  ["TopMetal1", 642.40, 225.00], ["TopMetal1", 718.00, 225.00], ["TopMetal1", 793.60, 225.00], ["TopMetal1", 869.20, 225.00],
  ["TopMetal1", 944.80, 225.00], ["TopMetal1", 1020.40, 225.00], ["TopMetal1", 1096.00, 225.00], ["TopMetal1", 1171.60, 225.00],
  ["TopMetal1", 1247.20, 225.00], ["TopMetal1", 1322.80, 225.00], ["TopMetal1", 1398.40, 225.00], ["TopMetal1", 1474.00, 225.00],
  ["TopMetal1", 1549.60, 225.00], ["TopMetal1", 1625.20, 225.00], ["TopMetal1", 1700.80, 225.00], ["TopMetal1", 1776.40, 225.00],
  ["TopMetal1", 1852.00, 225.00], ["TopMetal1", 1927.60, 225.00], ["TopMetal1", 2003.20, 225.00], ["TopMetal1", 2078.80, 225.00],
  ["TopMetal1", 2154.40, 225.00], ["TopMetal1", 2230.00, 225.00], ["TopMetal1", 2305.60, 225.00], ["TopMetal1", 2381.20, 225.00],
  ["TopMetal1", 2456.80, 225.00], ["TopMetal1", 2532.40, 225.00], ["TopMetal1", 37.60, 325.00], ["TopMetal1", 113.20, 325.00],
  ["TopMetal1", 188.80, 325.00], ["TopMetal1", 264.40, 325.00], ["TopMetal1", 340.00, 325.00], ["TopMetal1", 415.60, 325.00],
  ["TopMetal1", 491.20, 325.00], ["TopMetal1", 566.80, 325.00], ["TopMetal1", 642.40, 325.00], ["TopMetal1", 718.00, 325.00],
  ["TopMetal1", 793.60, 325.00], ["TopMetal1", 869.20, 325.00], ["TopMetal1", 944.80, 325.00], ["TopMetal1", 1020.40, 325.00],
  ["TopMetal1", 1096.00, 325.00], ["TopMetal1", 1171.60, 325.00], ["TopMetal1", 1247.20, 325.00], ["TopMetal1", 1322.80, 325.00],
  ["TopMetal1", 1398.40, 325.00], ["TopMetal1", 1474.00, 325.00], ["TopMetal1", 1549.60, 325.00], ["TopMetal1", 1625.20, 325.00],
  ["TopMetal1", 1700.80, 325.00], ["TopMetal1", 1776.40, 325.00], ["TopMetal1", 1852.00, 325.00], ["TopMetal1", 1927.60, 325.00],
  ["TopMetal1", 2003.20, 325.00], ["TopMetal1", 2078.80, 325.00], ["TopMetal1", 2154.40, 325.00], ["TopMetal1", 2230.00, 325.00],
  ["TopMetal1", 2305.60, 325.00], ["TopMetal1", 2381.20, 325.00], ["TopMetal1", 2456.80, 325.00], ["TopMetal1", 2532.40, 325.00],
  ["TopMetal1", 37.60, 425.00], ["TopMetal1", 113.20, 425.00], ["TopMetal1", 188.80, 425.00], ["TopMetal1", 264.40, 425.00],
  ["TopMetal1", 340.00, 425.00], ["TopMetal1", 415.60, 425.00], ["TopMetal1", 491.20, 425.00], ["TopMetal1", 566.80, 425.00],
  ["TopMetal1", 642.40, 425.00], ["TopMetal1", 718.00, 425.00], ["TopMetal1", 793.60, 425.00], ["TopMetal1", 869.20, 425.00],
  ["TopMetal1", 944.80, 425.00], ["TopMetal1", 1020.40, 425.00], ["TopMetal1", 1096.00, 425.00], ["TopMetal1", 1171.60, 425.00],
  ["TopMetal1", 1247.20, 425.00], ["TopMetal1", 1322.80, 425.00], ["TopMetal1", 1398.40, 425.00], ["TopMetal1", 1474.00, 425.00],
  ["TopMetal1", 1549.60, 425.00], ["TopMetal1", 1625.20, 425.00], ["TopMetal1", 1700.80, 425.00], ["TopMetal1", 1776.40, 425.00],
  ["TopMetal1", 1852.00, 425.00], ["TopMetal1", 1927.60, 425.00], ["TopMetal1", 2003.20, 425.00], ["TopMetal1", 2078.80, 425.00],
  ["TopMetal1", 2154.40, 425.00], ["TopMetal1", 2230.00, 425.00], ["TopMetal1", 2305.60, 425.00], ["TopMetal1", 2381.20, 425.00],
  ["TopMetal1", 2456.80, 425.00], ["TopMetal1", 2532.40, 425.00], ["TopMetal1", 37.60, 525.00], ["TopMetal1", 113.20, 525.00],
  ["TopMetal1", 188.80, 525.00], ["TopMetal1", 264.40, 525.00], ["TopMetal1", 340.00, 525.00], ["TopMetal1", 415.60, 525.00],
  ["TopMetal1", 491.20, 525.00], ["TopMetal1", 566.80, 525.00], ["TopMetal1", 642.40, 525.00], ["TopMetal1", 718.00, 525.00],
  ["TopMetal1", 793.60, 525.00], ["TopMetal1", 869.20, 525.00], ["TopMetal1", 944.80, 525.00], ["TopMetal1", 1020.40, 525.00],
  ["TopMetal1", 1096.00, 525.00], ["TopMetal1", 1171.60, 525.00], ["TopMetal1", 1247.20, 525.00], ["TopMetal1", 1322.80, 525.00],
  ["TopMetal1", 1398.40, 525.00], ["TopMetal1", 1474.00, 525.00], ["TopMetal1", 1549.60, 525.00], ["TopMetal1", 1625.20, 525.00],
  ["TopMetal1", 1700.80, 525.00], ["TopMetal1", 1776.40, 525.00], ["TopMetal1", 1852.00, 525.00], ["TopMetal1", 1927.60, 525.00],
  ["TopMetal1", 2003.20, 525.00], ["TopMetal1", 2078.80, 525.00], ["TopMetal1", 2154.40, 525.00], ["TopMetal1", 2230.00, 525.00],
  ["TopMetal1", 2305.60, 525.00], ["TopMetal1", 2381.20, 525.00], ["TopMetal1", 2456.80, 525.00], ["TopMetal1", 2532.40, 525.00],
  ["TopMetal1", 37.60, 625.00], ["TopMetal1", 113.20, 625.00], ["TopMetal1", 188.80, 625.00], ["TopMetal1", 264.40, 625.00],
  ["TopMetal1", 340.00, 625.00], ["TopMetal1", 415.60, 625.00], ["TopMetal1", 491.20, 625.00], ["TopMetal1", 566.80, 625.00],
  ["TopMetal1", 642.40, 625.00], ["TopMetal1", 718.00, 625.00], ["TopMetal1", 793.60, 625.00], ["TopMetal1", 869.20, 625.00],
  ["TopMetal1", 944.80, 625.00], ["TopMetal1", 1020.40, 625.00], ["TopMetal1", 1096.00, 625.00], ["TopMetal1", 1171.60, 625.00],
  ["TopMetal1", 1247.20, 625.00], ["TopMetal1", 1322.80, 625.00], ["TopMetal1", 1398.40, 625.00], ["TopMetal1", 1474.00, 625.00],
  ["TopMetal1", 1549.60, 625.00], ["TopMetal1", 1625.20, 625.00], ["TopMetal1", 1700.80, 625.00], ["TopMetal1", 1776.40, 625.00],
  ["TopMetal1", 1852.00, 625.00], ["TopMetal1", 1927.60, 625.00], ["TopMetal1", 2003.20, 625.00], ["TopMetal1", 2078.80, 625.00],
  ["TopMetal1", 2154.40, 625.00], ["TopMetal1", 2230.00, 625.00], ["TopMetal1", 2305.60, 625.00], ["TopMetal1", 2381.20, 625.00],
  ["TopMetal1", 2456.80, 625.00], ["TopMetal1", 2532.40, 625.00], ["TopMetal1", 37.60, 725.00], ["TopMetal1", 113.20, 725.00],
  ["TopMetal1", 188.80, 725.00], ["TopMetal1", 264.40, 725.00], ["TopMetal1", 340.00, 725.00], ["TopMetal1", 415.60, 725.00],
  ["TopMetal1", 491.20, 725.00], ["TopMetal1", 566.80, 725.00], ["TopMetal1", 642.40, 725.00], ["TopMetal1", 718.00, 725.00],
  ["TopMetal1", 793.60, 725.00], ["TopMetal1", 869.20, 725.00], ["TopMetal1", 944.80, 725.00], ["TopMetal1", 1020.40, 725.00],
  ["TopMetal1", 1096.00, 725.00], ["TopMetal1", 1171.60, 725.00], ["TopMetal1", 1247.20, 725.00], ["TopMetal1", 1322.80, 725.00],
  ["TopMetal1", 1398.40, 725.00], ["TopMetal1", 1474.00, 725.00], ["TopMetal1", 1549.60, 725.00], ["TopMetal1", 1625.20, 725.00],
  ["TopMetal1", 1700.80, 725.00], ["TopMetal1", 1776.40, 725.00], ["TopMetal1", 1852.00, 725.00], ["TopMetal1", 1927.60, 725.00],
  ["TopMetal1", 2003.20, 725.00], ["TopMetal1", 2078.80, 725.00], ["TopMetal1", 2154.40, 725.00], ["TopMetal1", 2230.00, 725.00],
  ["TopMetal1", 2305.60, 725.00], ["TopMetal1", 2381.20, 725.00], ["TopMetal1", 2456.80, 725.00], ["TopMetal1", 2532.40, 725.00],
  ["TopMetal1", 37.60, 825.00], ["TopMetal1", 113.20, 825.00], ["TopMetal1", 188.80, 825.00], ["TopMetal1", 264.40, 825.00],
  ["TopMetal1", 340.00, 825.00], ["TopMetal1", 415.60, 825.00], ["TopMetal1", 491.20, 825.00], ["TopMetal1", 566.80, 825.00],
  ["TopMetal1", 642.40, 825.00], ["TopMetal1", 718.00, 825.00], ["TopMetal1", 793.60, 825.00], ["TopMetal1", 869.20, 825.00],
  ["TopMetal1", 944.80, 825.00], ["TopMetal1", 1020.40, 825.00], ["TopMetal1", 1096.00, 825.00], ["TopMetal1", 1171.60, 825.00],
  ["TopMetal1", 1247.20, 825.00], ["TopMetal1", 1322.80, 825.00], ["TopMetal1", 1398.40, 825.00], ["TopMetal1", 1474.00, 825.00],
  ["TopMetal1", 1549.60, 825.00], ["TopMetal1", 1625.20, 825.00], ["TopMetal1", 1700.80, 825.00], ["TopMetal1", 1776.40, 825.00],
  ["TopMetal1", 1852.00, 825.00], ["TopMetal1", 1927.60, 825.00], ["TopMetal1", 2003.20, 825.00], ["TopMetal1", 2078.80, 825.00],
  ["TopMetal1", 2154.40, 825.00], ["TopMetal1", 2230.00, 825.00], ["TopMetal1", 2305.60, 825.00], ["TopMetal1", 2381.20, 825.00],
  ["TopMetal1", 2456.80, 825.00], ["TopMetal1", 2532.40, 825.00], ["TopMetal1", 37.60, 925.00], ["TopMetal1", 113.20, 925.00],
  ["TopMetal1", 188.80, 925.00], ["TopMetal1", 264.40, 925.00], ["TopMetal1", 340.00, 925.00], ["TopMetal1", 415.60, 925.00],
  ["TopMetal1", 491.20, 925.00], ["TopMetal1", 566.80, 925.00], ["TopMetal1", 642.40, 925.00], ["TopMetal1", 718.00, 925.00],
  ["TopMetal1", 793.60, 925.00], ["TopMetal1", 869.20, 925.00], ["TopMetal1", 944.80, 925.00], ["TopMetal1", 1020.40, 925.00],
  ["TopMetal1", 1096.00, 925.00], ["TopMetal1", 1171.60, 925.00], ["TopMetal1", 1247.20, 925.00], ["TopMetal1", 1322.80, 925.00],
  ["TopMetal1", 1398.40, 925.00], ["TopMetal1", 1474.00, 925.00], ["TopMetal1", 1549.60, 925.00], ["TopMetal1", 1625.20, 925.00],
  ["TopMetal1", 1700.80, 925.00], ["TopMetal1", 1776.40, 925.00], ["TopMetal1", 1852.00, 925.00], ["TopMetal1", 1927.60, 925.00],
  ["TopMetal1", 2003.20, 925.00], ["TopMetal1", 2078.80, 925.00], ["TopMetal1", 2154.40, 925.00], ["TopMetal1", 2230.00, 925.00],
  ["TopMetal1", 2305.60, 925.00], ["TopMetal1", 2381.20, 925.00], ["TopMetal1", 2456.80, 925.00], ["TopMetal1", 2532.40, 925.00],
  ["TopMetal1", 37.60, 1025.00], ["TopMetal1", 113.20, 1025.00], ["TopMetal1", 188.80, 1025.00], ["TopMetal1", 264.40, 1025.00],
  ["TopMetal1", 340.00, 1025.00], ["TopMetal1", 415.60, 1025.00], ["TopMetal1", 491.20, 1025.00], ["TopMetal1", 566.80, 1025.00],
  ["TopMetal1", 642.40, 1025.00], ["TopMetal1", 718.00, 1025.00], ["TopMetal1", 793.60, 1025.00], ["TopMetal1", 869.20, 1025.00],
  ["TopMetal1", 944.80, 1025.00], ["TopMetal1", 1020.40, 1025.00], ["TopMetal1", 1096.00, 1025.00], ["TopMetal1", 1171.60, 1025.00],
  ["TopMetal1", 1247.20, 1025.00], ["TopMetal1", 1322.80, 1025.00], ["TopMetal1", 1398.40, 1025.00], ["TopMetal1", 1474.00, 1025.00],
  ["TopMetal1", 1549.60, 1025.00], ["TopMetal1", 1625.20, 1025.00], ["TopMetal1", 1700.80, 1025.00], ["TopMetal1", 1776.40, 1025.00],
  ["TopMetal1", 1852.00, 1025.00], ["TopMetal1", 1927.60, 1025.00], ["TopMetal1", 2003.20, 1025.00], ["TopMetal1", 2078.80, 1025.00],
  ["TopMetal1", 2154.40, 1025.00], ["TopMetal1", 2230.00, 1025.00], ["TopMetal1", 2305.60, 1025.00], ["TopMetal1", 2381.20, 1025.00],
  ["TopMetal1", 2456.80, 1025.00], ["TopMetal1", 2532.40, 1025.00], ["TopMetal1", 37.60, 1125.00], ["TopMetal1", 113.20, 1125.00],
  ["TopMetal1", 188.80, 1125.00], ["TopMetal1", 264.40, 1125.00], ["TopMetal1", 340.00, 1125.00], ["TopMetal1", 415.60, 1125.00],
  ["TopMetal1", 491.20, 1125.00], ["TopMetal1", 566.80, 1125.00], ["TopMetal1", 642.40, 1125.00], ["TopMetal1", 718.00, 1125.00],
  ["TopMetal1", 793.60, 1125.00], ["TopMetal1", 869.20, 1125.00], ["TopMetal1", 944.80, 1125.00], ["TopMetal1", 1020.40, 1125.00],
  ["TopMetal1", 1096.00, 1125.00], ["TopMetal1", 1171.60, 1125.00], ["TopMetal1", 1247.20, 1125.00], ["TopMetal1", 1322.80, 1125.00],
  ["TopMetal1", 1398.40, 1125.00], ["TopMetal1", 1474.00, 1125.00], ["TopMetal1", 1549.60, 1125.00], ["TopMetal1", 1625.20, 1125.00],
  ["TopMetal1", 1700.80, 1125.00], ["TopMetal1", 1776.40, 1125.00], ["TopMetal1", 1852.00, 1125.00], ["TopMetal1", 1927.60, 1125.00],
  ["TopMetal1", 2003.20, 1125.00], ["TopMetal1", 2078.80, 1125.00], ["TopMetal1", 2154.40, 1125.00], ["TopMetal1", 2230.00, 1125.00],
  ["TopMetal1", 2305.60, 1125.00], ["TopMetal1", 2381.20, 1125.00], ["TopMetal1", 2456.80, 1125.00], ["TopMetal1", 2532.40, 1125.00],
  ["TopMetal1", 37.60, 1225.00], ["TopMetal1", 113.20, 1225.00], ["TopMetal1", 188.80, 1225.00], ["TopMetal1", 264.40, 1225.00],
  ["TopMetal1", 340.00, 1225.00], ["TopMetal1", 415.60, 1225.00], ["TopMetal1", 491.20, 1225.00], ["TopMetal1", 566.80, 1225.00],
  ["TopMetal1", 642.40, 1225.00], ["TopMetal1", 718.00, 1225.00], ["TopMetal1", 793.60, 1225.00], ["TopMetal1", 869.20, 1225.00],
  ["TopMetal1", 944.80, 1225.00], ["TopMetal1", 1020.40, 1225.00], ["TopMetal1", 1096.00, 1225.00], ["TopMetal1", 1171.60, 1225.00],
  ["TopMetal1", 1247.20, 1225.00], ["TopMetal1", 1322.80, 1225.00], ["TopMetal1", 1398.40, 1225.00], ["TopMetal1", 1474.00, 1225.00],
  ["TopMetal1", 1549.60, 1225.00], ["TopMetal1", 1625.20, 1225.00], ["TopMetal1", 1700.80, 1225.00], ["TopMetal1", 1776.40, 1225.00],
  ["TopMetal1", 1852.00, 1225.00], ["TopMetal1", 1927.60, 1225.00], ["TopMetal1", 2003.20, 1225.00], ["TopMetal1", 2078.80, 1225.00],
  ["TopMetal1", 2154.40, 1225.00], ["TopMetal1", 2230.00, 1225.00], ["TopMetal1", 2305.60, 1225.00], ["TopMetal1", 2381.20, 1225.00],
  ["TopMetal1", 2456.80, 1225.00], ["TopMetal1", 2532.40, 1225.00], ["TopMetal1", 37.60, 1325.00], ["TopMetal1", 113.20, 1325.00],
  ["TopMetal1", 188.80, 1325.00], ["TopMetal1", 264.40, 1325.00], ["TopMetal1", 340.00, 1325.00], ["TopMetal1", 415.60, 1325.00],
  ["TopMetal1", 491.20, 1325.00], ["TopMetal1", 566.80, 1325.00], ["TopMetal1", 642.40, 1325.00], ["TopMetal1", 718.00, 1325.00],
  ["TopMetal1", 793.60, 1325.00], ["TopMetal1", 869.20, 1325.00], ["TopMetal1", 944.80, 1325.00], ["TopMetal1", 1020.40, 1325.00],
  ["TopMetal1", 1096.00, 1325.00], ["TopMetal1", 1171.60, 1325.00], ["TopMetal1", 1247.20, 1325.00], ["TopMetal1", 1322.80, 1325.00],
  ["TopMetal1", 1398.40, 1325.00], ["TopMetal1", 1474.00, 1325.00], ["TopMetal1", 1549.60, 1325.00], ["TopMetal1", 1625.20, 1325.00],
  ["TopMetal1", 1700.80, 1325.00], ["TopMetal1", 1776.40, 1325.00], ["TopMetal1", 1852.00, 1325.00], ["TopMetal1", 1927.60, 1325.00],
  ["TopMetal1", 2003.20, 1325.00], ["TopMetal1", 2078.80, 1325.00], ["TopMetal1", 2154.40, 1325.00], ["TopMetal1", 2230.00, 1325.00],
  ["TopMetal1", 2305.60, 1325.00], ["TopMetal1", 2381.20, 1325.00], ["TopMetal1", 2456.80, 1325.00], ["TopMetal1", 2532.40, 1325.00],
  ["TopMetal1", 37.60, 1425.00], ["TopMetal1", 113.20, 1425.00], ["TopMetal1", 188.80, 1425.00], ["TopMetal1", 264.40, 1425.00],
  ["TopMetal1", 340.00, 1425.00], ["TopMetal1", 415.60, 1425.00], ["TopMetal1", 491.20, 1425.00], ["TopMetal1", 566.80, 1425.00],
  ["TopMetal1", 642.40, 1425.00], ["TopMetal1", 718.00, 1425.00], ["TopMetal1", 793.60, 1425.00], ["TopMetal1", 869.20, 1425.00],
  ["TopMetal1", 944.80, 1425.00], ["TopMetal1", 1020.40, 1425.00], ["TopMetal1", 1096.00, 1425.00], ["TopMetal1", 1171.60, 1425.00],
  ["TopMetal1", 1247.20, 1425.00], ["TopMetal1", 1322.80, 1425.00], ["TopMetal1", 1398.40, 1425.00], ["TopMetal1", 1474.00, 1425.00],
  ["TopMetal1", 1549.60, 1425.00], ["TopMetal1", 1625.20, 1425.00], ["TopMetal1", 1700.80, 1425.00], ["TopMetal1", 1776.40, 1425.00],
  ["TopMetal1", 1852.00, 1425.00], ["TopMetal1", 1927.60, 1425.00], ["TopMetal1", 2003.20, 1425.00], ["TopMetal1", 2078.80, 1425.00],
  ["TopMetal1", 2154.40, 1425.00], ["TopMetal1", 2230.00, 1425.00], ["TopMetal1", 2305.60, 1425.00], ["TopMetal1", 2381.20, 1425.00],
  ["TopMetal1", 2456.80, 1425.00], ["TopMetal1", 2532.40, 1425.00], ["TopMetal1", 37.60, 1525.00], ["TopMetal1", 113.20, 1525.00],
  ["TopMetal1", 188.80, 1525.00], ["TopMetal1", 264.40, 1525.00], ["TopMetal1", 340.00, 1525.00], ["TopMetal1", 415.60, 1525.00],
  ["TopMetal1", 491.20, 1525.00], ["TopMetal1", 566.80, 1525.00], ["TopMetal1", 642.40, 1525.00], ["TopMetal1", 718.00, 1525.00],
  ["TopMetal1", 793.60, 1525.00], ["TopMetal1", 869.20, 1525.00], ["TopMetal1", 944.80, 1525.00], ["TopMetal1", 1020.40, 1525.00],
  ["TopMetal1", 1096.00, 1525.00], ["TopMetal1", 1171.60, 1525.00], ["TopMetal1", 1247.20, 1525.00], ["TopMetal1", 1322.80, 1525.00],
  ["TopMetal1", 1398.40, 1525.00], ["TopMetal1", 1474.00, 1525.00], ["TopMetal1", 1549.60, 1525.00], ["TopMetal1", 1625.20, 1525.00],
  ["TopMetal1", 1700.80, 1525.00], ["TopMetal1", 1776.40, 1525.00], ["TopMetal1", 1852.00, 1525.00], ["TopMetal1", 1927.60, 1525.00],
  ["TopMetal1", 2003.20, 1525.00], ["TopMetal1", 2078.80, 1525.00], ["TopMetal1", 2154.40, 1525.00], ["TopMetal1", 2230.00, 1525.00],
  ["TopMetal1", 2305.60, 1525.00], ["TopMetal1", 2381.20, 1525.00], ["TopMetal1", 2456.80, 1525.00], ["TopMetal1", 2532.40, 1525.00],
]
sources.VSS = [
  ["TopMetal1", 29.60, 75.00], ["TopMetal1", 105.20, 75.00], ["TopMetal1", 180.80, 75.00], ["TopMetal1", 256.40, 75.00],
  ["TopMetal1", 332.00, 75.00], ["TopMetal1", 407.60, 75.00], ["TopMetal1", 483.20, 75.00], ["TopMetal1", 558.80, 75.00],
  ["TopMetal1", 634.40, 75.00], ["TopMetal1", 710.00, 75.00], ["TopMetal1", 785.60, 75.00], ["TopMetal1", 861.20, 75.00],
  ["TopMetal1", 936.80, 75.00], ["TopMetal1", 1012.40, 75.00], ["TopMetal1", 1088.00, 75.00], ["TopMetal1", 1163.60, 75.00],
  ["TopMetal1", 1239.20, 75.00], ["TopMetal1", 1314.80, 75.00], ["TopMetal1", 1390.40, 75.00], ["TopMetal1", 1466.00, 75.00],
  ["TopMetal1", 1541.60, 75.00], ["TopMetal1", 1617.20, 75.00], ["TopMetal1", 1692.80, 75.00], ["TopMetal1", 1768.40, 75.00],
  ["TopMetal1", 1844.00, 75.00], ["TopMetal1", 1919.60, 75.00], ["TopMetal1", 1995.20, 75.00], ["TopMetal1", 2070.80, 75.00],
  ["TopMetal1", 2146.40, 75.00], ["TopMetal1", 2222.00, 75.00], ["TopMetal1", 2297.60, 75.00], ["TopMetal1", 2373.20, 75.00],
  ["TopMetal1", 2448.80, 75.00], ["TopMetal1", 2524.40, 75.00], ["TopMetal1", 29.60, 175.00], ["TopMetal1", 105.20, 175.00],
  ["TopMetal1", 180.80, 175.00], ["TopMetal1", 256.40, 175.00], ["TopMetal1", 332.00, 175.00], ["TopMetal1", 407.60, 175.00],
  ["TopMetal1", 483.20, 175.00], ["TopMetal1", 558.80, 175.00], ["TopMetal1", 634.40, 175.00], ["TopMetal1", 710.00, 175.00],
  ["TopMetal1", 785.60, 175.00], ["TopMetal1", 861.20, 175.00], ["TopMetal1", 936.80, 175.00], ["TopMetal1", 1012.40, 175.00],
  ["TopMetal1", 1088.00, 175.00], ["TopMetal1", 1163.60, 175.00], ["TopMetal1", 1239.20, 175.00], ["TopMetal1", 1314.80, 175.00],
  ["TopMetal1", 1390.40, 175.00], ["TopMetal1", 1466.00, 175.00], ["TopMetal1", 1541.60, 175.00], ["TopMetal1", 1617.20, 175.00],
  ["TopMetal1", 1692.80, 175.00], ["TopMetal1", 1768.40, 175.00], ["TopMetal1", 1844.00, 175.00], ["TopMetal1", 1919.60, 175.00],
  ["TopMetal1", 1995.20, 175.00], ["TopMetal1", 2070.80, 175.00], ["TopMetal1", 2146.40, 175.00], ["TopMetal1", 2222.00, 175.00],
  ["TopMetal1", 2297.60, 175.00], ["TopMetal1", 2373.20, 175.00], ["TopMetal1", 2448.80, 175.00], ["TopMetal1", 2524.40, 175.00],
  ["TopMetal1", 29.60, 275.00], ["TopMetal1", 105.20, 275.00], ["TopMetal1", 180.80, 275.00], ["TopMetal1", 256.40, 275.00],
  ["TopMetal1", 332.00, 275.00], ["TopMetal1", 407.60, 275.00], ["TopMetal1", 483.20, 275.00], ["TopMetal1", 558.80, 275.00],
  ["TopMetal1", 634.40, 275.00], ["TopMetal1", 710.00, 275.00], ["TopMetal1", 785.60, 275.00], ["TopMetal1", 861.20, 275.00],
  ["TopMetal1", 936.80, 275.00], ["TopMetal1", 1012.40, 275.00], ["TopMetal1", 1088.00, 275.00], ["TopMetal1", 1163.60, 275.00],
  ["TopMetal1", 1239.20, 275.00], ["TopMetal1", 1314.80, 275.00], ["TopMetal1", 1390.40, 275.00], ["TopMetal1", 1466.00, 275.00],
  ["TopMetal1", 1541.60, 275.00], ["TopMetal1", 1617.20, 275.00], ["TopMetal1", 1692.80, 275.00], ["TopMetal1", 1768.40, 275.00],
  ["TopMetal1", 1844.00, 275.00], ["TopMetal1", 1919.60, 275.00], ["TopMetal1", 1995.20, 275.00], ["TopMetal1", 2070.80, 275.00],
  ["TopMetal1", 2146.40, 275.00], ["TopMetal1", 2222.00, 275.00], ["TopMetal1", 2297.60, 275.00], ["TopMetal1", 2373.20, 275.00],
  ["TopMetal1", 2448.80, 275.00], ["TopMetal1", 2524.40, 275.00], ["TopMetal1", 29.60, 375.00], ["TopMetal1", 105.20, 375.00],
  ["TopMetal1", 180.80, 375.00], ["TopMetal1", 256.40, 375.00], ["TopMetal1", 332.00, 375.00], ["TopMetal1", 407.60, 375.00],
  ["TopMetal1", 483.20, 375.00], ["TopMetal1", 558.80, 375.00], ["TopMetal1", 634.40, 375.00], ["TopMetal1", 710.00, 375.00],
  ["TopMetal1", 785.60, 375.00], ["TopMetal1", 861.20, 375.00], ["TopMetal1", 936.80, 375.00], ["TopMetal1", 1012.40, 375.00],
  ["TopMetal1", 1088.00, 375.00], ["TopMetal1", 1163.60, 375.00], ["TopMetal1", 1239.20, 375.00], ["TopMetal1", 1314.80, 375.00],
  ["TopMetal1", 1390.40, 375.00], ["TopMetal1", 1466.00, 375.00], ["TopMetal1", 1541.60, 375.00], ["TopMetal1", 1617.20, 375.00],
  ["TopMetal1", 1692.80, 375.00], ["TopMetal1", 1768.40, 375.00], ["TopMetal1", 1844.00, 375.00], ["TopMetal1", 1919.60, 375.00],
  ["TopMetal1", 1995.20, 375.00], ["TopMetal1", 2070.80, 375.00], ["TopMetal1", 2146.40, 375.00], ["TopMetal1", 2222.00, 375.00],
  ["TopMetal1", 2297.60, 375.00], ["TopMetal1", 2373.20, 375.00], ["TopMetal1", 2448.80, 375.00], ["TopMetal1", 2524.40, 375.00],
  ["TopMetal1", 29.60, 475.00], ["TopMetal1", 105.20, 475.00], ["TopMetal1", 180.80, 475.00], ["TopMetal1", 256.40, 475.00],
  ["TopMetal1", 332.00, 475.00], ["TopMetal1", 407.60, 475.00], ["TopMetal1", 483.20, 475.00], ["TopMetal1", 558.80, 475.00],
  ["TopMetal1", 634.40, 475.00], ["TopMetal1", 710.00, 475.00], ["TopMetal1", 785.60, 475.00], ["TopMetal1", 861.20, 475.00],
  ["TopMetal1", 936.80, 475.00], ["TopMetal1", 1012.40, 475.00], ["TopMetal1", 1088.00, 475.00], ["TopMetal1", 1163.60, 475.00],
  ["TopMetal1", 1239.20, 475.00], ["TopMetal1", 1314.80, 475.00], ["TopMetal1", 1390.40, 475.00], ["TopMetal1", 1466.00, 475.00],
  ["TopMetal1", 1541.60, 475.00], ["TopMetal1", 1617.20, 475.00], ["TopMetal1", 1692.80, 475.00], ["TopMetal1", 1768.40, 475.00],
  ["TopMetal1", 1844.00, 475.00], ["TopMetal1", 1919.60, 475.00], ["TopMetal1", 1995.20, 475.00], ["TopMetal1", 2070.80, 475.00],
  ["TopMetal1", 2146.40, 475.00], ["TopMetal1", 2222.00, 475.00], ["TopMetal1", 2297.60, 475.00], ["TopMetal1", 2373.20, 475.00],
  ["TopMetal1", 2448.80, 475.00], ["TopMetal1", 2524.40, 475.00], ["TopMetal1", 29.60, 575.00], ["TopMetal1", 105.20, 575.00],
  ["TopMetal1", 180.80, 575.00], ["TopMetal1", 256.40, 575.00], ["TopMetal1", 332.00, 575.00], ["TopMetal1", 407.60, 575.00],
  ["TopMetal1", 483.20, 575.00], ["TopMetal1", 558.80, 575.00], ["TopMetal1", 634.40, 575.00], ["TopMetal1", 710.00, 575.00],
  ["TopMetal1", 785.60, 575.00], ["TopMetal1", 861.20, 575.00], ["TopMetal1", 936.80, 575.00], ["TopMetal1", 1012.40, 575.00],
  ["TopMetal1", 1088.00, 575.00], ["TopMetal1", 1163.60, 575.00], ["TopMetal1", 1239.20, 575.00], ["TopMetal1", 1314.80, 575.00],
  ["TopMetal1", 1390.40, 575.00], ["TopMetal1", 1466.00, 575.00], ["TopMetal1", 1541.60, 575.00], ["TopMetal1", 1617.20, 575.00],
  ["TopMetal1", 1692.80, 575.00], ["TopMetal1", 1768.40, 575.00], ["TopMetal1", 1844.00, 575.00], ["TopMetal1", 1919.60, 575.00],
  ["TopMetal1", 1995.20, 575.00], ["TopMetal1", 2070.80, 575.00], ["TopMetal1", 2146.40, 575.00], ["TopMetal1", 2222.00, 575.00],
  ["TopMetal1", 2297.60, 575.00], ["TopMetal1", 2373.20, 575.00], ["TopMetal1", 2448.80, 575.00], ["TopMetal1", 2524.40, 575.00],
  ["TopMetal1", 29.60, 675.00], ["TopMetal1", 105.20, 675.00], ["TopMetal1", 180.80, 675.00], ["TopMetal1", 256.40, 675.00],
  ["TopMetal1", 332.00, 675.00], ["TopMetal1", 407.60, 675.00], ["TopMetal1", 483.20, 675.00], ["TopMetal1", 558.80, 675.00],
  ["TopMetal1", 634.40, 675.00], ["TopMetal1", 710.00, 675.00], ["TopMetal1", 785.60, 675.00], ["TopMetal1", 861.20, 675.00],
  ["TopMetal1", 936.80, 675.00], ["TopMetal1", 1012.40, 675.00], ["TopMetal1", 1088.00, 675.00], ["TopMetal1", 1163.60, 675.00],
  ["TopMetal1", 1239.20, 675.00], ["TopMetal1", 1314.80, 675.00], ["TopMetal1", 1390.40, 675.00], ["TopMetal1", 1466.00, 675.00],
  ["TopMetal1", 1541.60, 675.00], ["TopMetal1", 1617.20, 675.00], ["TopMetal1", 1692.80, 675.00], ["TopMetal1", 1768.40, 675.00],
  ["TopMetal1", 1844.00, 675.00], ["TopMetal1", 1919.60, 675.00], ["TopMetal1", 1995.20, 675.00], ["TopMetal1", 2070.80, 675.00],
  ["TopMetal1", 2146.40, 675.00], ["TopMetal1", 2222.00, 675.00], ["TopMetal1", 2297.60, 675.00], ["TopMetal1", 2373.20, 675.00],
  ["TopMetal1", 2448.80, 675.00], ["TopMetal1", 2524.40, 675.00], ["TopMetal1", 29.60, 775.00], ["TopMetal1", 105.20, 775.00],
  ["TopMetal1", 180.80, 775.00], ["TopMetal1", 256.40, 775.00], ["TopMetal1", 332.00, 775.00], ["TopMetal1", 407.60, 775.00],
  ["TopMetal1", 483.20, 775.00], ["TopMetal1", 558.80, 775.00], ["TopMetal1", 634.40, 775.00], ["TopMetal1", 710.00, 775.00],
  ["TopMetal1", 785.60, 775.00], ["TopMetal1", 861.20, 775.00], ["TopMetal1", 936.80, 775.00], ["TopMetal1", 1012.40, 775.00],
  ["TopMetal1", 1088.00, 775.00], ["TopMetal1", 1163.60, 775.00], ["TopMetal1", 1239.20, 775.00], ["TopMetal1", 1314.80, 775.00],
  ["TopMetal1", 1390.40, 775.00], ["TopMetal1", 1466.00, 775.00], ["TopMetal1", 1541.60, 775.00], ["TopMetal1", 1617.20, 775.00],
  ["TopMetal1", 1692.80, 775.00], ["TopMetal1", 1768.40, 775.00], ["TopMetal1", 1844.00, 775.00], ["TopMetal1", 1919.60, 775.00],
  ["TopMetal1", 1995.20, 775.00], ["TopMetal1", 2070.80, 775.00], ["TopMetal1", 2146.40, 775.00], ["TopMetal1", 2222.00, 775.00],
  ["TopMetal1", 2297.60, 775.00], ["TopMetal1", 2373.20, 775.00], ["TopMetal1", 2448.80, 775.00], ["TopMetal1", 2524.40, 775.00],
  ["TopMetal1", 29.60, 875.00], ["TopMetal1", 105.20, 875.00], ["TopMetal1", 180.80, 875.00], ["TopMetal1", 256.40, 875.00],
  ["TopMetal1", 332.00, 875.00], ["TopMetal1", 407.60, 875.00], ["TopMetal1", 483.20, 875.00], ["TopMetal1", 558.80, 875.00],
  ["TopMetal1", 634.40, 875.00], ["TopMetal1", 710.00, 875.00], ["TopMetal1", 785.60, 875.00], ["TopMetal1", 861.20, 875.00],
  ["TopMetal1", 936.80, 875.00], ["TopMetal1", 1012.40, 875.00], ["TopMetal1", 1088.00, 875.00], ["TopMetal1", 1163.60, 875.00],
  ["TopMetal1", 1239.20, 875.00], ["TopMetal1", 1314.80, 875.00], ["TopMetal1", 1390.40, 875.00], ["TopMetal1", 1466.00, 875.00],
  ["TopMetal1", 1541.60, 875.00], ["TopMetal1", 1617.20, 875.00], ["TopMetal1", 1692.80, 875.00], ["TopMetal1", 1768.40, 875.00],
  ["TopMetal1", 1844.00, 875.00], ["TopMetal1", 1919.60, 875.00], ["TopMetal1", 1995.20, 875.00], ["TopMetal1", 2070.80, 875.00],
  ["TopMetal1", 2146.40, 875.00], ["TopMetal1", 2222.00, 875.00], ["TopMetal1", 2297.60, 875.00], ["TopMetal1", 2373.20, 875.00],
  ["TopMetal1", 2448.80, 875.00], ["TopMetal1", 2524.40, 875.00], ["TopMetal1", 29.60, 975.00], ["TopMetal1", 105.20, 975.00],
  ["TopMetal1", 180.80, 975.00], ["TopMetal1", 256.40, 975.00], ["TopMetal1", 332.00, 975.00], ["TopMetal1", 407.60, 975.00],
  ["TopMetal1", 483.20, 975.00], ["TopMetal1", 558.80, 975.00], ["TopMetal1", 634.40, 975.00], ["TopMetal1", 710.00, 975.00],
  ["TopMetal1", 785.60, 975.00], ["TopMetal1", 861.20, 975.00], ["TopMetal1", 936.80, 975.00], ["TopMetal1", 1012.40, 975.00],
  ["TopMetal1", 1088.00, 975.00], ["TopMetal1", 1163.60, 975.00], ["TopMetal1", 1239.20, 975.00], ["TopMetal1", 1314.80, 975.00],
  ["TopMetal1", 1390.40, 975.00], ["TopMetal1", 1466.00, 975.00], ["TopMetal1", 1541.60, 975.00], ["TopMetal1", 1617.20, 975.00],
  ["TopMetal1", 1692.80, 975.00], ["TopMetal1", 1768.40, 975.00], ["TopMetal1", 1844.00, 975.00], ["TopMetal1", 1919.60, 975.00],
  ["TopMetal1", 1995.20, 975.00], ["TopMetal1", 2070.80, 975.00], ["TopMetal1", 2146.40, 975.00], ["TopMetal1", 2222.00, 975.00],
  ["TopMetal1", 2297.60, 975.00], ["TopMetal1", 2373.20, 975.00], ["TopMetal1", 2448.80, 975.00], ["TopMetal1", 2524.40, 975.00],
  ["TopMetal1", 29.60, 1075.00], ["TopMetal1", 105.20, 1075.00], ["TopMetal1", 180.80, 1075.00], ["TopMetal1", 256.40, 1075.00],
  ["TopMetal1", 332.00, 1075.00], ["TopMetal1", 407.60, 1075.00], ["TopMetal1", 483.20, 1075.00], ["TopMetal1", 558.80, 1075.00],
  ["TopMetal1", 634.40, 1075.00], ["TopMetal1", 710.00, 1075.00], ["TopMetal1", 785.60, 1075.00], ["TopMetal1", 861.20, 1075.00],
  ["TopMetal1", 936.80, 1075.00], ["TopMetal1", 1012.40, 1075.00], ["TopMetal1", 1088.00, 1075.00], ["TopMetal1", 1163.60, 1075.00],
  ["TopMetal1", 1239.20, 1075.00], ["TopMetal1", 1314.80, 1075.00], ["TopMetal1", 1390.40, 1075.00], ["TopMetal1", 1466.00, 1075.00],
  ["TopMetal1", 1541.60, 1075.00], ["TopMetal1", 1617.20, 1075.00], ["TopMetal1", 1692.80, 1075.00], ["TopMetal1", 1768.40, 1075.00],
  ["TopMetal1", 1844.00, 1075.00], ["TopMetal1", 1919.60, 1075.00], ["TopMetal1", 1995.20, 1075.00], ["TopMetal1", 2070.80, 1075.00],
  ["TopMetal1", 2146.40, 1075.00], ["TopMetal1", 2222.00, 1075.00], ["TopMetal1", 2297.60, 1075.00], ["TopMetal1", 2373.20, 1075.00],
  ["TopMetal1", 2448.80, 1075.00], ["TopMetal1", 2524.40, 1075.00], ["TopMetal1", 29.60, 1175.00], ["TopMetal1", 105.20, 1175.00],
  ["TopMetal1", 180.80, 1175.00], ["TopMetal1", 256.40, 1175.00], ["TopMetal1", 332.00, 1175.00], ["TopMetal1", 407.60, 1175.00],
  ["TopMetal1", 483.20, 1175.00], ["TopMetal1", 558.80, 1175.00], ["TopMetal1", 634.40, 1175.00], ["TopMetal1", 710.00, 1175.00],
  ["TopMetal1", 785.60, 1175.00], ["TopMetal1", 861.20, 1175.00], ["TopMetal1", 936.80, 1175.00], ["TopMetal1", 1012.40, 1175.00],
  ["TopMetal1", 1088.00, 1175.00], ["TopMetal1", 1163.60, 1175.00], ["TopMetal1", 1239.20, 1175.00], ["TopMetal1", 1314.80, 1175.00],
  ["TopMetal1", 1390.40, 1175.00], ["TopMetal1", 1466.00, 1175.00], ["TopMetal1", 1541.60, 1175.00], ["TopMetal1", 1617.20, 1175.00],
  ["TopMetal1", 1692.80, 1175.00], ["TopMetal1", 1768.40, 1175.00], ["TopMetal1", 1844.00, 1175.00], ["TopMetal1", 1919.60, 1175.00],
  ["TopMetal1", 1995.20, 1175.00], ["TopMetal1", 2070.80, 1175.00], ["TopMetal1", 2146.40, 1175.00], ["TopMetal1", 2222.00, 1175.00],
  ["TopMetal1", 2297.60, 1175.00], ["TopMetal1", 2373.20, 1175.00], ["TopMetal1", 2448.80, 1175.00], ["TopMetal1", 2524.40, 1175.00],
  ["TopMetal1", 29.60, 1275.00], ["TopMetal1", 105.20, 1275.00], ["TopMetal1", 180.80, 1275.00], ["TopMetal1", 256.40, 1275.00],
  ["TopMetal1", 332.00, 1275.00], ["TopMetal1", 407.60, 1275.00], ["TopMetal1", 483.20, 1275.00], ["TopMetal1", 558.80, 1275.00],
  ["TopMetal1", 634.40, 1275.00], ["TopMetal1", 710.00, 1275.00], ["TopMetal1", 785.60, 1275.00], ["TopMetal1", 861.20, 1275.00],
  ["TopMetal1", 936.80, 1275.00], ["TopMetal1", 1012.40, 1275.00], ["TopMetal1", 1088.00, 1275.00], ["TopMetal1", 1163.60, 1275.00],
  ["TopMetal1", 1239.20, 1275.00], ["TopMetal1", 1314.80, 1275.00], ["TopMetal1", 1390.40, 1275.00], ["TopMetal1", 1466.00, 1275.00],
  ["TopMetal1", 1541.60, 1275.00], ["TopMetal1", 1617.20, 1275.00], ["TopMetal1", 1692.80, 1275.00], ["TopMetal1", 1768.40, 1275.00],
  ["TopMetal1", 1844.00, 1275.00], ["TopMetal1", 1919.60, 1275.00], ["TopMetal1", 1995.20, 1275.00], ["TopMetal1", 2070.80, 1275.00],
  ["TopMetal1", 2146.40, 1275.00], ["TopMetal1", 2222.00, 1275.00], ["TopMetal1", 2297.60, 1275.00], ["TopMetal1", 2373.20, 1275.00],
  ["TopMetal1", 2448.80, 1275.00], ["TopMetal1", 2524.40, 1275.00], ["TopMetal1", 29.60, 1375.00], ["TopMetal1", 105.20, 1375.00],
  ["TopMetal1", 180.80, 1375.00], ["TopMetal1", 256.40, 1375.00], ["TopMetal1", 332.00, 1375.00], ["TopMetal1", 407.60, 1375.00],
  ["TopMetal1", 483.20, 1375.00], ["TopMetal1", 558.80, 1375.00], ["TopMetal1", 634.40, 1375.00], ["TopMetal1", 710.00, 1375.00],
  ["TopMetal1", 785.60, 1375.00], ["TopMetal1", 861.20, 1375.00], ["TopMetal1", 936.80, 1375.00], ["TopMetal1", 1012.40, 1375.00],
  ["TopMetal1", 1088.00, 1375.00], ["TopMetal1", 1163.60, 1375.00], ["TopMetal1", 1239.20, 1375.00], ["TopMetal1", 1314.80, 1375.00],
  ["TopMetal1", 1390.40, 1375.00], ["TopMetal1", 1466.00, 1375.00], ["TopMetal1", 1541.60, 1375.00], ["TopMetal1", 1617.20, 1375.00],
  ["TopMetal1", 1692.80, 1375.00], ["TopMetal1", 1768.40, 1375.00], ["TopMetal1", 1844.00, 1375.00], ["TopMetal1", 1919.60, 1375.00],
  ["TopMetal1", 1995.20, 1375.00], ["TopMetal1", 2070.80, 1375.00], ["TopMetal1", 2146.40, 1375.00], ["TopMetal1", 2222.00, 1375.00],
  ["TopMetal1", 2297.60, 1375.00], ["TopMetal1", 2373.20, 1375.00], ["TopMetal1", 2448.80, 1375.00], ["TopMetal1", 2524.40, 1375.00],
  ["TopMetal1", 29.60, 1475.00], ["TopMetal1", 105.20, 1475.00], ["TopMetal1", 180.80, 1475.00], ["TopMetal1", 256.40, 1475.00],
  ["TopMetal1", 332.00, 1475.00], ["TopMetal1", 407.60, 1475.00], ["TopMetal1", 483.20, 1475.00], ["TopMetal1", 558.80, 1475.00],
  ["TopMetal1", 634.40, 1475.00], ["TopMetal1", 710.00, 1475.00], ["TopMetal1", 785.60, 1475.00], ["TopMetal1", 861.20, 1475.00],
  ["TopMetal1", 936.80, 1475.00], ["TopMetal1", 1012.40, 1475.00], ["TopMetal1", 1088.00, 1475.00], ["TopMetal1", 1163.60, 1475.00],
  ["TopMetal1", 1239.20, 1475.00], ["TopMetal1", 1314.80, 1475.00], ["TopMetal1", 1390.40, 1475.00], ["TopMetal1", 1466.00, 1475.00],
  ["TopMetal1", 1541.60, 1475.00], ["TopMetal1", 1617.20, 1475.00], ["TopMetal1", 1692.80, 1475.00], ["TopMetal1", 1768.40, 1475.00],
  ["TopMetal1", 1844.00, 1475.00], ["TopMetal1", 1919.60, 1475.00], ["TopMetal1", 1995.20, 1475.00], ["TopMetal1", 2070.80, 1475.00],
  ["TopMetal1", 2146.40, 1475.00], ["TopMetal1", 2222.00, 1475.00], ["TopMetal1", 2297.60, 1475.00], ["TopMetal1", 2373.20, 1475.00],
  ["TopMetal1", 2448.80, 1475.00], ["TopMetal1", 2524.40, 1475.00], ["TopMetal1", 29.60, 1575.00], ["TopMetal1", 105.20, 1575.00],
  ["TopMetal1", 180.80, 1575.00], ["TopMetal1", 256.40, 1575.00], ["TopMetal1", 332.00, 1575.00], ["TopMetal1", 407.60, 1575.00],
  ["TopMetal1", 483.20, 1575.00], ["TopMetal1", 558.80, 1575.00], ["TopMetal1", 634.40, 1575.00], ["TopMetal1", 710.00, 1575.00],
  ["TopMetal1", 785.60, 1575.00], ["TopMetal1", 861.20, 1575.00], ["TopMetal1", 936.80, 1575.00], ["TopMetal1", 1012.40, 1575.00],
  ["TopMetal1", 1088.00, 1575.00], ["TopMetal1", 1163.60, 1575.00], ["TopMetal1", 1239.20, 1575.00], ["TopMetal1", 1314.80, 1575.00],
  ["TopMetal1", 1390.40, 1575.00], ["TopMetal1", 1466.00, 1575.00], ["TopMetal1", 1541.60, 1575.00], ["TopMetal1", 1617.20, 1575.00],
  ["TopMetal1", 1692.80, 1575.00], ["TopMetal1", 1768.40, 1575.00], ["TopMetal1", 1844.00, 1575.00], ["TopMetal1", 1919.60, 1575.00],
  ["TopMetal1", 1995.20, 1575.00], ["TopMetal1", 2070.80, 1575.00], ["TopMetal1", 2146.40, 1575.00], ["TopMetal1", 2222.00, 1575.00],
  ["TopMetal1", 2297.60, 1575.00], ["TopMetal1", 2373.20, 1575.00], ["TopMetal1", 2448.80, 1575.00], ["TopMetal1", 2524.40, 1575.00],
]
