include = "signoff/chert_epr.limits.toml"
design = "design.json"
patience = 3

# A copy of a finished layout can be judged while the flow runs again: -D final=build/release
[vars]
final = "build/chert_epr"

[files]
synth = "$final/synth.v"
def = "$final/final.def"
gds = "$final/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops, their chains and the lockup latches are put in after placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch holds the bit where a chain passes from one clock tree to the other"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "link_rst_n", "trst_n"]
modes = ["func", "mbist"]
reason = "resets are asserted asynchronously and released through each domain's own synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "link_rst_n", "trst_n"]
modes = ["shift", "capture"]
reason = "in scan modes the test-mode bit bypasses the reset synchronizers and the tester drives the resets on tck"

[[crossing]]
scheme = "static"
from = ["*"]
to = ["scan_out"]
modes = ["func", "mbist"]
reason = "the scan outputs carry data only in the scan modes, where both trees run on tck; in the functional modes nothing reads them"

[[crossing]]
scheme = "synchroniser"
from = ["u_*_adapter.u_*_fifo.write_gray", "u_*_adapter.u_*_fifo.read_gray", "u_*_adapter.core_live", "u_*_adapter.core_ack", "u_*_adapter.core_open_held", "u_*_adapter.link_live", "u_*_adapter.link_ack", "u_bank*.u_*.bist_fail", "u_bufmgr.u_*.bist_fail", "u_*_map.u_table.bist_fail", "u_mbist.busy", "u_mbist.done", "u_tap.mbist_start_toggle"]
reason = "Gray pointers of the adapters' FIFOs, the flags of the crossing handshake, the MBIST start toggle and the MBIST status; each bit enters a two-flop synchronizer of its own, and the fail flags are static once done is seen"

[[crossing]]
scheme = "qualified"
from = ["u_*_adapter.u_*_fifo.memory"]
reason = "FIFO words, read only at addresses that the synchronized write pointer shows as written"

[[crossing]]
scheme = "qualified"
from = ["u_tap.mbist_groups"]
reason = "the group enables are held while the start toggle, written after them, passes its synchronizer"
