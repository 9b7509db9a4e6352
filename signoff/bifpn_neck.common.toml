# Sign-off settings of bifpn_neck that the frozen layout and its ECO share
include = "signoff/bifpn_neck.limits.toml"
patience = 3

# Modes, all from one constraints file that reads SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["flow/bifpn_neck.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/bifpn_neck.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/bifpn_neck.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/bifpn_neck.sdc"]

# Ports that the specification's limits leave open: the memory test outputs and the idle
# scan pins outside test, every pin at the scan timing in shift and capture, and the
# drivers of clocks, resets and mode pins
[[timing.port]]
name = "mbist_*"
modes = ["func", "mbist"]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func", "mbist"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "fin_*"
modes = ["shift", "capture"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "wgt_*"
modes = ["shift", "capture"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "fout_*"
modes = ["shift", "capture"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "reg_*"
modes = ["shift", "capture"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "mbist_*"
modes = ["shift", "capture"]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "rst_*"
modes = ["shift", "capture"]
input_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "rst_*"
modes = ["func", "mbist"]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "clk_*"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "test_mode"
driver = "sg13g2_buf_4"

# SRAMs from the kit
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# The kit's main DRC deck and its density rules. The extra rule decks are left out,
# as a release run leaves them out above 10,000 cells; on the layout of runs/12
# five of the six ran clean, and the sixth had not ended after 78 minutes.
[decks]
extra_rules = false

# Supply taps: five TopMetal2 taps of each supply on the horizontal centre line, 0.5 mm apart
[power.sources]
VDD = [["TopMetal2", 808.0, 1145.0], ["TopMetal2", 1308.0, 1145.0], ["TopMetal2", 1808.0, 1145.0], ["TopMetal2", 2308.0, 1145.0], ["TopMetal2", 2808.0, 1145.0]]
VSS = [["TopMetal2", 808.0, 1175.0], ["TopMetal2", 1308.0, 1175.0], ["TopMetal2", 1808.0, 1175.0], ["TopMetal2", 2308.0, 1175.0], ["TopMetal2", 2808.0, 1175.0]]

# Scan is stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched in placement order after global placement"

# Register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bank.xfer_req", "u_ctrl_regs.xfer_ack"]
modes = ["func", "mbist"]
reason = "four-phase request and acknowledge, each through a two-flop synchronizer of the receiving clock"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bank.xfer_wr", "u_reg_bank.xfer_addr", "u_reg_bank.xfer_wdata", "u_reg_bank.xfer_stale", "u_ctrl_regs.xfer_rdata"]
modes = ["func", "mbist"]
reason = "held from before the request until the acknowledge, and read only behind the synchronized request or acknowledge"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func", "mbist"]
reason = "asserted asynchronously and released through a two-flop synchronizer of each clock that they reset; in the other clock each is sampled as a level by a two-flop synchronizer (u_reg_bank.u_sync_core_reset, u_ctrl_regs.u_sync_reg_reset)"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_reg_n"]
modes = ["shift", "capture"]
reason = "in test mode the reset synchronizers are bypassed and the tester drives both resets at the scan timing"

# Netlist structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from the register-port clock to the core clock; they are transparent while their clock is low and hold the last bit of the first domain for half a cycle"

[[allow]]
what = "unread_input"
names = ["fin_tlast", "fin_tuser[10]", "fin_tuser[11]", "fin_tuser[12]", "fin_tuser[13]", "fin_tuser[14]", "fin_tuser[15]", "wgt_tlast"]
reason = "the interface defines these AXI4-Stream fields, and the block does not need them: rows are counted from the row tag, fin_tuser[15:10] is 0 by definition, and weight blocks are sized by their header"
