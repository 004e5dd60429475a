include = "signoff/rtu.limits.toml"
design = "design.json"

# Sign-off reads the routed design of the final stage. The ECO stage (make
# eco) does not produce a routed database yet (README, Status).
[files]
synth = "build/rtu/results/1_2_yosys.v"
odb = "build/rtu/results/6_final.odb"
gds = "build/rtu/results/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["model/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["model/macros/fakeram7_256x32.v"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and the chains are stitched after global placement"

# PORTS
[[timing.port]]
name = "acc_*"
load_ff = 10

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.444]

[[timing.port]]
name = "lite_rst_n"
modes = ["func"]
input_ns = [0.0, 0.889]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# POWER
# Feed points under the chip's bumps, as doc/integration.rst states them.
[power]
sources.VDD = [["M9", 28.58, 30.0], ["M9", 28.58, 75.0], ["M9", 28.58, 120.0], ["M9", 28.58, 165.0], ["M9", 71.78, 30.0], ["M9", 71.78, 75.0], ["M9", 71.78, 120.0], ["M9", 71.78, 165.0], ["M9", 114.98, 30.0], ["M9", 114.98, 75.0], ["M9", 114.98, 120.0], ["M9", 114.98, 165.0], ["M9", 158.18, 30.0], ["M9", 158.18, 75.0], ["M9", 158.18, 120.0], ["M9", 158.18, 165.0]]
sources.VSS = [["M9", 3.78, 30.0], ["M9", 3.78, 75.0], ["M9", 3.78, 120.0], ["M9", 3.78, 165.0], ["M9", 46.98, 30.0], ["M9", 46.98, 75.0], ["M9", 46.98, 120.0], ["M9", 46.98, 165.0], ["M9", 90.18, 30.0], ["M9", 90.18, 75.0], ["M9", 90.18, 120.0], ["M9", 90.18, 165.0], ["M9", 133.38, 30.0], ["M9", 133.38, 75.0], ["M9", 133.38, 120.0], ["M9", 133.38, 165.0]]
