ci-1: the CI flow and the early sign-off
========================================

``make ci-flow`` synthesized the working tree at ad40fb6 (86,745 cells), built the
floorplan, placed globally without timing and ran the floorplan check, and
``signoff run --early`` read the result (``build/tdf/ci_place.odb``) and the
synthesized ``tdf_pair``.

The first attempt took 23 min, of which the floorplan check took 19. It traced every
scan enable back to its port through the whole buffered ``scan_en`` net, once for each
of the 13,458 flops. With the traces cached the check takes 11 s, and the flow about
6 min (synthesis 2, floorplan under 1, global placement 2). The same attempt failed the
keep-out and power-grid items, because cells of a global placement are not yet on rows.
Those two are now judged in full only on a legalized database, and the grid by
``check_power_grid -floorplanning`` before that.

The early sign-off first failed ``sdc`` on both levels:

- the banks were derated 5 %, where a macro with a typical view only needs 10 %; both
  SDCs of ``tdf`` now derate ``fakeram_256x64`` by 10 % each way;
- the clocks, resets and scan ports in ``func``, and every port in ``shift``, had no
  ``[[timing.port]]`` entry; the configurations now give them.

.. table:: ci-1, early sign-off

   ==========  ===========================  ==========================
   Level       Before                       After
   ==========  ===========================  ==========================
   tdf         FAIL (sdc 14 of 21 items)    PARTIAL, 5 checks passed
   tdf_pair    FAIL (sdc 13 of 21 items)    PARTIAL, 4 checks passed
   ==========  ===========================  ==========================

The timing of the untimed placement (WNS -286.6 ps) is not a figure of the design.
The ``tdf`` early run judged the SDC against ``ci_place.odb`` from before the derate
change, which does not alter the database. For ``tdf_pair`` the block has no Liberty
yet, so paths through it were not judged.
