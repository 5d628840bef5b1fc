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

# modes, with the core period of the 78 MHz grade
[[mode]]
name = "func"
sdc = ["constraints/grade_78mhz.sdc", "constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade_78mhz.sdc", "constraints/shift.sdc"]
