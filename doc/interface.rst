Vavau-RSQ interface specification
=================================

Vavau-RSQ takes 128-byte cells from sixteen fabric links and delivers them to
four egress ports, each port in timestamp order. This note gives what is seen
at every port and register of ``rsq_top``, and of the ``rsq_slice`` partition
at its own pins, fully enough to verify the block from it. Where two requests
can meet on one address or resource, the outcome is stated, or we say that the
order is free.

Conventions
-----------

- A beat is 512 bits. A cell is two beats, the first half (``sop`` high) and
  the second half, on consecutive cycles of one bus.
- The cell header sits in the first beat: timestamp at ``data[15:0]``,
  destination port at ``data[17:16]``. The rest of both beats is payload and
  is delivered unchanged, header included.
- Timestamps are 16-bit fabric ticks. Two timestamps compare as the signed
  16-bit difference ``a - b``, so ``a`` is behind ``b`` when that difference
  is negative.
- All ports of ``core_clk`` are sampled and driven at its rising edge. The
  register port belongs to ``reg_clk``.
- Counters are 32 bits wide and saturate at ``0xffffffff``.

Ports of rsq_top
----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - 850 MHz core clock (10 ns in scan shift)
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``reg_clk``
     - in
     - 1
     -
     - 100 MHz register-port clock, asynchronous to ``core_clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - Register-port reset, active low
   * - ``fabG_valid``
     - in
     - 1
     - core
     - A beat is on link group G (G = 0 to 3)
   * - ``fabG_link``
     - in
     - 2
     - core
     - Link of the group that sends the beat; link number is 4G + ``fabG_link``
   * - ``fabG_sop``
     - in
     - 1
     - core
     - The beat is a cell's first half
   * - ``fabG_idle``
     - in
     - 1
     - core
     - The beat is an idle word; ``data[15:0]`` is the link's current time
   * - ``fabG_data``
     - in
     - 512
     - core
     - Beat data
   * - ``fabG_credit``
     - out
     - 4
     - core
     - Bit i pulses for one cycle to return one cell credit to link 4G + i
   * - ``egrP_valid``
     - out
     - 1
     - core
     - A beat is offered on egress port P (P = 0 to 3)
   * - ``egrP_sop``
     - out
     - 1
     - core
     - The beat is a cell's first half
   * - ``egrP_data``
     - out
     - 512
     - core
     - Beat data
   * - ``egrP_ready``
     - in
     - 1
     - core
     - The egress processor takes the beat
   * - ``reg_req``
     - in
     - 1
     - reg
     - Four-phase request
   * - ``reg_write``
     - in
     - 1
     - reg
     - Write when high, read when low
   * - ``reg_addr``
     - in
     - 8
     - reg
     - Word address
   * - ``reg_wdata``
     - in
     - 32
     - reg
     - Write data
   * - ``reg_ack``
     - out
     - 1
     - reg
     - Four-phase acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - reg
     - Read data, valid while ``reg_ack`` is high
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable
   * - ``scan_mode``
     - in
     - 1
     -
     - Test mode: reset synchronizers are bypassed, and ``fabG_credit``,
       ``egrP_valid`` and ``reg_ack`` are not forced low by a reset
   * - ``scan_in``
     - in
     - 23
     -
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 23
     -
     - Scan chain outputs

In functional operation ``scan_en`` and ``scan_mode`` are held low.

Fabric input
------------

Each link group bus carries at most one beat a cycle and has no backpressure.
A beat with ``fabG_valid`` low is ignored. The kinds of beat are:

.. list-table::
   :header-rows: 1

   * - ``valid``
     - ``sop``
     - ``idle``
     - Beat
   * - 1
     - 0
     - 1
     - Idle word of link ``fabG_link``, carrying its time in ``data[15:0]``
   * - 1
     - 1
     - 0
     - First half of a cell of link ``fabG_link``
   * - 1
     - 0
     - 0
     - Second half; it must follow the first half in the next cycle, with the same ``fabG_link``

The link partner keeps these rules:

- Each link's times are non-decreasing: every cell's timestamp and every idle
  word's time is at or past the link's previous cell or idle word. Equal
  timestamps are allowed.
- A link sends a cell only while it holds a credit. It holds at most 16.
- A link sends an idle word whenever it has nothing else to send, so that the
  block learns its time.

A framing error (a second half with no first half in the cycle before, a first
half not followed by its second half, or a beat with both ``sop`` and
``idle``) discards the cell involved, which is counted in
``TOP_DROP_FRAMING``. Each beat that breaks framing counts once: a first half
not followed at once by its link's second half, and a second half that does
not directly follow its link's first half. A first half followed by another
link's second half, or by a gap and then its own second half, therefore adds
two to ``TOP_DROP_FRAMING`` and returns one credit. A beat with both ``sop``
and ``idle`` is taken as a first half. It takes a place in its link's circular
order, its credit is returned in order, and it is counted once in
``TOP_DROP_FRAMING`` (or in ``TOP_DROP_CREDIT`` when the link has no credit).

A cell with no credit (a credit breach: its link's 16 cells are all still
held) is discarded whole, counted in ``TOP_DROP_CREDIT``, and returns no
credit. The breach is judged before the link's enable, so such a cell on a
disabled link also counts in ``TOP_DROP_CREDIT`` and returns no credit.

Credits
-------

Each link owns 16 cell places in its group's FIFO, used in circular order.
A credit is returned, by a one-cycle pulse on its bit of ``fabG_credit``, when
the oldest held place of the link is released, so credits return in the order
in which the link sent its cells. A place is released when its cell has left
the top, or when its cell was discarded.

After a core reset ends, every link receives 16 credit pulses, at most one a
cycle, the first within 16 cycles of ``core_rst_n`` rising. The link partner
treats a core reset as a link reset that leaves it holding no credit.

Link enable and disable
-----------------------

``TOP_LINK_EN`` bit i enables link i. Its reset value is zero.

- Cells and idle words of an enabled link are accepted.
- A cell whose first half arrives on a disabled link is discarded whole and
  counted in ``TOP_DROP_DISABLED``. It takes a place in the link's circular
  order and its credit is returned after those of the link's earlier cells.
  Idle words of a disabled link are ignored.
- A newly enabled link holds the safe time until its first cell or idle word.
- A disabled link stays in the safe-time minimum until its last cell has left
  the top.

Safe time
---------

The safe time ``S`` is the time up to which every cell of every enabled link
has arrived. A link's time is the timestamp of its oldest cell still in the
top (from the pin register until the cell is sent to its slice), or else the
latest time that it has reported by a cell or an idle word. Each idle word and
each first half (``sop`` without ``idle``) of an enabled link outside the
lost-time state reports its time, whether the cell is then kept or
discarded. The links in the
minimum are the enabled links and every disabled link that still has a cell in
the top. ``S`` is the minimum of their times, and it never passes a cell in
the top.

- After a core reset ``S`` is not valid. It becomes valid, at the minimum of
  the times of the links in the minimum, once at least one link is enabled
  and every enabled link has reported a time. A link's time is then its
  oldest held cell or else its latest report.
- While ``S`` is valid it only moves forward.
- ``TOP_SAFE_TIME`` shows ``S``, its valid flag and the lost-time state.

Each link's time is held as a 10-bit offset from ``S``. When an enabled link's
time passes ``S + 1023``, or no link is left in the minimum while ``S`` is
valid, the block enters the lost-time state, counted in ``TOP_LOST_EVENTS``.
A disabled link's queued cells are therefore delivered before the last link
leaves the minimum. In the lost-time state:

- ``S`` and every link's time become not valid.
- Cells still queued in the top, and cells that arrive, are discarded and
  their credits are returned in order. Each cell is counted once. A cell of a
  disabled link keeps ``TOP_DROP_DISABLED``, a credit breach
  ``TOP_DROP_CREDIT``, and a beat that breaks framing with no cell of its own
  ``TOP_DROP_FRAMING``. Every other cell counts in ``TOP_DROP_LOST``.
- Every slice lets the appends already in flight land, then releases all of
  its held cells in timestamp order and empties.
- Reports made while the state lasts are ignored. When all slices are empty
  and the top holds no cell, the state ends and ``S`` is loaded as after a
  reset, from each enabled link's first report after the state ends.

A link whose first time after enable is behind ``S`` enters the minimum with
offset zero; its cells that are behind ``S`` are late.

Steering
--------

Every cell slot (two cycles) the steering stage moves at most one cell from
each FIFO and at most one cell into each slice. Cells are queued per
destination port and per link, so a link's cells to one port leave the top in
the order sent.

A queued cell to port P is held in the top until both of these hold:

- Its timestamp is less than ``NUM_BUCKETS`` (256) ticks past a copy of ``S``
  delayed by the safe-time pipeline to the slices and by the slice's own delay
  from its safe time to ``R``.
- Its timestamp is less than ``NUM_BUCKETS`` ticks past a delayed copy of the
  ``R`` of slice P, or less than 32 ticks (the hold floor) past the delayed
  copy of ``S``. This condition is not applied while slice P is flushing.

A cell that is held keeps its link's time, and so the safe time, at its
timestamp. A slice with a backlog (cells already due that have not left) thus
has its later cells held in the top rather than dropped outside its window.
Cells within the hold floor are let go whatever the slice's ``R``, so that the
safe time keeps moving while an egress port is paused. Once such a slice's
``R`` trails ``S`` by more than ``NUM_BUCKETS`` - 32 ticks, it drops and
counts these cells as outside its window, and in the end it enters overrun.

A link's cells are judged in the order sent, so a cell that is held also holds
back that link's later cells to other ports.

Slices
------

Each egress port P is served by slice ``u_sliceP``. A slice classifies each
arriving cell against its copy of ``S`` and its release time ``R``, the time
of the oldest bucket that can still hold cells (``R`` is never past ``S``).
The checks are made in this order, and the first that holds decides:

.. list-table::
   :header-rows: 1

   * - Condition
     - Outcome
     - Counter
   * - The slice is flushing (overrun, or lost time at the top)
     - Dropped
     - ``SLICE_DROP_FLUSH``
   * - Timestamp behind ``S`` (late)
     - Dropped
     - ``SLICE_DROP_LATE``
   * - Timestamp at or past ``R + NUM_BUCKETS``
     - Dropped
     - ``SLICE_DROP_WINDOW``
   * - All 256 cell slots are in use
     - Dropped
     - ``SLICE_DROP_FULL``
   * - Otherwise
     - Stored
     - ``SLICE_CELLS_IN``

A slice never stalls the steering stage.

A stored cell with timestamp ``T`` is released once ``T`` is at or behind the
slice's copy of ``S``. Cells leave in timestamp order. Cells with equal
timestamps leave in the order in which they reached the slice, so a link's
cells with equal timestamps to one port keep their order. Among links the
order of equal timestamps is free.

Overrun. When ``S - R`` reaches 16384 (an egress port held back for about
19 us), the slice enters overrun, counted in ``SLICE_OVERRUNS``. It drops
arrivals, releases every stored cell in timestamp order from ``R``, and when
it is empty leaves overrun. ``R`` is then loaded from the slice's copy of
``S``, at once if that copy is valid and otherwise when it next becomes valid.
The same flush is done when the top's safe time becomes not valid.

ECC. Each beat is stored as eight (72,64) SECDED words. A single-bit error in
a word is corrected and counted in ``SLICE_ECC_SINGLE``. A double-bit error is
counted in ``SLICE_ECC_DOUBLE`` and the word is delivered as read. Counts are
per 64-bit word. ``SLICE_CTRL`` bits 0 and 1 inject a single or double error
into word 0 of the first half of the next stored cell, and clear when used.

Word w of a beat is ``data[64w+63:64w]``. A single-bit injection inverts stored
data bit 0 of word 0, which is corrected on the way out. A double-bit injection
inverts stored data bits 0 and 1, so that first half leaves with ``data[1:0]``
inverted. With both bits set, a double-bit error is injected.

A bit can also flip in a payload macro, in any stored bit of any word of either
half, and the outcome is that of an injected error in the same bits. A word
with one bit in error leaves corrected. A word with two bits in error leaves as
read, so any data bit among the two leaves inverted. Every word in error is
counted once, when its beat is read out for the egress port, so one beat can
add up to eight to a counter. Three or more errors in one word are beyond the
code.

Each ECC counter advances by at most one a cycle. The errors of a beat join a
wait of their kind no later than the cycle in which the beat is first offered
on the egress port, and one waiting error is counted in every cycle. At most
255 errors of each kind wait, and errors beyond that are lost. While beats with
several errors of a kind move in every cycle, the wait of that kind fills. Once
it is full, the counter gains one a cycle until the last of those beats has
moved, and 255 after it. A clearing write leaves the waiting errors in place,
and they are counted after it.

Egress
------

A beat moves at a rising edge of ``core_clk`` at which ``egrP_valid`` and
``egrP_ready`` are both high. While ``egrP_valid`` is high and ``egrP_ready``
is low, the beat, ``egrP_sop`` and ``egrP_data`` are held. The second half of
a cell is offered in the cycle after its first half moves. ``egrP_ready`` may
change in any cycle, and holding it low loses no cell. With ``egrP_ready``
high a port sustains one cell every two cycles (435 Gb/s at 850 MHz).

A bucket's first cell reaches the east pins at most six cycles after the
bucket is selected, when the port is not back-pressured.

Register port
-------------

A transfer is a four-phase handshake on ``reg_clk``:

1. The master sets ``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises
   ``reg_req``. They stay stable until ``reg_ack`` is high.
2. The block does the access and raises ``reg_ack``. For a read,
   ``reg_rdata`` is valid while ``reg_ack`` is high.
3. The master lowers ``reg_req``.
4. The block lowers ``reg_ack``. The master raises ``reg_req`` again only
   after it has seen ``reg_ack`` low.

``reg_addr[7:5]`` selects the block (0 the top, 1 to 4 slices 0 to 3) and
``reg_addr[4:0]`` the register. An address that names no register reads zero,
and a write to it is acknowledged and ignored.

Top registers:

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``TOP_ID``
     - RO
     - 0x52535101
     - Block identifier
   * - 0x01
     - ``TOP_LINK_EN``
     - RW
     - 0
     - [15:0] link enables
   * - 0x02
     - ``TOP_SAFE_TIME``
     - RO
     - 0
     - [15:0] ``S``, [16] ``S`` valid, [17] lost-time state
   * - 0x03
     - ``TOP_LINK_VALID``
     - RO
     - 0
     - [15:0] bit i is set while link i is enabled and has reported a time
       since it was enabled, since the last core reset and since the last
       lost-time state. It clears when the link is disabled, even with cells
       in the top.
   * - 0x04
     - ``TOP_DROP_DISABLED``
     - RC
     - 0
     - Cells discarded on disabled links
   * - 0x05
     - ``TOP_DROP_CREDIT``
     - RC
     - 0
     - Cells discarded by a credit breach
   * - 0x06
     - ``TOP_DROP_FRAMING``
     - RC
     - 0
     - Cells discarded by a framing error
   * - 0x07
     - ``TOP_DROP_LOST``
     - RC
     - 0
     - Cells discarded in the lost-time state
   * - 0x08
     - ``TOP_LOST_EVENTS``
     - RC
     - 0
     - Entries into the lost-time state

Slice registers (block 1 + P for slice P):

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``SLICE_CTRL``
     - RW
     - 0
     - [0] inject a single-bit error, [1] inject a double-bit error; each clears when used
   * - 0x01
     - ``SLICE_STATUS``
     - RO
     - 0x00000004
     - [0] overrun, [1] flushing, [2] no cell stored, [31:16] ``R``
   * - 0x02
     - ``SLICE_CELLS_IN``
     - RC
     - 0
     - Cells stored
   * - 0x03
     - ``SLICE_CELLS_OUT``
     - RC
     - 0
     - Cells whose second half has moved on the egress port
   * - 0x04
     - ``SLICE_DROP_LATE``
     - RC
     - 0
     - Late cells dropped
   * - 0x05
     - ``SLICE_DROP_WINDOW``
     - RC
     - 0
     - Cells dropped outside the window
   * - 0x06
     - ``SLICE_DROP_FULL``
     - RC
     - 0
     - Cells dropped with no free slot
   * - 0x07
     - ``SLICE_DROP_FLUSH``
     - RC
     - 0
     - Cells dropped while flushing
   * - 0x08
     - ``SLICE_ECC_SINGLE``
     - RC
     - 0
     - Corrected single-bit errors
   * - 0x09
     - ``SLICE_ECC_DOUBLE``
     - RC
     - 0
     - Detected double-bit errors
   * - 0x0a
     - ``SLICE_OVERRUNS``
     - RC
     - 0
     - Entries into overrun

RC counters clear on a write of any value. An event in the cycle of the
clearing write is counted after the clear, so the counter then reads one.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles, with ``core_clk`` running
     - Every ``core_clk`` register: FIFOs, tracker, steering, slices, all registers and counters of the map
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles, with ``reg_clk`` running
     - The register port's ``reg_clk`` side only

A core reset alone: while it is asserted ``fabG_credit`` and ``egrP_valid`` are
low and fabric beats are ignored. A register transfer requested during the
reset waits with ``reg_ack`` low. A transfer whose access was made before the
reset either completes with the value from before it, ``reg_ack`` possibly
rising during the reset, or is made again after the reset against reset
values. A write may thus be done on both sides of the reset, and a master
reads it back. Every cell in the block is lost. After the reset ends, credits
are returned as above, every register reads its reset value, and a waiting
transfer completes.

A register-port reset alone: ``reg_ack`` is low and ``reg_req`` is ignored
while it is asserted. Traffic is not disturbed. A write whose request was in
flight when the reset asserted may or may not have been done; a master must
read the register back. After it ends, a transfer may start in the first
cycle.

Both resets together: as a core reset. The resets may be released in either
order.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Counter event in the cycle of a clearing write
     - Counted after the clear; the counter reads one
   * - Cells with equal timestamps from different links to one port
     - Order among links is free; each link's own order is kept
   * - Append to a bucket in the slot in which its last cell is popped
     - The new cell leaves right after the popped one, in the same bucket
   * - A cell arrives with a timestamp equal to ``S``
     - Not late; it is stored and released at once
   * - Credit breach
     - Cell discarded, ``TOP_DROP_CREDIT`` counted, no credit returned
   * - Cell on a disabled link
     - Cell discarded, ``TOP_DROP_DISABLED`` counted, credit returned in order
   * - Link disabled with cells queued
     - The queued cells are delivered; the link leaves the minimum after its last cell leaves the top
   * - Register access during a core reset
     - Requested during the reset: waits and completes after it, against
       reset values. Made before the reset: completes with the value from
       before it (``reg_ack`` may rise during the reset), or is made again
       after it against reset values, so a master reads a write back
   * - Register access during a register-port reset
     - Not acknowledged; may or may not have been done
   * - ``SLICE_CTRL`` write while an injection is pending
     - The written value replaces the pending one
   * - ``SLICE_CTRL`` written with bits 0 and 1 both set
     - A double-bit error is injected, and both bits clear when used
   * - Clearing write to an ECC counter while errors of its kind wait
     - The counter clears, and the waiting errors are counted after the clear
   * - More than 255 errors of one kind waiting
     - Those beyond 255 are not counted
   * - A first half reaches a slice while ``safe_valid`` is low there
     - Dropped and counted in ``SLICE_DROP_FLUSH`` (the top sends no cell then)

Scan
----

``scan_en`` high shifts every chain by one bit a ``core_clk`` or ``reg_clk``
edge. Chains are separate per clock and per level: ``scan_in[15:0]`` feed the
slices (four chains each, slice P on bits 4P to 4P + 3), ``scan_in[21:16]``
the top's ``core_clk`` chains and ``scan_in[22]`` its ``reg_clk`` chain.
Each slice chain passes one ``core_clk`` register at the top between
``scan_in[N]`` and the slice and one between the slice and ``scan_out[N]``,
so it is two bits longer at the top's pins than in the slice.
Reset synchronizer flops are not on a chain, nor are the flops of the register
port's clock-domain synchronizers. Chain lengths are listed in the plan.

The rsq_slice partition
-----------------------

Each slice is one hardened partition, placed four times. Every pin but
``core_clk`` is sampled or driven at the rising edge of ``core_clk``. The top
connects ``egr_*`` to the ``egrP_*`` ports of its slice through buffers alone,
apart from the reset mask on ``egrP_valid`` (section Resets), so section Egress
holds at the slice pins cycle for cycle, the six-cycle latency included.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - Core clock
   * - ``core_rst_n``
     - in
     - 1
     - Core reset, active low, synchronous to ``core_clk``
   * - ``cell_valid``
     - in
     - 1
     - A beat from the steering stage is on ``cell_data``
   * - ``cell_sop``
     - in
     - 1
     - The beat is a cell's first half
   * - ``cell_data``
     - in
     - 512
     - Beat data, with the header as in section Conventions
   * - ``safe_time``
     - in
     - 16
     - ``S``, delayed by the safe-time pipeline of the top
   * - ``safe_valid``
     - in
     - 1
     - ``safe_time`` is valid
   * - ``flushing``
     - out
     - 1
     - The slice is flushing (``SLICE_STATUS[1]``)
   * - ``release_time``
     - out
     - 16
     - ``R`` (``SLICE_STATUS[31:16]``), with a meaning only while ``flushing`` is low and ``safe_valid`` is high
   * - ``rbus_req``
     - in
     - 1
     - Register bus request, one cycle long
   * - ``rbus_write``
     - in
     - 1
     - Write when high, read when low
   * - ``rbus_addr``
     - in
     - 5
     - Register address (``reg_addr[4:0]``)
   * - ``rbus_wdata``
     - in
     - 32
     - Write data
   * - ``rbus_ack``
     - out
     - 1
     - Register bus acknowledge, one cycle long
   * - ``rbus_rdata``
     - out
     - 32
     - Read data, valid in the cycle of ``rbus_ack``
   * - ``egr_valid``
     - out
     - 1
     - As ``egrP_valid``
   * - ``egr_sop``
     - out
     - 1
     - As ``egrP_sop``
   * - ``egr_data``
     - out
     - 512
     - As ``egrP_data``
   * - ``egr_ready``
     - in
     - 1
     - As ``egrP_ready``
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable
   * - ``scan_in``
     - in
     - 4
     - Scan chain inputs, from ``scan_in[4P+3:4P]`` of the top through one
       register each
   * - ``scan_out``
     - out
     - 4
     - Scan chain outputs, to ``scan_out[4P+3:4P]`` of the top through one
       register each

Cell input
~~~~~~~~~~

- A cell is a beat with ``cell_valid`` and ``cell_sop`` high, followed in the
  next cycle by a beat with ``cell_valid`` high and ``cell_sop`` low. A beat
  with ``cell_valid`` low carries nothing.
- First halves come at most once a slot (two cycles). After a core reset they
  all fall in cycles of one parity. The slice takes the cycle in which the
  first one after reset is on its pins as its slot phase 0, and keeps that
  phase until the next reset. The top never sends a first half in the other
  parity, and an assertion in the slice checks it.
- The slice never stalls this input. Each cell is classified as in section
  Slices.

Safe-time input
~~~~~~~~~~~~~~~

- While ``safe_valid`` is high, ``safe_time`` never moves back and moves by at
  most 1023 ticks a cycle.
- A cell is classified against ``safe_time`` and ``safe_valid`` as they are on
  the slice pins in the cycle of its first half. The top guarantees that this
  value was computed while the cell still counted in its link's time, so it
  counts none of the cell's successors.
- After a core reset, ``R`` is loaded from ``safe_time`` in the first cycle in
  which ``safe_valid`` is high. A flush that ends while ``safe_valid`` is low
  leaves ``R`` to be loaded in the same way.
- ``release_time`` is driven straight from the register that holds ``R``.
  Between flushes ``R`` never moves back, so the top may use a late copy of it.

Flushing
~~~~~~~~

A slice starts a flush when ``safe_valid`` falls, or when ``S - R`` reaches
16384 (overrun). If ``safe_valid`` is high in cycle t - 1 and low in cycle t,
``flushing`` is high in cycle t + 1. It stays high until the slice holds no
cell, and for one cycle at least. A slice holds no cell when none is stored and
none is on its way from the pins to its bucket lists, which is also what
``SLICE_STATUS[2]`` shows. Cells already released leave through the egress
port as usual. The top counts a slice as empty, for the end of the lost-time
state, when ``flushing`` is low in cycle t + 2 or later.

Register bus
~~~~~~~~~~~~

- ``rbus_req`` is high for one cycle (cycle t), with ``rbus_write``,
  ``rbus_addr`` and ``rbus_wdata`` valid in that cycle.
- The access is made in cycle t + 1. A write takes effect at its end, and a
  counter event in that cycle is counted after a clearing write.
- ``rbus_ack`` is high in cycle t + 2 alone, exactly two cycles after the
  request, and ``rbus_rdata`` is valid in that cycle. After a write,
  ``rbus_rdata`` carries no meaning.
- One access is outstanding at a time. The top raises ``rbus_req`` again in
  cycle t + 3 at the earliest.
- The registers are those of the slice in section Register port. An address
  that names no register reads zero, and a write to it is acknowledged and
  ignored.

Reset
~~~~~

- ``core_rst_n`` comes from the reset tree of the top and is synchronous. It is
  low for 16 cycles or more, and the slice must be fully reset within that,
  including any reset pipeline of its own.
- From the cycle after it falls until it rises, ``egr_valid``, ``rbus_ack``
  and ``flushing`` are low. Cell beats and ``rbus_req`` are ignored while it is
  low.
- After it ends, every slice register reads its reset value, no cell is
  stored, the slot phase waits for the first cell and ``R`` waits for
  ``safe_valid``. A register access may come in the first cycle after the
  reset and is answered as usual.
- The top raises ``core_rst_n`` at a slice no later than it releases the logic
  that drives the slice's inputs, and sends no cell to it before
  ``safe_valid`` is high.

Scan chains
~~~~~~~~~~~

``scan_en`` high shifts the four chains by one bit a ``core_clk`` edge. The
slice has no reset synchronizer and no ``scan_mode`` pin, since its reset comes
from the top.
