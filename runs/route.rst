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

Runs r4 to r6: the committed outline, the input hold budget and the ECO
-----------------------------------------------------------------------

Run r4 (commit 26d900c) built both levels with the 460 um column: partition
setup +0.288 ns and hold +0.072 ns at the fast corner, top setup +0.800 ns
and hold +0.038 ns, no router violation at either level. The project's flat
timing still missed hold by 66 ps on the top's input captures with a lead of
0.15 ns::

  u_capture.test_pin[47]$_DFF_P_/D (sg13g2_sdfrbpq_1)    1.07    1.00   -0.07 (VIOLATED)

The lead went to 0.30 ns (run r5, commit 0da5c43). Hold repair at the clock
tree and on the global routes then left -25 ps at the fast corner after
detailed routing, so a routed hold-repair stage was added (run r6, commit
e4a5747). It repairs hold on the extracted wires with every placed cell
locked and routes only the changed nets: 520 cells were added, hold became
+0.136 ns at the fast corner and setup +0.659 ns at the slow one, with no
router violation.

.. list-table:: Flat timing of the chip, layout of e4a5747 (ns)
   :header-rows: 1

   * - Corner
     - Mode
     - Setup WNS
     - Hold WNS
   * - slow
     - func
     - +0.288
     - +0.114
   * - slow
     - shift
     - +5.745
     - +0.114
   * - fast
     - func
     - +2.773
     - +0.050
   * - fast
     - shift
     - +6.756
     - +0.050

Flat, the partitions' registers arrive 0.27 to 0.34 ns (slow) and 0.09 to
0.12 ns (fast) before the top's own. The memories' clocks lead their
registers by 0.42 ns (line stores) and 0.59 to 0.60 ns (class stores) in the
partition and by 0.80 to 0.99 ns at the top, at the slow corner; the plan's
0.8 ns is not reached in the partition, where the tree reaches the north
only about 1.1 ns after the root, but hold at every memory input is met at
both corners.

Run s2: whole sign-off of the partition
---------------------------------------

``signoff run signoff/wdet_tap.toml --record`` on the layout of e4a5747 took
25 minutes (DRC 14 of them) and ended in SIGNOFF PASS with 28 checks passed.
Setup slack +0.221 ns and hold slack +0.078 ns with extracted parasitics at
maximum and minimum RC, power 28.1 mW on the workload, static drop 0.06% on
VDD fed from the partition's TopMetal1 pins. The excerpt is in
``excerpts/signoff_wdet_tap.txt``.

Rebuild from a clean checkout
-----------------------------

``make layout`` in a fresh clone of commit e0e5b2b, with an empty
environment, built both levels to GDS in 7.4 minutes, and the final DEF and
netlist of each level and the partition's synthesized netlist were byte for
byte those of the working build.

Run r8: the top's reset inputs buffered (commit d230258)
---------------------------------------------------------

The top's first whole sign-off on the layout of e4a5747 failed one item::

  fail port_buffers: 1 ports meet logic with no buffer or pad between: hresetn

``buffer_ports`` passes over inputs that a mode holds by case analysis, and
the shift constraints hold both resets, so ``hresetn`` drove its synchronizer
and the reset bypass directly. The clock stage now puts a buffer behind each
reset input. The rebuilt top routes with setup +0.509 ns and hold +0.137 ns at
the fast corner and no router violation, and flat timing of the chip gives
setup +0.288 ns and hold +0.039 ns (fast), both modes.

Run t1: whole sign-off of the top (layout of d230258)
------------------------------------------------------

``signoff run signoff/wdet_top.toml`` on the top built from the partition's
views passed 24 checks, among them bench, gatesim, equiv, rtl, crossings,
structure, placement, macros, grid, routing, antenna, power, ir, mutants,
coverage, clocks, sdc, constrained, exceptions and lvs. Two failed::

  fail setup/func/slow_1p08V_125C: -0.15665 ns (at least 0), u_distributor.prev_delay1[12]$_DFF_P_/Q to u_tap3/in_prev_right[12]; 3 of 7993 endpoints miss, by 0.2205 ns in all
  fail slew/func/slow_1p08V_125C: 7 pins over; worst u_distributor.in_cur_right[26]$_DFF_P_/SCE 2.851 ns (at most 2.507)
  fail capacitance/func/slow_1p08V_125C: 2 pins over; worst rebuffer6696/Y 341.5 fF (at most 300), u_fifo.evt_data[12]$_DFFE_PP_/Q 317.4 fF (at most 300)

The flow times and repairs the top on the platform's nominal extraction
rules, where the same path has +0.509 ns, while sign-off takes the slow
corner at maximum RC (1.12 times the rules' capacitance). The overlap path
from tap 0 to tap 3 crosses about 3.5 mm of the strip in one cycle, so it
feels the difference most, and the scan enable tree and two long nets were
sized without the margin. An earlier run on the layout of e4a5747, before the
reset inputs were buffered, passed slack and failed only the reset port's
buffer; inserting the two buffers at the clock stage moved the repair enough
to lose that margin. The next step is to repair the top against maximum RC
(a setup and electrical margin in the routed ECO stage). The three misses
stand in ``signoff/pending``. LVS passed (11 of 11 items); the run's DRC was still
running when the session had to land, so it is not judged for the top.
