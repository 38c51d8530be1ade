Bump feed point check on damaged configurations
===============================================

The top's ECO configuration carried its own copy of the generated block of bump feed points, and
``scripts/bump_sources.tcl`` rewrote only the block in ``signoff/ibc_top.toml``. The copy dated from
before the second power grid and the taller die. It had points at the M9 straps' west edges (x =
19.2, 29.2 and so on) and lacked the highest pad row of each rail, ten pads and 80 points a rail
(VDD pads at y = 275 um, VSS at y = 250 um). The sign-off on the updated kit would therefore have
judged static drop on a supply without those pads, while the comment in the file said that its power
settings were those of the stock configuration.

=======================  ==========================  ==========================
Configuration            Before (commit ec13f00)     After
=======================  ==========================  ==========================
``ibc_top.toml``         VDD 480 points up to        VDD 480, VSS 400, from
                         y = 281, VSS 400 up to      ``ibc_top_bumps.toml``
                         y = 256, at strap centres
``ibc_top_eco.toml``     VDD 400 points up to        the same included file
                         y = 231, VSS 320 up to
                         y = 206, at west edges
=======================  ==========================  ==========================

The script now writes the points to ``signoff/ibc_top_bumps.toml``, whose first lines name the
script, the database and ``make bump-sources``. Both configurations include it with
``include = ["signoff/ibc_top.limits.toml", "signoff/ibc_top_bumps.toml"]``. Its points are the stock
file's, line for line. The script's new writing block was run in ``tclsh`` on those lines and wrote
the committed file byte for byte. Sign-off adds included files up and stops with SIGNOFF ERROR when
a configuration gives a source another value than an included file does, so a stale copy beside the
include cannot be read quietly (``signoff validate`` on the ECO configuration of commit ec13f00 with
the new include line):

.. code-block:: text

   SIGNOFF ERROR: build/bump_check/both.toml: power.sources.VDD is already set, to another value, by an included file

A configuration that drops the include and keeps a copy of its own is not caught there, so
``scripts/power_sources_check.py`` reads both configurations with their includes and compares the
whole ``[power]`` table, the sources as sets of points for each net. ``make power-sources-check``
runs it, and ``make ci`` runs that as its second step.

Runs
----

Each damaged input is a copy in ``build/bump_check``, given to
``python3 scripts/power_sources_check.py signoff/ibc_top.toml COPY``, except the first pair.

.. list-table::
   :header-rows: 1

   * - Input
     - Exit
     - Result
   * - both configurations as committed
     - 0
     - PASS, VDD 480 and VSS 400 points for each
   * - both configurations of commit ec13f00
     - 1
     - FAIL, the ECO copy has 400 and 320 points, none of them in the stock file
   * - the ECO configuration including a copy of the generated file with VDD (30.000, 281.000) moved
       to y = 280.000
     - 1
     - FAIL, one point on each side
   * - that configuration in place of the committed one, through ``make ci CI_STEPS=power-sources-check``
     - 2 (make)
     - ``ci: 0 passed, 1 failed``
   * - the ECO configuration including only the limits
     - 1
     - FAIL, no ``power.sources``
   * - the ECO configuration including a generated file cut off after 3,000 bytes
     - 1
     - FAIL, the file cannot be read
   * - the ECO configuration including a file that does not exist
     - 1
     - FAIL, the file is missing

As committed:

.. code-block:: text

   PASS  signoff/ibc_top.toml         VDD 480 points up to y = 281.000, VSS 400 points up to y = 256.000, from signoff/ibc_top_bumps.toml
   PASS  signoff/ibc_top_eco.toml     same as signoff/ibc_top.toml: VDD 480 points up to y = 281.000, VSS 400 points up to y = 256.000, from signoff/ibc_top_bumps.toml
   power sources check: PASS

Commit ec13f00:

.. code-block:: text

   PASS  build/bump_check/before_ibc_top.toml VDD 480 points up to y = 281.000, VSS 400 points up to y = 256.000, from build/bump_check/before_ibc_top.toml
   FAIL  build/bump_check/before_ibc_top_eco.toml VDD 400 points against 480, 400 only here (such as M9 29.200 19.000), 480 only in build/bump_check/before_ibc_top.toml (such as M9 30.000 19.000); VSS 320 points against 400, 320 only here (such as M9 54.200 44.000), 400 only in build/bump_check/before_ibc_top.toml (such as M9 55.000 44.000)
   power sources check: FAIL, 1 failed

One point moved, through make:

.. code-block:: text

   PASS  signoff/ibc_top.toml         VDD 480 points up to y = 281.000, VSS 400 points up to y = 256.000, from signoff/ibc_top_bumps.toml
   FAIL  signoff/ibc_top_eco.toml     VDD 480 points against 480, 1 only here (such as M9 30.000 280.000), 1 only in signoff/ibc_top.toml (such as M9 30.000 281.000)
   power sources check: FAIL, 1 failed
   make: *** [mk/verify.mk:34: power-sources-check] Error 1

Inputs that cannot be compared:

.. code-block:: text

   FAIL  build/bump_check/no_sources.toml build/bump_check/no_sources.toml has no power.sources
   FAIL  build/bump_check/cut.toml    build/bump_check/cut_bumps.toml cannot be read: Unclosed array (at end of document)
   FAIL  build/bump_check/gone_include.toml build/bump_check/gone.toml is missing (included by build/bump_check/gone_include.toml)

Sign-off reads the new configurations
-------------------------------------

``signoff run signoff/NAME.toml --only lock,design -j 2``, for both configurations:

=====================  ====================  =======================
Configuration          lock                  design
=====================  ====================  =======================
``ibc_top.toml``       PASS, 2 of 2 items    PASS, 14 of 14 items
``ibc_top_eco.toml``   PASS, 1 of 1 item     PASS, 14 of 14 items
=====================  ====================  =======================

The ECO configuration's design check needs the updated kit, which ``make kit-update`` derived first
(70 s). Without it, that check failed in the same two items (``ports`` and ``bench``: no file
``build/kit_update/lib/asap7sc7p5t_*_SS_nldm_*.lib``) with this change and at commit ec13f00.

Not checked
-----------

``make bump-sources`` itself was not run, because there was no ``build/ibc_top/4_pdn.odb``. Neither
configuration's ``ir`` check was run, so the drop with the added pad rows on the updated kit is not
known. The check fails on an include path that holds a ``[vars]`` entry rather than expanding it,
and no such include exists.
