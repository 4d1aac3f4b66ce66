Nets across the south strip
===========================

The top's south strip holds the input capture, distributor, merger, event
FIFO, loader, settings, bus registers and reset logic below the row of
partitions. Only Metal3 and Metal5 run horizontally there, and over the two
FIFO memories only Metal5 is free, so every net that travels along the strip
uses one of those two layers. This record counts the nets that cross
vertical cuts of the strip on a layout whose strip is near the height that
the die area goal allows (about 175 um), and sets each count beside the
least that the fixed pin order and the partition pin positions force.

Strip of one row above the memories (commit 3d6ea1f)
----------------------------------------------------

With one row above the FIFO memories instead of 25, the floorplan gave a
strip of 181.44 um, a core of 4,751.04 x 1,780.38 um and a die of 4,771.20 x
1,803.06 um (8.60 mm2 against the goal of 8.56 mm2), at 50.4% utilization
with the partitions left out. The partition's views and the top's
synthesized netlist were those of the committed layout, and nothing else was
changed. Floorplan, placement and clock tree ran in the flow (make
``build/wdet_top/cts.odb``). ``scripts/strip_global_route.tcl`` then loaded
the clock tree stage with the routing stage's layers, layer adjustments and
partition input diodes, and ran the global route with overflow allowed, so
that the route, its guides and its congestion report could be kept (in the
folder that ``STRIP_OUT`` names, with the top's flow environment). No repair
ran on the global routes and nothing was detailed-routed.

.. list-table:: Steps and their wall time
   :header-rows: 1

   * - Step
     - Wall time
     - Result
   * - floorplan
     - 1 s
     - strip 181.44 um, die 8.60 mm2
   * - placement
     - 17 s
     - setup +0.427 ns, TNS 0 (slow corner, func)
   * - clock tree and repair
     - 33 s
     - setup +0.699 ns, hold +0.237 ns (slow) and +0.100 ns (fast)
   * - global route, overflow allowed
     - 37 s
     - 122,892 tracks of overflow
   * - census of the cuts
     - under 1 s
     -
   * - congestion map
     - 1 s
     -

.. list-table:: Timing at the slow corner in the functional mode (ns)
   :header-rows: 1

   * - Stage
     - Strip of 272.16 um
     - Strip of 181.44 um
   * - detailed placement, setup WNS
     - +0.937
     - +0.427
   * - detailed placement, setup TNS
     - 0
     - 0
   * - global route before repair, setup WNS
     - -3.839
     - -1.829
   * - global route before repair, setup TNS
     - -3.839
     - -19.190

The router's final report for the short strip::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
  Metal2           71788         44858           62.49%             0 / 11 / 10262
  Metal3          134717        156151          115.91%            18 /  0 / 59943
  Metal4          207848         77182           37.13%             0 /  6 / 6237
  Metal5          233770        207167           88.62%            11 /  0 / 42005
  TopMetal1        15331          8005           52.21%             0 /  2 / 4445
  Total           663454        493363           74.36%            29 / 19 / 122892
  16% of the die asks for more than detailed routing can fill, up to 506% near (1641.6, 187.2) um.
  With 92605 tracks over 115% and 50908 gcell edges short of free tracks ...

With the 272.16 um strip the same router reported 9,041 gcell edges over
the adjusted capacity by 23,145 tracks, all of them with free tracks left.

Counting
--------

``scripts/strip_census.tcl`` reads a global-routed database (``CENSUS_DB``)
and writes one row per cut (``CENSUS_REPORT``), optionally the class and
ends of every crossing net (``CENSUS_NETS``) and the router's capacity from
its congestion report (``CENSUS_CONGESTION``). The database keeps the
router's guides, so the count follows the global routes themselves. The cuts
lie on gcell boundaries (7.2 um) every 100 um from the core's west edge, 47
in all, and a net crosses a cut where one of its guide boxes spans the cut.
A crossing counts as in the strip where the box lies south of the
partitions' south edge (y = 192.78 um). The router pushed some nets over the
partitions, whose abstract blocks every layer, and these count as spilled
strip traffic. Both are added in the tables below.

A net is classified by the named ends of its cone. Its sources are found by
walking back through drivers and its sinks by walking forward through loads,
in both cases through every cell whose name carries no module prefix (the
synthesized gates ``_12345_``, buffers, repair and hold cells, tie cells),
and stopping at ports, partition pins, FIFO memory pins and module registers
or clock gates (``u_capture.*``, ``u_merger.*``). The distributor's overlap
registers (``in_cur_*``, ``stage_intensity``, ``previous_intensity``,
``prev_delay*``, ``first_delay``, ``last_delay``) count as overlap ends. A
sink reached through a scan pin (SCD, SCE) counts only where the net has no
data sink. The first rule that matches gives the class:

.. list-table:: Classes
   :header-rows: 1

   * - Class
     - Rule
   * - j, constants
     - a net driven by a tie cell
   * - i, clock and reset
     - a clock net, a net with only clock sinks, a net from a clock or reset
       port or from the reset logic, or any net that reaches a reset pin
   * - h, scan
     - a net with only scan sinks, or with a scan port or partition scan pin
       among its ends
   * - a
     - a source among the pixel, valid or line start ports
   * - b
     - a capture source and a distributor sink
   * - c
     - a distributor source and a partition input (``in_test*``,
       ``in_ref*``, ``in_region``, ``in_group``, ``in_line_tag``,
       ``in_rows_valid``, ``in_valid``, ``in_line_start``)
   * - d
     - an overlap end: a partition's ``in_cur_*``, ``in_prev_*`` or
       ``out_prev`` pin, or an overlap register
   * - e
     - a partition's ``event_*`` pin as source
   * - g
     - a partition's ``cfg_*`` pin among the ends
   * - f
     - a merger, FIFO or event port end
   * - j
     - a settings or bus register end
   * - g
     - a loader end
   * - b
     - any other capture or distributor end
   * - j
     - everything left

The least at a cut counts the logical signals whose fixed ends (ports,
partition pins, FIFO memory pins) lie on both sides of it, one for each such
signal, however many registers it passes:

- Pixel path (a to c together): each of the 160 pixel bits from its port to
  its partition input, where bus bit 8b + 2t + c is bit b of tap t, channel
  c, and the 16 bits that the capture's framing sends to all four partitions
  (valid, line start, group, line tag, rows valid) from the valid and line
  start ports. A tap's region is taken as formed beside it.
- Overlap (d): each tap's ``out_prev`` to the neighbours' ``in_prev_*`` pins
  (tap 0 and tap 3 are neighbours through the wrap), and each tap's 8-bit
  intensity to the neighbours' ``in_cur_*`` pins. The intensity is taken as
  formed at the tap's own reference inputs, which its 20 reference bits reach
  in any case.
- Events (e): each event field bit from the four partitions' pins to the
  FIFO memory input that stores it, counted once for the four taps (the
  merger may join them anywhere), and the valid to both memories.
- FIFO (f): each stored bit from its memory input and output to its
  ``evt_data`` port, the addresses and enables between the two memories, and
  ``evt_valid`` and ``evt_ready``.
- Configuration (g): every tap's configuration registers beside its
  ``cfg_*`` pins on one bus as wide as the bus ports (86 signals), each tap
  decoding its own address. With a bus as wide as the partition's pins
  (address, write data and a chained read bus, and a request and acknowledge
  for each tap) the least is 140 to 146 instead of 86.
- Scan (h): the partitions' chains between the west pins and each
  partition, and ``scan_en`` and ``scan_mode`` to all four.
- Clock and reset (i): ``pix_clk`` to the partitions and memories,
  ``pix_rst_n`` to the partitions, and ``hclk`` and ``hresetn`` to the
  configuration registers of the bus above.
- Settings, bus registers and constants (j): none.

The capacity is the Metal3 and Metal5 tracks inside the strip at the cut,
less those that the FIFO memories' Metal3 obstruction and the power straps
close, each layer reduced by its routing adjustment (Metal3 50%, Metal5 15%).
Where the router's congestion report lists every one of the strip's 27 gcell
rows at a cut, its own capacity is given beside it.

Census
------

Each cell gives the nets that cross the cut (in the strip and spilled) and
the least. The median is taken over all 47 cuts. The low FIFO memory spans x
= 1,672.7 to 2,375.5 um and the high one x = 2,865.5 to 3,568.3 um.
Partition pins lie at x = 10 to 470 (tap 0), 1,203 to 1,663 (tap 1), 2,396
to 2,856 (tap 2) and 3,588 to 4,048 um (tap 3).

.. list-table:: Crossing nets / least, strip of 181.44 um
   :header-rows: 1
   :stub-columns: 1

   * - Class
     - 511
     - 1,008
     - 1,613
     - 2,009
     - 2,412
     - 2,707
     - 3,211
     - 3,607
     - 4,212
     - median
   * - a, pixel ports to capture
     - 29
     - 26
     - 62
     - 53
     - 63
     - 34
     - 27
     - 28
     - 8
     - 29
   * - b, capture to distributor
     - 41
     - 17
     - 7
     - 7
     - 7
     - 10
     - 7
     - 7
     - 10
     - 8
   * - c, distributor to partitions
     - 34
     - 41
     - 65
     - 62
     - 62
     - 49
     - 50
     - 50
     - 6
     - 48
   * - a to c together
     - 104 / 63
     - 84 / 70
     - 134 / 90
     - 122 / 93
     - 132 / 95
     - 93 / 85
     - 84 / 76
     - 85 / 70
     - 24 / 18
     - 88 / 72
   * - d, overlap
     - 64 / 72
     - 67 / 72
     - 115 / 90
     - 101 / 96
     - 101 / 96
     - 92 / 86
     - 70 / 72
     - 70 / 72
     - 0 / 0
     - 70 / 72
   * - e, events to merger
     - 45 / 45
     - 45 / 45
     - 92 / 45
     - 102 / 45
     - 102 / 45
     - 106 / 45
     - 100 / 45
     - 100 / 45
     - 101 / 0
     - 100 / 45
   * - f, merger, FIFO, event ports
     - 0 / 0
     - 10 / 0
     - 149 / 0
     - 131 / 19
     - 167 / 49
     - 148 / 45
     - 122 / 29
     - 156 / 0
     - 99 / 0
     - 119 / 0
   * - g, configuration
     - 168 / 86
     - 210 / 86
     - 230 / 86
     - 172 / 86
     - 172 / 86
     - 163 / 86
     - 140 / 86
     - 140 / 86
     - 0 / 0
     - 163 / 86
   * - h, scan
     - 33 / 26
     - 33 / 26
     - 25 / 20
     - 22 / 18
     - 23 / 14
     - 21 / 12
     - 11 / 10
     - 11 / 6
     - 8 / 0
     - 22 / 14
   * - i, clock and reset
     - 28 / 4
     - 22 / 4
     - 19 / 4
     - 19 / 4
     - 19 / 4
     - 52 / 4
     - 29 / 4
     - 31 / 4
     - 26 / 0
     - 22 / 4
   * - j, settings, bus, constants
     - 151 / 0
     - 72 / 0
     - 66 / 0
     - 25 / 0
     - 62 / 0
     - 19 / 0
     - 24 / 0
     - 67 / 0
     - 17 / 0
     - 40 / 0
   * - all classes
     - 593 / 296
     - 543 / 303
     - 830 / 335
     - 694 / 361
     - 778 / 389
     - 694 / 363
     - 580 / 322
     - 660 / 283
     - 275 / 18
     - 581 / 303

.. list-table:: Nets and horizontal capacity at the same cuts
   :header-rows: 1
   :stub-columns: 1

   * - Cut (um)
     - 511
     - 1,008
     - 1,613
     - 2,009
     - 2,412
     - 2,707
     - 3,211
     - 3,607
     - 4,212
   * - in the strip
     - 593
     - 543
     - 755
     - 535
     - 739
     - 680
     - 472
     - 655
     - 275
   * - spilled over the partitions
     - 0
     - 0
     - 75
     - 159
     - 39
     - 14
     - 108
     - 5
     - 0
   * - in the strip, tied constants
     - 4
     - 7
     - 66
     - 21
     - 62
     - 19
     - 22
     - 67
     - 17
   * - Metal3 tracks, adjusted
     - 215
     - 215
     - 215
     - 52
     - 215
     - 215
     - 52
     - 215
     - 215
   * - Metal5 tracks, adjusted
     - 315
     - 315
     - 340
     - 259
     - 366
     - 315
     - 259
     - 366
     - 315
   * - capacity
     - 530
     - 530
     - 555
     - 311
     - 581
     - 530
     - 311
     - 581
     - 530
   * - router's capacity
     -
     -
     - 484
     - 331
     - 594
     - 544
     -
     -
     -

Where the router lists every row, its capacity lies within 7% of the track
count over the memories (331 against 311) and between 13% below and 3%
above it beside them. The worst cuts are x = 1,613 um (830 nets), 1,714 um (787) and 2,412
um (778).

.. list-table:: Median over the 47 cuts, both strips (nets crossing, in the strip and spilled)
   :header-rows: 1
   :stub-columns: 1

   * - Class
     - 272.16 um
     - 181.44 um
     - Least
   * - a to c
     - 90
     - 88
     - 72
   * - d
     - 69
     - 70
     - 72
   * - e
     - 53
     - 100
     - 45
   * - f
     - 16
     - 119
     - 0
   * - g
     - 151
     - 163
     - 86
   * - h
     - 27
     - 22
     - 14
   * - i
     - 19
     - 22
     - 4
   * - j
     - 15
     - 40
     - 0
   * - all classes
     - 545
     - 581
     - 303
   * - capacity
     - 796
     - 530
     -

.. image:: ../doc/images/strip_congestion_181.png
   :alt: gcells over capacity in the south 800 um of the die, 181.44 um strip

The map is drawn by ``scripts/strip_congestion_map.py`` from the router's
congestion report and the DEF (``make strip-census`` leaves it in the build
folder). It shows the south 800 um of the die at 2.4 um a pixel. Partitions are
blue and FIFO memories green, and each gcell that the router's congestion
report lists is coloured by usage over capacity, from yellow (100 to 125%)
through orange, red and purple to violet (200% and more). The report lists
the 10,000 worst edges of each direction, so the mildest overflow is left
out. Over the partitions the colour is the spilled traffic on layers that
their abstract blocks.

Cause
-----

Over either FIFO memory the strip of 181 um has 311 tracks (the router
counts 331). The least is 340 to 389 nets over the low memory and 294 to 353
over the high one, so the fixed pins alone fill the two layers over the low
memory and over the west part of the high one, before any avoidable net.

Pixel data and the overlap exchange (a to d) come within 14 nets of their
least at the median cut (54 at most). The excess lies in four classes:

- f, merger, FIFO and event ports: 119 at the median against a least of 0
  to 52. With one row above the memories, their halos leave a single row of
  cells over each of them, and 1,133 of the merger's 1,592 cells were
  placed east of x = 3,500 um, beyond the high memory. Its queue, winner
  and output nets run back across that memory to the FIFO inputs. In the 272 um strip
  864 of its cells stood between x = 1,500 and 3,500 um, above and between
  the memories, and the median was 16.
- e, events: about 100 against 45, because each tap's 45 event bits run
  separately to the merger. East of tap 3's pins, where the least is 0,
  about 100 still cross, because the merger stands there.
- g, configuration: 140 to 230 against 86, in both strips. Each tap returns
  its own 64-bit ``cfg_rdata`` to the loader, which stands at the west end
  beside the bus ports, and the 64-bit write data runs to all four taps.
- j, settings, bus registers and constants: up to 151 at the west end
  (settings, bus registers and the loader's read-back) and 60 to 77 beside
  and between the memories. The latter are tie cells shared across the
  strip through buffer chains, on the FIFO memories' constant pins and on
  the reset pins of registers without a reset.

Clock and reset nets (i) take 20 to 50 against a least of 4. Of the 476
class i nets that cross any cut, 372 belong to the clock trees.

Not run
-------

The short strip was not repaired on its global routes nor detailed-routed,
so its setup figure after global routing shows detoured wires, not a result.
The 272 um figures come from that layout's own global route database, on the
same netlist and routing stage, not from a new run. The least rests on the
assumptions stated above (intensity formed at its own tap, each tap's
configuration registers beside it on a shared bus, region formed beside each
tap). The overlap class can fall below its least where the distributor forms
an intensity on the far side of a cut, because the reference bits then cross
in classes a to c instead.

Floorplans designed from the census
-----------------------------------

The census leaves no room over a FIFO memory in the middle of a strip near
the goal, so the memories went to the strip's ends, where the fewest nets
cross. The west end lies under ``u_tap0``'s pins, so ``u_tap0`` is mirrored
(its pins move to its east third) and the west memory takes its pin-free
west part; the east memory takes the pin-free east part of ``u_tap3``. Three
floorplans were judged at global route, each in a build of its own with the
partition's views and the top's netlist of the committed layout. Setup is at
the slow corner in the functional mode.

.. list-table:: Floorplans at global route
   :header-rows: 1

   * - Run
     - Changes
     - Strip
     - Die
     - Router's result
     - Worst cut in the middle
   * - A
     - ``u_tap0`` mirrored, FIFO memories at both ends with 10 um keep-outs,
       bus and scan pins on Metal5, a tie cell beside each load
     - 166.32 um
     - 8.53 mm2
     - 61,503 tracks over on 12,759 gcell edges (overflow allowed)
     - 686 nets (x = 1,714 um) against 486 tracks; placed setup +0.791 ns
   * - B
     - A, with each half of the event data beside its memory and Metal3's
       adjustment 0.3 instead of 0.5
     - 170.10 um
     - 8.55 mm2
     - the flow's global route stops (GRT-0116): 1,273 nets across x =
       1,490 to 2,678 um where it counts 1,161 tracks, and up to 289% of
       capacity over the west memory, where the bus logic crowds the rows
       above it
     - 662 nets (x = 1,109 um) against 578 tracks
   * - C
     - B with 50 rows, the height that B's middle demand asks at its
       track density (about 660 nets)
     - 189.00 um
     - 8.64 mm2
     - the flow's global route passes with 4,844 gcell edges over their
       adjusted capacity by 10,052 tracks (23,145 for the 272 um strip);
       this trial's detailed route was stopped before it ended, and the
       same floorplan on the rebuilt partition (runs r11 to r13) routed with
       0 router violations
     -

Split event pins took the FIFO's read data off the west half (class f from
80 to 48 at every cut there). The ties took 60 to 77 nets off each cut. The
configuration class stays at 140 to 183 nets in the middle, because each tap
returns its own 64-bit read data; the least assumed above, 86, needs a
narrower or chained read bus, which is an RTL change that was not made.

Floorplan C is kept. Its die of 4,771.20 x 1,810.62 um (8.64 mm2) misses the
goal of 8.56 mm2 by 0.9%, and its utilization at the floorplan is 48.7%
against 55%. What limits it is the nets across the middle of the strip:
about 390 forced by the pins and about 600 routed, against 3.4 horizontal
tracks per um of strip on Metal3 and Metal5.

Release 1.2: the configuration bus and the event output stage
-------------------------------------------------------------

The top's RTL changed in release 1.2 (run record *RTL changes after the
freeze*): a 32-bit configuration bus along the strip with a station beside
each partition's configuration pins and two answer chains that meet at the
loader, and an event output stage of two entries a half. The census was run
again on the new netlist in floorplan C (``make strip-census``, the
committed layout's partition views), and set beside the same census of
release 1.1 (commit e34c9de, run c5's build). The station registers count as
configuration ends. The merged event bus was not built: the event class
stands at 46 nets against a least of 45.

.. list-table:: Median over the 47 cuts (nets crossing, in the strip and spilled), floorplan C (189.00 um)
   :header-rows: 1
   :stub-columns: 1

   * - Class
     - Release 1.1
     - Release 1.2 RTL
     - Least
   * - a
     - 26
     - 23
     -
   * - b
     - 18
     - 14
     -
   * - c
     - 45
     - 43
     -
   * - d
     - 68
     - 67
     -
   * - e
     - 53
     - 46
     - 45
   * - f
     - 59
     - 62
     - 0
   * - g
     - 140
     - 108
     - 86
   * - h
     - 25
     - 26
     - 14
   * - i
     - 21
     - 22
     - 4
   * - j
     - 21
     - 18
     - 0
   * - all classes
     - 557
     - 500
     - 311
   * - worst cut
     - 653
     - 621
     -

The configuration class fell by 32 nets at the median and by up to 60
between the partitions' pins. It stays above its least of 86 because the
loader and the bus registers stand near x = 1,000 to 2,000 um, so the
stations' chains and the bus both cross the cuts between tap 0's pins and
the loader, and because the placer put some station registers (tap 0's
holding register, tap 3's) up to 600 um from their partition's pins, toward
the loader that their answer paths end in. Clock and reset nets and the
settings class changed little, as expected: most class i nets belong to the
clock trees.

The worst cuts now lie between x = 1,100 and 1,900 um (580 to 621 nets),
where the overlap exchange, the events, the bus registers and the loader's
own nets meet. East of x = 2,000 um no cut carries more than 578.

Floorplans of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~

With the stations' registers the top's cell area grew from 290,651 to
326,467 um2, so the 55% target alone would ask a strip of 47 rows or more,
over the die-area goal. Each outline is therefore capped at the tallest
strip that the goal allows, which puts the utilization at the floorplan
above the 55% target (56.7% to 57.4% in the trials below). The kit update's
padding (a free site right of each cell that it bans) and the clock tree's
margin for its wires were part of every trial from the second row on. Three
outlines were tried, and within them the pin and placement variants below,
each built in the flow to its global route and judged there (overflow, and
setup at the slow corner in the functional mode, the flow's own figures).
The variants ran in builds of their own with the committed partition.

.. list-table:: Trials of the release 1.2 outline
   :header-rows: 1

   * - Outline
     - Variant
     - Global route
     - Setup after placement, after global-route repair
     - Outcome
   * - A: channels 20.16 um, 45 rows (170.10 um), die 4,771.20 x 1,791.72
       um (8.549 mm2), 57.4%
     - bus and scan pins on the west edge, no padding
     - 8,549 gcell edges over the adjusted capacity by 13,140 tracks, 70
       with more wires than free tracks, tightest near (331, 130) um
     - +0.957, +0.286 ns
     - routed in 647 s with 0 router violations, setup +0.137 ns; the
       padding is missing
   * - A
     - with the padding and the clock margin
     - stopped (GRT-0116): 278 nets must leave the west end (x = 0 to 295
       um, y = 137 to 187 um) against 201 tracks
     - +0.947 ns
     -
   * - A
     - the 88 bus pins on the south edge at x = 1,000 to 1,252 um
     - 8,332 gcell edges over by 15,673 tracks, all with free tracks
     - +0.911, -0.444 ns
     - routed in 64 s, setup +0.093 ns; rejected, since the
       specification puts AHB-Lite on the west edge (floorplan review)
   * - A
     - west pins beside the memory only, rows above the memory's west 300
       um kept free of cells
     - stopped: 396 nets against 290 tracks over the memory's east part
     - +0.702 ns
     - the bus logic moved to the rows above the memory's east part
   * - A
     - as above, rows above the whole memory kept free
     - stopped: 976 nets against 881 tracks between x = 540 and 1,490 um
     - +0.602 ns
     - the displaced cells crowded the strip east of the memory
   * - B: channels 10.08 um, 48 rows (181.44 um), die 4,740.96 x 1,803.06
       um (8.548 mm2), 57.4%
     - padding and clock margin
     - stopped: 336 nets against 265 tracks at the west end
     - +0.905 ns
     - the three rows that the narrower channels buy do not carry the west
       end
   * - B
     - the memory's Metal5 straps at twice the pitch; the west pins beside
       the memory only; both
     - stopped: 347 against 275, 369 against 269, 380 against 275
     - +0.954, +0.943, +0.950 ns
     -
   * - B
     - without the padding; without the clock margin
     - passes (5,578 edges over by 8,107 tracks, 20 with more wires than
       free tracks); stopped (341 against 269)
     - +0.864, +0.342 ns; +0.905 ns
     - the padding is what tips the west end
   * - B
     - padding left off the cells in the rows above the memories (319
       cells)
     - stopped: 338 against 265
     - (not kept)
     -
   * - C: B with the west memory set 17.76 um in from the core's west edge
       and the column beside it free of cells, the partitions 6.24 um in;
       die 4,747.20 x 1,803.06 um (8.559 mm2), 56.7%
     - padding and clock margin
     - 7,507 gcell edges over by 10,395 tracks, all with free tracks
     - +0.908, +0.795 ns
     - routed in 38 s with 0 router and 0 antenna violations, setup +0.743
       ns; after the routed repair +0.473 ns and hold +0.139 ns
   * - C, as built: the west memory 17.28 um in, so that it ends west of
       ``u_tap0``'s first pins, and the loader's answer registers
     - padding and clock margin
     - 7,903 gcell edges over by 10,739 tracks, all with free tracks
     - +0.983, +0.703 ns
     - routed with 0 router and 0 antenna violations; after the routed
       repair +0.317 ns and hold +0.141 ns

Outline C is kept. The west pins' nets enter the strip in a column that no
cell occupies, and from there reach every Metal5 track over the west memory
and every track of the rows above it, where before they met packed rows at
the die's edge. A column of 20.16 um with the partitions where they were
also routed (global route with free tracks everywhere, setup +0.688 ns after
routing), but it left the memory under ``u_tap0``'s first pins. The
partitions' shift uses the width that the die-area goal leaves (the die is
600 um2 under it). With the channels at 10.08 um the TopMetal1 straps are
spaced so that each channel holds one of them, which joins the strip's grid
to the TopMetal2 straps over the partitions.
