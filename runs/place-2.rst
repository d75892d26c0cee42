place-2: placement after the status and packer fixes
====================================================

The working tree at 4973ae6, with the status events registered and the packer's
reservation precomputed, gave 86,927 cells (13,460 flops, 11,155 um2). The outline
of place-1 was kept (54.8 % utilization after placement), and the flow
ran as in place-1, now with ``global_connect`` after repair.

.. table:: place-2 against place-1, detailed placement

   ================  ==========  ==========
   Figure            place-1     place-2
   ================  ==========  ==========
   WNS (ps)          -71.4       -30.8
   TNS (ps)          -6,859.3    -222.6
   worst hold (ps)   +11.9       +11.9
   cell area (um2)   12,013      12,144
   overflow gcells   0           0
   ================  ==========  ==========

WNS now meets the goal of -50 ps for this stage. The 20 worst paths by unit::

    -30.8  costs_tvalid -> space_ok$_SDFF_PP0_/D                         top
    -23.8  u_cost_rx.block_column[1] -> s0_vector[3]$_DFF_P_/D           u_cost_rx (13 paths)
    -20.1  prefetch_tvalid -> u_prior_store.write_row[10]$_SDFFE_PP0P_/D  u_prior_store (4 paths)
    -14.6  costs_tvalid -> u_packer.committed[4]$_SDFF_PP0_/D            u_packer
     -5.2  costs_tvalid -> clamped_seen$_SDFF_PP0_/D                     top

The block-column register of the cost receiver feeds the vector lookup that loads
``s0_vector`` in one cycle, and ``prefetch_tvalid`` reaches the writer's row counter
through its handshake. These are the candidates for the RTL. Hold at ideal clocks says
nothing yet about the banks' 50 ps hold need. The floorplan check passed on the placed
database, with the scan chains not yet stitched. The picture of this run was replaced by the register map of run-3.
