include = ["signoff/dalea_brg.limits.toml", "signoff/dalea_brg.power.toml", "signoff/dalea_brg.common.toml"]
name = "dalea_brg-eco"
design = "$src/design.json"
patience = 4

# the patched copy of the design, release 1.1's place-and-route folder and
# its handed-off database, and the ECO's own folder and database
[vars]
src = "build/eco/src"
base = "build/pnr"
pnr = "build/eco/pnr"
final = "8_eco"

[files]
synth = "build/eco/synth/results/sky130hd/dalea_brg/base/1_2_yosys.v"
odb = "$pnr/$final.odb"
gds = "$pnr/$final.gds"

[frozen]
start = "$base/7_eco.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "release 1.2 adds the gates of the unflagged PPI bytes to release 1.1's signed-off layout and moves nothing"

# benches beside the design's own, for coverage and mutants
[[extra_bench]]
top = "brg_skew_fifo_tb"
files = ["$src/tb/brg_skew_fifo_tb.sv"]
plusargs = ["+test=random +seed=1", "+test=random +seed=2", "+test=full +seed=1"]

[[extra_bench]]
top = "dalea_brg_tb"
files = ["$src/tb/dalea_brg_tb.sv", "$src/tb/brg_checks.sv"]
plusargs = ["+test=workload_interleaved", "+test=r1_edge", "+test=r6", "+test=r7"]

# The patched netlist adds 64 AND gates and 5 buffers on the valid bits in
# the fan-in of ppi_data, and changes 136 nets: the 64 gate outputs, the 64
# register outputs and the 8 valid bits. Each gate may also take one short
# net of a neighbour with it.
[[goal]]
figure = "cells_added"
max = 69

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 200
