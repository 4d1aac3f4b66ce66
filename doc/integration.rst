Kufstein-WDET integration
=========================

``wdet_top`` is the pattern-context whitening defect detector, a hard block
of 4,747.20 x 1,803.06 um (releases 1.2 and 1.3) in IHP SG13G2. It holds four copies
of one hardened partition ``wdet_tap`` (1,172.64 x 1,598.94 um) in a row
across its north side, ``u_tap0`` at the west and mirrored, and a strip
along its south edge with the pixel capture, the tap distributor, the event
merger, the event FIFO, the configuration stations and the AHB-Lite loader.
Pixels and events enter and leave on the south edge, and AHB-Lite and scan
on the west edge.

The block is handed over from the kit-update ECO of each level, on the
derived kit that bans the drive-1 scan flip-flops and the two shortest delay
cells and raises Metal1 to Metal5 wire capacitance by 12%. Both levels are
signed off on the frozen kit and on the derived kit (section *Open items*
for what remains). From release 1.4 the top is handed over from its
metal-only ECO, on the same partition (section *Metal-only ECO*).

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
shows the pixel reset to the bus side. Both resets are active low and
asynchronous to every clock.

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
     - Synchronized by two ``hclk`` stages. The AHB-Lite registers
       (``TAP_SEL`` to 0x10, the error bit of ``STATUS``) and the transfer
       state are reset, and ``hreadyout`` is low while the synchronized reset
       is asserted and for one cycle after it. The loader's request flag and
       its command, staging, response and holding registers have no bus
       reset. A request already handed to the pixel side therefore completes
       its handshake, its answer is discarded, and a new access waits until
       that handshake has ended. The pixel side with its settings, tables
       and counters is not touched.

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

With ``scan_mode`` high both synchronizers and the enable sequence are
bypassed, and each reset pin acts directly on its registers and memory
enables.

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
     - 0.041% (0.492 mV)
     - 0.037% (0.448 mV)
     - run s8, frozen layout
   * - top
     - 1.0%
     - 0.054% (0.651 mV)
     - 0.063% (0.753 mV)
     - run t4, frozen layout
   * - partition, ECO
     - 1.0%
     - 0.038% (0.451 mV)
     - 0.042% (0.502 mV)
     - run e5, layout k22
   * - top, ECO
     - 1.0%
     - 0.055% (0.664 mV)
     - 0.067% (0.798 mV)
     - run e6, layout k23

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
     - 1,310 (``c`` = 0 to 2) and 1,311 (``c`` = 3)
   * - 16 to 18, the top's pixel side
     - ``scan_in[18:16]``, ``scan_out[18:16]``
     - ``pix_clk``
     - 1,328, 1,328 and 1,329
   * - 19, the top's bus side
     - ``scan_in[19]``, ``scan_out[19]``
     - ``hclk``
     - 181

The lengths, the spare flip-flops included, were traced on the placed
netlists of release 1.3 (run c7), where the shift simulation passed through
all 20 chains. The partition's chains pass the top without a register, and
the top's own chains leave the west edge and return to it. The ECO swaps the
banned flip-flops for their twins and does not stitch the chains again, so
the chains and their lengths are unchanged, and the shift simulation passed
through the four chains of the partition's ECO netlist and through all 20
chains of the top's ECO netlist with the partition's (run c7), with no
wrong bit. The metal-only ECO of release 1.4 keeps its flip-flop's place in
its chain, and the shift simulation passed through all 20 chains of its
netlist with the partition's ECO netlist (run c8).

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
(``SYMMETRY X Y``), since the top places ``u_tap0`` mirrored. On the frozen
layouts the top timed through models written this way agreed with flat
timing within 1 ps on paths across the partition pins, at all three
corners in both modes (run v2), and on the release 1.1 ECO layouts within
1 ps on every path, port paths included, once flat timing counts the port
budgets from the top's own registers as the top's sign-off does (run f17).
The partitions' registers are clocked 0.4 to 0.5 ns before the top's at the
slow corner, so against the whole chip's mean clock arrival a port path
through a partition has that much less setup margin (see *Open items*).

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

Metal-only ECO (release 1.4)
----------------------------

Release 1.4 sets bit 5 of the event record on the first event that the event
FIFO stores after one or more drops at the full FIFO (*Kufstein-WDET
interface*, section *Event record*). The change is made on the kit-updated
top of release 1.3 with spare cells and new wiring alone. The partition, its
GDS and its views are release 1.3's, unchanged.

.. list-table::
   :header-rows: 1

   * - Spare cell
     - Kind
     - Use
   * - ``spare_7_flop_0``
     - ``sg13g2_sdfrbp_2``
     - the mark's register, on ``pix_clk`` and the FIFO's reset, in its scan
       chain where it stood
   * - ``spare_7_nor2_0``, ``spare_7_nor2_1``
     - ``sg13g2_nor2_1``
     - the mark's next state from the drop and the write of the FIFO
   * - ``spare_7_buf_0``, ``spare_4_buf_0``, ``spare_2_buf_0``
     - ``sg13g2_buf_4``
     - the mark across the strip to bit 5 of the west FIFO memory's write
       data, through the base's hold cell on that pin

The change list (``eco/drop_mark.changes``) moves 17 pins and adds 5 nets,
and 15 nets are routed again. Every cell, fill included, stays where it was,
and the scan chains keep their order and lengths. The hand-off views of the
ECO'd top are built by ``make handoff-meco`` into
``build/handoff/wdet_top_meco/`` with the same files as the top's folder of
``make handoff`` and their own ``manifest.sha256``. The partition's views
are taken from ``build/handoff/wdet_tap/``.

Masks
~~~~~

The GDS of the ECO'd top differs from release 1.3's kit-updated top on nine
layers, all in the top cell's own wiring. These masks must be ordered again.

.. list-table::
   :header-rows: 1

   * - Layer
     - GDS layer
     - Changed area (um2)
   * - Metal1
     - 8/0
     - 0.79
   * - Via1
     - 19/0
     - 0.40
   * - Metal2
     - 10/0
     - 239.53
   * - Via2
     - 29/0
     - 5.38
   * - Metal3
     - 30/0
     - 118.81
   * - Via3
     - 49/0
     - 5.09
   * - Metal4
     - 50/0
     - 306.93
   * - Via4
     - 66/0
     - 3.90
   * - Metal5
     - 67/0
     - 156.80

The changed area is the XOR of the two layouts on that layer. Every other
mask is unchanged: the base layers from Activ to Cont, TopVia1, TopMetal1,
TopVia2 and TopMetal2, and the pin and label layers. Every cell below the
top, the partition included, is identical in both GDS files, and the top
places the same 43,518 instances at the same places. ``make meco-masks``
makes this comparison, and ``make test-mask-diff`` shows it failing on a
moved cell and on a shape added on Activ. Figures from the layouts of run
c8 (release 1.4).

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
  clock-pin load (15.617 fF against 15.616 fF of wire and root buffer pin at
  the slow corner), and the top timed through them agrees with flat timing
  on the same parasitics to the picosecond. The flat check and the layout's
  routed repair read the router's own extraction, however, which gives the
  top's 852 clock nets 6.5% more capacitance than the sign-off's extraction
  and the top's registers their clock 0.12 ns later (mean 2.724 ns against
  2.602 ns at the slow corner). That is why the flat check reads +0.098 ns
  where the top's sign-off reads +0.215 ns on the same layout
  (``runs/margin_1p3.rst``). A next revision should repair and check on the
  sign-off's extraction.
- Each configuration access takes two cycles more than with 64-bit
  partition ports at the loader (the second write beat and the answer
  register), and a read of a class entry one more for its high half. A
  read of the top's settings takes one cycle more.
- Release 1.4 keeps every pin, the outline and the partition of release
  1.3. Software that reads the event record must take flag bit 5 as zero
  on chips of earlier releases.
