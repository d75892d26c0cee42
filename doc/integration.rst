Beitel-TDF integration notes
============================

``tdf`` is delivered as a hard macro for ASAP7, 88.128 x 352.08 um, with its six
SRAM banks inside. The camera SoC places four instances in R0, abutted along their
long edges, so that the motion-vector chain and the configuration ring pass from the
west pins of one instance to the east pins of the next without wiring. ``tdf_pair``
is the project's own level of two such instances and serves as the reference for
this abutment.

Hand-off views
--------------

Every view is built by ``make tdf`` from the committed sources into
``build/tdf/`` and ``build/tdf/views/``.

.. table:: Views

   ===========================  =============================================================
   File                         Contents
   ===========================  =============================================================
   ``final.gds``                layout, standard cells and banks merged, M1 to M7
   ``views/tdf.lef``            abstract: pins, M7 supply pins, obstruction on M1 to M7
   ``views/tdf_SS.lib``         timing model at SS (0.63 V, 100 C)
   ``views/tdf_TT.lib``         timing model at TT
   ``views/tdf_FF.lib``         timing model at FF
   ``final.v``                  netlist, without tap and filler cells
   ``final.spef``               parasitics extracted from the routed layout
   ``views/tdf_func.sdc``       constraints of the functional mode
   ``views/tdf_shift.sdc``      constraints of the scan shift mode
   ===========================  =============================================================

Each timing model is written in a session that loads only its own corner, because
with several corners loaded every model takes the slow clock-to-output delay. The
models are written from a copy of the functional constraints without the driving
cell on the clock ports, which would otherwise add about 25 ps to every arc, and
without the output loads, which the level above supplies. ``scan_en`` is left free
in that copy, since the scan outputs leave through an AND with it: held at 0, they
had no arc, and the level above found them unconstrained in both modes (run-5).
The models therefore also carry the scan paths and the checks on ``scan_en``, which
a level above disables by holding ``scan_en`` constant. The models carry no
derate. The level above applies its own on-chip variation to their arcs.

Abutment and pins
-----------------

Every east pin has the offset and the layer of the west pin of the same name, so the
chain and the ring connect by abutment. The chain and the ring are each registered
once inside an instance, and their hold is met inside the instance with the minimum
input and output delays at 0, so that abutted instances compose without hold repair
between them. The north and south pins are on M5 and M7, alternating, and each
port of a level above should reach its pin on the same layer from straight outside
the edge. The instance's obstruction covers M1 to M7 over the whole outline, so the
level above routes over it only on M8 and M9.

Clocks
------

``core_clk`` and ``ring_clk`` enter at the middle of the north edge. The core clock's
insertion delay is held at SS, the corner of the 1.0 GHz target, and only measured at
TT and FF. The clock tree is built inside the block, and the level above drives the
clock pin only.

.. table:: Core clock insertion delay of the final block (run-6)

   ======  =======  ===============  =======
   Corner  Mean ps  Flops, ps        Skew ps
   ======  =======  ===============  =======
   SS      308.9    282.2 to 334.2   52.0
   TT      244.4    222.4 to 266.2   43.8
   FF      209.6    189.7 to 231.0   41.2
   ======  =======  ===============  =======

Every flop lies inside the window of 270 to 350 ps at SS, and the registers on ports
lie within -11.7 and +20.7 ps of the mean there.

Port timing
-----------

The port budgets of the specification count from the mean clock arrival at the
block's registers. The timing models include the block's insertion delay in every
clock-to-output and setup or hold arc, so a level above that has registers of its
own, with its tree balanced to the block's insertion delay, sees the budgets as
stated. A level without registers of its own, such as ``tdf_pair``, has its budgets
counted from the clock edge at its pins by the sign-off command's mean-arrival
reference, which leaves out the instances' registers. Its port paths then carry
the instances' whole insertion delay, so outputs read late and inputs short of hold
by about that delay. The pair's own flat timing, which sees every register of both
instances, judges its port budgets instead.

Power
-----

The supply pins are the block's M7 straps, 0.544 um wide at a pitch of 10.8 um. The
chip's M8 and M9 grid connects to them. The static IR drop budget is 0.8 % inside the
block and 1.2 % in the level above, 2 % per rail together.

Scan
----

Eight chains run from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 6 hold the
core-clock flops and chain 7 the ring-clock flops, and the scan outputs read 0 while
``scan_en`` is 0. In shift mode both clock ports carry the 200 MHz shift clock and
``scan_en`` and ``scan_mode`` are 1, which opens every clock gate and bypasses the
reset synchronizers.
