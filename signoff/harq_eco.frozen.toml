# Cromarty-HARQ metal-only respin: the base revision's cells and lower layers are held

[files]
def = "build/flow/results/asap7/harq/eco/6_final.def"
gds = "build/flow/results/asap7/harq/eco/6_final.gds"

# The respin only rewires spare and existing cells of the routed base, so every
# cell keeps its master, place and orientation, nothing below M1 changes, and
# the clock tree, ports, pins and outline stay as they were
[frozen]
start = "build/flow/results/asap7/harq/base/6_final.def"
keep = ["placement", "base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["V0"]
