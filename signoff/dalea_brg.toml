include = ["signoff/dalea_brg.limits.toml", "signoff/dalea_brg.power.toml", "signoff/dalea_brg.common.toml"]
design = "design.json"
patience = 4

# the place-and-route folder, as the Makefile's PNR, and its last database:
# 6_final from the flow, or 7_eco after the closing ECO
[vars]
pnr = "build/pnr"
final = "6_final"

[files]
synth = "build/synth/results/sky130hd/dalea_brg/base/1_2_yosys.v"
odb = "$pnr/$final.odb"
gds = "$pnr/$final.gds"

# benches beside the design's own, for coverage and mutants
[[extra_bench]]
top = "brg_skew_fifo_tb"
files = ["tb/brg_skew_fifo_tb.sv"]
plusargs = ["+test=random +seed=1", "+test=random +seed=2", "+test=full +seed=1"]

[[extra_bench]]
top = "dalea_brg_tb"
files = ["tb/dalea_brg_tb.sv", "tb/brg_checks.sv"]
plusargs = ["+test=workload_interleaved", "+test=r1_edge", "+test=r6", "+test=r7"]

