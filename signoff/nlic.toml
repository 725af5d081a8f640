# Sign-off of the nlic block
include = "signoff/nlic.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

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

# Signals stay on Metal1 to Metal5, and the block's supply pins are on TopMetal1,
# because TopMetal2 belongs to the chip
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Static drop, fed where the chip's TopMetal2 straps cross the block's TopMetal1
# stripes. PLACEHOLDER: the feed points are entered once the integration notes
# give the chip's strap pitch. Until then the drop check feeds each net over its
# TopMetal1 pins, which reads lower than the chip will see.
[power]
mode = "func"
