include = ["signoff/sja_top_g900.limits.toml", "signoff/sja_top.bumps.toml"]
design = "build/g900/designs/sja_top.json"
name = "sja_top_g900"

# The grade's top and aggregation partition; layout = "build/sja_top" and agg = "build/sja_agg"
# time release 1.0's layouts at the grade's clock. The sections are release 1.0's section after
# the arbiter ECO, with timing views written from the grade's constraints.
[vars]
layout = "build/g900/sja_top"
agg = "build/g900/sja_agg"
section_views = "build/g900/sja_section/views"

[files]
synth = "$layout/synth/sja_top.v"
def = "$layout/layout/6_final.def"
gds = "$layout/layout/6_final.gds"

# Laid out again at the grade's clock in release 1.0's outline, with its pins in the same
# places and order, so that chip integration can take either grade in the same slot.
[frozen]
start = "build/sja_top/layout/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 900 ps grade is a new layout of the same RTL in release 1.0's outline and pins"

[[macro]]
name = "sja_section"
lef = "$section_views/sja_section.lef"
gds = "build/eco/sja_section/layout/6_final.gds"
lib = { slow = "$section_views/sja_section_slow.lib", typical = "$section_views/sja_section_typical.lib", fast = "$section_views/sja_section_fast.lib" }
report = "build/signoff/sja_section_g900/report.json"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "sja_agg"
lef = "$agg/views/sja_agg.lef"
gds = "$agg/layout/6_final.gds"
lib = { slow = "$agg/views/sja_agg_slow.lib", typical = "$agg/views/sja_agg_typical.lib", fast = "$agg/views/sja_agg_fast.lib" }
report = "build/signoff/sja_agg_g900/report.json"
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
sdc = ["constraints/g900/sja_top.func.sdc"]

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
# The first row whose name matches a port binds it, so the named rows stand before the catch-all.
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

# Every other port in shift (the result stream, clocks and resets) takes the result stream's budget.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# The lane registers that take a lane pin stand off the top's mean register arrival on purpose
# (flow/g900/sja_top.tcl): the key-queue entries 9 ps and the payload and valid input registers
# 21 ps ahead of it at SS, for hold from a zero minimum input delay, and the write pointer 2 ps
# behind it, for setup through its increment. Hold on the paths into the entries and input
# registers still rests on hold cells behind the port buffers. The layout takes such cells out
# or speeds them up where a path keeps more than 12 ps of hold at FF, as far as a floor of 7 ps
# allows, since their delay at SS comes out of the 250 ps that the lane budget leaves at the
# grade's period. The lanes spread about each aim, which takes some of them past 5% of the
# period.
[[timing.offset]]
name = ["g_lane*.u_lane.input_payload*", "g_lane*.u_lane.input_valid*", "g_lane*.u_lane.g_entry*", "g_lane*.u_lane.queue_write_pointer*"]
reason = "lane registers clocked off the mean on purpose: the entries and input registers ahead of it for hold from a zero minimum input delay with few hold cells, the write pointer behind it for setup through its increment"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains by the layout flow"

# SECOND BENCH
# Ring frames around ring resets at every place in a frame, with words streaming across the
# release. Only coverage and mutants count it.
[[extra_bench]]
top = "sja_ring_frame_tb"
files = ["tests/sja_ring_frame_tb.sv"]
plusargs = ["+seed=1", "+seed=2", "+seed=3"]
timescale = "1ns/1ps"

# CLOCK CROSSINGS
# The ring node (ring_clk) hands one register access at a time to the core (clk) by a
# four-phase request and acknowledge, each through a two-stage synchronizer.
[[crossing]]
scheme = "synchroniser"
from = ["u_config.u_ring_node.crossing_request", "u_config.u_crossing_core.crossing_acknowledge"]
reason = "request and acknowledge of the register-access handshake between the ring and the core"

# The ring reads whether the core is out of reset, as a level through its own synchronizer.
[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n"]
reason = "the core's synchronized reset, read by the ring node as a running status"

# The access is held in the ring node from the request until the acknowledge, and the core
# takes it only once the synchronized request has arrived.
[[crossing]]
scheme = "qualified"
from = ["u_config.u_ring_node.crossing_write", "u_config.u_ring_node.crossing_wdata", "u_config.u_ring_node.crossing_address"]
reason = "access held under the request; captured by the core on the synchronized request"

# The result is held in the core until the request falls, and the ring takes it only once the
# synchronized acknowledge has arrived.
[[crossing]]
scheme = "qualified"
from = ["u_config.u_crossing_core.crossing_result", "u_config.u_control.access_rdata"]
reason = "result held under the acknowledge; captured by the ring node on the synchronized acknowledge"

# Both resets assert at once and release through their own domain's synchronizer.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset: asynchronous assertion, release through a two-stage synchronizer on clk"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
modes = ["func"]
reason = "ring reset: asynchronous assertion, release through a two-stage synchronizer on ring_clk"

# FAULTS
# The ring_reset run must fail when the lanes take no row while the ring is in reset. The
# grade's bench is the copy under build/eco and its lane the copy under build/g900, so both are
# copied again with the patch in.
[[fault]]
name = "ring_reset_lanes_held"
patch = "tests/faults/ring_reset_lanes_held.patch"
build = "make build/g900/sources"
fails = "bench:run/test=ring_reset"

# A lane that starts with one credit more than its key queue has entries lets the sender send a
# row while the queue is full, which the revised lane's assertion must catch.
[[fault]]
name = "lane_credit_over_queue"
patch = "tests/faults/lane_credit_over_queue.patch"
build = "make build/g900/sources"
fails = "bench:run/test=workload"
