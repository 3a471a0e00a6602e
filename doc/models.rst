Protocol and pipeline models
============================

The slice keeps coherence state that several requests can reach at once: a line
can be in a cache way, a miss-buffer entry, a fill buffer, the writeback buffer
or memory, and the pipeline reads an entry at T3 and writes it back at T7. We
checked both levels in Murphi before the RTL, with rumur, at the smallest sizes
at which requests collide. Next to them, a Python reference model gives the
entry each request must see, and it generates the vectors of one testbench run.

==========================  ====================================================
file                        content
==========================  ====================================================
``model/protocol.m``        messages between home agent, slice and memory
                            controller
``model/pipeline.m``        stages T0 to T7, cycle by cycle, with their tables
``model/model.mk``          ``make model``
``model/dirslice.py``       reference model, SEC-DED code, line layout
``model/test_dirslice.py``  self-test of the reference model
``model/vectors.py``        generator of ``tests/cases/model_vectors.hex`` and
                            ``tests/cases/model_memory.hex``
==========================  ====================================================

Both models check the same thing from the home agent's side. A sequential
directory is updated at the moment each request takes effect, in request order,
and every HIT response and every fill notice must carry the entry that this
directory held before the request. After the disable sequence the memory image
must equal the sequential directory. A message that the receiving state does not
expect (a notice with no outstanding MISS, a read return with no waiting entry,
a write data beat with no write request) is an error, and so is a state from
which nothing can move before the model is quiet.

Protocol model
--------------

The protocol model holds the directory lines as the slice and memory see them,
and moves them between the home agent, the slice and the memory controller one
message at a time. The pipeline is atomic here: a request is decided and
answered in one step.

- The home agent sends RD and RFO requests from two requesters, each with a
  transaction tag, and keeps the expected entry of every outstanding MISS.
- The slice has the ways of one set, miss-buffer entries with their pending
  updates, a fill buffer, the writeback buffer and the enable state. A miss
  claims a victim way, the victim retires (dirty data to the writeback buffer,
  clean data dropped), the read goes out, the fill applies the pending updates
  with one notice each and installs the line. A fill can come back with an
  uncorrectable error, and then every pending update gets an ERROR notice and
  the line is not installed.
- The memory controller has one in-order queue for reads and writes, which is
  the strictest controller that keeps reads in order and same-address order.
  It takes requests, read returns and write data when it chooses, so any
  backpressure is covered. The slice presents one request at a time and holds
  it until it transfers.
- The ring writes ENABLE 0 and ENABLE 1 at any time. ENABLE 0 starts the
  disable sequence: ERROR to new requests, wait until the miss buffer and fill
  buffer are empty, write back every dirty line, invalidate every way, and end
  when the last write data beat has transferred.

====================  =====  ==================================================
size                  value  reason
====================  =====  ==================================================
lines in the set      4      enough for the deadlock below, which needs four
ways                  2      two misses to one set, and a victim with a hit
miss-buffer entries   2
pending updates       2      merge into a miss
fill buffers          1
writeback lines       1      full after one victim
memory queue          1      full after one request
requests              4      more than 4 runs past five minutes
ring writes           2      disable, then enable during or after the flush
fill errors           1
====================  =====  ==================================================

Lines, ways and miss-buffer entries are scalarsets, so symmetric states are
stored once. Writes at the head of the memory queue reach memory in the step
that gives them their data, which removes interleavings and changes no read.
Every rule either spends a budget or moves a transaction on, so the state graph
has no cycle apart from the quiet state's own step, and rumur's ``stuck``
detection finds deadlocks.

Pipeline model
--------------

The pipeline model runs the stage table of the specification (section Request
pipeline) one clock at a time. Each rule is
one cycle, with a request or none at T0, a read return or none, a write accepted
or not, a ring write of ENABLE 0 or not, and the victim way when T2 allocates.
Every stage and table reads the state at the start of the cycle. The only
same-cycle paths, stalls and bypasses are those the specification states.

- T1 reads the tags with this cycle's tag writes bypassed, and compares the line
  with the live miss-buffer entries.
- T2 decides hit, merge or allocate once. The miss-buffer match includes the
  entry that the request one cycle ahead allocated for the same line. A hit
  needs a write-queue credit, and a miss an entry and an eligible way (enabled
  and not claimed by a live entry), otherwise RETRY.
- T3 reads the data macro, and T4 carries the word.
- T5 forwards from the recently drained word, the write queue and T7, the
  newest first, and registers the same-word select for T6.
- T6 updates the addressed entry on the word forwarded from the request ahead
  or on its own word. T7 checks the response and puts the word in the queue.
- A queued word drains when neither T3 nor T4 addresses its macro, and stays
  visible to T5 for one cycle as the drained word.
- An allocation invalidates the victim's tag in the next cycle. The victim's
  data is read when no hit to its way is in T2 to T7 and no queued word is for
  its way, into the writeback buffer when dirty.
- The miss-buffer entry goes through WAIT, READ, APPLY, WRITE and TAG. APPLY
  applies one answered pending update a cycle, WRITE writes the line and TAG
  writes the tag, so the data is written before the tag.

Each update flips its entry. The real update rules leave an entry unchanged in
places (a second RD by the same sharer), which would hide a lost update, while a
flip makes every update visible and every reordering wrong.

====================  =====  ==================================================
size                  value  reason
====================  =====  ==================================================
lines                 2      both in one set
ways                  2      each way its own group, so a way is a macro
banks                 1      a line is one word, see below
entries in a word     2      same word, other entry
miss-buffer entries   2
pending updates       2
write queue           1, 3   chosen at start: one word fills, three words hold
                             two words of one row while a third request reads
ways enabled          1, 2   chosen at start: one way forces evictions
requests              4      more than 4 runs past five minutes
====================  =====  ==================================================

The pipeline model uses rumur's ``stuttering`` deadlock detection, because the
clock always has a rule: a state in which no choice of inputs changes anything
is a deadlock. The quiet state gets a step of its own so that it does not count.

Results
-------

``make model`` generates each verifier with two threads, compiles it with
``cc -O2 -mcx16`` and runs it with a five-minute limit. The run times are the
range over our last three runs with two threads, and the two compilations add
about half a minute.

==========  =============  ===================  ============  ========
model       states         rules fired          run time      result
==========  =============  ===================  ============  ========
protocol    2,257,460      7,134,334            55 to 58 s    no error
pipeline    2,999,656      9,713,432            91 to 107 s   no error
==========  =============  ===================  ============  ========

We cut both models to these sizes after longer runs.

======================================  ============  ============  ============
run                                     states        run time      kept
======================================  ============  ============  ============
protocol, 5 requests                    29,374,284    861 s         no, 4
pipeline, 2 banks, 4 requests           over 64 M     over 900 s    no, 1 bank
pipeline, 1 bank, 5 requests            10,899,520    368 s         no, 4
======================================  ============  ============  ============

The two 5-request runs found no error either. The pipeline runs above had a
fixed queue of two words, and the 2-bank run still kept every stage field after
T2, which the final model undefines.

Counterexamples
---------------

Three counterexamples came up while the models were written. Each is fixed in
the models as they stand, and each is a testbench run in ``tests/cases``.

A fill that waits for its victim deadlocks the memory channel
  In the first protocol model a miss sent its read as soon as it was
  allocated, as the holding-time estimate of the specification (section
  Miss-buffer sizing) assumes, and the fill waited until the victim had left
  the way. Four requests to one set gave a deadlock: RFO A and RD B, then RD C,
  which evicts B, and RD D, which evicts A. The fill of D held the fill buffer
  while its victim A waited for the writeback buffer. The buffer held B, whose
  write waited for the memory queue, and the queue held C's read, which could
  not return because the fill buffer was busy. We now send a read only
  after its victim has retired. A fill then waits only for data macro ports
  and for its own notices, so fill buffers always free and read returns always
  drain. The same cycle arises with any memory controller that stops taking
  reads while its read returns are stalled, because the slice holds a presented
  read until it transfers and a write cannot pass it. The testbench run is
  ``cex_fill_waits_victim.txt``.

A notice can leave before its MISS
  A request that merges at T2 is answered at T7, five cycles later. If the
  fill is already applying updates, the first pipeline model applied the merged
  update and sent its notice in the next cycle, before the MISS. The fill path
  now applies a pending update only after its request has left T7. The
  testbench run is ``cex_notice_before_miss.txt``.

The request behind an eviction hits the victim at T2
  The victim's tag is invalidated a cycle after allocation. The request one
  cycle behind read the old tag at T1 and hits the victim at T2, in the cycle
  in which the victim read is first allowed. The victim read took the line
  without that request's update, and the request then read a row that belonged
  to the new line. The victim read now also waits while T2 holds a hit to the
  victim's way. Invalidating the tag in the T2 cycle itself, bypassed to the
  T1 read of that cycle, is the other cure, and the model passes with it too
  (3,008,936 states). The testbench run is ``cex_victim_hit_at_t2.txt``.

Checking the checks
-------------------

To see that the properties catch the hazards of the design review (numbered as
in its table), we removed
one fix at a time from a copy of a model and ran it. These copies are not kept.

==========================================  =======================================
change                                      first error
==========================================  =======================================
T6 forwards only the entry (DR-1)           HIT entry differs
drain while T4 addresses the macro, and no  HIT entry differs
drained-word register (DR-2)
victim read ignores queued words (DR-3)     memory after the flush differs
victim read ignores T3 to T7 (DR-3)         drain meets a fill write
no compare with the request ahead (DR-4)    two live entries hold the same line
no tag-write bypass to T1 (DR-4)            stale miss-buffer match
victim may be a claimed way (DR-5)          two live entries hold the same way
entry in WRITE or TAG takes merges          HIT entry differs
queue credit counts queued words only       write queue overflow
queue forward oldest first                  HIT entry differs
fill applies unanswered updates             fill notice before its MISS response
victim read ignores T2                      read of an undefined (retired) row
protocol: read before the victim retires    deadlock
protocol: read ignores a line being         fill notice entry differs
written back
==========================================  =======================================

Two changes gave no error.

- Drains while T4 addresses the macro, with the drained-word register kept,
  pass. So does the register removed with the T4 rule kept. Either one closes
  DR-2, and the specification has both. Dropping the T4 rule gives the queue
  more cycles to drain.
- Writing the tag in the same cycle as the data passes, because the model
  writes the whole line in one cycle. The order matters only when the four
  words of a line are written in different cycles, which the model does not
  have.

What the models leave out
-------------------------

- The entry update rules beyond RD and RFO, ERROR requests, array ECC errors,
  parity, WAYDIS and size changes, tag init and resets. The reference model
  and the testbench cover these.
- More than one set, and port conflicts between rows of one macro. The tag
  macros hold two ways a word, and the models write each way's tag on its own.
- The pseudo-LRU tree and the LFSR. The victim is any eligible way, which
  covers every choice they can make.
- Four banks. With one bank a line is one word, so the fill's word order and
  per-bank queues are not checked.
- More than one fill buffer, so the arbitration of notices from several fill
  buffers is not checked.
- Re-enable after a flush in the pipeline model (the protocol model has it).
- Sizes above those in the tables. In particular the write queue is never
  close to four words, so the RETRY rate of the real queue is not measured
  here (see Decisions).

Decisions
---------

Writing the models forced these choices. They go into the specification.

#. A miss sends its memory read only after its victim has retired. The
   retirement then adds its wait (a few cycles, more with a full writeback
   buffer) to the holding time of the miss-buffer sizing. The other way out
   needs two rules. The memory controller must take write requests and write
   data while its read returns are stalled, and the slice must never present a
   read that the controller cannot take, because a presented read blocks the
   channel until it transfers. We propose the first.
#. A miss to a line that is an unretired victim or is in the writeback buffer
   is allocated as usual, and its read waits until that line's write request
   has transferred.
#. A pending update is applied, and its notice sent, only after its request's
   MISS has left T7.
#. The victim read waits for T2 as well as T3 to T7 when the tag invalidation
   is written a cycle after the allocation. Invalidating in the T2 cycle with
   the bypass to T1 needs no T2 check.
#. The T2 miss-buffer match is the registered T1 match or the entry allocated
   by the request one cycle ahead for the same line.
#. An entry takes merges while it is waiting, reading or applying updates. It
   enters WRITE only in a cycle after its last update was applied and no merge
   came in. A request that matches an entry in WRITE or TAG, as registered at
   the start of the cycle, is a HIT on the entry's way and reads the written
   line at T3.
#. The write-queue credit is taken at T2 and counts the bank's queued words
   and the hits to that bank in T3 to T7. RETRY cannot be decided later,
   because T5 and T6 have already forwarded the update to the requests behind.
   With four words a bank and random banks at 90% hits, the five stages alone
   hold four hits to one bank for about 1 request in 100 (binomial, p = 0.225),
   so a four-word queue answers RETRY on the sustained run. The queue needs
   about eight words a bank, or the credit must be shown by the workload run
   to stay clear.
#. The drained-word register and the rule against drains under T4 each close
   DR-2 alone. We keep both as specified, and either can be dropped.
#. After an uncorrectable fill error the updates of all requests merged into
   that fill are dropped, and the directory stays as memory holds it.
#. The disable sequence ends after the last write data beat has transferred.
   Writes still in the memory controller's queue count as written, because
   same-address order makes every later read see them.

Reference model and vectors
---------------------------

``model/dirslice.py`` is a transaction-level model in Python 3.11 with the
standard library only. ``DirectoryModel(config, memory)`` takes the system size
and the initial memory image (directory line PA[45:11] to 512-bit line).
``request(word)`` takes the 64-bit request and returns the entry before the
update, whether the request can only be answered ERROR, and the error cause.
``flush()`` returns the memory image after the disable sequence. The model holds
the SEC-DED code and the line layout of the interface specification, sections
Memory controller and SEC-DED code. It has no cache state, so a HIT and a MISS
expect the same entry, on the response and on the notice.

A request is ERROR-only, with these causes, the first that applies:

- parity (cause 0),
- illegal opcode (cause 1),
- requester outside the system size (cause 2),
- a directory line whose memory copy holds an uncorrectable word (cause 6).
  Such a line is never installed, so every request to it is answered MISS and
  gets an ERROR notice.

A single-bit error in memory is corrected and the request is normal. Reserved
bits enter only the parity. ``python3 model/test_dirslice.py`` checks the update
table on hand-worked cases, the check byte of three words worked by hand, every
single-bit error of 20 words, a spread of double-bit errors, the line layout,
the request fields and a short transaction sequence, and prints
``8 passed, 0 failed``.

``python3 model/vectors.py`` writes one testbench run, with a fixed seed, so the
files change only when the script does. The run is 758 requests with
``CTRL.SOCKETS`` = 6 and ``CTRL.CLUSTERS`` = 01, set while the core is disabled
and before ENABLE 1. It has same-entry, same-word and same-set collisions at
every distance from 1 to 12, runs of sequential lines, 8 parity, opcode and
requester errors, three lines with ECC errors in memory (one corrected data
bit, one corrected check bit, one uncorrectable pair), and a set that holds 17
lines for 16 ways. At most three requests in any six slots go to one bank, so
the write queues stay clear. Misses to the full set are eight slots apart, and
at most 13 lines are first fetched in any 96 slots, so neither the ways of a set
nor the miss buffer run out. The expected values hold only without RETRY, so a
RETRY fails the run.

``tests/cases/model_vectors.hex`` has two comment lines and then one 21-digit
word a request, sent one a cycle in file order.

==========  ==========================================================
bits        field
==========  ==========================================================
[83:81]     0
[80:17]     ``ha_req_data[63:0]``
[16:2]      entry before the update (0 when ERROR-only)
[1:0]       0 normal, 1 ERROR-only
==========  ==========================================================

``tests/cases/model_memory.hex`` has 512-bit lines with ``@`` addresses. Every
line address of the run has PA[45:22] = 0, and a line's index is PA[21:11].
Index ``0x000`` to ``0x7FF`` holds the image before the run and ``0x800`` plus
the index the image expected after the disable sequence. Unlisted lines are
zero, so the array is cleared before ``$readmemh``. After the flush the
testbench compares entries after SEC-DED correction, because a line that was
read but not changed may be written back or not. The line with the
uncorrectable word is never installed and must be unchanged bit for bit.

Running
-------

``make model`` needs ``rumur`` (``apt-get install -y rumur``) and fails when it
is missing, on a time-out and on any verifier result other than "No error
found". Its output goes to ``build/model``. It runs outside CI.
