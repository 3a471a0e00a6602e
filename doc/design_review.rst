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
       5cd0dfa); on the routed block of the second full pass the fill
       updater missed setup by 35 ps at SS in sign-off's timing; closed in
       release 1.0, where every setup item of sign-off's slack check passes
       (WNS +10.1 ps at SS; runs/release-1.0.rst)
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

The same hold was later found one step earlier, in release 1.0. A dirty
victim is read only in a cycle with no other access to its bank, and its queued
words must drain first, which never happens into the macro that T3 reads. Hits
to one macro in every cycle therefore held the victim's read, and since reads
are issued in allocation order after their victims, every later miss: 600
cycles of such hits held two misses for 584 and 600 cycles. A victim that has
waited 64 cycles for a bank now claims it the same way (the specification,
section Victim wait bound, which gives the directed run). ``victim_bound``
makes that run in ``test=fill_bound+victim_bound``. It fails on the RTL of
ae4f352 and passes on that of 8d27cfa.

Closure findings from the second and third passes
-------------------------------------------------

The routed block of the second pass and the stages of the third were read
again for their causes: the paths, the congestion map, the tree report and the
layout picture. Each finding below names the run that closes it, or why it
stays open.

.. list-table::
   :header-rows: 1
   :widths: 6 34 34 26

   * - finding
     - what the runs showed
     - change
     - status
   * - C-1
     - Setup fell by 210 ps from the tree to global routing in the third
       pass (-181.5 to -391.8 ps), and nothing repaired it, because
       repair after global routing was off.
     - Repair after global routing with its parasitics, on the worst tenth
       of the failing endpoints and every hold miss.
     - partly closed: in the fourth pass repair after global routing took setup
       at SS from -391.9 ps to -41.4 ps, TNS -8.9 ns over 564 endpoints
       (runs/fourth-full-pass.rst); in the sixth pass, in a session of its
       own after the balance on the routes, from -122.0 ps to -58.7 ps (TNS
       -2.2 ns) in 600 iterations, the worst left on gate enables (C-12, C-13;
       runs/sixth-full-pass.rst); in the seventh pass from -107.1 ps to -6.2
       ps (TNS -14.8 ps, 4 endpoints) in 442 iterations
       (runs/seventh-full-pass.rst); to be judged after detailed routing
   * - C-2
     - Placement estimated wires that routing does not build. On the third
       pass's global-routed database, logic paths took 2 to 4% longer with
       global-route parasitics than with the placement estimate, paths into
       the macros 11% and paths out of them 32%, where the route goes round
       the macro that the estimate crosses (runs/wire-model.rst).
     - Signal wire estimate raised by a tenth, and setup repaired after
       placement to a 50 ps margin. Timing-driven global placement was not
       measured to its end.
     - open: in the fourth pass placed WNS was -162 ps at SS with the raised
       estimate and the margin (runs/fourth-full-pass.rst); the raised value
       is still to be compared with that pass's global routes. Timing-driven
       global placement, measured to its end on the RTL of 7c704c5, took
       27 minutes instead of 1.5 and placed at +1.5 ps at SS (TNS 0)
       against -46.8 ps, with 3,300 fewer cells, a tenth less wire and
       SLVT at 18.7% against 25.2% (runs/sixth-full-pass.rst); at global
       route after repair 13 setup endpoints were left, all on the
       write-data gate enable of C-13, against 174; the flow places
       timing-driven since 4a8a167, and the seventh pass placed the RTL of
       21b20f0 at -26.4 ps at SS (TNS -0.5 ns) with SLVT at 17.4%
       (runs/seventh-full-pass.rst)
   * - C-3
     - The tree spread the flops over 94 ps at SS. The flops of one leaf net
       lie within 1 ps of each other, so the whole spread lies between leaf
       nets: up to 18 leaf buffers on one net of the top tree next to nets
       with two, and one more level wherever the split-net step added a
       buffer (72 ps without that step, 86 ps with it, on the same
       placement; runs/clock-tree-study.rst).
     - The split-net step is gone. Each early leaf gets delay cells ahead of
       its driver up to the 97th percentile of the leaf arrivals, and the
       leaves still off by more than 6 ps take one size of driver up or
       down.
     - partly closed: 42 ps at SS after the tree in the fourth pass (94 ps in
       the third), but 69 ps at FF, because a leaf 97 ps of wire away from its
       driver is right at SS and late at FF; the split step is back ahead of
       a balance that weighs both corners, which took a trial tree from 86 ps
       to leaf nets within 44 ps at SS and 18 ps at FF (runs/clock-tree-study.rst); in the sixth pass
       the leaf means on the global routes lay within 47 ps at SS (550.5 to
       597.4 ps) and 48 ps at FF after the second balance; in the seventh
       pass, with the gates' shared delay moved ahead of them (C-12), the
       flops lay within 60.2 ps at SS and 39.6 ps at FF after the tree
       (estimated), and the leaf means on the global routes within 52.3 ps at
       SS and 27.8 ps at FF; on its routed block with extraction the flops
       lie within 62.8 ps at SS and 30.9 ps at FF, but the macros' lead is
       lost (-25.9 to 2.3 ps at SS against 51.7 to 71.3 estimated after the
       tree), since the balance on the routes gave the macro buffers delay
       cells as leaves (C-16); sign-off's clocks check passes on that block
       (port registers within 35.2 ps of the mean at SS, skew figure 58.4
       ps). In the eighth pass the flops lie within 55.2 ps at SS and 32.7
       ps at FF after the tree (estimated), and the macros lead by 51 to 69
       ps on the global routes (runs/eighth-full-pass.rst). On release 1.0's
       routed block the early leaves at SS were those with the least cells
       and the most wire, and the late ones carried delay cells that the
       balance on estimated parasitics had put there; a balance on the
       extracted parasitics of the routed block, in the ECO stage and again
       in a second round that keeps the unchanged clock nets' wires
       (``flow/eco_clock.tcl``, fbe94f2), took the flops from 60.2 to 45.5
       ps at SS after the first round and to 34.8 ps after the second (30.3
       ps at FF), with the macros 51.1 to 68.0 ps ahead (runs/clock-eco.rst);
       skew and lead are met on that build. Open: the mean insertion, 521.8
       ps at SS against about 300, which the balance does not move: the
       flops' paths pass 17.7 cells on average, of which 4.1 are the tree
       builder's delay buffers between its gate tree and its register tree
       and 3.0 are balance cells; a trial with gates driving their flops
       directly took five cells and 63 ps off the mean at SS on the tree
       alone (runs/clock-eco.rst, Insertion delay)
   * - C-4
     - The router's violations sat among the miss buffer's compare cells in
       the west strip and the fill unit's ECC cells in the south band.
       Global padding cleared most of them at a cost of 90 ps of placed
       slack, and a second router call restarted its schedule.
     - Padding by master (XOR2, XNOR2, wide AND, OR and AND-OR cells) in
       every legalisation, none in global placement, and one router call
       without an iteration cap.
     - open: global routing of the fourth pass had no overflow, with M2 at 30%
       and M3 at 35% (35% and 40% with global padding); in the sixth pass the
       router left 62,496, 18,348, 17,122, 3,622, 1,794 and 1,259 violations
       after its first six iterations, 1,240 of the last in the north band and
       1,136 in one 30 x 20 um cluster of the miss buffer's compare logic
       (1,892 cells, 14.1 signal pins a square micron), which global
       placement packs by connectivity whatever the padding in legalisation,
       with the timing-driven placer too (runs/sixth-full-pass.rst). Counting
       the nets over each 10 um square from the global-route guides shows the
       cluster as the block's most crowded spot (820 to 964 nets on M2 against
       a median of 233), where the global router found no overflow. A step
       before global routing now spreads the squares of most wire by diffusion
       (46f5720, C-14); in the seventh pass, placed timing-driven, the
       cluster's squares carry 637 to 848 nets on M2, still the most of the
       block; its router, in one call, came down to 674 violations after its
       fourth iteration and 8 after its ninth, and ended its 64 with those 8,
       none in the cluster: M4 spacing where each column's two data macros
       abut, between the lower macro and the route to a pin at that corner
       (runs/seventh-full-pass.rst); a few tracks between those macros or an
       M4 blockage at the corners is the next fix
   * - C-5
     - Hold repair stopped at its 5% buffer bound with scan hops into gated
       miss-buffer entries 108 ps of skew apart at FF.
     - The leaf balance removes most of that skew (C-3).
     - closed (ninth pass): hold repair still stopped at its bound after the tree in the
       fourth pass (-73.6 ps at FF on the mesh inputs behind the late leaf of
       C-3), and at global route in the sixth pass (2,643 buffers to the 2%
       bound, -25.4 ps at FF): of 2,959 endpoints below zero at FF, 1,622
       were scan hops between leaves up to 47 ps apart, 913 registers that
       take an input through one cell at most on late edge leaves, and 412
       macro pins. Aiming the input leaves at the mean moved few of them,
       since their lateness is the tree's reach, not the balance's chains
       (runs/sixth-full-pass.rst); in the seventh pass the repair at global
       route again stopped at its bound (2,559 buffers, -27.5 ps at FF), with
       3,161 endpoints below zero at FF: 2,093 scan hops, 556 mesh inputs,
       371 macro pins, 139 other inputs (runs/seventh-full-pass.rst). The
       placement's serpentine chain order made 11,837 of 17,312 scan hops
       cross leaves; the tree stage now stitches the chains again by leaf
       before its repair (38570e7), which on copies of that pass's tree left
       815 scan inputs below zero hold at FF against 3,119, for 66 mm of SI
       wire against 30 (not yet in a full pass); the ECO stage repairs hold
       again on the routed block. Closed in the ninth pass: the ECO stage's
       hold repair with the kit's delay cells covered all 1,875 endpoints
       within its 6 ps margin with 1,515 buffers, and every hold item of
       sign-off's slack check passes on the final database, worst +4.6 ps
       (runs/ninth-full-pass.rst)
   * - C-6
     - Five structural paths miss after placement by 92 to 118 ps, before
       the tree and routing take their share (runs/third-full-pass.rst).
     - RTL changes, each listed in the README's freeze section.
     - changed in the RTL (README, RTL freeze); the synthesized arrivals fell
       by 120 to 220 ps and the data-macro fan-out path is gone, but no
       placement of the new RTL has run yet, so the 250 ps margin is not
       shown
   * - C-7
     - An ECO in a fresh session on the routed database counted two million
       router violations.
     - A scripted ECO stage on the routed database, with the extraction in
       a session of its own before the repair and after the router.
     - closed: on the second pass's block the same hold edits left
       the router 5,515 violations at 20% of its first iteration with
       estimated parasitics and 2,048,221 with the extraction run in the
       router's session, so the extraction caused the explosion, not the
       edits (runs/eco-trial.rst); the stage now extracts apart. On a copy
       of the seventh pass's routed block its extraction read setup as
       sign-off did (-38.8 ps at SS), its repair met setup (+5.2 ps) and
       took hold TNS at FF from -33.1 to -12.1 ns at its 2% bound, and its
       router stopped twice with DRT-1231 on one flop's scan enable pin; the
       stage now moves the new cells near such a pin and routes again
       (runs/eco-trial.rst); two runs with that step stopped in the
       incremental global route after the move (ODB-0269, markers written
       to no file). On the ninth pass's block (runs/ninth-full-pass.rst)
       the repair met setup and hold on the extraction with 1,175 cells
       (1,122 hold buffers of the kit's delay cells); the router found no
       access point for two pins with no new cell near them, and after the
       wires around them were removed, for a third in its second iteration,
       so the wires kept around a pin block it. The stage now routes every
       net again on the global routes after its repair; that run ended with
       no router violation, hold met and setup at -21.7 ps, and 129
       threshold swaps in place (stage ``eco-vt``) brought sign-off's slack
       check to +10.1 ps of setup and +4.6 ps of hold, with electrical
       passing. Closed by sign-off's slack and electrical checks on the
       ninth pass's final database
   * - C-8
     - IR drop of 4.59% on VDD in sign-off, against 2.5%.
     - M7 straps at 10.8 um and denser M5 over the tag macros (flow
       a79cd90).
     - closed: sign-off's ``ir`` check on the seventh pass's routed block
       read 2.21% on VDD and 2.14% on VSS, worst at tag macro 5
       (runs/seventh-full-pass.rst)
   * - C-9
     - Slew and capacitance misses on the gate copies' enable nets.
     - ``repair_design`` after the gate copies (flow a79cd90).
     - closed: on the seventh pass's routed block sign-off found no
       capacitance miss at any corner and no slew miss on a gate copy's
       enable; 1 pin at SS (0.327 ns) and 5 at FF (0.321 ns at most) in the
       miss buffer were over the 0.32 ns limit (runs/seventh-full-pass.rst).
       The ECO stage's ``repair_design`` at a 10% margin mended 26 nets, and
       sign-off's electrical check passes on the ninth pass's final database
       (runs/ninth-full-pass.rst)
   * - C-10
     - Two seeds of the sustained run lose a slot at 24 entries, nothing
       bounds a fill's wait for its banks, seeds 2k-1 and 2k of
       ``ecc_fill`` draw the same stream, and the flow kept two copies of
       its constraints.
     - See the README's freeze section and doc/verification.rst.
     - closed for the bench: a five-slot write queue (the lost slots of
       seeds 3 and 10 were hits refused for a full queue), a 16-cycle claim
       that bounds a fill's wait (``fill_bound``), the seeding fixed (every
       seed its own stream), and the twelve runs pass; open: seeds 1 to
       1,000 still lose 27 slots in 16 runs (bench c2f5d0a, RTL 045785b),
       each a miss answered RETRY with the buffer full by its in-order
       release, under the 4 runs in 100 of the blocking estimate for 24
       entries (specification, Miss-buffer sizing). The
       flow's constraints come from one file since 8501882
       (``flow/flow.mk`` splices the functional constraints into
       ``constraints/flow.sdc``).
   * - C-11
     - A pass from floorplan to GDS took longer than a session.
     - Stage times in runs/runs.csv.
     - open: the fourth pass took 65 minutes to place, 56 for the tree and
       more than 80 for global routing with its repair; the sixth pass took 3
       minutes to synthesize, 20 to place, 35 for the tree, 57 for global
       routing with its repair (runs/sixth-full-pass.rst); the seventh pass
       took 4 minutes to synthesize, 37 to place (28 of them timing-driven
       global placement), 36 for the tree and 52 for global routing with its
       repair (runs/seventh-full-pass.rst); release 1.0 took 3 h 25 min from
       an empty build folder to GDS, with the ECO stages (69 and 6 minutes),
       on 15 cores (runs/release-1.0.rst); stage times are in runs/runs.csv
   * - C-12
     - At the sixth pass's global route the worst setup classes ended on
       clock-gate enables (54 endpoints, down to -58.7 ps): the balance puts
       its delay cells ahead of each leaf's driver, below the gate, so the
       gate's clock stays early while its registers are made late.
     - The cells that every leaf below a gate shares move ahead of the
       gate's clock input (fc19259).
     - met at global route, open until routed: on a copy of the sixth pass's tree the gate
       enables' worst went from -100.0 to -67.5 ps and those below zero from
       123 to 74 (runs/sixth-full-pass.rst); in the seventh pass 903 gates took
       1,576 delay cells ahead of their clock, and after the repair at global
       route no gate enable fails setup (4 endpoints below zero at SS, worst
       -6.2 ps, none on a gate; runs/seventh-full-pass.rst); closed in
       release 1.0: no gate enable fails setup in sign-off's slack check on
       the routed block (runs/release-1.0.rst)
   * - C-13
     - ``mc_wdata_ready``, 610 ps after the mean by its budget, drove the
       enable of the write-data register's clock gate and its 13 copies
       across the south band: -58.7 ps at SS at the sixth pass's global
       route, the worst path, and -188.9 ps with timing-driven placement.
     - Two beat registers filled and drained in turn, so the ready reaches
       only two valid flags and a pointer (21b20f0; README, RTL freeze).
     - met at global route, open until routed: the bench, coverage, mutants and the reset
       simulation pass on the new RTL; in the seventh pass no setup endpoint
       at global route ends on the memory controller's gates
       (runs/seventh-full-pass.rst); closed in release 1.0: sign-off's
       slack check passes on the routed block, output setup included
       (runs/release-1.0.rst)
   * - C-14
     - The global router's capacity model showed no overflow over the miss
       buffer's compare cluster, where the detailed router of the sixth pass
       left 1,136 of its last 1,259 violations; the nets whose guides cross
       each 10 um square, counted from ``route.guide``, put the cluster's
       squares at the top of the block on M1 to M4 (820 to 964 on M2 against
       a median of 233), as does RUDY over the placement (62.6 to 66.4 um a
       square micron against a 98th percentile of 49.7).
     - ``flow/guide_density.py`` counts the nets over each square;
       ``flow/hooks/pin_spread.tcl`` spreads the squares above 1.2 times the
       98th percentile of RUDY, away from the macros, by diffusion of the
       combinational cells before global routing (46f5720).
     - open: on the sixth pass's tree database the step took the nets on M2
       over the three flagged squares down by a quarter to a third, and
       those of the row above up by 2 to 4%; limits that flagged more
       squares moved cells along a channel or across the whole south band
       and were not kept. In the seventh pass the timing-driven placement
       left the cluster below the limit (one south-band square was spread),
       and the cluster still carries the most nets (848 on M2), but its router
       left no violation there (runs/seventh-full-pass.rst), so the step's
       effect on routing is not shown by that pass
   * - C-15
     - The seventh pass's router ended with 8 M4 spacing violations, one on
       the outer edge of each column's two data macros where they abut: the
       lower macro's M4 obstruction reaches its top edge and the upper
       macro's lowest pin (``rd_out[0]``) lies 0.048 um above its bottom
       edge, so no route to that pin clears the spacing rule. Sign-off's
       routing check found the same 8, and nothing else.
     - 12 M4 pitches (0.576 um) between the two macros of each column, both
       on M4 tracks (``flow/floorplan.py``, e941e78); the south band gives
       the height.
     - closed: the eighth pass's router ended with no violation after nine
       iterations, and sign-off's routing check passed on that block
       (runs/eighth-full-pass.rst, Sign-off)
   * - C-16
     - The macros' clock lead, 52 to 71 ps after the tree, was -26 to 2 ps
       on the seventh pass's routed block. The global-route stage's leaf
       balance counted each macro clock buffer as a leaf and gave it five
       delay cells, up to the flops' target.
     - Macro clock pins are no leaves of the balance; the lead is set again
       on the global routes by each macro buffer's own delay cells
       (``flow/hooks/macro_lead.tcl``), and a macro buffer hung inside a
       leaf's chain moves to the chain's source net first (e941e78,
       the eighth pass's first try of the stage stopped on one left
       without a clock).
     - partly closed: in the eighth pass the macros lead by 51 to 69 ps on
       the global routes after the step and by 45.1 to 68.8 ps at SS on the
       routed block with extraction (runs/eighth-full-pass.rst), the
       earliest few 5 ps short of 50; sign-off's clocks check passed on
       that block (16 of 16 items), and no data or tag macro pin fails hold
       in its slack check (runs/eighth-full-pass.rst, Sign-off); in
       release 1.0 the macros lead by 46.3 to 69.3 ps at SS on the routed
       block with extraction, the clocks check passes and no macro pin
       fails hold (runs/release-1.0.rst); closed on the build of fbe94f2: the ECO
       stages set each macro buffer's chain on the extracted parasitics, and
       the macros lead by 51.1 to 68.0 ps at SS (runs/clock-eco.rst)
   * - C-17
     - Sign-off's electrical check on the seventh pass's routed block found 7
       scan_out ports driven straight from the last flop of their chain:
       the chains are stitched again in the tree stage, and only the ports
       whose path the repair had buffered had a buffer.
     - The stitch puts a buffer at each scan_out port that has none
       (``flow/scan_stitch.tcl``, e941e78).
     - closed: the eighth pass has 16 scan_out port buffers, and sign-off's
       electrical check found every port buffered on its routed block
       (runs/eighth-full-pass.rst, Sign-off)
   * - C-18
     - The own clock check fails on the tenth pass: the flops' mean insertion
       is 506.9 ps at SS against about 300 ps. The tree builder puts the
       clock gates on a tree of their own, delays the ungated flops' tree to
       match it, adds two levels below every gate and balances the gates'
       subtrees with delay buffers, and the clock pin's driver drives the
       wire to the middle of the block (runs/core-clock-tree.rst).
     - The core clock's tree is the flow's own (``flow/hooks/clock_tree.tcl``,
       8291027): gates and leaf buffers as leaves, each gate driving its
       flops, levels grouped by place and count, a buffer at the clock pin,
       the macro clock buffers inside the tree with chains set for the lead
       (``flow/hooks/macro_chains.tcl``).
     - open: the eleventh pass, signed off with the own tree, has a mean
       insertion of 441.7 ps at SS (506.9 ps in the tenth pass), still above
       about 300 ps; its flops lie within 24.0 ps and its macros lead by 54.1
       to 66.0 ps (runs/eleventh-full-pass.rst)
   * - C-19
     - Sign-off's drc failed on the first build with the own tree on two
       V1.S.2 markers, which the router had not reported. The deck's V1
       corner rules alone on the whole GDS found six, all a router V1 on the
       end stub of a DC clock gate's ``CLK`` pin, 18.4 nm corner to corner
       from the pin's own V1 where the deck wants 23 nm; the technology LEF
       gives V1 one spacing, 18 nm (runs/core-clock-tree.rst, Causes).
     - Before each detailed route every cell whose master holds a V1 gets a
       V1 routing blockage on each part of a signal pin's M1 diagonally
       within 23 nm of it, removed before the final database
       (``flow/hooks/via_corners.tcl``, 5fad3be).
     - closed: the eleventh pass's router and ECO routes end with 0
       violations, sign-off's drc check passes on its final GDS, and the
       deck's V1 corner rules alone on the whole GDS find no marker
       (runs/eleventh-full-pass.rst)
   * - C-20
     - On the same build the second clock balance predicted the flops within
       29.9 ps at SS and the routed block had them within 66.4 ps: it
       predicted every delay cell as the mean step, 24.9 ps, where the last
       cell ahead of a DC clock gate (a 5.7 fF clock pin, slowed by the
       cell's slew) moved its leaf by 47 to 58 ps when added and 24 to 41 ps
       when taken away (runs/core-clock-tree.rst, Causes).
     - The balance predicts an inner step and a last cell's share measured
       for each master of leaf, and moves leaves by measured fractions of a
       step as well: the last cell one size larger or in RVT, the driver one
       size either way (``flow/eco_clock.tcl``, 5fad3be).
     - closed: on the eleventh pass the ECO stage's balance predicted
       22.0 ps and its routed block had 27.9 ps; the second predicted 23.5
       ps and the final database has the flops within 24.0 ps at SS, the own
       clock check's skew item passing (runs/eleventh-full-pass.rst)
   * - C-21
     - Sign-off's electrical check on the eleventh pass's first final
       database found 12 write-queue clock gates' SE pins over the slew
       limit at FF (up to 331 ps against 320), on test-enable nets that the
       ECO stages' router laid again after their slew repair; the flow's
       extraction read the worst at 306 ps (runs/eleventh-full-pass.rst).
     - Slew and capacitance are repaired on the routed block's own
       extraction, 15% below the limits, at the start of ``eco-vt``, and only
       the nets that changed are routed again (``flow/eco_slew.tcl``,
       02c0130).
     - closed: sign-off's electrical check passes on the final database
       of 02c0130 (runs/eleventh-full-pass.rst)
