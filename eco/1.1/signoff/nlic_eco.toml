# Sign-off of release 1.1, an ECO on the routed database of release 1.0
include = ["signoff/nlic.limits.toml", "signoff/nlic_eco.frozen.toml"]
design = "eco/design.json"

[files]
synth = "build/eco/synth.v"
def = "build/eco/final.def"
gds = "build/eco/final.gds"

# Composite delay line
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# Decision histories
[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Word transfers only
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]"]
reason = "only word transfers are served, so the byte offset in ahb_haddr[1:0] is ignored, and ahb_htrans[0] only tells IDLE from BUSY and NONSEQ from SEQ, which the slave answers alike"

# Unused state codes of the AHB slave
[[coverage.exclude]]
module = "nlic_ahb"
text = ["default: begin"]
reason = "state is a three-bit enum with five states, reset loads IDLE and every arm assigns one of the five, so codes 5 to 7 never occur and the default arm, which serves only them, is unreachable"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement, so only the routed netlist has the chains"

# Core reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous to clk and reaches the core only through its reset synchronizer, which asserts at once and releases on clk"

# In shift mode test_mode bypasses the reset synchronizer, and rst_n is held
# inactive for the whole shift
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode routes rst_n around the reset synchronizer so that the core's flip-flops are controllable in test, and the tester holds rst_n inactive while scan_en is high"

# Four-phase handshake between the AHB slave and the register file
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.request"]
reason = "the request level crosses from hclk to clk through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.acknowledge", "u_regs.core_ready"]
reason = "the acknowledge and core-ready levels cross from clk to hclk through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.address", "u_ahb.write", "u_ahb.write_data"]
gated_by = ["u_regs.u_request_sync.*"]
reason = "the slave holds address, direction and write data stable while the request is high, and the core samples them only after the synchronized request has risen. They have no functional reset, so neither reset changes them in flight"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_data"]
gated_by = ["u_ahb.u_acknowledge_sync.*"]
reason = "the core holds the read data stable while the acknowledge is high, and the slave samples it only after the synchronized acknowledge has risen. It has no functional reset, so a core reset does not change it in flight"

# Targets of release 1.1
[[goal]]
figure = "bench_fifth_order_error_db"
max = -1.0

# Signals stay on Metal1 to Metal5, and the block's supply pins are on TopMetal1,
# because TopMetal2 belongs to the chip
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Hand-off views, committed, and held equal to the ones just built
[[rebuilt]]
committed = "views/1.1/nlic.lef"
built = "build/eco/views/nlic.lef"

[[rebuilt]]
committed = "views/1.1/nlic_*.lib"
built = "build/eco/views/nlic_*.lib"

[[rebuilt]]
committed = "views/1.1/nlic_*.sdc"
built = "build/eco/views/nlic_*.sdc"

[[rebuilt]]
committed = "views/1.1/nlic_pins.csv"
built = "build/eco/views/nlic_pins.csv"

# Faults of the project's own checks, each planted in a copy of the build
[[fault]]
name = "padded_cell_against_neighbour"
build = "python3 tests/faults/damage_def.py padding --def build/eco/final.def --lef build/kit/ihp-sg13g2/lef/sg13g2_stdcell.lef"
command = "make compliance CHECKS=build/checks-eco CHECK_DESIGN=eco/design.json CHECK_FINAL_DEF=build/eco/final.def CHECK_PLACED_DEF= CHECK_FINAL_NETLISTS=build/eco/final.v CHECK_PLACED_NETLIST="
says = "on its west"
needs = ["build/eco/final.def"]

[[fault]]
name = "wire_on_reserved_track"
build = "python3 tests/faults/damage_def.py reserved_track --def build/eco/final.def"
command = "make compliance CHECKS=build/checks-eco CHECK_DESIGN=eco/design.json CHECK_FINAL_DEF=build/eco/final.def CHECK_PLACED_DEF= CHECK_FINAL_NETLISTS=build/eco/final.v CHECK_PLACED_NETLIST="
says = "crosses the reserved track"
needs = ["build/eco/final.def"]

[[fault]]
name = "clock_above_leaves_on_metal2"
build = "python3 tests/faults/damage_def.py clock_layers --def build/eco/final.def"
command = "make compliance CHECKS=build/checks-eco CHECK_DESIGN=eco/design.json CHECK_FINAL_DEF=build/eco/final.def CHECK_PLACED_DEF= CHECK_FINAL_NETLISTS=build/eco/final.v CHECK_PLACED_NETLIST="
says = "% on Metal4 and Metal5"
needs = ["build/eco/final.def"]

[[fault]]
name = "two_pins_swapped"
build = "python3 tests/faults/damage_def.py pin_swap --def build/eco/final.def"
command = "python3 flow/pin_order.py --def build/eco/final.def --csv build/pins_fault_eco.csv --interface doc/interface.rst"
says = "pin order: FAIL"
needs = ["build/eco/final.def"]

[[fault]]
name = "scan_chain_cut"
build = "python3 tests/faults/break_chain.py --netlist build/eco/final.v"
command = "make scan-shift CHECKS=build/checks-eco CHECK_DESIGN=eco/design.json CHECK_FINAL_DEF=build/eco/final.def CHECK_PLACED_DEF= CHECK_FINAL_NETLISTS=build/eco/final.v CHECK_PLACED_NETLIST="
says = "scan_shift: FAIL"
needs = ["build/eco/final.v"]

# Static drop, fed where the chip's TopMetal2 straps cross the block's TopMetal1
# stripes: straps east-west every 100.8 um from 50.4 um above the core's south
# edge, as the integration notes state. make feed-points writes the points from
# the routed DEF, and make signoff checks that they still agree with it.
[power]
mode = "func"
# Feed points, written by flow/feed_points.py from the routed DEF
sources.VDD = [
  ["TopMetal1", 32.88, 57.96],
  ["TopMetal1", 32.88, 158.76],
  ["TopMetal1", 32.88, 259.56],
  ["TopMetal1", 32.88, 360.36],
  ["TopMetal1", 32.88, 461.16],
  ["TopMetal1", 32.88, 561.96],
  ["TopMetal1", 32.88, 662.76],
  ["TopMetal1", 32.88, 763.56],
  ["TopMetal1", 32.88, 864.36],
  ["TopMetal1", 32.88, 965.16],
  ["TopMetal1", 32.88, 1065.96],
  ["TopMetal1", 32.88, 1166.76],
  ["TopMetal1", 133.68, 57.96],
  ["TopMetal1", 133.68, 158.76],
  ["TopMetal1", 133.68, 259.56],
  ["TopMetal1", 133.68, 360.36],
  ["TopMetal1", 133.68, 461.16],
  ["TopMetal1", 133.68, 561.96],
  ["TopMetal1", 133.68, 662.76],
  ["TopMetal1", 133.68, 763.56],
  ["TopMetal1", 133.68, 864.36],
  ["TopMetal1", 133.68, 965.16],
  ["TopMetal1", 133.68, 1065.96],
  ["TopMetal1", 133.68, 1166.76],
  ["TopMetal1", 234.48, 57.96],
  ["TopMetal1", 234.48, 158.76],
  ["TopMetal1", 234.48, 259.56],
  ["TopMetal1", 234.48, 360.36],
  ["TopMetal1", 234.48, 461.16],
  ["TopMetal1", 234.48, 561.96],
  ["TopMetal1", 234.48, 662.76],
  ["TopMetal1", 234.48, 763.56],
  ["TopMetal1", 234.48, 864.36],
  ["TopMetal1", 234.48, 965.16],
  ["TopMetal1", 234.48, 1065.96],
  ["TopMetal1", 234.48, 1166.76],
  ["TopMetal1", 335.28, 57.96],
  ["TopMetal1", 335.28, 158.76],
  ["TopMetal1", 335.28, 259.56],
  ["TopMetal1", 335.28, 360.36],
  ["TopMetal1", 335.28, 461.16],
  ["TopMetal1", 335.28, 561.96],
  ["TopMetal1", 335.28, 662.76],
  ["TopMetal1", 335.28, 763.56],
  ["TopMetal1", 335.28, 864.36],
  ["TopMetal1", 335.28, 965.16],
  ["TopMetal1", 335.28, 1065.96],
  ["TopMetal1", 335.28, 1166.76],
  ["TopMetal1", 436.08, 57.96],
  ["TopMetal1", 436.08, 158.76],
  ["TopMetal1", 436.08, 259.56],
  ["TopMetal1", 436.08, 360.36],
  ["TopMetal1", 436.08, 461.16],
  ["TopMetal1", 436.08, 561.96],
  ["TopMetal1", 436.08, 662.76],
  ["TopMetal1", 436.08, 763.56],
  ["TopMetal1", 436.08, 864.36],
  ["TopMetal1", 436.08, 965.16],
  ["TopMetal1", 436.08, 1065.96],
  ["TopMetal1", 436.08, 1166.76],
  ["TopMetal1", 536.88, 57.96],
  ["TopMetal1", 536.88, 158.76],
  ["TopMetal1", 536.88, 259.56],
  ["TopMetal1", 536.88, 360.36],
  ["TopMetal1", 536.88, 461.16],
  ["TopMetal1", 536.88, 561.96],
  ["TopMetal1", 536.88, 662.76],
  ["TopMetal1", 536.88, 763.56],
  ["TopMetal1", 536.88, 864.36],
  ["TopMetal1", 536.88, 965.16],
  ["TopMetal1", 536.88, 1065.96],
  ["TopMetal1", 536.88, 1166.76],
  ["TopMetal1", 637.68, 57.96],
  ["TopMetal1", 637.68, 158.76],
  ["TopMetal1", 637.68, 259.56],
  ["TopMetal1", 637.68, 360.36],
  ["TopMetal1", 637.68, 461.16],
  ["TopMetal1", 637.68, 561.96],
  ["TopMetal1", 637.68, 662.76],
  ["TopMetal1", 637.68, 763.56],
  ["TopMetal1", 637.68, 864.36],
  ["TopMetal1", 637.68, 965.16],
  ["TopMetal1", 637.68, 1065.96],
  ["TopMetal1", 637.68, 1166.76],
  ["TopMetal1", 738.48, 57.96],
  ["TopMetal1", 738.48, 158.76],
  ["TopMetal1", 738.48, 259.56],
  ["TopMetal1", 738.48, 360.36],
  ["TopMetal1", 738.48, 461.16],
  ["TopMetal1", 738.48, 561.96],
  ["TopMetal1", 738.48, 662.76],
  ["TopMetal1", 738.48, 763.56],
  ["TopMetal1", 738.48, 864.36],
  ["TopMetal1", 738.48, 965.16],
  ["TopMetal1", 738.48, 1065.96],
  ["TopMetal1", 738.48, 1166.76],
  ["TopMetal1", 839.28, 57.96],
  ["TopMetal1", 839.28, 158.76],
  ["TopMetal1", 839.28, 259.56],
  ["TopMetal1", 839.28, 360.36],
  ["TopMetal1", 839.28, 461.16],
  ["TopMetal1", 839.28, 561.96],
  ["TopMetal1", 839.28, 662.76],
  ["TopMetal1", 839.28, 763.56],
  ["TopMetal1", 839.28, 864.36],
  ["TopMetal1", 839.28, 965.16],
  ["TopMetal1", 839.28, 1065.96],
  ["TopMetal1", 839.28, 1166.76],
  ["TopMetal1", 940.08, 57.96],
  ["TopMetal1", 940.08, 158.76],
  ["TopMetal1", 940.08, 259.56],
  ["TopMetal1", 940.08, 360.36],
  ["TopMetal1", 940.08, 461.16],
  ["TopMetal1", 940.08, 561.96],
  ["TopMetal1", 940.08, 662.76],
  ["TopMetal1", 940.08, 763.56],
  ["TopMetal1", 940.08, 864.36],
  ["TopMetal1", 940.08, 965.16],
  ["TopMetal1", 940.08, 1065.96],
  ["TopMetal1", 940.08, 1166.76],
  ["TopMetal1", 1040.88, 57.96],
  ["TopMetal1", 1040.88, 158.76],
  ["TopMetal1", 1040.88, 259.56],
  ["TopMetal1", 1040.88, 360.36],
  ["TopMetal1", 1040.88, 461.16],
  ["TopMetal1", 1040.88, 561.96],
  ["TopMetal1", 1040.88, 662.76],
  ["TopMetal1", 1040.88, 763.56],
  ["TopMetal1", 1040.88, 864.36],
  ["TopMetal1", 1040.88, 965.16],
  ["TopMetal1", 1040.88, 1065.96],
  ["TopMetal1", 1040.88, 1166.76],
  ["TopMetal1", 1141.68, 57.96],
  ["TopMetal1", 1141.68, 158.76],
  ["TopMetal1", 1141.68, 259.56],
  ["TopMetal1", 1141.68, 360.36],
  ["TopMetal1", 1141.68, 461.16],
  ["TopMetal1", 1141.68, 561.96],
  ["TopMetal1", 1141.68, 662.76],
  ["TopMetal1", 1141.68, 763.56],
  ["TopMetal1", 1141.68, 864.36],
  ["TopMetal1", 1141.68, 965.16],
  ["TopMetal1", 1141.68, 1065.96],
  ["TopMetal1", 1141.68, 1166.76],
  ["TopMetal1", 1242.48, 57.96],
  ["TopMetal1", 1242.48, 158.76],
  ["TopMetal1", 1242.48, 259.56],
  ["TopMetal1", 1242.48, 360.36],
  ["TopMetal1", 1242.48, 461.16],
  ["TopMetal1", 1242.48, 561.96],
  ["TopMetal1", 1242.48, 662.76],
  ["TopMetal1", 1242.48, 763.56],
  ["TopMetal1", 1242.48, 864.36],
  ["TopMetal1", 1242.48, 965.16],
  ["TopMetal1", 1242.48, 1065.96],
  ["TopMetal1", 1242.48, 1166.76],
  ["TopMetal1", 1343.28, 57.96],
  ["TopMetal1", 1343.28, 158.76],
  ["TopMetal1", 1343.28, 259.56],
  ["TopMetal1", 1343.28, 360.36],
  ["TopMetal1", 1343.28, 461.16],
  ["TopMetal1", 1343.28, 561.96],
  ["TopMetal1", 1343.28, 662.76],
  ["TopMetal1", 1343.28, 763.56],
  ["TopMetal1", 1343.28, 864.36],
  ["TopMetal1", 1343.28, 965.16],
  ["TopMetal1", 1343.28, 1065.96],
  ["TopMetal1", 1343.28, 1166.76],
  ["TopMetal1", 1444.08, 57.96],
  ["TopMetal1", 1444.08, 158.76],
  ["TopMetal1", 1444.08, 259.56],
  ["TopMetal1", 1444.08, 360.36],
  ["TopMetal1", 1444.08, 461.16],
  ["TopMetal1", 1444.08, 561.96],
  ["TopMetal1", 1444.08, 662.76],
  ["TopMetal1", 1444.08, 763.56],
  ["TopMetal1", 1444.08, 864.36],
  ["TopMetal1", 1444.08, 965.16],
  ["TopMetal1", 1444.08, 1065.96],
  ["TopMetal1", 1444.08, 1166.76],
  ["TopMetal1", 1544.88, 57.96],
  ["TopMetal1", 1544.88, 158.76],
  ["TopMetal1", 1544.88, 259.56],
  ["TopMetal1", 1544.88, 360.36],
  ["TopMetal1", 1544.88, 461.16],
  ["TopMetal1", 1544.88, 561.96],
  ["TopMetal1", 1544.88, 662.76],
  ["TopMetal1", 1544.88, 763.56],
  ["TopMetal1", 1544.88, 864.36],
  ["TopMetal1", 1544.88, 965.16],
  ["TopMetal1", 1544.88, 1065.96],
  ["TopMetal1", 1544.88, 1166.76],
  ["TopMetal1", 1645.68, 57.96],
  ["TopMetal1", 1645.68, 158.76],
  ["TopMetal1", 1645.68, 259.56],
  ["TopMetal1", 1645.68, 360.36],
  ["TopMetal1", 1645.68, 461.16],
  ["TopMetal1", 1645.68, 561.96],
  ["TopMetal1", 1645.68, 662.76],
  ["TopMetal1", 1645.68, 763.56],
  ["TopMetal1", 1645.68, 864.36],
  ["TopMetal1", 1645.68, 965.16],
  ["TopMetal1", 1645.68, 1065.96],
  ["TopMetal1", 1645.68, 1166.76],
  ["TopMetal1", 1746.48, 57.96],
  ["TopMetal1", 1746.48, 158.76],
  ["TopMetal1", 1746.48, 259.56],
  ["TopMetal1", 1746.48, 360.36],
  ["TopMetal1", 1746.48, 461.16],
  ["TopMetal1", 1746.48, 561.96],
  ["TopMetal1", 1746.48, 662.76],
  ["TopMetal1", 1746.48, 763.56],
  ["TopMetal1", 1746.48, 864.36],
  ["TopMetal1", 1746.48, 965.16],
  ["TopMetal1", 1746.48, 1065.96],
  ["TopMetal1", 1746.48, 1166.76],
  ["TopMetal1", 1847.28, 57.96],
  ["TopMetal1", 1847.28, 158.76],
  ["TopMetal1", 1847.28, 259.56],
  ["TopMetal1", 1847.28, 360.36],
  ["TopMetal1", 1847.28, 461.16],
  ["TopMetal1", 1847.28, 561.96],
  ["TopMetal1", 1847.28, 662.76],
  ["TopMetal1", 1847.28, 763.56],
  ["TopMetal1", 1847.28, 864.36],
  ["TopMetal1", 1847.28, 965.16],
  ["TopMetal1", 1847.28, 1065.96],
  ["TopMetal1", 1847.28, 1166.76],
]
sources.VSS = [
  ["TopMetal1", 83.28, 57.96],
  ["TopMetal1", 83.28, 158.76],
  ["TopMetal1", 83.28, 259.56],
  ["TopMetal1", 83.28, 360.36],
  ["TopMetal1", 83.28, 461.16],
  ["TopMetal1", 83.28, 561.96],
  ["TopMetal1", 83.28, 662.76],
  ["TopMetal1", 83.28, 763.56],
  ["TopMetal1", 83.28, 864.36],
  ["TopMetal1", 83.28, 965.16],
  ["TopMetal1", 83.28, 1065.96],
  ["TopMetal1", 83.28, 1166.76],
  ["TopMetal1", 184.08, 57.96],
  ["TopMetal1", 184.08, 158.76],
  ["TopMetal1", 184.08, 259.56],
  ["TopMetal1", 184.08, 360.36],
  ["TopMetal1", 184.08, 461.16],
  ["TopMetal1", 184.08, 561.96],
  ["TopMetal1", 184.08, 662.76],
  ["TopMetal1", 184.08, 763.56],
  ["TopMetal1", 184.08, 864.36],
  ["TopMetal1", 184.08, 965.16],
  ["TopMetal1", 184.08, 1065.96],
  ["TopMetal1", 184.08, 1166.76],
  ["TopMetal1", 284.88, 57.96],
  ["TopMetal1", 284.88, 158.76],
  ["TopMetal1", 284.88, 259.56],
  ["TopMetal1", 284.88, 360.36],
  ["TopMetal1", 284.88, 461.16],
  ["TopMetal1", 284.88, 561.96],
  ["TopMetal1", 284.88, 662.76],
  ["TopMetal1", 284.88, 763.56],
  ["TopMetal1", 284.88, 864.36],
  ["TopMetal1", 284.88, 965.16],
  ["TopMetal1", 284.88, 1065.96],
  ["TopMetal1", 284.88, 1166.76],
  ["TopMetal1", 385.68, 57.96],
  ["TopMetal1", 385.68, 158.76],
  ["TopMetal1", 385.68, 259.56],
  ["TopMetal1", 385.68, 360.36],
  ["TopMetal1", 385.68, 461.16],
  ["TopMetal1", 385.68, 561.96],
  ["TopMetal1", 385.68, 662.76],
  ["TopMetal1", 385.68, 763.56],
  ["TopMetal1", 385.68, 864.36],
  ["TopMetal1", 385.68, 965.16],
  ["TopMetal1", 385.68, 1065.96],
  ["TopMetal1", 385.68, 1166.76],
  ["TopMetal1", 486.48, 57.96],
  ["TopMetal1", 486.48, 158.76],
  ["TopMetal1", 486.48, 259.56],
  ["TopMetal1", 486.48, 360.36],
  ["TopMetal1", 486.48, 461.16],
  ["TopMetal1", 486.48, 561.96],
  ["TopMetal1", 486.48, 662.76],
  ["TopMetal1", 486.48, 763.56],
  ["TopMetal1", 486.48, 864.36],
  ["TopMetal1", 486.48, 965.16],
  ["TopMetal1", 486.48, 1065.96],
  ["TopMetal1", 486.48, 1166.76],
  ["TopMetal1", 587.28, 57.96],
  ["TopMetal1", 587.28, 158.76],
  ["TopMetal1", 587.28, 259.56],
  ["TopMetal1", 587.28, 360.36],
  ["TopMetal1", 587.28, 461.16],
  ["TopMetal1", 587.28, 561.96],
  ["TopMetal1", 587.28, 662.76],
  ["TopMetal1", 587.28, 763.56],
  ["TopMetal1", 587.28, 864.36],
  ["TopMetal1", 587.28, 965.16],
  ["TopMetal1", 587.28, 1065.96],
  ["TopMetal1", 587.28, 1166.76],
  ["TopMetal1", 688.08, 57.96],
  ["TopMetal1", 688.08, 158.76],
  ["TopMetal1", 688.08, 259.56],
  ["TopMetal1", 688.08, 360.36],
  ["TopMetal1", 688.08, 461.16],
  ["TopMetal1", 688.08, 561.96],
  ["TopMetal1", 688.08, 662.76],
  ["TopMetal1", 688.08, 763.56],
  ["TopMetal1", 688.08, 864.36],
  ["TopMetal1", 688.08, 965.16],
  ["TopMetal1", 688.08, 1065.96],
  ["TopMetal1", 688.08, 1166.76],
  ["TopMetal1", 788.88, 57.96],
  ["TopMetal1", 788.88, 158.76],
  ["TopMetal1", 788.88, 259.56],
  ["TopMetal1", 788.88, 360.36],
  ["TopMetal1", 788.88, 461.16],
  ["TopMetal1", 788.88, 561.96],
  ["TopMetal1", 788.88, 662.76],
  ["TopMetal1", 788.88, 763.56],
  ["TopMetal1", 788.88, 864.36],
  ["TopMetal1", 788.88, 965.16],
  ["TopMetal1", 788.88, 1065.96],
  ["TopMetal1", 788.88, 1166.76],
  ["TopMetal1", 889.68, 57.96],
  ["TopMetal1", 889.68, 158.76],
  ["TopMetal1", 889.68, 259.56],
  ["TopMetal1", 889.68, 360.36],
  ["TopMetal1", 889.68, 461.16],
  ["TopMetal1", 889.68, 561.96],
  ["TopMetal1", 889.68, 662.76],
  ["TopMetal1", 889.68, 763.56],
  ["TopMetal1", 889.68, 864.36],
  ["TopMetal1", 889.68, 965.16],
  ["TopMetal1", 889.68, 1065.96],
  ["TopMetal1", 889.68, 1166.76],
  ["TopMetal1", 990.48, 57.96],
  ["TopMetal1", 990.48, 158.76],
  ["TopMetal1", 990.48, 259.56],
  ["TopMetal1", 990.48, 360.36],
  ["TopMetal1", 990.48, 461.16],
  ["TopMetal1", 990.48, 561.96],
  ["TopMetal1", 990.48, 662.76],
  ["TopMetal1", 990.48, 763.56],
  ["TopMetal1", 990.48, 864.36],
  ["TopMetal1", 990.48, 965.16],
  ["TopMetal1", 990.48, 1065.96],
  ["TopMetal1", 990.48, 1166.76],
  ["TopMetal1", 1091.28, 57.96],
  ["TopMetal1", 1091.28, 158.76],
  ["TopMetal1", 1091.28, 259.56],
  ["TopMetal1", 1091.28, 360.36],
  ["TopMetal1", 1091.28, 461.16],
  ["TopMetal1", 1091.28, 561.96],
  ["TopMetal1", 1091.28, 662.76],
  ["TopMetal1", 1091.28, 763.56],
  ["TopMetal1", 1091.28, 864.36],
  ["TopMetal1", 1091.28, 965.16],
  ["TopMetal1", 1091.28, 1065.96],
  ["TopMetal1", 1091.28, 1166.76],
  ["TopMetal1", 1192.08, 57.96],
  ["TopMetal1", 1192.08, 158.76],
  ["TopMetal1", 1192.08, 259.56],
  ["TopMetal1", 1192.08, 360.36],
  ["TopMetal1", 1192.08, 461.16],
  ["TopMetal1", 1192.08, 561.96],
  ["TopMetal1", 1192.08, 662.76],
  ["TopMetal1", 1192.08, 763.56],
  ["TopMetal1", 1192.08, 864.36],
  ["TopMetal1", 1192.08, 965.16],
  ["TopMetal1", 1192.08, 1065.96],
  ["TopMetal1", 1192.08, 1166.76],
  ["TopMetal1", 1292.88, 57.96],
  ["TopMetal1", 1292.88, 158.76],
  ["TopMetal1", 1292.88, 259.56],
  ["TopMetal1", 1292.88, 360.36],
  ["TopMetal1", 1292.88, 461.16],
  ["TopMetal1", 1292.88, 561.96],
  ["TopMetal1", 1292.88, 662.76],
  ["TopMetal1", 1292.88, 763.56],
  ["TopMetal1", 1292.88, 864.36],
  ["TopMetal1", 1292.88, 965.16],
  ["TopMetal1", 1292.88, 1065.96],
  ["TopMetal1", 1292.88, 1166.76],
  ["TopMetal1", 1393.68, 57.96],
  ["TopMetal1", 1393.68, 158.76],
  ["TopMetal1", 1393.68, 259.56],
  ["TopMetal1", 1393.68, 360.36],
  ["TopMetal1", 1393.68, 461.16],
  ["TopMetal1", 1393.68, 561.96],
  ["TopMetal1", 1393.68, 662.76],
  ["TopMetal1", 1393.68, 763.56],
  ["TopMetal1", 1393.68, 864.36],
  ["TopMetal1", 1393.68, 965.16],
  ["TopMetal1", 1393.68, 1065.96],
  ["TopMetal1", 1393.68, 1166.76],
  ["TopMetal1", 1494.48, 57.96],
  ["TopMetal1", 1494.48, 158.76],
  ["TopMetal1", 1494.48, 259.56],
  ["TopMetal1", 1494.48, 360.36],
  ["TopMetal1", 1494.48, 461.16],
  ["TopMetal1", 1494.48, 561.96],
  ["TopMetal1", 1494.48, 662.76],
  ["TopMetal1", 1494.48, 763.56],
  ["TopMetal1", 1494.48, 864.36],
  ["TopMetal1", 1494.48, 965.16],
  ["TopMetal1", 1494.48, 1065.96],
  ["TopMetal1", 1494.48, 1166.76],
  ["TopMetal1", 1595.28, 57.96],
  ["TopMetal1", 1595.28, 158.76],
  ["TopMetal1", 1595.28, 259.56],
  ["TopMetal1", 1595.28, 360.36],
  ["TopMetal1", 1595.28, 461.16],
  ["TopMetal1", 1595.28, 561.96],
  ["TopMetal1", 1595.28, 662.76],
  ["TopMetal1", 1595.28, 763.56],
  ["TopMetal1", 1595.28, 864.36],
  ["TopMetal1", 1595.28, 965.16],
  ["TopMetal1", 1595.28, 1065.96],
  ["TopMetal1", 1595.28, 1166.76],
  ["TopMetal1", 1696.08, 57.96],
  ["TopMetal1", 1696.08, 158.76],
  ["TopMetal1", 1696.08, 259.56],
  ["TopMetal1", 1696.08, 360.36],
  ["TopMetal1", 1696.08, 461.16],
  ["TopMetal1", 1696.08, 561.96],
  ["TopMetal1", 1696.08, 662.76],
  ["TopMetal1", 1696.08, 763.56],
  ["TopMetal1", 1696.08, 864.36],
  ["TopMetal1", 1696.08, 965.16],
  ["TopMetal1", 1696.08, 1065.96],
  ["TopMetal1", 1696.08, 1166.76],
  ["TopMetal1", 1796.88, 57.96],
  ["TopMetal1", 1796.88, 158.76],
  ["TopMetal1", 1796.88, 259.56],
  ["TopMetal1", 1796.88, 360.36],
  ["TopMetal1", 1796.88, 461.16],
  ["TopMetal1", 1796.88, 561.96],
  ["TopMetal1", 1796.88, 662.76],
  ["TopMetal1", 1796.88, 763.56],
  ["TopMetal1", 1796.88, 864.36],
  ["TopMetal1", 1796.88, 965.16],
  ["TopMetal1", 1796.88, 1065.96],
  ["TopMetal1", 1796.88, 1166.76],
  ["TopMetal1", 1897.68, 57.96],
  ["TopMetal1", 1897.68, 158.76],
  ["TopMetal1", 1897.68, 259.56],
  ["TopMetal1", 1897.68, 360.36],
  ["TopMetal1", 1897.68, 461.16],
  ["TopMetal1", 1897.68, 561.96],
  ["TopMetal1", 1897.68, 662.76],
  ["TopMetal1", 1897.68, 763.56],
  ["TopMetal1", 1897.68, 864.36],
  ["TopMetal1", 1897.68, 965.16],
  ["TopMetal1", 1897.68, 1065.96],
  ["TopMetal1", 1897.68, 1166.76],
]
