Setup margin of the frozen chip, release 1.2 against release 1.3
================================================================

From release 1.2 to release 1.3 the frozen chip's flat setup slack at the slow
corner fell from +0.347 to +0.098 ns, and the top's sign-off slack from +0.419
to +0.215 ns. Runs mg1 to mg7 read the layouts of both releases and some trial
layouts of the top, all of them the frozen design on the installed kit, at the
slow corner and in the functional mode. Release 1.2 is the rebuild r12 of
03a2f37 by ``make layout``, whose top sign-off gives c6's figures (+0.419 ns
setup, +0.138 ns hold). Release 1.3 is the build of run c8, whose final DEF
and GDS equal c7's, the release 1.3 build of 8bbf3f1.

The paths were read in layout sessions of ``scripts/margin_paths.tcl``. It
times the top either with the partitions' routed netlists and parasitics
under their instances, as ``make flat-timing`` does, or from the top's final
DEF with the partitions' timing views, as sign-off does. It reads the
functional constraints and counts port budgets from the top's own
registers. For each of the worst paths it writes the slack, the cell and wire
delay of the data path from the launching register's clock pin, the launch
and capture clock arrivals, the common-path credit, the check time and the
places of the path's cells in the top's final DEF. It takes its inputs from
the environment: ``MARGIN_LEF``, ``MARGIN_LIBERTY``, ``MARGIN_DEF`` (empty for
flat timing) or ``MARGIN_NETLISTS`` with ``MARGIN_TOP``, ``MARGIN_PARTITIONS``,
``MARGIN_TOP_SPEF``, ``MARGIN_PARTITION_SPEF``, ``MARGIN_SDC``,
``MARGIN_PLACEMENT`` (the top's final DEF), ``MARGIN_PATHS`` (the count),
``MARGIN_AGAIN`` (startpoints and endpoints to time again) and
``MARGIN_REPORT``.
``scripts/margin_extraction.tcl`` extracts a final DEF with
``scripts/extraction.tcl``, as the flat check's parasitics are made.

Figures
-------

.. list-table:: Worst setup slack at the slow corner, functional mode (ns)
   :header-rows: 1

   * - Timing
     - Release 1.2
     - Release 1.3
   * - flat check, whole chip (mg1, c8)
     - +0.347
     - +0.098
   * - flat check, between the top's registers
     - +0.472
     - +0.098
   * - top's sign-off (mg2, c8)
     - +0.419
     - +0.215
   * - top through the views, between the top's registers (mg4, mg3)
     - +0.487
     - +0.214

The two releases' worst paths are not the same paths. In release 1.2 both
figures were port paths. The flat check's was a scan chain from
``u_tap3`` (``u_tap3/scan_out[2]``) to ``scan_out[14]``, and the sign-off's was
``evt_ready`` to the low output stage's ``head``, which release 1.3's layout
margins took to +1.749 ns. In release 1.3 both figures are one path between
the top's own registers, ``u_capture.group_index[3]`` to
``u_distributor.stage_region[9]``, which had +1.504 ns in release 1.2.

Worst paths
-----------

Slacks, delays and arrivals are in ns. Cells and wires are the data path
from the launching register's clock pin. Launch and capture are the clock
arrivals at the two registers, late for the launch and early for the
capture. At a partition's pin the view's arc holds the partition's tree and
logic, so the launch there is the arrival at the partition's clock pin, and
at a port the launch holds the port's budget. The top's own timing reads the
sign-off's parasitics, and its first slack column is the sign-off's own
figure for that endpoint.

.. list-table:: Release 1.2, flat (run mg4)
   :header-rows: 1

   * - Startpoint
     - Endpoint
     - Slack
     - Cells
     - Wires
     - Launch
     - Capture
   * - ``u_tap3/u_loop.u_update.t4[2][4]``
     - ``scan_out[14]``
     - +0.347
     - 4.407
     - 1.331
     - 2.521
     - port
   * - ``u_tap1/u_loop.u_score.u_p00_d0.partial[0][0]``
     - ``u_tap1/u_loop.u_score.stage4_gs0[3]``
     - +0.402
     - 6.318
     - 0.021
     - 2.292
     - 2.094
   * - ``u_tap0/u_loop.u_score.u_p00_d0.partial[0][0]``
     - ``u_tap0/u_loop.u_score.stage4_gs0[3]``
     - +0.402
     - 6.318
     - 0.021
     - 2.470
     - 2.255
   * - ``u_tap2/u_loop.u_score.u_p00_d0.partial[0][0]``
     - ``u_tap2/u_loop.u_score.stage4_gs0[3]``
     - +0.402
     - 6.318
     - 0.021
     - 2.397
     - 2.189
   * - ``u_tap3/u_loop.u_score.u_p00_d0.partial[0][0]``
     - ``u_tap3/u_loop.u_score.stage4_gs0[3]``
     - +0.402
     - 6.318
     - 0.021
     - 2.472
     - 2.257

The flat rows of release 1.2 after the first are paths inside the
partitions, which the partition's sign-off times at +0.501 ns or more. The
flat check reads them on the router's extraction, which the next section
compares for the top.

.. list-table:: Release 1.2, the top through the views (run mg4)
   :header-rows: 1

   * - Startpoint
     - Endpoint
     - Sign-off
     - Slack
     - Cells
     - Wires
     - Launch
     - Capture
   * - ``evt_ready``
     - ``u_fifo.u_output_low.head``
     - +0.419
     - +0.418
     - 2.667
     - 0.202
     - port
     - 2.285
   * - ``cfg_station_gen[3].u_station.selected``
     - ``u_loader_pix.answer_data[13]``
     - +0.487
     - +0.487
     - 6.157
     - 0.145
     - 2.642
     - 2.396
   * - ``u_distributor.prev_delay2[54]``
     - ``u_tap3/in_prev_right[6]``
     - +0.512
     - +0.510
     - 4.646
     - 0.462
     - 2.543
     - 0.629
   * - ``u_tap0/event_line_tag[0]``
     - ``u_merger.g_queue[0].g_word[3].word[45]``
     - +0.540
     - +0.539
     - 7.420
     - 0.514
     - 0.692
     - 2.312
   * - ``u_tap3/cfg_rdata[1]``
     - ``u_loader_pix.answer_data[1]``
     - +0.544
     - +0.546
     - 7.735
     - 0.269
     - 0.695
     - 2.368

.. list-table:: Release 1.3, flat (run mg3)
   :header-rows: 1

   * - Startpoint
     - Endpoint
     - Slack
     - Cells
     - Wires
     - Launch
     - Capture
   * - ``u_capture.group_index[3]``
     - ``u_distributor.stage_region[9]``
     - +0.098
     - 6.240
     - 0.076
     - 2.908
     - 2.628
   * - ``u_merger.g_queue[3].g_word[0].word[35]``
     - ``u_merger.out_event[35]``
     - +0.146
     - 6.314
     - 0.148
     - 2.867
     - 2.550
   * - ``u_capture.group_index[2]``
     - ``u_distributor.stage_region[10]``
     - +0.160
     - 6.023
     - 0.275
     - 2.887
     - 2.585
   * - ``u_fifo.write_pointer[5]``
     - ``u_fifo.high_memory.memory/A_MEN``
     - +0.233
     - 4.314
     - 1.311
     - 2.879
     - 1.933
   * - ``u_capture.group_ref[1]``
     - ``u_distributor.in_cur_right[31]``
     - +0.364
     - 5.801
     - 0.370
     - 2.888
     - 2.572

.. list-table:: Release 1.3, the top through the views (run mg3)
   :header-rows: 1

   * - Startpoint
     - Endpoint
     - Sign-off
     - Slack
     - Cells
     - Wires
     - Launch
     - Capture
   * - ``u_capture.group_index[3]``
     - ``u_distributor.stage_region[9]``
     - +0.215
     - +0.214
     - 6.163
     - 0.080
     - 2.756
     - 2.529
   * - ``u_merger.g_queue[3].g_word[0].word[35]``
     - ``u_merger.out_event[35]``
     - +0.235
     - +0.235
     - 6.233
     - 0.152
     - 2.736
     - 2.440
   * - ``u_capture.group_index[2]``
     - ``u_distributor.stage_region[10]``
     - +0.241
     - +0.240
     - 5.946
     - 0.280
     - 2.773
     - 2.488
   * - ``u_fifo.write_pointer[5]``
     - ``u_fifo.high_memory.memory/A_MEN``
     - +0.285
     - +0.280
     - 4.271
     - 1.304
     - 2.765
     - 1.821
   * - ``u_capture.group_ref[1]``
     - ``u_distributor.in_cur_right[31]``
     - +0.470
     - +0.469
     - 5.732
     - 0.379
     - 2.718
     - 2.450

Flat timing against the top's own
---------------------------------

On release 1.3's layouts the flat check and the top's timing through the
views give the same figures to the picosecond once they read the same top
parasitics (mg3). What differs is the extraction. The flat check reads the
router's extraction of each level's final database, and sign-off reads
OpenROAD's extraction of the final DEF.

.. list-table:: Release 1.3's top, slow corner (mg3)
   :header-rows: 1

   * - Timing
     - Top parasitics
     - Worst path between the top's registers
     - Mean ``pix_clk`` arrival at the top's 3,985 registers
     - Spread
   * - flat, partitions' netlists and parasitics
     - the router's extraction
     - +0.098
     - 2.724
     - 0.394
   * - partitions' views
     - the router's extraction
     - +0.098
     - 2.724
     - 0.394
   * - partitions' views
     - sign-off's extraction
     - +0.214
     - 2.602
     - 0.374

Arrivals are midway between the early and the late arrival, and the
sign-off's own reference for the mean is 2.601 ns. The project's
``scripts/flat_timing.tcl`` run through the views on the flat check's
parasitics gives the flat figures too: +0.098 ns between the top's
registers, +0.596 ns across partition pins, +0.920 ns to ports and +0.750 ns
from ports.

The partition's view does not understate what the top's tree drives. Its
``pix_clk`` pin carries 15.617 fF at the slow corner, and the partition's own
clock input is 7.456 fF of wire (6.657 fF extracted, times 1.12) and the
8.160 fF input of its root ``sg13g2_buf_8``, together 15.616 fF. The typical
and fast views (15.366 and 15.218 fF) match in the same way. The leaf
inverter that drives ``u_tap0/pix_clk`` sees 74.76 fF both ways, and the clock
reaches the pin at 0.6915 and 0.7642 ns (early and late) flat, against
0.6900 and 0.7627 ns through the view, both on the router's extraction.
The views' own clock latency lies in their arcs, and the paths across
partition pins read +0.596 ns both ways.
Both timings read ``constraints/wdet_top.func.sdc``, with its 5% derates and
0.222 ns of setup uncertainty. The layout margins are read by the layout
steps alone.

The router's extraction gives more capacitance, most of all on the clock
tree. Run mg5 extracted c8's final top DEF with the same script, rules and
layer resistances in both tools. OpenROAD's result equals the sign-off's
parasitics after the header, and the router's equals the flat check's in
every net's total.

.. list-table:: Run mg5, c8's top, before the slow corner's scale of 1.12
   :header-rows: 1

   * - Nets
     - Router (pF)
     - OpenROAD (pF)
     - Difference
   * - 852 clock nets
     - 18.996
     - 17.837
     - +6.5%
   * - 19,103 other nets
     - 520.580
     - 512.713
     - +1.5%
   * - ``clknet_4_0_0_pix_clk``
     - 0.288
     - 0.195
     - +48%

Resistance agrees within 0.5%. The tree's arrivals part from the second
level on (+0.047 ns at ``clkbuf_4_0_0_pix_clk``) and reach +0.121 ns on
average at the 566 leaf buffers, +0.164 ns at most. On the worst path that
costs 0.042 ns of clock skew (launch +0.152, capture +0.100 and common-path
credit +0.010 ns) and 0.073 ns of data path, 0.116 ns in all.

Port budgets differ between the two timers as well. On release 1.2's layout
with the sign-off's parasitics and the same constraints, the router's timer
reads ``scan_out[14]`` at +0.362 ns. It captures at the early arrival of
``u_capture.ref_pin[44]`` (2.311 ns). An OpenROAD session reads +0.579 ns,
as sign-off does, capturing at the late arrival of
``u_merger.g_queue[1].g_word[0].word[12]`` (2.555 ns). The flat check runs in
the router's session, so release 1.2's flat figure of +0.347 ns stands on
this path, 0.23 ns lower than sign-off's reading of it.

What moved the top's paths
--------------------------

Release 1.3's worst path lost 1.290 ns against release 1.2's layout of the
same registers (mg6, sign-off's parasitics). The region index is 16 ten-bit
compares of ``group_index`` against the column boundaries and a priority
choice over them. Its logic stayed in the strip's middle at x = 990 to
1,330 um, while both registers moved east, and the endpoint now stands
346 um from the gate that drives it.

.. list-table:: ``u_capture.group_index[3]`` to ``u_distributor.stage_region[9]`` (mg6, mg3)
   :header-rows: 1

   * - Item
     - Release 1.2
     - Release 1.3
   * - slack (ns)
     - +1.504
     - +0.214
   * - cells, wires (ns)
     - 5.013, 0.044
     - 6.163, 0.080
   * - launch, capture, common-path credit (ns)
     - 2.573, 2.268, 0.151
     - 2.756, 2.529, 0.131
   * - setup time (ns)
     - 0.469
     - 0.632
   * - stages, path length between cells
     - 24, 900 um
     - 23, 1,167 um
   * - startpoint at (um)
     - (1316, 49)
     - (1530, 26)
   * - endpoint at (um)
     - (1419, 98)
     - (1680, 113)
   * - last gate
     - ``sg13g2_o21ai_1``, 44 fF, 0.454 ns
     - ``sg13g2_o21ai_1``, 109 fF, 1.308 ns, 1.64 ns slew
   * - fanout of ``group_index[3]``
     - ``buf_1`` to ``buf_4`` and an ``inv_4``
     - ``buf_1``, ``buf_2``, ``inv_1`` and ``inv_2``

The last gate alone takes 0.854 ns more and raises the endpoint's setup time
by 0.163 ns. The other four worst paths of release 1.3 lost 0.70 to 1.02 ns,
each to a register placed far from its logic or to a slower structure.
``u_fifo.write_pointer[5]`` moved from x = 2,249 to 979 um, so its path to the
east memory's ``A_MEN`` grew from 2,186 to 4,004 um and its wire delay from
0.229 to 1.304 ns. The merger's queue word to ``out_event[35]`` passes ten
``a221oi_1`` in a chain in both releases and gained 0.87 ns of cells, and the
tap 3 overlap from ``group_ref[1]`` at the strip's west end to
``in_cur_right[31]`` is now an adder of ``xnor2_1`` and ``xor2_1`` stages,
where release 1.2 had ``a21o_2`` and ``a21oi_2`` carry stages.

The flow's own reports show where the path fell. In release 1.3 the region
compare was already the worst path after global placement (+0.385 ns),
read +0.283 ns after routing, and -0.119 ns on the extraction that the routed
repair reads. The repair then lifted it to +0.098 ns and stopped, since its
setup margin at the top is 0.1 ns on the router's extraction, which is
+0.214 ns on the sign-off's. In release 1.2 the region compare never fell
below +0.579 ns in the flow.

The changes between the releases (``git diff 03a2f37..8bbf3f1 -- flow
constraints scripts``) add the spare stage at both levels, the layout
margins, the padded cells' orientation before legalization, keep-outs on
whole sites and a reordered set of west pins. None of them names the
distributor or the repair's margins. One more input changed. The top's
synthesis reads the partition's timing views and LEF, which the partition's
40 spare groups changed, so the same RTL, script and constraints gave a top
netlist of 11,924 cells in release 1.3 against 12,064 in release 1.2.

Trial layouts of the top (mg7) separate the causes. Each is release 1.3's
top flow with one change, on c8's partition but for x4, taken to the final
layout with no router violation. The figures are the top's own timing on
OpenROAD's extraction, as sign-off reads it, and on the router's, as the
flat check reads it.

.. list-table:: Run mg7, worst path between the top's registers (ns)
   :header-rows: 1

   * - Trial
     - Change
     - Worst path
     - Sign-off's extraction
     - Router's extraction
     - Release 1.3's worst path
   * - x0
     - none (final DEF equal to c8's)
     - ``group_index[3]`` to ``stage_region[9]``
     - +0.214
     - +0.098
     - +0.214
   * - x1
     - no spare groups at the top
     - ``group_ref[24]`` to ``in_cur_right[29]``
     - +0.322
     - +0.288
     - +1.423
   * - x2
     - the layout steps read the functional constraints alone
     - ``u_loader_pix.address[3]`` to ``settings_answer[0]``
     - +0.153
     - +0.159
     - +1.317
   * - x4
     - release 1.2's partition, its top netlist and the pin file generated for it
     - ``g_queue[2].g_word[0].word[33]`` to ``out_event[17]``
     - +0.841
     - +0.761
     - +1.283
   * - x5
     - the routed repair's setup margin 0.3 ns
     - ``group_index[9]`` to ``stage_region[9]``
     - +0.368
     - +0.321
     - +0.446

Neither the spare groups' places nor the layout margins set the region
compare's slack. Without either of them that path has more than 1.3 ns,
and the top flow of release 1.3 on release 1.2's partition gives the best
margin of all. Without the margins the thin strip paths that they were made
for come back as the worst (x2). The loss comes from the placement, which
changes with every input of the flow, and in release 1.3 one such input was
the partition's views. Release 1.3's placement left the
region compare short, and the repair's 0.1 ns margin set the final figure.
With a margin of 0.3 ns the same placement gives +0.368 ns at sign-off
(x5). Against x0 its routed repair gave 46 cells a larger size and one a
smaller, added one antenna diode and routed 1,088 nets again instead of
1,001.

For a next revision
-------------------

In the layout, the top's routed repair can take a setup margin of 0.3 ns,
worth 0.15 ns on release 1.3's placement. The routed repair and the flat check
can also read OpenROAD's extraction of the final DEF, which equals the
sign-off's after the header, so that the margin means what it says. The
comment in ``flow/wdet_top/setup.tcl`` that the routed repair works on the
sign-off's parasitics then becomes true. Today its extraction puts the clock
at the top's registers 0.12 ns later than the sign-off's does. The partition's
views need no change for the top's clock.

In the RTL, the paths that decide the top's margin can be cut where the
placement spreads them.

- The distributor's region index can be registered after the 32 compare
  flags, with the priority choice in the next cycle and every other field of
  the group stage delayed alike. The tap 3 overlap (``in_cur_right[3]``
  from ``intensity[0]``) gains the same cycle. The events then leave one
  cycle later, which the interface specification must state.
- The event FIFO can keep one copy of its write pointer and enables beside
  each memory. Synthesis joins equal registers unless it is told to keep
  them.
- The merger's output choice can be a registered one-hot select over an
  and-or tree instead of the chain of ten ``a221oi_1``.

The first two give the region compare's 1.2 mm and the write pointer's
4 mm a cycle of their own. None of these was tried.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Build
     - What was run
     - Time
     - Result
   * - mg1
     - r12, rebuild of 03a2f37
     - ``make flat-timing``
     - 53 s
     - setup +0.347 ns (slow, func), +0.472 ns between the top's registers
   * - mg2
     - r12
     - ``signoff run signoff/wdet_top.toml --only timing``
     - 123 s
     - 8 checks passed, setup +0.419 ns, hold +0.138 ns
   * - mg3
     - c8
     - path sessions flat and through the views, on the flat check's and the
       sign-off's parasitics; ``scripts/flat_timing.tcl`` through the views
     - 10 s each
     - +0.098, +0.098 and +0.214 ns
   * - mg4
     - r12
     - as mg3; ``scan_out[14]`` in the router's and in an OpenROAD session
     - 10 s each
     - +0.347, +0.347 and +0.362 ns; ``scan_out[14]`` +0.362 and +0.579 ns
   * - mg5
     - c8's final top DEF
     - ``scripts/margin_extraction.tcl`` in the router and in OpenROAD
     - 2 s, 21 s
     - clock nets +6.5%, other nets +1.5%
   * - mg6
     - r12, c8
     - each release's five worst paths at sign-off timed on the other's layout
     - 2 s each
     - release 1.3's paths +1.034 to +1.504 ns on release 1.2, release 1.2's
       +1.383 to +1.749 ns on release 1.3
   * - mg7
     - clones of c8's checkout with c8's partition, x4 with r12's
     - ``make final-top`` with one change each, then mg5 and mg3 on the result
     - 141 to 204 s each
     - table above

Not checked
-----------

The trial layouts stop at the frozen final layout. They had no kit-update
ECO, whose change count and slack after the ECO are unknown for them, no
sign-off run, no DRC, no antenna or spare census, and hold only in the
flow's own report (+0.121 to +0.142 ns at the fast corner). Each trial is a
single placement, so the spread of the top's margin over placements is known
from five layouts alone. Only the slow corner and the functional mode were
read. The RTL changes above were not written or simulated.
