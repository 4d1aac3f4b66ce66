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

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, the constraints' derivation in `doc/constraints.rst`, and
the review findings with their covers in `doc/design_review.rst`. The RTL is
frozen at commit 1613a57; three later changes are recorded in
`runs/rtl_after_freeze.rst`, two of them assertions only and one the line
store's read of word 0 after an early line start (commit 3e028a2).

## Status

Release 1.0 is marked at the commit that the figures below come from (see
*Release 1.0*). The partition is signed off on the frozen kit (SIGNOFF PASS,
run s8) and after the kit-update ECO on the derived kit (SIGNOFF PASS,
release run e5). The top is not signed off. Its frozen run ends SIGNOFF OPEN
(t4) on the die-area goal alone (8.639 mm2 against at most 8.56 mm2), listed
in `signoff/pending` with the top's utilization (48.7% against 55%). After
the kit-update ECO the top (layout k23) routes clean and meets setup and hold
on the derived kit, but its release run (e6) fails on that goal, whose
outline the ECO keeps, and on clock slew at the typical corner (21 of 3,550
clock pins at up to 189.6 ps against 150 ps); both are listed. The top's ECO
also changed 5.61% of its standard cells beyond the swaps against the 5%
limit, and flat timing of the ECO'd chip misses on three scan-output paths
and one pixel input (listed).

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| pixel rate at 135 MHz | at least 532 Mpixel/s | 532.54 Mpixel/s | bench `workload` in sign-off, s8, e5 | met |
| partition sign-off, frozen kit | SIGNOFF PASS | SIGNOFF PASS, 30 checks | s8 | met |
| partition sign-off after the kit-update ECO | SIGNOFF PASS | SIGNOFF PASS, 31 checks, release bars included | e5 | met |
| top sign-off, frozen kit | SIGNOFF PASS | SIGNOFF OPEN: 30 checks passed, the die-area goal missed (listed) | t4 | **missed** |
| top sign-off after the kit-update ECO | SIGNOFF PASS | SIGNOFF FAIL in the release run: 30 checks passed; the die-area goal and clock slew at the typical corner (189.6 ps against 150 ps on 21 pins) failed, both listed | e6 | **missed** |
| partition setup / hold, frozen | no negative slack | +0.503 / +0.127 ns | s8 | met |
| partition setup / hold, ECO on the derived kit | no negative slack | +0.246 / +0.144 ns | e5 | met |
| top setup / hold, frozen | no negative slack | +0.144 / +0.093 ns | t4 | met |
| top setup / hold, ECO on the derived kit | no negative slack | +0.053 / +0.097 ns | e6 | met |
| banned instances after the ECO | none at any level | none in either level's DEF or netlist (frozen: 4,974 a partition, 3,328 in the top, 23,224 in the chip) | own census, k23 | met |
| ECO netlists equivalent to the frozen ones | proved | partition proved by the sign-off's `equiv` (e5) and the equivalence checker; top proved by both (e6 and own check, f14) | e5, own check | met |
| instances changed beyond the one-for-one swaps | at most 5% a level | partition 269 of 37,204 (0.72%); top 983 of 17,530 (5.61%); the sign-off counts 382 added or removed against the goal of 876 | own census, k22 and k23 | partition met; top **missed**, listed |
| flat timing of the chip, frozen kit, both modes | no negative slack | setup +0.123, hold +0.018 ns | own check, f13 | met |
| flat timing of the ECO'd chip on the derived kit, both modes | no negative slack | setup -0.255 ns (func-mode scan outputs), hold -0.012 ns (`test_pix[0]`); other paths positive | own check, f14 | **missed**, listed |
| partition's views against flat timing, paths across partition pins | within about 10 ps | within 1 ps at every corner and mode | v2 | met |
| partition cells (plan) | about 19,000 | 30,831 (`UPDATE_INTERVAL` = 2) | s8 synthesis | over the plan, within the locked 38,000 |
| top cells (plan) | about 14,000 | 11,120 | t4 synthesis | under the plan |
| partition utilization | 52% | 51.9% at the floorplan, 55.0% final | own check, r11 | met |
| partition die area | at most 1.88 mm2 | 1.875 mm2 | s8, e5 | met |
| top utilization (partitions left out) | 55% | 48.7% at the floorplan, 54.6% final | own check, r15 | **missed**, listed in `signoff/pending` |
| top die area | at most 8.56 mm2 | 8.639 mm2 (4,771.20 x 1,810.62 um) | t4 | **missed** by 0.9%, listed in `signoff/pending` |
| channels between partitions | at most 40 um | 20.16 um | r15 | met |
| outline | about 2.5:1 | 2.64:1 | r15 | near; the partition row sets the width |
| static IR drop | 1.0% a level | partition 0.041% on VDD (s8) and 0.042% on VSS after the ECO (e5); top 0.054% on VDD (t4); ECO top 0.067% on VSS (e6) | s8, e5, t4 | met |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines wider than 5 um | no strap wider than 5 um, closest pair 25 um | own check, r15 | met |
| scan shift through every chain | every chain shifts | frozen: 4 partition chains, 20 top chains, 0 wrong; ECO partition: 4 chains, 0 wrong, ECO top with the ECO partitions: 20 chains, 0 wrong (k23) | own check, r15, k22, k23 | met |
| no unknown control output after reset | none | 0 in 1,775 cycles | own four-state run, r15 | met |
| mutants caught | 85% all, 70% control | top 26/30 and 17/20, partition 27/30 and 19/20; survivors and why each is invisible at the pins in `tb/README.rst` | sign-off `mutants`, s8 and t4 | met |

Frozen figures come from the layouts of run r11 (partition) and r15 (top),
whose DEF files have been rebuilt byte-identically since (the GDS files now
carry no time stamps); ECO figures from the ECO layouts k22
(partition, the same DEF as k16) and k23 (top), built by commit
7046f90. Runs and their records are in `runs/` (the ECO in
`runs/kit_eco.rst`), short excerpts of the sign-off reports in
`runs/excerpts/`, and the rows that sign-off's `record` check compares in
`runs/signoff.csv`.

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
modes follow, with no cell moved and the clock tree left as it is. Fill, GDS
and the partition's views come after. The outline, pins, macros, power grid
and the single partition master are kept. No RTL or test change was needed,
so `eco/` holds no patch. The ECO's sign-off configurations are
`signoff/wdet_tap_eco.toml` and `signoff/wdet_top_eco.toml`.

## Release 1.0

Release 1.0 is this design at commit 7046f90, from which every layout and
ECO figure above comes; the commits after it add records and documents only.
It is not signed off at the top (see *Status*).

| Configuration | Release run | Verdict | What failed |
|---|---|---|---|
| `wdet_tap` | rel-tap | SIGNOFF PASS, 30 checks | nothing |
| `wdet_top` | rel-top | SIGNOFF FAIL, 30 checks passed | goal `die_area_um2` (listed; a release accepts no listed item) |
| `wdet_tap_eco` | e5 | SIGNOFF PASS, 31 checks | nothing |
| `wdet_top_eco` | e6 | SIGNOFF FAIL, 30 checks passed | goal `die_area_um2` and clock slew at the typical corner (both listed) |

`make release` runs these four. The ECO's own checks (run f14) found no
banned instance at either level, proved both ECO netlists equivalent to the
frozen ones with the equivalence checker, shifted all 24 chains, and missed
the 5% limit at the top and flat timing as listed. `make handoff` built the
20 hand-off files with their sums, and each stand-alone SDC timed within 1 ps
of the project's constraints (`doc/integration.rst`).

`make signoff` with the ECOs has not yet run to its end from a clean clone
(run c4, stopped in the top's ECO, rebuilt the frozen layouts and the
partition's ECO byte-identically). The last complete run is c3 at commit
6ce66bb, before the ECO, in 81.4 minutes. `make ci` passed from a clean
clone of commit 90aa206 with an empty HOME (run ci8, 9.7 minutes).

Open work, beyond the misses above:

- The top's die area and utilization (above), which the ECO keeps with the
  frozen outline. What limits the strip is the roughly 600 nets routed across
  its middle on Metal3 and Metal5 (`runs/strip_census.rst`).
- The top's ECO changed 983 of 17,530 standard cells beyond the one-for-one
  swaps (5.61% against 5%, listed as `eco_changes`): the strip's rows were
  full where 3,328 twins each needed one more site, and the long nets that
  the reroute lengthened took repair (`runs/kit_eco.rst`).
- Flat timing of the ECO'd chip on the derived kit (run f14, listed as
  `flat_timing_eco`) misses setup by 0.255 ns on the func-mode paths from
  the partitions' last scan flip-flops to three `scan_out` pins, and hold by
  0.012 ns from `test_pix[0]` to its capture register. The top's sign-off
  times the partitions by their models and does not see either.
- `make signoff` with the ECOs has not run to its end from a clean clone:
  run c4 rebuilt both frozen layouts and the partition's ECO byte-identically
  and was stopped in the top's ECO to leave the machine to the runs above.
  The sign-off runs that stand for it were made in the working build (e5,
  e6, rel-tap, rel-top, rec-top).
- `evt_ready` reaches both FIFO memories' enables and the FIFO's output
  registers combinationally across the strip; it is the frozen top's worst
  setup path (+0.144 ns in t4).
- The memories' clocks lead their registers by less than the plan's 0.8 ns
  in the partition (0.56 to 0.68 ns at the slow corner) and by 0.40 ns (east)
  and 1.02 ns (west) at the top; hold is met.
- After a line cut after exactly 4 or 5 groups, row r-1 of columns 0 to 15
  of the next line holds the older line (`doc/plan.rst`, *RTL freeze*).
- The bench cannot reach bit 18 of `FIFO_DROPS` (a surviving mutant).
- In frozen flat timing the worst hold is +0.018 ns on a port path at the
  fast corner, since ports count from the chip's mean clock arrival.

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
| `make signoff` | both levels from the sources to GDS, the kit-update ECO of each, the sign-off command on the frozen and the ECO configurations, then the project's own checks and the hand-off views |
| `make release` | the sign-off command's release bars on each of the four configurations |
| `make layout` | both levels to GDS and the partition's hand-off views |
| `make flow` | both levels through detailed placement, with the floorplan checks |
| `make signoff-checks` | flat timing, utilization, clock skew and insertion delay, TopMetal2 spacing |
| `make scan-sim-tap scan-sim-top xprop-top` | scan shift through every chain, four-state run after reset |
| `make view-timing` | the top timed through the partition's views, beside flat timing |
| `make strip-census` | the nets across the top's south strip, by class, on a global route that keeps its overflow |
| `make kit-update kit-trial` | derive the updated kit and time the routed partition on it |
| `make kit-eco` (`kit-eco-tap`, `kit-eco-top`) | the kit-update ECO of each routed level on the derived kit, to GDS and the partition's views |
| `make eco-checks` | banned instances (frozen and ECO), instances changed by the ECO, equivalence of the ECO netlists with the frozen ones, flat timing of the ECO'd chip on the derived kit |
| `make scan-sim-eco-tap scan-sim-eco-top` | scan shift through every chain of the ECO netlists |
| `make handoff` | the hand-off views of the ECO'd design (`doc/integration.rst`) |
| `make model` | the Murphi models of the class loop and the loader (needs `rumur`) |
| `make cases`, `make model-test` | regenerate `tests/cases/`, run the reference model's tests |
| `make pictures` | the layout pictures in `doc/images/` |

Build outputs go to `build/`, which may be a link to a folder outside the
checkout.

## Tools

The project needs the machine's sign-off command `signoff`, which judges every
level; only its verdict SIGNOFF PASS counts as signed off. Synthesis, the
router, the simulator and the equivalence checker are described in
`tools/README.rst`, with their versions and the step each one runs. The layout
scripts use OpenROAD's commands and variables. KLayout merges the GDS and
checks TopMetal2 spacing. The reference model and its case generator need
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
| `scripts/` | the project's own checks, the layout picture, the GDS merge, the pin file's generator, the hand-off constraints and the kit-update derivation |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `runs/` | the table of runs, their records and sign-off excerpts |
| `tools/` | everything that names the team's tools |
