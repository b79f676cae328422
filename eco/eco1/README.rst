Release 1.1 ECO: meter profile read
===================================

Release 1.1 adds the meter profile read (opcode 8, doc/interface.rst) to
release 1.0 as a functional ECO on its routed layout. The frozen RTL and
testbench stay as they are; ``make eco1-src`` copies ``rtl/``, ``tb/``,
``constraints/`` and ``tools/`` to ``build/eco1/src`` and applies the two
patches below with ``patch -p1 --fuzz=0``. It fails if a patch needs an
offset or fuzz or leaves a reject.

.. list-table::
   :header-rows: 1

   * - File
     - What it changes
   * - ``rtl.patch``
     - ``rtl/cmr_meter_lane.sv``: a read take of its own
       (``profile_read_valid`` in, ``profile_read_take`` out, with the terms
       of the profile write's take), which raises the rates and bursts
       memories' enable and never their write enable, and the M3 profile
       registers brought out to the parser. ``rtl/cmr_config_request.sv``:
       opcode 8 known and one word long, its own offer and take registers
       beside the shared 256-cycle count, one wait cycle after the take, then
       ``result_q[47:0]`` gets the rates and the new 41-bit
       ``header_result_q`` gets aware and the bursts. ``rtl/hogfish_cmr.sv``:
       the wiring. No module, port of ``hogfish_cmr`` or clock gate is added.
   * - ``tb.patch``
     - ``tb/hogfish_cmr_tb.sv`` and ``tb/cmr_tb_pkg.sv``: the bench's model
       answers the read, and the ``config``, ``busy`` and ``reset_core`` runs
       check it (after reset, in both lanes with random and extreme
       profiles, right after a write, beside packets of its lane, busy under
       load, with every table disabled, after writes to two meters, across a
       core reset, the error cases, and that it changes no meter state). The
       ``vectors`` run reads ``tests/cases/vectors_eco1``, which
       ``model/make_vectors.py --release 1.1`` writes with 153 reads.
       ``tb/cmr_clock_gating_tb.sv``: reads in both meter lanes after reset
       and in idle phases, which must open no gate of an unmapped, idle lane
       and return the profile written or zero. ``tb/README.rst`` follows.
   * - ``design.json``
     - the design file of the patched copy for the sign-off configuration
       ``signoff/hogfish_cmr_eco1.toml``: the copy's sources and bench, the
       new vector set
   * - ``endpoints.txt``
     - the endpoints of release 1.0 whose logic the change alters: the
       parser's ``state``, ``status_q``, ``has_data_q`` and
       ``result_q[47:0]``, the response header's opcode field
       ``out_data_q[63:60]`` and result field ``out_data_q[40:0]``, and the
       ``ce_in`` pins of the four profile memories

The read reuses the meter lane's M3 profile registers, which load the
memories' read data at every edge, as its read data registers. The read adds
43 registers (``header_result_q``, ``read_offer_q`` and ``read_taken_q``), all
in the parser on the free-running ``clk``.

How the ECO is built
--------------------

``make eco1`` runs these steps on the routed release 1.0 database, each with
its database saved in ``build/eco1/``:

#. ``eco1-synth``: the patched copy synthesized with the release's script and
   settings, with the stages that guide the equivalence check.
#. ``eco1-patch``: ``scripts/eco_copy_cones.py`` takes the fan-in cone of
   each endpoint in ``endpoints.txt`` and of each new register from the
   patched netlist, down to registers, ports and memories, and takes from
   the routed netlist every net of a cone that ``scripts/eco_cones.py``
   matches there (by simulation, proved where the cone is small enough).
   ``scripts/eco_netlist.py`` writes the routed netlist with the patch in.
#. ``flow/eco1_netlist.tcl``: the router's netlist update brings the patched
   netlist into the database and removes the cells that no longer serve;
   new cells are placed at the centres of their nets; the new registers
   become scan flops, go onto free-running ``clk`` leaves and into the 16
   chains (``flow/eco1_registers.tcl``); the new logic is buffered and sized
   with every start cell kept; start cells are locked; the edits are placed
   and routed.
#. ``flow/eco1_repair.tcl``: setup and hold repair in ``func``, ``shift``
   and ``capture`` at SS and FF on the routes, first on the new cells only,
   then, where a path still misses, with start cells free to change within
   their footprints (the clock tree kept).
#. ``flow/finish.tcl``: fillers, netlist, parasitics and GDS.

``make equivalence-eco1`` proves the ECO netlist equal to the patched RTL.
