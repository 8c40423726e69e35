Vavau-RSQ design plan
=====================

Vavau-RSQ is the egress cell resequencer of the line-card fabric interface
chip. Sixteen fabric links deliver 128-byte cells, each stamped with a 16-bit
ingress time in fabric ticks, and each of four 400GbE egress ports must see its
cells in timestamp order. We build it in ASAP7 at 850 MHz as two hardened
levels. The slice partition ``rsq_slice`` is placed four times (``u_slice0``
to ``u_slice3``, one per egress port), and the top ``rsq_top`` holds the link
trackers, the input FIFOs and the steering stage. The first estimate is about
111,000 cells and 68 SRAM macros.

What is seen at the ports and registers is defined in the interface
specification, which binds this plan. The notes below are what the RTL, the
testbench and the flow follow inside that contract.

Data flow
---------

A cell is two 512-bit beats on consecutive cycles, and timestamps compare as
signed 16-bit differences. 256 buckets make a 300 ns window, so a tick is about
1.17 ns. We take one tick as one core cycle (1.176 ns) in every derivation
below.

- Each link group bus is registered at the west pins of the top. An idle word
  updates its link's time in the tracker. A cell is written into its group's
  input FIFO and joins the queue of its destination port and link.
- The tracker holds each link's time as an offset from the safe time ``S`` and
  moves ``S`` to the minimum of the enabled links every cycle.
- Every cell slot (two cycles) the steering stage matches FIFOs to slices. A
  queue takes part only while its head cell is less than ``NUM_BUCKETS`` ticks
  past the delayed ``S``. A matched cell is read from the banks and sent down
  the spine to its slice.
- The slice classifies the cell against its copy of ``S`` and its release time
  ``R``, stores it with ECC in the payload macros and appends it to the list of
  the bucket of its timestamp.
- The release takes the oldest nonempty bucket at or behind ``S``, pops it to
  empty and sends each cell through ECC correction and the egress FIFO to the
  east pins.

The slice never stalls the steering stage. A cell waiting in the top on a full
slice would hold ``S``, and the slice would then wait on ``S`` for ever, so a
slice drops what it cannot take and counts it.

Top units
---------

rsq_fab_rx
~~~~~~~~~~

One per link group, at the west edge. It holds the pin register (valid, link,
sop, idle and 512 data bits) and a one-beat realignment register. It sends idle
words to the tracker and checks each first half for link enable, credit and
framing. Good cells go to the FIFO. A cell on a disabled link is discarded
whole but still takes its place in the link's circular order. A credit breach
or a framing error discards the cell. Each discard is counted. The credit
outputs are registered at the pins.

The banks of a FIFO write and read in alternate cycles of the slot phase. A
beat that would reach its banks in their read phase (a first half after an idle
word, say) waits one cycle in the realignment register, and so do the cells
sent back to back behind it, since they fall in the same phase. Whether a
beat waits depends on its own phase alone. A first half still in the register
when the next first half arrives belongs to a failed cell and is dropped
there, and the new first half is written at once.

rsq_in_fifo
~~~~~~~~~~~

One per link group. It holds 64 cells in four 64x256 banks (banks 0 and 1 for
first halves, banks 2 and 3 for second halves) and, in registers beside the
banks, each place's header: timestamp, destination and a valid bit. Each link
owns 16 places, used in circular order, with a pointer to its oldest place in
use. A credit is returned when that place is released, so credits return in
the order sent.

The cells form sixteen queues per FIFO, one per destination port and link. The
head of queue (d, l) is the oldest cell of link l for port d. A head is
eligible while its timestamp is less than ``NUM_BUCKETS`` ticks past ``S_d``,
the copy of ``S`` that has passed the safe-time pipeline (the hold rule). A
head kept back by this rule keeps the time of its link, and so ``S``, at its
timestamp. In the lost-time state the FIFO discards its queued and arriving
cells and returns their credits in order.

rsq_tracker
~~~~~~~~~~~

It holds sixteen 10-bit offsets with valid flags, the 16-bit ``S`` with its
valid flag, and the lost-time state. A link's time is the timestamp of its
oldest cell in the top, counted from the pin register to commit, or else the
latest time it has reported. The update takes one cycle. It turns each
changed link time into an offset against ``S``, takes the minimum ``m`` of the
sixteen offsets, and registers ``S + m`` and every offset less ``m``.

The valid flags follow the interface specification, section Safe time. ``S``
loads the minimum of the times of the links in the minimum, each taken from
the link's oldest held cell or else its latest report, so a time stored half a
wrap ago is never used. A newly enabled link holds ``S`` until its first word,
and a disabled link stays in the minimum until its last cell has left the top.
An enabled link more than 1023 ticks past ``S``, or no link left in the
minimum while ``S`` is valid, starts the lost-time state. Each link's time is
refreshed every fourth slot from its oldest held place, the first busy place
from its credit pointer, or else from its latest report. Its valid and member
flags change only at that refresh, together with its time. ``S`` moves and
loads only while every enabled link is valid and in the minimum. The
tracker also drives the safe-time pipeline to the slices and keeps ``S_d`` for
the hold rule.

rsq_steer
~~~~~~~~~

Every slot it takes the largest of the 24 FIFO-to-slice pairings that the
requests allow, preferring pairings that move a link's oldest cell, with a
rotating pointer among equals. A two-iteration request, grant and accept match
lost 4 to 8% of slots at full load, which the workload run showed. A FIFO
requests a slice when one of its queues for that port has an eligible head. Each FIFO
sends at most one cell a slot and each slice takes at most one. A committed
cell does not stall. The unit drives the bank read addresses, the bank-pair mux
and the selectors. The four FIFO output buses run the full height of the
spine, and each slice has its 4:1 selector and selector register at the
height of that slice.

rsq_regs and rsq_reg_cdc
~~~~~~~~~~~~~~~~~~~~~~~~

The register port's four-phase handshake is taken on ``reg_clk`` and crosses
into ``core_clk`` once, through two-flop synchronizers on the request and the
acknowledge. Address and data stay stable under the handshake and are not
synchronized. The core side holds the top registers and passes slice accesses
down the spine on the register bus, then waits for ``rbus_ack``.

Slice units
-----------

rsq_slice_in
~~~~~~~~~~~~

It holds the pin registers for the cell, the safe time and the register bus.
It takes its slot phase from the first cell after reset. It classifies each
cell in the order the interface specification gives in section Slices (flush,
late, window, full) and hands a stored cell to the encoder and the bucket
list with its slot.

rsq_free_map
~~~~~~~~~~~~

A 256-bit free map with one free slot prefetched, so classify knows in one
cycle whether a slot is free and takes it. A slot is freed when its second half
is read.

rsq_ecc_enc and rsq_payload
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each beat is encoded as eight (72,64) SECDED words into a 576-bit row. Group 0
holds first halves and group 1 second halves. Each group is four 256x128 data
macros and one 256x64 check macro, addressed by the slot. The encoder also
applies the error injection of ``SLICE_CTRL``.

rsq_bucket_list
~~~~~~~~~~~~~~~

The bucket index is the timestamp modulo ``NUM_BUCKETS``. Head and tail per
bucket and next per slot are each in a 256x32 macro (an 8-bit pointer, the rest
of the word unused). In registers it holds a ``NUM_BUCKETS``-bit occupancy map
and a 256-bit successor map. A slot's successor bit is cleared when the slot is
taken and set when a cell is linked behind it, so a pop knows from the slot
alone whether the bucket ends, and a stale next word is never followed.

Each pointer macro has two accesses a slot: head write (append to an empty
bucket) and head read (select), tail read and tail write (append), next write
(append) and next read (pop). When an append's old tail is the cell being
popped, the new slot is forwarded to the release, and the bucket stays
nonempty for the append until its last pop retires. The enqueue bucket select
is a separate module, ``rsq_bucket_select`` (see ECO provisions).

rsq_release
~~~~~~~~~~~

It holds ``R`` and a precomputed candidate, the oldest nonempty bucket from
``R`` up to ``S_r``. ``S_r`` is the classify stage's ``S``, delayed so that it
is never newer than the ``S`` of a cell whose occupancy bit is still on its
way. ``R`` can then reach the bucket of an append in flight but not pass it.
With no nonempty bucket in that range, ``R`` follows ``S_r``. The release pops
the selected bucket to empty, keeping the next slot in a register. A bucket can
gain cells while it is popped, and they leave with it. No older bucket can
become nonempty meanwhile, so the next candidate is ready when the last pop of
a bucket starts and a one-cell bucket costs one slot. The unit also runs
overrun and the flush.

rsq_ecc_dec and rsq_egress
~~~~~~~~~~~~~~~~~~~~~~~~~~

The decoder corrects single-bit errors and counts single- and double-bit
errors per word. The egress FIFO holds eight beats. A pop takes a credit (one
cell) when its payload read starts and returns it when its second beat is
accepted at the pins. The east register loads from the FIFO, or straight from
the decoder when the FIFO is empty.

rsq_slice_regs
~~~~~~~~~~~~~~

The slice registers of the interface specification on the register bus, with
the counters in ``rsq_counter``.

Slot phases
-----------

A slot is two cycles. Each single-port macro makes one write and one read a
slot, so each has a write phase and a read phase.

- The top has one free-running phase for all FIFOs and the steering stage.
  First beats therefore reach every slice in cycles of one parity after reset.
- A slice takes as phase 0 the cycle in which the first beat of its first
  cell after reset is on its pins (C8 below), and keeps that phase until the
  next reset.

Pipeline
--------

The cycle numbers below are planned ones. They will be reconciled with the
RTL, and the rules that come with them (phases, latencies, path lengths) stay
binding.

Cell path
~~~~~~~~~

Cycle C1 is the cycle in which a first half is captured at the west pins. The
second half runs one cycle behind.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Unit
     - Step
   * - C1
     - ``rsq_fab_rx``
     - Pin register
   * - C2
     - ``rsq_fab_rx``
     - Realignment, only for a first half that would meet banks 0 and 1 in
       their read phase. It adds one cycle to every step below.
   * - C2
     - ``rsq_in_fifo``
     - First half written to banks 0 and 1 (top phase 0). Header into its
       place, and the cell joins its queue.
   * - C3
     - ``rsq_in_fifo``
     - Second half written to banks 2 and 3 (top phase 1)
   * - C3, C4
     - ``rsq_steer``
     - Match over the 24 pairings. The match register loaded at the end of
       C4 is the commit.
   * - C5
     - ``rsq_in_fifo``
     - Bank read of the first half (banks 0 and 1, top phase 1)
   * - C6
     - ``rsq_in_fifo``
     - FIFO output register after the bank-pair mux. Bank read of the second
       half (banks 2 and 3, top phase 0).
   * - C7
     - ``rsq_steer``
     - Spine run, 4:1 selector and selector register at the slice's height
   * - C8
     - ``rsq_slice_in``
     - Slice pin register (slice phase 0)
   * - C9
     - ``rsq_slice_in``
     - Classify, slot taken, first half encoded into the write register
   * - C10
     - ``rsq_bucket_list``, ``rsq_payload``
     - Enqueue bucket select and tail read (phase 0). Group 0 write.
   * - C11
     - ``rsq_bucket_list``, ``rsq_payload``
     - Tail write, next write behind the old tail, or head write for an empty
       bucket (phase 1). Occupancy and successor bits set. Group 1 write.

Release path
~~~~~~~~~~~~

E1 is the cycle of the select. The first beat reaches the east pins at the end
of E6, within the six cycles that the specification allows, and there is no
spare cycle for a phase miss. Selection is therefore timed to the read phase
of group 0.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Slice phase
     - Step
   * - E1
     - 1
     - Select the candidate bucket, ``R`` moves to it
   * - E2
     - 0
     - Head read
   * - E3
     - 1
     - Pop: group 0 payload read, successor bit checked, egress credit taken.
       If the cell ends the bucket, the next select is made in this cycle.
   * - E4
     - 0
     - Register after the macros (first half). Group 1 payload read. Next
       read of the popped slot. Slot freed.
   * - E5
     - 1
     - ECC correction (first half). Register after the macros (second half).
       Pop of the next cell of the bucket.
   * - E6
     - 0
     - East register, first beat on the pins. ECC correction (second half).
   * - E7
     - 1
     - East register, second beat

Pops of one bucket follow every slot (E3, E5, E7 and so on), and a new bucket
costs no slot, since its select falls on the last pop of the previous one.

The RTL is two cycles shorter than this table. The first beat is on the east
pins four cycles after the select cycle, which the bench measures at every
release (section Testbench). One of the two cycles is the head read, which
the RTL makes for every candidate in the cycle of the select.

Safe time
~~~~~~~~~

The tracker computes ``S`` in one cycle from link times registered at the end
of the cycle before. A commit leaves its link's time at the end of C4, so the
first ``S`` that can count the cell's successors is computed in C5.

The safe-time pipeline has three registers after the tracker, the last one at
each slice's height, so the value computed in cycle k is on the slice pins in
cycle k + 4. A cell committed at the end of C4 is on the slice pins in C8
together with the ``S`` computed in C4, which still counts it. The safe-time
path is thus as long as the cell path from commit to classify. A register may
be added to the safe-time path but none taken away, and the bench asserts that
no cell sent in order by its link is dropped as late.

``S_r`` for the release is the classify stage's ``S`` delayed by two cycles. A
cell classified in C9 has its occupancy bit visible from C12, and the
candidate logic of C11 then still uses the ``S`` of C9, so ``R`` can reach the
cell's bucket but not pass it.

Memories
--------

All macros are single port with one access a cycle. Read data is on the
outputs after the edge that takes the address, and is registered at the next
edge. Their pins are on one vertical edge on M4. The Liberty views are typical
only (setup and hold 50 ps, clock to output 218 ps), so every timing figure
that rests on them is an estimate.

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Macro
     - Count
     - Size (um)
     - Use
     - Write phase
     - Read phase
   * - ``rsq_sram_256x128``
     - ``fakeram_256x128``
     - 8 a slice
     - 16.72 x 84.0
     - Payload data, four a group
     - Group 0: 0, group 1: 1
     - Group 0: 1, group 1: 0
   * - ``rsq_sram_256x64``
     - ``fakeram_256x64``
     - 2 a slice
     - 16.72 x 42.0
     - Payload check bits, one a group
     - As its group
     - As its group
   * - ``rsq_sram_256x32``
     - ``fakeram7_256x32``
     - 3 a slice
     - 8.36 x 42.0
     - Head, tail and next pointers
     - 1
     - 0
   * - ``rsq_sram_64x256``
     - ``fakeram7_64x256``
     - 16 at the top
     - 33.25 x 46.8
     - FIFO banks, four a FIFO
     - Banks 0 and 1: 0, banks 2 and 3: 1
     - Banks 0 and 1: 1, banks 2 and 3: 0

Slice phases apply in the slice and top phases at the top. The platform ships
no simulation model of ``fakeram7_64x256``, so the project keeps its own
behavioural models of all four macros and checks their pins against the LEF
and Liberty views. Clock gates (``rsq_clock_gate``) and synchronizers
(``rsq_sync``, ``rsq_reset_sync``) are also behind wrappers.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Reaches
   * - ``core_clk``
     - 1.176 ns (850 MHz)
     - 10 ns
     - Everything but the register port's ``reg_clk`` side. The only clock of
       the slices.
   * - ``reg_clk``
     - 10 ns (100 MHz), asynchronous to ``core_clk``
     - 10 ns
     - The register port handshake in ``rsq_regs`` and ``rsq_reg_cdc``

- ``func`` holds ``scan_en`` and ``scan_mode`` at 0.
- ``shift`` holds ``scan_mode`` at 1 by case analysis, leaves ``scan_en`` free
  and runs both clocks at 100 MHz, so it times both shift and capture. The
  clock gates pass the clock while ``scan_en`` is high, and the reset pins
  drive the reset trees past the synchronizers.

Setup uncertainty is 35 ps and hold uncertainty 8 ps on both clocks. The top's
port budgets are 470 ps on ``fab*``, 590 ps on ``egr*`` (the ready input comes
from the same far processor), 4.5 ns on ``reg_*`` and 40% of the period on
``scan_*`` in shift. A west input thus has 1176 - 470 - 35 = 671 ps to its
first register, and an east output has 1176 - 590 - 35 = 551 ps from the clock
at its register, so every port is registered at its pin. A reset mask (section
Resets) is the one gate allowed between an output and its register.

``egr_ready`` is the one input that passes a gate before its register. It
enables the east register (514 loads) and the egress FIFO's read, and is
registered once for the credit count. That enable tree sits in the east strip
of the slice and must close in 461 ps less setup from the slice pin (see Slice
pins).

The only crossing is in ``rsq_reg_cdc``. The constraint notes bound its paths
and the reset pins to one core period.

Resets
------

Both reset pins are asynchronous and active low. Each reaches only
``rsq_reset_sync`` instances of its domain, which assert at once and release
two edges after the pin rises. From the domain's main one a pipelined tree
drives synchronous resets, because ASAP7 scan flops have no asynchronous
reset. Datapath registers and macro contents are not reset. The free map
resets to all free and the occupancy and successor maps to zero, so no stale
word is read.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Tree
     - Alone
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles
     - At most four register stages after the synchronizer, to the farthest
       slice flop. The slices' ``core_rst_n`` pins come from this tree.
     - Clears all ``core_clk`` state, so every cell in the block is lost and
       the credits are returned afterwards. A register transfer waits and
       completes after the reset against reset values.
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles
     - One stage after the synchronizer
     - Clears the ``reg_clk`` side only. Traffic is not disturbed.

Every control register has a synchronous reset that needs one edge. The tree
delays the start and the end of the reset by the same number of stages, and
the synchronizer delays the end by two more, so every core flop sees a 16-cycle
pulse for at least 16 cycles. The tree releases each slice no later than the
top logic that drives it. After a register-port reset the ``reg_clk`` side
waits for the core side's acknowledge of an interrupted transfer to fall
before it passes the next request, so a master may start a transfer in the
first cycle. Both resets together act as a core reset, released in either
order. The interface specification, section Resets, gives what every port
does meanwhile.

The outputs that must be low during a reset do not wait for the tree. The
credit outputs and each ``egrP_valid`` are masked by reset synchronizers of
their own beside their pins, and ``reg_ack`` by the ``reg_clk`` synchronizer,
so each falls with its reset pin. Every mask is held open while ``scan_mode``
is high. In a slice, ``egr_valid``, ``rbus_ack`` and ``flushing`` are cleared
from the slice's ``core_rst_n`` pin rather than from its reset register, one
cycle after the pin falls.

Registers
---------

The register map and the access rules are in the interface specification,
section Register port. The top registers are in ``rsq_regs``. Slice registers
are reached over the core-domain register bus, whose timing at a slice is in
the interface specification, section The rsq_slice partition.

Sizes and margins
-----------------

Reorder window
~~~~~~~~~~~~~~

``NUM_BUCKETS`` ticks make the window: 256 x 1.176 ns = 301 ns, or 151 ns at
128. A cell is stored only in [R, R + ``NUM_BUCKETS``), and the hold rule keeps
cells past the window in the top while a slice has no backlog.

Input FIFO and credit round trip
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A place is released when the second half is read (C6), and its credit pulse is
on the pins two cycles later. With no queueing, a cell's credit is back about
eight cycles after its first beat. A link's 16 credits cover a round trip of
16 x 2 = 32 cycles when it has the bus alone (one cell a slot) and 16 x 8 = 128
cycles at its fair share of the bus. That leaves about 24 and 120 cycles for
the link partner's turnaround and for queueing in the top. Beyond that the
link slows down on credits, which is the intended backpressure.

Egress FIFO and the registered ready loop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A pop takes a credit at E3. The second beat is in the east register at the end
of E7 and is accepted at the end of E8 with ready high. The registered ready
shows the acceptance in E9, when the credit can be taken again. A credit thus
comes round in six cycles, in which three cells start at one cell a slot, so
full rate needs three cells (six beats) of credit. Eight beats are four
credits, one cell to spare. With ``egr_ready`` low at most four cells are in
flight and all of them fit, so nothing is lost. One credit alone would give one
cell every six cycles (145 Gb/s).

Offsets, skew and lost time
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A 10-bit offset spans 1023 ticks (1.20 us). ``S`` lags the links only while a
cell waits in the top, and the longest wait is when all four FIFOs hold 64
cells each for one port. That port takes one cell a slot, so the last cell
waits 256 x 2 = 512 cycles. Adding about ten cycles of pipeline, some 500
ticks (about 590 ns) are left for skew between the links' arrival times before
congestion alone could start the lost-time state. A link further ahead than
1023 ticks means that the slowest enabled link has failed, and the block
enters lost time rather than let the offsets wrap.

Overrun distance
~~~~~~~~~~~~~~~~

``S - R`` is a signed 16-bit difference, which is right only below 32768 ticks
(38.5 us). The slice enters overrun at 16384 (19.3 us of a held egress port),
half the range. ``S`` moves at most 1023 ticks a cycle, so the check cannot
step over the 16384-tick range in which it fires. During overrun the release
works from ``R`` alone and ignores ``S``, so a pause that goes on past the wrap
does no harm. The slice leaves overrun once it is empty, even while ``S`` is
not valid, and ``R`` is loaded from the first valid ``S``.

Throughput
~~~~~~~~~~

One cell (1024 bits) every two cycles is 512 bits a cycle, or 435.2 Gb/s at
850 MHz, 8.8% above 400 Gb/s. The four link group buses bring at most
4 x 435.2 = 1741 Gb/s, idle words included, which is the rate of the four
ports together. The steering stage has no spare rate, so the match must find a
cell for each busy slice in almost every slot. One queue per
FIFO saturates near 65.5% (285 Gb/s a port) with uniform destinations, hence
the per-destination queues and a match over all 24 pairings. The workload run reports the
lowest port rate over its steady window (``egress_gbps``), against 435.

The workload offers each port exactly its line rate. Every bus is full, and
each four cells on a bus go to the four ports in random order. The fabric
time moves eight ticks every eight cycles, so a bucket of a port holds about
four cells, and each link group lags by a random multiple of eight ticks up to
192, so a slice holds about 24 buckets waiting for ``S``. The skew stays
below the window, because the hold rule keeps a cell in the top until it is
less than ``NUM_BUCKETS`` ticks past ``S_d``, and a link that leads the
slowest one by more than about 220 ticks would run out of credits. With seed
1 the slowest port moves 435.4 Gb/s over the window.

An offer of the line rate on average, or at the pins alone, is not enough,
because a slot that a port loses is never made up. No port sends faster than
one cell a slot, and none is offered more. Two cases fall short:

- Random destinations at full load (run ``random_destinations``, figure
  ``egress_gbps_random``). The slowest port reads at least 396.5 Gb/s over
  seeds 1 to 60 with the bench's 10,000-cycle window, 405.3 Gb/s at seed 1
  (run rate-1). A port that gets more than its share
  for a while builds a backlog, and its ``R`` trails ``S``. Its later cells
  then fail the hold rule and wait in the top. Each of them holds its link's
  later cells and its link's time, and so ``S``, and the ports that have no
  backlog run out of released cells.
- Skew between the links of one bus. Cells leave in timestamp order, so a
  port gets its rate only when each timestamp brings it its share. The even
  split of each four cells on a bus holds per timestamp only when the four
  links of the bus share one skew. With every link skewed on its own up to
  192 ticks, the slowest port read 432.3 and then 433.8 Gb/s over two
  windows after a warm-up of 2,500 cycles. The workload therefore skews whole
  link groups.

The workload still falls short of 435 with some seeds: over seeds 1 to 12
it reads 433.2 to 435.4 Gb/s, four seeds below 435. In the run we traced
(seed 11), ``S`` stood still for 30 to 59 cycles at a time, each time on an
eligible cell of the slowest link group that requested its port with the
oldest-cell flag while the match gave that port to other FIFOs. The match
prefers any link's oldest cell, not the one that holds ``S``, so a port whose
released cells run out during such a pause loses slots.

Cell budgets
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - First estimate
     - Sign-off planned size
     - Flops from the widths
     - Synthesis count
   * - ``rsq_slice``
     - 23,000 cells, 2,800 um2
     - 46,000 cells
     - About 8,300
     - 29,754 logic cells
   * - ``rsq_top``
     - 19,000 cells
     - 44,000 cells
     - About 14,000
     - 61,975 logic cells

The flop counts come from the register widths of the pipeline above. In the
slice the egress FIFO alone is 4,096 flops. In the top the pin and realignment
registers are 4,136, the place headers 4,864, and the FIFO output and selector
registers 4,112. The top will therefore come out well above its first
estimate, and the slice's flops alone, at 0.36 um2 a scan flop, come to about
3,000 um2, above the first estimate of cell area. Spine repeaters and hold
buffers come after synthesis and are not in these counts. The synthesized
count may not exceed 1.5 times the planned size.

The top's planned size was first 38,000 cells, twice the first estimate of
19,000, which lay close to the 14,000 flops that the register widths above
already give. Synthesis of route-6 (RTL of commit 2cfb3a8) gives 61,975 logic
cells with 14,340 flops, 4.3 cells a flop. The FIFOs (about 8,100 cells each),
the tracker (8,200) and the 512-bit pin, realignment and selector registers
make up most of it, and most of their flops sit behind wide selects that add
mux cells to every bit. The planned size is therefore 44,000 cells, whose bar
of 66,000 leaves room for closure changes, not for growth. The top is held
at or under its present size.

SRAM inputs and hold buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A slice has 1,378 macro inputs (8 x 138 + 2 x 74 + 3 x 42) and the top 4,224
(16 x 264), 9,736 in the design. Each needs 50 ps of hold at every corner.
Clocked like the flops, an input takes about five plain buffers, which would
be some 6,900 cells in a slice and 21,000 at the top. Hold repair therefore
uses the kit's HB delay cells, one or two an input (see Clock distribution). The slice
took 2,566 hold buffers in all after its tree, SI pins included (run record
Slice clock tree and hold repair).

Slice outline
~~~~~~~~~~~~~

Utilization is taken as standard cells plus macros over the core area, as
OpenROAD reports it. The macros of a slice take 13,694 um2 (11,236 for the
data, 1,405 for the check and 1,053 for the pointer macros). The first
synthesis of the landed RTL gives 4,780 um2 of cells, and we allow 12% for
scan, taps, the clock tree and repair. At 52% the core is then

  (13,694 + 1.12 x 4,780) / 0.52 = 36,630 um2.

The core height H is chosen so that the top comes out 2.5 times as tall as it
is wide (see below). The width follows as 36,630 / H. Two rows of 84 um data
macros take 168 um of the height, and what is left forms the middle band that
holds the ECC decoder and the bucket logic.

Top outline and spine
~~~~~~~~~~~~~~~~~~~~~

The 16 FIFO macros form one column of 16 x 46.98 = 751.7 um (each on the row
grid). The spine carries the four FIFO output buses, budgeted at 540 tracks
each (2,160, of which the slice pins need 514 a bus), the register bus (about
175 wires), the safe time and flushing (21), the slice scan chains (32) and
the clock trunk, about 2,400 wires in all. The vertical layers M5 and M7 give
1/0.048 + 1/0.064 = 36.5 tracks a micron. With a tenth of them on power
straps, 90 um gives about 2,950 tracks, a use of 81%. At 80 um the use would
be over 90%, so the spine is 90 um wide.

From west to east the top is an 8.1 um input strip, the 33.25 um FIFO column,
30.24 um of header and queue logic, the 90 um spine, the slices and an 8.1 um
port strip. With slice dies of H + 2.16 um by 36,630 / H + 2.16 um, 2.16 um
channels between and half a channel above and below the slices, and 2.16 um
core margins, the top die is

- width 176.17 + 36,630 / H um,
- height 4 H + 21.6 um.

The slice height H was set at 206.55 um (765 rows) when the header strip was
15.12 um wide, which gave a ratio of 2.50. The first global route of the top
did not converge, with its congestion in the header and realignment logic
between the FIFO column and the spine (run record First full pass), so the
strip was doubled to 30.24 um. Keeping the slice as it was routed, the top
then comes out 2.40 times as tall as it is wide:

.. list-table::
   :header-rows: 1

   * - Level
     - Core (um)
     - Die (um)
     - Height / width
   * - ``rsq_slice``
     - 177.55 x 206.55
     - 179.71 x 208.71
     - 1.16
   * - ``rsq_top``
     - 349.49 x 843.48
     - 353.81 x 847.80
     - 2.40

The slice stack (841.3 um with its two half channels 843.5 um) sets the top's height, and the FIFO column stands
beside it with 90 um to spare. The channels between slices are 2.16 um, well
inside the chip floorplan's 12 um. These are the floorplan stages' own figures
(their reports/floorplan.txt), and the layout is kept on them.

NUM_BUCKETS
-----------

``NUM_BUCKETS`` is a package parameter. It must be a power of two, or the wrap
at 2^16 aliases buckets, and at most 256, since two head entries a word would
need a read-modify-write for which the single-port macro has no slot. It
therefore takes 128 or 256, and an elaboration assertion holds it there. We
synthesized the slice at both values and ran the bench at both:

.. list-table::
   :header-rows: 1

   * - ``NUM_BUCKETS``
     - Slice cells
     - Flops
     - ``egress_gbps`` (workload)
     - 92% load
   * - 256
     - 31,343
     - 8,255
     - 400.5
     - no cell lost
   * - 128
     - 27,880
     - 7,884
     - 367.9
     - 315 cells lost

The count alone would choose 128, which is nearer 23,000. We keep 256. At 128
the hold rule keeps many more cells in the top at full load, because cells
queued in a full FIFO span about 128 ticks, so the match has fewer eligible
heads and the slowest port loses 8% of its rate, and the window drops cells at
92% load. The requirements fix the throughput whatever the bucket count, and
128 fails it. The 3,500 cells between the two values are the occupancy map and
the wider search. Neither value reaches 23,000: the egress FIFO (4,096 data
flops) and the flops' inverted outputs (about 3,500 inverters, since ASAP7
flops have only QN) account for most of the gap.

Floorplan
---------

Top
~~~

- ``core_clk``, ``core_rst_n``, the register port and scan are on the north
  edge. Link group G enters on the west edge at the height of FIFO G (G = 0 at
  the north). Egress port P leaves on the east edge at the height of
  ``u_sliceP``.
- The input registers of each group sit in the west strip at its FIFO's
  height.
- The 16 FIFO macros form one column, mirrored so their pins face the spine,
  with FIFO G's banks 0 to 3 at link group G's height. The header and queue
  registers sit between the column and the spine.
- The spine runs north to south on M5 and M7 over the selectors and repeaters.
  The tracker sits in it at mid-height, and ``rsq_regs`` and ``rsq_reg_cdc``
  at its north end.
- The slices are stacked north to south along the east side, ``u_slice0`` at
  the north, with plain 12 um channels between them. The port buffers sit in a
  narrow strip inside the east edge.

Slice
~~~~~

- The eight data macros form two rows, group 0 north and group 1 south. In
  each row they are mirrored in pairs so each pair faces one pin channel
  between its two macros. Each check macro sits at the east end of its row,
  pins east, beside the ECC decoder.
- The three pointer macros (126 um) form a column in the west strip with their
  pins west, facing the input and enqueue logic, because the enqueue bucket
  select that addresses them is a tight path.
- The read registers after the macros sit in the pin channels. The 576-bit
  rows then cross the eastern macros on M6 to the ECC decoder, the egress FIFO
  and the east registers in the east strip. Each row carries about 600 such
  wires over its 84 um height, below half of the M6 tracks.

Slice pins
~~~~~~~~~~

Slice pins are on M4 and M6. The top places its selector, safe-time and
register-bus registers at each slice's west edge, and its east port buffers in
line with the slice's east pins.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Order
     - Budget
   * - West
     - ``cell_*``, ``safe_*``, ``rbus_*`` inputs, ``core_rst_n``
     - Header bits (``cell_data[17:0]``), ``cell_valid``, ``cell_sop`` and
       ``safe_*`` at mid-height by classify, the other data bits in bit order
       along the edge, ``rbus_*`` at the north end
     - 500 ps in with at least 25 ps of hold, the top's register at the edge
       plus wire
   * - West
     - ``flushing``, ``rbus_ack``, ``rbus_rdata``
     - With the register bus at the north end
     - 400 ps out, 800 ps for the register bus
   * - West
     - ``core_clk``, ``scan_*``
     - Clock at mid-height, scan at the north end
     - 600 ps on ``scan_in`` and ``scan_out``, from the top's scan stage
       registers
   * - East
     - ``egr_*``
     - Data bits in bit order, ``egr_valid``, ``egr_sop`` and ``egr_ready``
       at mid-height
     - 680 ps, the top's 590 ps plus its port path and clock offset

The west budgets leave 1176 - 500 - 35 = 641 ps inside the slice, and the east
budget leaves it 1176 - 680 - 35 = 461 ps from the clock to its pins. They
were set from route-6's routed top, and their derivation is in Timing
constraints and sign-off configuration, section Slice port budgets.

Clock distribution
------------------

Each level takes ``core_clk`` from its pin to a designed root, and the tree
builder takes over below it. We size each level's insertion from its
outline, bring the gated branches, the memories and the slices to one
register target, and clock the memories early by what their input hold
needs. The figures below are at SS on the flow's wire estimate, and the
measured ones are in the run record Clock distribution.

Stage delay
~~~~~~~~~~~

A BUFx12 stage of the register tree with its branch wire takes 40 to 46 ps
at SS on route-5's slice, where the clock nets ran on M2 to M4 at 47 ohm/um
with their vias. Every clock net is now routed on M5 and above
(``clock_layers``: M5 and M6 in the slice, M5 to M7 at the top). M5 has
19.3 ohm/um, and a stack of four vias at each end of a 30 um leaf net adds
about 4.6 ohm/um, so the clock wires are estimated at 25 ohm/um and
0.185 fF/um, and a stage at about 33 ps. An unloaded BUFx12 in a chain takes
24 ps.

Slice insertion
~~~~~~~~~~~~~~~

The slice's clock pin is at mid-height on its west edge, 90 um from the
core's centre. Of its 8,259 register clock pins, 1,979 are free and 6,280
sit behind 12 clock gates of 512 to 576 registers each, and there are 13
memory clock pins.

- Leaves of about 15 registers within 25 um make about 550 leaves, which
  the builder's tree reaches in four levels of fanout three to four. With
  the root buffer and the leaf that is six stages, about 200 ps.
- A gated branch is the gate (about 20 ps) and a tree of four stages over
  the 100 um that its registers span, about 150 ps, so the gate must be
  reached about 170 ps before the registers' target, two stages below the
  root.
- The pin's own wire and the chip's driver add about 60 ps ahead of the
  root, which the hand-off view leaves out.

The slice therefore needs about 260 ps in the flow's measure and 200 ps in
its view. Route-5 had 566 ps on this estimate (500.7 ps routed). Nine
delay buffers, 220 ps, stood ahead of its whole register tree, because the
tree builder balanced the gated branches against the free registers when
it found them itself, and its wires ran on M2 and M3. The builder is now
given its nets (the roots and each gate's output), which leaves two such
buffers.

Top distribution
~~~~~~~~~~~~~~~~

``core_clk`` enters at the north edge, 113.1 um from the west corner. A
BUFx12 at the pin and a run down the spine's centre line (x = 118.8 um,
midway between the header strip and the slices) bring it to a root at the
spine's mid-height (y = 419.4 um). From the root a trunk of equal branches
runs north and south to two nodes, each midway between two slices' clock
pins, and on to one tap at each slice's clock-pin height (735.7, 524.8,
313.9 and 103.1 um). A BUFx12 stands every 105 um or less, so every tap is
750 um and 12 buffers from the pin, and the four taps differ only by their
loads. The trunk nets take a rule of double width and double spacing on M6
and M7 (``create_ndr``, ``assign_ndr``), and the plain rule on M5: with M5
in the rule, the detailed router left 123 rect-only violations at the wide
M5 wires' vias and never converged (route-8), and without it the top
routed clean in nine passes (route-9). Nets that the tree adds below the
trunk take the plain rule.

Each tap feeds the slice at its height and three branch points of its
quarter of the die: one in the spine, one in the header strip beside the
FIFO column (x = 58.6 um) and one in the input strip at the west edge
(x = 6.2 um), which holds the fabric port registers. A register or clock
gate hangs on the point of its quarter and strip, and at each point one
buffer feeds the free registers and another the clock gates, so that the
builder builds six trees in each quarter. Every branch then takes a
chain of BUFx12 between its buffer and its tree, which brings the mean of
its registers to the target below. The gated registers sit behind the
gate and its own tree, so on one branch with the free ones they came
about 100 ps later in the first trial. A quarter is about 170 by 210 um
with about 3,600 register clock pins, much like a slice, so its free
registers sit about six stages, some 230 ps, below the tap. Each slice's pin is 45 um
east of its tap, and the FIFO macros' pins hang ahead of the target as
below.

A branch point's lead chain and the first buffers of the trunks that hang
on it are spread along its strip rather than stacked on the point
(``clock_point_spread``, 5 um): the chain runs north of the point, out and
back, so that its last stage ends near the tree it drives, and the trunk
starts stand south of it over six steps. Route-9 stacked 17 BUFx12 of the
input strip's point at tap 1 in one 15 by 20 um tile at the west edge, and
sign-off's static drop on VDD peaked there at 1.85% against the top's 1.5%,
9 of its 11.5 mV between M3 and the tile's M1 rails. On the flow's own drop
solver at the tree stage, spread chains read 0.87% to 0.97% (run record
Route-11). Laid out and back on alternate sides instead, as route-11 had
them, a chain's hops grew to 50 um and its registers came 47 ps later than
its stages' count intended.

The figures at SS on the flow's estimate are:

.. list-table::
   :header-rows: 1

   * - Part
     - Derivation
     - Delay (ps)
   * - pin to tap
     - two unloaded buffers at 24 ps, five 86 um stages at 44 ps, three
       70 um stages at 38 ps and two 53 um stages at 32 ps
     - about 450
   * - tap to a slice's pin
     - a BUFx12 at the tap and one beside the pin, 45 um apart
     - about 66
   * - slice pin to its flops
     - the slice view's ``max_clock_tree_path`` (tree stage of the slice)
     - 366.2
   * - registers' target
     - the slices' flops plus 10 ps, so that a slice lands early and takes
       delay buffers
     - about 890
   * - tap to a quarter's free registers
     - the quarter's own tree
     - about 230
   * - lead between each tap and its tree
     - (890 - 450 - 230) / 24 ps a BUFx12
     - about 9 buffers

The first runs measured 56 ps a stage on the estimate, 40 ps of it in the
buffer, so the taps come at 610 ps, the target at about 1,064 ps and the
leads at 4 to 12 buffers (run record Clock distribution).

The slices set the target. Their flops cannot come earlier than the pin's
wire to the farthest slice plus the slice's own tree, so each quarter's
registers wait for them behind a lead of their own, below the tap at which
the slice leaves. Route-6's registers sat at 1,011.6 ps, behind a root lead
and the slices' 571 ps clock-pin target. The spine above the taps is
common to every register-to-register path and drops out with the common
path pessimism, so on those paths the on-chip variation sees about 450 ps
of tree below a tap, against about 1 ns in route-6. A port's path gets no
such credit (see Hold buffers). The estimate takes 25 ohm/um for every clock net, while the
spine's double-width M7 has about a quarter of that, so the routed taps
will come earlier, by the same amount for all that hangs below them.

The slices need not hang at the registers' target. ``egr_ready`` reaches a
slice from a top pin and is captured in the enables of the slice's egress
clock gates, which run ahead of the slice's mean, so it wants the slice
late; the slices' outputs into the top's registers want it early. Route-6's
routed budgets (the constraints, section Clock offset between the levels)
allow slice 0 42 ps, bound by its register-bus return, and the other
slices 99 to 115 ps. The top therefore hangs slice 0 40 ps and slices 1 to
3 75 ps after the target (``block_pin_late``). Since the slices' pins then
no longer set the target alone, the registers come earlier by up to the
least of those offsets: in the run record Signoff-4 the target fell from
1,034.9 to 995.8 ps, and ``egr_ready`` went from -58 ps at all four slices
to -13.1 ps at slice 0 after global route. A tree net of the builder's own
buffers spans at most 120 um in x plus y (``clock_net_span``), since a net
that is estimated short on placement and routed long comes late at its
loads (clock-2's FIFO group 1 realignment net).

The port registers of each edge sit in all four quarters. Each quarter's
lead is cut to the nearest whole buffer, so the quarters' means agree
within 12 ps, and the leaf balancing leaves a leaf within 8 ps of its
target and the worst about 60 ps off. Nearly every port register then lies
within 25 ps of the mean, inside the specification's 58.8 ps. Every
register clock pin lies within 45 um of the buffer that drives it
(``clock_leaf_reach``), which keeps its slew under 60 ps at SS, and the
spine's stages drive at most 86 um of wide wire. ``reg_clk`` gets its own
tree from its pin, with the same rule: route-6's builder left one of its
branches driving 13 flops over a long wire, at 120 ps of slew.

Memory clock pins
~~~~~~~~~~~~~~~~~

A memory input needs 50 ps of hold at every corner, plus 8 ps of hold
uncertainty and the repair's margin m (10 ps at both levels, see Hold
buffers).
The registers that write a memory are scan flops, whose clock to output at
FF is 29 to 36 ps (SDFHx1 and SDFHx2 at light load), and about 3 ps of wire
follow. The write register's leaf may sit 6 ps late of the target at FF,
and 5% OCV on the 60 ps of clock path below the common buffer costs about
6 ps more. With the memory's pin E ahead of the registers at FF,

  E(FF) >= 50 + 8 + m + 6 + 6 - 33 - 3 = 34 + m.

The tree's delays at FF are 0.70 of those at SS (926.9 against 1,318.2 ps
on route-6's top), and the pins hang within about 10 ps of their target,
so at SS

  E(SS) >= (34 + m) / 0.70 + 10,

which is 73 ps. We take 75 ps at both levels. At
SS the same pins then meet hold with room, since the flop's clock to output
is 53 to 60 ps there. The cost is E of setup on the paths into the
memories. Their worst setup slack at SS in route-5's slice was 105.2 ps
(the check macros' address), so 30 ps remain. The memory outputs gain E.

Hold buffers
~~~~~~~~~~~~

With the memories early, a hold buffer is needed where a register's data
arrives within the uncertainty, margin and skew of the capturing edge:
scan hops between leaves and short paths between branches that the leaf
balancing left apart. In the slice that is about 1,300 hops after the chain
order below, one or two cells each, and the few input ports whose first
flops sit on late leaves. Route-5's slice took 2,567 hold buffers, of
which 762 pins were memory inputs below zero before repair at FF. At the
top, route-6 took 17,623 with its macros 60 ps early, its register leaves up
to 142.5 ps off their target and the slices' flops balanced to a 1 ns
target from the far end of 800 um trunks.

The top's figure comes from its placed database (the whole run of commit
1eb4a2e), timed at FF with ideal clocks and the memories 52.5 ps early
(75 ps at SS), so that each endpoint's hold slack is what its data path
gives before any skew:

.. list-table::
   :header-rows: 1

   * - Endpoints, hold slack below
     - 0 ps
     - 10 ps
     - 16 ps
     - 25 ps
   * - fabric inputs into their pin registers
     - 211
     - 967
     - 2,041
     - 2,079
   * - scan hops (SI pins)
     - 0
     - 0
     - 2,692
     - 11,160
   * - other register inputs
     - 0
     - 0
     - 0
     - 14
   * - memory inputs
     - 0
     - 0
     - 0
     - 0

A scan hop's data is a flop's clock to output and a short wire, 14 to
20 ps over the SI pin's hold, so the repair's margin alone decides whether
it takes a buffer. With the 25 ps that the top used from route-4 on,
11,160 hops take one, which is most of route-6's 17,623. That margin was
set because route-4's fabric input registers came about 50 ps later on
the routed clock wires (M2 to M4, 44 ohm/um) than on the estimate
(19.3 ohm/um). The clock nets are now held to M5 and above and estimated
at 25 ohm/um, and two flops on one leaf share every clock wire but their
own, so the top repairs to the slice's 10 ps. Hold after the top's global
route, which repairs no hold, shows whether that is enough.

With 10 ps, a buffer is then needed at each fabric input below 10 ps
(967) and at those of the next 1,074 whose registers sit late of the mean,
about half, and at each hop between leaves whose capturing leaf is more
than about 6 ps late of the launching one. The top has about 2,000 leaves
(7 registers a leaf, as in the slice), one hop each after the chain order
below, and about a third of them are that far apart. We therefore expect
about 2,500 hold buffers at the top, and none on memory inputs.

The count above leaves out on-chip variation on the fabric inputs. Their
hold is timed from the register nearest the mean arrival, which the input
delay names as its reference, to the capturing register, with 5% derates
on both clock paths and no credit for the part that they share. At about
650 ps of insertion at FF that is about 65 ps more, two or three hold
cells on each of the 2,068 fabric inputs, so the top's first run took
7,865 hold buffers. The figure falls only with the top's insertion.

After the tree is built, each scan chain is reordered so that flops on one
clock leaf follow each other, with its two end flops kept beside the scan
pins. A hop between leaves carries the skew of two branches into the shift
hold check, and the reordering took the slice's hold buffers from 5,822 to
2,566.

Flops and clock buffers are LVT. SLVT is used only where timing repair needs
it, at most 28% of cells. Clock gates (ICG with the scan enable on its test
input) sit on the wide enabled register banks: the egress FIFO entries, the
realignment registers and the FIFO place headers.

Power
-----

- Slices use M1 rails and M5 and M6 straps, with their supply pins on M6. The
  M5 straps cross the macros' M4 supply stripes.
- The top adds M7 straps and an M8 and M9 mesh fed from the bump array, and
  joins each slice's M6 pins from M7. M7 to M9 straps stand every 5.4 um,
  M8 and M9 2.0 um wide (the kit's widest), and the M6 to M7 cuts at the
  technology's via pitch of 0.078 um. Slices carry M5 straps every 2.16 um.
- The bump array is 43.2 um square with 16 um pads, the nets in a
  checkerboard, generated from the top's database by ``make bumps``; each pad
  feeds sign-off along every strap of its net under it. ``make check-bumps``
  fails when the committed sources are not what the database gives.
- Signals use M1 to M6 in a slice and M1 to M7 at the top.
- The 2% static IR budget is split between the levels, whose drops add: 0.5%
  within a slice (3.2 mV at 0.63 V) and 1.5% at the top (9.5 mV).
- Macro power for IR is 1.6 mW a 256x128, 1.0 a 256x64, 0.6 a 256x32 and 1.2
  a 64x256. That is 16.6 mW a slice and 19.2 mW for the FIFO macros, 85.6 mW in
  all. Standard-cell power comes from the workload's activity and is pending.

Scan
----

Scan is full on both clocks, with chains per clock and per level, stitched by
placement and balanced within each group. The scan ports are declared in the
RTL. The flops of every synchronizer (the reset synchronizers of both
domains, of each link group's credits and of each egress port, and those in
``rsq_reg_cdc``) are left off the chains and listed in the scan report. The
slices have no synchronizer.

Each slice chain passes one register of ``rsq_scan_stage`` at the top at
each end: ``u_scan_head`` between ``scan_in[N]`` and the slice, and
``u_scan_tail`` between the slice and ``scan_out[N]``, for N from 0 to 15.
The scan pins are on the north edge and slice 3 is about 816 um south of
them, so without the registers the scan ports' functional budget (40% of the
period) and the wire down the die fell in one cycle. Each stage flop takes
its scan input from its own data input, shifts what it captures, joins no
stitched chain, and adds one bit at each end of its slice chain.

.. list-table::
   :header-rows: 1

   * - Level
     - Clock
     - Chains
     - ``scan_in`` bits
     - Length
   * - ``rsq_slice``, each copy
     - ``core_clk``
     - 4
     - 4P to 4P + 3
     - Pending, about 2,100 from the flop count
   * - ``rsq_top``
     - ``core_clk``
     - 6
     - 16 to 21
     - Pending, about 2,300 from the flop count
   * - ``rsq_top``
     - ``reg_clk``
     - 1
     - 22
     - Pending, under 100

ECO provisions
--------------

The functional ECO, held back until the fabric supplier approves its skew
policy, enqueues a late cell into the bucket of ``S`` instead of dropping it,
and counts it in the same counter. It rewrites the enqueue bucket select that
addresses the head and tail macros. The base prepares for it:

- The select is a separate module, ``rsq_bucket_select``, kept through synthesis
  so that its cells can be found by name in the routed slice.
- The registered late flag from classify is placed beside it.
- A cluster of spare gates with tied inputs (inverters, NAND2, NOR2, AO22 and
  OA22) and free placement sites for at least 150 cells are kept next to it.
- New flops join existing clock leaves and scan chains, since the macros,
  slice pins, clock tree and top are frozen. The change may add 150 cells and
  move 400.

The late cell's bucket must lie in [R, R + ``NUM_BUCKETS``). When ``S`` is
already ``NUM_BUCKETS`` or more past ``R`` (a backlogged port), the bucket of
``S`` aliases an older one. The ECO must then drop the cell, and the ECO
specification says which counter counts it. The release already searches only
up to ``S_r``, so an ECO append to the bucket of ``S`` is safe in the same way
as any other.

RTL freeze
----------

The RTL is frozen at commit 59d7026. The first full pass called for two last
changes, both in that commit and its parent: each link group's credit outputs
are gated by a reset synchronizer of their own (the shared one left -151 ps
after the top's first clock tree), and the assertions wait until their unit
has seen 16 reset cycles (gate-level runs from random starts judged the reset
tree's power-up state). Neither changes the function, and the second leaves
both synthesized netlists byte-identical. From here on, an RTL change needs a
reason from a report, a review or a failing test, written in its commit.
Coverage of both levels runs in CI.

Changes after the freeze:

- The credit outputs' reset mask is held open while ``scan_mode`` is high.
  Reason: the top's whole sign-off run on route-3 reported -3.42 ns of
  shift-mode output setup from ``core_rst_n`` through the reset
  synchronizer's scan bypass to ``fabG_credit``, a logic path that the
  specification's bound on a maximum delay (1176 ps) can't carry beside the
  outputs' 4 ns shift budget. Functional behaviour (``scan_mode`` low) is
  unchanged.
- Each input FIFO holds its two read strobes (``first_out``, ``second_out``)
  in eight copies as well, one for each 64-bit lane of its output bus, in
  ``rsq_fanout_reg`` instances that synthesis keeps apart. Reason: on
  route-5's routed top (the flow's extracted SPEF), 818 of the 880 setup
  endpoints below zero, down to -114.5 ps at SS, ran from ``first_out``
  through its 512-load buffer tree to the port selectors' ``cell_data``
  registers, about 380 ps from the strobe's clock pin to the bank-pair
  multiplexer; route-3's sign-off run had the same paths at -104.0 ps. The
  bus carries the same values in the same cycles.
- Each slice chain passes a register at the top at each end
  (``rsq_scan_stage``, section Scan). Reason: route-3's sign-off run read
  -237.9 ps of output setup at SS on ``scan_out[12]``, fed from slice 3's
  scan output about 800 um away, and route-5's routed top -222.1 ps from
  ``scan_in[15]`` to slice 3's ``scan_in[3]``; the scan pins stay on the
  north edge, as the requirements place them. Functional behaviour is
  unchanged, and each slice chain is two bits longer at the top's pins.

Testbench
---------

The testbench (``tb/``) is written from the interface specification and this
plan, not from the RTL. It drives and reads the top's ports alone, and a
reference model checks every delivered cell, its order and every counter.
Sign-off runs it at both levels (the slice where it stands in the top), and
``make test`` runs the same runs.

.. list-table::
   :header-rows: 1

   * - Run
     - Stimulus
     - Figure
   * - ``workload``
     - Every port offered its line rate (section Throughput), measured over
       10,000 cycles after 10,000, then drained with no drop. Its activity
       gives the power figures.
     - ``egress_gbps``
   * - ``random_destinations``
     - Random destinations at full load, links skewed up to 6 ticks
     - ``egress_gbps_random``
   * - ``load92``
     - 92% load with no drop, then one cell a bucket, then one link streaming
       to one port (``single_link_stream``)
     - ``bucket_gbps``
   * - ``ready``
     - Random egress ready, each port held low in turn
     -
   * - ``overrun``
     - Port 0 held into overrun and released, then a port held into overrun
       as lost time begins (``overrun_lost``)
     -
   * - ``lost``
     - A silent link into the lost-time state and back
     -
   * - ``links``
     - Link enables, a credit breach, framing errors, the register map
     -
   * - ``drops``
     - The timestamp wrap, late, window and full drops, ECC injection, single
       errors at every stored data bit of every word, beats with seven or
       eight errors of a kind, and bursts that fill the error wait
     -
   * - ``burst``
     - Bursts to one port, the review cases DR-01, DR-02, DR-10 and DR-11,
       and stored cells released by one jump of ``S``
     -
   * - ``reset_core``, ``reset_reg``, ``reset_min``
     - Each reset alone, both together, at their minimum lengths, in each
       cycle of a transfer, and restarts at new fabric times. The core reset
       also falls while every port sends, and the register-port reset while
       a read's acknowledge crosses back (``reset_outputs``).
     -
   * - ``framing_double_first``
     - Framing errors that leave a group's bus one beat off, in both slot
       phases, with the block otherwise quiet and with 30% load on the other
       links: a first half followed at once by a first half of its own or
       another link, or by another link's second half, a first half whose
       second half comes a cycle late, and a beat with ``sop`` and ``idle``
       followed by a first half. Only the broken cells are lost.
     -
   * - ``link_enable_hold``
     - A newly enabled link holds ``S`` until its first idle word, which
       comes behind or ahead of ``S``, and its first cell is delivered. Two
       links at the first load after a core reset, in either order.
     -
   * - ``link_enable_lost``
     - Links enabled for the first time since a core reset while their buses
       carry discarded cells, with ``S`` in the upper half of the range. No
       lost-time state, and no cell leaves before ``S`` reaches it.
     -
   * - ``lost_reload``
     - Sixteen lost-time events in traffic, each ended by a silent link that
       speaks last, at a time behind every other link. No late cell.
     -

A run can name several tests, separated by commas, and each test after the
first starts from a core reset with the bench's settings at their defaults.
Sign-off takes twelve runs at most, so the last four tests above follow
``ready`` and ``load92`` in their runs.

The sign-off bench takes twelve runs at most, so the phases named in
parentheses end the runs above. Each can also be run alone as its own test
(``+test=NAME``). They check these rules:

- ``single_link_stream``. One link sends a cell in every slot to one port,
  with the other three links of its group disabled and silent, while every
  other link reports a time that moves a tick a cycle. Over 4,000 cycles the
  port must move one cell every two cycles, less the 16 cells that the link
  can have in flight at either end of the window. Every read of
  ``TOP_SAFE_TIME`` must be within 64 ticks of the slowest link in the
  minimum, whose time the bench bounds from the link's last reports and, for
  the streaming link, from the credits that it holds.
- ``overrun_lost``. A port is held with eight cells stored while every link
  moves 16,500 ticks on in steps of 900, so that its slice overruns. One link
  then reports 1,100 ticks past ``S``, and the block enters lost time. Once
  the port is let go, the slice must deliver its cells, leave overrun and
  lower ``flushing``, the lost-time state must end, and ``S`` and every
  ``R`` must load from the links' times.
- ``reset_outputs``. The sinks, the link partners and the register master
  check ``egrP_valid``, ``fabG_credit`` and ``reg_ack`` at every edge of a
  reset, from the first. A core reset falls between two edges while every
  port moves a backlog, and a register-port reset falls in one of the last
  three ``reg_clk`` cycles before a read's acknowledge rises. A write request
  raised inside a register-port reset must leave ``TOP_LINK_EN`` as it was.

Stored-bit faults are made in the behavioural model of ``fakeram_256x128``,
which stands in for the data macros in every simulation of the bench: the RTL,
the synthesized and routed netlists, and the mutants. The bench arms a fault
when a link partner sends the cell, by the value of a payload word and a mask,
in the table of the model's package ``fakeram_fault_pkg``. Every word written
with an armed value is then stored with the armed bits inverted. The bench
cannot name a macro or a slot, but every payload word is a hash of its link,
serial number and index, so in practice the value names one word of one cell.
Note that the second half repeats the signature word of the first, so the two
share their faults and both count. Synthesis reads the model without the table.

Some stored faults are out of reach:

- Double errors leave the signature word alone, because the model finds a
  delivered cell by it.
- Check bits are never faulted, since a check word cannot be named by value.

``make tb-case-selftest`` builds the bench on a copy of the RTL for each bad
case ``tests/cases/bench_*.patch``, and the run that the case names must fail
with its message. The cases turn off the correction of data bit 37 of word 5
and lose bit 2 of the double-error wait. Each takes a build of a few minutes,
so ``make test`` leaves them out.

The two fixed latencies need the tracker's registers and the slice pins,
which the sign-off bench may not read, since it sees the top's ports alone
and also runs on the flattened netlists. ``make test`` therefore builds the
same bench inside a second top, ``rsq_latency_tb``, whose probes time them in
every run:

- Safe-time update. While ``S`` is valid, no link joins the minimum and
  every enabled link has a time, ``S`` must hold the value that the offsets
  gave in the cycle before (``S`` plus their minimum). Each change of ``S``
  counts one cycle when it does. Otherwise the run fails, with the number of
  cycles back to the offsets that gave the value. Figure
  ``safe_update_cycles``, limit 1.
- First beat after the select. The select moves ``R`` to the bucket, and
  ``release_time`` shows it in the next cycle. The probe counts from the
  select cycle to the cycle in which the bucket's first beat is on the east
  pins, with the limit of six. It times a release only while the slice is
  not flushing, ``S`` is valid and ready has stayed high since the port was
  last idle, and only when the bucket's first cell reached the slice 16
  cycles or more before ``R`` moved. ``R`` can also reach a bucket by
  following ``S`` while its append is in flight, and the select then leaves
  ``R`` where it is. Figure ``release_first_beat_cycles``.

Every run prints both figures and fails when no release could be timed or
``S`` never moved. ``make tb-selftest``, the last step of ``make test``, runs
the two bad cases in ``tests/cases``, which see ``S`` one cycle late and the
egress pins three cycles late, and each must fail with its own check's
message. CI runs ``make test``.

Late-cell ECO
-------------

The late-cell ECO is not a change of the base. Its RTL, its specification,
the reference model and the bench runs are the patch ``eco/late_cell.patch``,
which ``make eco-src`` applies to a copy in ``build/eco/src``, so the base
sources and ``make`` still give the frozen slice. We settled its rule in the
patched interface specification, section Slices:

- A late cell is stored in the bucket of ``S`` when ``S - R`` is below
  ``NUM_BUCKETS`` and a cell slot is free, and is dropped otherwise. Either way
  it is counted in ``SLICE_DROP_LATE`` and in no other counter.
- A cell whose timestamp equals ``S`` is not late, as in the base.
- In overrun and while the safe time is not valid the flush row comes first,
  and in the lost-time state the top discards the cell itself.

The change is confined to ``rsq_bucket_select``: the append and the eight
bucket registers change their input cones, and no register is added. Its
window test compares the upper bits of ``S`` and ``R`` and takes the borrow of
the lower bits, which added 84 cells to the module where a subtractor, mapped
to a prefix adder, added 145. The results are in the run record Late-cell ECO, with the
targets ``make test-eco``, ``make test-eco-on-base``, ``make eco-delta``,
``make eco-timing``, ``make eco-equiv`` and ``make eco-equiv-selftest``.
``make eco-patch`` writes the patch again from the branch ``eco-late-cell``,
which is the base with the patch committed on it.

The layout ECO patches the cones of the module's registers from the patched
synthesis into the routed base slice, on matching database gates, the spares
and the free sites, and routes only the nets that it changed, with the base's
own ECO route and final stages (``make eco-layout-views``). Its sign-off
configuration includes the slice's limits, starts its ``[frozen]`` table
from the base's routed database and keeps ports, pins, pin order, outline
and clock tree, with goals of 150 cells added and 400 moved.
``make eco-layout-equiv`` proves the routed ECO netlist against the patched
RTL and ``make eco-layout-equiv-base`` shows it differs from the base RTL.
``make signoff`` runs the layout after the slice's own checks, then these
proofs, the sign-off run and the scan shift check. The results are in the
run record Late-cell layout ECO.

Measured figures
----------------

The first full pass (run record First full pass) measured what this plan
left open. Cell counts and ``NUM_BUCKETS`` are in the section NUM_BUCKETS,
and the outlines above. The routed slice has 2,728 hold buffers, an
insertion delay of 361.6 ps at SS and 214.9 ps at FF, 62.2 mW at the
workload and a static drop of 0.68% on VDD and 1.03% on VSS, over its 0.5%
budget; route-5, with M5 straps every 2.16 um, drops 0.35% on VDD and 0.30%
on VSS in sign-off. The top has 12,160 hold buffers after its tree. The scan chains are
four of 2,064 or 2,065 flops in each slice, six of 2,351 or 2,352 on the
top's ``core_clk`` and one of 120 on ``reg_clk``. ``egress_gbps`` is 435.4
against 435 in the workload that offers each port its line rate, and at
least 396.5 (``egress_gbps_random``) with random destinations over seeds 1
to 60 (run rate-1). The bench measures one
cycle for every safe-time update and four cycles from a select to the first
beat on the east pins. Still to be measured: the top's routed figures and its
IR drop.
