include = "signoff/sja_section.limits.toml"
design = "build/eco/designs/sja_section.json"

name = "sja_section_eco"

[files]
synth = "build/eco/sja_section/synth/sja_section.v"
def = "build/eco/sja_section/layout/6_final.def"
gds = "build/eco/sja_section/layout/6_final.gds"

# The arbiter ECO on the routed partition as signed off. Cells that stand keep their places, so
# macro placement is held by cells_moved. The old next-state logic of the pointer registers is
# removed, and fill is placed again around the new cells (fill is not counted).
[frozen]
start = "build/sja_section/layout/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "the ECO replaces the next-state logic of the 24 arbiter pointer registers; placement is held by the goals below"

# Bounds from the pointer registers' cones: the patched netlist's cone has 489 cells and 106
# leaf nets, the frozen netlist's cone 490 cells. New cells may take a tenth more for repair,
# and every net of both cones may be routed again.
[[goal]]
figure = "cells_added"
max = 540

[[goal]]
figure = "cells_removed"
max = 490

[[goal]]
figure = "cells_resized"
max = 50

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1100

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
sdc = ["constraints/sja_section.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sja_section.shift.sdc"]

# Partition budgets: every port is registered beside its pin, and the top owns the other half period.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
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
