Beitel-TDF integration notes
============================

``tdf`` is a hard macro for ASAP7, 88.128 x 352.08 um, with its six prior-state
banks inside. The camera SoC places four instances in R0 side by side, the east
edge of each on the west edge of the next, so that the motion-vector chain and the
configuration ring leave one instance at its east pins and enter the next at its
west pins without wiring. Here the instances are numbered 0 to 3 from the west.
Instance 0 receives the chain and the ring from the SoC, and instance 3 returns
them. ``tdf_pair``, the project's own level of two abutted instances (``u_west`` and
``u_east``), is the reference for this abutment. It is not signed off.

Every figure names the run that made it. Run-12 rebuilt the block and the pair
from an empty build folder on the RTL in which a frame's configuration is fixed at
the first of its prefetch and chain frame starts, and the hand-off set comes from
its final database. Tables and figures marked with run-9 or an earlier run
describe the layout of release 1.2 (run-9, repeated by run-11), and were not
measured again on run-12's: the pin tables, the timing-model arcs, the power and
drop estimates and the shift timing of ``scan_en``. The pins are placed by the same
floorplan script, and the other figures are expected near, not equal.

Hand-off views
--------------

``make handoff`` copies the views of the block into ``build/handoff/`` and writes
``manifest.txt``, which gives the commit, the final database with its md5 checksum
and the md5 checksum of every file. The session that writes the LEF and each
session that writes a Liberty view print the database they read with its md5
checksum in their logs, and the target stops unless all seven name the final
database with its present checksum. The table gives the target and script that
make each view. Every view but the two constraint files comes from the block's
final database. Every file of the set was made by run-12, and its manifest names
run-12's final database (md5 ``50c42395f8de4a11ca92ecf22101f795``).

.. table:: Hand-off views (run-12)

   ====================  =============================================  ===============================  ======
   File                  Contents                                       Target, script                   Run
   ====================  =============================================  ===============================  ======
   ``tdf.gds``           layout on M1 to M7 with the kit's standard     ``make gds``, KLayout            run-12
                         cells, bank cells empty                        ``def2stream.py`` (Makefile)
   ``tdf.lef``           abstract with the signal pins, the VDD and     ``make views``,                  run-12
                         VSS straps on M7 and an obstruction on M1 to   ``flow/tdf/abstract.tcl``
                         M7
   ``tdf_SS.lib``        late timing model at SS, 0.63 V, 100 C         ``make views``,                  run-12
                                                                        ``flow/tdf/views.tcl``
   ``tdf_TT.lib``        late timing model at TT, 0.70 V, 25 C          as above                         run-12
   ``tdf_FF.lib``        late timing model at FF, 0.77 V, 0 C           as above                         run-12
   ``tdf_SS_early.lib``  early timing model at SS                       ``make views``,                  run-12
                                                                        ``flow/tdf/views.tcl``,
                                                                        ``flow/tdf/early_view.py``
   ``tdf_TT_early.lib``  early timing model at TT                       as above                         run-12
   ``tdf_FF_early.lib``  early timing model at FF                       as above                         run-12
   ``tdf.v``             netlist, without tap and filler cells          ``make eco``,                    run-12
                                                                        ``flow/tdf/final_swap.tcl``
   ``tdf.spef``          parasitics of the routed block, one set for    ``make eco``,                    run-12
                         every corner                                   ``flow/tdf/final_swap.tcl``
   ``tdf_func.sdc``      functional constraints,                        ``make views``, copy             run-12
                         ``constraints/tdf_func.sdc``
   ``tdf_shift.sdc``     shift constraints,                             ``make views``, copy             run-12
                         ``constraints/tdf_shift.sdc``
   ``manifest.txt``      checksums, source database and commit          ``make handoff``,                run-12
                                                                        ``scripts/handoff.sh``
   ====================  =============================================  ===============================  ======

The kit's bank model (``fakeram_256x64``) has a LEF and no layout, so the six bank
cells are empty in ``tdf.gds``. The GDS holds the standard cells and every wire and
via of the block, and the bank layouts must be placed into those cells before the
chip's GDS is complete. The block's DRC and LVS of run-9 took the banks as their LEF
pins.

The kit has one set of extraction rules, so ``tdf.spef`` is extracted once and
serves SS, TT and FF alike. The parasitics of the three corners are therefore
identical (77.56 pF of wire capacitance at each in the run-9 sign-off), and the
corners differ only in their cell libraries. A level above that needs a spread of
wire resistance and capacitance between corners must add it itself.

Timing models
-------------

Each corner has two timing models. The late model (``tdf_<corner>.lib``) serves
setup and late arrivals and is read with ``read_liberty -max``. The early model
(``tdf_<corner>_early.lib``) serves hold and early arrivals and is read with
``read_liberty -min``. The kit gives each pin capacitance as a range whose low end
OpenSTA takes for early arrivals, so a path's early arrival lies about 5 % below its
late arrival. A model holds one table for each arc, and the late table overstated
the early arrival by up to 39.3 ps at SS (run-6). The early model is therefore the
late model with its clock-to-output and combinational tables taken from a model
written from copies of the kit's Liberty files in which every pin capacitance is at
the low end of its range (``flow/common/min_cap_liberty.py``,
``flow/tdf/early_view.py``). Its setup and hold checks and its clock tree paths are
those of the late model, because the smaller clock arrival of the copies would make
every hold check optimistic.

Each model is written in a session that loads only its own corner, because with
several corners loaded every model takes the slow clock-to-output delay. The models
are written from a copy of the functional constraints without the driving cell on
the clock ports, which would otherwise add about 25 ps to every arc (design review,
R8), and without the output loads, which the level above supplies. No input port
carries a load in the models. ``scan_en`` is left free in that copy, since the scan
outputs leave through an AND with it. Held at 0, they had no arc, and the level
above found them unconstrained in both modes (run-5). The models carry no derate.
The level above applies its own on-chip variation to their arcs. Paths through the
banks rest on the banks' typical-only timing view, so their figures are estimates.

The sign-off command's configuration names one model a corner, and the pair's
configuration takes the late one, so the pair's sign-off reads hold through late
arrivals. ``make check-pair-views`` times the pair on both models (see Clocks).

The Liberty check (``make check-liberty``) compares each arc of the models with
flat timing of ``tdf.v`` and ``tdf.spef`` under the same constraints and fails an
arc that differs by more than 10 ps. It judges the late model on setup, clock to
output, combinational arcs and the latest clock sink, and the early model on hold,
the early clock-to-output and combinational arrivals and the earliest clock sink.
Run-6 had one model a corner, and 664 of its 677 arcs over 10 ps at the three
corners were early arrivals read from the late table. On run-6's database with both
models, the check had 10 arcs over 10 ps at SS, against 325 with one. Run-9's models
have 2,256 arcs a corner, and none lies more than 1.5 ps from flat timing.

.. table:: Liberty check, arcs more than 10 ps from flat timing (run-6 and run-9)

   ======  =========================  ============================
   Corner  run-6, one model a corner  run-9, late and early models
   ======  =========================  ============================
   SS      325                        0 (worst 1.5 ps)
   TT      271                        0 (worst 1.2 ps)
   FF      81                         0 (worst 1.0 ps)
   ======  =========================  ============================

The arcs below need care at the level above. The scan arcs exist only because
``scan_en`` is free in the models, and holding ``scan_en`` at 0 removes them. The
``tlast`` and ``tuser`` outputs of the result and writeback streams come straight
from flops, a change made after the RTL freeze (specification, section RTL freeze).
Of all inputs, ``writeback_tready`` has the least setup margin, followed by
``costs_tuser`` and then ``prefetch_tvalid``.

.. table:: Arcs of the timing models that need care (run-9, SS)

   ===========================  =============================================  ===============================
   Arc                          Note                                           Liberty check
   ===========================  =============================================  ===============================
   ``scan_en`` to ``scan_out``  through the port buffer of ``scan_en`` and     99.5 to 108.4 ps, within
                                the AND gate at each ``scan_out`` pin (see     0.8 ps of flat
                                Scan)
   ``scan_out`` clock to        stays in the models although ``scan_out``      within 0.8 ps of flat
   output                       reads 0 while ``scan_en`` is 0
   ``scan_en`` setup, hold      at ``core_clk`` and ``ring_clk``, timed by     setup up to 564.6 ps, within
                                the block's shift mode only                    0.1 ps of flat
   ``results_tlast``,           straight from flops                            within 0.9 ps of flat
   ``results_tuser``,
   ``writeback_tlast``,
   ``writeback_tuser`` clock
   to output
   ``writeback_tready``,        the flow's final timing meets their budgets    within 0.1 ps of flat
   ``prefetch_tvalid`` setup    with 57.9 and 72.3 ps to spare, so the port
                                buffer and wire that a level above puts in
                                front of them must stay within about 58 ps
                                (see Port budgets)
   ===========================  =============================================  ===============================

A level above that derates cell delays, as ``tdf_pair`` does, scales the models'
delay arcs and leaves their setup and hold arcs as written, and the block's own 5 %
derate is not in the models. Against flat timing with the block's derates, the setup
arcs of the stream inputs read 18.4 to 32.0 ps short at SS (run-9, columns of the
Liberty check that it does not judge).

Abutment and pins
-----------------

Offsets are pin centres from the instance's south-west corner. Every signal pin
reaches 0.4 um into the outline from its edge and has its layer's minimum width,
0.024 um on M5 and 0.032 um on M6 and M7. The north and south pins alternate
between M5 and M7 from pin to pin, and the west and east pins are on M6. Each port
of the level above should reach its pin on the pin's layer from straight outside
the edge. The obstruction of the LEF covers M1 to M7 over the whole outline, so the
level above routes across an instance only on M8 and M9.

.. table:: North and south pins (tdf.lef, run-9)

   =====  ==============================================  ====  ==================  ======
   Edge   Ports, west to east                             Pins  x, um               Layers
   =====  ==============================================  ====  ==================  ======
   north  ``costs_tvalid``, ``tready``, ``tuser``,        4     1.212 to 2.128      M5, M7
          ``tlast``
   north  ``costs_tdata[135:0]``, lane 0, bit 0 first     136   2.412 to 41.936     M5, M7
   north  ``ring_rst_n``, ``core_rst_n``, ``core_clk``,   4     42.588 to 45.584    M5, M7
          ``ring_clk``
   north  ``costs_tdata[271:136]``, lane 1                136   46.188 to 73.296    M5, M7
   north  ``prefetch_tvalid``, ``tready``, ``tuser``,     4     73.500 to 74.064    M5, M7
          ``tlast``
   north  ``prefetch_tdata[63:0]``                        64    74.268 to 86.928    M5, M7
   south  ``results_tdata[39:0]``                         40    1.404 to 27.216     M5, M7
   south  ``results_tvalid``, ``tready``, ``tuser``,      4     27.852 to 29.840    M5, M7
          ``tlast``
   south  ``scan_en``, ``scan_mode``                      2     30.492, 31.184      M5, M7
   south  ``scan_in[7:0]``                                8     31.836 to 36.432    M5, M7
   south  ``scan_out[7:0]``                               8     37.116 to 41.744    M5, M7
   south  ``writeback_tvalid``, ``tready``, ``tuser``,    4     42.396 to 44.368    M5, M7
          ``tlast``
   south  ``writeback_tdata[63:0]``                       64    45.036 to 86.736    M5, M7
   =====  ==============================================  ====  ==================  ======

Every east pin has the offset and the layer of the west pin of the same name with
``out`` for ``in``, so that the chain and the ring connect by abutment. The
floorplan check holds this rule in CI, and all 42 pairs of the run-9 LEF meet it.
The west pins lie at x = 0 and the east pins at x = 88.128 um. The chain pins are
centred on the edge, and the ring pins lie on the rows between bank 0 and the north
edge, so that the ring output buffers stand at their pins.

.. table:: West and east pins, all on M6 (tdf.lef, run-9)

   ====================  =====================  ========
   West pin (input)      East pin (output)      y, um
   ====================  =====================  ========
   ``mv_in_valid``       ``mv_out_valid``       167.824
   ``mv_in_data[0]``     ``mv_out_data[0]``     168.336
   ``mv_in_data[1]``     ``mv_out_data[1]``     168.848
   ``mv_in_data[2]``     ``mv_out_data[2]``     169.360
   ``mv_in_data[3]``     ``mv_out_data[3]``     169.872
   ``mv_in_data[4]``     ``mv_out_data[4]``     170.384
   ``mv_in_data[5]``     ``mv_out_data[5]``     170.896
   ``mv_in_data[6]``     ``mv_out_data[6]``     171.408
   ``mv_in_data[7]``     ``mv_out_data[7]``     171.920
   ``mv_in_data[8]``     ``mv_out_data[8]``     172.432
   ``mv_in_data[9]``     ``mv_out_data[9]``     172.944
   ``mv_in_data[10]``    ``mv_out_data[10]``    173.456
   ``mv_in_data[11]``    ``mv_out_data[11]``    173.968
   ``mv_in_data[12]``    ``mv_out_data[12]``    174.480
   ``mv_in_data[13]``    ``mv_out_data[13]``    174.992
   ``mv_in_data[14]``    ``mv_out_data[14]``    175.504
   ``mv_in_data[15]``    ``mv_out_data[15]``    176.016
   ``mv_in_data[16]``    ``mv_out_data[16]``    176.528
   ``mv_in_data[17]``    ``mv_out_data[17]``    177.040
   ``mv_in_data[18]``    ``mv_out_data[18]``    177.552
   ``mv_in_data[19]``    ``mv_out_data[19]``    178.064
   ``mv_in_data[20]``    ``mv_out_data[20]``    178.576
   ``mv_in_data[21]``    ``mv_out_data[21]``    179.088
   ``mv_in_data[22]``    ``mv_out_data[22]``    179.600
   ``mv_in_data[23]``    ``mv_out_data[23]``    180.112
   ``mv_in_data[24]``    ``mv_out_data[24]``    180.624
   ``mv_in_data[25]``    ``mv_out_data[25]``    181.136
   ``mv_in_data[26]``    ``mv_out_data[26]``    181.648
   ``mv_in_data[27]``    ``mv_out_data[27]``    182.160
   ``mv_in_data[28]``    ``mv_out_data[28]``    182.672
   ``mv_in_data[29]``    ``mv_out_data[29]``    183.184
   ``mv_in_data[30]``    ``mv_out_data[30]``    183.696
   ``mv_in_data[31]``    ``mv_out_data[31]``    184.208
   ``ring_in_valid``     ``ring_out_valid``     345.104
   ``ring_in_data[0]``   ``ring_out_data[0]``   345.616
   ``ring_in_data[1]``   ``ring_out_data[1]``   346.128
   ``ring_in_data[2]``   ``ring_out_data[2]``   346.640
   ``ring_in_data[3]``   ``ring_out_data[3]``   347.152
   ``ring_in_data[4]``   ``ring_out_data[4]``   347.664
   ``ring_in_data[5]``   ``ring_out_data[5]``   348.176
   ``ring_in_data[6]``   ``ring_out_data[6]``   348.688
   ``ring_in_data[7]``   ``ring_out_data[7]``   349.200
   ====================  =====================  ========

The chain and the ring are each registered once inside an instance, and their hold
is met inside the instance with the minimum input and output delays at 0, so
abutted instances compose without hold repair between them. Skew between the clock
pins of neighbouring instances comes off the crossing's margins, which flat timing
of the pair gives.

.. table:: Crossing from u_west to u_east, flat timing of the pair (run-9)

   ======  ======================  =====================
   Corner  Setup slack, ps         Hold slack, ps
   ======  ======================  =====================
   SS      372.0                   188.8
   FF      634.1                   91.5
   ======  ======================  =====================

``tdf_pair`` places its instances at (8.64, 17.28) and (96.768, 17.28) um. It keeps
a halo of 1.08 um outside the outer long edges and 2.16 um outside the short edges
free of rows and cells, because its margin straps otherwise ended 0.1 um from the
north and south pins and left them no room to turn. The margin straps reach one
row (0.27 um) into the halo at the north and south edges. Cut at the halo's edge,
they left the VSS rail of the first margin row without a via.

The pair shares its clocks and resets between the instances at the middle of its
north edge, and ``scan_en`` and ``scan_mode`` at the middle of its south edge (x =
96.0 and 97.5 um, on M5 and M7), next to the instances' own scan pins. With the
shared scan pins on the north edge, ``scan_en`` crossed the whole pair to reach the
instances, and the pair's flat shift setup from ``scan_en`` to ``scan_out[7]`` read
-600.8 ps at SS (run-8, first pair build). That path, on the ring clock with 300 ps
of uncertainty, has the least room in shift mode, so a level above should keep the
wire to each ``scan_en`` pin short.

Clocks
------

``core_clk`` and ``ring_clk`` enter at the middle of the north edge, beside their
resets. The clock tree is built inside the block, and the level above drives each
clock pin only. The flow adds root buffers in front of the ``core_clk`` tree when the
tree alone falls short of its target mean insertion delay, 325 ps on placement
parasitics. In run-9 the tree alone reached 323.1 ps, so none was added.
``ring_clk`` drives its tree directly. The LEF marks both pins USE SIGNAL, and the
timing models mark them as clock pins. The pair's tree builder took the clock pins
of both instances as its sinks.

.. table:: Clock pins (run-9)

   ============  ======  ========  =====  ===================================
   Pin           Edge    x, um     Layer  Input capacitance at SS, fF
   ============  ======  ========  =====  ===================================
   ``core_clk``  north   44.556    M5     10.59
   ``ring_clk``  north   45.584    M7     7.63
   ============  ======  ========  =====  ===================================

The core clock's insertion delay is held to 270 to 350 ps at every flop at SS, the
corner of the 1.0 GHz target, and only measured at TT and FF. Its skew is held
within 80 ps at every corner. Each figure lies midway between the early and the
late arrival, with the derates and the clock port's driving cell of the functional
constraints.

.. table:: Core clock insertion delay at the flops (run-12 final)

   ======  ======  =======  =======  =======  =======  ======================
   Corner  Flops   Min ps   Mean ps  Max ps   Skew ps  Port registers, ps
                                                       from the mean
   ======  ======  =======  =======  =======  =======  ======================
   SS      13,118  273.0    292.5    333.5    60.5     -13.5 to +28.4
   TT      13,118  212.0    228.4    265.6    53.6     -11.9 to +25.2
   FF      13,118  179.8    195.0    231.0    51.3     -11.5 to +24.6
   ======  ======  =======  =======  =======  =======  ======================

The clock pins of the six banks arrive at 299.8 to 327.9 ps at SS (run-12), an
estimate, since the bank model has a typical view only. The ring clock's mean
arrival is 104.8 ps at SS, 78.9 ps at TT and 65.5 ps at FF, with its port registers
within 7.4 ps of the mean at SS (run-9 sign-off). Both timing models of a corner
also state the same clock tree path for each clock pin, without derates and without
the driving cell, which therefore differs from these tables (``core_clk`` rise 242.9
to 301.9 ps and ``ring_clk`` rise 78.2 to 92.3 ps at SS, run-9).

The port budgets count from the mean arrival of the clock at the block's registers,
and the models include the block's insertion delay in every clock-to-output, setup
and hold arc. The SoC's tree must therefore treat each ``core_clk`` pin as a sink
with an insertion delay of its own equal to the block's mean, 292.5 ps at SS
(run-12), and balance its own registers that exchange data with an instance against
the arrival at that pin plus this mean. The tree must also reach the four
``core_clk`` pins with equal delay, since the chain crosses between them. The
block's insertion falls to 228.4 ps at TT and 195.0 ps at FF (run-12), so a tree
balanced at SS must be checked at the other corners too.

``tdf_pair`` shows the root on its own, since it has no registers. Its tree is one
BUFx12 at the middle of the north margin and one BUFx12 for each instance. In flat
timing at SS the late edge reaches ``u_west``'s ``core_clk`` pin about 66 ps after
the edge at the pair's pin (run-9). A level without registers of its own has its
budgets counted from the clock edge at its pins by the sign-off command's
mean-arrival reference, which finds no register inside the instances' views. Its
port paths then carry the instances' whole insertion delay (see Open items). The
pair's flat timing, which sees every register of both instances, judges its budgets
instead, and so does ``make check-pair-views``, which times the pair on the late and
early models at SS and FF in both modes. It counts the port delays from each
instance's mean register arrival, the pair's clock arrival at the instance's
``core_clk`` pin plus the block's mean flop insertion. On run-12 it meets setup and
hold in both modes at SS and FF on the chain, the ring and every port. Input setup
reads +30.5 ps at SS, the chain's hold +239.7 ps at SS and +115.4 ps at FF, and
the ring's hold +227.0 ps at SS and +123.1 ps at FF.

Port budgets
------------

The constraints give each port an external delay, counted from the mean clock
arrival at the block's registers. The SoC's side of a path must fit inside it. Every
minimum delay is 0. Inputs are driven by BUFx4_ASAP7_75t_R, and outputs see 10 fF,
or 4 fF on the chain and the ring. No input carries a load in the block's
constraints, in the timing models or in the Liberty check.

.. table:: External delays, functional mode

   ==============================================================  ====  =======  ============
   Ports                                                           Dir   Max, ps  Clock
   ==============================================================  ====  =======  ============
   ``costs_tdata``, ``tvalid``, ``tlast``, ``tuser``               in    450      ``core_clk``
   ``costs_tready``                                                out   450      ``core_clk``
   ``prefetch_tdata``, ``tvalid``, ``tlast``, ``tuser``            in    550      ``core_clk``
   ``prefetch_tready``                                             out   550      ``core_clk``
   ``results_tdata``, ``tvalid``, ``tlast``, ``tuser``             out   400      ``core_clk``
   ``results_tready``                                              in    400      ``core_clk``
   ``writeback_tdata``, ``tvalid``, ``tlast``, ``tuser``           out   550      ``core_clk``
   ``writeback_tready``                                            in    550      ``core_clk``
   ``mv_in_*``, ``mv_out_*``                                       both  350      ``core_clk``
   ``scan_in[6:0]``, ``scan_out[6:0]``                             both  400      ``core_clk``
   ``ring_in_*``, ``ring_out_*``, ``scan_in[7]``, ``scan_out[7]``  both  4,000    ``ring_clk``
   ==============================================================  ====  =======  ============

The reset pins are bounded to 1,000 ps from the pin to their synchronizers, and
their hold is not timed. In shift mode the scan ports, ``scan_en``, the ring ports
and both reset pins have 2,000 ps and every other port 550 ps of the 5 ns shift
period.

The flow times every stream input and ``mv_in_*`` 50 ps tighter than the table
(``flow_input_margin``), to leave room for the port buffer and wire that a level
above puts in front of each input pin. These came to about 40 ps in the pair, whose
flat timing missed setup by 26.1 ps at SS behind ``prefetch_tuser`` and
``writeback_tready`` (run-6). Sign-off and the hand-off constraints read the budgets
as the table gives them. In run-8 the block kept only 27.7 ps of the 50 ps behind
``writeback_tready``, and flat timing of the pair missed setup by 4.0 ps at SS.
The stream input paths were then restructured, so that the late handshakes
``writeback_tready`` and ``prefetch_tvalid`` only select between values formed
from registers (specification, section RTL freeze). In run-12 the flow keeps 39
of its 50 ps behind ``writeback_tready`` (-11.0 ps against the tighter budget at
the hold stage). Flat timing of the pair passes in both modes at SS and FF, with
func setup +11.4 ps at SS and hold +7.2 ps at FF.

Resets
------

Each clock has its own reset pin, asserted low and asynchronous at the pin. Each is
synchronized by two registers in its own domain, and the ring reset is also
synchronized into the core domain. The clocks must run during a reset. Both resets
may be asserted together and in any order, and at power-up both must be asserted,
because only the ring reset clears the handshakes of the configuration crossing.

.. table:: Resets

   ====================  ========================  =========================================================
   Reset                 Minimum length            Effect
   ====================  ========================  =========================================================
   ``core_rst_n`` alone  8 ``core_clk`` cycles     clears the pipeline, window, vector store, chain register,
                                                   status and the core's copy of the configuration; the core
                                                   then reloads the held configuration by a fresh transfer
                                                   before it accepts a cost or prefetch beat
   ``ring_rst_n`` alone  4 ``ring_clk`` cycles     returns the ring registers to their defaults; the core
                                                   keeps its applied and pending values until a new
                                                   write arrives
   both                  both of the above         every register returns to its default
   ====================  ========================  =========================================================

From 3 cycles of its clock after a reset pin falls, the core reset holds every
stream's ``tvalid`` and ``tready``, ``mv_out_valid`` and ``scan_out`` at 0, and the
ring reset holds ``ring_out_valid`` at 0. An instance in core reset therefore
passes no chain words to the instances east of it, and one in ring reset no ring
bytes. Each ring node counts the bytes of a packet from its own ring reset, so the
SoC must drive one ``ring_rst_n`` into all four instances and assert it only while
no packet is on the ring. It drives one ``core_rst_n`` into all four as well, as
``tdf_pair`` shares both resets between its two instances. A reset of one instance
alone has not been simulated with other instances around it.

Configuration of the four stripes
---------------------------------

An 8K frame is 7,680 columns wide. Each instance owns 1,920 columns and processes 32
overlap columns on each side, 1,984 in all. The columns of the outer stripes that
lie outside the frame are processed as well, and their results are of no use.
Writeback carries the owned columns only, local tile columns 8 to 487.

.. table:: Stripes of the four instances

   ========  ===  =================  ============  ================  ===============  ===============
   Instance  Hop  STRIPE_OFFSET      STRIPE_WIDTH  Processed         Owned columns    Block columns
                                                   columns                            captured
   ========  ===  =================  ============  ================  ===============  ===============
   0 (west)  0    -32 (0xFFE0)       1984          -32 to 1951       0 to 1919        0 to 121
   1         1    1888 (0x0760)      1984          1888 to 3871      1920 to 3839     118 to 241
   2         2    3808 (0x0EE0)      1984          3808 to 5791      3840 to 5759     238 to 361
   3 (east)  3    5728 (0x1660)      1984          5728 to 7711      5760 to 7679     358 to 479
   ========  ===  =================  ============  ================  ===============  ===============

``FRAME_WIDTH`` (7680, 0x1E00) and ``FRAME_HEIGHT`` (4320, 0x10E0) are the same in
every instance and are written by broadcast, as are ``NOISE_MEAS`` and
``NOISE_PROC``. After a ring reset every register holds its default, which already
suits an 8K frame and instance 0, so after power-up only ``STRIPE_OFFSET`` of
instances 1 to 3 must be written. A frame takes the configuration fixed at its
first prefetch beat or its first chain word, whichever comes first (interface
manual, section Configuration ring).

The first frame after power-up goes as follows:

#. With both clocks running, hold ``core_rst_n`` and ``ring_rst_n`` low on all four
   instances for at least 8 ``core_clk`` and 4 ``ring_clk`` cycles.
#. Release ``ring_rst_n`` and keep ``core_rst_n`` low. Wait 5 ``ring_clk`` cycles,
   as the block bench does, so that every node's synchronized reset has ended.
#. Send the packets of the table below into ``ring_in`` of instance 0, and wait
   until each has come back from ``ring_out`` of instance 3.
#. Release ``core_rst_n``. Each core reloads the configuration held on its ring side
   and then raises ``costs_tready`` and ``prefetch_tready``, which takes at most 10
   ``ring_clk`` cycles once both resets have ended. The block bench's ``resets`` run applies this order.
#. Send each instance the prior of the frame on its prefetch stream, 1,080 tile
   rows of 248 beats, with ``prefetch_tuser`` on the first beat and
   ``prefetch_tlast`` on the last beat of each tile row. No prior exists yet, so
   any records will do. Records with the largest stored variance (exponent 13) give
   the measurement most of the weight in the update.
#. Send the vectors into ``mv_in`` of instance 0, 480 words a block row, the first
   word of each block row with the row-start flag and the first of the frame also
   with the frame-start flag. Block row b is sent after the first beat of block row
   b - 1 has entered every instance and before the first beat of block row b is
   offered to any of them.
#. Send each instance its costs, 4,285,440 beats a frame with ``costs_tuser`` on
   the first beat and ``costs_tlast`` on every 3,968th. Each result leaves 32
   cycles after its cost beat while ``results_tready`` is 1, and the writeback
   stream carries 240 beats a tile row.

.. table:: Ring packets of the first frame

   ========  ===============  =======  =====================  ===============  ===================
   Packet    Target           Header   Data, low then high    Register, value  Returns from 3
   ========  ===============  =======  =====================  ===============  ===================
   1         all, broadcast   0x02     0x00, 0x1E             FRAME_WIDTH,     0x02, 0x00, 0x1E
                                                              7680
   2         all, broadcast   0x03     0xE0, 0x10             FRAME_HEIGHT,    0x03, 0xE0, 0x10
                                                              4320
   3         all, broadcast   0x01     0xC0, 0x07             STRIPE_WIDTH,    0x01, 0xC0, 0x07
                                                              1984
   4         instance 0       0x40     0xE0, 0xFF             STRIPE_OFFSET,   0xC0, 0xE0, 0xFF
                                                              -32
   5         instance 1       0x50     0x60, 0x07             STRIPE_OFFSET,   0xC0, 0x60, 0x07
                                                              1888
   6         instance 2       0x60     0xE0, 0x0E             STRIPE_OFFSET,   0xC0, 0xE0, 0x0E
                                                              3808
   7         instance 3       0x70     0x60, 0x16             STRIPE_OFFSET,   0xC0, 0x60, 0x16
                                                              5728
   ========  ===============  =======  =====================  ===============  ===================

Packets 1 to 4 write the defaults and can be left out after a ring reset. They are
needed when the frame size or the placement of the stripes changes without one.

Ring between instances
----------------------

The ring carries bytes qualified by ``ring_in_valid``. A packet is three valid
bytes, a header and then the data, low byte first, and idle cycles may separate
them. Every node registers each byte once on ``ring_clk`` and passes it on, changed
as the specification's ring operations give it, so a byte leaves instance 3 four
``ring_clk`` cycles after it entered instance 0.

.. table:: Ring header

   ======  ==============================================================
   Bits    Field
   ======  ==============================================================
   7:6     operation: 00 broadcast write, 01 write, 10 read, 11 response
   5:4     hop count
   3:0     register address
   ======  ==============================================================

A broadcast write is written by every node and arrives back unchanged. A write or a
read carries the number of the instance it is meant for as its hop count. Each node
that sees a hop count above 0 lowers it by one and passes the packet on. The node
that sees 0 acts on it and turns it into a response (op 11, hop 0, the register
address, and the new or the read value), which the nodes east of it pass
unchanged. The two-bit hop count thus reaches exactly the four instances. A read
of ``STAT_OVERRUN`` (address 9) of instance 2, for example, is the header 0xA9 and
two bytes of any value, and it comes back as 0xC9 followed by the counter, low byte
first. The addresses and registers are those of the specification, section
Configuration ring and registers.

Power
-----

Each instance has eight VDD and eight VSS straps on M7, 0.544 um wide and 10.8 um
apart for each net, which are its supply pins. The chip's M8 and M9 grid connects to
them.

.. table:: Supply pins (tdf.lef, run-9)

   ======  =====  ======  ============================  ===================
   Net     Layer  Straps  Strap centres, x in um        Extent, y in um
   ======  =====  ======  ============================  ===================
   VDD     M7     8       3.720 + 10.8 k, k = 0 to 7    1.071 to 351.009
   VSS     M7     8       3.080 + 10.8 k, k = 0 to 7    1.071 to 351.009
   ======  =====  ======  ============================  ===================

The block's sign-off computes power at TT only, from the activity of the bench's
``workload`` run in functional mode at 1.0 GHz. No figure at SS exists for run-9.
Activity comes from a run without cell delays, so glitch power is left out, and the
banks' power is only what their model states, so the power and the drop are
estimates.

.. table:: Power of one instance, TT, run-9 sign-off (estimate)

   =====================================  ==========
   Item                                   Value
   =====================================  ==========
   total                                  70.19 mW
   banks                                  34.97 mW
   clock network                          10.81 mW
   leakage                                0.96 mW
   current at 0.70 V                      100.3 mA
   four instances, power                  280.8 mW
   four instances, current at 0.70 V      401.1 mA
   =====================================  ==========

The static drop is shared between the levels. ``tdf`` may drop 0.8 % of the supply
from its M7 straps to its cells, the level above 1.2 % from the bumps to those
straps, and the two together 2 % on each rail. The limit of ``tdf_pair`` is that
1.2 %, and an SoC grid that takes its place is held to the same.

.. table:: Static drop, run-9 (estimate)

   ===========  ===========================  =======  ==============================================
   Level        Span                         Limit    Result
   ===========  ===========================  =======  ==============================================
   ``tdf``      M7 straps to the cells       0.8 %    VDD 0.47 % (3.26 mV), VSS 0.52 % (3.61 mV) of
                                                      0.70 V beside bank 4, passed (sign-off)
   above        bumps to the M7 straps       1.2 %    ``tdf_pair`` own check: VDD 0.81 %, VSS 0.78 %
                                                      of 0.63 V
   together     bumps to the cells, each     2 %      ``tdf_pair`` own check with the block's drop:
                rail                                  VDD 1.32 %, VSS 1.35 % of 0.63 V
   ===========  ===========================  =======  ==============================================

``tdf_pair`` feeds its M8 and M9 grid from bumps on a 21.6 um grid, twice the pitch
of its top straps, with VDD and VSS alternating (162 bumps). Its own drop check
(``make check-pair-ir``) solves that grid and its vias down to the M7 pins of both
instances. Each instance draws at every M7 site of its pins the current that the
block's own IR run passes there into M6, so the current is spread as the block
spreads it. The currents are those of the block's sign-off run at TT, not scaled to
SS, and every drop is given as a share of the SS supply, 0.63 V. The block's worst
drop is added for the figure of both levels together. An SoC grid must be checked in
the same way to be compared with the 1.2 %. The sign-off's own analysis of the pair
still draws each instance's whole current at one node (see Open items), so its
figure, 5.87 % on VDD and 5.38 % on VSS at ``u_west`` in run-9, measures the few grid
segments next to that node.

Scan
----

Eight chains run from ``scan_in[i]`` to ``scan_out[i]`` in each instance. Each flop's
QN feeds the next SI, so every stage inverts, and the last QN leaves through an AND
with ``scan_en``, so ``scan_out`` reads 0 while ``scan_en`` is 0. The eight AND gates
sit at their ``scan_out`` pins. The ``scan_en`` port drives one buffer, which feeds
the eight gates and the root of a balanced buffer tree to the SE pins of the scan
flops and clock gates (``flow/tdf/scan_stitch.tcl``). The tree has 570 BUFx4
leaves, each at the centre of a group of at most 24 SE pins, 24 BUFx12 above them
and one root beside the port buffer. The arcs from ``scan_en`` to ``scan_out``
therefore pass only the port buffer and an AND gate. The chain order is written to
``build/tdf/scan_chains.txt``, which is not among the hand-off views.

.. table:: Scan chains (run-12)

   =====  ============  ======
   Chain  Clock         Flops
   =====  ============  ======
   0      ``core_clk``  1,873
   1      ``core_clk``  1,873
   2      ``core_clk``  1,874
   3      ``core_clk``  1,873
   4      ``core_clk``  1,874
   5      ``core_clk``  1,873
   6      ``core_clk``  1,874
   7      ``ring_clk``  289
   =====  ============  ======

The first stages of the nine synchronizers are plain flops and lie on no chain. In
shift mode both clock ports carry the 200 MHz shift clock and ``scan_en`` and
``scan_mode`` are 1, which opens every clock gate and bypasses the reset
synchronizers, so the tester controls both resets. A load of the longest chain
takes 1,874 shift cycles (run-12). The own scan shift check passed on every chain of
the run-12 netlist, and the sign-off's equivalence checks compared the netlist with
``scan_en`` at 0 only.

The shift constraints hold ``scan_mode`` at 1 and leave ``scan_en`` free, with an
input delay of 0 to 2,000 ps. OpenSTA passes no clock edge through a clock gate
whose SE is held at 1, and with ``scan_en`` held, 12,122 of the 13,397 registers had
no clock in shift mode (run-6). With ``scan_en`` free, the functional D paths are
timed at the shift clock as well, which is harmless at 200 MHz, and hold between
the two clocks is not timed in this mode. A level above timed with OpenSTA must
leave ``scan_en`` free in shift mode too, as the pair's shift constraints do. The
mode check (``make check-modes``) counts the registers with a clock and the timed
endpoints in each mode at SS and FF. It fails when a register has no clock, or when
shift mode leaves untimed a register that functional mode times. On run-12 every
one of the 13,418 registers has a clock and is timed in both modes at SS and FF.

The enable meets its shift budget with the full 2 ns of input delay. The block's
sign-off of run-9 reads the following shift-mode figures.

.. table:: Shift timing of scan_en, run-9 sign-off

   ==========================  ======  ==========  ======================================
   Check                       Corner  Slack, ps   Worst path
   ==========================  ======  ==========  ======================================
   setup to the SE pins        SS      +1,892.1    ``scan_en`` to ``ring_status_values``
   setup to the scan outputs   SS      +392.7      ``scan_en`` to ``scan_out[7]``
   hold to the scan outputs    FF      +42.6       ``scan_en`` to ``scan_out[0]``
   hold, worst endpoint        FF      +3.5        ``slope_variance[1][15]`` of lane 1
                                                   to a scan input in ``u_mv_chain``
   ==========================  ======  ==========  ======================================

Open items
----------

The release has the following open items, each in the sign-off's list of open
items or in the README's status. The block's own sign-off has none. The three
``tool:`` rows are items of the pair's sign-off that the tool cannot judge at a
level of hardened instances, and each has an own check in its place.

.. table:: Open items (run-12)

   =========================  ==================================================  ==========================================
   Item                       Figure                                              Stand-in
   =========================  ==================================================  ==========================================
   ``tdf_pair:slack``         tool: row, the budgets counted from the clock edge  the pair on the timing models (``make
                              at the pair's pins carry each instance's whole      check-pair-views``): func and shift met
                              insertion delay (output setup -204.9 ps, input      at SS and FF, inputs setup +30.5 ps at
                              hold -232.2 ps at SS)                               SS, chain hold +115.4 ps at FF
   ``tdf_pair:parasitics``    tool: row, the 42 abutted chain and ring nets       flat timing of the pair, which checks that
                              taken as unrouted                                   exactly these 42 inputs lack a wire
   ``tdf_pair:ir``            tool: row, each instance's whole current at one     the pair's own drop check (``make
                              node, VDD 5.86 % and VSS 5.37 % at ``u_west``       check-pair-ir``): VDD 0.80 %, VSS 0.78 %,
                              against 1.2 %                                       with the block's drop 1.32 % and 1.35 %
   pair mutants               28 of 30 and 20 of 20 control. The survivor in      none
                              ``a_odd`` of the prior-store writer changes the
                              prior store's ``records`` (``make
                              prove-store-mutant``), and the survivor in the
                              warp unit is proved equivalent
   =========================  ==================================================  ==========================================

Of the two surviving pair mutants (run-11 and run-12 alike), bit 2 of lane 0's slot mark in the
warp unit is proved equivalent by ``make prove-mutants``
(``scripts/prove_warp_mutant.sh``, a SAT miter of the warp unit against its mutated
copy). The ``a_odd`` mutant is not equivalent at the prior store's ports. ``make
prove-store-mutant`` (``scripts/prove_store_mutant.sh``) runs a miter of
``tdf_prior_store`` against its mutated copy, on the kit's bank model with its write
made to overwrite as in the bench, and finds ``records`` apart 7 cycles after reset
with no read issued, in functional mode too (``STORE_PROOF_FUNCTIONAL=1`` holds
``scan_en`` low and the reset released). The script's induction, whose invariants
are that the copies' registers and banks' read data agree and that each bank agrees
with its copy except at a word that the mutant alone wrote in the last cycle, proves
an unchanged copy in about 20 s and fails on ``a_odd`` at the banks' read data.
Stage b does restore the word that stage a overwrote, but its access also loads the
bank's read data with the overwritten word, and the capture register takes it at the
next ``advance``. At the block such a capture belongs to a pipeline stage that holds
no valid read. ``make check-store-records`` (``scripts/check_store_records.sh``) runs
every bench run with a checker above the bench that looks up, at each capture of a
valid read, the bank of each of the 8 records: in all 12 runs every record comes
from a bank read in the cycle before, none even at zero weight, and with ``a_odd``
all 12 runs pass with the same counts. By a reading of the warp unit, every
record's select names a slot that the same issue reads, which would make this hold
for any input, but that is not proved. ``make check-store-scramble`` overwrites
every capture of a stage without a valid read with random bits in the same 12 runs
(1,221 to 68,908 a run), and every run still passes, while the same scrambling of
the captures of valid reads fails the ``workload`` run. That such captures reach no
result is therefore checked by simulation on the bench's stimulus, and not
proved. The
inverted bit of ``committed_entered_popped`` in the packer of ``u_west``, which
survived run-9, is caught by the ``stalls`` run since its rounds of writeback pauses
were added, on seeds 1 to 30 through the random ready phases. The same bit in
``u_east`` alone is caught on seeds 1 to 10 (``make check-east-mutant``,
``scripts/east_mutant.sh``), by the packer's ``overflow`` assertion or the bench's
watchdog, with the unchanged pair passing every run.

At the level above, the stream input ``writeback_tready`` needs the most care,
since flat timing of the pair meets setup behind it by only 11.4 ps at SS (run-12,
see Port budgets). ``scan_en`` is
left free in the timing models, so its arcs to the scan outputs and its setup and
hold at the clocks are present in every mode. A level
above must hold ``scan_en`` at 0 in functional mode, as the pair does, and time
these arcs in shift mode.
