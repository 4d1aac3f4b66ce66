Sizing and UPDATE_INTERVAL
==========================

The partition was synthesized at both settings of ``UPDATE_INTERVAL`` on
commit 1613a57 (run r1 for the setting 2, and the same RTL with the
parameter's default set to 1 in a scratch copy), with the flow's synthesis
script, the slow Liberty and the functional constraints.

.. list-table::
   :header-rows: 1

   * - Level
     - ``UPDATE_INTERVAL``
     - Cells
     - Registers
     - Area (um2, with memories)
   * - partition
     - 1
     - 36,657
     - 5,550
     - 953,631
   * - partition
     - 2
     - 30,876
     - 5,115
     - 881,995
   * - top, partitions as black boxes
     - 2
     - 10,932
     - 3,550
     - (partitions' footprints included)

The setting 2 comes nearest the plan's 19,000 cells, and the partition is
built with it. With it, one update is accepted every two cycles and the
update products, rounding and positive-definite test serve two neighbouring
stages.

Both settings are far above the plan's estimate. The class loop alone takes
27,455 cells at the setting 2 (33,307 at 1). Its arithmetic needs about
4,450 partial-product bits at the setting 1, and the kit has no full-adder
cell, so a product costs about five cells a bit. The loop also carries about
3,400 pipeline registers over its 18 stages. The top, at 10,932 cells, is
below its estimate of 14,000. Nothing was padded or cut to approach either
figure, and the locked cell limits (38,000 for the partition, 28,000 for the
top) hold both.

The partition's outline follows the measured area: its core is 972.96 x
1,893 um in run r1 (53.8% after placement), so the die is about 1.9:1 rather
than the plan's 2.5:1. The outline is fixed at RTL freeze.
