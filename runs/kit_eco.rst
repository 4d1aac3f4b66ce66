Kit-update ECO
==============

The kit update bans the drive-1 scan flip-flops and the two shortest delay
cells and raises Metal1 to Metal5 capacitance by 12%. ``make kit-update``
derives the kit into the build folder, and ``flow/kit_eco.tcl`` works on the
frozen routed database of each level: every banned instance takes its
drive-2 twin, the changed cells are legalized, the nets whose pin shapes
changed are routed again, and repair rounds on the derived parasitics
follow. The frozen layouts are those of runs r11 (partition) and r15 (top),
rebuilt by ``make layout``. Every banned instance is a
``sg13g2_sdfrbpq_1``: 4,974 in the partition and 3,328 in the top. The
twin ``sg13g2_sdfrbpq_2`` is one site (0.48 um) wider, and its input pins lie
where the banned cell's do, while its Q pin differs.

Legalization
------------

The first stage (runs k3, k4) legalized the rows freely after the swap. In
the top that moved neighbours across the full strip rows, and 9,795 nets
were routed again. Locking every unchanged cell (k6) then let the placer
carry a twin to the nearest gap of its full width, which in the top's strip
lay up to 1,107 um away (353 cells over 12 rows), and the route ended with
5,811 violations over the west FIFO memory. Pushing the row's cells aside
for each twin beyond 50 um (k9, k12) moved 1,094 to 1,587 neighbours.

The stage now keeps every twin's input pins in place (a mirrored twin grows
to the west), so only the Q net and the nets of cells that moved are routed
again, and a twin that the placer would carry beyond 50 um is held at its
place while only the cells that it overlaps are freed. Holding every twin in
place instead (k21) freed 971 cells and left setup at -1.372 ns against
-1.007 ns with the 50 um limit (k20), since the freed cells moved further.

.. list-table:: Swap stage of the top
   :header-rows: 1

   * - Run
     - Legalization
     - Neighbours moved
     - Nets routed again
     - Router violations
     - Setup after the swap (ns)
   * - k4
     - free
     - not counted
     - 9,795
     - 0
     - -1.351
   * - k6
     - unchanged cells locked
     - 0
     - 7,971
     - 5,811, stopped
     - not timed
   * - k9
     - locked, rows pushed beyond 50 um
     - 1,094 and more
     - 8,840
     - 0
     - -1.362
   * - k20
     - locked, pins kept, overlapped cells freed beyond 50 um
     - 272
     - 6,877
     - 0
     - -1.007
   * - k21
     - as k20, every twin held
     - 971
     - 6,908
     - 0
     - -1.372

Repair
------

Repair rounds extract at the sign-off's corners with the derived rules and
repair slew and capacitance, setup and hold, with the unchanged cells locked
while the new and resized cells are legalized. By default the resizer also
moves cells along late paths and places a crowded die again behind the clock
tree. In k17 that went with 1,492 new buffers in the first round and a global
route that stopped on congestion (GRT-0232). The rounds now keep the frozen
logic and ties and change a few cells at a time, with no cell moved and the
clock tree left as it is.

Partition
---------

Run k16 (commit 7e7ddf9): 4,974 twins, 3,144 in place and 1,830 legalized to
another site, 11 cells freed, 257 buffers added and one cell resized in one
repair round: 269 of 37,204 standard cells changed beyond the swaps (0.72%).
The route was clean at the first pass. Sign-off run e3 on this layout gave
SIGNOFF PASS with setup +0.246 ns and hold +0.144 ns on the derived kit.

Top
---

Run k23 (``make kit-eco-top`` at commit 7046f90, on the partition's ECO
views of k22): 3,328 twins, 1,420 in place and 1,908 legalized to another
site, 272 cells freed for twins that had no room within 50 um. Three repair
rounds followed, each routed clean after at most two retries, and the last
left no slew or capacitance violation.

.. list-table:: Top, k23 (flow's timing on the derived extraction)
   :header-rows: 1

   * - Stage
     - Setup, slow (ns)
     - Hold, fast (ns)
     - Nets routed again
     - Router violations
   * - after the swap
     - -1.007
     - +0.103
     - 6,877
     - 0
   * - round 1
     - -0.169
     - +0.112
     - 911
     - 0
   * - round 2, one capacitance violation left
     - +0.052
     - +0.116
     - 260
     - 0
   * - round 3 (+0.051), then fill and final extraction
     - +0.054
     - +0.094
     - 64
     - 0

The worst paths after the swap were the reset tree into the capture
registers (recovery), the loader's read path and the data into ``u_tap3``,
all long nets across the strip that the swap's reroute had lengthened. The
repair removed 73 hold buffers that stood on late paths, added 330 cells
(buffers and hold buffers) and resized 265.

The sign-off's own figures (run rec-top, ``--only`` the figure groups with
``--record``) give setup +0.053 ns and hold +0.097 ns, and 382 cells added or
removed. The project's census counts 983 of 17,530 standard cells changed
beyond the swaps (5.61%): 330 added, 73 removed, 265 resized and 315 moved.
That misses the 5% limit by 107 cells and is listed in ``signoff/pending``.
Three legalizations (free rows, pushed rows, freed neighbours) and two repair
settings were tried. The cause is the strip's full rows, where 3,328 twins
each need one more site, and the repair of the long nets that the reroute
lengthened.

Flat timing of the ECO'd chip on the derived kit (run f14) misses by
0.255 ns at the slow corner on the func-mode paths from the partitions' last
scan flip-flops to ``scan_out[12]``, ``[8]`` and ``[13]``, and by 0.012 ns
hold at the fast corner from ``test_pix[0]`` to its capture register. The
top's own sign-off times the partitions by their models and does not see
either. Both are listed.

Release runs
------------

The partition's ECO configuration gave SIGNOFF PASS with the release bars
(run e5, 31 checks). The top's (run e6) passed 30 checks and failed two: the
die-area goal of the frozen outline, and clock slew at the typical corner,
where 21 of 3,550 clock pins reach up to 189.6 ps against 150 ps, worst at
``u_loader_pix.data[31]``. The ECO keeps the clock tree as built, while twins
moved to other sites and the derived capacitance loads its leaf nets more.
No sizing step on those leaf drivers was made, and both items are listed.

Clock leaves (runs k24 and k25, release 1.1)
--------------------------------------------

The sign-off judges clock-pin slew only at the typical corner, at most
150 ps on register clock pins; at the slow and fast corners the libraries'
2.5 ns is the only limit. The cause of e6's miss was not the derived
capacitance: legalization had carried clock sinks far from their leaf
drivers (``u_fifo.evt_data[55]`` 708 um, five loader flip-flops 244 to
355 um), which stretched six leaf nets to 190 ps against 69 ps in the frozen
top.

A clock step after the repair rounds now adds typical scenes on the flow's
nominal extraction, takes every leaf driver with a clock pin over 140 ps
(the limit less 10 ps, since on k23 the flow read clock pins from 5 ps under
to 10 ps over the sign-off), and gives it the weakest stronger master that
reaches 140 ps where a free gap for it lies within the 50 um move limit.
Otherwise the loads beyond the widest gap in their distance from the driver
go to a copy of it in the free gap nearest to the driver. Sizing through
the local legalization instead freed neighbours at the strip's full west
end, which carried three loader flip-flops 174 to 232 um and broke setup,
and a copy placed beside its far loads delayed the loader's other leaves by
94 ps. The changed nets are routed and extracted, skew and leaf-arrival
shift are reported, and a repair round follows where setup or hold breaks,
at most three rounds. Each changed cell counts in the census.

On release 1.0's layout the step (one round: two leaf drivers from buf_4
to buf_8, one shared copy for four far loads) took clock slew at the
typical corner from 189.6 ps with 21 pins over to 128.4 ps at sign-off, with
setup (+0.054 ns) and hold (+0.097 ns) unchanged.

Release 1.1 rebuilds both levels from the changed RTL. The partition's ECO
(k24) swapped 5,005 cells and changed 645 of 38,116 beyond the swaps
(1.69%); no clock pin was over. In the top's ECO legalization carried sinks
up to 856 um from their leaf drivers. The first run with the clock step
(k25) took sign-off's clock slew to 129 ps, but one split copy made its
parent buffer drive nine clock buffers against the fanout limit of 8
(sign-off's ``electrical``). With that limit kept (k26 first try) the split
was refused and five pins stayed at up to 240 ps. A copy whose parent net
is full now hangs on the nearest sibling net of the same kind, one level up
the tree, with room for it: in k26 the clock step took three rounds (five
leaf drivers sized up to buf_8 or buf_16, four nets split, one copy moved to
a sibling net), and sign-off reads 129.9 ps at the typical corner with no
pin over and no fanout miss, with setup and hold met. The top changed 1,139
of 18,946 standard cells beyond the swaps (6.01%: 286 added, 82 removed,
259 resized, 512 moved), which misses the 5% limit and stays listed: the
freed neighbours of twins in the full strip rows travel without a limit,
and the repair of the nets that they lengthened follows.

Release 1.2 keeps the partition's layout and ECO (the same DEF and GDS as
k24). The top's frozen layout leaves a free site right of every cell that
the update bans and builds its clock tree on 12% more wire capacitance
(plan, *Floorplan*). On outline C the top's ECO (run a5) swapped 3,920
cells in place, each into the room left beside it, and changed 104 of
19,605 standard cells beyond the swaps (0.53%: 73 added, 4 removed, 27
resized, none moved); 195 twins were shifted by legalization within their
rows. No clock pin was over 140 ps at the typical corner (worst 74.5 ps),
so the clock step changed nothing, and one repair round met setup and hold
(+0.073 and +0.145 ns, the flow's figures). On the first build of outline C,
before the loader's answer registers, the same ECO changed 215 of 18,922
(1.14%) and left the settings read at +0.025 ns (run record *RTL changes
after the freeze*).


One tail for every round (release 1.3)
--------------------------------------

The swap and each repair, sizing and clock round ended with the same steps:
local legalization, release of the changed nets' wires, the end of the
incremental global route, the route of the changed nets, the supply
connection and, in the rounds, extraction at the sign-off's corners. They
are now one procedure, with the stage's name, the frozen cells, the move
limit and the extraction folder as arguments (955 lines to 952).

The ECO of both levels was run on release 1.2's frozen layouts (the build of
c6), once with the old script and once with the new, at eight threads. The
final DEF, netlist, database and GDS of each level, the DEFs after the swap
and after the ECO, the whole reports folder and every ``kit_eco:`` figure
were byte-identical, and the logs differed only in run times. The normal
ECO runs only the swap and one repair round a level, so a second pair of
runs forced the other rounds on copies of both scripts (no repair round,
the clock aim lowered to 70 ps): the partition took a sizing round and a
clock round that sized three leaf drivers, the top a sizing round, a clock
round that sized two drivers and split one net, and a repair round. Those
outputs were identical as well. A clock net split on the partition was not
exercised.

Release 1.6: the router goes on from its own wires
--------------------------------------------------

Release 1.6 lays both levels out again from changed RTL, and the ECO runs on
the new frozen layouts. On the layout of bb4f100 (run c10) the top's ECO
met setup in the flow's own timing (+0.028 ns) but left four clock pins at
0.354 ns of slew at the typical corner, against the stage's aim of
0.140 ns::

  kit eco: clkbuf_leaf_70_pix_clk split, 4 of 8 loads to clkbuf_leaf_70_pix_clk_split1 at (4726.56, 181.44), the nearest load 807.8 um from the driver
  kit eco: clkbuf_leaf_70_pix_clk_split1 not split: clknet_11_20__f_pix_clk is full and has no sibling with room

Repair on the derived kit had moved four bits of the capture's line number
about 960 um from their leaf towards the merger, which then took its upper
line bits from them. The merger now counts the whole line number itself
(run record *RTL changes after the freeze*).

On that RTL (run t1, d083bf6) the route of the swapped cells' nets left 5
violations where the strip's middle holds more nets than tracks::

  Violations left: 2 Short on Metal3, 1 Metal Spacing on Metal3, 1 Short on Metal2, 1 Short on Metal5.
    5 at ( 1642.95 184.69 ) - ( 1649.38 190.78 ): more nets than tracks
  kit eco: 5 router violations, 142 nets routed again on seed 1
  kit eco: 120 router violations, 473 nets routed again on seed 2
  kit eco: 806 router violations, 1780 nets routed again on seed 3
  kit eco: 3068 router violations, 2596 nets routed again on seed 4
  [ERROR RCX-0577] 1010 faults of the layout; no parasitics are kept.

Each seed took up the nets within 10 um of the violations, and the
incremental global route of those nets was left in overflow (580 on the
first), so every later route opened more than it closed. The stage now
first calls the router again on its own wires, at most twice, as the
router's message advises, before it takes nets up. In run t2 (540b336, on
t1's frozen layouts) the second call closed the route.

.. list-table::
   :header-rows: 1

   * - Top, kit-update ECO
     - c10 (bb4f100)
     - t1 (d083bf6)
     - t2 (540b336)
   * - route of the swapped cells' nets
     - 0 violations
     - 3,068 violations after four seeds; extraction stopped
     - 5 violations, then 0 on the second call
   * - setup, flow's own timing
     - +0.028 ns
     - -
     - +0.021 ns
   * - clock pins over 0.140 ns, typical corner
     - 4 (0.354 ns)
     - -
     - 0 (worst 0.078 ns)
   * - instances changed beyond the swaps
     - 436 (2.03%)
     - -
     - 382 of 21,455 (1.78%)

The partition's ECO route had no violation in any of these runs, so its
output is the same with either script.
