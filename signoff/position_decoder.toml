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
reason = "test_mode bypasses both synchronisers, so the pins reset their domains and the register clock gates' enables directly; the tester changes them only while the tester clock is stopped (Interface, Scan)"

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "each reset pin passes a two-flop synchroniser in its own domain for both edges"

# POWER
# The grid's block pins are the met5 strap ends on the west and east edges,
# where the chip top joins it, so sign-off feeds each rail there.

# The chip top sets its supply and thermal budget from this figure, on the
# bench's workload: 15% under release 1.1's 262.0 mW.
[[goal]]
figure = "power_mw"
max = 222

# Release 1.2's power cut may cost at most 1% of release 1.1's cell area
# (900,878 um2), 909,886 um2, and release 1.3's spare groups add their own
# area: 2,583 spare cells and 123 ties, 22,007 um2 (the spare stage's log,
# run 34). The mends of the bit sampler, the peak finder and the lattice
# indexer add theirs: 52,015 um2 of synthesized cells, and 84,298 um2 as laid
# out with their repair and tree cells (run 34's 1,014,786 um2 less its
# spares, against run 29's 931,741 um2 less its 23,260). The corner queue
# adds its own: 43,434 um2 as laid out (run 42's 1,058,220 um2 against run
# 34's 1,014,786 um2, both with the spares). 909,886 + 22,007 + 84,298 +
# 43,434 = 1,059,625 um2.
[[goal]]
figure = "cell_area_um2"
max = 1059625
