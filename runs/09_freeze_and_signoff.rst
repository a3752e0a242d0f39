RTL freeze, routing and the first whole sign-off
================================================

The RTL was frozen at commit ``cde0072`` and the core set to 2,449.44 um (die 3,210 um, 10.30 mm2) for 53%
utilization after the clock tree. This chip was then built through every stage to a filled GDS in one build
folder at eight routing threads and six for the rest, and ``signoff run`` ran whole on it. The flow
scripts are those of the commit that adds this record; the stages up to the repair after the tree ran before
the shift hold stage was added to the same script.

Changes that the runs called for
--------------------------------

- After the clock tree the worst paths ran between the west band and the centre band: the sequencer's bank
  select into the lane's entry adder (-1.10 ns). Each lane now registers its operation. At global routing the
  element unit's CORDIC (three iterations a stage, -0.868 ns on the routing estimate) and the lane's bank
  select (-0.733 ns) still missed, so the lane registers the selected entry before its adders and the CORDIC
  registers after every second iteration and after the angle sum. An iteration takes 2,115 cycles.
- Antenna diodes could not be legalized out of the middle of the centre band's fence (DPL-0036). The fences are
  dissolved once placement is done.
- The last setup repair left 20 hold misses in ``shift``, the scan inputs' first flops by up to 1.66 ns. A hold
  repair in ``shift`` after it inserted 86 buffers.
- Detailed routing left 51 to 56 nets over the antenna ratio. A stage after routing repairs them in rounds.
- The first sign-off of a routed trial chip found slew, capacitance, clock slew and hold misses on the routed
  wires. A stage after detailed routing repairs them on extracted parasitics (see below).
- The grid stage's stubs ended 3 um inside each core supply pad, where the pads carry the VSS bus, so every VDD
  stub touched VSS (one short in the sign-off's routing and LVS checks) and no VDD stub reached its own pin.
  The final stage cuts the VDD stubs back, joins each VDD pad on TopMetal2 across its VDD bus, and removes one
  of each pair of abutting TopVia2 arrays (136 TV2.a and 688 TV2.b markers on the trial chip).
- Metal2 read 30.9% over the die against 35% (M2.j). Its fill pitch is now 3.8 um.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 14 24

   * - Stage
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Note
   * - Placement, ideal clocks
     - +0.104
     - 0
     - not repaired
     - 64,747 cells, 1,018,789 um2, 53.0%
   * - Tree and ``func`` repair
     - +0.061
     - 0
     - +0.086
     - macros lead by 0.794 ns
   * - ``bist`` repair
     - +0.061
     - 0
     - +0.104
     -
   * - ``shift`` hold repair
     - +16.290
     - 0
     - -2.340
     - 15,241 endpoints found, 234 buffers
   * - Last ``func`` setup repair
     - +0.058
     - 0
     - +0.101
     -
   * - ``shift`` hold repair again
     - +16.290
     - 0
     - -0.008
     - 66 endpoints, 86 buffers
   * - Global route, routing estimate
     - -1.376
     - -3.601
     - -1.028
     - no overflow after 70 s
   * - Detailed route, extracted
     - -1.340
     - not reported
     - -0.385
     - 0 violations, 1,063 s
   * - Repair on the routed wires
     - not reported
     - not reported
     - not reported
     - 427 cells added or changed

Setup is at the slow corner in ``func`` and hold at the fast corner; ``shift`` rows give that mode's figures.
Before routing the figures use placement parasitics. The setup miss after global routing is ``trig`` into its
synchronizer: the hold buffers that ``shift`` needs on the scan input (clock at the flops about 2.5 ns after
the pin at the fast corner, input delay 0) add to the functional path, whose input delay is 4 ns.

Global routing ended with no overflow in 70 s (7,274,426 um), against 101,275 after one pass and no convergence
in the first pass. Its antenna repair inserted about 950 diodes. Detailed routing took 1,063 s and ended with no
violation (5,867,765 um). The repair on the routed wires found 1 long clock wire, 205 slew, 65 fanout and 49
capacitance violations (140 cells resized, 181 buffers) and 84 hold endpoints (105 buffers), and rerouted 945
nets in 439 s, which left 123 nets over the antenna ratio. Two antenna rounds cleared them in 780 s. The GDS
stage took 899 s.

Own checks on the final database
--------------------------------

.. code-block:: text

   check: 26 passed, 0 failed   (floorplan and scan: pads, macros, keep-out, straps, 4 chains of 1910, 1910,
                                 1909 and 1909 flip-flops, spread 0.05%, 4 lockups)
   check: FAIL utilization: 54.89% of the core less the keep-out, target 53.0% within 1 point
   check: PASS keep-out-clear: no cell, wire, via or strap inside the 300 um keep-out
   check: PASS channel-spread: widest spread 1.146 ns (slow fall edge, ch_out[36] at 7.978 ns to ch_out[26]
          at 9.125 ns), limit 2.0 ns
   check: PASS interlock: latest channel ch_out[63] at slow, 20.022 ns from ilock_n, budget 40.0 ns (4 cycles)
   scan-shift: 4 passed, 0 failed in 76 s
   four-state: 69 passed, 0 failed
   check: PASS ir drop VDD 0.40% VSS 0.36% at 1.25 x 91.102 mW (estimate: OpenROAD report_power, typical
          corner, activity 0.2), limit 2.00%
   check: PASS current-density worst 32.3% of DCCURRENTDENSITY (limit 70%) in bist2, a VSS Metal1 rail

   With the sign-off's power (52.118 mW less the pads' 3.480 mW):
   check: PASS ir drop VDD 0.30% VSS 0.30% at 1.25 x 48.638 mW, limit 2.00%
   check: PASS current-density worst 29.4% of DCCURRENTDENSITY (limit 70%) in bist0, a VDD Metal1 rail

Channel spread and interlock use the sign-off's extracted SPEF. In the IR check every core supply pad feeds its
ring (VDD 35.1, 17.2, 37.2 and 5.4 mA from the west, north, east and south pads), and no supply
wire lies on the other net's pad pin. The map is ``runs/images/ir_map_final.png`` (VDD left, VSS right). The outline was sized from the placed database
(53.0%); the tree, the repairs, about 1,100 antenna diodes and the repair on the routed wires added 1.9 points.

Sign-off
--------

The whole run (``signoff run signoff/bhangradrum.toml -D flow=<folder> -j 4 --record``) took 56 minutes and
ended ``SIGNOFF FAIL``: 23 checks passed (among them bench, coverage, mutants, gate-level runs on both netlists,
equivalence, RTL match, structure, crossings, placement, grid, antenna, power, IR, LVS, corners, parasitics,
constraints, SDC and exceptions), and routing, DRC, slack, clocks and electrical failed. The goal on iteration
cycles is open, and every miss stands in ``signoff/pending``.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Mode
     - Slow, 1.08 V, 125 C
     - Typical, 1.2 V, 25 C
     - Fast, 1.32 V, -40 C
   * - ``func`` setup
     - -2.551 ns (170 endpoints, TNS -82.2 ns)
     - +1.499 ns
     - +3.044 ns
   * - ``func`` recovery
     - -4.498 ns (59 endpoints)
     - +1.376 ns
     - +3.552 ns
   * - ``func`` hold
     - +0.167 ns
     - +0.062 ns
     - +0.039 ns
   * - ``bist``
     - as ``func``
     - as ``func``
     - as ``func``
   * - ``shift`` setup
     - +16.483 ns
     - +17.719 ns
     - +18.448 ns
   * - ``shift`` hold
     - +0.167 ns
     - +0.062 ns
     - -0.043 ns (2 endpoints)

The worst setup path is the channel read chain of the north side:

.. code-block:: text

   3.583  u_core.u_channel.g_side[1].read_channel_q[0]_reg/Q
   4.277  fanout4414/X (sg13g2_buf_2)
   6.873  fanout6126/X (sg13g2_buf_1)      2.13 ns into 456 fF, added on the routed wires
   7.794  fanout6125/X (sg13g2_buf_1)
   8.326  u_core.u_channel.g_slice[8].u_slice._12_/Y (compare)
   ...    one o21ai and one inverter a slice, g_slice[8] to g_slice[16]
          slack -2.551 ns at u_core.u_channel.g_side[1].read_q[9]_reg/D

The worst recovery path runs from the core reset synchronizer through a 1.2 ns delay cell of the scan hold
repair, the reset's location tree, and two 1x fanout buffers of the repair on the routed wires (3.10 ns into
671 fF and 2.33 ns into 479 fF) to the side stages' run flags. The ``trig`` input misses its 10 ns bound into
its synchronizer by 1.313 ns behind eight delay cells of the scan hold repair.

Other checks:

- Electrical: 391 pins over their slew limit at the slow corner, worst the macros' ``A_DIN`` pins at 3.586 ns
  against 0.595 ns, and 117 over capacitance, worst the 1x fanout buffers at up to 671 fF against 300 fF.
- Clocks: 390 ps of slew at 19 of 7,642 clock pins at the typical corner (150 ps allowed), and 0.613 ns of skew
  at 3 of 68 port registers (0.5 ns).
- Routing: no short and no open; 78 ports on the bond pads count as nets above Metal5 (a ``tool:`` row).
- DRC: Metal2 density 32.57% against 35% (M2.j), and four 800 um windows under 25% (M2Fil.h). The TopVia2 and
  TopMetal1 faults of the trial chip are gone. The extra rules were not run.
- LVS: clean, with the VDD-to-VSS short of the trial chip gone.
- IR at the workload's 52.1 mW (typical corner): VDD 0.242% (2.90 mV), VSS 0.239% (2.86 mV), limit 1.6%.
- Die 10.30 mm2, core 6.00 mm2, cell area 1.132 mm2, signal wire 5.90 m, 66,569 timed endpoints.

With the repair on the routed wires, hold passes in ``func`` and ``bist`` at every corner, where the trial chip
without it missed by up to 0.186 ns on 27 endpoints. Its fanout repair, however, added the 1x buffers that now
cause the recovery and read-chain misses and part of the capacitance misses. The next round keeps the 1x and 2x buffers out of that repair, splits the read chain,
confines the scan hold repair to the scan inputs, and moves the pad joins into the grid stage.

Not run: ``make signoff`` end to end from a clean checkout, and the kit's extra DRC rules.
