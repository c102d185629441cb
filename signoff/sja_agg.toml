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

# The result stream leaves the top from this partition's output registers through the result
# gate on res_valid and res_ready, with no register between, so it takes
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
