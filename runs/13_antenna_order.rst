Antenna repair first, the last repair's database and the release build
======================================================================

The release build of commit ``fbb1ecf`` (record "Routed loads, the layer model and the release build") ended
SIGNOFF OPEN with two misses that the requirements do not let stand: setup at the slow corner -0.045 ns on one
endpoint, and two bank read registers over 300 fF. This record traces both to the order of the routed stages,
gives the fixes, the trial that judged them on that build's routed database, a fault that the trial found in
the fill, and the release build that followed.

Where the last misses came from
-------------------------------

Each routed stage's database of the ``fbb1ecf`` build was extracted with the flow's own extraction (the kit's
rules, capacitance times 1.12 at the slow corner and 0.88 at the fast one) and timed in ``func`` with the
flow's constraints. The sign-off's own SPEF of the final database was read the same way.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Database
     - Setup, slow (ns)
     - Hold, fast (ns)
     - Capacitance pins over (slow)
   * - After the repair in ``func`` (``5_3_eco``)
     - +0.068
     - +0.051
     - not read
   * - After the hold repair in ``shift`` (``5_3_hold``)
     - +0.068
     - +0.051
     - 1 (``g_bank[3] read_data[50]``, 311 fF)
   * - After the antenna stage (``5_4_antenna``), flow's extraction
     - -0.045
     - +0.040
     - 2 (``g_bank[7] read_data[61]``, 328 fF; ``g_bank[0] read_data[26]``, 302 fF)
   * - Final database, the sign-off's SPEF
     - -0.045
     - +0.040
     - 2, the same pins

So the flow's extraction and timing agree with the sign-off's to the picosecond on the same database, and both
misses came from the antenna stage, which ran after the routed repair's last extraction: its diodes and
reroutes added two loads to the fanout buffer ``fanout3559`` of side 3's channel read address (fanout 8 to 10,
205 to 228 fF) and moved the read data wires of two banks.

The routed repair's size-up also changed only pins already over their limit, so a pin 12% under its limit on
one round's extraction (``g_bank[7] read_data[61]``, 264 fF in the trial below) could be 2% over on the next
round's, once neighbouring nets were routed again.

Changes (commit ``e0e2ef9``)
----------------------------

- The antenna stage runs right after detailed routing (``5_3_antenna``), and the repair on the routed wires
  comes after it: ``func`` (``5_4_eco``), then the hold repair in ``shift`` (``5_5_hold``). The antenna rounds
  are one procedure (``flow/antenna_rounds.tcl``), which each round of the routed repair also runs when its new
  routes break the rule.
- The size-up takes the drivers of pins over or within 10% of their slew or capacitance limit. The repair's
  setup margin is 0.1 ns, and it runs up to four rounds, the last of which only measures.
- The own IR check sums each pad's current 1 um outside the core ring. A supply pad's pin metal reaches into the
  gap between the pads and the ring, and the power solver joins a pin's points by links that carry no current
  in its table: summed midway in that gap, as before, the ``VDD`` pads passed 46.7 mA by the check's count
  against the solver's 50.8 mA. At 1 um from the ring, ``VDD`` sums to 50.85 mA on the ``fbb1ecf`` database
  (east 20.48, west 16.38, north 8.99, south 4.99 mA). ``make check-ir`` then passed on that database, and
  ``make check-ir-pad-negative`` still failed as it should, naming ``u_pad_vss_north``.

Trial on the routed database of ``fbb1ecf``
-------------------------------------------

The stages up to detailed routing of ``e0e2ef9`` have the same inputs as those of ``fbb1ecf``, so the trial
took that build's folder up to ``5_2_route`` and ran the stages after it, with the sign-off and the own checks.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Stage
     - Result
   * - Antenna
     - 91 nets in violation after detailed routing, 7 after the first round, 0 after the second
   * - Repair in ``func``, round 1
     - Extraction: setup -0.409 ns, hold -0.528 ns, 27 slew and 45 capacitance pins over. 123 drivers sized
       up, 209 cells added or changed, the wires of 691 nets routed again; 39 nets then broke the antenna rule,
       0 after two antenna rounds
   * - Round 2
     - Extraction: setup +0.109 ns, hold -0.014 ns, 0 slew and 1 capacitance pin over. 17 drivers sized up, 24
       cells changed, 99 nets routed again; 5 antenna nets, 0 after one round
   * - Round 3
     - Extraction: setup +0.145 ns, hold +0.116 ns, no slew or capacitance pin over: clean, so the stage ends
   * - Hold repair in ``shift``
     - Round 1: hold -0.106 ns, 29 cells added or changed; round 2: hold +0.051 ns
   * - Sign-off
     - ``func`` and ``bist`` setup +0.145, +2.534 and +3.720 ns at the slow, typical and fast corners; hold
       +0.265, +0.169 and +0.116 ns; ``shift`` hold +0.061, +0.054 and +0.051 ns. No slew, capacitance or
       fanout pin over. Clock slew 138.43 ps, port skew 0.346 ns. LVS clean, antenna clean. **DRC failed**:
       ``NW.b`` at 5,053 places
   * - Flow's extraction of the final database
     - setup +0.145 ns, hold +0.116 ns, no capacitance pin over: the last round's figures

The ``NW.b`` markers are gaps of one or two sites between cells, all over the core: the repair's final
database had no filler cells. Its last round had taken the fillers out before the incremental global route, as
every round does, found the extraction clean and filled the rows again in the same session, with no detailed
placement since the removal; the placer then placed no filler (DPL-0001, 0 instances). In the ``fbb1ecf``
build the same happened, but the antenna stage came after and filled the rows again.

Fix (commit ``27ba661``): the stage ships the round's own database, written before the fillers came out, which
is the database that the clean extraction measured. The final stage stops on a database without filler cells;
run on the trial's unfilled database, it stopped with "the routed database has no filler cells".

Release build
-------------

The release build is ``make signoff SIGNOFF_FLAGS=--record`` of commit ``27ba661`` from a clean checkout into an
empty build folder: SIGNOFF OPEN, 28 passed, open: routing. ``runs/signoff.csv`` is its record.

An earlier run of the same command reached the same commit by another path, described here, and gave the
generated pages, the picture and the own checks' figures. Its final database (``6_final.odb``), DEF and netlist
are byte for byte those of the release build, and its sign-off report has the same 102 figures but the RTL
simulation's run time. The two GDS files differ in their bytes. The release build's own checks, in its
``make signoff``, all passed with the same figures as the earlier run's (final-netlist simulations 8 of 8 in
985 s, interlock 12.522 ns slow and 4.918 ns fast).

The earlier run began on a clean checkout of ``e0e2ef9`` in an empty build folder. When
the trial found the missing fill, that run was in its sign-off; it was stopped, the checkout moved to
``27ba661`` and the same command run again. The stages up to the antenna stage have the same inputs in both
commits and were kept by their input keys; the routed repair, every stage after it, the sign-off and the own
checks ran on ``27ba661``. Six threads, eight for routing.

The routed stages repeated the trial's figures line for line (antenna 91, 7 and 0 nets; repair rounds as in the
trial's table), and the final stage found 212,482 filler cells. Stage times: antenna 740 s, routed repair in
``func`` 2,078 s, in ``shift`` 494 s, GDS 881 s.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Release build of ``fbb1ecf``
     - Release build of ``27ba661`` (own checks: the earlier run)
   * - Verdict
     - SIGNOFF OPEN, 26 passed; open: routing, slack, electrical (on a second sign-off run with the pending rows
       brought up to date)
     - SIGNOFF OPEN, 28 passed; open: routing
   * - Setup, slow, ``func`` and ``bist``
     - -0.045 ns, 1 endpoint
     - +0.145 ns
   * - Hold, fast, ``func`` / ``shift``
     - +0.040 / +0.039 ns
     - +0.116 / +0.051 ns
   * - Capacitance pins over, slow
     - 2
     - 0
   * - Clock slew, port skew
     - 138 ps, 0.366 ns
     - 138 ps, 0.346 ns
   * - DRC, LVS, antenna
     - clean
     - clean
   * - Standard cells routed, cell area
     - 66,825, 1,126,534 um2
     - 66,903, 1,127,085 um2
   * - Routed wire
     - 5.83 m
     - 5.83 m
   * - Utilization (own check)
     - 53.05%
     - 53.06%
   * - Own IR check at 1.25 times
     - failed on its accounting (drops VDD 0.32%, VSS 0.23%)
     - passes: VDD 0.32%, VSS 0.23%
   * - Channel spread, interlock
     - 0.715 ns, 13.348 ns
     - 0.682 ns, 13.393 ns

The routing row stands as a 'tool:' row: the check counts the 78 signal ports on the bond pads' TopMetal2 as
nets above Metal5, as before.
