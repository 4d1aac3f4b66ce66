Metal-only ECO: the drop mark
=============================

The change list ``eco/drop_mark.changes`` builds the drop mark of the event
FIFO (run record *RTL changes after the freeze*, release 1.4) from spare
cells of the kit-updated top of release 1.3 (the layout of c7), and the draft
stage ``flow/meco.tcl`` applies it to the routed database. The first part of
this record keeps the trial on a copy of that database which fixed the list,
and the second the stage in ``make`` and its sign-off.

The base's netlist carries ``dropped`` (``in_valid & full``) as one net
(``_03206_``) and ``write`` as another (``_01128_``), both near x = 2,000 um,
where a branch of the FIFO's reset tree also runs. The nearest branch of
that tree to the west memory lies about 590 um from the group beside its
pins, so the flip-flop and the two NOR2 gates are taken from spare group 7
(x = 2,074 um), and only the mark crosses the strip, through the buffers of
groups 7, 4 and 2 (at most 834 um apart), to the base's hold cell on bit 5
of the low memory's write data, whose wire to ``B_DIN[5]`` stays. The
flip-flop keeps its place in its scan chain. The list moves 17 pins and adds
5 nets; the groups' delay cells were not needed.

The router moved 48 other nets when nothing was held, and dont_touch on them
changed nothing, so the stage holds every other net's wires as fixed shapes
while the changed nets route. Held clock wires then lost their double
spacing and the mark's nets ran beside them (slow-corner setup 0.074 ns
against 0.100 ns), so the new nets take the clock rule while routing, and are
held to Metal2 to Metal5 so that TopMetal1 keeps its mask.

.. list-table::
   :header-rows: 1

   * - Variant
     - Other nets moved
     - Wire added (um)
     - Setup, slow (ns)
   * - nothing held
     - 48
     - 2,448
     - 0.099
   * - other nets held, no clock rule
     - 0
     - 2,344
     - 0.074
   * - held, rule in detailed route only
     - 0
     - 4,226
     - 0.099
   * - held, rule from global route (TopMetal1 used)
     - 0
     - 3,671
     - 0.098
   * - held, rule, Metal2 to Metal5 (kept)
     - 0
     - 3,817
     - 0.099

In the kept variant 15 nets were routed again (6 that lost a pin, 4 that
gained one and kept their wires, 5 new), with no router violation, no
antenna fault and no diode. All 43,518 components of the DEF, fill
included, the pins and the supply nets equal the base's. Timing in an
OpenSTA session of our own on the derived kit with 5% OCV, slow and fast
corners:

.. list-table::
   :header-rows: 1

   * - Path
     - Setup, slow (ns)
     - Hold, fast (ns)
   * - into the mark flip-flop
     - 2.403
     - 0.278
   * - its reset pin
     - 4.026
     - 0.960
   * - mark to ``B_DIN[5]``
     - 3.841
     - 1.225
   * - low memory's write enable (base +0.317)
     - 0.316
     - 1.208

The stage in make
-----------------

``make meco`` (run mk1, commit 9447321, on the build of c7's sources) gives
the same layout as the kept variant: 0 instances added, removed, moved or
resized, 23,079 fill cells, 6 nets cut, 15 routed again, 3,817.3 um of wire
added, no router, antenna or wiring fault, and no slew, capacitance or fanout
violation. The patched RTL synthesized on the derived kit (``make
meco-synth``) is the reference of the sign-off's ``equiv``.

The sign-off of ``wdet_top_meco`` ran in three parts on that build (mk1-a for
logic, layout and timing, mk1-f for the function groups, mk1-d for DRC).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``equiv`` against the patched RTL
     - pass, with ``scan_en`` and ``scan_mode`` held at 0
   * - ``frozen``
     - ports, pins, pin order, outline, base layers and clock tree
       unchanged, TopVia1 to TopMetal2 unchanged, 0 cells added, removed,
       resized or moved, 15 nets rerouted
   * - ``slack``
     - setup +0.108 ns (slow), hold +0.136 ns (fast)
   * - ``bench``, ``gatesim``, ``coverage``
     - pass (lines 99.8%, branches 95.4% by the design's own bench)
   * - ``mutants``
     - 90.0% of all and 90.0% in control logic
   * - ``power``
     - 140.84 mW at the workload, as before the change

Both goals of the configuration were met: ``meco_cells_changed`` 0 (at most
0) and ``meco_nets_rerouted`` 15 (at most 15). ``levels`` first failed in
mk1-a because the partition's ECO sign-off report in the working build was
that of an earlier partial run; a whole run of ``wdet_tap_eco`` then passed.

Own checks on the ECO'd top:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift (``make scan-sim-meco-top``)
     - 20 chains, 0 wrong, lengths as in the base (1,328, 1,328, 1,329 and
       181 at the top)
   * - spare census (``make spare-census-meco``)
     - pass with 6 spares used (2 NOR2, 1 flip-flop, 3 buffers); without the
       change list it fails on exactly those 6
   * - flat timing (``make flat-timing-meco``)
     - slow func setup +0.099 ns, hold at the fast corner +0.137 ns, no
       negative slack at any corner in either mode
   * - partition views against flat timing (``make view-timing-meco``)
     - within 1 ps on paths across the partition pins, all corners and modes
   * - masks (``make meco-masks``)
     - nine layers differ, Metal1 to Metal5 and Via1 to Via4; every cell
       below the top and all 43,518 placed instances identical
   * - hand-off constraints (``make handoff-meco``)
     - both modes stand alone and time as the project's constraints

The stage's own timing report (``reports/meco.pins.rpt``) gives the drop
mark +1.225 ns of hold at ``B_DIN[5]`` at the fast corner with 5% OCV,
through the base's hold cell, and the sign-off's worst hold at the fast
corner (+0.136 ns) lies elsewhere (finding M4 of the design review).

Clean clone and release
-----------------------

``make signoff`` from a clean clone of 7a8d882 (run c8) rebuilt the same
ECO'd layout (the same DEF and GDS as mk1) on release 1.3's layouts, which
it rebuilt byte for byte, and ``wdet_top_meco`` gave SIGNOFF PASS with 31
checks, among them ``drc``, ``lvs``, ``levels`` on the partition's ECO
run, ``record`` against the rows that mk1 wrote, and both goals. Every own
check of the metal-only ECO passed there, and ``make release`` on c8's
build (rel14) passed the release bars. The kit's antenna deck without its
diode credit, run by hand on the ECO'd GDS with its four partitions (run
ant1), found no violation on any layer.

.. list-table::
   :header-rows: 1

   * - Figure (c8)
     - Kit-updated top
     - After the metal-only ECO
   * - setup, slow (ns)
     - +0.109
     - +0.108
   * - hold, fast (ns)
     - +0.136
     - +0.136
   * - wire (um)
     - 2,690,350
     - 2,694,150
   * - power, typical (mW)
     - 140.84
     - 140.84
   * - static drop, worst rail
     - 0.048%
     - 0.048%
   * - flat timing setup / hold (ns)
     - +0.100 / +0.137
     - +0.099 / +0.137
