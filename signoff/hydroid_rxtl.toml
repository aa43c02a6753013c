include = "signoff/hydroid_rxtl.limits.toml"
design = "design.json"

# The build folder can be named on the command line (-D build=...) to judge another run's layout.
# The layout variant is base, or eco after the ECO stage (-D variant=eco).
[vars]
build = "build/hydroid_rxtl"
variant = "base"

# Runs of the deskew realignment, of DLLP pairs, of SKP ordered sets across a word boundary or of one or two
# SKP symbols, and of a slip that fills a deskew queue: the bench may have twelve runs at most
[[extra_bench]]
top = "hydroid_rxtl_tb"
files = ["tb/pcie_pkg.sv", "tb/ref_model.sv", "tb/axi_manager.sv", "tb/cpl_checker.sv", "tb/link_partner.sv", "tb/phy_lane.sv", "tb/ring_driver.sv", "tb/hydroid_rxtl_tb.sv"]
plusargs = ["+test=realign_symbol", "+test=realign_lost", "+test=realign_idle", "+test=realign_l0s", "+test=dllp_pair", "+test=deskew_tail_symbol", "+test=deskew_tail_lost", "+test=deskew_slip", "+test=skp_word_edge", "+test=skp_two_fast", "+test=skp_one_slow", "+test=slip_fill"]

[files]
synth = "$build/synth/hydroid_rxtl.v"
def = "$build/layout/results/ihp-sg13g2/hydroid_rxtl/$variant/6_final.def"
gds = "$build/layout/results/ihp-sg13g2/hydroid_rxtl/$variant/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["flow/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/shift.sdc"]

# Scan flops are swapped and stitched in the layout; the RTL carries the ports, with scan_out following
# scan_in only in scan mode.
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# Crossings between the asynchronous clocks

[[crossing]]
scheme = "synchroniser"
from = ["u_lane*.in_valid", "u_lane*.rd_hold", "u_lane*.rd_ptr_gray", "u_lane*.wr_ack", "u_lane*.wr_hold", "u_lane*.wr_overflow_toggle", "u_lane*.wr_ptr_gray", "u_regs.ring_ack_toggle", "u_ring.ring_req_toggle"]
reason = "elastic-buffer Gray pointers, the lane restart handshake flags, the overflow toggle and the ring request and acknowledge toggles, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2"]
reason = "core reset port: asynchronous assertion, release through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["rx_rst_n*"]
to = ["u_lane*.u_rx_reset.stage*"]
reason = "lane reset ports: asynchronous assertion, release through each lane's synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring.u_reset.stage1", "u_ring.u_reset.stage2"]
reason = "ring reset port: asynchronous assertion, release through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.stage2", "u_ring.ring_in_reset"]
reason = "each side of the ring handshake sees the other side's reset through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.ring_req_write", "u_ring.ring_req_addr", "u_ring.ring_req_wdata"]
to = ["u_regs.request_write", "u_regs.request_addr", "u_regs.request_wdata"]
reason = "ring request held stable while its toggle crosses; copied only once the synchronized toggle shows a request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.ring_ack_rdata", "u_regs.ring_ack_status"]
to = ["u_ring.work_frame"]
reason = "register answer held stable while the acknowledge toggle crosses; taken only on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_lane*.g_word[*].word"]
to = ["u_lane*.lane_word", "u_lane*.rd_last_com", "u_lane*.rd_residue", "u_lane*.rd_residue_count"]
reason = "elastic-buffer words, read only after the synchronized Gray write pointer shows them written"
