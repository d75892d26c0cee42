run-12: frame configurations fixed at the first frame start, and the last stages' repairs
=========================================================================================

``make -k -j2 tdf pair RUN=run-12`` and then ``make -k -j2 signoff
SIGNOFF_RECORD=--record RUN=run-12`` in a clean clone with an empty ``build/``, on
a machine with no earlier build. Synthesis to the hold stage ran at commit
e742881, which changes the RTL of release 1.2 in ``tdf`` and ``tdf_mv_chain`` and
gives the hold stage its margin in ps. Three later commits changed the last two
stages, and each time the clone was brought to the new commit and make rebuilt
from the changed stage on (below). The sign-off make ran at commit 5e7e7ce, whose
flow inputs are those of the final database. The stage rows in ``runs/runs.csv``
are the run's own, copied from the clone, and say ``-dirty`` because the run
appends them to that tracked file. Figures come from the flow's own timing
(OpenSTA, 5 % OCV, with 50 ps kept at the stream inputs for the level above)
unless a sign-off run or an own check is named.

Frame configurations
--------------------

The vector store took its capture geometry from the last values transferred to
the core, at each frame-start word, while the prefetch writer and the cost side
used the frame's copy fixed at its prefetch frame start. A block row 0 that
arrives before the frame's ring writes was captured with the previous frame's
geometry, and one that arrives after the next frame's writes with the next
frame's, so entry hung or a block row read other columns' vectors. A store of
two banks of 124 vectors cannot capture for a geometry that is fixed only later,
since a block row carries up to 512 words, so the rule was moved: a frame's
configuration is now fixed at the first of its prefetch frame start and its chain
frame start, and the prefetch writer, the vector store and the cost receiver read
that copy (interface manual, section Configuration ring). Two copies replace the
prefetch and staged copies. The block bench's ``offset`` run has three new steps,
chain frame start first, prefetch frame start first and the first frame after
power-up, each with its ring writes at the documented bound. On the earlier RTL
they fail with 463, 1,357 and 228 wrong result or writeback beats, and on this RTL
they pass. The block's mutants are 30 of 30 and 20 of 20 in control logic on
commit e742881 (``signoff run --only bench,mutants``).

The first form of the copies was a two-entry array written by two processes on
gated clocks, which synthesis left as an unmapped memory, and the synthesis check
stopped the flow. The second form took the late frame starts into the select of
the first copy's 96-bit data multiplexer, and global placement read -58.4 ps from
``prefetch_tvalid`` to ``first_config``. Both runs were stopped at that stage. The
copies' data now depend on registers alone, and which copy a frame start loads is
formed from the counts alone with ``keep``, so the late inputs only reach clock
gate enables (specification, section RTL freeze).

Synthesis gave 85,355 cells and 11,016 um2 (run-11: 87,476 cells).

Flow
----

::

   stage global_place: wns -65.1 ps, tns -7706.2 ps, hold 12.1 ps, area 12079.0 um2
   stage detail_place: wns -68.2 ps, tns -8249.1 ps, hold 11.9 ps, area 12079.0 um2
   stage clock: wns -21.7 ps, tns -59.1 ps, hold 5.9 ps, area 13087.0 um2
   stage global_route: wns -12.5 ps, tns -25.3 ps, hold 6.0 ps, area 13103.9 um2
   stage route: wns -20.4 ps, tns -115.6 ps, hold -0.8 ps, area 24798.6 um2
   stage eco: wns -55.3 ps, tns -335.8 ps, hold 3.8 ps, area 24798.6 um2
   stage final: wns -26.0 ps, tns -73.3 ps, hold -11.7 ps, area 24798.6 um2
   stage hold: wns -26.0 ps, tns -73.3 ps, hold -4.4 ps, area 24798.6 um2

Global routing had no overflow, and every detailed routing ended with 0
violations. From detailed placement on, the worst paths ran from
``writeback_tready`` to the packer's reserved-record count (``u_packer.committed``),
whose flops the placer put between the south pin and the cost side, with 67 ps of
wire on the way. The ECO's repair brought every path to within its margin on the
routed parasitics, and its complete routing then left
``u_cost_rx.block_column[2]`` to ``s0_vector[0]`` at -55.3 ps: a select line of the
vector lookup drove 108 loads through one buffer, with a slew of 172.7 ps. The
swap stage's threshold swaps mended that path but not the committed count, whose
cells were SLVT already (-26.0 ps), and its routing left a scan input of the
vector store 4.4 ps short of hold at FF, behind ``mv_out_data[31]``, which was RVT
already. The hold stage can swap only thresholds, so both stayed.

The swap stage now runs the ECO's setup and hold repair, at the ECO's margins
(10 and 12 ps), after its slew repair and before it routes the block again
(commit 74d4e16). It sized 6 cells and inserted 252 hold buffers::

   stage final: wns -15.0 ps, tns -149.5 ps, hold 6.7 ps, area 24798.6 um2
   stage hold: wns -15.0 ps, tns -149.5 ps, hold 6.7 ps, area 24798.6 um2

``signoff run --only slack`` on that database then read one miss::

   fail setup/func/SS: -0.010382 ns (at least 0), u_cost_rx.block_column[5]$_SDFFE_PP0P_/QN
   to s0_vector[9]$_DFF_P_/D; 4 of 29519 endpoints miss, by 0.02222 ns in all

The routing of the swap stage had moved the lookup path again. No routing follows
the hold stage, so it now also swaps the L and R cells of every path below 2 ps to
SLVT, except cells with less than 10 ps of hold slack at their output (commit
a783c33). Its first round swapped 46 cells and the second found none to swap::

   setup round 0: 97 paths below 2.0 ps, 46 cells to SLVT, wns -15.0 ps
   stage hold: wns -15.0 ps, tns -28.5 ps, hold 6.7 ps, area 24798.6 um2

The first sign-off of this database then failed ``electrical`` (3 of 13 items)::

   fail slew/func/SS: 8 pins over; worst place5177/A 0.4572 ns (at most 0.32), _124342_/A 0.4478 ns (at most 0.32)
   fail capacitance/func/SS: 1 pins over; worst wire12985/Y 26.75 fF (at most 23.04)

Both nets were driven by wire repeaters that the swap stage's slew repair had
made of ``HB1xp67``, because the stage now freed the hold buffers for all its
repairs. The ECO stage frees them the same way and had made 29 slew buffers and 43
wire repeaters of them, within the limits. The swap stage now frees them around its
hold repair only (commit 5e7e7ce), and make rebuilt from that stage on. The
sign-off make was stopped and started again on the new database::

   stage final: wns -12.5 ps, tns -131.3 ps, hold 7.2 ps, area 24798.6 um2
   setup round 0: 100 paths below 2.0 ps, 63 cells to SLVT, wns -11.0 ps
   stage hold: wns -11.0 ps, tns -13.5 ps, hold 7.2 ps, area 24798.6 um2

The flow's -11.0 ps is ``writeback_tready`` to ``u_packer.committed[1]``, counted
against the budget less the 50 ps that the flow keeps for the level above, so the
block keeps 39 of those 50 ps there. With the fixed hold margin the stage repairs
every hold path below 1.0 ps, as its report line says, and none was below it. The
final database's digest is ``50c42395f8de4a11ca92ecf22101f795``, and all seven
view sessions name it.

Sign-off
--------

``signoff run signoff/tdf.toml -j 8 --record``::

   PASS  electrical   13 of 13 items passed, 373 s
   PASS  slack        36 of 36 items passed, 396 s
   PASS  ir           2 of 2 items passed, 1773 s
   PASS  drc          3 of 3 items passed, 1963 s
   PASS  gatesim      24 of 24 items passed, 1972 s
   PASS  mutants      2 of 2 items passed, 2045 s
   SIGNOFF PASS tdf: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. table:: tdf sign-off, run-11 and run-12

   ==========================  ==================  ==================
   Item                        run-11              run-12
   ==========================  ==================  ==================
   func setup, SS              +16.7 ps            +20.3 ps
   func hold, FF               +3.5 ps             +7.2 ps
   shift setup, SS             +392.7 ps           +390.3 ps
   shift hold, FF              +3.5 ps             +7.2 ps
   IR drop, TT                 0.47 %, 0.52 %      0.47 %, 0.52 %
   power, TT, workload         70.19 mW            70.13 mW
   mutants                     30 of 30            30 of 30
   ==========================  ==================  ==================

The worst func setup path is ``u_cost_rx.block_column[0]`` to ``s0_vector[8]`` at
SS, and the worst hold a scan input at FF. ``--record`` rewrote the block's row of
``runs/signoff.csv``.

``signoff run signoff/tdf_pair.toml -j 8 --record``::

   OPEN  parasitics   0 of 3 items passed, 21 s
   OPEN  slack        16 of 24 items passed, 22 s
   PASS  bench        14 of 14 items passed, 369 s
   OPEN  ir           0 of 2 items passed, 652 s
   PASS  mutants      2 of 2 items passed, 1469 s
   PASS  drc          3 of 3 items passed, 1821 s
   SIGNOFF OPEN tdf_pair (not signed off): 24 passed; open: ir, parasitics, slack; not applicable: lock, frozen, antenna, rebuilt, goals, faults, record

The three open items are the ``tool:`` rows, tried again with signoff 1.6d: output
setup -204.9 ps and input hold -232.2 ps at SS (run-11: -148.5 and -229.8 ps), 42
abutted nets taken as unrouted, and a drop of 5.86 % (VDD) and 5.37 % (VSS) at
the node where the check draws ``u_west``'s current. The pair's mutants are 28 of
30 and 20 of 20 in control logic, with the two survivors of run-11: bit 2 of
``slots_used`` in ``u_east.u_warp`` and ``a_odd`` in ``u_east``'s prior-store
writer. ``make handoff`` then collected the hand-off set from the final database
in the same clone (``tdf hand-off, commit 5e7e7ce``, database md5
``50c42395f8de4a11ca92ecf22101f795``).

Own checks
----------

.. table:: Own checks, run-12 final database

   =============================  =====================================================
   Check                          Result
   =============================  =====================================================
   scan shift                     PASS on all 8 chains (1,873 or 1,874, chain 7 289)
   four-state reset               PASS, every control output known after reset
   SLVT share                     PASS, 3.49 %
   mode coverage                  PASS, 13,418 registers clocked and timed in both modes
   insertion and skew             PASS, 273.0 to 333.5 ps at SS (mean 292.5 ps),
                                  skew 60.5, 53.6, 51.3 ps
   Liberty against flat           PASS, worst 1.4, 1.1, 0.9 ps at SS, TT, FF
   flat timing of the pair        PASS, func setup +11.4 ps at SS, hold +7.2 ps at FF
   pair on the views              PASS, inputs setup +30.5 ps at SS, chain hold +115.4 ps
   pair drop                      PASS, VDD 0.80 %, VSS 0.78 %, with the block 1.32, 1.35 %
   bumps                          PASS, sign-off sources equal the pair's bump plan
   =============================  =====================================================

The skew at SS grew from 43.9 ps (run-11) to 60.5 ps, within the 80 ps limit; the
latest flops are the warp unit's stage-2 registers at 333.5 ps. ``make check-store-records``,
``make check-store-scramble`` and ``make check-east-mutant``, with their tests,
ran on the RTL of run-12 in the working tree, outside this clone, and pass: the
scramble check's 12 runs pass with 1,224 to 68,908 scrambled captures a run, and
the ``u_east`` mutant is caught by 10 of the 19 pair runs while the unchanged pair
passes all of them.

Not run or open
---------------

- No release run (``--release``) was made of either level at run-12, so the
  release bars were not read on this database.
- The routed ECO still frees the hold buffers for its slew and setup repair, and
  made 29 slew buffers and 43 wire repeaters of ``HB`` cells here, within the
  limits. Changing it would have meant routing the block again from the ECO.
- The first three steps of the hold stage's history (rows ``final`` and ``hold``
  at e742881, 74d4e16 and a783c33 in ``runs/runs.csv``) describe databases that
  were replaced, and only the last pair of rows describes the final one.
- The three new ``offset`` steps run with steady handshakes, one seed and one
  phase between the clocks. The literal sequences in which a frame's ring writes
  come after its block row 0, or after its first chain word, are no longer allowed
  by the interface manual, and no run sends them.
- The pair's ``tool:`` rows stay open, with their own checks passing in their
  place.
