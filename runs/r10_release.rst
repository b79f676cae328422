r10: the release runs again, on a clean clone of 99b5cb0
========================================================

Run r10 repeats the release runs of r09 on commit ``99b5cb0``. Since r09 the
commits changed no RTL, constraint or flow script. They added the lane clock
gating bench's single maps and a fifth ``[[fault]]`` entry, made CI judge the
goals on the routed layout, and made ``make signoff`` name the sign-off
verdict in its last line.

make signoff
------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean clone took
37 min 59 s (``runs/signoff/make_signoff_r10.txt``). The routed DEF is byte for
byte that of r09, and every figure of the sign-off command and of the own
checks equals r09's, so ``runs/signoff.csv`` did not change. The target now
ends with::

   SIGNOFF OPEN hogfish_cmr (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, levels, record
   make signoff: every own check passed; sign-off verdict OPEN (what is open stands in signoff/pending)

The gating bench ran 12,746 cycles and checked 494 windows. The sign-off
faults check planted five faults, and each failed its check.

Release bars
------------

``signoff run signoff/hogfish_cmr.toml --release -j 8`` on the same routed
layout took 15 min 18 s (``runs/signoff/release_r10.txt``). Thirty checks
passed, among them bench (17 items), coverage (99.7% of lines and 99.4% of
branches by the top-level bench alone), faults (5 of 5) and record (18
figures within 2% of ``runs/signoff.csv``). The mutant bar failed as in r09::

   FAIL  mutants      1 of 2 items passed, 886 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   SIGNOFF FAIL hogfish_cmr (not signed off): 30 passed; failed: mutants; not applicable: frozen, antenna, levels

Hand-off
--------

``make handoff`` then built every view into ``build/handoff`` in 2 min 38 s
and passed its checks: the abstract (319 signal pins, obstructions on M1 to
M7), the pins of the six Liberty views, and 622 slack comparisons of port
paths within 3 ps of optimism and 10 ps of pessimism. The virus activity was
built twice from scratch, and the two VCD and SAIF files were equal byte for
byte. Over the traffic window (194.9 to 1,196.0 ns, 1,412 clock edges) it
gives 127.56 mW at TT.

The view sessions, which drive every port ideally, read hold at FF as
-1.4 ps in both modes, against +3.6 ps at sign-off with the BUFx2 driver
(doc/integration.rst, Input hold at FF).

Still open
----------

The mutant bar, 25 of 30 against 26, is the only open item of both runs. It
stands in ``signoff/pending`` as a ``tool:`` row (runs/r09_release.rst gives
the survivors). The block is therefore not signed off. r10 was first named
release 1.0. Run r11 took its place, after the routed ECO padded the input
hold that r10 left at +3.6 ps (runs/r11_release.rst).
