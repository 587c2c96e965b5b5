# Speed grade 2 on the standard grade's layout, netlists and RTL
include = "signoff/fdc_top_g2.limits.toml"
design = "designs/fdc_top.json"

# POWER
# The top's test cases set the trigger period and the tag window in core
# cycles for the standard grade. At 7.143 ns the bench's camera, which keeps
# its own 10 ns clock, then misses its tag windows (STATUS.FRAMING), so the
# bench's runs stay at the standard period. Power is taken from the workload
# at grade 2's period, on the workload's cases written for that period
# (model/gen_top_cases.py --core-period 7.143).
[power]
workload = "test=workload +period_ns=7.143 +cases=tests/cases/grade2"

[vars]
slice_views = "build/fdc_slice/views"
final = "build/fdc_top/final"

# Final database and merged GDS of make top-finish
[files]
synth = "build/fdc_top/synth/fdc_top.v"
def = "$final/fdc_top.def"
gds = "$final/fdc_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/grade2/fdc_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade2/fdc_top_shift.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# Inside the partition only, but every level lists its memories
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# The top is over 10,000 cells, so its decks run as at a release: the kit's
# main rules without the extra ones, which take over an hour on this die.
[decks]
extra_rules = false

[[macro]]
name = "fdc_slice"
lef = "$slice_views/fdc_slice.lef"
gds = "$slice_views/fdc_slice.gds"
lib = { slow = "$slice_views/fdc_slice_slow.lib", typical = "$slice_views/fdc_slice_typ.lib", fast = "$slice_views/fdc_slice_fast.lib" }
# The partition's own passing grade 2 run, on the same GDS
report = "build/signoff/fdc_slice_g2/report.json"

# PORTS
[[timing.port]]
name = "clk_*"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "rst_*"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "enc_*"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]
driver = "sg13g2_buf_4"
load_ff = 20

# Shift mode keeps the functional port budgets on the 50 ns clocks
[[timing.port]]
name = "cam_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "rec_*"
modes = ["shift"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "trig_*"
modes = ["shift"]
output_ns = [0.0, 3.1]
driver = "sg13g2_buf_4"
load_ff = 20

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["enc_a", "enc_b"]
reason = "quadrature encoder pins, sampled by two flops in the core domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_cam_fifo.write_gray"]
stages = 3
reason = "camera FIFO write pointer in Gray code, one bit changes per beat. A camera reset that zeroes it arrives no earlier than the clear level, which has priority on the read side"

[[crossing]]
scheme = "synchroniser"
from = ["u_cam_fifo.read_gray"]
reason = "camera FIFO read pointer in Gray code, one bit changes per pop. A core reset that zeroes it holds the camera side cleared through the core-in-reset level, and no beat reaches the core in reset"

[[crossing]]
scheme = "qualified"
from = ["u_cam_fifo.g_entry*"]
reason = "FIFO words are written before the Gray write pointer that announces them"

[[crossing]]
scheme = "synchroniser"
from = ["u_cam_rx.excess_toggle", "u_cam_rx.overflow_toggle"]
reason = "camera event toggles, each held until the core has seen it. A camera reset that clears them arrives no earlier than its level, which masks the events"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.req_toggle", "u_regs.ack_toggle"]
reason = "AHB request and acknowledge toggles, each held until the other side answers. A reset that clears one arrives no earlier than its in-reset level, which has priority"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.req_write", "u_ahb_slave.req_addr", "u_ahb_slave.req_wdata", "u_regs.rdata"]
reason = "request fields and read data have no reset and load only before their toggle changes, so they hold until the next transfer, through a reset of either side"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.stage2", "u_cam_reset.stage2", "u_ahb_reset.stage2"]
reason = "in-reset level of one domain, seen by the others through two flops"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cam_n", "rst_ahb_n"]
modes = ["func"]
reason = "asserted asynchronously and released through two flops in each domain"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_cam_n", "rst_ahb_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, so the tester drives every reset pin"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after the floorplan"

# Burst type, protection and the BUSY code are not decoded: every beat is a
# transfer of its own, and BUSY counts as IDLE (interface note, Registers
# at the top).
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "the AHB slave takes each beat alone and reads only htrans[1], so burst type, protection and the BUSY bit are not decoded"

# COMMITTED VIEWS
# The top's abstract and timing models, as make handoff-views-top writes
# them ahead of this run, are committed under views/.
[[rebuilt]]
committed = "views/fdc_top/fdc_top.lef"
built = "build/handoff/fdc_top/fdc_top.lef"

[[rebuilt]]
committed = "views/fdc_top/fdc_top_*.lib"
built = "build/handoff/fdc_top/fdc_top_*.lib"
