run-6: smaller clock clusters, shift hold in the ECO, a last routed fix stage
=============================================================================

Flow rebuilt from synthesis with the changes of commit 3c616a5
(the stage rows say ``dfafe60-dirty``, the commit that synthesis saw, since the
changes were committed while the run went on) and the final stage of commit
afe9385. Figures come from the flow's own timing (OpenSTA, 5 % OCV) unless a
sign-off run is named.

Changes against run-5
---------------------

- The overflow assertions of ``tdf_packer`` and ``tdf_result_tx`` start once reset
  has acted. Run-5's pair sign-off had failed its gate-level runs from an all-ones
  start. Synthesis ignores assertions, but ABC maps the elaborated source in another
  order: 86,542 cells and 11,136 um2 (86,684 and 11,124 before).
- Register-tree clusters of 16 flops within 30 um (24 within 50 before), for the
  clock slew of 122.6 ps at TT that run-5's sign-off read on a 24-flop leaf.
- The clock stage aims its root delay at 340 ps on placement parasitics, since
  run-4's routed tree came out 36 ps below that estimate.
- The ECO adds no root buffer: run-5's root buffer read a step of 11.1 ps on the
  route stage's SPEF and gave 0.9 ps once routed. It repairs slew with a 10 %
  margin, hold with 12 ps, and repairs hold on the reset inputs at shift's budgets,
  where run-5 read -15.2 ps from ``core_rst_n``.
- A last stage on the ECO's routed result (``flow/tdf/final_swap.tcl``, below).
- The views leave ``scan_en`` free, so that the scan outputs keep their arcs.
- The pair's bump array reaches to within half a pitch of every edge (9 rows).

.. table:: run-6 by stage

   ==============  ========  ==========  ==========  ==============  ============
   Stage           WNS (ps)  TNS (ps)    hold (ps)   area (um2)      overflow
   ==============  ========  ==========  ==========  ==============  ============
   global place    -50.9     -388.5      +12.2       12,127
   detail place    -50.3     -409.7      +12.1       12,127
   clock           -1.9      -3.3        +4.9        13,302
   global route    -2.7      -4.7        +5.8        13,318          0 gcells
   route           +11.7     0.0         -4.5        24,799 (fill)   0 DRC
   ECO             -6.7      -12.2       +6.3        24,799 (fill)   0 DRC
   final           +16.7     0.0         +2.6        24,799 (fill)   0 DRC
   ==============  ========  ==========  ==========  ==============  ============

Clock tree
----------

The smaller clusters gave a narrower tree. The clock stage's log::

   core clock insertion before the root delay: mean 321.5 ps, 288.0 to 351.7 ps
   root delay stage 0: mean 317.1 ps, 283.6 to 347.1 ps
   root delay stage 1: mean 336.5 ps, 303.0 to 366.4 ps

The first root buffer lowered the mean, since it takes the tree's load off the
port's driving cell, and the second added 19.4 ps. Routed, the tree came out 20 ps
below the estimate (``core clock insertion before the ECO: mean 316.1 ps, 280.8 to
344.6 ps``), inside the window of 270 to 350 ps, so the ECO delayed no flop. The
clock stage split the 275 gates into 2,143 and inserted 1,973 hold buffers.
Detailed routing took 20 minutes on 14 threads (16,235, 1,471, 781, 6, 1, 1 and 0
violations, peak 28 GB).

ECO and final stage
-------------------

The ECO inserted 16 tie cells and 28 slew buffers, 174 hold buffers for the reset
inputs in shift mode and 3,004 at 12 ps of hold margin in functional mode, and
routed every signal net again in 31 minutes (0 violations). Setup then read
-6.7 ps on two endpoints behind one flop, which the new wiring had slowed::

   -6.7  u_cost_rx  top  u_cost_rx.block_column[2]$_SDFFE_PP0P_/QN -> s0_vector[17]$_DFF_P_/D
   -5.6  u_cost_rx  u_cost_rx  u_cost_rx.block_column[2]$_SDFFE_PP0P_/QN -> u_cost_rx.skid_tags[23]$_DFF_P_/D

A first sign-off run of that block with the threshold swaps alone passed setup and
hold and failed one slew pin and one clock leaf::

   fail slew/func/SS: 1 pins over; worst place4859/A 0.3266 ns (at most 0.32)
   fail slew/func/TT: 74.417 ps (at most 60), u_prior_store.b_data[4]$_DFF_P_/CLK; 3 of 13391 pins over

The slew sits on a net of 87 um that a hold buffer (HB1xp67) drives, and the clock
leaf ``clkbuf_leaf_37_core_clk_regs`` had 13 flops near it and 3 flops 100 um away.
The final stage therefore swaps L and R cells on paths below 5 ps to their SLVT
twins (21 cells, no wire changes), moves each register-tree flop more than 40 um
from its leaf to the nearest other leaf (14 flops), repairs slew with the ECO's
margin (4 buffers, 1 resize), and routes only the 18 changed nets again (260, 31,
28, 1, 1 and 0 violations, 15 minutes). The flow's last report::

   stage final: wns 16.7 ps, tns 0.0 ps, hold 2.6 ps, area 24798.6 um2

Own checks on the final block
-----------------------------

``scripts/clock_insertion.tcl`` on the final database with its SPEF::

   corner  flops   min_ps  mean_ps   max_ps  skew_ps   port_offset_ps
   SS      13097    282.2    308.9    334.2     52.0   -11.7..20.7
   TT      13097    222.4    244.4    266.2     43.8    -9.0..20.3
   FF      13097    189.7    209.6    231.0     41.2    -8.8..19.5

.. table:: Own checks, run-6 final database

   ==================  ======  ==================================================
   Check               Result  Figure
   ==================  ======  ==================================================
   scan shift          pass    every chain, on final.v and this run's chain file
   four-state reset    pass    every control output known after reset, final.v
   SLVT share          pass    2.70 % of cells, limit 25 %
   insertion, skew     pass    282.2 to 334.2 ps at SS; skew 52.0, 43.8, 41.2 ps
   Liberty vs flat     fail    677 of 6,768 arcs over 10 ps, 664 on early rows
   flat pair timing    fail    setup -26.1 ps at SS on pair inputs; hold met
   ==================  ======  ==================================================

Sign-off of the final block
---------------------------

``signoff run signoff/tdf.toml -j 6 --record`` on the final database, recorded in
``runs/signoff.csv``::

   PASS  electrical   13 of 13 items passed, 418 s
   PASS  slack        36 of 36 items passed, 423 s
   PASS  clocks       16 of 16 items passed, 868 s
   PASS  gatesim      20 of 20 items passed, 1248 s
   PASS  drc          3 of 3 items passed, 1379 s
   PASS  mutants      2 of 2 items passed, 1433 s
   SIGNOFF PASS tdf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with setup +13.7 ps and hold +2.6 ps over every mode and corner. One mutant of the
block survives its bench (bit 13 of the overrun counter).

.. table:: Sign-off of tdf, run-5 against run-6

   ===========  ==============================  ==============================
   Item         run-5 final                     run-6 final
   ===========  ==============================  ==============================
   setup        +7.4 ps                         +13.7 ps
   hold         -0.6 ps (FF), shift -15.2 ps    +2.6 ps
   slew         16 pins, worst 0.334 ns         met
   clock slew   122.6 ps at TT                  met (limit 60 ps)
   verdict      SIGNOFF OPEN, 25 passed         SIGNOFF PASS, 28 passed
   ===========  ==============================  ==============================

Liberty views against flat timing
---------------------------------

``make check-liberty`` fails at every corner::

   SS       2256      325          0          218.8        207.8      800
   TT       2256      271          0          170.5        162.0      823
   FF       2256       81          0          137.5        130.7      821

Of the 677 rows over 10 ps, 664 compare the view's one clock-to-output table, the
late arrival, with the early flat arrival: ``results_tlast`` reads 39.3 ps later in
the view than its earliest flat arrival at SS, and ``scan_en`` to ``scan_out[7]``
218.8 ps. A level above that times hold through the views is optimistic by that
much. The other 13 rows are ``results_tready`` setup and hold (11 to 27 ps) and one
``ring_out_data[5]`` arc (11.0 ps). The check's search for combinational arcs kept
only the worse output edge, which left 16 scan-output arcs unmatched on the first
try, and now searches each edge on its own. After that change, ``make test-check-liberty``
ran again and the check failed on its shifted ``costs_tvalid`` arc, as it should.

Pair
----

``make pair`` on the final views routed the pair to 0 violations and merged its
GDS. The views now leave ``scan_en`` free, so that the scan outputs, which leave
each instance through an AND with it, have arcs, and the pair's bench runs the
block's tests on both instances (10 runs, 8.4 s of simulation): its first sign-off
run of this pass caught 20 of 30 mutants (66.7 %, at least 85 %). The deciding run,
``signoff run signoff/tdf_pair.toml -j 6 --record``::

   PASS  crossings    5 of 5 items passed, 42 s
   PASS  constrained  19 of 19 items passed, 48 s
   PASS  gatesim      20 of 20 items passed, 404 s
   OPEN  ir           0 of 2 items passed, 446 s
   PASS  mutants      2 of 2 items passed, 1441 s
   PASS  drc          3 of 3 items passed, 1618 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF OPEN tdf_pair (not signed off): 25 passed; open: ir, parasitics, slack

The mutants run caught 27 of 30 and 15 of 20 control mutants. Survivors: a bit of
u_east's variance divider (``tdf_divider.sv:38``), a warp ``slots_used`` bit,
``a_odd`` in the prior store's writer, and among the controls ``at_frame_first``,
the ``window_ready`` gate in ``tdf_cost_rx``, ``!discarding``, ``started`` in the
vector chain and one capture enable.

The three open items are ``tool:`` rows. Slack and parasitics are run-5's, tried
again with signoff 1.6d (output setup -191.8 ps, input hold -257.2 ps at SS). The
drop is new in this form::

   fail drop/VDD: 9.7261 % (at most 1.2), 68.1 mV at u_west (50.16, 193.32)
   fail drop/VSS: 7.859 % (at most 1.2), 55 mV at u_west (49.52, 193.32)

The check draws each instance's whole current (71 mW, from tdf's own run) at one
node, the instance's centre, and the largest currents (19 mA) run on the two M9
straps nearest it. Run-5's 4.0 % at the clock root came from a run without the
instances' current. The same check with run-5's bump rows read 10.3 % and 9.0 % at
the same node, so the bump rows that now reach the margins are kept.

Flat timing of the pair (``make check-flat-pair``) on the final views::

   mode   corner   setup_ps setup_tns_ps   viol    hold_ps hold_tns_ps   viol cross_setup cross_hold
   func   SS          -26.1     -3137.5    326       21.9         0.0      0      380.5      194.1
   func   FF          131.6         0.0      0        2.6         0.0      0      646.4       94.9
   shift  SS         1931.9         0.0      0       21.9         0.0      0     3996.4      194.1
   shift  FF         2232.7         0.0      0        2.6         0.0      0     4329.2       94.9

Every setup miss lies behind a pair input (``prefetch_tuser``, ``writeback_tready``):
the pair's port buffer (BUFx4, about 30 ps) and wire come on top of the input
budget that the block meets with its own margin. The block needs about 30 ps more
on those inputs, which its flow SDC can reserve.

The first pass of this check reported 24,242 scan inputs and 11,652 D pins without a
constraint in shift mode. In a probe, the flops behind clock gates launched no path
there: OpenSTA passes no clock edge through a clock gate whose test enable is held
at 1. The check now leaves ``scan_en`` free in shift mode, which times the scan and
functional inputs of every register at the shift clock. The table above is from
that run, in which only the 31,050 SE pins, constant in that mode, stand without a
constraint.

The check's bad input (``make test-check-flat-pair``) could not be made on this
layout, since its generator found no SPEF net into the east instance's chain and
ring pins, which join by abutment. It now gives each such net a D_NET of its own
with 2 pF at the east pin, and the check then fails as it should::

   FAIL func SS crossing setup: worst slack -7063.5 ps
