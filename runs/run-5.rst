run-5: register names kept, routed ECO as the final stage
==========================================================

Flow rebuilt from synthesis at commit 18ea45a (built from its working tree, so the
stage rows say ``-dirty``), with two changes against run-4: synthesis maps register
arrays to flops word by word, and the routed ECO writes the final database that the
GDS, the views and sign-off read. The clock, placement and routing settings are
those of run-4. Figures come from the flow's own timing (OpenSTA, 5 % OCV) unless a
sign-off run is named.

Synthesis
---------

Run-4's sign-off failed its rtl check on 180 registers::

   FAIL  rtl   180 of 13543 registers' next states differ from the RTL: u_packer.entries[1][0] ...

Yosys had merged the writeback buffer's four 66-bit words into wider memory words
and named the flops by bit of the merged word (``entries[0][197]``), so entries 1 to
3 had no partner in the RTL. ``flow/common/synth.tcl`` now runs ``proc``,
``memory_collect`` and ``memory_map`` ahead of ``synth``, and the flops keep names
such as ``entries[2][17]``. The same RTL now gives 86,684 cells and 11,124 um2
(87,952 and 11,246 before), 54.5 % at the floorplan.

.. table:: run-5 by stage

   ==============  ========  ==========  ==========  ==============  ============
   Stage           WNS (ps)  TNS (ps)    hold (ps)   area (um2)      overflow
   ==============  ========  ==========  ==========  ==============  ============
   global place    -24.1     -97.1       +12.2       12,115
   detail place    -22.2     -129.4      +11.8       12,115
   clock           -4.8      -23.0       +2.4        13,520
   global route    -0.8      -0.8        +5.4        13,573          0 gcells
   route           +13.8     0.0         -6.3        24,799 (fill)   0 DRC
   ==============  ========  ==========  ==========  ==============  ============

The clock stage split the 275 gates into 2,663 and inserted 2,872 hold buffers.
Detailed routing took 46 minutes on 14 threads (16,639, 1,562, 649, 3 and 0
violations, peak 31.5 GB).

First ECO
---------

The routed tree again came out below the window (SS, the ECO's own figures from the
route stage's SPEF)::

   core clock insertion before the ECO: mean 294.7 ps, 240.4 to 331.8 ps
   root buffer 0: mean 305.8 ps, 251.5 to 343.0 ps, step 11.1 ps
   early round 0: 15 flops on 11 leaf nets delayed, mean 305.8 ps, 273.1 to 343.0 ps

It then inserted 16 tie cells, 28 slew buffers and 269 hold buffers, found no setup
miss, and routed every signal net again on the kept guides: 16,634, 1,612, 828, 23,
9, 9 and 0 violations in 44 minutes (peak 36.5 GB). Routing all nets again avoided
the DRT-1231 stop of run-4's ECO, at the cost of one full detailed route. The final
report read::

   stage final: wns -12.2 ps, tns -23.6 ps, hold -7.5 ps

The insertion check on the result found the root buffer gone::

   SS      13097    259.7    295.2    333.5     73.8   -18.6..36.6
   FAIL SS insertion: 382 of 13097 flops outside 270 to 350 ps

``repair_design`` or ``repair_timing`` had removed ``clkroot_eco_0`` as a plain
buffer, while the leaf delay buffers stayed, so their flops' capture moved only
relative to the others. The setup miss (``u_cost_rx.block_column[1]`` to
``s0_vector[12]``, capture clock 256.6 ps at SS) and the hold miss (a scan input in
``u_mv_chain``, -7.5 ps at FF behind an HB4 buffer) both come from the new wiring
that the repair had not seen.

Second ECO
----------

The root and delay buffers are now ``dont_touch`` once inserted, and the ECO's
repair keeps 10 ps of setup margin and 10 ps of hold margin for the new wiring
(``eco_setup_margin``, ``eco_hold_margin``). It inserted 1,642 hold buffers at that
margin.

Its repair at 10 ps of setup margin met setup with one VT swap and one cloned
gate (worst 10.4 ps), and detailed routing of every net took 58 minutes on 14 threads
(16,331, 1,485, 712, 5 and 0 violations, peak 34.9 GB), slower than the first ECO's
because sign-off runs shared the machine. The flow's final report::

   stage final: wns 5.7 ps, tns 0.0 ps, worst hold -0.6 ps

The worst setup path is now ``writeback_tready`` into the writeback buffer (5.7 ps).
Routing every net again moved setup by up to 26 ps and hold by up to 13 ps in the
first ECO, so the margins of 10 ps cover most of it but not all.

A make call during the first ECO's checks found the clock stage's settings file
changed (only the ECO's settings had been added) and rebuilt the clock stage before
it was stopped. That stage repeated run-5's figures exactly (wns -4.8 ps, tns -23.0 ps,
hold +2.4 ps, 2,872 hold buffers, 8 threads), and the stages' signatures were then
renewed by hand without rebuilding.

The ECO's ``global_connect`` skipped the 12 dont_touch buffers (ODB-0383), so they had
no supply connection in the database. The ECO script now clears dont_touch on them
before ``global_connect``. The run-5 database was mended with the same commands in a
session of its own (read, clear, ``global_connect``, write the database, DEF and
netlist), which changes no shape, and its GDS was streamed before the mend.

Own checks on the final block
-----------------------------

``scripts/clock_insertion.tcl`` on the final database with its SPEF::

   corner  flops   min_ps  mean_ps   max_ps  skew_ps   port_offset_ps
   SS      13097    260.8    295.6    334.8     74.0   -18.4..36.7
   TT      13097    204.6    236.3    274.0     69.3   -18.2..31.9
   FF      13097    173.6    205.2    243.0     69.5   -19.3..28.4
   FAIL SS insertion: 305 of 13097 flops outside 270 to 350 ps

The root buffer is in place (``clkroot_eco_0``, then a wire buffer that repair added),
but the routed mean is 295.6 ps where the ECO's session read 305.8 ps. Its estimate
had no parasitics for the new nets and treated the port net's old SPEF as still
annotated, so the step of 11.1 ps did not hold once routed. A better next step is to
route the root net before measuring, or to size the root step from run-5's result
(about +15 ps more).

.. table:: Own checks, run-5 final database

   ==================  ======  ==================================================
   Check               Result  Figure
   ==================  ======  ==================================================
   scan shift          pass    every chain, on final.v and this run's chain file
   four-state reset    pass    every control output known after reset, final.v
   SLVT share          pass    3.15 % of cells, limit 25 %
   insertion, skew     fail    305 flops below 270 ps at SS; skew met at SS, TT, FF
   ==================  ======  ==================================================

Sign-off of the final block
---------------------------

``signoff run signoff/tdf.toml -j 6 --record`` on the final database. A run on the
first ECO's database had passed the rtl check (the register names now match) and
failed setup (-12.2 ps), hold (-7.5 ps at FF), slew (30 pins) and clock slew (117 ps
at TT); it was recorded and then replaced by this one. Lines of the deciding run::

   PASS  equiv        6 of 6 items passed, 310 s
   PASS  lvs          7 of 7 items passed, 464 s
   PASS  crossings    7 of 7 items passed, 540 s
   OPEN  electrical   slew/func/SS: 16 pins over; worst ...g_column[0].u_gate.u_cell_clone_3/ENA 0.334 ns (at most 0.32)
   OPEN  slack        hold/func/FF: -0.000625 ns, 2 of 29855 endpoints
                      hold/shift/SS: -0.015206 ns, core_rst_n to u_core_reset.u_sync.first_stage$_DFF_P_/D
   PASS  slack        every setup item, func and shift, SS, TT and FF

   OPEN  clocks       slew/func/TT: 122.59 ps (at most 60), u_prior_store.a_data[45]$_DFF_P_/CLK; 19 of 13391 pins over

The run ended ``SIGNOFF OPEN tdf (not signed off): 25 passed; open: slack, clocks,
electrical``, with gatesim, rtl, drc, ir and mutants among the passes, and recorded its
figures in ``runs/signoff.csv``.

Every setup item passes. The clock slew sits on register-tree leaf
``clkbuf_leaf_20_core_clk_regs``, 24 flops, which the ECO had already upsized from
BUFx8 to BUFx12: run-4 read 81 ps on the same kind of leaf with BUFx8, so the wire of
a cluster up to 50 um wide sets the slew, and the tree needs smaller clusters. The remaining hold miss in shift mode is the reset input
into its synchronizer, which only shift mode times, and the ECO repairs hold in
functional mode only.

Pair
----

``make pair`` on the views of the final block routed the pair to 0 violations and
merged its GDS. ``signoff run signoff/tdf_pair.toml -j 4 --record``, after the
configuration and flow fixes of this run (planned cells, crossing entries for the
resets and scan outputs, buffered test controls, no clock-to-clock exceptions in the
shift SDC), passes size, electrical, crossings and exceptions, which failed on the
first try, and lvs, power and coverage. Its drc had not ended at landing, so the run
has no verdict or record row yet. Its open items so far:

- slack: output setup -195.2 ps and input hold -217.8 ps at SS, every one at a port.
  The sign-off SDC's reference, the mean clock arrival at the registers, finds no
  register at this level, since the registers lie inside the instances' Liberty
  views, so each budget carries an instance's whole insertion delay. This is listed
  as a ``tool:`` row, and flat timing of the pair stands in.
- parasitics: the 42 chain and ring nets join the instances by abutment and have no
  wire at this level, which the check takes as unrouted (``tool:`` row). The flat
  timing script now checks that exactly these drivers lack a top-level wire.
- constrained: the views are written in functional mode, where the scan outputs
  read 0, so the 16 scan outputs have no arc.
- gatesim: the pair's gate-level runs take each instance from the RTL, and the
  writeback overflow assertion fires at 1 ns in the runs that start every register
  at 1.
- ir: VSS drops 4.0 % at the clock root in the north margin (limit 1.2 %).

Flat timing of the pair on the first ECO's views read setup -38.0 ps at SS on
``writeback_tready`` into both writeback buffers and hold -7.5 ps at FF on the block's
own scan inputs; the abutted chain and ring crossed with 209 ps of hold at SS and
105 ps at FF, and shift passed.

Flat timing of the pair and the Liberty check were queued behind the pair's sign-off
run and did not run on the final views before landing.
