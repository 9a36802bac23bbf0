include = "signoff/gaultheria_src.limits.toml"
design = "design.json"

# cfg_clk is core_clk divided by two outside the block, rising edges aligned
related_clocks = [["core_clk", "cfg_clk"]]

[files]
synth = "build/flow/results/asap7/gaultheria_src/base/1_2_yosys.v"
odb = "build/flow/results/asap7/gaultheria_src/base/6_final.odb"
gds = "build/flow/results/asap7/gaultheria_src/base/6_final.gds"

# modes, both from the one SDC
[[mode]]
name = "func"
sdc = ["constraints/gaultheria_src.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gaultheria_src.sdc"]

# Ports that the specification budgets in shift mode only. In func mode the
# test ports keep their west neighbours' budget, and every port its driver.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "*_clk"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "*_rst_n"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"

# scan, stitched after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to SDFH after the floorplan and stitched into eight chains after global placement"

# reset ports
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous reset ports, each through a two-flop synchronizer on its own clock"

# Bit 0 of an AXI4-Lite response is always 0, because the slave answers
# only OKAY (0) and SLVERR (2).
[[allow]]
what = "constant_output"
names = ["axil_bresp[0]", "axil_rresp[0]"]
reason = "OKAY and SLVERR differ only in bit 1"

# Address bits [1:0] are ignored, and no register has a field above bit 15.
[[allow]]
what = "unread_input"
names = [
  "axil_araddr[0]", "axil_araddr[1]", "axil_awaddr[0]", "axil_awaddr[1]", "axil_wstrb[2]", "axil_wstrb[3]",
  "axil_wdata[16]", "axil_wdata[17]", "axil_wdata[18]", "axil_wdata[19]", "axil_wdata[20]", "axil_wdata[21]", "axil_wdata[22]", "axil_wdata[23]", "axil_wdata[24]", "axil_wdata[25]", "axil_wdata[26]", "axil_wdata[27]", "axil_wdata[28]", "axil_wdata[29]", "axil_wdata[30]", "axil_wdata[31]",
]
reason = "word-aligned registers whose fields all lie in bits 15 to 0"

# lockup latches where a chain passes between the clocks
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches, open while the launching clock is low"

# Supply from C4 pads of 16 um on a 50 um grid for each rail, three points
# along each M9 strap under a pad. This stands in for the quadrant's bump map.
# VDD pads are centred at (25 + 50i, 25 + 50j) um from the die's lower-left
# corner and VSS pads 25 um further on in both axes. A strap counts when its
# centre line lies under a pad.
[power]
mode = "func"
sources.VDD = [
  ["M9", 26.680, 19.000], ["M9", 26.680, 25.000], ["M9", 26.680, 31.000],
  ["M9", 69.880, 19.000], ["M9", 69.880, 25.000], ["M9", 69.880, 31.000], ["M9", 80.680, 19.000], ["M9", 80.680, 25.000], ["M9", 80.680, 31.000],
  ["M9", 123.880, 19.000], ["M9", 123.880, 25.000], ["M9", 123.880, 31.000],
  ["M9", 167.080, 19.000], ["M9", 167.080, 25.000], ["M9", 167.080, 31.000], ["M9", 177.880, 19.000], ["M9", 177.880, 25.000], ["M9", 177.880, 31.000],
  ["M9", 26.680, 69.000], ["M9", 26.680, 75.000], ["M9", 26.680, 81.000],
  ["M9", 69.880, 69.000], ["M9", 69.880, 75.000], ["M9", 69.880, 81.000], ["M9", 80.680, 69.000], ["M9", 80.680, 75.000], ["M9", 80.680, 81.000],
  ["M9", 123.880, 69.000], ["M9", 123.880, 75.000], ["M9", 123.880, 81.000],
  ["M9", 167.080, 69.000], ["M9", 167.080, 75.000], ["M9", 167.080, 81.000], ["M9", 177.880, 69.000], ["M9", 177.880, 75.000], ["M9", 177.880, 81.000],
]
sources.VSS = [
  ["M9", 46.280, 44.000], ["M9", 46.280, 50.000], ["M9", 46.280, 56.000], ["M9", 57.080, 44.000], ["M9", 57.080, 50.000], ["M9", 57.080, 56.000],
  ["M9", 100.280, 44.000], ["M9", 100.280, 50.000], ["M9", 100.280, 56.000],
  ["M9", 143.480, 44.000], ["M9", 143.480, 50.000], ["M9", 143.480, 56.000], ["M9", 154.280, 44.000], ["M9", 154.280, 50.000], ["M9", 154.280, 56.000],
  ["M9", 197.480, 44.000], ["M9", 197.480, 50.000], ["M9", 197.480, 56.000],
  ["M9", 46.280, 94.000], ["M9", 46.280, 100.000], ["M9", 46.280, 106.000], ["M9", 57.080, 94.000], ["M9", 57.080, 100.000], ["M9", 57.080, 106.000],
  ["M9", 100.280, 94.000], ["M9", 100.280, 100.000], ["M9", 100.280, 106.000],
  ["M9", 143.480, 94.000], ["M9", 143.480, 100.000], ["M9", 143.480, 106.000], ["M9", 154.280, 94.000], ["M9", 154.280, 100.000], ["M9", 154.280, 106.000],
  ["M9", 197.480, 94.000], ["M9", 197.480, 100.000], ["M9", 197.480, 106.000],
]

# register files, with models that follow their LEF pins
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/regfile_model.sv", "tb/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/regfile_model.sv", "tb/macros/fakeregfile_128x64.sv"]
