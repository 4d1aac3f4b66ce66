Clock trees, routing and the first sign-off
===========================================

Run r2: both levels to GDS (commits 6cdb66d and fda6c96)
---------------------------------------------------------

The partition went from placement to GDS in ``make layout`` with the logic
column of the plan (270 um). Each memory's clock pin is taken off the clock
net before the tree is built and hung afterwards on the tree tap whose
arrival lies nearest 0.8 ns before its registers' mean arrival at the slow
corner.

.. list-table:: Partition, slow-corner setup and hold at both corners (ns)
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Hold, slow
     - Hold, fast
     - Other
   * - placed
     - 0.548
     -
     -
     -
   * - tree built, before repair
     - 0.117
     - -0.053
     - -0.021
     -
   * - after the tree's repair
     - 0.519
     - 0.167
     - 0.100
     - 55% utilization
   * - global route
     - 0.453
     - 0.166
     - 0.037
     - no hard overflow
   * - detailed route, extracted
     - 0.537
     - 0.140
     - 0.062
     - 0 router violations, 0 antennas

The first sign-off of the partition's slack and electrical groups failed on
one pin: ``u_loop.wb_data[59]`` drove 310 fF against a limit of 300 fF,
because its loads lie on the other side of class store B. Repair on global
routes now keeps a 15% margin on capacitance and slew, after which both groups
passed (setup +0.522 ns, hold +0.058 ns).

The top's global route failed with the strip of the plan (193 um)::

  GRT-0116: 1236 nets must cross the edge of (1461.6, 0)-(2988, 208.8), router counts 770 tracks

Only Metal3 and Metal5 run horizontally in the strip, and over the FIFO
memories only Metal5 is free, so 530 to 700 nets cross every vertical cut of
the strip. Changing the layer adjustments alone did not help, and moving the
FIFO memories under ``u_tap0`` and ``u_tap3`` still left 8% of the die over
capacity. With 25 rows above the memories (a strip of 272 um) the top routed
with no violation: setup +0.460 ns, hold +0.235 ns (slow) and +0.084 ns (fast).

.. list-table:: Top utilization at the floorplan (partitions left out)
   :header-rows: 1

   * - Attempt
     - Strip
     - Utilization
     - Global route
   * - plan's strip
     - 193 um
     - 54.6%
     - fails, 10% of the die over capacity
   * - FIFO memories under ``u_tap0`` and ``u_tap3``
     - 193 um
     - 54.6%
     - fails, 8% over capacity
   * - taller strip
     - 272 um
     - 40.3%
     - passes

The whole sign-off of the partition on this layout (run s1, 24.5 minutes, of
which DRC took 13) passed 28 checks, among them drc, lvs, antenna, routing,
ir (0.06% on VDD), slack, electrical, clocks, equiv, rtl, gatesim, coverage
and mutants. Only ``record`` failed, because ``runs/signoff.csv`` had no row
yet.

The project's own flat timing of this layout found hold misses of 41 ps at
the fast corner on eleven of the top's input-capture flip-flops. Flat, the
partitions' registers arrive 0.12 to 0.17 ns before the top's own at the
fast corner, so the chip's mean arrival, from which the port budgets count,
lies earlier than the top's. The top's pixel-clock inputs now have a minimum
delay of -0.15 ns.

Run r3: the outline (commit fda6c96 with a 460 um logic column)
----------------------------------------------------------------

With the plan's 270 um column the die was 4,011 x 2,204 um (1.82:1). A trial
with a 460 um column, built in a scratch worktree, gave a partition core of
1,163.04 x 1,583.82 um at 51.9% and a die of 4,771.20 x 1,893.78 um (2.52:1).
Both levels routed with no router violation: partition setup +0.288 ns and
hold +0.072 ns (fast), top setup +0.845 ns and hold +0.079 ns (fast). The
top's utilization at the floorplan falls to 34.8%, since the strip keeps its
272 um and grows in width. The wider column was taken, because the outline
then meets its target and the top's utilization misses it in either case.
