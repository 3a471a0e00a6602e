Verification
============

The testbench ``dirslice_tb`` drives the slice at its ports only and judges
every output against the interface specification. It was written from the
specification, the architecture plan and the design review, without reading
the RTL. It builds with Verilator (``--binary --timing``), has no parameter
override, no reference into the design, no DPI and no file writes, and each of
its runs ends with ``BENCH PASS`` or ``BENCH FAIL``.

Structure
---------

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - file
     - contents
   * - ``tb/dirslice_tb.sv``
     - the top, with both clocks, the reset pins, the slice, the request
       driver and the watchdog
   * - ``tb/ds_tb_pkg.sv``
     - codes, the update rules, the SEC-DED encoder, request packing, the
       directory and memory images, and the state common to the parts below
   * - ``tb/ds_bench_pkg.sv``
     - request plan and generators, the record of lines held by the cache,
       the memory comparison and the figures
   * - ``tb/ds_runs_pkg.sv``
     - the runs, register access over the ring, enable and disable, and the
       readers of the model vectors and the counterexamples
   * - ``tb/ds_scoreboard.sv``
     - responses and fill notices against the directory image
   * - ``tb/ds_mc_model.sv``
     - the reactive memory controller
   * - ``tb/ds_ring_master.sv``
     - ring master and the forwarding check
   * - ``tb/ds_mesh_checker.sv``
     - random flits on both mesh links and the two-cycle check
   * - ``tb/bench.f``, ``tb/bench.mk``
     - file list (after ``rtl/files.f``) and the ``make bench`` target

``core_clk`` runs at ``+period_ns`` (1.111 ns by default) and ``ring_clk`` at
10 ns, started 3.173 ns later, so the phase between them drifts through every
value within a run. Inputs change on the falling edge of their clock, and
outputs are sampled 10 ps before the rising edge. Reset pins change a quarter
period after a rising edge, with both clocks running, and are held low for six
ring cycles at the start of every run.

Seeds
~~~~~

Each part of the bench draws from its own xorshift64* stream (requests, memory
controller, mesh links and ring), so one part's draws never move another's.
``+seed=N`` (1 by default) starts stream k, for k = 0 to 3, at
N + (k+1) x 0x9E3779B97F4A7C15 with the low bit taken from N. All runs seed
in one place, and none divides or shifts the seed.

Up to commit d8fbf69 the low bit was forced to one instead. Seeds 2k-1 and 2k
then started the request and mesh streams alike, and seeds 2k and 2k+1 the
memory and ring streams, in every run. Odd seeds keep the states they had, so
the default runs (seed 1, and seed 7 in ``stress``) draw as before. With seeds
1, 3, 5 and 7 all twelve runs printed the same lines before and after the fix,
apart from the simulator's own timing lines. Even seeds now draw streams of
their own. Sweeps below that were made before the fix covered fewer request
streams than seeds, for example three for seeds 1 to 5.

Every run prints a digest of its first 1,000 request words, or of all of them
in a shorter run (``request digest``). The table gives the first eight hex
digits for ``ecc_fill``, which sends 219 or 220 requests.

.. list-table::
   :header-rows: 1

   * - seed
     - up to d8fbf69
     - with the fix
   * - 1
     - 35d56856
     - 35d56856
   * - 2
     - 35d56856
     - 07370fc7
   * - 3
     - 936d9d27
     - 936d9d27
   * - 4
     - 936d9d27
     - 19631ef5
   * - 5
     - c0be6913
     - c0be6913
   * - 6
     - c0be6913
     - 06c76775

Before the fix the digests of seeds 1 and 2, 3 and 4, and 5 and 6 were equal
in ten of the twelve runs. In ``disable`` and ``stress``, whose request channel
is ready only part of the time, the different memory streams moved the requests
apart, although their request streams were the same. With the fix the 84
digests of seeds 1 to 7 in the twelve runs are all different.

Most procedures are class methods or static class functions, because
Verilator inlines a module task or package function at every call, and the
bench's many calls then take far too long to compile. As methods they compile
once, and the bench builds in about a minute on 3 threads.

Verilator's variable life pass, which is on by default and so in the sign-off
build, miscompiles some loops in class methods. In small examples built with
Verilator 5.046, a variable changed in a loop body ahead of a task call, or
ahead of a static function call inside a static function, or changed in or
ahead of an inner loop that waits, had after the loop the value it had before
it. A write ahead of such a loop could be dropped when the variable was written
again after the loop, even for a package variable that other processes read.
Reads inside the loop were right. A do-while whose test calls a function is
such a loop. In the bench this made ``random_requester`` return 0, so updating
requests got other opcodes and requesters than their code gives, kept
``victim_behind_refused`` at 0, and dropped the read hold of the
miss-buffer-full trials of RETRY order, which then built nothing.

Where the bench was miscompiled, it now avoids the pattern.
``random_requester`` draws once ahead of a plain while loop, the answers in
``victim_behind_allocation`` are counted in an array, as counts in arrays came
out right in the small examples, and the miss-buffer-full trials run in a task
of their own, whose caller sets and clears the holds. Other loops of the same
shape came out right, which only the comparison of both builds shows. The C++
that Verilator writes with and without ``-fno-life`` now differs only in
constants passed straight to calls and in dropped initial zeros, and all twelve
runs print the same lines in both builds. A change to the bench should be
checked the same way.

Scoreboard
----------

The scoreboard keeps the directory as the answered requests have left it,
entry by entry, for every line the run touches. A line never touched has the
content that the memory model starts with, a hash of its address with correct
check bytes. Updates are applied in the order of the responses, for HIT and
MISS only. For every request it checks the following.

* It is answered in exactly cycle n+7 with its own tag, and no response
  appears for an empty slot.
* ERROR appears exactly where it is required. It is required for every
  request while the directory is off, and otherwise only for parity errors,
  illegal opcodes and requesters outside ``CTRL.SOCKETS`` and
  ``CTRL.CLUSTERS``. While an ENABLE write
  crosses to the core, good requests may switch between served and ERROR
  once, in the direction of the write.
* HIT carries the entry before the update. MISS, RETRY and ERROR carry 0.
* Every MISS gets exactly one notice, in a later cycle, carrying the entry
  before its update, and the notices of one line leave in MISS order. A notice
  whose tag matches no earlier MISS fails, which also catches a notice in its
  own MISS cycle, because notices are judged before responses.
* After an uncorrectable error in the fill data every pending MISS of the line
  gets an ERROR notice with entry 0, and the directory image drops their
  updates.
* A request to an entry (one ``PA[45:6]``) in the seven request slots after a
  request to the same entry that was answered RETRY must be RETRY too, unless
  a reason of higher priority makes it ERROR. Such a refusal counts for the
  slots after it as well. Each run prints how many requests were refused this
  way.

The request driver keeps the home agent's rule of the interface
specification, section Responses. A request answered RETRY is sent again once
every request sent to its entry has been answered, at the earliest 8 cycles
after its RETRY, and 16, 32 and so on up to 512 cycles after each further
refusal. A new request to that entry waits behind the refused ones, and the
waiting requests go out ahead of the plan and the generators. Served requests
thus reach the scoreboard in the home agent's order, so applying them in the
order of their responses is the order that the rule gives. A directed check may
hold the resends back for a while, and an entry refused 40 times in a row fails
the run.

Transaction tags are taken from a free list, so no two open requests share a
tag. A core reset is followed from the pin. From the third edge that samples
it low until the second edge that samples it high, no response, notice, memory
request, read-return ready or write data may appear. A request is answered
only if the pin was high from two edges before it to two edges before its
response, and the open misses and the directory image are dropped when the
flops are reset. The image is then read again from the memory model.

After each disable sequence (ENABLE 0, then STATUS read until FLUSH_BUSY is 0)
we wait for the last write data, check that every MISS has its notice and that
no line was written twice from the core's apply on, and compare every entry and
check byte in the memory model with the directory image. A line that was loaded
into memory with an ECC error enters the directory image with its entries
corrected. Its check bytes are excused only as long as the slice has not
written it, and its entries are compared after correction.

Memory controller model
-----------------------

The model holds the memory as 512-bit lines. It accepts a request when
``mc_req_ready`` is high, which is random at a set percentage, and returns
reads in request order after a set latency plus an optional random spread.
Write data beats are paired with write requests in order, on either side of
the request. A read waits for the data of any earlier write to its line, so
same-address order holds. Further settings hold every read back, leave gaps in
the returns, drop ``mc_wdata_ready`` at random, and flip one bit, or two bits
of one word, in a chosen or random return. The model checks that the request
stays stable until taken, that the address has the fixed bits of a directory
line, and that no data beat comes before its write request. It counts reads
and writes per line and fails a read of a line whose earlier read is still
out. Every return that holds an
uncorrectable word, injected or loaded, tells the scoreboard to expect ERROR
notices for that line.

With a queue depth set, the model keeps reads and writes in one in-order queue
of that depth. ``mc_req_ready`` is low while the queue is full, a read leaves
it when its data has transferred and a write when its data is in memory, and
only the read at the head may return. A read whose return the slice stalls
therefore holds back every later request, writes included. The specification
does not forbid such a controller.

The model handles a core reset as the interface specification, section Memory
controller, describes it. From the falling clock edge after ``core_rst_n`` falls
until the pin rises, both readies and ``mc_rdata_valid`` are low, and the model
drops its open reads, every write request without its data beat and every data
beat without its request. No edge that samples the pin low can then take
anything, the requests that the slice still presents in the two edges after the
fall included. The model fails the run if such an edge moves a request, a data
beat or a return.

While reads are held back, a set number of returns can be let through, one at
a time. The model records the cycle of each line's read request and return,
and it can check that every written line equals the directory image of its
own address.

Ring master and mesh checker
----------------------------

The ring master sends packets on ``ring_clk`` and checks every packet that
leaves: exactly one ring cycle later, hop count decremented, the reserved
field unchanged, and for other nodes done and data unchanged. A read with hop
count 0 must come back done. A write that comes back without done is sent
again. In some runs 20% to 30% of idle ring cycles carry packets for other
nodes. The mesh checker drives random 576-bit flits on both links in every
cycle of every run, resets included, and compares each output with its input
two cycles earlier.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 16 60 24

   * - run
     - what it drives and checks
     - review finding
   * - ``test=workload``
     - Warms all 64 sets with 16 lines each using 12-cycle reads (not
       counted), then 10,000 requests one a cycle, with exactly 1,000 misses
       to lines not held placed at random, 80-cycle reads and the request
       channel ready in 90% of cycles. Hits go to lines recorded as held, a
       quarter of them to the next line after the previous hit. A measured
       slot answered RETRY or left without a response is lost, and fails the
       run. Ends with a flush and the memory comparison.
     - DR-1, DR-7, DR-11
   * - ``test=workload,seed=3``
     - The same with seed 3, which lost a slot to a full write queue with four
       slots a bank (see Lost slots on the sustained run).
     - DR-7
   * - ``test=word_forward``
     - Two updating hits to one word at distances 1 to 12 over all 64 entry
       pairs, with filler hits on the other banks. Then distances 2 to 8 with
       a read of the same word right after the first update, and 3 to 8 with
       that read just before the second. Every entry is read back. Then hits to
       a few rows of one bank (see Hits to a few rows), and a hit to a sixth
       row after a cycle in which T4, T6 and T7 hold three of five queued rows
       (see Drains next to held rows).
     - DR-1, DR-2, write queue
   * - ``test=victim``
     - WAYDIS 0xFFFE, 0xFFFC and 0x0000 make the victim certain or nearly so.
       A miss to the set while the victim is hit every 2 or 3 cycles, at read
       latencies of 12, 40 and 80. With one way the victim must be written
       back exactly once. The victim and the new line are read again
       afterwards. Then reads next to the miss that takes their way, and
       requests behind a hit whose line a miss has just evicted (see Victim
       choice next to hits).
     - DR-3, victim choice
   * - ``test=fill_race``
     - One miss, then a request to the line in every cycle for 40 cycles,
       starting 10 cycles before to 10 cycles after the read return as the
       latency is swept from 30 to 50. Exactly one memory read per line. Then
       merges while the fill is written (see Merges while a fill is written).
     - DR-4, fill path
   * - ``test=fill_bound+victim_bound``
     - Under WAYDIS 0xFFFE, six times, a miss to M under updating hits to a
       dirty line L of bank 3 in every slot from two before M's read return to
       40 after. The hit of E+18 must be refused and every other served, M's
       notice must come at E+4, and M must hit from E+22. Then updating hits
       to one bank of four held lines in every cycle, 0, 200 or 400 of them,
       while two misses return their reads back to back, in each bank, with
       the first fill's tag write by E+22 (see Fill wait bound).
     - fill path
   * - ``victim_bound``, in ``test=fill_bound+victim_bound``
     - Under WAYDIS 0xFFFE, updating hits in every slot to five lines of one
       bank's macro 0 while a miss M evicts the dirty line V of that macro and
       a miss N to an empty set follows, for 600 and for 1,200 slots. V's
       write and M's read within 80 cycles of M's MISS, N's read within 80 of
       N's, M's notice within 20 cycles of its return and N's within 25, both
       at the same distance for both lengths, at most one hit refused for
       each claim. Then the same with four lines and a hit to V that leaves
       V's word queued, with two claims for V and 150 cycles for the reads
       (see Victim wait bound).
     - victim retirement
   * - ``test=fill_updates``
     - RD, RD, RFO, RD to one entry while the line is fetched, in consecutive
       or alternate cycles, then a fifth request that must be RETRY. All four
       notices, their order, and the entry afterwards. Then requests behind a
       refused one for each cause of RETRY (see RETRY order).
     - DR-10, RETRY order
   * - ``test=set_conflict``
     - First the replacement order (see Replacement order), 100 misses to
       full sets of dirty lines under five WAYDIS masks, set 53 under each.
       Then, under WAYDIS 0x0000, 0x000F and 0xFFF0, the enabled ways filled with
       dirty lines, then 2 and then 5 misses to the set within a fill latency
       (the fifth is RETRY under 0xFFF0). Every fill beyond the enabled ways
       must have written a victim back. After a flush every line misses and is
       read back. Then full buffers: 32 misses with reads held back (MISS up to
       the miss-buffer size, which must be 8 to 24, then RETRY only, while hits
       still HIT and a merge still fits), a fifth update to one line, no
       eligible way, six dirty victims with the write data held back (all
       MISS, all written back later), the memory request order (see Memory
       request order), misses against an in-order queue of eight (see
       In-order memory queue), and hits to one word every cycle.
     - DR-5, victim choice, full buffers and RETRY, memory request order,
       in-order memory queue
   * - ``victim_read``, in ``test=victim``
     - Runs after the victim checks above, inside the same run, because the
       sign-off bench takes twelve runs at most. Under WAYDIS 0xFFFC and with the write data held back, misses to five
       sets fill the writeback buffer, then a miss evicts a dirty line L and a
       request to L follows one to five slots behind it. Reads that are due
       must leave while the data is held, and L's read must follow its write
       (see Read of a line still waiting as a victim). Ends with a flush and
       the memory comparison.
     - victim retirement, read hold
   * - ``test=ring_reset+disable``
     - ENABLE 0, WAYDIS, STATUS and CTRL back to back under traffic (FLUSH_BUSY
       read at once, WAYDIS refused and logged as cause 7). WAYDIS and system
       size while idle, 0xFFFF and SOCKETS 0 or 9 refused, size and WAYDIS
       refused while enabled, ENABLE 0 and 1 back to back, a STATUS write
       ignored, eight writes back to back. Then a core reset in mid-traffic
       with an ENABLE write queued during it (the request at the third high
       edge is ERROR, registers return to reset values), a ring reset in mid-traffic (packets during it
       and at the first two high edges ignored, the one at the third served,
       NO_CORE_STATE clears, registers and ERRLOG come back from the core), a
       core reset that fills the ring write queue, and a core reset with memory
       transfers open (see Core reset with memory transfers open).
     - DR-9, each reset alone
   * - ``disable``, in ``test=ring_reset+disable``
     - Misses every seventh cycle and hits in between, 30% of them to one
       word, with ENABLE 0 written at seven phases of that pattern while the
       traffic goes on. Every MISS has its notice, later requests are ERROR,
       the memory equals the directory, and after the next enable the first
       request to every line misses.
     - DR-8
   * - ``test=ecc_fill``
     - Request errors for causes 0, 1 and 2 with INFO, OVERFLOW and the
       lowest cause, the system size, and errors while off (not logged).
       Single-bit errors in each word and a check byte of fill data (cause 5,
       line installed), double-bit errors in each word (ERROR notices, cause
       6, nothing written, fetched again later). Eight fills back to back,
       each with a single-bit error, under hits every cycle, with no miss
       refused (see Corrected fills back to back).
     - DR-11, ECC and request errors
   * - ``test=stress,seed=7``
     - Random traffic over 20 lines per set in 8 sets, fresh misses, errors,
       a hot word, random latencies of 10 to 70 cycles, the request channel
       ready 70%, write data ready 60%, gaps in 30% of returns and single-bit
       errors in 3% of them. WAYDIS and the system size change halfway.
     - all, at random
   * - ``test=vectors+cex``
     - The reference model's 758 requests, one a cycle in file order, on the
       system size of the file's header and the memory image of
       ``model_memory.hex``, with 80-cycle reads. Each outcome is compared with
       the vector's entry and class, ERRLOG with the first request error, and
       the memory after a flush with the model's final image.
     - reference model
   * - ``cex``, in ``test=vectors+cex``
     - The three counterexamples of the protocol models, each after a core
       reset and with the setup of its own file. Requests answered RETRY are
       sent again by the home agent's rule. A deadlock fails the run, and
       each file ends with a flush and the memory comparison.
     - protocol models

Every run also checks the mesh links, the ring forwarding and the reset rules
above, and has a watchdog on its length in core cycles and a limit of 40
errors.

Sign-off's bench takes twelve runs at most, so a run can join several tests
with "+". Between two tests the bench waits for every response and notice,
puts its own settings (memory model, ring traffic, generators) back to their
starting values, asserts ``core_rst_n`` alone and waits for tag init, and the
memory model returns to its starting content. The next test then starts as at
the beginning of a run, except that the ring side is not reset and the random
draws go on. Each test can still be run alone under its own name. In the
joined runs ``ring_reset`` and ``vectors`` printed the same lines as alone,
and ``cex`` gave each of its files the same answers.

Replacement order
~~~~~~~~~~~~~~~~~

The bench keeps its own model of one set, written from the specification,
section Victim choice: the line in each way and the three tree bits. After a
flush every set is empty, so the first misses fill the enabled ways in order,
and every allocation and every hit points the bits away from the group it
used. A bit that no hit or allocation has set since the fill must not decide a
victim, or the run fails. All lines are dirty, so every victim is seen at its
memory write. Each check is one miss to the set.

* Hits to lines of chosen groups, two or three cycles apart.
* Three requests answered ERROR (a requester outside the system, opcode 6 or
  7, a parity error) to lines of the group the tree names. In half of the
  checks they come before the hits, and the last hit is then two cycles ahead
  of the miss, so the walk needs the bypass of the tree update.
* The miss, three merges into it, a fifth update answered RETRY, and three more
  ERROR requests aimed at the group that the tree will name next.
* After the notices we wait for the write of a line of the set. Exactly one
  line may be written, and its way must lie in the group that the walk names.
  The model then holds the new line in that way.

The hit orders aim at each group in turn (the sibling of the target, then a
group of the other pair, after up to two random hits). Every fourth check has
no hits, so the merges, the RETRY and the errors of the check before are judged
alone.

.. list-table::
   :header-rows: 1

   * - WAYDIS
     - sets
     - misses per set
     - what it adds
   * - 0x0000
     - 53, 0, 38
     - 12
     - every tree bit must decide a victim with both values in each set
   * - 0x000F
     - 53, 17
     - 8
     - group 0 off, the bit of pair {0,1} overruled
   * - 0x00FF
     - 53, 29
     - 8
     - pair {0,1} off, the root bit overruled
   * - 0xF0F0
     - 53, 46
     - 8
     - groups 1 and 3 off, both lower bits overruled
   * - 0x8421
     - 53, 62
     - 8
     - one way off in every group

Under each mask that turns a whole group off, the walk must go against a known
bit at least once. It did so 42 times in the run (``walks_forced``).

We tried the check on a copy of the bench whose model pointed the bit of pair
{2,3} towards the group used instead of away from it. ``set_conflict`` then
failed in set 53 at core cycle 918 and stopped at the limit of 40 errors,
each a victim outside the expected group.

Memory request order
~~~~~~~~~~~~~~~~~~~~

The specification, section Memory controller, sends reads in allocation order,
each only after its entry's victim has retired, and alternates reads and writes
on the request channel when both wait. We check this from the ports under
WAYDIS 0xFFFE, where every set has one way and a miss always evicts the line
in it. Eight sets are filled with dirty lines, ``mc_req_ready`` is held low,
one miss is sent to each set, and the channel stays closed for 150 cycles after
the last response before it is kept ready. Every request transfer is recorded
with its kind, line and cycle. The new lines are the victims of the next round,
and three rounds are made.

* The reads must carry the lines of the misses in the order the misses were
  sent.
* Each victim must be written exactly once, and no other line may be written.
* At least two reads and two writes must leave back to back when the channel
  opens, or the situation was not built and the run fails.
* Two writes in a row fail when fewer reads than writes went before the
  second. Two reads in a row fail in the same way with the roles swapped.

The last rule needs no view of the slice's queues. Victims retire in allocation
order and each of them gives one write, so after n writes the reads of the
first n misses are due, and after n reads the first n writes are. Only the
requests before the one judged are counted, which allows a read one cycle to
become due after its victim. A write that passes a due read twice in a row, as
with writes given fixed priority, therefore fails.

On the RTL as run, each round sent eight requests back to back when the
channel opened, a write first and then reads and writes in turn
(``order_burst``), and after that a write and a read every three cycles.

We tried the check on a copy of the bench with both expectations turned round:
a request of the other kind after a write failed while a read was due, and the
reads were expected in reverse allocation order. ``set_conflict`` then failed
in every round, with eight errors against each expectation, the first at core
cycle 19,483, and ended with ``BENCH FAIL: 48 errors``.

RETRY order
~~~~~~~~~~~

The scoreboard rule above is checked in every run. ``fill_updates`` also
builds, for each of the four causes of RETRY, a request A that is refused and
a request B to the same entry one to seven slots behind it, placed so that the
cause has gone by the time B is decided. A control trial at the same place
sends B to another entry of the same line, which the rule does not cover.

.. list-table::
   :header-rows: 1
   :widths: 22 50 14 14

   * - cause
     - how A is refused and the cause removed
     - distances
     - trials
   * - pending list full
     - A is the fifth update of a line being fetched, placed 2 to 9 cycles
       after the read return, so the fill's release falls between A and B.
       At distance 5 a third request C follows B by five more slots.
     - 1, 5
     - 32
   * - miss buffer full
     - The buffer is filled with reads held back, and one read is then let
       through, which returns in the next cycle. A misses 0 to 16 cycles
       after that return. Each offset has a control trial first and, where
       that one built the case, a same-entry trial, until A is served.
       Resends are held back until the end of the trials.
     - 1 to 7
     - 59
   * - no eligible way
     - Under WAYDIS 0xFFFE an open miss claims the set's only way, and A is a
       miss to another line of the set, 2 to 9 cycles after the first line's
       return.
     - 1, 5
     - 32
   * - write queue full
     - Five rows of macro 0 of bank 0 are queued and T3 reads that macro until
       A, a hit to a sixth row, is at T6. Idle slots then let the queue drain
       before B reaches T6.
     - 1 to 7
     - 28

A case counts as built when some control trial has A refused and B served, and
the run fails for a cause with none. For a full miss buffer it fails for any
distance with none, and when the read let through returns in another cycle than
the one after its release. The run prints, by cause, how often A was refused,
how often a same-entry B was served behind it, and how often the control B was
served.

The fill frees its miss-buffer entry four cycles after the read return, so A
was served from offset 4 on. With A placed 2 to 9 cycles after the return, as
the trials were first built, only 3 of the 16 control trials could build the
case (offset 3 at distance 1, offsets 2 and 3 at distance 5), and those 3 did.
The sweep built it at offset 3 for distance 1, at 2 and 3 for distance 2, at 1
to 3 for distance 3, and at 0 to 3 for distances 5 to 7. At distance 4 A was
refused once more at offset 4, and the case was built at 0 to 4. Seeds 1 to 5
at core periods of 0.9, 1.111, 1.37 and 5 ns gave the same offsets.

On commit a546ac2 all four causes were built, and the rule was broken in each.
On the RTL as it now stands no request behind a refused one was served
(``order_broken`` 0).

.. list-table::
   :header-rows: 1

   * - cause
     - same-entry trials with A refused
     - B served behind A
     - control B served
   * - pending list full
     - 10
     - 6
     - 6
   * - miss buffer full
     - 4
     - 3
     - 3
   * - no eligible way
     - 6
     - 4
     - 4
   * - write queue full
     - 12
     - 12
     - 12

The first of them was request 85 of cycle 1,405, answered HIT although request
84 to the same entry, five slots before, had been answered RETRY for a full
pending list. The rule also failed in ``victim``, ``fill_race`` and ``stress``,
where traffic meets a RETRY by chance, and with seeds 1 to 5 at core periods of
0.9, 1.37 and 5 ns in 6 of the 15 runs of ``word_forward`` and 4 of those of
``ring_reset``.

On the RTL of 6b08b3d, with four write-queue slots, the trials gave the
following.

.. list-table::
   :header-rows: 1

   * - cause
     - same-entry trials with A refused
     - B served behind A
     - control B served
   * - pending list full
     - 10
     - 0
     - 6
   * - miss buffer full
     - 22
     - 0
     - 23
   * - no eligible way
     - 6
     - 0
     - 4
   * - write queue full
     - 12
     - 0
     - 12

One same-entry trial of the full miss buffer, at distance 4 and offset 4, had A
served, although its control trial had A refused.

The write-queue trials first queued four rows and sent A to a fifth, and skipped
distance 4. With five slots a bank that hit finds a slot, so on the RTL of
ec77f7d no control trial built the case and ``fill_updates`` failed with ``RETRY
order, write queue full: no control trial served a request behind a refused
one``. The trials now queue five rows, as the specification, section Write
queue, needs for a full queue, and cover distance 4 as well. On that RTL A was
refused in 14 same-entry trials, no B behind it was served, and 14 control
trials built the case. The other three causes gave the figures of the table
above.

In-order memory queue
~~~~~~~~~~~~~~~~~~~~~

``set_conflict`` runs 16 misses in a row, one a cycle, to sets 16 to 31 under
WAYDIS 0xFFFE, each of whose single lines is dirty, against a model with one
in-order queue of eight. It does so at read latencies of 8 and 40 cycles, in
three shapes: alone, after eight misses to empty sets whose reads leave back to
back, and with 200 hits behind the misses. The new lines are the victims of the
next setting. Every MISS must get its notice, each victim must be written
exactly once, and the scoreboard judges every entry. A deadlock is declared as
in Counterexample files.

The bound on the last notice follows from the queue. A request enters only
when one of the eight ahead of it has left, and a read leaves at least one
latency L after it entered, so R requests need about R/8 turns of L. One more
turn covers the slice's own work before the first read and after the last
return. With 16 cycles of margin a turn, 64 cycles for the response and the
notices, and one cycle for each hit, which can hold a fill word or a victim
read for a cycle, the last notice must come within
7 + (ceil(R/8) + 1) (L + 16) + 64 + hits cycles of the first miss. R is 32, or
40 with the eight misses ahead.

.. list-table::
   :header-rows: 1

   * - latency
     - shape
     - last notice (cycles)
     - bound
     - returns stalled
     - queue full
   * - 8
     - dirty victims only
     - 81
     - 191
     - 0
     - 0
   * - 8
     - eight empty victims first
     - 119
     - 215
     - 69
     - 42
   * - 8
     - hits behind
     - 163
     - 391
     - 0
     - 0
   * - 40
     - dirty victims only
     - 188
     - 351
     - 0
     - 98
   * - 40
     - eight empty victims first
     - 233
     - 407
     - 12
     - 142
   * - 40
     - hits behind
     - 193
     - 551
     - 0
     - 93

The run fails unless some return was stalled by ``mc_rdata_ready`` and the
queue was full at some time. With dirty victims alone the returns never met
four busy fill buffers, because every read follows its victim's write in the
queue. The eight reads of the empty victims leave back to back, their returns
fill the four fill buffers, and the returns that wait then hold the dirty
victims' writes in the queue. No setting came near the bound.

Read of a line still waiting as a victim
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification, section Victim retirement, lets a miss allocate a line that
is still a dirty victim waiting to retire, and holds the new read of that line
until the victim's write request has been accepted. ``victim_read`` builds the
case under WAYDIS 0xFFFC, where every set has ways 0 and 1. Each trial fills
both ways of six sets with dirty lines, with line L alone first so that it sits
in way 0 of the trial's set. With ``mc_wdata_ready`` held low, one miss goes to
each of the five other sets, so their victims fill the writeback buffer and the
write-data register. A miss M to the trial's set follows, and a request to the
entry of L that its install updated comes one to five slots behind M. The write
data is released 300 cycles after the last response.

The pick inside the group gives way 0 for three of the four LFSR values. When M
evicts L, the request to L misses and allocates L again while L still waits in
M's entry. Otherwise it hits, and the trial checks only the reads.

* While the data is held, at least as many reads must leave as write requests
  were accepted. Victims retire in allocation order and every victim here is
  dirty, so after n writes the reads of the first n misses are due, and only a
  waiting write of their own line may hold them.
* When L was allocated again, its write request must leave after the release,
  or its victim never waited, and its read must follow that write request. L
  must be written exactly once.
* The scoreboard judges the notice of the request to L and a read of the entry
  afterwards, so a read that overtook the write would return the line without
  its update. The run ends with a flush and the memory comparison.

Ten trials are made, and the run fails unless M evicted L in at least three.
On the RTL as run, M evicted L in 7 trials (``victim_read_built``). In every
trial 4 writes and 4 reads left while the data was held, 40 reads in all
(``victim_read_held_reads``), so the buffer and the register took four victims
and the fifth waited. L's write request left 9 cycles after the release and its
read 4 cycles later. With seeds 1 to 5 at core periods of 0.9, 1.111, 1.37 and
5 ns every run passed, with 5 to 8 trials built. Built with ``-fno-life`` the
run printed the same lines.

The miss buffer's own read hold compares the line at the issue pointer with the
victims of entries not yet retired, and it decides nothing that the ports can
show. A read is issued only after its own victim and every earlier one have
retired, so a victim still waiting belongs to a later entry. That victim was
valid in the tag array when the later entry allocated, after the issuing entry
had missed on its line, and while the issuing entry is open only its own fill
can install the line. An earlier victim is held by the writeback buffer's
compare from the start of its victim read until its write request is accepted.
We checked this on copies of the RTL that were not kept. One counted the cycles
in which a read was ready and the compare matched. The count was 0 in all
thirteen runs and in ``stress`` with seeds 1 to 3, while a read was ready with
a dirty victim waiting in 114 cycles of ``victim_read`` and in 21 to 3,360
cycles of ``workload``, ``victim``, ``set_conflict``, ``ring_reset``,
``stress`` and ``cex``. With the compare stuck at no match all thirteen runs
passed. With it inverted, every read waits while any later dirty victim waits,
and ``victim_read`` failed in all ten trials (0 reads against 4 writes while
the data was held), as did the memory request order in ``set_conflict``. The
other eleven runs passed.

Victim choice next to hits
~~~~~~~~~~~~~~~~~~~~~~~~~~

``victim`` sends a read of a clean line one to four slots behind a miss to its
set. Under WAYDIS 0xFFFE the miss takes the line's only way, so the read must
be refused (no eligible way) and never HIT. Under WAYDIS 0xFFFA the set holds
the clean line and a dirty one in ways 0 and 2, in either order, and the pick
inside the group takes either. A HIT then means that the miss took the dirty
line's way, so in every trial the dirty line must be written exactly once. A
read that hit the dropped clean line would leave it unwritten. The entry read
is read again afterwards. On commit a546ac2 all 12 reads with one way were
refused, and with two ways 6 of 16 hit.

A miss right behind a hit of another line may evict that line. A later request
to the hit's entry then misses, and it is refused while the hit is still in T3
to T6 at the request's T2, because the hit can still be refused at its T6 (the
specification, section RETRY order). A request at the port in cycle n is at Tk
in cycle n+k, so with the hit H in cycle n and the request R in cycle n+d, H is
at T(d+2) when R is at T2. R must therefore be refused at distances 2 to 4 and
allocate the line again at 5 and 6. Each trial sends H to line L, a miss M to
another line of the set one slot behind H, and R at a distance of 2 to 6. A
control trial sends R to another entry of L, which this rule does not refuse.

* Under WAYDIS 0xFFFE, M must be answered MISS and write L back exactly once,
  so the hot line is still evicted next to its hits. M's entry then claims the
  set's only way, so every R must be refused for want of a way. These trials
  can't tell that refusal from the one behind the hit.
* Under WAYDIS 0xFFFA the set holds L and a second dirty line in ways 0 and 2,
  and M takes either. When L is written back, M has evicted it, and R must be
  RETRY at distances 2 to 4 and MISS at 5 and 6, while the control R must be
  MISS at every distance. Otherwise the other line must be written back once
  and R must HIT.

Each distance and kind is tried until M has evicted L twice, at most 16 times,
and the run fails if it never did. On the RTL as run, M evicted L and R was
refused in all 20 trials with one way. With two ways M evicted L in 20 of 44
trials, and the 6 requests at distances 2 to 4 were refused, the 4 at 5 and 6
and the 10 control requests answered MISS (``hit_ahead_refused``,
``hit_ahead_allocated``, ``hit_ahead_control_allocated``). R hit in the other
24 trials (``hit_ahead_other_way``). The run also passed with seeds 1 to 5 at
core periods of 0.9, 1.111, 1.37 and 5 ns, with 25 to 51 trials with two ways.

Merges while a fill is written
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``fill_race`` ends under WAYDIS 0xFFFE, where every line sits in way 0 and so
in macro 0 of each bank. A miss brings one pending update, and a merge to an
entry of word 0 or word 3 is placed 0 to 14 cycles after the read return. The
return cycle is known when the read request leaves, because the model's latency
is fixed, and the run fails if a return comes at another cycle. Hits to lines
of bank 3 from the cycle after the return, for 0, 4 or 8 cycles, keep the
fill's word 3 from its macro. A merge answered MISS must get its notice within
the busy time plus 32 cycles, and both updated entries are read back as HIT.
The run fails unless some merge was decided after the notice of the pending
update had left.

On commit a546ac2 the check passed. 48 of 90 merges were answered MISS, 36 of
them after the pending update's notice, and no notice came later than 2 cycles
after its MISS. The last merge answered MISS was placed 3, 7 and 11 cycles
after the return for 0, 4 and 8 busy cycles, so the release moved with the
waiting word and the merges were taken until then.

Fill wait bound
~~~~~~~~~~~~~~~

A fill's data word waits while T3 reads its macro, and while its bank's queue
holds four or five words. The specification, section Fill wait bound, limits
that wait. After 16 such cycles the fill claims the banks whose words still
wait, one hit at T2 to a claimed bank is answered RETRY, and every waiting word
is written in the cycle after. ``fill_bound`` runs under WAYDIS 0xFFFE, where
every line sits in way 0 and so in macro 0 of each bank.

The run first makes the directed run of that section, six times. A line L is
installed and hit once, so it is dirty and its hits make no tag write. A miss
to a new line M in an empty set follows. The model's read latency is fixed,
and L's own install gives the delay from read request to return, so the return
edge E of M's read is known when its request leaves. The run fails if the read
returns in another cycle. From slot E-2 to slot E+40 every slot carries an
updating hit to L at an entry of bank 3, entries 24 to 31 in turn, so no entry
repeats within seven slots. The run then requires:

* the hit sent in cycle E+18 answered RETRY, and every other request to L
  answered HIT, the resent one included,
* M's notice in cycle E+4, after its MISS,
* a request to M, sent in cycle E+22 or later, answered HIT with the entry
  that M's update left, as the scoreboard judges it,
* L and M equal to the directory image in the memory after the flush.

In three trials the request to M takes slot E+22, the earliest slot the
specification allows, in place of a hit to L. In the other three it follows
the hits. After the refusal the home agent holds that entry's next request
until the refused one has gone out again, so one slot of the hits stays empty
and the resend and the held request go out later.

The run then measures the wait under hits to four rows. Four lines held in sets
60 to 63 get updating hits to one bank, one a cycle, so T3 reads that macro in
every cycle and the queue holds their four rows. A miss F to an empty set and a
miss G to another go ahead of the hits, with 30-cycle reads, so G's read
returns right behind F's. Each bank gets a trial with 0, 200 and 400 hits.

F's tag write can't be seen at the ports. Fills install one at a time in the
order of their returns, and a notice leaves two cycles after its update is
fetched (section Fill notices), which is at the earliest in the cycle after
the fill ahead has written its tag. F's tag write is therefore at most three
cycles before G's notice, and the run takes that cycle as the end of F's wait,
which can only read late. F has one pending update, so its words are ready in
E+4 and its tag must be written by E+22 (``FILL_WAIT_BOUND`` in
``tb/ds_runs_pkg.sv``). Each fill has one update and no merge, so it claims
its banks once and refuses at most one hit, and a trial fails with more than
two refusals beside those behind a refused request. Both lines are read back as
HIT afterwards, and the run fails if the hits do not cover F's return and the
100 cycles after it.

The run was made with the bench of 5995054, which added the directed trials,
on the RTL of the merge ec77f7d (``build/tb/obj/Vdirslice_tb +test=fill_bound
+period_ns=1.111``), and gave the same lines at 7abb38f. Every
directed trial had the hit of E+18 refused and the 42 or 43 other requests to L
served, M's notice at E+4, and the request to M answered HIT at E+22 or, after
the hits, at E+43. The trials under hits to four rows gave the same figures in
all four banks.

.. list-table::
   :header-rows: 1

   * - hits
     - F's tag write after the return, at the latest, RTL 6b08b3d
     - the same, RTL ec77f7d
     - hits refused by claims, RTL ec77f7d
   * - 0
     - 5
     - 5 (``fill_wait_free``)
     - 0
   * - 200
     - 170
     - 22
     - 2
   * - 400
     - 370
     - 22 (``fill_wait``)
     - 2

Without hits the figure is 5, the tag write of the fill timeline in the
specification, and with hits it meets the bound exactly.

We ran the same bench on three copies of the RTL in the build folder, each
with one change, and ``fill_bound`` failed on each.

.. list-table::
   :header-rows: 1

   * - change in the copy
     - result
   * - claim after 20 cycles (``WAIT_LIMIT`` 20, counter widened to five bits)
     - the hit of E+18 answered HIT and the request to M at E+22 answered MISS
       in every trial, ``fill_wait`` 26, 29 errors
   * - claim after 12 cycles
     - the hit of E+14 refused and that of E+18 served, ``fill_wait`` 18, 24
       errors
   * - no refusal at T2 for a claimed bank
     - the hit of E+18 answered HIT, ``fill_wait`` 370, 26 errors

Victim wait bound
~~~~~~~~~~~~~~~~~

A dirty victim is read only in a cycle in which its bank's macro is free, and
hits to that macro in every cycle would hold it, its entry's memory read and
every read behind it. The specification, section Victim wait bound, limits
that wait. After 64 cycles the writeback buffer claims the banks it still
waits for, one hit at T2 to a claimed bank is answered RETRY, and in the next
cycle the bank's port goes to the victim's queued word or its read.
``victim_bound`` makes the directed runs of that section. It follows
``fill_bound`` in one run, after a core reset.

The run sets SOCKETS 8 and CLUSTERS 3, then WAYDIS 0xFFFE, so every line sits
in way 0 and so in macro 0 of its bank. Memory reads return 4 cycles after
their request transfers, and ``mc_req_ready`` and ``mc_wdata_ready`` stay
high. Five lines H0 to H4 of sets 1 to 5 and a line V of set 40 are installed,
each by one RFO miss that changes its entry, so all six are dirty. From slot
c0 every slot carries a request:

* in slot c0+i an RFO from requester i mod 8 to H(i mod 5) at entry
  8b + (i div 5) mod 8, with b = 2 (``VICTIM_BANK``),
* in slot c0+20 instead an RFO from requester 1 to a new line M of set 40 at
  entry 19, whose victim is V,
* in slot c0+40 instead an RFO from requester 2 to a new line N of the empty
  set 50 at entry 5, in bank 0.

The home agent sends a refused hit again in a slot of its own, still to bank
2, so the hits after it move one slot later and no slot stays empty. The trial
is made with 600 slots and again with 1,200, each from a flushed cache.
Distances are counted from the MISS at the port, seven cycles after its
request. The run requires:

* a request in every slot from c0 to the last, with M in c0+20 and N in c0+40,
* M and N answered MISS and every other request HIT, apart from at most one
  RETRY for each of the three claims,
* one memory write before the flush, of V, and M's read after it, both at
  most 80 cycles after M's MISS,
* N's read after M's and at most 80 cycles after N's MISS,
* the notices of M and N each after its MISS and at the same distance from
  the MISS for both lengths, M's at most 20 cycles after its read's return and
  N's at most 25 after its own return,
* H0 to H4, V, M and N equal to the scoreboard in memory after the flush,
  besides the memory comparison of every line.

The second pair of trials uses four lines H0 to H3, with H(i mod 4) at entry
8b + (i div 4) mod 8, and slot c0+10 carries an RFO to V at entry 22 in place
of a hit. V's word then waits in the queue behind the four H rows, and V needs
one claim for that word and one for its read. The same checks apply, with at
most two hits refused for V and 150 cycles for V's write and the reads of M
and N. The figures of this pair are named ``victim_bound_queued_*``.

The claims can't be seen at the ports, so each RETRY is put down to one by its
slot. V's claims come before V's read and so before its write request. M's
fill starts after its read, which follows V's write, and N's update is fetched
only after M's tag write, so M's claim comes before N's notice. N's words are
ready only from the cycle of N's notice.

With the bench that added the run, on the RTL of 8d27cfa, both lengths gave
the same distances (``+test=victim_bound``, seed 1, cycles of the 600-slot
trials).

.. list-table::
   :header-rows: 1

   * - event
     - five lines, cycle
     - after the MISS
     - four lines and V queued, cycle
     - after the MISS
   * - c0
     - 1107
     -
     - 4064
     -
   * - M's MISS at the port (slot c0+20)
     - 1134
     - 0
     - 4091
     - 0
   * - hits refused for V
     - c0+87
     -
     - c0+86, c0+153
     -
   * - V's write request
     - 1200
     - 66
     - 4223
     - 132
   * - M's read request, return
     - 1201, 1205
     - 67, 71
     - 4224, 4228
     - 133, 137
   * - M's notice
     - 1209
     - 75
     - 4232
     - 141
   * - hit refused for M's fill (M's E+18)
     - c0+116
     -
     - c0+182
     -
   * - N's MISS at the port (slot c0+40)
     - 1154
     - 0
     - 4111
     - 0
   * - N's read request, return
     - 1202, 1206
     - 48, 52
     - 4225, 4229
     - 114, 118
   * - N's notice
     - 1230
     - 76
     - 4253
     - 142
   * - hit refused for N's fill
     - c0+137
     -
     - c0+203
     -

Every other hit was answered HIT (598 with 600 slots, 1,198 with 1,200), and
all lines matched the scoreboard after each flush, V's updated entry included.
Seeds 1 to 5 at core periods of 1.111 and 5 ns gave the same distances. A copy
of the RTL with ``MB_ENTRIES`` 8 printed the same lines as the RTL as built,
with 24 entries. Built with ``-fno-life``, ``victim_bound`` and the joined run
printed the same lines as the default build.

The run's first text asked N's notice within 20 cycles of its return, as the
specification's first text of the section did, and it failed on the RTL of
8d27cfa with N's notice at its return + 24 in all four trials. The
specification now gives 25 for N, because N's read returns in M's E+1 and N's
update is fetched only after M's release at the end of E+22, and the run
passes with that limit.

The same bench built against the RTL of ae4f352, before the claim, failed with
ten errors. No hit was refused, V was read only after the last hit, and every
distance grew with the length. The figures print the larger value of the two
lengths, and the table gives each.

.. list-table::
   :header-rows: 1

   * - figure
     - RTL ae4f352, 600 slots
     - RTL ae4f352, 1,200 slots
     - RTL 8d27cfa, both lengths
     - limit
   * - ``victim_bound_v_write``
     - 584
     - 1,184
     - 66
     - 80
   * - ``victim_bound_m_read``
     - 585
     - 1,185
     - 67
     - 80
   * - ``victim_bound_n_read``
     - 566
     - 1,166
     - 48
     - 80
   * - ``victim_bound_m_notice``
     - 593
     - 1,193
     - 75
     - the same for both lengths
   * - ``victim_bound_n_notice``
     - 577
     - 1,177
     - 76
     - the same for both lengths
   * - ``victim_bound_refused``
     - 0
     - 0
     - 3
     - 3
   * - ``victim_bound_queued_v_write``
     - 586
     - 1,186
     - 132
     - 150
   * - ``victim_bound_queued_m_read``
     - 587
     - 1,187
     - 133
     - 150
   * - ``victim_bound_queued_n_read``
     - 568
     - 1,168
     - 114
     - 150
   * - ``victim_bound_queued_m_notice``
     - 595
     - 1,195
     - 141
     - the same for both lengths
   * - ``victim_bound_queued_n_notice``
     - 579
     - 1,179
     - 142
     - the same for both lengths
   * - ``victim_bound_queued_refused``
     - 0
     - 0
     - 4
     - 4

On the RTL of ae4f352 the notices came 4 (M) and 7 (N) cycles after their
returns, because the hits had ended by then. In ``make bench`` on the RTL of
8d27cfa the joined run ``fill_bound+victim_bound`` passed in 0.51 s for 11,520
core cycles.

Core reset with memory transfers open
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``ring_reset`` ends under WAYDIS 0xFFFE with four sets holding dirty lines,
``mc_wdata_ready`` held low and a read latency of 400 cycles. Four misses to
those sets and four to empty sets leave the model holding write requests
without their data beats and reads not yet returned (at least two and four, or
the run fails). ``core_rst_n`` alone is then asserted for eight cycles, and the
model must have dropped both by then. After tag init the same lines are
installed again, dirty, and four new lines in each group of sets push them
out, while the model checks that every written line equals the directory image
of its own address. The flush and the memory comparison follow.

On commit a546ac2 the model held 4 write requests without data and 8 reads at
the reset, and all 8 writes after it carried their own lines.

Hits to a few rows
~~~~~~~~~~~~~~~~~~

``word_forward`` ends with updating hits, one a cycle, to one to six rows in
macro 0 of one bank, each pattern after 16 idle cycles so that the queue starts
empty. Twelve hits to one entry open each bank, and each row count comes in
three shapes: rows in turn with one entry each, rows at random, and each row
twice in a row, 24 hits each. With at most five rows every hit's row is queued,
written by T7, or finds a free slot (the specification, section Write queue),
so no hit may be refused. Six rows may be refused and are counted.

On commit a546ac2, with four slots a bank, the check stopped at four rows, and
none of its 48 patterns of up to four rows had a RETRY, while the 12 five-row
patterns had 31. With five rows allowed no RETRY, the bench of a05fce8 failed
``word_forward`` on the RTL of 6b08b3d at seeds 1, 3 and 4, and on a copy of
the RTL of ec77f7d with ``SLOTS`` 4 in ``ds_wq`` at seeds 1 to 10, each time
with 32 to 37 hits refused in patterns of five rows. On the RTL of ec77f7d none
of the 60 patterns of up to five rows had a RETRY, and the 12 six-row patterns
had 26 (``few_row_retries``, ``six_row_retries``, seed 1).

Drains next to held rows
~~~~~~~~~~~~~~~~~~~~~~~~

The specification, section Write queue, holds back the drain of a queued row
that T4 holds, that T6 holds with a hit, or that T7 is writing. A held row
that drained anyway is written again by its own request at T7 and takes a slot
once more, while the drain that another row could have had is lost. The queue
then holds one row more than the rules give, and a hit to a new row can be
refused where the rules give it a slot. ``word_forward`` builds this case after
the hits to a few rows, under WAYDIS 0x7FFF, where every line sits in way 15
and so in macro 3 of each bank.

Six lines are installed in sets 63, 62, 61, 59, 55 and 47 (rows 0 to 5). Each
trial waits 16 idle cycles, so the bank's queue is empty, and then sends
updating hits to one bank in the slots of the table. Rows A, B and C are three
of rows 0 to 4. Slot 9 is left empty, so T3 reads no macro in cycle F, twelve
cycles after slot 0.

.. list-table::
   :header-rows: 1

   * - slots
     - rows
     - stage in cycle F
   * - 0 to 4
     - 0 to 4
     - queued
   * - 5
     - C
     - T7
   * - 6
     - A
     - T6
   * - 7
     - A
     - T5
   * - 8
     - B
     - T4
   * - 9
     - empty
     - T3
   * - 10 and 11
     - A, C
     -
   * - 12
     - 5
     -
   * - 13 to 16
     - B, A, C, A
     -

The queue is empty before slot 0, and from slot 0's T3 to cycle F-1 T3 reads
macro 3 of the bank in every cycle, so all five rows are still queued in F. The bank's write bus is free in F and only the two rows not
held may drain, so one of them does. From F+1 to F+6, when the hit to row 5 is
at T6, T3 reads the macro again in every cycle and the hits go to A, B and C
only. The queue then holds four rows and T7 writes one of them, so row 5 finds
a free slot after T7's word and must be answered HIT. Every other request goes
to a queued row and must be HIT too.

The specification does not say which slot a row takes, so A, B and C are rows
0 to 2, 1 to 3 and so on in five turns, and each of them takes each stage once
a turn, 15 trials a bank and 60 in all. Row 0 is way 15 of set 63, with every
bit of its way and set at 1, so a copy of a held row with any bit stuck at 0
misses it. A trial
counts as built when every request went out in its planned slot, and the run
fails unless all are. The scoreboard judges every entry, and the run ends with
a flush and the memory comparison.

The trials and their outcome follow from the specification's rules alone.
``ds_wq.sv`` was read for this case only to make the copies below.

On the RTL of 045785b all 60 trials were built and all 60 hits to row 5 were
served (``held_row_trials``, ``held_row_sixth_served``). We then ran the bench
on three copies of that RTL in the build folder, each with one row copy of
``ds_wq`` loaded with 0 in every bank.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - row copy at 0
     - result
   * - T6 (``t6_key_copy``)
     - ``word_forward`` failed with 24 errors, each a hit to row 5 answered
       RETRY, the first sent in cycle 19,477 to bank 0. The other eleven runs
       passed.
   * - T7 (``write_key_copy``)
     - the same 24 errors in ``word_forward``, and the other eleven runs passed
   * - T4 (``t4_key``)
     - all twelve runs failed, ``word_forward`` first on a HIT with a wrong
       entry at core cycle 1,021

The 24 failing trials are six in each bank, those in which the held row would
be the lowest slot that may drain if each new row takes the lowest free slot,
as ``ds_wq`` does. With the bench of f4cf584, all twelve runs passed on the
T6 copy and printed the same figures as on the RTL. The mutant that sign-off
draws sticks one bit of the T6 copy at 0 (``u_wq.t6_key_copy[13]``, bit 3 of
bank 1). A copy with that bit alone at 0 failed ``word_forward`` with the 6
trials of bank 1, and the other eleven runs passed. With seeds 1 to 5 at core
periods of 0.9, 1.111, 1.37 and 5 ns, ``word_forward`` passed in all 20 runs
on the RTL and failed in all 20 on the T6 copy, each time with the same 24
trials.

Corrected fills back to back
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``ecc_fill`` ends with eight misses to empty sets, one a cycle, each fill with
a single-bit error, and then 112 updating hits, one a cycle, to 16 lines held
one to a set. Every line of the group sits in way 0, so all hits, drains and fill
words of a bank meet in its macro 0. A drain waits while T3 reads that
macro, and a fill word waits while its bank's queue holds four or five words
(the specification, section Write queue). A bank's queue can therefore fill,
and a hit that finds it full is answered RETRY by the rules of that section. A
fill word that has waited 16 cycles claims its bank, and one hit to it is
answered RETRY (section Fill wait bound).

The run first counted every RETRY of the group as a lost slot, and it failed
at seeds 3 and 4 at 1.111 ns. There request 183 of cycle 6,817, a hit to bank
3, reached T6 in cycle 6,823 with rows 0x038, 0x033 and 0x03C of bank 3 queued
and T7 writing row 0x03E. T3 had read macro 0 of bank 3 in five of the seven
cycles before, and the fill's word for bank 3 took the one free cycle (6,821).
No miss was refused, and the RTL of 6b08b3d followed its specification, which
then gave four slots a bank.

The run now fails when one of the eight misses is refused, which is the
concern of DR-11. A refused hit is allowed for a full queue only when five
other rows of its bank were written by hits of the group ahead of it, because
the queue is empty when the group begins. It is allowed for a claim only in a
window of a fill of the group. That fill's words are ready no earlier than its
notice, and the refused hit is sent 14 slots after they became ready, so the
notice must be at least 14 slots before the hit. The claimed fill writes its
tag 4 cycles after the hit was sent, and the next fill's notice comes at least 3
cycles after that, so that notice, where there is a next fill, must be at least
7 slots after the hit. The run prints both counts (``dr11_misses_refused``,
``dr11_hits_refused``), and a line for each refused hit with the rows written
ahead of it and whether it fell in a claim window.

Under hits every cycle, a fill on the RTL of 6b08b3d waited as long as the hits
to its macro went on, so its window covered most of the group. With the bound,
a window opens only when a fill has claimed its banks. The row count covers
every hit since the group began, so it only catches a queue far too small.

With seeds 1 to 10 at core periods of 0.9, 1.111, 1.37 and 5 ns, on the RTL of
6b08b3d and before the seeding fix, no miss was refused, and one hit was
refused in 6 of the 40 runs (seeds 3 and 4 at 1.111 ns, 7 and 8 at 0.9 ns, 9
and 10 at 5 ns). Under the seeding fix (see Seeds), with which seeds 2k-1 and
2k no longer send the same requests, the same 40 runs passed, again with no
miss refused, and hits were refused in 10 of them: seeds 6 (three hits) and 7
at 0.9 ns, 3, 4 and 10 at 1.111 ns, 8 (two hits) at 1.37 ns, and 6, 8, 9 and
10 at 5 ns. On a copy of that RTL whose miss buffer refused a miss with six
entries live, the run failed at seeds 1 and 3 with one miss refused. On a copy
whose write queue refused a hit behind any queued word of its bank, it failed
at seeds 1 and 3 with 2 and 3 errors, each a hit refused with one to three
other rows of its bank written ahead of it. A copy whose queue refused a hit
with two words queued passed with 5 and 14 hits refused.

With the bench of a05fce8 on the RTL of ec77f7d (``+test=ecc_fill +seed=N
+period_ns=P``), seeds 1 to 10 at core periods of 0.9, 1.111, 1.37 and 5 ns,
all 40 runs passed with no miss refused. One hit was refused, at seed 6 and
0.9 ns, a hit to bank 3 in cycle 8,184 with 12 other rows of the bank written
ahead of it and outside every claim window. On a copy of that RTL with four
slots a bank (``SLOTS`` 4 in ``ds_wq``) the run passed at seeds 1 to 10 at
1.111 ns and refused a hit at seeds 3 and 10, each with 13 or 14 other rows
written ahead of it.

Lost slots on the sustained run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification, section Miss-buffer sizing, found two of seeds 1 to 20
losing one slot each at 24 miss-buffer entries with the buffer below full. We
ran ``workload`` with seeds 1 to 20 on the RTL of commit 6b08b3d, after the
seeding fix. Only seed 3 lost a slot, and
seeds 21 to 60 added seed 41. With the bench of d8fbf69 the same sweep lost a
slot at seeds 3 and 10. That seed 10 drew the request stream of seed 9 and the
memory stream of seed 11, a pair that no seed draws now, and seed 10 now loses
nothing.

The workload prints every lost slot. Each of them was a request sent as a hit
to a line recorded as held, and no intended hit of these runs missed.

.. list-table::
   :header-rows: 1

   * - seed
     - refused request
     - lines open
     - ``mb_peak``
   * - 3
     - cycle 7,150, line 0x13491 entry 7 (bank 0)
     - 10
     - 19
   * - 10, bench of d8fbf69
     - cycle 7,173, line 0x16139 entry 10 (bank 1)
     - 12
     - 19
   * - 41
     - cycle 5,380, line 0x4BEE entry 28 (bank 3)
     - 5
     - 18

No request to these entries had been refused before, so by the causes in the
interface specification, section Responses, each hit was refused for a full
write queue of its bank. The same section counts no refused hit among the
sustained workload's lost slots. The miss buffer was far from full, and neither of the
specification's candidates (a fifth pending update to one line,
a set with no eligible way) can refuse a hit. In seed 3 the refused hit was the
sixth bank-0 hit in six cycles, each to another line, and 9 of the 12 requests
from cycle 7,139 went to bank 0. In seed 10 of the old bench it was the fifth
row of bank 1 in ten cycles.

``test=workload,seed=3`` was added to ``make bench`` and sign-off then, and it
failed on the RTL of 6b08b3d with ``1 of the measured request slots lost``.

The RTL of ec77f7d has five slots a bank, and a fill word waits while its
bank's queue holds four or five words (the specification, section Write
queue). There ``workload,seed=3`` passes with no slot lost and ``mb_peak`` 19,
and seeds 10 and 41 lose nothing either. We ran ``workload`` with seeds 1 to
1,000 on that RTL with the bench of a05fce8 (``build/tb/obj/Vdirslice_tb
+test=workload +seed=N +period_ns=1.111``). No hit was refused. Every lost slot
was a miss refused with 22 or 23 lines open, that is with the 24 entries of
the miss buffer taken, which the specification, section Miss-buffer sizing,
leaves open.

.. list-table::
   :header-rows: 1

   * - seeds
     - runs that lose slots
     - slots lost
     - largest ``mb_peak``
   * - 1 to 20
     - 0
     - 0
     - 22
   * - 1 to 200
     - 3 (124, 138, 188)
     - 5
     - 23
   * - 1 to 1,000
     - 16
     - 27
     - 24

The sixteen seeds are 124, 138, 188, 232 (7 slots), 424, 432, 455, 465, 620,
706, 724, 765, 794, 827, 958 (3 slots) and 970. The same sweep with the bench of
c2f5d0a on the RTL of 045785b gave the same sixteen seeds and 27 slots, and so
did the bench and RTL of 2388366 (RTL 8d27cfa, with the victim wait bound),
built by ``make bench-build`` in a build folder of its own: 984 runs passed,
and each of the 27 lost slots was a miss answered RETRY with 22 or 23 lines
open, ``mb_peak`` 23 or 24. The
specification had named 7 runs and 8 slots (455, 465, 466, 476, 765, 827 and
902), which no run here reproduced; it now gives this sweep's figures
(specification, Miss-buffer sizing).

Checks tried with a wrong expectation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each new check was run once on a copy of the bench with its expectation turned
round, and failed as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - check
     - changed expectation
     - result
   * - RETRY order, scoreboard
     - the window covers the whole line instead of the entry
     - ``word_forward``, ``set_conflict`` and ``ring_reset``, which pass with
       the real rule, failed with 6, 1 and 13 errors, the first in
       ``set_conflict`` at cycle 24,603
   * - RETRY order, built
     - the control request behind a refused one must be refused
     - ``fill_updates`` failed for the write-queue cause, whose control
       requests were all served
   * - RETRY order, miss buffer full
     - while reads are held back, the scoreboard's window covers the whole
       line instead of the entry
     - ``fill_updates`` failed with 23 errors, one for each control trial
       that built the case, the first at core cycle 3,713
   * - in-order memory queue
     - the last notice within one read latency of the first miss
     - ``set_conflict`` failed on every notice of the first setting, the
       first 13 cycles late, and stopped at the error limit
   * - victim choice next to hits
     - the read behind the miss that takes the only way must HIT
     - ``victim`` failed in all 12 trials
   * - hit ahead of allocation
     - R refused only while H is in T3 to T5, or in T3 to T7
     - ``victim`` failed on both trials at distance 4 (the first R in cycle
       17,375, answered RETRY), or on both at distance 5 (answered MISS)
   * - memory model at a core reset
     - the model reacts to the reset one edge late, so the first edge that
       samples the pin low can take a transfer
     - ``ring_reset`` failed at core cycle 8,418, where such an edge moved a
       transfer
   * - merges while a fill is written
     - the merge's notice no later than its MISS
     - ``fill_race`` failed on every merge answered MISS, each notice 2
       cycles after its MISS, and stopped at the error limit
   * - core reset with transfers open
     - a written line must equal the image of the line 64 above
     - ``ring_reset`` failed on all 8 writes after the reset
   * - hits to a few rows
     - every hit must be refused
     - ``word_forward`` failed from the first of the twelve hits to one entry
       and stopped at the error limit
   * - drains next to held rows
     - the hit to row 5 must be refused
     - ``word_forward`` failed from the first trial (core cycle 19,489) and
       stopped at the error limit
   * - drains next to held rows, trial built
     - two empty slots in place of slot 9
     - ``word_forward`` failed with ``60 of 60 trials not sent in their
       planned slots``
   * - read of a line still waiting as a victim
     - L's write request before the release, and L's read ahead of its write
       request
     - ``victim_read`` failed on both in each of the 7 trials that built the
       case, 14 errors, the first at core cycle 1,058

Model vectors
~~~~~~~~~~~~~

The vectors come from ``python3 model/vectors.py`` and are read as they are.
The bench sends each request word unchanged except for its transaction tag,
which comes from the bench's free list, and keeps the word's parity error where
it has one. The expected outcome follows from the vector's class.

* A normal vector must be answered HIT with the model's entry, or MISS with a
  FILLED notice that carries it.
* An ERROR vector whose request has a parity, opcode or requester error must be
  answered ERROR.
* Any other ERROR vector addresses the line that holds an uncorrectable word,
  and must be answered MISS with an ERROR notice and entry 0.

The bench also checks that its own reading of each request agrees with the
class. The flushed memory must equal the model's final image after SEC-DED
correction, and the line with the uncorrectable word must be unchanged bit for
bit. No line outside the image may be written.

The vectors hold only without RETRY, and the model has no cache state. The
generator's warm-up section sends about 80 requests to 13 lines that are not
yet held, and under one request a cycle a line collects a fifth pending update
before its fill has finished. The slice then answers RETRY, as the
specification requires for a full pending-update list, and it did so at every
read latency we tried from 4 to 80 cycles. Before the first vector we therefore install
the clean lines of the starting image, one request each, with an EVICT that
leaves its entry unchanged, so the model's expectations still hold. The set
that holds more lines than ways is left cold, so that it still evicts. Of the
758 vectors 36 then miss, 8 are answered ERROR, and none is refused.

Counterexample files
~~~~~~~~~~~~~~~~~~~~

Each line of a counterexample is one request, ``cycle opcode requester
0xADDRESS tag``, where the cycle counts from the file's first slot, the opcode
is a name (RD to EVICT) and the address is the line address PA[45:6]. Cycles
must rise, one request a slot. The tag column is read but not used, because
the bench takes tags from its free list. Lines starting with ``//`` are
comments, and exactly one of them gives the setup.

.. code-block:: text

   // setup waydis=fffe latency=40 queue=2

``waydis`` is written while the core is disabled and idle, before ENABLE 1,
``latency`` is the read latency in core cycles, and ``queue`` is the depth of
the in-order memory queue (0 for the usual model). The simulator can't list a
folder, so the bench names the three files.

.. list-table::
   :header-rows: 1

   * - file
     - setup
     - reason
   * - ``cex_fill_waits_victim.txt``
     - WAYDIS 0xFFFE, 40 cycles, queue of 2
     - With 80 cycles the second group of misses is still open when the third
       group arrives, and its twelve requests are refused for want of a way.
       40 cycles keeps the queue full for most of the run with one RETRY.
   * - ``cex_notice_before_miss.txt``
     - WAYDIS 0, 80 cycles
     - as the file states
   * - ``cex_victim_hit_at_t2.txt``
     - WAYDIS 0xFFFE, 80 cycles
     - the latency of the workload

A deadlock is declared when MISS responses are open and neither a notice nor
any memory transfer has happened for 2,000 core cycles. The run then fails,
prints the open misses and the state of the memory queue, and goes on with the
next file after the core reset. We checked the detection by holding every read
return back in the queued file: the run failed after 2,000 cycles and the two
other files still passed.

Results
-------

The runs were made with ``make -f tb/bench.mk bench BENCH_JOBS=3`` at commit
c2f5d0a, on the RTL of 045785b (the merge f4cf584) and the macro models in
``rtl/models``. All twelve runs pass. Built with ``-fno-life``, all twelve runs
printed the same lines. The core cycles at 7abb38f, on the RTL of ec77f7d,
are given beside them.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - core cycles
     - at 7abb38f
     - time (s)
   * - ``workload``
     - pass
     - 21,133
     - 20,107
     - 0.77
   * - ``workload,seed=3``
     - pass
     - 21,133
     - 20,107
     - 0.74
   * - ``word_forward``
     - pass
     - 22,196
     - 19,126
     - 0.72
   * - ``victim``
     - pass
     - 27,074
     - 27,785
     - 0.81
   * - ``fill_race``
     - pass
     - 9,819
     - 9,738
     - 0.37
   * - ``fill_bound``
     - pass
     - 4,734
     - 4,707
     - 0.26
   * - ``fill_updates``
     - pass
     - 13,150
     - 12,880
     - 0.48
   * - ``set_conflict``
     - pass
     - 26,939
     - 26,624
     - 0.92
   * - ``ring_reset+disable``
     - pass
     - 33,636
     - 32,250
     - 1.26
   * - ``ecc_fill``
     - pass
     - 7,443
     - 7,416
     - 0.28
   * - ``stress,seed=7``
     - pass
     - 15,517
     - 15,436
     - 0.76
   * - ``vectors+cex``
     - pass
     - 8,766
     - 8,739
     - 0.38

All twelve runs took 8.3 s together. ``word_forward`` grew by 3,070 cycles,
the length of Drains next to held rows, since the bench of f4cf584 gave
19,126 on the same RTL. ``workload`` grew by 1,026 cycles, which is what its
flush gained (see Workload figures), and the other runs changed by 27 to
1,386 cycles, all longer but ``victim`` (711 shorter). We have not traced
those changes further.

``signoff run signoff/dirslice.toml --only lock,design,bench,coverage,mutants
--out build/signoff/function -j 3`` at c2f5d0a passed all five checks. Its
bench check passed the twelve runs in 107 s with its own build. Coverage
reached 99.58% of lines (1,192 of 1,197) and 99.60% of branches (502 of 504),
and the lines and branches not covered are again the T6 handling of an
uncorrectable array word (``ds_req_pipe.sv`` lines 664, 665, 686 and 687 among
them). The mutant check caught 28 of 30 mutants and 19 of 20 in control logic.
Mutant 7, ``u_wq.t6_key_copy[13]`` stuck at 0, was caught by ``word_forward``.
The three survivors are the T5 correction, the updater's opcode constant and
the miss buffer's read hold, as below.

At 7abb38f the same check passed lock and design, ran all
twelve runs in its bench check and passed them, and failed bench, coverage and
mutants only on the rows of ``signoff/pending`` under which nothing failed any
more (the two runs, coverage and mutants). With those rows removed, the same
command at bfcb9e4 passed all five checks with the same figures. Coverage
reached 99.56% of lines (1,140 of 1,145) and 99.58% of branches (475 of 477).
The report names four of the five lines not covered (``ds_req_pipe.sv`` lines
661, 662, 683 and 684) and both branches, all in the T6 handling of an
uncorrectable array word, which no request can reach (see Not checked). The mutant check
caught 28 of 30 mutants and 19 of 20 in control logic. The three survivors are
those described below. At 9c4124a, on the RTL of 6b08b3d, ``workload,seed=3``
and ``fill_bound`` failed, and coverage and mutants were measured with those
two runs taken out.

With the earlier list of twelve runs, each test a run of its own and
``victim_read`` not yet written, all passed in 6.1 s together, and the
sign-off bench check passed them in 76 s with its own build. ``victim_read`` was added later. In the ``make bench`` that
added it, all thirteen runs passed in 5.8 s together. It was then moved into ``victim``, since sign-off's
bench takes twelve runs at most. In that form the twelve runs of ``make bench``
passed in 5.5 s, and ``victim`` passed with seeds 1 to 5 at 0.9, 1.111 and 5 ns. With seeds 1 to 5 at core periods of 0.9, 1.111,
1.37 and 5 ns, 240 runs in all, every run passed but ``ecc_fill`` with seeds 3
and 4 at 1.111 ns, which drew the same requests before the seeding fix. In both, one updating hit
among the eight corrected fills back to back (the 85th of 120 requests, an INV
to word 3) was answered RETRY with no refusal ahead of it and counted as a lost
slot. Commit 6b08b3d built with ``-fno-life`` fails the same two runs in the
same way, and why the hit was refused is not yet known.

With these runs sign-off's coverage check reached 99.55% of the RTL's lines and
99.57% of its branches, and its mutant check caught 28 of 30 mutants and 19 of
20 in control logic. Two survivors are a stuck syndrome bit in the T5
correction and an inverted constant in the updater's opcode check, both under
Not checked. The third is the miss buffer's hold of a read whose line is still
another entry's victim, with its compare stuck at no match. No run can
detect it at the ports, because the compare never matches while a read is
ready (see Read of a line still waiting as a victim).

Commit a546ac2 predates the RETRY order rule. There ``victim``,
``fill_race``, ``fill_updates`` and ``stress`` failed, only on that rule and on
the exclusion of ways hit in T3 to T5 from the victim choice that the
specification then gave, and no other check failed in the same 180 runs.

The bench before these checks passed with seeds 1 to 13 at core periods of
0.9, 1.111, 1.37, 2.5, 5 and 10 ns in ``set_conflict``, each round of the
request order check with eight requests back to back. Its ten runs that pass
also passed with seeds 1 to 13, at core periods of 0.9, 1.37, 2.5, 5 and 10 ns
(seed 3), and built with ``--x-initial unique`` from three random starts and
from all ones, as the netlist runs of sign-off will start. Faults put on
purpose into a behavioural model of the slice, written for bring-up and not
kept, were each caught by the runs that reach them (a victim not written back,
one mesh bit inverted, a wrong old entry). ``vectors`` and ``cex`` passed with
seeds 1 and 3 at the same periods, and with the same four starts. ``vectors``
failed as it should when, for a trial, one expected entry of the vector file or
one line of the final image was changed. Those runs were made with Verilator's
life pass on.

Workload figures:

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - goal
   * - ``sustained_requests``
     - 10,000
     - at least 10,000
   * - ``lost_slots``
     - 0
     - 0
   * - ``hit_latency``
     - 7
     - at most 7
   * - ``hit_pct``
     - 90.00
     - at most 90
   * - ``mb_peak``
     - 20
     -
   * - ``wbb_peak``
     - 1
     -

``lost_slots`` meets its goal. The miss buffer reached 20 lines, below the 24
misses that ``set_conflict`` found it takes before RETRY.

``wbb_peak`` counts writes whose request or data beat has been presented and
not both transferred. The writeback buffer itself can't be seen from the
ports, so this is a lower bound of its occupancy.

The flush at the end of the run wrote 1,024 dirty lines in 6,336 core cycles,
from the return of the ENABLE 0 write to the STATUS read that found FLUSH_BUSY
at 0, about 6.2 cycles a line (``make -f tb/bench.mk bench BENCH_JOBS=3`` at
c2f5d0a, RTL 045785b, the same in ``workload,seed=3``). STATUS is read over
the ring, so the end is known to one read, 27 core cycles. The same bench
built against the RTL of 319c349, before the flush registered the tag it
writes back, gave 5,310 cycles for the same 1,024 lines, so the register costs
one cycle a line. Up to commit b2739c5 the bench counted the lines written
from 17 ring cycles after the write, which left out the first 29 of them and
printed 995 lines for this flush.

Not checked
-----------

* ECC errors in the data array (causes 3 and 4) and their correction at T5.
  Every write into the array is encoded, by the fill path or at T7, so a word
  read at T4 never holds an error. Errors in fill data are corrected on the
  fill path before the line is written. No request at the ports reaches the
  T5 correction, and a fault in its syndrome compare stays unseen.
* ERRLOG INFO bits [4:0] after an error in fill data. The specification gives
  PA[20:6] "of the request or line", and only PA[20:11] belongs to the line.
* The way chosen inside a group, which is random. Victim choice next to hits
  only checks that the outcome fits the way taken.
* A merge refused behind a hit to its entry in T3 to T6. It needs the line
  evicted and fetched again by another request between the two, and is not
  built.
* The update rule for an illegal opcode. Opcodes 6 and 7 are answered ERROR
  at T1 and never reach an updater with its write enabled, and the fill path
  holds only updates of requests answered MISS, so the updater's own check of
  the opcode can be wrong without a change at the ports.
* Whether two ways hold one line, except through the flush, where such a line
  would be written twice, and through the memory comparison.
* The exact cycle at which a ring write takes effect. A window of 17 ring
  cycles after the write is taken is allowed, and values are read until they
  appear (at most 20 ring cycles for a configuration write, 40 for ERRLOG).
  The bounds of the interface specification, section Configuration, come from
  the RTL's handshakes, with three cycles counted for each synchroniser; no
  run checks them.
* The cycle from which a request to a line misses anew after the line's
  uncorrectable fill (interface specification, Fill notices), and the edges at
  which the error log takes a report (specification, ECC, parity and the error
  log). Both are read from the RTL; no run checks the cycle.
* Ring writes queued before a ring reset, which the specification says are
  lost.
* RETRY where a hit finds its bank's write queue full, or a bank that a fill
  or a victim has claimed. It is allowed wherever a hit may update and is
  counted, since the queue and the waits can't be seen, except for the hits to
  at most five rows of one bank in Hits to a few rows, the hits to a sixth row
  in Drains next to held rows, the directed trials of Fill wait bound and
  Victim wait bound, and the group of Corrected fills back to back.
* A write data beat that transfers before its request and is then cut off by a
  core reset. The slice never presents such a beat, and the model drops it.
* Scan. ``scan_en`` and ``scan_in`` are held at 0.
* The pipeline paths that two counterexamples aim at. On the RTL as run, the
  two requests right behind the eviction in ``cex_victim_hit_at_t2`` are
  answered RETRY, because the set's only way is claimed, so no request hits the
  victim at T2. In ``cex_fill_waits_victim`` no read return was ever stalled,
  so the queue never came near the deadlock. Both files still check that every
  request finishes with the right entries. The read behind an eviction and the
  stalled returns are now built on purpose (Victim choice next to hits,
  In-order memory queue).
* The model vectors from a cold cache, see Model vectors.
* Netlist simulation, which is sign-off's.

Running
-------

``make bench`` builds the bench in ``build/tb`` and makes every run with
``+period_ns=1.111`` added last. It fails unless every run's last line, not
counting the simulator's own report lines, is ``BENCH PASS``. A single run is
``build/tb/obj/Vdirslice_tb +test=<name>[+<name>] [+seed=<n>] +period_ns=1.111``.
``BENCH_JOBS`` sets the build threads (4 by default).
