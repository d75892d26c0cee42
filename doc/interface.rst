Beitel-TDF interface
====================

This manual gives everything that is seen at the ports and registers of ``tdf``.
The arithmetic behind the data fields is in the specification. Every stream is
AXI4-Stream. A transfer takes place in a ``core_clk`` cycle in which ``tvalid``
and ``tready`` are both 1. A source holds ``tdata``, ``tlast`` and ``tuser``
stable while ``tvalid`` is 1 and ``tready`` is 0, and never withdraws ``tvalid``
before the transfer. ``tready`` never depends combinationally on ``tvalid``.
On the two output streams ``tlast`` and ``tuser`` read 0 while ``tvalid`` is 0,
so that no output is unknown after reset.

Ports
-----

.. table:: Ports of tdf

   ===================  =====  ====  ======  ===========================================
   Port                 Dir    Bits  Edge    Function
   ===================  =====  ====  ======  ===========================================
   core_clk             in     1     north   core clock, 1.0 GHz
   ring_clk             in     1     north   ring clock, 100 MHz, asynchronous
   core_rst_n           in     1     north   core reset, asserted low, asynchronous
   ring_rst_n           in     1     north   ring reset, asserted low, asynchronous
   costs_tdata          in     272   north   two cost lanes, lane 0 in bits 135:0
   costs_tvalid         in     1     north
   costs_tready         out    1     north
   costs_tlast          in     1     north   last beat of a tile row
   costs_tuser          in     1     north   first beat of a frame
   prefetch_tdata       in     64    north   two prior records, even tile column in 31:0
   prefetch_tvalid      in     1     north
   prefetch_tready      out    1     north
   prefetch_tlast       in     1     north   last beat of a tile row
   prefetch_tuser       in     1     north   first beat of a frame
   results_tdata        out    40    south   two result lanes, lane 0 in bits 19:0
   results_tvalid       out    1     south
   results_tready       in     1     south
   results_tlast        out    1     south   last beat of a tile row
   results_tuser        out    1     south   first beat of a frame
   writeback_tdata      out    64    south   two tile records, even tile column in 31:0
   writeback_tvalid     out    1     south
   writeback_tready     in     1     south
   writeback_tlast      out    1     south   last beat of a tile row
   writeback_tuser      out    1     south   first beat of a frame
   scan_en              in     1     south   scan shift enable
   scan_mode            in     1     south   scan test mode
   scan_in              in     8     south   scan chain inputs
   scan_out             out    8     south   scan chain outputs
   mv_in_valid          in     1     west    motion-vector chain in
   mv_in_data           in     32    west
   mv_out_valid         out    1     east    motion-vector chain out
   mv_out_data          out    32    east
   ring_in_valid        in     1     west    configuration ring in (ring_clk)
   ring_in_data         in     8     west
   ring_out_valid       out    1     east    configuration ring out (ring_clk)
   ring_out_data        out    8     east
   ===================  =====  ====  ======  ===========================================

Every output comes straight from a register. Inputs are sampled on the rising
edge of their clock. The ring ports belong to ``ring_clk``, every other data
port to ``core_clk``.

Cost stream
-----------

.. table:: Cost lane, 136 bits

   =========  ============================================
   Bits       Field
   =========  ============================================
   63:0       long-exposure costs, candidate k in 8k+7:8k
   127:64     short-exposure costs, candidate k in 64+8k+7:64+8k
   133:128    saturation weight w
   135:134    zero, not read
   =========  ============================================

Lane 0 carries site (x, y) and lane 1 site (x, y + 1) of the same tile. The beat
order within a frame is fixed by the configured stripe width W and frame height
H, as the specification gives it: W/4 tiles a tile row, 8 beats a tile, H/4 tile
rows, W H / 2 beats a frame. ``costs_tuser`` is 1 on the first beat of a frame and
``costs_tlast`` on the last beat of each tile row.

After a core reset, and once the configuration has been reloaded, the receiver
takes no beat until the first frame's first window pair and block row 0 vectors
are complete, since it cannot tell that frame's first beat before taking it. It
then accepts and discards beats until the first beat with ``costs_tuser``, which
starts a frame. That frame's prior and block row 0 vectors must therefore be sent
without waiting for the discarded beats. From then on the position of every beat comes from the receiver's own
counters. A beat whose ``tuser`` or ``tlast`` differs from the counters is
processed at the counters' position and counted in STAT_FRAMING. A frame follows
the previous one directly, and its first beat must carry ``tuser``. Within a
frame the receiver takes a beat in every cycle when nothing holds it. The previous
frame's pairs are released 5 cycles after its last beat, and the first beat of
the next frame can enter 3 cycles after that release at the earliest, both later
by each cycle in which the pipeline does not advance.

A frame runs on the configuration that the core fixes for it, as the section
Configuration ring gives it. Chain words are captured only once the configuration
has been loaded after a core reset.

``costs_tready`` is 0 while the core is in reset, until the configuration has been
reloaded after a core reset, while the pipeline is frozen by ``results_tready``,
and at the entry holds of the specification: a tile row's first beat waits for
its window pairs, the frame's first beat also for the release of the previous
frame's pairs, a block row's first beat for its motion vectors, and any beat for
space in the writeback buffer. A tile row whose first beat, offered after the
release of the previous frame's pairs, finds its window incomplete counts once in
STAT_UNDERRUN. The count pauses until 2 cycles after that release, so a first tile
row that can enter 3 cycles after it is not counted. The first tile row after a
core reset is not counted.

Result stream
-------------

.. table:: Result lane, 20 bits

   =========  ============================================
   Bits       Field
   =========  ============================================
   11:0       new disparity d
   19:12      confidence c
   =========  ============================================

There is exactly one result beat for every cost beat that enters, in the same
order, overlap columns included. ``results_tuser`` and ``results_tlast`` repeat the
position of the cost beat: first beat of a frame and last beat of a tile row. The
result of a cost beat accepted in cycle t is offered in cycle t + 32 when
``results_tready`` has been 1 in every cycle from t - 1 on. Each cycle from
t - 1 on in which ``results_tready`` is 0 delays the result by at most one cycle.
Cycle t - 1 counts because the freeze follows ``results_tready`` through a
register and a one-beat skid register behind the cost receiver takes the beat.
While ``results_tready`` is 0 the pipeline freezes within one cycle, and a skid
buffer of two results holds what is
already under way. No result is lost or repeated.

Prefetch stream
---------------

The prefetch stream carries the prior of each frame: H/4 tile rows of W/4 records,
two records a beat, W/8 beats a tile row, in raster order. ``prefetch_tuser`` is 1
on the frame's first beat and ``prefetch_tlast`` on each tile row's last beat.
The writer counts the beats of a tile row itself and does not read
``prefetch_tlast``. The prior of frame f must be sent, in full, before the prior of frame f + 1. The
writer takes an even tile row at one beat a cycle and an odd tile row at one beat
every second cycle, and waits while the next pair slot is still held by the
reader. ``prefetch_tready`` is 0 while the core is in reset and until the
configuration has been reloaded. After a core reset the writer accepts and
discards beats until the first beat with ``prefetch_tuser``.

The records of tiles outside the frame, in the overlap of the outer stripes, are
never used, since warped positions are clamped to the frame. The source may send
any value for them.

Writeback stream
----------------

The writeback stream carries the new record of each owned tile, local tile
columns 8 to W/4 - 9, two records a beat, (W/4 - 16)/2 beats a tile row, in
raster order. ``writeback_tuser`` marks the frame's first beat and
``writeback_tlast`` each tile row's last beat. A writeback beat is offered 31
cycles after the last cost beat of its odd tile is accepted, when the pipeline
advances in every cycle between and no earlier beat waits. Every tile reserves
one record from its first beat until its record leaves or is dropped. Entry stops
while 10 records are reserved, except that the tile whose first beat reserves the
tenth may take one more beat in the next cycle. Ten records cover every tile
between the cost receiver and the packer. The buffer holds 4 beats, since at that limit
one reserving tile is still held at the entry and one record waits for its pair.
When ``writeback_tready`` stays 0, ``costs_tready`` falls before the buffer
could overflow, and the results of sites already inside still
leave at the fixed latency.

Motion-vector chain
-------------------

.. table:: Chain word

   =========  ================================================
   Bits       Field
   =========  ================================================
   8:0        frame-global block column, unsigned
   17:9       vertical vector, quarter sites, signed
   29:18      horizontal vector, quarter sites, signed
   30         frame start: first word of a frame's first block row
   31         row start: first word of a block row
   =========  ================================================

``mv_out_valid`` and ``mv_out_data`` are ``mv_in_valid`` and ``mv_in_data`` one
``core_clk`` cycle later, unchanged, and 0 while the core is in reset. The chain
has no ready signal. Each block row is sent as one row-start word followed by the
other words of the row, each in-frame block column once, in any order. Words of
block columns outside the instance's stripe, or outside the frame, are passed on
and otherwise ignored.

The words of block row b must arrive after the first beat of block row b - 1 has
entered and before the first beat of block row b is offered. A word that arrives
late holds the entry of its block row, with ``costs_tready`` 0, until the row's
in-frame vectors are complete. A word that arrives while its bank is still used by
block row b - 2 is dropped and counted in STAT_OVERRUN, and its block column then
uses the vector that the bank held before. After a core reset, words are ignored
until one with the frame-start flag.

Configuration ring
------------------

The ring runs on ``ring_clk``. A byte moves when ``ring_in_valid`` is 1, and a
node puts every byte on ``ring_out`` exactly one ``ring_clk`` cycle after it
arrives, changed as the specification's operation table says. A packet is a
header byte and two data bytes, low byte first, and idle cycles may separate them.
A response carries op 11, hop 0, the register address and the register's value.
A write to registers 0 to 5 reaches the core through a transfer that completes
at most 10 ``ring_clk`` cycles after the node takes the write's last byte.
Several writes in quick succession are merged, and the core applies the last
value of each register.

The core fixes a frame's configuration from the last completed transfer at the
first of two events. One is the frame's prefetch frame start, the cycle in which
the first beat of its prior is accepted. The other is its chain frame start, the
cycle after the first word of its block row 0 (with the frame-start flag) arrives
on ``mv_in``. The prefetch writer, the vector store and the cost receiver use that
copy for the whole frame, so block row 0 is captured for the frame's own columns
even when its words arrive while the previous frame is still entering. The ring
writes for a frame must therefore be taken by the node at least 10 ``ring_clk``
cycles before the first of the two events. A transfer that completes later is
applied to the following frame.

The status registers are copies, refreshed every 6 ``ring_clk`` cycles, of
counters in the core, and lag them by at most 10 ``ring_clk`` cycles.

Resets and start-up
-------------------

.. table:: Port states in reset

   ====================================  ===============================================
   Condition                             Outputs
   ====================================  ===============================================
   core reset, from 3 core_clk cycles    every core tvalid and tready 0, mv_out_valid 0,
   after core_rst_n falls                scan_out 0
   ring reset, from 3 ring_clk cycles    ring_out_valid 0
   after ring_rst_n falls
   ====================================  ===============================================

A core reset must last 8 ``core_clk`` cycles and a ring reset 4 ``ring_clk``
cycles, with the clocks running. Both may be asserted together, in any order. At
power-up both must be asserted, because the handshakes of the configuration
crossing are cleared by the ring reset alone. A core reset alone leaves them
running and raises a reload request instead.
After a core reset ends the core asks the ring side for the held configuration.
The costs and prefetch streams stay not ready until that transfer has completed,
which takes at most 10 ``ring_clk`` cycles once both resets have ended. A
transfer offered in the first cycle after a reset ends is therefore accepted
later, never lost.

Requests that meet
------------------

.. table:: Outcomes where requests meet on one resource

   ==========================================  ========================================
   Case                                        Outcome
   ==========================================  ========================================
   prefetch write and bank read                cannot meet: the writer only loads a free
                                               slot, and a slot stays held until its last
                                               read has been captured while the pipeline
                                               advanced
   configuration write and frame start         a transfer completed before the frame's
                                               prefetch or chain frame start, whichever
                                               comes first, is applied to that frame,
                                               otherwise to the following frame
   chain word and its use                      late: entry holds; two rows early:
                                               dropped and counted
   results_tready falls in mid-tile            the pipeline freezes, the SRAM reads are
                                               repeated, nothing is lost, order is kept
   writeback_tready falls in mid-tile          entry stops when needed, results go on
   ring write and ring reset                   the register takes its default; a
                                               transfer under way is abandoned and the
                                               core keeps its applied and pending
                                               values until a new write arrives
   ring write and core reset                   the core reloads the ring's values after
                                               its reset, including the new write
   ==========================================  ========================================
