Spare cells
===========

Release 1.3 puts groups of spare cells into the base layers of both levels
(the plan's section *Spare cells*). This record keeps the runs that set their
spread and the faults that the first layouts showed. The runs are on the
RTL of release 1.2; the flow's own figures are at the slow corner.

Spread
------

The partition's first grid (200 um, points over a memory or its 40 um halo
left out) gave 32 groups. The spare census of that layout found the
classifier band between the two line stores empty of groups: its 1,639 cells
lay up to 597 um from the nearest spare flip-flop, against about 250 um
elsewhere. A grid point over a memory now takes the nearest free place
within a reach, or no group. A reach of 100 um gave 45 groups (2.2% of the
cell area, over the plan's 2%), since points inside the memory column moved
86 um west and doubled the logic column's groups; 60 um gives 40 groups
(1.9%), with groups in every band.

.. list-table::
   :header-rows: 1

   * - Partition spread
     - Groups
     - Share of cell area
     - Farthest cell from a spare flip-flop
   * - points over memories left out
     - 32
     - 1.54%
     - 597 um (classifier band)
   * - nearest place within 100 um
     - 45
     - 2.2%
     - not measured
   * - nearest place within 60 um (kept)
     - 40
     - 1.91%
     - 209 um

At the top, 17 groups run along the strip at 278 um, in its middle or in the
rows above a FIFO memory, one faces each FIFO memory's pins (x = 357.6 and
4,364.2 um), and one stands among the AHB-Lite registers. Release 1.2's
placement put the 28 flip-flops of the AHB-Lite interface about x = 656 um,
y = 150 um (x from 396 to 770 um); that point lies in the west memory's
keep-out, so the group took the first free row above it (y = 158.76 um).

Faults of the first layouts
---------------------------

Repair rebuffered the scan enable's tree with the spare flip-flops on it,
although they are dont_touch, and at the top it used inverter pairs. The
census first accepted only buffers on that path and failed both top layouts
with 36 faults; it now follows inverters and asks for an even count.

The top's west pins lie where the pin generator places them, from the
synthesized top, which reads the partition's timing views. Each rebuild of
the partition with a new spread therefore reordered the ``placed`` west
pins, and the pin file was taken from the generator each time. The south
pins, whose order is fixed, did not move.

Sign-off's ``structure`` check finds no constant output at the spare cells,
whose outputs are open or end in the scan chain: it passed 7 of 7 items on
the first top layout with spares. An ``[[allow]]`` entry of kind
``constant_output`` naming ``spare_*`` then fails, since it matches no
finding (run ``logic_top``: "1 [[allow]] names that match no finding"), so
the configurations list none.

Release 1.3
-----------

The spare census of c7's layouts (``make spare-census``), frozen and after
the kit-update ECO, found every group whole, in place and connected as
planned, and the ECO's change census found none of the 760 and 380 spare
cells changed. Distances are Manhattan, from each standard cell's centre to
the nearest spare of the kind.

.. list-table::
   :header-rows: 1

   * - Level
     - Groups, cells
     - Share of the cell area
     - Farthest cell from a spare flip-flop / any kind
     - Spare flip-flop to its clock leaf, mean / longest
   * - partition, frozen
     - 40, 760
     - 1.91%
     - 208.6 / 219.7 um
     - 34.5 / 206.0 um
   * - partition, ECO
     - 40, 760
     - 1.87%
     - 208.9 / 219.7 um
     - 34.5 / 206.0 um
   * - top, frozen
     - 20, 380
     - 1.50%
     - 250.7 / 265.3 um
     - 36.9 / 131.2 um
   * - top, ECO
     - 20, 380
     - 1.47%
     - 250.4 / 265.5 um
     - 36.9 / 131.2 um

The top's farthest cells lie on its south edge, the partition's in the
whitening band at x = 416 um, between grid points. The census was seen to
fail with one group removed (19 cells, each named). The utilization check
judges the floorplan with its spare cells: 53.2% in the partition (52.5%
without) and 57.8% at the top (57.2% without), within the check's window of
the target plus or minus three points; the specification's 52% and 55% are
stated in the README as near.
