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
frozen at commit 1613a57 (two later changes touch assertions only, see
`runs/rtl_after_freeze.rst`).

## Status

Both levels are signed off. The partition's whole sign-off run gives SIGNOFF
PASS (run s3, layout of commit e4a5747), and so does the top's (run t2, layout
of commit 78b44b1, 30 checks passed, DRC with the kit's extra rules
included). The top's first whole run t1 had failed ``slack`` (-0.157 ns) and
``electrical``, because the flow had repaired it on the nominal extraction
with the platform's estimation resistances while sign-off times maximum RC
with the technology LEF's resistances; the top's routed repair stage now
repairs on the sign-off's corners (`runs/signoff_corners.rst`). One target is
missed and listed in ``signoff/pending``: the top's utilization (34.8%
against 55%).

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| pixel rate at 135 MHz | at least 532 Mpixel/s | 532.54 Mpixel/s | bench `workload` in sign-off, s2 | met |
| partition sign-off | SIGNOFF PASS | SIGNOFF PASS | s3 | met |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS | t2 | met |
| partition setup / hold, extracted, slow and fast corners | no negative slack | +0.221 / +0.078 ns | s3 | met |
| top setup / hold, sign-off | no negative slack | +0.214 / +0.139 ns (t1 before the repair on the sign-off's corners: -0.157 ns setup) | t2 | met |
| flat timing of the chip on the sign-off's corners, both modes | no negative slack | setup +0.195, hold +0.082 ns | own check, f10 | met |
| setup after placement | at least -0.37 ns | partition +0.548, top +0.769 ns | r1 | met |
| partition cells (plan) | about 19,000 | 30,876 (`UPDATE_INTERVAL` = 2) | r1 synthesis | over the plan, within the locked 38,000 |
| top cells (plan) | about 14,000 | 10,932 | r1 synthesis | under the plan |
| partition utilization | 52% | 51.9% at the floorplan, 54.7% final | own check, r4 | met |
| top utilization (partitions left out) | 55% | 34.8% at the floorplan | own check, r4 | **missed**, listed in `signoff/pending` |
| channels between partitions | at most 40 um | 20.16 um | r4 | met |
| outline | about 2.5:1 | 4,771.20 x 1,893.78 um, 2.52:1 | r4 | met |
| static IR drop | 1.0% a level | partition 0.06% on VDD; the top passes the sign-off `ir` check (fed from its TopMetal2 pins) | s3, t2 | met |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines wider than 5 um | no strap wider than 5 um, closest pair 25 um | own check | met |
| scan shift through every chain | every chain shifts | 4 partition chains, 20 top chains, 0 wrong | own check | met |
| no unknown control output after reset | none | 0 in 1,775 cycles | own four-state run | met |
| mutants caught | 85% all, 70% control | top 26/30 and 17/20, partition 26/30 and 18/20 | sign-off `mutants`, s3 and t2 | met |
| kit update, setup margin before the ECO | | frozen partition on the flow's nominal extraction: 0.165 ns left of 0.288 ns; 5,020 banned flip-flops a partition, 3,317 in the top | k2 | measured; ECO not started |

Figures come from the layouts of commit e4a5747 (partition) and 78b44b1
(top; its DEF is rebuilt byte-identically at 63f4712), with the RTL unchanged
in the netlists since 1613a57, unless a row names an earlier run. Runs and
their records are in `runs/`; short excerpts of the sign-off reports are in
`runs/excerpts/`.

`make signoff` ran in full from a clean checkout of commit adf5cd6 (run c2,
103 minutes): both levels rebuilt to GDS, SIGNOFF PASS at both with the
figures of s3 and t2, and every own check ran; the target exits non-zero on
the one listed miss, the top's utilization (`runs/signoff_corners.rst`).

Open work, beyond the miss above: the kit-update ECO and its sign-off, the
memory clocks' lead in the partition (0.42 to 0.60 ns at the slow corner
against the plan's 0.8 ns; hold is met), and one known RTL weakness after an
early line start (`doc/plan.rst`, section *RTL freeze*). Known weaknesses of
the flow: the partition's stages still time the nominal extraction with the
platform's estimation resistances (its sign-off passed regardless), and the
partition's hand-off timing views are written from that extraction; the top's
routed repair reports its shift-mode scenes on the parasitics read before the
repair.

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
| `make kit-update kit-trial` | derive the updated kit and time the routed partition on it |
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
