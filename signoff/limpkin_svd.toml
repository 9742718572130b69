# limpkin_svd sign-off

include = "signoff/limpkin_svd.limits.toml"
design = "design.json"
patience = 4
related_clocks = [["clk_core", "clk_reg"]]

[vars]
results = "build/limpkin_svd/results/asap7/limpkin_svd/base"
slice_views = "build/svd_slice/views"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/limpkin_svd.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/limpkin_svd.sdc"]

# Macros
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "svd_slice"
lef = "$slice_views/svd_slice.lef"
gds = "$slice_views/svd_slice.gds"
lib = { slow = "$slice_views/svd_slice_slow.lib", typical = "$slice_views/svd_slice_typical.lib", fast = "$slice_views/svd_slice_fast.lib" }

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's four chains are stitched by location after placement, so the RTL ties scan_out[35:32] low"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n", "rst_fab_n"]
modes = ["func"]
reason = "asynchronous pins, each into the two-flop reset_sync of its own clock"

# Test controls
[[crossing]]
scheme = "static"
from = ["scan_en", "test_mode"]
reason = "held by the tester, 0 in functional operation and 1 through every shift"

# Supply bumps
# The SoC's bumps over the block are 16 um pads on M9, each rail on a 50 um grid
# with the two rails offset by half a pitch in x. Each pad feeds the two M9
# straps of its rail under it, at two heights.
[power]
sources.VDD = [["M9", 21.0, 21.0]]
sources.VSS = [["M9", 46.0, 21.0]]
