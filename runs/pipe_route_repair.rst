Routed repair of the pipe
=========================

The repair stage (``flow/route_repair.tcl``) on the pipe's first-pass route (``5_5_route``, four of the
router's iterations, 1,567 markers, run pipe_first_pass), at commit c6cb55b with the stage's later
fixes (583a3b1), four threads.

Extraction with via resistances
-------------------------------

The first extraction of the route, with each cut layer's resistance now set from the platform's RC
settings (``flow/extract.tcl``), reads what sign-off read on the first pass's GDS:

.. code-block:: text

   routed   slow  setup WNS   -88.6 TNS  -22641.0  hold WNS    -1.3 TNS     -2.8
   routed   fast  setup WNS   119.6 TNS       0.0  hold WNS    -9.4 TNS   -278.3
   routed   slew violations 131, capacitance violations 0

Sign-off read -88.6 ps at SS with 22.64 ns in all, -8.6 ps of hold at FF and 131 pins over the slew
limit (run signoff_first_pass). Without via resistances the flow's final report had read +54.3 ps.

Repair
------

.. code-block:: text

   after setup repair slow  setup WNS     0.1 TNS       0.0  hold WNS    -1.3
   after hold repair  slow  setup WNS     0.1 TNS       0.0  hold WNS     6.8
   after hold repair  fast  setup WNS   119.6 TNS       0.0  hold WNS     6.0
   resized cells given their start size back: 55
   after legalization slow  setup WNS   -46.6 TNS   -2585.6
   after Vt repair    slow  setup WNS     0.0 TNS       0.0  hold WNS     6.8
   after Vt repair    fast  setup WNS   119.6 TNS       0.0  hold WNS     6.0
   repair: 455 cells added, 87 resized or moved, 612 Vt swaps, 8578 cells beside them; 13333 nets routed again

Setup repair (Vt swap, sizing, pin swaps, 13 clones) closed the 982 failing endpoints on the estimate.
Giving 55 resized cells that no longer fitted their start size back cost 46.6 ps, which a last round
of Vt swaps alone recovered. Hold repair with 6 ps of margin added about 430 buffers (455 new cells with the 8 slew buffers and 13 clones). A first try with
15 ps of margin took 4,411 buffers, and was stopped.

Route
-----

The route of the repair was tried three times, each at the stage's commit of the time:

.. list-table::
   :header-rows: 1

   * - Try
     - Nets laid again
     - Outcome
   * - 1 (4 threads, c6cb55b)
     - 1,204
     - stopped after ten minutes on one scan pin without an access point (DRT-1231,
       ``g_port[8].u_port.g_slot[0].word[59]/SI``), on a net that the repair had not touched
   * - 2 (4 threads, 583a3b1)
     - 13,333: also every net of the 8,578 cells within a micron of a changed cell
     - one restart for that same pin, then 32,680 markers after the router's first iteration;
       its second iteration had not reached a tenth after 17 minutes, and the run was stopped
   * - 3 (6 threads, b11a5c6)
     - 1,204 and two nets of pins without access
     - one restart, then 32,637 markers after the first iteration; stopped in the second

The route it started from had 1,567 markers. The router's own log shows that it laid every net again
from the guides: its shape counts at the start (72,124 shapes on M2, 30,553 on M3) are those of the
first pass's route from an empty database (72,138 and 30,553), its track assignment covers all 507,299
guides, and its first iteration's 32,637 markers match the first pass's 31,919. So on this router the
repair costs a whole detailed route, with the iterations that the first pass needed (four left 1,567
markers), and not a patch of the changed nets. The stage stays in the flow, and ``make`` runs it, but this session's pipe
is still the first pass (run pipe_first_pass), and the repaired timing above is an estimate before a
route that was not finished.
