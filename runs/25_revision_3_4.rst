Revision 3.4: a TopMetal1 plate over the slit width
=====================================================

Revision 3.4 mends a fault of the power grid that the sign-off did not show: where the north ``VSS`` join crosses
the core ring, it and the two ``VSS`` straps beside it made one TopMetal1 plate 33 um across, over the 30 um that
the kit allows without slits (``Slt.c.TM1``). The change is in the grid stage, so the layout is a new run from the
grid on. The whole build ran in one ``make signoff SIGNOFF_FLAGS=--record FINAL_SIM_JOBS=8`` of a clean checkout
of commit ``7be2034`` into an empty build folder, which ran the stages, the sign-off, the own checks and the
stricter antenna reading. Every figure below comes from that call unless it names another run.

The fault
---------

The grid stage slides each pad's join along the pad pin until it is 5 um clear of the other net. It did not look
at its own net. On the north side the join of the ``VSS`` pad runs on TopMetal1, and near the ``VDD`` pad the
mesh carries extra straps, so two ``VSS`` straps stand 17 um apart there, at 1,700.68 um and 1,725.68 um. The
16 um join at 1,717 um sat 0.32 um and 0.68 um from them over the 45 um where all three cross the ring. Those
gaps break the minimum space, so the pad stage filled them, and the join and both straps became one plate
33 um across, from (1,700.68, 2,858.90) to (1,733.68, 2,903.90) um. Its centre, (1,717.18, 2,881.40) um, is where
``Slt.c.TM1`` is reported.

The sign-off runs the kit's main deck, which has no slit rule. Its configuration left the kit's extra rules
(``sg13g2_maximal.drc``), which hold the slit rules of every metal, out of the run for a die of this size.

The mend
--------

- The grid stage now takes a join position only where every strap of the join's own net that runs beside it on
  its layer is either 5 um clear of it or overlaps it, and where the shape that they make together is under
  30 um across. The north ``VSS`` join moves from 1,717 um to 1,712 um: it overlaps the strap at 1,700.68 um,
  for a joined width of 19.32 um, and stands 5.68 um from the strap at 1,725.68 um. The seven other joins keep
  their places, and the pad stage's gap fill now finds nothing ("pads: 0 narrow gaps filled"; it filled two
  gaps before).
- The sign-off's configuration now runs the kit's extra rules on the whole die (``[decks] extra_rules = true``).
- The ``VSS`` feed point of the sign-off's power analysis follows the join to (1,712.00, 2,918.00) um, and so
  does the power-sources failing case, which still differs from the grid at its north ``VDD`` point alone.

The final netlist of this build equals, byte for byte, that of a build of revision 3.3's commit ``8fffa0d`` made on
the same machine beside it (one ``make build/flow/6_final.gds`` of a clean checkout into an empty folder), and the
stage logs of the two builds give the same figures. They differ in the grid alone.

What the decks say
------------------

Three readings with the kit's decks, two of them run by hand with KLayout 0.30.8 in deep mode outside the make
targets, show the fault and its mend. The scripts that cut the windows and sorted the markers are not in the tree.

- **The reported window.** A 300 um square around (1,717.18, 2,881.40) um was cut with KLayout's clip from the
  filled stream of each layout: that of this build, and that of a build of 3.3's commit ``8fffa0d`` made on the
  same machine beside it (above). The kit's ``sg13g2_maximal.drc`` gave 517 markers on 3.3's window and 516 on
  3.4's. The one more is ``Slt.c.TM1`` with the box (1,700.68, 2,858.90) to (1,733.68, 2,903.90) um, the only
  marker inside either window. Every other marker lies on the window's edge or inside a kit cell, in that cell's
  coordinates, and they are the same in both windows. The kit's ``ihp-sg13g2.drc`` (main rules) gave no marker
  inside either window, so it could not see the fault.
- **The whole die, grid only.** The stream of each grid database (``2_3_grid.odb``, before placement, without fill)
  went through ``sg13g2_maximal.drc`` whole, in about 9,400 s each. 3.3's grid gave 662 markers and 3.4's 661.
  Again the difference is the one ``Slt.c.TM1`` marker. The other 661 are the same in both: front-end and contact
  markers where the unplaced cells of that stage stand stacked at one point near the core's south-west corner, and
  the recommended pad rules ``Pad.d1R`` and ``Pad.kR`` within 330 um of the die's edge.
- **The sign-off.** This build's sign-off ran the kit's main rules and its extra rules in parts, 863 rules with the
  density rules, in 5,501 s. It found no marker. As in every sign-off, the 1,282 ``Pad.fR`` markers where the kit's
  bond pads meet their I/O cells were noted and not counted.

The build
---------

Synthesis gave 46,905 logic cells, as on 3.3. The stitch gave four chains of 1,942, 1,933, 1,941 and 1,935
flip-flops (spread 0.46%) with one lockup, in chain 1. Global routing had no overflow (Metal2 28.23%, Metal3
23.41% of resources used), with setup +0.095 ns and hold -0.263 ns before the routed repair. Detailed routing left
no violation. After it 82 nets read over the lowered antenna rule, and two repair rounds left none. The routed
repair took three extractions (setup -0.733, +0.165 and +0.169 ns) and the shift hold repair two (hold -0.069 and
+0.049 ns). The final stage found no net within 5% of the cumulative rule, and the final database holds 1,180
antenna diodes (3.3: 1,138). The stages took 141 min, the routed repair 65 min of it.

The build of 3.3's commit beside it gave each of these figures too. 3.3's own build, on another machine, read
28.22% of Metal2 at global routing and setup -0.521 ns at the routed repair's first extraction, so from global
routing on the two machines part ways, and the differences between the figures of 3.4 and 3.3 below come from the
machine.

The flag ``u_core.u_regs.trig_missed_q_reg`` stands at place 585 of chain 0's 1,942 flip-flops, counted from 1
for the first flip-flop after the scan-input pin, as on 3.3, from a trace of the final database's chain with the
flow's scan tracing procedures. ``make pinout`` wrote the pinout page's chain table from this build, unchanged.

.. image:: images/revision_3_4_scan_chains.png
   :width: 600

Timing by mode
--------------

The sign-off's verdict is **SIGNOFF OPEN**, 28 checks passed, with only the 'tool:' routing row open (the 78
signal ports on the bond pads read as nets above Metal5), as in every release; signoff 1.6d ran the row again. The
slack check passed all 63 items, with TNS 0 in every mode and corner. The hold figure is the worse of hold and
removal, and the setup figure the worse of setup and the output checks.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Mode
     - Setup slow / typical / fast (ns)
     - Hold slow / typical / fast (ns)
     - 3.3, setup and hold
   * - ``func``, ``bist``
     - +0.169 / +2.397 / +3.606
     - +0.277 / +0.157 / +0.090
     - +0.075 / +2.400 / +3.608; +0.282 / +0.149 / +0.075
   * - ``shift``
     - +11.599 / +14.811 / +16.336
     - +0.130 / +0.084 / +0.049
     - +11.310 / +14.598 / +16.189; +0.121 / +0.086 / +0.050

From the sign-off's slack report:

::

   func, slow, setup   +0.169  g_side[1].read_channel_q[4]_reg -> g_side[1].read_q[13]_reg/D
   func, slow, hold    +0.277  g_slice[18].active_duty[7]_reg -> g_slice[18].out_q_reg/D
   func, fast, hold    +0.090  g_lane[0].sum_re1[13]_reg -> u_element.odd_x[9]_reg/D
   shift, slow, setup  +11.599 ilock_n -> ch_out[45] (output check)
   shift, fast, hold   +0.049  g_slice[32].out_q_reg -> g_slice[32].active_phase[8]_reg/SCD

Electrical: 28 of 28 items, no pin over. Port skew in ``func`` 0.210 ns at the slow corner (limit 0.5 ns), in
``shift`` 0.375 ns (limit 1.2 ns). The clock slew is 103 ps (limit 150 ps), at
``u_channel.g_side[3].read_channel_q[3]_reg/CLK`` (3.3: 96 ps).

Sign-off figures besides timing: power 72.36 mW on the peak window (3.3: 72.37 mW, goal 74.32 mW); static IR drop
VDD 0.252% (3.03 mV), VSS 0.188% (2.25 mV), limit 1.6%, with the ``VSS`` feed at the moved join; DRC clean under
the main and the extra rules; LVS clean with 264,428 instances, 60,250 nets and 82 ports; antenna clean. Bench 16
of 16 items in 12 runs, gate simulation 24 of 24, coverage lines 99.69% and branches 99.03%. Mutants 96.7% of all
(29 of 30), control 90.0% in the report and 75.0% by the own bench alone (bars 85% and 70%); the survivors are 11,
93 and 101. Equivalence of the final netlist 7,751 of 7,751 registers; RTL comparison 7,791 of 7,843 proved and
the rest on 64 random runs of 20,000 cycles. The crossing check passed its 16 items. The sign-off took about
95 minutes, 5,501 s of it in the DRC.

Own checks
----------

.. image:: ../doc/images/chip.png
   :width: 400

The own checks ran in the same call after the sign-off. Its final-netlist runs and scan capture also ran once more
beside the sign-off's last hour, by ``make final-sim`` (``FINAL_SIM_JOBS=8``) and ``make scan-capture-final`` with
``FLOW_OUT`` on a copy of the build folder and the sign-off's SPEF, so that their figures were in before the call
reached them. The call's own ``make final-sim`` then gave the same 18 of 18, with the same windows, step counts and
test-mode latencies (2,686 s), and its ``make scan-capture-final`` the same 31,004 bits and 1,368 gate outputs
equal at both corners (922 s). The call's log has no failed step.

- Floorplan and scan (``check-final-floorplan``): 27 of 27, the chains above with 281,347 um of scan links, the
  longest 978.5 um from the ``spi_cs_n`` scan-input pad to ``g_lane[0].op_tag[0]`` in chain 2 and 750.0 um from
  the ``trig`` pad, and pad registers' links at most 29.1 um.
- Feed points (``check-power-sources``): every feed point where the grid joins its pad, the moved ``VSS`` point
  at (1,712.00, 2,918.00) um among them.
- Layout (``check-layout``): 6 of 6. Utilization 53.15%, keep-out clear, channel spread 0.544 ns (slow fall edge,
  ``ch_out[53]`` at 7.877 ns to ``ch_out[7]`` at 8.421 ns), latest channel 8.704 ns (``ch_out[10]``, rise),
  interlock 13.279 ns to ``ch_out[56]`` at the slow corner, frame end +25.900, +23.255 and +21.827 ns at the slow,
  typical and fast corners (no path in ``shift``), and reset race +1.429, +0.839 and +0.521 ns
  (``access_data[15]`` at each corner, ``func`` and ``bist`` alike).
- Spare cells: 10 of 10, 49 groups, none in use, every point of the rows within 338.33 um of a group.
- Own IR at 1.25 times the peak window: VDD 0.31% and VSS 0.24% against 2%. Current density: worst 28.2% of
  ``DCCURRENTDENSITY`` against 70%, on the Metal1 rail at (684.01, 1319.22) um in the ``bist0`` scenario (3.3:
  27.8%).
- Scan shift through the final netlist: 4 of 4 chains, every bit back in order.
- Four-state: 69 of 69 control outputs known after reset.
- Final netlist with extracted delays (``final-sim``): 18 of 18 at the slow and fast corners, the two sweeps
  included (2,365 s at eight runs at a time). In test mode the scan-output pads fell 2.973 ns and all channels
  4.762 ns after ``ilock_n`` with the clock stopped (fast corner; slow corner 7.491 and 12.173 ns).
- Capture on the final netlist (``scan-capture-final``): 4 patterns, 31,004 captured bits and 1,368 gate
  outputs equal to the stitched netlist's at the slow and the fast corner; the flag loaded, set and cleared in
  each capture (1,153 s).
- Stricter antenna reading of the stream: no marker in 31 rule categories (4,920 s).

``make handoff CHECK_SPEF_DIR=build/signoff/bhangradrum/parasitics`` on the build gave ``handoff: PASS 15
files`` (83 s). The views are not committed.

The sweeps
----------

Both sweeps ran on the sign-off's SPEF, eight runs at a time (checks page, "Sweeps across a clock edge"):

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Sweep
     - 3.3
     - 3.4
   * - ``ilock-swap-sweep``, slow and fast
     - windows -5.534 and -2.038 ns (``burst_hold``); 16 and 16 steps, all pass
     - windows -5.500 and -2.018 ns (``burst_hold``); 15 and 16 steps, all pass (230 s and 283 s)
   * - ``reset-load-sweep``, slow
     - ``macro_run`` decides at -3.025 ns, ``access_address[7]`` at -5.880 ns; 261 steps, all pass
     - ``macro_run`` decides at -3.000 ns, ``access_address[7]`` at -5.820 ns; 262 steps from -9.627 to
       +8.000 ns, all pass (879 s)
   * - ``reset-load-sweep``, fast
     - ``macro_run`` at -1.175 ns, ``access_address[7]`` at -2.246 ns; 120 steps, all pass
     - ``macro_run`` at -1.156 ns, ``access_address[7]`` at -2.232 ns; 122 steps from -4.127 to +9.844 ns, all
       pass (636 s)

In the interlock sweep's dry run only ``burst_hold``'s data input changed among the probes, and every step ended
with ``SWAP_PENDING`` clear and the next burst on the new set at all 64 channels.

What failed or went unchecked
-----------------------------

- The windows and the grid-only streams above were cut and run by hand; no make target repeats them, and their
  scripts are not in the tree. The flag's place comes from a short trace, also not in the tree, on the flow's
  scan tracing procedures.
- The machine of this build does not repeat 3.3's recorded build, as "The build" gives.
- ``make timing-report`` failed on this build as on 3.3's, so the timing page still shows revision 3.2's build.
  The worst ``func`` recovery item at the slow corner, from ``rst_n`` to ``u_rst_sync.stage2_reg/RESET_B`` with
  +0.834 ns, is not among the paths that the sign-off's report lists, whose worst recovery path has +3.903 ns.
- No final-netlist run with extracted delays has a swap pending at a burst's end with the next burst started in
  the cycle after it. The bench runs it on the RTL and the sign-off's gate simulations on the netlists.
- ``macro_run`` samples an asynchronous fall with one register, and the reset-race margin leaves out clock
  uncertainty.
- ``ID`` still reads ``0x42480004``.
- The control mutants stay at 75.0% by the own bench alone (bar 70%).
- Not run: the sweeps at the typical corner, and a second build from an empty folder at the landing commit.
