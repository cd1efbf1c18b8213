include = "signoff/position_decoder.limits.toml"
design = "design.json"

# The clocks are synchronous: axi_clk is clk divided by two outside the block.
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/flow/synth/position_decoder.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/scan.sdc"]

# PORT BUDGETS
# Both modes time every port. The functional ports keep their budgets against
# the tester clock in scan mode, and the scan ports take a quarter of the core
# period in functional mode, as they do of the tester period in scan mode.

[[timing.port]]
name = "pix_*"
modes = ["scan"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

[[timing.port]]
name = "s_axi_*"
modes = ["scan"]
input_ns = [0.0, 9.6]
output_ns = [0.0, 9.6]

[[timing.port]]
name = "pos_*"
modes = ["scan"]
output_ns = [0.0, 4.3]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.4]
output_ns = [0.0, 2.4]

# MACROS
# The LEF copies add a gate area to every input pin, which the kit's views lack.

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/macros/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/macros/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[timing.macro_pin]]
name = ["*u_sram/addr0*", "*u_sram/addr1*", "*u_sram/wmask0*"]
reason = "the kit's Liberty limits these pins to 0.04 ns of slew, which no cell meets; the SDC holds every net, these pins included, to 0.75 ns"

# STRUCTURE

[[allow]]
what = "constant_output"
names = ["pos_data[58]", "pos_data[59]", "pos_data[60]", "pos_data[61]", "pos_data[62]", "pos_data[63]",
         "pos_data[90]", "pos_data[91]", "pos_data[92]", "pos_data[93]", "pos_data[94]", "pos_data[95]",
         "s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "x and y stay below 1023 x 65536, under 2^26, so their top six bits are 0; every response is OKAY (00) or SLVERR (10)"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "the registers are 32-bit words, and address bits 1:0 are ignored"

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped to scan cells after the floorplan and stitched into 16 chains after a first placement; the RTL ties scan_out low"

# RESETS

[[crossing]]
scheme = "other"
from = ["rst_n", "axi_rst_n"]
modes = ["scan"]
reason = "test_mode bypasses both synchronisers, so the pins reset their domains directly; the tester changes them only between scan loads"

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "each reset pin passes a two-flop synchroniser in its own domain for both edges"

# POWER
# The grid is fed only at the met5 strap ends on the west and east edges.

[power]
sources.VPWR = [
    ["met5", 1.0, 38.08], ["met5", 3015.0, 38.08], ["met5", 1.0, 65.28], ["met5", 3015.0, 65.28],
    ["met5", 1.0, 92.48], ["met5", 3015.0, 92.48], ["met5", 1.0, 119.68], ["met5", 3015.0, 119.68],
    ["met5", 1.0, 146.88], ["met5", 3015.0, 146.88], ["met5", 1.0, 174.08], ["met5", 3015.0, 174.08],
    ["met5", 1.0, 201.28], ["met5", 3015.0, 201.28], ["met5", 1.0, 228.48], ["met5", 3015.0, 228.48],
    ["met5", 1.0, 255.68], ["met5", 3015.0, 255.68], ["met5", 1.0, 282.88], ["met5", 3015.0, 282.88],
    ["met5", 1.0, 310.08], ["met5", 3015.0, 310.08], ["met5", 1.0, 337.28], ["met5", 3015.0, 337.28],
    ["met5", 1.0, 364.48], ["met5", 3015.0, 364.48], ["met5", 1.0, 391.68], ["met5", 3015.0, 391.68],
    ["met5", 1.0, 418.88], ["met5", 3015.0, 418.88], ["met5", 1.0, 446.08], ["met5", 3015.0, 446.08],
    ["met5", 1.0, 473.28], ["met5", 3015.0, 473.28], ["met5", 1.0, 500.48], ["met5", 3015.0, 500.48],
    ["met5", 1.0, 527.68], ["met5", 3015.0, 527.68], ["met5", 1.0, 554.88], ["met5", 3015.0, 554.88],
    ["met5", 1.0, 582.08], ["met5", 3015.0, 582.08], ["met5", 1.0, 609.28], ["met5", 3015.0, 609.28],
    ["met5", 1.0, 636.48], ["met5", 3015.0, 636.48], ["met5", 1.0, 663.68], ["met5", 3015.0, 663.68],
    ["met5", 1.0, 690.88], ["met5", 3015.0, 690.88], ["met5", 1.0, 718.08], ["met5", 3015.0, 718.08],
    ["met5", 1.0, 745.28], ["met5", 3015.0, 745.28], ["met5", 1.0, 772.48], ["met5", 3015.0, 772.48],
    ["met5", 1.0, 799.68], ["met5", 3015.0, 799.68], ["met5", 1.0, 826.88], ["met5", 3015.0, 826.88],
    ["met5", 1.0, 854.08], ["met5", 3015.0, 854.08], ["met5", 1.0, 881.28], ["met5", 3015.0, 881.28],
    ["met5", 1.0, 908.48], ["met5", 3015.0, 908.48], ["met5", 1.0, 935.68], ["met5", 3015.0, 935.68],
    ["met5", 1.0, 962.88], ["met5", 3015.0, 962.88], ["met5", 1.0, 990.08], ["met5", 3015.0, 990.08],
    ["met5", 1.0, 1017.28], ["met5", 3015.0, 1017.28], ["met5", 1.0, 1044.48], ["met5", 3015.0, 1044.48],
    ["met5", 1.0, 1071.68], ["met5", 3015.0, 1071.68], ["met5", 1.0, 1098.88], ["met5", 3015.0, 1098.88],
    ["met5", 1.0, 1126.08], ["met5", 3015.0, 1126.08], ["met5", 1.0, 1153.28], ["met5", 3015.0, 1153.28],
    ["met5", 1.0, 1180.48], ["met5", 3015.0, 1180.48], ["met5", 1.0, 1207.68], ["met5", 3015.0, 1207.68],
    ["met5", 1.0, 1234.88], ["met5", 3015.0, 1234.88], ["met5", 1.0, 1262.08], ["met5", 3015.0, 1262.08],
    ["met5", 1.0, 1289.28], ["met5", 3015.0, 1289.28], ["met5", 1.0, 1316.48], ["met5", 3015.0, 1316.48],
    ["met5", 1.0, 1343.68], ["met5", 3015.0, 1343.68], ["met5", 1.0, 1370.88], ["met5", 3015.0, 1370.88],
    ["met5", 1.0, 1398.08], ["met5", 3015.0, 1398.08], ["met5", 1.0, 1425.28], ["met5", 3015.0, 1425.28],
    ["met5", 1.0, 1452.48], ["met5", 3015.0, 1452.48], ["met5", 1.0, 1479.68], ["met5", 3015.0, 1479.68],
    ["met5", 1.0, 1506.88], ["met5", 3015.0, 1506.88], ["met5", 1.0, 1534.08], ["met5", 3015.0, 1534.08],
    ["met5", 1.0, 1561.28], ["met5", 3015.0, 1561.28], ["met5", 1.0, 1588.48], ["met5", 3015.0, 1588.48],
    ["met5", 1.0, 1615.68], ["met5", 3015.0, 1615.68], ["met5", 1.0, 1642.88], ["met5", 3015.0, 1642.88],
    ["met5", 1.0, 1670.08], ["met5", 3015.0, 1670.08], ["met5", 1.0, 1697.28], ["met5", 3015.0, 1697.28],
    ["met5", 1.0, 1724.48], ["met5", 3015.0, 1724.48], ["met5", 1.0, 1751.68], ["met5", 3015.0, 1751.68],
    ["met5", 1.0, 1778.88], ["met5", 3015.0, 1778.88], ["met5", 1.0, 1806.08], ["met5", 3015.0, 1806.08],
    ["met5", 1.0, 1833.28], ["met5", 3015.0, 1833.28], ["met5", 1.0, 1860.48], ["met5", 3015.0, 1860.48],
    ["met5", 1.0, 1887.68], ["met5", 3015.0, 1887.68], ["met5", 1.0, 1914.88], ["met5", 3015.0, 1914.88],
    ["met5", 1.0, 1942.08], ["met5", 3015.0, 1942.08], ["met5", 1.0, 1969.28], ["met5", 3015.0, 1969.28],
    ["met5", 1.0, 1996.48], ["met5", 3015.0, 1996.48], ["met5", 1.0, 2023.68], ["met5", 3015.0, 2023.68],
    ["met5", 1.0, 2050.88], ["met5", 3015.0, 2050.88], ["met5", 1.0, 2078.08], ["met5", 3015.0, 2078.08],
    ["met5", 1.0, 2105.28], ["met5", 3015.0, 2105.28], ["met5", 1.0, 2132.48], ["met5", 3015.0, 2132.48],
    ["met5", 1.0, 2159.68], ["met5", 3015.0, 2159.68], ["met5", 1.0, 2186.88], ["met5", 3015.0, 2186.88],
    ["met5", 1.0, 2214.08], ["met5", 3015.0, 2214.08], ["met5", 1.0, 2241.28], ["met5", 3015.0, 2241.28],
    ["met5", 1.0, 2268.48], ["met5", 3015.0, 2268.48], ["met5", 1.0, 2295.68], ["met5", 3015.0, 2295.68],
]
sources.VGND = [
    ["met5", 1.0, 24.48], ["met5", 3015.0, 24.48], ["met5", 1.0, 51.68], ["met5", 3015.0, 51.68],
    ["met5", 1.0, 78.88], ["met5", 3015.0, 78.88], ["met5", 1.0, 106.08], ["met5", 3015.0, 106.08],
    ["met5", 1.0, 133.28], ["met5", 3015.0, 133.28], ["met5", 1.0, 160.48], ["met5", 3015.0, 160.48],
    ["met5", 1.0, 187.68], ["met5", 3015.0, 187.68], ["met5", 1.0, 214.88], ["met5", 3015.0, 214.88],
    ["met5", 1.0, 242.08], ["met5", 3015.0, 242.08], ["met5", 1.0, 269.28], ["met5", 3015.0, 269.28],
    ["met5", 1.0, 296.48], ["met5", 3015.0, 296.48], ["met5", 1.0, 323.68], ["met5", 3015.0, 323.68],
    ["met5", 1.0, 350.88], ["met5", 3015.0, 350.88], ["met5", 1.0, 378.08], ["met5", 3015.0, 378.08],
    ["met5", 1.0, 405.28], ["met5", 3015.0, 405.28], ["met5", 1.0, 432.48], ["met5", 3015.0, 432.48],
    ["met5", 1.0, 459.68], ["met5", 3015.0, 459.68], ["met5", 1.0, 486.88], ["met5", 3015.0, 486.88],
    ["met5", 1.0, 514.08], ["met5", 3015.0, 514.08], ["met5", 1.0, 541.28], ["met5", 3015.0, 541.28],
    ["met5", 1.0, 568.48], ["met5", 3015.0, 568.48], ["met5", 1.0, 595.68], ["met5", 3015.0, 595.68],
    ["met5", 1.0, 622.88], ["met5", 3015.0, 622.88], ["met5", 1.0, 650.08], ["met5", 3015.0, 650.08],
    ["met5", 1.0, 677.28], ["met5", 3015.0, 677.28], ["met5", 1.0, 704.48], ["met5", 3015.0, 704.48],
    ["met5", 1.0, 731.68], ["met5", 3015.0, 731.68], ["met5", 1.0, 758.88], ["met5", 3015.0, 758.88],
    ["met5", 1.0, 786.08], ["met5", 3015.0, 786.08], ["met5", 1.0, 813.28], ["met5", 3015.0, 813.28],
    ["met5", 1.0, 840.48], ["met5", 3015.0, 840.48], ["met5", 1.0, 867.68], ["met5", 3015.0, 867.68],
    ["met5", 1.0, 894.88], ["met5", 3015.0, 894.88], ["met5", 1.0, 922.08], ["met5", 3015.0, 922.08],
    ["met5", 1.0, 949.28], ["met5", 3015.0, 949.28], ["met5", 1.0, 976.48], ["met5", 3015.0, 976.48],
    ["met5", 1.0, 1003.68], ["met5", 3015.0, 1003.68], ["met5", 1.0, 1030.88], ["met5", 3015.0, 1030.88],
    ["met5", 1.0, 1058.08], ["met5", 3015.0, 1058.08], ["met5", 1.0, 1085.28], ["met5", 3015.0, 1085.28],
    ["met5", 1.0, 1112.48], ["met5", 3015.0, 1112.48], ["met5", 1.0, 1139.68], ["met5", 3015.0, 1139.68],
    ["met5", 1.0, 1166.88], ["met5", 3015.0, 1166.88], ["met5", 1.0, 1194.08], ["met5", 3015.0, 1194.08],
    ["met5", 1.0, 1221.28], ["met5", 3015.0, 1221.28], ["met5", 1.0, 1248.48], ["met5", 3015.0, 1248.48],
    ["met5", 1.0, 1275.68], ["met5", 3015.0, 1275.68], ["met5", 1.0, 1302.88], ["met5", 3015.0, 1302.88],
    ["met5", 1.0, 1330.08], ["met5", 3015.0, 1330.08], ["met5", 1.0, 1357.28], ["met5", 3015.0, 1357.28],
    ["met5", 1.0, 1384.48], ["met5", 3015.0, 1384.48], ["met5", 1.0, 1411.68], ["met5", 3015.0, 1411.68],
    ["met5", 1.0, 1438.88], ["met5", 3015.0, 1438.88], ["met5", 1.0, 1466.08], ["met5", 3015.0, 1466.08],
    ["met5", 1.0, 1493.28], ["met5", 3015.0, 1493.28], ["met5", 1.0, 1520.48], ["met5", 3015.0, 1520.48],
    ["met5", 1.0, 1547.68], ["met5", 3015.0, 1547.68], ["met5", 1.0, 1574.88], ["met5", 3015.0, 1574.88],
    ["met5", 1.0, 1602.08], ["met5", 3015.0, 1602.08], ["met5", 1.0, 1629.28], ["met5", 3015.0, 1629.28],
    ["met5", 1.0, 1656.48], ["met5", 3015.0, 1656.48], ["met5", 1.0, 1683.68], ["met5", 3015.0, 1683.68],
    ["met5", 1.0, 1710.88], ["met5", 3015.0, 1710.88], ["met5", 1.0, 1738.08], ["met5", 3015.0, 1738.08],
    ["met5", 1.0, 1765.28], ["met5", 3015.0, 1765.28], ["met5", 1.0, 1792.48], ["met5", 3015.0, 1792.48],
    ["met5", 1.0, 1819.68], ["met5", 3015.0, 1819.68], ["met5", 1.0, 1846.88], ["met5", 3015.0, 1846.88],
    ["met5", 1.0, 1874.08], ["met5", 3015.0, 1874.08], ["met5", 1.0, 1901.28], ["met5", 3015.0, 1901.28],
    ["met5", 1.0, 1928.48], ["met5", 3015.0, 1928.48], ["met5", 1.0, 1955.68], ["met5", 3015.0, 1955.68],
    ["met5", 1.0, 1982.88], ["met5", 3015.0, 1982.88], ["met5", 1.0, 2010.08], ["met5", 3015.0, 2010.08],
    ["met5", 1.0, 2037.28], ["met5", 3015.0, 2037.28], ["met5", 1.0, 2064.48], ["met5", 3015.0, 2064.48],
    ["met5", 1.0, 2091.68], ["met5", 3015.0, 2091.68], ["met5", 1.0, 2118.88], ["met5", 3015.0, 2118.88],
    ["met5", 1.0, 2146.08], ["met5", 3015.0, 2146.08], ["met5", 1.0, 2173.28], ["met5", 3015.0, 2173.28],
    ["met5", 1.0, 2200.48], ["met5", 3015.0, 2200.48], ["met5", 1.0, 2227.68], ["met5", 3015.0, 2227.68],
    ["met5", 1.0, 2254.88], ["met5", 3015.0, 2254.88], ["met5", 1.0, 2282.08], ["met5", 3015.0, 2282.08],
    ["met5", 1.0, 2309.28], ["met5", 3015.0, 2309.28],
]
