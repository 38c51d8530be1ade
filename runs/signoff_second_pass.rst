Full sign-off run of the top, second pass
=========================================

``signoff run signoff/ibc_top.toml -j 6 --record -D pipe_dir=build/pipe_firstpass -D
pipe_report=build/pipe_firstpass/signoff/report.json --out build/so/signoff_ibc_top`` on the top's
second-pass GDS (run top_second_pass, commit 9527e65), in both modes at SS, TT and FF. The pipe inside
is the first-pass pipe (run pipe_first_pass), kept in ``build/pipe_firstpass`` with its own sign-off
report (run signoff_first_pass), because the top was built on its views. The run took 54 minutes.

.. code-block:: text

   PASS  lock, size, design, bench, coverage, exceptions, constrained, sdc, mutants, goals
   FAIL  gatesim, equiv, rtl, placement, macros, grid, power, corners, parasitics
           fail pending/*: nothing fails under the pending row ibc_top:...: remove the row
   OPEN  structure    fail unread_input: 21 unread inputs not listed under [[allow]]:
                        ahb_haddr[12] to ahb_haddr[31], ahb_htrans[0]
   FAIL  crossings    fail unlisted/func: u_ahb_port.state[1] (hclk) to scan_out[63] (clk)
   OPEN  routing      4 of 44 items passed; 81,376 markers
   OPEN  drc          3 of 22 items passed; 18,515 markers in rules that stock blocks keep clean
                        (M4.AUX.3 6,510, M4.S.1 5,314, M4.S.2 4,290, ...)
   OPEN  lvs          fail shorts: 2207 shorts: cmd_data[0] to cmd_data[34] to pf_data[164], ...
   OPEN  electrical   fail slew/func/SS: 1849 pins over; worst _61786_/A 2.397 ns (at most 0.32)
                      fail capacitance/func/SS: 5 pins over; worst 58.85 fF (at most 46.08)
   OPEN  slack        fail setup/func/SS: -0.23988 ns, res_data[977] to u_pipe2/res_data[113];
                        1443 of 29685 endpoints miss, by 65.97 ns in all
                      fail output_setup/func/SS: -0.014666 ns, in_ready[1]/QN to pf_ready[1]
                      fail hold/func/FF: -0.078051 ns, u_intake.g_pipe[3].u_pf_buffer ... /SI;
                        1567 of 29649 endpoints miss, by 17.42 ns in all
   OPEN  clocks       fail port_skew/func/SS/clk: 0.066867 ns (at most 0.04715), in_ready[3]
                      fail slew/func/TT: 239.64 ps (at most 60); 207 of 12502 pins over
   OPEN  ir           fail drop/VDD: 3.9713 % (at most 2.4), 27.8 mV at u_pipe3
                      fail drop/VSS: 9.3689 % (at most 2.4), 65.6 mV at wire25412 (324.162, 259.2)
   OPEN  levels       fail ibc_pipe: build/pipe_firstpass/signoff/report.json says FAIL
   SIGNOFF FAIL ibc_top (not signed off): 10 passed; failed: gatesim, equiv, rtl, crossings,
     placement, macros, grid, power, corners, parasitics; open: structure, routing, ir, drc, lvs,
     slack, clocks, electrical, levels

Figures of the run (``runs/signoff.csv``): 69,456 placed cells of the top's own (192,055 at all levels),
cell area 10,857 um2, power 345.3 mW at TT (317.4 mW of it in the pipes and line memories), clock
latency 628 ps and skew 128 ps at SS, wire length 1.70 m.

What it shows:

- Nine groups fail only because their pending rows, written before the top had a GDS, now find
  nothing open: gate-level simulation, equivalence, RTL, placement, macros, grid, power, corners
  and parasitics pass on this database. The rows are gone from ``signoff/pending``.
- The structure check wanted the 20 address bits above the register window and ``ahb_htrans[0]``
  listed. The front end ignores them by design (interface, Configuration registers), and they are
  now under ``[[allow]]``.
- The crossing is a constraint fault: chain 63 shifts on ``hclk``, but the SDCs timed its two scan
  ports against the core clock. Both SDCs now time ``scan_in[63]`` and ``scan_out[63]`` against the
  AHB clock. ``signoff run --only structure,crossings,constrained,sdc`` on the same database then
  passes structure apart from its old pending row, and crossings, constrained and sdc, and
  ``scan_in[63]`` and ``scan_out[63]`` are no longer timed by ``set_max_delay`` alone.
- Routing, DRC, LVS, most slew misses and the clock-pin slew come from the route that was stopped
  after its first iteration.
- Setup misses most on the residual lanes, which run from the north pins over the pipe row straight
  into the pipes' pins; hold misses on scan links inside the intake buffers, after hold repair ran
  out of buffers.
- The VSS drop peaks in the band above the pipes, which by the strap pitches has no M6 strap and
  meets the grid only in the channels.

Own checks on the same databases
--------------------------------

``PIPE_DIR=build/pipe_firstpass make -k own-flat-timing``, ``make scan-shift-ibc_top four-state-ibc_top
PIPE_NETLIST=build/pipe_firstpass/6_final.v`` and ``make -k own-targets-ibc_top``:

.. code-block:: text

   flat func slow: setup WNS -260.3 TNS -200336.6, hold WNS -51.2 TNS -5510.4 (ps): FAIL, 2 problems
   flat func fast: setup WNS -49.6 TNS -94.2, hold WNS -78.1 TNS -20676.8 (ps): FAIL, 2 problems
   flat shift slow: setup WNS -2692.9 TNS -374764.8, hold WNS -51.2 TNS -5520.3 (ps): FAIL, 2 problems
   flat shift fast: setup WNS 974.7 TNS 0.0, hold WNS -78.1 TNS -20674.0 (ps): FAIL, 1 problems
   scan_shift ibc_top: PASS (318 s)     65 chains, 12,498 top flops and 4 x 8,424 pipe flops
   four_state ibc_top: PASS (59 s)
   FAIL  utilization    strip 43.8% (9294 of 21223 um2), band 28% to 43%, 14659 cells above the strip
   PASS  macros, pins, layers, scan (chains up to 778), slvt (2.9%), channels (at most 10.80 um)
   INFO  clock clk      SS func: 12422 registers, insertion 602.9 to 737.8 ps (mean 668.1), skew 134.9 ps
   INFO  clock slew     TT func: worst sink 239.6 ps

Flat timing reads the pipe's paths inside the top. Its worst setup in shift mode runs from
``scan_en`` to a clock gate in ``u_pipe3`` through buffers strung one after another at both levels:
46 at the top (6.4 ns from the port to the pipe's pin) and 68 in the pipe (2.9 ns). Each level's own
sign-off passed shift setup, the top's with 6.1 ns to spare, because neither sees the other's part.
The enable wants a buffer tree at both levels. In func mode at SS the worst setup is -260.3 ps,
against the top's -239.9 ps alone.
