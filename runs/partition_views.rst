The partition on the sign-off's extraction, and its timing views
================================================================

Runs r11 (partition on commit 5eea5b1 with the line-store change), r15 (top
on commit 4b39226 with the hold-buffer removal of the routed repair), v1 and
v2 (timing through the partition's views against flat timing), and v3 (the
same after the kit-update ECO).

What was wrong
--------------

The partition's repair stages and its hand-off views timed the nominal
extraction with the platform's estimation resistances (vias of 2 ohm against
the technology LEF's 20), at nominal capacitance at every corner, while
sign-off times the LEF's resistances with capacitance scaled by 1.12 at the
slow corner and 0.88 at the fast one. The top's sign-off slack is timed
through those views, and its shift-mode scenes in the routed repair kept the
parasitics read before the repair.

What changed
------------

The partition now has the top's routed repair stage (``flow/eco.tcl``),
which extracts once with the LEF's resistances, writes each corner's
parasitics with its capacitance scale, and repairs slew, capacitance, setup
and hold on them; both levels' final stages time every scene the same way.
Each of the partition's timing views is written in a session of its own,
from that extraction at its corner and from the functional constraints
without any ``set_driving_cell``, and the port budgets are read again once
the wires are annotated. Shift-mode scenes read every new extraction by a
name of their own, after each repair round and in the final stage.

.. list-table:: The partition's final stage (slow setup, fast hold, ns)
   :header-rows: 1

   * - Run
     - Extraction
     - Setup
     - Hold
   * - r4 (layout of e4a5747)
     - nominal, platform resistances
     - +0.288
     - +0.072
   * - s3 (sign-off of that layout)
     - sign-off's
     - +0.221
     - +0.078
   * - r11
     - sign-off's corners
     - +0.400
     - +0.132

The routed repair of r11 took one round, rerouted 1,622 nets with no router
violation and left no electrical violation.

Views against flat timing
-------------------------

``make view-timing`` times the top with the partition's views, as sign-off
does, and ``make flat-timing`` times the top with the four partitions' routed
netlists and their parasitics; both read the same top parasitics at each
corner. The figures are for paths between registers that cross a partition's
pins. Port paths are left out, since their budgets count from the mean clock
arrival of all registers, which the partitions' registers move in a flat run.
Run v1 is on the clean checkout of adf5cd6 (top layout of 78b44b1, views of
e4a5747), run v2 on r15.

.. list-table:: Worst slack across partition pins, views / flat (ns)
   :header-rows: 1

   * - Corner, mode
     - v1 setup
     - v1 hold
     - v2 setup
     - v2 hold
   * - slow, func
     - 0.436 / 0.466
     - 0.666 / 0.765
     - 0.216 / 0.215
     - 0.742 / 0.742
   * - slow, shift
     - 32.051 / 32.081
     - 0.666 / 0.765
     - 31.831 / 31.830
     - 0.742 / 0.742
   * - typ, func
     - 2.992 / 3.036
     - 0.396 / 0.453
     - 2.936 / 2.936
     - 0.453 / 0.453
   * - typ, shift
     - 34.607 / 34.651
     - 0.396 / 0.453
     - 34.551 / 34.551
     - 0.453 / 0.453
   * - fast, func
     - 4.443 / 4.488
     - 0.233 / 0.247
     - 4.383 / 4.383
     - 0.293 / 0.294
   * - fast, shift
     - 36.058 / 36.103
     - 0.233 / 0.247
     - 35.998 / 35.998
     - 0.293 / 0.294

With the old views the top read paths across the partitions 30 to 45 ps
worse for setup and 14 to 99 ps worse for hold than flat timing did. With
the views from the sign-off's extraction they agree within 1 ps at every
corner and mode. Paths between the top's own registers read the same in
both runs (v2: setup +0.123, +2.937 and +4.470 ns, hold +0.362, +0.232 and
+0.137 ns at the slow, typical and fast corners).

The sign-off's own figures
--------------------------

The sign-off's worst paths at the top run between the top's own cells and
ports (``evt_ready`` to the FIFO at the slow corner, capture registers in
hold), so its overall slack does not pass through the views. Beside it, the
same overall figures of the own timing through the views (v2):

.. list-table:: Worst slack of t4 against view timing v2, setup / hold (ns)
   :header-rows: 1

   * - Corner, mode
     - t4 (sign-off)
     - v2 (views)
   * - slow, func
     - 0.144 / 0.314
     - 0.091 / 0.315
   * - slow, shift
     - 5.805 / 0.314
     - 5.732 / 0.315
   * - typ, func
     - 1.660 / 0.175
     - 1.633 / 0.173
   * - typ, shift
     - 6.461 / 0.175
     - 6.421 / 0.173
   * - fast, func
     - 2.529 / 0.093
     - 2.516 / 0.092
   * - fast, shift
     - 6.837 / 0.093
     - 6.812 / 0.092

Hold agrees within 2 ps. Setup reads 13 to 73 ps better at sign-off, on
paths that touch no partition (the worst one is the port path from
``evt_ready``), so the difference lies in the top's own extraction or port
budgets, not in the views; it was not traced further.

Port budgets in flat timing (run v3)
------------------------------------

Flat timing of the ECO'd chip on the derived kit (run f14, layouts k22 and
k23 of commit 7046f90) missed setup by 0.255 ns at the slow corner on the
func-mode paths from the partitions' last scan flip-flops to ``scan_out[12]``,
``[8]`` and ``[13]``, and hold by 0.012 ns at the fast corner from
``test_pix[0]``, while the top's sign-off through the ECO views passed them.
Run v3 timed the same layouts both ways at every corner and mode. The data
arrivals and capture clocks agree within 1 ps on every path: ``scan_out[12]``
arrives at 8.835 ns through the views and 8.834 ns flat, and the view's arc
from ``pix_clk`` to ``u_tap3/scan_out[0]`` is 3.882 ns either way. What
differs is the point that the port budgets count from. The constraints'
mean clock arrival leaves macros out, so through the views it is the mean of
the top's 3,375 ``pix_clk`` registers, while flat it also took the
partitions' 20,492, which the top's tree reaches earlier:

.. list-table::
   :header-rows: 1

   * - Mean ``pix_clk`` arrival
     - Top's registers
     - Whole chip
   * - ECO, slow
     - 2.858 ns
     - 2.448 ns
   * - ECO, fast
     - 1.189 ns
     - 1.053 ns
   * - frozen, slow
     - 2.697 ns
     - 2.333 ns
   * - frozen, fast
     - 1.119 ns
     - 1.005 ns

That shift is the whole of f14's miss. The budgets are the top's, defined by
its sign-off over the top's registers, so flat timing now counts them from
the same registers: when the constraints load the mean-arrival helper, the
flat run leaves the partitions' registers out of its list, and stops with an
error where the list is missing. Where the partitions' registers lie against
the top's own stays the flat clock check's figure. ``make view-timing-eco``
times the ECO'd top through the ECO views beside it.

.. list-table::
   :header-rows: 1

   * - ECO'd chip (k23), worst slack, views / flat
     - Before
     - After
   * - slow, func: setup, hold
     - +0.054 / -0.255, +0.312 / +0.306
     - +0.054 / +0.053, +0.312 / +0.306
   * - typical, func: setup, hold
     - +1.631 / +1.882, +0.193 / +0.183
     - +1.631 / +1.631, +0.193 / +0.193
   * - fast, func and shift: hold
     - +0.098 / -0.012
     - +0.098 / +0.098
   * - frozen chip (r11, r15), slow func setup; fast hold
     - +0.091 / +0.123; +0.092 / +0.018
     - +0.091 / +0.091; +0.092 / +0.092

After the change, paths across partition pins, to ports and from ports agree
within 1 ps at every corner and mode. Hold on paths to ports through a
partition reads 10 to 19 ps lower through the views at the slow and typical
corners, with more than 1.1 ns of slack: the view's output arc drives a long
top net (``u_tap1/scan_out[3]``, 0.56 pF) and the views are the pessimistic
side. The 6 ps of hold that flat timing alone shows at the slow corner lies
on a path inside a partition. With the top's mean, ``scan_out[12]``, ``[8]``
and ``[13]`` meet at +0.134, +0.170 and +0.363 ns and ``test_pix[0]`` hold at
+0.117 ns, which the ECO's repair and the top's flow see, so no layout change
follows from f14. The flat check still fails on partition parasitics scaled
ten times (setup -28.064 ns).

Not covered
-----------

Against the whole chip's mean arrival, which no budget names, the ECO'd
chip's three scan-output paths would miss by up to 0.255 ns: the
partitions' scan-output registers are clocked 0.42 to 0.54 ns before the
top's mean at the slow corner, which for ``scan_out[0]`` and ``[4]`` is up to
38 ps beyond the sign-off's 500 ps tolerance for registers on port paths
beside macros. Neither level's sign-off can see this, and no own check
measures it.
