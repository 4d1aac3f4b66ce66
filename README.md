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

The partition is signed off: its whole sign-off run gives SIGNOFF PASS (run
s8, layout r11). The top's whole run passes all 30 of its checks but one goal
and so ends SIGNOFF OPEN (run t4, layout r15): its die is 8.639 mm2 against
the goal of at most 8.56 mm2, which is listed in ``signoff/pending`` with the
top's utilization (48.7% against 55%). The top is therefore not signed off.

Since the earlier sign-offs (s3, t2) the line store reads word 0 after an
early line start, with the ``framing`` run as its reason
(`runs/rtl_after_freeze.rst`); both levels repair and time on the sign-off's
extraction, and the partition's timing views are written from it, one corner
a session, so that the top's timing through the views agrees with flat
timing within 1 ps (`runs/partition_views.rst`); and the top's floorplan was
designed from a census of the nets across its south strip: the FIFO memories
stand at the strip's two ends and ``u_tap0`` is mirrored, which took the
strip from 272 to 189 um and the die from 9.04 to 8.64 mm2
(`runs/strip_census.rst`). What limits the strip is the roughly 600 nets
routed across its middle (about 390 forced by the pin positions) on Metal3
and Metal5 alone.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| pixel rate at 135 MHz | at least 532 Mpixel/s | 532.54 Mpixel/s | bench `workload` in sign-off, s8 | met |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks | s8 | met |
| top sign-off | SIGNOFF PASS | SIGNOFF OPEN: 30 checks passed, the die-area goal missed (listed) | t4 | **missed** |
| partition setup / hold, sign-off | no negative slack | +0.503 / +0.127 ns | s8 | met |
| top setup / hold, sign-off | no negative slack | +0.144 / +0.093 ns | t4 | met |
| flat timing of the chip on the sign-off's corners, both modes | no negative slack | setup +0.123, hold +0.018 ns (worst at the slow and fast corners, typical included) | own check, f13 | met |
| partition's views against flat timing, paths across partition pins | within about 10 ps | within 1 ps at every corner and mode (before: 30 to 45 ps setup, 14 to 99 ps hold) | v2 (v1) | met |
| setup after placement | at least -0.37 ns | partition +0.528, top +0.937 ns | r11, r15 | met |
| partition cells (plan) | about 19,000 | 30,831 (`UPDATE_INTERVAL` = 2) | s8 synthesis | over the plan, within the locked 38,000 |
| top cells (plan) | about 14,000 | 11,120 | t4 synthesis | under the plan |
| partition utilization | 52% | 51.9% at the floorplan, 55.0% final | own check, r11 | met |
| partition die area | at most 1.88 mm2 | 1.875 mm2 | s8 | met |
| top utilization (partitions left out) | 55% | 48.7% at the floorplan, 54.6% final | own check, r15 | **missed**, listed in `signoff/pending` |
| top die area | at most 8.56 mm2 | 8.639 mm2 (4,771.20 x 1,810.62 um) | t4 | **missed** by 0.9%, listed in `signoff/pending` |
| channels between partitions | at most 40 um | 20.16 um | r15 | met |
| outline | about 2.5:1 | 2.64:1 | r15 | near; the partition row sets the width |
| static IR drop | 1.0% a level | partition 0.041% on VDD; top 0.054% on VDD | s8, t4 | met |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines wider than 5 um | no strap wider than 5 um, closest pair 25 um | own check, r15 | met |
| scan shift through every chain | every chain shifts | 4 partition chains, 20 top chains, 0 wrong | own check, r15 | met |
| no unknown control output after reset | none | 0 in 1,775 cycles | own four-state run, r15 | met |
| mutants caught | 85% all, 70% control | top 26/30 and 17/20, partition 27/30 and 19/20; survivors and why each is invisible at the pins in `tb/README.rst` | sign-off `mutants`, s8 and t4 | met |
| kit update, setup margin before the ECO | | frozen partition on the flow's nominal extraction: 0.165 ns left of 0.288 ns; 5,020 banned flip-flops a partition, 3,317 in the top | k2 (earlier layout) | measured; ECO not started |

Figures come from the layouts of run r11 (partition, commit 5eea5b1, rebuilt
byte-identically at c74d83f) and r15 (top, commit c74d83f), unless a row names
another run. Runs and their records are in `runs/`; short excerpts of the
sign-off reports are in `runs/excerpts/`, and the rows that sign-off's
`record` check compares are in `runs/signoff.csv`.

`make ci` passed from a clean clone of commit 892528a with an empty HOME
(run ci6, 10.4 minutes). `make signoff` ran in full from a clean clone of
commit 6ce66bb with an empty HOME (run c3, 81.4 minutes): both layouts came
out byte-identical to r11 and r15, the partition gave SIGNOFF PASS and the top
SIGNOFF OPEN on the listed die-area goal, every own check ran, and the target
exits non-zero on the listed utilization miss alone.

Open work, beyond the two misses above:

- The kit-update ECO and its sign-off. A first ECO stage (`make kit-eco-tap
  kit-eco-top`, `flow/kit_eco.tcl`) swaps the banned cells to their twins and
  repairs on the derived kit: on the partition it swapped 4,974 flip-flops,
  routed clean and kept +0.208 ns setup and +0.145 ns hold with 0.8% of the
  instances changed by the repair. On the top (run k4) the swap of 3,328
  flip-flops left setup at -1.351 ns at the slow corner (loader read path);
  two repair rounds routed clean and reached +0.018 ns with two electrical
  violations left, and the third round's detailed route did not converge
  and was stopped after about 40 minutes. Neither level has been signed off
  on the derived kit.
  The floorplan's review (`doc/design_review.rst`, F4) estimates that the
  capacitance rise takes 0.45 to 0.73 ns from paths across the top's strip.
- ``evt_ready`` reaches both FIFO memories' enables and the FIFO's output
  registers combinationally across the strip; it is the top's worst setup
  path (+0.144 ns in t4).
- The memories' clocks lead their registers by less than the plan's 0.8 ns
  in the partition (0.56 to 0.68 ns at the slow corner) and by 0.40 ns (east)
  and 1.02 ns (west) at the top; hold is met.
- After a line cut after exactly 4 or 5 groups, row r-1 of columns 0 to 15
  of the next line holds the older line (`doc/plan.rst`, *RTL freeze*).
- The bench cannot reach bit 18 of ``FIFO_DROPS`` (a surviving mutant).
- In flat timing the worst hold is +0.018 ns on a port path at the fast
  corner, since ports count from the chip's mean clock arrival.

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
| `make signoff` | both levels from the sources to GDS, the sign-off command on each, then the project's own checks |
| `make layout` | both levels to GDS and the partition's hand-off views |
| `make flow` | both levels through detailed placement, with the floorplan checks |
| `make signoff-checks` | flat timing, utilization, clock skew and insertion delay, TopMetal2 spacing |
| `make scan-sim-tap scan-sim-top xprop-top` | scan shift through every chain, four-state run after reset |
| `make view-timing` | the top timed through the partition's views, beside flat timing |
| `make strip-census` | the nets across the top's south strip, by class, on a global route that keeps its overflow |
| `make kit-update kit-trial` | derive the updated kit and time the routed partition on it |
| `make kit-eco-tap kit-eco-top` | the kit-update ECO of each routed level on the derived kit (not yet signed off) |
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
| `constraints/` | SDC files per level and mode |
| `flow/` | the layout flow's Tcl and make rules, per level |
| `scripts/` | the project's own checks, the layout picture, the GDS merge and the kit-update derivation |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `runs/` | the table of runs, their records and sign-off excerpts |
| `tools/` | everything that names the team's tools |
