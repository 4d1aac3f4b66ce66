Kufstein-WDET plan
==================

Kufstein-WDET is the pattern-context whitening defect detector of a darkfield
inspector's image ASIC, in IHP SG13G2. It compares every pixel of the test die
with the same pixel of the reference die in two darkfield channels, whitens
the difference with a 2x2 inverse covariance learned for the pixel's local
pattern, and reports pixels whose whitened score is above a threshold. The
pixel side runs at 135 MHz and the bus side at 75 MHz.

This document is the specification. Ports, registers and the outcome of
colliding requests are given in the interface manual.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Clocks
   * - top
     - ``wdet_top``
     - 1
     - ``pix_clk``, ``hclk``
   * - partition
     - ``wdet_tap``
     - ``u_tap0`` to ``u_tap3``, one master
     - ``pix_clk``

Each partition takes the pixels of one sensor tap, column ``4i + t`` of group
``i`` for tap ``t``, one pixel per clock. The top holds the input capture, the
tap distributor, the event merger, the event FIFO, the class-table loader and
the AHB-Lite registers.

Pixel processing
----------------

Reference intensity and the context window
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reference intensity of a pixel is ``I = (ref0 + ref1) >> 3``, 8 bits. The
window of the pixel in row ``r``, column ``x`` holds the intensities of rows
``r-2`` to ``r`` and columns ``x-1`` to ``x+1``. Written ``W[row][col]`` with
rows and columns counted 0 to 2 from the top left, the scored pixel is
``W[2][1]``.

Columns outside the line repeat the edge column. A row that does not exist
yet is replaced by the current row ``r``: in the first line after the pixel
reset or after the enable in effect rises (0 at one line start and 1 at the
next) both previous rows are replaced, and in the
second line row ``r-2`` is. A line that is not scored because the enable is
0 still counts as a line for this rule, and what the line store holds for it
is undefined.

A line that ends early, after ``g`` groups (a framing error or an early line
start, ``1 <= g < 1,024``), is scored up to its last group, and the lines
after it see it as follows, whether the next line starts in the cycle after
its last group or later:

* Columns ``0`` to ``4g-1``, which arrived, hold the cut line's intensities,
  those of a partly filled last line-store word (``g`` not a multiple of 4)
  included.
* Columns ``4g`` to 4,095, which never arrived, hold what the line store held
  there before: the same column of the latest earlier line of the same line
  number parity that reached it. Where no such line has arrived since the
  enable rose, the value is undefined.
* The last pixel before the cut, column ``4g-1``, is the right edge of its
  line: the right column of its window repeats its own column in all three
  rows, as at column 4,095. This holds for a cut by an early line start, by a
  falling valid and by any other framing error.

Because only two line memories are kept, the window can not see row ``r+1``.
The last row above a horizontal edge is therefore classed by the rows above
it, as a flat pixel.

Context classifier
~~~~~~~~~~~~~~~~~~

The class is 8 bits, ``{band, pattern}``. The band is ``W[2][1] >> 4``. Each
pattern bit is set where the absolute difference across the window's centre
is above the flatness threshold ``FLAT``:

.. list-table::
   :header-rows: 1

   * - Bit
     - Direction
     - Compared intensities
   * - 0
     - horizontal
     - ``W[1][0]`` and ``W[1][2]``
   * - 1
     - vertical
     - ``W[0][1]`` and ``W[2][1]``
   * - 2
     - diagonal
     - ``W[0][0]`` and ``W[2][2]``
   * - 3
     - anti-diagonal
     - ``W[0][2]`` and ``W[2][0]``

Difference former
~~~~~~~~~~~~~~~~~

``d0 = test0 - ref0`` and ``d1 = test1 - ref1``, 11-bit two's complement,
-1,023 to 1,023.

Arithmetic
----------

Formats
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - ``p00``, ``p01``, ``p11``
     - 16-bit two's complement, steps of 2^-12 (range -8 to 8)
   * - ``count``
     - 16-bit unsigned, stops at 65,535
   * - score, thresholds ``THRESH`` and ``TRAIN``
     - 16-bit unsigned, steps of 2^-4
   * - ``k``
     - 3 to 8

All shifts below are arithmetic and round toward minus infinity (``>>>``).

Score
~~~~~

With P's entries and the differences as integers::

    g0 = p00*d0 + p01*d1                  (steps of 2^-12)
    g1 = p01*d0 + p11*d1
    S  = d0*g0 + d1*g1                    (steps of 2^-12, signed)
    score = 0               if S < 0
          = 65535           if (S >>> 8) > 65535
          = S >>> 8         otherwise

Update
~~~~~~

With ``lambda = 1 - 2^-k`` and ``q = 2^k - 1 + s`` the new inverse is
``P' = (P - g g' / q) / lambda``. It is computed as::

    Q   = (2^k - 1) * 4096 + S            (q in steps of 2^-12)
    Ql  = Q - (Q >>> k)                   (lambda * q)
    L   = position of the leading one of Ql
    qm  = Ql >> (L - 15)  if L >= 15      (16 bits, 2^15 <= qm < 2^16)
          Ql << (15 - L)  otherwise
    r   = floor(2^31 / qm)                (17 bits, 2^15 < r <= 2^16)
    gs_i = g_i saturated to 22-bit two's complement
    a_ij = gs_i * gs_j                    for ij = 00, 01, 11
    b_ij = (a_ij >>> (L - 6)) saturated to 23-bit two's complement
    C_ij = (b_ij * r) >>> 14              (g g' / (lambda q), steps of 2^-20)

The scaled old entries come from the shift-and-add form of ``1/lambda``::

    1/lambda = 1 + 2^-k (1 + 2^-k)(1 + 2^-2k)(1 + 2^-4k)   (to 2^-8k)

    E_ij = p_ij * 256
    t1 = E_ij >>> k
    t2 = t1 + (t1 >>> k)
    t3 = t2 + (t2 >>> 2k)
    t4 = t3 + (t3 >>> 4k)
    D_ij = E_ij + t4                      (P / lambda, steps of 2^-20)

The result is rounded with a dither, so that increments smaller than half a
step still move an entry on average::

    F_ij = D_ij - C_ij
    R_ij = (F_ij + u_ij) >>> 8            (u_ij from the dither generator)

``u00 = lfsr[7:0]``, ``u01 = lfsr[11:4]`` and ``u11 = lfsr[15:8]``, where
``lfsr`` is a 16-bit Fibonacci LFSR with taps at bits 15, 13, 12 and 10
(``x^16 + x^14 + x^13 + x^11 + 1``), seeded 0xACE1 by the pixel reset. It
shifts once, ``lfsr <= {lfsr[14:0], lfsr[15]^lfsr[13]^lfsr[12]^lfsr[10]}``,
for every update that reaches the rounding stage, after its values are taken.

Saturation and the positive-definite rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each of ``R00``, ``R01`` and ``R11`` that lies outside -32,767 to 32,767 is
clamped to the nearer bound. The clamped entries are written back, with
``count + 1`` (stopping at 65,535), only if ``R00 > 0``, ``R11 > 0`` and
``R00 * R11 > R01 * R01``. Otherwise the update is dropped and the class keeps
its old entry and count.

A clamped diagonal entry still lets the other entries train, so a channel
that reads exactly zero for a long time can not freeze the class. The
positive-definite test catches the rounded matrices that would be singular
or indefinite, whatever their cause.

Training condition
~~~~~~~~~~~~~~~~~~

A pixel updates its class when all of these hold: ``S >= 0``, ``score <
TRAIN``, the class is not in flight, and the update path is free. The score
of every pixel goes to the compare, updating or not.

Smallest entry that trains
~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``d = 0`` an entry ``p`` grows by ``p / (2^k - 1)`` steps an update.
Rounding to nearest would stop every entry below ``(2^k - 1) / 2`` steps. The
dither removes that floor on average: an increment of ``f`` steps (0 < f < 1)
is taken with probability ``f``. The table gives the floor that rounding to
nearest would have, for comparison.

.. list-table::
   :header-rows: 1

   * - ``k``
     - 1/lambda
     - floor with rounding to nearest (steps)
   * - 3
     - 8/7
     - 4
   * - 4
     - 16/15
     - 8
   * - 5
     - 32/31
     - 16
   * - 6
     - 64/63
     - 32
   * - 7
     - 128/127
     - 64
   * - 8
     - 256/255
     - 128

Class loop
----------

Stage ``n`` is the ``n``-th cycle after a pixel's class address reaches the
class memories' read port. The class memories are two two-port SRAMs, word
``{p01, p00}`` and word ``{count, p11}``, at the same address. Port A reads,
port B writes and, for configuration reads only, reads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - 0
     - address register drives port A; tag compare against stages 1 to 18,
       registered as the in-flight flag and the bypass selects; the read is
       suppressed when the write-back register writes the same class at
       this edge
   * - 1
     - read data (about 5.3 ns), bypass multiplexer, capture
   * - 2, 3
     - ``g = P d``, four 16x11 products
   * - 4, 5
     - ``S = d'g``; end of 5: score to the compare, update decision
   * - 6
     - ``Q`` and ``Ql`` as one three-input sum; ``a = gs gs'`` first half
   * - 7
     - leading one, ``qm``; ``a`` second half
   * - 8
     - ``b``; reciprocal digits start
   * - 8 to 11
     - ``r = floor(2^31 / qm)``, restoring recurrence, two quotient bits a
       stage after a first digit found by a constant compare
   * - 11 to 14
     - ``D = P / lambda``, one shift and add a stage; the dither is added
       to ``D`` at stage 14, since ``E`` has no fraction bits
   * - 13, 14
     - ``C = b r``, three 23x17 products
   * - 15
     - ``F``, rounding, clamp, LFSR step
   * - 16, 17
     - positive-definite test, ``count + 1``; end of 17: write-back register
   * - 18
     - write-back register drives port B; the memories write at the end of
       the cycle

With ``UPDATE_INTERVAL`` = 2 no two neighbouring stages hold an update, so
each stage register holds its value for two cycles and one unit serves an
update in two neighbouring stages. ``a01`` then follows ``a00`` on one
multiplier (stages 7 and 8), ``C01`` precedes ``C00`` on one multiplier
(stages 12 and 13), ``R01`` is rounded at stage 14 with the dither that the
LFSR will hold at stage 15, ``R01 * R01`` and ``R00 * R11`` share one
multiplier (stages 15 to 17), and ``D`` runs over stages 10 to 13. Results
and the stages at which they are visible are the same at both settings. In
simulation an assertion checks from the first pixel reset on that no two
neighbouring stages hold an update.

The update-only work (stages 6 to 17) sits behind clock gates that open
only while an update is in flight.

A pixel's class is thus read at the end of stage 0 and written at the end of
stage 18, 18 cycles later.

Update bit
~~~~~~~~~~

Every loop stage carries a valid bit, the pixel's class, ``k`` and an update
bit. A pixel enters with its update bit set unless the class is in flight,
that is, unless an entry of the same class at stages 1 to 16 holds its update
bit. The bit counts as set while the decision is pending (stages 1 to 5). At
the end of stage 5 it is cleared when the training condition fails or the
update path is busy.

The update path is busy when a configuration access is waiting for a free
write-back slot, and, with ``UPDATE_INTERVAL`` = 2, also when the entry at
stage 6 holds its update bit.

Forwarding
~~~~~~~~~~

An entry of the same class at stage 17 that holds its update bit, or a
configuration write taking the write-back slot, has its result forwarded to a
pixel at stage 0, and so has the write-back register when it writes: at stage
1 the write-back register (the entry that was at stage 17) and its one-cycle
copy (the entry that was at stage 18) are bypass sources ahead of the memory
word, the newer first, each only if it was written. Such an entry does
not block the pixel's update. An entry at stages 1 to 16 can not be
forwarded, and the pixel is scored with the memory word.

An update that fails the positive-definite test writes nothing. A pixel
that selected it for forwarding then takes the memory word instead, which
holds the same old entry, since no other update of that class can be in
flight. A forwarded value is therefore always a complete entry.

Blocking distances
~~~~~~~~~~~~~~~~~~

For a run of pixels of one class, one every cycle, below the training
threshold:

.. list-table::
   :header-rows: 1

   * - ``UPDATE_INTERVAL``
     - Pixels that update
     - Distance between updates
   * - 1
     - the first, then every 17th
     - 17 cycles
   * - 2
     - the first, then every 17th
     - 17 cycles

A pixel at distance 17 from the last updating one sees it at stage 17 and
takes its result through the bypass. With classes A and B strictly
alternating, a class recurs only at even distances, so it is blocked at 16
and forwarded at 18, and each class updates every 18 cycles. With
``UPDATE_INTERVAL`` = 2 an update also clears the bit of the pixel one cycle
behind it, whatever its class.

Note that a pixel that can not train still blocks its class while its
decision is pending (stages 1 to 5). With ``TRAIN`` at 0 a run of one class
therefore shows the in-flight flag on five pixels of every six.

Configuration access
~~~~~~~~~~~~~~~~~~~~

A configuration write of a class entry waits for a cycle in which the entry
at stage 17 holds no update bit, loads the write-back register in that cycle,
and clears the update bit of every entry of that class at stages 1 to 17. For
the tag compare and the bypass, the write-back slot's class in that cycle is
the configuration's. A configuration read takes the same kind of slot,
reads both memories through port B in the next cycle (reading in the slot
cycle itself would meet the write of the update that left stage 17 the cycle
before), and answers after that.

An access waits only in cycles in which stage 17 holds an update bit, so its
slot cycle is not a waiting cycle. While it waits, every pixel reaching the
decision stage loses its update bit, so a free slot comes within 12 cycles.
In the slot cycle the tag compare at stage 0 still counts the updates that
the write cancels, and an update that the write cancels at stage 15 still
steps the LFSR.

Settings
~~~~~~~~

Each partition setting has a shadow register, which writes and reads use,
and an in-effect copy, which a line start loads from the shadow as it reaches
the stage that uses the setting: ``FLAT`` 8 cycles after the partition's pins
(the classifier), ``k`` and ``TRAIN`` 9 cycles after (entry to the class
loop) and the thresholds 15 cycles after (the compare). Every pixel is
therefore processed with the settings of its own line, although the first
pixels of a line meet the last of the previous one in the pipeline.

A setting write is written into its shadow one edge before a line start that
came to the pins with ``cfg_req`` would load it, that is 5 cycles after the
request register takes the write for ``FLAT``, 6 for ``k`` and ``TRAIN`` and
12 for a threshold, and it is answered in the next cycle. The line start that
came with the request and every later one thus take the whole write at all
three stages, and every earlier one none of it, however close the line starts
come. A four-bit counter times the landing, since only one access is
outstanding. The answer times and the rule at the pins are given in
*Kufstein-WDET interface*, section *Partition ports*.

Resets
------

``pix_rst_n`` is synchronized for assertion and deassertion at the top, and
each partition registers it at its pin. The memory enables are turned off
first, and the rest of the pixel side is reset two cycles later, so no
memory input changes while a write is enabled. The address and data
registers of the memories have no reset. The tables therefore survive a
pixel reset unchanged, except that an update in flight is lost.

Reset lengths
~~~~~~~~~~~~~

A pixel reset is seen two cycles after the pin falls (synchronizer), turns
the memory enables off in the next cycle at the partition's pin register,
and resets the rest two cycles after that. Every pipeline register is then
cleared in one edge. The bus side sees the pixel reset through a two-stage
``hclk`` synchronizer, about four ``pix_clk`` cycles later. The minimum of 16
``pix_clk`` cycles covers these seven to nine cycles with margin, so that the
bus side reports the reset before it ends. The bus reset needs no
synchronizer, because AHB-Lite releases it just after an ``hclk`` edge, and it
clears every bus-side register as soon as it is asserted. One ``hclk`` edge
within it would therefore do, and the minimum of 4 ``hclk`` cycles leaves
margin.

Throughput and line timing
--------------------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - peak pixel rate
     - 540 Mpixel/s
     - four taps at 135 MHz
   * - sensor pixel rate
     - 532 Mpixel/s
     - 4,096 pixels a line at 130 kHz
   * - line period at 130 kHz
     - 1,038.5 cycles
     - 7.692 us / 7.407 ns
   * - line gap
     - 14 or 15 cycles, alternating
     - 1,038.5 - 1,024
   * - class loop, read to write
     - 18 cycles
     - stage table above
   * - merger absorption
     - about 42 pixels
     - a horizontal run of defects fills each of the four queues at 3/4
       event a cycle, so 8 entries last 32/3 cycles, or 128/3 pixels

A line gap of 14 cycles is shorter than the class loop, so pixels of one line
are still in the loop when the next line starts. This is why ``k`` and
``TRAIN`` travel with each pixel from the loop's entry (``TRAIN`` to the
decision at stage 5) and why settings change at a line start stage by
stage.

Configuration bus and event output
----------------------------------

The loader reaches the partitions over a 32-bit bus along the strip. It
sends the low half of a 64-bit write while the command is issued and the
high half with the request in the next cycle, both decoded from its state
and command registers. A station beside each partition's configuration pins
(``wdet_cfg_station``) assembles the 64 bits and holds them, with the address
and write flag, on the partition's ports until the next access, as the
partition's port table asks. The answers return on two chains, from tap 0
through tap 1 and from tap 3 through tap 2, which meet at the loader. Each
chain carries one acknowledge bit for each tap and a 32-bit read bus: the
read tap's low half in the cycle of its acknowledge, its high half in the
next from the station's holding register. The chains pass the answers on
within the cycle, so an access takes one cycle more than with 64-bit ports
at the loader, and a read one more again.

A partition returns an event 17 cycles after its pixel reaches the
partition's pins, with the group index and the line tag. The merger counts
the line of the events at its inputs itself. The capture's line start
passes a delay line of 19 registers and then steps a 6-bit count, so that the
count holds a line's number from the cycle in which the line's group 0
reaches the merger's inputs (three cycles in the capture and distributor and
17 in the partition), and every event of the line, group 0 included, is
queued with it. The count and the capture's line number both restart at the
pixel reset. An arriving event is queued with the six bits of the count, and
in simulation an assertion checks the partition's line tag against the
count's two low bits.

Six line bits cover every run of short lines, although a line can start in
every cycle. The merger sends one event in every cycle in which a queue holds
one, and the event FIFO never holds it back. Events arrive in raster order
and the events of one group arrive together, so every event that leaves
ahead of an event was already queued when that event arrived. With four
queues of 8 an event therefore leaves at most 32 cycles after it arrives.
Events queued at the same time arrived at most 31 cycles apart and are at
most 31 lines apart, because the count steps at most once a cycle. The heads
are ordered by line modulo 64, then group, then tap, which is the order of
their lines modulo 2^16. The line and group compares run side by side. The
count is 16 bits wide and is at most 31 lines past the line of any queued
event. The upper ten bits of an event's line are taken from it, one less
where the event's six bits are greater than its six low bits, and are formed
for every head before the choice, so that only the winner's select follows
the head order. The merger thus needs no line number from the capture, which
stands at the other end of the strip.

The event FIFO ends in an output stage of two entries a half
(``wdet_event_output``), each half beside its own ``evt_data`` pins, with a
registered select that names the entry on the port. ``evt_ready`` reaches
only the select and valid registers, the stage's entry count and a
registered take. Memory reads and entry loads follow the registered state,
and the stage drains one event a cycle while ``evt_ready`` stays high. The
FIFO's level counts the memory's words, the word at the memory output and
the stage's entries, so the port holds at most 256 events. The level counts
a take one cycle late, and the full flag allows for the take not yet
counted.

Clocking
--------

``pix_clk`` clocks the partitions and the top's pixel side, ``hclk`` the
AHB-Lite registers and the loader's bus side. The two clocks are
asynchronous and meet only in the loader's request and acknowledge handshake
and in the synchronizer that shows the pixel reset to the bus side. No
multi-bit value crosses bit by bit: the loader's command and data registers
are held stable while the request is up.

Each memory is clocked ahead of its registers, 0.5 to 0.8 ns at the slow
corner. The memories need about 1.05 ns of hold on their inputs at the slow
corner, and an early clock both shortens that hold repair and lengthens the
read path, on which the bypass multiplexer sits after 5.3 ns of read time.
The clock tree step asks for 0.8 ns, and in release 1.3 (run c7, frozen and
after the kit-update ECO) the trees give 0.63 to 0.66 ns at the line stores,
0.67 to 0.82 ns at the class stores and 0.47 to 0.67 ns at the FIFO
memories. These leads are kept rather than built up to 0.8 ns, because no
path needs more: input hold is met by at least 0.115 ns at the fast corner,
read paths have at least 1.10 ns of setup slack on port A and 0.81 ns on the
class stores' read-back port, and the least input setup slack is 0.29 ns
(the east FIFO memory, frozen), which a longer lead would reduce further.

Clock gates (``sg13g2_slgcp_1`` behind a wrapper) hold the update path's
stage registers and the merger queues when they have no data. Their test
enable is ``scan_en``. In mode ``shift`` both clocks run at 25 MHz and every
flip-flop is on a chain.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Level
     - Word
     - Ports
   * - line store A and B
     - partition
     - four 8-bit intensities
     - A reads one word every four cycles, B writes one
   * - class store low and high
     - partition
     - ``{p01, p00}`` and ``{count, p11}``
     - A reads every pixel, B writes back or serves the configuration port
   * - event FIFO low and high
     - top
     - 32 bits of an event each
     - A reads the head, B writes the tail

All are ``RM_IHPSG13_2P_256x32_c2_bm_bist`` behind the wrapper
``wdet_sram_2p``, which ties ``A_DLY`` and ``B_DLY`` to 1, sets every byte mask
and holds the BIST inputs off. The wrapper asserts in simulation that no read
and write of one address share an edge.

Floorplan
---------

The outline follows the measured areas (run records r1 to r4) and is fixed at
RTL freeze. The partition's core is 1,163.04 x 1,583.82 um (die 1,172.64 x
1,598.94 um), at 52.5% utilization at the floorplan and 53.2% with its
spare cells (standard cells plus memories over the core). Its four memories stand flush with its east side,
one above another, from the north: line store A (pins down), a classifier
band, line store B (pins up) and class store A (pins down) back to back, the
whitening band, class store B (pins up), and the south band. The free height
is split 0.15, 0.70 and 0.15 between the three bands, because the class loop
needs a band beside both class memories (a narrower whitening band pushed
loop logic south of class store B and round the memory column, which closes
every vertical track up to Metal5). A logic column of 460 um runs the full
height on the west; with the plan's 270 um the die would be about 1.8:1 at
the measured cell area. The partition's pins lie on the west third of its
south edge, and its signals use Metal1 to Metal5.

The die is 4,747.20 x 1,803.06 um (8.559 mm2, 2.63:1) and the top's core
4,727.04 x 1,780.38 um. The four partitions stand in a row across the north
with channels of 10.08 um, 6.24 um in from the core's west edge, ``u_tap0``
at the west. The partitions' contents stand 4.8 um inside their outlines, so
the channels keep them apart, and each channel holds one TopMetal1 strap
(VDD and VSS in turn), which joins the strip's grid to the TopMetal2 straps
over the partitions. ``u_tap0`` is mirrored about its vertical axis, so that
its pins lie on the east third of its south edge, facing those of ``u_tap1``
across their channel. A strip of 181.44 um (48 rows) along the south holds
the input capture, distributor, merger, event FIFO, loaders, configuration
stations, settings and AHB-Lite registers. The two FIFO memories lie at the
strip's south side with their pins facing north, at its two ends, below the
pin-free parts of ``u_tap0`` (west) and ``u_tap3`` (east), with a keep-out
of 10 um on their inner sides and eight rows of cells above them (the
strip's top row is closed by the partitions' keep-out). The west memory
stands 17.28 um in from the core's west edge, so that it ends west of
``u_tap0``'s first pins, and the column beside it holds no cells. The pixel pins run along the south edge in bus-bit order, test and
reference alternating; those above a FIFO memory are on TopMetal1, and a
diode stands beside the load of each of them. Each half of the event data
has its pins beside the FIFO memory that holds it (bits 0 to 31 at the west,
32 to 63 at the east), and the valids, line starts, event handshake, pixel
clock and reset are at the middle of the south edge. The AHB-Lite and scan
pins are on the west edge beside the strip, on Metal5, which alone runs
over the west memory there.

The strip's height is set by routing and the die-area goal, not by its
cells. Only Metal3 and Metal5 run horizontally in it, and over a FIFO memory
only Metal5. A count of the nets that cross the strip (run record *Nets
across the south strip*) moved the memories to the ends, where the fewest
nets cross, and led to the 32-bit configuration bus of release 1.2, which
took the census median from 557 to 500 nets. The strip is the tallest that
the die-area goal allows. The top's utilization at the floorplan is then
57.2% (partitions left out of cells and core alike), 57.8% with the spare
cells of release 1.3, above the 55% target, which alone would ask a strip of 50 rows and a die of about 8.595 mm2. The
west end carries the 130 west pins' nets, the west memory's own and the rows
above it. Where the pins met packed rows at the die's edge, the global route
stopped there in every trial that held the kit update's padding; the
cell-free column lets them reach every track over and above the memory, and
the global route then keeps free tracks at every gcell edge.

The kit update bans five cells, and each one's twin is a site wider. The
top's placement keeps one free site on the right of every instance of
those cells, so that the update's ECO swaps them in place. The top's clock
tree is built on wires with 12% more capacitance on Metal1 to Metal5, the
update's figure, and the platform's values are restored for the rest of
the flow.

Spare cells
-----------

From release 1.3 both levels carry spare cells in their base layers, so that
a fault found after tape-out can be fixed with metal and via masks alone. A
group holds two scan flip-flops with reset (``sg13g2_sdfrbp_2``), two delay
cells (``sg13g2_dlygate4sd3_1``), two inverters, a buffer of drive 4, two
NAND2, two NOR2, an AOI21, an OAI21, a MUX2 and an XOR2, none of them a cell
that the kit update bans, and its own tie cells: one high and three low, so
that none drives more than the fanout limit of 8. The cells stand in two
abutting rows of about 42 um, the flip-flops in the lower one, and are named
``spare_<group>_<kind>_<number>``.

.. list-table::
   :header-rows: 1

   * - Pin
     - Connection
   * - flip-flop ``CLK``
     - a leaf of the domain's ungated tree (``pix_clk``, or ``hclk`` for the
       group among the AHB-Lite logic), chosen by the tree builder
   * - flip-flop ``RESET_B``, ``D``
     - the group's high tie
   * - flip-flop ``SCE``, ``SCD``, ``Q``
     - scan enable, and the domain's scan chain like any other flip-flop
   * - gate inputs
     - the group's tie cells
   * - gate outputs, ``Q_N``
     - open

The groups are placed by their own flow stage between the floorplan and
placement, fixed, and marked dont_touch with their tie nets, so that tie
repair, placement, repair and the kit-update ECO leave them as they are. The
flip-flops are released only while the scan stitching and the clock tree
builder connect them.

In the partition the groups lie on a grid of 200 um over the core. A grid
point over a memory takes the nearest free place within 60 um, or no group,
which puts groups into the bands between the memories as well: 40 groups,
1.9% of the partition's cell area. At the top a row of groups runs along
the strip at 278 um, in the middle of the strip, or in the rows above a FIFO
memory where one stands; one more group faces each FIFO memory's pins, and
one stands among the AHB-Lite registers (at x = 656 um, y = 150 um, where
release 1.2 placed them): 20 groups, 1.5% of the top's cell area. The spare
cells count in utilization, and the top's outline and die-area goal do not
change. The spare census (run record *Spare cells*) checks every group on
the final layouts and after the kit-update ECO.

Releases 1.4 and 1.5 carry the drop mark of the event FIFO (*Kufstein-WDET
interface*, section *Event record*) as a metal-only ECO of the kit-updated
top, on six of its spare cells: the flip-flop and both NOR2 gates of group 7,
beside the FIFO's control logic, and the buffers of groups 7, 4 and 2, which
carry the mark across the strip to the west FIFO memory's write data (run
record *Metal-only ECO: the drop mark*). The drop mark is part of the
sources, and the build makes no metal-only ECO. The ECO's files run at
commit 96f1d42 (*Metal-only ECO: drop mark of the event FIFO*).

Power grid
----------

The partition has Metal1 rails, Metal5 straps of 1.2 um over and between the
memories (crossing their Metal4 supply pins), and TopMetal1 straps that carry
its supply pins. Metal5 straps of 1.6 um or wider left rails unconnected, so
1.2 um is used. The top has TopMetal1 and TopMetal2 straps, TopMetal2
carrying chip power only, Metal5 straps over its FIFO memories, and
TopMetal2 joined to each partition's TopMetal1 pins. The 2% static drop
limit is shared as 1.0% in each level.

Port budgets
------------

The top's port budgets are the specification's: 3.0 ns on test pixels,
3.3 ns on reference pixels, 3.0 ns each way on events and 6.0 ns each way on
AHB-Lite. The partition's budgets are derived from the top's floorplan in
the constraints manual (section *Partition budgets*): 4.444 ns (60% of the
period) outside the partition on every functional input and output, which
leaves 2.963 ns for the register next to each partition pin.

Scan
----

Every flip-flop is a scan flip-flop, swapped in after the floorplan and
stitched by location after global placement. The partition has four chains
(``scan_in[3:0]``, ``scan_out[3:0]``) of about 1,280 flip-flops each. The top
passes chain ``c`` of ``u_tap<t>`` on its chain ``4t + c`` and stitches its
own ``pix_clk`` flip-flops on chains 16 to 18 and its ``hclk`` flip-flops on
chain 19. No chain ends on a synchronizer's first stage.

RTL freeze
----------

The RTL was frozen at commit 1613a57, and the outline above is the one that
the frozen RTL's measured areas give. A later change of the RTL needs a
reason from a report, a review or a failing test, and each one is recorded
with its reason in the run record *RTL changes after the freeze*.
