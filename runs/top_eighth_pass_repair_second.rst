Top, eighth pass: the routed repair as committed, run to its end
================================================================

The committed repair stage (``make ibc_top-repair``, flow and RTL as in commit b5a5fae) ran on the
eighth pass's route (run top_eighth_pass_route) from 01:05 to 04:38 on 30 December, its route at
14 threads from 02:12, peak 35.9 GB by the router's own count. Its changes before the route were
those of the earlier start (run top_eighth_pass_repair in ``runs.csv``):

.. code-block:: text

   routed               slow     setup WNS   -86.6 TNS   -5535.0  hold WNS   -10.6 TNS    -10.6
   routed               fast     setup WNS   135.6 TNS       0.0  hold WNS    -6.4 TNS    -15.6
   routed               slew violations 605, capacitance violations 0
   Vt swaps for setup: 352
   after Vt repair      slow     setup WNS   -81.8 TNS   -3735.8  hold WNS   -10.6 TNS    -10.6
   after the changes    slow     setup WNS   -81.2 TNS   -3662.3  hold WNS   -22.6 TNS    -26.1
   after the changes    fast     setup WNS   135.6 TNS       0.0  hold WNS   -27.0 TNS    -52.1
   repair: 64 cells added, 2 moved or resized, 305 Vt swaps; wires of 65 changed nets and of 11 nets in the route's markers taken out
   wires of 15416 nets taken out

The 64 cells are 38 clock-pin buffers (clock nets whose sinks read over 50 ps of slew at TT, up
to 180.8 ps) and 26 hold delay cells; the 15,416 nets are those joined on a pin's M2 shape away
from its access points (``route_repair_release_off_access``).

.. code-block:: text

   iteration   0       1      2      3      4     5     6     7     8     9     10    11   12   13   14   15   16   17   18   19
   markers     65,288  8,013  5,449  1,334  618   350   268   229   179   145   114   69   69   17   17   17   9    17   17   7
   minutes     52.6    46.4   18.0   16.8   8.9   6.0   4.4   3.5   3.9   3.6   2.8   1.7  3.0  8.8  2.7  3.4  1.0  0.3  3.5  0.6

The route ended with 7 markers. On its own extraction, and after the stage's last Vt swaps:

.. code-block:: text

   repair routed        slow     setup WNS  -109.5 TNS   -7646.3  hold WNS   -56.0 TNS   -742.3
   repair routed        fast     setup WNS   133.7 TNS       0.0  hold WNS   -52.3 TNS  -1054.6
   repair routed        slew violations 584, capacitance violations 0
   last Vt repair for setup: 171 swaps
   Vt repair for hold: 121 swaps
   after Vt hold repair slow     setup WNS   -97.8 TNS   -5418.5  hold WNS   -31.7 TNS   -109.1
   after Vt hold repair typical  setup WNS    63.5 TNS       0.0  hold WNS   -32.0 TNS   -210.6
   after Vt hold repair fast     setup WNS   136.9 TNS       0.0  hold WNS   -42.9 TNS   -518.8

What the repair left, read in a session of our own on its database and extraction (slow and
fast corners):

- Setup misses at SS leave five registers: pipe 0's prefetch ``spare_valid`` (-97.8 ps, into the
  head registers of slices 3 and 4) and four head registers of pipe 3's command buffer
  (``head_part[6]``, ``[2]``, ``[3]``, ``[17]``: -37.3 to -20.9 ps). On the route they read -2.6 ps
  and better; their clock now passes one of the clock-pin buffers, which clocks them later.
- Hold misses at FF are at the data inputs of the same command-buffer head registers (-42.9 ps
  at ``head_part[2]``) and at shift inputs of prefetch spare registers (-33.5 ps), on clock nets
  that took clock-pin buffers.

The clock-pin buffers, which the pipe needed for its clock-pin slew, cost the top about 30 ps of
setup and 40 ps of hold where they stand. The launch skew stage after the repair (``flow/launch_skew.tcl``)
takes this database as its input.

The launch skew stage on the repaired database (run top_eighth_pass_skew)
--------------------------------------------------------------------------

``make ibc_top-skew`` (``flow/launch_skew.tcl`` as in commit d3bcb4f) ran on this database from
04:48. Its first form (commit d88de59) drew sources only below the clock port, left the four
command-buffer head registers, whose clock passes a clock gate, and was ended by hand at 04:48 after
its choices; the stage now also takes a register below a gate, with sources below the same gate.
Its choices and its timing before the route, with the new nets timed without parasitics:

.. code-block:: text

   register                                           source net                                   buffer  clock at SS
   pipe 0 prefetch spare_valid                        delaynet_57_clk                              BUFx4   765.4 -> 624.4 ps
   pipe 3 command buffer head_part[17]                clock_slew_net_3537932                       BUFx3   724.8 -> 723.7 ps
   pipe 3 command buffer head_part[2], [3], [6]       clknet_0_ of the slice's head_clk            BUFx4, BUFx3, BUFx4   687 -> 553 to 563 ps

   after launch skew    slow     setup WNS     3.5 TNS       0.0  hold WNS   -89.7 TNS   -194.9
   after launch skew    fast     setup WNS   138.2 TNS       0.0  hold WNS  -105.2 TNS   -527.6
   hold cells after launch skew: 105
   after hold cells     slow     setup WNS     3.5 TNS       0.0  hold WNS     7.0 TNS      0.0
   after hold cells     typical  setup WNS   100.0 TNS       0.0  hold WNS     6.3 TNS      0.0
   after hold cells     fast     setup WNS   138.2 TNS       0.0  hold WNS     4.1 TNS      0.0
   launch skew: 110 cells added, 0 moved or resized; wires of 80 nets taken out
   nets without wires before the route: 190

75 tries were timed. Its route of the 190 nets took a whole router session: the first attempt
(04:53 to 05:27) stopped in its first iteration on a scan flop's shift-enable pin without an access
point (DRT-1231), whose net the stage took out; the second attempt's first iteration took 37 minutes
for 668 markers, and its second iteration was running when the session's landing ended the run. No launch-skew database was written, and nothing here was timed on a routed extraction of
the new nets.

A router session on the top costs about 30 to 40 minutes in its first iteration however few nets it
lays, so the stage's route, extraction and Vt step need about an hour and a half. The form of the
stage committed after this run also mends the repair's hold misses when no register is advanced.
