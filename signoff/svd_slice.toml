# svd_slice sign-off

include = "signoff/svd_slice.limits.toml"
design = "designs/svd_slice.json"

[vars]
results = "build/svd_slice/results/asap7/svd_slice/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/svd_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/svd_slice.sdc"]

[[macro]]
name = "fakeram_256x128"

# Port budgets
# The budgets follow the top floorplan. The row and result registers of the
# top face the east pin edge across the centre column, and configuration,
# status, reset and scan come from farther away.
[[timing.port]]
name = "row_*"
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "sts_*"
modes = ["func"]
output_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rst_core_n"
modes = ["func"]
input_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "clk_core"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_en"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "test_mode"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Unread inputs and scan ports
# A row sample s enters as (s + 16) >>> 5, so its four low bits cannot change
# the result (Specification, the slot's number formats). test_mode has
# nothing to bypass in a slice, which takes its reset already synchronized.
[[allow]]
what = "unread_input"
names = ["row_data[0]", "row_data[1]", "row_data[2]", "row_data[3]", "row_data[16]", "row_data[17]", "row_data[18]", "row_data[19]", "row_data[32]", "row_data[33]", "row_data[34]", "row_data[35]", "row_data[48]", "row_data[49]", "row_data[50]", "row_data[51]", "row_data[64]", "row_data[65]", "row_data[66]", "row_data[67]", "row_data[80]", "row_data[81]", "row_data[82]", "row_data[83]", "row_data[96]", "row_data[97]", "row_data[98]", "row_data[99]", "row_data[112]", "row_data[113]", "row_data[114]", "row_data[115]"]
reason = "the four low bits of each 16-bit row sample, below the rounding bit of the 5-bit row shift"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slice has no reset synchronizer or other test bypass; the port keeps the planned port list"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after placement, so the RTL ties scan_out low and leaves scan_in unread"

# Test controls
[[crossing]]
scheme = "static"
from = ["scan_en", "test_mode"]
reason = "held by the tester, 0 in functional operation and 1 through every shift"
