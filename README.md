# Kufstein-WDET

Kufstein-WDET is the pattern-context whitening defect detector of a darkfield
inspector's image ASIC, in IHP SG13G2. It compares each test-die pixel with the
same reference-die pixel in two darkfield channels, whitens the difference with
a 2x2 inverse covariance learned for the pixel's local pattern (one of 256
context classes), and reports pixels whose whitened score is above their
region's threshold. The top level `wdet_top` holds four copies of one hardened
partition `wdet_tap`, one per sensor tap, with 18 two-port SRAMs in all, and
runs its pixel side at 135 MHz and its AHB-Lite side at 75 MHz.

![Routed top level: four partitions in a row over the south strip](doc/images/wdet_top.png)

![Routed partition: memories on the east side, Metal4 and Metal5 routing](doc/images/wdet_tap_layout.png)

![A column of the top's south strip beside the west FIFO memory: rows, the memory and the west-edge pins](doc/images/wdet_top_strip.png)

![The partition's 40 spare groups, with its memories](doc/images/wdet_tap_spares.png)

![The top's 20 spare groups along the strip, with the partitions and the FIFO memories](doc/images/wdet_top_spares.png)

![Release 1.4's metal-only ECO in the west half of the strip: the six spare cells used and the 15 nets routed again, from the FIFO's control at x = 2,080 um to the west FIFO memory](doc/images/wdet_top_meco.png)

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, the constraints' derivation in `doc/constraints.rst`, and
the review findings with their covers in `doc/design_review.rst`. The RTL is
frozen at commit 1613a57; the later changes are recorded in
`runs/rtl_after_freeze.rst`: two assertions only, the line store's read of
word 0 after an early line start (commit 3e028a2), the lines after a line
that ends early (commit 9013ba3), and in release 1.2 the top's 32-bit
configuration bus with a station beside each partition, the event output
stage (commit 499d3ba) and the loader's answer registers (commit 9d2a37f).
Release 1.4's drop mark of the event FIFO is a patch in `eco/`, applied to
a copy of the sources, and leaves `rtl/` as it is.

## Status

Release 1.4 is marked at commit 7a8d882, from which every figure below
comes (run c8, `make signoff` from a clean clone, and the release run rel14
on its build); the commits after it add records and documents. The metal-only
ECO of the kit-updated top that sets flag bit 5 of the event record is
signed off on the derived kit, and both levels keep release 1.3's layouts,
rebuilt byte for byte: SIGNOFF PASS for all five configurations in c8 and
with the release bars in rel14. `signoff/pending` is empty. Every own
check of c8 passed, and the make target ended with exit status 0.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| pixel rate at 135 MHz | at least 532 Mpixel/s | 532.54 Mpixel/s | bench `workload` in sign-off, c8 | met |
| partition sign-off, frozen kit | SIGNOFF PASS | SIGNOFF PASS, 29 checks; release bars passed | c8, rel14 | met |
| partition sign-off after the kit-update ECO | SIGNOFF PASS | SIGNOFF PASS, 30 checks; release bars passed | c8, rel14 | met |
| top sign-off, frozen kit | SIGNOFF PASS | SIGNOFF PASS, 30 checks; release bars passed | c8, rel14 | met |
| top sign-off after the kit-update ECO | SIGNOFF PASS | SIGNOFF PASS, 31 checks; release bars passed | c8, rel14 | met |
| top sign-off after the metal-only ECO | SIGNOFF PASS | SIGNOFF PASS, 31 checks; release bars passed | c8, rel14 | met |
| partition setup / hold, frozen | no negative slack | +0.531 / +0.115 ns | c8 | met |
| partition setup / hold, ECO on the derived kit | no negative slack | +0.370 / +0.141 ns | c8 | met |
| top setup / hold, frozen | no negative slack | +0.215 / +0.135 ns | c8 | met |
| top setup / hold, ECO on the derived kit | no negative slack | +0.109 / +0.136 ns | c8 | met |
| top setup / hold, metal-only ECO on the derived kit | no negative slack | +0.108 / +0.136 ns | c8 | met |
| metal-only ECO: cells changed, nets routed again | no cell added, removed, moved or resized; only the change list's nets | 0 cells; 15 nets (goals of `wdet_top_meco`); fill, base layers, clock tree and TopVia1 to TopMetal2 unchanged (`frozen`) | c8 | met |
| metal-only ECO: equivalence with the patched RTL | proved | proved by the sign-off's `equiv` against the patched RTL synthesized on the derived kit | c8 | met |
| clock slew, typical corner | at most 150 ps | partition 55.4 ps frozen, 73.1 ps after the ECO; top 69.3 and 73.7 ps; every corner and mode within its limit | c8 | met |
| banned instances after the ECO | none at any level | none in either level's DEF or netlist (frozen: 5,032 a partition, 3,915 in the top, 24,043 in the chip) | own check, c8 | met |
| room for the twins in the frozen top | a free site beside each banned cell | 3,915 banned cells, none crowded | own check `check-room-frozen`, c8 | met |
| ECO netlists equivalent to the frozen ones | proved | both levels proved by the sign-off's `equiv` and by the equivalence checker | c8 | met |
| instances changed beyond the one-for-one swaps | at most 5% a level | partition 868 of 39,112 (2.22%); top 391 of 20,285 (1.93%); no spare cell changed | own census, c8 | met |
| spare cells | about 1% to 2% of each level's cell area | partition 40 groups, 760 cells, 1.91%; top 20 groups, 380 cells, 1.50%; every group whole, in place and connected, frozen and after the ECO | own spare census, c8 | met |
| flat timing of the chip, frozen kit, both modes | no negative slack | setup +0.098, hold +0.121 ns (worst over corners) | own check, c8 | met |
| flat timing of the ECO'd chip on the derived kit, both modes | no negative slack | setup +0.100, hold +0.137 ns | own check, c8 | met |
| flat timing of the chip with the metal-only ECO'd top, derived kit, both modes | no negative slack | setup +0.099, hold +0.137 ns | own check, c8 | met |
| partition's views against flat timing after the ECO | within about 10 ps | within 2 ps on the paths across the partition's pins at every corner and mode | own check, c8 | met |
| partition's views against flat timing after the metal-only ECO | within about 10 ps | within 1 ps on the paths across the partition's pins at every corner and mode | own check, c8 | met |
| masks changed by the metal-only ECO | metal and via masks only | 9: Metal1 to Metal5 and Via1 to Via4; every cell below the top and all 43,518 placed instances identical | own check `meco-masks`, c8 | met |
| spare cells used by the metal-only ECO | the change list's, the rest whole | 6 used (1 flip-flop, 2 NOR2, 3 buffers), every other group whole and tied; without the change list the census fails on exactly those 6 | own spare census, c8 | met |
| partition cells (plan) | about 19,000 | 31,803 synthesized (`UPDATE_INTERVAL` = 2), 39,112 placed standard cells with the spares | c8 | over the plan; the sign-off counts 31,154 logic cells, buffers and ties aside, against 38,000 planned and at most 57,000 |
| top cells (plan) | about 14,000 | 11,918 synthesized, 20,285 placed standard cells with the spares | c8 | under the plan |
| placed instances of the chip | about 90,000 | 175,833 logic cells (four partitions and the top), 452,662 instances with fill; 179,405 after the ECO | `make records`, c8 | over the plan, see below |
| partition utilization | 52% | 52.5% at the floorplan, 53.2% with the spare cells | own check, c8 | near; the die-area goal keeps the outline of RTL freeze, and 52% asked 1.897 mm2 of die (r16) |
| partition die area | at most 1.88 mm2 | 1.875 mm2 | c8 | met |
| top utilization (partitions left out) | 55% | 57.2% at the floorplan, 57.8% with the spare cells, 60.7% placed, 66.3% final | own check, c8 | near; the die-area goal caps the strip, and 55% alone would ask about 8.595 mm2 of die |
| top die area | at most 8.56 mm2 | 8.5595 mm2 (4,747.20 x 1,803.06 um) | c8 | met |
| channels between partitions | at most 40 um | 10.08 um | c8 | met |
| outline | about 2.5:1 | 2.63:1 | c8 | near; the partition row sets the width |
| static IR drop, each rail | 1.0% a level | frozen: partition 0.039%, top 0.045%; ECO: partition 0.043%, top 0.048%; metal-only ECO: top 0.048% (worst rail) | c8 | met |
| power (typical corner, workload) | none given | partition 29.79 mW; top 137.78 mW with its four partitions; after the ECO 30.43 and 140.84 mW; after the metal-only ECO 140.84 mW | c8 | - |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines wider than 5 um | no strap wider than 5 um, closest pair 25 um | own check, c8 | met |
| scan shift through every chain | every chain shifts | frozen and ECO: 4 partition chains and 20 top chains; after the metal-only ECO the 20 top chains with the used spare flip-flop in its place; 0 wrong, the spare flip-flops included | own check, c8 | met |
| no unknown control output after reset | none | 0 in 1,777 pixel and 987 bus cycles | own four-state run, c8 | met |
| mutants caught | 85% all, 70% control | top 27 of 30 and 18 of 20, partition 27 of 30 and 17 of 20, metal-only ECO on the patched copy 27 of 30 and 18 of 20; survivors and why each is missed in `tb/README.rst` | sign-off `mutants`, c8 | met |

The figures come from the layouts that c8 built from 7a8d882. Those of both
levels, frozen and after the kit-update ECO, are release 1.3's (c7 built
the same final DEF and GDS files from 8bbf3f1), and the metal-only ECO's
equal the main build's at 9447321 (run mk1). Runs and their records are in
`runs/` (the metal-only ECO in `runs/metal_only_eco.rst`, the spare cells
in `runs/spare_cells.rst`, the thin paths of the kit-updated top in
`runs/thin_paths.rst`, the kit-update ECO in `runs/kit_eco.rst`), short excerpts of
the sign-off reports in `runs/excerpts/` (without the `lock` line, which is
not applicable in a clean clone), the placed instances, power,
drop, worst paths and memory clocks of each layout in `runs/layouts/`, and
the rows that the sign-off's `record` check compares in `runs/signoff.csv`.

The specification's about 90,000 placed instances is its estimate of logic
cells: about 19,000 a partition and 14,000 in the top. The chip places
175,833 logic cells (39,111 in each partition and 19,389 in the top,
release 1.3 frozen, spare cells included), 139,130 of them from synthesis.
The partition's synthesized logic is 60% over its estimate, since the class
loop alone takes about 27,500 cells (`runs/sizing.rst`), and the layout flow
adds clock tree buffers, hold buffers, timing and electrical repair, port
buffers, ties and the spare cells. The counts by kind, frozen and after the
ECO, with the fill cells, memories and antenna diodes, are in
`runs/layouts/placed_instances.rst`.

## Kit update and ECO

`make kit-update` derives the updated kit into the build folder: every drive-1
scan flip-flop and the two shortest delay cells (`sg13g2_dlygate4sd1_1` and
`sg13g2_dlygate4sd2_1`, by the kit's own delays) are removed from the Liberty
files and the cell LEF, and wire capacitance per unit length is raised by 12%
on Metal1 to Metal5 in the layer RC and the extraction rules. The script
checks the derived kit against the installed one and fails on a banned cell
left in, another cell lost or a layer above Metal5 changed.

`make kit-eco` runs the ECO on each frozen routed database
(`flow/kit_eco.tcl`): each banned flip-flop takes its drive-2 twin with its
input pins in place, unchanged cells are locked while the changed ones are
legalized, only the nets whose pin shapes changed are routed again, and
repair rounds on the derived parasitics at the slow and fast corners in both
modes follow, with no cell moved. A clock step then sizes up, or splits,
the leaf drivers whose clock pins are over 140 ps at the typical corner.
Fill, GDS and the partition's views come after. The outline, pins, macros,
power grid and the single partition master are kept. The kit update needed
no RTL or test change; `eco/` holds the patch of the metal-only ECO of
release 1.4. The ECO's sign-off configurations are
`signoff/wdet_tap_eco.toml` and `signoff/wdet_top_eco.toml`
(`runs/kit_eco.rst`).

## Releases

### Release 1.4

Release 1.4 is commit 7a8d882, from which every figure in *Status* comes
(run c8, `make signoff` from a clean clone, and the release run rel14 on its
build). It sets flag bit 5 of the event record on the first event that the
event FIFO stores after drops at the full FIFO (`doc/interface.rst`, *Event
record*), as a change by metal and via masks alone on release 1.3's
kit-updated top. `rtl/`, the model, the cases and the flow's scripts stay as
release 1.3 left them, and make rebuilds release 1.3's layouts byte for byte
(the same final DEF and GDS files of both levels and both kits in c8 as in
c7). The RTL, model and case changes are the patch
`eco/event_fifo_drop_mark.patch`, which make applies to a copy in the build
folder (`eco/README.rst`); the change list `eco/drop_mark.changes` is
applied by the stage `flow/meco.tcl` to the kit-updated top's routed
database, and `signoff/wdet_top_meco.toml` signs it off on the derived kit
against the patched RTL (`runs/metal_only_eco.rst`). The partition, its GDS
and its views are release 1.3's.

| Change list | Size |
|---|---|
| spare cells used | 6 of the top's 380: 1 scan flip-flop (`sg13g2_sdfrbp_2`), 2 NOR2, 3 `sg13g2_buf_4`, from groups 7, 4 and 2; no delay cell |
| pins moved, nets added | 17 pins, 5 new nets |
| nets changed | 6 base nets cut, 15 nets routed again, no other net's wires moved |
| wire added | 3,817.3 um, on Metal2 to Metal5 |
| cells added, removed, moved or resized | none; 23,079 fill cells kept |
| masks changed | 9: Metal1 to Metal5 and Via1 to Via4 (`doc/integration.rst`, *Masks*) |

| Configuration | Release run | Verdict | What failed |
|---|---|---|---|
| `wdet_tap` | rel14 | SIGNOFF PASS, 29 checks | nothing |
| `wdet_top` | rel14 | SIGNOFF PASS, 30 checks | nothing |
| `wdet_tap_eco` | rel14 | SIGNOFF PASS, 30 checks | nothing |
| `wdet_top_eco` | rel14 | SIGNOFF PASS, 31 checks | nothing |
| `wdet_top_meco` | rel14 | SIGNOFF PASS, 31 checks | nothing |

`make signoff` from a clean clone of 7a8d882 with an empty HOME (run c8,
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
and the hand-off views of both ECOs. `make release` on c8's build (rel14,
34 minutes, begun while c8's own checks ran) passed the release bars on all
five, with exit status 0; the clone was fast-forwarded to 864ed26 (records
only) while it ran. `make records` ran on the same build at 864ed26, and its
power and drop table again with the generator of 9fe38b5. The
stricter antenna deck of the machine's notes, run once by hand on the
ECO'd top's GDS with its partitions (run ant1, 45 minutes), found no
violation. CI passed from clean clones of 864ed26 (ci17, 18.7 minutes,
beside c8) and c3a0f7e (ci18, 12.8 minutes); the commits after c3a0f7e
change documents and excerpts only.

Release 1.4 is rebuilt with `git checkout 7a8d882` followed by `make
signoff`; the later commits add records and documents only. Releases 1.0
to 1.3 are rebuilt in the same way from their commits below.

### Release 1.3

Release 1.3 is commit 8bbf3f1; its figures are those of runs c7 and rel13
in the records of that commit. Its RTL is release 1.2's. It puts spare cells into the base
layers of both levels for a fix by metal and via masks alone: 40 groups in
the partition and 20 at the top, each with two scan flip-flops, two delay
cells, eleven gates and its own tie cells, placed and fixed by a flow stage
of their own before the logic and put on their domains' clock trees and scan
chains (`doc/plan.rst`, *Spare cells*; `runs/spare_cells.rst`). Both levels
were rebuilt with them and their kit-update ECOs run again. The top's layout
steps and ECO repair the strip's long nets against margins of their own,
which took the kit-updated top's thin paths from +0.053 ns to well over
1 ns (`doc/constraints.rst`, *Layout margins*; `runs/thin_paths.rst`); the
keep-outs beside the FIFO memories end on whole sites; copies of banned
cells that repair mirrors take their row's orientation back; and the
kit-update ECO's rounds share one tail, with the same result on the same
base (`runs/kit_eco.rst`). The west pins' placed order follows the pin
generator on the rebuilt top; the south pins did not move.

| Configuration | Release run | Verdict | What failed |
|---|---|---|---|
| `wdet_tap` | rel13 | SIGNOFF PASS, 29 checks | nothing |
| `wdet_top` | rel13 | SIGNOFF PASS, 30 checks | nothing |
| `wdet_tap_eco` | rel13 | SIGNOFF PASS, 30 checks | nothing |
| `wdet_top_eco` | rel13 | SIGNOFF PASS, 31 checks | nothing |

`make signoff` from a clean clone of 8bbf3f1 with an empty HOME (run c7,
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
line. `make release` on c7's build (rel13, 28.6 minutes) passed the
release bars on all four, with exit status 0; the clone was fast-forwarded
to 027d67b while it ran, which changed no sign-off configuration or record.
CI passed from clean clones of 731695f (ci13, 27.9 minutes beside c7),
e4e31ba (ci14, 12.8 minutes), 112adbc (ci15, 14.0 minutes) and ef9879c
(ci16, 12.8 minutes).

Release 1.3 is rebuilt with `git checkout 8bbf3f1` followed by `make
signoff`, which gives the same layouts and ends on the banned-cell census's
old expectation; commit 027d67b changes that expectation and no file that
the layouts read.

### Release 1.2

Release 1.2 is commit 03a2f37, rebuilt with `git checkout 03a2f37`
followed by `make signoff`; its figures are those of runs c6 and rel12 in
the records of that commit. It changes the top alone: a 32-bit configuration bus along
the strip with a station beside each partition's configuration pins and
two answer chains, an event output stage that only `evt_ready`'s few
registers see, and the loader's answer registers (RTL); outline C, with
10.08 um channels, a strip of 48 rows within the die-area goal and the west
memory set in beside a cell-free column for the west pins' nets; a free site
beside every cell that the kit update bans; and a clock tree built on the
update's wire capacitance. The partition keeps release 1.1's layout (the
same DEF and GDS).

| Configuration | Release run | Verdict | What failed |
|---|---|---|---|
| `wdet_tap` | rel12 | SIGNOFF PASS, 29 checks | nothing |
| `wdet_top` | rel12 | SIGNOFF PASS, 30 checks | nothing |
| `wdet_tap_eco` | rel12 | SIGNOFF PASS, 30 checks | nothing |
| `wdet_top_eco` | rel12 | SIGNOFF PASS, 31 checks | nothing |

`make signoff` from a clean clone of 03a2f37 with an empty HOME (run c6,
114 minutes) ended with exit status 0: SIGNOFF PASS for the four
configurations, and every own check passed (scan shift frozen and after the
ECO, the four-state run, flat timing frozen and after the ECO, views against
flat timing, clock skew, utilization, TopMetal2 spacing, the kit trial, the
ECO's equivalence, banned instances and change count, and the hand-off).
`make release` on c6's build (rel12, 27 minutes) passed the release bars on
all four. The room check for the twins came after 03a2f37 and was run on
the same layout. CI passed from clean clones of b1f4e44 (ci11, 20.0
minutes, while c6 ran beside it) and c3a8c51 (ci12, 10.9 minutes).

### Release 1.1

Release 1.1 is commit e34c9de, rebuilt with `git checkout e34c9de`
followed by `make signoff`; its figures are those of run c5 in the records
of that commit. It rebuilt both levels from the changed RTL (lines that end
early), added the clock step to the kit-update ECO, and judged flat timing's
port paths from the same registers as the top's sign-off. Its top missed
the die-area goal (8.639 mm2) and the ECO change limit (6.01%), which
release 1.2 meets.

| Configuration | Release run | Verdict | What failed |
|---|---|---|---|
| `wdet_tap` | rel11-tap | SIGNOFF PASS, 29 checks | nothing |
| `wdet_top` | rel11-top | SIGNOFF FAIL, 29 checks passed | goal `die_area_um2` (listed; a release accepts no listed item) |
| `wdet_tap_eco` | rel11-tap-eco | SIGNOFF PASS, 30 checks | nothing |
| `wdet_top_eco` | rel11-top-eco | SIGNOFF FAIL, 30 checks passed | goal `die_area_um2` (listed) |

`make release` runs the four side by side. `make signoff` from a clean clone
of e34c9de with an empty HOME (run c5, 135 minutes) gave
SIGNOFF PASS for both partitions, SIGNOFF FAIL for both tops (the
listed die-area goal open, and `record` on the top's power row, which a
partial `--record` run without the `levels` check had written as the top's
own cells; the row now holds the sign-off's figure with the partitions, and
the release runs passed `record`). Of the own checks, scan shift, the
four-state run, flat timing frozen and after the ECO, views against flat
timing, clock skew, TopMetal2 spacing, the kit trial, the ECO's equivalence
and banned instances, and the hand-off passed; the top's utilization and
the ECO's change count failed as listed; and the frozen layouts' banned-cell
count failed against the release 1.0 expectation, which was then updated
and passed on the same build. `make release` started the four runs; the two
tops were stopped to relieve the machine's memory while c5 ran and were run
again with the same command from a clone of b5ae984 (record rows corrected)
on the same build. CI passed from clean clones of e34c9de (ci9,
13.0 minutes) and 60f6fdf (ci10, 11.6 minutes).

### Release 1.0

Release 1.0 is commit 7046f90 (layouts r11 and r15, ECO layouts k22 and
k23). Its partition was signed off frozen (s8) and after the ECO (e5); its
top was not (t4, e6). It is rebuilt with `git checkout 7046f90` followed by
`make signoff`, which gave the same frozen DEF and GDS files and the same
partition ECO in run c4, and its records are kept in `runs/`.

### Open items

- The partition's flow keeps no room beside the cells that the kit update
  bans: 1,842 of its 5,032 banned cells are crowded by the room check's
  reading, and its ECO changes 2.22% of its cells, within the limit.
- The sign-off's `structure` check finds no constant or open output at the
  spare cells, and an `[[allow]]` entry naming them fails as matching no
  finding, so none is listed (`runs/spare_cells.rst`).
- The tree builder puts each spare flip-flop on a leaf of its domain's
  ungated tree; that the leaf is the nearest one is not checked, and the
  spare census records each flip-flop's distance to its leaf driver (at most
  about 245 um in the partition and 120 um at the top).
- `scan_en` at both levels and the partition's `scan_in[3]` get no port
  buffer, because spare flip-flops, which are dont_touch, hang on their nets
  and the port buffering leaves such nets alone; the sign-off's electrical
  and port checks pass on them.
- The top's layout margins make the flow's own reports 0.8 ns (or 0.4 ns at
  the partitions' pins) more pessimistic than sign-off on their endpoints
  (`doc/constraints.rst`, *Layout margins*).
- The strip's middle (x = 1,600 to 1,900 um) carries more nets than the
  adjusted tracks at 4 of the 47 cuts in release 1.2's census; the detailed
  route closes it within the adjustments' reserve (`doc/design_review.rst`,
  G5). The census was not run again on release 1.3.
- Each configuration access takes two cycles more than in release 1.1 and a
  read of a class entry one more; a read of the top's settings one more.
- Port budgets count from the mean clock arrival of the top's own registers,
  as the top's sign-off defines it. Against the whole chip's mean the port
  paths through a partition have less setup margin; no check judges the
  chip's mean (`runs/partition_views.rst`, *Not covered*).
- The bench misses some mutants that change what the pins show (the
  update-cancelling compare of the class loop in the release 1.2 draw, bit
  18 of `FIFO_DROPS` in earlier draws); the bench is kept as release 1.2 left
  it in this release, so they are listed in `tb/README.rst`.
- The sign-off's `lock` check has no lock folder beside a clean clone and is
  not applicable there; it passes in the working checkout (`make
  function-tap function-top`).
- `tb/README.rst` and the class loop's unit bench (`tests/unit/class_loop`)
  name an open simulator directly rather than through `tools/`.
- `with_output_to_variable` with variables in its script captures nothing in
  OpenROAD itself, which `flow/lib/design.tcl` and `scripts/clock_arrivals.tcl`
  use; they run under the router, where it works.
- The top-level testbench holds `evt_ready` low until a case has been
  streamed (`fifo_full`) or high throughout (`overflow`, `workload`), so in
  those cases no event is stored after a drop at the event FIFO and the
  drop mark is never seen, only left pending. The patched case generator
  adds the case `fifo_mark`, which the drop-mark bench
  (`eco/wdet_mark_tb.sv`, the sign-off's extra bench of `wdet_top_meco`)
  runs with `evt_ready` raised between its two lines, with `CLEAR` written
  while the mark is pending, and with a pixel reset then. On the unpatched
  RTL its runs `mark` and `mark_clear` fail at event 256 (flags 0x00 where
  the model gives 0x20), as `runs/rtl_after_freeze.rst` records.
- The metal-only ECO needed no timing repair; its stage has no step for
  one, and would have only spare cells and wiring for it.
- The mask list compares the top cell's own wiring layer by layer, and
  every cell below the top exactly; it is not a check of the masks that a
  mask shop would derive (fill, bias or sizing).
- The stricter antenna deck of the machine's notes (the kit's antenna deck
  without its diode credit) is not part of `make signoff`; run once by hand on the ECO'd top's GDS, partitions included (run ant1),
  it found no violation. It was not run on releases 1.0 to 1.3.

## Running it

The test command, which CI runs, is

    make ci

It runs the reference model's tests (and checks that they fail on planted
faults), the sign-off command's `lock`, `design`, `bench` and `mutants` groups
at both levels and `coverage` at the top, the partition's flow through
placement with the floorplan and scan check (which must also fail on a
corrupted placement), the scan stitching and constraint coverage on a logic
cell tied or left open as a spare is (each must fail), the equivalence checks with their planted fault, the
partition's scan-shift simulation, and the sign-off command's early constraint
checks at both levels.

| Target | What it does |
|---|---|
| `make signoff` | both levels from the sources to GDS, the kit-update ECO of each, the metal-only ECO of the kit-updated top, the sign-off command on the frozen configurations (while the ECOs run), on the kit-update ECO configurations and on the metal-only ECO, then the project's own checks and the hand-off views |
| `make release` | the sign-off command's release bars on the five configurations, side by side |
| `make layout` | both levels to GDS and the partition's hand-off views |
| `make flow` | both levels through detailed placement, with the floorplan checks |
| `make signoff-checks` | flat timing, utilization, clock skew and insertion delay, TopMetal2 spacing |
| `make scan-sim-tap scan-sim-top xprop-top` | scan shift through every chain, four-state run after reset |
| `make view-timing` | the top timed through the partition's views, beside flat timing |
| `make strip-census` | the nets across the top's south strip, by class, on a global route that keeps its overflow |
| `make kit-update kit-trial` | derive the updated kit and time the routed partition on it |
| `make kit-eco` (`kit-eco-tap`, `kit-eco-top`) | the kit-update ECO of each routed level on the derived kit, to GDS and the partition's views |
| `make eco-checks` | banned instances (frozen and ECO), room for the twins in the frozen top, instances changed by the ECO, equivalence of the ECO netlists with the frozen ones, flat timing of the ECO'd chip on the derived kit and the same through the partition's ECO views, and the spare census |
| `make spare-census` | the spare cells of both levels, frozen and after the ECO, against the spare stage's plan: every group whole, fixed in place and connected as planned, with their share of the cell area, the farthest cell from a spare of each kind and each spare flip-flop's distance to its clock leaf (`make test-spare-census` removes one group and must fail) |
| `make scan-sim-eco-tap scan-sim-eco-top` | scan shift through every chain of the ECO netlists |
| `make handoff` | the hand-off views of the ECO'd design (`doc/integration.rst`) |
| `make meco-sources meco-mark` | the metal-only ECO's patched copy of the sources in the build folder, and its drop-mark bench |
| `make meco` | the patched RTL synthesized on the derived kit, and the metal-only ECO of the kit-updated top from its change list, to GDS |
| `make meco-checks` | the metal-only ECO's own checks: model tests and drop-mark bench on the patched copy, scan shift, the spare census with the used spares (and without the change list, which must fail), flat timing and the partition's views, and the masks that differ from the base (with a test on planted faults) |
| `make handoff-meco` | the hand-off views of the ECO'd top (`doc/integration.rst`, *Metal-only ECO*) |
| `make doc/images/wdet_top_meco.png` | the picture of the metal-only ECO's cells and wires |
| `make model` | the Murphi models of the class loop and the loader (needs `rumur`) |
| `make cases`, `make model-test` | regenerate `tests/cases/`, run the reference model's tests |
| `make pictures` | the layout pictures in `doc/images/` |
| `make records` | placed instances, power and drop, the five worst paths at each corner and mode, and the memories' clocks of each layout from its sign-off run, into `runs/layouts/`, and the detail pictures |

Build outputs go to `build/`, which may be a link to a folder outside the
checkout.

## Tools

The project needs the machine's sign-off command `signoff`, which judges every
level; only its verdict SIGNOFF PASS counts as signed off. Synthesis, the
router, the simulator and the equivalence checker are described in
`tools/README.rst`, with their versions and the step each one runs. The layout
scripts use OpenROAD's commands and variables. KLayout merges the GDS and
checks TopMetal2 spacing. OpenROAD and ImageMagick make the layout pictures
and records. The reference model and its case generator need
Python 3 with NumPy, and `make model` needs Debian's `rumur`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model, the case generator, the model tests and the Murphi models |
| `tests/` | generated test cases, unit benches and checks of the project's scripts |
| `constraints/` | SDC files per level and mode, and the top's pin file |
| `flow/` | the layout flow's Tcl and make rules, per level |
| `scripts/` | the project's own checks, the layout pictures and records, the GDS merge, the pin file's generator, the hand-off constraints and the kit-update derivation |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `runs/` | the table of runs, their records, sign-off excerpts and the layouts' records (`runs/layouts/`) |
| `tools/` | everything that names the team's tools |
