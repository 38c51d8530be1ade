Pipe, fifth pass: the layout of the chroma pass and scoreboard mend
==================================================================

Commit 6d82545 changes the pipe's walk and gather plan, so the signed-off layout (runs
pipe_fourth_pass_repair and signoff_pipe_repair) no longer matches the RTL and the pipe is laid out
again from synthesis with the flow as it stands (``make ibc_pipe-views``, flow unchanged since
pipe_rebuild). The run started at 21:38 on an empty build folder.

The RTL change
--------------

Two faults were found in the pipe. A 4:2:0 reference aligned to 8 luma samples with even vector
components needs one word in each chroma bank, but the walk counted chroma words from the word that
holds the 5x5 block's origin (rx - 1), which then holds only the unused margin column. Every such pair
took a second read pass and a later lane slot. The walk now counts passes from the first word used
and reads it in pass 0 into the second window data register of the chroma banks, whose slot the plan
now selects apart from the luma banks' slot.

The scoreboard kept only the producing pair's luma slot and tested chroma footprints in the reader's
own format. After a chroma-format change a flagged read could therefore overtake the previous
picture's pending writes. Each entry now keeps its pair's format, and a reader waits on any entry of
the other format until the pair is within two cycles of P8, where forwarding serves it.

New tests (commit d1b541b) were written from the specification and run on the RTL before and after.

.. list-table::
   :header-rows: 1

   * - Test
     - Commit ec13f00
     - Commit e38e794
   * - ``chroma420`` run, cases ``format_read_444`` and ``format_read_420``, both levels
     - ``BENCH FAIL sample mismatch ... pic 2 ctu (0,0) unit (0,0) ... first wrong byte 40 (Cr)
       expected bc got 17``
     - pass
   * - ``lanes16_latency`` (``make bench-lanes16``)
     - ``command to samples takes up to 10 cycles into an idle pipe and 13 right behind, over 12``
     - pass, 9 and 11 cycles
   * - ``lanes16_format`` (``make bench-lanes16``)
     - ``first wrong byte 32 (Cr) expected 3c got 4a``
     - pass

With the new tests the sign-off command's bench, coverage and mutant checks pass at both levels
(``--only lock,design,bench,mutants,coverage``, two jobs): top 26 of 30 mutants and 16 of 20 on
control, lines 99.75%, branches 99.28%; pipe 28 of 30 and 14 of 20, lines and branches 100%. The
16-lane tests run outside the sign-off command, because its pipe-level mutants swap in a netlist
without the LANES parameter. They add no kill of the scoreboard's surviving mutants.

Layout
------

.. code-block:: text

                                      fourth pass (pipe_fourth_pass)    fifth pass
   synthesis cells (flow)             41,118 (commit 92d1e0b)           40,560
   placed utilization                 47.4%                             47.8% (7,146.1 um2)
   after the tree, SS setup / hold    -0.3 / +11.8 ps                   +17.3 / +11.1 ps
   global route, SS setup / hold      +7.5 / +11.6 ps                   +10.5 / +10.8 ps
   global route, FF hold              +10.0 ps                          +10.0 ps
   global route, cells                7,625.0 um2 51.0%                 7,682.1 um2 51.4%
   route markers by iteration         32,170 8,877 6,985 1,232 339      31,691 8,123 7,054 974 268
                                      176 86 43 27 19                   91 46 41 41 1
   routed, own extraction, SS         setup -2.1 ps                     setup -30.3 ps (TNS -191.1), hold +7.0
   routed, own extraction, FF         hold -1.7 ps                      hold -2.3 ps (TNS -4.5)
   routed, slew misses                -                                 42

On this machine an iteration of the detailed route took about 2.3 times as long as on the one that
ran the fourth pass (45, 61 and 53 minutes for the first three at eight threads, against 19, 26 and
24), with no other load on the cores that would explain it. The route took 4 hours 23 minutes,
peak 19.7 GB. Its worst setup paths start at the plan's slot register ``u_plan.slot[0][4]`` and end
in the rotator's chroma registers (-30.3, -20.9 and -19.8 ps), the class of path that the routed
repair of the fourth pass mended.

Not done
--------

The routed repair started at 02:55 and was ended with the session, so the final stage, views and
sign-off of this layout have not run,
so the pipe on the current RTL is not signed off, and the sign-off record (``runs/signoff.csv``)
still holds the fourth pass before its repair. The top has not been built on this pipe.
