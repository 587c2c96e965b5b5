# Speed grade 2 on the standard grade's layout, netlists and RTL, with the
# bench run at the grade 2 core period
include = "signoff/fdc_slice_g2.limits.toml"
design = "designs/fdc_slice_g2.json"

[vars]
final = "build/fdc_slice/final"

# Layout results as the partition flow will write them
[files]
synth = "build/fdc_slice/synth/fdc_slice.v"
def = "$final/fdc_slice.def"
gds = "$final/fdc_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/grade2/fdc_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade2/fdc_slice_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# Partition budgets, the standard grade's shares of the grade 2 period
[[timing.port]]
name = "pix_*"
input_ns = [0.0, 4.1]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "lbl_*"
output_ns = [0.0, 4.1]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 4.1]
output_ns = [0.0, 4.1]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 3.2]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "clk"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.1]
output_ns = [0.0, 4.1]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

# The partition takes rst_n straight from the top, whose reset synchronizers
# use scan_mode for their bypass. The port stays so that the partition and
# the top keep one scan interface.
[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "no reset is generated inside the partition, so nothing here reads scan_mode"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after the floorplan"

# COMMITTED VIEWS
# The partition's abstract and timing models, as the views step writes them
# and as the top is built and signed off with, are committed under views/.
[[rebuilt]]
committed = "views/fdc_slice/fdc_slice.lef"
built = "build/fdc_slice/views/fdc_slice.lef"

[[rebuilt]]
committed = "views/fdc_slice/fdc_slice_*.lib"
built = "build/fdc_slice/views/fdc_slice_*.lib"
