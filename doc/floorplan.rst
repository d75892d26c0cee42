Beitel-TDF floorplan
====================

The ``tdf`` macro is a tall strip, four times as high as it is wide, so that four
instances abut west to east across the frame. The six prior-state banks stand in one
column along the east edge with their pins facing west, and the logic fills the rest
of the core in the order of the data flow, from the cost receiver at the north to the
result and writeback streams at the south. The floorplan is built by the flow scripts
from the synthesized netlist. Every object is found by query, so that the scripts
follow the RTL as it changes.

.. figure:: ../runs/tdf_units.png
   :width: 20%

   Registers of run-3 by unit and the banks (grey), north at the top.

Outline
-------

The outline is sized from the first synthesis of the complete RTL at a starting
utilization of 54 %, counted as standard cells and macros over the core.

.. table:: Outline

   ===================================  ==============  ==========================================
   Item                                 Value           Derivation
   ===================================  ==============  ==========================================
   standard cells, synthesized (LVT)    11,045 um2      84,531 cells, 13,390 of them flops
   scan flop swap                       +976 um2        13,390 x (0.3645 - 0.2916) um2
   clock gates                          +76 um2         275 ICGx1
   banks                                4,213 um2       6 x 16.72 x 42 um
   core at 54 %                         30,206 um2      (12,098 + 4,213) / 0.54
   die                                  88.128 x        204 x 0.432 um by 163 x 2.16 um,
                                        352.08 um       height over width 3.995
   core margin                          1.08 um         4 rows on every side
   core                                 85.968 x        1,592 sites by 1,296 rows,
                                        349.92 um       30,082 um2, 54.2 %
   ===================================  ==============  ==========================================

The die width is a multiple of 0.432 um (eight sites and nine M5 pitches) and the height
a multiple of 2.16 um (eight rows and 45 M4 pitches), so that the rows, the tracks and
the abutted neighbours line up. The first synthesis gave about 70 % more cells than
the estimate of 50,000 in the specification, mainly flops (13,390) and the XOR and
majority cells of the multipliers. Later syntheses of the RTL moved the cell count by
less than 3 % (86,745 cells at the time of run ci-1), which the utilization window of
the floorplan check (51 % to 57 %) absorbs.

Prior-state banks
-----------------

Each bank is a ``fakeram_256x64`` (16.72 x 42 um) inside a ``tdf_sram`` wrapper, found
as every instance of that master. Its index is the last number in its hierarchical
name, and bank 0 is placed at the north.

.. table:: Bank placement

   ========================  ==================================================================
   Item                      Rule
   ========================  ==================================================================
   column                    east edge on the core edge, x = 70.328 to 87.048 um
   orientation               R0, so that every signal pin is on the west edge (M4)
   slot                      one sixth of the core height, 58.32 um, the bank centred in it
   origin                    rounded to 2.16 um, which puts every pin on an M4 track
   gap                       16.32 um between banks, 8.16 um at the ends of the column
   halo                      1.08 um north and south, no rows and no cells
   pin keep-out              2.7 um west of the pin edge, no rows and no cells
   ========================  ==================================================================

The banks are spread evenly over the height rather than stacked, so that bank 2 and
bank 3 lie beside the middle band, where the bank read mux and the capture register
are, and no bank is further than 146 um from it. The gaps are channels of 60 rows in
which the logic that drives a bank's address and write data can sit next to its pins.
The pin keep-out leaves the 139 pins of a bank (one every 0.288 um, six M4 tracks
apart) room for their M4 stubs and the vias up to M5 before the first cell. Rows,
taps and end caps are cut around the halo and the keep-out, and a placement blockage
covers the same area, which the global placer respects as well.

Logic bands
-----------

The logic is planned west of the column (66.5 um wide) in bands along the data flow:

- north: cost receiver, fusion and estimate of lane 0 in the west half and of lane 1
  in the east half, prefetch writer, and the ring node and configuration in the
  north-west corner;
- middle, beside banks 2 and 3: chain capture, warp, bank read mux and both
  interpolators;
- south-middle: both Kalman lanes with their dividers and square roots;
- south: packer, writeback, result transmitter and the scan ports.

The bands are not fenced. The pins and the banks pull the units towards their bands,
and a region is added only where a placement shows a unit far from its band. Where
the units of run place-2 ended up has not been measured yet.

Pins
----

.. table:: Pin plan

   ==========================================  =====  =======  ======================================
   Ports                                       Edge   Layers   Span
   ==========================================  =====  =======  ======================================
   costs_tvalid, tready, tuser, tlast,         north  M5, M7   1.08 to 42.06 um (0.293 um apart)
   costs_tdata[135:0]
   ring_rst_n, core_rst_n, core_clk, ring_clk  north  M5, M7   42.06 to 46.06 um, centred on 44.064
   costs_tdata[271:136], prefetch_tvalid,      north  M5, M7   46.06 to 87.05 um (0.201 um apart)
   tready, tuser, tlast, prefetch_tdata[63:0]
   results_*, scan_en, scan_mode, scan_in,     south  M5, M7   1.08 to 87.05 um in this order
   scan_out, writeback_*                                       (0.661 um apart)
   mv_in_valid, mv_in_data[31:0]               west   M6       y = 167.6 to 184.5 um (0.512 um apart)
   ring_in_valid, ring_in_data[7:0]            west   M6       y = 345.1 to 349.2 um
   mv_out_valid, mv_out_data[31:0]             east   M6       the offsets of their west counterparts
   ring_out_valid, ring_out_data[7:0]          east   M6       the offsets of their west counterparts
   ==========================================  =====  =======  ======================================

Layers alternate from pin to pin on the north and south edges. Each east pin has the
offset and layer of the west pin of the same name with ``in`` for ``out``, so that the
chain and the ring pass straight through four abutted instances. The east pins lie
over the bank column, which blocks only M1 to M4, and the chain sits at mid height
next to the chain capture. Pins are 0.4 um long and of the layer's minimum width,
snapped to the tracks by the pin placer.

Power grid
----------

.. table:: Power grid

   ======  =====================================  ==========  ========
   Layer   Use                                    Width       Pitch
   ======  =====================================  ==========  ========
   M1, M2  rails along the rows                   0.018 um    0.54 um
   M5      straps over the whole core             0.12 um     5.4 um
   M5      straps across each bank's M4 stripes   0.12 um     2.7 um
   M6      straps over the whole core             0.288 um    5.4 um
   M7      straps, the block's supply pins        0.544 um    10.8 um
   ======  =====================================  ==========  ========

The chip connects to the M7 straps from M8 and M9. The vias between M6 and M7 are
given a cut pitch of 0.34 by 0.08 um, because the default cut spacing is below the
45 nm that the rule deck requires. Signals are routed on M2 to M7 and clocks on M4 to
M7. The static drop must stay within 0.8 % of the supply at the typical corner, with
3 mW for each bank. The sign-off's analysis of run-7 reads 0.52 % on VDD and
0.57 % on VSS, the worst beside bank 4, at the typical corner and 0.70 V.

Scan chains
-----------

Synthesis maps every flop to a plain flop, and the floorplan stage swaps each for its
scan twin (SDFH), with SE on ``scan_en``. The first stages of the nine synchronizers
stay plain flops, so that their output reaches nothing but the second stage. After
global placement the chains are stitched by location.

.. table:: Scan chains

   =======  ==========  ======  ===============================================
   Chain    Clock       Flops   Route
   =======  ==========  ======  ===============================================
   0 to 6   core_clk    1,880   a vertical strip each, north up its west half
                        or      and south down its east half, in bands of
                        1,881   1.08 um
   7        ring_clk    289     the configuration and ring flops
   =======  ==========  ======  ===============================================

``scan_in[i]`` feeds the first flop of chain i, each flop's QN feeds the next SI,
and the last QN leaves through an AND with ``scan_en``, so that ``scan_out`` reads 0
outside shift. The chains invert at every flop, since the scan flop has only QN.
The chain order is written to ``build/tdf/scan_chains.txt``, which the scan shift
simulation (``make scan-shift``) reads to shift a random pattern through every
chain of the netlist and to compare every flop's state in the last 32 cycles.

``scan_en`` drives one port buffer, which feeds the eight scan output gates and the
root of a buffer tree of its own. The tree is built by the stitch from the placed
SE pins of the scan flops and clock gates (13,657 pins). The pins are split at the
median of the longer side of their box until each group holds at most 24, each
group gets a ``BUFx4`` at its centre, and those buffers are grouped the same way
under ``BUFx12`` cells, level by level, up to the root. This gives 570 leaf buffers
and 24 above them. Left to the electrical repair, the enable became a string of 35
buffers in series whose last pins lay 3.2 ns from the port at SS (run-7), more than
the 3 ns that the shift constraints leave after the input delay of 2 ns.

Clocking
--------

``core_clk`` and ``ring_clk`` enter at the middle of the north edge, beside their
resets. Until the clock tree is built, timing uses ideal clocks, and the port budgets
count from the clock edge, which ``at_mean_arrival`` turns into the mean arrival at
the registers once the tree exists. The tree is planned for a mean insertion delay
near 310 ps at the slow corner, every flop between 270 and 350 ps and a skew within
80 ps.

The RTL has 275 clock gates, one for each pipeline stage group, and the largest of
them clock up to 680 flops spread over most of the logic column. Built as they stand,
each gate gets a tree of its own below it, so a gated flop sits behind the root tree,
the gate and three or four more levels (run-3: mean 592 ps at SS). Before the tree is
built, each gate is therefore cloned once for every local group of its flops, at most
16 flops within a half-perimeter of 24 um, and each clone is placed at the centre of
its group and drives it directly. Clones share the gate's enable and test enable, so
the function is unchanged. A clone drives up to 5 flops as an ``ICGx2``, up to 10 as an
``ICGx3`` and more as an ``ICGx4``, so that loads and delays stay close. The tree is
then built for the root nets only (``-clk_nets``), and reaches the 2,300 or so gates
and the ungated flops like leaf buffers.

The tree buffers and the gates are SLVT. In the trials of run-4 the same structure
came out at a mean of 385 ps at SS in LVT and at 330 ps in SLVT, and groups of 16
flops within 24 um, in place of 24 within 30 um, brought the mean to 320 ps and the
latest flop from 405 to 382 ps.

The banks' clock pins are taken off the clock net before the tree is built and hung
on it afterwards, because the tree builder otherwise gives them a tree of their own
that runs early. Each bank gets a copy of the leaf buffer nearest its clock pin,
driven from the same net, so that it is clocked with that leaf's flops. The tree is
estimated with M5's resistance, the layer on which it is mostly routed, in place of
the platform's 51 ohm/um. The register tree's leaves drive at most 16 flops within
30 um: leaves of 24 flops within 50 um gave a clock slew of 122.6 ps at TT in run-5,
against a limit of 60 ps. Buffers at the root then raise the mean insertion delay
on placement parasitics until it lies within half a step (10 ps) of 325 ps, since
the routed tree comes out 20 to 36 ps faster than that estimate (run-4, run-6 and
run-7) and its latest flops lie about 38 ps above its mean. Run-7 aimed at 340 ps,
and 45 flops ended above 350 ps. The first root buffer adds little,
because it mostly takes the tree's load off the port's driving cell (run-6: -4.5 ps,
then +19.4 ps for the second). The routed ECO then delays the leaf nets of flops
still below 273 ps. The later routing moves those flops a few ps earlier again
(run-9: from 273.0 ps to 266.3 ps), so the hold stage gives each clock buffer or
gate clone that drives a flop still below 273 ps its LVT twin, and then its RVT twin,
which have the same layout and leave the wires as they are.

After the tree the constraints are read again, so that the port budgets count from
the mean arrival, and timing is repaired at SS and FF together. The flow frees
``scan_en`` and ``scan_mode`` for this repair, so that hold is repaired on the shift
paths too, and drops their setup paths, which the shift constraints time at 200 MHz.
``scan_en`` also takes the shift constraints' minimum input delay (0 ps from the
mean arrival), since its own hold to the SE pins is otherwise never repaired.
Repair may use SLVT cells.

Pair level
----------

``tdf_pair`` places ``u_west`` and ``u_east`` side by side, so that the east pins of
``u_west`` meet the west pins of ``u_east`` and the chain and ring pass between them
by abutment. A margin of standard-cell rows surrounds the two instances and holds the
port buffers and the clock root.

.. table:: Pair outline

   ===================  ===============================================================
   Item                 Value
   ===================  ===============================================================
   die                  193.536 x 386.64 um
   u_west origin        (8.64, 17.28) um
   u_east origin        (96.768, 17.28) um
   side margins         8.64 um west and east
   end margins          17.28 um north and south
   ===================  ===============================================================

The margins are multiples of 8.64 um, the least common multiple of the row height,
the site width and every layer's track pitch, so the instances' pins lie on the
tracks of the pair. A halo of 1.08 um on the long edges and 2.16 um on the short
edges holds no rows, cells or margin grid, because the margin's M7 straps otherwise
end 0.1 um from the instances' north and south pins, which left those pins no room
to turn (242 violations after three routing iterations, none with the halo). Hold is
not repaired at this level, since the chain and ring meet hold inside each instance
and the port budgets count from the clock edge at the pins (see the integration
notes). Each port of an instance has its pin on the die edge in line with
the instance pin and on the same layer, so a port buffer sits in the margin between
the two. The shared clocks and resets sit at the middle of the north edge, and
``scan_en`` and ``scan_mode`` at the middle of the south edge, next to the
instances' own scan pins. From the north edge, ``scan_en`` crossed the whole pair,
and the flat pair's shift setup from ``scan_en`` to the scan outputs read -600.8 ps
at SS (run-8). The grid repeats the block's rails and M5 to M7 straps in
the margins and adds M8 and M9 straps, 1.6 um wide at a pitch of 10.8 um, over both
instances, joined to their M7 supply pins. The feed points for the drop analysis are
bumps on a 21.6 um grid, twice the pitch of the top straps, VDD and VSS alternating,
each feeding the M9 straps of its net under a 16 um pad. The grid is centred on the
die, with as many rows and columns as the die's height and width hold when rounded
to whole pitches (18 rows, 9 columns, 162 bumps), so that it reaches to within about
half a pitch of each edge. Run-5 took whole pitches only, which left the north margin
42 um from the nearest row, and the clock root there dropped 4.0 % on VSS against the
pair's 1.2 %. ``scripts/bump_sources.tcl`` writes the feed points for the sign-off
configuration from the pair's database, and ``make check-bumps`` holds the
configuration to them.

Pair grid drop
--------------

The sign-off command draws each instance's whole current at one node of its
supply terminal, so the static drop of the pair's own grid is checked by
``scripts/pair_ir.py`` (``make check-pair-ir``). For each rail it builds a resistor
network of the pair's M9 and M8 straps, the V8 and V7 arrays and the M7 supply
pins of both instances. The rail is held at the supply at the bump feed points of
the sign-off configuration, and each instance draws at every M7 site of its pins
the current that the block's own IR run passes there into M6. The margin's rails,
straps and cells are left out. Layer resistances are those of the kit's extraction
rules (M7 0.400, M8 0.338 and M9 0.356 ohm a square), since the platform gives M8
and M9 none, and via resistances are the platform's (V7 8.2 and V8 6.3 ohm a cut).
The block's run is at the typical corner and 0.70 V, with 71 mW for each instance,
and every drop is given as a share of the SS supply of 0.63 V.

.. table:: Static drop of the pair's grid, share of 0.63 V

   ====  ==========  ===============  ===============  ===============  ======
   Rail  Bumps       Pair (1.2 %)     Block (0.8 %)    Together (2 %)   Run
   ====  ==========  ===============  ===============  ===============  ======
   VDD   43.2 um     2.46 %           0.53 %           2.98 %           run-6
   VSS   43.2 um     2.40 %           0.57 %           2.97 %           run-6
   VDD   21.6 um     0.81 %           0.52 %           1.32 %           run-7
   VSS   21.6 um     0.78 %           0.57 %           1.35 %           run-7
   ====  ==========  ===============  ===============  ===============  ======

The worst points lay on the east-most supply pin of an instance, over its bank
column, about 36 um from the nearest bump of the rail, and of the VDD figure
13.6 mV fell in M8 and M9. Halving the bump pitch, to twice the top strap pitch,
met the share without a change of the straps. The check fails on a copy of the
feed points with one VSS bump left (``make test-check-pair-ir``).

Checks
------

``scripts/check_floorplan.tcl`` holds a database to the settings of the flow and to
this plan: outline and core margin, utilization, bank master, count, orientation,
position, grid, order and pin side, the halo and keep-out blockages (and, once the
cells are legalized, that no cell lies inside them), the edge and layer of every
signal port, the lane and clock order on the north edge, the mirrored east pins, the
scan flops and their enables, the scan chains once they are stitched, the supply
connection of every cell, the power grid and its pins, and the routing layers. It
fails on a damaged copy of the placed database (``make test-check-floorplan``), in
which bank 2 is mirrored and one chain pin is moved.
