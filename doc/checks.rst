Layout checks
=============

The sign-off command does not measure four of the chip's targets, so the project checks them with its own
scripts in ``checks/``. Each script reads one database, prints its progress and ends with a line that starts
with ``check: PASS`` or ``check: FAIL``. It exits with a non-zero status when the target is missed, and also when
the database, a library, a report or a path that it needs is missing.

.. list-table::
   :header-rows: 1
   :widths: 18 44 38

   * - Make target
     - Measures
     - Bar
   * - ``check-utilization``
     - Standard cells without fill, decap and taps, plus the eight macros, over the core area less the
       300 um keep-out
     - 53% within 1 point, judged once the core outline is frozen and printed only until then
   * - ``check-keep-out``
     - Instances, signal wires and vias, and special wires and vias (straps, rings) that overlap the 300 um
       square at the south-west core corner
     - none, while metal fill is counted but not judged
   * - ``check-channel-spread``
     - Latest arrival of each edge at the 64 ``ch_out`` pads, counted from the ``clk`` pad, in ``func`` mode at
       the slow, typical and fast corners
     - the latest and earliest channel of each edge within 2 ns at every corner
   * - ``check-interlock``
     - Delay from the ``ilock_n`` pin to each ``ch_out`` pad through the interlock reset synchronizer and the
       clear of the channel output register, at the slow, typical and fast corners
     - 4 cycles of ``clk`` (40 ns) for the latest channel at every corner

``make check-layout`` runs all four and counts the failures. The database is ``CHECK_DB``, by default
``build/flow/6_final.odb``, and the logs go to ``build/flow/checks``.

Timing checks
-------------

The two timing checks open one OpenROAD session for each corner, because the clock latencies of several corners
in one session are mixed. Each session reads the corner's standard cell, pad and SRAM views and the ``func``
constraints. Clocks are propagated once a clock tree drives the registers, which the script takes to be so when
the ``clk`` pad drives at most 64 pins. Before the tree, arrivals leave out the clock pad and the tree, so the
spread is an estimate.

Parasitics come from SPEF when you give them, either one file for each corner in ``CHECK_SPEF_slow``,
``CHECK_SPEF_typ`` and ``CHECK_SPEF_fast``, or a folder in ``CHECK_SPEF_DIR`` that holds exactly one
``*slow*.spef``, ``*typ*.spef`` and ``*fast*.spef``. Every driver must then be annotated, except those on the
nets between a pad cell and its bond pad. Without SPEF the scripts estimate parasitics from placement and say so
in the verdict, which then marks the figure as an estimate.

The spread compares rising edges with rising edges and falling edges with falling edges, on the late path with
the constraints' 5% derate. A common shift of all 64 edges is no phase error, while the difference between
channels is. The interlock is measured from the pin, so the 4 ns input delay of the constraints is left out.
The timer does not follow a clear to a register's output by default, so the script turns this on, and it
rejects a path that reaches a channel pad without passing a register clear.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Variable
     - Use
   * - ``CHECK_CORNERS``
     - Corners to run, by default ``slow typ fast``
   * - ``CHECK_PROPAGATED``
     - 1 or 0 to propagate clocks or keep them ideal, in place of the test on the ``clk`` pad's fanout
   * - ``CHECK_SDC_EXTRA``
     - One more SDC file, read after the ``func`` constraints
   * - ``CHECK_JUDGE``
     - 1 to judge the utilization before the outline is frozen
   * - ``CHECK_OUT``, ``CHECK_THREADS``
     - Folder for logs and library copies, and the thread count

Failing cases
-------------

``make check-layout-negative`` shows each check failing on a bad input from ``tests/cases``. The timing cases
run at the slow corner alone. The interlock case needs the placed database, because the interlock clear of the
global placement is not yet buffered and misses the budget by itself.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Make target
     - Bad input
     - Expected verdict
   * - ``check-utilization-negative``
     - A floorplan with the eight macros and no standard cells, judged as if frozen
     - 36.6%, outside 53% within 1 point
   * - ``check-keep-out-negative``
     - A floorplan with a cell, a signal wire and via, and a supply strap and via in the keep-out
     - five findings inside the keep-out
   * - ``check-channel-spread-negative``
     - ``ch_out[40]``'s output pad set 3 ns slower on the global placement
     - a spread of more than 2 ns
   * - ``check-interlock-negative``
     - The ``ilock_n`` input pad set to 35 ns on the placed database
     - more than 40 ns to the latest channel

Power grid checks
-----------------

``make check-ir`` and ``make check-current-density`` analyze the VDD and VSS grids with OpenROAD at 1.25 times
the workload power. The power comes from the sign-off run's report when one exists, and otherwise from an
estimate on the same database. The database is ``POWER_DB``, by default ``build/flow/6_final.odb``, and the
results go to ``POWER_CHECKS_OUT``, with ``POWER_THREADS`` threads.

Each rail is fed at its four core supply pads alone. The analysis joins all pin shapes of a pad in one node,
so a pad is fed on whichever layer its stub meets it, and the I/O cells' supply buses carry current along the
pad ring as they do on the chip. A pad counts as joined when at least 5% of its net's current crosses into the
core ring on its side. The IR check also fails when a wire or via of one supply net lies on a pad pin of the
other net, because each net is analyzed alone and such a short would not show in the figures. Note that in
every I/O cell the VSS bus lies between the VDD bus and the core edge, so a VDD stub that ends just inside a
pad lands on VSS.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Make target
     - Bad input
     - Expected verdict
   * - ``check-ir-negative``
     - A workload of 1 W
     - a drop over the limit
   * - ``check-current-density-negative``
     - A workload of 1 W, workload scenario only
     - an element over 70% of its limit
   * - ``check-ir-pad-negative``
     - The database with every VSS wire and via that reaches into ``u_pad_vss_north`` removed
     - ``u_pad_vss_north`` not joined to the core ring
