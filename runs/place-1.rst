place-1: first placement of the complete RTL
============================================

The RTL of the working tree at 24a7292 was synthesized (84,531 cells, 13,390 flops,
11,045 um2), and the outline of the floorplan was sized from it at 54 % utilization.
The flow then ran the floorplan, a timing-driven global placement with port buffers
and electrical repair, and detailed placement, timed at SS in ``func`` with ideal
clocks, 5 % derates and the setup uncertainty.

.. table:: place-1

   ====================  ==========  ==========  ========  =============
   Stage                 WNS (ps)    TNS (ps)    Hold      Overflow
   ====================  ==========  ==========  ========  =============
   global placement      -75.7       -6,872.9    +12.2     not routed
   detailed placement    -71.4       -6,859.3    +11.9     0 gcells
   ====================  ==========  ==========  ========  =============

Every one of the 20 worst paths starts at an input port and ends at a register fed
combinationally from it::

    -71.4  costs_tvalid -> clamped_count[15]$_SDFFE_PP0P_/D      (top status counters)
    -67.1  writeback_tready -> space_ok$_SDFF_PP0_/D             (top)
    -47.2  writeback_tready -> u_packer.committed[3]$_SDFF_PP0_/D (u_packer)

The cost handshake drove the status counters and the packer's reservation in the same
cycle, within the 550 ps that the 450 ps budget of ``costs_*`` leaves. The RTL was
changed to register the status events and precompute the reservation (4973ae6), which
place-2 measures.

The floorplan check then found 5,078 supply pins of buffers added by repair without a
supply net, because the flow connected supplies only at the floorplan. The global
placement stage now runs ``global_connect`` after repair. The placed database of this
run was mended by one ``global_connect`` before the check passed. The global route that
estimates congestion took 9 min 45 s, mostly in its first overflow iteration, and is now
limited to 10 congestion iterations.
