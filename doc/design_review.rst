Rhodolite-IBC design review
===========================

The plan was reviewed before any design work, from the requirements and the plan alone, by working
concrete cases through it and recomputing its budgets. Each fault below was shown with a failing case,
and the plan was changed as stated. Rows 11 to 15 come from a second reading of the changed plan.
Rows 16 and 17 are changes to the architecture made while the RTL was written, each with the case that
called for it, the hazard it brings and what covers that hazard.

.. list-table::
   :header-rows: 1
   :widths: 3 30 8 34 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The banks are single-port, and a 4x4 gather pass and an 8x4 write each use all four banks of a
       plane. A 64x64 4:4:4 CTU then needs 256 x 1.375 = 352 read cycles and 128 write cycles, 480 in
       all against 384.
     - serious
     - The gather works on 8x4 pairs (one or two read passes) and the schedule counts write cycles:
       368 with random alignment, 384 when every reference straddles, about 310 for the sustained
       workload with a quarter of units prefetched.
     - ``+test=workload`` (``FIGURE ctu_cycles``), ``+test=straddle``
   * - 2
     - An 8x8 CU at (0,0), then an 8x8 CU at (8,0) with vector (-8,0). The reference pair reaches the
       SRAM only at P10, so the second CU's samples leave 13 to 16 cycles after its command, against 12.
     - serious
     - Words in flight are forwarded from P8 and the write-combining buffer into the P4 window
       registers. The dependent pair waits only until its reference leaves P8, about 10 cycles. Stages
       added between P4 and P8 are budgeted against this loop.
     - ``+test=latency`` (``FIGURE cmd_latency``), Murphi model of write-back, forwarding and gather
       (``make model``)
   * - 3
     - With random legal vectors about 98% of references at CTU row 4 of a 1920-wide picture lie
       outside the window. Four pipes then need 2.67 prefetched units a cycle from a bus that carries
       one, and a CTU takes about 1,024 cycles.
     - serious
     - The sustained workload has three quarters of its CUs with vectors in the legal part of the
       window and a quarter prefetched, 0.67 items a cycle. The plan states the bus rate and the cost of
       a picture with more far references.
     - ``+test=workload``, ``+test=prefetch_all``
   * - 4
     - Pipe 0 takes a 64x64 CU and is busy for at least 256 cycles. Its next commands fill its input,
       a single ``cmd_ready`` falls, and pipe 1 on 8x8 CUs (about 5.5 cycles each) runs dry within
       about 11 cycles.
     - serious
     - The command and prefetch buses keep one shared data path with a registered ready per pipe
       (``cmd_ready[3:0]``, ``pf_ready[3:0]``), and the upstream offers an item only to a ready pipe.
     - ``+test=busy_pipe``
   * - 5
     - Inside a 16x16 IBC CU with coded residual, the internal 8x8 edge has bS 1 with 8x8 TUs and 0
       with one 16x16 TU. The tracker's per-4x4 state is the same in both cases, and no input carries a
       coded-block flag.
     - serious
     - The tracker gives deblocking the inputs of its decision for each edge segment (either side
       intra, vectors differing, each side's bypass). Deblocking adds transform edges and coded-block
       flags from the residual path.
     - Flag records checked against the model in every bench run, with intra and IBC neighbours,
       vector differences of zero and one sample and bypass on either side in ``+test=mixed``
   * - 6
     - One feed point a bump on a 50 um grid gives 2.7% at 1.6 W/mm\ :sup:`2`, which scales to 2.87% at
       the top's 1.7 W/mm\ :sup:`2`, over a 2.0% share.
     - serious
     - Each bump is a 16 um pad read as points on the M9 straps under it, and the 3% is split as 0.6%
       in the pipe and 2.4% in the top.
     - signoff's ir check at both levels, with the bump sources that the top's stock and ECO
       configurations share
   * - 7
     - A picture one CTU wide and four rows tall. Its last row reads memory 0 while its sample lane is
       held for 300 cycles. Pipe 0 starts the next picture's row 0 and overwrites memory 0, and the last
       row reads the new picture's entries.
     - serious
     - Each line memory alternates writer and reader laps, and the order is kept per lap across
       picture changes.
     - Murphi lap model (``make model``), ``+test=picture_change``
   * - 8
     - With ``rst_n`` low and ``hresetn`` high, a configuration write raises the request, the core never
       acknowledges, and ``ahb_hreadyout`` stays low for the whole reset, or for ever with ``clk``
       stopped.
     - serious
     - The core's reset state is synchronized into ``hclk``. While the core is in reset every transfer,
       including one already waiting, ends with a two-cycle ERROR response.
     - ``+test=ahb``, ``+test=resets`` (a core reset in each cycle of a crossing transfer)
   * - 9
     - A 16x16 CU with vector (1,-8) references its own first units and is flagged or not depending on
       whether their write has happened. At the first CTU of a row the left window slot still holds
       another row's CTU marked as written.
     - serious
     - Legality is decided from geometry at P1 (inside the picture, decoded before the current CU,
       inside the window unless marked). The scoreboard only decides whether to wait or forward.
     - ``+test=nonconforming``
   * - 10
     - The pipe outline was sized from 24,500 cells instead of the 26,000 estimated, which gives 49% in
       98 x 196 um.
     - minor
     - The outline is sized from 26,000 cells (about 100 x 200 um) and set again from the measured
       cell area at the first full pass.
     - Floorplan check in CI (utilization at each placement). At ``LANES = 8`` the outline is 108.864 x
       215.460 um at 46.9% (run ``pipe_placement_lanes8``)
   * - 11
     - An 8x8 CU in Nx2N with vectors (-16,0) and (-37,0) has two 4-wide PBs, and one contiguous 8x4
       reference cannot serve its pairs.
     - serious
     - Commands carry the partition mode and two vectors. A pair that spans two PBs is gathered unit by
       unit, and both units are still rebuilt by the same command and written back as one pair.
     - ``+test=chroma420``, ``+test=mixed``
   * - 12
     - In CTU row 1, an 8x8 CU at (0,8) with vector (8,-12) is marked and its reference straddles the
       window edge. Its lower rows were rebuilt only cycles before, and a frame-buffer prefetch returns
       them stale.
     - serious
     - A marked unit takes from the item only the samples outside the window. The rest come from the
       window with the normal wait and forwarding.
     - ``+test=prefetch_all``, ``+test=mixed``, Murphi model of write-back, forwarding and gather
   * - 13
     - A prefetched 4:2:0 unit with an odd vector needs 5x5 Cb and Cr for the half-sample filter,
       which an item shaped like the unit (2x2 chroma) does not hold.
     - serious
     - The prefetch item is defined apart from the unit: 4x4 luma and 5x5 Cb and Cr, 66 bytes in one
       535-bit beat.
     - ``+test=chroma420``
   * - 14
     - The last CTU row of a picture writes a line that no row reads, which breaks the lap alternation
       at a picture change. In 1280x720 (rows 0 to 11) row 11 writes memory 1, and the next writer of
       memory 1 is row 1 of the next picture.
     - serious
     - The last row of a picture neither writes its line nor counts as a writer lap.
     - ``+test=picture_change``, ``+test=picture_tall`` (twelve CTU rows), Murphi lap model
   * - 15
     - The 384-cycle limit applies to the worst CTU, but the bank and prefetch budgets are averages. A
       CTU of four unmarked 32x32 CUs that all straddle ((3/4 x 7/8)\ :sup:`4` = 18% of such CTUs)
       needs 128 x 3 = 384 cycles before any dependency wait. When seven of the sixteen CUs in flight
       on the four pipes are marked (8% of such groups), they need 7 x 64 = 448 cycles of the shared
       bus.
     - serious, open at ``LANES = 16``
     - Measured. At 16 lanes the workload in wavefront order gave a worst CTU of 462 cycles (bench on
       the RTL of commit 013ae6d), over 384. It was on the pipe that takes the most prefetch items (812
       of 2,740), which points at the shared prefetch bus. The built pipe has 8 lanes. Its worst CTU
       takes 681 cycles, reported as 341 after scaling by 8/16 (commit 3a00eb3), so the limit is met
       only through the scaling, and the raw cycles are set by the lanes. The candidate fixes for 16
       lanes are unchanged: reusing the right-hand words for the 8x8 to the right and giving each pipe
       its own prefetch lane.
     - ``+test=workload`` (``FIGURE ctu_cycles``, worst CTU), ``+test=straddle`` (320, 640 raw)
   * - 16
     - While the tracker RTL was written: with one writer and one reader lap per line memory, row 2 is
       the next writer of memory 0 and can open its lap only when row 0's lap closes. In the wavefront
       row 0 is about four CTUs ahead, so in a 1920-wide picture (30 CTU columns) row 2 waits at its
       first CTU for about 26 CTUs until row 0 has finished its whole row, and the rows behind it wait
       too.
     - serious
     - The laps of each memory form a chain in picture order, and up to four are open at once. Each
       keeps its own column progress and never passes the lap before it (interface, Filter tracker and
       line memories).
     - Murphi lap model: the ``line_laps`` runs pass, four open laps never hold a lap back, three do
       not deadlock, and a lap that may pass its predecessor fails. ``+test=workload`` in wavefront
       order, ``+test=picture_change``, ``+test=picture_tall``
   * - 17
     - An 8x8 CU right behind the CU it copies from took 18 cycles from command to samples at 16 lanes
       (commit 013ae6d), against 12. Its 4:4:4 pairs spent two cycles in P6 and P7, which do nothing in
       4:4:4, and the first CU of a row waited four cycles while the tracker fetched the row above.
     - serious
     - 4:4:4 beats go from P5 straight to P8 whenever no filtered beat is ahead of them, and the tracker
       opens a row's line read from the row's first command (commit 87f2cf8). The case takes 11 cycles
       at 16 lanes, and 16 raw (8 scaled) at 8 lanes, where it took 19. Hazards: beats must not collide
       at P8 or change order, so the plan filters a 4:4:4 item too when a filtered beat one or two slots
       ahead would reach P8 with it or after it. The forwarding loop gains a multiplexer on the P8 input,
       and pairs reach P8 up to two cycles sooner, so the argument that the three-entry write-combining
       buffer always has room must still hold.
     - ``+test=latency`` (``FIGURE cmd_latency``) with its forwarding sweep, ``+test=workload``. The
       Murphi window model runs P5 to P7 as a fixed delay and does not model the direct path
