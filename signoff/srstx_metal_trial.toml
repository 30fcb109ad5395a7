include = "signoff/srstx.limits.toml"
design = "design.json"

[vars]
build = "build"

# Trial metal-only change on a copy of the routed layout
[files]
def = "$build/metal_trial/metal_trial.def"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# Only wires may change: every cell, fill included, stays where the final
# layout has it, and so do the pins and the outline
[frozen]
start = "$build/layout/final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
