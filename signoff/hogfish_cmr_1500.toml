# Release 2.1: the 1.5 GHz grade, the release 1.3 function with the test
# access port's update on the falling edge, laid out at 666 ps in the slot's
# outline and pins. The limits are the grade's; the design is the patched copy,
# which make eco2-src writes, synthesized against the grade's constraints.
include = ["signoff/hogfish_cmr_1500.limits.toml", "signoff/hogfish_cmr_1500.power.toml"]
design = "g1500/design.json"

[files]
synth = "build/g1500/synth/hogfish_cmr.v"
def = "build/g1500/spare/final.def"
gds = "build/g1500/spare/final.gds"

# A chip takes either grade into the same slot, so the ports, their pins and
# order and the outline are those of the routed 1.41 GHz grade, release 1.4.
# Both grades copy them from the slot (flow/slot.def).
[frozen]
start = "build/g1410/spare/final.def"
keep = ["ports", "pins", "pin_order", "outline"]

[[mode]]
name = "func"
sdc = ["constraints/g1500/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# Test access port, timed against tck in every mode
[[timing.port]]
name = ["tap_tms", "tap_tdi", "tap_tdo"]
input_pct = [0, 25]
output_pct = [0, 25]

# Scan ports in the functional mode, with the tester interface's budgets
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

# Every clocked port in shift and capture, the scan chains included, and in
# capture the two bypassed resets as well
[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_pct = [0, 40]
output_pct = [0, 40]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]
# The kit's typical view without its internal power, made by make views, so
# that the specification's analysis power per memory (power.macro_mw) is the
# memory's whole power
lib = { slow = "build/views/fakeregfile_128x64.lib", typical = "build/views/fakeregfile_128x64.lib", fast = "build/views/fakeregfile_128x64.lib" }

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.v"]
# The kit's typical view without its internal power, made by make views, so
# that the specification's analysis power per memory (power.macro_mw) is the
# memory's whole power
lib = { slow = "build/views/fakeram7_128x64.lib", typical = "build/views/fakeram7_128x64.lib", fast = "build/views/fakeram7_128x64.lib" }

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_time_base.tick_toggle"]
reason = "tick toggle from tb_clk into clk, through a two-register cmr_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.mbist_start"]
reason = "memory-test start level from tck into clk, through a two-register cmr_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.done"]
reason = "memory-test done level from clk into tck, through a two-register cmr_sync"

[[crossing]]
scheme = "qualified"
from = ["*.test_fail"]
reason = "failure flags are static once done is set, and tck samples them only after done has passed its synchronizer"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "tb_rst_n", "tap_trst_n"]
modes = ["func"]
reason = "each reset asserts asynchronously and is released through its own two-register cmr_reset_sync"

[[crossing]]
scheme = "other"
from = ["tap_trst_n"]
modes = ["shift", "capture"]
reason = "scan_mode bypasses the port's reset synchronizer, so the raw port reset drives the port's own flops"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after global placement, and scan_out is tied low until then"

# Bump feed points, written by the power grid script for the die it builds.
# Power and IR are judged over the virus run's traffic window, between the
# figures that it prints, so that reset and the memory clear do not dilute it.
[power]
mode = "func"
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"

[[rebuilt]]
committed = "signoff/hogfish_cmr_1500.power.toml"
built = "build/g1500/flow/power_sources.toml"

# Meter lane alone, with the timestamp driven directly
[[extra_bench]]
top = "cmr_meter_lane_tb"
files = ["build/eco2/src/tb/cmr_tb_pkg.sv", "build/eco2/src/tb/cmr_meter_lane_tb.sv"]
plusargs = ["+test=refill", "+test=random"]

# Conflict counter saturation, 22,000 cycles, kept out of the gate-level runs
[[extra_bench]]
top = "hogfish_cmr_tb"
files = ["build/eco2/src/tb/cmr_tb_pkg.sv", "build/eco2/src/tb/hogfish_cmr_tb.sv"]
plusargs = ["+test=saturation"]

# Test access port: start taken at the falling edge of tck in Update-DR, with
# tck then held low
[[extra_bench]]
top = "cmr_tap_tb"
files = ["build/eco2/src/tb/cmr_tap_tb.sv"]
plusargs = ["+test=tap"]

# Lane clock gating, which no port shows: the own check bench of the patched
# copy counts gated clock edges (make check-gating RELEASE=2.1). The sign-off bench cannot look inside the
# design, so these mutants survive its mutant check.
[[fault]]
patch = "tests/faults/lane_busy_stuck.patch"
command = "make check-gating RELEASE=2.1"
says = "is unmapped but got"

[[fault]]
patch = "tests/faults/lane9_member_stuck.patch"
command = "make check-gating RELEASE=2.1"
says = "is unmapped but got"

[[fault]]
patch = "tests/faults/lane_mapped_table_address.patch"
command = "make check-gating RELEASE=2.1"
says = "must be clocked at every edge"

[[fault]]
patch = "tests/faults/lane_mapped_address_bit.patch"
command = "make check-gating RELEASE=2.1"
says = "must be clocked at every edge"

[[fault]]
patch = "tests/faults/lane_mapped_enable_address.patch"
command = "make check-gating RELEASE=2.1"
says = "must be clocked at every edge"

# Memory test failure path: the mbist run must see a flag that never clears,
# and a fault that outlives its window. The bench reads the patched copy, so
# the copy is made again from the planted RTL.
[[fault]]
patch = "tests/faults/flag_never_clears.patch"
build = "rm -f build/eco2/src/.patched && make eco2-src"
fails = "bench"

[[fault]]
patch = "tests/faults/window_never_closes.patch"
build = "rm -f build/eco2/src/.patched && make eco2-src"
fails = "bench"
