Placement of both levels
========================

First placement of the partition (run p0)
-----------------------------------------

The first partition floorplan split the free height between the memory pairs
as 0.22, 0.48 and 0.30 (classifier band, whitening band, south band). The
class loop did not fit the whitening band: part of it was placed south of
class store B and its paths detoured about 900 um round the memory column,
which blocks every vertical track up to Metal5 on the east. Worst setup slack
after placement was -1.5 ns on loop paths.

The bands were resized to 0.15, 0.70 and 0.15, which gives the loop's logic a
band beside both class memories. Grouping the loop's registers in a region
was not used, because a region closes its area to every other cell. With the
new split every path met (+0.58 ns on the RTL of that time).

Run r1 (commit 1613a57)
-----------------------

``make flow pictures BUILD=build/runs/r1`` took 69 s for both levels.

.. list-table::
   :header-rows: 1

   * - Level
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Utilization
   * - partition
     - detailed placement, func
     - +0.548
     - 0
     - 53.8%
   * - partition
     - detailed placement, shift
     - +27.05
     - 0
     -
   * - top
     - global placement, func
     - -1.873
     - -6.148
     -
   * - top
     - detailed placement, func (after repair)
     - +0.769
     - 0
     - 54.6% at the floorplan, partitions left out
   * - top
     - detailed placement, shift
     - +5.875
     - 0
     -

The partition's worst path runs through the two-stage ``g = P d`` products
(``u_loop.u_score.stage4_d1`` to ``u_d1_g1.partial``, 30 cells). The top's
worst paths after repair run from the event FIFO memories' read data to
``evt_data`` and from ``evt_ready`` into the FIFO's output register.

Not checked at this stage: hold (the memories' inputs show about -0.5 ns
before any clock tree), routing congestion and the clock trees.
