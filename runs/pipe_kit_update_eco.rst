Late kit update on the pipe by ECO
==================================

The ECO (``flow/eco.tcl``) took the signed-off pipe (the fourth pass after its routed repair, runs
pipe_fourth_pass_repair and signoff_pipe_repair) to the updated kit that ``make kit-update``
derives: no xp33 cell, no SLVT sequential cell, and 15% more wire capacitance on M1 to M7 in both
the layer RC and the extraction rules. The pipe held no banned instance, so the ECO is a repair of
the heavier wires alone. Its first run (pipe_kit_update_eco, eight threads, sign-off run
signoff_pipe_eco) repaired setup and hold but left one port register outside its skew window, and
its last step was run again by hand. The second run (pipe_kit_update_eco_second, four threads,
sign-off run signoff_pipe_eco_second) is the committed ECO with a port-skew step, run from start to
end.

What the heavier wires did
--------------------------

.. code-block:: text

   stock extraction     slow     setup WNS     6.2 TNS       0.0  hold WNS     5.9 TNS      0.0
   stock extraction     fast     setup WNS   105.3 TNS       0.0  hold WNS     1.1 TNS      0.0
   banned instances replaced: 0
   updated extraction   slow     setup WNS   -28.8 TNS   -1230.5  hold WNS     7.9 TNS      0.0
   updated extraction   fast     setup WNS    99.3 TNS       0.0  hold WNS    -0.1 TNS     -0.1

Setup lost 35 ps at SS. A first ECO run left 16 pins over sign-off's 320 ps slew limit (worst
348.6 ps, ``place6532/A``) on three nets, whose drivers were already SLVT (``place9228``,
``BUFx10_ASAP7_75t_SL`` with 17 loads, and ``place6533``) or a register
(``u_plan.g_queue[0].stored[28]``). Its partial sign-off run failed electrical on them and passed
slack, LVS and the frozen table before we stopped it.

Repair
------

The ECO now repairs as the routed repair does (``flow/targeted_repair.tcl``):

1. Vt swaps for setup and hold before the global router is started: 1,003 for setup, 3 for hold.
2. ``repair_design`` against a 290 ps slew target (``eco_max_transition``): 4 buffers and one
   resized cell.
3. Delay cells only for hold misses that the swaps left (none).
4. A route of the 12 nets without wires, in the router's incremental mode.
5. Vt swaps on the ECO's own extraction, each pass in a fresh session, until a pass swaps
   nothing.

.. code-block:: text

   ECO: 0 clock buffers and 0 hold cells added, 1 cells moved or resized, 1006 Vt swaps; wires of 8 nets taken out
   nets without wires before the route: 12
   outline, 12 macros and 1630 pin shapes unchanged; no banned cell
   added 4, removed 0, resized 1007, moved 0

The route went from 1,008 markers to none in seven iterations and took 52 min 48 s, of which the
first two iterations took 17 min each; it peaked at 23.3 GB with the ECO's own session in the same
process.

On the ECO's extraction setup read -6.9 ps at SS and hold -0.5 ps at FF (bank 5's chip enable).
In that session the timer went wrong after the Vt swaps: it read -918.4 ps at SS after 50 swaps,
where a fresh session read +8.2 ps on the database that it wrote. The hold swap that it should
have made was not found either, since the swap looked for the capture clock only on pins named
``CLK`` and a bank's is ``clk``. Both are fixed (``flow/eco_vt.tcl`` now runs once per pass in a
fresh session, ``flow/vt_swap.tcl`` looks for either pin). The two passes below were run by hand
on the ECO's database with the fixed scripts, and the GDS was streamed again from the new DEF with
the ECO's own command line:

.. code-block:: text

   ECO routed           slow     setup WNS     8.2 TNS       0.0  hold WNS     9.4 TNS      0.0
   ECO routed           fast     setup WNS    98.3 TNS       0.0  hold WNS    -0.5 TNS     -0.5
   hold Vt swap: clkbuf_macro_g_port_5__u_port_u_bank_u_ram BUFx4_ASAP7_75t_L -> BUFx4_ASAP7_75t_SL
   ECO routed           fast     setup WNS    98.3 TNS       0.0  hold WNS     2.0 TNS      0.0
   Vt swaps for setup on the ECO's extraction: 0
   Vt swaps for hold on the ECO's extraction: 0
   SLVT cells 3974 of 51540 (7.7%)

First run's result
------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Stock kit (run signoff_pipe_repair)
     - Updated kit, flow's extraction
   * - Setup at SS (ps)
     - +7.0
     - +8.2
   * - Hold at FF (ps)
     - +1.1
     - +2.0
   * - Cells added / resized / moved / removed
     -
     - 4 / 1,058 / 0 / 0
   * - SLVT share
     - 7.7%
     - 7.7%

Its sign-off run (signoff_pipe_eco) passed 28 checks, among them frozen (with bank 5's clock buffer
listed as an exception), slack (setup +8.4 ps at SS, hold +2.0 ps at FF), electrical, routing, LVS
and IR, and failed two:

.. code-block:: text

   FAIL  clocks       9 of 10 items passed, 1065 s
           fail port_skew/func/SS/clk: 0.051934 ns (at most 0.04715), u_residual_queue.g_entry[1].stored[281]$_DFFE_PP_/CLK at 0.3953, mean 0.4472; 1 of 1995 port registers over
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for ibc_pipe_eco: run once with --record, and commit it

The heavier wires delayed the registers' mean clock by 14 ps at SS (0.4333 to 0.4472 ns) and this
register's by 9 ps, so the margin of 0.16 ps that the stock kit left became a miss of 4.8 ps. The
ECO has no step for port skew. The miss is listed as pending (``ibc_pipe_eco:clocks``), and the
run was repeated with ``--record`` to write its figures (run signoff_pipe_eco_record), which ended
``SIGNOFF OPEN ibc_pipe_eco (not signed off): 28 passed; open: clocks``.


Port-register skew
------------------

Every register on a port path must see the clock within 5% of the period (47.15 ps) of the mean
arrival over all registers, at every corner, because the port budgets count from that mean. On the
hand-run ECO database a fresh session found the same 1,995 port registers that sign-off counts, and
only one of them outside the window:

.. code-block:: text

   handrun ECO          slow     mean clock  447.2 ps, earliest port register  -51.9 ps (u_residual_queue.g_entry\[1\].stored\[281\]$_DFFE_PP_), latest  +37.5 ps (u_pf_queue.g_entry\[0\].stored\[430\]$_DFFE_PP_)
   handrun ECO          typical  mean clock  340.2 ps, earliest port register  -41.6 ps (u_residual_queue.g_entry\[1\].stored\[281\]$_DFFE_PP_), latest  +27.1 ps (u_pf_queue.g_entry\[0\].stored\[430\]$_DFFE_PP_)
   handrun ECO          fast     mean clock  278.8 ps, earliest port register  -34.3 ps (u_residual_queue.g_entry\[1\].stored\[281\]$_DFFE_PP_), latest  +23.3 ps (u_pf_queue.g_entry\[0\].stored\[430\]$_DFFE_PP_)

So the miss is at SS alone, by 4.8 ps. Its clock path shows why. The register hangs directly on the
branch net ``clknet_4_3__leaf_clk_buffered_regs`` of the register tree, beside the 13 leaf buffers
that the branch buffer drives, and so it skips the leaf stage that every other register of the
branch has:

.. code-block:: text

     2   13.0   24.1   26.4 1206.7 ^ clkbuf_0_clk_buffered_regs/Y (BUFx12_ASAP7_75t_L)
     4   12.5   24.1   35.0 1241.8 ^ clkbuf_1_0_0_clk_buffered_regs/Y (BUFx12_ASAP7_75t_L)
     2    4.6   14.4   35.6 1277.3 ^ clkbuf_3_1_0_clk_buffered_regs/Y (BUFx12_ASAP7_75t_L)
    15   17.0   28.4   31.1 1308.5 ^ clkbuf_4_3__f_clk_buffered_regs/Y (BUFx12_ASAP7_75t_L)
                31.3    4.6 1313.0 ^ u_residual_queue.g_entry[1].stored[281]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)

A slower Vt on its driver would delay the 13 leaves under it too, and the register has no leaf
buffer of its own to slow. The smallest change is to move its clock pin onto a leaf of the same
branch. Leaf buffer ``clkbuf_leaf_154_clk_buffered_regs`` stands 1.6 um away, drives 8 registers
at 18.7 ps (SS), 16.9 ps (TT) and 14.6 ps (FF) before the mean, and adds one more pin to a
BUFx8. Moving the register later costs it nothing elsewhere. Its input from ``res_data[281]`` had
23.9 ps of setup and 40.2 ps of hold at FF, and its own paths out had 487 ps of setup slack.

The ECO now has a step for this (``flow/eco_port_skew.tcl``). In a session of its own it reads a
database and its parasitics at the three corners, takes the registers that read an input or drive an
output through logic (with functional-mode case analysis), and measures their arrivals against the
mean with the same helper that the SDC's port budgets use. A register more than 42.15 ps from the
mean (the window less 5 ps) at any corner gets its clock pin moved to the nearest buffer output
within 10 um that lies on the same ungated branch (up through buffers only, so that the clock and
its gating are the same) and whose own registers sit inside that window at every corner. The ECO
runs the step on the updated extraction of the stock route, so that the route of the repair lays
the moved pin with the other changed nets, and again after the Vt passes on the ECO's own
extraction, where a move would be routed in the step's session and the round repeated. The move is
listed in the sign-off configuration's ``[frozen]`` exceptions with its reason. A probe database
with the move alone failed ``--only frozen`` (run signoff_pipe_eco_frozen_probe) with the name that
the list takes:

.. code-block:: text

   fail clock_tree: 1 changes: u_residual_queue.g_entry[1].stored[281]$_DFFE_PP_ (was on clkbuf_4_3__f_clk_buffered_regs.Y, is on clkbuf_leaf_154_clk_buffered_regs.Y)

The change table is now written last, by ``flow/eco_changes.tcl`` in a fresh session on the final
database, and has a column for pins that moved to another net, so the last passes' swaps and the
clock-pin move are in ``runs/eco_changes_ibc_pipe.txt``.

Second run, from start to end
-----------------------------

The pipe's stage stamps in this build were current, so ``make ibc_pipe-eco ECO_THREADS=4`` derived
the updated kit again (its stamp had changed with ``scripts/kit_update_check.py``, and the files came
out byte for byte the same) and ran the ECO, and no stage from synthesis to the final views was
redone. Plain ``make -n`` lists every stage, because it takes each stamp rule as having changed its
file; with the stamps' commands forced to run under ``-n`` it listed the kit and the ECO alone. While
the step was written, a setting put into ``flow/ibc_pipe/settings.tcl``, which every stage reads,
changed the stage stamps; the setting moved into the step and the stamps were put back from a copy
taken before, whose contents the recomputed digests match.

The run took 1 h 58 min. The step moved the register before the route:

.. code-block:: text

   updated extraction   slow     mean clock  447.3 ps, earliest port register  -50.6 ps (u_residual_queue.g_entry\[1\].stored\[281\]$_DFFE_PP_), latest  +38.8 ps (u_pf_queue.g_entry\[0\].stored\[430\]$_DFFE_PP_)
   updated extraction   1995 port registers, 1 outside 42.15 ps of the mean (window 47.15 ps less 5.0 ps)
   updated extraction   u_residual_queue.g_entry\[1\].stored\[281\]$_DFFE_PP_/CLK from clknet_4_3__leaf_clk_buffered_regs (-50.6/-40.4/-33.1 ps) to clknet_leaf_154_clk_buffered_regs of clkbuf_leaf_154_clk_buffered_regs, 1.6 um away, whose 8 registers sit at -17.3/-15.8/-13.5 ps
   Vt swaps for setup: 1003
   Vt swaps for hold: 4
   ECO: 0 clock buffers and 0 hold cells added, 1 cells moved or resized, 1007 Vt swaps; wires of 10 nets taken out
   nets without wires before the route: 14

The route went from 1,010 markers to none in seven iterations, in 1 h 40 min at four threads (31 min
for each of the first two), and peaked at 21.8 GB. On its own extraction the first Vt pass swapped
50 cells for setup and the second none, and the port-skew step found nothing left to move:

.. code-block:: text

   after ECO            slow     setup WNS    -6.9 TNS     -13.8  hold WNS     9.4 TNS      0.0
   Vt swaps for setup on the ECO's extraction: 50
   ECO routed           slow     setup WNS     8.2 TNS       0.0  hold WNS     9.4 TNS      0.0
   ECO routed           fast     setup WNS    98.3 TNS       0.0  hold WNS     2.0 TNS      0.0
   Vt swaps for setup on the ECO's extraction: 0
   Vt swaps for hold on the ECO's extraction: 0
   SLVT cells 3974 of 51540 (7.7%)
   ECO routed           slow     mean clock  447.2 ps, earliest port register  -25.7 ps (u_walk.command\[16\]$_DFF_P_), latest  +37.5 ps (u_pf_queue.g_entry\[0\].stored\[430\]$_DFFE_PP_)
   ECO routed           1995 port registers, 0 outside 42.15 ps of the mean (window 47.15 ps less 5.0 ps)
   port-register clock pins moved on the ECO's extraction, round 1: 0
   added 4, removed 0, resized 1046, moved 0, reconnected 47, banned replaced 0

Bank 5's clock buffer got its hold swap before the route this time (4 hold swaps there against 3 in
the first run), so the first run's hold miss at FF did not appear after the route. The 47
reconnected instances are the moved register and the loads of the four new buffers. ``make
eco-views`` then wrote the pipe's updated LEF and Liberty, one session a corner.

Sign-off of the second run
--------------------------

Its first sign-off run (signoff_pipe_eco_second_stopped, ``-j 4 --record``) passed frozen, slack and
every port-skew item, and failed the clocks check only on the pending row, which sign-off wants
removed once nothing fails under it:

.. code-block:: text

   FAIL  clocks       10 of 11 items passed, 1249 s
           fail pending/*: nothing fails under the pending row ibc_pipe_eco:clocks: remove the row

We stopped that run, took ``ibc_pipe_eco:clocks`` out of ``signoff/pending`` and ran it again
(signoff_pipe_eco_second, ``signoff run signoff/ibc_pipe_eco.toml -j 4 --record``), which wrote its
figures into ``runs/signoff.csv``. Its log, with the SS port-skew item from its ``report.json``:

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 135 s
   PASS  clocks       10 of 10 items passed, 1527 s
   port_skew/func/SS/clk: 0.037524 ns (at most 0.04715), u_pf_queue.g_entry[0].stored[430]$_DFFE_PP_/CLK at 0.4847, mean 0.4472; 0 of 1995 port registers over
   SIGNOFF PASS ibc_pipe_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The moved register now arrives at 0.4285 ns at SS (0.3234 ns at TT, 0.2644 ns at FF), about 19 ps
before the mean, as its leaf's registers do.

.. list-table::
   :header-rows: 1

   * - Figure
     - Stock kit (signoff_pipe_repair)
     - First ECO run (signoff_pipe_eco)
     - Second ECO run (signoff_pipe_eco_second)
   * - Setup at SS (ps)
     - +7.0
     - +8.4
     - +8.4
   * - Hold at FF (ps)
     - +1.1
     - +2.0
     - +2.0
   * - Port-register skew, SS / TT / FF (ps, limit 47.15)
     - 47.0 at SS
     - 51.9 / 41.6 / 34.3
     - 37.5 / 27.1 / 23.4
   * - Earliest port register at SS (ps from the mean)
     - -47.0
     - -51.9
     - -25.7
   * - Cells added / resized / moved / removed
     -
     - 4 / 1,046 / 0 / 0
     - 4 / 1,046 / 0 / 0
   * - Clock-tree changes (listed exceptions)
     -
     - 1
     - 2
   * - Verdict
     - SIGNOFF PASS
     - SIGNOFF FAIL (clocks, record)
     - SIGNOFF PASS

Not checked, and weaknesses
---------------------------

- The lock check had nothing to compare in this worktree, which has no ``../shared/lock``; the
  locked limits files were not edited.
- The step's own routing branch (a move found after the route, laid in the step's session) has not
  run, since the move was made before the route and the check after it found nothing.
- The step judges only the register tree's own leaf nets as targets, by the mean arrival of their
  registers. A register with no such leaf within 10 um of it stops the ECO with an error.
- The worst port register is now a late one (``u_pf_queue.g_entry[0].stored[430]``, +37.5 ps at SS),
  9.65 ps inside the window. The step moves early and late registers alike but has only been seen
  to move an early one.
- The earliest port register at SS in the second run's own check (-25.7 ps) is the flow's reading;
  sign-off prints only the worst of each corner.
- The in-session timing after Vt swaps also stands in the stock repair's last step, whose figures
  did agree with sign-off's (+6.1 against +7.0 ps setup, +1.1 ps hold at both).
- The top's ECO has not run: it starts from the top's signed-off database, which does not exist yet.
