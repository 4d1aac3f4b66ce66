Metal-only ECO: first trial of the drop mark
============================================

The change list ``eco/drop_mark.changes`` builds the drop mark of the event
FIFO (run record *RTL changes after the freeze*, release 1.4) from spare
cells of the kit-updated top of release 1.3 (the layout of c7), and the draft
stage ``flow/meco.tcl`` applies it to a copy of that routed database. Neither
is part of ``make`` yet; this record keeps the trial that fixed the list.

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

Not run yet: the kit's DRC and the stricter antenna deck, LVS, sign-off,
equivalence of the changed netlist with the patched RTL, the drop-mark bench
and scan shift on that netlist. The spare census will report groups 7, 4 and
2 as used until it reads the change list.
