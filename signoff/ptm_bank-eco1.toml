# Sign-off of the tag bank with ECO 1 (ERROR_READ clears the error log), made
# on the released bank's routed database
include = ["signoff/ptm_bank.limits.toml", "signoff/ptm_bank.setup.toml", "signoff/ptm_bank-eco1.faults.toml"]
design = "build/eco1/designs/ptm_bank.json"

[files]
synth = "build/ptm_bank-eco1/synth.v"
def = "build/ptm_bank-eco1/final.def"
gds = "build/ptm_bank-eco1/final.gds"

# The released bank is the start. Only the error log's next-state logic
# changes: its fan-in cones are replaced, their nets rerouted and the fill
# redone, while pins, outline and clock tree stay.
[frozen]
start = "build/ptm_bank/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "ECO 1 changes the error log's next state alone; its logic, netlist and placement change, and the fill is laid again"

# Bounds from the synthesized difference: the patched netlist's cones of the
# 29 changed registers hold 125 cells, and the released database's 118.
# Cells added: the new cones and 10% for repair buffers
[[goal]]
figure = "cells_added"
max = 137

# Cells removed: at most the old cones
[[goal]]
figure = "cells_removed"
max = 118

# No unchanged cell is resized or moved
[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Nets rerouted: both cones' nets, their 44 leaves and the 29 data inputs
# (316), and 10% for neighbours that the router moves
[[goal]]
figure = "nets_rerouted"
max = 348
