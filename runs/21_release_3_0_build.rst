Release 3.0: the release build
==============================

This record covers the release build of release 3.0: one ``make signoff SIGNOFF_FLAGS=--record`` of a clean
checkout of commit ``743087a`` (tag ``v3.0``) into an empty build folder, in one call. It built the chip from
synthesis to the filled stream, then ran the sign-off and the own checks on the final database, and the stricter
antenna reading of the stream beside them. The call ended with exit status 0 after 195 min. The first build of
3.0, whose stricter antenna reading failed on one net, is in the run record "Release 3.0: the flag in the RTL,
BURST rejected in every burst cycle, chains stitched by placement".

What changed since the first build
----------------------------------

Only the antenna repair of the routed stages (commit ``743087a``, plan section "Antenna margin"). The stricter
reading of the first build marked input ``A`` of ``fanout1975`` at a cumulative ratio of 200.06, where OpenROAD
read 199.34: the kit's deck counts the gate's own Metal1 pin, OpenROAD does not, and ``repair_antennas
-ratio_margin`` lowers only the partial ratios. The antenna, routed repair and shift hold repair stages now check
and repair against the routing layers' cumulative rule lowered by 5%, and restore the kit's rule before they go
on. The RTL is that of the freeze, ``6d06ba9``.

The build
---------

Of the 16 stage outputs from synthesis to detailed routing (``1_synth.v`` to ``5_2_route.odb``), 15 are byte
for byte those of the first build's folder. ``4_2_func.odb`` differs, yet the database made from it,
``4_3_bist.odb``, and every later one up to ``5_2_route.odb`` are again the same; the cause was not looked into.
The placement, the tree, the stitch and the detailed routes are therefore the first build's. From the antenna
stage on the builds differ.
The stages to the filled stream took 108 min of stage time; the whole call, with the sign-off and the own checks
after it, 195 min.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Stage
     - Setup (ns)
     - Hold (ns)
     - Slew, cap misses
     - First build setup
     - First build hold
   * - Global route (same database)
     - +0.173
     - -0.488
     - 0, 1
     - +0.173
     - -0.488
   * - Routed repair, round 1 (extracted)
     - -0.591
     - -0.519
     - 50, 50
     - -0.491
     - -0.519
   * - Routed repair, round 2
     - +0.086
     - +0.091
     - 0, 2
     - +0.081
     - +0.091
   * - Routed repair, round 3
     - +0.140
     - +0.091
     - 0, 0
     - +0.133
     - +0.089
   * - Shift hold repair, round 1
     - +11.031
     - -0.037
     - 0, 0
     - +11.058
     - -0.052
   * - Shift hold repair, round 2
     - +0.575
     - +0.032
     - 0, 0
     - +0.575
     - +0.031

Antenna repair under the lowered rule (``build/flow/antenna.log``, ``eco.log``, ``finish.log``):

- After detailed routing 94 nets read over 190, against 71 over 200 on the first build; three repair rounds left
  6, 1 and 0. ``net1975`` took three diodes (``ANTENNA_849`` to ``ANTENNA_851``), which the final database
  keeps.
- The routed repair's first round left 29 nets over the lowered rule, and two antenna rounds cured them; its
  second round left none (the first build: 29, then 7).
- The shift hold repair found 27 endpoints short of hold and added 26 delay cells; no antenna violation followed.
- The final stage: ``0 nets within 5% of the cumulative antenna rule``, and none over the kit's rule.
- The final database holds 1,039 antenna diodes (first build 1,025).

Global routing had no overflow, as on the first build (Metal2 28.09%, Metal3 23.82% of resources used).

Scan chains
-----------

The stitch is that of the first build; the floorplan check measures the chains pin to pin on the final
database.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure, final database
     - 2.0 (release build)
     - 3.0 (this build)
   * - Chain lengths
     - 1,931, 1,930, 1,930, 1,930
     - 1,933, 1,933, 1,931, 1,925 (spread 0.41%)
   * - Lockup latches
     - 342
     - 1 (chain 1, from the SPI branch to the core clock)
   * - Scan wire, all chains
     - 372,731 um
     - 283,094 um
   * - Longest link from a flip-flop or latch
     - 2,208.1 um
     - 887.1 um (``u_combine.out_x[7]`` to ``u_focus.weight_mantissa[212]``)
   * - Longest link from a scan-input pad
     - not measured
     - 976.8 um (``spi_cs_n`` to ``g_lane[0].read_tag[2]``)
   * - Pad register to its next chain cell, largest
     - 968.5 um, 63 of 69 over 50 um (62 buffered by ``5_6_links``)
     - 31.0 um (``g_slice[22].out_q`` to ``g_slice[22].active_phase[9]``)
   * - Link buffers
     - 62
     - 0

The flag ``u_core.u_regs.trig_missed_q_reg`` stands at place 527 of chain 0. ``make pinout`` wrote the pinout
page's chain table from this build unchanged, and ``make pinout-check`` passed.

.. image:: images/release_3_0_scan_chains.png
   :width: 600

Timing by mode
--------------

The sign-off's verdict is **SIGNOFF OPEN**, 28 checks passed, with only the 'tool:' routing row open (the 78
signal ports on the bond pads read as nets above Metal5). Its slack check passed all 63 items, and TNS is 0 in
every mode and corner. The hold figure is the worse of hold and removal.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Mode
     - Setup slow / typical / fast (ns)
     - Hold slow / typical / fast (ns)
     - 2.1, setup and hold
   * - ``func``, ``bist``
     - +0.140 / +2.641 / +3.757
     - +0.330 / +0.185 / +0.091
     - +0.147 / +2.362 / +3.588; +0.244 / +0.156 / +0.069
   * - ``shift``
     - +11.030 / +14.453 / +16.145
     - +0.157 / +0.100 / +0.032
     - +11.307 / +14.653 / +16.277; +0.244 / +0.129 / +0.051

The worst paths, from the timing page of this run (``make timing-report``):

::

   func, slow, setup   +0.140  u_core.u_regs.num_foci_q[2]_reg -> u_core.u_seq.access_enable[1]_reg/D, 19 stages
   func, slow, hold    +0.330  g_slice[19].active_duty[7]_reg -> g_slice[19].out_q_reg/D
   func, fast, hold    +0.101  g_slice[23].shadow_duty[1]_reg -> g_slice[23].active_duty[1]_reg/D
   func, fast, removal +0.091 (asynchronous group)
   shift, slow, setup  +11.030 ilock_n -> ch_out[45] through the scan-output interlock gate, 7 stages
   shift, slow, hold   +0.157  g_slice[10].shadow_duty[7]_reg -> g_slice[10].out_q_reg/SCD
   shift, fast, hold   +0.032  u_core.u_seq.burst_active_reg (clock at 1.144 ns)
                               -> u_core.u_regs.iterations_q[6]_reg/SCD (clock at 1.537 ns)

The ``bist`` mode gives the figures of ``func``. Of the paths that both run records list, all but one are the
first build's, with slacks 1 to 21 ps apart (shift setup 21 ps lower); shift hold at the slow corner moved from
``g_slice[8]`` (+0.133 ns) to ``g_slice[10]`` (+0.157 ns).

Electrical: 28 of 28 items, no slew, capacitance or fanout pin over. Clock slew 64.7 ps. Port skew in ``func``
0.171 ns at the slow corner (limit 0.5 ns); in ``shift``, where every scan flip-flop counts as a port register,
0.392 ns against 1.2 ns.

Layout and own checks
---------------------

.. image:: ../doc/images/chip.png
   :width: 400

Every own check of ``make signoff`` passed, in the same call:

- Floorplan and scan (``check-final-floorplan``): 27 of 27, utilization 53.1%, the chain items above.
- Feed points (``check-power-sources``): every feed point where the grid joins its pad.
- Layout (``check-layout``): 4 of 4; utilization 53.11%; keep-out clear; channel spread 0.540 ns (slow fall
  edge, ``ch_out[34]`` at 7.760 ns to ``ch_out[7]`` at 8.301 ns), latest channel 8.624 ns (``ch_out[8]``, rise);
  interlock, latest channel ``ch_out[57]`` 13.101 ns after ``ilock_n`` at the slow corner.
- Spare cells: 10 of 10, 49 groups, none in use, every point of the rows within 338.33 um of a group.
- Own IR and current density at 1.25 times the peak window: VDD 0.30% and VSS 0.26% against 2%; current
  density worst 31.8% of ``DCCURRENTDENSITY`` against 70%, on the Metal1 rail at (1536.0, 1289.0) um.
- Scan shift through the final netlist: 4 of 4 chains, every bit back in order.
- Four-state: 69 of 69 control outputs known after reset.
- Final netlist with extracted delays (``final-sim``): 14 of 14 at the slow and fast corners, among them
  ``trig-missed`` and ``burst-meet``; in test mode the scan-output pads fell 3.133 ns and all channels 4.619 ns
  after ``ilock_n`` with the clock stopped (fast corner; slow corner 8.029 and 11.991 ns).
- Capture on the final netlist (``scan-capture-final``): 4 patterns, 30,888 captured bits and 1,368 gate outputs
  equal to the stitched netlist's at the slow and the fast corner; the flag loaded, set and cleared in the
  captures.
- Stricter antenna reading of the stream (``make antenna-strict``, 4,921 s):
  ``check: PASS antenna-strict: no marker in 31 rule categories``.

The sign-off's own figures: DRC clean (591 rules and density); LVS clean with 263,598 instances, 59,811 nets and
82 ports; antenna clean; power 72.26 mW on the peak window (clock network 22.10 mW, pads 23.52 mW, macros
4.80 mW), against 2.1's 72.86 mW and the goal of 74.32 mW; static IR drop 0.2415% on VDD (2.90 mV, at
``clkbuf_6_13__f_clk_core_regs``, (1515.6, 1281.9) um) and 0.2018% on VSS (2.42 mV); utilization 52.33% by the
sign-off's count; bench 16 of 16 items; mutants 29 of 30 (96.7%) with survivor 11, and in control 85.0% in the
report's figure, 80.0% by the design's own bench alone, which the sign-off notes as the figure that binds at a
release (bars 26 of 30 and 14 of 20), with survivors 93, 98 and 101; coverage 99.68% of lines and 99.02% of
branches; equivalence of the final netlist 7,722 of 7,722 registers; RTL comparison 7,763 of 7,814 registers
proved, the other 51 compare points on 20,000 random cycles with no difference; gate-level runs 24 of 24.

Hand-off views
--------------

``make handoff`` on this build wrote and checked 15 files in ``build/flow/handoff`` (``handoff: PASS 15 files``,
117 s): the stream, LEF, netlists with and without supply pins, Liberty and SPEF at the slow, typical and fast
corners, the SDC of each mode and ``spare_cells.csv`` with the 49 groups, all free. ``make timing-report``,
``make grid-report``, ``make picture`` and ``make picture-chains`` then wrote the timing and grid pages' figures
and the pictures from this build.

What failed or went unchecked
-----------------------------

- Nothing failed in the call. The routing check's 'tool:' row stays open, as in every release, with the own
  floorplan check standing in ("signal layers": signal wiring only up to Metal5).
- The stricter antenna reading is still a check after the stream. The flow's lowered rule predicts it from
  OpenROAD's ratios, and the 5% margin rests on the three nets that the reading has marked so far (ratios
  within 1% of the rule); a net whose deck ratio exceeds OpenROAD's by more than 5% would still show only there.
- The mutant figures of the control draw differ between the report (85.0%) and the sign-off's note on the
  design's own bench (80.0%); both are above the bar of 14 of 20.
- The open items of the README and the release notes stand: the F9 gating, the ``BURST`` at cycle ``E`` and the
  in-cycle ``ilock_n`` races on the RTL only, the capture reference's shared synthesis, the equivalence resting on
  the declared patch, ``make final-sim-rtl`` in Icarus, and the four mutant survivors.
