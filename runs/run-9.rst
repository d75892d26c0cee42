run-9: stream handshakes that only select, and early flops slowed by flavour
============================================================================

``make -k -j2 signoff SIGNOFF_RECORD=--record`` with ``RUN=run-9`` in a clean clone
with an empty ``build/``. Synthesis to the swap stage ran at commit 0f7ac74. The hold
stage crashed twice and missed the insertion window once (below), and each time the
clone was brought to the commit that fixed it and the same make was started again.
Make rebuilt only the hold stage and what follows it, because no input of the
earlier stages differs between 0f7ac74 and the final commit 202fbcb (they change
documents and ``flow/tdf/final_hold.tcl`` only). The last make ended with status 0.
The stage rows say ``-dirty`` because the run's own rows are appended to
``runs/runs.csv``. Figures come from the flow's own timing (OpenSTA, 5 % OCV) unless
a sign-off run or an own check is named.

Late handshakes at the head of carry chains
-------------------------------------------

Run-8's flat timing of the pair missed setup at SS by 4.0 ps behind
``writeback_tready`` and ``prefetch_tvalid``, and the block kept only 27.7 ps of the
50 ps that its flow reserves at the stream inputs. Its worst path ran from the port
through 11 gates of the prefetch writer's row counter::

   920.7 ^ prefetch_tvalid (in)
   952.0 v _147560_/Y (NAND2x1p5_ASAP7_75t_SL)
   ...
  1093.7 ^ _150462_/Y (AND3x1_ASAP7_75t_SL)
  1119.2 ^ _150465_/Y (AND3x1_ASAP7_75t_SL)
  ...
  1223.0 ^ u_prior_store.write_row[10]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)
   -14.5   slack (VIOLATED)

ABC sees every input arrive at time 0, so it had folded the handshake into the
increment's carry chain, and it had shared the two comparisons of the
reserved-record count (``space_ok``) behind one multiplexer driven by the pop. The
RTL now forms the next values from registers alone and marks them ``keep``, which
makes them boundaries for ABC, so that the late inputs only select (specification,
section RTL freeze). A first form kept the sum that includes the cost side's
``entry_tile_start``, and ``costs_tvalid`` to ``space_ok`` then read -97.7 ps at
detailed placement. That run was stopped, and the count now prepares all four
outcomes of an entry and a pop. The block's bench passes every run with 30 of 30
mutants caught.

Hold stage
----------

The hold stage's RVT swaps now leave a cell alone when its output has less than
10 ps of setup slack, since run-8's swap of a buffer on the ``writeback_tready`` path
took 6.5 ps. Its first version read that slack between swaps, and OpenSTA then
retimed the design and crashed on the paths it had found (signal 11 in
``Properties::getProperty``, then signal 6 in ``Path::prevArc``). The paths are now
read out first and every swap is chosen before the first one is made.

The insertion check then failed::

   FAIL SS insertion: 192 of 13097 flops outside 270 to 350 ps

The routed ECO had lifted the earliest flop to 273.0 ps on its placement
estimate, and the later routing moved it to 266.3 ps. The hold stage now gives each
clock buffer or gate clone that drives a flop below 273 ps its LVT twin, and then
its RVT twin, which keeps every wire. A first version left out the gate clones and
found one buffer, since most early flops hang directly on a clone. With them::

   clock buffers to L: 211, mean 284.1 ps, 270.6 to 321.8 ps
   clock buffers to R: 28, mean 284.2 ps, 272.9 to 321.8 ps

The stage measures with three corners loaded, and its latest arrival (321.8 ps)
differs from the insertion check's, which loads one corner a session and is the
one judged: 272.9 to 316.8 ps at SS with a mean of 284.1 ps. The cause of the
difference was not looked into.

.. table:: run-9 by stage (flow timing with the 50 ps input margin)

   ==============  ========  ==========  ==========  ==============  ============
   Stage           WNS (ps)  TNS (ps)    hold (ps)   area (um2)      overflow
   ==============  ========  ==========  ==========  ==============  ============
   global place    -31.1     -2,021.7    +12.2       12,248
   detail place    -31.2     -2,508.7    +11.8       12,248
   clock           -14.4     -26.9       +5.6        13,246
   global route    -8.4      -11.5       +6.0        13,261          0 gcells
   route           -4.1      -9.6        -2.7        24,799 (fill)   0 DRC
   ECO             -4.3      -5.4        +2.5        24,799 (fill)   0 DRC
   last (swap)     +7.9      0.0         -10.3       24,799 (fill)   0 DRC
   hold            +7.9      0.0         +3.5        24,799 (fill)   0 DRC
   ==============  ========  ==========  ==========  ==============  ============

Against run-8 the stream inputs gained 62 ps at global placement and the flow meets
its input margin from the swap stage on. The ECO's hold repair inserted 3,249 hold
buffers. The hold stage swapped 10 cells to RVT on hold paths.

Sign-off
--------

``signoff run signoff/tdf.toml -j 8 --record``::

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS tdf: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``signoff run signoff/tdf.toml -j 4 --release --out build/signoff/tdf_release`` on
the same database::

   SIGNOFF PASS tdf: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

.. table:: tdf sign-off, run-8 and run-9

   ==========================  ==================  ==================
   Item                        run-8               run-9
   ==========================  ==================  ==================
   func setup, SS              +6.0 ps             +16.7 ps
   func hold, FF               +0.7 ps             +3.5 ps
   shift setup, SS             +383.9 ps           +392.7 ps
   shift hold, FF              +0.7 ps             +3.5 ps
   IR drop, TT                 0.47 %, 0.52 %      0.47 %, 0.52 %
   power, TT, workload         71.33 mW            70.19 mW
   mutants                     30 of 30            29 of 30
   ==========================  ==================  ==================

The mutants check drew a different set on the changed RTL, and one survived:
``rtl/tdf_mv_chain.sv:204: u_mv_chain.read_bank inverted``. The bench's runs never
offer both vector banks a frame-start row at one entry, which is when the reader's
choice shows.

``signoff run signoff/tdf_pair.toml -j 8 --record``::

   OPEN  parasitics   0 of 3 items passed
   OPEN  slack        16 of 24 items passed
   OPEN  ir           0 of 2 items passed
   SIGNOFF OPEN tdf_pair (not signed off): 24 passed; open: ir, parasitics, slack

The three open items are the ``tool:`` rows, with output setup -148.5 ps and input
hold -229.8 ps at SS and a drop of 5.87 % (VDD) and 5.38 % (VSS) at the node where
the check draws ``u_west``'s current. The pair's mutants are 27 of 30 and 20 of 20
in control logic. Beside the two survivors of run-8 (the warp slot mark, proved
equivalent, and ``a_odd`` in the writer), bit 1 of ``committed_entered_popped`` in
``u_west`` survives, a value of the new count that is used only when a tile enters
in the cycle of a pop.

Own checks
----------

.. table:: Own checks, run-9 final database

   =============================  =====================================================
   Check                          Result
   =============================  =====================================================
   scan shift                     PASS on every chain
   four-state reset               PASS, every control output known after reset
   SLVT share                     PASS, 2.74 %
   mode coverage                  PASS, 13,397 registers clocked and timed in both modes
   insertion and skew             PASS, 272.9 to 316.8 ps at SS, skew 43.9, 40.9, 40.0 ps
   Liberty against flat           PASS, worst 1.5, 1.2, 1.0 ps at SS, TT, FF
   flat timing of the pair        PASS, func setup +11.6 ps at SS, hold +3.5 ps at FF
   pair on the views              PASS, inputs setup +31.0 ps at SS, chain hold +120.3 ps
   pair drop                      PASS, VDD 0.81 %, VSS 0.78 %, with the block 1.32, 1.35 %
   bumps                          PASS, sign-off sources equal the pair's bump plan
   =============================  =====================================================

Flat timing of the pair now passes in func and shift at SS and FF. It had missed in
run-6, run-7 and run-8.

Not run or open
---------------

- The pair's ``--release`` run was not repeated. Its ``tool:`` rows hold the
  release bars of parasitics, slack and ir open, as in run-8.
- ``make handoff`` collected the hand-off set from this final database after the
  sign-off runs, in the same clone.
- The block's new survivor and the pair's new survivor have no test in this run.
