Kufstein-WDET integration
=========================

``wdet_top`` is the pattern-context whitening defect detector, a hard block
of 4,747.20 x 1,803.06 um (from release 1.2) in IHP SG13G2. It holds four
copies of one hardened partition ``wdet_tap`` (1,172.64 x 1,598.94 um) in a row
across its north side, ``u_tap0`` at the west and mirrored, and a strip
along its south edge with the pixel capture, the tap distributor, the event
merger, the event FIFO, the configuration stations and the AHB-Lite loader.
Pixels and events enter and leave on the south edge, and AHB-Lite and scan
on the west edge.

The block is handed over from the kit-update ECO of each level, on the
derived kit that bans the drive-1 scan flip-flops and the two shortest delay
cells and raises Metal1 to Metal5 wire capacitance by 12%. Both levels are
signed off on the frozen kit and on the derived kit (section *Open items*
for what remains).

Hand-off views
--------------

``make handoff`` builds the views into ``build/handoff/``, with a folder per
level, and writes ``manifest.sha256``, which lists the files with their
SHA-256 sums in the form that ``sha256sum -c`` checks. The views are taken
from the ECO databases, which ``make kit-eco-tap`` and ``make kit-eco-top``
build from the frozen layouts, and the derived kit, which ``make kit-update``
writes.

.. list-table::
   :header-rows: 1

   * - View
     - File in ``build/handoff/``
     - Make target
   * - layout
     - ``wdet_tap/wdet_tap.gds``, ``wdet_top/wdet_top.gds``
     - ``handoff-tap``, ``handoff-top``
   * - netlist with scan chains
     - ``wdet_tap/wdet_tap.v``, ``wdet_top/wdet_top.v``
     - ``handoff-tap``, ``handoff-top``
   * - partition abstract
     - ``wdet_tap/wdet_tap.lef``
     - ``handoff-tap``
   * - partition timing models
     - ``wdet_tap/wdet_tap_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - ``handoff-tap``
   * - parasitics
     - ``<level>/<level>_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - ``handoff-tap``, ``handoff-top``
   * - constraints
     - ``<level>/<level>.func.sdc``, ``<level>.shift.sdc``
     - ``handoff-tap``, ``handoff-top``
   * - pin file
     - ``wdet_top/wdet_top.pins.csv``
     - ``handoff-top``
   * - kit-update script
     - ``kit_update/kit_update.py``
     - ``handoff``
   * - file list with sums
     - ``manifest.sha256``
     - ``handoff``

The top's netlist instantiates ``wdet_tap`` as a cell, which the partition's
netlist, abstract and timing models describe. The GDS of the top contains
the partition's layout.

The parasitics are extracted from each ECO database with the derived kit's
extraction rules and written once for each corner. The capacitance scale of
the corner stands in the SPEF header (``*C_UNIT 1.12 PF`` slow, ``1 PF``
typical, ``0.88 PF`` fast), so a reader must honour ``C_UNIT``.

The constraints are written from the project's own constraints on the ECO
database, with the clock tree and the slow and fast parasitics in place.
Port delays are written as numbers against a reference pin, the clock
pin of the register whose arrival lies nearest the mean arrival of its
clock, so the budgets count from the mean clock arrival as the constraints
manual derives them (*Kufstein-WDET timing constraints*, section *Port
budgets*).
The files therefore apply to the handed-over netlists with propagated clocks.
The driving cell ``sg13g2_buf_4`` is named without a library, so that one file
serves every corner. The written files carry no comments, and the reason for
each exception is given in *Kufstein-WDET timing constraints*, section
*Exceptions*.

The rule that writes each constraint file also checks it, and fails when the
file reads another file, names the folder of the sign-off tool's helpers or
holds a port delay that is not a number, or when the file, read alone on the
ECO netlist with its parasitics, gives a worst setup or hold slack at the slow
or fast corner that differs from the project's constraints by more than
1 ps. ``make test-handoff-sdc`` shows that check failing on a file that
sources the helper and on a file with its setup uncertainty raised by
0.1 ns.

Pins and the pin file
---------------------

Every port of ``wdet_top`` lies on the south or the west edge. The south
pins are fixed by the floorplan, and the west pins are placed by the pin
placer within the height of the south strip (y = 11.66 to 192.46 um).

.. list-table::
   :header-rows: 1

   * - Group
     - Edge
     - Layer
     - Position
   * - ``test_pix[79:0]``, ``ref_pix[79:0]``
     - south
     - Metal4, TopMetal1 above the FIFO memories
     - spread evenly over the width of the edge
   * - ``evt_data[31:0]``
     - south
     - Metal4
     - east of the west FIFO memory
   * - ``evt_data[63:32]``
     - south
     - Metal4
     - west of the east FIFO memory
   * - ``test_valid``, ``test_line_start``, ``ref_valid``,
       ``ref_line_start``, ``evt_ready``, ``evt_valid``, ``pix_clk``,
       ``pix_rst_n``
     - south
     - Metal4
     - middle of the edge, in this order from west to east
   * - ``hclk``, ``hresetn``, AHB-Lite, ``scan_en``, ``scan_mode``,
       ``scan_in[19:0]``, ``scan_out[19:0]``
     - west
     - Metal5
     - beside the south strip

The pixel pins follow the bus-bit order of the alignment block, test and
reference alternating: ``test_pix[0]``, ``ref_pix[0]``, ``test_pix[1]`` and so
on to ``ref_pix[79]``, from west to east. Bus bit ``k = 8b + 2t + c`` is bit
``b`` (0 to 9) of tap ``t`` (0 to 3), channel ``c`` (0 or 1), so the bits of
every tap span the whole edge. The event and middle pins take the free
positions between pixel pins at a pitch of 2.4 um.

The pin file is a CSV file. A comment line opens it, then a header line, then
one line for each of the 362 ports: the south edge from west to east, then
the west edge from south to north.

.. list-table::
   :header-rows: 1

   * - Column
     - Content
   * - ``name``
     - port name, bus bits as ``name[bit]``
   * - ``edge``
     - ``south`` or ``west``
   * - ``layer``
     - metal layer of the pin shape
   * - ``x_um``, ``y_um``
     - centre of the pin shape in um, from the lower left corner of the die
   * - ``width_um``, ``height_um``
     - size of the pin shape in um
   * - ``status``
     - ``fixed`` (south) or ``placed`` (west)

The floorplan of the top reads this file and refuses one that misses a
port, names one twice or puts one off its edge, so the file and the layout
agree.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Clocks
   * - ``pix_clk``
     - 135 MHz (7.407 ns)
     - 25 MHz (40 ns)
     - partitions, pixel side of the top, event FIFO memories
   * - ``hclk``
     - 75 MHz (13.333 ns)
     - 25 MHz (40 ns)
     - AHB-Lite registers, bus side of the loader

The two clocks are asynchronous to each other. They meet only in the
loader's request and acknowledge handshake and in the synchronizer that
shows the pixel reset to the bus side. Both resets are active low.
``pix_rst_n`` is asynchronous to every clock. ``hresetn`` may fall at any
time and, as AMBA AHB requires, rises just after a rising edge of ``hclk``.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it does alone
   * - ``pix_rst_n``
     - 16 ``pix_clk`` cycles
     - Synchronized by two ``pix_clk`` stages in the top, and registered again
       at each partition's pin. The memory enables of all 18 memories go off,
       and two cycles later the pixel side's control registers (valid bits,
       states, settings, counters, line numbering) are reset at both levels.
       Data registers that follow a valid bit have no reset. The class
       tables and line stores keep their contents, and an update in flight
       is lost. Pixels are not taken and no event is produced. The settings
       return to their reset values. The bus side answers each access to a
       pixel-side address with an ERROR response until it sees the pixel
       side ready again.
   * - ``hresetn``
     - 4 ``hclk`` cycles
     - Taken without a synchronizer by the asynchronous resets of the bus
       side. The AHB-Lite registers (``TAP_SEL`` to 0x10, the error bit of
       ``STATUS``) and the transfer state are reset as soon as the pin
       falls, so ``hreadyout`` is high while it is low, and a transfer whose
       address phase ends at the first ``hclk`` edge after the pin rises is
       served. The loader's request flag and its command, staging, response
       and holding registers have no bus reset. A request already handed to
       the pixel side therefore completes its handshake with its own data,
       and its answer is discarded (a ``LO`` read cut in the last cycle of
       its data phase has loaded the holding register). A new access waits
       until that handshake has ended. An access not yet handed over is
       dropped. The pixel side with its settings, tables and counters is not
       touched.

The minimum lengths are the specification's (*Kufstein-WDET interface*,
section *Clocks and resets*). The edges below count from the ``pix_clk``
edge at which the output of the pixel reset synchronizer changes.

.. list-table::
   :header-rows: 1

   * - Event
     - Edge
   * - memory enables off, top and partitions
     - 1
   * - control registers reset, top and partitions
     - 3
   * - control registers released, top and partitions
     - 2
   * - FIFO memory enables on
     - 3
   * - partition memory enables on
     - 4
   * - pixel side ready, then two ``hclk`` stages to the bus side
     - 4

With ``scan_mode`` high the pixel reset synchronizer and the enable sequence
are bypassed, and ``pix_rst_n`` acts directly on its registers and memory
enables, as ``hresetn`` always does.

Power
-----

Both levels have one supply, ``VDD`` and ``VSS``, and their pins are straps of
the power grid.

.. list-table::
   :header-rows: 1

   * - Level
     - Supply pins
     - Grid below them
   * - partition
     - TopMetal1 straps, 3.28 um wide at a pitch of 49.2 um, running north to
       south over the full height
     - Metal1 rails, Metal5 straps of 1.2 um between the memories and of
       2.2 um over them
   * - top
     - TopMetal2 straps, 5.0 um wide at a pitch of 60 um, ``VDD`` and ``VSS``
       30 um apart, running east to west over the full width
     - TopMetal1 straps, Metal1 rails and Metal5 in the strip, Metal5 over
       the FIFO memories, vias from TopMetal2 to each partition's TopMetal1
       pins where they cross

The chip's grid feeds the top at its TopMetal2 straps, and TopMetal2 carries
chip power only. The sign-off's static analysis took each strap as an ideal
supply over its full length (29 ``VDD`` and 30 ``VSS`` shapes at the top,
23 and 24 at the partition), so a chip grid that reaches the straps only at
their ends adds drop that the figures below leave out. No strap is wider
than 5 um, which keeps the straps clear of the kit's wide-line spacing rule
TM2.bR.

The 2% static drop limit of the specification is shared as 1.0% for each
level, measured from that level's supply pins, since the drops of the two
levels add.

.. list-table:: Static IR drop
   :header-rows: 1

   * - Level
     - Share
     - ``VDD``
     - ``VSS``
     - Run
   * - partition
     - 1.0%
     - 0.035% (0.423 mV)
     - 0.033% (0.401 mV)
     - sign-off on the working build of c5db157 (layouts of c12)
   * - top
     - 1.0%
     - 0.044% (0.529 mV)
     - 0.052% (0.629 mV)
     - sign-off on the working build of c5db157 (layouts of c12)
   * - partition, ECO
     - 1.0%
     - 0.037% (0.449 mV)
     - 0.039% (0.473 mV)
     - sign-off on the same build, kit-update ECO of run t2
   * - top, ECO
     - 1.0%
     - 0.046% (0.546 mV)
     - 0.050% (0.600 mV)
     - sign-off on the same build, kit-update ECO of run t2

The tops' figures come from sign-off runs without DRC, LVS, mutants and
gate-level simulation, on which the drop does not depend.

Consumption
~~~~~~~~~~~

The figures below are the power of release 1.6's final netlists with their
extracted parasitics, at the three sign-off corners, with the sign-off's
Liberty files (for the ECO'd layouts, the derived kit's). The testbench ran
the netlists of the whole chip without cell delays, with the kit's cell
models and the SRAM model, and the simulator recorded the activity of every
net over the stream window that the bench prints, from the first line start
to the last pixel. The router's power analysis read that activity onto the
cells' pins, with each corner's parasitics of the top and of each partition
under its instance, so that every partition counts with its own activity.
The four partitions differ by at most 0.4%, and the tables give their mean.
``make power-corners BUILD=<build> POWER=<folder>`` rebuilds every table
from a finished build in about half an hour on four cores. It writes them to
``power_tables.rst`` in that folder, which also holds the ECO's split by
group and by unit at every corner. The figures come from run pw5 on the
working build of commit c5db157, whose layouts equal those of run c12
(release 1.6), with the kit-update ECO of run t2.

Two activities are given. The workload is the bench's ``workload`` run. The
densest case (``tests/power``, written by ``model/gen_power_case.py``) gives
every tap a new random intensity in every column at the full pixel rate,
trains on every pixel, so that each class loop issues an update every second
cycle (0.475 a pixel against 0.5 at the issue rate), and makes every pixel an
event, so that with ``evt_ready`` high one event leaves in every cycle. The
bench checks both against the model, and both pass on the RTL and on the
netlists of the frozen and the ECO'd chip up to the end of the window.

.. list-table:: Power (mW) and mean supply current (mA), run pw5
   :header-rows: 1

   * - Chip
     - Activity
     - Corner
     - Partition
     - Top alone
     - Chip
     - Partition rail (mA)
     - Top rail, the chip (mA)
   * - frozen
     - workload
     - slow_1p08V_125C
     - 32.83
     - 16.62
     - 147.94
     - 30.4
     - 137.0
   * - frozen
     - workload
     - typ_1p20V_25C
     - 39.45
     - 19.64
     - 177.45
     - 32.9
     - 147.9
   * - frozen
     - workload
     - fast_1p32V_m40C
     - 49.01
     - 23.39
     - 219.44
     - 37.1
     - 166.2
   * - frozen
     - densest case
     - slow_1p08V_125C
     - 44.10
     - 39.12
     - 215.52
     - 40.8
     - 199.6
   * - frozen
     - densest case
     - typ_1p20V_25C
     - 52.90
     - 46.13
     - 257.72
     - 44.1
     - 214.8
   * - frozen
     - densest case
     - fast_1p32V_m40C
     - 65.50
     - 55.92
     - 317.91
     - 49.6
     - 240.8
   * - kit-update ECO
     - workload
     - slow_1p08V_125C
     - 34.30
     - 17.85
     - 155.05
     - 31.8
     - 143.6
   * - kit-update ECO
     - workload
     - typ_1p20V_25C
     - 40.53
     - 20.71
     - 182.83
     - 33.8
     - 152.4
   * - kit-update ECO
     - workload
     - fast_1p32V_m40C
     - 50.55
     - 24.73
     - 226.94
     - 38.3
     - 171.9
   * - kit-update ECO
     - densest case
     - slow_1p08V_125C
     - 46.38
     - 41.35
     - 226.85
     - 42.9
     - 210.0
   * - kit-update ECO
     - densest case
     - typ_1p20V_25C
     - 54.55
     - 48.14
     - 266.34
     - 45.5
     - 221.9
   * - kit-update ECO
     - densest case
     - fast_1p32V_m40C
     - 67.86
     - 58.38
     - 329.83
     - 51.4
     - 249.9

The chip draws 147.94, 177.45 and 219.44 mW on the workload at the slow,
typical and fast corners, and 155.05, 182.83 and 226.94 mW after the
kit-update ECO. The ECO raises the partition by 1.08 mW (2.7%) on the
workload at the typical corner (0.27 mW clock, 0.53 mW registers and
0.28 mW logic), from the drive-2 scan flip-flops that replace the banned
drive-1 ones, its 571 added buffers and the derived kit's wire capacitance.
The highest figure is the ECO'd chip on the densest case at the fast corner,
329.83 mW or 249.9 mA.

Both levels have one rail. The memories' array supply (``VDDARRAY!``) is
joined to ``VDD`` in both grids, and the memory's Liberty charges all its
power to ``VDD``, so no separate array current is given. The top's rail
carries the chip's current, since the partitions are fed through it. ``VSS``
carries the same mean current as ``VDD``.

.. list-table:: Power of the frozen chip by group (mW), run pw5; each group includes its leakage
   :header-rows: 1

   * - Activity
     - Corner
     - Level
     - Clock
     - Registers
     - Logic
     - Memories
     - Leakage
     - Total
   * - workload
     - slow_1p08V_125C
     - partition
     - 6.34
     - 12.72
     - 5.43
     - 8.34
     - 0.040
     - 32.83
   * - workload
     - slow_1p08V_125C
     - top alone
     - 4.66
     - 8.04
     - 3.75
     - 0.17
     - 0.029
     - 16.62
   * - workload
     - typ_1p20V_25C
     - partition
     - 7.87
     - 15.04
     - 6.66
     - 9.90
     - 0.009
     - 39.45
   * - workload
     - typ_1p20V_25C
     - top alone
     - 5.72
     - 9.42
     - 4.33
     - 0.17
     - 0.006
     - 19.64
   * - workload
     - fast_1p32V_m40C
     - partition
     - 9.67
     - 18.28
     - 8.13
     - 12.93
     - 0.020
     - 49.01
   * - workload
     - fast_1p32V_m40C
     - top alone
     - 6.94
     - 11.28
     - 4.93
     - 0.23
     - 0.014
     - 23.39
   * - densest case
     - slow_1p08V_125C
     - partition
     - 7.67
     - 17.54
     - 9.10
     - 9.79
     - 0.040
     - 44.10
   * - densest case
     - slow_1p08V_125C
     - top alone
     - 5.65
     - 11.73
     - 8.27
     - 13.48
     - 0.029
     - 39.12
   * - densest case
     - typ_1p20V_25C
     - partition
     - 9.51
     - 20.54
     - 11.17
     - 11.67
     - 0.009
     - 52.90
   * - densest case
     - typ_1p20V_25C
     - top alone
     - 6.91
     - 13.64
     - 9.53
     - 16.05
     - 0.006
     - 46.13
   * - densest case
     - fast_1p32V_m40C
     - partition
     - 11.70
     - 24.97
     - 13.63
     - 15.20
     - 0.020
     - 65.50
   * - densest case
     - fast_1p32V_m40C
     - top alone
     - 8.39
     - 16.30
     - 10.82
     - 20.41
     - 0.013
     - 55.92

The chip's groups are four times the partition's plus the top's. On the
densest case the top's memories rise from 0.17 to 16 mW, since the event
FIFO is then written and read in every cycle.

Power by unit
~~~~~~~~~~~~~

In the partition, cells are given to units by the instance names that
synthesis keeps from the RTL hierarchy.

.. list-table::
   :header-rows: 1

   * - Instance names
     - Unit
   * - ``u_classifier``
     - classifier
   * - ``u_line_store``, with its two memories
     - line store
   * - ``u_diff``
     - difference former
   * - ``u_loop`` but for the two below, with the class memories and the
       clock gates
     - class loop and its memories
   * - ``u_loop.u_score``, ``u_loop.u_update``
     - whitening datapath
   * - ``u_compare``
     - compare
   * - ``u_config``
     - configuration
   * - ``u_input``, ``u_reset``, ``valid_stage``, ``line_start_stage``,
       ``region_stage``, ``group_stage``, ``line_tag_stage``,
       ``rows_valid_stage``
     - input, reset and position pipeline
   * - ``spare_*``
     - spare cells

A cell without such a name (synthesis's numbered cells, and the buffers,
hold cells and clock tree cells that layout inserts) is shared among the
units of the named cells that its outputs reach through other unnamed cells,
in proportion to the input pins reached. An output port counts for its
unit: ``event_*`` for the compare, ``cfg_*`` for the configuration,
``out_prev`` for the line store and ``scan_out`` for a unit of its own, the
scan outputs. A clock buffer is so shared among the units of the registers
that it clocks.

.. list-table:: Partition by unit at the typical corner (mW), frozen chip, run pw5; the split is the workload's
   :header-rows: 1

   * - Unit
     - Clock
     - Registers
     - Logic
     - Memories
     - Leakage
     - Total, workload
     - Total, densest case
   * - classifier
     - 0.43
     - 1.00
     - 0.09
     - 0.00
     - 0.000
     - 1.52
     - 1.98
   * - line store
     - 0.39
     - 0.51
     - 0.35
     - 1.77
     - 0.001
     - 3.02
     - 3.33
   * - difference former
     - 0.35
     - 1.18
     - 0.05
     - 0.00
     - 0.000
     - 1.58
     - 1.62
   * - class loop and its memories
     - 2.18
     - 3.20
     - 0.52
     - 8.12
     - 0.001
     - 14.03
     - 17.36
   * - whitening datapath
     - 2.63
     - 6.53
     - 5.34
     - 0.00
     - 0.005
     - 14.51
     - 23.39
   * - compare
     - 0.14
     - 0.24
     - 0.10
     - 0.00
     - 0.000
     - 0.48
     - 0.56
   * - configuration
     - 0.51
     - 0.29
     - 0.00
     - 0.00
     - 0.001
     - 0.80
     - 0.82
   * - input, reset and position pipeline
     - 0.96
     - 1.83
     - 0.18
     - 0.00
     - 0.000
     - 2.97
     - 3.26
   * - spare cells
     - 0.28
     - 0.25
     - 0.00
     - 0.00
     - 0.000
     - 0.54
     - 0.55
   * - scan outputs
     - 0.00
     - 0.00
     - 0.02
     - 0.00
     - 0.000
     - 0.02
     - 0.03
   * - partition
     -
     -
     -
     -
     -
     - 39.45
     - 52.90

The class loop's two memories (8.1 mW) and the whitening datapath (14.5 mW)
take 57% of the partition. On the densest case the whitening datapath grows
most, by 8.9 mW, since the update path then runs at its issue rate.

Clock gating estimate
~~~~~~~~~~~~~~~~~~~~~

A register's clock edge is counted as held when the register's output does
not change on it, from the simulation's transitions of its clock and output
nets. The estimate of what clock gating could save in a next revision is
what those edges cost: each register's clock-pin internal power (its power
with data and output held at their levels) times its share of held edges,
and the power of each clock tree cell times the share of held edges among
the clock pins that it drives.

.. list-table:: Held clock edges and the estimate at the typical corner (mW), frozen chip, run pw5
   :header-rows: 1

   * - Activity
     - Level
     - Registers
     - Clock edges held
     - Registers never changing
     - Register clock pins
     - in held edges
     - Clock tree
     - to held edges
     - Estimate
     - Share of the level
   * - workload
     - partition
     - 5244
     - 77.3%
     - 1091
     - 8.60
     - 6.64
     - 7.86
     - 5.75
     - 12.39
     - 31.4%
   * - workload
     - top alone
     - 4276
     - 84.4%
     - 808
     - 5.12
     - 4.32
     - 5.72
     - 3.73
     - 8.04
     - 40.9%
   * - densest case
     - partition
     - 5244
     - 69.8%
     - 970
     - 10.32
     - 7.20
     - 9.51
     - 6.37
     - 13.57
     - 25.7%
   * - densest case
     - top alone
     - 4276
     - 73.3%
     - 1027
     - 6.24
     - 4.56
     - 6.91
     - 4.49
     - 9.05
     - 19.6%

The estimate is an upper bound. It assumes a gate for every register that
stops exactly the held edges, and counts neither the gates, nor their enable
logic, nor the cycle of enable latency. A real gate serves a group of
registers with one enable, and stops only the edges on which all of them
hold. The clock tree's share assumes that a tree cell's power falls with the
share of its clock pins that still toggle, while the cells above a gate keep
toggling. The activity is that of the two cases above only, and the
registers already behind the design's clock gates count with the edges that
reach them. The registers that never change in the workload's window, 1,091
in each partition on average and 808 in the top, are the first to consider.

Against the sign-off
~~~~~~~~~~~~~~~~~~~~

The sign-off of the same working build gives the partition 29.01 mW at the
typical corner on the workload, and the top 135.03 mW with each partition
counted at that figure (29.57 and 137.82 mW after the kit-update ECO). The
partition draws 39.45 mW here. Three differences account
for it, each measured on the frozen chip at the typical corner.

- Window. The sign-off averages over the whole run of 114.9 us, of which the
  stream takes 46.6 us. Over the whole run, with the same method as the
  tables above, ``u_tap0`` draws 22.54 mW in the chip and 22.50 mW alone.
- Register clock pins. The cell Liberty gives the clock pin of each scan
  flip-flop seven internal power groups with conditions and one without.
  The sign-off's power analysis adds the group without a condition to the
  one whose condition holds, and the router's takes only the one that
  holds. With the same activity and parasitics the two agree on clock,
  logic and memories to 0.1 mW, and the sign-off's registers are 6.58 mW
  higher (16.80 mW against 10.22 mW). On release 1.5's layout a
  ``sg13g2_sdfrbpq_1`` on the ungated clock took 5.83 uW in the sign-off and
  2.89 uW here. Its table gives about 0.0105 pJ a clock transition, which
  at 270 million transitions a second is 2.8 uW. The top's registers differ
  in the same way (11.43 mW against 6.90 mW).
- Own activity. Every partition counts with its own activity here, against
  the sign-off's count of the partition's run four times. The four differ by
  at most 0.15 mW on the workload.

.. list-table:: The typical corner's workload figure against the sign-off's (frozen chip, mW), run pw5
   :header-rows: 1

   * - Figure
     - Clock
     - Registers
     - Logic
     - Memories
     - Leakage
     - Total
   * - sign-off, partition alone, whole run
     - 6.83
     - 16.80
     - 2.72
     - 2.65
     - 0.009
     - 29.01
   * - partition alone (u_tap0), whole run
     - 6.93
     - 10.22
     - 2.71
     - 2.64
     - 0.009
     - 22.50
   * - u_tap0 in the chip, whole run
     - 6.93
     - 10.22
     - 2.75
     - 2.64
     - 0.009
     - 22.54
   * - u_tap0 in the chip, stream window
     - 7.88
     - 15.05
     - 6.72
     - 9.91
     - 0.009
     - 39.55
   * - sign-off, top's own cells, whole run
     - 5.66
     - 11.43
     - 1.75
     - 0.15
     - 0.006
     - 18.99
   * - top alone in the chip, whole run
     - 5.76
     - 6.90
     - 1.81
     - 0.15
     - 0.006
     - 14.62
   * - sign-off, top with four partitions of the partition's run
     -
     -
     -
     -
     -
     - 135.03
   * - chip, whole run
     -
     -
     -
     -
     -
     - 104.55
   * - chip, stream window
     -
     -
     -
     -
     -
     - 177.45

What the figures leave out
~~~~~~~~~~~~~~~~~~~~~~~~~~

- Glitches. The activity comes from a run without cell delays, so no
  glitch power is counted. The whitening datapath's multipliers would
  glitch most.
- Dynamic drop. The static IR drop above is the only drop analysis, so the
  current peaks of a clock edge and their drop are not covered.
- The package, the bond wires and the chip's grid beyond the top's
  TopMetal2 straps, and any decoupling.
- Activity other than the two cases: other images, ``evt_ready`` held low,
  bus traffic in the stream, scan shift and reset sequences.
- The fast corner's memory Liberty is characterized at -55 C against the
  cells' -40 C.

Scan
----

Every flip-flop is a scan flip-flop. In mode ``shift`` both clocks run at
25 MHz, ``scan_en`` and ``scan_mode`` are high, and both resets are held
inactive, since a reset would clear the chains. The clock gates take
``scan_en`` as their test enable. No chain ends on a synchronizer's first
stage.

.. list-table::
   :header-rows: 1

   * - Chains
     - Ports
     - Shift clock
     - Flip-flops
   * - 0 to 15, chain ``4t + c`` is chain ``c`` of ``u_tap<t>``
     - ``scan_in[15:0]``, ``scan_out[15:0]``
     - ``pix_clk``
     - 1,311 each
   * - 16 to 18, the top's pixel side
     - ``scan_in[18:16]``, ``scan_out[18:16]``
     - ``pix_clk``
     - 1,367, 1,367 and 1,368
   * - 19, the top's bus side
     - ``scan_in[19]``, ``scan_out[19]``
     - ``hclk``
     - 174

The lengths, the spare flip-flops included, are those that scan stitching
reports for the layouts of release 1.6. The partition's chains pass the top
without a register, and the top's own chains leave the west edge and return
to it. The ECO swaps the banned flip-flops for their twins and does not
stitch the chains again, so the chains and their lengths are unchanged. The
shift simulation passed through all 20 chains of the placed netlists of
release 1.3, through the four chains of the partition's ECO netlist and
through all 20 chains of the top's ECO netlist with the partition's
(run c7), with no wrong bit. Its result on the netlists of release 1.6 is
not recorded here.

In ``shift`` each port has a budget of 10 ns each way. In ``func`` the top's
scan ports carry nothing and are given 1 ns each way, so that no port is
untimed.

Partition timing models
-----------------------

The partition's abstract and its three timing models are written from its
ECO database, one corner a session, on the sign-off's extraction at that
corner. The model's constraints are the functional ones without
``set_driving_cell``, so that the slow library's port driver does not enter
the arcs of the other corners. Each model is the Liberty library
``wdet_tap_<corner>`` with the single cell ``wdet_tap``.

.. list-table::
   :header-rows: 1

   * - Model
     - Standard cells
     - Memories
     - Wires
   * - ``wdet_tap_slow``
     - ``slow_1p08V_125C``
     - ``slow_1p08V_125C``
     - maximum RC, capacitance x 1.12
   * - ``wdet_tap_typ``
     - ``typ_1p20V_25C``
     - ``typ_1p20V_25C``
     - nominal
   * - ``wdet_tap_fast``
     - ``fast_1p32V_m40C``
     - ``fast_1p32V_m55C``
     - minimum RC, capacitance x 0.88

The cell libraries are the derived kit's. The abstract allows mirroring
(``SYMMETRY X Y``), since the top places ``u_tap0`` mirrored. On release
1.0's frozen layouts the top timed through models written this way agreed
with flat timing within 1 ps on paths across the partition pins, at all
three corners in both modes (run v2), and on the release 1.1 ECO layouts
within 1 ps on every path, port paths included, once flat timing counts the
port budgets from the top's own registers as the top's sign-off does
(run f17). On release 1.6's frozen layouts the partitions' registers are
clocked 0.32 to 0.36 ns before the top's at the slow corner (flat arrivals
of ``make clock-skew``), so against the whole chip's mean clock arrival a
port path through a partition has that much less setup margin (see *Open
items*).

Spare cells
-----------

Both levels carry spare cells in their base layers for a fix by metal and via
masks alone (plan, *Spare cells*): 40 groups in the partition and 20 at the
top, named ``spare_<group>_<kind>_<number>``, fixed and dont_touch. Their
flip-flops are on the clock trees and the scan chains, so a chip-level scan
pattern set must count them (80 in each partition, 40 in the top). The
spare stage's plan of each level (``reports/spares.plan.tsv`` in the build
folder) lists every cell with its place, and ``make spare-census`` checks a
layout against it.

Releases 1.4 and 1.5 carry the drop mark of the event FIFO (flag bit 5,
*Kufstein-WDET interface*, section *Event record*) as a metal-only ECO of
the kit-updated top of release 1.3, made with six of the top's spare cells
and new wiring on an unchanged partition. The sources hold the drop mark,
and the build makes no metal-only ECO. The ECO's files run at commit
96f1d42 (*Metal-only ECO: drop mark of the event FIFO*).

Open items
----------

- Release 1.2 moves every pin against release 1.1: the die is 24.00 um
  narrower and 12.44 um taller, the pixel pins spread over the new width,
  and the west pins are ordered by the placement of the changed netlist.
  The pin file holds the positions.
- Release 1.3 keeps the outline and the south pins of release 1.2; the west
  pins' placed order follows the pin generator on the rebuilt top, so the
  AHB-Lite and scan pins of the west edge stand in another order.
- The ports ``scan_en`` and the partition's ``scan_in[3]`` have no port
  buffer in release 1.3, since spare flip-flops, which are dont_touch, hang
  on their nets.
- Port budgets count from the mean clock arrival of the top's own
  registers, as the sign-off defines it. The partitions' registers arrive
  earlier at the slow corner, so a chip that counts its budgets from the
  mean of all registers has less setup margin on ``scan_out[0]`` to
  ``[15]`` and the partitions' other port paths.
- From release 1.5 the testbench drives ``FIFO_DROPS`` past 2^18 in its
  ``fifo_full`` run. No counter is driven to its stop at 0xFFFFFFFF.
- The partition's timing views give the top's tree the partition's real
  clock-pin load. The flat check and the layout's routed repair read the
  router's own extraction, however, which gives more capacitance than the
  sign-off's extraction, most of all on the clock tree. On the layouts of
  releases 1.3 to 1.5 (the same files) the view's clock pin carried
  15.617 fF against 15.616 fF of wire and root buffer pin at the slow
  corner, and the top timed through the views agreed with flat timing on
  the same parasitics to the picosecond. The router's extraction gave the
  top's 852 clock nets 6.5% more capacitance and the top's registers their
  clock 0.12 ns later (mean 2.724 ns against 2.602 ns at the slow corner),
  so the flat check read +0.098 ns where the top's sign-off read +0.215 ns
  on the same layout (run record *Setup margin of the frozen chip, release
  1.2 against release 1.3*). A next revision should repair and check on the
  sign-off's extraction.
- Each configuration access takes two cycles more than with 64-bit
  partition ports at the loader (the second write beat and the answer
  register), and a read of a class entry one more for its high half. A
  read of the top's settings takes one cycle more.
- The outline and the south pins are those of release 1.2. The west pins
  stand in the order that the pin generator gives for the top of the
  present sources, which puts 94 of them elsewhere than in releases 1.3 to
  1.5. The pin file holds the positions.
- Software that reads the event record must take flag bit 5 as zero on
  chips of releases before 1.4.
