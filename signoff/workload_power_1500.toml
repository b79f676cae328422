# hogfish_cmr: power of one bench run over its traffic window, 1.5 GHz grade

# The locked limits set power.workload to the virus run, and an included file
# can't be overridden, so the kit, the size and the memories' analysis power
# are restated here rather than included. Keep them equal to the grade's
# limits file, whose memory power is scaled to 666 ps.
include = ["signoff/hogfish_cmr_1500.power.toml"]
design = "$design"
kind = "block"
kit = "asap7"
cells = 164000

# Run with -D run=test=virus for the virus, -D corner=FF for the fast corner, and
# -D flow=... for a saved layout
[vars]
design = "g1500/design.json"
synth = "build/g1500/synth/hogfish_cmr.v"
flow = "build/g1500/spare"
run = "test=workload"
corner = "TT"

[files]
synth = "$synth"
def = "$flow/final.def"
gds = "$flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/g1500/func.sdc"]

# Count activity between the bench's traffic figures only, so that set-up and
# read-back cycles do not dilute the sustained rate
[power]
mode = "func"
workload = "$run"
corner = "$corner"
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"
macro_mw.fakeregfile_128x64 = 2.67
macro_mw.fakeram7_128x64 = 1.60

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]
lib = { slow = "build/views/fakeregfile_128x64.lib", typical = "build/views/fakeregfile_128x64.lib", fast = "build/views/fakeregfile_128x64.lib" }

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.v"]
lib = { slow = "build/views/fakeram7_128x64.lib", typical = "build/views/fakeram7_128x64.lib", fast = "build/views/fakeram7_128x64.lib" }
