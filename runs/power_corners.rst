Power at every corner
=====================

Runs pw0 (first session by hand, frozen chip, workload, typical corner), pw1
and pw3 (``make power-corners`` on the build of run c8 with the sources of
4fc0101, pw3 in an empty folder with the final scripts) and pw2 (the checks
on wrong inputs). pw3's tables equal pw1's to the last digit and stood in
*Kufstein-WDET integration*, section *Consumption*, up to release 1.5. The
tables there now come from pw5 on the layouts of release 1.6 (section
*Release 1.6 (run pw5)* below).

pw3 took 27 minutes: six netlist runs of the whole chip of 2.3 minutes each
on four threads, one of the whole workload run, and twenty power sessions of
35 seconds each on one thread. Every run of the bench passed on the RTL, and
the netlist runs reported no failure up to the end of their window::

  power: frozen workload netlist bench: 0 failures up to the window's end, 54485900 to 101113000 ps
  power: frozen dense netlist bench: 0 failures up to the window's end, 54782200 to 101409200 ps
  power: frozen workload typ: 613997 cell pins, 18408 of them on the ungated clock tree, 0 without activity from the simulation

Activity on nets, power on pins
-------------------------------

The simulator writes the activity of each net under its module's scope,
with no entry for the pins of the cells. The router's reader gives activity
to pins only, so pw0's first read annotated 362 pins, the top's ports, of
613,997. ``scripts/power_saif.py`` now writes each net's figures onto the
pins of the cells on it, from the netlists, and the session stops when a
connected pin has no activity from the simulation. pw2 read the net file
directly and stopped with 595,589 pins without activity, and the pin file of
``u_tap0`` against the top's netlist stopped on 572,891 connections without a
net.

Setting the activity of the registers' data pins one pin at a time, to
find what a clock pin costs, had not finished after 30 minutes and was
stopped. A second activity file with those pins held at their levels does
it in one read.

The densest case's first draw
-----------------------------

The first draw of ``tests/power`` failed the RTL bench with 462 failures,
mostly scores one code off, some with another class. The case builder's
reference split (``reference_channels`` in ``model/gen_cases.py``) gives one
channel 1,024 where the intensity is 255 and the random part 7 (a total of
2,047). The pin bus packs the low 10 bits, so the chip saw 0 in that channel
where the model had 1,024, and that pixel and its neighbours' windows
differed. A draw without training or dropped events failed at exactly those
pixels and the pixel after each (20 failures). The generator now stops at
254, and the case passes. The existing cases pass, so none of them reaches a
total of 2,047, but a new case with intensity 255 can.

Against the sign-off
--------------------

The whole workload run, read like the sign-off over all of its 113.3 us,
ties the figures to the sign-off's. The partition alone and in the chip
agree, and so do clock, logic and memories. The registers do not.

.. list-table:: Frozen chip, typical corner, workload (mW)
   :header-rows: 1

   * - Figure
     - Clock
     - Registers
     - Logic
     - Memories
     - Total
   * - sign-off, partition alone, whole run
     - 7.53
     - 16.85
     - 2.71
     - 2.70
     - 29.79
   * - pw3, partition alone, whole run
     - 7.63
     - 10.27
     - 2.70
     - 2.69
     - 23.29
   * - pw3, ``u_tap0`` in the chip, whole run
     - 7.63
     - 10.27
     - 2.73
     - 2.69
     - 23.32
   * - pw3, ``u_tap0`` in the chip, stream window
     - 8.74
     - 15.06
     - 6.58
     - 9.91
     - 40.28

Register by register, the sign-off's internal power less the router's is
about the router's clock-pin power of that register (median ratio 1.02 over
4,665 clocked registers). The same layout and activity read in the
sign-off's analysis tool gives a ``sg13g2_sdfrbpq_1`` on the ungated clock
5.83 uW, and the router 2.89 uW. The cell Liberty gives that clock pin seven
internal power groups with a condition and one without, of about equal
energy (0.0105 pJ a transition), and the sign-off's tool adds the group
without a condition to the one that holds. The tables take the router's
figure, which counts each transition once.

Release 1.6 (run pw5)
---------------------

Release 1.6 lays both levels out again from changed RTL, so the tables were
made again. Run pw5 is ``make -j4 power-corners`` into an empty folder on
the working build of commit c5db157, whose frozen layouts equal those of the
clean-clone runs c11 and c12 byte for byte, with the kit-update ECO of run
t2. The build makes no metal-only ECO, so pw5 covers the frozen and the
kit-update ECO chips only. Every run of the bench passed on the RTL with no
failure, and the four netlist runs reported none up to the end of their
window::

  power: frozen workload RTL bench: summary: 0 failures in the bench, 0 on the bus, 0 on the event port
  power: eco dense RTL bench: BENCH PASS
  power: frozen workload netlist bench: 0 failures up to the window's end, 56019100 to 102646200 ps
  power: eco dense netlist bench: 0 failures up to the window's end, 56419100 to 103046200 ps
  power: frozen workload typ: 617728 cell pins, 16366 of them on the ungated clock tree, 0 without activity from the simulation

.. list-table:: The chip's power (mW), pw4 (release 1.5) against pw5 (release 1.6)
   :header-rows: 1

   * - Figure
     - pw4
     - pw5
   * - frozen, workload, slow_1p08V_125C
     - 149.8
     - 147.94
   * - frozen, workload, typ_1p20V_25C
     - 179.8
     - 177.45
   * - frozen, workload, fast_1p32V_m40C
     - 222.3
     - 219.44
   * - highest: kit-update ECO, densest case, fast_1p32V_m40C
     - 332.5 (251.9 mA)
     - 329.83 (249.9 mA)

At the typical corner on the workload the partition falls from 40.20 to
39.45 mW, its clock from 8.72 to 7.87 mW, and the top alone rises from 18.98
to 19.64 mW. Each partition now holds 5,244 registers (5,241
before) and the top 4,276 (4,166). The sign-off's figure of the partition
fell from 29.79 to 29.01 mW, and its registers still count each scan
flip-flop's clock pin twice (16.80 mW against 10.22 mW here).

Not checked
-----------

The activity comes from runs without cell delays, so glitch power is not
counted, and no timed simulation was made to measure it. The estimate of
clock gating rests on the two cases and ideal gates per register. The
partition alone was run at the typical corner on the whole workload run
only. The top's power is not split by unit. During pw1 the case files of
``tests/power`` were written again with the same content, so make ran the
densest case of the frozen and kit-update chips again; the figures came out
the same to 0.01 mW. pw5's log has no times, so its run time is not
known, and the metal-only ECO is no longer covered.
