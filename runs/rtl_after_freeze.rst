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
