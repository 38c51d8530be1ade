Rhodolite-IBC interface
=======================

Rhodolite-IBC rebuilds the samples of intra block copy (IBC) and externally predicted coding units of
an HEVC screen-content picture. Four pipes (``ibc_pipe``, instances ``u_pipe0`` to ``u_pipe3``) each
rebuild the CTU rows ``y`` with ``y mod 4`` equal to the pipe number. The top (``ibc_top``) steers
commands and prefetched references to the pipes, carries four residual lanes in and four sample lanes
out, turns the pipes' per-unit records into boundary-strength inputs for deblocking, and holds the
configuration registers behind a 32-bit AHB-Lite port.

This page is the reference for everything seen at the ports and the registers. A unit is one 4x4 luma
block with its chroma (4x4 Cb and Cr in 4:4:4, 2x2 in 4:2:0). A pair is the two units of one 8x4
region (unit columns ``2n`` and ``2n+1`` of one unit row). A CTU is 64x64 luma samples.

Conventions
-----------

Every stream uses valid and ready. A beat transfers in a cycle of ``clk`` in which both are high. A
sender never lowers valid, and never changes data, until its beat has transferred, and valid never
depends on ready. Readies of the block leave registers. ``LANES`` sets the luma lanes inside a pipe
(8 or 16, so that a pair takes a whole number of lane cycles) and changes no port. The build uses
``LANES = 8``, the value whose pipe comes nearest the planned cell count.

Field positions are given as ``[msb:lsb]``. Signed fields are two's complement. Samples are 8-bit
unsigned. In every packed array of samples or residuals, element ``i`` occupies the bits
``[w*i + w-1 : w*i]`` and elements are in raster order (row by row, left to right).

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 943 ps (1.06 GHz)
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``hclk``
     - in
     - 1
     -
     - AHB clock, 2.5 ns, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - async
     - AHB reset, active low
   * - ``cmd_valid``
     - in
     - 1
     - clk
     - A command is offered
   * - ``cmd_data``
     - in
     - 96
     - clk
     - Command, see Commands
   * - ``cmd_ready``
     - out
     - 4
     - clk
     - Bit ``k``: pipe ``k`` accepts a command now
   * - ``res_valid``
     - in
     - 4
     - clk
     - Bit ``k``: residual lane ``k`` offers a unit
   * - ``res_ready``
     - out
     - 4
     - clk
     - Bit ``k``: lane ``k`` accepts
   * - ``res_data``
     - in
     - 1728
     - clk
     - Lane ``k`` in ``[432k+431:432k]``, see Residuals
   * - ``pf_valid``
     - in
     - 1
     - clk
     - A prefetch item is offered
   * - ``pf_data``
     - in
     - 535
     - clk
     - Prefetch item, see Prefetch items
   * - ``pf_ready``
     - out
     - 4
     - clk
     - Bit ``k``: pipe ``k`` accepts a prefetch item now
   * - ``smp_valid``
     - out
     - 4
     - clk
     - Bit ``k``: sample lane ``k`` offers a unit
   * - ``smp_ready``
     - in
     - 4
     - clk
     - Bit ``k``: the receiver of lane ``k`` accepts
   * - ``smp_data``
     - out
     - 1536
     - clk
     - Lane ``k`` in ``[384k+383:384k]``, see Samples
   * - ``smp_tag``
     - out
     - 104
     - clk
     - Lane ``k`` in ``[26k+25:26k]``, see Samples
   * - ``flg_valid``
     - out
     - 1
     - clk
     - A flag record is offered
   * - ``flg_ready``
     - in
     - 1
     - clk
     - The receiver accepts
   * - ``flg_data``
     - out
     - 46
     - clk
     - Flag record, see Flag records
   * - ``ahb_hsel``, ``ahb_haddr[31:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``,
       ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     -
     - hclk
     - AHB-Lite subordinate inputs
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``
     - out
     -
     - hclk
     - AHB-Lite subordinate outputs
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable (mode ``shift`` when 1)
   * - ``scan_in``
     - in
     - 65
     - clk, hclk (bit 63)
     - Chain inputs: pipe ``k`` chains in ``[12k+11:12k]``, the top's own in ``[64:48]``
   * - ``scan_out``
     - out
     - 65
     - clk, hclk (bit 63)
     - Chain outputs, same order

In mode ``func``, ``clk`` and ``hclk`` may each run slower than their rated period, in any ratio to each
other. ``hclk`` may stop while no AHB transfer is in progress.

In mode ``shift``, ``clk`` carries ``scan_clk`` and ``hclk`` carries ``scan_hclk``, both 10 ns from one
tester clock. Chain 63 holds the ``hclk`` flops and shifts on ``scan_hclk``, and every other chain shifts
on ``scan_clk``. Scan chains are stitched after synthesis, so in the RTL ``scan_in`` is unused and
``scan_out`` is driven low.

Pipe ports
----------

Each pipe has the same interfaces as the top with one lane each, and takes its configuration from
the top on ``cfg_*``. Its reset is already synchronized to ``clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - Core clock and synchronized core reset (active low, synchronous)
   * - ``cmd_valid``, ``cmd_ready``, ``cmd_data[95:0]``
     -
     -
     - Commands for this pipe, same format as the top
   * - ``res_valid``, ``res_ready``, ``res_data[431:0]``
     -
     -
     - Residual lane
   * - ``pf_valid``, ``pf_ready``, ``pf_data[534:0]``
     -
     -
     - Prefetch items for this pipe
   * - ``smp_valid``, ``smp_ready``, ``smp_data[383:0]``, ``smp_tag[25:0]``
     -
     -
     - Sample lane
   * - ``flg_valid``, ``flg_ready``, ``flg_data[58:0]``
     -
     -
     - One unit record for each rebuilt unit, see Unit records
   * - ``cfg_pic_width[10:0]``, ``cfg_pic_height[10:0]``
     - in
     -
     - Picture size in units of 8 luma samples, from the register PIC_SIZE
   * - ``busy``
     - out
     - 1
     - The pipe holds a command, or a unit whose sample beat, unit record or window write-back is not
       done. It rises in the cycle after a command transfers and falls in the cycle after the last of
       these
   * - ``scan_en``, ``scan_in[11:0]``, ``scan_out[11:0]``
     -
     -
     - Scan

Commands
--------

A command describes one coding unit (CU) of 8x8 to 64x64 luma samples. The top sends it to pipe
``ctu_y mod 4``. A command transfers when ``cmd_valid`` and ``cmd_ready[ctu_y mod 4]`` are both
high. The upstream should offer a command only to a pipe whose ready is high, so that a busy pipe
does not hold the others back.

The top takes each shared bus (commands and prefetch items) into an input register and hands the
beat to its pipe's two-entry buffer in the next cycle. A pipe's ready counts the beat in that
register, so it is high only while the buffer will have room for it. Beats to different pipes can
transfer in every cycle, but one pipe takes at most two beats in any three consecutive cycles, even
when it drains its buffer at full rate.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - ``[1:0]``
     - ``pic``
     - Picture number, modulo 4
   * - ``[8:2]``
     - ``ctu_x``
     - CTU column
   * - ``[15:9]``
     - ``ctu_y``
     - CTU row
   * - ``[18:16]``
     - ``cu_x``
     - CU column inside the CTU, in units of 8 luma samples
   * - ``[21:19]``
     - ``cu_y``
     - CU row inside the CTU, in units of 8 luma samples
   * - ``[23:22]``
     - ``cu_size``
     - CU size ``8 << cu_size`` (8, 16, 32, 64)
   * - ``[24]``
     - ``chroma_420``
     - 1 for 4:2:0, 0 for 4:4:4
   * - ``[25]``
     - ``intra``
     - The CU is not IBC (intra or palette): its prediction comes whole from the prefetch stream
   * - ``[26]``
     - ``bypass``
     - The CU uses transquant bypass
   * - ``[29:27]``
     - ``part``
     - Partition into prediction blocks (PB0, PB1), see below
   * - ``[45:30]``
     - ``mv0_x``
     - PB0 vector, x, signed, whole luma samples
   * - ``[61:46]``
     - ``mv0_y``
     - PB0 vector, y
   * - ``[77:62]``
     - ``mv1_x``
     - PB1 vector, x
   * - ``[93:78]``
     - ``mv1_y``
     - PB1 vector, y
   * - ``[94]``
     - ``pf0``
     - PB0 is marked: its reference comes from the prefetch stream where it lies outside the window
   * - ``[95]``
     - ``pf1``
     - PB1 is marked

The partition gives each unit of the CU to PB0 or PB1. With ``S`` the CU size in units (2 to 16) and
``(u, v)`` a unit's column and row inside the CU, a unit belongs to PB1 when:

.. list-table::
   :header-rows: 1

   * - ``part``
     - HEVC mode
     - Unit in PB1 when
   * - 0
     - 2Nx2N
     - never
   * - 1
     - 2NxN
     - ``v >= S/2``
   * - 2
     - Nx2N
     - ``u >= S/2``
   * - 3
     - 2NxnU
     - ``v >= S/4``
   * - 4
     - 2NxnD
     - ``v >= 3S/4``
   * - 5
     - nLx2N
     - ``u >= S/4``
   * - 6
     - nRx2N
     - ``u >= 3S/4``
   * - 7
     - reserved
     - never

Modes 3 to 6 with an 8x8 CU are reserved and act as mode 0. Vectors of an ``intra`` CU are ignored.
Within a pipe, CUs arrive in decoding order: CTUs left to right along the row, CUs in z-order inside
a CTU, and every CTU is covered exactly by its CUs inside the picture. Every CU of one picture has the
same ``chroma_420``. CTUs of a picture's right and bottom edge hold only the CUs inside the picture.

Unit order
----------

Inside a CU the units are rebuilt and delivered in z-order (Morton order of the unit column and row).
The two units of a pair are always consecutive in this order. Residuals, prefetch items, samples and
unit records of a pipe all follow this order, CU after CU.

Residuals
---------

Every unit takes exactly one residual beat on its pipe's lane, zero where nothing is coded. A beat
holds 48 residuals of 9 bits, signed: elements 0 to 15 are Y (4x4), 16 to 31 Cb and 32 to 47 Cr. In
4:2:0, Cb is elements 16 to 19 (2x2) and Cr 20 to 23, and elements 24 to 47 are ignored.

Prefetch items
--------------

Every unit of a marked PB, and every unit of an ``intra`` CU, takes exactly one prefetch item on the
shared prefetch bus. An item transfers when ``pf_valid`` and ``pf_ready[ctu_y mod 4]`` are high.
The bus carries one item a cycle for all four pipes together, and one pipe takes at most two items in
any three consecutive cycles (see Commands).

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - ``[127:0]``
     - ``luma``
     - 16 Y samples, 4x4, at the unit's luma reference position
   * - ``[327:128]``
     - ``cb``
     - 25 Cb samples, 5x5 (4:2:0), or 16 Cb samples, 4x4, in ``[255:128]`` (4:4:4)
   * - ``[527:328]``
     - ``cr``
     - 25 Cr samples, 5x5 (4:2:0), or 16 Cr samples, 4x4, in ``[455:328]`` (4:4:4)
   * - ``[534:528]``
     - ``ctu_y``
     - CTU row of the unit, which steers the item

In 4:2:0 the 5x5 chroma block starts one chroma sample left of and above the unit's chroma reference
position (see Prediction), so it holds the margin of the half-sample filter. For an ``intra`` unit the
item holds the prediction itself, placed as for a zero vector: luma in ``luma``, and in 4:2:0 the
2x2 chroma at rows and columns 1 and 2 of each 5x5 block.

For a marked IBC unit, only samples outside the window (defined under Window) are taken from the
item. Samples inside the window are taken from the window, so the item may hold anything there. This
lets a reference straddle the window edge while its samples inside the window were rebuilt only
cycles before.

Samples
-------

A sample beat holds the rebuilt unit: bytes 0 to 15 Y, 16 to 31 Cb, 32 to 47 Cr, or in 4:2:0 bytes
16 to 19 Cb (2x2), 20 to 23 Cr and zero in bytes 24 to 47. The tag is:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[3:0]``
     - ``unit_x``, unit column in the CTU
   * - ``[7:4]``
     - ``unit_y``, unit row in the CTU
   * - ``[14:8]``
     - ``ctu_x``
   * - ``[21:15]``
     - ``ctu_y``
   * - ``[23:22]``
     - ``pic``
   * - ``[24]``
     - ``chroma_420``
   * - ``[25]``
     - ``bypass``

Unit records
------------

A pipe delivers one record for each unit, in unit order, on ``flg_*``. The top takes them for the
filter tracker.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[3:0]``
     - ``unit_x``
   * - ``[7:4]``
     - ``unit_y``
   * - ``[14:8]``
     - ``ctu_x``
   * - ``[21:15]``
     - ``ctu_y``
   * - ``[23:22]``
     - ``pic``
   * - ``[24]``
     - ``intra``
   * - ``[25]``
     - ``bypass``
   * - ``[41:26]``
     - ``mv_x``, the unit's vector (0 for intra)
   * - ``[57:42]``
     - ``mv_y``
   * - ``[58]``
     - ``illegal``, the reference fails the legality rule

Flag records
------------

The top delivers one record for each 8x8 region inside the picture on ``flg_*``. Records of one pipe come in
unit order (the region's four units are consecutive in z-order). Records of different pipes are
interleaved in any order, and the CTU fields tell them apart.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - ``[19:0]``
     - ``seg``
     - Four edge segments of 5 bits, segment ``s`` in ``[5s+4:5s]``
   * - ``[23:20]``
     - ``illegal``
     - The region's four units in z-order (bit 20 top left)
   * - ``[26:24]``
     - ``region_x``
     - Region column in the CTU, in units of 8 samples
   * - ``[29:27]``
     - ``region_y``
     - Region row in the CTU
   * - ``[36:30]``
     - ``ctu_x``
     -
   * - ``[43:37]``
     - ``ctu_y``
     -
   * - ``[45:44]``
     - ``pic``
     -

Segments 0 and 1 are the upper and lower four rows of the region's left edge, and segments 2 and 3
the left and right four columns of its top edge. For each, side Q is the unit inside the region next
to the segment and side P is the unit across the edge. A segment's bits are:

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
   * - 0
     - ``bypass_q``
     - Q uses bypass
   * - 1
     - ``bypass_p``
     - P uses bypass
   * - 2
     - ``mv_differs``
     - Both sides are IBC and their vectors differ (being whole samples, any difference is at least one)
   * - 3
     - ``intra``
     - Either side is intra
   * - 4
     - ``valid``
     - The edge lies inside the picture (0 on the picture's left and top edges, other bits then 0)

These are inputs to the boundary-strength decision. Transform edges and coded-block flags reach the
deblocking stage from the residual path, so the strength itself is decided there.

Window and prediction
---------------------

Each pipe holds the current CTU and the one to its left, unfiltered, in twelve 256x64 banks. The window
is the picture seen modulo 128 columns and 64 rows: a luma sample at picture position ``(X, Y)`` is held
at window column ``X mod 128`` and row ``Y mod 64``. For a command at CTU ``(cx, cy)``, a luma position
is inside the window when ``64*(cx-1) <= X <= 64*cx+63`` and ``64*cy <= Y <= 64*cy+63``, taken as
signed numbers. A chroma position in 4:2:0 is inside when ``32*(cx-1) <= X <= 32*cx+31`` and
``32*cy <= Y <= 32*cy+31``.

Bank mapping (visible only through flagged references and reset behaviour):

.. list-table::
   :header-rows: 1

   * - Plane
     - Bank
     - Address
     - Byte in word
   * - Y (both formats)
     - Y bank ``Y mod 4``
     - ``16*((Y mod 64) div 4) + (X mod 128) div 8``
     - ``X mod 8``
   * - Cb, Cr in 4:4:4
     - Cb or Cr bank ``Y mod 4``
     - as Y
     - as Y
   * - Cb, Cr in 4:2:0
     - chroma bank ``Y mod 8`` (0 to 3 are the Cb banks, 4 to 7 the Cr banks)
     - ``16*((Y mod 32) div 8) + (X mod 64) div 4``
     - Cb ``X mod 4``, Cr ``4 + X mod 4``

A unit at luma position ``(x0, y0)`` with vector ``(mx, my)`` predicts luma sample ``(i, j)`` (row, column)
from the reference sample ``(x0+mx+j, y0+my+i)``. In 4:4:4 Cb and Cr use the same positions. In 4:2:0
the chroma reference position is ``rx = x0/2 + floor(mx/2)``, ``ry = y0/2 + floor(my/2)``, the phases are
``fx = mx mod 2`` and ``fy = my mod 2``, and a 5x5 block ``G(a, b)`` (``a``, ``b`` from 0 to 4) is taken
at chroma positions ``(rx-1+b, ry-1+a)``. With the half-sample taps ``(-4, 36, 36, -4)`` and
``H(a, j) = -4 G(a,j) + 36 G(a,j+1) + 36 G(a,j+2) - 4 G(a,j+3)``, the chroma prediction ``(i, j)`` for
``i, j`` in 0 and 1 is:

.. list-table::
   :header-rows: 1

   * - ``fx``
     - ``fy``
     - Prediction
   * - 0
     - 0
     - ``G(i+1, j+1)``
   * - 1
     - 0
     - ``clip((H(i+1, j) + 32) >> 6)``
   * - 0
     - 1
     - ``clip((-4 G(i,j+1) + 36 G(i+1,j+1) + 36 G(i+2,j+1) - 4 G(i+3,j+1) + 32) >> 6)``
   * - 1
     - 1
     - ``clip((((-4 H(i,j) + 36 H(i+1,j) + 36 H(i+2,j) - 4 H(i+3,j)) >> 6) + 32) >> 6)``

Shifts are arithmetic and ``clip`` limits to 0 to 255. Each reference sample is read from the window,
except for a sample of a marked unit that lies outside the window, which is read from the prefetch item,
and every sample of an ``intra`` unit, which is read from the item. A reference read from the window
returns the window as it would be if every earlier pair of the pipe, in unit order, had already been
written back. The pair being rebuilt is not yet written, so a reference into its own pair sees the
older content.

The rebuilt sample is ``clip(prediction + residual)`` in every plane. Bypass changes nothing in the
arithmetic and is passed on in the tag and the records. The rebuilt pair is then written into the window
at its own position.

Note that a read of a window word that was never written since power-up returns an undefined value.

Legality
--------

The legality flag (``illegal``) of a unit depends on geometry alone, never on timing. The reference
rectangle is the luma rectangle ``[x0+mx, x0+mx+3] x [y0+my, y0+my+3]``, widened in 4:2:0 for each
direction with an odd vector component to ``[x0+mx-3, x0+mx+6]`` (and likewise in y), which covers the
5x5 chroma block. An IBC unit is legal when every sample of the rectangle:

1. lies inside the picture (``0 <= X < 8*cfg_pic_width``, ``0 <= Y < 8*cfg_pic_height``);
2. is decoded before the current CU: in a CTU row above, a CTU column at most as far right of the
   current one as the number of rows above (the wavefront rule); in the current CTU row, a CTU to the
   left; in the current CTU, a unit earlier in z-order than the CU's first unit;
3. lies inside the window, unless the unit belongs to a marked PB.

An ``intra`` unit is always legal. A flagged unit is still rebuilt from the window and the prefetch item
as above, and its pipe never stalls on it beyond the normal wait for in-flight words.

Filter tracker and line memories
--------------------------------

The tracker keeps, for each pipe, the last unit record of every unit row (for left neighbours, carried
from one CTU to the next along the row) and of every unit column of the current CTU (for upper
neighbours). The bottom unit row of a CTU row is kept for the row below in two 2048x39 line memories,
memory ``y mod 2`` for CTU row ``y``, at address ``16*ctu_x + unit_x``. A line entry is
``{5'b0, intra, bypass, mv_y, mv_x}``.

Each memory alternates between a writer lap (one CTU row writes its bottom line) and a reader lap (the
next CTU row reads it). The first CTU row of a picture reads nothing, and the last CTU row of a picture
writes nothing and is no writer lap, so writer and reader laps alternate across picture changes. A
reader lap may read the entries of a CTU column only after the writer lap before it has written that
column, and a writer lap may overwrite a column only after the reader lap before it has read it.

The laps of one memory form a chain in picture order (writer row 0, reader row 1, writer row 2, reader
row 3 and so on, continued into the next picture), and up to four laps of the chain are open at once.
Each open lap keeps its own column progress and may not pass the lap before it, which in the wavefront
lets row 2 write columns that row 1 has already read while row 0 is still writing further right. A
column counts as done for a lap when its last unit has been written or read. Each pipe rebuilds its rows
in order, so the CTU row names the lap and no picture number is compared.

While a pipe's tracker waits, only that pipe's unit records stall. Through the line memories a pipe can
wait for the pipe that rebuilds the row above, so a sample lane held low can stop other pipes' records
and ``cmd_ready`` in turn, but never the shared command bus.

Orders and collisions
---------------------

.. list-table::
   :header-rows: 1

   * - Where requests meet
     - Outcome
   * - Gather read and write-back on one bank
     - Serialized. The result is as if every earlier pair had been written first
   * - Read of a word still being rebuilt (read after write in the window)
     - The gather waits until the word leaves reconstruction, then takes it by forwarding
   * - Two pipes on the shared command or prefetch bus
     - Only the pipe named by ``ctu_y mod 4`` takes the item. Order within a pipe is kept, order across
       pipes is free
   * - Line memory writer and reader laps
     - Ordered per lap as above, also across picture changes
   * - Four pipes on the flag stream
     - Order within a pipe is kept, order across pipes is free
   * - Several pipes requesting one line memory in one cycle
     - Granted one a cycle, round robin from the pipe after the last one served. The two memories
       have separate ports and serve a request each in the same cycle
   * - AHB write and a core reset
     - See Resets

Configuration registers
-----------------------

The registers live in the core domain and are reached over AHB-Lite. Only 32-bit accesses
(``ahb_hsize = 2``) to the addresses below are served. Any other access ends with an ERROR response.
Offsets are taken from ``ahb_haddr[11:0]``, and higher address bits are ignored. A transfer is
started by ``ahb_htrans[1]`` alone (NONSEQ or SEQ); IDLE and BUSY are both taken as no transfer, so
``ahb_htrans[0]`` is not read.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x000
     - ID
     - RO
     - 0x1BC0_0100
     - Block identifier
   * - 0x004
     - PIC_SIZE
     - RW
     - 0x0087_00F0
     - ``[10:0]`` width and ``[26:16]`` height, in units of 8 luma samples (default 1920x1080). Other
       bits read as zero
   * - 0x008
     - STATUS
     - RO
     - 0
     - ``[3:0]`` pipe busy, ``[4]`` tracker busy: a flag record or line-memory entry is still owed for
       units already taken, or a CTU row's line-memory read is open
   * - 0x00C
     - FLAG_COUNT
     - RW
     - 0
     - Units flagged illegal since reset, 32 bits, saturating at 0xFFFF_FFFF. A write clears it
   * - 0x010
     - SCRATCH
     - RW
     - 0
     - Free for software

Writes to RO registers are ignored and answer OKAY. PIC_SIZE must be changed only while STATUS is zero,
and its fields must lie between 1 and 1024. Other values, or a change while a pipe is busy, give undefined
samples and records and can stop the trackers until the next core reset, because a lap that ends
early leaves the row below waiting for line entries. A write of FLAG_COUNT clears it, and units flagged in the
same cycle are counted after the clear.

IDLE and BUSY transfers get a zero-wait OKAY. A read or write is answered after its request has crossed to
``clk`` and back, so ``ahb_hreadyout`` is low for a few ``hclk`` cycles of every read or write at the
rated clocks. An ERROR response takes two cycles, the first with ``ahb_hreadyout`` low, as AHB-Lite
requires. While ``hresetn`` is low, ``ahb_hreadyout`` is high.

Resets
------

Both resets are asserted asynchronously and released through a two-flop synchronizer in their own
domain. All other flops reset synchronously, so each clock must run for the minimum length given
below. After that ``clk`` may stop while ``rst_n`` stays low, and AHB transfers then end with ERROR.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it clears
   * - ``rst_n`` alone
     - 16 cycles of ``clk`` and 6 of ``hclk``
     - Pipes, intake, tracker, line-memory laps, flag merge, registers. Commands, units and records in
       flight are lost. Window and line-memory contents are kept but are stale, so the next picture
       must start at CTU row 0. AHB transfers end with ERROR from the synchronized reset onward,
       including one already waiting for the core, and a write that ends with ERROR leaves every
       register at its reset value
   * - ``hresetn`` alone
     - 6 cycles of ``hclk`` and 16 of ``clk``
     - The AHB front end. A transfer in flight when ``hresetn`` falls may or may not take effect and ends
       with OKAY, its read data undefined. The core keeps running. After the reset the front end waits
       for the previous crossing to finish before the next
   * - both
     - the longer of the two
     - Everything

No port accepts a transfer while the logic behind it is in reset: every ready is low and every valid out
is low from the clock edge after ``rst_n`` is seen low through the second rising edge of ``clk`` after
``rst_n`` rises. A ready can be high again from the third edge (the fourth when the synchronizer takes
the release an edge late). The first command can transfer in the first cycle in which ``cmd_ready`` is
high again.

An AHB transfer whose address phase is sampled at the first or second rising edge of ``hclk`` after
``hresetn`` rises ends with ERROR, at the third it may end with ERROR, and from the fourth on it is
served. A transfer whose address phase comes before the release of ``rst_n`` has crossed into ``hclk``
(at most 2 cycles of ``clk`` and 3 of ``hclk``) also ends with ERROR, and every later one is served
normally.

Performance
-----------

``FIGURE ctu_cycles`` is the worst, over CTUs, of the cycles between the last sample beat of a CTU and the
last sample beat of the previous CTU on the same lane. It is measured on the sustained workload with the
four pipes in wavefront order, each CTU row two CTUs behind the row above, inputs offered without gaps
and sample lanes always ready. The limit is 384. ``FIGURE cmd_latency`` is the longest time, in cycles,
from a command's transfer on ``cmd_*`` to its first sample beat on ``smp_*``, for commands that meet no
bank conflict, with residuals and prefetch items already offered. Each command is offered either to an
idle pipe or right behind the command whose CU it references (for example an 8x8 CU at (8,0) with
vector (-8,0) right behind the CU at (0,0)). The limit is 12.

A pipe with fewer lanes takes ``16/LANES`` times as many lane cycles for a unit, so both figures are
multiplied by ``LANES/16`` (rounded up) before they are compared with their limits, and the bench prints
the unscaled cycles beside them. With ``LANES = 8`` the raw figures are therefore about twice the printed
ones.
