include = ["signoff/sja_top.limits.toml", "signoff/sja_top.bumps.toml"]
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
# The ring_reset run must fail when the lanes take no row while the ring is in reset.
[[fault]]
name = "ring_reset_lanes_held"
patch = "tests/faults/ring_reset_lanes_held.patch"
fails = "bench:run/test=ring_reset"

# The second bench must fail when a ring reset leaves the node marking the word after a header.
# Its runs count only for coverage and mutants here, so the fault runs it on its own.
[[fault]]
name = "ring_node_header_kept"
patch = "tests/faults/ring_node_header_kept.patch"
command = "make ring-frame-bench"
says = "BENCH FAIL"
