Kufstein-WDET interface
=======================

Kufstein-WDET scores every pixel of a darkfield die-to-die comparison and
reports the pixels whose difference does not fit the learned model of their
local pattern. This manual gives every port, register and field of the top
level ``wdet_top`` and of its partition ``wdet_tap``, with the outcome wherever
two requests meet on one address or resource. The arithmetic and the class
loop are defined in the plan (sections *Arithmetic* and *Class loop*).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``pix_clk``
     - in
     - pixel clock, 135 MHz (7.407 ns)
   * - ``pix_rst_n``
     - in
     - pixel-side reset, active low, asynchronous to every clock
   * - ``hclk``
     - in
     - AHB-Lite clock, 75 MHz (13.333 ns), asynchronous to ``pix_clk``
   * - ``hresetn``
     - in
     - bus-side reset, active low, asserted at any time and released
       synchronously to ``hclk``

``pix_rst_n`` is taken through a two-stage ``pix_clk`` synchronizer, for
assertion and for deassertion alike. With ``scan_mode`` high the synchronizer
is bypassed and the pin acts directly. ``hresetn`` acts directly on the bus
side in every mode, so its release must meet the input budget of the other
AHB-Lite inputs.

.. list-table:: Reset lengths and effects
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``pix_rst_n``
     - 16 ``pix_clk`` cycles
     - Memory enables are forced off one cycle after the synchronized low
       level reaches the partition's pin register, and every other
       pixel-side register is reset two cycles later, except the loader's
       captured command and response, which hold data and have no reset. Pixels, events and configuration accesses in flight are
       lost. The class tables keep their contents. Every pixel-side setting
       (thresholds, ``k``, enable, region boundaries) returns to its reset
       value and the counters are cleared.
   * - ``hresetn``
     - 4 ``hclk`` cycles
     - The AHB-Lite registers and the bus side of the loader are reset as
       soon as the pin falls, except the loader's request and command
       registers, which are kept until the handshake in progress completes,
       and the class staging and holding registers, which have no reset and
       keep their contents. Pixel-side settings and tables are kept.
   * - both
     - the longer of the two
     - Both of the above. The loader accepts its first access once both sides
       are out of reset.

While ``hresetn`` is low, ``hreadyout`` is high and ``hresp`` is OKAY, and no
transfer is taken. Transfers are served from the one whose address phase
ends at the first rising edge of ``hclk`` after ``hresetn`` rises, and an
IDLE transfer is answered OKAY with no wait state from that edge on. What
becomes of a transfer that ``hresetn`` cuts is given in section *Outcomes
where requests meet*.

While the pixel side is in reset (from the synchronized assertion until
three ``pix_clk`` cycles after the synchronized deassertion, seen through a
synchronizer on the bus side) every AHB-Lite access to a pixel-side address
ends with an ERROR response, and no event is produced. The first access
after a reset ends is served normally.

Pixel groups are taken at the latest from the sixth rising edge of
``pix_clk`` after ``pix_rst_n`` rises, and groups at earlier edges may be
ignored.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Edge
     - Description
   * - ``test_pix``
     - 80
     - in
     - south
     - test-die pixels, bit ``k = 8b + 2t + c`` is bit ``b`` of tap ``t``,
       channel ``c``
   * - ``test_valid``
     - 1
     - in
     - south
     - ``test_pix`` holds a group
   * - ``test_line_start``
     - 1
     - in
     - south
     - the group is the first of a line
   * - ``ref_pix``
     - 80
     - in
     - south
     - reference-die pixels, same order
   * - ``ref_valid``, ``ref_line_start``
     - 1, 1
     - in
     - south
     - as for the test die
   * - ``evt_data``
     - 64
     - out
     - south
     - event record
   * - ``evt_valid``
     - 1
     - out
     - south
     - ``evt_data`` holds an event
   * - ``evt_ready``
     - 1
     - in
     - south
     - the receiver takes the event in this cycle
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``,
       ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     -
     - in
     - west
     - AHB-Lite subordinate inputs
   * - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     -
     - out
     - west
     - AHB-Lite subordinate outputs
   * - ``scan_en``, ``scan_mode``
     - 1, 1
     - in
     - west
     - scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - 20, 20
     - in, out
     - west
     - chains 0 to 15 run through the partitions (chain ``4t + c`` through
       chain ``c`` of ``u_tap<t>``), chains 16 to 18 hold the top's
       ``pix_clk`` registers and chain 19 its ``hclk`` registers

Pixel groups
~~~~~~~~~~~~

A group is accepted in a cycle where ``test_valid`` and ``ref_valid`` are both
high. A line is 1,024 groups in 1,024 consecutive cycles, the first with both
line-start inputs high. Tap ``t`` of group ``i`` is column ``4i + t`` of the
4,096-pixel line. Lines may follow each other after any gap of at least 14
cycles.

A framing error is counted, and the rest of the line is not scored, when the
two valid inputs differ, when the two line-start inputs differ in a cycle with
both valids high (that group is not scored), when a line start comes before
group 1,023 of the current line, or when valid falls inside a line. A group
that arrives outside a line (valid without a line start after a finished
line, or before the first line after the pixel reset) is dropped and counted
the same way. After an error ends a line, the rest of that line is dropped
without further counts until the next line start, except that cycles with
differing valid inputs, or with differing line-start inputs while both valids
are high, are always counted. At
most one error is counted in a cycle. A line start
that comes early ends the current line with one error and starts a new line,
which is numbered, counted and scored normally. The groups of a line that
ends early are scored, and the lines after it read it as the plan states in
*Reference intensity and the context window*: the columns that arrived hold
the cut line, those that never arrived hold the line store's older row, and
its last pixel is the right edge of the line. A line start seen on only one
of the two inputs starts no line. Lines are numbered and counted in
``LINES`` while the enable register is 0 too, but no pixel is scored then.

The region of column ``x`` is the highest ``n`` with ``BOUND[n] <= x``, or 0
where there is none.

Event record
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 63:48
     - line
     - line number, counted from 0 at the first line after the pixel reset,
       modulo 2^16
   * - 47:36
     - column
     - ``4 * group + tap``
   * - 35:20
     - score
     - whitened score, unsigned, steps of 2^-4
   * - 19:12
     - class
     - context class of the pixel
   * - 11:8
     - region
     - region index from the column boundaries
   * - 7:0
     - flags
     - bit 0 in flight (scored with an entry whose update was pending, or
       with a forwarded one, also where that update then fails the
       positive-definite test), bit 1 trained (the pixel kept its update bit
       at the decision at stage 5, also where a class write cancels the update
       later or the update fails the positive-definite test), bit 2 raw score
       was negative, bit 3 score saturated
       at 0xFFFF, bit 4 an event of this tap was dropped in the merger after the
       previous event of this tap was queued, bit 5 an event was dropped at
       the full event FIFO after the FIFO stored its previous event (from
       release 1.4, zero in earlier releases), bits 7:6 zero

An event is raised for a scored pixel whose score is above its region's
threshold (strictly greater). Events leave in raster order: by line, then
column. ``evt_valid`` stays high with ``evt_data`` unchanged until
``evt_ready`` is high at a rising edge of ``pix_clk``.

The merger keeps a queue of 8 events for each tap. In every cycle in which
a queue holds an event, the head with the lowest line (compared modulo
2^16), then group, then tap, leaves for the event FIFO. An arriving event is
dropped when its tap's queue holds 8 events at the start of the cycle, even
if an event of that queue leaves in the same cycle. An event can leave at the
earliest in the cycle after it arrives, and the four taps' events of one
group arrive in the same cycle.

A merger queue holds 8 events for each tap. A run of defects longer than the
queues absorb (about 42 pixels in one line) drops events: the merger counts
each drop and flags the next event of that tap. The event FIFO holds at
most 256 events, counting the one on ``evt_data``, and an event that finds it
full is dropped and counted.

From release 1.4, the metal-only ECO, a drop at the full event FIFO sets a
drop mark, and the next event that the FIFO stores carries the mark as flag
bit 5, which clears it. Several drops in a row mark one event. In releases
before 1.4 bit 5 is always zero. A drop and a store never fall in the same
cycle, because the FIFO stores an event only in a cycle in which it is not
full and drops one only in a cycle in which it is full.

AHB-Lite register map
---------------------

A transfer is taken at a rising edge of ``hclk`` at which ``hsel``,
``hready`` and ``htrans[1]`` are all high. A transfer for another
subordinate (``hsel`` low) and an IDLE transfer change nothing, and an
address phase that ``hready`` holds low is taken only at the edge at which
``hready`` is high. An IDLE transfer with ``hsel`` high is answered OKAY with
no wait state.

Only word accesses (``hsize`` = 2) to word-aligned addresses are served. Any
other size, an unmapped address, a write of ``K`` with bits 3:0 outside
3 to 8, a read of a
write-only field or any access to a pixel-side address during a pixel reset
ends with a two-cycle ERROR response and changes nothing. So does a write to
a read-only register. ``hreadyout`` is
low while a pixel-side access crosses to ``pix_clk`` and back, which takes at
most 50 ``hclk`` cycles. The loader serves one access at a time.

.. list-table:: Address map
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Side
     - Description
   * - 0x000 to 0x7FC
     - ``CLASS[c].LO``, ``CLASS[c].HI``
     - RW
     - partition
     - class entry ``c = haddr[10:3]``, low word at ``haddr[2]`` = 0
   * - 0x800 + 4n
     - ``THRESH[n]``
     - RW
     - partition
     - region threshold, ``n`` = 0 to 15, bits 15:0, reset 0xFFFF
   * - 0x840
     - ``K``
     - RW
     - partition
     - forgetting-factor exponent, bits 3:0, 3 to 8, reset 4
   * - 0x844
     - ``TRAIN``
     - RW
     - partition
     - training threshold, bits 15:0, steps of 2^-4, reset 0x00C0
   * - 0x848
     - ``FLAT``
     - RW
     - partition
     - flatness threshold, bits 7:0, reset 0x08
   * - 0x900 + 4n
     - ``BOUND[n]``
     - RW
     - top pixel
     - column boundary ``n`` = 0 to 15, bits 11:0, reset ``256 * n``
   * - 0x940
     - ``ENABLE``
     - RW
     - top pixel
     - bit 0 scores pixels, reset 0
   * - 0x980
     - ``EVENTS``
     - RO
     - top pixel
     - events written into the event FIFO
   * - 0x984
     - ``MERGE_DROPS``
     - RO
     - top pixel
     - events dropped at a full merger queue
   * - 0x988
     - ``FIFO_DROPS``
     - RO
     - top pixel
     - events dropped at a full event FIFO
   * - 0x98C
     - ``FRAMING``
     - RO
     - top pixel
     - framing errors
   * - 0x990
     - ``LINES``
     - RO
     - top pixel
     - lines started since the pixel reset
   * - 0x9FC
     - ``CLEAR``
     - WO
     - top pixel
     - writing bit 0 as 1 clears the five counters; line numbers go on
   * - 0xC00
     - ``ID``
     - RO
     - bus
     - 0x57444554
   * - 0xC04
     - ``TAP_SEL``
     - RW
     - bus
     - bits 1:0 the tap that partition reads and writes address, bit 4
       broadcast of partition writes to every tap, reset 0x10
   * - 0xC08
     - ``STATUS``
     - RO
     - bus
     - bit 0 pixel side in reset, bit 1 the last access ended in ERROR

Bits outside a register's field are ignored on write and read as 0. All
counters are 32 bits and stop at 0xFFFFFFFF. A counter read returns a
snapshot taken in one ``pix_clk`` cycle.

Class entries
~~~~~~~~~~~~~

An entry is 64 bits: ``LO = {p01, p00}`` and ``HI = {count, p11}``, each field
16 bits, P's entries in two's complement with steps of 2^-12 and ``count``
unsigned. A write of ``LO`` is held in a staging register in the bus domain;
a write of ``HI`` commits the staged ``LO`` and the written ``HI`` to the class
store in one ``pix_clk`` cycle. A write of ``HI`` with no ``LO`` written since
the last commit commits the staging register as it stands. A read of ``LO``
fetches all 64 bits in one ``pix_clk`` cycle and keeps ``HI`` in a holding
register, which a read of ``HI`` returns. A read of ``HI`` without a read of
``LO`` before it returns the holding register as it stands.

Settings
~~~~~~~~

A write to ``THRESH``, ``K``, ``TRAIN``, ``FLAT``, ``BOUND`` or ``ENABLE`` is
acknowledged once it is held in the pixel domain, and a read returns the value
last written (which may not be in effect yet). Settings take effect at a line
start, in all four taps together, and every pixel of a line is processed with
the same value of each setting. A line that starts at the pixel inputs before
the write's address phase keeps the old value, and a line that starts after
the write's data phase has ended takes the new one. Of the lines that start
during the access, the earlier keep the old value and the later take the new
one, and a partition setting divides them as section *Partition ports* gives.
The answer time of a setting write does not depend on the pixel inputs. With
``TAP_SEL`` bit 4 set, a partition write goes to every tap and completes when
all four have acknowledged.

Outcomes where requests meet
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - class entry written while pixels of that class are in the class loop
     - The write commits through the write-back register in a cycle with no
       write-back, at most 20 ``pix_clk`` cycles after it reaches the
       partition. Pixels that read the class before the commit are scored
       with the old entry and their updates are cancelled. Pixels that read
       it at or after the commit are scored with the new entry.
   * - event taken from a full event FIFO while the merger sends one
     - The arriving event is dropped and counted. The place that the take
       frees takes an event from the next cycle on, and from release 1.4
       the first event stored there carries flag bit 5.
   * - class entry read while pixels of that class are in the loop
     - The read captures both words in one cycle with no write-back. It
       returns the entry as it stands in the memory at that edge: updates
       written at earlier edges are included, later ones are not.
   * - setting written in mid-line
     - Takes effect at the next line start, the same in every tap.
   * - counter read while it counts
     - A snapshot of one cycle; the count may move before the read returns.
   * - AHB-Lite access during a pixel reset
     - ERROR response, nothing written.
   * - access that is already crossing when a pixel reset begins
     - ERROR response; a write may or may not have taken effect.
   * - ``hresetn`` falls in the data phase of a class ``LO`` write
     - The staging register keeps its old value if the pin falls before the
       rising edge that ends the data phase, and holds the written value
       otherwise. A pin that falls within that edge's setup and hold time
       leaves the staging register undefined.
   * - ``hresetn`` falls in the data phase of a pixel-side access
     - The access is handed to the pixel side at the second rising edge of
       its data phase, or later while the loader still serves an access
       that an earlier ``hresetn`` cut. If the pin falls before that edge,
       the access is dropped and changes nothing, and a cut read loads no
       holding register. Once handed over, it is completed by the pixel side
       with its own write data, and its answer is discarded, except that a
       class ``LO`` read cut in the last cycle of its data phase, in which
       ``hreadyout`` is high, has loaded the holding register. A pin that
       falls within that edge's setup and hold time leaves the access
       undefined. A new pixel-side access then waits with ``hreadyout`` low
       until that handshake has ended, so the first one after the reset
       takes at most 100 ``hclk`` cycles. If a pixel reset begins before the
       handshake has ended, the bus side withdraws the request once it sees
       the pixel side in reset, also while ``hresetn`` is low, and the pixel
       side takes a request only after it has seen it low since its own
       reset. The access then has taken effect or not, as one that is
       already crossing when a pixel reset begins, and is never served after
       that pixel reset.
   * - partition access whose address phase falls in the data phase of a
       ``TAP_SEL`` write
     - The access goes to the taps that the value just written selects.
   * - full merger queue
     - the new event of that tap is dropped, ``MERGE_DROPS`` counts it and
       the next event of that tap that is queued carries flag bit 4
   * - full event FIFO
     - the event from the merger is dropped and ``FIFO_DROPS`` counts it.
       From release 1.4 the next event that the FIFO stores carries flag
       bit 5.
   * - pixel reset while a FIFO drop mark is pending (release 1.4)
     - the reset clears the mark with the FIFO and ``FIFO_DROPS``, so no
       event after the reset carries flag bit 5 for drops before it
   * - ``CLEAR`` written while a FIFO drop mark is pending (release 1.4)
     - the counters are cleared and the mark is kept, so the next event
       that the FIFO stores carries flag bit 5 although ``FIFO_DROPS`` may
       read 0 by then

Partition ports
---------------

Every partition input and output is registered next to its pin. Cycle ``n``
below is the ``pix_clk`` cycle in which a pixel's ``in_valid`` is high at the
partition's pins.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Cycle
     - Description
   * - ``pix_clk``, ``pix_rst_n``
     - 1, 1
     - in
     -
     - clock, and the top's synchronized reset (active low). ``cfg_req``
       and ``in_valid`` are taken from the third ``pix_clk`` edge at which
       ``pix_rst_n`` is high.
   * - ``in_valid``
     - 1
     - in
     - n
     - the tap holds a pixel of a good line
   * - ``in_line_start``
     - 1
     - in
     - n
     - the pixel is group 0 of its line; settings are applied here
   * - ``in_test0``, ``in_test1``, ``in_ref0``, ``in_ref1``
     - 10 each
     - in
     - n
     - the tap's channels 0 and 1 of both dies
   * - ``in_region``
     - 4
     - in
     - n
     - region index of the column
   * - ``in_group``
     - 10
     - in
     - n
     - group index ``i``
   * - ``in_line_tag``
     - 2
     - in
     - n
     - line number modulo 4
   * - ``in_rows_valid``
     - 2
     - in
     - n
     - bit 0 row ``r-1`` exists, bit 1 row ``r-2`` exists
   * - ``in_cur_left``, ``in_cur_right``
     - 8, 8
     - in
     - n
     - reference intensity of columns ``x-1`` and ``x+1`` in row ``r``, edge
       column substituted
   * - ``out_prev``
     - 16
     - out
     - n + 4
     - own column's rows: bits 7:0 row ``r-1``, bits 15:8 row ``r-2``, after
       substitution of missing rows
   * - ``in_prev_left``, ``in_prev_right``
     - 16, 16
     - in
     - n + 6
     - ``out_prev`` of columns ``x-1`` and ``x+1``, edge column substituted
   * - ``event_valid``
     - 1
     - out
     - n + L
     - the pixel scored above its region's threshold; L is fixed and the same
       for every tap
   * - ``event_score``, ``event_class``, ``event_region``, ``event_flags``,
       ``event_group``, ``event_line_tag``
     - 16, 8, 4, 4, 10, 2
     - out
     - n + L
     - the event's fields; flags bits 3:0 as in the event record
   * - ``cfg_req``
     - 1
     - in
     -
     - one-cycle request from the loader
   * - ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - 1, 9, 64
     - in
     -
     - held from ``cfg_req`` until ``cfg_ack``
   * - ``cfg_ack``
     - 1
     - out
     -
     - one-cycle answer, at most 24 cycles after ``cfg_req``, and for a
       setting access at the fixed cycle given below
   * - ``cfg_rdata``
     - 64
     - out
     -
     - read data, valid with ``cfg_ack``
   * - ``scan_en``, ``scan_mode``
     - 1, 1
     - in
     -
     - scan shift enable and test mode
   * - ``scan_in``, ``scan_out``
     - 4, 4
     - in, out
     -
     - four scan chains, stitched after placement

``cfg_addr`` bit 8 at 0 selects class entry ``cfg_addr[7:0]`` (64 bits,
``{count, p11, p01, p00}`` from bit 63 down). With bit 8 at 1, ``cfg_addr[4:0]``
selects ``THRESH[0..15]`` (0 to 15), ``K`` (16), ``TRAIN`` (17) or ``FLAT`` (18),
in the low bits of ``cfg_wdata`` and ``cfg_rdata``, and the other bits of
``cfg_rdata`` read 0. A setting read returns the
value last written. Only one request is outstanding at a time.

A setting access is answered a fixed number of cycles after ``cfg_req``,
whatever the pixel inputs do.

.. list-table:: Setting accesses
   :header-rows: 1

   * - Access
     - ``cfg_ack``, cycles after ``cfg_req``
   * - write of ``FLAT``
     - 7
   * - write of ``K`` or ``TRAIN``
     - 8
   * - write of ``THRESH[n]``
     - 14
   * - read of a setting
     - 2

A setting write is taken by the line whose first pixel (``in_valid`` and
``in_line_start`` high) comes in the cycle of ``cfg_req``, if there is one,
and by every later line, for all of its pixels. Lines that started before
that cycle keep the earlier value. This holds however close the line starts
come, down to lines of one group in consecutive cycles.

The top substitutes edge columns: at group 0 tap 0's left neighbour is tap 0
itself, and at group 1,023 tap 3's right neighbour is tap 3 itself, in both the
current row and the previous rows.
