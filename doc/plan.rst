Rhodolite-IBC plan
==================

Rhodolite-IBC is the intra block copy (IBC) and reconstruction stage of an HEVC screen-content
decoder. Each of the two decoders of a cloud-streaming transcoder holds one. Four identical pipes
(``ibc_pipe``, instances ``u_pipe0`` to ``u_pipe3``) each rebuild one CTU row at a time in wavefront
order, and the top (``ibc_top``) steers their inputs, tracks prediction state for deblocking and holds
the configuration registers. Both are hardened on ASAP7 and closed at 1.06 GHz. As placed, the block
has about 119,000 cells (four pipes of 26,000 and 15,000 of the top's own) and 50 SRAM macros (twelve
per pipe and two in the top).

Everything seen at the ports and registers is specified in *Rhodolite-IBC interface*. Figures marked
(estimate) rest on cell estimates or on the typical-only SRAM model, and measured ones replace them in
Measured results. The pipes are built with ``LANES = 8`` (see Lanes), and the design is not signed off.

Data flow
---------

Intake and steering
~~~~~~~~~~~~~~~~~~~

Commands and prefetch items arrive on one shared bus each. The intake takes each bus into one input
register right below its pins, and in the next cycle hands the item to a two-entry buffer of pipe
``ctu_y mod 4`` in the strip, so the crossing of the pipe row starts at a flop. Each pipe has its own
registered ready on both buses (``cmd_ready[k]``, ``pf_ready[k]``), which counts an item already held in
the input register, and the upstream offers an item only to a pipe whose ready is high. The input
register keeps a copy of each buffer's occupancy, so the only signal that comes back from the strip
within a cycle is the ready of the buffer's consumer. A pipe that is
busy with a 64x64 CU then holds back only its own queue. The bus carries an item every cycle across
pipes, and one pipe takes at most two items in any three cycles.

Residuals and samples cannot share one stream. Four pipes that each rebuild a 64x64 CTU (256 units)
in 384 cycles need 4 x 256 / 384 = 2.7 units a cycle in and out, so each pipe has its own residual lane
and sample lane. Residual lane ``k`` enters at the north edge above pipe ``k`` and crosses the pipe row
unregistered to the pipe's own input register. Sample lane ``k`` leaves pipe ``k`` at its south edge and
crosses the top's strip to the south edge below it. The unit records of the four pipes go to the filter
tracker, which turns them into one stream of 8x8 region records.

Wavefront
~~~~~~~~~

Pipe ``k`` rebuilds the CTU rows ``y`` with ``y mod 4 = k``. In steady state the four pipes run about two
CTUs apart, as the upstream's wavefront decoding delivers them. The pipes never wait for each other's
samples, because every legal reference into a row above lies outside the window and comes from the
prefetch stream. The only coupling between pipes inside the block is the order on the tracker's line memories,
described below.

Pipe stages
~~~~~~~~~~~

A pipe works on pairs: the two units of one 8x4 luma region, which are consecutive in z-order and
are rebuilt together because every CU is a multiple of 8x8.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - P0
     - Command register, loaded from the top's steering
   * - P1
     - Vector unit: walks the CU's pairs in z-order, picks each unit's PB vector, derives the chroma
       vector (half-sample for an odd luma component in 4:2:0), forms the reference rectangle with its
       filter margin, decides legality from geometry, and checks the scoreboard of in-flight words
   * - P2
     - Gather plan: bank addresses, one or two read passes, and the pair's write slot
   * - P3
     - SRAM read, with addresses registered at the macro pins
   * - P4
     - Window data registers beside each macro, loaded from the macro or from a word forwarded from P8
       or the write-combining buffer
   * - P5
     - Bank select and rotate onto 3 x ``LANES`` byte lanes, in one cycle including the wire from the
       farthest macro
   * - P6
     - Horizontal half-sample chroma filter on the 5x5 gather (integer vectors pass through). 4:4:4
       beats skip P6 and P7
   * - P7
     - Vertical half-sample chroma filter. In the same cycle the residuals of the beat entering P8,
       4:4:4 beats included, are picked from the residual queue into a register
   * - P8
     - Add residual, clip to 0..255 and pass bypass on. The sample beat and unit record leave the pipe
   * - P9
     - Write combining: the pair's units are assembled into whole bank words
   * - P10
     - SRAM write of the pair, one cycle on all four banks of each plane

Window and banks
~~~~~~~~~~~~~~~~

The window holds the current CTU and the one to its left, unfiltered, in twelve ``fakeram_256x64``
macros: four banks for each of Y, Cb and Cr, 4 x 256 x 8 bytes = 8 KB a plane. A bank word is eight
samples of one row, and the bank is the row modulo 4. The window is the picture seen modulo 128 columns
and 64 rows, so the current CTU's writes replace the CTU two to its left. In 4:2:0 a word holds four
Cb and four Cr samples of one chroma row, and the eight chroma banks are used together, bank ``row mod
8``. The exact mapping is in the interface (Window and prediction).

The macros have one port and no write mask. Every write therefore takes a cycle away from the gather
and must cover whole words. A pair covers exactly one word in each of the four luma banks, and one
word in each chroma bank it touches (four Cb and four Cr banks in 4:4:4, two of the shared chroma banks
in 4:2:0), so one write cycle stores it.

Gather
~~~~~~

An 8x4 reference touches four consecutive rows and therefore four different banks. When its left
edge is a multiple of 8 it needs one word in each bank, which is one read pass. Otherwise it needs two
words in each bank, which is two passes. The three planes are read in parallel. A 4:2:0 reference
with an odd vector component needs the 5x5 chroma block of each unit (one sample of margin on each
side), which spans at most five chroma rows, so it still hits distinct banks among the eight. The
chroma words are counted from the first one that the gather uses. With even vector components the
margin column is not needed, so a 4:2:0 reference aligned to 8 luma samples also takes one pass, its
chroma word going to the second window data register of each chroma bank.

Two cases do not fit one contiguous 8x4 reference:

* A pair that spans two prediction blocks (an 8x8 CU in Nx2N, or the split column of nLx2N and
  nRx2N) has two vectors. The gather then reads it unit by unit, which takes two to four passes. Both
  units are still rebuilt by the same command and written back as one pair.
* A marked unit (its PB has ``pf0`` or ``pf1`` set) takes from the prefetch item only the samples outside
  the window. The samples inside it come from the window like any other reference, with the same wait
  and forwarding. This is needed when a reference straddles the window edge. For example, in CTU row 1
  an 8x8 CU at (0,8) with vector (8,-12) reads rows above the CTU, which only the item holds, and rows
  rebuilt a few cycles earlier, which a frame-buffer copy would return stale.

An ``intra`` CU reads nothing from the window. Its prediction comes whole from the prefetch items.

Forwarding and the scoreboard
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A vector may point at the CU just rebuilt, whose words have not reached the SRAM yet. P1 keeps a
scoreboard of the words of every pair that has left P1 and is not yet written at P10. A gather that needs one of them
waits until the producing pair leaves P8, then takes the word forwarded from P8 or from the
write-combining buffer into its P4 registers. The result is the window as if every earlier pair had
been written. A reference into the pair being rebuilt sees the older content and does not wait, so a
pair never waits for its own words.

Each entry also keeps its pair's chroma format. A 4:2:0 pair writes its chroma at other addresses than
a 4:4:4 pair at the same place, so after a format change a gather that reads the window waits for every
pair of the other format still in flight, whatever its footprint.

The scoreboard only decides whether to wait or forward. Legality is decided at P1 from geometry alone
(inside the picture, decoded before the current CU, inside the window unless marked), so the flag never
depends on timing and a non-conforming vector can never deadlock the pipe. A flagged unit is still
rebuilt from whatever the window and the item hold.

Chroma filter
~~~~~~~~~~~~~

In 4:2:0 a unit's chroma is 2x2 per plane, and an odd luma vector component gives a half-sample chroma
phase. P6 applies the taps (-4, 36, 36, -4) along rows and P7 along columns, with the rounding in the
interface (Window and prediction). The horizontal result lies in -2,040..18,360 and needs 16 bits
signed. The vertical sum of four such results lies in -293,760..1,338,240 and needs 22 bits signed
before its first shift. Integer phases in 4:2:0 take the centre samples through both stages unchanged.

A 4:4:4 beat needs no filter, so it goes from the P5 register straight to the P8 input and reaches P8
two cycles sooner (commit 87f2cf8). The plan decides this when the item starts. If a filtered beat one
or two slots ahead would then reach P8 together with it or after it, the item goes through P6 and P7
like a filtered one, so beats never collide at P8 and never change order. The P8 input therefore has a
multiplexer between the P7 register and the P5 register, which sits in the forwarding loop, and 4:4:4
pairs fill the three-entry write-combining buffer up to two cycles sooner than the loop above
assumes.

Reconstruction and write-back
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

P8 adds the 9-bit residual to the 8-bit prediction (a sum in -256..510) and clips to 0..255 in every
plane. Bypass does not change the arithmetic and is passed on in the tag and the unit record. The
sample beat and the unit record leave the pipe at P8. P9 collects both units of the pair into whole
words, and P10 writes them at the pair's own window position.

Filter tracker and line memories
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each pipe the tracker keeps the last unit record of every unit row (left neighbours, carried from
one CTU to the next) and of every unit column of the current CTU (upper neighbours inside the CTU). For
each 8x8 region it sends deblocking the inputs of its boundary-strength decision on the region's left
and top edges: either side intra, vectors differing, and each side's bypass. Transform edges and
coded-block flags reach deblocking from the residual path, so the strength itself is decided there.

The bottom unit row of each CTU row is kept for the row below in two ``fakeram7_2048x39`` line memories,
memory ``y mod 2`` for CTU row ``y``, one entry per unit column, so 2048 entries cover pictures up to
8192 wide. Each memory alternates between a writer lap (a CTU row writes its bottom line) and a reader
lap (the next row reads it). A reader lap reads a CTU column only after the writer lap
before it has written that column, and a writer lap overwrites a column only after the reader lap
before it has read it.

The laps of one memory form a chain in picture order (writer row 0, reader row 1, writer row 2, reader
row 3, and on into the next picture), and up to four laps of the chain are open at once. Each open lap
keeps its own column progress and never passes the lap before it. In the wavefront this lets row 2
write the columns that row 1 has already read while row 0 is still writing further right. With only
one writer and one reader lap per memory, row 2 would wait for row 0 to finish its whole CTU row (see
*Rhodolite-IBC design review*). The Murphi lap model shows that four open laps never hold a lap back,
and that three would still not deadlock. Its sizes and what it leaves out are in *Protocol models*.

The order is kept per lap, not per picture row, so that it holds across a picture change. The first
CTU row of a picture reads nothing, and the last row writes nothing and is not a writer lap. Take a
1280x720 picture (CTU rows 0 to 11) followed by another. Row 10 writes memory 0 and row 11 reads it.
Row 11 would write memory 1, but no row reads that line, and the next writer of memory 1 is row 1 of
the next picture. If row 11 counted as a writer lap, memory 1 would see two writer laps in a row and
the next picture's row 1 would wait for a reader lap that only its row 2 can give, while row 2 read
row 11's line instead of row 1's. The same order covers the next picture's row 0 starting while row 11
is still held by a stalled sample lane, since row 0 writes memory 0 only behind row 11's reads.

A tracker opens a row's line-memory read when its pipe takes the row's first command, so that the
first entries are back before the row's first unit record (commit 87f2cf8). The next row of the same
pipe opens once the row before it has issued its last read, and until then its first command waits at
the intake.

A waiting tracker stalls only the unit records of its pipe. That stall reaches the pipe's own
``cmd_ready`` and never the shared command bus.

AHB front end
~~~~~~~~~~~~~

The configuration registers live in the ``clk`` domain. The AHB-Lite front end runs on ``hclk`` at the
west end of the strip and passes each transfer over a four-phase request and acknowledge handshake.
Address, write data and read data are held stable while the request or acknowledge is high, so only the
two handshake bits go through ``ibc_sync2`` synchronizers. ``ahb_hreadyout`` stays low until the
acknowledge has come back, which is about four ``hclk`` cycles for a single transfer (estimate).

The core's reset state is synchronized into ``hclk`` as well. While the core is in reset every
transfer, including one already waiting for the acknowledge, ends with a two-cycle ERROR response, so a
configuration write during a long core reset never holds the AHB fabric. Once the reset has run its
minimum length, ``clk`` may stop while ``rst_n`` stays low, and AHB transfers then still end with ERROR.

Throughput and latency
----------------------

CTU cycle budget
~~~~~~~~~~~~~~~~

A 64x64 4:4:4 CTU has 256 units, which is 128 pairs. Each pair takes one write cycle and one or two
read passes, with the three planes in parallel:

.. list-table::
   :header-rows: 1

   * - Case
     - Read passes
     - Write cycles
     - Cycles a CTU
   * - Every reference aligned to 8 samples
     - 128
     - 128
     - 256
   * - Random alignment (7 in 8 straddle)
     - 128 x (1 + 7/8) = 240
     - 128
     - 368
   * - Every reference straddles
     - 256
     - 128
     - 384
   * - Sustained workload, a quarter of units prefetched
     - 0.75 x 240 = 180
     - 128
     - 308, about 310

These are before pipeline fill and before any wait for an in-flight word. The sustained figure
assumes that a prefetched unit needs no window read. A marked reference that straddles the window
edge does read its window part, which the 310 leaves out. A pair split between two PBs can take up to
four passes. The worst CTU of the workload, not its average, is what ``FIGURE ctu_cycles`` measures. At
16 lanes it came to 462 cycles, over the limit, and at the 8 lanes we build it meets the limit only
through the scaling described next (see *Rhodolite-IBC design review*).

Keeping the right-hand words of the last pair, so that the next pair of a wide CU reads only its new
column, would turn most second passes into one and is the first margin we can take.

Lanes
~~~~~

A pair carries 32 luma samples, which occupy the lanes for 32 / ``LANES`` cycles. With 16 lanes that
is 2 cycles a pair, below the 2.875 cycles a pair of the bank schedule (368 / 128), so the banks set the
rate. With 8 lanes a pair takes 4 cycles and a CTU at least 128 x 4 = 512, set by the lanes. Cycle
figures are multiplied by ``LANES/16`` before they are compared with the limits, so that case reports
256.

We build ``LANES = 8``, because its pipe comes nearest the planned 26,000 cells. The flow's synthesis of
the RTL of commit b859280 gave:

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Pipe cells
   * - 16
     - 41,893
   * - 8
     - 36,963

At 8 lanes both cycle figures are printed at about half the raw cycles. The workload's worst CTU takes
681 cycles and is reported as 341, and the every-straddle run takes 640 and reports 320 (commit
3a00eb3). Note that the raw figures are over 384, so the CTU limit is met only through the scaling. At
16 lanes the same workload in wavefront order gave 462 on the pipe RTL of commit 013ae6d, over the
limit, with the worst CTU on the pipe that takes the most prefetch items. That case stays open for 16
lanes.

Prefetch bus
~~~~~~~~~~~~

The prefetch bus carries one item a cycle for all four pipes. In the sustained workload a quarter of
the units are prefetched, 64 a CTU. Four pipes at the 384-cycle limit then need 4 x 64 / 384 = 0.67
items a cycle, which leaves a third of the bus spare. If the pipes run at the 310 cycles of the bank
schedule, the need is 4 x 64 / 310 = 0.83, still inside the bus.

A picture with more far references costs bus time, not bank time. With every unit prefetched, each CTU
needs 256 items and four busy pipes share one bus, so a CTU takes about 4 x 256 = 1,024 cycles
(estimate). The ``prefetch_all`` run (commit 3a00eb3) moved 2,048 items in 2,848 cycles, 0.719 items a
cycle, so it did not keep the bus full, and its worst CTU took 668 cycles (334 scaled).

Command latency
~~~~~~~~~~~~~~~

On the straight path a command's first pair leaves P8 8 cycles after the command transfers, against
a limit of 12.

The limit really sits in the loop from write-back to gather. Take an 8x8 CU at (0,0) and then an 8x8
CU at (8,0) with vector (-8,0). The second CU's top pair reads the first CU's top pair. That pair
leaves P8 at cycle 8 after the first command. The dependent pair takes the forwarded words into its P4
registers at cycle 9 and leaves P8 four cycles later, at cycle 13. Its own command transferred about
three cycles after the first, while the first CU's two pairs held P1 and P2 for their read passes and
write slot, so its latency is about 10 cycles. Waiting for the SRAM write at P10 instead would give 13
to 16.

A stage added between P4 and P8 costs two cycles in this case (one on the reference pair's way to P8
and one on the dependent pair's), and a stage added before P4 costs one. One more stage between P4 and
P8 would use the whole margin of two cycles, so such stages are budgeted against the loop and not
against the straight path.

The first RTL took 18 cycles for the dependent case at 16 lanes (commit 013ae6d). Two changes of
commit 87f2cf8 brought it to 11: 4:4:4 beats skip P6 and P7, and the tracker opens a row's line-memory
read from the row's first command, which removed a wait of four cycles at the first CU of a row. At the
8 lanes we build, the latency run of commit 3a00eb3 measures:

.. list-table::
   :header-rows: 1

   * - Command
     - Raw cycles
     - Scaled by 8/16
   * - Into an idle pipe
     - 9
     - 5
   * - Right behind the CU it reads
     - 16 (19 before commit 87f2cf8)
     - 8

The command bus's input register (commit bb46eb1) adds one cycle at the top, so the bench at the top
now prints ``FIGURE cmd_latency`` 9 (17 raw). As with the CTU figure, the raw 17 cycles are over 12, and
the limit is met through the scaling.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - Clock on port ``clk``
     - Clock on port ``hclk``
   * - ``func``
     - 0
     - ``clk``, 943 ps (1.06 GHz)
     - ``hclk``, 2.5 ns (400 MHz), asynchronous to ``clk``
   * - ``shift``
     - 1
     - ``scan_clk``, 10 ns
     - ``scan_hclk``, 10 ns

``clk`` and ``rst_n`` enter at the centre of the top's south edge, and ``hclk`` and ``hresetn`` on the west
edge. The top's clock tree drives its own flops, the line memories and the four pipes' ``clk`` pins. Each
pipe builds its own tree from its pin. At the top the pipes are kept off the tree builder's macro tree:
the port buffer drives one BUFx12 beside each pipe's clock pin through three repeaters, and the strip's
register tree hangs from a chain of BUFx12 delay stages, so that the strip's registers are clocked
about when the pipes' own registers are. Both levels' port budgets count from their registers' mean
clock arrival, which lies about 390 ps behind the pipe's clock pin at SS in the routed pipe. Ten delay
stages put the strip's registers 125 to 175 ps later than that (run top_second_pass), so the chain now
has five. The line memories' clock pins take a buffer of their own from the nearest leaf of the
register tree.

In the pipe the tree builder gets the registers alone, in leaves of at most eight within 20 um.
The twelve banks each take a buffer beside their clock pin, which climbs the register tree a level
at a time until the bank is clocked 40 ps (within 10 ps) ahead of the registers' mean arrival at SS.
A bank's inputs need 50 ps of hold at every corner, and on the register tree the banks were clocked
from 360 to 517 ps against a mean of 443 ps, so hold repair began at -87.5 ps on their write data.
The read path through bank select and rotate gains the offset, and the write and address paths start
at registers beside the banks. In the fourth pass the banks are clocked 33 to 99 ps ahead of the
registers' mean of 491 ps at SS (run ``pipe_fourth_pass``). The only paths between ``clk`` and ``hclk`` are the handshake and
reset-state bits through ``ibc_sync2``, and the address and data buses held stable during the
handshake. Rather than a false path, each direction is bounded by one period of the receiving clock
(943 ps into ``clk``, 2.5 ns into ``hclk``), since the held fields are sampled only after the
handshake bit has passed its two-flop synchronizer.

Both resets are asynchronous inputs. Each is asserted at once and released through ``ibc_reset_sync``, a
two-flop synchronizer in its own domain. These two are the only flops with an asynchronous reset,
because ASAP7 has no scan flop with one. Every other flop is reset synchronously or not at all where
the datapath needs none (window registers, lanes, filter), so both clocks must run for a reset's minimum
length. The pipes take the synchronized core reset from the top. What each reset clears and its minimum
length are given in the interface (Resets).

Scan and clock gating
---------------------

Every flop is a scan flop. Chains hold at most 800 flops and are stitched by location within each
level after synthesis. The plan started from 6,500 flops a pipe in ten chains and 5,800 at the top in
eight. The synthesized levels have far more, so the chain counts were set from them (commit 01b6801):

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Flops
     - Longest chain
   * - ``ibc_pipe``
     - 12, on ``scan_in[11:0]``, ``scan_out[11:0]``
     - 8,256 (run ``pipe_placement_lanes8``), 8,264 at commit 87f2cf8
     - 688 (run ``pipe_placement_lanes8``)
   * - ``ibc_top``, own logic
     - 16: 15 on ``clk``, chain 63 on ``hclk``
     - 11,539 (commit 01b6801)
     - 765, and 78 on chain 63 (run ``top_placement_first``)
   * - ``ibc_top`` ports
     - 64: pipe ``k`` on ``[12k+11:12k]``, the top's own on ``[63:48]``
     -
     -

The ``hclk`` flops of the AHB front end sit on chain 63 of their own, which shifts on ``scan_hclk``,
so that no chain crosses between clock domains. At 10 ns a full chain of 800 shifts in 8 us.

The scan enable reaches every scan flop and clock gate, 8,670 sinks in a pipe and 12,729 at the top.
Its setup counts only at the shift period, so the flow leaves it out of timing, and the repair inside
global placement then strung its buffers along the net: up to 77 in series in the pipe and 46 at the
top, 9.3 ns through both levels in flat timing (run ``flat_second_pass``). At placement the flow now
takes those buffers out and builds a tree by location (``flow/scan_enable_tree.tcl``): the sinks are
split in four at their median x and y until a group holds at most 64, and each group gets a buffer.
In the pipe that is 341 buffers and five levels (commit d28c571).

Stitched by location before the tree, neighbours in a chain often hang from different clock leaves,
and every link whose capture flop is clocked later needs hold delay. After the tree each chain is
regrouped (``flow/scan_reorder.tcl``): within every run of direct links a flop moves up to follow
the last flop of its own leaf, and the run's last flop keeps its place. In the pipe 6,714 of 8,412
links then join flops of one leaf, against 2,123 before. A flop stays in its chain, so chain lengths
and ports do not change.

Clock gates are ``ICGx1_ASAP7_75t_L`` cells behind the wrapper ``ibc_clock_gate``, with ``scan_en`` on the
test enable, so every gated flop shifts in mode ``shift``. Gates are placed on register groups that
load on an enable, such as the window data registers of an idle plane, the lanes' residual register
and the tracker entries. A gate covers at most 128 flops, because a single gate in front of hundreds
of flops cannot sit near all of them and is then clocked well ahead of its registers. The pipe's input
queue entries, which take their data straight from the pins, are not gated at all. They are the port
registers that the port budgets count from, and behind gates they were clocked about 70 ps ahead of
the other port registers. SRAMs, clock gates and synchronizers each sit behind a wrapper.

Cells and threshold voltages
----------------------------

Flops, latches and clock gates are LVT. Logic uses RVT and LVT, with SLVT only where timing needs it,
at most 35% of the cells of each level. Because no sequential cell is SLVT, the late kit update's ban on
SLVT sequential cells changes nothing.

Floorplan
---------

Pipe
~~~~

The pipe's outline comes from its cell estimate. 26,000 cells take about 5,300 um\ :sup:`2` after the
clock tree and repair (estimate). Utilization is standard-cell area (logic, buffers, clock tree, taps)
over the core area not covered by macros, and the target is 47%:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Macros, 12 x 16.72 x 42 um
     - 8,427 um\ :sup:`2`
   * - Cell area needed at 47%, 5,300 / 0.47
     - 11,277 um\ :sup:`2`
   * - Core area
     - 19,704 um\ :sup:`2`, 99 x 199 um at 1:2
   * - Outline
     - 100 x 200 um (46% with the estimate)

The outline is set again from the measured cell area. At ``LANES = 8`` the flow sized it from the
synthesized pipe (36,965 cells, the netlist of commit 01b6801) and placed it:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Plan
     - Run ``pipe_placement_lanes8``
   * - Outline
     - 100 x 200 um
     - 108.864 x 215.460 um
   * - Standard-cell area after placement
     - 5,300 um\ :sup:`2` (estimate, after the clock tree)
     - 6,724.7 um\ :sup:`2` (no clock tree yet)
   * - Utilization
     - 47%
     - 46.9%

From west to east the pipe holds the luma channel, the Y column (pins facing west), the Cb column
(mirrored, pins facing east), the chroma channel and the Cr column (pins facing west). A column is four
banks stacked, 4 x 42 = 168 um tall and 16.72 um wide, which leaves about 50 um for the two channels.
Each channel holds its planes' window registers, rotator, lanes, filter and reconstruction, so a
plane's data never crosses the pipe. The chroma channel sits between Cb and Cr because 4:2:0 uses both
columns together. Macros are never turned a quarter turn, since their pins are on M4 and are reached
along M4. Control, the residual buffer and all signal pins are in the 32 um below the columns, along
the south edge facing the top's strip.

Top
~~~

.. list-table::
   :header-rows: 1

   * - Dimension
     - Derivation
     - Value
   * - Width
     - 4 pipes x 100 + 3 channels x 12 + 2 um at each end
     - 440 um
   * - Height
     - pipe 200 + strip 36 + about 9 of halo below the pipes and at the north edge
     - 245 um

The aspect is 1.8 to 1, close to the 2:1 asked for. The strip along the south edge holds the intake,
tracker, configuration and output merge just below the pipes, and the two line memories along the south
edge. Each ``fakeram7_2048x39`` is 20.33 x 166.6 um with its pins on one long side. Turned R270 it lies
166.6 um wide and 20.33 um tall with its pins facing north, toward the tracker. That leaves 15.7 um of
cell rows above the memories and a 107 um gap between them. The top's own cells need about 3,060
um\ :sup:`2` (15,000 cells at the pipe's 0.2 um\ :sup:`2` a cell, estimate) of the 9,070 um\ :sup:`2`
of strip not covered by memories. The turned memories put their M4 pins on vertical shapes, and
``pin_access`` on the first top floorplan checks that the router reaches them. If it cannot, the
memories stand upright at the two ends of the row and the deviation is recorded.

The first top floorplan took that way out (run ``top_floorplan_first``). Turned R270, the memories'
signal pins had no access point (``DRT-0073``), so they stand upright at the two ends of the pipe row
with their pins facing it, memory 0 at the west end (R180) and memory 1 at the east end (MX). The
outline grew for a second reason, the cell counts. Four pipes of 108.864 um and three 12 um channels
alone take about 471 um, against 440 um, and the top's own logic synthesized to 33,565 cells, more than
twice the 15,000 of the estimate. The top as built (commit 7372add, on the netlists of commit 01b6801):

.. list-table::
   :header-rows: 1

   * - Quantity
     - Plan
     - Built
   * - Die
     - 440 x 245 um
     - 524.880 x 248.400 um (2.11 to 1)
   * - Channels between pipes
     - at most 12 um
     - 10.8 um
   * - Line memories
     - R270 along the south edge
     - upright at the ends of the row, 6.9 um from the outer pipes
   * - Strip below the pipes
     - about 36 um
     - 26.46 um
   * - Strip utilization after placement
     -
     - 56.2% (run ``top_placement_first``)

Routing layers
~~~~~~~~~~~~~~

Pitches from the ASAP7 technology LEF:

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Pitch
     - Used by
   * - M3
     - vertical
     - 36 nm
     - both levels
   * - M4
     - horizontal
     - 48 nm
     - both levels, macro pins
   * - M5
     - vertical
     - 48 nm
     - both levels, pipe straps
   * - M6
     - horizontal
     - 64 nm
     - both levels, pipe supply pins
   * - M7
     - vertical
     - 64 nm
     - top only
   * - M8, M9
     - horizontal, vertical
     - 80 nm
     - top power mesh and bumps

The pipe routes on M1 to M6 and the top on M1 to M7. A third of the M6 tracks over each pipe is left
for the top: the pipe blocks M6 in horizontal bands, 4 um every 12 um as a start, keeps its wires and
straps out of them, and its abstract shows them open. The residual lanes and the command and prefetch
buses run north to south on M7 and use the bands for jogs. Over each pipe, M7 has 100 / 0.064 = 1,562
tracks. Lane ``k`` takes 434 of them over pipe ``k``, and the 641 wires of the shared buses are split over
the middle two pipes, so no pipe carries more than about 754 (48%).

The intake's registered command and prefetch outputs fan out to all four pipes along the strip, 631
wires plus the scan, configuration and handshake wires, about 750 in all. The strip has 36 / 0.064 =
562 M6 tracks, and 15.7 / 0.048 = 326 M4 tracks above the memories, which block only M1 to M4. That is
about 84% of 888 tracks (estimate), so the lowest M6 bands of the pipes, about 62 tracks each, carry the
overflow. The global route of the first top placement did not bear this out (run
``top_placement_first``). It overflowed along the pipes' south pin edge in the strip and, far more, on
M7 over the pipes (97,951 of 135,327), although M7 demand was only 16% of its resources. The cause is
not found yet.

Pins
~~~~

Pins on the north and south edges use the vertical layers and those on the west edge the horizontal
ones. Counts follow the interface widths:

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Count
     - Room
   * - Top north, 440 um
     - ``res_data`` 1,728, ``pf_data`` 535, ``cmd_data`` 96, valids and readies 18
     - 2,377
     - M7 two tracks apart: 3,437 places (69%). With M5 as well, 8,020 (30%)
   * - Top south, 440 um
     - ``smp_data`` 1,536, ``smp_tag`` 104, ``flg_data`` 46, valids and readies 10, ``clk``, ``rst_n``
     - 1,698
     - M7 two tracks apart: 3,437 places (49%)
   * - Top west, 245 um
     - AHB 106, ``hclk``, ``hresetn``, ``scan_en``, ``scan_in`` 64, ``scan_out`` 64
     - 237
     - M4 two tracks apart: 2,552 places (9%)
   * - Pipe south, 100 um
     - ``pf_data`` 535, ``res_data`` 432, ``smp_data`` 384, ``cmd_data`` 96, ``flg_data`` 59,
       ``smp_tag`` 26, ``cfg_*`` 22, scan 25, handshakes 10, ``busy``, ``clk``, ``rst_n``
     - 1,592
     - M5 alone, every track: 2,083 (76%). M5 and M3 two tracks apart: 1,041 + 1,388 = 2,429 (66%)

Residual lane ``k``'s pins lie above pipe ``k`` and sample lane ``k``'s below it. The pipe's south edge is
the tight one. On M5 alone its pins would fill 76 um of the 100 um at one pin a track, so they are
split between M5 and M3 with a free track between neighbours. ``pin_access`` on the first pipe
floorplan confirms it.

Timing budget
-------------

The slow corner is SS, 0.63 V, 100 C, with 5% OCV. Hold is also checked at FF, with 8 ps of
uncertainty in both domains.

.. list-table::
   :header-rows: 1

   * - Path
     - Arithmetic
     - Budget
   * - Stage to stage, ``clk``
     - 943 - 28 uncertainty - about 45 derate = 870, less about 65 clock to output and 25 setup
       (``SDFHx1``, LVT, SS, light load)
     - about 780 ps of logic and wire
   * - Command and residual inputs
     - 943 - 425 - 28 - 45 - 25 setup
     - 420 ps, about 400 ps for roughly 230 um of M7 to the pipe's input register
   * - Prefetch input
     - 943 - 470 - 28 - 45 - 25
     - 375 ps to the intake register
   * - Sample and flag outputs
     - 943 - 375 - 28 - 45 - 65
     - 430 ps from the last register to the south pin
   * - AHB, each way
     - 2,500 - 1,250 - 75 uncertainty
     - about 1,175 ps to or from the first register
   * - SRAM read (P3)
     - 218 ps clock to output, plus 10% because the macro has only a typical view
     - 240 ps (estimate)

Port delays are against the mean clock arrival at the port registers, and the port rows take the
full 45 ps of derate. The residual lanes cross the pipe row unregistered. 230 um of M7 at 12.5 ohm/um
and 0.147 fF/um (the kit's layer RC) is 2.9 kohm and 34 fF, about 37 ps of wire delay, or 43 ps with
the late update's 15% more capacitance. Most of the 400 ps therefore goes to repeaters and the pipe's
input, which needs its first register next to the pin.

P5 is the stage with the longest wire that the plan fixes at one cycle. From the farthest macro,
about 170 um up its column, the M5 wire is 3.3 kohm and 29 fF, about 36 ps, ahead of the bank select
and the three levels of rotate. P3 leaves about 540 ps after the macro's 240 ps for the short wire
to the P4 registers beside it.

Power grid and IR drop
----------------------

Static drop is limited to 3% per rail from the bumps to the cells. Because the levels' drops add, it
is shared out as 0.6% in the pipe and 2.4% in the top.

In the pipe, M1 and M2 carry the cell rails, M5 straps cross the macros' M4 supply pins, and M6 straps
outside the reserved bands are the pipe's supply pins. The top has an M8 and M9 mesh over the die,
stacked down to the pipes' M6 pins and to the strip's own M5 and M6 grid. M6 and M8 are both
horizontal, and pdngen joins a layer only to the next layer of its grid, so the top also has M7 straps
of 0.544 um every 20 um over the whole die (run ``top_power_grid_first``). They take about 6% of the M7
tracks over each pipe. The M9 straps are the top's supply pins.

The top is fed from 16 um bumps on M9, each rail on a 50 um grid offset by 25 um from the other.
Signoff reads each bump as points on the M9 straps under its pad, not as one point.
``make bump-sources`` finds those points on the top's power grid (``scripts/bump_sources.tcl``) and
writes them to ``signoff/ibc_top_bumps.toml``, which the stock and ECO configurations of the top both
include. CI fails when the two configurations read different points. The pipes' SRAMs
alone dissipate 12 x 2.0 = 24 mW in 100 x 200 um, 1.2 W/mm\ :sup:`2`, and about 1.7 W/mm\ :sup:`2` with
the logic is assumed (estimate). With one point a bump, the design review's 2.7% at 1.6 W/mm\
:sup:`2` scales to 2.7 x 1.7 / 1.6 = 2.87%, over the top's 2.4%, so the pad model matters. The line
memories add 2 x 3.0 = 6 mW.

Routing, repair and extraction
------------------------------

The flow's extraction of a routed database sets each cut layer's resistance from the platform's RC
settings first, because the technology LEF gives the vias none. Without them the pipe's final report
read +54.3 ps of setup at SS where sign-off read -88.6 ps. With them the flow reads -88.6 ps on the same
route, with the same 1,104 failing endpoints.

A repair stage follows the detailed route (``flow/route_repair.tcl``, checkpoint ``5_6_repair``):

#. Extract the route in a session of its own and time it.
#. Start an incremental global route, run ``repair_design``, setup repair (Vt swap, sizing, pin swap,
   cloning and load splitting, with no buffer removed and no net rebuffered) and hold repair with the
   level's margin.
#. Give every resized cell that no longer fits its start size back, legalize with the route's cells
   locked, and repair setup once more by Vt swaps alone, which keep every footprint.
#. Destroy the wires of every net whose connections changed, or whose cells are new, resized with other
   pin shapes or moved. Finish the incremental global route and run the detailed router, which keeps
   the other wires and also works on the markers left by the route. A level can also have the nets of
   every cell near a changed one laid again (``route_repair_neighbour_reach``); on the pipe that took
   13,333 nets instead of 1,204 and left 32,680 markers after the first iteration, so no level does.
#. If the router stops on a pin without an access point (DRT-1231), take that net's wires out as well
   and route again, at most three times.

A level that sets no repair passes its route on unchanged, and for now neither level sets one. On the
pipe's first-pass route, with 6 ps of hold margin (for the 4 to 6 ps by which hold inside a block reads
worse in flat timing than alone), the repair reached 0.0 ps setup at SS and +6.0 ps hold at FF before its
route, with 455 new cells and 612 Vt swaps. But its incremental route left 32,637 markers after the
router's first iteration, against the 1,567 it started from (run pipe_route_repair), so the pipe's GDS
still comes from its route alone.

Launch skew at the top
~~~~~~~~~~~~~~~~~~~~~~

At the top the routed repair is followed by a stage of its own, launch skew (``flow/launch_skew.tcl``,
``make ibc_top-skew``), for a register whose own clock arrives so late that the paths it launches miss
setup while its inputs have slack to spare: on the eighth pass, pipe 0's prefetch ``spare_valid``, clocked
63 to 88 ps after the head registers it feeds (run top_eighth_pass_route). The Makefile keeps the
repair's database and extraction as ``5_6_repair_vt``; the stage reads them and writes ``5_6_repair``,
which the final stage reads at both levels, so it can run again without the repair, and the pipe's
stages and stamps are as they were.

#. Find the registers whose output pins' setup slack is below the repair's margin, with a clock that
   buffers alone lead to from the clock port or from a clock gate.
#. For each, try each of the six buffers of the same tree below the same port or gate within 40 um, whose lead on the register's
   clock is nearest the advance that balances launched and input slack, through a BUFx2, BUFx3 or
   BUFx4 beside the register. Buffers that feed a memory's or a pipe's clock pin are not used. Keep the
   try whose worse of launched slack (less the repair's margin) and input slack (less 20 ps for the new
   wires) is best, if it beats no change, makes no corner's setup worse below the margin and leaves no
   hold miss that a delay cell cannot mend.
#. Mend every hold miss, the repair's own too, by delay cells in rounds, one more in front of each pin
   still short.
#. Legalize, route the changed nets in sessions of their own, extract, and run the repair's last Vt
   step, which writes the stage's database.

On the route's database (trial T55 in run top_eighth_pass_trials) it moved pipe 0's and pipe 1's
``spare_valid`` clocks from 750.4 and 688.8 ps to 615.3 and 544.1 ps at SS, their launched paths from
-86.6 and -32.1 ps to +90.7 and +120.9 ps, and 62 delay cells took hold from -79.6 to +4.2 ps at FF.
On the routed repair's database (run top_eighth_pass_skew) it clocked five registers earlier, pipe 0's
``spare_valid`` and four head registers of pipe 3's command buffer below their clock gate, and with 105
delay cells read setup +3.5 ps at SS and hold +4.1 ps at FF before routing, against -97.8 ps and -42.9 ps.
Its route was ended before it finished, so no routed extraction has timed it yet. A router session on
the top takes 30 to 40 minutes for its first iteration however few nets it lays.

Late kit update
---------------

After the first sign-off the kit is updated. Every xp33 cell in every Vt and every SLVT sequential cell
is banned, and the wire capacitance of M1 to M7 rises by 15% in both the layer RC and the extraction
rules. We take it as an ECO on each level's signed-off database. The RTL, the constraints and the flow
scripts of the first sign-off stay as they are, so ``make`` still rebuilds that database, and the ECO is
a script that starts from it.

Updated kit
~~~~~~~~~~~

``flow/kit_update.py`` derives the updated kit from the installed one into ``build/kit_update``. Sign-off
and the flow read the same files.

.. list-table::
   :header-rows: 1

   * - File
     - Change
   * - Liberty (45 files, from ``build/kit/lib``)
     - 30 ``xp33`` cells removed in each Vt, and all 33 cells of the SLVT sequential library (flops,
       scan flops, latches and clock gates), which is left with no cells
   * - ``setRC.tcl``
     - capacitance of M1 to M7 and of both ``set_wire_rc`` averages times 1.15, resistance unchanged
   * - ``rcx_patterns.rules``
     - coupling and fringe columns of every Metal 1 to 7 table times 1.15, with the ``RESOVER`` tables
       and Metal 8 to 10 unchanged
   * - ``banned_cells.txt``
     - the 123 banned cell names, which the ECO checks the layout against

``scripts/kit_update_check.py`` finds the banned cells in the kit's own Liberty by the two rules and
holds the derived files to them: no banned cell left, every allowed cell kept as it was, M1 to M7 at
1.15 times the kit's capacitance in both the layer RC and the rules, and everything else, M8 and M9
included, unchanged. ``make kit-update`` runs it after the derivation, and each ECO stage runs it
again before it starts, so a damaged kit stops the ECO.

Cells are removed from the Liberty rather than marked ``dont_use``, so a banned instance has no timing
model at all and cannot pass sign-off unnoticed. The flow already bars every ``xp`` cell and every
sequential cell outside LVT, so the first sign-off holds no banned cell. At both levels the cell ban
is therefore a check, and the capacitance is what needs repair. For example, M3 goes from 0.1540 to
0.1770 fF/um and M5 from 0.1716 to 0.1973 fF/um.

For the wire load we keep setup margin from the first placement. If about a third of a stage's 780 ps
is wire and load, 15% more capacitance adds about 40 ps (estimate). On the trial pipe's global route
the updated RC moved setup at SS from -57.3 to -92.2 ps, about 35 ps, as expected.

ECO stage
~~~~~~~~~

``flow/eco.tcl`` works on ``build/LEVEL/6_final.odb`` and writes ``build/LEVEL/eco``. That folder links
the flow's scripts and constraints and gives them the updated kit under the names they expect
(``build/kit`` and ``FLOW_HOME``), so ``flow/load.tcl`` and ``flow/abstract.tcl`` run unchanged on the
updated kit. At the top, ``build/ibc_pipe`` in that folder is the pipe's own ECO folder, so the top
reads the pipe's updated views. The stage runs these steps:

#. Record the die and core area, the place and orientation of every macro, every pin shape and every
   net's connections.
#. Replace any banned instance by the smallest allowed cell of the same function and Vt, or an SLVT
   register by its LVT twin.
#. Extract the start database with the updated rules and time it. Extraction runs in a session of its
   own, because it rewrites the wires that it measures.
#. Check the registers on port paths against the port-skew window (5% of the period either side of
   the registers' mean clock arrival, less 5 ps) at every corner, in a session of its own
   (``flow/eco_port_skew.tcl``). A register outside it has its clock pin moved to the output of the
   nearest buffer of its own ungated branch, at most 10 um away, whose registers arrive inside it.
   The pin is laid by the ECO's own route.
#. Remove the fill, start an incremental global route, and run ``repair_design`` and setup repair with
   the flow's margins. Setup repair swaps Vt, sizes, swaps pins, clones and splits loads. It neither
   removes buffers nor rebuffers a net, since rebuffering builds its trees from global routes that a
   routed database no longer has for every pin.
#. Give every resized cell that no longer fits where it stands its start size back, repair setup again
   by Vt swaps alone, and repair hold.
#. Legalize with every cell of the start locked, so that only new cells move.
#. Destroy the wires of every net whose connections changed or whose cells moved or changed their pin
   shapes (a Vt swap keeps them), finish the incremental global route and run the detailed router. Any
   marker stops the stage.
#. Fill, connect supplies, and check that outline, macros and pins are as recorded, that no banned cell
   is left and that SLVT stays within 35% of the cells. Any miss stops the stage.
#. Write the database, DEF, netlist and parasitics (updated rules).
#. Swap Vt for setup and hold on the ECO's own extraction, one session a pass, until a pass swaps
   nothing, then check the port registers again in a fresh session. A clock pin moved there has its
   two nets routed again in that session, and the round is repeated, at most three times.
#. Write the instance changes against the start, one row an instance with any reconnected pins, in
   ``changes.tsv`` (``flow/eco_changes.tcl``, in a session of its own after every pass), and stream
   the GDS.

``make kit-update`` derives the kit. ``make ibc_pipe-eco``, ``make eco-views`` (the pipe's LEF and
Liberty at three corners, from its ECO database) and ``make ibc_top-eco`` run the stages in that order.
``make eco-changes`` writes each level's instance changes from its ``changes.tsv`` into
``runs/eco_changes_LEVEL.txt``, with the instances added, removed, swapped (with start and final
master), moved and reconnected, for the hand-off. ``make handoff-updated`` then writes the views of both levels from
their ECO databases in the same way as ``make eco-views`` does for the pipe, and collects them with the
GDS, netlist, parasitics and change report (see *Rhodolite-IBC integration notes*, Hand-off views).

``signoff/ibc_pipe_eco.toml`` and ``signoff/ibc_top_eco.toml`` include the same locked limits as the
first sign-off, and the top's also includes the same bump feed points. Their corners take their
Liberty and extraction rules from ``build/kit_update``, and their ``[frozen]`` table compares the ECO
layout with the first sign-off's database: ports, pins and their order, the outline, the placement
of every cell of the start (macros and pipes included), the clock tree and the logic, in which only
sizes, Vt, buffers and pin swaps may differ. Their own goals are ``cells_moved`` and
``cells_removed`` of at most 0.

Verification
------------

A Python reference model comes before the RTL, and the self-checking top-level testbench compares every
sample beat and flag record with it. The runs and what each covers are listed in *Rhodolite-IBC design
review*. The sustained workload (``+test=workload``) prints ``FIGURE ctu_cycles``, and the conflict-free
run (``+test=latency``) prints ``FIGURE cmd_latency``. That workload is 4:4:4 pictures with all four pipes
busy two CTUs apart, IBC CUs from 8x8 to 32x32 with residual on every unit, three quarters of them with
vectors drawn uniformly from the legal part of the window and a quarter marked for the prefetch
stream. The line-memory laps and the write-back, forwarding and gather interlock are model-checked in
Murphi (``make model``) before their RTL is written. The window model runs P5 to P7 as a fixed delay,
so it does not cover the 4:4:4 direct path. That path is covered by the bench's latency run with its
forwarding sweep and by the workload.

The built top holds pipes of 8 lanes, where the scaling halves the cycle figures. So that the latency
limit is also held at 16 lanes, ``make bench-lanes16`` builds the bench with a standalone 16-lane pipe
(define ``IBC_TB_PIPE16``) and runs ``+test=lanes16_latency``, which fails when a command takes more
than 12 cycles to its first sample, and ``+test=lanes16_format``. The sign-off builds leave that pipe
out, because they replace ``ibc_pipe`` by netlists and mutants that take no parameter, so these two runs
are a CI step of their own.

On commit 3a00eb3 the bench passes at both levels in signoff's bench check, line coverage at the top
is 99.73% and branch coverage 99.21%. On commit 0a21523 the mutant check alone
(``signoff run --only mutants``) catches 27 of 30 mutants and 16 of 20 on control logic at the top
(run ``mutants_survivors_top``), and 28 of 30 and 14 of 20 at the pipe (run
``mutants_survivors_pipe``), where control logic sits exactly at its bar. We looked for a test that
follows the interface for each survivor and found none, for the reasons below. Each reason comes
from reading the RTL and from the bench's twelve runs repeated with the mutant on. Where a formal run
backs it, that run was made in a scratch folder and is not part of the project, so the reasons are
arguments and the survivors stay open.

.. list-table::
   :header-rows: 1

   * - Level, number
     - Mutation
     - Why no test of the interface sees it
   * - Top 18
     - Flag merge: ``!found`` stuck at 1
     - Only the order of records across pipes changes, which the interface leaves free, and a record
       is still taken in every cycle that any pipe offers one
   * - Top 19
     - Pipe 0's ``busy`` takes ``cmd_ready`` inverted
     - Not studied. ``busy`` reaches the outputs only through STATUS, after the AHB crossing
   * - Top 23
     - Write combining: ``half`` stuck at 1 in a quarter write
     - It adds a write of a pair's first beat that its second beat overwrites in the next cycle, and
       an entry is forwarded or written to a bank only when complete
   * - Top 99, 100
     - Scoreboard entry 2: bit 1 of its count stuck at 0, ``luma_hit`` stuck at 0
     - Entry 2 is never allocated at 8 lanes. An entry is held for at most 7 cycles and finished
       pairs come at least 3 and then 4 cycles apart, so entry 0 is free before a third pair
       arrives. A probe counted no use of entry 2 in the twelve runs or in dense dependent cases
   * - Top 101
     - Gather plan: ``hold`` stuck at 0 where ``claim_pass`` advances
     - The register it lets through on a hold already holds the same value whenever it is used
   * - Top 107, pipe 107
     - Scoreboard ``chroma_hit`` stuck at 1 (top); write-combining backlog stuck at 0 (pipe)
     - The first only makes a 4:4:4 item wait longer: 18 cycles against 17 right behind (limit 24
       raw), 342 against 341 scaled cycles for the worst CTU (limit 384). The second changes
       nothing, since the buffer never holds two complete entries at once
   * - Pipe 11, 30
     - Write combining: bits of the next-entry count stuck at 0
     - Number 11 picks an entry that is never complete when it is read. Number 30 forces some
       write-backs earlier: 18 cycles against 17 right behind, worst CTU 337 against 341
   * - Pipe 102, 106, 109
     - Reconstruction: a sample group's bytes also written on a unit's first beat
     - The second beat rewrites those bytes before the unit is offered, so ``smp_data`` differs
       only while ``smp_valid`` is low
   * - Pipe 105
     - Plan: ``pending_late`` stuck at 1
     - Write-backs go ahead of a new item: order and data are unchanged, latency right behind 18
       cycles against 17, worst CTU 342 against 341
   * - Pipe 114
     - Plan: the last lane slot left out of ``lane_free``
     - At 8 lanes that slot is valid only together with the two slots before it, which are checked.
       At 16 lanes the term is needed, and the 16-lane runs sit outside the sign-off's mutant check

Yosys's read_slang lost every byte after the first when a blocking assignment in a loop had a
variable index on its left-hand side, so the sample assembly in reconstruction uses constant
destination indices (commit b9a4d20), and the bench is run on the RTL as Yosys reads it too.

RTL freeze and outlines
-----------------------

The RTL is frozen from commit b63b4f1. Its last changes before the freeze were the ones that the
first full pass called for: the pipe's P8 residual register (bebf30d), ungated input queue entries as
port registers (92d1e0b), and the top's bus registers and tracker edge stage (bb46eb1 to b008490). From
the freeze on, an RTL change cites the report, review finding or failing test that needs it, and CI
runs the bench's coverage (90% of lines and of branches at least) at both levels. Two changes have
been made since: the bus registers take their data in every cycle (561a055), because their valid's
fan-out to every data flop's enable was the top's only placed path under -30 ps (-248.8 ps from
``cmd_valid``). A second change keeps a copy of each intake buffer's occupancy in the bus register,
and the ready reads that copy instead of the buffer's next state. The buffer's next state depends on
the beat held in the bus register in the same cycle, so the ready's path crossed the pipe row there and
back, and it was the top's worst placed path wherever its flops stood (-758.7 ps beside the pins, run
``top_second_pass_place``; -252.4 ps halfway into a channel, run ``top_variant_place``). The readies are the same in every
cycle, so the bench's figures do not change.

At the freeze the pipe's outline became a goal of its own, at most 24,100 um\ :sup:`2`: the
7,033 um\ :sup:`2` of cells that the third pass placed, at 47% of the area beside the banks. The core
is now fixed at 108.0 x 216.54 um (die 110.16 x 218.70 um, 24,092 um\ :sup:`2`), where it was
107.136 x 214.38 um. The fourth pass placed 7,097 um\ :sup:`2` of cells there, 47.4% of the
14,959 um\ :sup:`2` that the banks leave free, and holds 7,625 um\ :sup:`2` (51.0%) after the tree and
repair (run ``pipe_fourth_pass``). In the third pass the tree and repair had taken it from 48.4% to
53.9%, mostly with 5,859 hold buffers: 2,311 of them at a scan input and 1,905 more in chains of
them, and 196 at the banks. The fourth pass clocks the banks ahead of their registers, regroups the
scan chains by clock leaf and mends the last hold misses with the kit's delay cells (see *Clocks,
modes and resets* and *Scan and clock gating*), and needs 1,323 delay cells for hold.
The top's die was 526.608 x 263.520 um in its third pass, set from its own cell area with the
strip at 38% (see *Top placement on the reworked RTL, and the strip's height*). Around the fixed
pipe it is 530.064 um wide, and the strip's height follows the horizontal tracks that the buses
along the row need: 50.76 um at 30% from the fourth pass on, and 66.96 um at 22.5% (die 292.140 um
tall, 154,853 um\ :sup:`2`) from the seventh, whose global route asks for 60% of the M4 and 49% of the
M6 tracks in the strip's middle third, against 76% and 76% at 30%, where the fifth pass's route
left its markers (run ``top_seventh_pass_trials``).

Measured results
----------------

Cycle figures are scaled by 8/16, with the raw cycles beside them. Cell counts are the synthesis
totals, macros included.

.. list-table::
   :header-rows: 1

   * - Item
     - Target
     - Measured
     - Run or commit
   * - Cells as placed, whole block
     - about 119,000 (estimate)
     - 192,055 at both levels, fill excluded (the top's 69,456 and four pipes)
     - ``signoff_second_pass``
   * - ``ibc_pipe`` cells at synthesis
     - 26,000 (estimate)
     - 40,560
     - commit 6d82545 (``pipe_fifth_pass``)
   * - ``ibc_pipe`` outline and utilization
     - about 100 x 200 um, 47%
     - die 109.296 x 216.54 um, 49.1% after placement, 54.5% after the clock tree (first pass); die
       110.16 x 218.70 um, 47.4% after placement, 51.0% after the tree and repair (fourth pass);
       47.8% after placement, 51.4% at global route (fifth pass)
     - ``pipe_first_pass``, ``pipe_fourth_pass``, ``pipe_fifth_pass``
   * - ``ibc_top`` own cells at synthesis
     - 15,000 (estimate)
     - 39,436, macros included, 12,502 flops
     - commit 561a055
   * - ``ibc_top`` outline
     - about 440 x 245 um
     - 526.608 x 263.520 um, channels 10.8 um
     - ``top_placement_bus_registers``
   * - Setup WNS, ``func``, SS, ``ibc_pipe``
     - 0 or more
     - -29.5 ps after placement (ideal clocks), +0.1 ps after the tree, -28.9 ps at global route,
       -88.6 ps in the sign-off run on the partly routed pipe. Third pass (scan-enable tree, setup
       margin 20 ps, ten router iterations): +4.5 ps after the tree, -15.5 ps at global route,
       -63.7 ps in its sign-off run. Fourth pass (capacitance estimate x1.14, repair at global
       route): -0.3 ps after the tree, +7.5 ps at global route, -2.1 ps routed and in its sign-off run.
       After the routed repair: +7.0 ps in its sign-off run. Fifth pass (RTL of commit 6d82545):
       +17.3 ps after the tree, +10.5 ps at global route, -30.3 ps routed before its repair,
       +7.6 ps after the routed repair and in its sign-off run
     - ``pipe_first_pass``, ``signoff_first_pass``, ``pipe_third_pass``, ``pipe_fourth_pass``,
       ``signoff_pipe_repair``, ``pipe_fifth_pass``, ``signoff_pipe_fifth_pass``
   * - Setup WNS, ``func``, SS, ``ibc_top``
     - 0 or more
     - -216.3 ps after placement (ideal clocks), -116.7 ps after the tree (estimate, trial pipe views);
       on the routed pipe's views -202.2 ps after the tree, -239.9 ps in the sign-off run after one
       router iteration; the placement variant -98.7 ps after the tree. Third pass, on the intake's
       occupancy copies: -35.5 ps after placement, -17.1 ps after the tree, -253.9 ps in the sign-off
       run after one router iteration. Eighth pass, on the fifth-pass pipe's views: +6.2 ps at global
       route, -86.6 ps routed before its repair (pipe 0's prefetch ``spare_valid``, clocked late)
     - ``top_placement_bus_registers``, ``top_first_pass``, ``top_second_pass``,
       ``signoff_second_pass``, ``top_third_pass``, ``signoff_third_pass``,
       ``top_eighth_pass_route``
   * - Global-route overflow, ``ibc_top``
     - 0
     - 2,105 in the placement stage's route, 4,295 after the tree with the clock nets' rules off
       (first pass), 1,842 (second pass), 3,994 (placement variant), 2,833 (third pass, 2,164 of it
       on M6 over the middle pipes); 0 in the eighth pass, whose detailed route left 75 markers
     - ``top_placement_bus_registers``, ``top_first_pass``, ``top_second_pass``, ``top_third_pass``,
       ``top_eighth_pass_route``
   * - Clock-pin slew at registers and macros, typical
     - 60 ps at most
     - pipe 40.4 ps, top 239.6 ps (second pass), 242.2 ps (third pass) (sign-off runs); pipe's
       fourth pass 98.5 ps at 2 pins, 33.8 ps after the routed repair; pipe's fifth pass 45.7 ps
     - ``signoff_first_pass``, ``signoff_second_pass``, ``signoff_third_pass``,
       ``signoff_pipe_repair``, ``signoff_pipe_fifth_pass``
   * - Hold WNS, FF, both levels
     - 0 or more
     - pipe -8.6 ps, top -78.1 ps, both on scan links (sign-off runs); flat -78.1 ps. Third pass of
       the top: -111.2 ps on the inputs of the registers beside the north pins; flat -123.6 ps.
       Pipe's fourth pass: -1.7 ps at FF (6 endpoints), +1.1 ps after the routed repair. Pipe's
       fifth pass: -2.3 ps routed, +1.6 ps after the routed repair
     - ``signoff_first_pass``, ``signoff_second_pass``, ``signoff_third_pass``,
       ``signoff_pipe_repair``, ``pipe_fifth_pass``, ``signoff_pipe_fifth_pass``
   * - ``FIGURE ctu_cycles`` (``workload``)
     - 384 at most
     - 341 (681 raw)
     - commit 3a00eb3
   * - Worst CTU, every reference straddles (``straddle``)
     - 384 at most
     - 320 (640 raw)
     - commit 3a00eb3
   * - Worst CTU beside a pipe on 64x64 CUs (``busy_pipe``)
     - pipes 1 to 3: 384 at most
     - pipes 1 to 3: 309, busy pipe 0: 293
     - commit 3a00eb3
   * - ``FIGURE cmd_latency`` (``latency``)
     - 12 at most
     - 9 (17 raw)
     - commit b008490
   * - Every unit prefetched (``prefetch_all``)
     - about 1,024 cycles a CTU (estimate)
     - 0.719 items a cycle, worst CTU 334 (668 raw)
     - commit 3a00eb3
   * - Coverage, lines and branches
     - 90% at least
     - top 99.75% and 99.28%, pipe 100% and 100%
     - CI trial on commit 4f5e46b
   * - Mutants caught, all and control
     - 85% and 70% at least
     - top 90% and 85%, pipe 93.3% and 70%
     - CI trial on commit 4f5e46b
   * - SLVT share
     - 35% at most
     - ``ibc_pipe`` 6.1% routed, ``ibc_top`` 2.9% routed
     - ``signoff_first_pass``, ``top_second_pass``
   * - Longest scan chain
     - 800 at most
     - ``ibc_pipe`` 702, ``ibc_top`` 778; every chain shifts through at both levels
     - ``signoff_first_pass``, ``signoff_second_pass``
   * - Routing, DRC and LVS, pipe
     - sign-off
     - first pass 1,454 router markers, 8 DRC markers, 121 shorts (four router iterations); third
       pass 10 router markers, DRC clean, 1 short (ten iterations)
     - ``signoff_first_pass``, ``pipe_third_pass``
   * - Setup and hold after routing, pipe
     - 0
     - first pass -88.6 ps at SS, -8.6 ps at FF; third pass -63.7 ps at SS, -6.7 ps at FF
     - ``signoff_first_pass``, ``pipe_third_pass``
   * - Power, pipe at TT
     - none set
     - 76.3 mW, 60.1 mW of it in the banks (estimate, typical-only SRAM view)
     - ``signoff_first_pass``
   * - Routing, DRC and LVS, top
     - sign-off
     - second pass 81,376 router markers, 18,515 DRC markers, 2,207 shorts; third pass 125,735,
       19,082 and 1,980 (one router iteration each)
     - ``signoff_second_pass``, ``signoff_third_pass``
   * - Static IR drop, pipe and top
     - 0.6% and 2.4%
     - pipe VDD passes, VSS 0.95% (0.94% on the third pass); top VDD 3.97%, VSS 9.37% (second pass), VSS 12.07% in the strip's
       top row (third pass, with an M6 pair over the north band)
     - ``signoff_first_pass``, ``signoff_second_pass``, ``signoff_third_pass``
   * - Power, whole block at TT
     - none set
     - 345.3 mW, 317.4 mW of it in the pipes and line memories (typical-only SRAM views)
     - ``signoff_second_pass``
   * - Flat timing, both levels' final netlists
     - 0 or more
     - second pass func: setup -260.3 ps at SS, hold -78.1 ps at FF; shift: setup -2,692.9 ps at SS.
       Third pass (scan-enable tree at the top): func setup -583.6 ps at SS, hold -123.6 ps at FF;
       shift setup +3,012.9 ps at SS, hold -118.9 ps at FF
     - ``signoff_second_pass``, ``top_third_pass``
   * - Banned instances after the ECO, each level
     - 0
     - not measured, the ECO has not run
     -
