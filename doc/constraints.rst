Kufstein-WDET timing constraints
================================

The top level ``wdet_top`` and the partition ``wdet_tap`` each have one set of
constraints for the functional mode ``func`` and one for the scan shift mode
``shift``. Each level is timed on its own flat netlist, with propagated
clocks once the clock tree is built, at the slow corner (1.08 V, 125 C) for
setup and at the slow and fast corners for hold.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Levels
     - ``func`` period
     - ``shift`` period
     - Setup uncertainty
     - Hold uncertainty
   * - ``pix_clk``
     - top, partition
     - 7.407 ns
     - 40 ns
     - 0.222 ns (``shift`` 1.2 ns)
     - 0.05 ns
   * - ``hclk``
     - top
     - 13.333 ns
     - 40 ns
     - 0.4 ns (``shift`` 1.2 ns)
     - 0.05 ns

Setup uncertainty is 3% of each period. The modes are set by case analysis
on the scan controls.

.. list-table::
   :header-rows: 1

   * - Input
     - ``func``
     - ``shift``
   * - ``scan_en``
     - 0
     - 1
   * - ``scan_mode``
     - 0
     - 1
   * - ``pix_rst_n``, ``hresetn``
     - free
     - 1

In ``shift`` the pixel reset synchronizer is made of scan flip-flops of the
chains, so ``scan_mode`` must take it out of the reset path while the chains
shift. The resets themselves are held inactive, because a reset in mid-shift
would clear the chains.

Every input, the clock ports included, is driven by ``sg13g2_buf_4``, and
every output is loaded with 20 fF (0.020 in the Liberty's unit of pF). Cells
and nets are derated by 5% each way, early 0.95 and late 1.05. No slew limit
is set on clock paths, so the Liberty's own limits apply.

Port budgets
------------

Every port delay counts from the mean clock arrival at the registers of its
clock. Before the clock tree is built this is the ideal clock edge. Once it
is built, the constraints name the register whose arrival lies nearest the
mean at every corner as the reference pin. Every minimum delay is 0,
except -0.30 ns on the top's ``pix_clk`` inputs (``test_*``, ``ref_*``,
``evt_ready``, chains 0 to 18 of ``scan_in`` and, in ``func``,
``pix_rst_n``). Each port register must therefore hold for data that changes
at that mean arrival, and those of the top's ``pix_clk`` inputs for data that
changes 0.3 ns before it. In the flat chip the partitions' registers arrive
0.12 to 0.17 ns before the top's own at the fast corner, so the chip's mean
arrival lies earlier than the top's. The 0.3 ns allow for that, and for hold repair
that falls short of its margin.

.. list-table:: Top level, ``func``
   :header-rows: 1

   * - Ports
     - Clock
     - Input
     - Output
   * - ``test_*``
     - ``pix_clk``
     - 3.0 ns
     -
   * - ``ref_*``
     - ``pix_clk``
     - 3.3 ns
     -
   * - ``evt_ready``, ``evt_data``, ``evt_valid``
     - ``pix_clk``
     - 3.0 ns
     - 3.0 ns
   * - AHB-Lite, ``hresetn``
     - ``hclk``
     - 6.0 ns
     - 6.0 ns
   * - ``scan_in``, ``scan_out``, chains 0 to 18
     - ``pix_clk``
     - 1.0 ns
     - 1.0 ns
   * - ``scan_in``, ``scan_out``, chain 19
     - ``hclk``
     - 1.0 ns
     - 1.0 ns

In ``shift`` every port of either level has 10 ns each way, against the
clock of the registers behind it.

``hresetn`` is released on an ``hclk`` edge, as AMBA AHB requires, and drives
the asynchronous resets of the bus side's registers without a synchronizer.
Its release is therefore timed as recovery and removal at those registers,
with the budget of the other AHB-Lite inputs.

The scan ports carry nothing in ``func``, but every port must have a delay.
The partitions' chains pass the top from pin to port without a register, so
a ``func`` scan path at the top is the partition's own output path (at most
2.963 ns, from its budget below), up to 4 mm of wire (1.8 ns) and the top's
output delay. A delay of 1.0 ns keeps that within the period, where the
3.0 ns of the event ports would not.

Partition budgets
~~~~~~~~~~~~~~~~~

Every partition input and output is registered next to its pin, so the
paths inside the partition are short and nearly the whole of each
pin-to-pin path lies at the top. The longest top-level paths come from the
floorplan. The four partitions stand in a row, 1,172.64 um wide with
channels of 10.08 um, and each has its pins on a third of its south edge
(the west third, and the east third for the mirrored ``u_tap0``). The
distributor, merger and loader registers lie in the 181.44 um strip below
them. The overlap path from tap 0 to tap 3 (tap 3's right neighbour column,
one register shorter than the other overlap paths) crosses about 2.9 mm of
that strip in one cycle. The loader's configuration bus to tap 3's station and the
answer chains back cross up to about 2.5 mm, and end in registers, and the FIFO's read address and enables
run from its control to both memories at the strip's ends, about 2.4 mm
each way.

A chain of repeaters on Metal5 was timed with the slow Liberty, each
repeater driving a distributed wire at maximum RC for minimum width between
two neighbours at minimum spacing (about 0.5 kOhm and 0.28 pF a millimetre).
These figures, and those below, are estimates from the Liberty and the layer
data, not from a layout.

.. list-table::
   :header-rows: 1

   * - Repeater
     - Spacing
     - Delay a millimetre
     - Slew at the next repeater
   * - ``sg13g2_buf_4``
     - 0.75 mm
     - 0.72 ns
     - 0.36 ns
   * - ``sg13g2_buf_8``
     - 0.75 mm
     - 0.43 ns
     - 0.20 ns
   * - ``sg13g2_buf_8``
     - 1.0 mm
     - 0.40 ns
     - 0.27 ns
   * - ``sg13g2_buf_16``
     - 1.0 mm
     - 0.30 ns
     - 0.20 ns

With ``sg13g2_buf_8`` every 0.75 mm, 3.5 mm take about 1.5 ns. The figures
below use the scan flip-flop ``sg13g2_sdfrbp_2`` at the slow corner (clock to
output 0.41 ns, setup 0.37 ns), which stays legal after the kit update. The
skew between a port register and the mean arrival is the 0.3 ns that
sign-off allows at most.

.. list-table:: Worst paths across the partition boundary, slow corner
   :header-rows: 1

   * - Segment
     - Input path
     - Output path
   * - top register, clock to output
     - 0.45 ns
     -
   * - edge-column multiplexer in the distributor
     - 0.3 ns
     - 0.3 ns
   * - 3.5 mm in the strip
     - 1.5 ns
     - 1.5 ns
   * - strip to partition pins, 0.2 mm
     - 0.1 ns
     - 0.1 ns
   * - setup of the top register
     -
     - 0.37 ns
   * - 5% late derate, skew to the mean
     - 0.42 ns
     - 0.41 ns
   * - top share, needed
     - 2.8 ns
     - 2.7 ns
   * - partition pin buffer and up to 0.3 mm inside
     - 0.3 ns
     - 0.3 ns
   * - partition register, setup or clock to output
     - 0.37 ns
     - 0.45 ns
   * - 5% late derate, skew, setup uncertainty
     - 0.56 ns
     - 0.56 ns
   * - partition share, needed
     - 1.2 ns
     - 1.3 ns

Of the 7.407 ns period, the top gets 60% (4.444 ns) and the partition 40%
(2.963 ns) on every path that crosses the boundary in either direction.
Each side then keeps between 1.6 and 1.8 ns. The larger share goes to the top,
because the length and detour of its wires in the crowded strip are the
least certain figures here, while the partition's registers sit next to
its pins. A partition input therefore has an input delay of 4.444 ns and a
partition output an output delay of 4.444 ns.

.. list-table:: Partition, ``func``
   :header-rows: 1

   * - Ports
     - Input
     - Output
   * - ``in_*``, ``pix_rst_n``, ``cfg_req``, ``cfg_write``, ``cfg_addr``,
       ``cfg_wdata``
     - 4.444 ns
     -
   * - ``out_prev``, ``event_*``, ``cfg_ack``, ``cfg_rdata``
     -
     - 4.444 ns
   * - ``scan_in``, ``scan_out``
     - 4.444 ns
     - 4.444 ns

The partition's ``pix_rst_n`` is the top's synchronized reset, and its pin
register is an ordinary ``pix_clk`` input. In ``shift`` every partition
port has 10 ns each way, as at the top.

Exceptions
----------

The constraints hold no multicycle path and no false path inside one clock.

.. list-table::
   :header-rows: 1

   * - Exception
     - Level, mode
     - Reason
   * - maximum delay of 7.407 ns, ignoring clock latency, from ``hclk`` to
       ``pix_clk`` and from ``pix_clk`` to ``hclk``, with hold cut
     - top, both modes
     - The two clocks are asynchronous and meet only in the class-table
       loader's request and acknowledge handshake and the synchronizer of
       the pixel reset status. One pixel period lets the held data settle
       before the synchronized request or acknowledge samples it. Hold has
       no meaning between unrelated edges.
   * - maximum delay of 7.407 ns from ``pix_rst_n``, ignoring clock
       latency, with hold cut
     - top, ``func``
     - The pixel reset is an asynchronous input that reaches only the first
       stage of its synchronizer, so its wire is bounded by one pixel
       period. The synchronizer makes a hold miss harmless.
   * - ``scan_en``, ``scan_mode`` at 0
     - both levels, ``func``
     - Functional mode.
   * - ``scan_en``, ``scan_mode``, ``pix_rst_n`` and (at the top)
       ``hresetn`` at 1
     - both levels, ``shift``
     - Shift mode, with the resets held inactive.

In ``shift`` the crossing bounds stay, since the data inputs are still
timed while the scan inputs are selected, and hold between the two clocks is
cut because their trees are not balanced against each other.

Layout margins
--------------

The top's layout steps and its kit-update ECO read
``constraints/wdet_top.layout.sdc``, which sources the functional
constraints and raises the setup uncertainty at two groups of clock pins.
Sign-off, the hand-off views and the partitions read the functional
constraints alone.

.. list-table::
   :header-rows: 1

   * - Clock pins
     - Setup uncertainty (ns)
   * - the output stages' select and valid registers, the loader's answer
       and settings read registers, the stations' configuration registers
     - 1.022
   * - the partitions' ``pix_clk`` pins
     - 0.622

These registers lie at the far ends of the strip's long nets. Repair leaves
such nets to small cells while they have slack, and the kit update's wire
capacitance then takes the most from them (run record *Thin paths of the
kit-updated top*). The flow's own reports therefore show these endpoints
0.8 or 0.4 ns thinner than sign-off does.
