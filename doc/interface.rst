Interface of the directory cache slice
=======================================

The slice ``dirslice`` caches 64-byte lines of the in-memory full directory
for one memory channel. The home agent sends it one request a cycle and reads
the answer a fixed seven cycles later. Misses are fetched from the memory
controller and finish with a fill notice. Configuration arrives over the
register ring, and two mesh links of the neighbouring LLC slice cross the
block. This note gives what is seen at every port and register, with the
outcome wherever requests can meet on one address or resource.

Cycles are counted in ``core_clk`` unless the ring is named. "Cycle n" is the
clock period that ends with rising edge n, so a value presented in cycle n is
sampled at edge n.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - width
     - function
   * - ``core_clk``
     - in
     - 1
     - core clock, 900 MHz in function, 100 MHz in scan shift
   * - ``core_rst_n``
     - in
     - 1
     - core domain reset, active low, asynchronous at the pin
   * - ``ring_clk``
     - in
     - 1
     - register ring clock, 100 MHz, asynchronous to ``core_clk``
   * - ``ring_rst_n``
     - in
     - 1
     - ring domain reset, active low, asynchronous at the pin
   * - ``ha_req_valid``
     - in
     - 1
     - home agent request valid
   * - ``ha_req_data``
     - in
     - 64
     - request
   * - ``ha_rsp_valid``
     - out
     - 1
     - response valid, seven cycles after the request
   * - ``ha_rsp_data``
     - out
     - 24
     - response
   * - ``ha_fill_valid``
     - out
     - 1
     - fill notice valid
   * - ``ha_fill_data``
     - out
     - 24
     - fill notice
   * - ``mc_req_valid``, ``mc_req_ready``
     - out, in
     - 1, 1
     - memory request handshake
   * - ``mc_req_write``
     - out
     - 1
     - 1 for a line write, 0 for a line read
   * - ``mc_req_addr``
     - out
     - 46
     - byte address of the directory line
   * - ``mc_rdata_valid``, ``mc_rdata_ready``
     - in, out
     - 1, 1
     - read return handshake
   * - ``mc_rdata``
     - in
     - 512
     - read line
   * - ``mc_wdata_valid``, ``mc_wdata_ready``
     - out, in
     - 1, 1
     - write data handshake
   * - ``mc_wdata``
     - out
     - 512
     - written line
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 32
     - ring packet from the previous node
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 32
     - ring packet to the next node
   * - ``mesh_we_in``, ``mesh_we_out``
     - in, out
     - 576, 576
     - west-to-east mesh link (enters on the west edge, leaves on the east)
   * - ``mesh_ew_in``, ``mesh_ew_out``
     - in, out
     - 576, 576
     - east-to-west mesh link (enters on the east edge, leaves on the west)
   * - ``scan_en``
     - in
     - 1
     - scan enable, 0 in function
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - scan chains 0 to 15

Pin order
---------

The pins sit on the block's edges in the order below, which is also the
order of the pins in the LEF abstract. Each row lists its pins along its edge
in the direction given. ``x[a:b]`` stands for bits a to b of ``x`` in
ascending order, and ``{x, y}[a:b]`` for the two buses alternating bit by bit
(``x[a]``, ``y[a]``, ``x[a+1]`` and so on). The control pins of row 5 sit
between the data pins of banks 1 and 2, and bits 128b to 128b+127 of
``mc_rdata`` and ``mc_wdata`` sit under bank column b.

.. list-table::
   :header-rows: 1
   :widths: 4 18 10 10 12 46

   * - row
     - interface
     - edge
     - layer
     - along the edge
     - pins
   * - 1
     - scan inputs
     - north
     - M5
     - west to east
     - ``scan_en``, ``scan_in[0:15]``
   * - 2
     - home agent, core clock and reset
     - north
     - M5
     - west to east
     - ``ha_req_valid``, ``ha_req_data[0:63]``, ``core_clk``,
       ``core_rst_n``, ``ha_rsp_valid``, ``ha_rsp_data[0:23]``,
       ``ha_fill_valid``, ``ha_fill_data[0:23]``
   * - 3
     - register ring, scan outputs
     - north
     - M5
     - west to east
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``,
       ``ring_in_data[0:31]``, ``ring_out_valid``, ``ring_out_data[0:31]``,
       ``scan_out[0:15]``
   * - 4
     - memory controller data
     - south
     - M5
     - west to east
     - ``{mc_rdata, mc_wdata}[0:511]``
   * - 5
     - memory controller control
     - south
     - M5
     - west to east
     - ``mc_rdata_valid``, ``mc_rdata_ready``, ``mc_req_valid``,
       ``mc_req_ready``, ``mc_req_write``, ``mc_req_addr[0:45]``,
       ``mc_wdata_valid``, ``mc_wdata_ready``
   * - 6
     - mesh links, west
     - west
     - M4, then M6
     - south to north
     - ``{mesh_we_in, mesh_ew_out}[0:575]``
   * - 7
     - mesh links, east
     - east
     - M4, then M6
     - south to north
     - ``{mesh_we_out, mesh_ew_in}[0:575]``
   * - 8
     - supply
     - none
     - M7
     - west to east
     - ``VDD``, ``VSS``

The supply pins are the block's M7 straps, which run from the south to the
north edge of the core, with VDD and VSS side by side.

Addresses and entries
---------------------

A request names a data line by its physical line address PA[45:6]. The slice
keeps one 15-bit directory entry for every data line, and 32 consecutive
data lines share one 64-byte directory line.

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - use
   * - set
     - PA[16:11]
     - one of 64 sets
   * - tag
     - PA[45:17]
     - 29 bits, compared in all 16 ways
   * - word
     - PA[10:9]
     - the 128-bit word of the directory line, which is also the data bank
   * - entry in word
     - PA[8:6]
     - one of eight entries in the word

An entry holds an owner field and a sharer field. The MOSI state follows
from them: both clear is Invalid, sharers only is Shared, owner only is
Modified, and both is Owned.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [3:0]
     - owner id (requester number)
   * - [4]
     - owner valid
   * - [14:5]
     - sharers, bit 5+r for requester r (r = 0 to 9)

Home agent requests
-------------------

A request is presented for one cycle with ``ha_req_valid`` high. There is no
ready signal: the slice takes one request in every cycle.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [39:0]
     - line address PA[45:6]
   * - [42:40]
     - opcode: 0 RD, 1 RFO, 2 INV, 3 WC, 4 WB, 5 EVICT, 6 and 7 illegal
   * - [46:43]
     - requester: 0 to 7 sockets, 8 and 9 remote clusters, 10 to 15 illegal
   * - [53:47]
     - transaction tag
   * - [62:54]
     - reserved, ignored but covered by parity
   * - [63]
     - parity, set so that the 64 bits hold an even number of ones

Each opcode updates the addressed entry for its requester r as follows.

.. list-table::
   :header-rows: 1

   * - opcode
     - new entry
   * - RD
     - unchanged if the owner is valid and equal to r, otherwise sharer r set
       (an owner that is another requester stays, so Modified becomes Owned)
   * - RFO, INV
     - owner r, valid, and every sharer cleared
   * - WC
     - owner and sharers cleared (all 15 bits 0)
   * - WB
     - owner cleared (all five owner bits 0) if it is r, and sharer r set
   * - EVICT
     - owner cleared (all five owner bits 0) if it is r, and sharer r cleared

A requester is inside the system size when it is a socket below
``CTRL.SOCKETS``, or requester 8 with ``CTRL.CLUSTERS[0]`` set, or requester
9 with ``CTRL.CLUSTERS[1]`` set.

Responses
---------

A request presented in cycle n is answered in cycle n+7 with
``ha_rsp_valid`` high, whatever its outcome. No response appears in a cycle
whose request slot seven cycles earlier was empty, so responses leave in the
order of their requests.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [14:0]
     - entry as it was before this request's update (0 for MISS, RETRY and
       ERROR)
   * - [16:15]
     - status: 0 HIT, 1 MISS, 2 RETRY, 3 ERROR
   * - [23:17]
     - transaction tag of the request

The status is decided as follows, in this order of priority.

.. list-table::
   :header-rows: 1

   * - status
     - when
     - effect
   * - ERROR
     - the directory is disabled (``CTRL.ENABLE`` 0, or tag init or the
       disable sequence is running)
     - nothing changes, nothing is logged
   * - ERROR
     - parity error, illegal opcode, or a requester outside the system size
     - nothing changes, the error is logged
   * - ERROR
     - the request hits and its word holds an uncorrectable ECC error
     - nothing changes, the error is logged
   * - RETRY
     - a request to the same entry (the same ``PA[45:6]``) in one of the seven
       request slots before this one was answered RETRY, or the request would
       miss or merge while a request to its entry in one of the four slots
       before it hit
     - nothing changes, no notice follows
   * - RETRY
     - the request would miss or merge and cannot: the miss buffer is full,
       the line's pending-update list is full (four), or no way of the set is
       eligible
     - nothing changes, no notice follows
   * - RETRY
     - the request hits and the write queue of its bank is full
     - nothing changes
   * - RETRY
     - the request hits a bank in which a fill's data word has waited 16
       cycles for the bank's macro
     - nothing changes
   * - RETRY
     - the request hits a bank for which a dirty victim has waited 64 cycles
       (for its read or its own queued words)
     - nothing changes
   * - HIT
     - the line is in the cache
     - the entry is updated, and the response carries its old value
   * - MISS
     - the line is not in the cache
     - the update is held in the miss buffer, and one fill notice follows

A RETRY refuses every later request to the same entry that the home agent
sent before it could see the RETRY, so no request overtakes a refused one. The
home agent must resend the refused requests of an entry in their old order,
and only after the last request it sent to that entry has been answered.
Until then it sends that entry no new request.

Requests to one entry take effect in the order of their request slots, with
no gap: a request sees every update of the requests before it, including
the one in the previous cycle, whether those hit or missed. A request whose
line is being fetched merges into the outstanding miss and is answered MISS.
A request that arrives after the line has been written into the cache can
be answered HIT even though its miss-buffer entry is still open. Either
outcome carries the same entry value (in the response for HIT, in the
notice for MISS), so a user must accept both.

A single-bit ECC error in a hit word is corrected, logged, and does not
change the response.

A tag that fails its parity check reads as an empty way. The request misses,
the line is fetched again, and nothing is logged, so updates held only in that
way are lost. The ports cannot cause such an error, because every tag is
written with its parity.

On the sustained workload RETRY is rare: seeds 1 to 1,000 lose 27 slots in 16
runs of 10,000 requests at ``MB_ENTRIES`` 24, each a miss refused with the miss
buffer full, and more with fewer entries (specification, Miss-buffer sizing).
That workload is the testbench's ``workload`` run: after every way of the 64
sets is filled, a request in every cycle, of which exactly 1,000 of the 10,000
are misses to new lines at places drawn at random, each in a set and entry
drawn evenly, with an opcode and requester drawn evenly among those that
change the entry; the other requests hit lines held, a line drawn evenly from an
evenly drawn set with no victim or fill open and an entry drawn evenly, or in
a quarter of them the next entry of the previous hit's line, with opcode and
requester drawn evenly over the six opcodes and ten requesters; memory returns
a read 80 cycles after its request is accepted; ``mc_req_ready`` is high in
each cycle by an independent 90% draw, and ``mc_wdata_ready`` stays high; and
a refused request is sent again, ahead of new requests, once every request
sent to its entry has been answered and 8 cycles have passed since its
RETRY, doubled with each refusal in a row up to 512. A full writeback buffer delays a victim, and never
causes a RETRY.

Fill notices
------------

Every MISS is followed by exactly one fill notice on ``ha_fill_valid`` and
``ha_fill_data``, never in or before the cycle of its MISS response. At most
one notice leaves a cycle.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [14:0]
     - entry as it was before this request's update (0 for ERROR)
   * - [16:15]
     - status: 0 FILLED, 3 ERROR
   * - [23:17]
     - transaction tag of the request

The notices of one line leave in the order of its MISS responses, and each
carries the entry that results from applying the pending updates before it
in order. The order between notices of different lines is free.

If the fetched line holds an uncorrectable ECC error in any word, the line is
not installed, every pending request of that line gets an ERROR notice with
entry 0, nothing is written to memory for it, and the error is logged. A
request to the line presented in the cycle before the line's last ERROR notice
or later misses and fetches the line again; one presented earlier, after the
MISS, merges and gets an ERROR notice, or is answered RETRY. A single-bit error
in fill data is corrected and logged, and the line is installed.

Memory controller
-----------------

The slice reads and writes whole 64-byte directory lines. The directory line
that holds line address PA[45:6] is at byte address
``mc_req_addr = {5'b11111, PA[45:11], 6'b000000}``. Bits [45:41] and [5:0]
are therefore constant.

.. list-table::
   :header-rows: 1

   * - line bits
     - content
   * - [128b+127:128b]
     - word b (b = 0 to 3), holding entry indexes 8b to 8b+7
   * - [128b+15k+14:128b+15k]
     - entry k of word b (k = 0 to 7)
   * - [128b+127:128b+120]
     - check byte of word b

A request transfers when ``mc_req_valid`` and ``mc_req_ready`` are high at an
edge, and the slice holds the request stable until then. A read returns one
beat on ``mc_rdata``, taken when ``mc_rdata_valid`` and ``mc_rdata_ready``
are high. A write sends one beat on ``mc_wdata`` with the same handshake,
and holds the beat stable until it transfers.
The slice presents a write's data beat in the cycle its request is presented
or later, never earlier, and data beats follow the order of the write
requests. The channels are otherwise independent, and a data beat may
transfer before or after its request.

The memory controller must return reads in the order of their requests and
keep same-address order between reads and writes. ``mc_rdata_ready`` is low
while the slice's four fill buffers are all busy. The order in which the
slice issues reads and writes of different lines is free. A line that is
waiting in the writeback buffer is never read from memory before its write
request has been issued, so no stale line is fetched.

The memory controller's side of these channels shares the core domain's
reset. From the first edge at which it samples ``core_rst_n`` low until the
pin rises it takes no request and no data beat. It returns no data for reads
requested before the reset, drops a write request whose data beat has not
transferred, and drops a data beat whose write request has not transferred.
The slice may still present requests in the two edges after the pin falls
(its synchroniser), and these are not taken.

SEC-DED code
------------

Each 128-bit word holds 120 data bits (eight entries) and a check byte of an
extended Hamming code. The data bits d[0] to d[119] take, in order, the
positions from 1 to 127 that are not powers of two (3, 5, 6, 7, 9 and so on).
Check bit c[i] (i = 0 to 6) is the XOR of the data bits whose position has
bit i set, and c[7] is the XOR of all data bits and c[0] to c[6]. The check
byte is {c[7], ..., c[0]}, so a word of zeros is valid. A single-bit error
in data or check bits is corrected, and a double-bit error is detected as
uncorrectable.

Register ring
-------------

The ring runs on ``ring_clk``. A packet is one 32-bit beat with
``ring_in_valid`` high. Every valid packet leaves on ``ring_out_valid`` and
``ring_out_data`` exactly one ``ring_clk`` cycle after it arrived, with its
hop count decremented modulo 16. A packet that arrives with hop count 0 is
served by this node: a read puts the register's value into the data field
and sets done, and a write is taken into the node's write queue (four
entries) and sets done. A write that finds the queue full, or that arrives
in the first few ``ring_clk`` cycles after a ring reset, leaves with done clear
and is not applied, and the ring master sends it again.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [31:28]
     - hop count
   * - [27]
     - 1 write, 0 read
   * - [26:25]
     - register: 0 CTRL, 1 WAYDIS, 2 ERRLOG, 3 STATUS
   * - [24]
     - done
   * - [23:20]
     - reserved, forwarded unchanged
   * - [19:0]
     - data

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - register
     - bits
     - field
     - reset
     - access
   * - CTRL
     - [0]
     - ENABLE
     - 0
     - read, write
   * - CTRL
     - [1]
     - FLUSH_BUSY
     - 0
     - read
   * - CTRL
     - [5:2]
     - SOCKETS, sockets in the system, legal 1 to 8
     - 8
     - read, write
   * - CTRL
     - [7:6]
     - CLUSTERS, remote clusters 8 and 9 present
     - 2'b11
     - read, write
   * - WAYDIS
     - [15:0]
     - way disable mask, 0xFFFF refused
     - 0
     - read, write
   * - ERRLOG
     - [19]
     - VALID
     - 0
     - read, any write clears
   * - ERRLOG
     - [18]
     - OVERFLOW, another error while VALID was set
     - 0
     - read, any write clears
   * - ERRLOG
     - [17:15]
     - CAUSE of the first error
     - 0
     - read, any write clears
   * - ERRLOG
     - [14:0]
     - INFO: PA[20:6] of the request for causes 0 to 4, PA[20:11] of the
       line with bits [4:0] read 0 for causes 5 and 6, or the register
       number for cause 7
     - 0
     - read, any write clears
   * - STATUS
     - [0]
     - ENABLED: requests are served
     - 0
     - read
   * - STATUS
     - [1]
     - FLUSH_BUSY
     - 0
     - read
   * - STATUS
     - [2]
     - INIT_BUSY: tag init is running
     - 0
     - read
   * - STATUS
     - [3]
     - NO_CORE_STATE: the ring side has had no state from the core since
       a reset of either domain
     - 1
     - read

Unused bits read 0. ERRLOG causes:

.. list-table::
   :header-rows: 1

   * - cause
     - error
   * - 0
     - request parity
   * - 1
     - illegal opcode
   * - 2
     - requester outside the system size
   * - 3
     - corrected ECC error in the data array
   * - 4
     - uncorrectable ECC error in the data array
   * - 5
     - corrected ECC error in fill data
   * - 6
     - uncorrectable ECC error in fill data
   * - 7
     - configuration write refused

When errors of several causes are seen in one cycle, the lowest cause number
is logged.

Configuration
~~~~~~~~~~~~~

The core owns the configuration. Ring writes cross to the core in order over
one handshake and the core applies them. The ring side keeps copies of the
registers, which ring reads return, and the core sends its whole state again
after every change and after a reset of either domain. A read therefore
returns the state as last sent by the core, and a write becomes visible to
reads only after it has crossed and been applied. After a ring reset the first
state may be older than the reset (Reset).

- A write of ``CTRL`` with ENABLE 0 while the ring side's CTRL.ENABLE reads 1
  starts the disable sequence, and sets FLUSH_BUSY in the ring side's copy at
  once.
- A write of ``CTRL`` with ENABLE 1 while tag init or the disable sequence is
  running takes effect when it ends.
- SOCKETS, CLUSTERS and WAYDIS change only while the core is disabled and
  idle (ENABLED, FLUSH_BUSY and INIT_BUSY all 0). A write that would change
  them at another time leaves them as they are, and is logged as cause 7.
  So are SOCKETS 0 or above 8 and WAYDIS 0xFFFF. A ``CTRL`` write applies
  its ENABLE bit in every case, and a ``CTRL`` write that sets ENABLE while
  the core is disabled and idle applies its SOCKETS and CLUSTERS too.
- A write of ERRLOG clears it. A write of STATUS is ignored.

With both domains out of reset and past the hold that follows a reset, and
with R a ``ring_clk`` cycle and C a ``core_clk`` cycle (each synchroniser
counted as three cycles of its clock):

- A change made in the core (a write applied, the end of tag init or of the
  flush, a new error in ERRLOG, ENABLED) shows in every ring read served
  14R + 8C or more after it, 15 ``ring_clk`` cycles at the rated clocks.
- A write taken into an empty queue is applied within 4R + 9C and shows in
  reads within 18R + 17C, 20 ``ring_clk`` cycles at the rated clocks. Each
  write ahead of it in the queue adds up to 8R + 9C.

Disable sequence
~~~~~~~~~~~~~~~~

Once the core applies ENABLE 0 it answers ERROR to every new request. It
waits until stages T2 to T7, the write queues, the miss buffer and the fill
buffers are empty, so every MISS before the write gets its notice. It then
writes every dirty line back to memory, invalidates every tag, and clears
FLUSH_BUSY only after the last write data beat has transferred. After the
sequence the memory holds every update made before the disable.

No bound on the length of the sequence is promised. It grows with the number
of dirty lines, and the testbench measured about five core cycles per dirty
line.

Way disable
~~~~~~~~~~~

A way whose WAYDIS bit is set is never chosen as a victim. Lines already held
in it stay readable, so WAYDIS should be written while the cache is flushed
(the core only accepts it then). With every way of a set claimed or
disabled, a miss to that set is answered RETRY.

Mesh links
----------

``mesh_we_out`` in cycle n+2 equals ``mesh_we_in`` in cycle n, and
``mesh_ew_out`` in cycle n+2 equals ``mesh_ew_in`` in cycle n, exactly. The
links have two register stages each, on ``core_clk``, with no reset, so
they keep passing data through a core reset. They are on the scan chains.

Reset
-----

Each reset pin feeds a two-flop synchroniser in its own domain, and no flop
has an asynchronous reset. A reset pin must be held low for at least four
cycles of its own clock, with that clock running.

- Core domain: the first two rising edges of ``core_clk`` that sample
  ``core_rst_n`` high are ignored, and the request sampled at the third is
  the first one accepted. From the third edge that samples ``core_rst_n``
  low until reset ends, no response, notice, memory request, read-return
  ready or write data is presented, and requests are ignored. The slice
  raises ``mc_rdata_ready`` at the third edge that samples ``core_rst_n``
  high (the edge that takes the first request), so it is high from the next
  cycle. Requests in
  flight, held lines, misses and dirty data are lost. After reset the core
  runs tag init for 64 cycles (INIT_BUSY) and is disabled, with every
  register at its reset value, so a request in the first cycle after reset
  is answered ERROR.
- Ring domain: the ring node ignores packets and presents none while in
  reset, with the same two-edge synchroniser delay on ``ring_clk``. The core
  keeps its configuration and its traffic, and sends its state to the ring
  side again, so reads return NO_CORE_STATE 1 only until that arrives. The
  first state word to arrive may be one the core made before the ring's reset
  ended, and the current state follows it. Ring
  writes that were queued and not yet applied are lost, and writes are
  refused for a few ``ring_clk`` cycles after the reset ends.
- A write that is queued on the ring side while the core domain is in reset
  crosses after the core's reset ends.

At power-on the flops of both domains hold random values, so both reset pins
must be low together: ``core_rst_n`` must not rise before ``ring_rst_n`` has
been low for four ``ring_clk`` cycles, and the reverse. Otherwise the side
that leaves reset first can take a ring write or a hold from the other side's
random state. After that each domain can be reset alone at any time.

Scan
----

With ``scan_en`` high every flop is on one of 16 chains and shifts from
``scan_in[i]`` to ``scan_out[i]`` on its clock. Chains 0 to 14 hold the
``core_clk`` flops and chain 15 the ``ring_clk`` flops, so no chain crosses
domains. ``scan_en`` also forces every clock gate open. In function
``scan_en`` must be 0, and ``scan_out`` carries no function.
