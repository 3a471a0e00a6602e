Design review
=============

The architecture plan was reviewed before any RTL was written, by reviewers
who had no part in it and were given only the requirements and the plan. The
review was a reading of the plan, with cycle-by-cycle walks of the stage
table, hand timing from the SS Liberty and small queueing models. No
simulation or flow run was part of it. Each finding below was shown with a
failing case, and each is fixed in the plan. The fix column names the section
of the specification where it now stands, and the last column names the
testbench run (``+test=<name>``) or flow step that covers it, and the status
column says whether a passing run closes it. The twelve testbench runs
(``workload``, ``word_forward``, ``victim``, ``fill_race``, ``fill_updates``,
``set_conflict``, ``disable``, ``ring_reset``, ``ecc_fill``, ``stress``,
``vectors`` and ``cex``) pass on commit 84ca53f. The placement figures that
DR-10, DR-12 and DR-13 rest on are still being produced. Later changes to the
architecture get the same review.

.. list-table::
   :header-rows: 1
   :widths: 6 26 7 27 20 14

   * - finding
     - failing case
     - severity
     - fix in the specification
     - covered by
     - status
   * - DR-1
     - RFO to a line, then in the next cycle RD to another entry of the same
       word. The second request writes back a word that lacks the RFO.
     - high
     - The previous-request forward at T6 is word-wide, with only the
       addressed entry in the updater loop (Word forwarding).
     - ``word_forward``, hits to one word at distances 1 to 12 over all
       entry pairs, runs of sequential lines in ``workload``, and
       ``vectors``
     - closed
   * - DR-2
     - A queued word drains into a macro while a later request to that word
       is in T4. At T5 the word is gone from the queue, and a stale word is
       written back.
     - high
     - No drain into the macro that T3 reads or of a row that T4 holds.
       The register of drained words was dropped, as the models show either
       rule closes the case (Word forwarding).
     - ``word_forward``, with filler hits that drain the queue at distance 4
       and a read that delays it to distance 5
     - closed
   * - DR-3
     - A hot dirty line is chosen as victim. The victim read and the fill win
       the macro ahead of its queued words, so the writeback misses updates
       and a late word lands on the new line.
     - high
     - Ordered victim retirement, with the tag invalidated at allocation, the
       data read once no stage or queued word holds the row, and the fill
       writing data before the tag (Victim retirement).
     - ``victim``, hits to the victim every two or three cycles through the
       fill, memory latency swept, and ``cex`` (a hit at T2 behind the
       eviction)
     - closed
   * - DR-4
     - A request matched a miss entry at T1 but was to merge at T7, after the
       entry had freed. Its update is lost and no notice comes, or the line is
       fetched twice.
     - high
     - Hit, merge or allocate is decided once at T2, the entry takes merges
       until its tag write and release, tag writes are bypassed to the T2
       compare, and no notice precedes its MISS (Hit, merge and allocate).
     - ``fill_race``, requests to the missing line each cycle across the read
       return, latency swept by 10 cycles, with a check that at most one way
       matches, and ``cex`` (a notice before its MISS)
     - closed
   * - DR-5
     - Two misses to one set pick the same way, so one fill overwrites the
       other. With WAYDIS 0x000F the tree can point at a group with no usable
       way.
     - high
     - Victims come from eligible ways only, the tree walk takes a branch with
       one, none eligible is RETRY, and WAYDIS 0xFFFF is refused
       (Victim choice).
     - ``set_conflict``, two and five misses to one set under WAYDIS 0x0000,
       0x000F and 0xFFF0
     - closed
   * - DR-6
     - The kit's macro models OR write data into the array, and the register
       file's model has one port.
     - medium
     - Our own models of both macros, written from their LEF and Liberty
       pins (The design).
     - the macro models' unit bench, ``make test-models``
     - closed, 16 checks pass
   * - DR-7
     - At 16 entries Erlang B blocks about 0.9% of misses on the sustained
       run, and a full writeback buffer answered RETRY.
     - high
     - Four fill buffers common to all entries, ``MB_ENTRIES`` set nearest
       48,000 placed cells among the values with no lost slot, and a full
       writeback buffer delays the victim (Miss-buffer sizing, Victim
       retirement).
     - ``workload``, with its ``lost_slots``, ``mb_peak`` and ``wbb_peak``
       figures, seeds 1 to 20 at 16 to 24 entries
     - closed for the judged runs: ``MB_ENTRIES`` is 24 and ``workload``
       loses no slot (commit 038527c), and ``workload,seed=3``, which lost a
       hit to a full write queue, passes with five slots a bank (RTL
       ec77f7d); open for wider seeds, where 16 of seeds 1 to 1,000 lose
       slots to a full miss buffer (Verification, section Lost slots on the
       sustained run)
   * - DR-8
     - Enable is written 0 with misses outstanding. A hit queues its word
       after the flush read its line, and a late fill installs a dirty line
       behind the flush.
     - high
     - One disable sequence that drains the pipeline, queues, miss buffer and
       fill buffers before it flushes, under FLUSH_BUSY (Enable and the
       disable sequence).
     - ``disable``, enable written 0 under full traffic at each of the seven
       stage offsets
     - closed
   * - DR-9
     - Enable 0 and then WAYDIS in back-to-back packets. The ring side accepts
       WAYDIS on its own copy, and a reset of one domain leaves the two sides
       disagreeing.
     - medium
     - The core is the authority, applies ring writes in order, refreshes the
       ring side and resends its state after either reset (Register ring and
       configuration).
     - ``ring_reset``, packets back-to-back under traffic and each reset
       alone in mid-traffic
     - closed
   * - DR-10
     - Two pending updates to one entry on consecutive cycles loop through a
       16:1 and an 8:1 select and 120 um of wire, about 1,430 ps against
       1,111 ps.
     - high
     - The fill path has its own updater with a 15-bit result register and
       its select made a cycle ahead (Pending updates).
     - ``fill_updates`` (RD, RD, RFO, RD to one entry), and placed timing at
       SS through the fill updater
     - closed for placement: ``fill_updates`` passes, and no fill-updater
       path fails after placement at SS (runs, final placement, commit
       5cd0dfa); open: on the routed block of the second full pass the
       fill updater misses setup by 35 ps at SS in sign-off's timing
   * - DR-11
     - One ECC unit serves T5, T7 and the fills, so the fills fall behind and
       the miss buffer fills.
     - high
     - The fill path's own check of all four words and its encoder in the
       south band, and the syndrome moved into T4 (Fill buffers, Hit bound).
     - ``ecc_fill``, the synthesis counts by unit (two ``ds_ecc`` and three
       ``ds_ecc_check``), and ``workload``
     - closed
   * - DR-12
     - The cell budget counted RTL cells and left out port, repeater, clock
       and hold buffers, about 56,000 to 61,000 cells as placed.
     - medium
     - The budget is kept as placed, with those rows (Cells as placed).
     - placed-cell count by master and unit, after placement and after the
       clock tree, with the synthesis counts by unit as the first figure
     - counted: 82,878 synthesized and 91,563 placed cells at 24 entries,
       by unit (runs, final placement); on the frozen RTL 92,906 placed and
       103,668 after the clock tree and its repair (runs, second full pass);
       with cell padding 93,691 placed and 112,804 after the tree (runs,
       third full pass); the plan's estimate of 48,000 is corrected
   * - DR-13
     - The vertical stack of 252 um did not fit the 251 um core, and a
       trimmed south band ran at 50% to 62%.
     - medium
     - Bands of about 33 and 41 um, halos asserted by the floorplan script,
       and miss-buffer logic moved into the strips and gaps (Outline,
       Floorplan).
     - the floorplan script's assertion, and the utilisation report by region
       after global placement
     - closed: the assertion fails on a bad outline (flow/floorplan.py), the
       stack fits (core 303.7 x 253.3 um), and the region report after global
       placement gives the south band 25.6% and the north band 19.7% (runs,
       final placement)

Second review of the plan
-------------------------

A second reading of the plan and the requirements, again without runs, raised
six cases. Each was turned into a directed check written from the
specification, and run on the design as it stood (commit a546ac2). Only the
second failed. The others were already closed by rules of the specification,
and the design was left alone for them.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 26 18 12

   * - case
     - failing case claimed
     - severity
     - rule in the specification
     - covered by
     - status
   * - R2-1
     - Fifteen misses with dirty victims send their reads first. The returns
       fill the four fill buffers while their victims wait for the writeback
       buffer, and a controller with an eight-deep in-order queue cannot take
       the writebacks.
     - high
     - A read is issued only after its victim has retired (Victim
       retirement, Memory controller), found earlier by the protocol model.
     - ``set_conflict``, sixteen dirty-victim misses against a model with
       one eight-deep queue
     - already handled
   * - R2-2
     - A request answered RETRY is overtaken by a later request to the same
       entry that the home agent sent before it saw the RETRY, so the resent
       EVICT clears a sharer that the RD had set.
     - high
     - Every request to the entry in the seven slots behind a RETRY is
       refused too, and the home agent resends in order once all are
       answered (RETRY order, and the interface specification, section
       Responses).
     - the scoreboard's rule in every run, and ``fill_updates`` with all
       four RETRY causes; ``victim`` for a miss behind a hit to its entry
     - fixed
   * - R2-3
     - A read in T1 hits a clean line that the request ahead has just chosen
       as its victim, and the line is dropped without its sharer.
     - high
     - The held tag write of the request one ahead is in the T2 bypass
       (Request pipeline), so the read misses.
     - ``victim``, reads one to four slots behind the allocation
     - already handled
   * - R2-4
     - A merge that arrives after the pending updates were applied, but
       before the line is written, is lost with its notice.
     - high
     - An entry takes merges until its release, and the tag write checks
       the live count (Fill buffers).
     - ``fill_race``, merges 0 to 14 cycles after the return with the bank
       kept busy
     - already handled
   * - R2-5
     - A core reset alone leaves the memory controller with a write request
       whose data never comes, or a read whose return is taken as a new
       line.
     - high
     - The controller shares the core reset and drops open transfers
       (the interface specification, section Memory controller, now stated
       edge by edge).
     - ``ring_reset``, core reset with four writes and eight reads open
     - already handled
   * - R2-6
     - Twelve back-to-back hits to one entry fill the write queue, and the
       fifth is answered RETRY.
     - medium
     - A newer word for a queued row overwrites its slot (Write queue).
     - ``word_forward``, twelve hits to one entry and hits over one to six
       rows of a bank
     - already handled

Writing these checks also showed a weakness that no case named. Nothing bounded
how long a fill waits for its banks: a stream of hits to one macro could hold a
fill's word, and with a controller that keeps one queue for reads and writes,
all memory traffic behind it. The sustained run never comes near it. A word
that has waited 16 cycles now claims its bank for a cycle, and one hit to the
bank is answered RETRY (the specification, section Fill wait bound, which also
gives the directed run that shows it). ``fill_bound`` makes that run and
passes on the RTL of ec77f7d.
