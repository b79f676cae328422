Release 1.3: revision 2 as a metal-only change
==============================================

Release 1.3 sets the block's revision to 2 (doc/interface.rst, Test access
port and Configuration response stream). ``IDCODE`` reads ``32'h20C3_A001``
in place of ``32'h10C3_A001``, and the status result carries 4'h2 in bits
[27:24]. The change is made on the routed release 1.2 layout with its spare
cells alone, in the signal metals and vias (doc/plan.rst, Revision 2 as a
metal-only change). The sources and benches of releases 1.0 to 1.2 stay as
they are. ``make eco2-src`` copies ``rtl/``, ``tb/``, ``constraints/`` and
``tools/`` to ``build/eco2/src``, applies the two patches of release 1.1
(``eco/eco1/``) and then the two below, each with ``patch -p1 --fuzz=0``.
It fails if a patch needs an offset or fuzz or leaves a reject.

.. list-table::
   :header-rows: 1

   * - File
     - What it holds
   * - ``rtl.patch``
     - ``rtl/hogfish_cmr.sv``: the ``IDCODE`` localparam, version 2.
       ``rtl/cmr_config_request.sv``: a ``REVISION`` localparam of 4'h2, which
       the status request (opcode 7) loads into ``result_q[27:24]`` beside
       ``LANES`` and the conflict counter. No register, port or module is
       added.
   * - ``tb.patch``
     - two checks in the top-level testbench. Every ``IDCODE`` read must
       return ``32'h20C3_A001``, and every status response must carry 2 in
       result bits [27:24]. Each check fails with a message of its own, so a
       run on an earlier release names both.
   * - ``design.json``
     - the design file of the patched copy for the sign-off configuration
       ``signoff/hogfish_cmr_eco2.toml``: the copy's sources and bench
   * - ``base_digests.tsv``
     - the digests of the release 1.2 DEF and of each GDS layer, written by
       ``make base-digests`` (``scripts/check_masks.py digest``) from the
       release 1.2 layout. The stage and the mask checks compare with these,
       never with a rebuild. They were written from the rebuild of release
       1.2 in run r20, which is the layout that release 1.2's sign-off record
       is judged on; the layout of run r19 was not kept, so its digests could
       not be taken.
   * - ``edits.tsv``
     - the edits, one a line, tab separated: ``instance``, ``pin``,
       ``from_net``, ``to_net``, ``reason``

The edits
---------

Each line of ``edits.tsv`` moves one pin from one net to another, with the
reason. Together the lines name every spare that the change uses, the pins
and nets that it takes and the tie net that it leaves. An input that the new
function holds constant goes to its own cluster's ``TIELOx1`` or
``TIEHIx1``. The spares and nets come from the synthesized patched copy
(``make eco2-synth``) and the routed layout. For each changed function a
spare gate is taken in the nearest cluster that reaches the register, where
existing nets already carry the terms that it needs. The status revision
enters at the next state of ``result_q[25]``, not at the response output
register, and the ``IDCODE`` bits at the capture logic of ``data_shift[28]``
and ``data_shift[29]`` on ``tck``.

The table holds three changes, seven spares in clusters 33 and 14:

.. list-table::
   :header-rows: 1

   * - Register
     - New next state
     - Spares
   * - ``result_q[25]`` (``clk``)
     - the old one, or 1 when the status result loads (``state`` is
       ``EXECUTE`` and ``opcode`` is 7, net ``net11272``)
     - cluster 33: ``aoi22_0`` takes the four inputs of ``eco1_dp_348``, the
       AO22 that drove the register, ``inv_0`` inverts the status load, and
       ``nand2_0`` joins the two
   * - ``data_shift[29]`` (``tck``)
     - the old one, or 1 at Capture-DR with ``IDCODE`` selected (net
       ``_26540_``)
     - cluster 14: ``nor2_1`` and ``inv_0``
   * - ``data_shift[28]`` (``tck``)
     - the old one, and 0 at Capture-DR with ``IDCODE`` selected (the
       inverted term on net ``_26541_``)
     - cluster 14: ``nand2_3`` and ``inv_1``

The status load and the Capture-DR terms were found by their truth tables
over the state and opcode (or instruction) registers of the routed release
1.2 netlist. In a first trial of the stage, a NOR2 and an inverter after
``eco1_dp_348`` left 0.8 ps of the 54.8 ps of setup margin at
``result_q[25]`` at SS. Taking the AO22's four inputs into the spare AOI22
puts one NAND2 on that path in place of the AO22's output stage, which left
16.1 ps (the stage's own timing, ``reports/metal_slack.txt``).
``eco1_dp_348`` keeps its place and inputs but drives nothing.

How the stage is built
----------------------

``make eco2`` runs ``flow/metal.tcl`` on the routed release 1.2 database and
saves the database after each step in ``build/eco2/flow/``:

#. Digest check: ``scripts/check_masks.py base`` compares the rebuilt release
   1.2 DEF and each GDS layer with ``base_digests.tsv`` and stops the stage
   where one differs.
#. Edits: each line of ``edits.tsv`` is applied. Only ``spare_*`` cells and
   their clusters' ties are used. No cell is created, removed, moved or
   resized, and no filler is touched.
#. Route: the changed nets alone are routed incrementally on M1 to M7 (vias
   V1 to V6), with no repair that adds or sizes a cell.
#. Finish without fill: extraction, the DEF, netlist and GDS, and a layout
   picture with the used spares marked.
#. Timing: ``func``, ``shift`` and ``capture`` at SS and FF, with clock skew
   and insertion.

``make eco2-reason`` (``tests/eco2_reason.sh rtl`` and ``netlist``) runs the
patched bench's ``reset_tap`` and ``config`` runs on the release 1.2 RTL and
routed netlist, where both new checks must fail with their own messages. The
whole patched bench passes on the release 1.3 copy in the sign-off bench
check, on RTL and on the routed netlist. ``make equivalence-eco2`` proves the
routed netlist equal to the patched RTL. ``make check-masks`` compares the
release 1.3 GDS with the digests, and ``make check-spare RELEASE=1.3`` checks
the spares against ``edits.tsv``.
