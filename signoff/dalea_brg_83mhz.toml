include = ["signoff/dalea_brg_83mhz.limits.toml", "signoff/dalea_brg.power.toml", "signoff/dalea_brg.common.toml"]
# design.json with the core clock at 12.0 ns (make design-83mhz)
design = "build/design_83mhz.json"
patience = 4

# the same layout as dalea_brg
[vars]
pnr = "build/pnr"
final = "6_final"

[files]
synth = "build/synth/results/sky130hd/dalea_brg/base/1_2_yosys.v"
odb = "$pnr/$final.odb"
gds = "$pnr/$final.gds"

# modes, with the core period of the 83.3 MHz grade
[[mode]]
name = "func"
sdc = ["constraints/grade_83mhz.sdc", "constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade_83mhz.sdc", "constraints/shift.sdc"]
