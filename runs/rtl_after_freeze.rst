RTL changes after the freeze
============================

Commit 128e043: shared-unit assertion moved to the unit bench
--------------------------------------------------------------

Reason: the top's whole sign-off on the layout of e4a5747 failed ``gatesim``
in every run, from every start::

  %Error: wdet_update.sv:423: Assertion failed in wdet_tb.dut.u_u_tap0.u_loop.u_update.shared_gen:
  wdet_update: updates in neighbouring stages share a unit

At the top the partitions are simulated as RTL, and from a random or all-ones
start the update bits of neighbouring stages are both set until the pixel
reset clears them. The assertion checked a property of the pipeline that holds
only after reset, but was not conditioned on it. It is now in the class
loop's unit bench, checked only while the bench holds the loop out of reset.
The change removes no logic and adds none: the synthesized netlists are
unchanged.

Commit after 128e043: memory wrapper's collision check
-------------------------------------------------------

Reason: with the first change in, ``gatesim`` at the top still failed from the
all-ones start::

  %Error: wdet_sram_2p.sv:54: Assertion failed in wdet_tb.dut.u_u_tap0.u_line_store.bank_gen[0].u_memory:
  wdet_sram_2p: read and write of address 255 share an edge

Every enable and address register powers up at 1, so both ports of the line
store access word 255 until the pixel reset turns the enables off. The check
now starts at the first edge with both ports idle, which every reset gives.
A short bench that drives a collision after an idle edge still fails on it.
The flag that marks the idle edge is read only by the assertion, so synthesis
drops it. ``signoff run signoff/wdet_top.toml --only design,gatesim`` then
passed all 24 items on the layout of e4a5747.

Line store: word 0 after an early line start
--------------------------------------------

Reason: the ``framing`` run, extended to score columns 0 to 15 of the lines
that follow five early line starts (cuts after 6 to 1,023 groups), failed on
all 80 of those events on the frozen RTL::

  event 12: got line 11 column 0 score 0x00c8 class 0x60 region 0 flags 0x01, expected line 11 column 0 score 0x021f class 0x6e region 0 flags 0x00
  event 15: got line 11 column 3 score 0x01c2 class 0x50 region 0 flags 0x00, expected line 11 column 3 score 0x01f0 class 0x5f region 0 flags 0x00
  summary: 80 failures in the bench, 0 on the bus, 0 on the event port
  BENCH FAIL

The line store fetches each word into its capture register three cycles
ahead, on the request of the pixel at stage 1. Word 0 of a line was fetched
only while stage 1 was idle at the end of the line before. After an early
line start the new line's group 0 follows the cut line's last group with no
idle cycle, so word 0 was never fetched, and groups 0 to 3 read rows r-1 and
r-2 from the word that the cut line had left in the capture register. The
specification had named row r-2 only; the failing events show both rows.

In ``wdet_line_store``, group 0 of every line now drives the memory's read
port itself in its own stage-1 cycle, with address 0, past the read
registers, and the capture register loads on that read. A bank skips the read
when it writes word 0 at the same edge, which the memory forbids. No register
is added or renamed.

.. list-table::
   :header-rows: 1

   * - Check
     - Frozen RTL
     - Changed RTL
   * - ``framing``, events in error
     - 80 (lines 11, 14, 17, 20, 23, columns 0 to 15)
     - 0
   * - partition scratch bench, row r-2 of columns 0 to 15 after an early start (cuts after 1 to 1,023 groups)
     - 72 of 89 wrong
     - 0 of 89 wrong
   * - worst setup slack at the line store's read port, synthesis with ideal clocks
     - +6.393 ns
     - +5.108 ns

The other bench runs (``workload`` at 532.54 Mpixel/s, ``stripes``,
``bypass``, the three reset runs) and the unit benches passed before and
after. One case is left: after a line cut after exactly 4 or 5 groups, row
r-1 of columns 0 to 15 comes from the memory before the cut line's word 0 is
written, so it holds the older line where the model holds the cut line's
pixels. Mending that needs a multiplexer on the memory's read data; the
``framing`` case does not reach it and it is listed as a known weakness.

Line store and distributor: the lines after a line that ends early
------------------------------------------------------------------

Reason: the plan now states what the lines after a line that ends early read
of it (*Kufstein-WDET plan*, section *Reference intensity and the context
window*), and the ``framing`` case was rebuilt so that each of its rules
shows in scored events. Cuts after exactly 4 and 5 groups on both line
parities (lines 26, 29, 32 and 35) and cuts inside line store words 0, 1 and
5 (after 1, 2, 3, 6, 7 and 21 groups, lines 38 to 53) are each followed by
two lines of 40 groups with events where those lines read the cut line as
rows r-1 and r-2. The last pixels before nine cuts (early line starts,
falling valid, differing valids, differing line starts) carry events too.
The case generator stops if any wrong reading that it lists leaves every
event unchanged. On the released RTL (``rtl/`` of commit 7046f90) the run
fails on 95 of its 873 events::

  event 4: got line 2 column 1199 score 0x02ea class 0xaf region 4 flags 0x00, expected line 2 column 1199 score 0x02c2 class 0xa2 region 4 flags 0x00
  event 106: got line 27 column 4 score 0x01be class 0x4f region 0 flags 0x01, expected line 27 column 4 score 0x01bb class 0x4e region 0 flags 0x00
  event 200: got line 30 column 18 score 0x0286 class 0x8f region 0 flags 0x01, expected line 30 column 18 score 0x0283 class 0x8e region 0 flags 0x00
  event 471: got line 40 column 1 score 0x01a2 class 0x46 region 0 flags 0x00, expected line 40 column 1 score 0x01bb class 0x4e region 0 flags 0x00
  summary: 95 failures in the bench, 0 on the bus, 0 on the event port
  BENCH FAIL

The bench prints the first 50 failures. The full list was taken from the
event port in a second build of the same bench with a monitor bound to
``evt_data``, and each failing class was compared with the classes that the
model gives under the generator's wrong readings. Three faults account for
89 events, and the other 6 differ only in the in-flight flag, which follows
a changed class a few pixels earlier in the same line. The columns that a
cut line never reached are read as specified.

.. list-table::
   :header-rows: 1

   * - Rule
     - What the failing events show
     - Released RTL, events in error
   * - columns 0 to 15 after a cut after 4 or 5 groups
     - row r-1 of the next line holds the line store's older word 0, the
       known weakness; row r-2 of the line after is right
     - 21 (line 27 columns 4 and 9, line 30 columns 1, 3, 5, 9, 12 and 13,
       line 33 columns 2, 3, 4, 11 and 12, line 36 columns 0, 1, 3, 7, 8,
       9, 13 and 16)
   * - partly filled last word
     - its arrived columns hold the older row in both following lines, so
       the word is not written at the cut; the columns of that word that
       never arrived are right
     - 52, after all eight cuts inside a word (lines 30 and 31, 33 and 34,
       39 and 40, 42 and 43, 45 and 46, 48 and 49, 51 and 52, columns 0 to
       28; lines 54 and 55, columns 81 to 84)
   * - columns never reached
     - read as specified
     - 0
   * - last pixel before a cut
     - its right column is read as for any other pixel: 14 classes match
       row r from the pins in the next cycle with rows r-2 and r-1 from
       column x+1 of the line store, and the two at lines 29 and 35 (early
       line starts after 5 and 4 groups) match rows r-2 and r-1 from the
       new line's column 0 as that line reads it
     - 16 (lines 2, 3, 4, 6, 10, 13, 16, 19 and 22 at columns 1199, 1999,
       2799, 3199, 23, 1035, 1555, 2415 and 4091, and the last pixels of
       the short cuts at lines 29, 32, 35, 38, 44, 50 and 53)
   * - in-flight flag only
     - follows a changed class earlier in the line
     - 6 (lines 33, 39, 40, 43, 46 and 49)

The RTL change must write the arrived columns of a partly filled word at the
cut, give the next line word 0 as the cut line wrote it, and make the last
pixel before a cut repeat its own column in all three rows, as at column
4,095. The other bench runs that read case files (``workload``, ``bypass``,
``stripes``, ``saturate``, ``overflow``, ``fifo_full``, ``queues``,
``pix_reset``, ``bus_reset`` and ``both_resets`` with seed 3) and
``config_traffic`` pass on the released RTL with the changed model, whose
other case files are unchanged, and the model tests pass.

In ``wdet_line_store`` a line that ends inside a word now writes that word,
with the lanes that it never reached taken from the capture register, which
holds the bank's older row of the same word, since the line read it as row
r-2. A read whose word is written on the next edge takes the written word
into the capture register. A first read of word 0 that meets its write,
after a cut after 5 groups with the next line at once or after 1 to 4 groups
with one idle cycle, is dropped as before, and a 32-bit forwarding register
takes the written word on that edge for the capture register, because the
lane registers take the next group on the same edge. In ``wdet_distributor``
a group followed by no valid group or by a line start is the last of its
line, so tap 3 takes itself as its right neighbour in all three rows.

.. list-table::
   :header-rows: 1

   * - Check
     - Released RTL
     - Changed RTL
   * - ``framing``, events in error
     - 95 of 873
     - 0
   * - ``framing`` with one part of the change taken out: forwarding
       register, written word after a read, lane merge, distributor
     - (not run)
     - 15, 11, 58 and 16 events in error
   * - line store unit bench ``tb_line_store`` (32 lines, cuts after 1 to 9
       groups, next line after 0, 1, 2 or 14 idle cycles)
     - 57 of 17,990 checks wrong
     - 0
   * - top unit bench ``tb_pixels``, right neighbours of the last pixel
       before a cut
     - 6 errors
     - 0
   * - partition flow, worst setup slack at the slow corner after routing
     - +0.503 ns (sign-off, s8)
     - +0.403 ns (flow's own figure)

The other bench runs pass on the changed RTL, and the unit benches were
changed to expect what the plan now states (``tb_line_store`` expected the
older row in a partly filled word before).

Commit 499d3ba: the strip's configuration bus and the event output stage
------------------------------------------------------------------------

Reason: the strip census (run record *Nets across the south strip*) counted
140 to 230 configuration nets across the strip's cuts against a least of 86,
because each tap returned its own 64-bit ``cfg_rdata`` to the loader and the
64-bit write data ran to all four taps, and it left the top's utilization at
48.6% and its die 0.9% over the goal. Design review F5 left ``evt_ready``
reaching both FIFO memories' read enables and the 64 output registers across
1.7 mm each way, the frozen top's worst setup path.

The configuration bus along the strip is 32 bits each way. The loader sends
the low half of a write while the command is issued and the high half with
the request one cycle later, and ``wdet_cfg_station`` beside each partition's
configuration pins assembles and holds the 64 bits, the address and the
write flag until the next access. The answer comes back on two chains, from
tap 0 through tap 1 and from tap 3 through tap 2, which meet at the loader:
one acknowledge bit for each tap, the read tap's low half with its
acknowledge and its high half in the next cycle from a holding register.
The chains pass the answer on within the cycle. A first version registered
every station's answer, which added up to four cycles to a broadcast write;
``config_traffic`` then saw events scored with a new class entry before the
bus write that wrote it had completed (seed 1, line 0 column 12, and 4 of 12
other seeds), and the unregistered chains end that (24 seeds pass). The
partition's ports are unchanged.

The event FIFO ends in ``wdet_event_output``, two entries a half with a
registered select, each half beside its own ``evt_data`` pins. ``evt_ready``
reaches only the select and valid registers, the entry count and a
registered take. Memory reads and entry loads follow the registered state,
and the level counts the stage's entries and a take one cycle late, with
the full flag allowing for the take not yet counted, so the port holds
exactly 256 events.

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.1 RTL
     - Changed RTL
   * - strip census, configuration class, median (floorplan C)
     - 140 nets
     - 108 nets
   * - strip census, all classes, median and worst cut
     - 557 and 653
     - 500 and 621
   * - top synthesis, cell area
     - 290,651 um2
     - 326,467 um2
   * - bench runs at the top (16), ``mutants``, ``coverage``
     - pass
     - pass (run dev_func4)
   * - ``config_traffic`` seeds 2 to 25
     - (not run)
     - pass
   * - top unit bench ``tb_loader``
     - (not comparable: new interface)
     - 7,854 checks, 0 errors; a merged acknowledge gives 1,232 errors
   * - top unit bench ``tb_events``
     - (not comparable)
     - 9,613 events, 0 errors; one event a cycle while ``evt_ready`` is
       high; a level without the stage gives 11 errors

The surviving mutant at the top is bit 18 of ``FIFO_DROPS``, as before.

Commit 9d2a37f: the loader's answer registers
---------------------------------------------

Reason: in the kit-update ECO of the top's outline C the loader's settings
read, from its address register through the settings' read multiplexer to
the response register, fell to +0.025 ns at the slow corner (flow's figure),
0.46 ns below its frozen slack, and the answer chains' paths from taps 3 and 1
to the response followed. Both cross much of the strip in one
cycle.

The answer chains now end in registers at the loader (the acknowledge bits
and the 32-bit read bus), and a top read takes the settings' answer into a
register in the cycle after it is issued, so that the response loads from
registers. Each partition access takes one cycle more, and a read of the
top's settings one cycle more.

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - ECO'd top, worst setup at the slow corner (flow's figure)
     - +0.025 ns (settings read)
     - +0.073 ns (``evt_ready`` to the output stage's select)
   * - ECO'd top, sign-off's worst setup on the derived kit
     - (not run)
     - +0.053 ns (run rec12_top_eco)
   * - bench runs at the top (16), ``mutants``, ``coverage``
     - pass (dev_func4)
     - pass (dev_func6)
   * - ``config_traffic`` seeds 2 to 25
     - pass
     - pass
   * - top unit bench ``tb_loader``, seeds 1 to 3
     - pass
     - pass (7,864 to 7,881 checks)

Release 1.4: drop mark of the event FIFO, as a patch in eco/
-------------------------------------------------------------

Reason: the specification now gives flag bit 5 of the event record to the
event FIFO (*Kufstein-WDET interface*, section *Event record*). From release
1.4, which changes the chip with metal masks only, the bit marks the first
event that the FIFO stores after one or more drops at the full FIFO. A pixel
reset clears a pending mark, and a ``CLEAR`` write keeps it.

The base must stay rebuildable as released, so ``rtl/``, ``model/``,
``tests/cases/`` and ``tb/`` are unchanged. The change is the patch in
``eco/``, which ``make meco-sources`` applies to copies in ``build/meco``,
where the changed generator writes the cases again. In ``wdet_event_fifo``
one flip-flop is set by a drop, cleared by a store and reset with the FIFO,
and bit 5 of the low memory's write data takes it in place of the merger's
bit 5, which is always zero. A drop and a store never fall in one cycle,
because the FIFO stores only while ``full`` is low and drops only while it
is high. The flip-flop and two NOR2 gates are what the ECO takes from the
spare cells (``NOR2(write, NOR2(dropped, mark))``).

The generator gives the nine earlier cases byte for byte, because no case
stores an event after a drop at the FIFO. The top-level testbench holds
``evt_ready`` low until ``fifo_full`` has been streamed and high in every
other run, so ``fifo_full`` (244 drops) ends with the mark pending, and
``overflow`` and ``workload`` drop nothing at the FIFO. The new case
``fifo_mark`` raises ``evt_ready`` in a gap between its two lines, and a
drop-mark bench in ``eco/`` runs it. On the base RTL it fails where the mark
should be::

  ERROR: eco/wdet_mark_tb.sv:174: event 256: got line 1 column 0 score 0x1934 class 0x40 region 0 flags 0x00,
  expected line 1 column 0 score 0x1934 class 0x40 region 0 flags 0x20
  ERROR: eco/wdet_mark_tb.sv:174: 0 events carry the drop mark, expected 1
  BENCH FAIL

.. list-table::
   :header-rows: 1

   * - Check
     - Base RTL, changed cases
     - Changed RTL, changed cases
   * - top-level testbench, twelve runs (sign-off bench group)
     - 16 of 16 items pass
     - 16 of 16 items pass (``wdet_top_meco``), 532.54 Mpixel/s
   * - drop-mark bench ``mark`` (``fifo_mark``: 2,830 cycles, 296 events,
       44 FIFO drops)
     - fails at event 256, flags 0x00 for 0x20
     - passes, the mark on event 256 alone
   * - drop-mark bench ``mark_clear``
     - fails at event 256, as ``mark``
     - passes, ``FIFO_DROPS`` and ``EVENTS`` read 0 after ``CLEAR``
   * - drop-mark bench ``mark_reset``
     - passes (no event carries bit 5)
     - passes; with the mark's reset taken out it fails at event 0 (flags
       0x21 for 0x01)
   * - model tests
     - 22 pass
     - 25 pass; with the mark not cleared on a store, 2 fail
   * - ``mutants`` and ``coverage`` (both benches)
     - (not run)
     - pass: 26 of 30 and 18 of 20 mutants caught, none drawn in the mark;
       99.8% of lines and 95.4% of branches

Synthesis, gate-level simulation, equivalence and the layout of the ECO are
not run yet, and whether the frozen netlist carries ``dropped`` on one net is
not checked.

Release 1.6: drop mark in the sources
-------------------------------------

Reason: the release lays both levels out again (below), and the metal-only
ECO's change list names nets of release 1.5's routed top, which a new layout
does not keep. The patch ``eco/event_fifo_drop_mark.patch`` is applied to the
sources (commit bf8ef2b): ``wdet_event_fifo``, the reference model and its
tests, and the case generator, which adds ``fifo_mark``. The other cases come
out byte for byte. The drop-mark bench moves to ``tb/`` and is run by ``make
mark-bench`` and as the top's extra bench in the sign-off. Model tests: 28
passed. The top's event unit bench ``tb_events`` expected bit 5 to pass the
FIFO unchanged and failed on the changed FIFO (3,980 errors); it now models
the mark, and fails on the FIFO without it.

Release 1.6: shared-unit assertion back in the RTL
--------------------------------------------------

Reason: the assertion that no two neighbouring stages hold an update at
``UPDATE_INTERVAL`` = 2 stood only in the class loop's unit bench, which no
make target ran. It is back in ``wdet_update``. Qualified by ``rst_n`` alone
(commit 6430252) it failed the top's ``gatesim`` in every run of run pr1
(the layout of 96112a0), from every start::

  [4000] %Error: wdet_update.sv:424: Assertion failed in wdet_tb.dut.u_u_tap2.u_loop.u_update.shared_gen:
  wdet_update: updates in neighbouring stages share a unit

At 4 ns, the first ``pix_clk`` edge, the partition's logic reset is a
register that the pin reset has not reached yet, so it reads high while the
update bits hold their random start. The assertion now checks from the first
edge at which it has seen ``rst_n`` low (commit bb4f100). The flag is read
by the assertion alone, and synthesis gives the same 31,831 cells.

.. list-table::
   :header-rows: 1

   * - Check
     - ``rst_n`` alone
     - from the first reset
   * - top ``gatesim`` (sign-off), 16 runs of the synthesized top
     - fails every run at 4 ns (pr1)
     - passes, 16 items (``--only gatesim`` at bb4f100)
   * - two-state bench from random starts (``workload``, ``both_resets``,
       start seeds 5 and 7)
     - passes
     - passes
   * - decision that ignores ``update[6]`` at ``UPDATE_INTERVAL`` = 2
       (planted in a copy)
     - (not run)
     - fails ``workload`` on the assertion

``make unit-benches`` runs the class loop's unit bench with the partition's
five and the top's three unit benches, in CI and in ``make signoff`` (9.5 s).

Release 1.6: setting writes among short lines
---------------------------------------------

Reason: at the partition, a setting write waited while a line start stood in
stages 1 to 13 and was answered at its commit, so lines of fewer than 14
groups back to back held it for as long as they came. At the top a
``THRESH[1]`` write among 300 lines of 1 to 8 groups held ``hreadyout`` low
for 652 ``hclk`` cycles (``short_line_settings``; the limit is 50)::

  THRESH[1] = 0x1234 issued in short line 40, data phase 653 hclk cycles, ended in short line 299

``wdet_tap_config`` now lets each write land in its shadow a fixed time after
the request, timed for the stage that takes the setting (5 cycles for
``FLAT``, 6 for ``K`` and ``TRAIN``, 12 for a threshold), and answers in the
next cycle (commit f913b5c). The line that comes with ``cfg_req`` and every
later one take the whole write, every earlier one none of it.

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - answer of a setting write at the partition (directed bench, lines of
       1 to 16 groups back to back, 247 writes)
     - 2 to 510 cycles; 487 lines off the rule
     - 7, 8 or 14 cycles; no line off the rule
   * - ``short_line_settings`` (bench)
     - fails, 652 ``hclk`` cycles
     - passes, 3 writes, each switching whole lines once
   * - partition unit bench ``tb_tap_config`` (half its line starts closer
       than 14 cycles)
     - fails, 2,822 failures
     - passes, 34,422 checks
   * - partition synthesis
     - 31,803 cells
     - 31,831 cells

Release 1.6: event line numbers with short lines in flight
----------------------------------------------------------

Reason: the merger rebuilt an event's line from the partition's two-bit tag
against the line being distributed, which holds only while the event's line
is among the last four started. After line 17 (events at tap 0 of groups
1,020 to 1,023) and four one-group lines back to back, its events carried
line 21 (``short_lines``)::

  event 2: got line 21 column 4088 ... expected line 17 column 4088

With four or eight short lines after a 40-group line, a later line's event
also left first. The merger now counts line starts delayed by the 20 cycles
from the capture to the partition's event pins and stores six line bits in
each queue word (commit 62f49dd). Queued events are at most 31 lines apart,
so six bits order the heads and, with the line number, give the upper ten
bits at the output. An assertion holds the
partition's tag to the count.

In run c10 (the layout of bb4f100) the kit-update ECO of the top ended with
four clock pins at 0.354 ns of slew at the typical corner, over the stage's
aim of 0.140 ns::

  kit eco: clkbuf_leaf_70_pix_clk split, 4 of 8 loads to clkbuf_leaf_70_pix_clk_split1 at (4726.56, 181.44), the nearest load 807.8 um from the driver
  kit eco: clkbuf_leaf_70_pix_clk_split1 not split: clknet_11_20__f_pix_clk is full and has no sibling with room

The loads were bits 11 to 14 of the capture's line number, which the ECO's
repair on the derived kit had moved from the strip's east end (x = 4,720 um)
towards the merger (x = 3,759 um), since the merger took the upper ten line
bits from them. The count in the merger is now 16 bits wide and gives those
bits itself, at most 31 lines past any queued event (commit after 2c74f00),
so the capture's line number no longer reaches the merger.

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - directed bench at the top's pins (1 to 40 short lines after a whole
       line and a 40-group line, full queues, 2,400 random short lines)
     - 123 of 132 scenarios fail
     - none fail; seeds 1 to 7, and across the 2^16 line wrap (with the
       16-bit count: seeds 1 to 3, isolated scenarios and the wrap)
   * - ``short_lines`` (bench, against the model's case ``short_lines``)
     - fails, 31 failures (459 of 628 events missing)
     - passes
   * - top synthesis on placed-partition views
     - 12,090 cells
     - 12,418 cells

Release 1.6: bus reset and the tap after a TAP_SEL write
--------------------------------------------------------

Reason: ``hresetn`` passed a two-stage synchronizer for assertion and
release, and ``hreadyout`` waited for the synchronized reset to end. So
``hreadyout`` was low in reset, transfers in the first two cycles after the
release were lost, an IDLE transfer got a wait state, and a write cut by the
reset was handed over with the data that the manager drove in reset
(``bus_reset_access``)::

  hreadyout low in 8 of the 10 hclk cycles of a bus reset
  write of 0x00000100 to 0x804 in cycle 0 after hresetn low for 4 cycles: 0x804 reads 0x0000ffff
  IDLE transfer in cycle 0 after hresetn low for 4 cycles ended 0 after 2 wait states

The taps of a partition access were decoded in the address phase, before the
``TAP_SEL`` write in the data phase had changed them (``back_to_back``)::

  THRESH[0] written right after TAP_SEL, tap 0: 0x800 reads 0x00002001, expected 0x00002000

AHB-Lite releases ``hresetn`` on an ``hclk`` edge, so the bus side now takes
the pin as its reset, asserted at once and released with the pin, and
``hreadyout`` has no reset gate; the release is timed as recovery and removal
with the AHB-Lite budget. The taps are decoded in the data phase (commit
221d060). A write cut before the second edge of its data phase is dropped, a
later one completes with its own data.

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - ``bus_reset_access`` (bench)
     - fails, 206 failures
     - passes
   * - ``back_to_back`` (bench)
     - fails, 21 failures
     - passes
   * - directed bench at the top's pins (208 checks)
     - 92 errors
     - none; of 48 cut writes 12 dropped, 36 completed with their data
   * - loader model (rumur)
     - no error, with the bus reset synchronizer
     - no error in 4,559,779 states, without it
   * - top synthesis
     - 11,945 cells
     - 11,911 cells

Not covered: ``hresetn`` now falls asynchronously at the bus side's
registers, and the request and command registers of the handshake have no
reset. If it falls within a register's setup and hold window at the edge at
which the loader raises a request, those registers can go metastable. No
check judges that window.
