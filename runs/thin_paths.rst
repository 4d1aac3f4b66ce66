Thin paths of the kit-updated top
=================================

Release 1.2's kit-update ECO left the top two paths with little margin at
sign-off on the derived kit (run rec12_top_eco): ``evt_ready`` to the low
output stage's select register ``u_fifo.u_output_low.head`` at +0.053 ns
(+0.419 ns frozen) and the answer chain from ``u_tap3/cfg_rdata`` to
``u_loader_pix.answer_data`` at +0.166 ns (+0.806 ns frozen for bit 9).
Both were read stage by stage in OpenSTA on the sign-off's databases and
parasitics of run c6, at the slow corner.

Input to the select register
----------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cell and place (um)
     - Net driven
     - Load (fF) frozen / ECO
     - Delay (ns) frozen / ECO
   * - pin ``evt_ready``
     - Metal4, south edge, x = 2,371.2
     - 38 um
     - 24 / 25
     - input delay 3.000
   * - input buffer
     - buf_16 at (2377, 28)
     - 1,173 um, Metal5 918
     - 229 / 280
     - 0.158 / 0.165
   * - hold delay from the tree stage
     - dlygate4sd3_1 at (2146, 119)
     - 4.5 um
     - 6
     - 0.685 / 0.699
   * - shared ``take`` gate
     - nand2_2 at (2145, 115)
     - 19 um
     - 18
     - 0.092 / 0.094
   * - inverter
     - inv_2 at (2128, 115)
     - 1,035 um, Metal5 545, Metal3 357
     - 224 / 259
     - 0.451 / 0.515 (wire 0.144 / 0.165)
   * - next state of ``head``
     - a22oi_1 at (1248, 127)
     - 426 um, Metal5 415
     - 95 / 109
     - 1.281 / 1.461
   * - ``head``
     - sdfrbpq_2 at (837, 127)
     - clock early arrival 2.284 / 2.327
     -
     - setup 0.601 / 0.617

The register stands beside its 32 event data pins, 1,534 um west of the
input pin, and the last 1.46 mm of the path are driven by an inv_2 and an
a22oi_1 with no repeater (1.98 ns with wire, 1.46 ns of slew). A hold delay
of 0.70 ns sits on the net that the path shares with the FIFO's registers
beside the pin, which the tree stage padded for hold. The register's clock
is 0.07 ns before the mean at mid arrival; the rest of the 0.319 ns is the
5% derate on both ends of a 2.5 ns tree. Repair never strengthened the path,
since it had 0.8 ns at the tree stage and 0.42 ns frozen, and the ECO's
capacitance took 0.37 ns from it (0.20 on the a22oi_1, 0.08 on the inv_2,
0.05 of clock).

Answer chain
------------

The chain from ``u_tap3/cfg_rdata[9]`` crosses about 2.5 mm of strip to the
loader: a buf_1 driving 1,096 um (219 fF), a buf_1, the a22oi_1 that merges
the chains of ``u_tap2`` and ``u_tap3`` driving 479 um, a buf_1 driving 662
um, and a nand4_1 beside the register, at slews of 1.2 to 1.7 ns. Its margin
holds because it ends in a register at the loader and has the whole period
with no port budget: the partition's pin is clocked at 0.72 ns and its
clock-to-output is 2.66 ns in its timing view. It lost 0.64 ns in the ECO,
more than the first path, since four weak stages drive its wire.

Fix
---

Both paths are thin for one cause: long strip nets left to drive-1 and
drive-2 cells, because they had slack at every frozen stage, and the kit
update's capacitance falls on exactly those stages. Four trials on the
release 1.2 base (c6) showed what does not serve:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - 1
     - hold delays of the far paths moved onto the near registers' branches
     - later hold repair put three back on the shared net; +0.212 ns frozen (flow)
   * - 2
     - the same, with those nets held
     - +0.417 ns frozen, now bound by the other branch; +0.019 ns after the ECO (flow)
   * - 3
     - 0.8 ns of margin at the tree stage only
     - +1.641 ns there, +0.396 ns final: hold repair at global route turned the new buf_4 into a delay cell
   * - 4
     - the layout constraints below, the output stages' registers only
     - the answer chains became worst: +0.094 ns frozen, +0.049 ns after the ECO (sign-off)
   * - 5
     - the layout constraints below, output stages and answer registers
     - +0.562 ns frozen, +0.329 ns after the ECO (sign-off ``timing`` groups)

The top's layout steps and its kit-update ECO now read their own
constraints, which source the functional ones and give the output stages'
select and valid registers and the loader's answer registers 0.8 ns more
setup uncertainty. Repair then drives these nets with stronger cells (in
trial 5 the ``take`` net from an inv_4 on Metal5, the a22oi_1 beside the
register). Sign-off reads the functional constraints alone, so the flow's
own reports show these registers 0.8 ns thinner than sign-off does. The
0.8 ns was not tuned.

The stronger repair mirrored cells in place: 1,277 of the 3,946 banned
cells of the first top built so stood mirrored after the tree stage, and
317 had a neighbour on the side where the ECO grows a mirrored twin (room
check). Padded cells now take their row's orientation back before each
legalization after repair.

On the release 1.3 base
-----------------------

With the spare cells the same constraints gave the top +0.315 ns frozen and
+0.066 ns after the ECO at sign-off (runs rec13b_top and rec13b_top_eco).
``evt_ready`` to the select registers and the answer chains were no longer
near the worst; the worst paths were others of the same kind, long strip
nets with small drivers: the distributor's previous-line data to
``u_tap3`` (+0.339 ns frozen, +0.066 ns after the ECO), the settings read
into the loader (+0.315, +0.209) and the configuration write data to the
stations (+0.415, +0.129). The settings read and station registers joined
the far ends, and the partitions' clock pins take 0.4 ns more setup
uncertainty, since the partitions' inputs from the strip are many. Run t9
then gave +0.215 ns frozen and +0.109 ns after the ECO (sign-off
``parasitics`` and ``slack``), with other paths of the strip worst:

.. list-table::
   :header-rows: 1

   * - Layout
     - Worst path
     - Setup (ns)
   * - t9 frozen
     - ``u_capture.group_index[3]`` to ``u_distributor.stage_region[9]``
     - +0.215
   * - t9 after the ECO
     - ``u_tap0`` to ``u_merger`` queue word 40
     - +0.109

The two paths of this record on the layouts of run t9 (the same layouts as
the clean-clone build c7), timed in an OpenSTA session of our own on the
sign-off's slow-corner parasitics with 5% OCV and the functional
constraints:

.. list-table::
   :header-rows: 1

   * - Path
     - Release 1.2 frozen / ECO (sign-off)
     - Release 1.3 frozen / ECO
   * - ``evt_ready`` to ``u_fifo.u_output_low.head``
     - +0.419 / +0.053
     - +1.749 / +1.569
   * - ``evt_ready`` to ``u_fifo.u_output_high.head``
     - +1.451 / +1.282
     - +1.711 / +1.601
   * - ``u_tap3/cfg_rdata`` to ``u_loader_pix.answer_data``, worst bit
     - +0.487 / +0.166
     - +1.178 / +1.057

The select path now runs from the pin through a buf_4 that drives the long
net (0.30 pF), a nand2_2, an inv_1 and the a22oi_1 beside the register, with
1.62 ns of cells against 2.93 ns in release 1.2, and the ECO takes 0.18 ns
from it. The answer chain still passes buf_1 repeaters at slews up to 1.3 ns
and loses 0.12 ns in the ECO; its margin holds at about 1 ns.
