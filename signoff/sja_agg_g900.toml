include = "signoff/sja_agg_g900.limits.toml"
design = "build/g900/designs/sja_agg.json"

name = "sja_agg_g900"

# The grade's layout; layout = "build/sja_agg" times release 1.0's layout at the grade's clock.
[vars]
layout = "build/g900/sja_agg"

[files]
synth = "$layout/synth/sja_agg.v"
def = "$layout/layout/6_final.def"
gds = "$layout/layout/6_final.gds"

# Laid out again at the grade's clock in release 1.0's outline, with its pins in the same
# places and order, so that the two grades' abstracts are interchangeable at the top.
[frozen]
start = "build/sja_agg/layout/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 900 ps grade is a new layout of the same RTL in release 1.0's outline and pins"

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
sdc = ["constraints/g900/sja_agg.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sja_agg.shift.sdc"]

# Partition budgets: every port is registered beside its pin, and the top owns the other half period.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# The result stream leaves the top from this partition's output registers through the result
# gate on res_valid and res_ready, with no register between, so it takes
# the top's port budget (450 ps) and the strip wire's (100 ps) as well.
[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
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

# Bits [17:2] of every result record are zero by definition of the record.
[[allow]]
what = "constant_output"
names = ["res_data[2]", "res_data[3]", "res_data[4]", "res_data[5]", "res_data[6]", "res_data[7]", "res_data[8]", "res_data[9]", "res_data[10]", "res_data[11]", "res_data[12]", "res_data[13]", "res_data[14]", "res_data[15]", "res_data[16]", "res_data[17]"]
reason = "bits [17:2] of a result record are zero by the record format"

# Survivor port p takes only group codes whose bits [1:0] equal p, so those bits are implied.
[[allow]]
what = "unread_input"
names = ["sv_group[0]", "sv_group[1]", "sv_group[14]", "sv_group[15]", "sv_group[28]", "sv_group[29]", "sv_group[42]", "sv_group[43]"]
reason = "the aggregation bank of a survivor port is its group code's bits [1:0], so the port does not read them"
