Metal-only ECO: drop mark of the event FIFO
===========================================

Releases 1.4 and 1.5 change the chip after tape-out with metal masks only.
Flag bit 5 of the event record marks the first event that the event FIFO
stores after one or more drops at the full FIFO, as *Kufstein-WDET
interface* states in section *Event record*. The change is held here as a
patch against the base's ``rtl/``, ``model/``, ``tests/cases/`` and ``tb/``.

Release 1.6 lays both levels out again with the change in its sources, and
the drop-mark bench is ``tb/wdet_mark_tb.sv``. The patch, the change list,
``flow/meco.tcl``, ``flow/meco.mk``, ``eco.mk`` and the configuration
``signoff/wdet_top_meco.toml`` are therefore not part of the build or CI.
They run at commit 96f1d42, where ``make signoff`` builds release 1.5 with
this ECO; the targets and paths below are those of that commit.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``event_fifo_drop_mark.patch``
     - the change of ``wdet_event_fifo``, of the reference model and its
       tests, and of the case generator, which adds the case ``fifo_mark``
   * - ``eco.mk``
     - the targets below, included by the Makefile
   * - ``wdet_mark_tb.sv``
     - drop-mark bench, at the top's pins like the top-level testbench

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``meco-sources``
     - copies of ``rtl/``, ``model/``, ``tb/`` and ``tests/cases/`` in
       ``build/meco`` with the patch applied, and the cases written again
       there by the changed generator; fails if any hunk of the patch
       needs an offset or fuzz
   * - ``meco-model-test``
     - the changed model's tests, against the changed cases
   * - ``meco-mark``
     - the drop-mark bench on the changed top, its three runs, each of
       which passes on ``BENCH PASS`` without an error; a run that ends
       without a verdict fails the target at once

The bench is built once for its three runs by the simulator that ``tools/``
names.

The sign-off configuration ``signoff/wdet_top_meco.toml`` reads the changed
sources through ``designs/wdet_top_meco.json``. Its bench group runs the
twelve runs of the top-level testbench on the changed cases, and the
drop-mark bench is its extra bench for ``coverage`` and ``mutants``. Its
reference netlist for ``equiv`` is the changed RTL synthesized on the derived
kit, and its ``[frozen]`` table compares the layout with release 1.3's
kit-updated top.

Layout
------

The change list ``drop_mark.changes`` names each pin that moves, with its
base net and its new net, and each net that the base lacks. The stage
``flow/meco.tcl`` applies it to the routed database of the kit-updated top
and refuses a pin whose base net differs from the list's. No cell is added,
removed, moved or resized and the fill stays. Only the nets that lose or gain
a pin are routed again, on Metal2 to Metal5, while every other net's wires
are held as fixed shapes. Antennas may be repaired only by a change of
layer. The stage reports each changed net's wire length, the instances
moved, added, removed or resized, and the setup and hold slack through every
pin that the list connects.

.. list-table::
   :header-rows: 1

   * - Target (``flow/meco.mk``)
     - Result
   * - ``meco-synth``
     - the changed RTL synthesized on the derived kit, the reference of
       ``equiv``
   * - ``meco-layout``
     - the ECO'd top's database, DEF, netlist and GDS in
       ``build/meco/wdet_top``
   * - ``scan-sim-meco-top``
     - scan shift through the 20 chains of the ECO'd top with the
       partition's ECO netlist
   * - ``spare-census-meco``
     - the spare census of the ECO'd top, with the change list's spares
       taken as used
   * - ``test-spare-census-meco``
     - the same census without the change list, which must fail on
       exactly the used spares
   * - ``flat-timing-meco``, ``view-timing-meco``
     - flat timing of the chip with the ECO'd top on the derived kit, and
       the same paths through the partition's views
   * - ``meco-masks``
     - the GDS layers on which the ECO'd top differs from the base
   * - ``test-mask-diff``
     - the layer comparison on planted faults, which it must refuse
   * - ``handoff-meco``
     - hand-off views of the ECO'd top in ``build/handoff/wdet_top_meco``
   * - ``meco-checks``
     - all of the checks above with ``meco-model-test`` and ``meco-mark``

Logic
-----

The mark is one flip-flop in the event FIFO, clocked by ``pix_clk`` and
reset with the FIFO's other registers. Bit 5 of the low memory's write data
takes the mark in place of the merger's bit 5, which is always zero::

    mark_next = dropped | (mark & !write)

``dropped`` is ``in_valid & full`` and ``write`` is ``memory_enable &
in_valid & !full``, which are never high together, so the same function is
built from two spare NOR2 gates and a spare ``sg13g2_sdfrbp_2``, with its
``RESET_B`` on the FIFO's reset and its ``Q`` on bit 5 of the write data::

    mark_next = NOR2(write, NOR2(dropped, mark))

Where no net carries ``dropped``, a NAND2 and an AOI21 on the flip-flop's
``Q_N`` (``mark_n``) give it as well::

    mark_next = AOI21(A1 = NAND2(in_valid, full), A2 = mark_n, B1 = write)

Drop-mark bench
---------------

The top-level testbench holds ``evt_ready`` low until a case has been
streamed (``fifo_full``) or high throughout, so no event is stored after a
drop at the FIFO, and ``fifo_full`` ends with the mark still pending. The
case ``fifo_mark`` fills the FIFO with ``evt_ready`` low, and the bench
raises ``evt_ready`` at the stream line that ``meta.hex`` gives
(``ready_cycle``), in a gap of 700 idle cycles between the case's two lines.

.. list-table::
   :header-rows: 1

   * - Run
     - Covers
   * - ``mark``
     - every event and the final reads of ``fifo_mark`` against the model:
       256 events kept, 44 dropped, the mark on the first event of the
       second line and on no other
   * - ``mark_clear``
     - the same with ``CLEAR`` written while the mark is pending; the
       counters read 0 after it, the mark is kept, and at the end the
       counters hold what followed the write
   * - ``mark_reset``
     - a 16-cycle pixel reset while the mark is pending, then the case
       ``resets`` against the model, where no event may carry the mark

The runs take ``+test=NAME`` and ``+cases=FOLDER`` as the top-level
testbench does.
