Repair of the top on the sign-off's corners
===========================================

Runs t1 (layout of d230258), r10 (layout of 78b44b1), t2 (whole sign-off of
the top on r10) and f10 (flat timing on r10).

What failed
-----------

The top's whole sign-off run t1 failed ``slack`` and ``electrical`` at the
slow corner, where the flow's last report had setup +0.509 ns and no
electrical violation::

  fail setup/func/slow_1p08V_125C: -0.157 ns, u_distributor.prev_delay1[12] to u_tap3/in_prev_right[12]
  fail slew/func/slow_1p08V_125C: 7 pins over; worst u_distributor.in_cur_right[26]$_DFF_P_/SCE 2.851 ns (at most 2.507)
  fail capacitance/func/slow_1p08V_125C: rebuffer6696/Y 341.5 fF, u_fifo.evt_data[12]$_DFF_PP_/Q 317.4 fF (at most 300)

The worst path ran from the distributor over 1.86 mm of one net, driven by a
``sg13g2_buf_2``, to ``u_tap3``: 0.459 pF, 1.89 ns slew at the far pin and
0.69 ns of wire delay at sign-off.

Diagnosis
---------

Three differences between the flow's timing and sign-off's, found by timing
the layout of t1 in one session with each set of parasitics:

1. Capacitance. The sign-off's SPEF files of t1 carry ``*C_UNIT 1.12 PF``
   at the slow corner and ``0.88 PF`` at the fast one, on one nominal
   extraction; the flow timed nominal capacitance at both.
2. Resistance. The platform's RC script (``set_layer_rc``) writes its
   estimation resistances into the technology layers, and the extractor reads
   them from there: vias of 2 ohm against the technology LEF's 20, and other
   per-square values on Metal1 to Metal5. Sign-off reads the layout from its
   DEF and LEF afresh and so extracts with the LEF's values. On the worst net
   the flow's extraction gave 1,035 ohm and the sign-off's 3,075 ohm, for the
   same 1,859 um of wire.
3. Scan controls. The func and shift constraints hold ``scan_en`` and
   ``scan_mode`` by case analysis; the timer then gives their nets no slew
   and repair never sees them, while sign-off judges those nets' slew. All
   seven slew pins of t1 were scan-enable pins of one net driven by a
   ``sg13g2_buf_1`` over 1.2 mm (427 fF).

.. list-table:: The layout of t1 timed in one session (slow-corner setup, fast-corner hold, ns)
   :header-rows: 1

   * - Parasitics
     - Setup
     - Hold
   * - flow's extraction (platform resistances, nominal capacitance)
     - +0.508
     - +0.137
   * - the same, capacitance x 1.12 slow and x 0.88 fast
     - -0.013
     - not judged
   * - technology LEF's resistances, capacitance x 1.12 / x 0.88
     - -0.148
     - +0.117
   * - sign-off's own SPEF files of t1
     - -0.157
     - +0.088
   * - sign-off (one corner a session)
     - -0.157
     - +0.055

The third row is within 9 ps of sign-off's setup. Its hold reads 62 ps better
than sign-off's: 29 ps between the two sets of parasitics and 33 ps between a
session with both corners loaded and sign-off's one corner a session. The
hold margin of 0.1 ns is larger than that gap; on r10 the flow and sign-off
both read +0.139 ns.

Fix
---

``scripts/extraction.tcl`` restores the technology LEF's resistances,
extracts once with the kit's rules and writes each corner's SPEF with its
capacitance scale. The top's routed repair stage (``flow/wdet_top/eco.tcl``)
reads those parasitics, frees the scan controls of case analysis for the
electrical repair and its report, repairs slew and capacitance (margin 15%),
setup (margin 0.1 ns) and hold (margin 0.1 ns), legalizes, destroys the wires
of every net whose pins were added, removed or moved, and routes those again.
A round that leaves a violation is followed by one with a 10% wider
electrical margin, three rounds at most. The final stage reports the same
corners, with the constraints read again after the parasitics, since the port
budgets count from the registers' mean clock arrival. The flat timing and
flat clock checks read both levels' final layouts extracted the same way.

The partition's flow still times the nominal extraction with the platform's
resistances; its whole sign-off passed (run s3, setup +0.221 ns, hold
+0.078 ns), and the flat check f10 times its wires at the sign-off's corners.

Figures after the fix
---------------------

.. list-table:: Top, routed repair of run r10 (flow's figures on the sign-off's corners, ns)
   :header-rows: 1

   * - Step
     - Setup, slow
     - Hold, fast
     - Electrical violations
     - Nets routed again
   * - routed, before the repair
     - -0.147
     - -0.112
     - 12
     -
   * - round 1 (margin 15%)
     - +0.161
     - +0.140
     - 1 (310 fF on ``rebuffer2207/X``)
     - 1,420
   * - round 2 (margin 25%)
     - +0.121
     - +0.138
     - 1
     - 568
   * - round 3 (margin 35%)
     - +0.154
     - +0.139
     - 0
     - 1,149
   * - final report
     - +0.153
     - +0.139
     - not reported
     -

The rounds added 1,133 cells to the top (16,598 to 17,731 without fill) and
left no router violation. Sign-off's ``slack``, ``electrical`` and ``clocks``
groups on r10 (``--only``, before the whole run t2): all passed, setup
+0.214 ns, hold +0.139 ns.

Flat timing f10 (own check, both levels' final layouts at the sign-off's
corners): setup +0.195 ns at the slow corner, hold +0.082 ns at the fast
corner, both modes, no negative slack; before the fix (f8, nominal
extraction) it read +0.288 ns and +0.039 ns.

From a clean checkout (run c1)
------------------------------

``make signoff`` in a fresh clone of commit 63f4712, with its build folder
inside the clone and an empty HOME, rebuilt both levels from the sources and
ran the sign-off command on each: the partition gave SIGNOFF PASS with the
figures of s3, and the top passed 29 checks with t2's figures (setup
+0.21389 ns, hold +0.13894 ns, the same cell area, wire length and power) and
failed ``record``, since that commit's ``runs/signoff.csv`` had no row for the
top yet (they came in 9ff30b8). After updating the clone to 9ff30b8, the
top's ``slack``, ``size`` and ``record`` groups passed (record 5 of 5).

make then stopped before the own checks; they were run in the same clone:
scan shift (4 partition chains, and 20 at the top with the partitions' inside, 0 wrong), the four-state run (0 unknown control
outputs), flat timing f10's figures (setup +0.195, hold +0.082 ns),
utilization (the top's listed miss, 34.8%), clock skew, TopMetal2 spacing,
and the kit trial, which failed because the derived kit may not lie inside
the checkout. Two fixes followed: make signoff runs every part whatever an
earlier one gave (d8bf81c), and the derived kit goes outside a checkout whose
build folder lies inside it (6b116da), after which the kit trial ran (k2).

Run c2 then ran the whole ``make signoff`` in a fresh clone of adf5cd6 (build
folder inside the clone, empty HOME, 102.8 minutes): SIGNOFF PASS for the
partition (28 checks) and the top (30 checks, DRC with the extra rules), both
with the figures of s3 and t2; scan shift 4 and 20 chains with 0 wrong; the
four-state run with 0 unknown control outputs; flat timing with no negative
slack in either mode at either corner; clock skew, TopMetal2 spacing and the
kit trial (k2's figures) ran. The only failing part was utilization (the top's
34.8%, listed in ``signoff/pending``), so the target exits non-zero.
