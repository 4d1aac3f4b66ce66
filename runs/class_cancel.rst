Class writes beside pending updates
===================================

The mutation check of release 1.2 (run c6, the same in c7 and c8) left two
mutants of the loop's update cancelling alive. At the partition the compare
``cfg_class == class_id[stage]`` was inverted for one stage (survivor 107),
and at the top bit 4 of ``u_tap1``'s stage 10 was stuck at 0 in the same
compare (survivor 7). No bench run committed a class write while updates of
another class were pending, and none showed a stale update of the written
class.

The ``queues`` run now goes on with the ``cancel`` case after its own work
(*Top-level testbench*, section *Class traffic beside training*). Its 40 passes
each commit one class write in tap 1 while the written class and another
class train there 17 cycles apart, with a training phase that moves by one
cycle every second pass. The model gained a class write at a given request
cycle, with the wait for a free write-back slot and the cancelling of the
written class's pending updates, and the generator lists the outcome for
every request cycle from 16 before to 64 after the bench's write. The RTL
matched one candidate in every pass. In the passes whose outcome fixes the
request cycle (0, 1, 33 to 35 and 37), the request reached the loop 2 or 3
stream cycles before the cycle in which the bench starts the ``HI`` write.

Mutants planted by hand
-----------------------

In run cc1 the mutants were planted in copies of ``rtl/`` outside the repository and
the bench was built from them as the testbench manual gives it. The
``queues`` run was made with seed 1, and for the last two rows also with
seeds 2 to 7, which all failed as well.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``queues`` run
     - ``cancel`` passes matched
   * - as committed
     - ``BENCH PASS``
     - 40 of 40, also with seeds 2 to 7
   * - compare inverted at every stage and in every tap
     - ``BENCH FAIL``, 472 failures, the first in the ``queues`` case
     - 0 of 40
   * - compare inverted at stage 8 in every tap
     - ``BENCH FAIL``, 4 failures
     - 36 of 40 (fails passes 10, 11, 16 and 17)
   * - bit 4 of stage 10 stuck at 0 in tap 1 alone
     - ``BENCH FAIL``, 2 failures
     - 38 of 40 (fails passes 8 and 11)

The sign-off draws its partition mutant at one stage. Its runs show it
failing in pass 10 with the same reads as the stage 8 copy above. The first
lines of the stuck-bit run::

    cancel pass 8: 24 events and class reads 0x00491548fe9c05e2, 0x000b0fb3feb604a9 match no commit cycle of the model
    cancel pass 11: 24 events and class reads 0x000c0fb0fe2304b8, 0x000c0ef401580441 match no commit cycle of the model

Pass 8 writes class 0x20 and loses the pending update of class 0x30, and
pass 11 writes class 0x50 and keeps its stale pending update.

Sign-off
--------

In runs cc2 the groups design, bench, coverage and mutants were run on both levels
from the working tree (``signoff run signoff/wdet_top.toml --only
design,bench,coverage,mutants``, and the same for ``wdet_tap.toml``), on
five cores, twice: once before a declaration in the bench was moved ahead
of its first use, and once after. Both levels passed both times with the
same verdict for every mutant.

.. list-table::
   :header-rows: 1

   * - Level
     - Mutants, all (c8)
     - Mutants, all (now)
     - Control (c8)
     - Control (now)
     - Survivors now
   * - partition
     - 27 of 30
     - 27 of 30
     - 17 of 20
     - 18 of 20
     - 11, 27, 30, 94, 101
   * - top
     - 27 of 30
     - 28 of 30
     - 18 of 20
     - 18 of 20
     - 10, 22, 91, 107

Partition survivor 107 and top survivor 7 are caught by ``test=queues``.
The other survivors are those of run c8, and the testbench manual lists
each of them.

The mutants group took 560 s at the top and 169 s at the partition in the
second pair of runs. The twelve runs took 11.3 s and 13.0 s of simulator
time together in the top's two bench groups (13.0 s in run c8), of which
``queues`` took 1.5 s and 1.6 s (0.4 s in c8): it now simulates 302 us
instead of 52 us. The machine was shared, so these times vary by about 15%
between runs.

The model checks (``python3 model/test_model.py``) pass, 25 of 25. Run with
``--break keep_own`` and with ``--break cancel_other`` the class write
checks and the ``cancel`` case's files fail, as they must. Every other case
file is unchanged by the generator.

Not checked
-----------

The gate-level simulation group was not run, so the added 250 us of the
``queues`` run was not timed on the netlists. The four-state simulator was
not run on the changed bench.
