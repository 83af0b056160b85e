Flagfish-AMO ports and registers
================================

Flagfish-AMO sits in front of one memory-facing port of the switch. It takes posted
floating-point atomics (FADD, FMIN, FMAX on FP32 or BF16 elements of a 32-byte line),
completes each one as it is accepted, and combines the deltas of each line in a 32-entry
pending-update buffer. A line leaves the buffer as one locked read of the pool, an apply of
the combined delta to the line's data, and one write that releases the lock.

Every port except the APB port is synchronous to ``core_clk``, whose period is 1.111 ns in
the 900 MHz speed grade and 1.25 ns in the 800 MHz grade. A cycle ends at a rising edge of
``core_clk``, and a channel transfers in a cycle when its valid and ready are both high at
that edge. Cycles are counted from the cycle in which a request is accepted (cycle 0).

Parameters
----------

=================  =======  ========  =============================================
Parameter          Default  Range     Meaning
=================  =======  ========  =============================================
``LANES``          8        4 or 8    merge lanes, a request takes ``8/LANES`` passes
``WRITE_CREDITS``  16       1 to 31   writes the pool can buffer for this port
=================  =======  ========  =============================================

Ports
-----

All widths are in bits. A port named "pulse" is high for exactly one cycle per event.

Clocks and resets
~~~~~~~~~~~~~~~~~

==============  ===  =====  =========  ==================================================
Port            Dir  Width  Clock      Meaning
==============  ===  =====  =========  ==================================================
``core_clk``    in   1                 core clock, 900 MHz or 800 MHz by speed grade
``core_rst_n``  in   1      async      core domain reset, active low, also resets the
                                       pool port
``apb_clk``     in   1                 APB clock, 100 MHz, asynchronous to ``core_clk``
``apb_rst_n``   in   1      async      APB domain reset, active low
==============  ===  =====  =========  ==================================================

Ingress and completion
~~~~~~~~~~~~~~~~~~~~~~

=============  ===  =====  ==========  ==================================================
Port           Dir  Width  Clock       Meaning
=============  ===  =====  ==========  ==================================================
``in_valid``   in   1      core_clk    a request is offered
``in_ready``   out  1      core_clk    the block can take a request, driven from a flop
``in_addr``    in   35     core_clk    chunk address of the 32-byte line
``in_op``      in   2      core_clk    0 FADD, 1 FMIN, 2 FMAX, 3 reserved
``in_fmt``     in   1      core_clk    0 FP32, 1 BF16
``in_mask``    in   32     core_clk    byte enables, bit i covers ``in_data[8i+7:8i]``
``in_tag``     in   12     core_clk    returned on ``cpl_tag``
``in_data``    in   256    core_clk    eight FP32 or sixteen BF16 elements, element 0 at
                                       bit 0
``cpl_valid``  out  1      core_clk    pulse, one cycle after each accepted request
``cpl_tag``    out  12     core_clk    tag of that request, valid with ``cpl_valid``
=============  ===  =====  ==========  ==================================================

Flush
~~~~~

===============  ===  =====  ========  ================================================
Port             Dir  Width  Clock     Meaning
===============  ===  =====  ========  ================================================
``flush_valid``  in   1      core_clk  a flush is offered
``flush_ready``  out  1      core_clk  the block can take a flush, driven from a flop
``flush_addr``   in   35     core_clk  line to flush
``flush_done``   out  1      core_clk  pulse, the outstanding flush has finished
===============  ===  =====  ========  ================================================

Memory side
~~~~~~~~~~~

The memory side has three channels: locked read requests, writes, and read responses.

=================  ===  =====  ========  ==============================================
Port               Dir  Width  Clock     Meaning
=================  ===  =====  ========  ==============================================
``mem_rd_valid``   out  1      core_clk  a locked read is offered, driven from a flop
``mem_rd_ready``   in   1      core_clk  the pool takes the read
``mem_rd_addr``    out  35     core_clk  line to read and lock
``mem_rd_id``      out  5      core_clk  entry index, returned on ``mem_rsp_id``
``mem_wr_valid``   out  1      core_clk  pulse, one per write, driven from a flop
``mem_wr_credit``  in   1      core_clk  pulse, returns one write credit
``mem_wr_addr``    out  35     core_clk  line to write, valid with ``mem_wr_valid``
``mem_wr_data``    out  256    core_clk  line data, valid with ``mem_wr_valid``
``mem_wr_mask``    out  32     core_clk  byte enables, valid with ``mem_wr_valid``
``mem_rsp_valid``  in   1      core_clk  a read response is offered
``mem_rsp_ready``  out  1      core_clk  the block takes the response, driven from a flop
``mem_rsp_id``     in   5      core_clk  ``mem_rd_id`` of the read being answered
``mem_rsp_data``   in   256    core_clk  line data
=================  ===  =====  ========  ==============================================

APB
~~~

===============  ===  =====  ========  ==================================================
Port             Dir  Width  Clock     Meaning
===============  ===  =====  ========  ==================================================
``apb_psel``     in   1      apb_clk   select
``apb_penable``  in   1      apb_clk   access phase
``apb_pwrite``   in   1      apb_clk   1 write, 0 read
``apb_paddr``    in   12     apb_clk   byte address, bits 1:0 ignored
``apb_pwdata``   in   32     apb_clk   write data
``apb_prdata``   out  32     apb_clk   read data, valid with ``apb_pready``
``apb_pready``   out  1      apb_clk   the access completes in this cycle
``apb_pslverr``  out  1      apb_clk   the access failed, valid with ``apb_pready``
===============  ===  =====  ========  ==================================================

Scan
~~~~

============  ===  =====  ==========  ===================================================
Port          Dir  Width  Clock       Meaning
============  ===  =====  ==========  ===================================================
``scan_en``   in   1      both        shift enable, held low in functional mode
``scan_in``   in   16     see note    chain inputs, ignored in functional mode
``scan_out``  out  16     see note    chain outputs, 0 until scan is inserted
============  ===  =====  ==========  ===================================================

Chains 0 to 14 are on ``core_clk`` and chain 15 is on ``apb_clk``. The testbench holds
``scan_en`` and ``scan_in`` low.

No output depends combinationally on an input. The valid and ready outputs, ``cpl_valid``
and ``flush_done`` come straight from flops.

Handshakes
----------

Request and completion handshake
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A request is accepted in a cycle in which ``in_valid`` and ``in_ready`` are both high.
``in_ready`` never depends on ``in_valid``, so the requester may offer a request late in
the cycle and may withdraw one that was not accepted. ``in_ready`` falls when the input
queue (a capture register and a two-entry skid) could not take two more items. The
testbench must not assume when ``in_ready`` is high, except through the rates given below.

Every accepted request gets exactly one completion: ``cpl_valid`` is high in cycle 1 with
``cpl_tag`` equal to the request's ``in_tag``. This holds for requests with the reserved op
and for requests without a valid element. Completions come in acceptance order and have no
ready. A completion says that the request was accepted, not that it has reached the pool.

Flush handshake
~~~~~~~~~~~~~~~

A flush is accepted in a cycle in which ``flush_valid`` and ``flush_ready`` are both high.
``flush_ready`` is low from the cycle after the acceptance up to and including the cycle of
``flush_done``, so at most one flush is outstanding. It can also be low at other times (a
full input queue, a core reset), and the testbench must not assume when it rises.
``flush_ready`` never depends on ``flush_valid``, and a flush that was not accepted may be
withdrawn.

A flush is ordered behind every request accepted before it, and behind a request accepted
in the same cycle. When ``flush_done`` pulses, every update to ``flush_addr`` accepted
ahead of the flush has either been written to the pool or is held by an entry whose locked
read the pool has already accepted. In the second case the update reaches the pool with
the write that releases that lock, before any later read of the line. The cycle of
``flush_done`` is given with the buffer rules below.

Memory read request
~~~~~~~~~~~~~~~~~~~

``mem_rd_valid`` stays high, with ``mem_rd_addr`` and ``mem_rd_id`` unchanged, until the
pool accepts the read. Only a core reset drops it earlier. ``mem_rd_ready`` may take any
value in any cycle. ``mem_rd_id`` is the index (0 to 31) of the entry that sends the read,
and an index is not sent again until the write of that entry has been sent.

Memory write and credits
~~~~~~~~~~~~~~~~~~~~~~~~

A write is a one-cycle pulse of ``mem_wr_valid`` with its address, data and mask in the
same cycle. Writes can come in consecutive cycles, and there is no ready, so the pool must
take every write. Each write answers one applied locked read of the same line and releases
its lock. ``mem_wr_mask`` selects the bytes to write, and the other bytes of
``mem_wr_data`` are don't care. A write with a zero mask is still sent, because it releases
the lock.

The block starts with ``WRITE_CREDITS`` credits. It takes one when it grants a response
to the merge lanes, which is 6 cycles before the write leaves at ``LANES`` = 8, and gets
one back on each ``mem_wr_credit`` pulse. A pulse counts in its own cycle, so a response
granted in the cycle of a pulse can spend the credit that the pulse returns. The pool
returns exactly one credit per write, in a cycle after the write, and never more than it
received. In every cycle the number of writes sent minus the credits returned is at most
``WRITE_CREDITS``, and the testbench checks this.

Memory response
~~~~~~~~~~~~~~~

A response is accepted in a cycle in which ``mem_rsp_valid`` and ``mem_rsp_ready`` are both
high. The pool holds the response stable until it is accepted. ``mem_rsp_ready`` comes from
a flop. The block takes a response only while no earlier one waits for the merge lanes,
so ``mem_rsp_ready`` is low in the cycle after a response is left waiting for a write
credit. At ``LANES`` = 8 it is also low for one cycle after an apply has delayed a hit,
and at ``LANES`` = 4 it takes at most one response for a READING entry every two cycles.
The testbench must not assume when it is high.

The block accepts a response whatever its id. What it does with one depends on the state
of the named entry (see `Where requests meet`_).

APB access
~~~~~~~~~~

The APB port follows APB3. ``apb_pready`` stays low in the access phase until the core side
has answered through its handshake, which takes several ``apb_clk`` cycles. The testbench
must not assume the number of wait states. ``apb_prdata`` and ``apb_pslverr`` are valid in
the cycle in which ``apb_pready`` is high.

The pool contract
-----------------

The pool, and the testbench's model of it, must behave as follows.

* Every accepted locked read gets exactly one response, with ``mem_rsp_id`` equal to its
  ``mem_rd_id``. Responses can come in any order.
* A response is offered at the earliest in the cycle after its read was accepted. We call
  the number of cycles from the read's acceptance to the response's acceptance the round
  trip L.
* A locked read locks the line against every other agent until this port writes the line.
* A write sent in cycle t is processed before a locked read of the same line accepted
  after cycle t. The response data is the line with every such write applied.
* The pool holds up to ``WRITE_CREDITS`` writes of this port and returns one credit for
  each when it has taken it out of its buffer.
* A duplicate or stray response (one that answers no outstanding read) with id k must be
  accepted before the pool accepts another locked read with id k. It must not wait at the
  port across that read, because the block cannot tell it from the answer to the new read.
* The pool port is reset with ``core_rst_n``. That reset releases every lock of this port,
  drops its responses in flight and cancels the credits it owes. Writes sent before the
  block's memory valids fall, within 3 cycles of ``core_rst_n`` falling, are still
  applied, but their credits are never returned. The block restarts with
  ``WRITE_CREDITS`` credits, and the pool must be able to take that many new writes after
  the reset.

In return the block guarantees these.

* A line has at most one locked read of this port outstanding. The next locked read of the
  line is sent in a cycle after the write that released the previous lock.
* Every write follows the accepted locked read of the same line by the same entry, and
  every applied response is followed by exactly one write.
* The writes of one line leave in the order in which the entries holding them were
  allocated.

Requests
--------

Elements and masks
~~~~~~~~~~~~~~~~~~

An FP32 request holds eight elements (element k in ``in_data[32k+31:32k]``, mask bits
4k to 4k+3). A BF16 request holds sixteen (element k in ``in_data[16k+15:16k]``, mask bits
2k and 2k+1). An element is updated when all of its mask bytes are set. An element with
some but not all of its bytes set is dropped and counted in DROPPED_ELEMENTS, and the rest
of the request still applies. An element with no byte set is simply absent.

A request whose elements are all absent or dropped is still classified and merges or
allocates an entry as usual. An entry that never receives a valid element is written with
a zero mask.

A request with the reserved op (3) is completed and counted in DROPPED_OPS, and it has no
effect on any entry. Its mask is not examined, so it adds nothing to DROPPED_ELEMENTS.

Arithmetic
~~~~~~~~~~

Each element is computed on its own, and the two BF16 halves of a 32-bit lane are
independent. The rules are the same for both formats.

* Subnormal inputs are flushed to zero of the same sign before use.
* Rounding is round to nearest even. A subnormal result is flushed to zero of the same
  sign, and an overflow gives infinity.
* Every NaN result is the canonical quiet NaN (FP32 0x7FC00000, BF16 0x7FC0), and
  inf + (-inf) is NaN.
* x + (-x) is +0, (-0) + (-0) is -0, and (+0) + (-0) is +0.
* FMIN and FMAX are the minimum and maximum operations of IEEE 754-2019. The result is NaN
  when either input is NaN, and -0 is less than +0. Inputs are compared after they are
  flushed, and a non-NaN result is the flushed input.

Deltas of one entry combine in arrival order. For the deltas d1 to dn that one entry holds
for an element, the line is written with ``mem op fold`` where ``fold`` is
``(((d1 op d2) op d3) ... op dn)``. The fold of a single delta is that delta's raw bits, so
an entry can hold a subnormal or a non-canonical NaN, but every element written to the pool
has passed through the arithmetic once. Elements for which the entry holds no valid delta
are not written.

The split of a line's updates between entries is fixed by force-outs and flushes. Full and
age closes can end an entry at any point in a stream, and for FADD another split can round
differently. Expected values are therefore computed either from exactly representable
values or with a flush after each run of updates.

Buffer behaviour
----------------

Entries and classification
~~~~~~~~~~~~~~~~~~~~~~~~~~

The buffer has 32 entries, and ``mem_rd_id`` names one of them. An entry is FREE, OPEN
(takes merges), CLOSED (chosen for write-back), READING (its locked read was accepted) or
APPLYING (its response was accepted). It becomes FREE again in the cycle after its write is
sent. At most one entry of an address is OPEN. The youngest entry of an address is its
tail, and an entry made while the tail is CLOSED, READING or APPLYING holds the tail as its
predecessor.

Requests and flushes are classified in acceptance order at stage M, one item a cycle, at
the earliest in cycle 1. A request is one of these.

===============  =============================================  ===========================
Class            Condition at M                                 Effect and counter
===============  =============================================  ===========================
hit              the tail is OPEN, same op and format           merges into it (HITS)
force-out        the tail is OPEN, other op or format           closes the tail, allocates
                                                                an entry with the tail as
                                                                predecessor (FORCE_OUTS)
chained miss     the tail is CLOSED, READING or APPLYING        allocates an entry with the
                                                                tail as predecessor
                                                                (CHAINED)
miss             no entry for the address                       allocates an entry (MISSES)
reserved op      ``in_op`` is 3                                 none (DROPPED_OPS)
===============  =============================================  ===========================

A request that waits at M is classified again in every cycle, and it is counted once, in
the class it has in the cycle it leaves M. A force-out is the exception. It closes the
tail in its first cycle at M, even while the allocation waits for a FREE entry, and the
request then counts in FORCE_OUTS although it leaves M as a chained miss. Once every
accepted request has left M, the sum of HITS, MISSES, CHAINED, FORCE_OUTS and DROPPED_OPS
equals ACCEPTED.

Closes
~~~~~~

An OPEN entry closes for one of four causes, at most one entry a cycle, in this order of
priority.

1. Force-out of the entry by a request at M.
2. Flush of its address at M.
3. Full. The number of OPEN entries is greater than OPEN_LIMIT, or every entry is OPEN
   and a request at M waits to allocate. The oldest OPEN entry without a predecessor is
   closed, so a chained entry of a hot line keeps merging while its predecessor is
   written back.
4. Age. Every OPEN entry has an 8-bit saturating age that is 0 at allocation and counts
   the ticks of a free-running divider of 16 cycles. The entry is a candidate when its age
   is greater than AGE_LIMIT, which is between 16 x AGE_LIMIT + 1 and
   16 x AGE_LIMIT + 16 cycles counted from the entry's first cycle as OPEN, the cycle
   after the allocating request's cycle at M. With AGE_LIMIT at 255 no entry closes by
   age.

Among several candidates of one cause, the oldest entry closes. A candidate that loses the
close slot stays OPEN and tries again in the next cycle.

Write-back
~~~~~~~~~~

A CLOSED entry is ready when no merge or new-entry write to it is still between M and the
SRAM write, and its predecessor's write has been sent. The oldest ready entry sends its
locked read. The entry becomes READING when the pool accepts the read and APPLYING when its
response is accepted. The apply combines the response data with the delta, and the write
leaves at the times given in `Fixed timing`_. After the last write an idle block holds no
entry, and WRITE_BACKS equals MISSES + CHAINED + FORCE_OUTS, which also equals the sum of
FORCE_OUTS and the three CLOSES counters.

Flush completion
~~~~~~~~~~~~~~~~

The flush is classified at M like a request and never waits there. Its outcome depends on
the tail of ``flush_addr`` in that cycle.

==================  ========================================  ===========================
Tail at M           Action                                    ``flush_done``
==================  ========================================  ===========================
no entry            none                                      the cycle after M
OPEN                closes it (CLOSES_FLUSH)                  the cycle after the pool
                                                              accepts the tail's read
CLOSED              none                                      the cycle after the pool
                                                              accepts the tail's read
READING             none                                      the cycle after M
APPLYING            none                                      the cycle after M
==================  ========================================  ===========================

Where requests meet
-------------------

Where two requests, a request and a flush, or two events of the write-back meet on one
address or resource, the outcome is as follows. Where it says the order is free, the
testbench must accept either order.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - Two requests to one address, the first a miss
     - The second is a hit on the entry that the first allocated.
   * - Hit while a merge to the same entry is in the lanes (S1)
     - The hit waits at M until the earlier merge has left the first two lane stages.
       Merges to one entry are 4 cycles apart at both sizes and combine in arrival order.
   * - Two hits to one entry that reach M exactly 5 cycles apart, with no stall
     - The second reads the entry in the cycle in which the first is written and takes the
       first's result from the bypass (B2). Both deltas combine in arrival order.
   * - Hit on an entry that closes by full or age in the same cycle
     - The hit merges into the entry and counts in HITS. The entry's read waits until that
       merge is written.
   * - Hit waiting at M (S1) on an entry that closes by full or age
     - In the next cycle the request is a chained miss on the closed entry.
   * - Force-out
     - The tail closes and the request allocates a new entry behind it. The old entry's
       write is sent before the new entry's read. A force-out takes the close slot of its
       cycle, and a full or age close waits.
   * - Force-out or miss with no FREE entry (S4)
     - The request waits at M and is classified again in every cycle. The old entry of a
       force-out closes at once and can be read while the request waits, and the request
       counts in FORCE_OUTS when it leaves M. The old entry's write is sent before the new
       entry's read.
   * - Chained miss
     - The new entry merges the following hits at once. Its read is sent in a cycle after
       its predecessor's write.
   * - Chained miss in the cycle in which the tail's write is sent
     - The new entry gets no predecessor and counts as a miss (MISSES). Its read still
       comes in a later cycle than that write.
   * - Request with no valid element
     - Classified as usual. An entry that holds only such requests is written with a zero
       mask.
   * - Request with the reserved op
     - Completed, counted in DROPPED_OPS, and no entry changes.
   * - Flush behind a request to the same address, in an earlier or the same cycle
     - The request is classified first. When the request waits at M (S4, for example
       with ``mem_rd_ready`` held low), the flush waits behind it, and
       ``flush_done`` pulses only after the read of the entry holding the request is
       accepted.
   * - Request behind a flush to the same address
     - The request finds the closed tail and is a chained miss, or a miss when the tail's
       write has been sent.
   * - Flush and a full or age close in one cycle
     - The flush takes the close slot and the other close waits a cycle.
   * - Apply and hit for the same lane slot (S2)
     - The apply goes first and the hit waits one slot (two at ``LANES`` = 4, because the
       passes of one operation are never split). The hit then takes the next slot, and at
       ``LANES`` = 8 ``mem_rsp_ready`` is low for that cycle. The values do not change.
   * - New-entry write and merge write for the SRAM write port (S3)
     - The merge write goes first and the new entry waits in a queue of two. A hit to
       that new entry waits at M until the entry has been written. The values do not
       change.
   * - Apply without a free credit (S5)
     - The response waits in the response skid and ``mem_rsp_ready`` falls. A credit pulse
       in the cycle in which the response could be granted is spent at once.
   * - Response for a READING entry
     - Accepted, and the entry becomes APPLYING.
   * - Response for a FREE, OPEN, CLOSED or APPLYING entry
     - Accepted, dropped and counted in STRAY_RESPONSES, with no write. When the lane
       slot and a credit are free it is granted like an apply and dropped at R in the
       next cycle, so it holds the slot (both passes at ``LANES`` = 4) and one credit for
       that cycle. This holds only up to the pool's next accepted read with the same id
       (see `The pool contract`_).
   * - Locked reads of different lines
     - The order is free. The oldest ready entry goes first, but the testbench must not
       assume it.
   * - Writes and responses of different lines
     - The order is free.
   * - Register write during traffic
     - The new value takes effect in a later core cycle. Which request first sees it is
       free.
   * - Counter clear and an event in the same cycle
     - The clear wins in the core cycle in which both arrive, so the event is neither
       counted nor sets ERRORS. Which request's event falls in that cycle is free, but
       ERRORS agrees with the three error counters either way.

Rates and latencies
-------------------

Rates
~~~~~

A rate is 1000 x (accepted - 1) / (cycles from the first to the last acceptance) over the
measured window. The block keeps these rates from an empty buffer and across pauses in
the traffic.

=====================================  ======================  ==========================
Traffic                                ``LANES`` = 8           ``LANES`` = 4
=====================================  ======================  ==========================
distinct addresses, full masks         1000 (one a cycle)      500 (one every 2 cycles)
one address, same op and format        250 (one every 4)       250 (one every 4)
=====================================  ======================  ==========================

At ``LANES`` = 8 one request a cycle carries 32 bytes, which is 28.8 GB/s of update data
at 900 MHz and 25.6 GB/s at 800 MHz. The distinct rate needs every line to be written back
at the rate it arrives, and it holds when the pool meets these three conditions.

* ``mem_rd_ready`` is high and the pool offers each response without further delay.
* The round trip is at most L = 20 - OPEN_LIMIT cycles, 16 at the reset value.
* Each credit is returned at most ``WRITE_CREDITS`` - 6 cycles after its write, 10 at the
  default.

The round trip bound comes from the entry count. An entry in write-back is busy for about
L + 10 cycles: about 3 to close it and send its read, L for the round trip, 6 for the apply
and 1 until it is FREE. At one new line a cycle, L + 10 entries are therefore in
write-back. The full rule keeps OPEN_LIMIT entries open, and allocation needs 2 FREE
entries in hand, so 32 = OPEN_LIMIT + (L + 10) + 2. This gives
OPEN_LIMIT = 32 - (L + 10) - 2, and with OPEN_LIMIT at 4, L can be up to 16.

The credit bound comes from the same count for credits. A credit is taken in the cycle in
which its response is granted, 6 cycles before the write, and can be taken again in the
cycle of its return pulse, which is 6 cycles plus the pool's return time after it was
taken. At one apply a cycle, ``WRITE_CREDITS`` must cover that span.

Fixed timing
~~~~~~~~~~~~

The testbench can rely on these figures.

=====================================================  ===================================
Event                                                  Timing
=====================================================  ===================================
completion after acceptance                            1 cycle
write after its response is accepted, ``LANES`` = 8    exactly 6 cycles, when a credit is
                                                       free in the response's cycle (a
                                                       pulse in that cycle counts)
write after a wait for a credit, ``LANES`` = 8         at most 6 cycles after the pulse
                                                       that ends the wait
write after a wait for a credit, ``LANES`` = 4         at most 9 cycles after the pulse
                                                       that ends the wait
write after its response is accepted, ``LANES`` = 4    at least 7 cycles, and 7 to 9 when
                                                       a credit is free in the response's
                                                       cycle
``flush_done`` after the tail's read is accepted       1 cycle
``flush_done`` with no read to wait for                1 cycle after M, at the earliest
                                                       2 cycles after acceptance
age close                                              16 x AGE_LIMIT + 1 to
                                                       16 x AGE_LIMIT + 16 cycles counted
                                                       from the entry's first cycle as
                                                       OPEN, the cycle after the
                                                       allocating request's cycle at M,
                                                       plus any wait for the close slot
=====================================================  ===================================

A response accepted in the cycle after a stray can leave its write one cycle later than
these figures (7 cycles at ``LANES`` = 8, at most 10 at ``LANES`` = 4).

An accepted update is in its entry 8 cycles after acceptance at ``LANES`` = 8 (9 at
``LANES`` = 4), within the limit of 9 cycles when nothing contends. This is not seen at
the ports directly. It shows only in how soon a locked read can follow a flush.

Timing the testbench must not assume
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* When ``in_ready``, ``flush_ready`` and ``mem_rsp_ready`` are high, beyond the rates above.
* The cycle in which a request or flush reaches M, beyond cycle 1 at the earliest. It is
  cycle 1 when no item accepted before it is still queued or waiting at M (a flush
  accepted with a request: cycle 2).
* When a closed entry sends its read, and the order of reads, writes and responses across
  lines.
* When a full close happens, and which entry it picks in a stream with stalls.
* The number of APB wait states.
* The number of cycles between a reset pin's release and the first ready.

Registers
---------

The registers are 32 bits wide, little endian, on byte offsets from 0x000. ``apb_paddr``
bits 1:0 are ignored. The configuration registers and counters live in the core domain.

==========  ================  =========  ===========  =========================================
Offset      Name              Access     Reset        Fields
==========  ================  =========  ===========  =========================================
0x000       CONFIG            RO         0x00102008   [7:0] ``LANES``, [15:8] entries (32),
                                                      [23:16] ``WRITE_CREDITS``
0x004       CONTROL           WO         0            writing 1 to bit 0 clears every counter,
                                                      reads as 0
0x008       OPEN_LIMIT        RW         4            [5:0] open entries before a full close
0x00C       AGE_LIMIT         RW         16           [7:0] age limit in units of 16 cycles
0x010       STATUS            RO         0x00100020   [5:0] FREE entries, [13:8] OPEN entries,
                                                      [20:16] write credits held, [31] ERRORS
0x040       ACCEPTED          RO         0            requests accepted
0x044       HITS              RO         0            hits
0x048       MISSES            RO         0            plain misses
0x04C       CHAINED           RO         0            chained misses
0x050       FORCE_OUTS        RO         0            force-outs
0x054       CLOSES_FLUSH      RO         0            entries closed by a flush
0x058       CLOSES_FULL       RO         0            entries closed by the full rule
0x05C       CLOSES_AGE        RO         0            entries closed by age
0x060       WRITE_BACKS       RO         0            writes sent on ``mem_wr``
0x064       FLUSHES           RO         0            flushes accepted
0x068       DROPPED_ELEMENTS  RO         0            elements with a partial byte mask
0x06C       DROPPED_OPS       RO         0            requests with the reserved op
0x070       STRAY_RESPONSES   RO         0            responses for an entry that is not
                                                      READING
==========  ================  =========  ===========  =========================================

The reset values of CONFIG and STATUS are those of the default parameters with an idle
buffer. CONFIG reads 0x00102004 at ``LANES`` = 4. Unused bits read 0 and ignore writes.
Counters are 32 bits and wrap.

STATUS bit 31 (ERRORS, from release 1.2 on) tells a driver in one read that the block has
dropped or refused traffic:

* It is set at the clock edge at which DROPPED_ELEMENTS, DROPPED_OPS or STRAY_RESPONSES
  counts, so a read that sees one of them changed also sees ERRORS at 1. It stays 1
  when such a counter wraps to 0.
* A counter clear (CONTROL bit 0) and a core reset clear it, as they clear the counters.
  A clear in the same cycle as one of those events wins, so the bit stays 0, as the
  counter does.
* An APB reset alone keeps it.

Unless a counter has wrapped, ERRORS is therefore 1 exactly when one of the three counters
is not 0. STATUS still resets to 0x00100020.

A write to a read-only register, and any access to an offset not in the table, completes
with ``apb_pslverr`` high, read data 0 and no effect. A read of CONTROL returns 0 without
an error. An OPEN_LIMIT of 32 or more turns the full rule off, except that an allocation
that finds every entry OPEN closes the oldest one; other allocations then wait for closes
by age, force-out and flush.

Resets
------

Each reset pin is asynchronous and is synchronized in its own domain by three stages. A
reset must be held low for at least 4 cycles of its own clock, with that clock running.
At power-up both are asserted, and they can be released in either order. After both
resets every control output (the valids and readies, ``cpl_valid``, ``flush_done``,
``apb_pready`` and ``apb_pslverr``) is 0 and no output is unknown.

The ready outputs and both memory valids are cleared from the second stage, so they are
already low in the first cycle in which the logic behind them is in reset, within 3
``core_clk`` cycles of ``core_rst_n`` falling. They stay low until the internal reset has
ended. ``in_ready`` and ``flush_ready`` can rise in the first cycle after it, at the
earliest in the fourth cycle after ``core_rst_n`` rises (counting the cycle in which the
pin rises as the first). ``mem_rsp_ready`` and the memory valids can rise one cycle
later.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - What
     - Core reset alone (``core_rst_n``)
     - APB reset alone (``apb_rst_n``)
   * - Pending updates
     - Dropped. Every entry is FREE, the queues are empty and the credits are back at
       ``WRITE_CREDITS``.
     - Kept, and traffic goes on.
   * - Ingress and flush
     - No transfer is accepted while the logic is in reset. Every request accepted before
       ``in_ready`` fell still gets its completion. An outstanding flush ends without
       ``flush_done``, and ``flush_ready`` rises after the reset.
     - Not affected.
   * - Memory side
     - Both valids and ``mem_rsp_ready`` are low and ``mem_wr_credit`` is ignored. The
       pool port is reset too (see `The pool contract`_).
     - Not affected.
   * - Registers and counters
     - Back to their reset values.
     - Keep their values.
   * - APB accesses
     - The core side answers every access it receives, and while it is in reset the
       answer is ``apb_pslverr`` high with no effect. An access that starts during the
       reset therefore fails. An access in flight when the reset starts fails in the
       same way if the core had not yet answered it, and completes normally if it had.
       A write completed that way is then undone by the reset. An access that starts
       within 4 ``apb_clk`` cycles after ``core_rst_n`` rises may still fail, or may
       complete normally.
     - An access in flight is aborted. The core side drops a request it has not yet
       taken, and a write it has already taken takes effect. ``apb_pready`` stays low
       while the APB side is in reset, so an access started in the first cycle after
       ``apb_rst_n`` rises waits and then completes normally.
