run-3: first pass of tdf through clock tree and routing
=======================================================

Flow of commit c4caeff (RTL as at 52e325d, with tlast and tuser of both output
streams zeroed while idle), rebuilt from synthesis: scan swap, floorplan,
timing-driven placement with the chains stitched after global placement, the clock
tree with repair at SS and FF, global route with repair, detailed route on 14
threads. Figures come from the flow's own timing (OpenSTA, placement or global-route
parasitics, 5 % OCV), not from sign-off.

.. table:: run-3 by stage

   ==============  ========  ==========  ==========  ==============  ============
   Stage           WNS (ps)  TNS (ps)    hold (ps)   area (um2)      overflow
   ==============  ========  ==========  ==========  ==============  ============
   global place    -37.0     -134.0      +12.2       12,209
   detail place    -37.8     -132.7      +12.2       12,209
   clock           -188.0    -6,782.2    -37.6       13,878
   global route    -153.7    -652.3      +8.3        14,014          0 gcells
   ==============  ========  ==========  ==========  ==============  ============

Clock tree
----------

The tree builder reported the core clock's 275 clock gates as a macro tree and the
1,042 ungated flops as a register tree, and built every gated net as a tree of its
own below its gate::

   [INFO CTS-0011]  Clock net "core_clk" for macros has 275 sinks.
   [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 1042 sinks.
   [INFO CTS-0101]  Average sink wire length 292.16 um
   core clock mean insertion before the root delay: 592.5 ps

A core clock path therefore passes the port, a long-wire buffer, the root, four
levels to a clock gate, the gate and up to four more levels below it, and the tree
builder adds chains of delay buffers to the register tree to balance it against the
gates' subtrees. The mean insertion at SS came out at 592 ps (late arrival, OCV
included), against the plan's 310 ps, so the root delay added nothing. The
latency report of the clock stage spans 282 to 654 ps; the vector-store flops behind
the 248 column gates of the chain capture are the latest. A trial on the placement
of the previous commit gave 499 ps with the same settings, and two changes tried
there did not help: -no_insertion_delay (mean 480 ps, spread 342 to 605 ps) and
larger sink clusters of 30 within 80 um (mean 532 ps).

Consequences seen in this run:

- Hold. The chains link neighbouring flops that hang on different gated subtrees,
  so skew shows up as hold misses on the scan inputs. Repair in the clock stage
  found 7,373 endpoints, inserted 14,140 buffers (+6 % area) and stopped at
  -38.7 ps (``g_lane[0].u_interp.record[94]/SI``).
- Clock gates. Inputs that reach a gate's enable lose the distance between the
  gate's early clock and the mean arrival that the budgets count from:
  ``prefetch_tvalid -> u_staged_config_gate.u_cell/ENA`` misses by 75.7 ps at
  global route.
- ``scan_in[7]``. The functional SDC gives every scan input a budget against
  ``core_clk``, but chain 7 holds ring-clock flops, so the path meets the one-period
  bound between the clocks and misses by 153.7 ps over a 280 um wire. Scan inputs
  are timed in functional mode too, because the scan flop's SI check does not depend
  on SE in the Liberty.

Fixes for the next pass, none of them run yet: order each chain by gated clock net
before location, so that links stay within one subtree; time ``scan_in[7]`` and
``scan_out[7]`` against ``ring_clk``; and rebuild the tree so that the gates sit
near their flops with shallow subtrees (splitting the largest gates by location,
larger gate cells) before any root delay.

Routing
-------

Global route used 21.5 % of the routing resources on M2 to M7 with no overflow,
651,809 um of wire. Detailed routing of 92,000 nets on 14 threads took 52 minutes
for its first iteration and left 23,350 violations, most of them on M2::

   [INFO DRT-0199]   Number of violations = 23350.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4
   Metal Spacing       56      0    563      0   1733      0    539
   Recheck             14      0   3890      0   2485      0    506
   Short                0      2   1978     76    708      9    278
   eolKeepOut           0      0   6675      0    823      0    574
   Total number of vias = 966867.

The second iteration had reached 60 % with 12,728 violations after another 52
minutes (36.5 GB) when the run was stopped, since it could not finish in this pass.
M2 carries 557,000 of the 967,000 vias. The likely causes are the 14,140 hold
buffers of the clock stage, which raised the cell area by 6 % to 14,014 um2 in the
densest rows, and the uniform layer adjustment of 0.25, which lets the global router
fill M2 as freely as M4. The fixes above remove most of the hold buffers; the next
run also judges a higher M2 adjustment at global route before it starts detailed
routing.

Pair
----

``tdf_pair`` ran on views of the block written from the global-route database
(estimated parasitics), since no routed block exists. The clock root reached each
instance's clock pins through two buffers. Setup repair made no move on the 257
failing port paths (worst ``e_writeback_tdata[46]`` at -468 ps), and hold repair
stopped at its buffer limit with ``u_east/costs_tdata[147]`` at -383 ps::

   [ERROR RSZ-0060] Max buffer count reached.

The pair's only registers lie inside the instances, which the budgets at this level
do not count, so every port path carries the block's insertion delay. Detailed
routing of the pair held at 240 to 259 violations from its tenth iteration, fell to
79 by the 28th and stayed there, while each iteration grew to 14 minutes at 13.5 GB.
The run was stopped in the 33rd of 64 iterations, before the router wrote its
violation report, so where the 79 lie was not seen.
