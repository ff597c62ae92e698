include = "signoff/pxe100.limits.toml"
design = "design.json"

[files]
synth = "build/synth/pxe.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# each mode's constraints, then the setup figure of the macro clock pins beside their hold margin
[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/macro_clock_pins.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/macro_clock_pins.sdc"]

# run-time copies made by scripts/sram_views.mk
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/synth/macros/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
lib = { typical = "build/synth/macros/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib" }

# the locked budgets of the scan ports hold in shift. In func the ports still meet a register
# at the pin, and the constraints give each port half of its chain's period (5.0 ns on clk for
# chains 0 to 6, 20 ns on ring_clk for chain 7)
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 5.0]

# the small views of release 2.2, committed by make views-commit; release 2.3 keeps its layout and them
[[rebuilt]]
committed = "views/release-2.2/pxe.lef"
built = "build/views/pxe.lef"

[[rebuilt]]
committed = "views/release-2.2/pxe_*.lib"
built = "build/views/pxe_*.lib"

[[rebuilt]]
committed = "views/release-2.2/pxe_*.sdc"
built = "build/views/pxe_*.sdc"

[[timing.macro_pin]]
name = ["u_*_ram.u_macro_*/addr0*", "u_*_ram.u_macro_*/wmask0*", "u_*_ram.u_macro_*/addr1*"]
reason = "The kit's SRAM view limits these pins to 0.04 ns of slew, which no kit cell reaches, and its tables end at that slew. The run-time copy of the view drops the limit, and the constraints hold the pins to the design's limit of 0.75 ns."

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "Each reset port is asserted asynchronously and released through its own two-flop synchronizer (u_core_reset, u_ring_reset)."

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "With test_mode at 1 the reset synchronizers pass their ports straight through, so that scan controls every reset."

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request", "u_ring.reset_seen"]
reason = "Ring handshake into the core: request enters u_regs.u_request_sync and reset_seen enters u_regs.u_reset_seen_sync."

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.acknowledge", "u_regs.core_reset_flag"]
reason = "Core handshake into the ring: acknowledge enters u_ring.u_acknowledge_sync and the core reset state enters u_ring.u_core_reset_sync."

[[crossing]]
scheme = "qualified"
from = ["u_ring.request_*"]
reason = "The request fields are held while request is high and are read by the core only after u_regs.u_request_sync has seen request."

[[crossing]]
scheme = "qualified"
from = ["u_regs.response_*"]
reason = "The response fields are held while acknowledge is high and are read by the ring only after u_ring.u_acknowledge_sync has seen acknowledge."

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops are swapped in after the floorplan and the eight chains are stitched after the first global placement. Until then scan_out is tied low and scan_in is unread."

# the chip's met5 straps join the block's at its west and east outline, so the IR check
# feeds each strap at its two ends alone
[power]
# feed points, written by scripts/power_sources.py from the routed DEF
sources.VGND = [["met5", 10.62, 17.68], ["met5", 2969.26, 17.68], ["met5", 10.62, 44.88], ["met5", 2969.26, 44.88], ["met5", 10.62, 72.08], ["met5", 2969.26, 72.08], ["met5", 10.62, 99.28], ["met5", 2969.26, 99.28], ["met5", 10.62, 126.48], ["met5", 2969.26, 126.48], ["met5", 10.62, 153.68], ["met5", 2969.26, 153.68], ["met5", 10.62, 180.88], ["met5", 2969.26, 180.88], ["met5", 10.62, 208.08], ["met5", 2969.26, 208.08], ["met5", 10.62, 235.28], ["met5", 2969.26, 235.28], ["met5", 10.62, 262.48], ["met5", 2969.26, 262.48], ["met5", 10.62, 289.68], ["met5", 2969.26, 289.68], ["met5", 10.62, 316.88], ["met5", 2969.26, 316.88], ["met5", 10.62, 344.08], ["met5", 2969.26, 344.08], ["met5", 10.62, 371.28], ["met5", 2969.26, 371.28], ["met5", 10.62, 398.48], ["met5", 2969.26, 398.48], ["met5", 10.62, 425.68], ["met5", 2969.26, 425.68], ["met5", 10.62, 452.88], ["met5", 2969.26, 452.88], ["met5", 10.62, 480.08], ["met5", 2969.26, 480.08], ["met5", 10.62, 507.28], ["met5", 2969.26, 507.28], ["met5", 10.62, 534.48], ["met5", 2969.26, 534.48], ["met5", 10.62, 561.68], ["met5", 2969.26, 561.68], ["met5", 10.62, 588.88], ["met5", 2969.26, 588.88], ["met5", 10.62, 616.08], ["met5", 2969.26, 616.08], ["met5", 10.62, 643.28], ["met5", 2969.26, 643.28], ["met5", 10.62, 670.48], ["met5", 2969.26, 670.48], ["met5", 10.62, 697.68], ["met5", 2969.26, 697.68], ["met5", 10.62, 724.88], ["met5", 2969.26, 724.88], ["met5", 10.62, 752.08], ["met5", 2969.26, 752.08], ["met5", 10.62, 779.28], ["met5", 2969.26, 779.28], ["met5", 10.62, 806.48], ["met5", 2969.26, 806.48], ["met5", 10.62, 833.68], ["met5", 2969.26, 833.68], ["met5", 10.62, 860.88], ["met5", 2969.26, 860.88], ["met5", 10.62, 888.08], ["met5", 2969.26, 888.08], ["met5", 10.62, 915.28], ["met5", 2969.26, 915.28], ["met5", 10.62, 942.48], ["met5", 2969.26, 942.48], ["met5", 10.62, 969.68], ["met5", 2969.26, 969.68], ["met5", 10.62, 996.88], ["met5", 2969.26, 996.88], ["met5", 10.62, 1024.08], ["met5", 2969.26, 1024.08], ["met5", 10.62, 1051.28], ["met5", 2969.26, 1051.28], ["met5", 10.62, 1078.48], ["met5", 2969.26, 1078.48], ["met5", 10.62, 1105.68], ["met5", 2969.26, 1105.68], ["met5", 10.62, 1132.88], ["met5", 2969.26, 1132.88], ["met5", 10.62, 1160.08], ["met5", 2969.26, 1160.08], ["met5", 10.62, 1187.28], ["met5", 2969.26, 1187.28], ["met5", 10.62, 1214.48], ["met5", 2969.26, 1214.48], ["met5", 10.62, 1241.68], ["met5", 2969.26, 1241.68], ["met5", 10.62, 1268.88], ["met5", 2969.26, 1268.88], ["met5", 10.62, 1296.08], ["met5", 2969.26, 1296.08], ["met5", 10.62, 1323.28], ["met5", 2969.26, 1323.28], ["met5", 10.62, 1350.48], ["met5", 2969.26, 1350.48], ["met5", 10.62, 1377.68], ["met5", 2969.26, 1377.68], ["met5", 10.62, 1404.88], ["met5", 2969.26, 1404.88], ["met5", 10.62, 1432.08], ["met5", 2969.26, 1432.08], ["met5", 10.62, 1459.28], ["met5", 2969.26, 1459.28], ["met5", 10.62, 1486.48], ["met5", 2969.26, 1486.48], ["met5", 10.62, 1513.68], ["met5", 2969.26, 1513.68], ["met5", 10.62, 1540.88], ["met5", 2969.26, 1540.88], ["met5", 10.62, 1568.08], ["met5", 2969.26, 1568.08], ["met5", 10.62, 1595.28], ["met5", 2969.26, 1595.28], ["met5", 10.62, 1622.48], ["met5", 2969.26, 1622.48], ["met5", 10.62, 1649.68], ["met5", 2969.26, 1649.68], ["met5", 10.62, 1676.88], ["met5", 2969.26, 1676.88], ["met5", 10.62, 1704.08], ["met5", 2969.26, 1704.08], ["met5", 10.62, 1731.28], ["met5", 2969.26, 1731.28], ["met5", 10.62, 1758.48], ["met5", 2969.26, 1758.48], ["met5", 10.62, 1785.68], ["met5", 2969.26, 1785.68], ["met5", 10.62, 1812.88], ["met5", 2969.26, 1812.88], ["met5", 10.62, 1840.08], ["met5", 2969.26, 1840.08]]
sources.VPWR = [["met5", 10.62, 31.28], ["met5", 2969.26, 31.28], ["met5", 10.62, 58.48], ["met5", 2969.26, 58.48], ["met5", 10.62, 85.68], ["met5", 2969.26, 85.68], ["met5", 10.62, 112.88], ["met5", 2969.26, 112.88], ["met5", 10.62, 140.08], ["met5", 2969.26, 140.08], ["met5", 10.62, 167.28], ["met5", 2969.26, 167.28], ["met5", 10.62, 194.48], ["met5", 2969.26, 194.48], ["met5", 10.62, 221.68], ["met5", 2969.26, 221.68], ["met5", 10.62, 248.88], ["met5", 2969.26, 248.88], ["met5", 10.62, 276.08], ["met5", 2969.26, 276.08], ["met5", 10.62, 303.28], ["met5", 2969.26, 303.28], ["met5", 10.62, 330.48], ["met5", 2969.26, 330.48], ["met5", 10.62, 357.68], ["met5", 2969.26, 357.68], ["met5", 10.62, 384.88], ["met5", 2969.26, 384.88], ["met5", 10.62, 412.08], ["met5", 2969.26, 412.08], ["met5", 10.62, 439.28], ["met5", 2969.26, 439.28], ["met5", 10.62, 466.48], ["met5", 2969.26, 466.48], ["met5", 10.62, 493.68], ["met5", 2969.26, 493.68], ["met5", 10.62, 520.88], ["met5", 2969.26, 520.88], ["met5", 10.62, 548.08], ["met5", 2969.26, 548.08], ["met5", 10.62, 575.28], ["met5", 2969.26, 575.28], ["met5", 10.62, 602.48], ["met5", 2969.26, 602.48], ["met5", 10.62, 629.68], ["met5", 2969.26, 629.68], ["met5", 10.62, 656.88], ["met5", 2969.26, 656.88], ["met5", 10.62, 684.08], ["met5", 2969.26, 684.08], ["met5", 10.62, 711.28], ["met5", 2969.26, 711.28], ["met5", 10.62, 738.48], ["met5", 2969.26, 738.48], ["met5", 10.62, 765.68], ["met5", 2969.26, 765.68], ["met5", 10.62, 792.88], ["met5", 2969.26, 792.88], ["met5", 10.62, 820.08], ["met5", 2969.26, 820.08], ["met5", 10.62, 847.28], ["met5", 2969.26, 847.28], ["met5", 10.62, 874.48], ["met5", 2969.26, 874.48], ["met5", 10.62, 901.68], ["met5", 2969.26, 901.68], ["met5", 10.62, 928.88], ["met5", 2969.26, 928.88], ["met5", 10.62, 956.08], ["met5", 2969.26, 956.08], ["met5", 10.62, 983.28], ["met5", 2969.26, 983.28], ["met5", 10.62, 1010.48], ["met5", 2969.26, 1010.48], ["met5", 10.62, 1037.68], ["met5", 2969.26, 1037.68], ["met5", 10.62, 1064.88], ["met5", 2969.26, 1064.88], ["met5", 10.62, 1092.08], ["met5", 2969.26, 1092.08], ["met5", 10.62, 1119.28], ["met5", 2969.26, 1119.28], ["met5", 10.62, 1146.48], ["met5", 2969.26, 1146.48], ["met5", 10.62, 1173.68], ["met5", 2969.26, 1173.68], ["met5", 10.62, 1200.88], ["met5", 2969.26, 1200.88], ["met5", 10.62, 1228.08], ["met5", 2969.26, 1228.08], ["met5", 10.62, 1255.28], ["met5", 2969.26, 1255.28], ["met5", 10.62, 1282.48], ["met5", 2969.26, 1282.48], ["met5", 10.62, 1309.68], ["met5", 2969.26, 1309.68], ["met5", 10.62, 1336.88], ["met5", 2969.26, 1336.88], ["met5", 10.62, 1364.08], ["met5", 2969.26, 1364.08], ["met5", 10.62, 1391.28], ["met5", 2969.26, 1391.28], ["met5", 10.62, 1418.48], ["met5", 2969.26, 1418.48], ["met5", 10.62, 1445.68], ["met5", 2969.26, 1445.68], ["met5", 10.62, 1472.88], ["met5", 2969.26, 1472.88], ["met5", 10.62, 1500.08], ["met5", 2969.26, 1500.08], ["met5", 10.62, 1527.28], ["met5", 2969.26, 1527.28], ["met5", 10.62, 1554.48], ["met5", 2969.26, 1554.48], ["met5", 10.62, 1581.68], ["met5", 2969.26, 1581.68], ["met5", 10.62, 1608.88], ["met5", 2969.26, 1608.88], ["met5", 10.62, 1636.08], ["met5", 2969.26, 1636.08], ["met5", 10.62, 1663.28], ["met5", 2969.26, 1663.28], ["met5", 10.62, 1690.48], ["met5", 2969.26, 1690.48], ["met5", 10.62, 1717.68], ["met5", 2969.26, 1717.68], ["met5", 10.62, 1744.88], ["met5", 2969.26, 1744.88], ["met5", 10.62, 1772.08], ["met5", 2969.26, 1772.08], ["met5", 10.62, 1799.28], ["met5", 2969.26, 1799.28], ["met5", 10.62, 1826.48], ["met5", 2969.26, 1826.48], ["met5", 10.62, 1853.68], ["met5", 2969.26, 1853.68]]
# end of feed points
