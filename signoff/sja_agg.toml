include = "signoff/sja_agg.limits.toml"
design = "designs/sja_agg.json"

[files]
synth = "build/sja_agg/synth/sja_agg.v"
def = "build/sja_agg/layout/6_final.def"
gds = "build/sja_agg/layout/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# Macros of the rest of the unit, which the top's testbench simulates around this partition.
[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/macros/fakeregfile_32x46.sv"]

[[mode]]
name = "func"
sdc = ["constraints/sja_agg.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sja_agg.shift.sdc"]

# Partition budgets: every port is registered beside its pin, and the top owns the other half period.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# The result stream leaves the top straight from this partition's output registers, so it takes
# the top's port budget as well.
[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains by the layout flow"
