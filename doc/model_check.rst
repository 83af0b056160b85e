Flagfish-AMO model checks
=========================

The order in which entries read, apply and write their lines is the part of the block
that can lose updates, so we check it in two Murphi models before the match and
write-back RTL is written. Both run at two lines and three entries, the smallest size at
which a request can meet an entry in every state, a chain and a second line at once. The
message model runs a second time with the full and age rules off (below). ``make model``
builds the three runs with rumur in ``build/model/`` and runs each for at most five
minutes on 4 threads. A time-out, a crash, a deadlock or any failed property fails the
target.

Message model
-------------

``model/flagfish_messages.m`` holds the block's entry table and the pool as two processes
that exchange the messages of the ports. Every step is atomic, so a merge at M is complete
in one step and the pipeline does not appear.

* Block: entries with state (FREE, OPEN, CLOSED, READING, APPLYING), line, op, tail bit,
  predecessor link and the line data of an apply, the age matrix, an ingress queue of two
  items, the outstanding flush, the request held on ``mem_rd`` and the credit count.
* Pool: line values, locks, the reads it has accepted, one response port, its write buffer
  and the credits it owes.
* Messages: request (two lines, op A or B), flush, locked read, response, write, credit and
  core reset.

The pool keeps its contract. It answers each accepted read once in any order, processes a
write before a later locked read of the same line, keeps the line locked from the read to
the write, and returns a credit after it has processed the write. Outside the contract it
may repeat its last answer once (a duplicate) and send a response for an id that it is not
reading (a stray). The core reset may happen once in a run, at any point.

The block closes an entry by force-out and flush at M, by the full rule (more entries OPEN
than OPEN_LIMIT, which is 1 at this size, or every entry OPEN while a request at M waits to
allocate) and by age, which may close the oldest OPEN entry at any time. A response whose
entry is not READING is dropped. A message that the block or the pool does not expect in
its state fails an assertion.

Rules off. The second run of the message model (``flagfish_messages_rules_off``, made from
the model by ``model/murphi.mk``) has two entries and three lines, OPEN_LIMIT at 2 and no
age close, which stands for OPEN_LIMIT at 32 or more and AGE_LIMIT at 255. With more lines
than entries every entry can be OPEN while a request for another line waits at M with a
flush behind it. Entries may then stay OPEN for good, so its liveness property asks only
that the queue can empty and every flush can end.

Pipeline model
--------------

``model/flagfish_pipeline.m`` steps the block one ``core_clk`` cycle per rule, at
``LANES`` = 4, so that a hit and an apply each take two consecutive lane slots (pass 0 and
pass 1). It holds the CAM and entry table with tail bits, links and the age matrix, the
ingress queue ahead of M, the R register, the lane registers X0 to X3, W and W+1, the SRAM
word of every entry and pass, the response skid, the read port and the credit count. The
inputs of each cycle are chosen freely: a request, ``mem_rd_ready``, the read that the pool
answers, a credit pulse and an age tick.

The stalls are S1 to S6 of the plan and the bypasses are B1 and B2, and no others. The
select of X0 is registered at R. M classifies its request again in every cycle, decides
the full and age closes in the same cycle, and links a new entry to no predecessor when
the tail's write leaves at W in that cycle. A closed entry sends its read only when no hit
to it is at M and no hit or new-entry write to it is between R and W.

Data are small abstract values. A new entry writes 1 into both passes, a merge adds 1,
and an apply adds the line from the pool, all modulo 2. An SRAM read of the word that W
writes in the same cycle returns an unknown value, and using it at X0 fails.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Property
     - Message model
     - Pipeline model
   * - Ownership
     - At most one OPEN entry per line, OPEN entries are tails, one tail per line, links
       name an older, live, not OPEN entry of the same line, and the pool never accepts a
       locked read of a locked line.
     - The same table checks, and no merge is written to an entry whose read is on the
       port or accepted.
   * - Data
     - Every allocated entry reaches its line exactly once, and an applied line equals the
       pool's current value. Values are kept relative to the value the line must reach.
     - No unknown SRAM word is used, B1 and B2 take a result of the same entry and pass,
       and a line with nothing pending holds every accepted request.
   * - Order
     - A write never leaves while an older entry of its line is live. At ``flush_done``
       every entry of the line allocated up to the flush has its read accepted.
     - A write never leaves while an older entry of its line is live.
   * - Credits
     - Credits held, reserved, in the pool and owed always sum to ``WRITE_CREDITS``, and
       no credit arrives above it.
     - The same sum, and no credit arrives above ``WRITE_CREDITS``.
   * - Deadlock
     - From every state after the run's one core reset, all entries can become FREE and
       the flush can end (a liveness property). The reset may come first, so every
       behaviour is covered.
     - From any state the inputs can become fair for good (drain, below), and the block
       must then reach an empty state without getting stuck.

The liveness pass of rumur runs at about 500 states a second on the pipeline model, which
is far too slow for its 4.4 million states. That model therefore checks deadlock with a
drain mode instead. A ghost rule can switch the inputs in any state to fair for good: no
new request, every read accepted, every owed credit returned, every response offered as
soon as the skid is free, and the oldest OPEN entry aging out. No entry is allocated then,
so each entry can only move towards FREE and every infinite run ends in a state that does
not change. rumur reports such a state as a deadlock unless it is empty, where the ghost
rule leaves drain mode.

What the models leave out
-------------------------

* Both models use two op codes only as a cause of force-out. Format and element masks are
  not modelled.
* The message model lets one entry stand for its whole run of deltas as one abstract delta,
  because a merge is atomic there. The pipeline model checks each merge.
* The message model admits a request only into an empty ingress queue, and a flush may
  wait behind it. A deeper queue of requests adds nothing at M.
* The pipeline model has one op, so it has no force-out, and it has no flush, reset,
  duplicate or stray response. The message model covers them.
* ``WRITE_CREDITS`` is 1 and OPEN_LIMIT is 1 in both models, and the age limit is a free
  choice of the inputs, but for the rules-off run of the message model. The pipeline
  model's full rule leaves out the term for every entry OPEN with an allocation waiting,
  which adds nothing at OPEN_LIMIT 1 and three entries.
* The pool of the pipeline model processes a write in the cycle it is sent.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 24 16 18 12 30

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - Message
     - 2,174,414
     - 12,650,712
     - 120 s
     - no error, liveness proved
   * - Message, rules off
     - 202,300
     - 1,024,758
     - 5 s
     - no error, liveness proved
   * - Pipeline
     - 4,430,544
     - 20,943,792
     - 130 s
     - no error, no deadlock

Times are on 4 threads of a shared machine, with compilation of the checker excluded.

Findings
--------

The models found three faults in the protocol as first written down and one wrong
statement about B2. Each case is a directed test.

* Lane slot at ``LANES`` = 4. When an apply could win the lane slot in any cycle, it could
  take the slot between the two passes of a hit. S1 compares pass 0 only, so the next hit's
  pass 1 read the SRAM while the earlier pass 1 was still in X1, no bypass applied and
  an update was lost. The case is a hot line with an older entry of the line in
  write-back, whose response is accepted in the cycle in which a hit's pass 0 issues, and
  a second hit to the line right behind the first. Fix: an apply takes the slot only at a pair boundary, never between a hit's
  passes. With it, S1 on pass 0 is enough and the loop stays at 4 cycles.
* B2 without a stall. Two hits to one entry whose M cycles are exactly 5 apart also need
  B2. The second reads the SRAM at R in the cycle in which the first is written at W. The
  bypass exists, so only the statement that just S2 and S3 need it was wrong.
* Stray response across a new read. A stray or duplicate response with id k that waits at
  the port (``mem_rsp_ready`` low under S5) until the pool has accepted a new locked read
  with id k is applied as that read's data. The block cannot tell them apart. The pool
  contract forbids such a response, and the bench presents a duplicate or stray only while
  the id is not being read.
* Credits after a core reset. When the pool returned credits for writes sent before the
  reset, the count rose to ``WRITE_CREDITS`` + 1. The pool contract returns no credit for
  those writes, and the bench's pool must cancel what it owes at the reset.

The models confirmed the rest of the protocol as stated. In particular the R14 guard, the
link left out when the tail's write leaves in the cycle of the M lookup, the flush order,
and the full rule that skips linked entries all hold at this size.

Decisions
---------

These were open in the plan and are fixed in the models.

* A force-out closes the OPEN tail at M even when the allocation then waits on S4. The
  request is then a chained miss in a later cycle.
* The write of an apply leaves at W of pass 1 and carries pass 0's result from W+1. The
  entry is FREE at the end of that cycle, and the links to it are cleared then, from the
  table as it stood at the start of the cycle.
* A new entry writes both passes in one cycle at R, and S3 holds it while W writes any
  word.
* A flush outstanding when the core reset starts ends without ``flush_done``.

Planted faults
--------------

Each check was seen to fail once on a fault put into a copy of a model. The faults are
not committed.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Model
     - Fault
     - Failure
   * - Message
     - Links are not cleared when the predecessor's write leaves.
     - "link to an older closed entry of the line", 5,629 states
   * - Message
     - The pool returns credits for writes sent before a core reset.
     - "credits conserved", 1,105 states
   * - Message
     - The pool may accept a read of id k while a stray with id k waits.
     - "fault response applied", 248 states
   * - Message
     - The tail's read no longer ends the flush.
     - liveness "every entry frees and every flush ends" violated, 2,496,644 states
   * - Message, rules off
     - The full rule without its term for every entry OPEN with an allocation waiting (the
       rule up to release 3.1).
     - liveness "every entry frees and every flush ends" violated, 163,708 states
   * - Pipeline
     - B2 removed (the SRAM word is selected instead).
     - "unknown entry operand used at X0", 16,019 states
   * - Pipeline
     - The link is kept when the tail's write leaves in the cycle of the M lookup.
     - "link to an older closed entry of the line", 17,867 states
   * - Pipeline
     - An apply needs two free credits (only one exists).
     - deadlock in drain mode, 1,192 states
   * - Pipeline
     - The R14 guard does not look at X3 and W.
     - "merge written to an entry whose read is on the port", 67 states
