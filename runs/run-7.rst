run-7: shift mode on every register, room at the inputs, markers from flops, early views
=========================================================================================

Flow rebuilt from synthesis with the changes of commit 6f7337c (the stage rows say
``6f7337c-dirty``: the testbench and documents were being edited in the work tree
while it ran), and the last stage of commit 7fc177c. Figures come from the
flow's own timing (OpenSTA, 5 % OCV) unless a sign-off run is named.

Shift mode left most registers untimed
--------------------------------------

``constraints/tdf_shift.sdc`` held ``scan_en`` at 1 by case analysis. The kit's
clock gate (``ICGx1_ASAP7_75t_R`` and its sizes) has CLK to GCLK arcs with ``when``
conditions on ENA and SE, and OpenSTA passes no rising edge through it with SE held
at 1. Every register behind a clock gate therefore had no clock in shift mode, and
``check_setup`` reported nothing. The new own check ``scripts/mode_coverage.tcl``
(``make check-modes``) counts the registers whose clock pin has a rising arrival and
the data pins with a slack, in each mode at SS and FF. On run-6's final database::

   mode   corner  registers    clocked      timed    endpoints  setup_timed     hold_timed
   func   SS          13397      13397      13397        40599        27201          27192
   shift  SS          13397      13397      13397        40599        40583          40287     scan_en free
   FAIL shift_SS clocked: 12122 of 13397 registers without a clock                                scan_en held at 1

So run-6's shift-mode sign-off timed 1,275 of 13,397 registers, and the shift hold
of the scan paths of the rest was never timed by it. Both shift constraints now
leave ``scan_en`` free, with an input delay of 0 to 2 ns, and keep ``scan_mode`` at 1.
The functional D paths are then timed at the shift clock too, which costs nothing
at 200 MHz. The flow already repaired hold with the test controls free, so the scan
paths of run-6 held +2.6 ps at FF once timed (worst SI pin +3.2 ps). The ECO's hold
repair of the reset inputs at shift budgets now also leaves ``scan_en`` free.

Changes against run-6
---------------------

- Shift constraints leave ``scan_en`` free, as above. The ECO's reset-input hold
  repair at shift budgets holds only ``scan_mode`` at 1.
- The flow times the stream inputs 50 ps tighter than their budgets
  (``flow_input_margin``), for the pair's port buffer and wire, which run-6's flat
  timing of the pair read as -26.1 ps at SS behind ``prefetch_tuser`` and
  ``writeback_tready``. Sign-off reads the budgets as they are.
- ``results_tlast``, ``results_tuser``, ``writeback_tlast`` and ``writeback_tuser``
  leave straight from flops of their own (specification, section RTL freeze), in
  place of an AND of two flops, which gave two arrivals that one Liberty table could
  not hold (run-6: 39.3 ps between the early and the late arrival of
  ``results_tlast`` at SS). Synthesis: 87,880 cells, 11,221 um2.
- ``scan_en`` is split at its port: the scan output gates take it from the port and
  sit at their pins, the scan flops and clock gates take it from a buffer of their
  own. The gates had been leaves of the whole enable tree, 2.2 ns from the port.
- The last stage also moves register-tree flops above 349 ps at SS, and port
  registers more than 29 ps above the mean, to an earlier leaf within 40 um, locks
  the untouched cells around its legalization, and routes the block again.
- A new last stage (``flow/tdf/final_hold.tcl``) swaps the launching cells of hold
  paths below 1 ps to their RVT twins.
- Each corner gets an early Liberty view, and the pair's bump grid is 21.6 um.

.. table:: run-7 by stage (flow timing with the 50 ps input margin)

   ==============  ========  ==========  ==========  ==============  ============
   Stage           WNS (ps)  TNS (ps)    hold (ps)   area (um2)      overflow
   ==============  ========  ==========  ==========  ==============  ============
   global place    -82.7     -1,816.4    +12.2       12,211
   detail place    -80.3     -2,251.6    +11.8       12,211
   clock           -28.6     -1,291.4    -18.1       13,404
   global route    -36.0     -311.0      -8.5        13,420          0 gcells
   route           -14.5     -36.5       -2.0        24,799 (fill)   0 DRC
   ECO             -12.7     -24.4       +7.3        24,799 (fill)   0 DRC
   last (swap)     -7.8      -7.9        -7.5        24,799 (fill)   0 DRC
   hold            -7.8      -7.9        +6.1        24,799 (fill)   0 DRC
   ==============  ========  ==========  ==========  ==============  ============

Every negative setup figure from the global route on is an input path under the
margin. The stage reports list them: at the hold stage one endpoint,
``prefetch_tvalid`` to ``u_prior_store.write_row[10]``, reads -7.8 ps with the
margin, so +42.2 ps against its budget of 550 ps; no internal path is below 0 ps.
The margin cost the placement 30 ps of WNS (run-6: -50.3 ps at detail place).

Clock tree and the last stages
------------------------------

The tree came out later than run-6's::

   core clock insertion before the root delay: mean 326.0 ps, 297.9 to 360.4 ps
   root delay stage 1: mean 341.5 ps, 313.3 to 375.6 ps
   core clock insertion before the ECO: mean 319.0 ps, 290.4 to 364.7 ps

After the ECO the own insertion check read 291.2 to 350.9 ps at SS, 18 flops above
350 ps, and the port register ``advance`` 35.0 ps above the mean. The last stage
first stopped twice in its detailed route, with only the changed nets unrouted, on
the SI pin of an untouched chain flop::

   [ERROR DRT-1231] Pin u_mv_chain.g_bank\[0\].g_column\[93\].vector\[5\]$_DFF_P_/SI does not have access point

With the untouched cells locked and every signal net routed again it finished
clean (17,742, 1,550, 757, 14, 1, 1 and 0 violations, 24 minutes), after moving 23
far flops and 12 late flops (``advance`` among them) to other leaves. Routing
everything again moved hold: two scan inputs read -7.5 and -5.0 ps at FF::

   u_mv_chain.capture_vector[16]$_DFF_P_/SI  -7.49  from u_mv_chain.g_bank[1].g_column[71].vector[12]
   u_prior_store.b_data[23]$_DFF_P_/SI       -4.97  from packer_tags[16][2]

Two hold buffers at those endpoints made the incremental detailed route stop on
the same SI pin as above, so the hold stage swaps the two launching flops and
their hold buffers to RVT, which keeps every wire, and hold reads +6.1 ps.

The late-flop moves did not hold their estimate: the leaf that took most of them
(``clkbuf_leaf_34_core_clk_regs``, 337.0 ps before) came out later once loaded and
routed, so the latest flops rose to 353.7 ps, and ``advance`` reads 34.1 ps above
the mean, which the sign-off's clocks check, at 5 % of the period, passes. The tree
as built is the cause; the next build should aim the root delay lower
(``insertion_target``) rather than move flops after routing.

This run's last stage wrote into ``build/tdf/`` when it ran. When the hold stage was
added after it, its outputs were moved into ``build/tdf/swap/``, which is where
the committed script now writes them, and its signature was written anew without
running it again. The script differs from the one that ran only in that folder.

Own checks on the final block
-----------------------------

``scripts/clock_insertion.tcl`` on the final database with its SPEF::

   corner  flops   min_ps  mean_ps   max_ps  skew_ps   port_offset_ps
   SS      13097    290.5    315.2    353.7     63.2   -13.8..34.1
   TT      13097    229.6    249.8    285.9     56.2   -12.6..31.5
   FF      13097    196.6    214.6    249.9     53.3   -12.5..30.2
   FAIL SS insertion: 45 of 13097 flops outside 270 to 350 ps

``scripts/mode_coverage.tcl``::

   mode   corner  registers    clocked      timed    endpoints  setup_timed     hold_timed
   func   SS          13397      13397      13397        40599        27201          27192
   func   FF          13397      13397      13397        40599        27201          27192
   shift  SS          13397      13397      13397        40599        40583          40287
   shift  FF          13397      13397      13397        40599        40583          40287
   PASS shift SS reach: every one of the 13397 registers timed in func is timed in shift

Shift mode times more endpoints than func mode because the SE pins, constant in
func mode, are data pins there.

``scripts/liberty_vs_flat.tcl`` on the late and early views::

   PASS FF arcs: 2256 compared, the worst differs by 5.5 ps, limit 10 ps
   PASS TT arcs: 2256 compared, the worst differs by 7.6 ps, limit 10 ps
   FAIL SS arcs: 2 of 2256 differ by more than 10 ps, the worst ring_out_data[7] clock_to_output rise by 11.3 ps

Run-6 had 677 of 6,768 arcs over. Three causes were removed: the one table of
each view (the early view now carries the early delays), the marker outputs behind
an AND (``results_tlast`` now 0.7 ps apart early and late), and the scan enable
tree in the scan outputs' arcs (``scan_en`` to ``scan_out[7]`` now 85.0 ps against
2,210 ps). The ``results_tready`` rows, 27.3 ps off in run-6, were the check's own
fault: the block's ``set_load 10`` on ``results_*`` also loads the input
``results_tready``, while ``write_timing_model`` takes no load on inputs. The check
now takes the load off the inputs, and those rows read 0.0 ps. The block's sign-off
SDC keeps the pattern, since changing it would change the database that this run
built; it only slows the driving cell of ``results_tready`` in sign-off. The ring
outputs still read 7 to 11 ps below flat at SS. In the check's session the output
buffer of ``ring_out_data[7]`` drives 7.9 fF: 3.9 fF of the block's own wire from
the buffer, 16 um from the pin, and the 4 fF load. The view's table is indexed by
the net's total capacitance, so it probably takes the block's wire as part of the
load that a level above gives, and reads that wire's delay short. This is not
settled; output buffers at their pins would remove it.

.. table:: Own checks, run-7 final database

   ==================  ======  ==================================================
   Check               Result  Figure
   ==================  ======  ==================================================
   scan shift          pass    every chain, on final.v and this run's chain file
   four-state reset    pass    every control output known after reset, final.v
   SLVT share          pass    3.35 % of cells, limit 25 %
   mode coverage       pass    13,397 of 13,397 registers timed in shift
   insertion, skew     fail    290.5 to 353.7 ps at SS, 45 flops above 350 ps;
                               skew 63.2, 56.2, 53.3 ps
   Liberty vs flat     fail    2 of 6,768 arcs over 10 ps (SS, ring_out_data[7])
   flat pair timing    fail    func SS setup -1.2 ps on one endpoint; shift setup
                               -1,610.4 ps on 15,446 SE pins behind scan_en
   pair on the views   fail    func met at SS and FF on chain, ring and ports;
                               shift setup -1,140.3 ps at SS behind scan_en
   pair grid drop      pass    VDD 0.81 %, VSS 0.78 %; 1.32 % and 1.35 % with the
                               block's own drop
   ==================  ======  ==================================================

The scan shift script failed to compile at first on this run: the hold stage put
RVT flops into the netlist, and the kit's RVT models bring a clock gate module of
the same name as the project's own model. The script now leaves such modules out
of its copies of the kit models, and fails as before on a cut and on a swapped chain
(``make test-scan-shift``).

Sign-off
--------

``signoff run signoff/tdf.toml -j 6 --record`` on the final database, recorded in
``runs/signoff.csv``. A first run stopped on three items that the new shift timing
exposed, and a crossing that it now sees (``ring_rst_n`` into the core's reset
synchronizer, which scan mode reaches past the ring-side synchronizer); the
crossing got a ``[[crossing]]`` entry for shift mode, and the misses went into
``signoff/pending``. The recorded run::

   PASS  crossings    10 of 10 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   fail setup/shift/SS: -0.45162 ns (at least 0), scan_en to ring_out_data[5]$_SDFF_PP0_/SE; 1293 of 45727 endpoints miss
   fail hold/shift/FF: -0.017654 ns (at least 0), scan_en to writeback_tdata[1]$_DFFE_PP_/SE; 11 of 45431 endpoints miss
   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en
   SIGNOFF OPEN tdf (not signed off): 26 passed; open: slack, electrical

Functional mode meets setup by 15.7 ps at SS and hold by 6.1 ps at FF. Shift mode
meets its scan paths, and misses only on the paths from ``scan_en`` to the SE pins.
Its tree was built by ``repair_design`` for slew alone, since the flow reads the
functional constraints, in which ``scan_en`` is a test control without an input
delay; timed at last against its 2 ns budget, it is about 450 ps too slow at SS,
and too fast for hold at 11 pins near its port. The fix belongs in the flow: time
``scan_en`` at the shift period in the clock and ECO stages, with its input delays,
and give the scan output gates a buffer of their own behind the port. That needs a
new build from placement, which this run did not have time for.
``signoff run --release`` was not run, since it fails on any open item.

``signoff run signoff/tdf_pair.toml -j 6 --record`` on the pair, built on these
views, ended ``SIGNOFF FAIL tdf_pair: 24 passed; failed: levels; open: ir,
parasitics, slack``. The ``levels`` check ran before the block's own run had
finished and found no judgement of its GDS; run alone after it, it reads
``OPEN levels ... build/signoff/tdf/report.json says OPEN``. The pair's IR check now
reads its worst point at the clock root in the north margin::

   fail drop/VSS: 3.969 % (at most 1.2), 27.8 mV at clkbuf_0_core_clk (97.686, 371.52)

which lies at ``u_east``'s north-west corner. Whether that is the one node at
which the check draws the instance's whole current was not checked; the own drop
check leaves the margin's cells out.

Own test of the changed checks
------------------------------

``make test-scan-shift``, ``test-check-pair-views``, ``test-check-flat-pair`` and
``test-check-liberty`` ran on this run's final database and views; each check
failed on its bad input as it should, and make ended with 0. ``test-check-modes`` and
``test-check-pair-ir`` ran on run-6's database and views when the checks were
written: the mode check failed with 12,122 of 13,397 registers without a clock
when ``scan_en`` was held at 1, and the drop check failed with one VSS bump left
(85.07 %).

``make handoff`` collected the hand-off set from the final database (manifest in
``build/handoff/manifest.txt``), and ``make test-handoff`` showed it refusing a copy
of the views whose SS log names another database.

Left for the next build
-----------------------

- Time ``scan_en`` at the shift period in the flow, with its input delays, and
  give the scan output gates a buffer behind the port.
- Aim the root delay lower, and drop the late-flop moves of the last stage, which
  made the latest flops later here.
- The hold stage writes its outputs with the same commands as the end of
  ``route_and_finish`` in ``flow/common/timing.tcl``. They were not shared, since a
  change of that file reruns every stage from the clock tree on.
- The block's functional SDC's ``set_load`` pattern ``results_*`` also loads the
  input ``results_tready``.
- Two register-tree leaf buffers (``clkbuf_leaf_33_core_clk_regs`` and
  ``clkbuf_leaf_37_core_clk_regs``) and two repair buffers (``place4553``,
  ``place4554``) drive nothing, since the last stage moved every flop of those
  leaves elsewhere; ``report_parasitic_annotation`` lists their nets as unannotated
  drivers. They should be removed.
