# Sign-off of release 2.2, a metal-only ECO on the routed database of release 2.1
include = "signoff/nlic.limits.toml"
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

[[crossing]]
scheme = "qualified"
from = ["u_regs.write_refused"]
gated_by = ["u_ahb.u_acknowledge_sync.*"]
reason = "the flag that turns a write to CONTROL or DELAY during a memory test into an ERROR is set when the core takes the access and held, like the read data, while the acknowledge is high. The slave looks at it only in the cycle in which the synchronized acknowledge is seen. It has no functional reset, so a core reset does not change it in flight"

# Targets of release 2.0, kept by releases 2.1 and 2.2: 15% below release 1.1 in
# synthesized cells (59,894) and in routed standard-cell area, with release
# 1.1's fifth-order convergence
[[goal]]
figure = "synth_cells"
max = 50910

# The area goal as release 2.0 set it. cell_area_um2 already leaves the SRAMs
# out, so this figure takes their 254,208 um2 off a second time, and its bar
# is 11% below release 1.1, not 15%. It stays so that releases 2.1 and 2.2
# are judged against the goal that release 2.0 was given; the next goal is the
# 15% one.
[[goal]]
figure = "standard_cell_area_um2"
value = "cell_area_um2 - macro_area_um2"
max = 628043

# Routed standard-cell area 15% below release 1.1's 993,083 um2
[[goal]]
figure = "cell_area_um2"
max = 844120

# Memory test length as software sees it, from the START write to the first
# of back-to-back status reads that shows DONE (interface, Memory test). The
# sign-off bench may not reach inside the design, so the BUSY count itself is
# checked by make bench's probe run.
[[goal]]
figure = "bench_mbist_cycles"
max = 5200

[[goal]]
figure = "bench_fifth_order_error_db"
max = -1.0

# Outline frozen at release 2.1's RTL freeze: die 1807.2 by 1137.78 um
[[goal]]
figure = "die_area_um2"
max = 2056197

# Signals stay on Metal1 to Metal5, and the block's supply pins are on TopMetal1,
# because TopMetal2 belongs to the chip
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# What the ECO keeps of release 2.1's routed block. The change is made in
# Metal1 to Metal5 alone, from spare cells already in the base layers, so the
# grid's TopMetal1 stripes and their TopVia1 cuts stay as well.
[frozen]
start = "build/flow/final.def"
keep = ["base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["TopMetal1", "TopVia1"]
reason = "release 2.2 is a metal-only change on release 2.1's routed database: every cell, filler, tap and antenna diode keeps its master, place and orientation, the new flag sits in a spare flip-flop already on a clk leaf, the pins, pin order and outline are the chip's, and TopMetal1 carries the block's supply, which the change does not touch. netlist and logic are not kept, because spare cells are reconnected, and the logic is compared with the synthesis of release 2.2's RTL instead; base_layers already holds every cell in its place"

# Hand-off views, committed, and held equal to the ones just built
[[rebuilt]]
committed = "views/2.2/nlic.lef"
built = "build/eco/views/nlic.lef"

[[rebuilt]]
committed = "views/2.2/nlic_*.lib"
built = "build/eco/views/nlic_*.lib"

[[rebuilt]]
committed = "views/2.2/nlic_*.sdc"
built = "build/eco/views/nlic_*.sdc"

[[rebuilt]]
committed = "views/2.2/nlic_pins.csv"
built = "build/eco/views/nlic_pins.csv"

# Faults of the project's own checks on the ECO's database, each planted in a
# copy of the build
[[fault]]
name = "padded_cell_against_neighbour"
build = "python3 tests/faults/damage_def.py padding --def build/eco/final.def --lef build/kit/ihp-sg13g2/lef/sg13g2_stdcell.lef"
command = "make compliance-eco"
says = "on its west"
needs = ["build/eco/final.def"]

[[fault]]
name = "wire_on_reserved_track"
build = "python3 tests/faults/damage_def.py reserved_track --def build/eco/final.def"
command = "make compliance-eco"
says = "crosses the reserved track"
needs = ["build/eco/final.def"]

[[fault]]
name = "clock_above_leaves_on_metal2"
build = "python3 tests/faults/damage_def.py clock_layers --def build/eco/final.def"
command = "make compliance-eco"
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
command = "make scan-shift-eco"
says = "scan_shift: FAIL"
needs = ["build/eco/final.v"]

# Runs that reach the SRAMs' pins through probes bound to the kit's model,
# which the main bench may not do: the memory test with its planted faults and
# operation log, the history pins and the STEP case, as in release 2.1, and
# the cycle in which SAT is set, with a set and a clear in the same cycle,
# which the ports alone do not show. The mutant check runs them on flattened
# RTL, which has no controller module for the probe of BUSY, so those runs
# check all but BUSY's cycles there and say so.
[[extra_bench]]
top = "nlic_tb"
files = ["build/eco/src/tb/nlic_tb.sv", "build/eco/src/tb/nlic_ahb_checker.sv", "build/eco/src/tb/nlic_history_probe.sv", "build/eco/src/tb/nlic_mbist_probe.sv", "build/eco/src/tb/nlic_sat_probe.sv"]
plusargs = ["+test=mbist_pass +busy_probe_optional +cases=build/eco/src/tests/cases/", "+test=mbist_faults +busy_probe_optional +cases=build/eco/src/tests/cases/", "+test=mbist_pattern +busy_probe_optional +cases=build/eco/src/tests/cases/", "+test=mbist_refused +busy_probe_optional +cases=build/eco/src/tests/cases/", "+test=mbist_writes +busy_probe_optional +cases=build/eco/src/tests/cases/", "+test=mbist_output +busy_probe_optional +cases=build/eco/src/tests/cases/", "+test=mbist_resets +busy_probe_optional +cases=build/eco/src/tests/cases/", "+test=mbist_first +busy_probe_optional +cases=build/eco/src/tests/cases/", "+test=mbist_restart +busy_probe_optional +cases=build/eco/src/tests/cases/", "+test=history_pins +cases=build/eco/src/tests/cases/", "+test=step +cases=build/eco/src/tests/cases/", "+test=sat_probe +sat_probe_optional +cases=build/eco/src/tests/cases/"]

# Static drop, fed where the chip's TopMetal2 straps cross the block's TopMetal1
# stripes, as for release 2.1. make feed-points-eco writes the points from the
# ECO's routed DEF, and make signoff-eco checks that they still agree with it.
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
]
