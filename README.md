# Kufstein-WDET

Kufstein-WDET is the pattern-context whitening defect detector of a darkfield
inspector's image ASIC, in IHP SG13G2. It compares each test-die pixel with the
same reference-die pixel in two darkfield channels, whitens the difference with
a 2x2 inverse covariance learned for the pixel's local pattern (one of 256
context classes), and reports pixels whose whitened score is above their
region's threshold. The top level `wdet_top` holds four copies of one hardened
partition `wdet_tap`, one per sensor tap, with 18 two-port SRAMs in all, and
runs its pixel side at 135 MHz and its AHB-Lite side at 75 MHz.

![Placed top level: four partitions in a row over the south strip](doc/images/wdet_top.png)

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, the constraints' derivation in `doc/constraints.rst`, and
the review findings with their covers in `doc/design_review.rst`.

## Status

The design is **not signed off**. Both levels are synthesized and placed at
full size and meet setup after placement; clock trees, routing, GDS and the
full sign-off runs are open. Figures below come from commit 1613a57 unless a
row says otherwise.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| pixel rate at 135 MHz | at least 532 Mpixel/s | 532.54 Mpixel/s | bench `workload`, signoff `bench`, 1613a57 | met |
| partition setup after placement, slow corner | at least -0.37 ns | +0.548 ns | r1 | met |
| top setup after placement, slow corner | at least -0.37 ns | +0.769 ns | r1 | met |
| partition cells (plan) | about 19,000 | 30,876 (`UPDATE_INTERVAL` = 2) | r1 synthesis | over the plan, within the locked 38,000 |
| top cells (plan) | about 14,000 | 10,932 | r1 synthesis | under the plan |
| partition utilization | 52% | 51.9% at the floorplan, 53.8% placed | r1 | met at the floorplan |
| top utilization (partitions left out) | 55% | 54.6% at the floorplan | r1 | met at the floorplan |
| channels between partitions | at most 40 um | 20.16 um | r1 | met |
| outline | about 2.5:1 | 4,010.88 x 2,124.36 um, 1.89:1 | r1 | open, fixed at RTL freeze |
| sign-off groups lock, design, bench | pass | pass at both levels | signoff `--only lock,design,bench`, 1613a57 | met |
| coverage, lines and branches | 90% | passes at the top | signoff `--only coverage`, 1613a57 | met |
| setup and hold at both corners, routed | no negative slack | not run | | open |
| static IR drop | 1.0% a level | not run | | open |
| DRC and LVS | clean | not run | | open |
| kit update ECO | clean sign-off | derivation script only | | open |

The records of the runs are in `runs/`.

## Running it

The test command, which CI runs, is

    make ci

It runs the reference model's tests (and checks that they fail on planted
faults), the sign-off command's `lock`, `design` and `bench` groups at both
levels, the partition's flow through placement with the floorplan and scan
check (which must also fail on a corrupted placement), and the sign-off
command's early constraint checks at both levels.

Other targets:

| Target | What it does |
|---|---|
| `make flow` | both levels through detailed placement, with the floorplan checks |
| `make pictures` | the layout pictures in `doc/images/` |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make model-test` | the reference model's tests |

Build outputs go to `build/`, which may be a link to a folder outside the
checkout.

## Tools

The project needs the machine's sign-off command `signoff`, which judges every
level; only its verdict SIGNOFF PASS counts as signed off. Synthesis, the
router, the simulator and the equivalence checker are described in
`tools/README.rst`, with their versions and the step each one runs. The layout
scripts use OpenROAD's commands and variables. The reference model and its case
generator need Python 3 with NumPy.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model, the case generator and the model tests |
| `tests/` | generated test cases, unit benches and checks of the project's scripts |
| `constraints/` | SDC files per level and mode |
| `flow/` | the layout flow's Tcl, per level |
| `scripts/` | the floorplan check, the layout picture and the kit-update derivation |
| `signoff/` | sign-off configurations and the locked limits |
| `runs/` | the table of runs and their records |
| `tools/` | everything that names the team's tools |
