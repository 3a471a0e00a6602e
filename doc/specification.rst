Specification of the directory cache slice
==========================================

The design
----------

``dirslice`` is one slice of the directory cache in the coherence controller of
a multi-socket server processor. The chip has eight slices, one per memory
channel, with 64 KB of directory cache in each and 512 KB in all. The full
directory lives in memory, and a slice caches 64-byte lines of it. One
directory line holds the 15-bit entries of 32 consecutive data lines.

The slice sits beside the home agent, which sends one request a cycle and reads
the answer in a fixed slot seven cycles later. A miss is fetched from the
slice's memory controller and finishes with a fill notice on a separate port.
Configuration comes over the chip's register ring on a separate clock. The two
576-bit mesh links of the neighbouring LLC slice cross the block from west to
east and from east to west. In one-socket systems the directory is not needed,
and the slice stays disabled.

We follow the organisation of the Elbrus-2S directory cache (the Elbrus-2S
directory paper, sections "Characteristics of the directory cache" and
"Structure and general principle of operation"). It is a 16-way set-associative
cache with two-port tag memories and single-port data memories split into
128-bit banks. A read buffer matches the addresses of outstanding misses, and a
write buffer matches the addresses of evicted lines. The sizes, ports and
timing are ours.

The interface specification fixes what is seen at the ports and registers, and
this specification does not repeat it. The design is one flat level on ASAP7
with M8 and M9 removed, at 900 MHz, with 24 SRAM macros and about 48,000 placed
cells.

=================  ==========================================================
unit               function
=================  ==========================================================
``ds_req_pipe``    stages T0 to T7, hazards, word and entry forwarding,
                   response and notice registers
``ds_tag_array``   eight two-port ``fakeregfile_64x64`` behind a wrapper, two
                   tags a word, 16-way compare
``ds_repl``        tree pseudo-LRU over four groups, LFSR pick in the group
``ds_data_array``  sixteen ``fakeram_256x128`` behind a wrapper, port
                   arbitration, bank read muxes
``ds_ecc``         SEC-DED (128,120), one instance for T5 and T7 and one on
                   the fill path
``ds_updater``     entry update rules, one instance in T6 and one on the fill
                   path
``ds_wq``          four per-bank write queues of updated words
``ds_mb``          ``MB_ENTRIES`` miss-buffer entries
``ds_fill``        four fill buffers for all entries, fill-path ECC, updater
``ds_wbb``         writeback buffer of three dirty victim lines
``ds_mcif``        memory request arbitration, read return and write data
``ds_ring``        ring node on ``ring_clk`` and the crossing to the core
``ds_init``        tag init after reset, the disable sequence and its flush
``ds_mesh``        the two mesh links, two register stages each
=================  ==========================================================

SRAMs, clock gates and synchronisers stand behind wrappers. We write simulation
models of both macros from their LEF and Liberty pins, because the kit's models
OR each write into the array and its register-file model has one port.

Arrays
~~~~~~

The tag array has 64 sets of 16 ways. A tag is 32 bits: the tag PA[45:17],
valid, dirty and a parity bit for even parity over the 32 bits, and the
all-zero word written by tag init passes the check. Two tags share a 64-bit
word, and tag macro ``m`` holds ways ``2m`` and ``2m+1`` of every set in row
``set``. The read port serves the pipeline, and the write port serves tag init,
allocation, fills and the flush, much as in the Elbrus-2S directory paper,
section "Structure and general principle of operation".

The data array has four banks, one per 128-bit word of a line, and the bank is
PA[10:9]. Bank ``b`` is built from four macros, and macro ``g`` of the bank
holds way group ``g`` (ways ``4g`` to ``4g+3``) at row ``{way[1:0], set}``. A
hit therefore enables one of the 16 data macros. A word holds eight entries and
its check byte, laid out as in the interface specification, section Memory
controller.

Entry updates
-------------

The update rules and the encodings of opcode, requester and entry are those of
the interface specification, section Home agent requests. They keep the MOSI
states of the Elbrus-2S directory paper, section "Directory information", with
owner and sharer fields of our width. We apply them in two places:

- the T6 updater, for hits and for the response's entry value,
- the fill path's updater, for the pending updates of a missed line.

Both are instances of ``ds_updater``, a pure function of the old entry, the
opcode and the requester that returns the new entry. Parity, opcode and system
size are checked at T1, and an illegal request does not reach an updater with
its write enabled.

Request pipeline
----------------

A request at the port in cycle n is answered at the port in cycle n+7. Stage Tk
is cycle n+k. The response leaves the T6 register and is at the port during T7,
while the new word gets its check byte and enters the write queue.

=====  ===================================  ==================================
stage  work                                 timing at SS
=====  ===================================  ==================================
T0     request registered at the north      450 ps input budget leaves about
       edge                                 600 ps
T1     set index to the tag macros,         macro setup 50 ps, 55 ps with the
       parity and legality checks, address  10% derate
       compares with the miss buffer,
       writeback buffer and stages ahead
T2     tag out, 16-way compare, hit, merge  macro clock-to-output 218 ps,
       or allocate, hit or victim way       240 ps derated
       registered, pseudo-LRU updated
T3     hit way and row to the 16 data       up to 300 um of fan-out
       macros, one enabled, drivers
       replicated per bank column
T4     macro out, 4:1 by way group in the   240 ps derated, less the macro
       channel, up the column, bank         clock lead
       select, raw word registered
T5     syndrome and correction, word        ECC cone 1.0 to 1.2 ns
       forward from T7, the write queue
       and drained words (newest first),
       same-word select for T6 registered
T6     updater with the previous request's  loop about 650 ps
       word forwarded, response registered
T7     response at the port, check byte of  450 ps output budget
       the new word, word into the queue
=====  ===================================  ==================================

Hit bound
~~~~~~~~~

The seven-cycle bound is the number of full cycles the work needs. We count the
time left in each stage from the 1,111 ps period, less the 33 ps setup
uncertainty. The kit's SS Liberty gives the LVT scan flop about 55 to 85 ps
clock-to-output and about 25 ps setup. The macros have only a typical view, so
their figures carry a 10% derate, which gives 240 ps clock-to-output and 55 ps
setup.

.. table:: Time left in each stage (estimates at SS, before placement)

   =====  ============  ======================================================
   stage  left          path
   =====  ============  ======================================================
   T0     about 600 ps  pin at 450 ps to the T0 flop
   T1     about 890 ps  T0 flop to the tag macro inputs, whose clock is up to
                        70 ps early
   T2     about 860 ps  tag macro output (240 ps, less at least 50 ps of
                        lead) to the T2 flop
   T3     about 890 ps  T2 flop to the data macro inputs, up to 300 um away
   T4     about 860 ps  data macro output through two muxes and up to 200 um
                        to the T4 flop
   T5     about 990 ps  T4 flop through syndrome and correction, against a
                        1.0 to 1.2 ns cone
   T6     about 990 ps  T6 flop through the forward mux and updater back,
                        against a 650 ps loop
   T7     about 570 ps  T6 flop to the pin, with 450 ps left outside
   =====  ============  ======================================================

Because each macro read is synchronous, the tag read and the data read take the
cycle that registers their address (T1, T3) and the cycle that uses their
output (T2, T4). The compare and decision use most of T2, and the data macros
cannot be addressed in the same cycle, and the 300 um fan-out to 16 macros
needs a separate cycle at T3. The ECC cone fills T5. The update loop must be
one cycle long, because back-to-back requests to one entry see each other
without a stall. The port budgets leave no room for other work in T0 or T7. The
request is registered at the end of T0 and the response at the end of T6, and
the home agent samples it at the end of T7, seven cycles after the request.

The T5 cone does not fit in LVT. Either the cone uses SLVT cells (the limit is
35% of all cells, and the cone is a few hundred cells), or part of the syndrome
moves into T4, where about 860 ps are left after the muxes. This is open in the
RTL.

Word forwarding
~~~~~~~~~~~~~~~

A request must see every update of the requests before it, whether they hit or
missed, with no stall. The word read at T3 can be a few updates old by the time
it is used, and T5 and T6 replace it with newer copies.

- Distance 1. The request ahead is in T6 while this one is in T5, and its new
  word is not ready yet. T5 registers a same-word select, and at T6 the request
  takes the previous result word. The addressed entry runs through the updater
  loop, and the other seven entries come through a 2:1 mux. The forward is
  word-wide because a whole-word write would otherwise undo the previous update
  of a neighbouring entry.
- Distance 2. The request ahead is in T7, and its word is forwarded at T5.
- Distance 3 and more. The word is in its bank's write queue, or was drained
  recently, and is forwarded at T5, newest first.

The write queue does not drain into a macro addressed by T3 or T4, because a
request there has read the row or is reading it. A drained word stays visible
to the T5 compare until every request that read its row before the drain has
passed T5.

Write queue
~~~~~~~~~~~

Each bank has a queue of four updated words with their 10-bit row (way group
and macro row). A word enters at T7 and drains into its macro when the macro
port is free. The pipeline read at T3 has priority on every data macro, and the
queue competes with fill writes and victim reads for the rest, and updates do
not take read slots. A hit whose bank queue is full is answered RETRY. The
check is made at T2, against the words held and those claimed by hits already
in T3 to T7.

Hit, merge and allocate
-----------------------

The outcome of a request is decided once, at T2, from the tag compare and the
miss-buffer match together. The T1 compares with the stages ahead let the
decision see each allocation, tag write and pending update made by earlier
requests, including the request one cycle ahead. A tag write is bypassed to a
T1 read of the same set in the same cycle.

The priority of the outcomes is that of the interface specification, section
Responses. For a legal request we decide as follows.

======================================  ======================================
condition at T2                         outcome
======================================  ======================================
a valid tag matches                     hit, word read at T3 and updated at T6
an entry holds the line, its data is    merge, the update joins the entry's
not written yet                         pending list, MISS
an entry holds the line, its data has   hit on the entry's way
been written
no tag matches, no entry holds the      allocate an entry and a victim way,
line                                    MISS
merge with four pending updates, or     RETRY, nothing changes
allocate with no free entry or no
eligible way
======================================  ======================================

An entry stays matchable until its tag write can be seen by a T1 read. A
request that matches it after the data write completes as a hit, which the
interface specification allows (section Responses). The cycle at which an entry
stops taking merges is open in the RTL, but it must leave no gap. A request
decided at T2 either merges, and its update is applied before the data write,
or hits and reads the written line at T3.

Victim choice
-------------

We follow the Elbrus-2S directory paper, section "Characteristics of the
directory cache", item 3 on the replacement strategy. A tree pseudo-LRU picks
one of four groups of four ways, and the way inside the group is random.

``ds_repl`` holds three bits a set (64 x 3 flops). The root bit picks between
groups {0, 1} and {2, 3}, and the two lower bits pick inside each pair. Each
hit and allocation at T2 points the bits on its path away from the group it
used. An LFSR gives the random pick inside the group.

A way is eligible when its WAYDIS bit is 0 and no live miss-buffer entry or
in-flight allocation of the same set has claimed it. The tree walk takes a
branch that holds an eligible way, against its bits if it must, and the pick
inside the group is among eligible ways only. A miss with no eligible way is
answered RETRY. Two outstanding misses to one set therefore hold different
ways, and one fill cannot overwrite another.

Victim retirement
~~~~~~~~~~~~~~~~~

Hits to a victim line can still be in flight when the victim is chosen, so the
line is retired in order.

#. At allocation the victim's tag is invalidated, and its address stays
   matchable in the new entry.
#. The victim's data is read only when no stage from T3 to T7 and no queued
   word holds any of its four rows. The read then sees every update.
#. The line goes to the writeback buffer. If the buffer is full, the read waits
   in its entry. This does not cause a RETRY.
#. The fill writes the four data words first and the tag last.

A miss to a line that is being retired, or that waits in the writeback buffer,
is allocated as usual, and its memory read is held until the line's write
request has been sent. With the memory controller's same-address order the read
returns the written line, not a stale one.

Fill path
---------

Fill buffers
~~~~~~~~~~~~

Four 512-bit fill buffers serve all entries. A buffer is taken when a read
returns, and ``mc_rdata_ready`` is low while all four are busy. The memory
controller returns reads in request order, and ``ds_mcif`` keeps the entry
numbers of its reads in that order and gives each return to the oldest.

The fill path works on a buffer in this order:

#. check and correct the four words on the fill decoder, one a cycle,
#. apply the entry's pending updates in order, one a cycle, and send one fill
   notice for each,
#. encode the words on the fill encoder and write them into the victim way's
   rows,
#. write the tag (valid, with the new tag) last.

The fill-path ECC pair and updater sit in the south band with the buffers, so
the 512-bit line does not travel to the north band and back. A line takes about
ten cycles of fill-path work. At one fill every ten cycles a fill path that
held one line at a time would be busy all the time. The decoder, updater and
encoder therefore work on different lines at once. The busiest of them, the
decoder at four cycles a line, is then used about 40% of the time. On average
about one of the four buffers is busy (0.1 fills a cycle, about 11 cycles
each).

Pending updates
~~~~~~~~~~~~~~~

An entry holds up to four pending updates, each with its entry index, opcode,
requester and transaction tag. The allocating miss is the first, and merges add
the rest at T2 in request order. They are applied in that order, and each
notice carries the entry as the updates before it left it (the interface
specification, section Fill notices).

The fill updater keeps its last result in a 15-bit register, and its input is
selected a cycle ahead.

- In cycle k-1 the path reads the entry of update i from the buffer into an
  operand register and compares update i's index with update i-1's.
- In cycle k the updater takes the operand register or the previous result, and
  its result goes into the result register.
- In cycle k+1 the result is written into the buffer, outside the loop.

The loop is then a 15-bit register, a 2:1 mux with a registered select, the
updater and the register again, as at T6. Because update i-2's result is still
on its way into the buffer when update i reads it in cycle k-1, that read is
also compared with update i-2 and takes the write-back value.

The direct loop, from a buffer flop through a 16:1 and an 8:1 select, 120 um of
wire and the updater back to the buffer, would take about 1,430 ps in LVT and
cannot close at 1,111 ps.

Fill notices
~~~~~~~~~~~~

Each applied update sends one notice, with the entry before the update, status
FILLED and the update's transaction tag. At most one notice leaves a cycle, and
no notice is sent in or before the cycle of its request's MISS. A merge is
added at T2, five cycles before its MISS is at the port in T7, so the notice of
an update that recent is held until the MISS has left.

If the fill decoder finds an uncorrectable error in any word, the line is not
installed and the victim way stays invalid. Each pending update gets an ERROR
notice with entry 0, and the error is logged. A later request misses and
fetches the line again.

Writeback buffer
----------------

``ds_wbb`` holds three dirty victim lines with their line addresses (3 x 547
flops). It takes a line at the victim read, sends the write request and data
beat, and frees the line when both have transferred. Its addresses are compared
at T1. A miss to a line that it holds waits for the write request before its
read goes out. Its 128-bit slices sit in the south band under their bank
columns. Nearly every victim is dirty. On the sustained run the buffer
therefore takes about one line every ten cycles, and the run prints its peak
occupancy.

Memory controller
-----------------

The channels, the address map and the order rules are those of the interface
specification, section Memory controller. The directory line of PA[45:6] is at
``{5'b11111, PA[45:11], 6'b000000}``. In the slice:

- ``ds_mcif`` arbitrates reads from the miss buffer and writes from the
  writeback buffer on the one request channel,
- a read is held while its line is matched in the writeback buffer or in a
  retiring victim, until that line's write request has been sent,
- a write data beat is presented with its request or later, in write order,
- ``mc_rdata_ready`` is low while the four fill buffers are busy, and while the
  core domain is in reset.

The order between reads and writes is open in the RTL. Writes must not be
starved, because a full writeback buffer holds victims in their entries and
lengthens their holding time.

RETRY causes
------------

RETRY is decided at T2 and changes nothing, and no notice follows it.

==================  ===========================================================
cause               reached when
==================  ===========================================================
miss buffer full    ``MB_ENTRIES`` entries live (see Miss-buffer sizing)
pending list full   a fifth request merges into one line before its fill
no eligible way     each way of the set is disabled or claimed by a live miss
write queue full    four words of one bank wait while T3 reads keep its macros
                    busy
==================  ===========================================================

A full writeback buffer and busy fill buffers do not cause a RETRY. They hold
work in the miss buffer instead. The sustained run must see no RETRY.

ECC, parity and the error log
-----------------------------

The code is the extended Hamming code of the interface specification, section
SEC-DED code. ``ds_ecc`` has one instance in the pipeline (decoder at T5,
encoder at T7) and one on the fill path, and synthesis lists two instances.

- A single-bit error in a hit word is corrected at T5 and logged as cause 3,
  and the corrected word goes back through the write queue with the request's
  update.
- An uncorrectable error in a hit word answers ERROR, changes nothing and is
  logged as cause 4.
- Errors in fill data are found on the fill path and logged as causes 5 and 6.

Request parity is checked at T1 over all 64 bits, and tag parity at T2 on each
way read. The action on a tag parity error is open (see Open decisions), and
the interface specification gives it no error cause.

The error log keeps the first error's cause and info, with VALID and OVERFLOW,
as in the interface specification, section Registers. It lives in the core, and
the ring side shows the core's copy. When several causes occur in one cycle the
lowest is logged.

Register ring and configuration
-------------------------------

The ring node runs on ``ring_clk``. It forwards each packet one cycle later
with the hop count decremented, serves reads from its copies of the registers,
and queues writes in four entries. The packet format and the registers are
given in the interface specification, section Register ring.

The core is the authority. Ring writes cross to the core as requests over one
ordered handshake, and the core applies them and sends its whole state back to
the ring side. Both directions are request and acknowledge handshakes through
two-flop synchronisers, with the data held stable while a request is up. A
write becomes visible to ring reads within 16 ``ring_clk`` cycles.

.. table:: Where the registers live

   ===================================  =========  ============================
   register                             authority  write applied
   ===================================  =========  ============================
   ``CTRL.ENABLE``                      core       always, and a 1 during tag
                                                   init or the disable sequence
                                                   takes effect when it ends
   ``CTRL.FLUSH_BUSY``                  core       read only, and the ring side
                                                   sets its copy at once when
                                                   it queues a write of ENABLE
                                                   0 while enabled
   ``CTRL.SOCKETS``, ``CTRL.CLUSTERS``  core       only while disabled and
                                                   idle, otherwise refused as
                                                   cause 7
   ``WAYDIS``                           core       as SOCKETS, and 0xFFFF is
                                                   refused
   ``ERRLOG``                           core       any write clears it
   ``STATUS``                           core       ignored (NO_CORE_STATE is
                                                   kept on the ring side)
   ===================================  =========  ============================

The ring side sets NO_CORE_STATE after a reset of either domain and clears it
when the core's state arrives. Each side returns its half of the handshakes to
idle while either domain is in reset, and learns of the other side's reset
through a synchroniser in its domain. How this is built is open in the RTL.

Reset
-----

Each domain can be reset alone. The behaviour at the ports is given in the
interface specification, section Reset. Inside the slice:

- Each reset pin feeds only a two-flop synchroniser on its own clock. No flop
  has an asynchronous reset, because the ASAP7 scan flops have none, and the
  synchronised reset is an ordinary timed signal.
- Control flops (valids, counters, state machines, pointers) take the
  synchronous reset. Data flops (fill buffers, writeback lines, queued words,
  mesh stages) do not.
- While the core is in reset, no response, notice, memory request, read return
  ready or write data is presented, and requests are ignored. While the ring is
  in reset, the node presents no packet and ignores its input.
- A core reset loses requests in flight, held lines, misses and dirty data. The
  ring side keeps its queued writes and sends them when the core's reset ends.
- A ring reset loses ring writes not yet applied. The core keeps its
  configuration and traffic, and sends its state again.
- The mesh links have no reset and keep passing data through a core reset.

Tag init
~~~~~~~~

After a core reset ``ds_init`` writes an all-zero word (invalid, even parity)
into each set of the eight tag macros, one set a cycle, and init takes 64
cycles with INIT_BUSY set. The pseudo-LRU bits take the control reset. The data
array is not written, because no way is valid and no data word is read before a
fill writes it. The Elbrus-2S directory paper (section "Structure and general
principle of operation") loads the way number into the tags and clears the data
after reset. With a valid bit in the tag we need neither.

Enable and the disable sequence
-------------------------------

Enable is 0 after a core reset, and a disabled core answers each request ERROR
without logging it. The sequence on a write of ENABLE 0 is that of the
interface specification, section Disable sequence, and ``ds_init`` runs it.

#. The core answers ERROR to each new request.
#. It waits until T2 to T7, the write queues, the miss buffer and the fill
   buffers are empty, so each MISS before the write gets its notice and each
   queued word reaches the array.
#. It reads each tag, sends each valid dirty line through the writeback buffer,
   and writes the tag invalid.
#. It waits for the last write data beat, then clears FLUSH_BUSY.

FLUSH_BUSY covers the whole sequence. An ENABLE 1 written during the sequence
takes effect after it.

Way disable and system size
---------------------------

WAYDIS removes ways from victim choice, and lines already held in a disabled
way stay readable. SOCKETS and CLUSTERS set which requesters are legal. Both
change only while the core is disabled and idle. They therefore do not change
under traffic, and the cache is empty when they do. The T1 checks use the
values held in the core.

Modes and scan
--------------

======  ============  ============  ===========
mode    ``core_clk``  ``ring_clk``  ``scan_en``
======  ============  ============  ===========
func    1.111 ns      10 ns         0
shift   10 ns         10 ns         1
======  ============  ============  ===========

The block has full scan in 16 chains, stitched by location. Chains 0 to 14 hold
the ``core_clk`` flops and chain 15 the ``ring_clk`` flops, so no chain crosses
domains. With about 14,000 core flops a core chain is about 930 flops long, and
a load takes about 9.3 us at 100 MHz. The ring chain holds about 300 flops.
``scan_en`` drives each scan flop and the test enable of each clock gate. The
mesh stages and the synchroniser flops are on the chains, and the macros are
not.

Miss-buffer sizing
------------------

The sustained run sends a request every cycle with 10% misses to lines not
held, memory reads of 80 cycles and the request channel ready in 90% of cycles,
and it must lose no slot. Hits do not wait on the miss buffer, and the question
is how often a miss finds all entries busy.

We treat the entries as servers and the misses as arrivals at 0.1 a cycle. The
holding time is the memory latency plus the slice's cycles for one miss, which
we estimate below.

.. table:: Holding time of a miss-buffer entry (estimate)

   ======  =================================================================
   cycles  step
   ======  =================================================================
   2       allocation at T2 to the read request at the port
   1       waiting for ``mc_req_ready``, with writebacks on the channel
   80      memory read latency
   1       read return into a fill buffer
   4       check of four words on the fill decoder
   1       pending update (one on a plain miss)
   4       encode and write of the data words
   1       tag write
   2       until the tag write is visible to a T1 read
   96      total
   ======  =================================================================

The victim's retirement overlaps the memory wait and adds nothing unless the
writeback buffer is full. The offered load is 1 request a cycle x 0.1 x 96
cycles = 9.6 erlangs. A miss that finds all entries busy is answered RETRY and
leaves, as Erlang B assumes. We computed the blocking with the Erlang B
recursion for our load, and for the architecture plan's load of 8.8 erlangs (88
cycles) next to it.

.. table:: Blocking of misses by ``MB_ENTRIES``

   =======  ==============  ======================  ==============
   entries  at 9.6 erlangs  RETRY per 1,000 misses  at 8.8 erlangs
   =======  ==============  ======================  ==============
   8        31.9%           319                     27.9%
   12       10.5%           105                     7.6%
   16       1.72%           17                      0.94%
   20       0.123%          1.2                     0.048%
   24       0.0041%         0.04                    0.0011%
   =======  ==============  ======================  ==============

Our blocking is 1.8 times that estimate at 16 entries (1.72% against about
0.9%) and 3.6 times at 24 (0.0041% against 0.001%), because we count 16 cycles
of the slice's work where it counted eight. A 10,000-request run has about
1,000 misses. At 16 entries it would lose about 17 slots and at 20 about one,
and at 24 about 96 runs in 100 lose none. We also ran a short cycle-by-cycle
simulation of the same model, with one arrival chance a cycle and a fixed
96-cycle hold. It blocks somewhat less (1.2% at 16, 0.05% at 20), because such
arrivals are smoother than Poisson. Neither figure counts write backpressure,
which lengthens the holding time.

By this estimate 16 entries would not meet the sustained run, and 24 is the
value we expect. The parameter is legal from 8 to 24. The final value is set
after the first synthesis, as the value nearest 48,000 placed cells among those
with no lost slot on the sustained run, and it is recorded with that run's
``lost_slots`` and ``mb_peak`` figures.

Sizes and margins
-----------------

Storage
~~~~~~~

.. table:: Storage by unit (flop counts are estimates)

   =================  ===============  ========================================
   unit               size             contents
   =================  ===============  ========================================
   ``ds_tag_array``   32,768 bits      8 macros of 64 x 64, two 32-bit tags a
                                       word
   ``ds_data_array``  524,288 bits     16 macros of 256 x 128, 1,024 lines of
                                       four words
   ``ds_repl``        192 flops        3 bits a set
   ``ds_wq``          2,208 flops      4 banks x 4 words x (128 + 10 row bits)
   ``ds_mb``          about 150 an     line address 35, victim way 4, victim
                      entry            tag 29, four pending updates of 19,
                                       state about 6
   ``ds_fill``        2,048 flops      4 x 512
   ``ds_wbb``         1,641 flops      3 x (512 + 35)
   ``ds_mcif``        about 1,100      request, read return and write data
                                       registers
   ``ds_ring``        about 300        register copies, write queue, crossing
   ``ds_mesh``        2,304 flops      2 links x 576 x 2 stages
   ``ds_req_pipe``    about 900        request fields through T6, words at T4,
                                       T5 and T6, response
   all flops          about 14,300     at 24 entries (3,600 in ``ds_mb``)
   =================  ===============  ========================================

The architecture plan counted about 130 flops an entry. Keeping the victim's
tag for its address match adds 29 bits, and we expect about 150, which is about
500 more flops at 24 entries. The data array's 524,288 bits are 491,520 bits of
entries (1,024 lines x 32 entries x 15 bits) and 32,768 check bits.

Macros
~~~~~~

.. table:: Macros (sizes from the kit's LEF)

   =====================  =====  =============  ==========  ===========
   macro                  count  size (um)      area (um2)  power at TT
   =====================  =====  =============  ==========  ===========
   ``fakeram_256x128``    16     16.72 x 84.00  22,472      2.5 mW each
   ``fakeregfile_64x64``  8      8.36 x 28.00   1,873       0.8 mW each
   total                  24                    24,344      46.4 mW
   =====================  =====  =============  ==========  ===========

The macros have 3,344 timed inputs, 138 on each data macro (address 8, data
128, chip enable and write enable) and 142 on each tag macro.

Outline
~~~~~~~

We expect about 10,000 um2 of cells as placed. With 24,344 um2 of macros at 46%
the core is 74,660 um2, and at 1.2:1 it is 299.3 by 249.4 um. The trial
synthesis fixes the cell area, and the outline is frozen with the RTL.

.. table:: Height of the vertical stack

   ==========  ========================================================
   height      part
   ==========  ========================================================
   33 um       north band (tag macros 28 um high, halos, logic)
   172 um      bank columns (two rows of 84 um macros)
   4 um        row halos above and below the columns
   41 um       south band
   250 um      total
   ==========  ========================================================

The stack is 0.6 um taller than the 249.4 um core. It fits when the cell area
is 10,160 um2 or more, or when either band gives up a micron. With no real
margin, the floorplan script asserts the fit with the halos it uses.

Across, four columns of 47.44 um (two 16.72 um macros and a 14 um channel) and
three 16 um gaps take 237.8 um, which leaves about 30.8 um for each of the west
and east strips.

Routing tracks
~~~~~~~~~~~~~~

At the 64 nm pitch of M6 the 249.4 um core height has 3,897 horizontal M6
tracks. The 1,152 mesh feedthroughs take 30% of them, about a third. Where they
cross the columns they have only M6, and if they all crossed within the
columns' 172 um (2,687 tracks) they would take 43%. The M6 supply straps are
therefore kept within about 35 um of each other over the data macros and 20 um
over the tag macros, to leave the rest of M6 to signals.

Vertically, each column carries about 256 data wires across any cut (the read
word and queued word to the north, the fill word and victim word to the south)
plus address and control. Over the 47.44 um column M5 (48 nm pitch) has 988
tracks, of which the data takes about 26%.

The south edge has 1,077 pins. Each bank's 128-bit slices of ``mc_rdata`` and
``mc_wdata`` (256 pins) sit under their column, one pin in about four M5
tracks.

Clock tree
~~~~~~~~~~

We plan about 300 ps of insertion delay and 30 to 40 ps of skew at the flops.
The port budgets are measured against the mean clock arrival at the port
registers. The insertion delay therefore does not come out of them, but the
skew does. The tightest paths (the T6 loop, the fill updater loop, the T5 cone)
are local, and their skew is much smaller than the block's.

The macro clock pins lead the flops by 50 to 70 ps. A macro input needs 55 ps
of hold after the macro clock (50 ps derated), plus the 8 ps hold uncertainty.
A flop launching after the lead adds its clock-to-output of about 30 ps at FF,
so a lead of about 35 ps meets hold, and the rest covers the skew. Without the
lead, each of the 3,344 macro inputs would need hold buffers. The lead also
gives the T2 and T4 read paths back 50 ps or more. It costs the address and
write-data paths (T1, T3, queue drains, fill writes) up to 70 ps, which they
can afford.

IR drop
~~~~~~~

The limit is a static drop of 2.5% a rail, 17.5 mV at 0.7 V (TT). The macros
alone draw 46.4 mW, 66 mA at 0.7 V. A bank column draws 10 mW (14 mA) in 47 by
172 um, the densest load in the block, and its supply reaches the macros' M4
pins from the M7 straps through M6 and M5. The logic's share is taken from the
sustained run's activity once it exists. The macro figures are estimates,
because the macros are abstract.

Cells as placed
~~~~~~~~~~~~~~~

The size target counts cells as placed, not cells from synthesis.

.. table:: Cell budget as placed

   ================  ==========================================================
   cells             row
   ================  ==========================================================
   about 36,000      synthesized logic
   7,000             of which the miss buffer at 24 entries
   5,000             of which the fill path
   4,500             of which the writeback buffer
   5,000             of which the write queue
   2,300             of which the mesh flops
   12,000            of which the rest
   3,600             port buffers (one for each of 3,599 port bits)
   3,500             mesh repeaters (1,152 wires, one in each of three gaps)
   1,000             clock buffers
   1,000 to 2,000    hold buffers
   45,100 to 46,100  total
   ================  ==========================================================

The rows add to 45,100 to 46,100, which is 2,000 to 3,000 below the nominal
48,000. The budget lists no tap or end-cap cells. In the column band each row
is cut into nine segments with an end cap at each end, so the end caps alone
come to about 11,000 (about 620 rows x 18). Whether the placed-cell count for
the size target includes them has to be settled before ``MB_ENTRIES`` is
chosen. Our count by master and unit keeps them in a separate row.

Floorplan
---------

The floorplan follows the data flow. Requests arrive at the north edge, where
the tag macros and the pipeline sit. The 128-bit words run up and down the bank
columns, and whole lines leave and arrive at the south edge under their banks.

- The data macros form four bank columns, banks 0 to 3 from west to east. In
  each column two rows of two macros face a common 14 um channel, a mirrored
  macro on the left and an unmirrored one on the right, so all pins face the
  channel. The channel holds the bank's read and write-data muxes. The 16 um
  gaps between columns hold the mesh repeaters.
- The north band holds the eight tag macros in a row near the request pins, the
  pipeline, the pipeline ECC and updater, the write queues, the response
  registers and the ring node.
- The south band holds the fill buffers, the fill path, the writeback data and
  the memory interface, sliced by bank. The 128-bit slice of each buffer and
  bus sits under its column, and the 512-bit paths run straight up it.
  Miss-buffer entries and control use the room in the strips and gaps.
- The mesh registers sit in strips along the west and east edges. Stage 1 of
  each link is by its input edge and stage 2 by its output edge. The wire
  between them crosses the die in one cycle, on M6 over the macros and M4 over
  the rows.

=====  ==========================================  =====  ========
edge   pins                                        count  layer
=====  ==========================================  =====  ========
north  home agent, ring, clocks, resets, scan      218    M5
south  memory controller                           1,077  M5
west   ``mesh_we_in``, ``mesh_ew_out``             1,152  M4 or M6
east   ``mesh_ew_in``, ``mesh_we_out``             1,152  M4 or M6
=====  ==========================================  =====  ========

Every input bit is read and every output bit carries function. The constant
bits of ``mc_req_addr`` ([45:41] ones, [5:0] zero) are the only exception.

The supply grid has M1 and M2 rails, M5 and M7 vertical straps and M6
horizontal straps. The M7 straps are the block's supply pins. Over the macros
the M5 straps drop to the macros' M4 supply pins. Nothing is drawn above M7.

A Python script places the macros and pins from the synthesized area, finding
objects by query. It asserts that the stack fits with its halos and that each
port is on its edge and layer. A utilisation report by region follows global
placement. The details are in the floorplan document.

Clocking
--------

============  ===================  ===========================================
clock         period               use
============  ===================  ===========================================
``core_clk``  1.111 ns in func,    all logic except the ring node, including
              10 ns in shift       the mesh stages and the macros
``ring_clk``  10 ns                the ring node and its half of the crossing
============  ===================  ===========================================

The two clocks are asynchronous. In ``shift`` both run at 100 MHz (see Modes
and scan). Each clock carries 33 ps of setup and 8 ps of hold uncertainty.
Setup is met at SS with 5% OCV, and hold at SS and FF.

- The only paths between the domains are the crossing's handshakes and the
  signals by which each side sees the other's reset. Each request, acknowledge
  and reset signal goes into a two-flop synchroniser behind the wrapper, and
  the data is held stable under the handshake, and the data paths need a
  bounded delay and no cycle relation.
- Clock gates serve the enable groups (fill buffer words, writeback lines,
  write queue entries, configuration). ``scan_en`` forces each gate open.
- The macro clock pins lead the flops by 50 to 70 ps, as derived above.
- Each reset pin enters through a two-flop synchroniser on its own clock.

Open decisions
--------------

The RTL is being written now, and these points are decided there.

- The T5 cone: SLVT cells, or part of the syndrome in T4.
- The dirty bit. A hit that changes a clean line can set it through the tag
  write port, or each filled line can be installed dirty, at the cost of
  writing back lines that no update changed. How the victim's dirty state is
  taken with hits still in T3 to T7 follows from that choice.
- The action on a tag parity error, for which the interface specification has
  no error cause.
- What the victim read does with a word that holds an uncorrectable error.
- The order of queue drains, fill writes and victim reads on a data macro after
  the pipeline read, and of reads and writes on the memory request channel.
- The cycle at which a miss-buffer entry stops taking merges.
- How the fill path overlaps lines, and whether words without updates are
  encoded again.
- The LFSR and the pick rule inside a group.
- The phases of the ring crossing's handshakes, and how each side sees the
  other's reset.
- How the clock gates are made (wrapper instances or insertion in synthesis)
  and how many there are.
- ``MB_ENTRIES``, after the first synthesis.
- The findings of the protocol and pipeline models, and the choices their
  writer made, which are entered here when the models have run.
