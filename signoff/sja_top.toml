include = "signoff/sja_top.limits.toml"
design = "designs/sja_top.json"

[files]
synth = "build/sja_top/synth/sja_top.v"
def = "build/sja_top/layout/6_final.def"
gds = "build/sja_top/layout/6_final.gds"

[[macro]]
name = "sja_section"
lef = "build/sja_section/views/sja_section.lef"
gds = "build/sja_section/layout/6_final.gds"
lib = { slow = "build/sja_section/views/sja_section_slow.lib", typical = "build/sja_section/views/sja_section_typical.lib", fast = "build/sja_section/views/sja_section_fast.lib" }
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "sja_agg"
lef = "build/sja_agg/views/sja_agg.lef"
gds = "build/sja_agg/layout/6_final.gds"
lib = { slow = "build/sja_agg/views/sja_agg_slow.lib", typical = "build/sja_agg/views/sja_agg_typical.lib", fast = "build/sja_agg/views/sja_agg_fast.lib" }
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/macros/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/sja_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sja_top.shift.sdc"]

# The partitions' chains pass straight through the top, so their scan ports take a short budget.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Clocks and the asynchronous resets carry no delay, but their pins see the same driver.
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# In scan shift the functional ports keep their budgets and the scan ports take a quarter period.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "lane_*"
modes = ["shift"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "ring_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains by the layout flow"
