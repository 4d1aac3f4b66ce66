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
-----------------------------------------------------------------------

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
