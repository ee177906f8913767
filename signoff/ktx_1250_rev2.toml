include = ["signoff/ktx_1250.limits.toml", "signoff/ktx_1250_design.toml"]
design = "design_1250_rev2.json"

[files]
synth = "build/1250/rev2/synth/ktx.v"
def = "build/1250/rev2/ktx.def"
gds = "build/1250/rev2/ktx.gds"

# revision 2 is a metal-only change on the delivered layout of revision 1: spares are rewired below M5
# and every cell, place, fill, pin and the upper masks stay
[frozen]
start = "build/1250/leakage/ktx.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M5", "M6", "M7", "M8", "M9", "Pad", "V0", "V4", "V5", "V6", "V7", "V8", "V9"]
reason = "revision 2 may change only the wires and vias of M1 to M4, with their cuts V1 to V3, so that it needs new masks for those layers alone"

# access_error, on a spare flop whose name the patch gives
[[crossing]]
scheme = "other"
modes = ["func"]
from = ["presetn"]
to = ["spare_g004_dff_1"]
reason = "past its synchronizer the APB reset reaches access_error, which it clears synchronously as it does the register block's other registers; the reset is held for at least 40 ns, so a flop that samples its release late takes its reset value at the next edges"
