Kufstein-WDET design review
===========================

The plan was reviewed twice before the RTL was written, by reading it against
the requirements. The table keeps each finding with its failing case, its
severity, the fix that the specification now holds, and the test or run that
covers it. Bench runs are runs of ``wdet_tb`` (``+test=NAME``); model tests
are ``python3 model/test_model.py``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - A run of one class below the training threshold: whether a pixel
       blocks its class depends on an update decision made after later
       pixels have compared tags, so model and RTL could disagree.
     - high
     - Each loop stage carries an update bit, set on entry unless an older
       entry of the class holds its bit, counted as set while pending and
       cleared at stage 5. The plan gives the blocking distances.
     - ``bypass`` (one-class runs, alternating classes, update counts and
       final entries against the model); class-loop unit bench at both
       ``UPDATE_INTERVAL`` values against the model (``make
       unit-benches``); the class loop's assertion that no two neighbouring
       stages hold an update at ``UPDATE_INTERVAL`` = 2, active in every
       run from the first pixel reset; the class-loop Murphi model (``make
       model``), one update in flight a class
   * - R2
     - A class recurring at the write-back distance reads the word on the
       edge it is written, and the memory returns undefined data.
     - high
     - The write-back register and its one-cycle copy are bypass sources,
       the colliding read is suppressed, and the memory wrapper asserts that
       no read and write of one address share an edge.
     - ``bypass`` (recurrence at distances 1 to 20, one class at both ends
       of lines with gaps 14 to 17); the assertion is active in every bench
       run; the class-loop Murphi model (``make model``)
   * - R3
     - With one latency for the exported rows, tap 3 sees column ``4i``
       instead of ``4i + 4`` above the current row.
     - high
     - Per-direction latency in the distributor (2 registers in a group, 1
       from tap 0 to tap 3, 3 from tap 3 to tap 0) and edge-column
       substitution at groups 0 and 1,023.
     - ``stripes`` (stripes of width 1, 2 and 3, patterns at columns 0 and
       4,095); top unit bench ``tb_pixels``
   * - R4
     - At long forgetting factors a 16-bit entry stops rising while it can
       still fall, and drifts far from the true inverse covariance.
     - high
     - ``k`` from 3 to 8, and a dither before rounding so that small
       increments survive on average.
     - model tests (convergence at ``k`` = 3 and 8 against a
       floating-point update); ``workload`` against the bit-exact model
   * - R5
     - A class-entry write lands between an older pixel's read and its
       write-back and is overwritten, or is read on its own write edge.
     - medium
     - The write commits through the write-back register in a cycle with no
       write-back and clears the update bits of its class in the loop.
     - ``config_traffic`` (writes at many distances from same-class
       pixels), ``queues``; the class-loop Murphi model (``make model``)
   * - R6
     - An entry written in two 32-bit halves is seen half new, as an
       indefinite matrix.
     - medium
     - The loader stages the low word and commits 64 bits in one cycle; a
       read fetches both words at once and returns the high one from a
       holding register.
     - ``config_traffic`` (each score from one whole entry, and in part
       ``back_to_back`` LO and HI writes and reads back to back and right
       after a ``TAP_SEL`` write), ``queues`` (LO and HI reads with a
       crossing read between them); both Murphi models (``make model``)
   * - R7
     - Settings and counters crossing bit by bit show values never written;
       a bus reset resets pixel-side settings at a random cycle.
     - medium
     - Every setting crosses through the loader's handshake and acts at the
       next line start in all taps, ``k`` travels with each pixel, counters
       are read as one-cycle snapshots, and a bus reset leaves pixel-side
       settings alone.
     - ``config_traffic`` (settings written mid-line and just after a line
       start, counter reads in overload, and in part
       ``short_line_settings`` each ``THRESH`` write switching whole lines
       once among lines of 1 to 8 groups back to back), ``bus_reset``
       (part ``bus_reset_access``: a broadcast write cut by ``hresetn`` at
       48 offsets leaves every tap with one value); sign-off ``crossings``;
       the loader Murphi model (``make model``)
   * - R8
     - A run of zero differences scales P until an entry saturates and P
       turns indefinite, after which a defect trains on itself.
     - medium
     - The score is clamped at zero and a negative raw score never trains;
       entries are clamped and the update is written only if the clamped
       matrix is positive definite.
     - ``saturate``; model tests
   * - R9
     - A pixel reset falling near a write-back edge changes the memory's
       enable, address or data inside its hold window.
     - medium
     - The pixel reset is synchronized for assertion too; the partition turns
       the memory enables off first and resets the rest two cycles later;
       the memories' address and data registers have no reset.
     - ``pix_reset`` (resets at many phases, read-back against the model's
       trajectories), ``both_resets``; sign-off ``slack`` (hold at the
       memories); the loader Murphi model (``make model``, resets in every
       cycle of a crossing)
   * - R10
     - Four directions with three states do not fit 4 bits, the band was
       ambiguous, and the window can not see row ``r+1``.
     - medium
     - One bit a direction (absolute difference above ``FLAT``), band from
       the scored pixel, and the limitation stated in the plan.
     - ``stripes`` (every pattern code and band, a horizontal edge);
       partition unit bench ``tb_classifier``
   * - R11
     - A line counter sampled at the merger tags the last groups of a line
       with the next line.
     - medium
     - The distributor sends each pixel's group index and line tag, which
       return with the event. The merger numbers each arriving event from
       the line starts delayed by the pipeline's latency, which the tag
       checks, and orders lines modulo 2^16.
     - ``overflow`` (defects at columns 4,080 to 4,095 with the shortest
       gap); ``framing`` (part ``short_lines``: line numbers and order
       after runs of 1 to 16 one-group lines); the merger's assertion of
       the tag against its line count; top unit bench ``tb_events`` (line
       numbers across the 16-bit wrap, which no bench run reaches)
   * - R12
     - The memories need about 1.05 ns of hold on their inputs at the slow
       corner, which a register at the pins does not give.
     - medium
     - Each memory's clock is taken from the tree ahead of its registers
       (0.54 to 0.79 ns in the partition, 0.80 ns at the top) and the rest
       is repaired at both corners with ``sg13g2_dlygate4sd3_1`` only.
     - sign-off ``slack`` at the slow and fast corners; the kit-update
       trial (hold after the capacitance rise)
   * - R13
     - The FIFO memories under the partitions' pins leave a band where
       partition ports, memory pins and strip nets meet.
     - medium
     - Partition pins on a third of the south edge; each FIFO memory under
       the pin-free part of a partition, at the strip's two ends since the
       strip census (``u_tap0`` mirrored); the strip is as tall as its global
       route needs.
     - global route of the top with no overflow (run records); the
       floorplan check ``make check-floorplan-top``
   * - R14
     - Configuration reads wait for the read port; mismatched valid and
       line start are undefined; the class memories start unknown; a long
       defect run overflows a queue silently.
     - low
     - Reads go through the write port in a free cycle; framing errors are
       specified and counted; the enable resets to 0; the merger absorbs
       about 42 pixels a tap and counts drops.
     - ``framing``, ``overflow``, ``fifo_full``, ``config_traffic``; the
       four-state run ``make xprop-top``
   * - S1
     - A pixel reset synchronized only on deassertion reaches the memory
       enables and the logic feeding the memories in the same edge, and can
       write a partial word.
     - high
     - As R9: assertion synchronized too, memory enables off two cycles
       before the logic reset, both within the 16-cycle minimum.
     - ``pix_reset``, ``both_resets``; partition unit bench ``tb_tap``
       (reset order in mid-line); the loader Murphi model (``make model``)
   * - S2
     - A channel that reads exactly zero grows its diagonal entry until the
       update would saturate, and every later update of the class is dropped.
     - high
     - A saturated entry is clamped and the others are written; the update
       is dropped only if the clamped matrix is not positive definite.
     - model tests (zero channel at ``k`` = 8 keeps training ``p11``; seen
       to fail with the old rule); ``saturate``
   * - S3
     - With rounding to nearest an entry lowered by training can not climb
       back, since its best increment rounds to zero.
     - high
     - A 16-bit LFSR dither is added before the rounding shift, the same in
       the model; a zero diagonal entry fails the positive-definite test.
     - model tests (an entry at about 111 steps climbs back at ``k`` = 8;
       seen to fail without the dither)
   * - S4
     - Rounding can make a positive-definite P singular (``p00 = p11 =
       -p01``), so every common-mode defect scores zero.
     - high
     - Positive-definite test on the rounded entries before write-back; the
       loop is rebudgeted to 18 cycles from read to write.
     - model tests (the example over all dither states, no singular entry
       written; seen to fail without the test); ``saturate``

Review of the top's floorplan after the strip census
----------------------------------------------------

The floorplan that moved the FIFO memories to the strip's ends and mirrored
``u_tap0`` was reviewed once more against the requirements, by reading the
plan's *Floorplan* section, the strip census, the top's floorplan scripts and
constraints, and two trial layouts. The review did not run sign-off,
extraction, IR-drop analysis or the kit's derived libraries; its timing
figures come from global routes and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Cover
   * - F1
     - Rows inside the 10 um keep-outs above the FIFO memories were not cut
       (the row cutter keeps rows that only a keep-out reaches), so 773
       cells stood there on a Metal1 rail with vias only at its ends.
     - high
     - A placement blockage over each keep-out; the rails there carry no
       cells.
     - ``make check-floorplan-top`` (keep-outs; one miss left, utilization);
       sign-off ``ir`` at the top
   * - F2
     - Utilization and die area miss their targets, and the outline is
       2.64:1.
     - high
     - Listed in ``signoff/pending`` with the census and what limits the
       strip.
     - ``make check-floorplan-top``; sign-off ``goals``
   * - F3
     - A trial build of the floorplan missed setup by 0.714 ns after the
       global-route repair, and its detailed route was stopped with
       violations left.
     - high
     - The floorplan is judged on the flow's own layout, routed with the
       rebuilt partition's views (runs r11 to r13: 0 router violations).
     - sign-off ``slack``, ``drc`` at the top
   * - F4
     - A 12% rise of wire capacitance takes 0.45 to 0.73 ns from paths that
       cross the strip (an estimate on global routes), more than the routed
       margin, and the kit-update ECO freezes outline, pins and macros.
     - high
     - Repair sufficed for timing: after the swaps the top stood at -1.007 ns,
       mostly from nets that the reroute lengthened across the strip, and
       three repair rounds brought it to +0.053 ns at sign-off (runs k23,
       e6). The changes went over the 5% limit (5.61%), listed.
     - ``make kit-eco``; the ECO's sign-off (e6); ``runs/kit_eco.rst``
   * - F5
     - ``evt_ready`` reaches both FIFO memories' read enables and the 64
       output-register enables across 1.7 mm each way, combinationally.
     - medium
     - Corrected in release 1.2: a registered ready needs no interface
       change. An output stage of two entries a half, each half beside its
       own ``evt_data`` pins, shows the entry that a registered select
       names. ``evt_ready`` reaches the select and valid registers of both
       halves, the stage's entry count and a registered take, and nothing
       else. The stage's entries count in the FIFO's level (row S4).
     - sign-off ``slack`` (port budget on ``evt_ready``); ``fifo_full``;
       top unit bench ``tb_events``
   * - F6
     - The bus and scan pins on Metal5 beside the west memory are placed
       before the power grid, and some lie within spacing of Metal5 straps.
     - medium
     - None beyond the router's own repair; the final route has no
       violation.
     - router violations; sign-off ``drc``
   * - F7
     - Pixel pins on TopMetal1 above the memories are placed on tracks, not
       between the TopMetal1 straps.
     - medium
     - As F6.
     - sign-off ``drc``
   * - F8
     - The memories' clocks lead their registers by less than the plan's
       0.8 ns (0.67 to 0.74 ns at the top), and the clock stage accepts that.
     - medium
     - Listed with the partition's lead; hold is met.
     - sign-off ``slack`` at the fast corner
   * - F9
     - The partition's view gave no SYMMETRY, so a mirrored copy went beyond
       what the view allows.
     - low
     - The view now allows X and Y symmetry.
     - sign-off ``drc`` and ``lvs`` at the top
   * - F10
     - The constraints' derivation and R13 still described the earlier
       floorplan, and the interface manual gives no pin positions for the
       split event bus.
     - low
     - Both documents updated; the event pins' positions are in the plan's
       *Floorplan* section.
     - reading

Lines that end early
--------------------

Reading the line store and the distributor against the reference model after
release 1.0 gave four findings on the lines that follow a line that ends
early. Each is now specified in the plan's *Reference intensity and the
context window*, shown by the ``framing`` case, and mended in the RTL (run
record *RTL changes after the freeze*).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Cover
   * - L1
     - After a cut after exactly 4 or 5 groups with the next line at once,
       the next line's group 0 reads word 0 of the cut line's bank before
       the cut line writes it (after 4 groups), or on the edge of that
       write, which the memory forbids (after 5 groups), so row r-1 of
       columns 0 to 15 held the older line.
     - medium
     - A read followed at once by the write of its word takes the written
       word into the capture register. A first read that meets the write is
       dropped, and a forwarding register takes the written word on that
       edge, since the lane registers move on to the next group there.
     - ``framing``: cuts after 4 groups at lines 26 and 35 and after 5
       groups at lines 29 and 32, one of each on either line parity, with
       events in columns 0 to 16 of lines 27, 28, 30, 31, 33, 34, 36 and 37;
       line store unit bench ``tb_line_store`` (cuts after 1 to 9 groups,
       next line after 0, 1, 2 and 14 idle cycles)
   * - L2
     - A line cut inside a line store word leaves the word unwritten, so
       its arrived columns held the older row.
     - medium
     - The word is written at the cut, its lanes that the line never reached
       taken from the capture register, which holds the bank's older row of
       that word.
     - ``framing``: cuts in word 0 after 1, 2 and 3 groups (lines 38, 41
       and 44), in word 1 after 5, 6 and 7 groups (lines 29, 32, 47 and 50)
       and in word 5 after 21 groups (line 53), with events over the word's
       columns in the two lines after each (lines 30, 31, 33, 34, 39, 40,
       42, 43, 45, 46, 48, 49, 51, 52, 54 and 55, columns 0 to 32 and 79 to
       96); ``tb_line_store``
   * - L3
     - Columns that a cut line never reached were undefined for the lines
       after it, so a model and an RTL could differ there without either
       being wrong.
     - low
     - They hold the same column of the latest line of the same line number
       parity that reached it, and are undefined where no line has since
       the enable rose. The model stops where a scored pixel reads such a
       column.
     - ``framing``: events at every fifth column from the word after the
       cut to column 127 in the two lines after each short cut (for example
       lines 27 and 28, columns 17 to 122); model tests (latest line that
       reached a column, undefined columns after the enable rises)
   * - L4
     - The last pixel before a cut took its right neighbour from group
       ``g``, which never arrives: the pins in the next cycle, column ``4g``
       of the line store or the new line's column 0.
     - medium
     - The last pixel is the right edge of its line in all three rows, as
       at column 4,095, for every kind of cut. The distributor marks the
       group before a cut, seen as no valid group or a line start in the
       next cycle, as the line's last.
     - ``framing``: line 2 column 1199 (differing valids, next line in the
       cycle after), line 3 column 1999 (differing line starts), line 4
       column 2799 (early line start), line 6 column 3199 (falling valid),
       and the early line starts at lines 10, 13, 16, 19 and 22 (columns
       23, 1035, 1555, 2415 and 4091); model tests; top unit bench
       ``tb_pixels``

Traffic across the south strip
------------------------------

The strip census (run record *Nets across the south strip*) counted about
600 nets across the middle of the strip against about 390 that the pins
force, and named the avoidable classes. Reading the top's RTL against those
classes gave four findings, each mended in release 1.2 (run record *RTL
changes after the freeze*).

.. list-table::
   :header-rows: 1

   * - ID
     - Finding
     - Severity
     - Resolution
     - Covered by
   * - S1
     - Each tap returned its own 64-bit ``cfg_rdata`` to the loader, and the
       64-bit write data ran to all four taps: 140 to 230 configuration
       nets crossed the strip's cuts against a least of 86.
     - medium
     - The strip's configuration bus is 32 bits each way. The loader sends
       the low half of a write while the command is issued and the high
       half with the request in the next cycle. A station beside each
       partition's configuration pins assembles the 64 bits and holds them,
       with the address, until the next access. The answer returns on two
       chains (from tap 0 through tap 1 and from tap 3 through tap 2) that
       meet at the loader: the low half with the acknowledge, the high half
       in the next cycle from a holding register. The partition's ports are
       unchanged. The census median of the configuration class fell from
       140 to 108 nets.
     - ``config_traffic`` (class writes, reads and settings in full
       traffic, broadcast writes, and in part ``back_to_back`` broadcast
       and single-tap writes and reads of each tap right after a
       ``TAP_SEL`` write); strip census; top unit bench ``tb_loader``
   * - S2
     - A single acknowledge pulse chained through the stations merges when
       two taps acknowledge a broadcast write one stage apart, and the
       loader then waits for ever.
     - high
     - The chain carries one acknowledge bit for each tap, and the loader
       clears each tap's pending bit on its own. The chain passes the
       answers on within the cycle, so a broadcast write completes as soon
       as its last tap has acknowledged.
     - ``config_traffic``; top unit bench ``tb_loader`` (every pair of taps
       acknowledging one cycle apart and in the same cycle); a station with
       one merged acknowledge fails that bench
   * - S3
     - A single merged event bus along the strip would gain only about 13
       nets where the FIFO halves stand at the strip's ends, since every
       stored bit still crosses to its own end; a chain of merge stages
       would also reorder events of one group from neighbouring taps and
       miscount drops.
     - low
     - Not built. The census median of the event class (46 nets against a
       least of 45) leaves nothing for a merged bus to gain, so the merger
       keeps its single scheduler and the raster order of the
       specification.
     - strip census; ``queues``, ``overflow``
   * - S4
     - ``evt_ready`` reached both memories' read enables and the 64 output
       registers across 1.7 mm each way (F5), and a plain skid buffer
       would still load its registers on ``evt_ready``.
     - medium
     - The output stage of F5. The memory reads and the entries load on
       the stage's registered state only. The level counts the memory's
       words, the word at the memory output and the stage's entries, so the
       port holds exactly 256 events; the level counts a take one cycle
       late, and the full flag allows for the take not yet counted. The
       stage drains one event a cycle while ``evt_ready`` stays high.
     - ``fifo_full`` (256 kept of 500); ``overflow``; top unit bench
       ``tb_events`` (256 held, take and write in one cycle at a full
       FIFO, one event a cycle); a level that leaves out the stage fails
       it

Review of the release 1.2 floorplan
-----------------------------------

The final release 1.2 floorplan narrows the channels between the partitions
to 10.08 um and spends the width saved on a strip of 48 rows (181.44 um), the
tallest that the die-area goal allows. The die is 4,747.20 x 1,803.06 um
(8,559,486 um2, 514 um2 under the goal of 8.56 mm2) and the core 4,727.04 x
1,780.38 um. The partitions stand 6.24 um in from the core's west edge and
the west FIFO memory 17.76 um in, with a column west of the memory that a
placement blockage keeps free of cells, so that the west pins' nets can reach
every track over and above the memory. The AHB-Lite and scan pins are back on
the west edge. The TopMetal1 straps (pitch 50.33 um, offset 26.33 um) put one
strap into each channel. Every stage keeps a free site right of each cell
that the kit update bans, the clock tree is built on 12% more wire
capacitance, and the load of each TopMetal1 pixel pin above a memory has a
diode beside it.

The floorplan was reviewed against the requirements and the plan by reading
the top's floorplan, pin, power-grid and routing settings, the pin file, the
trials of the release 1.2 outline in the run record *Nets across the south
strip*, and the flow's layout of this floorplan (its DEF files, logs and
reports from the floorplan to the final layout). The floorplan check was run
on the placed layout, the utilization script at the floorplan, after
placement and on the final layout, and the strip census on the flow's global
route. Short scripts read the final DEF for cells in keep-outs, pin sides and
layers, the free sites beside banned cells, the straps and wires along the
die edge. No layout, routing, extraction, IR-drop, DRC or sign-off step was
run, and the timing figures are the flow's own at the slow corner.

The channels are 10.08 um wide and hold no cell. No cell or fill cell stands
inside the memories' 10 um keep-outs, the partitions' 2 um keep-out or the
west column. Both memories are MX, with their pins facing the strip's rows.
The 88 AHB-Lite and 42 scan pins lie on the west edge on Metal5, between y =
11.66 and 192.46 um. The 160 pixel pins, the 66 event pins and the valids,
line starts, pixel clock and reset lie on the south edge, and the 48 pixel
pins above a memory are on TopMetal1. Each channel holds one TopMetal1 strap,
3.33 to 3.47 um from the outlines of both partitions (VSS, VDD and VSS from
west to east), which reaches the first TopMetal2 strap of its net over the
partitions (y = 211.34 or 241.34 um). The strip's other TopMetal1 straps meet
the six TopMetal2 straps that cross the strip, and both supplies are reported
connected at the floorplan and in the final layout.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Finding
     - Severity
     - Resolution
     - Covered by
   * - G1
     - Two pins of the mirrored ``u_tap0`` lie above the west memory. Its
       westmost pins (``cfg_rdata[39]`` on Metal2 and ``cfg_rdata[53]`` on
       Metal4) span x = 730.46 to 730.66 um, and the memory ends at
       730.67 um. The floorplan check of the placed layout reports both and
       fails with 2 misses, so ``make check-floorplan-top`` and ``make flow``
       fail. The settings' own comment asks for the memory to end west of
       these pins. Their wires are not hindered, since the memory's top lies
       44 um below them, but the plan's rule and its check are broken.
     - high
     - Take the west memory's inset from the westmost pin of ``u_tap0`` by
       query, rounded down to a site (17.28 um today, so that the memory
       ends at 730.19 um), and build the layout again. Moving the partitions
       one site east instead would cost the strip a row, because the die is
       only 514 um2 under the goal.
     - ``make check-floorplan-top``; global and detailed route of the
       rebuilt layout
   * - G2
     - The worst setup path after the routed repair (+0.473 ns) is tap 3's
       answer on the configuration chain, from ``u_tap3/cfg_rdata[11]``
       (x = 3,761 um) to ``u_loader_pix.response[11]`` (x = 1,229 um), about
       2.5 mm in one cycle. On the way a ``sg13g2_buf_1`` drives 0.243 pF
       (1.26 ns slew) and a ``sg13g2_buf_2`` 0.205 pF. Tap 0's ``cfg_ack``
       paths follow at +0.742 ns. F4 estimated 0.45 to 0.73 ns lost on
       strip-crossing paths to the kit update's 12% rise of wire
       capacitance, which is about the whole margin, so the ECO must repair
       these paths and count the changes against its 5%. Setup was
       +0.908 ns after placement, +0.795 ns after the global-route repair
       and +0.743 ns after detailed routing.
     - medium
     - Time the routed layout with the Metal1 to Metal5 capacitance raised
       by 12%, as the clock step does for the tree, and repair in the frozen
       layout what fails there, or place the loader where the two answer
       chains meet.
     - timing of the top's routed layout on the derived kit's wire values,
       as the partition's kit trial does; sign-off ``slack`` of the
       kit-update ECO; ``make check-eco-changes``
   * - G3
     - The final layout holds 3,833 banned cells, all ``sg13g2_sdfrbpq_1``,
       and no cell stands on the site right of any of them. The earlier
       trial layout whose route stage placed cells without the padding, and
       so took that site beside 2,168 of its 3,874, is answered, since every
       stage that loads a database now pads. 11 of the 3,833, in a column
       from x = 4,007.04 to 4,023.84 um beside the east memory, have that
       site cut by the memory's keep-out, which begins off the site grid at
       4,024.29 um, so their twins would reach 0.03 um into it. No check
       counts the free sites yet.
     - low
     - Round the keep-out blockages outward to whole sites, so that the
       placer sees a cut site as taken, and let the floorplan check count
       banned cells without a whole free site on their right, on the routed
       layout and after the routed repair.
     - floorplan check on the routed layout; ``make check-eco-changes`` on
       the kit-update ECO
   * - G4
     - ``strip_rows_above_memories`` is 9 and counts the strip's top row,
       which the partitions' 2 um keep-out closes (the layout has no row at
       y = 189.00 um), so each memory has eight rows of cells above it
       (five in the 45-row trial layouts). After placement these rows are
       69% (west) and 79% (east) full, and 84% and 88% in the final layout,
       against a placement density of 0.60. About 255 tie cells stand over
       each memory for its constant pins, with 21 and 16 antenna diodes. The
       route ends with no antenna violation.
     - low
     - Share one tie cell among neighbouring constant pins of a memory, hold
       the fill of the rows above each memory to the placement density in
       the floorplan check, and count only the rows that take cells (eight).
     - floorplan check (fill above the memories); ``make
       check-eco-changes``
   * - G5
     - The census of the final global route finds 4 of the 47 cuts, between
       x = 1,612.8 and 1,908.0 um, carrying more nets than the adjusted
       Metal3 and Metal5 tracks (8 in the committed 45-row layout). The
       worst carries 661 nets at x = 1,713.6 um against 616 adjusted tracks
       (107%, and 82% of all 802), where the committed 45-row layout carried
       677 against 578 (117%, and 90%). The excess lies mostly in the
       configuration class (131 to 144 nets against a least of 86) and the
       class of settings and bus registers (73 to 119 against none). The
       global route leaves 7,507 gcell edges over their adjusted capacity by
       10,395 tracks, all with free tracks, and the detailed route finished
       in 38 s with no violation.
     - low
     - None needed for the outline. The kit-update ECO's reroute will show
       whether the margin holds. Fewer configuration and settings nets
       across the loader's cuts would widen it.
     - ``make strip-census`` on the layout; global route; the kit-update
       ECO's route
   * - G6
     - Utilization is 56.7% at the floorplan against the 55% target, 59.4%
       after placement and 64.8% in the final layout. The measure
       counts the channels, the strip's closed top row, the west column and
       the memories' keep-outs as free core, and in the final layout the
       rows themselves are 64.0% full (cells over cells and fill). The 55%
       target alone asks a strip of 50 rows (189.00 um) and a die of
       8.595 mm2, over the goal.
     - low
     - Report the rows' fill beside the measure in the plan, which already
       states that the goal sets the strip and the utilization follows.
     - ``make utilization``; ``make check-floorplan-top``
   * - G7
     - The outline is 2.63:1 against about 2.5:1 (2.66:1 in the 45-row
       outline). The four partitions in a row set the width, and 2.5:1 would
       need a die 1,898.88 um tall (9.01 mm2), over the goal.
     - low
     - Give the reason in the plan's *Floorplan* section, and hold the ratio
       to the plan's figure in the floorplan check.
     - ``make check-floorplan-top``; reading
   * - G8
     - The clock step misses the west FIFO memory's target by 0.32 ns, so
       that memory leads its registers by 0.48 ns at the slow corner
       (0.18 ns at the fast corner), against the plan's 0.5 to 0.8 ns. The
       east memory leads by 0.87 ns. Hold is met after the routed repair
       (+0.139 ns at the fast corner).
     - low
     - Let the clock step take each memory's clock from a level of the tree
       that reaches the strip's ends early enough, or state the lead in the
       plan with the hold and read slacks that it leaves.
     - the clock stage's memory clock report; sign-off ``slack`` at both
       corners
   * - G9
     - The column west of the west memory (17.76 x 181.44 um, 3,222 um2 of
       core) holds no cell or fill cell. It breaks no rule of the
       requirements or the plan, since it is no channel and the memory keeps
       its 10 um keep-out on its inner sides. The power-grid step removes 37
       row slivers there, warns of five Metal1 areas in the column without a
       strap, and of one rail along each memory's keep-out (y = 151.2 um)
       with no via up over two strap pitches. These lie where no cell
       stands, and the cells on that rail stand within 35 um of a via.
       Metal density over the empty column was not checked.
     - low
     - None needed for placement. Read the density rules of the sign-off
       DRC over the column.
     - sign-off ``drc``
   * - G10
     - Only the plan's *Floorplan* section describes the final outline, and
       it places the west memory below the pin-free part of ``u_tap0``,
       which G1 contradicts, and counts nine rows above the memories (G4).
       The integration notes and the README's targets give release 1.1's
       4,771.20 x 1,810.62 um die with 20.16 um channels, the constraints
       manual's *Partition budgets* the 20.16 um channels and the 189 um
       strip, and ``signoff/pending`` lists the die area and utilization of
       floorplan C. The floorplan settings still say that the memories stand
       flush with the core's ends.
     - low
     - Bring the integration notes, the constraints manual, the README and
       the settings' comment up to the final floorplan, and take the
       die-area rows out of ``signoff/pending`` once sign-off measures the
       new die.
     - reading; sign-off ``goals``
   * - G11
     - The committed 45-row floorplan placed the 88 AHB-Lite pins on the
       south edge at x = 1,000 to 1,252 um, against the specification, and
       the floorplan check read its west pins from the settings that it
       checks. All 88 now lie on the west edge with the 42 scan pins, and
       the check holds the specification's west pins among its own targets.
     - closed
     - None needed.
     - ``make check-floorplan-top``; the pin file
   * - G12
     - In the 45-row layouts the west pins' nets met packed rows at the die
       edge and crossed the west memory on its Metal5 tracks and the Metal3
       tracks above it, the router listed rows there up to 29% over capacity
       with wires on gcell edges that had none, and signal metal ran along
       the die edge. With the padding and the west pins on the west edge,
       every trial without a free column stopped in global routing at the
       west end (run record *Nets across
       the south strip*, *Floorplans of release 1.2*). In the final layout
       the nets turn in the column before they meet the memory. At
       x = 712.8 um 269 nets cross over the memory against 400 tracks (105
       on Metal3 above it and 295 on Metal5), 323 after the adjustments. 223
       gcell edges over the memory and 43 in the column exceed their
       adjusted capacity, by at most 11 wires, all with free tracks. No
       signal wire runs along a die edge within half a spacing of it (the
       nearest, two TopMetal1 jogs of pixel nets 3.3 and 3.9 um long, lie
       0.86 and 1.28 um from the south edge).
     - closed
     - None needed. The memories' Metal5 straps keep their pitch.
     - ``make strip-census`` over the west memory; global route; sign-off
       ``drc``
   * - G13
     - Pins were placed without regard to the straps, one pixel pin's wire
       was walled in by supply wires, and 8 and 6 antenna violations
       remained after routing on the TopMetal1 pixel pins above the east
       memory. In the final layout 21 of the 130 west pins lie in line with
       a memory Metal5 strap, but these straps begin 6.1 um inside the
       memory, so the pins' nets turn in the column. 8 of the 48 TopMetal1
       pixel pins lie in line with a TopMetal1 strap, which ends 15.24 or
       22.80 um from the south edge. A diode stands beside the load of each
       of the 48, and the route ends with no router and no antenna
       violation.
     - closed
     - None needed.
     - the route's antenna count; sign-off ``antenna`` and ``drc``

After the review the west memory was set 17.28 um in (G1), so that it ends
at 730.19 um, west of ``u_tap0``'s first pins, and the floorplan check
passes on the rebuilt layout. The answer chains and the settings read now
end in registers at the loader (run record *RTL changes after the freeze*),
which took the paths of G2 off the worst list: the kit-update ECO's worst
setup path is then ``evt_ready`` to the output stage's select register
(+0.053 ns at sign-off on the derived kit, run rec12_top_eco). The integration
notes, the constraints manual and the README were brought up to the final
floorplan, and the die-area and utilization rows left ``signoff/pending``
(G10). G3 to G9 stand as recorded.

In release 1.3 the keep-out beside and above each FIFO memory ends on a
whole site and row (G3), and the room check counts every banned cell of the
frozen top: 3,915, none without a whole free site for its twin (run c7).
Repair had meanwhile begun to mirror cells in place, which put the padding
of 317 banned cells on the side away from their twins' growth; padded cells
now take their row's orientation back before each legalization (run record
*Thin paths of the kit-updated top*).


Review of the spare cells and the metal-only ECO
------------------------------------------------

The plan's spare cells and the metal-only ECO that is to use them were
reviewed against the requirements by working cases through the flow of both
levels. Five findings are recorded here with what covers each. M3 to M5
concern the metal-only ECO itself, which releases 1.4 and 1.5 build (runs c8
and c9). The drop mark is part of the sources, and the build makes no
metal-only ECO. The files and targets that M3 to M5 name run at commit
96f1d42 (*Metal-only ECO: drop mark of the event FIFO*).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Finding
     - Severity
     - Resolution
     - Covered by
   * - M1
     - Spare flip-flops with a tied clock stop the flow at the scan
       stitching, which refuses a flop without exactly one clock. The
       constraint coverage fails on a register clock pin without a clock,
       and the floorplan check counts every flop on no chain.
     - high
     - The spare flip-flops take their domain's clock (``pix_clk``, or
       ``hclk`` for the group among the AHB-Lite logic) and the scan enable
       in the spare stage, and the tree builder puts them on its leaves.
       They are stitched like any flop. The stitching refuses a flop with
       tied data, the constraint coverage a cell whose outputs are all open,
       and the floorplan check a fixed or dont_touch cell, each unless it is
       a spare.
     - ``make flow`` on both levels (80 and 40 spare flops stitched); each
       check seen to fail on a logic cell (``make test-spare-rules``, ``make
       test-floorplan-check``); scan shift through every chain
       (``make scan-sim-tap``, ``scan-sim-top`` and the ECO's)
   * - M2
     - The flow's tie repair replaces each tie cell that is not dont_touch
       with one beside each load, so a group's two tie cells would become
       about 32 that take the free sites beside banned cells and are missing
       from the utilization at the floorplan.
     - high
     - The spare cells and their tie nets are dont_touch from the spare
       stage on, and the utilization check judges the floorplan with its
       spare cells (53.2% and 57.8% in run c7).
     - the spare census on the final layouts and after the kit-update ECO
       (``make spare-census``, every tie net whole); the room check
       (``make check-room-frozen``); ``make utilization``
   * - M3
     - Synthesis and the equivalence reference read ``rtl/*.sv``, and every
       design description takes its expected events from ``tests/cases``, so
       a change made in place rebuilds the base with the fix and fails the
       base configurations' ``bench``.
     - high
     - The metal-only change is a patch applied to a copy in the build
       folder, with its own design description and sign-off configuration;
       ``rtl/``, the model and the cases stay as release 1.3 leaves them.
     - ``rtl/``, the model and the cases unchanged since release 1.2, and
       the four base configurations' SIGNOFF PASS on them in c8; the
       patch applies exactly or ``make meco-sources`` fails; the
       metal-only ECO's ``equiv`` against the patched RTL, ``bench``,
       ``gatesim``, ``coverage`` and ``mutants`` on the patched copy
       (``wdet_top_meco``, c8)
   * - M4
     - The low FIFO memory's clock leads its registers by about 0.33 ns at
       the fast corner and its inputs need about 0.45 ns of hold, so a spare
       flop's path to a data pin is left with about zero margin. The base
       reaches such pins through three hold buffers, and the group had no
       delay cell.
     - medium
     - Two ``sg13g2_dlygate4sd3_1``, the delay cell that the update keeps,
       in every group. Hold was timed at the fast corner with OCV before the
       change list was fixed. The drop mark reaches ``B_DIN[5]`` through the
       base's hold cell on that pin, so the groups' delay cells were not
       needed.
     - the spare census (two delay cells in each of the 60 groups); the
       trial's hold of +1.225 ns at ``B_DIN[5]`` (fast corner, OCV); sign-off
       ``slack`` of ``wdet_top_meco``, hold +0.136 ns at the fast corner
       (c8)
   * - M5
     - The strip's middle lies inside a FIFO memory over 1,406 um of its
       length, and a net from the FIFO's control to the west memory's data
       pins would cross cuts that are already over their adjusted tracks.
     - medium
     - The top's row of groups runs in the rows above a FIFO memory where
       one stands, one group faces each FIFO memory's pins, and one stands
       among the AHB-Lite registers. The long nets of a change are to be
       routed in a trial, on TopMetal1 if needed, before its list is fixed.
     - the spare census's distances at the top (no cell farther than 265 um
       from a spare of any kind); the metal-only ECO's trial route, on
       Metal2 to Metal5 with no other net moved and no router fault, setup
       +0.099 ns (run record *Metal-only ECO: the drop mark*); TopMetal1 was
       not needed

Review of the bus reset, setting writes and line numbers
--------------------------------------------------------

The bus reset taken straight from ``hresetn``, the partition's setting
writes answered at a fixed time and the merger's own line count were
reviewed against the requirements, the plan and the interface manual alone,
by working cases through them cycle by cycle and recomputing their bounds.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Cover
   * - V1
     - A write is handed over, ``hresetn`` falls, and a pixel reset begins
       before the handshake ends. The manual kept the request through the
       bus reset without saying what a pixel reset does to it, so the write
       could be served again after the pixel reset, or a later access could
       wait for a pixel side that is in reset.
     - medium
     - The manual states that the bus side withdraws the request once it
       sees the pixel side in reset, also while ``hresetn`` is low, and that
       the pixel side takes a request only after seeing it low since its own
       reset, so the access is never served after that pixel reset.
     - loader model (both resets at any time and any length, every
       handshake state); ``both_resets``
   * - V2
     - ``LO`` write, ``hresetn`` pulse, ``HI`` write: the manual gave no
       reset value of the staging and holding registers, so the entry
       committed was open.
     - medium
     - They have no reset and keep their contents through ``hresetn``.
       Which cut read has loaded the holding register is given in
       *Kufstein-WDET interface*, section *Outcomes where requests meet*.
     - ``bus_reset`` (part ``bus_reset_access``: writes in the first
       cycles after the reset); the manual
   * - V3
     - ``hresetn`` falls within the setup and hold time of the edge that
       ends a ``LO`` data phase or hands a write over: registers that the
       pin does not reset take inputs that it changes at that moment.
     - low
     - The manual leaves the staging register or the access undefined for a
       pin that falls in that window. No design change.
     - not covered (README, *Open items*)
   * - V4
     - The first pixel-side access after ``hresetn`` waits for a cut
       handshake (up to 50 ``hclk`` cycles) and then crosses itself, which
       can exceed the 50-cycle bound of an access.
     - low
     - The manual bounds the first pixel-side access after the reset by 100
       ``hclk`` cycles and states that bus-side registers do not wait.
     - ``bus_reset`` (part ``bus_reset_access``: data-phase lengths after
       the reset)
   * - V5
     - One-group lines at cycles c-1 and c with a ``TRAIN`` write at cycle c:
       read from the plan, the in-effect ``TRAIN`` is loaded at the loop's
       entry but used at the decision 5 cycles later, so line c-1's pixel
       would decide with line c's value.
     - medium
     - ``TRAIN`` travels with each pixel from the loop's entry to the
       decision, as ``k`` does; the plan now says so.
     - ``config_traffic`` (part ``short_line_settings``); partition unit
       bench ``tb_tap_config`` (line starts closer than 14 cycles)
   * - V6
     - "A delay line of 19 registers" after the capture's line start could
       be built one register long, which queues every group-0 event with the
       previous line.
     - low
     - The plan ties the count to the cycle in which a line's group 0
       reaches the merger's inputs.
     - the merger's assertion of the partition's tag against its count, in
       every bench run; ``framing`` (part ``short_lines``)

Bounds recomputed and found to hold: at most 31 events ahead of an arriving
one, heads at most 31 lines apart, the merger's count at most 31 lines past
a queued event, at most one line start a cycle, no stall of the merger,
and a partition write broadcast to four taps within the 50-cycle bound.
