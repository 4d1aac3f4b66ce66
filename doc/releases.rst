Kufstein-WDET releases
======================

A release of ``wdet_top`` is a commit of ``main``. ``make signoff`` in a
clean clone of that commit rebuilds both levels from the sources to GDS,
with their ECOs, runs the sign-off command and the project's own checks on
them, and ``make release`` then applies the sign-off command's release bars
to the same build. Each release is rebuilt with ``git checkout`` of its
commit followed by ``make signoff``. The runs are listed in the table of
runs (``runs/README.rst``), and the records of each release's commit keep
its figures.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Sign-off run
     - Release run
     - Verdict
   * - 1.6
     - 5d1bd14
     - c12
     - rel16
     - SIGNOFF PASS for all four configurations; new layouts; top utilization
       missed (listed)
   * - 1.5
     - 1533a85
     - c9
     - rel15
     - SIGNOFF PASS for all five configurations; layouts of release 1.4
   * - 1.4
     - 7a8d882
     - c8
     - rel14
     - SIGNOFF PASS for all five configurations, the metal-only ECO included
   * - 1.3
     - 8bbf3f1
     - c7
     - rel13
     - SIGNOFF PASS for all four configurations
   * - 1.2
     - 03a2f37
     - c6
     - rel12
     - SIGNOFF PASS for all four configurations
   * - 1.1
     - e34c9de
     - c5
     - rel11-tap, rel11-top, rel11-tap-eco, rel11-top-eco
     - SIGNOFF PASS for both partitions, SIGNOFF FAIL for both tops on the
       listed die-area goal
   * - 1.0
     - 7046f90
     - c4 (rebuild)
     - none
     - partition signed off frozen (s8) and after the ECO (e5), top not (t4,
       e6)

Where the figures come from
---------------------------

The figures in the README's *Targets* come from the layouts that c12 built
from 5d1bd14. The working build from which the sign-off's figures were
recorded, the power tables written (run pw5) and the pictures drawn holds
the same final DEF and GDS files of both levels, frozen and after the
kit-update ECO (compared by their SHA-256 sums). Runs and their records are
in ``runs/``.

.. list-table::
   :header-rows: 1

   * - Record
     - File
   * - the RTL changes after the freeze, those of release 1.6 included
     - ``runs/rtl_after_freeze.rst``
   * - the class-write passes of the ``queues`` run
     - ``runs/class_cancel.rst``
   * - the drops of ``fifo_full`` past 2^18
     - ``runs/fifo_drops.rst``
   * - the chip's power at every corner
     - ``runs/power_corners.rst``
   * - the setup margin lost between releases 1.2 and 1.3
     - ``runs/margin_1p3.rst``
   * - the metal-only ECO of releases 1.4 and 1.5
     - ``runs/metal_only_eco.rst``
   * - the spare cells
     - ``runs/spare_cells.rst``
   * - the thin paths of the kit-updated top
     - ``runs/thin_paths.rst``
   * - the kit-update ECO
     - ``runs/kit_eco.rst``
   * - short excerpts of the sign-off reports, without the ``lock`` line,
       which is not applicable in a clean clone
     - ``runs/excerpts/``
   * - the placed instances, power, drop, worst paths and memory clocks of
       each layout
     - ``runs/layouts/``
   * - the rows that the sign-off's ``record`` check compares
     - ``runs/signoff.csv``

Placed instances
----------------

The specification's about 90,000 placed instances is its estimate of logic
cells: about 19,000 a partition and 14,000 in the top. The chip places
176,886 logic cells (39,087 in each partition and 20,538 in the top,
release 1.6 frozen, spare cells included), 132,803 of them from synthesis.
The partition's synthesized logic is 60% over its estimate, since the class
loop alone takes about 27,500 cells (``runs/sizing.rst``), and the layout flow
adds clock tree buffers, hold buffers, timing and electrical repair, port
buffers, ties and the spare cells. The counts by kind, frozen and after the
ECO, with the fill cells, memories and antenna diodes, are in
``runs/layouts/placed_instances.rst``.

RTL after freeze
----------------

The RTL was frozen at commit 1613a57. The later changes are recorded in
``runs/rtl_after_freeze.rst``. The kit update needed no RTL or test change.

.. list-table::
   :header-rows: 1

   * - Change
     - Commit
   * - two assertions only
     - 128e043 and the commit after it
   * - the line store's read of word 0 after an early line start
     - 3e028a2
   * - the lines after a line that ends early
     - 9013ba3
   * - release 1.2: the top's 32-bit configuration bus with a station beside
       each partition, and the event output stage
     - 499d3ba
   * - release 1.2: the loader's answer registers
     - 9d2a37f
   * - release 1.4: the drop mark of the event FIFO, a patch in ``eco/``
       applied to a copy of the sources, which leaves ``rtl/`` as it is
     - none in ``rtl/``
   * - release 1.6: the drop mark in the sources
     - bf8ef2b
   * - release 1.6: the class loop's and the merger's assertions
     - 6430252, bb4f100, 4d54300
   * - release 1.6: setting writes answered at a fixed time
     - f913b5c
   * - release 1.6: the merger's own line count
     - 62f49dd, d083bf6
   * - release 1.6: the bus reset from ``hresetn`` and the taps after a
       ``TAP_SEL`` write
     - 221d060

Release 1.6
-----------

Release 1.6 lays both levels out again, frozen and after the kit-update ECO,
from changed sources. The event FIFO's drop mark, which releases 1.4 and 1.5
carry as a metal-only ECO, is in the sources, so the build makes no
metal-only ECO; its files stay in ``eco/``, ``flow/`` and ``signoff/`` and
run at commit 96f1d42 (``eco/README.rst``). Each RTL change is recorded in
``runs/rtl_after_freeze.rst``.

.. list-table::
   :header-rows: 1

   * - Change
     - Where
     - Result
   * - the drop mark of the event FIFO in the sources, the drop-mark bench
       in ``tb/`` and in the top's sign-off
     - ``rtl/wdet_event_fifo.sv``, ``model/``, ``tests/cases/fifo_mark``,
       ``tb/wdet_mark_tb.sv``
     - ``make mark-bench``: three runs pass
   * - the class loop's shared-unit assertion back in the RTL, checked from
       the first reset of 8 cycles; the merger's assertion of the
       partition's line tag the same way
     - ``rtl/wdet_update.sv``, ``rtl/wdet_merger.sv``
     - fires on a decision that ignores ``update[6]``; ``gatesim`` passes
       from every start
   * - the unit benches of both levels and the class loop's in CI and in
       ``make signoff``
     - ``tests/unit/unit.mk``
     - ``make unit-benches``, 9.5 s
   * - a partition setting write answered 7, 8 or 14 cycles after
       ``cfg_req`` whatever the line starts do, and taken whole by the line
       that comes with the request and every later one
     - ``rtl/wdet_tap_config.sv``
     - the ``short_line_settings`` part of ``config_traffic``
   * - exact event line numbers and raster order with any number of short
       lines in flight: the merger counts delayed line starts in 16 bits and
       queues six line bits
     - ``rtl/wdet_merger.sv``
     - the ``short_lines`` part of ``framing``
   * - the bus side reset straight from ``hresetn``, ``hreadyout`` high in
       reset, transfers served from the first edge after it; the taps of a
       partition access decoded in its data phase
     - ``rtl/wdet_ahb_regs.sv``, ``rtl/wdet_reset_sync.sv``,
       ``constraints/``
     - the ``bus_reset_access`` part of ``bus_reset`` and the
       ``back_to_back`` part of ``config_traffic``
   * - the kit-update ECO lets the router go on from its own wires before it
       takes nets up again
     - ``flow/kit_eco.tcl``
     - the top's ECO route closes (run t2)
   * - rules that a reader had to guess, closed in the manuals, and a review
       of the changed parts (items V1 to V6)
     - ``doc/interface.rst``, ``doc/plan.rst``, ``doc/constraints.rst``,
       ``doc/design_review.rst``
     - -

.. list-table::
   :header-rows: 1

   * - Configuration
     - Sign-off (c12)
     - Release run
     - Verdict
   * - ``wdet_tap``
     - SIGNOFF PASS, 29 checks
     - rel16
     - SIGNOFF PASS with the release bars, 29 checks
   * - ``wdet_top``
     - SIGNOFF PASS, 30 checks
     - rel16
     - SIGNOFF PASS with the release bars, 30 checks
   * - ``wdet_tap_eco``
     - SIGNOFF PASS, 30 checks
     - rel16
     - SIGNOFF PASS with the release bars, 30 checks
   * - ``wdet_top_eco``
     - SIGNOFF PASS, 31 checks
     - rel16
     - SIGNOFF PASS with the release bars, 31 checks

``make signoff`` from a clean clone of 0077bbb with an empty HOME (run c12,
70 minutes) gave SIGNOFF PASS for the four configurations and ended with
exit status 2 on three own checks. The top's utilization with its spare
cells is 59.0%, outside 55% within 3 points, and stands in
``signoff/pending``. The banned census still expected release 1.5's counts,
and the four-state run left the bus manager's new ``hready`` input open;
after 5d1bd14 gave the census the new layouts' counts (4,981 a partition,
3,928 in the top, 23,852 in the chip) and connected the input, both passed on
c12's build (1,777 pixel and 987 bus cycles, 0 unknown control outputs).
Every other own check passed: the unit benches and the drop-mark bench;
scan shift frozen and after the ECO (4 and 20 chains, 0 wrong); flat timing
frozen (setup +0.234 ns, hold +0.126 ns) and after the ECO (+0.025 and
+0.137 ns) with the partition's views within 4 ps on the paths across its
pins; clock skew; TopMetal2 spacing; the kit trial; the ECO's equivalence,
banned instances, change count (partition 1.51%, top 1.78%) and room check;
the spare census and its planted fault; and the hand-off views. The
sign-off's bench group took 48 s at the top and 63 s at the partition,
builds included. ``make
release`` on c12's build, with the clone fast-forwarded to 5d1bd14, is run
rel16 (19 minutes): it passed the release bars on all four, with exit
status 0, and ``make records`` on the same build wrote ``runs/layouts/``.

The sign-off's figures in ``runs/signoff.csv`` were written by ``signoff
--record`` on the working build (run rec1) before c12 started, since its
final DEF and GDS equal those that a clean clone builds (c11 for the frozen
layouts, t2 for the top's ECO); c12's ``record`` checks passed on them. The
power tables are run pw5 on that build. CI passed from clean clones of
e68a140 (ci22, 11 minutes) and b43c8d9 (ci23, 15 minutes, beside rel16); the
later commits change documents, records, excerpts and pictures only.

Release 1.6 is rebuilt with ``git checkout 5d1bd14`` followed by ``make
signoff``, which gives c12's layouts and ends on the utilization miss alone.

Release 1.5
-----------

Release 1.5 is commit 1533a85, from which the README's figures come (run
c9, ``make signoff`` from a clean clone, and the release run rel15 on its
build). It changes no layout: ``rtl/``, ``constraints/`` and ``flow/`` stay
as release 1.4 left them, and c9 rebuilt release 1.4's final DEF and GDS
files of both levels, after the kit-update ECO and after the metal-only
ECO, byte for byte (all ten files equal c8's). The release adds tests, the
simulator's steps behind ``tools/``, the chip's power at every corner, and
records.

.. list-table::
   :header-rows: 1

   * - Change
     - Where
     - Result
   * - the ``queues`` run goes on with the generated case ``cancel``: 40 class
       writes that commit in tap 1 while the written class and another class
       have updates pending, each matched against the model's outcome for
       every commit cycle from 16 before to 64 after the write
     - ``tb/wdet_tb.sv``, ``model/``, ``tests/cases/cancel``
       (``runs/class_cancel.rst``)
     - catches the partition's inverted cancelling compare and tap 1's
       stage-10 class bit, the survivors of the release 1.2 draw; top 28 of
       30 mutants caught in c9, partition 18 of 20 in control logic
   * - ``fifo_full`` goes on with generated traffic at ``evt_ready`` low until
       265,615 events have been dropped at the full FIFO
     - ``tb/wdet_tb.sv`` (``runs/fifo_drops.rst``)
     - fails with bit 18 of ``FIFO_DROPS`` stuck at 0 or 1 (run fd1)
   * - the bench and the class loop's unit bench run through make targets,
       and no file outside ``tools/`` holds a simulator's command line
     - ``Makefile``, ``tools/``, ``tests/unit/class_loop``
     - ``make bench``, ``make bench-two-state``
   * - power of each level and of the chip at the three corners, on the
       workload and on a generated densest case
     - ``flow/power.mk``, ``model/gen_power_case.py``, ``tests/power/``
       (``runs/power_corners.rst``)
     - ``doc/integration.rst``, *Power*; highest 332.5 mW at the fast
       corner, after the kit-update ECO, on the densest case (run pw4)
   * - the setup margin lost between releases 1.2 and 1.3
     - ``runs/margin_1p3.rst``
     - a placement outcome held at the routed repair's 0.1 ns margin; the
       partition's views carry its real clock load
   * - the metal-only ECO's patch brought onto the changed generator and
       model
     - ``eco/event_fifo_drop_mark.patch``
     - applies with no offset or fuzz; the patched model passes 28 of 28
       tests

.. list-table::
   :header-rows: 1

   * - Configuration
     - Sign-off (c9)
     - Release run
     - Verdict
   * - ``wdet_tap``
     - SIGNOFF PASS, 29 checks
     - rel15
     - SIGNOFF PASS with the release bars, 29 checks
   * - ``wdet_top``
     - SIGNOFF PASS, 30 checks
     - rel15
     - SIGNOFF PASS with the release bars, 30 checks
   * - ``wdet_tap_eco``
     - SIGNOFF PASS, 30 checks
     - rel15
     - SIGNOFF PASS with the release bars, 30 checks
   * - ``wdet_top_eco``
     - SIGNOFF PASS, 31 checks
     - rel15
     - SIGNOFF PASS with the release bars, 31 checks
   * - ``wdet_top_meco``
     - SIGNOFF PASS, 31 checks
     - rel15
     - SIGNOFF PASS with the release bars, 31 checks

``make signoff`` from a clean clone of 1533a85 with an empty HOME (run c9,
104 minutes) ended with exit status 0: SIGNOFF PASS for the five
configurations (29, 30, 30, 31 and 31 checks), and every own check passed.
These were scan shift frozen, after the kit-update ECO and after the
metal-only ECO (4 and 20 chains, 0 wrong); the four-state run (1,777 pixel
and 987 bus cycles, 0 unknown control outputs); flat timing frozen (setup
+0.098 ns, hold +0.121 ns), after the kit-update ECO and after the
metal-only ECO, with the partition's views across its pins; clock skew;
utilization; TopMetal2 spacing; the kit trial; the kit-update ECO's
equivalence, banned instances, change count and room check; the spare
census frozen, after both ECOs and on its planted faults; the patched
model's tests (28 of 28) and the drop-mark bench; the mask comparison and
its test; and the hand-off views of both ECOs. Every figure that c8 gave
for these checks and for the sign-off's slacks, areas, power and drop came
out the same. The twelve bench runs took 19.7 s of simulator time together
at the top (9.1 s in c8). ``make release`` on c9's build, with the clone
fast-forwarded to 81d5a33 (records, documents, the power targets and a
tool row of the pending list), is run rel15 (39 minutes): it passed the release bars on all five, with
exit status 0. ``make records`` on the same build at 88962c9 wrote the same
records of every layout as c8's build had.
``make power-corners`` on c8's build, whose layouts c9 rebuilt byte for
byte, at 76b9115 (run pw4, 14 minutes at four jobs) gave the same tables as
run pw3. CI passed from clean clones of 1533a85 (ci19, 24 minutes, beside
c9) and aa5290a (ci20, 19 minutes); the commits after aa5290a change
records only.

Release 1.5 is rebuilt with ``git checkout 1533a85`` followed by ``make
signoff``; the later commits add records, documents and the power targets.
Releases 1.0 to 1.4 are rebuilt in the same way from their commits below.

Release 1.4
-----------

Release 1.4 is commit 7a8d882, from which every figure in the README's
*Targets* comes (run c8, ``make signoff`` from a clean clone, and the
release run rel14 on its build). It sets flag bit 5 of the event record on
the first event that the event FIFO stores after drops at the full FIFO
(``doc/interface.rst``, *Event record*), as a change by metal and via masks
alone on release 1.3's kit-updated top. ``rtl/``, the model, the cases and
the flow's scripts stay as release 1.3 left them, and make rebuilds release
1.3's layouts byte for byte (the same final DEF and GDS files of both levels
and both kits in c8 as in c7). The RTL, model and case changes are the patch
``eco/event_fifo_drop_mark.patch``, which make applies to a copy in the
build folder (``eco/README.rst``); the change list ``eco/drop_mark.changes``
is applied by the stage ``flow/meco.tcl`` to the kit-updated top's routed
database, and ``signoff/wdet_top_meco.toml`` signs it off on the derived kit
against the patched RTL (``runs/metal_only_eco.rst``). The partition, its
GDS and its views are release 1.3's.

.. list-table::
   :header-rows: 1

   * - Change list
     - Size
   * - spare cells used
     - 6 of the top's 380: 1 scan flip-flop (``sg13g2_sdfrbp_2``), 2 NOR2, 3
       ``sg13g2_buf_4``, from groups 7, 4 and 2; no delay cell
   * - pins moved, nets added
     - 17 pins, 5 new nets
   * - nets changed
     - 6 base nets cut, 15 nets routed again, no other net's wires moved
   * - wire added
     - 3,817.3 um, on Metal2 to Metal5
   * - cells added, removed, moved or resized
     - none; 23,079 fill cells kept
   * - masks changed
     - 9: Metal1 to Metal5 and Via1 to Via4 (``doc/integration.rst``, *Masks*)

.. list-table::
   :header-rows: 1

   * - Configuration
     - Release run
     - Verdict
     - What failed
   * - ``wdet_tap``
     - rel14
     - SIGNOFF PASS, 29 checks
     - nothing
   * - ``wdet_top``
     - rel14
     - SIGNOFF PASS, 30 checks
     - nothing
   * - ``wdet_tap_eco``
     - rel14
     - SIGNOFF PASS, 30 checks
     - nothing
   * - ``wdet_top_eco``
     - rel14
     - SIGNOFF PASS, 31 checks
     - nothing
   * - ``wdet_top_meco``
     - rel14
     - SIGNOFF PASS, 31 checks
     - nothing

``make signoff`` from a clean clone of 7a8d882 with an empty HOME (run c8,
118 minutes) ended with exit status 0: SIGNOFF PASS for the five
configurations (29, 30, 30, 31 and 31 checks), and every own check passed.
These were scan shift frozen, after the kit-update ECO and after the
metal-only ECO; the four-state run; flat timing frozen, after the
kit-update ECO and after the metal-only ECO (setup +0.099 ns, hold
+0.137 ns), with the partition's views within 1 ps of it across its pins;
clock skew; utilization; TopMetal2 spacing; the kit trial; the kit-update
ECO's equivalence, banned instances, change count and room check; the spare
census frozen, after both ECOs and on its two planted faults; the patched
model's tests and the drop-mark bench; the mask comparison and its test;
and the hand-off views of both ECOs. ``make release`` on c8's build (rel14,
34 minutes, begun while c8's own checks ran) passed the release bars on all
five, with exit status 0; the clone was fast-forwarded to 864ed26 (records
only) while it ran. ``make records`` ran on the same build at 864ed26, and its
power and drop table again with the generator of 9fe38b5. The
stricter antenna deck of the machine's notes, run once by hand on the
ECO'd top's GDS with its partitions (run ant1, 45 minutes), found no
violation. CI passed from clean clones of 864ed26 (ci17, 18.7 minutes,
beside c8) and c3a0f7e (ci18, 12.8 minutes); the commits after c3a0f7e
change documents and excerpts only.

Release 1.4 is rebuilt with ``git checkout 7a8d882`` followed by ``make
signoff``; the later commits add records and documents only. Releases 1.0
to 1.3 are rebuilt in the same way from their commits below.

Release 1.3
-----------

Release 1.3 is commit 8bbf3f1; its figures are those of runs c7 and rel13 in
the records of that commit. Its RTL is release 1.2's. It puts spare cells
into the base layers of both levels for a fix by metal and via masks alone:
40 groups in the partition and 20 at the top, each with two scan flip-flops,
two delay cells, eleven gates and its own tie cells, placed and fixed by a
flow stage of their own before the logic and put on their domains' clock
trees and scan chains (``doc/plan.rst``, *Spare cells*;
``runs/spare_cells.rst``). Both levels were rebuilt with them and their
kit-update ECOs run again. The top's layout steps and ECO repair the strip's
long nets against margins of their own, which took the kit-updated top's
thin paths from +0.053 ns to well over 1 ns (``doc/constraints.rst``,
*Layout margins*; ``runs/thin_paths.rst``); the keep-outs beside the FIFO
memories end on whole sites; copies of banned cells that repair mirrors take
their row's orientation back; and the kit-update ECO's rounds share one
tail, with the same result on the same base (``runs/kit_eco.rst``). The west
pins' placed order follows the pin generator on the rebuilt top; the south
pins did not move.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Release run
     - Verdict
     - What failed
   * - ``wdet_tap``
     - rel13
     - SIGNOFF PASS, 29 checks
     - nothing
   * - ``wdet_top``
     - rel13
     - SIGNOFF PASS, 30 checks
     - nothing
   * - ``wdet_tap_eco``
     - rel13
     - SIGNOFF PASS, 30 checks
     - nothing
   * - ``wdet_top_eco``
     - rel13
     - SIGNOFF PASS, 31 checks
     - nothing

``make signoff`` from a clean clone of 8bbf3f1 with an empty HOME (run c7,
107 minutes) gave SIGNOFF PASS for the four configurations (29, 30, 30 and
31 checks) and ended with exit status 2: of the own checks, scan shift
frozen and after the ECO, the four-state run, flat timing frozen and after
the ECO, timing through the partition's ECO views, clock skew, utilization,
TopMetal2 spacing, the kit trial, the ECO's equivalence, banned instances
after the ECO, the change count, the room check, the spare census with its
fault test, and the hand-off passed, and the frozen banned-cell census
failed against release 1.2's counts (5,005, 3,920 and 23,940 expected,
5,032, 3,915 and 24,043 found). With the expectation updated (commit
027d67b) it passed on c7's build, as did the change census with its spare
line. ``make release`` on c7's build (rel13, 28.6 minutes) passed the
release bars on all four, with exit status 0; the clone was fast-forwarded
to 027d67b while it ran, which changed no sign-off configuration or record.
CI passed from clean clones of 731695f (ci13, 27.9 minutes beside c7),
e4e31ba (ci14, 12.8 minutes), 112adbc (ci15, 14.0 minutes) and ef9879c
(ci16, 12.8 minutes).

Release 1.3 is rebuilt with ``git checkout 8bbf3f1`` followed by ``make
signoff``, which gives the same layouts and ends on the banned-cell census's
old expectation; commit 027d67b changes that expectation and no file that
the layouts read.

Release 1.2
-----------

Release 1.2 is commit 03a2f37, rebuilt with ``git checkout 03a2f37``
followed by ``make signoff``; its figures are those of runs c6 and rel12 in
the records of that commit. It changes the top alone: a 32-bit configuration
bus along the strip with a station beside each partition's configuration
pins and two answer chains, an event output stage that only ``evt_ready``'s
few registers see, and the loader's answer registers (RTL); outline C, with
10.08 um channels, a strip of 48 rows within the die-area goal and the west
memory set in beside a cell-free column for the west pins' nets; a free site
beside every cell that the kit update bans; and a clock tree built on the
update's wire capacitance. The partition keeps release 1.1's layout (the
same DEF and GDS).

.. list-table::
   :header-rows: 1

   * - Configuration
     - Release run
     - Verdict
     - What failed
   * - ``wdet_tap``
     - rel12
     - SIGNOFF PASS, 29 checks
     - nothing
   * - ``wdet_top``
     - rel12
     - SIGNOFF PASS, 30 checks
     - nothing
   * - ``wdet_tap_eco``
     - rel12
     - SIGNOFF PASS, 30 checks
     - nothing
   * - ``wdet_top_eco``
     - rel12
     - SIGNOFF PASS, 31 checks
     - nothing

``make signoff`` from a clean clone of 03a2f37 with an empty HOME (run c6,
114 minutes) ended with exit status 0: SIGNOFF PASS for the four
configurations, and every own check passed (scan shift frozen and after the
ECO, the four-state run, flat timing frozen and after the ECO, views against
flat timing, clock skew, utilization, TopMetal2 spacing, the kit trial, the
ECO's equivalence, banned instances and change count, and the hand-off).
``make release`` on c6's build (rel12, 27 minutes) passed the release bars on
all four. The room check for the twins came after 03a2f37 and was run on
the same layout. CI passed from clean clones of b1f4e44 (ci11, 20.0
minutes, while c6 ran beside it) and c3a8c51 (ci12, 10.9 minutes).

Release 1.1
-----------

Release 1.1 is commit e34c9de, rebuilt with ``git checkout e34c9de``
followed by ``make signoff``; its figures are those of run c5 in the records
of that commit. It rebuilt both levels from the changed RTL (lines that end
early), added the clock step to the kit-update ECO, and judged flat timing's
port paths from the same registers as the top's sign-off. Its top missed
the die-area goal (8.639 mm2) and the ECO change limit (6.01%), which
release 1.2 meets.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Release run
     - Verdict
     - What failed
   * - ``wdet_tap``
     - rel11-tap
     - SIGNOFF PASS, 29 checks
     - nothing
   * - ``wdet_top``
     - rel11-top
     - SIGNOFF FAIL, 29 checks passed
     - goal ``die_area_um2`` (listed; a release accepts no listed item)
   * - ``wdet_tap_eco``
     - rel11-tap-eco
     - SIGNOFF PASS, 30 checks
     - nothing
   * - ``wdet_top_eco``
     - rel11-top-eco
     - SIGNOFF FAIL, 30 checks passed
     - goal ``die_area_um2`` (listed)

``make release`` runs the four side by side. ``make signoff`` from a clean
clone of e34c9de with an empty HOME (run c5, 135 minutes) gave SIGNOFF PASS
for both partitions, SIGNOFF FAIL for both tops (the listed die-area goal
open, and ``record`` on the top's power row, which a partial ``--record``
run without the ``levels`` check had written as the top's own cells; the row
now holds the sign-off's figure with the partitions, and the release runs
passed ``record``). Of the own checks, scan shift, the four-state run, flat
timing frozen and after the ECO, views against flat timing, clock skew,
TopMetal2 spacing, the kit trial, the ECO's equivalence and banned
instances, and the hand-off passed; the top's utilization and the ECO's
change count failed as listed; and the frozen layouts' banned-cell count
failed against the release 1.0 expectation, which was then updated and
passed on the same build. ``make release`` started the four runs; the two
tops were stopped to relieve the machine's memory while c5 ran and were run
again with the same command from a clone of b5ae984 (record rows corrected)
on the same build. CI passed from clean clones of e34c9de (ci9, 13.0
minutes) and 60f6fdf (ci10, 11.6 minutes).

Release 1.0
-----------

Release 1.0 is commit 7046f90 (layouts r11 and r15, ECO layouts k22 and
k23). Its partition was signed off frozen (s8) and after the ECO (e5); its
top was not (t4, e6). It is rebuilt with ``git checkout 7046f90`` followed by
``make signoff``, which gave the same frozen DEF and GDS files and the same
partition ECO in run c4, and its records are kept in ``runs/``.
