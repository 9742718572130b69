# limpkin_svd sign-off

include = "signoff/limpkin_svd.limits.toml"
design = "design.json"
patience = 4
related_clocks = [["clk_core", "clk_reg"]]

[vars]
results = "build/limpkin_svd/results/asap7/limpkin_svd/base"
# Read the synthesized netlist from the base results, because results names
# the ECO folder at sign-off.
synth_results = "build/limpkin_svd/results/asap7/limpkin_svd/base"
slice_views = "build/svd_slice/views"

[files]
synth = "$synth_results/1_2_yosys.v"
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

# Unread inputs, fixed outputs and scan ports
# Registers are 32-bit words, so the two byte-address bits are not decoded.
# Only CONFIG bits 2:0 and 8 and COMMAND bit 0 are written, and every
# response is OKAY (Interface specification, register file).
[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "byte-address bits below a 32-bit register, which the register map does not decode"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[3]", "s_axi_wdata[4]", "s_axi_wdata[5]", "s_axi_wdata[6]", "s_axi_wdata[7]", "s_axi_wdata[9]", "s_axi_wdata[10]", "s_axi_wdata[11]", "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "write-data bits that no register field holds; a write ignores them"

[[allow]]
what = "unread_input"
names = ["s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "byte lanes 2 and 3 hold no writable field"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "every access answers OKAY (0); the register file has no error response"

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
# Written by flow/limpkin_svd/bumps.py from the floorplan's M9 straps. Run it
# again whenever the outline or the grid changes.
# die 628.67 x 374.76 um, bumps every 50 um for each rail
[power]
sources.VDD = [
  ["M9", 18.58, 20.071],
  ["M9", 18.58, 26.071],
  ["M9", 18.58, 32.071],
  ["M9", 18.58, 70.071],
  ["M9", 18.58, 76.071],
  ["M9", 18.58, 82.071],
  ["M9", 18.58, 120.071],
  ["M9", 18.58, 126.071],
  ["M9", 18.58, 132.071],
  ["M9", 18.58, 170.071],
  ["M9", 18.58, 176.071],
  ["M9", 18.58, 182.071],
  ["M9", 18.58, 220.071],
  ["M9", 18.58, 226.071],
  ["M9", 18.58, 232.071],
  ["M9", 18.58, 270.071],
  ["M9", 18.58, 276.071],
  ["M9", 18.58, 282.071],
  ["M9", 18.58, 320.071],
  ["M9", 18.58, 326.071],
  ["M9", 18.58, 332.071],
  ["M9", 68.58, 20.071],
  ["M9", 68.58, 26.071],
  ["M9", 68.58, 32.071],
  ["M9", 68.58, 70.071],
  ["M9", 68.58, 76.071],
  ["M9", 68.58, 82.071],
  ["M9", 68.58, 120.071],
  ["M9", 68.58, 126.071],
  ["M9", 68.58, 132.071],
  ["M9", 68.58, 170.071],
  ["M9", 68.58, 176.071],
  ["M9", 68.58, 182.071],
  ["M9", 68.58, 220.071],
  ["M9", 68.58, 226.071],
  ["M9", 68.58, 232.071],
  ["M9", 68.58, 270.071],
  ["M9", 68.58, 276.071],
  ["M9", 68.58, 282.071],
  ["M9", 68.58, 320.071],
  ["M9", 68.58, 326.071],
  ["M9", 68.58, 332.071],
  ["M9", 118.58, 20.071],
  ["M9", 118.58, 26.071],
  ["M9", 118.58, 32.071],
  ["M9", 118.58, 70.071],
  ["M9", 118.58, 76.071],
  ["M9", 118.58, 82.071],
  ["M9", 118.58, 120.071],
  ["M9", 118.58, 126.071],
  ["M9", 118.58, 132.071],
  ["M9", 118.58, 170.071],
  ["M9", 118.58, 176.071],
  ["M9", 118.58, 182.071],
  ["M9", 118.58, 220.071],
  ["M9", 118.58, 226.071],
  ["M9", 118.58, 232.071],
  ["M9", 118.58, 270.071],
  ["M9", 118.58, 276.071],
  ["M9", 118.58, 282.071],
  ["M9", 118.58, 320.071],
  ["M9", 118.58, 326.071],
  ["M9", 118.58, 332.071],
  ["M9", 168.58, 20.071],
  ["M9", 168.58, 26.071],
  ["M9", 168.58, 32.071],
  ["M9", 168.58, 70.071],
  ["M9", 168.58, 76.071],
  ["M9", 168.58, 82.071],
  ["M9", 168.58, 120.071],
  ["M9", 168.58, 126.071],
  ["M9", 168.58, 132.071],
  ["M9", 168.58, 170.071],
  ["M9", 168.58, 176.071],
  ["M9", 168.58, 182.071],
  ["M9", 168.58, 220.071],
  ["M9", 168.58, 226.071],
  ["M9", 168.58, 232.071],
  ["M9", 168.58, 270.071],
  ["M9", 168.58, 276.071],
  ["M9", 168.58, 282.071],
  ["M9", 168.58, 320.071],
  ["M9", 168.58, 326.071],
  ["M9", 168.58, 332.071],
  ["M9", 218.58, 20.071],
  ["M9", 218.58, 26.071],
  ["M9", 218.58, 32.071],
  ["M9", 218.58, 70.071],
  ["M9", 218.58, 76.071],
  ["M9", 218.58, 82.071],
  ["M9", 218.58, 120.071],
  ["M9", 218.58, 126.071],
  ["M9", 218.58, 132.071],
  ["M9", 218.58, 170.071],
  ["M9", 218.58, 176.071],
  ["M9", 218.58, 182.071],
  ["M9", 218.58, 220.071],
  ["M9", 218.58, 226.071],
  ["M9", 218.58, 232.071],
  ["M9", 218.58, 270.071],
  ["M9", 218.58, 276.071],
  ["M9", 218.58, 282.071],
  ["M9", 218.58, 320.071],
  ["M9", 218.58, 326.071],
  ["M9", 218.58, 332.071],
  ["M9", 268.58, 20.071],
  ["M9", 268.58, 26.071],
  ["M9", 268.58, 32.071],
  ["M9", 268.58, 70.071],
  ["M9", 268.58, 76.071],
  ["M9", 268.58, 82.071],
  ["M9", 268.58, 120.071],
  ["M9", 268.58, 126.071],
  ["M9", 268.58, 132.071],
  ["M9", 268.58, 170.071],
  ["M9", 268.58, 176.071],
  ["M9", 268.58, 182.071],
  ["M9", 268.58, 220.071],
  ["M9", 268.58, 226.071],
  ["M9", 268.58, 232.071],
  ["M9", 268.58, 270.071],
  ["M9", 268.58, 276.071],
  ["M9", 268.58, 282.071],
  ["M9", 268.58, 320.071],
  ["M9", 268.58, 326.071],
  ["M9", 268.58, 332.071],
  ["M9", 318.58, 20.071],
  ["M9", 318.58, 26.071],
  ["M9", 318.58, 32.071],
  ["M9", 318.58, 70.071],
  ["M9", 318.58, 76.071],
  ["M9", 318.58, 82.071],
  ["M9", 318.58, 120.071],
  ["M9", 318.58, 126.071],
  ["M9", 318.58, 132.071],
  ["M9", 318.58, 170.071],
  ["M9", 318.58, 176.071],
  ["M9", 318.58, 182.071],
  ["M9", 318.58, 220.071],
  ["M9", 318.58, 226.071],
  ["M9", 318.58, 232.071],
  ["M9", 318.58, 270.071],
  ["M9", 318.58, 276.071],
  ["M9", 318.58, 282.071],
  ["M9", 318.58, 320.071],
  ["M9", 318.58, 326.071],
  ["M9", 318.58, 332.071],
  ["M9", 368.58, 20.071],
  ["M9", 368.58, 26.071],
  ["M9", 368.58, 32.071],
  ["M9", 368.58, 70.071],
  ["M9", 368.58, 76.071],
  ["M9", 368.58, 82.071],
  ["M9", 368.58, 120.071],
  ["M9", 368.58, 126.071],
  ["M9", 368.58, 132.071],
  ["M9", 368.58, 170.071],
  ["M9", 368.58, 176.071],
  ["M9", 368.58, 182.071],
  ["M9", 368.58, 220.071],
  ["M9", 368.58, 226.071],
  ["M9", 368.58, 232.071],
  ["M9", 368.58, 270.071],
  ["M9", 368.58, 276.071],
  ["M9", 368.58, 282.071],
  ["M9", 368.58, 320.071],
  ["M9", 368.58, 326.071],
  ["M9", 368.58, 332.071],
  ["M9", 418.58, 20.071],
  ["M9", 418.58, 26.071],
  ["M9", 418.58, 32.071],
  ["M9", 418.58, 70.071],
  ["M9", 418.58, 76.071],
  ["M9", 418.58, 82.071],
  ["M9", 418.58, 120.071],
  ["M9", 418.58, 126.071],
  ["M9", 418.58, 132.071],
  ["M9", 418.58, 170.071],
  ["M9", 418.58, 176.071],
  ["M9", 418.58, 182.071],
  ["M9", 418.58, 220.071],
  ["M9", 418.58, 226.071],
  ["M9", 418.58, 232.071],
  ["M9", 418.58, 270.071],
  ["M9", 418.58, 276.071],
  ["M9", 418.58, 282.071],
  ["M9", 418.58, 320.071],
  ["M9", 418.58, 326.071],
  ["M9", 418.58, 332.071],
  ["M9", 468.58, 20.071],
  ["M9", 468.58, 26.071],
  ["M9", 468.58, 32.071],
  ["M9", 468.58, 70.071],
  ["M9", 468.58, 76.071],
  ["M9", 468.58, 82.071],
  ["M9", 468.58, 120.071],
  ["M9", 468.58, 126.071],
  ["M9", 468.58, 132.071],
  ["M9", 468.58, 170.071],
  ["M9", 468.58, 176.071],
  ["M9", 468.58, 182.071],
  ["M9", 468.58, 220.071],
  ["M9", 468.58, 226.071],
  ["M9", 468.58, 232.071],
  ["M9", 468.58, 270.071],
  ["M9", 468.58, 276.071],
  ["M9", 468.58, 282.071],
  ["M9", 468.58, 320.071],
  ["M9", 468.58, 326.071],
  ["M9", 468.58, 332.071],
  ["M9", 518.58, 20.071],
  ["M9", 518.58, 26.071],
  ["M9", 518.58, 32.071],
  ["M9", 518.58, 70.071],
  ["M9", 518.58, 76.071],
  ["M9", 518.58, 82.071],
  ["M9", 518.58, 120.071],
  ["M9", 518.58, 126.071],
  ["M9", 518.58, 132.071],
  ["M9", 518.58, 170.071],
  ["M9", 518.58, 176.071],
  ["M9", 518.58, 182.071],
  ["M9", 518.58, 220.071],
  ["M9", 518.58, 226.071],
  ["M9", 518.58, 232.071],
  ["M9", 518.58, 270.071],
  ["M9", 518.58, 276.071],
  ["M9", 518.58, 282.071],
  ["M9", 518.58, 320.071],
  ["M9", 518.58, 326.071],
  ["M9", 518.58, 332.071],
  ["M9", 568.58, 20.071],
  ["M9", 568.58, 26.071],
  ["M9", 568.58, 32.071],
  ["M9", 568.58, 70.071],
  ["M9", 568.58, 76.071],
  ["M9", 568.58, 82.071],
  ["M9", 568.58, 120.071],
  ["M9", 568.58, 126.071],
  ["M9", 568.58, 132.071],
  ["M9", 568.58, 170.071],
  ["M9", 568.58, 176.071],
  ["M9", 568.58, 182.071],
  ["M9", 568.58, 220.071],
  ["M9", 568.58, 226.071],
  ["M9", 568.58, 232.071],
  ["M9", 568.58, 270.071],
  ["M9", 568.58, 276.071],
  ["M9", 568.58, 282.071],
  ["M9", 568.58, 320.071],
  ["M9", 568.58, 326.071],
  ["M9", 568.58, 332.071],
  ["M9", 618.58, 20.071],
  ["M9", 618.58, 26.071],
  ["M9", 618.58, 32.071],
  ["M9", 618.58, 70.071],
  ["M9", 618.58, 76.071],
  ["M9", 618.58, 82.071],
  ["M9", 618.58, 120.071],
  ["M9", 618.58, 126.071],
  ["M9", 618.58, 132.071],
  ["M9", 618.58, 170.071],
  ["M9", 618.58, 176.071],
  ["M9", 618.58, 182.071],
  ["M9", 618.58, 220.071],
  ["M9", 618.58, 226.071],
  ["M9", 618.58, 232.071],
  ["M9", 618.58, 270.071],
  ["M9", 618.58, 276.071],
  ["M9", 618.58, 282.071],
  ["M9", 618.58, 320.071],
  ["M9", 618.58, 326.071],
  ["M9", 618.58, 332.071],
]
sources.VSS = [
  ["M9", 6.08, 45.071],
  ["M9", 6.08, 51.071],
  ["M9", 6.08, 57.071],
  ["M9", 6.08, 95.071],
  ["M9", 6.08, 101.071],
  ["M9", 6.08, 107.071],
  ["M9", 6.08, 145.071],
  ["M9", 6.08, 151.071],
  ["M9", 6.08, 157.071],
  ["M9", 6.08, 195.071],
  ["M9", 6.08, 201.071],
  ["M9", 6.08, 207.071],
  ["M9", 6.08, 245.071],
  ["M9", 6.08, 251.071],
  ["M9", 6.08, 257.071],
  ["M9", 6.08, 295.071],
  ["M9", 6.08, 301.071],
  ["M9", 6.08, 307.071],
  ["M9", 6.08, 345.071],
  ["M9", 6.08, 351.071],
  ["M9", 6.08, 357.071],
  ["M9", 56.08, 45.071],
  ["M9", 56.08, 51.071],
  ["M9", 56.08, 57.071],
  ["M9", 56.08, 95.071],
  ["M9", 56.08, 101.071],
  ["M9", 56.08, 107.071],
  ["M9", 56.08, 145.071],
  ["M9", 56.08, 151.071],
  ["M9", 56.08, 157.071],
  ["M9", 56.08, 195.071],
  ["M9", 56.08, 201.071],
  ["M9", 56.08, 207.071],
  ["M9", 56.08, 245.071],
  ["M9", 56.08, 251.071],
  ["M9", 56.08, 257.071],
  ["M9", 56.08, 295.071],
  ["M9", 56.08, 301.071],
  ["M9", 56.08, 307.071],
  ["M9", 56.08, 345.071],
  ["M9", 56.08, 351.071],
  ["M9", 56.08, 357.071],
  ["M9", 106.08, 45.071],
  ["M9", 106.08, 51.071],
  ["M9", 106.08, 57.071],
  ["M9", 106.08, 95.071],
  ["M9", 106.08, 101.071],
  ["M9", 106.08, 107.071],
  ["M9", 106.08, 145.071],
  ["M9", 106.08, 151.071],
  ["M9", 106.08, 157.071],
  ["M9", 106.08, 195.071],
  ["M9", 106.08, 201.071],
  ["M9", 106.08, 207.071],
  ["M9", 106.08, 245.071],
  ["M9", 106.08, 251.071],
  ["M9", 106.08, 257.071],
  ["M9", 106.08, 295.071],
  ["M9", 106.08, 301.071],
  ["M9", 106.08, 307.071],
  ["M9", 106.08, 345.071],
  ["M9", 106.08, 351.071],
  ["M9", 106.08, 357.071],
  ["M9", 156.08, 45.071],
  ["M9", 156.08, 51.071],
  ["M9", 156.08, 57.071],
  ["M9", 156.08, 95.071],
  ["M9", 156.08, 101.071],
  ["M9", 156.08, 107.071],
  ["M9", 156.08, 145.071],
  ["M9", 156.08, 151.071],
  ["M9", 156.08, 157.071],
  ["M9", 156.08, 195.071],
  ["M9", 156.08, 201.071],
  ["M9", 156.08, 207.071],
  ["M9", 156.08, 245.071],
  ["M9", 156.08, 251.071],
  ["M9", 156.08, 257.071],
  ["M9", 156.08, 295.071],
  ["M9", 156.08, 301.071],
  ["M9", 156.08, 307.071],
  ["M9", 156.08, 345.071],
  ["M9", 156.08, 351.071],
  ["M9", 156.08, 357.071],
  ["M9", 206.08, 45.071],
  ["M9", 206.08, 51.071],
  ["M9", 206.08, 57.071],
  ["M9", 206.08, 95.071],
  ["M9", 206.08, 101.071],
  ["M9", 206.08, 107.071],
  ["M9", 206.08, 145.071],
  ["M9", 206.08, 151.071],
  ["M9", 206.08, 157.071],
  ["M9", 206.08, 195.071],
  ["M9", 206.08, 201.071],
  ["M9", 206.08, 207.071],
  ["M9", 206.08, 245.071],
  ["M9", 206.08, 251.071],
  ["M9", 206.08, 257.071],
  ["M9", 206.08, 295.071],
  ["M9", 206.08, 301.071],
  ["M9", 206.08, 307.071],
  ["M9", 206.08, 345.071],
  ["M9", 206.08, 351.071],
  ["M9", 206.08, 357.071],
  ["M9", 256.08, 45.071],
  ["M9", 256.08, 51.071],
  ["M9", 256.08, 57.071],
  ["M9", 256.08, 95.071],
  ["M9", 256.08, 101.071],
  ["M9", 256.08, 107.071],
  ["M9", 256.08, 145.071],
  ["M9", 256.08, 151.071],
  ["M9", 256.08, 157.071],
  ["M9", 256.08, 195.071],
  ["M9", 256.08, 201.071],
  ["M9", 256.08, 207.071],
  ["M9", 256.08, 245.071],
  ["M9", 256.08, 251.071],
  ["M9", 256.08, 257.071],
  ["M9", 256.08, 295.071],
  ["M9", 256.08, 301.071],
  ["M9", 256.08, 307.071],
  ["M9", 256.08, 345.071],
  ["M9", 256.08, 351.071],
  ["M9", 256.08, 357.071],
  ["M9", 306.08, 45.071],
  ["M9", 306.08, 51.071],
  ["M9", 306.08, 57.071],
  ["M9", 306.08, 95.071],
  ["M9", 306.08, 101.071],
  ["M9", 306.08, 107.071],
  ["M9", 306.08, 145.071],
  ["M9", 306.08, 151.071],
  ["M9", 306.08, 157.071],
  ["M9", 306.08, 195.071],
  ["M9", 306.08, 201.071],
  ["M9", 306.08, 207.071],
  ["M9", 306.08, 245.071],
  ["M9", 306.08, 251.071],
  ["M9", 306.08, 257.071],
  ["M9", 306.08, 295.071],
  ["M9", 306.08, 301.071],
  ["M9", 306.08, 307.071],
  ["M9", 306.08, 345.071],
  ["M9", 306.08, 351.071],
  ["M9", 306.08, 357.071],
  ["M9", 356.08, 45.071],
  ["M9", 356.08, 51.071],
  ["M9", 356.08, 57.071],
  ["M9", 356.08, 95.071],
  ["M9", 356.08, 101.071],
  ["M9", 356.08, 107.071],
  ["M9", 356.08, 145.071],
  ["M9", 356.08, 151.071],
  ["M9", 356.08, 157.071],
  ["M9", 356.08, 195.071],
  ["M9", 356.08, 201.071],
  ["M9", 356.08, 207.071],
  ["M9", 356.08, 245.071],
  ["M9", 356.08, 251.071],
  ["M9", 356.08, 257.071],
  ["M9", 356.08, 295.071],
  ["M9", 356.08, 301.071],
  ["M9", 356.08, 307.071],
  ["M9", 356.08, 345.071],
  ["M9", 356.08, 351.071],
  ["M9", 356.08, 357.071],
  ["M9", 406.08, 45.071],
  ["M9", 406.08, 51.071],
  ["M9", 406.08, 57.071],
  ["M9", 406.08, 95.071],
  ["M9", 406.08, 101.071],
  ["M9", 406.08, 107.071],
  ["M9", 406.08, 145.071],
  ["M9", 406.08, 151.071],
  ["M9", 406.08, 157.071],
  ["M9", 406.08, 195.071],
  ["M9", 406.08, 201.071],
  ["M9", 406.08, 207.071],
  ["M9", 406.08, 245.071],
  ["M9", 406.08, 251.071],
  ["M9", 406.08, 257.071],
  ["M9", 406.08, 295.071],
  ["M9", 406.08, 301.071],
  ["M9", 406.08, 307.071],
  ["M9", 406.08, 345.071],
  ["M9", 406.08, 351.071],
  ["M9", 406.08, 357.071],
  ["M9", 456.08, 45.071],
  ["M9", 456.08, 51.071],
  ["M9", 456.08, 57.071],
  ["M9", 456.08, 95.071],
  ["M9", 456.08, 101.071],
  ["M9", 456.08, 107.071],
  ["M9", 456.08, 145.071],
  ["M9", 456.08, 151.071],
  ["M9", 456.08, 157.071],
  ["M9", 456.08, 195.071],
  ["M9", 456.08, 201.071],
  ["M9", 456.08, 207.071],
  ["M9", 456.08, 245.071],
  ["M9", 456.08, 251.071],
  ["M9", 456.08, 257.071],
  ["M9", 456.08, 295.071],
  ["M9", 456.08, 301.071],
  ["M9", 456.08, 307.071],
  ["M9", 456.08, 345.071],
  ["M9", 456.08, 351.071],
  ["M9", 456.08, 357.071],
  ["M9", 506.08, 45.071],
  ["M9", 506.08, 51.071],
  ["M9", 506.08, 57.071],
  ["M9", 506.08, 95.071],
  ["M9", 506.08, 101.071],
  ["M9", 506.08, 107.071],
  ["M9", 506.08, 145.071],
  ["M9", 506.08, 151.071],
  ["M9", 506.08, 157.071],
  ["M9", 506.08, 195.071],
  ["M9", 506.08, 201.071],
  ["M9", 506.08, 207.071],
  ["M9", 506.08, 245.071],
  ["M9", 506.08, 251.071],
  ["M9", 506.08, 257.071],
  ["M9", 506.08, 295.071],
  ["M9", 506.08, 301.071],
  ["M9", 506.08, 307.071],
  ["M9", 506.08, 345.071],
  ["M9", 506.08, 351.071],
  ["M9", 506.08, 357.071],
  ["M9", 556.08, 45.071],
  ["M9", 556.08, 51.071],
  ["M9", 556.08, 57.071],
  ["M9", 556.08, 95.071],
  ["M9", 556.08, 101.071],
  ["M9", 556.08, 107.071],
  ["M9", 556.08, 145.071],
  ["M9", 556.08, 151.071],
  ["M9", 556.08, 157.071],
  ["M9", 556.08, 195.071],
  ["M9", 556.08, 201.071],
  ["M9", 556.08, 207.071],
  ["M9", 556.08, 245.071],
  ["M9", 556.08, 251.071],
  ["M9", 556.08, 257.071],
  ["M9", 556.08, 295.071],
  ["M9", 556.08, 301.071],
  ["M9", 556.08, 307.071],
  ["M9", 556.08, 345.071],
  ["M9", 556.08, 351.071],
  ["M9", 556.08, 357.071],
  ["M9", 606.08, 45.071],
  ["M9", 606.08, 51.071],
  ["M9", 606.08, 57.071],
  ["M9", 606.08, 95.071],
  ["M9", 606.08, 101.071],
  ["M9", 606.08, 107.071],
  ["M9", 606.08, 145.071],
  ["M9", 606.08, 151.071],
  ["M9", 606.08, 157.071],
  ["M9", 606.08, 195.071],
  ["M9", 606.08, 201.071],
  ["M9", 606.08, 207.071],
  ["M9", 606.08, 245.071],
  ["M9", 606.08, 251.071],
  ["M9", 606.08, 257.071],
  ["M9", 606.08, 295.071],
  ["M9", 606.08, 301.071],
  ["M9", 606.08, 307.071],
  ["M9", 606.08, 345.071],
  ["M9", 606.08, 351.071],
  ["M9", 606.08, 357.071],
]
