Frozen partition on the updated kit
===================================

The partition's routed and filled database of commit fda6c96 (layout of
25 December 2026, the partition unchanged since 6cdb66d) was timed on the derived kit before any ECO, to measure how
much of its slack the kit update takes. ``make kit-trial`` derives the kit,
checks it against the installed one and times the partition in four sessions,
each with both corners (slow and fast) and both modes (``func`` and
``shift``), propagated clocks and parasitics extracted as the final stage
extracts them, with one rule set for both corners. It took about 25 s on
four threads.

The derived Liberty files lack the banned cells, while the frozen netlist still
holds them. Each corner therefore reads the derived library and, beside it, a
copy of the installed file that it was derived from with only the banned cells
left in. Every other cell of the derived library is a copy of the installed
one, so this is the same as timing on that installed file, and a separate
session on it gave the same figures. The derived wire values are the
extraction rules with coupling and fringe capacitance on Metal1 to Metal5
raised by 12%, and the layer RC for estimates raised alike. Resistance is
unchanged.

Before and after
----------------

All setup and hold TNS figures are 0 in every case. Slack lost is the
slack before less the slack after.

.. list-table:: Worst slack (ns), installed kit against derived libraries and wire values
   :header-rows: 1

   * - Mode, corner
     - Setup before
     - Setup after
     - Setup lost
     - Hold before
     - Hold after
     - Hold lost
   * - func, slow
     - 0.537
     - 0.415
     - 0.122
     - 0.140
     - 0.175
     - -0.035
   * - func, fast
     - 2.037
     - 1.994
     - 0.043
     - 0.062
     - 0.079
     - -0.017
   * - shift, slow
     - 27.114
     - 27.016
     - 0.098
     - 0.140
     - 0.175
     - -0.035
   * - shift, fast
     - 28.096
     - 28.053
     - 0.043
     - 0.062
     - 0.079
     - -0.017

The figures before match the final stage's own report exactly. With the
derived libraries alone (installed wire values) every figure is unchanged,
since the derived files are the installed ones less the banned cells. The
whole loss comes from the 12% capacitance: 0.122 ns of setup at the slow
corner, while hold gains 0.017 to 0.035 ns. The ECO therefore starts with
0.415 ns of setup margin at the slow corner before the banned flip-flops are
swapped.

A first trial derived the libraries from the PDK's own cell files (revision
0.1.4), while the flow and sign-off read the flow platform's copies (revision
0.1.3). Revision 0.1.4 gives most input pins a capacitance range where 0.1.3
gives one value, and that alone cost 0.338 ns of setup (0.072 ns left). The
derivation now starts from the platform's files, which the layout and the
sign-off read, and the figures above are from that run.

Banned instances
----------------

Every banned instance is a ``sg13g2_sdfrbpq_1``. The layout flow's
``DONT_USE_CELLS`` already keeps the two short delay cells out, and the 90
delay cells of the partition and 501 of the top are ``sg13g2_dlygate4sd3_1``,
which stays. The counts come from the masters of the routed database and of
the final netlists (the top's of commit fda6c96, whose partition is the one
timed here), and agree with the final DEF files.

.. list-table::
   :header-rows: 1

   * - Master
     - Partition (each)
     - Top's own cells
     - Chip (four partitions and the top)
   * - ``sg13g2_sdfrbpq_1``
     - 4,952
     - 3,382
     - 23,190
   * - ``sg13g2_sdfrbp_1``, ``sg13g2_sdfbbp_1``
     - 0
     - 0
     - 0
   * - ``sg13g2_dlygate4sd1_1``, ``sg13g2_dlygate4sd2_1``
     - 0
     - 0
     - 0

That is 4,952 of the partition's 5,115 scan flip-flops. The drive-2 twin
``sg13g2_sdfrbpq_2`` is one site wider (17.28 um against 16.8 um), about
9,000 um2 more in each partition if every one is swapped.

Not checked
-----------

The swap to the drive-2 twins and its timing were not tried, and the top was
not timed on the derived kit (its banned cells were only counted), since that
needs the partition's views on the derived kit. Sign-off extracts the slow
corner with maximum and the fast corner with minimum RC, while this trial used
the flow's single rule set at both, so sign-off's figures will differ. The
typical corner was not timed. The derived technology LEF and cell LEF were not
read, because the database keeps its own technology and extraction takes the
capacitance from the rules alone. The memories' Liberty is unchanged by the
kit update.

Run k2: the frozen layout, from a clean checkout
------------------------------------------------

``make kit-trial`` in a clean checkout at commit 9ff30b8 with the derived
kit's folder moved out of the checkout (commit 6b116da), on the partition's
layout of e4a5747 (the one signed off in s3) and the top's of 78b44b1. Same
derivation and same timing as k1 (the flow's nominal extraction at both
corners, the platform's estimation resistances).

.. list-table:: Partition, k2 (ns)
   :header-rows: 1

   * - Case
     - Setup, slow
     - Lost
     - Hold, fast
   * - installed kit
     - +0.288
     -
     - +0.072
   * - derived wire values, installed libraries
     - +0.165
     - 0.123
     - +0.084
   * - derived libraries, installed wire values
     - +0.288
     - 0.000
     - +0.072
   * - derived libraries and wire values
     - +0.165
     - 0.123
     - +0.084

Banned instances: 5,020 ``sg13g2_sdfrbpq_1`` in the partition (final layout
and netlist alike) and 3,317 in the top's final netlist; none of the other
banned cells. The partition loses 0.123 ns to the 12% capacitance on this
layout, as k1 did on the older one. Its sign-off slack at maximum RC is
+0.221 ns (s3); the derived kit's slack at sign-off's corners was not timed;
0.221 less the 0.123 ns lost here gives about +0.10 ns before the ECO, an
estimate and not a run.
