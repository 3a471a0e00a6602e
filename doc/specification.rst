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
with M8 and M9 removed, at 900 MHz, with 24 SRAM macros and a target of about
48,000 placed cells (see Sizes and margins for the count as synthesized).

=================  ==========================================================
unit               function
=================  ==========================================================
``ds_req_pipe``    stages T0 to T7, hazards, word and entry forwarding,
                   response and notice registers
``ds_tag_array``   eight two-port ``fakeregfile_64x64`` behind a wrapper, two
                   tags a word, 16-way compare
``ds_repl``        tree pseudo-LRU over four groups, LFSR pick in the group,
                   walk at T1
``ds_data_array``  sixteen ``fakeram_256x128`` behind a wrapper, port
                   arbitration, bank read muxes
``ds_ecc``         SEC-DED (128,120), one instance for the T4 syndrome and
                   the T7 check byte and one on the fill path, with
                   ``ds_ecc_check`` and ``ds_ecc_correct`` inside
``ds_updater``     entry update rules, one instance in T6 and one on the fill
                   path
``ds_wq``          four per-bank write queues of updated words
``ds_mb``          ``MB_ENTRIES`` miss-buffer entries
``ds_fill``        four fill buffers for all entries, the check of four
                   words (one ``ds_ecc`` and three ``ds_ecc_check``),
                   updater
``ds_wbb``         writeback buffer of three dirty victim lines
``ds_mcif``        memory request arbitration, read return and write data
``ds_ring``        ring node on ``ring_clk``, register copies and the
                   crossing to the core
``ds_ring_core``   configuration registers, error log and state return on
                   ``core_clk``
``ds_init``        tag init after reset, enable, the disable sequence and its
                   flush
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
while the new word gets its check byte and enters the write queue. The table
gives the work as built.

=====  ===================================  ==================================
stage  work                                 timing at SS
=====  ===================================  ==================================
T0     request registered at the north      450 ps input budget leaves about
       edge                                 600 ps
T1     set index to the tag macros,         macro setup 50 ps, 55 ps with the
       parity, opcode and requester         10% derate
       checks, miss-buffer and writeback
       compares, eligible ways and the
       pseudo-LRU walk for a victim
T2     tag out with the write bypass,       macro clock-to-output 218 ps,
       parity, 16-way compare, hit, merge,  240 ps derated
       allocate or RETRY, victim way,
       dirty mark or victim invalidation
       decided
T3     hit way and row to the 16 data       up to 300 um of fan-out
       macros, one enabled, allocation or
       merge written into the miss-buffer
       entry with the victim's tag
T4     macro out, 4:1 by way group, bank    240 ps derated, less the macro
       select, syndrome, raw word and       clock lead
       syndrome registered
T5     correction, word forward from T7     ECC correction and a 3:1 select
       and the write queue, same-word
       select for T6 registered
T6     updater with the previous request's  loop about 650 ps
       word forwarded, queue slot check,
       response registered
T7     response at the port, check byte of  450 ps output budget
       the new word, word into the queue
=====  ===================================  ==================================

A tag write decided at T2 (the dirty mark of a hit or the invalidation of an
allocation's victim) is held for a cycle and then loaded into the tag array's
write register, so it reaches the macro two cycles after T2. Until then the T2
compare of each later request takes it through a bypass, newest first: the held
write, the write in the write register, and any write or clear made at the edge
of that request's own read. All selects of the bypass come from flops.

Each bypassed word was written by the slice, so its parity holds, and it is
compared with the request's tag once, not once a way. A way then takes either
that match or the compare of its macro word, with the parity check beside it.
The request's tag reaches the compares from four copies loaded at T1, one for
each pair of tag macros. The outcomes that the tag compare chooses between
(the allocation with its way, the hit with its way) are formed without it,
so it is the last input of the T3 flops and of the tag write register.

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

The T5 cone does not fit in LVT. We moved the whole syndrome into T4, where
about 860 ps are left after the muxes, and register it with the raw word. T5
then holds only the correction and the forward select. Synthesis still uses
SLVT cells where it needs them (25.3% of all cells, against the limit of 35%,
in the synthesis report of cells by unit).

Word forwarding
~~~~~~~~~~~~~~~

A request must see every update of the requests before it, whether they hit or
missed, with no stall. The word read at T3 can be a few updates old by the time
it is used, and T5 and T6 replace it with newer copies, newest first.

- Distance 1. The request ahead is in T6 while this one is in T5, and its new
  word is not ready yet. T5 registers a same-row select, and at T6 the request
  takes the word of T7 if that request was written into the queue. The
  addressed entry runs through the updater loop, and the other seven entries
  come through a 2:1 mux. The forward is word-wide because a whole-word write
  would otherwise undo the previous update of a neighbouring entry.
- Distance 2. The request ahead is in T7, and its word is forwarded at T5.
- Distance 3 and more. The word is in its bank's write queue and is forwarded
  at T5. The queue holds at most one word a row, so no age order is needed.

At T5 the word of T7 goes first, then the queue's word for the row, then the
corrected array word. A forwarded word replaces the array word, so an ECC error
in an array word that was forwarded is ignored.

A queued word does not drain while a request that read its row is still before
T5. The queue therefore holds no drain into the macro that T3 reads, nor a
drain of a row that T4 holds. The rule is by row, not by macro, and it closes
DR-2 without a register of recently drained words (the protocol and pipeline
models show that either rule closes it, see their document, section Checking
the checks).

Write queue
~~~~~~~~~~~

Each bank has five slots. A slot holds one macro row (way and set) and its
128-bit word, and a newer word for a queued row overwrites its slot. A word
enters at T7, and a slot drains into its macro when the bank's write bus is
free. A fill word takes the bus ahead of a drain, except while the bank's
queue holds four or five words. The queue registers that state for each
bank, so the fill path and the bank columns see it from a flop.

.. table:: Write-queue rules as built

   =============================  ==============================================
   rule                           condition
   =============================  ==============================================
   drain                          at most one slot a bank a cycle, the lowest
                                  eligible slot
   no drain                       into the macro that T3 reads, or of a row
                                  that T4 holds, that T6 holds with a hit, or
                                  that T7 is writing, or, in the cycle after
                                  a victim's claim of the bank, of a row not
                                  the victim's (Victim wait bound)
   new row                        the lowest free slot
   slot for the hit at T6         its row is queued, or T7 writes that row, or
                                  a slot is free after T7's word, or a drain of
                                  that bank is granted in the same cycle
   otherwise                      the hit is answered RETRY at T6
   =============================  ==============================================

The slot is checked at T6, not at T2 as first planned. A hit answered RETRY at
T6 is not written, and the forwards at T5 and T6 take a word only from a
request that was written, so the requests behind never see the dropped update.
The tag write made at T2 for such a hit stays, so the line can be marked dirty
without a change.

With hits to at most five rows of a bank and its queue empty at the start,
every hit's row is queued, written by T7, or finds a free slot, so none is
refused. A hit to a sixth row, with five other rows queued and no drain
granted in its T6 cycle, is answered RETRY. Hits to one macro every cycle
hold every drain into it, so six rows of one macro hit one a cycle reach this
case.

Slot count
~~~~~~~~~~

Four slots a bank lost slots on the sustained run. Seeds 3 and 10 of
``workload`` on the RTL of commit 6b08b3d each had one hit answered RETRY at
T6 for a full queue, while the miss buffer never held more than 19 lines. In
seed 3 the hit to row 0x3D1 of bank 0 reached T6 with rows 0x3BA, 0x325 and
0x349 of macro 3 queued and T7 writing row 0x124. T3 read macro 3 in six of
the eight cycles up to the check, and the one cycle in which row 0x325 could
drain went to a fill word for the same macro. In seed 10 the hit to row 0x3B9 of bank 1 found rows
0x328, 0x382 and 0x388 of macro 7 queued and row 0x358 at T7, with T3 on
macro 7 for five cycles in a row, and a fill word took the bus in the
T6 cycle itself, when every queued row could have drained.

Over seeds 1 to 200 the same cause refused 16 hits and nothing else was
refused. We tried three changes on copies of the RTL, seeds 1 to 200 each, and
counted the refusals by cause.

.. table:: Refused requests on seeds 1 to 200 of ``workload``

   ==========================================  ===========  ===========
   write queue                                 queue full   miss buffer
                                                            full
   ==========================================  ===========  ===========
   four slots, a fill ahead of a drain         16           0
   four slots, a drain ahead of every fill     3            4
   four slots, a drain ahead with two or more  5            1
   words queued
   five slots, a fill ahead of a drain         0            0
   ==========================================  ===========  ===========

A drain ahead of every fill holds fills longer and fills the miss buffer, and
no priority saves a queue whose rows are all in the macro that T3 reads. Five
slots alone still lost one slot in seeds 201 to 1,000 (seed 613), where a fill
word took the bus from a drain with four rows queued. The slice therefore has
five slots a bank, and a fill word waits while its bank's queue holds four or
five words. The fifth slot adds 552 flops and its share of the compares.

Hit, merge and allocate
-----------------------

The outcome of a request is decided once, at T2, from the tag compare and the
miss-buffer match together. The priority of the outcomes is that of the
interface specification, section Responses.

======================================  ======================================
condition at T2                         outcome
======================================  ======================================
a valid tag matches                     hit, word read at T3 and updated at T6
a live entry holds the line             merge, the update joins the entry's
                                        pending list, MISS
no tag matches, no entry holds the      allocate an entry and a victim way,
line                                    MISS
merge into an entry that has taken      RETRY, nothing changes
four updates
allocate with no free entry or no       RETRY, nothing changes
eligible way
======================================  ======================================

The miss-buffer match is the compare registered at T1, or the entry that the
request one cycle ahead allocated for the same line. The allocate or merge is
registered and written into the entry at the end of T3, when the tail pointer
and the counts also move. The request one behind matches against that
register, and the count of four includes a merge still waiting at T3. An entry
accepts four updates over its life, the allocating request and three merges,
because applied updates are not taken off the count.

An entry takes merges until its fill is released. A request at T2 that would
merge, or a merge waiting at T3, holds off the entry's tag write and release
for that cycle. The line's tag and the release happen at one edge, and from
then on the tag bypass shows the line to the next T1 read. There is no cycle in
which a request hits through an open entry, and every request decided at T2
either merges before the release or hits the installed line.

A hit to a clean line marks it dirty through the tag write at T2, also when the
hit is later answered RETRY or ERROR.

Victim choice
-------------

We follow the Elbrus-2S directory paper, section "Characteristics of the
directory cache", item 3 on the replacement strategy. A tree pseudo-LRU picks
one of four groups of four ways, and the way inside the group is random.

``ds_repl`` holds three bits a set (64 x 3 flops). The root bit picks between
groups {0, 1} and {2, 3}, and the two lower bits pick inside each pair. Each
hit and allocation updates the bits of its set one cycle after T2, pointing
them away from the group it used. The LFSR is x^16 + x^14 + x^13 + x^11 + 1,
seeded 0xACE1, and its two low bits give the starting way in the group. The
first eligible way from there, wrapping round, is taken.

A way is eligible when its WAYDIS bit is 0 and no live miss-buffer entry of the
set, and no allocation waiting at T3 in the set, has claimed it. An entry
released during a request's T1 still counts as a claim for that request. The
walk takes a branch that holds an eligible way, against its bits if it must.

The choice is made in two steps.

#. At T1 the eligible mask and the tree walk are computed for the request's
   set. A tree update in the same cycle is bypassed, and the walk uses the
   LFSR value of the next cycle, so it sees what a walk at T2 would see. The
   result is registered.
#. At T2 the lowest-numbered empty eligible way is taken, so a warm-up fill
   evicts nothing. Otherwise the precomputed victim is taken. The way
   allocated by the request one ahead in the same set is excluded here, and if
   it is the precomputed victim, a second choice (another eligible way of the
   group, or the walk with that group removed) is used.

A tag that fails parity reads as an empty way, so it is preferred as a victim.
A miss with no eligible way is answered RETRY. Two outstanding misses to one
set therefore hold different ways, and one fill cannot overwrite another.

Victim retirement
~~~~~~~~~~~~~~~~~

Hits to a victim line can still be in flight when the victim is chosen, so the
line is retired in order.

#. At T2 the victim's tag is written invalid, and the write is bypassed to the
   compares of the requests behind. No request after the allocation can hit
   the victim.
#. The entry takes the victim's tag and dirty bit at T3, from a registered copy
   of the set's 16 tags as the T2 compare saw them. A victim is written back if
   it was valid and dirty then.
#. Victims retire in allocation order. A clean victim retires in one cycle. A
   dirty victim is read only when no hit in T3 to T7 and no queued word holds
   any of its four rows, so the read sees every update, and only when the
   writeback buffer has a free line. A full buffer makes the victim wait in its
   entry and does not cause a RETRY. The wait for its banks, and for its own
   queued words, is bounded (see Victim wait bound).
#. The entry's memory read is issued only after its victim has retired, so a
   fill never waits for a victim. The fill writes the tag with its last data
   word.

A miss to a line that is a dirty victim not yet retired, or a writeback-buffer
line whose write request has not been accepted, is allocated as usual, and its
memory read waits until that write request has been accepted. With the memory
controller's same-address order the read returns the written line.

Victim wait bound
~~~~~~~~~~~~~~~~~

A dirty victim's read needs a cycle in each bank with no T3 read, no fill write
and no drain, and before the read every queued word of its rows must drain,
which the write queue never does into the macro that T3 reads. Hits to one
macro in every cycle would hold the victim's read without limit, and with it
its entry's memory read and every later one, since reads are issued in
allocation order and only after their victims have retired. The writeback
buffer therefore counts the cycles in which its retire engine waits for a bank:
before the read, a bank whose write queue holds one of the line's rows; during
the read, a bank that has not yet granted it. The count starts again from 0 in
any cycle in which the engine waits for no bank. At 64 it claims those banks
for one cycle.

- In that cycle a hit at T2 to a claimed bank is answered RETRY, so T3 reads no
  macro of the bank in the next cycle.
- In that next cycle the bank's write queue drains only the line's own rows.
  The bank's port goes to the victim's queued word or to its read, unless a
  fill word takes the write bus: a fill goes first, because it holds an entry
  and has its own bound (Fill wait bound).

A claim refuses at most one request. With no fill word written into a claimed
bank in the claimed cycle, every queued word of the line is drained at most 65
cycles after the engine first waits for it, the read is granted in every bank
at most 65 cycles after it starts, and the line has left the data array two
cycles after its last grant. A claim lost to a fill word is made again 64
cycles later. Only entries allocated before the victim's can have their reads
issued, fills install one line at a time, and a fill writes each bank once and
once more for each late merge (at most three an entry), so the lost claims are
bounded by the fills of the older entries. The engine's start also waits for
the pipeline's T3 to T7 to leave the line's rows, at most five cycles, and for
a free writeback line, which depends only on the memory controller taking
writes. No part of the wait depends on hits to other lines, and neither does
the wait of the misses behind it.

We chose 64 from the sustained run. A copy of the RTL of commit 8d27cfa with
the claim disabled, which printed each of these waits, saw at most 32 cycles
in 978,758 waits over seeds 1 to 1,000 of ``workload``, 523 of them for queued
words (at most 5 cycles). The count of waits falls about 1.4 times with each
further cycle between 16 and 32 cycles (370 waits of 16 cycles, 52 of 20, 12
of 24, 2 of 32), so a claim on that run is far less likely than the longest
wait seen. The limit adds at most 65 cycles to a victim that meets it.

A directed run must show the bound, on ``MB_ENTRIES`` 24 and 8. With
``WAYDIS`` 0xFFFE every line is in way 0, macro 0 of its bank. Five lines H0
to H4 of sets 1 to 5 and a line V of set 40 are installed, each by one RFO
miss, so all are dirty. From cycle c0 one request is sent in every cycle:
in cycle c0+i an RFO from requester i mod 8 to line H(i mod 5), entry index
8b + ((i div 5) mod 8) for one fixed bank b, which are five rows of macro 0 of
bank b, so the write queue never holds a sixth row. In cycle c0+20 instead an
RFO goes to a new line M of set 40 (its victim is V), and in cycle c0+40 an
RFO to a new line N of the empty set 50, at an entry of another bank. The run
must see, for a hit stream of 600 cycles and again for one of 1,200:

- M and N answered MISS, and every hit of the stream answered HIT but those
  refused by claims: at most one for V's read and one for each of M's and N's
  fills, whose words for bank b also wait for macro 0,
- V's write request, and then M's memory read, at most 80 cycles after M's
  MISS, and N's read after M's and at most 80 cycles after N's MISS,
- the notices of M and N, each after its MISS and at the same distance from
  the MISS for both lengths of the stream, M's at most 20 cycles after its
  read's return and N's at most 25. Fills install one line at a time (Fill
  buffers), and M's word for bank b waits for its claim, so M is released at
  the end of its E+22 (Fill wait bound). N's read returns at least one cycle
  after M's, and its update is fetched only after M's release, which puts its
  notice at the port at most 25 cycles after its own return,
- every entry of H0 to H4, V, M and N equal to the scoreboard's in the final
  memory image.

The run is made again with four lines H0 to H3 in place of five (line H(i mod
4), entry index 8b + ((i div 4) mod 8)), and with the slot of cycle c0+10
carrying an RFO to V at an entry of bank b in place of a hit. V's word for its
row of bank b then enters the write queue in a higher slot than the four H
rows, and each cycle in which T3 reads no macro of bank b (behind the misses of
M and N) drains an H row instead, so V's word is still queued when V's
retirement starts. V then needs two claims, one for its queued word and one
for its read. The run must see the same results, with at most two hits
refused for V, V's write request and
M's read at most 150 cycles after M's MISS, N's read at most 150 cycles after
N's MISS, and V's updated entry in the final memory image.

Fill path
---------

Fill buffers
~~~~~~~~~~~~

Four 512-bit fill buffers serve all entries. A buffer is taken when a read
returns, and ``mc_rdata_ready`` is low while all four are busy. The memory
controller returns reads in request order, and the miss buffer gives each
return to the oldest entry whose read is outstanding. The buffers are checked
and installed in the order they were taken, one line at a time.

#. Check. All four words are checked in the cycle after the read returns, word
   0 on the fill's ``ds_ecc`` and words 1 to 3 on three ``ds_ecc_check`` units.
   A single-bit error in a data bit leaves its syndrome in that word's check
   byte. Errors are logged one word a cycle (cause 5 or 6), and the next line's
   check waits until they are.
#. Correct and update. Corrections of data bits go first, then the entry's
   pending updates in order, one a cycle, each with its notice. An updated word
   gets its new check byte in the same cycle, and so does a corrected word.
   Words that no update or correction touched keep the check byte they came
   with.
#. Write. Once every known update is applied and the victim has retired, the
   four data words are written into the victim way's rows, one per bank, each
   when its bank's write bus is free and T3 does not read its macro. The wait
   is bounded (see Fill wait bound).
#. Tag and release. The tag (valid, with the new tag and the dirty bit) is
   written in the cycle after the last data word, and the entry is released
   at the end of that cycle.

Data words may be written before a late merge. The merge's update then rewrites
its word, and the tag write always checks the live update count and any merge
at T2 or T3. A line installs dirty only if an applied update changed its
entry.

.. table:: Fill timeline as built, read return at edge E, one pending update

   =======  ================================================================
   cycle    work
   =======  ================================================================
   E+1      check of all four words
   E+2      update fetch, the operand from the buffer and the update from
            its miss-buffer entry
   E+3      update, check byte of the word, notice registered
   E+4      data words written, notice at the port
   E+5      tag written, entry released at the end
   =======  ================================================================

A line is released five cycles after its read returns, where the plan counted
at least seven. At one fill every ten cycles the buffers are busy a small part
of the time, and a second buffer is needed only while a line waits for its
victim or its bank ports.

Fill wait bound
~~~~~~~~~~~~~~~

A data word waits while T3 reads its macro, and while its bank's write queue
holds four or five words (Write queue). Hits to one macro in every cycle, or a
queue kept nearly full, would hold the word, its buffer and its miss-buffer
entry without limit. The fill therefore counts the cycles in which a word is
ready and not written. At 16 it claims every bank whose word still waits.

- From then on its words go ahead of drains until the entry is released.
- In the next cycle a hit at T2 to a claimed bank is answered RETRY, so T3
  reads no macro of those banks in the cycle after, and every waiting word is
  written then.

The claim lasts one cycle and refuses at most one request. The count goes on
from 0, so a late merge that rewrites a written word can lead to another
claim. An entry takes at most three merges, so a fill refuses at most four
hits. A fill whose words were ready in cycle S writes its last word by S+17
and its tag in S+18, one cycle later for each cycle in a row that carries a
pipeline tag write into the same tag macro (the dirty mark of a hit to a clean
line, or an allocation's victim). With one pending update and no such tag
write S is E+4, so the data words are written by E+21 and the entry is
released at the end of E+22, against E+5 without the wait. Fills install one
line at a time, so a fill whose tag write waits holds the fills behind it.
The tag wait is bounded, since only a clean line of the macro takes a dirty
mark and only a miss that finds a free miss-buffer entry allocates, and
misses that meanwhile find the miss buffer full are answered RETRY.

We chose 16 from the sustained run. A copy of the RTL of commit 4aa1cf0 that
counted these cycles saw at most 9 in any of about two million fills over
seeds 1 to 1,000 of ``workload``, and the count of fills falls about four
times with each further cycle (1,801,295 fills with no wait, 169,815 with one,
then 40,528, 9,485, 2,221, 515, 105, 27, 7 and 2 up to nine). Seven cycles
beyond the longest wait seen leave a claim on that run about 4^7 (16,000)
times less likely than a wait of nine. The limit adds at most 17 cycles to an
entry's holding time of about 96, and only to a fill that meets it.

A directed run must show the bound. With ``WAYDIS`` 0xFFFE every line is in
way 0, so a fill into a set with way 0 empty writes macro 0 of each bank. One
line L of another set is installed and hit once so that it is dirty. A miss
to a new line M is sent, and from two cycles before its read return (edge E)
to 40 cycles after, every request slot carries an updating hit to L at an
entry of bank 3, taking PA[10:6] 24 to 31 in turn so that no entry repeats
within seven slots. The run must see:

- the request sent in cycle E+18 answered RETRY, and every other hit to L
  answered HIT,
- M's notice at the port in cycle E+4, after its MISS,
- a request to M sent in cycle E+22 or later answered HIT, with M's update
  in its entry,
- L's entries and M's entries equal to the scoreboard's in the final memory
  image.

A request to M that reaches T2 before the release would merge and hold the
release off, so the run sends none to M before E+22. On a copy of the bench
with this run added, the RTL of this commit gave exactly these results in six
trials.

On an uncorrectable error in any word the line is not installed. Each pending
update gets an ERROR notice with entry 0, in order, and no update is applied.
The victim is still written back, the way stays invalid, and a later request
misses and fetches the line again.

Pending updates
~~~~~~~~~~~~~~~

An entry holds up to four pending updates, each with its entry index, opcode,
requester and transaction tag. The allocating miss is the first, and merges add
the rest in request order. They are applied in that order, and each notice
carries the entry as the updates before it left it (the interface
specification, section Fill notices).

An update is applied only after its MISS response has left T6, so the earliest
notice is two cycles after the MISS is at the port. The fill path counts the
MISS responses of each entry for this. The fill updater keeps its last result
in a 15-bit register, and its input select is made a cycle ahead.

- In cycle k-1 the path reads the entry of update i from the buffer into an
  operand register and compares update i's index with update i-1's. Update
  i itself comes from a register in the miss buffer, which reads a cycle
  ahead the entry's slot i, slot i+1, and slot 0 of the next entry to
  install, and the fill's registered state picks one of the three.
- In cycle k the updater takes the operand register or the previous result, and
  the result goes into the buffer through the entry's own clock gate, with the
  word's new check byte.

The loop is then a 15-bit register, a 2:1 mux with a registered select, the
updater and the register again, as at T6. The direct loop, from a buffer flop
through a 16:1 and an 8:1 select, 120 um of wire and the updater back to the
buffer, would take about 1,430 ps in LVT and cannot close at 1,111 ps.

Fill notices
~~~~~~~~~~~~

Each applied update sends one notice, with the entry before the update, status
FILLED and the update's transaction tag. At most one notice leaves a cycle,
because one buffer installs at a time. A notice leaves two cycles after the
update is fetched, and never before its request's MISS (see Pending updates).

Writeback buffer
----------------

``ds_wbb`` holds three dirty victim lines with their line addresses (3 x 547
flops). It takes a line at the victim read, four words read when their banks
allow it, and sends the write request. The data beat is presented only after
its request has been accepted, and the line is freed when the beat moves into
the memory interface's write-data register. Its addresses are compared with
the read about to be sent, and a read of a line it holds waits until the
line's write request has been accepted. Its 128-bit slices sit in the south
band under their bank columns. Nearly every victim is dirty, so on the
sustained run the buffer takes about one line every ten cycles, and the run
prints its peak occupancy. The flush of the disable sequence uses the same
buffer.

Memory controller
-----------------

The channels, the address map and the order rules are those of the interface
specification, section Memory controller. The directory line of PA[45:6] is at
``{5'b11111, PA[45:11], 6'b000000}``. In the slice:

- reads are sent in allocation order, and the oldest read not yet sent holds all
  later reads while its line is a dirty victim not yet in the writeback buffer
  or a writeback-buffer line whose write request has not been accepted,
- reads and writes alternate on the one request channel when both wait, and
  the request stays in its register until it is accepted,
- a write data beat is presented from one of two beat registers, filled and
  drained in turn, only after its request has been accepted, in write order;
  the writeback buffer's beat is taken whenever the register it would fill is
  empty, so ``mc_wdata_ready`` reaches only the two valid flags and the drain
  pointer,
- ``mc_rdata_ready`` comes from a flop, loaded with "a fill buffer is free at
  the next edge", and is cleared by the synchronised core reset.

A read is issued only after its entry's victim has retired (its dirty data is
in the writeback buffer, or the victim was clean or empty), and reads leave in
allocation order. The protocol model found that sending the read at allocation
can deadlock a memory controller that stops taking requests while its read
returns are stalled: the fill buffers wait for victims, the victims for
writeback-buffer lines, those for write requests, and the write requests queue
behind the stalled reads. With the rule, every issued read's fill completes
without any further memory request, so a controller with one in-order queue
for reads and writes is served. Requests pass a staging register before the
port register, so ``mc_req_ready`` reaches neither the miss buffer nor the
writeback buffer, and the read and write alternation is applied as a request
enters the staging register.

RETRY causes
------------

RETRY changes nothing, and no notice follows it. Six causes are decided at
T2 and two at T6.

==================  =====  ====================================================
cause               stage  reached when
==================  =====  ====================================================
miss buffer full    T2     a miss finds no free entry (``MB_ENTRIES`` live, or
                           the next one is taken by the allocation at T3)
no eligible way     T2     a miss finds each way of the set disabled, claimed
                           by a live entry, or taken by the allocation one
                           cycle ahead
pending list full   T2     a merge finds an entry that has taken four updates,
                           counting a merge still waiting at T3
RETRY order         T2     a miss or merge follows a request to its entry in
                           the seven slots ahead that was answered RETRY, or a
                           hit to its entry still in T3 to T6
RETRY order         T6     a hit follows a request to its entry in the seven
                           slots ahead that was answered RETRY
fill claim          T2     a hit to a bank that a fill word claims after
                           waiting 16 cycles (Fill wait bound)
victim claim        T2     a hit to a bank that a dirty victim claims after
                           waiting 64 cycles (Victim wait bound)
write queue full    T6     a hit finds no slot by the rules of Write queue
==================  =====  ====================================================

A full writeback buffer and busy fill buffers do not cause a RETRY. They hold
work in the miss buffer instead. The sustained run must see no RETRY, and it
sees one only as a miss refused with the miss buffer full (Miss-buffer
sizing). A fill claim refuses at most four hits for each line installed, and
only after a word has waited 16 cycles, which the sustained run never came
near (Fill wait bound). A victim claim refuses one hit, and only after a victim has waited 64
cycles for a bank, twice the longest wait seen on seeds 1 to 1,000 of the
sustained run (Victim wait bound).

RETRY order
~~~~~~~~~~~

The home agent sees a RETRY seven cycles after its request, and it may have
sent more requests to the same entry in between. If one of those took effect,
it would overtake the request that was refused (an EVICT answered RETRY, then
an RD of the same socket that allocates, then the EVICT again would leave the
socket holding the line with its sharer bit clear). Every request to an entry
(one ``PA[45:6]``) therefore gets RETRY when a request to the same entry in
one of the seven request slots before it was answered RETRY, for any cause,
this one included. The home agent resends them in their old order once all
have been answered (the interface specification, section Responses).

- At T1 the request's address is compared with those of the seven requests
  ahead (T2 to T8), and the match vector is registered.
- At T2 a match with a request ahead that was answered RETRY so far (at its
  T2, or finally for those at T7 and later) turns a miss or merge into RETRY
  before anything is allocated.
- A hit goes down the pipe. Each request carries its match bits and takes the
  final outcome of each request ahead as that one leaves T6, and a hit with a
  match to a RETRY is refused at T6 with the rules of a write-queue RETRY (not
  written, not forwarded).
- A hit can still be refused at T6 when a later request to its entry reaches
  T2. If that request misses or merges (the line left the cache between the
  two), it cannot wait for the outcome, so it is refused too. A match with a
  hit in T3 to T6 therefore also turns a miss or merge into RETRY. This needs
  an eviction of a line within four slots of a hit to it, so it is rare, and
  the victim choice is left as it was.

The check costs seven 40-bit compares at T1 with a six-deep address history,
match bits in each stage, and the outcomes of T7 and T8.

ECC, parity and the error log
-----------------------------

The code is the extended Hamming code of the interface specification, section
SEC-DED code. The syndrome is eight bits: bits [6:0] are the Hamming syndrome,
and bit 7 is the parity of all 128 bits of the word. A single error sets bit 7,
and a double error leaves bit 7 clear with a nonzero Hamming syndrome. The
encoder forms c[7] directly from the data bits whose position has an even
number of ones, so no XOR tree waits for c[0] to c[6].

Synthesis lists two ``ds_ecc`` (the pipeline's and the fill's) and three
``ds_ecc_check`` for fill words 1 to 3, and the pipeline has its own
``ds_ecc_correct`` at T5.

- A single-bit error in a hit word is corrected at T5 and logged as cause 3
  only when the hit is answered HIT. The corrected word goes back through the
  write queue with the request's update.
- An uncorrectable error in a hit word answers ERROR, changes nothing and is
  logged as cause 4.
- Errors in fill data are logged as causes 5 and 6, one word a cycle. Their
  INFO is PA[20:11] of the line, with PA[10:6] read as 0, because a fill error
  names a line, not an entry.

Causes 3 and 4 and tag parity errors cannot be reached from the ports, because
every write into the arrays is encoded. The testbench therefore cannot inject
them.

The tag parity is even parity over the 32-bit tag word, formed per 16-bit half
beside the compare. A way that fails it reads as empty: it does not hit, it is
not written back, it is preferred as a victim, and nothing is logged. A later
miss fetches the line again, and updates held only in that way are lost.

The error log takes one report a cycle. The pipeline's causes 0 to 4 win over
the fill's 5 and 6, and a fill report that loses is dropped. A request's error
is taken at the edge that ends its T7 (edge n+7 for a request in cycle n). A
fill's word errors are taken one word a cycle from edge E+3, for a read
returned at edge E with the fill check free. A request error ranks parity, then opcode, then requester. The log keeps the first error's
cause and INFO with VALID and OVERFLOW, as in the interface specification,
section Registers. It lives in ``ds_ring_core``, and the ring side shows its
copy.

- An error in the same cycle as an ERRLOG write is logged as the new first
  error.
- A configuration refusal (cause 7) that meets a core error in the same cycle
  is dropped and does not set OVERFLOW.

Register ring and configuration
-------------------------------

The ring node runs on ``ring_clk``. It forwards each packet one cycle later
with the hop count decremented, serves reads from its copies of the registers,
and queues writes in four entries. The packet format and the registers are
given in the interface specification, section Register ring.

The core is the authority. ``ds_ring`` holds the ring side (the packet path,
the write queue and the register copies), and ``ds_ring_core`` the core side
(the configuration, the error log and the state return). Two four-phase
handshakes cross between them.

- Writes. The head of the ring-side queue drives the crossing and holds still
  while its request is up. The core takes the entry when it has seen the
  request in two cycles in a row, so the data bits have settled, applies it
  and acknowledges.
- State. The core sends its whole state word (configuration, ERRLOG, ENABLED,
  FLUSH_BUSY, INIT_BUSY and a reply bit) after every change and after a reset
  of either side. The ring side takes it the same way and refreshes its copies.

Every crossing bit goes through a ``ds_sync`` two-flop synchroniser, 52 bits
from the core to the ring and 23 bits from the ring to the core, so the
crossing has 150 synchroniser flops. The timing constraints bound each
crossing path to 1,111 ps from the launching clock to the first synchroniser
stage.

After a reset of either side, both handshakes wait until the other side has
seen a hold raised after that reset, because the reset side may have dropped a
request unseen. The hold is echoed back through the synchronisers, and it rises
only once the echo of an earlier hold has gone. The core's reset level crosses
from a flop of its own, not from the reset net.

.. table:: Where the registers live

   ===================================  =========  ============================
   register                             authority  write applied
   ===================================  =========  ============================
   ``CTRL.ENABLE``                      core       always, and a 1 during tag
                                                   init or the disable sequence
                                                   takes effect when it ends
   ``CTRL.FLUSH_BUSY``                  core       read only, forced on the
                                                   ring side as below
   ``CTRL.SOCKETS``                     core       only while configuration is
                                                   open and the value is legal
   ``CTRL.CLUSTERS``                    core       whenever configuration is
                                                   open
   ``WAYDIS``                           core       while configuration is open,
                                                   and 0xFFFF is refused
   ``ERRLOG``                           core       any write clears it
   ``STATUS``                           core       ignored (NO_CORE_STATE is
                                                   kept on the ring side)
   ===================================  =========  ============================

Configuration is open only in the disabled idle state after tag init or the
flush. A refusal is per field, and it is logged as cause 7 (INFO the register
number) only if the field would have changed.

A CTRL write of ENABLE 0, queued while the ring side's CTRL.ENABLE reads 1,
is marked. From then the ring side shows ENABLE 0 in CTRL and
STATUS.ENABLED, and FLUSH_BUSY 1 in both. The core answers with the reply bit
in the state word it takes two core cycles after applying the marked write,
which ends the forced view. The STATUS inputs must follow ``cfg_enable``
within those two cycles, and ``ds_init`` does it in one. The first state word
after a core reset also carries the reply bit, because a reset core runs no
flush.

The ring side sets NO_CORE_STATE on a ring reset, while the core's reset level
is seen and while the core's post-reset hold is seen, and clears it when a
state word arrives. Its copies take the registers' reset values on a ring
reset. A ring write is refused (done clear) while the queue is full and, after
a ring reset, until the core has seen the ring side's hold. This holds also while
the core is in reset, since the hold is echoed through the synchronisers on
the running core clock: writes are refused for a few ``ring_clk`` cycles, and
the queue then takes four. While the core is in reset the queue takes four
writes and refuses the rest.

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
- ``mc_rdata_ready`` comes from a flop cleared by the synchronised reset, so
  it drops and rises at the edges that the interface specification, section
  Reset, gives.
- A core reset loses requests in flight, held lines, misses and dirty data. The
  ring side keeps its queued writes and sends them when the core's reset ends.
- A ring reset loses ring writes not yet applied. The core keeps its
  configuration and traffic, and sends its state again.
- The mesh links have no reset and keep passing data through a core reset.

Tag init
~~~~~~~~

After a core reset ``ds_init`` writes an all-zero word (invalid, even parity)
into each set of the eight tag macros, one set a cycle, and init takes 64
cycles with INIT_BUSY set. Each clear lands one cycle after ``ds_init`` makes
it, and a clear bypass covers the read of the same set in between. The pseudo-LRU bits take the control reset. The data
array is not written, because no way is valid and no data word is read before a
fill writes it. The Elbrus-2S directory paper (section "Structure and general
principle of operation") loads the way number into the tags and clears the data
after reset. With a valid bit in the tag we need neither.

Enable and the disable sequence
-------------------------------

Enable is 0 after a core reset, and a disabled core answers each request ERROR
without logging it. Requests are served only while ``ds_init`` is in its
enabled state and ``cfg_enable`` is 1, checked at T1. The sequence on a write
of ENABLE 0 is that of the interface specification, section Disable sequence,
and ``ds_init`` runs it.

#. The core answers ERROR to each new request.
#. It waits until T2 to T7, the write queues, the miss buffer and the fill
   buffers are empty, so each MISS before the write gets its notice and each
   queued word reaches the array.
#. It walks sets 0 to 63. It reads the set, writes back its lowest valid dirty
   way through the writeback buffer, and reads the set again, until no dirty
   way is left. The whole set is then cleared from flops one cycle after the
   last read. The pick of the way is registered, and the first cycle of the
   writeback registers the way's tag from the macro output through it, so
   the writeback is asked for one cycle later. The set is read again in the
   cycle of the pick, because a macro output is valid only after a read.
#. It ends when the writeback buffer is empty and the memory interface is idle,
   with no request waiting and its write-data register empty, so FLUSH_BUSY
   clears only after the last write data beat has transferred.

FLUSH_BUSY covers the whole sequence. An ENABLE 1 written during the sequence
takes effect after it. The sequence has no bound on its length. The flush at
the end of ``workload`` (``make -f tb/bench.mk bench``) wrote 1,024 lines in
6,336 core cycles from the ENABLE 0 write to FLUSH_BUSY clear, about six
cycles a dirty line, since the tag is registered in the first cycle of each
writeback. Before that it took about five (5,310 cycles for 1,024 lines at
319c349). The bench counted 995 and 989 lines until c2f5d0a, because it began
counting 17 ring cycles after the ENABLE 0 write.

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
domains. As built at 24 entries the core chains hold 1,043 or 1,044 flops
(15,652 in all) and the ring chain 271, so a load takes about 10.4 us at
100 MHz. Chain 0 lies in the northmost band. Placement stitches each chain from
the west end of its band in columns; once the clock tree is built, the tree
stage stitches each chain again within its band, keeping the flops of one leaf
of the tree together and taking the leaves in columns from the west end, so
that few scan hops join flops of different leaves (flow of 38570e7, not yet in
a built block). A synchroniser's first stage is always followed in
its chain by its own second stage, so no chain ends on a first stage. The flops
have only an inverted output (SDFH), so a chain of odd length returns its data
inverted, and the tester takes the inversion of each chain from the chain list
that the stitching writes. ``scan_en`` drives each scan flop and the test
enable of each clock gate. The mesh stages and the synchroniser flops are on
the chains, and the macros are not.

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
value we expect. As built, the slice's part after the read returns is four
cycles instead of the 13 counted above (see Fill buffers), but the read now
waits for its victim's retirement (see Memory controller), which the table
above does not count.

The ``workload`` run was repeated with seeds 1 to 20 at each size on the RTL
of commit 038527c (copies of the top with another default, since the bench
may not override parameters).

.. table:: Lost slots on the sustained run, seeds 1 to 20

   =======  ===========  ================
   entries  lost slots   largest mb_peak
   =======  ===========  ================
   16       248          16
   18       41           18
   20       15           20
   22       4            22
   24       2            23
   =======  ===========  ================

The parameter is legal from 8 to 24. The rule is to take, among the values
with no lost slot on the sustained run, the one nearest 48,000 placed cells.
Every value places far above 48,000 cells (see Cells as synthesized), so the
rule asks for the smallest value that loses no slot. Only at 24 entries does
the miss buffer never fill in the 20 runs, so ``MB_ENTRIES`` is 24. The
``workload`` run as the bench runs it (its own seed) then loses no slot, with
``mb_peak`` 17. The two seeds that lost one slot each at 24 entries with the
buffer below full were hits refused for a full write queue (Write queue, Slot
count). With five slots a bank no seed from 1 to 20 loses a slot, and the
largest ``mb_peak`` is 22.

A wider sample finds the limit of 24 entries. Seeds 1 to 1,000 of the
bench of c2f5d0a on the RTL of 045785b, and of the bench and RTL of 2388366,
lose 27 slots in 16 runs (124, 138,
188, 232 with 7, 424, 432, 455, 465, 620, 706, 724, 765, 794, 827, 958 with 3
and 970), each a miss answered RETRY with 22 or 23 lines open by the bench's
count and a largest ``mb_peak`` of 23 or 24. The miss buffer refuses a miss
only when the entry at its allocation pointer is live, and it releases entries
in allocation order, so every entry was live at each refusal; the bench counts
a line closed before its entry is released. That is 16 runs in 1,000 against
the 4 in 100 of the Erlang B estimate above, and the requirement of no lost
slot is not met on every seed.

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
   ``ds_wq``          2,760 flops      4 banks x 5 words x (128 + 10 row bits)
   ``ds_mb``          about 150 an     line address 35, victim way 4, victim
                      entry            tag 29, four pending updates of 19,
                                       state about 6
   ``ds_fill``        2,048 flops      4 x 512
   ``ds_wbb``         1,641 flops      3 x (512 + 35)
   ``ds_mcif``        about 1,600      request, read return and two write
                                       data beat registers
   ``ds_ring``        about 300        register copies, write queue, crossing
   ``ds_mesh``        2,304 flops      2 links x 576 x 2 stages
   ``ds_req_pipe``    about 900        request fields through T6, words at T4,
                                       T5 and T6, response
   all flops          about 15,350     at 24 entries (3,600 in ``ds_mb``)
   =================  ===============  ========================================

Synthesis at 16 entries gives 14,066 flops, all swapped to scan flops (the
scan swap log), close to this estimate once the eight entries are taken off.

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

The core clock's tree is built by the flow's own script, not by the tree
builder, which builds the ring clock's alone. Each clock gate drives its flops
directly, and the gates are copied so that each copy drives at most 16 flops
within 40 um (half-perimeter); the ungated flops sit in groups of at most 16
within 24 um, each with a leaf buffer. The gates and the leaf buffers are the
tree's leaves. Above them each level groups the level below by place and count,
at most 6 loads a buffer, with one buffer at the middle of each group's box,
until one root is left; a buffer at the ``core_clk`` pin drives the root. Every
flop is therefore the same number of tree cells from the pin (seven, with the
pin's buffer), and the delay cells of the leaf balance even out what the wires
leave. Each macro has a clock buffer of its own, driven by a third-level buffer
beside the second level's, so that its pins arrive ahead of the flops, which
are three cells further down; delay cells ahead of the macro's buffer set the
lead.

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
come to about 11,000 (about 620 rows x 18). The count by unit keeps taps, end
caps, fill and decap in a row of their own, and the sign-off count of placed
cells leaves them out.

Cells as synthesized
~~~~~~~~~~~~~~~~~~~~

The synthesis report of cells by unit, at ``MB_ENTRIES`` 16, after the scan
swap, gives the figures below. Areas are cell outlines from the LEF. The plan's
rows are as placed and at 24 entries, so the miss-buffer row is not like for
like.

.. table:: Synthesized cells against the plan's budget

   ===================  ===========  =================  ==============
   row                  plan, cells  synthesized cells  area (um2)
   ===================  ===========  =================  ==============
   miss buffer          7,000        12,997             1,779.0
   fill path            5,000        15,849             2,148.2
   writeback buffer     4,500        5,284              801.1
   write queue          5,000        10,968             1,542.0
   mesh flops           2,300        4,608              772.6
   the rest             12,000       27,023             3,165.7
   synthesized logic    36,000       76,729             10,208.6
   ===================  ===========  =================  ==============

The rest is the tag array's compare and bypass (7,016), the data array's
muxes (6,458), the pipeline (6,328), ``ds_repl`` (2,040), the ring (1,640),
the memory interface (1,397), ``ds_init`` (1,138), the pipeline ECC (849), the
T6 updater (92) and the top level (65). SLVT cells are 25.3% of the total.

The area is near the plan's 10,000 um2, but the count is 2.1 times the plan's
36,000 synthesized cells and 1.6 times the 48,000 of the size target, before
any port, repeater, clock or hold buffer. The plan counted cells of the size it
expected from the area. ASAP7 flops have only an inverted output, so synthesis
adds about one inverter a flop (the mesh alone is 2,304 flops and 2,304
inverters, and the design has 14,066 flops and about 10,250 inverters), and
the ASAP7 cells are small (about 0.13 um2 on average). The cell estimate of the
plan is therefore corrected: about 10,000 um2 holds about 77,000 cells at 16
entries, and the placed count comes out above the target. The placed figures
by unit are still being produced.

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
- Clock gates are ``ds_clock_gate`` wrapper instances, and synthesis maps
  each to one ``ICGx1_ASAP7_75t_L``. They serve the enable groups in the table
  below, and ``scan_en`` drives the test enable of each, which forces it open.
  The configuration registers are not gated.
- The macro clock pins lead the flops by 50 to 70 ps, as derived above.
- Each reset pin enters through a two-flop synchroniser on its own clock.

.. table:: Clock gates as built

   ===================================  ============  ========================
   group                                count         at 16 and 24 entries
   ===================================  ============  ========================
   fill buffer entries and check bytes  4 x 4 x 9     144
   miss-buffer allocation fields        1 an entry    16, 24
   miss-buffer merge slots              3 an entry    48, 72
   write-queue slots                    4 x 5         20
   writeback-buffer words               3 x 4         12
   write-data register                  1             1
   total                                              241, 273
   ===================================  ============  ========================

The synthesis report at 16 entries, with four write-queue slots a bank, lists
237 ``ICGx1_ASAP7_75t_L``.

Decisions as built
------------------

The points left open by the plan are settled in the RTL as follows. Each is
described in its own section above.

.. table:: Former open points

   =================================  =========================================
   point                              as built
   =================================  =========================================
   T5 cone                            syndrome in T4, correction in T5 (Hit
                                      bound)
   dirty bit                          set by the first hit to a clean line
                                      through the tag write at T2, and by the
                                      fill only if an update changed the line
   victim's dirty state               taken at allocation from the T2 view of
                                      the set's tags
   tag parity error                   the way reads as empty, nothing logged
   uncorrectable word in a victim     written back as read, without a check,
                                      because the victim read bypasses ECC
   data macro port order              pipeline read, then fill write, then
                                      drain, then victim read, with the
                                      drain ahead of the fill while its
                                      queue holds four or five words
                                      (below)
   memory request order               reads in allocation order, alternating
                                      with writes when both wait
   end of merges                      the entry's release, with the tag write
                                      held off by any merge at T2 or T3
   fill overlap                       one line installs at a time, four words
                                      checked in one cycle, only updated or
                                      corrected words encoded again
   LFSR and pick in the group         Victim choice
   ring crossing                      Register ring and configuration
   clock gates                        wrapper instances, Clocking
   ``MB_ENTRIES``                     Miss-buffer sizing
   =================================  =========================================

Each data macro has one port. The pipeline read at T3 always takes it. Each
bank has one write bus, which a fill write takes before a drain, because a fill
holds a miss-buffer entry while a queued word only waits, and a fill write to
the macro that T3 reads waits. While the bank's queue holds four or five
words the drain goes first, because a lost drain can then refuse a hit. A victim read needs the bank's output mux, so it
waits for a cycle with no other access in its bank.

Coding rule. No part-select or bit is written at a variable offset, and a loop
over the constant offsets is written instead. Yosys reads such a write as a
part-select with a negative base, which Verilator misreads, and the sign-off
simulates the netlist as Yosys reads it. The RTL passed the workload while
that netlist failed it.

The first full pass through the flow settled these points of the
implementation (runs, first full pass and clock tree study).

- The tag macros sit 8.64 um below the north edge, with rows above them, and the
  mesh pins on M6 lie only over the bank columns, because only M6 runs
  horizontally over a tag macro and the tag buses need it.
- The global-route adjustments are 0.25 on M2 to M4, 0.15 on M5 and none on M6
  and M7.
- The flow reads the functional constraints with ``scan_en`` free (its own
  paths false), so the enable is buffered and the shift paths get hold repair.
  Sign-off's modes hold or time it as before.
- The macro clock pins are taken off before the tree and hung back on it
  through a buffer and delay cells chosen for the lead.
- The first tree gave 530 ps of insertion and 157 ps of skew at SS, and 337 ps
  and 122 ps at FF, against the plan's 300 and 30 to 40. The plan names no
  corner for these figures, and we judge them at SS. The clock gates came out about
  90 ps ahead of their flops, which cost their enable paths that much.

The second full pass settled these points of the clock tree (runs, clock tree
study and second full pass).

- A gate whose flops spread over more than 40 um, or that drives more than
  16 flops, gets a copy for each group of its flops before the tree is built:
  1,072 copies of 130 of the 274 gates at 24 entries (runs, core clock tree).
  The gates in the table above are therefore the logical ones.
- A net of the tree builder's trees whose loads spread over more than 60 um
  gets a buffer for each far group of loads after the tree is built. Since
  the core clock's tree is the flow's own, this applies to the ring clock's
  tree alone.

The sixth full pass settled this point (runs, sixth full pass).

- The write data port had one register, loaded when empty or when its beat
  transferred, so ``mc_wdata_ready``, which arrives 610 ps after the
  registers' mean clock by its budget, drove the enable of the register's
  clock gate and its copies across the south band, and the writeback buffer's
  take. At global route it was the worst setup path (-58.7 ps at SS into
  ``u_mcif/u_wdata_gate/u_icg_copy_11/ENA``), and -188.9 ps with
  timing-driven placement. Two beat registers filled and drained in turn keep
  one beat a cycle and take the ready out of every enable, for 512 flops and
  512 multiplexers more.

The clock balance on the routed block settled these points (runs, clock balance on the
routed block).

- The ECO stage moves each leaf of the tree by whole delay cells on the
  extracted parasitics before its repair, towards a target chosen by the
  predicted spread of the flops at SS with the spread at FF held, and sets
  the macro clock buffers' chains for a 60 ps lead. A second round runs on
  the ECO stage's routed block, with the unchanged clock nets' wires kept.
- A leaf's delay cells are predicted as they measure: about 20 ps at SS for a
  cell that drives the next delay cell, and for the last cell, which drives
  the leaf's own clock pin, a share measured for each master of leaf (about
  34 to 39 ps ahead of a DC clock gate, whose clock pin is 5.7 fF and whose
  delay grows with the slew the cell gives it; about 17 ps ahead of a
  BUFx12f). A leaf can also move by part of a cell, as measured on the
  extraction: its last delay cell one size larger or in RVT, and its driver
  one size either way. Among the plans within 1 ps of the least predicted
  spread the balance takes the one that leaves every macro its lead.
- On release 1.0's placement and routes this gives flops within 34.8 ps at
  SS and 30.3 ps at FF and macros 51.1 to 68.0 ps ahead, with the mean
  insertion unchanged at 521.8 ps at SS.
- The own clock check reads the plan's 'about 300 ps' of insertion as within
  15%, at SS.

The core clock's own tree settled these points (runs, core clock tree).

- The tree builder's tree put the gates on a tree of their own, delayed the
  ungated flops' tree to match it, built two levels below every gate and left
  the clock pin's driver to drive the wire to the middle of the block: 507.7
  ps of mean insertion at SS on the tree alone, 542.5 ps after the leaf
  balance. The flow's own tree (section Clock tree) gives 394.3 ps on the
  same placement, and 414.1 ps after the tree stage's balance and repair.
- The balance aims at the 97th percentile of the leaf arrivals, so the tree's
  spread before the balance adds to the mean: after the balance on the
  global routes the leaves' means lie between 423.0 and 457.2 ps at SS, and
  on the signed-off routed block (runs, eleventh full pass) the flops'
  mean is 441.7 ps at SS, with the flops within 24.0 ps and the macros 54.1
  to 66.0 ps ahead. The insertion is still above the plan's about 300 ps.

The protocol and pipeline models (their document, section Decisions) led to
these choices, and the RTL follows them except where noted.

- A pending update is applied, and its notice sent, only after its MISS has
  left T6.
- A miss to an unretired dirty victim or to a writeback-buffer line waits until
  that line's write request has been accepted.
- The T2 miss-buffer match is the registered T1 match or the entry allocated by
  the request one cycle ahead.
- The victim's tag is invalidated at T2 and bypassed, so the victim read need
  not watch T2.
- After an uncorrectable fill error the updates of every request merged into
  that fill are dropped.
- FLUSH_BUSY clears after the last write data beat has transferred.
- Reserved request bits enter only the parity.
- The models' entry rule (merges stop before the data write, and a later match
  is a HIT on the entry's way) is replaced by merges until the release, as in
  Hit, merge and allocate.
- The write-queue slot is checked at T6, not at T2, and the forwards take only
  written words (Write queue).
- A miss sends its memory read only after its victim has retired, so a fill
  never waits for a victim and the models' deadlock cannot form (Memory
  controller).

The last round of RTL changes, made from the placed paths of commits 84ca53f
and 038527c, changed these rules.

- A fill writes its tag, and releases its entry, the cycle after its last data
  word, from its registered write state. It repeats the data array's bank
  grant from the pipeline's T3 read flops instead of sending its write out and
  back. Each fill holds its entry one cycle longer (``mb_peak`` 20 on the
  ``workload`` run against 17).
- The tag array answers the fill from a flop (``fill_open``), since a clear or
  a pipeline write in the macro is known a cycle early.
- The write queue registers its own T7 write from its T6 view and space check,
  and the pipeline sends it only the word.
- The per-bank copies of the read address load only on their own bank's read,
  so synthesis keeps them apart.
- The set, way, tag and dirty bit at the miss buffer's retire and issue
  pointers are kept in registers.

The RTL changes after the freeze, made from the placed paths of the third
full pass, changed only the structure.

- The tag compare, the lookup copies and the T2 outcomes as in Request
  pipeline.
- The write queue compares each bank's slots with its own copies of the rows
  at T4, T6 and T7, and with the T3 read flops of that bank, so these
  registers do not fan out to all four bank columns.
- The flush registers its pick of the way and takes the tag behind it.
- The miss buffer reads the fill's next update a cycle ahead.

The table gives the placed slack of each group in the third full pass, and
the worst arrival time at the group's endpoints (from its start flops in the
third and fifth rows, from anywhere in the others) in the flow's synthesis (``make -f flow/flow.mk synth``) of
the frozen RTL and of commit 319c349, read by OpenROAD at SS with ideal
clocks and no wires. The synthesized figures count logic only, so they show
what the change removed from each path, not its placed slack.

.. table:: The placed groups before and after (arrival in ps, SS)

   =====================================  ======  ==========  ==========
   group                                  placed  frozen RTL  319c349
                                          slack   arrival     arrival
   =====================================  ======  ==========  ==========
   ``mb_t2_line`` to ``touch_valid``      -118.1  843.0       711.6
   ``entry_index`` to ``update_fetched``  -117.6  659.1       535.3
   ``write_pipe_word`` to ``u_init``      -99.6   677.1       460.0
   ``mb_t2_line`` to ``held_way``         -98.8   865.4       751.8
   ``t6_location`` to the data macros     -91.8   637.5       no path
   =====================================  ======  ==========  ==========

After the change ``t2_line`` reaches neither ``touch_valid`` nor
``held_way``, whose worst paths now start at the tag macros, and
``entry_index`` no longer reaches ``update_fetched``, whose worst path starts
at the miss buffer's update registers. At 319c349 the flush's tag went from
the macro output straight to the writeback buffer's line register. Global
placement of that commit (``make -f flow/flow.mk gp``), read without repair,
showed that path crossing the die in the cycle of the macro output (-539 ps
unbuffered), so the next commit registers the tag in the first cycle of the
writeback instead, at the cost of a cycle a dirty line. The worst
path into the data macros (686.7 ps, against 644.6 ps) now starts at the T3
stage register and runs through the drain choice of five slots.

The flow's synthesis of commit 319c349 counts 86,295 cells, against 83,856 in
the third pass's synthesis of the frozen RTL, by the same report. The write
queue has 14,675 (10,583), the miss buffer 19,161 (18,131), the tag array
5,375 (7,834) and the fill path 16,568 (16,682). The copies stay separate in
the netlist: 116 flops of lookup copies, and 40 of each of the write queue's
T4, T6 and T7 row copies.

These remain open.

- Sixteen of seeds 1 to 1,000 of the sustained run lose a slot to a full
  miss buffer at 24 entries, 27 slots in all (Miss-buffer sizing).
- The free fill buffer at the load pointer clocks ``mc_rdata`` in every cycle,
  which costs clock power while idle, to keep the read return off the
  critical path.
- The placed cell count against the 48,000 target (Cells as synthesized).
