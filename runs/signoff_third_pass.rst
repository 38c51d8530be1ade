Full sign-off run of the top, third pass
========================================

``signoff run signoff/ibc_top.toml -j 6 --out build/so/signoff_top3 -D pipe_dir=build/pipe_firstpass
-D pipe_report=build/pipe_firstpass/signoff/report.json --record`` on the top's third-pass GDS (run
``top_third_pass``, layout of commit e1d9da5, RTL of commit c9a8f84), in both modes at SS, TT and FF.
The pipe inside is the first-pass pipe (run ``pipe_first_pass``), kept in ``build/pipe_firstpass``
with its own sign-off report, because the top was built on its views. The run took 56 minutes. Its
last line:

.. code-block:: text

   SIGNOFF OPEN ibc_top (not signed off): 21 passed; open: routing, ir, drc, lvs, slack, clocks,
   electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

Every check that fails has a row in ``signoff/pending``; the rows were rewritten with this run's
figures. Excerpt:

.. code-block:: text

   PASS  lock, size, structure, design, crossings, equiv, bench, coverage, rtl, placement, gatesim,
         grid, macros, parasitics, corners, power, exceptions, constrained, sdc, mutants, goals
   OPEN  lvs          fail shorts: 1980 shorts: VDD to VSS to _00074_ to _00077_,
                        cmd_data[66] to cmd_data[82], ...
   OPEN  electrical   fail slew/func/SS: 646 pins over; worst _61750_/A 2.858 ns (at most 0.32)
                      fail capacitance/func/SS: 2 pins over; worst place16288/Y 96.36 fF (at most 92.16)
   OPEN  slack        fail setup/func/SS: -0.2539 ns, u_config_regs.pic_height[9]$_SDFF_PN0_/QN to
                        u_pipe3/cfg_pic_height[9]; 1567 of 29717 endpoints miss, by 73.28 ns in all
                      fail setup/func/TT: -0.09982 ns; 20 endpoints
                      fail setup/func/FF: -0.01973 ns, res_data[1050] to u_pipe2/res_data[186]
                      fail hold/func/FF: -0.11121 ns, pf_data[528] to
                        u_intake.u_pf_register.held_data[528]$_DFF_P_/D; 1177 of 29682 endpoints
   OPEN  ir           fail drop/VDD: 3.9711 % (at most 2.4), 27.8 mV at u_pipe3 (443.448, 148.736)
                      fail drop/VSS: 12.074 % (at most 2.4), 84.5 mV at wire22536 (188.784, 40.5)
   OPEN  clocks       fail port_skew/func/SS/clk: 0.11955 ns (at most 0.04715),
                        u_intake.u_pf_register.in_ready[2]$_SDFF_PN0_/CLK at 0.7566, mean 0.6371
                      fail slew/func/TT: 242.24 ps (at most 60); 105 of 12518 pins over
   OPEN  routing      4 of 45 items passed; 125,735 markers in 41 rules
   OPEN  drc          3 of 26 items passed; 19,082 markers in rules that stock blocks keep clean
                        (M4.AUX.3 6,303, M4.S.1 5,432, M4.S.2 4,658, ...)
   OPEN  levels       fail ibc_pipe: build/pipe_firstpass/signoff/report.json says FAIL, but changed
                        since: rtl/ibc_bus_register.sv, rtl/ibc_intake_buffer.sv, rtl/ibc_intake.sv
   figures: power 345.1 mW at TT; 63,046 timed endpoints

Against the second pass (run ``signoff_second_pass``)
-----------------------------------------------------

================================  ========================  ========================
Figure                            Second pass (9527e65)     Third pass (e1d9da5)
================================  ========================  ========================
checks passed                     10 (19 without stale      21
                                  pending rows)
setup at SS                       -239.9 ps                 -253.9 ps
hold at FF                        -78.1 ps                  -111.2 ps
router markers (sign-off count)   81,376                    125,735
DRC markers judged                18,515                    19,082
shorts                            2,207                     1,980
slew misses at SS                 1,849 (worst 2.40 ns)     646 (worst 2.86 ns)
static drop VDD / VSS             3.97% / 9.37%             3.97% / 12.07%
port-register skew at SS          66.9 ps                   119.6 ps
clock-pin slew at TT              239.6 ps                  242.2 ps
================================  ========================  ========================

What the run shows:

- The worst setup paths run over nets that the one-iteration route left long or detoured
  (``u_pipe3/cfg_pic_height[9]`` carries 110 fF and 2.2 ns of slew), so setup follows the route,
  not the logic. The placed setup (-35.5 ps) is the figure that the RTL and floorplan decide.
- Hold and port-register skew are worse: the bus registers and the select bits' data registers now
  stand beside the north pins, the farthest point of the register tree, and are clocked about
  120 ps after the mean that the port budgets count from. Their inputs have no delay of their own,
  so each misses hold by about that much. A clock branch that reaches the north band earlier is the
  fix this calls for; it is not built.
- The M6 pair over the north band took the worst VSS drop away from there (9.37% at 259.2 um in the
  second pass). The worst is now in the strip's top row below the pipes (12.07% at 40.5 um), where by
  the strap pitch the nearest VSS strap would fall inside the pipes' cover and is left out.

Not run or not checked
----------------------

The pipe inside is the first-pass pipe. The DRC deck ran on 287 of the die's 1,431 windows, as the
sign-off command chooses. The strap positions in the last point are reasoned from the pitch, not read
from the layout.
