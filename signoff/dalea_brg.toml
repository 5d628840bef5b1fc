include = ["signoff/dalea_brg.limits.toml", "signoff/dalea_brg.power.toml"]
design = "design.json"
patience = 4

# the place-and-route folder, as the Makefile's PNR
[vars]
pnr = "build/pnr"

[files]
synth = "build/synth/results/sky130hd/dalea_brg/base/1_2_yosys.v"
odb = "$pnr/6_final.odb"
gds = "$pnr/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# memories
# the run-time copy of the LEF gives each input pin an antenna gate area
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$pnr/sram/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[timing.macro_pin]]
name = ["*u_sram/u_macro/addr0*", "*u_sram/u_macro/addr1*", "*u_sram/u_macro/wmask0*"]
reason = "the SRAM view limits these pins to 0.04 ns, which no cell meets; they are held to the SDC's clock-domain transition limit"

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# structure
[[allow]]
what = "constant_output"
names = ["hreadyout", "hresp"]
reason = "the AHB-Lite slave has no wait states and never answers ERROR"
