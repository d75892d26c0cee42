Design review
=============

The plan was reviewed before design work by working concrete cases through it.
Each fault below was shown with a failing case, and the plan was changed. A second
reading of the plan added R10 to R15. R13 to R15 are cases that the second reading
worked through without a fault of the plan, each with the outcome that the
specification gives. The last column names the test or run that covers the case.

.. table:: Review findings

   ====  ========  =================================================  =================================================  ==========================================
   ID    Severity  Failing case                                       Fix                                                Covered by
   ====  ========  =================================================  =================================================  ==========================================
   R1    high      Freezing the whole pipeline for a late prefetch    Only ``results_tready`` freezes the pipeline.      bench run ``stalls``, with the latency
                   or a full writeback buffer let sites already       A late window, missing vectors or a full           checker of every run
                   inside leave after 41 cycles with                  writeback buffer only hold ``costs_tready`` low.
                   ``results_tready`` high.
   R2    high      Tile rows were not clamped at the frame edges, so  Tile rows and columns are clamped to the frame,    bench run ``small``
                   row 0 read a stale row of slot 2 and the last      and row 0 reads only pair 0.
                   row waited for a pair that is never sent.
   R3    high      Without a frame marker on the prefetch stream a    ``prefetch_tuser`` marks a frame's first beat,     bench run ``resets``
                   core reset in mid-frame misaligned the window      and the writer discards beats until it after a
                   for every later frame.                             core reset.
   R4    medium    A toggle-only configuration crossing gave a        Request and acknowledge transfer that restarts     bench run ``config``
                   result that depended on the parity of earlier      from either reset; the ring reset is synchronized
                   writes after a ring reset alone.                   into the core.
   R5    medium    The rounded square root of 0xFFFF is 256, which    Clamp to 255 after the rounding step.              model tests and the unit bench of
                   wrapped to 0 in the 8-bit confidence.                                                                 ``tdf_isqrt`` (the update keeps the
                                                                                                                         variance at or below 32,768, so the
                                                                                                                         top-level bench cannot reach the clamp)
   R6    medium    A slot freed when the next row entered was         A pair is released by the capture stage after      bench run ``upward``, with the bank
                   overwritten by the prefetch while the old row's    the old row's last read.                           assertions in ``tdf_prior_store``
                   last reads were still to come.
   R7    medium    One bank of vectors could not serve a block row    Two banks of 124 vectors; entry waits for a        bench run ``vectors``
                   while the next one arrived.                        block row's vectors; early words are dropped and
                                                                      counted.
   R8    high      Views written with a driving cell on the clock     Views written from a copy of the SDC without       Liberty-against-flat script (run-9:
                   port carry about 25 ps in every arc.               that driving cell, one corner a session.           worst 1.5 ps at SS, passes)
   R9    medium    No clock tree holds 270 to 350 ps at all three     The window is held at SS; TT and FF insertion      insertion-delay script (run-9:
                   corners.                                           delays are measured and stated.                    272.9 to 316.8 ps at SS, passes)
   R10   high      A slot released when the last read was issued,     The release waits for the capture of that read     bench run ``upward``
                   with the capture frozen, let the reissued read     in a cycle in which the pipeline advanced.
                   meet a prefetch write.
   R11   high      The outer stripes waited for 124 vectors when      Only in-frame block columns are required; the      bench run ``outer``
                   only 122 exist, so entry never resumed.            nearest in-frame vector serves the others; warped
                                                                      positions are clamped to in-frame tiles.
   R12   high      Block row 0's vectors can arrive before the        A frame's configuration is fixed at the first of   bench run ``offset``, cases ``offset_a``
                   frame's prefetch frame start. Captured with the    its prefetch and chain frame starts. The prefetch  and ``offset_b`` and the steps of cases
                   values last transferred, which belong to the       writer, the vector store and the cost receiver     ``config_chain_first``,
                   previous or the next frame, they hung the entry    use that copy, so block row 0 is captured for the  ``config_prefetch_first`` and
                   or gave a block row the vectors of other columns.  frame's own columns. A frame's ring writes must    ``config_power_up``, every frame against
                                                                      be taken 10 ring_clk cycles before the first of    the model
                                                                      the two events.
   R13   high      A core reset in mid-frame, with the cost,          None needed. After the reload the receiver takes   bench run ``resets``, first step, with
                   prefetch and chain sources running on.             no cost beat until the first frame's first window  stale chain words and a late block row 1
                                                                      pair and block row 0 vectors are complete, since
                                                                      it cannot tell that frame's first beat before
                                                                      taking it. It then discards beats until
                                                                      ``tuser``, the prefetch writer discards beats
                                                                      until ``tuser`` and the store discards chain
                                                                      words until the frame-start flag. That frame's
                                                                      prior and block row 0 vectors must therefore be
                                                                      sent without waiting for the discarded beats, and
                                                                      the next frames are exact.
   R14   medium    Chain words arrive while ``results_tready``        None needed. The words for a bank still in use     bench run ``vectors``, with
                   freezes the pipeline and their bank is in use.     are dropped and counted in the overrun status,     ``results_tready`` held low and the
                                                                      and the row keeps the bank's older vectors.        overrun count checked
   R15   medium    A ring reset, and later a core reset with no       None needed. The ring reset returns the ring       bench run ``resets``, last step, against
                   write between them.                                registers to their defaults and the core keeps     the first tile rows of ``workload``
                                                                      its values; the core reset then reloads the held   frame 0
                                                                      values, which are the defaults.
   ====  ========  =================================================  =================================================  ==========================================
