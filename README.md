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

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, the constraints' derivation in `doc/constraints.rst`, and
the review findings with their covers in `doc/design_review.rst`. The RTL is
frozen at commit 1613a57; four later changes are recorded in
`runs/rtl_after_freeze.rst`: two assertions only, the line store's read of
word 0 after an early line start (commit 3e028a2), and the lines after a
line that ends early in the line store and the distributor (commit 9013ba3).

## Status

Release 1.1 is marked at commit e34c9de, from which the figures below come
(see *Releases*). The partition is signed off on the frozen kit and after
the kit-update ECO on the derived kit (SIGNOFF PASS in both in run c5 and
with the release bars). The top is not signed off: its frozen and ECO
release runs fail only on the die-area goal (8.639 mm2 against at most
8.56 mm2), listed in `signoff/pending` with the top's utilization (48.6%
against 55%). The top's ECO changed 6.0% of its standard cells beyond the
swaps against the 5% limit (listed).

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| pixel rate at 135 MHz | at least 532 Mpixel/s | 532.54 Mpixel/s | bench `workload` in sign-off, c5 | met |
| partition sign-off, frozen kit | SIGNOFF PASS | SIGNOFF PASS, 29 checks; release bars passed | c5 | met |
| partition sign-off after the kit-update ECO | SIGNOFF PASS | SIGNOFF PASS, 30 checks; release bars passed | c5 | met |
| top sign-off, frozen kit | SIGNOFF PASS | c5: SIGNOFF FAIL, 28 checks passed, the die-area goal open (listed) and `record` failed on a power row that a partial run had written; release run: 29 checks passed, the goal failed | c5 | **missed** |
| top sign-off after the kit-update ECO | SIGNOFF PASS | c5: SIGNOFF FAIL, 29 checks passed, the die-area goal open (listed) and `record` as for the frozen top; release run: 30 checks passed, the goal failed | c5 | **missed** |
| partition setup / hold, frozen | no negative slack | +0.501 / +0.115 ns | c5 | met |
| partition setup / hold, ECO on the derived kit | no negative slack | +0.343 / +0.139 ns | c5 | met |
| top setup / hold, frozen | no negative slack | +0.109 / +0.081 ns | c5 | met |
| top setup / hold, ECO on the derived kit | no negative slack | +0.161 / +0.081 ns | c5 | met |
| clock slew after the ECO, typical corner | at most 150 ps | 129.9 ps (top), every corner and mode within its limit | c5 | met |
| banned instances after the ECO | none at any level | none in either level's DEF or netlist (frozen: 5,005 a partition, 3,330 in the top, 23,350 in the chip) | own check, c5 | met |
| ECO netlists equivalent to the frozen ones | proved | both levels proved by the sign-off's `equiv` and by the equivalence checker | c5 | met |
| instances changed beyond the one-for-one swaps | at most 5% a level | partition 645 of 38,116 (1.69%); top 1,139 of 18,946 (6.01%); the sign-off counts 636 and 345 added or removed against goals of 1,860 and 876 | own census, k24 and k26; c5 | partition met; top **missed**, listed |
| flat timing of the chip, frozen kit, both modes | no negative slack | setup +0.008, hold +0.081 ns | own check, c5 | met |
| flat timing of the ECO'd chip on the derived kit, both modes | no negative slack | setup +0.142, hold +0.080 ns | own check, c5 | met |
| partition's views against flat timing after the ECO | within about 10 ps | within 1 ps at every corner and mode, port paths included | own check, c5 | met |
| partition cells (plan) | about 19,000 | 31,803 synthesized (`UPDATE_INTERVAL` = 2), 38,116 placed logic cells | c5 synthesis, `runs/layouts` | over the plan; the sign-off counts 32,133 cells in the ECO netlist, buffers and ties aside, against 38,000 planned and at most 57,000 |
| top cells (plan) | about 14,000 | 10,926 synthesized, 18,102 placed logic cells | c5 | under the plan |
| placed instances of the chip | about 90,000 | 170,566 logic cells (four partitions and the top), 455,398 with fill cells, memories and antenna diodes; 131,839 of them from synthesis | `make records`, c5 | over the plan, see below |
| partition utilization | 52% | 52.5% at the floorplan | own check, c5 | met |
| partition die area | at most 1.88 mm2 | 1.875 mm2, the frozen RTL's outline | c5 | met |
| top utilization (partitions left out) | 55% | 48.6% at the floorplan, 51.2% placed, 56.6% final | own check, c5 | **missed**, listed in `signoff/pending` |
| top die area | at most 8.56 mm2 | 8.639 mm2 (4,771.20 x 1,810.62 um) | c5 | **missed** by 0.9%, listed in `signoff/pending` |
| channels between partitions | at most 40 um | 20.16 um | r17 | met |
| outline | about 2.5:1 | 2.64:1 | r17 | near; the partition row sets the width |
| static IR drop, each rail | 1.0% a level | frozen: partition VDD 0.032%, VSS 0.033%; top VDD 0.041%, VSS 0.041%. ECO: partition VDD 0.032%, VSS 0.032%; top VDD 0.076%, VSS 0.045% | c5 | met |
| power (typical corner, workload) | none given | partition 28.69 mW; top's own cells 17.61 mW, 132.35 mW with its four partitions; after the ECO 29.28, 18.68 and 135.80 mW | c5 | - |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines wider than 5 um | no strap wider than 5 um, closest pair 25 um | own check, c5 | met |
| scan shift through every chain | every chain shifts | frozen and ECO: 4 partition chains and 20 top chains, 0 wrong | own check, c5 | met |
| no unknown control output after reset | none | 0 in 1,775 pixel and 985 bus cycles | own four-state run, c5 | met |
| mutants caught | 85% all, 70% control | top 27 of 30 and 17 of 20, partition 27 of 30 and 18 of 20; survivors and why each is invisible at the pins in `tb/README.rst` | sign-off `mutants`, c5 | met |

Figures come from the frozen layouts of run r17 (commit d526399) and the ECO
layouts k24 (partition) and k26 (top), which the clean-clone run c5 of
e34c9de rebuilt byte-identically (DEF and GDS of every level, frozen and after the ECO, and the partition's views). The sign-off's figures are those of
c5, and the own checks' those of c5 unless a row names another run. Runs
and their records are in `runs/` (the ECO in `runs/kit_eco.rst`), short
excerpts of the sign-off reports in `runs/excerpts/`, the placed instances,
power, drop, worst paths and memory clocks of each layout in `runs/layouts/`, and the
rows that the sign-off's `record` check compares in `runs/signoff.csv`.

The specification's about 90,000 placed instances is its estimate of logic
cells: about 19,000 a partition and 14,000 in the top. The chip places
170,566 logic cells (38,116 in each partition and 18,102 in the top, release
1.1 frozen), 131,839 of them from synthesis. The partition's synthesized
logic is 60% over its estimate, since the class loop alone takes about
27,500 cells (`runs/sizing.rst`), and the layout flow adds about 7,700 cells a partition
and 8,100 in the top: clock tree buffers, hold buffers, timing and
electrical repair, port buffers and ties. With the fill cells, the 18
memories and the antenna diodes the chip holds 455,398 instances. The
counts by kind, frozen and after the ECO, are in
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
power grid and the single partition master are kept. No RTL or test change
was needed, so `eco/` holds no patch. The ECO's sign-off configurations are
`signoff/wdet_tap_eco.toml` and `signoff/wdet_top_eco.toml`
(`runs/kit_eco.rst`).

## Releases

### Release 1.1

Release 1.1 is this design at commit e34c9de, from which every figure in
*Status* comes. It rebuilds both levels from the changed RTL (lines that end
early), adds the clock step to the kit-update ECO, and judges flat timing's
port paths from the same registers as the top's sign-off.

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

- The top's die area (8.639 mm2 against at most 8.56 mm2) and utilization
  (48.6% at the floorplan against 55%), both listed, which the ECO keeps with
  the frozen outline. What limits the strip is the roughly 600 nets routed
  across its middle on Metal3 and Metal5 (`runs/strip_census.rst`).
- The top's ECO changed 1,139 of 18,946 standard cells beyond the swaps
  (6.01% against 5%, listed as `eco_changes`): the strip's rows are full
  where 3,330 twins each need one more site, the freed neighbours travel
  without a limit, and the repair of the nets they lengthened follows.
- `evt_ready` reaches both FIFO memories' enables and the FIFO's output
  registers combinationally across the strip.
- Port budgets count from the mean clock arrival of the top's own registers,
  as the top's sign-off defines it. The partitions' registers arrive 0.4 to
  0.5 ns earlier at the slow corner, so against the whole chip's mean the
  port paths through a partition have that much less setup margin; no check
  judges the chip's mean (`runs/partition_views.rst`, *Not covered*).
- The bench cannot reach bit 18 of `FIFO_DROPS`, and the partition's
  `first_read[0]` stuck at 1 shows at no pin (both surviving mutants,
  `tb/README.rst`).
- The sign-off's `lock` check has no lock folder beside a clean clone and is
  not applicable there; it passes in the working checkout (`make
  function-tap function-top`).
- `flow/kit_eco.tcl` repeats the tail of its repair, sizing and clock rounds
  (legalize, route, extract) three times.
- `with_output_to_variable` with variables in its script captures nothing in
  OpenROAD itself, which `flow/lib/design.tcl` and `scripts/clock_arrivals.tcl`
  use; they run under the router, where it works.

## Running it

The test command, which CI runs, is

    make ci

It runs the reference model's tests (and checks that they fail on planted
faults), the sign-off command's `lock`, `design`, `bench` and `mutants` groups
at both levels and `coverage` at the top, the partition's flow through
placement with the floorplan and scan check (which must also fail on a
corrupted placement), the equivalence checks with their planted fault, the
partition's scan-shift simulation, and the sign-off command's early constraint
checks at both levels.

| Target | What it does |
|---|---|
| `make signoff` | both levels from the sources to GDS, the kit-update ECO of each, the sign-off command on the frozen configurations (while the ECO runs) and on the ECO configurations, then the project's own checks and the hand-off views |
| `make release` | the sign-off command's release bars on the four configurations, side by side |
| `make layout` | both levels to GDS and the partition's hand-off views |
| `make flow` | both levels through detailed placement, with the floorplan checks |
| `make signoff-checks` | flat timing, utilization, clock skew and insertion delay, TopMetal2 spacing |
| `make scan-sim-tap scan-sim-top xprop-top` | scan shift through every chain, four-state run after reset |
| `make view-timing` | the top timed through the partition's views, beside flat timing |
| `make strip-census` | the nets across the top's south strip, by class, on a global route that keeps its overflow |
| `make kit-update kit-trial` | derive the updated kit and time the routed partition on it |
| `make kit-eco` (`kit-eco-tap`, `kit-eco-top`) | the kit-update ECO of each routed level on the derived kit, to GDS and the partition's views |
| `make eco-checks` | banned instances (frozen and ECO), instances changed by the ECO, equivalence of the ECO netlists with the frozen ones, flat timing of the ECO'd chip on the derived kit and the same through the partition's ECO views |
| `make scan-sim-eco-tap scan-sim-eco-top` | scan shift through every chain of the ECO netlists |
| `make handoff` | the hand-off views of the ECO'd design (`doc/integration.rst`) |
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
