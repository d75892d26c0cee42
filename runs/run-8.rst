run-8: a timed scan enable tree, a lower root delay, ring pins at their buffers
===============================================================================

``make -k -j2 signoff SIGNOFF_RECORD=--record`` with ``RUN=run-8`` in a clean clone of
commit 4a275d0, with an empty ``build/``. Every stage ran from synthesis. The stage
rows after global placement say ``4a275d0-dirty`` because the run's own rows had
been appended to ``runs/runs.csv`` by then; no other file of the clone changed. The
block's sign-off ended FAIL on three rows of ``signoff/pending`` that nothing failed
under any more, so the rows were removed (commit 24cffaf), and the pair's scan pins
were moved in the same commit (below). The clone was then brought to 24cffaf, and
the pair was built again and both levels were signed off on it. No file of the
block's flow or constraints differs between the two commits. Figures come from the
flow's own timing (OpenSTA, 5 % OCV) unless a sign-off run or an own check is named.

The scan enable was a string of buffers
---------------------------------------

Run-7's shift-mode sign-off timed ``scan_en`` for the first time and read -451.6 ps
at SS on 1,293 SE pins. The worst path shows the cause: behind its port buffer the
enable ran through 35 ``BUFx24`` cells in series, each driving the next and 54 to
94 pins, and reached the last clock gate 3.2 ns after the port::

   2.3922 v scan_enable_buffer/Y (BUFx12_ASAP7_75t_L)
   2.4338 v load_slew6293/Y (BUFx24_ASAP7_75t_L)
   ...
   5.5636 v load_slew6181/Y (BUFx24_ASAP7_75t_L)
   5.6103 v u_cost_rx.u_s0_gate.u_cell_clone_32/SE (ICGx3_ASAP7_75t_SL)
   -0.4192   slack (VIOLATED)

``repair_design`` had built that string for slew along the Steiner tree of one net
with 13,657 pins, since the flow never timed the enable. The stitch now builds the
tree itself from the placed SE pins. Groups of at most 24 pins are split at the
median of the longer side, each gets a ``BUFx4`` at its centre (570 of them), 24
``BUFx12`` drive those, and a root beside the port buffer drives the 24. The port
drives only its buffer, which feeds the eight scan output gates and the root, so
the port-buffer rule holds. The flow's built constraints give ``scan_en`` the shift
constraints' minimum input delay, so that hold repair sees its paths to the SE pins.
The first build wrote the tree's buffers and nets under the same names, which a
Verilog netlist cannot hold; CI's scan shift check found it and the buffers were
renamed before the run started again.

Ring pins beside bank 0
-----------------------

Run-7's views read ``ring_out_data[7]`` 11.3 ps below flat timing at SS. The ring
output buffer stood 16 um north of its pin, since the pin lay beside bank 0, and
OpenSTA's ``write_timing_model`` builds an output's table from the driver's delay
along its load axis less the delay at the net's total capacitance in the session.
The block's own 3.9 fF of wire was therefore taken as load that a level above gives,
and dropped. The ring pins are now centred on the rows between bank 0 and the north
edge (y = 345.1 to 349.2 um), where the output buffers stand at their pins. The
Liberty check now reads at most 1.3 ps at SS, 1.0 ps at TT and 0.9 ps at FF. The
floorplan check took the pins for misplaced at first, since it required east pins
to lie beside the bank column; it now requires that those beside it pass over it
above M4, and its bad input shows that rule failing.

Other changes against run-7
---------------------------

- The root delay aims at 325 ps on placement parasitics in place of 340 ps. The tree
  alone gave 324.1 ps (294.7 to 360.9 ps), so no root buffer was added, and it read
  299.1 ps (272.5 to 330.9 ps) once routed. The ECO delayed three early flops.
- The last stage no longer moves late flops to earlier leaves, and removes buffers
  left without loads (none were left this time).
- The functional SDC's load line no longer names the input ``results_tready``.
- The pair's margin straps reach one row into the instances' halo. Cut at the halo's
  edge, they only half covered the VSS rail of the first row north of the
  instances, which then had no via between the side margins, and the pair's IR
  check read 3.97 % at the clock root there in run-7.
- The stage rows of ``runs/runs.csv`` name the commit that ran each stage.

.. table:: run-8 by stage (flow timing with the 50 ps input margin)

   ==============  ========  ==========  ==========  ==============  ============
   Stage           WNS (ps)  TNS (ps)    hold (ps)   area (um2)      overflow
   ==============  ========  ==========  ==========  ==============  ============
   global place    -92.9     -1,106.5    +12.2       12,272
   detail place    -91.1     -1,261.7    +12.0       12,272
   clock           -35.6     -474.8      -24.7       13,385
   global route    -45.3     -591.8      -27.0       13,403          0 gcells
   route           -21.8     -170.7      -26.2       24,799 (fill)   0 DRC
   ECO             -18.1     -97.2       -0.9        24,799 (fill)   0 DRC
   last (swap)     -15.8     -79.3       -4.0        24,799 (fill)   0 DRC
   hold            -22.3     -164.5      +0.7        24,799 (fill)   0 DRC
   ==============  ========  ==========  ==========  ==============  ============

Every negative setup figure from the ECO on is a stream input path under the 50 ps
margin (``writeback_tready`` to ``space_ok``, ``prefetch_tvalid`` to
``u_prior_store.write_row[10]`` and to the clock gate enables of the staged
configuration). The hold stage swapped four cells to RVT, among them ``place3789``
on the ``writeback_tready`` path, which took 6.5 ps of that margin. The ECO's hold
repair inserted 3,091 hold buffers; no SE pin is driven by one.

Sign-off
--------

``signoff run signoff/tdf.toml -j 6 --record``::

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS tdf: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. table:: tdf sign-off, run-8

   ==========================  ==========================================================
   Item                        Figure
   ==========================  ==========================================================
   func setup, SS              +6.0 ps (``u_cost_rx.block_column[1]`` to ``s0_vector[6]``)
   func hold, FF               +0.7 ps (``u_prior_store.b_data[38]`` to bank 5)
   shift setup, SS             +1,865.5 ps (``scan_en`` to an SE pin), outputs +383.9 ps
   shift hold, FF              +0.7 ps, outputs +43.2 ps (``scan_en`` to ``scan_out[0]``)
   IR drop, TT                 VDD 0.47 %, VSS 0.52 % (beside bank 4)
   power, TT, workload         71.33 mW
   mutants                     30 of 30, control 20 of 20
   ==========================  ==========================================================

``signoff run signoff/tdf.toml -j 5 --release --out build/signoff/tdf_release`` ran
beside it on the same database and passed every release bar::

   SIGNOFF PASS tdf: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``signoff run signoff/tdf_pair.toml -j 8 --record`` on the pair, built at 24cffaf on
these views, after the block's run had passed::

   OPEN  parasitics   0 of 3 items passed
   OPEN  slack        16 of 24 items passed
   OPEN  ir           0 of 2 items passed
   SIGNOFF OPEN tdf_pair (not signed off): 24 passed; open: ir, parasitics, slack

Every open item is a ``tool:`` row. The IR check now reads its worst point at the
node where it draws ``u_west``'s whole current (VDD 5.96 %, VSS 5.46 %); the clock
root in the north margin, 3.97 % in run-7, no longer stands out. The pair's
mutants are those of run-7 (28 of 30, the same two survivors). The survivor in the
warp unit is now proved equivalent by ``make prove-mutants``: a miter of
``tdf_warp`` against its copy with bit 2 of lane 0's slot mark masked finds no
difference with any frame height held or with the configuration's ranges free,
and finds one when the same mask is put on lane 1. The survivor in the prior-store
writer (``a_odd`` stuck at 0) is argued equivalent and not proved: the bank returns
the old word during the extra write, the next cycle's write restores the word, and
no read can reach a slot while it loads. A simulation with a shadow copy of the
bank saw every one of the mutant's extra writes differ for one cycle only, never in
a cycle that read that slot.

Own checks
----------

.. table:: Own checks, run-8 final database

   ==================  ======  ==================================================
   Check               Result  Figure
   ==================  ======  ==================================================
   scan shift          pass    every chain, 1,870 to 1,871 flops on chains 0 to 6,
                               289 on chain 7
   four-state reset    pass    every control output known after reset, final.v
   SLVT share          pass    3.34 % of cells, limit 25 %
   mode coverage       pass    13,397 of 13,397 registers timed in both modes
   insertion, skew     pass    270.0 to 320.7 ps at SS (mean 293.5); skew 50.6,
                               45.5, 43.0 ps at SS, TT, FF
   Liberty vs flat     pass    worst 1.3 ps (SS), 1.0 ps (TT), 0.9 ps (FF)
   flat pair timing    fail    func SS setup -4.0 ps on 6 endpoints behind
                               ``writeback_tready`` and ``prefetch_tvalid``;
                               func FF and shift at SS and FF met
   pair on the views   pass    func and shift, SS and FF, chain, ring and ports
                               (inputs +16.0 ps at SS)
   pair grid drop      pass    VDD 0.81 %, VSS 0.78 %; 1.33 % and 1.36 % with the
                               block's own drop
   ==================  ======  ==================================================

The scan shift check did not run under make: ``build/tdf/final.v`` had no rule of
its own, so make, started with an empty folder, could not see that the hold stage
writes it. It was run by hand on the same files, and the netlist now has a rule
(commit e612110).

The first pair build, with the shared scan pins at the middle of the north edge,
read -600.8 ps of shift setup at SS in flat timing and -332.6 ps on the views, from
``scan_en`` to ``scan_out[7]`` of each instance. ``scan_en`` crossed the whole pair
to the instances' scan pins on the south edge, and ``scan_out[7]``, on the ring
clock with 300 ps of uncertainty, has the least room. With ``scan_en`` and
``scan_mode`` at the middle of the south edge, shift setup reads +299.5 ps flat and
+295.5 ps on the views.

Flat timing of the pair misses functional setup by 4.0 ps at SS: the pair's port
buffer and wire take about 32 ps in front of ``writeback_tready`` and
``prefetch_tvalid``, and the block keeps 27.7 ps of the 50 ps that its flow
reserves there. The flow reached -15.8 ps against the margin before the hold stage
and could not close it; a register rank behind those two inputs (a change of RTL)
or a hold stage that leaves setup paths alone would close it.

Left for the next build
-----------------------

- A register rank behind ``writeback_tready`` and ``prefetch_tvalid``, or more input
  margin, for flat timing of the pair.
- The hold stage should not swap cells on paths with less setup slack than the
  margin.
- The hold stage still repeats the end of ``route_and_finish``.
