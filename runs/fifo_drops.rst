Drops at the full event FIFO
============================

Bit 18 of ``FIFO_DROPS`` needs 2^18 drops at the full event FIFO, and the
longest case of the testbench holds 32,768 cycles, so a mutant that held the
bit stuck survived every draw that picked it. The bench has its twelve
runs, so ``fifo_full`` now goes on after its case's checks with generated
lines that drop at the full FIFO until the count passes 2^18. The runs below
are on commit 4fc0101 with the changed bench, against c8's build of release
1.4.

Generated lines
---------------

After the case the bench writes the band entries of ``config_traffic``,
``FLAT`` at 0xFF, ``TRAIN`` at 0 and every ``THRESH`` at 0, then ``CLEAR``,
and streams 256 lines with ``evt_ready`` held low. Every pixel of every tap
has a difference of 1 to 7 in both channels, so each tap raises an event in
every cycle of a line, and the merger sends one event a cycle. Its queues
hold 32 events at a line's end, which carries that rate through the 14- and
15-cycle gaps. The FIFO stores the first 256 and drops every later one.

The bench steps a model of the four merger queues beside the stream, with
the rules of *Kufstein-WDET interface*, section *Event record*: the lowest
head leaves, an arrival that finds its queue holding 8 events at the start
of the cycle is dropped, and the next event queued in that tap carries flag
bit 4. The model gives every count and the 256 events that the FIFO holds.

.. list-table::
   :header-rows: 1

   * - Figure
     - Model
     - Read after the stream
   * - events raised by the taps
     - 1,048,576
     -
   * - events out of the merger
     - 265,871
     -
   * - ``MERGE_DROPS``
     - 782,705
     - 782,705
   * - ``EVENTS``
     - 256
     - 256
   * - ``FIFO_DROPS``
     - 265,615
     - 0x00040D8F (265,615)
   * - ``LINES``
     - 256
     - 256

The five counters are also read in traffic, once the model's count of FIFO
drops passes 2^18 minus 2,048 and once it passes 2^18 plus 1,024. Each read
must lie between the model's count at the read's start, 200 cycles earlier,
and its count at the read's end, and bit 18 of ``FIFO_DROPS`` must be clear
in the first read and set in the second. With ``+seed=1`` the two windows
were 259,992 to 260,208 and 263,016 to 263,232. After the exact reads a
second ``CLEAR`` must give 0 in all five, and the 256 events, taken with
``evt_ready`` high, must be the model's first 256 departures, every field
and flag compared.

The watchdog of ``fifo_full`` is the bench's 2,000 us plus the generated
lines' length at the run's period (1,970 us at 7.407 ns); the run ends at
2,068.8 us.

Metal-only ECO
--------------

The case's drops leave a drop mark, which ``CLEAR`` keeps, so on the
metal-only ECO's sources the first event that the generated lines store
carries flag bit 5, and on the base it does not. The bench does not judge
that one bit of that one event. It was built from this tree's ``tb/`` with
c8's patched RTL (``build/meco/rtl``) and run by hand on the patched cases
(``+cases=build/meco/tests/cases``): ``BENCH PASS``. With that bit judged
the same build fails once::

    event 0 of the full FIFO: got line 2 column 0 score 0x0014 class 0x00 region 0 flags 0x20,
    expected line 2 column 0 score 0x0014 class 0x00 region 0 flags 0x00

Planted mutants
---------------

In run fd1 the counter register of ``FIFO_DROPS`` in ``wdet_top_settings`` was changed
by hand in a copy of the RTL outside the repository, so that every reader
sees bit 18 of its output stuck. The bench was built on each copy and run
as ``+test=fifo_full``, with the simulator's error limit raised so that the
run goes on after the first failure.

.. list-table::
   :header-rows: 1

   * - RTL
     - Verdict
     - Failures
     - First failure
   * - as in ``rtl/``
     - ``BENCH PASS``
     - 0
     -
   * - bit 18 stuck at 0
     - ``BENCH FAIL``
     - 3
     - ``FIFO_DROPS 0x00000422 in traffic, bit 18 should be 1``, then the
       window of that read and ``FIFO_DROPS after the flood: 0x988 reads
       0x00000d8f, expected 0x00040d8f``
   * - bit 18 stuck at 1
     - ``BENCH FAIL``
     - 8
     - the case's own check, ``after streaming: 0x988 reads 0x000400f4,
       expected 0x000000f4``, then every read of ``FIFO_DROPS`` after it

Stuck at 1 was caught by the case before the change too. Stuck at 0 is
caught only by the generated lines.

Cost
----

The column c8 gives c8's sign-off of the top and the partition. The column
before gives the same groups on commit 4fc0101 as committed, run with
``-j 4`` on this machine like the runs after the change. The simulator ran
``fifo_full`` at 219 us of simulated time per second in the sign-off's
build.

.. list-table::
   :header-rows: 1

   * - Figure
     - c8
     - Before, ``-j 4``
     - After, ``-j 4``
   * - ``fifo_full`` simulated
     - 85.2 us
     - 85.2 us
     - 2,068.8 us
   * - ``fifo_full`` in ``bench``, wall
     - 0.78 s
     - 0.40 s
     - 9.55 to 10.07 s
   * - twelve runs in ``bench``, CPU together
     - 9.1 s
     - 8.7 s
     - 18.0 to 20.0 s
   * - top ``gatesim``, one start of ``fifo_full``
     - 0.46 to 0.91 s
     - 0.47 to 0.51 s
     - 12.4 to 14.9 s
   * - top ``gatesim`` group
     - 245.1 s
     - 102 s
     - 145 s
   * - partition ``gatesim``, one start of ``fifo_full``
     - 1.04 to 1.40 s
     - 0.97 to 1.00 s
     - 23.9 to 26.4 s
   * - partition ``gatesim`` group
     - 261.9 s
     - 205 s
     - 265 s
   * - top ``coverage``
     - 154.6 s
     - 84 s
     - 104.1 s
   * - top ``mutants``
     - 819.1 s
     - 675 s
     - 791.0 s

At ``-j 4`` the generated lines add 43 s to the top's gatesim group, 60 s
to the partition's, and 116 s to the top's mutants. There the nine mutants
that no run fails (five survivors, two proved equivalent, two set aside)
each ran ``fifo_full`` in full, in 23.5 to 26.3 s. The twelve runs together
stay under the bench's 40 s.

Commands of runs fd2, from the project's root and each with its own ``--out``::

    signoff run signoff/wdet_top.toml --only design,bench,gatesim -j 4
    signoff run signoff/wdet_tap.toml --only design,bench,gatesim -j 4
    signoff run signoff/wdet_top.toml --only design,bench,coverage,mutants -j 4

Each passed: top gatesim 24 of 24 items, partition gatesim 24 of 24, and
mutants with 27 of 30 caught (2 proved equivalent, 2 set aside) and 18 of
20 in control logic, the same survivors as c8. The mutants' draw, which
follows the RTL, did not pick bit 18 of ``FIFO_DROPS``, so the planted
mutants above are the only evidence for it. Mutants 6 and 99 were caught
by other runs than in c8 (``config_traffic`` instead of ``fifo_full``,
``bypass`` instead of ``saturate``). Coverage is unchanged at
99.795% of lines and 95.402% of branches.

Not checked
-----------

The sign-off of ``signoff/wdet_top_meco.toml`` reads the bench from
``build/meco/tb``, which ``make meco-sources`` copies from ``tb/``. In fd2
that copy was not made again, and only ``fifo_full`` ran on the patched RTL,
by hand as above. With the bench of commit 1533a85, which also holds the
class-write passes of ``queues``, ``make meco-sources`` and the groups
design and bench of ``wdet_top_meco`` passed all twelve runs (run fd3).
``EVENTS``, ``FRAMING`` and
``LINES`` still stay below 2^16, and no counter reaches its stop at
0xFFFFFFFF.
