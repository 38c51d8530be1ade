ECO change report on a synthetic table
======================================

``flow/eco_changes.tcl`` runs last in the ECO, in a session of its own after every pass, and compares
every instance other than fill with the level's stock-kit final database. It writes
``build/LEVEL/eco/changes.tsv`` with one row an instance that differs: its start and final master,
location (um) and orientation, with ``-`` where the instance does not exist, whether the row comes
from a banned cell's replacement, from repair or from the port-skew step, and the pins that moved to
another net (``PIN START_NET > FINAL_NET``, or ``-``). ``make eco-changes`` (or
``eco-changes-LEVEL``) turns each level's table into ``runs/eco_changes_LEVEL.txt``, whose first line
names the script and the command. It counts the instances added, removed, swapped (a Vt swap, a
resize or a banned cell replaced), moved and reconnected, groups the swaps by start and final master,
lists the reconnected pins and every instance. A table that it cannot read whole fails, and the
report under ``runs/`` is then left as it was.

The first part below was run on the table as it stood before the column of reconnected pins.

Synthetic table
---------------

The block of ``flow/eco.tcl`` that writes the table was run in ``tclsh`` on two small instance
tables typed in for the purpose, in the form that ``instance_table`` returns (database units of
1,000 a micron), with ``u5`` marked as a banned replacement. ``u2`` is the same in both and gets no
row:

=============  ==========================  ==========================
Instance       Start                       Final
=============  ==========================  ==========================
u1             BUFx2_ASAP7_75t_R 1 2.16    BUFx2_ASAP7_75t_SL 1 2.16
u2             NAND2xp5_ASAP7_75t_SL       the same
u3             INVx1_ASAP7_75t_L 8 4.32    none
u4             DFFHQNx1_ASAP7_75t_L 9 0    the same cell at 9.27 0
u5             AOI21xp33_ASAP7_75t_R       AOI21xp5_ASAP7_75t_R
u6             BUFx2_ASAP7_75t_L           BUFx4_ASAP7_75t_L
u7             INVx2_ASAP7_75t_L 16 2.16   INVx3_ASAP7_75t_L 16.162 2.16
hold_buffer_1  none                        BUFx2_ASAP7_75t_R 20 4.32
=============  ==========================  ==========================

``python3 scripts/eco_changes.py ibc_pipe <table> <scratch report>`` (exit 0) wrote:

.. code-block:: text

   Change                    Instances
   ------------------------  ---------
   added                     1
   removed                   1
   swapped (master changed)  4
     banned cell replaced    1
     Vt swap                 1
     resized                 2
   moved                     2
   instances changed         7

   Instances (locations in um: x, y, orientation)
   Change                Instance       Start master           Final master          Start location   Final location
   added                 hold_buffer_1  -                      BUFx2_ASAP7_75t_R     -                20.000 4.320 R0
   Vt swap               u1             BUFx2_ASAP7_75t_R      BUFx2_ASAP7_75t_SL    1.000 2.160 R0   1.000 2.160 R0
   removed               u3             INVx1_ASAP7_75t_L      -                     8.000 4.320 R0   -
   moved                 u4             DFFHQNx1_ASAP7_75t_L   DFFHQNx1_ASAP7_75t_L  9.000 0.000 R0   9.270 0.000 R0
   banned cell replaced  u5             AOI21xp33_ASAP7_75t_R  AOI21xp5_ASAP7_75t_R  12.000 0.000 R0  12.000 0.000 R0
   resized               u6             BUFx2_ASAP7_75t_L      BUFx4_ASAP7_75t_L     14.000 0.000 R0  14.000 0.000 R0
   resized, moved        u7             INVx2_ASAP7_75t_L      INVx3_ASAP7_75t_L     16.000 2.160 MX  16.162 2.160 MX

Malformed table
---------------

A copy of that table lost the ``cause`` field of ``u1`` and the whole row of ``u3``, and got
``9,270`` for the final x of ``u4`` and ``R45`` for the orientation of ``u7``. Placed as
``build/ibc_pipe/eco/changes.tsv``, with
``make eco-changes-ibc_pipe -o build/ibc_pipe/eco/6_final.odb`` (no ECO database was built, so make
was told to take it as made), it failed (exit 2 from make) and wrote nothing:

.. code-block:: text

   FAIL: line 4: 9 fields, not 10
   FAIL: line 5: final location '9,270 0.000' is not a number pair
   FAIL: line 8: final orientation 'R45' is unknown
   FAIL: the header counts 7 instances, the table holds 6 rows
   eco_changes ibc_pipe: FAIL, 4 problems in build/ibc_pipe/eco/changes.tsv, runs/eco_changes_ibc_pipe.txt left as it was

With no table at all it stopped with ``FAIL: build/ibc_pipe/eco/changes.tsv is missing``, and a
pipe table given for ``ibc_top`` with ``FAIL: line 1: the table is of ibc_pipe, not ibc_top``.

Reconnected pins
----------------

With the column of reconnected pins, a table of three rows (a new hold buffer, a Vt swap, and a
register whose clock pin moved) was read with exit 0, and the report lists the move:

.. code-block:: text

   reconnected               1
   instances changed         3

   Reconnected pins (pin, start net > final net)
   Instance  Cause      Pins
   --------  ---------  --------------------------------
   u8        port_skew  CLK clknet_4_3 > clknet_leaf_154

A copy that gave the new buffer a reconnected pin, lost the ``>`` of the move and named its cause
``skew`` failed with exit 1 and wrote nothing:

.. code-block:: text

   FAIL: line 3: hold_buffer_1 is added or removed, so it has no reconnected pins
   FAIL: line 5: connection 'CLK clknet_4_3 clknet_leaf_154' is not 'PIN START_NET > FINAL_NET'
   FAIL: line 5: cause 'skew' is not one of ['banned', 'port_skew', 'repair']
   eco_changes ibc_pipe: FAIL, 3 problems in /tmp/bad.tsv, /tmp/bad.txt left as it was

Not checked
-----------

The first part's table was written by the same Tcl lines in ``tclsh``, not by OpenROAD. The tables
of the pipe's ECO are written by OpenROAD and hold escaped names (``\[``), which the report keeps as
they are.
