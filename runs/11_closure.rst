Closure at the final outline
============================

The first clean build (commit ``4ea3b15``, record "Repair on the routed wires and the first clean-checkout
builds") ended with SIGNOFF FAIL: setup -0.234 ns at the slow corner, 26 slew and 52 capacitance pins over, one
clock pin at 177 ps of slew, one port register 0.576 ns off the mean, one antenna net, and 54.80% utilization on
the final database. This record takes each class to its cause and gives the trials and the release build that
followed. Trials ran at six threads (eight for routing) in build folders of their own, and only the release
build is a clean checkout into an empty folder.

Outline
-------

The core was set at RTL freeze for 53% on the placed database, and the tree, the repairs and the antenna diodes
then added 1.8 points. The side is now 2,490.24 um, a whole number of 0.48 um sites, with the height cut to 658
rows (2,487.24 um). The die is 3,251 um square, 10,569,001 um2 against the outline limit of 10,570,000 um2.
Pads, macros, straps, regions and the keep-out follow from the side by query. The sign-off's feed points are
printed from the grid database (``make power-sources``) and checked against the configuration in CI.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Database
     - Trial (old RTL)
     - Clean build (``a6ce7c0``)
     - Target
   * - Global placement
     - not measured
     - 49.5%
     -
   * - Placement
     - 51.3%
     - 51.3%
     -
   * - Final
     - 53.09%
     - not reached
     - 53% within 0.5 point

Setup
-----

The three worst path groups were logic depth: the register read from the SPI address through the sequencer's
decode and the element read multiplexer (22 levels), the element unit's phasor lookup (-0.129 ns), and the
channel read-back, which rippled through every slice of a side (-0.059 ns). The RTL now registers the phase index
and the focus values in the first of two register-read cycles, registers each phasor port's phase before its
sine tables (the index is issued one cycle earlier), and reads the channels back through a tree of slices.
Nothing changes at the pins, and an iteration still takes 2,115 cycles. On the synthesized netlist with ideal
clocks the three paths went from 3.52, 4.41 and 2.70 ns to 2.05, 2.88 and 2.09 ns.

Slew and capacitance
--------------------

Two causes. First, global placement drew each bank's read registers towards their loads in the lane and left the
write data drivers up to 800 um from the macro pins. Placement now moves each read register below its data
output and gives each macro input net from outside the bank a buffer at the pin, shared by the two macros that
face each other across the channel (308 buffers). Second, the resizer did not repair against the cell library's
default limits (0.3 pF, 2.507 ns), which most output pins carry instead of limits of their own. On the trial's
routed database ``repair_design`` reported 62 capacitance violations and inserted nothing. With
``set_max_capacitance`` and ``set_max_transition`` naming the same values in every flow session it inserted 309
buffers. The sign-off's own note on the capacitance item pointed to this ("listed pins need set_max_capacitance
on the design").

The repair on the routed wires now runs in up to three rounds, each on a new extraction, until no pin but the
output pads' outer pins is over its limit and setup and hold are met.

Clocks
------

The tree builder reached the channel slices behind the south macro row from the centre of the die, over 1.1 mm
of wire, so their registers arrived up to 0.79 ns after the mean of the port registers after the tree (trial,
placement estimate, slow corner). The macro clock pins shared one leaf buffer for each column of four macros,
0.423 ns of slew at the fast corner against 0.38 ns.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Trial
     - Result
   * - Repeaters halfway along tree wires over 500 um (62 buffers)
     - Failed. The legalizer moved them off the macro row, since the channel regions admit no free cells, and
       the latest channel register moved from +0.79 to +1.00 ns.
   * - ``repair_clock_nets -max_wire_length 400`` after the tree
     - Failed. It found 2 long wires, and the spread widened.
   * - One branch for each side, from the root net
     - Failed. Four chains on the pad's net moved every register from 3.0 to 5.9 ns.
   * - One branch for each side, from one buffer at the root, balanced with delay cells
     - Kept. The 64 channel output registers arrive from 3.05 to 3.60 ns, mean 3.40 ns, after the tree.

The macro branch now takes one leaf buffer for each facing pair of macros.

Antenna
-------

The last net of the first clean build kept a ratio of 292.6 through the second and third rounds of one diode
each. The rounds now go up to five, with a 20% ratio margin from the second round on. In the trial the flow's
rounds took 121 nets to 8, 4 and 0, and the sign-off's antenna check passed.

Failures along the way
----------------------

- The repair on the routed wires stopped with ``[ERROR GRT-0703] No segment was found in the routing that
  connects to the pin position`` in its first setup move. Its setup repair now neither removes buffers nor swaps
  pins.
- The first clean build at the new outline stopped at global routing with 39 overflows at 22% usage, at the
  ends of the upper channel's pin rows. Metal3 is now derated by 0.4 and Metal4 and Metal5 by 0.1 (0.5 and
  0.15), which routed with none.
- The grouping of macro input pins left its loop variable set, so a net's first group took in the last group of
  the net before it. A_MEN and A_WEN of banks 0 and 1 ended on one buffer, and every memory test failed in the
  sign-off's gate-level runs of the trial, whose equivalence check found 303 macro inputs changed. The grouping
  was rewritten, and the stage now stops unless every buffered pin is driven from its own net through its
  buffer. That check failed as it should on the old grouping.
- The floorplan check in CI judged 53% on the global placement and a square core; it now expects the growth
  still to come and a core square within one row.

Results
-------

Trial sign-off
~~~~~~~~~~~~~~

The trial at the new outline (old RTL, the fixes up to the ECO rounds, before the default limits, the side
branches, the macro clock pairs and the corrected pin grouping) ran through GDS and the whole sign-off: SIGNOFF
FAIL, 17 checks passed. Its figures are the only ones measured at the new outline.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Trial
     - Last whole sign-off (``4ea3b15``)
   * - Setup, every mode and corner
     - met
     - -0.234 ns (slow)
   * - Hold
     - -0.006 ns, shift, fast, 1 endpoint
     - met (+0.051 ns)
   * - Slew / capacitance pins over (slow)
     - 8 / 41
     - 26 / 52
   * - Port skew (slow)
     - 0.716 ns
     - 0.576 ns
   * - Clock slew (typical)
     - 263 ps, 2 pins
     - 177 ps, 1 pin
   * - Antenna
     - pass (121 nets to 0 in three rounds)
     - 1 net
   * - DRC
     - ``M3Fil.h`` in 3 windows
     - clean
   * - LVS
     - clean
     - clean
   * - Utilization (own check)
     - 53.09%
     - 54.80%
   * - Channel spread (own check)
     - 1.004 ns
     - 1.160 ns

Its gate-level runs, equivalence and power checks failed on the pin-grouping fault above, which the clean build
corrects.

Clean build
~~~~~~~~~~~

``make signoff`` of commit ``a6ce7c0`` started from a clean checkout into an empty build folder. Synthesis gave
the new RTL, global routing ran with no overflow (setup +0.144 ns, hold -1.151 ns on its estimate, which the
repairs on the routed wires address), and detailed routing ended with 0 violations. The first round of the
repair on the routed wires read setup -2.058 ns, hold -0.540 ns, 362 slew and 635 capacitance pins over on its
extraction, and inserted 417 buffers. Its incremental detailed routing then stood at 7,381 violations after
three iterations, and the build had not finished when the work landed. The capacitance count includes clock
nets, which the design-level limit of 0.3 pF now covers in the flow alone, so the rounds' stop rule can't be met
while the tree's buffers drive more than that; the sign-off holds those pins to their Liberty limits.

The kit's extra rules (``sg13g2_maximal.drc``) ran on the GDS of commit ``4ea3b15``: 0 markers on 272 rules in
2 h 6 min, deep mode, one thread. A flat run with four threads used one core and was stopped after 80 minutes.

Not run or not closed
---------------------

- No whole sign-off of the current commit. Its clean build, the hand-off views, the grid and timing reports,
  the final-netlist simulations and the ``--record`` run wait for it.
- Metal3 fill over the centre band (``M3Fil.h`` in the trial): Metal3 still uses fixed fill grids.
- The flow-only capacitance limit also covers clock nets, so the routed repair's stop rule counts the tree's
  buffers; the rule should leave clock nets out.
- The check of the pin buffers' sources failed as it should on the old grouping; the ECO's count of electrical
  misses was checked on one report, not on a failing case of its own.
