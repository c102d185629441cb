include = "signoff/sja_section_g900.limits.toml"
design = "build/g900/designs/sja_section.json"

name = "sja_section_g900"

# The 900 ps grade of the section is the released section after the arbiter ECO, as laid out:
# its layout, netlist and GDS are release 1.0's, timed here at the grade's clock and budgets.
[files]
synth = "build/eco/sja_section/synth/sja_section.v"
def = "build/eco/sja_section/layout/6_final.def"
gds = "build/eco/sja_section/layout/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

# Macros of the rest of the unit, which the top's testbench simulates around this partition.
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/macros/fakeregfile_32x46.sv"]

[[mode]]
name = "func"
sdc = ["constraints/g900/sja_section.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sja_section.shift.sdc"]

# Partition budgets: every port is registered beside its pin, and the top owns the other half period.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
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
