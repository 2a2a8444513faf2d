# The ECO is a metal-only change of its base: the same cells in the same
# places, fill included, with only the wires and vias of M1 to M7 redrawn.
[frozen]
start = "$build/final/imr.def"
keep = ["base_layers", "clock_tree", "pins", "pin_order", "outline"]
# the grid's straps and vias above the signal layers
layers = ["V7", "M8", "V8", "M9"]
