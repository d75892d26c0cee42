Beitel-TDF specification
========================

Beitel-TDF is the temporal recursive phase-disparity filter of the HDR quad-pixel
video ISP. It is hardened as an ASAP7 macro, ``tdf``, that the camera SoC places
four times, abutted west to east. Each instance filters one vertical stripe of the
frame. For every site it fuses the matching costs of two exposures, estimates a
disparity and its variance, fetches the prior state of the same scene point from
the previous frame, and combines both in a Kalman-style update. It sends the new
disparity and a confidence south, and writes a compressed 32-bit record of each
4x4 tile back to the frame store for the next frame.

The signal-level behaviour at the ports and registers is given in the interface
manual. This document gives the function, bit-exact, and the structure that
implements it. The reference model in ``model/`` follows this document exactly.

Rate, size and latency
----------------------

An 8K frame is 7,680 x 4,320 sites. An instance owns 1,920 columns and receives
32 overlap columns on each side, so it processes 1,984 x 4,320 = 8,570,880 sites a
frame. At 100 frames per second under the sensor's 2:1 burst readout a frame must
pass in 5 ms, which is 1.714 sites per ns. One lane at 1.0 GHz gives 1.0 site per
cycle and cannot carry the rate. Two lanes give 2.0 sites per cycle, 14% above
the need, and fit the 4x4 tile order, since a beat then carries the two sites of
one tile column in two adjacent rows. Three lanes would split tiles across beats
and break the bank scheme below. The top parameter ``LANES`` is therefore 2, and
the 272-bit cost bus follows from it.

At two sites a cycle a tile takes 8 beats, a tile row of 496 tiles 3,968 cycles,
and a frame of 1,080 tile rows 4.29 ms. The remaining 0.71 ms of the burst period
is used to preload the prior window of the next frame.

The pipeline has a fixed latency of L = 32 cycles from the cost handshake to the
result handshake while ``results_tready`` is high, against a bound of 40. Only
``results_tready`` stops the pipeline. Every other shortage only holds
``costs_tready`` low, and the sites already inside drain.

.. table:: Pipeline stages of one lane

   ========================================================  ======
   Stage group                                               Cycles
   ========================================================  ======
   cost receive register                                     1
   exposure fusion                                           2
   minimum search and parabola set-up                        3
   offset and measurement variance divide (2 bits a cycle)   8
   measurement format                                        1
   predicted variance and gain set-up                        2
   gain divide (12 quotient bits, 2 a cycle)                 6
   disparity and variance update                             2
   rounded square root (9 steps, 2 a cycle)                  5
   result format and send register                           2
   total                                                     32
   ========================================================  ======

The warp fetch runs beside fusion and estimate. The motion vector is looked up
when the cost beat is accepted and travels with it. The warp adds the vector to
the site positions (1 cycle), clamps them (1), forms the bank addresses (1), reads the
SRAMs (1), captures the bank words (1), evaluates the four tile planes at the
warped site (2) and interpolates (2). Its result waits in delay registers until
the predicted-variance stage.

The first synthesis (run place-1) gave 84,531 cells, 13,390 of them flip-flops
and 275 clock gates, for 11,045 um2 of standard cells. That is 1.7 times the early
estimate of 50,000 placed cells and within the planned size of 100,000 cells. The
vector store alone holds 5,208 flip-flops, and each lane about 2,400. The lane
count stays at 2, since one lane cannot carry the rate. With the six SRAMs
(4,213 um2) at 54% utilization the core is about 30,000 um2, and the 4:1 outline
gives a die of 88.1 x 352.1 um, which is taller than the 265 um SRAM column.

Number formats
--------------

.. table:: Formats

   ===================  ========  =====================================================
   Quantity             Bits      Format
   ===================  ========  =====================================================
   cost                 8         unsigned integer
   weight               6         unsigned fraction, value w/64
   disparity            12        two's complement, 4 fraction bits (1/16 site)
   variance             16        unsigned, 8 fraction bits
   stored variance      8         4-bit exponent, 4-bit mantissa (see below)
   gain                 12        unsigned fraction, value K/4096, truncated
   gradient             6         two's complement, 1/64 site of disparity per site
   motion vector        9, 12     two's complement, quarter sites (vertical, horizontal)
   ===================  ========  =====================================================

Every other product or quotient is rounded to nearest with ties away from zero
and then saturated to its format. In the formulas below, ``rnd(a/b)`` is that
rounding of an exact rational, ``sat_n`` saturates to an n-bit two's-complement
range, and ``floor`` rounds towards minus infinity. For b > 0,
``rnd(a/b) = sign(a) * floor((2|a| + b) / (2b))``.

Stored variance
~~~~~~~~~~~~~~~

A 16-bit variance V is stored as exponent e and mantissa m.

.. table:: Stored variance

   =============  ===============================
   e              value
   =============  ===============================
   0              m
   1 to 12        (16 + m) * 2^(e-1)
   13 to 15       65,535
   =============  ===============================

Encoding: V < 16 gives (0, V), and V from 16 to 31 gives (1, V - 16). Above that,
with k the index of the leading one of V, e = k - 3 and s = e - 1, and the
mantissa is ``floor((V + 2^(s-1)) / 2^s) - 16``. A mantissa of 16 after rounding
becomes (e + 1, 0), and any result with e above 12 is stored as (13, 0).

Function
--------

Positions
~~~~~~~~~

Sites arrive in 4x4-tile order, tiles left to right along a tile row and tile
rows top to bottom. A beat carries two vertically adjacent sites of one tile,
lane 0 at (x, y) and lane 1 at (x, y + 1), with y even. The 8 beats of a tile are
the four columns of rows 0 and 1, then the four columns of rows 2 and 3. Here x is
the local column (0 to W - 1, W the configured stripe width) and y the frame row
(0 to H - 1). The frame-global column of local column x is x + O, with O the
configured stripe offset.

Exposure fusion
~~~~~~~~~~~~~~~

Each lane carries eight long-exposure costs L[k], eight short-exposure costs
S[k] and a weight w. The fused cost of candidate k is

``c[k] = floor((w * L[k] + (64 - w) * S[k] + 32) / 64)``

which lies in 0 to 255.

Estimate
~~~~~~~~

The minimum search gives k*, the index of the smallest c[k], the lowest index on
a tie. The parabola is fitted through c0 = c[k*] and its neighbours cm = c[k* - 1]
and cp = c[k* + 1]. At the ends the missing neighbour is mirrored: k* = 0 takes
cm = c[1], and k* = 7 takes cp = c[6].

The curvature is a = cm - 2 c0 + cp (0 to 510) and the slope difference
n = cm - cp, with \|n\| <= a.

- Offset in 1/16 site: for a = 0 it is 0, otherwise
  ``f = sign(n) * floor((16 |n| + a) / (2a))``, which lies in -8 to 8.
- Measured disparity: ``z = 16 (k* - 4) + f``.
- Measured variance: for a = 0 it is 65,535, otherwise
  ``R = floor((2 Nm + a) / (2a))`` with Nm the measurement noise register.

Both quotients come from the shared restoring divider, which forms two quotient
bits a cycle.

Warp fetch
~~~~~~~~~~

The motion vector of the site's 16x16 block (block column x div 16, block row
y div 16) gives a horizontal component u and a vertical component v in quarter
sites. The vertical component is clamped to -10 to 9 when it is captured, which
limits vertical motion to -2.5 to +2.25 sites, the range that the prior window
holds. Block columns outside the frame use the vector of the nearest block column
inside it.

For each lane, with its row y_l:

- Px = 4x + u, clamped to 6 + 16 t_lo to 6 + 16 t_hi, where t_lo and t_hi are the
  first and last tile columns of the stripe that lie inside the frame;
- Py = 4 y_l + v, clamped to 6 to 6 + 16 (H/4 - 1);
- tx0 = (Px - 6) div 16, rx = (Px - 6) mod 16, tx1 = min(tx0 + 1, t_hi);
- ty0 = (Py - 6) div 16, ry = (Py - 6) mod 16, ty1 = min(ty0 + 1, H/4 - 1).

The four tiles are p00 = (tx0, ty0), p10 = (tx1, ty0), p01 = (tx0, ty1) and
p11 = (tx1, ty1). Tile centres lie at 4t + 1.5 sites, which is 16t + 6 in quarter
sites. The offset of the site from the centre of tile (tx, ty) is
Ox = Px - (16 tx + 6) and Oy = Py - (16 ty + 6), in quarter sites.

Interpolation
~~~~~~~~~~~~~

Each tile record holds a centre disparity D, gradients gx and gy, and a stored
variance. The plane of a tile at the site is

``q = sat_12(D + rnd((gx * Ox + gy * Oy) / 16))``

and the prior disparity and variance are

``x = sat_12(rnd((w00 q00 + w10 q10 + w01 q01 + w11 q11) / 256))``

``P0 = min(65535, rnd((w00 V00 + w10 V10 + w01 V01 + w11 V11) / 256))``

with V the decoded variances, w00 = (16 - rx)(16 - ry), w10 = rx (16 - ry),
w01 = (16 - rx) ry and w11 = rx ry.

Kalman update
~~~~~~~~~~~~~

- Predicted variance: ``P = min(65535, P0 + Np)``, with Np the process noise
  register.
- Gain: for R = 0 it is 0 when P = 0 and 4,095 otherwise; for R > 0 it is
  ``K = floor(4096 P / (P + R))``, which is then below 4,096.
- New disparity: ``d = sat_12(x + rnd(K (z - x) / 4096))``.
- New variance: ``Pn = rnd((4096 - K) P / 4096)``.
- Confidence: ``c = min(255, isqrt(Pn))``.

``isqrt`` is the rounded integer square root of the recurrence that is called
non-restoring in
"Development of a universal configurable integer square root calculator based on
FPGA" (section "Integer square root model"). For a 16-bit input it runs nine
iterations. Each brings down the next pair of input bits, the ninth a pair of
zeros, into the remainder r and tries ``r - (4 q + 1)``, where q is the root so
far. A result that is not negative becomes the new remainder and appends a 1 to q,
otherwise a 0 is appended. The nine-bit q is the root with one fraction bit, and
the rounded root is ``(q >> 1) + (q & 1)``. This equals the integer nearest the
square root, and is 256 for inputs from 65,281 up, hence the clamp. The update
above keeps Pn at or below 32,768, so the clamp is not reached from the ports, and
the unit test of the square root covers it.

Tile packer
~~~~~~~~~~~

When the 16 sites of a tile have their new disparities d and variances Pn, the
tile record is fitted to them. With i the column and j the row within the tile
(0 to 3), and hx = 2i - 3 and hy = 2j - 3:

- ``D = rnd(sum(d) / 16)``;
- ``gx = sat_6(rnd(205 * sum(hx d) / 2048))`` and ``gy`` likewise with hy;
- the stored variance encodes ``rnd(sum(Pn) / 16)``.

The factor 205/2048 approximates the least-squares slope, 1/10 of the sum, in the
gradient unit. Only owned tiles are written back, which are local tile columns 8
to W/4 - 9. Results leave for every site that enters, overlap included.

Tile record
~~~~~~~~~~~

.. table:: Tile record

   ======  ==========================================
   Bits    Field
   ======  ==========================================
   11:0    centre disparity D
   17:12   horizontal gradient gx
   23:18   vertical gradient gy
   27:24   variance mantissa m
   31:28   variance exponent e
   ======  ==========================================

Prefetch and writeback beats carry two horizontally adjacent records, the even
tile column in bits 31:0.

Prior-state window
------------------

The six 256x64 SRAMs hold six tile rows of 512 tile columns, 3,072 records. The
tile rows are taken in pairs. A pair occupies one of three pair slots, and each
slot has two banks, one for even and one for odd tile columns. A word holds the
two records of one tile column of the pair, the even row in bits 31:0.

.. table:: Window mapping

   =================  =========================================
   Item               Mapping
   =================  =========================================
   pair of tile row   T div 2
   slot of a pair     next slot in rotation (see below)
   bank               2 x slot + (C mod 2), for tile column C
   word address       C div 2
   half               T mod 2
   =================  =========================================

Slots are used in rotation, 0, 1, 2, 0 and so on, continuing across frames, by
the prefetch writer and by the reader alike, both from slot 0 after a core reset.
A frame of H rows has H/8 pairs.

For a lane the two tile rows lie in ty0 and ty0 + 1. The two lanes share the tile
columns and together need at most three consecutive tile rows, which lie in at
most two pairs. Two consecutive columns lie in the two banks of a slot. The two
lanes therefore read at most four banks, one word each, in one cycle, and two
requests never meet on one bank.

While tile row R is processed, rows R - 1 to R + 1 (clamped to the frame) must be
readable, which are pairs (R - 1) div 2 to (R + 1) div 2. The entry rules are:

- The first beat of tile row R enters only when pair min((R + 1) div 2, H/8 - 1)
  is complete.
- The first beat of a frame also waits until every pair of the previous frame has
  been released.

A pair is released, and its slot becomes free, when the read of the last beat of
tile row 2P + 2 has been captured in a cycle in which the pipeline advanced. At
the end of the frame's last tile row every pair that is still held is released in
the same way. A read is captured in a later cycle than it is issued, and a frozen
capture cycle reissues the read, so the release waits for the capture of the read, not for
its request. The prefetch writer never writes a slot that is held, so a prefetch
write never meets a read.

The prefetch stream delivers the prior records in raster order, W/8 beats a tile
row, ``prefetch_tuser`` on a frame's first beat and ``prefetch_tlast`` on each
tile row's last beat. The writer loads pair after pair into the next slot in
rotation, and waits while that slot is held. The even row of a pair is written
directly. The odd row is written by read-modify-write, because the macro has no
write mask, so the writer takes an odd-row beat every second cycle. After a core
reset the writer discards beats until the first beat with ``prefetch_tuser``.

Motion-vector chain and store
-----------------------------

The chain word carries the frame-global block column (bits 8:0), the vertical
vector (17:9), the horizontal vector (29:18), a frame-start flag (30) and a
row-start flag (31). Every instance registers the chain exactly once from its
west pins to its east pins, and captures the words of its own in-frame block
columns.

``tdf_mv_chain`` keeps two banks of 124 vectors of 21 bits. Block rows use the
banks in rotation, continuing across frames, capture and read alike. A word with
the row-start flag opens the next block row for capture, and the frame-start flag
also marks that block row as row 0 of a frame. After a core reset the store
discards words until one with the frame-start flag.

The source sends a block row's vectors after the instance has started the block
row before it, and before the instance starts that block row. The first beat of a
block row enters only when every in-frame vector of the block row has been
captured or dropped. A bank is released when the last beat of its block row is
accepted, which is also when that beat reads its vector. A word for a bank that is still in use is dropped and counted as
an overrun, and the entry of its block row then uses the bank's older contents
for that column.

Configuration ring and registers
--------------------------------

The ring carries bytes qualified by ``ring_in_valid``. A packet is three valid
bytes: a header, then the data, low byte first. Idle cycles may separate the
bytes. The node counts bytes from its ring reset. The header holds an operation
(bits 7:6), a hop count (bits 5:4) and a register address (bits 3:0).

.. table:: Ring operations

   ====  ================  =============================================================
   Op    Name              Action at a node
   ====  ================  =============================================================
   00    broadcast write   write the register, forward the packet unchanged
   01    write             hop 0: write and forward as a response with the new value;
                           otherwise forward with the hop count less one
   10    read              hop 0: forward as a response with the value;
                           otherwise forward with the hop count less one
   11    response          forward unchanged
   ====  ================  =============================================================

A response has op 11, hop 0 and the register address of the request. Every node
adds exactly one ring_clk register between its west and east pins.

.. table:: Registers

   ====  ===============  ======  ========  ===========================================
   Addr  Name             Access  Default   Meaning
   ====  ===============  ======  ========  ===========================================
   0     STRIPE_OFFSET    rw      0xFFE0    global column of local column 0, signed,
                                            multiple of 16
   1     STRIPE_WIDTH     rw      1984      W, sites a row, multiple of 16, 96 to 1984
   2     FRAME_WIDTH      rw      7680      global frame width, multiple of 16
   3     FRAME_HEIGHT     rw      4320      H, rows, multiple of 16, 16 to 4320
   4     NOISE_MEAS       rw      0x0400    Nm, measurement noise scale
   5     NOISE_PROC       rw      0x0010    Np, process noise, variance format
   8     STAT_CLAMPED     ro      0         vectors clamped vertically
   9     STAT_OVERRUN     ro      0         vector words dropped
   10    STAT_UNDERRUN    ro      0         tile rows that waited for the window
   11    STAT_FRAMING     ro      0         cost beats with tuser or tlast out of place
   ====  ===============  ======  ========  ===========================================

Other addresses read 0 and ignore writes. The status counters are 16 bits, stop
at 65,535 and clear at a core reset. The ring side reads a copy of them that is
refreshed continuously.

Configuration crosses to the core clock as held data with a request and
acknowledge handshake that restarts cleanly from either side's reset. A write
starts a transfer of all six registers. The core keeps the transferred values as
pending. A frame's copy is taken from them at the first of its prefetch frame
start and its chain frame start, and the core keeps up to two such copies ahead of
the frame that is entering, because the prefetch writer can run two frames ahead
of the cost receiver and the chain one. The other of the two events and the first
cost beat of the frame read the frame's copy. A transfer that completes after the
first of the two events is applied to the following frame.

Clocks, resets and modes
------------------------

.. table:: Clocks

   ============  ==========  =============================  ==================  =====================================
   Clock         Port        Period                         Uncertainty         Domain
   ============  ==========  =============================  ==================  =====================================
   ``core_clk``  core_clk    1.0 ns (func), 5 ns (shift)    30 ps setup, 8 ps   datapath, streams, chain, SRAMs
   ``ring_clk``  ring_clk    10 ns (func), 5 ns (shift)     300 ps setup, 8 ps  ring node, ring-side registers
   ============  ==========  =============================  ==================  =====================================

The clocks are asynchronous in ``func``. In ``shift`` both ports carry the
200 MHz shift clock, ``scan_en`` and ``scan_mode`` are 1, and every clock gate is
open.

Each clock has its own reset pin, ``core_rst_n`` and ``ring_rst_n``, asserted low
and asynchronous at the pin. Each is synchronized in its own domain by two
registers and applied synchronously, because the kit has no scan flop with an
asynchronous reset. In ``scan_mode`` the synchronizers are bypassed so that the
tester controls the resets. The ring reset is also synchronized into the core
domain.

.. table:: Resets

   ==================  ===================================  =======================================================
   Reset               Minimum length                       Effect
   ==================  ===================================  =======================================================
   core alone          8 core_clk cycles                    clears the pipeline, window, vector store, chain
                                                            register, status and core copy of the configuration;
                                                            the core then reloads the held configuration by a
                                                            fresh transfer before it accepts a cost or prefetch beat
   ring alone          4 ring_clk cycles                    returns the ring registers to their defaults; the core
                                                            keeps its applied and pending values until a new
                                                            write arrives
   both                both of the above                    every register returns to its default
   ==================  ===================================  =======================================================

The clocks run during a reset. No stream accepts a transfer while the logic behind
it is in reset.

Units
-----

One module a file, prefixed ``tdf_``. Per-lane units are instantiated twice by
``tdf``.

.. table:: Units

   ====================  =========  ==============================================================
   Module                Count      Function
   ====================  =========  ==============================================================
   ``tdf``               1          macro top, ``LANES`` parameter, pipeline control
   ``tdf_cost_rx``       1          cost stream receiver, position counters, entry rules
   ``tdf_fusion``        per lane   exposure fusion
   ``tdf_estimate``      per lane   minimum search, parabola fit, measurement variance
   ``tdf_divider``       several    pipelined restoring divider, two quotient bits a cycle
   ``tdf_mv_chain``      1          chain register and double-buffered vector store
   ``tdf_warp``          1          warped positions, tile selection and bank addresses
   ``tdf_prior_store``   1          six bank wrappers, prefetch writer, pair slots, bank read mux
   ``tdf_interp``        per lane   tile-plane evaluation and bilinear interpolation
   ``tdf_kalman``        per lane   predicted variance, gain, new disparity and variance
   ``tdf_isqrt``         per lane   rounded integer square root
   ``tdf_packer``        1          tile plane fit and writeback stream
   ``tdf_result_tx``     1          result stream and its skid buffer
   ``tdf_ring_node``     1          configuration ring node and ring-side registers
   ``tdf_config``        1          configuration and status transfer between the clocks
   ``tdf_sram``          6          wrapper of ``fakeram_256x64``
   ``tdf_clock_gate``    several    wrapper of the kit's integrated clock gate
   ``tdf_sync``          several    two-register synchronizer
   ``tdf_reset_sync``    2          reset synchronizer with the scan bypass
   ``tdf_pair``          1          two abutted instances, ``u_west`` and ``u_east``
   ====================  =========  ==============================================================

Flow control
~~~~~~~~~~~~

The pipeline registers of the datapath are clocked through clock gates that open
when the pipeline advances. The advance signal is registered. It falls when the
result skid buffer could not take another result, and the skid buffer absorbs the
one cycle of delay. An SRAM read whose capture cycle is frozen is repeated in the
next cycle, because the macro's read data is valid for one cycle only.

The cost receiver holds ``costs_tready`` low when the pipeline does not advance,
at a tile row's first beat until the pairs that the row reads are complete, at a
block row's first beat until its vectors are captured, and at any beat when the
writeback buffer could not take the records of the tiles already in the pipeline.

Levels
------

.. table:: Levels

   ============  ============  =================================================================
   Level         Module        Contents
   ============  ============  =================================================================
   ``tdf``       ``tdf``       the macro, flat, with the six SRAMs
   ``tdf_pair``  ``tdf_pair``  two hardened ``tdf`` instances, ``u_west`` and ``u_east``, abutted
   ============  ============  =================================================================

The pair's ports are the west instance's ports prefixed ``w_``, the east
instance's prefixed ``e_``, the chain and ring ends (``mv_in_*`` and ``ring_in_*``
into ``u_west``, ``mv_out_*`` and ``ring_out_*`` out of ``u_east``), and the shared
clocks, resets, ``scan_en`` and ``scan_mode``. The east instance's west pins meet
the west instance's east pins by abutment.

RTL freeze
----------

The RTL is frozen at commit 54a8b42. Its synthesis gave 87,952 cells and
11,246 um2 of standard cells, and the outline at a starting utilization of 54 % is a
die of 88.128 x 352.08 um (31,028 um2), 4:1, with the six banks in one column on the
east edge (floorplan: 54.9 % effective utilization). Synthesis that maps register
arrays to flops word by word (run-5, same RTL) gives 86,684 cells and 11,124 um2,
54.5 % at the floorplan, in the same outline. A later change to the RTL needs
a reason from a report, a review or a failing test, and is listed with it here.

Changes after the freeze:

- The overflow assertions of ``tdf_packer`` and ``tdf_result_tx`` start once reset
  has acted (``reset_seen``, a simulation-only flag with an initial value of 0).
  Reason: the pair's gate-level runs in run-5's sign-off, which simulate each
  instance from its RTL, failed in the runs that start every register at 1, where
  the writeback overflow assertion fired at 1 ns, before the synchronized reset had
  reached the packer. Synthesis ignores the assertions and drops the unread flag,
  but ABC's mapping follows the order of the elaborated source, so the same flow now
  gives 86,542 cells and 11,136 um2 (run-6) in place of 86,684 and 11,124 um2.
- The ``tlast`` and ``tuser`` outputs of the result and writeback streams come from
  flops of their own, reset and cleared while no beat is offered, in place of an AND
  of the marker flop with ``tvalid``. Reason: the Liberty-against-flat report of
  run-6 read the SS view's clock-to-output of ``results_tlast`` 39.3 ps above the
  flat early arrival, against 10 ps, and two flops behind a gate give two
  arrivals that one table cannot hold. Behaviour at the ports is unchanged, and the
  block's testbench passes every run on the changed RTL. Synthesis then gives
  87,880 cells and 11,221 um2 (run-7).
- The next values of the prefetch writer's position (``column_following``,
  ``row_following``, ``at_row_end``, ``at_frame_first``), the four outcomes of
  the reserved-record count for a tile's entry and a writeback pop
  (``committed_held``, ``committed_entered``, ``committed_popped``,
  ``committed_entered_popped``, ``space_after``) and the two queue outcomes of the
  staged configuration's clock enable (since replaced, below)
  are formed from registers alone and carry the synthesis attribute ``keep``.
  Reason: the flat timing of ``tdf_pair`` in run-8 missed setup at SS by 4.0 ps on
  six endpoints behind ``writeback_tready`` and ``prefetch_tvalid``, and the
  block's own report of the same run (``hold_paths.txt``) read ``space_ok`` 22.3 ps
  short of the 50 ps that the flow keeps for a level above. ABC had shared the sums
  and comparisons and put the late inputs at the head of carry chains of up to 11
  gates. With the attribute the late inputs only select between prepared values.
  Timed on the synthesized netlist at SS with ideal clocks, the worst path from
  ``prefetch_tvalid`` gains 135 ps and the one from ``writeback_tready`` 43 ps.
  Behaviour is unchanged, and the block's testbench passes every run with 30 of 30
  mutants caught. Synthesis then gives 87,482 cells and 11,195 um2 (run-9).
- A frame's configuration is fixed at the first of its prefetch frame start and
  its chain frame start, in two copies (``first_config``, ``second_config``) that
  replace the prefetch and staged copies. The prefetch writer's width and height,
  the vector store's capture geometry and the cost receiver's columns are all
  taken from the frame's copy. Which copy a frame start loads is formed from the
  counts of frames ahead alone (``prefetch_fixes_first``,
  ``prefetch_fixes_second``, ``chain_fixes_first``, ``chain_fixes_second``, with
  ``keep``), and the copies' data inputs depend on registers only. Reason: the
  vector store took its geometry from the last transferred values at each
  frame-start word, which belong to the previous or the next frame when block row
  0 arrives before the frame's ring writes or after the next frame's. Entry then
  hung, or a block row read the vectors of other columns (design review R12). The
  ``offset`` run's three new steps fail on the earlier RTL and pass on this one,
  and the block's mutants are 30 of 30. Synthesis then gives 85,355 cells and
  11,016 um2 (run-12).
