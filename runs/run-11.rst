run-11: release 1.1's flow from a clean clone, with the later bench runs
========================================================================

``make -k -j2 signoff SIGNOFF_RECORD=--record`` in a clean clone of commit 4a38908
with an empty ``build/``, on a machine that had no earlier build. No ``RUN`` was
set, so the run appended no rows to ``runs/runs.csv`` and the clone stayed clean.
Commit 4a38908 differs from release 1.1 (tag v1.1, commit 3153972) only in the
bench (the new ``banks`` run at four delays and the ``stalls`` rounds) and in the
README, so
every input of the flow is that of run-9. Synthesis started at 00:29, the final
block database was written at 02:18, the block's sign-off ended at 02:47, the
pair's at 03:09, after which the make ended with no failed target. Figures come
from the flow's own timing (OpenSTA, 5 % OCV) unless a sign-off run or an own
check is named.

Run-10, a ``make signoff`` of tag v1.1 itself on the previous machine, had already
given stage reports (global placement to the hold stage) byte-identical to run-9's
and ``tdf`` SIGNOFF PASS with every figure of run-9 but the simulation time. That
machine was stopped before the pair's verdict was read, and none of its files
remain, so run-10 is not counted for any figure.

Flow
----

Every stage line equals run-9's, at the same fixed thread counts::

   stage global_place: wns -31.1 ps, tns -2021.7 ps, hold 12.2 ps, area 12247.8 um2
   stage detail_place: wns -31.2 ps, tns -2508.7 ps, hold 11.8 ps, area 12247.8 um2
   stage clock: wns -14.4 ps, tns -26.9 ps, hold 5.6 ps, area 13245.8 um2
   stage global_route: wns -8.4 ps, tns -11.5 ps, hold 6.0 ps, area 13260.7 um2
   stage route: wns -4.1 ps, tns -9.6 ps, hold -2.7 ps, area 24798.6 um2
   stage eco: wns -4.3 ps, tns -5.4 ps, hold 2.5 ps, area 24798.6 um2
   stage final: wns 7.9 ps, tns 0.0 ps, hold -10.3 ps, area 24798.6 um2
   stage hold: wns 7.9 ps, tns 0.0 ps, hold 3.5 ps, area 24798.6 um2

The final database's digest was ``9559f019cb053526d0ebbf1b0a6569fa``.

Run-9 left open why the hold stage reports a latest clock arrival of 321.8 ps
while the insertion check reports 316.8 ps. A probe on run-9's final database
found that the stage counts 13,103 clock pins, the 13,097 flops and the clock pins
of the six banks, and the latest of them is bank 3's at 321.8 ps. The insertion
check counts flops only (latest ``u_mv_chain.capture_write`` at 316.8 ps). One
corner or three loaded gave the same figures, so the difference is not that of
several corners in one session. The banks' clock arrivals (292.8 to 321.8 ps) are
given in the integration notes.

Sign-off
--------

``signoff run signoff/tdf.toml -j 8 --record``::

   PASS  bench        16 of 16 items passed, 202 s
   PASS  slack        36 of 36 items passed, 311 s
   PASS  ir           2 of 2 items passed, 858 s
   PASS  drc          3 of 3 items passed, 1260 s
   PASS  mutants      2 of 2 items passed, 1304 s
   PASS  gatesim      24 of 24 items passed, 1324 s
   SIGNOFF PASS tdf: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``signoff run signoff/tdf.toml -j 4 --release --out build/signoff/tdf_release`` on
the same database::

   PASS  drc          3 of 3 items passed, 2148 s
   PASS  mutants      2 of 2 items passed, 2239 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS tdf: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

.. table:: tdf sign-off, run-9 and run-11

   ==========================  ==================  ==================
   Item                        run-9               run-11
   ==========================  ==================  ==================
   func setup, SS              +16.7 ps            +16.7 ps
   func hold, FF               +3.5 ps             +3.5 ps
   shift setup, SS             +392.7 ps           +392.7 ps
   shift hold, FF              +3.5 ps             +3.5 ps
   IR drop, TT                 0.47 %, 0.52 %      0.47 %, 0.52 %
   power, TT, workload         70.19 mW            70.19 mW
   mutants                     29 of 30            30 of 30
   ==========================  ==================  ==================

The block's mutants are now 30 of 30: the ``banks`` run catches the inverted
``read_bank`` of the vector store's reader that survived run-9.

``signoff run signoff/tdf_pair.toml -j 8 --record``::

   OPEN  parasitics   0 of 3 items passed, 16 s
   OPEN  slack        16 of 24 items passed, 16 s
   PASS  bench        14 of 14 items passed, 204 s
   OPEN  ir           0 of 2 items passed, 477 s
   SIGNOFF OPEN tdf_pair (not signed off): 24 passed; open: ir, parasitics, slack; not applicable: lock, frozen, antenna, rebuilt, goals, faults, record

The three open items are the ``tool:`` rows, with the figures of run-9: output
setup -148.5 ps and input hold -229.8 ps at SS, 42 abutted nets taken as
unrouted, and a drop of 5.87 % (VDD) and 5.38 % (VSS) at the node where the check
draws ``u_west``'s current. The pair's mutants are 28 of 30 (27 at run-9) and 20
of 20 in control logic, since the ``stalls`` rounds catch bit 1 of
``committed_entered_popped`` in ``u_west``. The two survivors are bit 2 of
``slots_used`` in ``u_east.u_warp``, proved equivalent by ``make prove-mutants``
(rerun on commit 654b9a6), and ``a_odd`` in ``u_east``'s prior-store writer
(below).

``signoff run signoff/tdf_pair.toml -j 4 --release --out build/signoff/tdf_pair_release``::

   FAIL  parasitics   0 of 3 items passed, 33 s
   FAIL  slack        16 of 24 items passed, 33 s
   FAIL  ir           0 of 2 items passed, 544 s
   PASS  drc          3 of 3 items passed, 2360 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL tdf_pair (not signed off): 25 passed; failed: ir, parasitics, slack; not applicable: lock, frozen, antenna, rebuilt, goals, faults

A release run takes no item as open, so the three ``tool:`` rows fail it, with the
same figures, and every other item passes. No earlier run record has a
release run of the pair.

Own checks
----------

.. table:: Own checks, run-11 final database

   =============================  =====================================================
   Check                          Result
   =============================  =====================================================
   scan shift                     PASS on all 8 chains (1,870 or 1,871, chain 7 289)
   four-state reset               PASS, every control output known after reset
   SLVT share                     PASS, 2.74 %
   mode coverage                  PASS, 13,397 registers clocked and timed in both modes
   insertion and skew             PASS, 272.9 to 316.8 ps at SS (mean 284.1 ps),
                                  skew 43.9, 40.9, 40.0 ps
   Liberty against flat           PASS, worst 1.5, 1.2, 1.0 ps at SS, TT, FF
   flat timing of the pair        PASS, func setup +11.6 ps at SS, hold +3.5 ps at FF
   pair on the views              PASS, inputs setup +31.0 ps at SS, chain hold +120.3 ps
   pair drop                      PASS, VDD 0.81 %, VSS 0.78 %, with the block 1.32, 1.35 %
   bumps                          PASS, sign-off sources equal the pair's bump plan
   =============================  =====================================================

Every figure equals run-9's. ``make handoff`` then collected the hand-off set from
the same final database in the same clone::

   tdf hand-off, commit 4a38908
   database build/tdf/final.odb md5 9559f019cb053526d0ebbf1b0a6569fa

``make image-routed`` on the final database wrote a picture byte-identical to the
committed one of run-9.

The prior store's surviving mutant
----------------------------------

The pair's mutation check has one survivor in the prior-store writer, ``a_odd``
stuck at 0, so that stage a writes the odd row's word as well as reading it. It had
been argued equivalent because the bank returns the old word during a write and
stage b writes the merged word back in the next cycle. ``make prove-store-mutant``
(a miter of ``tdf_prior_store`` against its mutated copy, solved by
``yosys-smtbmc``) shows that the argument was incomplete: ``records`` differ 7
cycles after reset with no read issued, because stage b's access also leaves the
overwritten word on the bank's read data, and the capture register takes it at the
next ``advance``. The same miter's induction proves an unchanged copy, and a
mutation that drops the even rows' writes is found at step 6
(``make test-prove-store-mutant``).

``make check-store-records`` then runs the block's 12 bench runs with a checker of
every capture of a valid read. In all of them each of the 8 records came from a
bank read in the cycle before (1.0 million records in the ``banks`` run, 1.4
million in ``config``), and with ``a_odd`` all 12 runs pass with the same counts.
Its own test drops the repeated read of a frozen capture and fails the checker
(11,033 weighted records from unread banks in ``stalls`` with seed 1). So the
mutant's word reaches only captures of stages without a valid read.
``make check-store-scramble`` overwrites each of those captures with random bits,
1,221 (``offset``) to 68,908 (``vectors``) a run, and all 12 runs pass. The bad
input scrambles the captures of valid reads instead, and the ``workload`` run then
fails with 66,772 failed result checks. In the bench's stimulus no capture without a
valid read reaches a result, so the mutant has no path there to an output. This is
not a proof, and the mutant stays a survivor.

Not run or open
---------------

- The flow's own figures are compared with run-9's by the stage lines above.
  Run-9's final database has no recorded checksum, so the two databases were not
  compared byte for byte.
- ``make prove-store-mutant`` ends with a difference (exit 1), since the mutant is
  not equivalent at the prior store. It ran on the commits that added it, outside
  this clone, and is not part of ``make signoff`` or CI. ``make
  check-store-records`` and its test run in CI, which passed on commit 654b9a6.
- ``make check-east-mutant`` (bit 1 of ``committed_entered_popped`` inverted in
  ``u_east`` alone, caught by ``stalls`` seeds 1 to 10) and the scramble check ran
  outside this clone, on the commits that added them, and are not in CI.
- No test catches the ``a_odd`` mutant. That a capture of a stage without a valid
  read reaches no result is checked by simulation only (below), not proved.
- The pair's ``tool:`` rows stay open, with their own checks passing in their
  place.
