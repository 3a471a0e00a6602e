Integration notes
=================

``dirslice`` is one directory cache slice, placed once for each memory channel,
between its home agent on the north edge and its memory controller on the south
edge. The neighbouring LLC slice's two mesh links cross it from west to east.
It is one flat hard block on ASAP7 with M8 and M9 removed. Port behaviour is
given in the interface specification, and the reasons behind the figures in the
specification.

Clocks
------

============  ========  =====  ============================================
clock         func      shift  relation
============  ========  =====  ============================================
``core_clk``  1.111 ns  10 ns  drives the home agent, memory controller and
                               mesh ports
``ring_clk``  10 ns     10 ns  asynchronous to ``core_clk``, drives the ring
                               ports
============  ========  =====  ============================================

- Each clock has 33 ps of setup and 8 ps of hold uncertainty. Setup is met at
  SS with 5% OCV, and hold at SS and FF.
- The two clocks may have any phase and frequency relation. Their only crossing
  is inside the block, through synchronisers.
- The block's clock insertion delay is about 300 ps (planned). The Liberty
  model will carry the value as built, and the chip balances its clock to the
  block's clock pin with it.
- Clock gating is inside the block. ``scan_en`` forces every gate open.

Resets
------

Both resets are active low and asynchronous at the pin. Each feeds a two-flop
synchroniser on its own clock, and either can be asserted alone at any time.
The interface specification, section Reset, gives the cycle-exact behaviour.

==============  ============  ===================  ===========================
pin             domain        minimum pulse        lost
==============  ============  ===================  ===========================
``core_rst_n``  ``core_clk``  4 ``core_clk``       requests in flight, held
                              cycles, clock        lines, misses, dirty data
                              running
``ring_rst_n``  ``ring_clk``  4 ``ring_clk``       ring writes queued and not
                              cycles, clock        yet applied
                              running
==============  ============  ===================  ===========================

- While a domain is in reset, no port of that domain presents or accepts a
  transfer. In core reset ``mc_rdata_ready`` and the core domain's valid
  outputs are low.
- Every port output of the core domain comes from a flop. ``mc_rdata_ready``
  is one too, cleared by the synchronised reset. It drops from the third
  ``core_clk`` edge that samples ``core_rst_n`` low and rises one cycle after
  the valid outputs leave reset. ``mc_wdata`` and ``mc_wdata_valid`` come from
  their own register.
- After a core reset the slice runs tag init for 64 cycles and stays disabled
  (it answers ERROR) until the ring writes ``CTRL.ENABLE``. The configuration
  returns to its reset values, so it must be written again.
- After a ring reset the core keeps its configuration and traffic and sends its
  state to the ring side again. Ring writes are refused (done clear) for a few
  ``ring_clk`` cycles after the reset ends, and the ring master sends them
  again.
- The mesh links have no reset and pass data through a core reset.
- The memory controller's side of the slice's channels must share the core
  reset, as listed below.

Port budgets
------------

The budgets are the specification's limits, as input and output delays measured
against the mean clock arrival at the block's port registers. Every minimum
delay is 0.

=========================================  ==========  ============  ============
ports                                      clock       input delay   output delay
=========================================  ==========  ============  ============
home agent (``ha_*``)                      core        450 ps        450 ps
memory controller (``mc_*``)               core        610 ps        610 ps
mesh links (``mesh_*``), both edges        core        555 ps        555 ps
ring (``ring_in_*``, ``ring_out_*``)       ring        5 ns (50%)    5 ns (50%)
``scan_en`` in ``func``                    core, ring  556 ps, 5 ns
scan chains 0 to 14 in ``func``            core        556 ps        556 ps
scan chain 15 in ``func``                  ring        5 ns          5 ns
every port in ``shift``                    own clock   3 ns (30%)    3 ns (30%)
=========================================  ==========  ============  ============

Each reset pin has an input delay of 0 on its own clock, and its path to the
first synchroniser stage is bounded to one period of that clock, 1,111 ps for
``core_rst_n`` in ``func``. Hold is not checked on it, because the
synchroniser takes any arrival time. In ``func`` ``scan_en`` is held at 0.

Every input is driven by a ``BUFx2_ASAP7_75t_L`` and every output drives 5 fF.
The chip's drivers and loads at the pins must be no weaker and no heavier, or
the budgets above do not hold.

Constant outputs
----------------

``mc_req_addr[45:41]`` is always all ones and ``mc_req_addr[5:0]`` is always
zero, because the directory lines live at ``{5'b11111, PA[45:11], 6'b0}``.
The chip can leave them unconnected or tie off the receiving logic.
``scan_out`` carries no function in ``func``. Until the scan chains are
stitched, ``scan_out[15:0]`` is tied to 0 and each scan flop's scan input is
tied to its own output, so the chains do not shift yet. These are the only
constant outputs.

Memory controller
-----------------

The memory controller must:

- return reads in the order of their requests,
- keep same-address order between reads and writes,
- accept write data beats in the order of the write requests, before or after
  the request itself,
- hold a read return while ``mc_rdata_ready`` is low (all four fill buffers
  busy),
- after ``core_rst_n`` is asserted, return no data for reads requested before
  it, and drop a write request whose data beat has not transferred.

The slice meets its throughput target with memory reads of about 80 core cycles
and the request channel ready in 90% of cycles. With a slower memory or a less
ready channel the miss buffer fills, and the slice answers RETRY to the home
agent.

Mesh links
----------

``mesh_we_out`` in cycle n+2 equals ``mesh_we_in`` in cycle n, and
``mesh_ew_out`` likewise, exactly two ``core_clk`` cycles in both directions.
The LLC links must count these two cycles in their own latency. Stage 1 of each
link sits by its input edge and stage 2 by its output edge. The stages are on
the scan chains and have no reset.

Register ring
-------------

The slice is one ring node on ``ring_clk``. It forwards every packet one cycle
later with the hop count decremented, and serves the packet that arrives with
hop count 0. A write that finds the node's queue full leaves with done clear,
and the ring master must send it again.

Scan
----

There are 16 chains, ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 14 shift on
``core_clk`` and chain 15 on ``ring_clk``, both at 100 MHz in ``shift``.
``scan_en`` must be 0 in function. The macros are not on the chains.

Metal stack and power
---------------------

- The block uses M1 to M7 only. The GDS holds no shape above M7.
- Signal pins sit on M5 on the north and south edges and on M4 or M6 on the
  west and east edges.
- The supply pins are the M7 straps (VDD and VSS).
- The static IR limit of 2.5% a rail is the block's own, from its M7 pins to
  its cells and macros. The chip's grid drop to those pins adds to it, so the
  chip's budget must share the limit out between the two levels.
- The macros draw about 46.4 mW at TT (estimate, abstract macros). The logic's
  power comes from the sustained workload's activity.

The stack-reduction script (``flow/platform.py``) is handed off with the views,
so the chip's set-up can drop M8, M9, V7, V8 and the layers above them from the
kit in the same way.

Hand-off views
--------------

The flow runs through placement (``make place``), and no Makefile target
builds these views yet. None of them has been produced, and each will come from
the routed database.

======================  =======================================================
view                    content
======================  =======================================================
GDS                     layout on M1 to M7
LEF abstract            outline, pins in the team's pin order, obstructions
Liberty timing model    port timing at SS and FF, in ``func`` and ``shift``
netlist                 the routed Verilog netlist
SPEF                    extracted parasitics
SDC                     the block's constraints by mode
stack-reduction script  removes M8, M9, V7, V8 and the layers above
======================  =======================================================
