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
`doc/interface.rst`, the constraints' derivation in `doc/constraints.rst`,
the review findings with their covers in `doc/design_review.rst`, and the
hand-off views in `doc/integration.rst`. The RTL was frozen at commit
1613a57. Its later changes are recorded in `runs/rtl_after_freeze.rst`, and
every release, with its runs and the command that rebuilds it, is in
[`doc/releases.rst`](doc/releases.rst).

## Current release

Release 1.6 is marked at commit 5d1bd14, from which every figure below
comes (run c12, `make signoff` from a clean clone, and the release run rel16
on its build). It lays both levels out again, frozen and after the
kit-update ECO, from sources that mend four faults seen at the ports: a
partition access right after a `TAP_SEL` write went to the old tap, the bus
reset held `hreadyout` low and lost or corrupted transfers, a partition
setting write waited for as long as short lines came, and events after runs
of short lines carried the wrong line and left out of order. The class
loop's shared-unit assertion is back in the RTL, the unit benches run in CI
and in `make signoff`, and the event FIFO's drop mark, which releases 1.4
and 1.5 carry as a metal-only ECO, is in the sources, so the build makes no
metal-only ECO. Its patch, change list, stage and configuration stay in the
tree and run at commit 96f1d42 (`eco/README.rst`).

All four configurations gave SIGNOFF PASS in c12 (29, 30, 30 and 31
checks) and passed the release bars in rel16, which ran on c12's build at
5d1bd14. c12 ran at 0077bbb. The commits from there to 5d1bd14 change no
source of the layouts; besides documents, records and the pending list,
they give the banned census the counts of the new layouts and connect the
four-state run's bus manager to its new `hready` input. Those two own
checks failed in c12 and pass on its build at 5d1bd14. Every other own check passed except
the top's utilization, which misses its target and stands in
`signoff/pending` with the power figure's tool row (*Open items*), so
`make signoff` ends with a failed own check. The working build that
recorded the sign-off's figures (run rec1), wrote the power tables (pw5)
and drew the pictures holds the same final DEF and GDS files as c12.

The changes, the runs and the command that rebuilds the release are in
`doc/releases.rst`, *Release 1.6*.

## Targets

Each figure names the run that made it, on release 1.6's build.
`doc/releases.rst`, *Where the figures come from*, gives the layouts behind
them and the records in `runs/`.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| pixel rate at 135 MHz | at least 532 Mpixel/s | 532.54 Mpixel/s | bench `workload` in sign-off, c12 | met |
| partition sign-off, frozen kit | SIGNOFF PASS | SIGNOFF PASS, 29 checks; release bars passed | c12, rel16 | met |
| partition sign-off after the kit-update ECO | SIGNOFF PASS | SIGNOFF PASS, 30 checks; release bars passed | c12, rel16 | met |
| top sign-off, frozen kit | SIGNOFF PASS | SIGNOFF PASS, 30 checks; release bars passed | c12, rel16 | met |
| top sign-off after the kit-update ECO | SIGNOFF PASS | SIGNOFF PASS, 31 checks; release bars passed | c12, rel16 | met |
| partition setup / hold, frozen | no negative slack | +0.247 / +0.122 ns | c12 | met |
| partition setup / hold, ECO on the derived kit | no negative slack | +0.210 / +0.137 ns | c12 | met |
| top setup / hold, frozen | no negative slack | +0.354 / +0.139 ns | c12 | met |
| top setup / hold, ECO on the derived kit | no negative slack | +0.061 / +0.136 ns | c12 | met |
| clock slew, typical corner | at most 150 ps | partition 62.6 ps frozen, 80.1 ps after the ECO; top 72.0 and 76.6 ps; every corner and mode within its limit | c12 | met |
| banned instances after the ECO | none at any level | none in either level's DEF or netlist (frozen: 4,981 a partition, 3,928 in the top, 23,852 in the chip) | own check, c12 | met |
| room for the twins in the frozen top | a free site beside each banned cell | 3,928 banned cells, none crowded | own check `check-room-frozen`, c12 | met |
| ECO netlists equivalent to the frozen ones | proved | both levels proved by the sign-off's `equiv` and by the equivalence checker | c12 | met |
| instances changed beyond the one-for-one swaps | at most 5% a level | partition 591 of 39,088 (1.51%); top 382 of 21,455 (1.78%); no spare cell changed | own census, c12 | met |
| spare cells | about 1% to 2% of each level's cell area | partition 40 groups, 760 cells, 1.91%; top 20 groups, 380 cells, 1.42%; every group whole, in place and connected, frozen and after the ECO | own spare census, c12 | met |
| flat timing of the chip, frozen kit, both modes | no negative slack | setup +0.234, hold +0.126 ns (worst over corners) | own check, c12 | met |
| flat timing of the ECO'd chip on the derived kit, both modes | no negative slack | setup +0.025, hold +0.137 ns | own check, c12 | met |
| partition's views against flat timing after the ECO | within about 10 ps | within 4 ps on the paths across the partition's pins at every corner and mode | own check, c12 | met |
| partition cells (plan) | about 19,000 | 31,827 synthesized (`UPDATE_INTERVAL` = 2), 39,088 placed standard cells with the spares | c12 | over the plan; the sign-off's size check passes against 38,000 planned and at most 57,000 |
| top cells (plan) | about 14,000 | 12,396 synthesized, 21,455 placed standard cells with the spares | c12 | under the plan |
| placed instances of the chip | about 90,000 | 176,886 logic cells (four partitions and the top), 453,092 instances with fill; 179,338 after the ECO | `make records`, c12 | over the plan (`doc/releases.rst`, *Placed instances*) |
| partition utilization | 52% | 52.5% at the floorplan, 53.2% with the spare cells | own check, c12 | near; the die-area goal keeps the outline of RTL freeze, and 52% asked 1.897 mm2 of die (r16) |
| partition die area | at most 1.88 mm2 | 1.875 mm2 | c12 | met |
| top utilization (partitions left out) | 55% | 58.3% at the floorplan, 59.0% with the spare cells, 61.9% placed, 69.0% final | own check, c12 | missed: the own check holds the floorplan with its spares to 55% within 3 points; the merger's line count and wider queue words add about 1.1 points, and the die-area goal caps the strip (`signoff/pending`) |
| top die area | at most 8.56 mm2 | 8.5595 mm2 (4,747.20 x 1,803.06 um) | c12 | met |
| channels between partitions | at most 40 um | 10.08 um | c12 | met |
| outline | about 2.5:1 | 2.63:1 | c12 | near; the partition row sets the width |
| static IR drop, each rail | 1.0% a level | frozen: partition 0.035%, top 0.052%; ECO: partition 0.039%, top 0.050% (worst rail) | c12 | met |
| power (typical corner, workload), by the sign-off | none given | partition 29.01 mW; top 135.03 mW with its four partitions; after the ECO 29.57 and 137.82 mW; over the whole run, with the registers' clock pins counted twice (*Open items*) | c12 | - |
| chip power at every corner | none given | frozen, workload: 147.9, 177.5 and 219.4 mW at the slow, typical and fast corners (137.0, 147.9 and 166.2 mA); highest 329.8 mW and 249.9 mA, after the kit-update ECO, on the densest case at the fast corner (`doc/integration.rst`, *Power*) | `make power-corners`, pw5 | - |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines wider than 5 um | no strap wider than 5 um, closest pair 25 um | own check, c12 | met |
| scan shift through every chain | every chain shifts | frozen and ECO: 4 partition chains and 20 top chains, 0 wrong, the spare flip-flops included | own check, c12 | met |
| no unknown control output after reset | none | 0 in 1,777 pixel and 987 bus cycles (the run of c12 left the manager's `hready` input open and misread three counters; connected in 5d1bd14, it passes on c12's netlists) | own four-state run, c12 | met |
| mutants caught | 85% all, 70% control | top 28 of 30 and 18 of 20, partition 27 of 30 and 17 of 20; survivors and why each is missed in `tb/README.rst` | sign-off `mutants`, c12 | met |
| unit benches | pass | partition 5, top 3 and the class loop's at both issue intervals pass | `make unit-benches`, c12 and CI | met |

## Open items

- The top's utilization with its spare cells is 59.0%, outside the own
  check's 55% within 3 points (*Targets*); it stands in `signoff/pending`.
- The partition's flow keeps no room beside the cells that the kit update
  bans: 1,808 of its 4,981 banned cells are crowded by the room check's
  reading (run on the frozen DEF of the working build, whose layouts equal
  c12's), and its ECO changes 1.51% of its cells, within the limit.
- The sign-off's `structure` check finds no constant or open output at the
  spare cells, and an `[[allow]]` entry naming them fails as matching no
  finding, so none is listed (`runs/spare_cells.rst`).
- The tree builder puts each spare flip-flop on a leaf of its domain's
  ungated tree; that the leaf is the nearest one is not checked, and the
  spare census records each flip-flop's distance to its leaf driver (at most
  212 um in the partition and 117 um at the top in c12).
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
  G5). The census was not run again on releases 1.3 to 1.6; the kit-update
  ECO's route of release 1.6 met its only violations there (run record
  *Kit-update ECO*).
- Each configuration access takes two cycles more than in release 1.1 and a
  read of a class entry one more; a read of the top's settings one more. A
  partition setting write takes 7 to 14 cycles at the partition whatever
  the line starts do, where it took 2 between lines before release 1.6.
- Port budgets count from the mean clock arrival of the top's own registers,
  as the top's sign-off defines it. Against the whole chip's mean the port
  paths through a partition have less setup margin; no check judges the
  chip's mean (`runs/partition_views.rst`, *Not covered*).
- The class-write passes of the `queues` run (`runs/class_cancel.rst`)
  catch the update-cancelling mutants of the release 1.2 draw, but one
  stage of the loop is never met at a commit (stage 2 for the written
  class, stage 15 for the other), because the other class's last update
  then stands at stage 17 and holds the commit off. Catching tap 1's
  stage-10 mutant relies on the write's latency staying the same from pass
  to pass, which held with seeds 1 to 7.
- `fifo_full` drives `FIFO_DROPS` and `MERGE_DROPS` past 2^18
  (`runs/fifo_drops.rst`), but no counter reaches its stop at 0xFFFFFFFF,
  so the branch of `MERGE_DROPS` at its maximum stays uncovered, and
  `EVENTS`, `FRAMING` and `LINES` stay below 2^16. Flag bit 5 of the first
  event that the long part of `fifo_full` stores is not judged, since
  `CLEAR` keeps the case's drop mark.
- The mutants that remain in the draw show at no pin within the
  specification; each is listed with its reason in `tb/README.rst`.
- The flat check and the layout's routed repair read the router's own
  extraction, which gives the top's clock nets 6.5% more capacitance than
  the sign-off's and its registers their clock later (0.12 ns in releases
  1.3 to 1.5). The flat check therefore reads +0.234 ns where the top's
  sign-off reads +0.354 ns on release 1.6's frozen layout, and +0.025 ns
  against +0.061 ns after the ECO. The partition's views give the top's
  tree the partition's real clock-pin load (`runs/margin_1p3.rst`;
  `doc/integration.rst`, *Open items*). The released layouts keep it.
- The sign-off's power figure counts each scan flip-flop's clock pin twice,
  with the Liberty's unconditional internal power group added to the
  matching conditional one: the partition's registers read 16.85 mW there
  (16.80 mW when tried again in run pwtry32 with signoff 1.6d)
  against 10.27 mW on the same activity and parasitics in the project's
  own analysis, which a hand calculation from the table agrees with. No bar
  reads the figure. It stands in `signoff/pending` as a tool row, and
  `make power-corners` gives the figures that the integration manual uses
  (`doc/integration.rst`, *Power*).
- The case generator's reference channel at intensity 255 is 1,024, which
  the 10-bit pin field cannot carry; no case reaches it, and the densest
  case's generator stops at 254.
- The sign-off's `lock` check has no lock folder beside a clean clone and is
  not applicable there; it passes in the working checkout (`make
  function-tap function-top`).
- `with_output_to_variable` with variables in its script captures nothing in
  OpenROAD itself, which `flow/lib/design.tcl` and `scripts/clock_arrivals.tcl`
  use; they run under the router, where it works.
- The top-level testbench's cases hold `evt_ready` low until a case has
  been streamed (`fifo_full`) or high throughout (`overflow`, `workload`),
  so in those cases no event is stored after a drop at the event FIFO. The
  drop-mark bench (`tb/wdet_mark_tb.sv`, `make mark-bench` and the top's
  extra bench in the sign-off) runs the case `fifo_mark` with `evt_ready`
  raised between its two lines, with `CLEAR` written while the mark is
  pending, and with a pixel reset then.
- `hresetn` falls asynchronously at the bus side's registers, and the
  request and command registers of the loader's handshake have no reset, so
  that a crossing in flight completes. A fall within their setup and hold
  window at the edge at which the loader raises a request can leave them
  metastable; no check judges that window.
- The testbench releases `hresetn` at any point of an `hclk` cycle, where
  AHB-Lite releases it just after an edge; the runs are without delays, so
  this is not seen.
- The `short_line_settings` part of the bench run `config_traffic` cannot
  tell which line should take a setting write, since the write crosses clock
  domains. It requires one switch per write, at a line that starts within 64
  `pix_clk` cycles of the write.
- The stricter antenna deck of the machine's notes (the kit's antenna deck
  without its diode credit) is not part of `make signoff`; run once by hand
  on release 1.4's ECO'd top's GDS, partitions included (run ant1), it
  found no violation. It was not run on releases 1.0 to 1.3, 1.5 or 1.6.

## Running it

The test command, which CI runs, is

    make ci

It runs the reference model's tests (and checks that they fail on planted
faults), the unit benches and the drop-mark bench, the sign-off command's `lock`, `design`, `bench` and `mutants`
groups at both levels and `coverage` at the top, the partition's flow
through placement with the floorplan and scan check (which must also fail on
a corrupted placement), the scan stitching and constraint coverage on a
logic cell tied or left open as a spare is (each must fail), the equivalence
checks with their planted fault, the partition's scan-shift simulation, and
the sign-off command's early constraint checks at both levels.

| Target | What it does |
|---|---|
| `make signoff` | both levels from the sources to GDS, the kit-update ECO of each, the sign-off command on the frozen configurations (while the ECOs run) and on the kit-update ECO configurations, then the unit benches, the drop-mark bench, the project's own checks and the hand-off views |
| `make release` | the sign-off command's release bars on the four configurations, side by side |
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
| `make model` | the Murphi models of the class loop and the loader (needs `rumur`) |
| `make cases`, `make model-test` | regenerate `tests/cases/`, run the reference model's tests |
| `make bench TEST="NAME ..."`, `make bench-two-state` | the top-level testbench's runs in the four-state simulator, or in the two-state simulator that the sign-off uses (`tb/README.rst`, *Running*) |
| `make unit-benches` | the partition's five unit benches, the top's three and the class loop's bench (self-checking and against the reference model), each judged on its closing line |
| `make mark-bench` | the drop-mark bench's three runs |
| `make pictures` | the layout pictures in `doc/images/` |
| `make power-corners` | power of each level and of the chip at the three corners, on the workload and on the densest case (`tests/power/`), frozen and after the kit-update ECO, with the rails' currents, the partition's units and the registers' clock-gating estimate, from a finished build (`doc/integration.rst`, *Power*) |
| `make records` | placed instances, power and drop, the five worst paths at each corner and mode, and the memories' clocks of each layout from its sign-off run, into `runs/layouts/`, and the detail pictures |

Build outputs go to `build/`, which may be a link to a folder outside the
checkout.

### Kit update and ECOs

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
power grid and the single partition master are kept. The ECO's sign-off
configurations are `signoff/wdet_tap_eco.toml` and
`signoff/wdet_top_eco.toml` (`runs/kit_eco.rst`).

Releases 1.4 and 1.5 carry the event FIFO's drop mark as a metal-only ECO of
the kit-updated top. Release 1.6 has it in the sources, so the build makes
no metal-only ECO. Its patch, change list, stage, make rules and sign-off
configuration stay in `eco/`, `flow/` and `signoff/`, and run at commit
96f1d42 (`eco/README.rst`).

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
| `eco/` | the metal-only ECO of releases 1.4 and 1.5, outside the build: its patch of the sources, its change list and make rules |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model, the case generator, the model tests and the Murphi models |
| `tests/` | generated test cases, unit benches and checks of the project's scripts |
| `constraints/` | SDC files per level and mode, and the top's pin file |
| `flow/` | the layout flow's Tcl and make rules, per level |
| `scripts/` | the project's own checks, the layout pictures and records, the GDS merge, the pin file's generator, the hand-off constraints and the kit-update derivation |
| `doc/` | the plan, the interface, constraints and integration manuals, the design review, the release history and the pictures (`doc/images/`) |
| `design.json`, `designs/` | the design descriptions that the sign-off configurations name |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `runs/` | the table of runs, their records, sign-off excerpts and the layouts' records (`runs/layouts/`) |
| `tools/` | everything that names the team's tools |

## Layout pictures

![Routed partition: memories on the east side, Metal4 and Metal5 routing](doc/images/wdet_tap_layout.png)

![A column of the top's south strip beside the west FIFO memory: rows, the memory and the west-edge pins](doc/images/wdet_top_strip.png)

![The partition's 40 spare groups, with its memories](doc/images/wdet_tap_spares.png)

![The top's 20 spare groups along the strip, with the partitions and the FIFO memories](doc/images/wdet_top_spares.png)
