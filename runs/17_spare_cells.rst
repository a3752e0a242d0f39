Spare cells through placement
=============================

This run added the spare stage (``flow/spare_cells.tcl``) between the power grid and global placement, and took
the flow of the sources of commit ``7496ab0`` with ``LANES`` = 1 at the present core side (2,490.24 um) through
placement and the clock tree. A build of the same sources without the stage, in a scratch folder, gives the
figures before.

The stage planned 49 groups from 8 steps of 311.28 um, 41 on the lattice and 8 added at the worst samples:

::

    spares: a group holds 11 cells and 3 tie cells, 43.68 um wide
    spares: 96796 samples of the rows, 6.89 um margin, 343.11 um to plan for
    spares: 8 steps of 311.28 um, 49 groups, 41 of them on the lattice, worst sample 331.78 um
    spares: 9 steps of 276.69 um, 56 groups, 50 of them on the lattice, worst sample 334.78 um
    spares: 10 steps of 249.02 um, 57 groups, 57 of them on the lattice, worst sample 336.72 um
    spares: 49 groups from 8 steps, every point within 338.67 um of a group centre
    spares: 686 cells, 8090 um2, planned places in build/flow/spare_cells.csv

The worst sample lies in the south band at (1950.16, 413.91). The lattice points that fell on macros moved into
the channels and the spine, and 26 groups stand inside a fence and joined its group (9 in the centre band, 8 in
the channels, 3 in the west band and 6 in slices). The layout picture of the placed database shows every group
as one row of cells on free rows, none in the keep-out or a macro halo.

A first version put the lattice around the core's centre at 0.9 times the reach. It also gave 49 groups at this
core side, but 63 at a trial side of 2,600.16 um, because its outer points fell short of the core edges and
14 groups had to be added there. Cutting each side into whole steps gives 55 groups at that side.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Without spares
     - With spares
     - Change
   * - Standard cells after global placement
     - 54,660
     - 55,346
     - +686
   * - Cell area after global placement (um2)
     - 912,235
     - 920,325
     - +8,090
   * - Utilization after global placement
     - 49.54%
     - 49.67%
     - +0.13 points
   * - Standard cells after placement
     - 62,953
     - 63,661
     - +708
   * - Cell area after placement (um2)
     - 1,019,225
     - 1,027,433
     - +8,208
   * - Utilization after placement
     - 51.29%
     - 51.43%
     - +0.14 points
   * - Setup WNS after placement (slow, placement parasitics)
     - +0.173 ns
     - +0.178 ns
     -

The utilization is ``checks/utilization.tcl`` on each database, which counts the spares and their tie cells as
standard cells (it is judged against the final target and so fails at these stages). The stages took: spares
19 s, global placement 32 s, stitch 6 s, placement 314 s, clock tree 327 s.

Faults found on the way
-----------------------

The first plan left every spare flip-flop's clock pin open. The kit's LEF gives ``CLK`` the signal type CLOCK,
and both the stage and the check took only SIGNAL pins as inputs, so the check counted 980 inputs (20 a group)
and passed. Both now take every input that is not a supply pin (1,029 inputs, 21 a group), and the check's
failing case now leaves one clock pin open.

The flow's constraint check then failed in every mode on ``check_setup``: "There are 49 unclocked register/latch
pins", one for each spare flip-flop's tied clock pin. The early sign-off's own check passed the same database
("0 register clock pins have no clock"). The flow's check now leaves out only the clock pins that a spare tie
cell holds low. With the tie taken off one of them, it fails on that pin alone.

``dont_touch`` stops the database from connecting a spare's pins (ODB-0369, and ODB-0372 on its nets), and
``global_connect`` skips such cells with one warning each (ODB-0383). The stage therefore joins the supply pins
before it sets ``dont_touch``, and the flow silences that warning when it loads a stage.

The spare flip-flop held ``dont_touch`` did not stop the tree builder: its clock pin is on a tie net and is no
sink, and the tree stage ended as before with 4,274 register sinks on ``clk_core_regs``. The check passed on
``4_1_tree.odb`` too. So every spare keeps ``dont_touch``, the flip-flop included.

Sign-off and checks
-------------------

The early sign-off on the global placement (``signoff run signoff/bhangradrum.toml -D flow=build/flow --early
build/flow/3_1_global.odb -j 4``) gave SIGNOFF PARTIAL with lock, constrained (26 of 26), exceptions and sdc
passed, in 57 s. The sign-off's structure and placement checks, run alone on the placed database as if it were
the final one, passed (structure 7 of 7 with no entry for the spares, placement 3 of 3), so
``signoff/bhangradrum_chip.toml`` gets no ``[[allow]]`` entry for them: an entry that matches nothing fails.
The spare check passed 10 of 10 on the global placement, the placement and the tree. Ten CI steps ran in 243 s
and passed: ``ci-flow``, ``early``, ``check-spare-cells-global``, ``check-spare-cells-negative``, ``ci-scan``
(the stitched chains 26 of 26, and the shift simulation with every bit of the four chains back in order),
``check-routed-checks``, ``check-electrical-count``, ``check-channel-spread-negative``, ``check-power-sources``
and its failing case. The hand-off's copy step ran on a stand-in folder: it copied the plan after the check
passed on the tree database, and stopped when the plan named another cell for one spare.

Not run: the model, mutant, four-state, keep-out, utilization, antenna and stream comparison steps of CI, which
read nothing that the spares change; the routed stages, the whole sign-off and the hand-off of a finished build.
The final netlist's equivalence, the gate-level runs, antenna repair and DRC with the spare cells present are
therefore not checked yet.
