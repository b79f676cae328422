r13: release 1.0 from its own checkout, record judged
=====================================================

Run r12 named commit ``922ff8a`` as release 1.0, but it ran ``make signoff``
with ``SIGNOFF_FLAGS=--record``, under which the record check does not judge,
and its new ``runs/signoff.csv`` was committed afterwards, in ``710341f``. At
``922ff8a`` the committed record still held r11's figures, from before the
capture mode and the traffic window. A plain ``make signoff`` on a clean clone
of ``922ff8a`` therefore rebuilt the same layout and passed every own check,
but the sign-off command failed its record check on four figures::

   fail excepted_endpoints: 289, recorded as 199 (within 0.02)
   fail exceptions: 37, recorded as 28 (within 0.02)
   fail power_mw: 127.71, recorded as 122.33 (within 2.45)
   fail timed_endpoints: 62873, recorded as 41908 (within 838)

The ``--release`` run of r12 had compared against a record that stood only in
the clone's working tree. The design and the layout were right; the release
named the wrong commit.

Fix
---

Release 1.0 is now commit ``710341f``, the first commit whose tree holds the
r12 record and which builds the same layout (the commits after ``922ff8a``
change only ``runs/``, ``doc/``, the README and ``tools/README.rst``). The
release procedure in the README now fixes the order: a ``--record`` run, the
record committed, then a plain ``make signoff`` on a clean clone of the
commit that is to be named, and only then the name.

Run
---

``make signoff THREADS=8`` with no flags, on a clean clone of ``710341f``,
took 45 min 2 s and passed every own check, and the sign-off command passed
31 checks, the record among them (``signoff/make_signoff_r13.txt``)::

   PASS  faults       7 of 7 items passed, 90 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS hogfish_cmr: 31 passed; not applicable: frozen, antenna, levels
   power_ratio: TT, standard cells 57.106 mW against 42.914 mW, ratio 1.331 (at least 1.3): PASS
   make signoff: every check passed, SIGNOFF PASS

``signoff run signoff/hogfish_cmr.toml --release`` on the same clone's layout
took 21 min 0 s and passed every bar (``signoff/release_r13.txt``)::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS hogfish_cmr: 31 passed; not applicable: frozen, antenna, levels

The routed DEF of r13 is byte for byte that of r12 and r11, and every figure
of r12 stands: setup +24.9 ps, hold +8.8 ps, 127.71 mW over the traffic window,
IR 1.63% and 1.47% at 1.25 times, power ratio 1.331 at TT and 1.334 at FF.
``make handoff`` was not run again on this clone; the views of r12 come from
the same layout. The run of ``922ff8a`` in r12 stays in this folder as what it
was: a ``--record`` run whose record was committed after the named commit.
