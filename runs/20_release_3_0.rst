Release 3.0: the flag in the RTL, BURST rejected in every burst cycle, chains stitched by placement
===================================================================================================

This record covers the first build of release 3.0 ("Release 3.0" in the plan), a full mask set that keeps 2.1's
pins, pads, outline, macros and power grid. The RTL takes 2.1's missed-trigger flag as an ordinary register,
rejects a ``BURST`` from cycle ``F - 2`` to ``E`` of every burst and reads ``ID`` ``0x42480004``. The scan chains
are stitched again along the placement, and the link stage ``5_6_links`` is gone.

The build
---------

``make flow-final`` and ``make flow-gds`` of commit ``e4b09ce`` (RTL frozen at ``6d06ba9``) built the chip in a
build folder that held only the synthesis and global placement of the same RTL, from a trial of the same
commit's parents. The settings file had changed since, so every stage from the floorplan on ran again. The
sign-off (``signoff run signoff/bhangradrum.toml --record``), the stricter antenna reading and the own checks
then ran side by side on the final database, each own check as ``make signoff`` runs it. Later commits change
only documents, pictures, the generated report pages and ``runs/signoff.csv``, and the final-netlist capture test
(``d7808bb``), which ran here from its own commit on the same build. This is not the release build: that is one
``make signoff`` from a clean checkout into an empty folder, and it is still to be run.

The stages to the filled stream took 129 min (2.0: 147 min), without the link stage and with a shorter detailed
route (842 s against 1,079 s).

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Stage
     - Setup (ns)
     - Hold (ns)
     - Slew, cap misses
     - 2.0 setup
     - 2.0 hold
   * - Tree's repairs, ``func`` (placement estimate)
     - +0.138
     - +0.082
     -
     - +0.144
     - -0.247
   * - Tree's last hold step, ``shift`` (placement estimate)
     - +0.508
     - -0.658
     -
     - +0.151
     - -0.270
   * - Global route
     - +0.173
     - -0.488
     - 0, 1
     - +0.058
     - -0.485
   * - Routed repair, round 1 (extracted)
     - -0.491
     - -0.519
     - 50, 50
     - -0.654
     - -0.493
   * - Routed repair, round 3
     - +0.133
     - +0.089
     - 0, 0
     - +0.147
     - +0.068
   * - Shift hold repair, round 1
     - +11.058
     - -0.052
     - 0, 0
     - +11.298
     - +0.042
   * - Shift hold repair, round 2
     - +0.575
     - +0.031
     - 0, 0
     - +0.189
     - +0.051

Global routing had no overflow (Metal2 28.1%, Metal3 23.8% of resources used). The shift step of the routed
repair found 26 endpoints short of hold and added 25 delay cells, the count that the plan estimated for the links
that lost their lockup. The tree's repairs, which time hold on placement estimates, added more: the final netlist
holds 1,293 hold cells against 2.0's 1,044, while 341 lockup latches and their tie cells are gone.

Scan chains
-----------

The floorplan check measures every chain pin to pin on the database that it reads. On 2.0 it reads the final
database of 2.0's release build, on 3.0 this build's.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure, final database
     - 2.0
     - 3.0
   * - Chain lengths
     - 1,931, 1,930, 1,930, 1,930
     - 1,933, 1,933, 1,931, 1,925 (spread 0.41%)
   * - Lockup latches
     - 342
     - 1 (chain 1, from the SPI branch to the core clock)
   * - Scan wire, all chains
     - 372,731 um
     - 283,295 um
   * - Longest link from a flip-flop or latch
     - 2,208.1 um (``g_slice[63].shadow_duty[0]`` to the interlock gate of ``ch_out[7]``)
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

After placement the chains held 238,792 um (2.0: 324,502 um), and the stitch's own estimate at global placement
was 279,715 um. Most of the wire runs inside gated branches whose flip-flops are spread, which the plan keeps
whole. The flag ``u_core.u_regs.trig_missed_q_reg`` stands at place 527 of chain 0 from the scan input.

.. image:: images/release_3_0_scan_chains.png
   :width: 600

.. image:: images/release_2_0_scan_chains.png
   :width: 600

Timing by mode
--------------

The sign-off's verdict is SIGNOFF OPEN, 28 checks passed, with only the 'tool:' routing row open (the 78
signal ports on the bond pads read as nets above Metal5, as in every earlier release). Its slack check passed all
63 items and TNS is 0 in every mode and corner. The sign-off's hold figure is the worse of hold and removal.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Mode
     - Setup slow / typical / fast (ns)
     - Hold slow / typical / fast (ns)
     - 2.1, setup and hold
   * - ``func``, ``bist``
     - +0.133 / +2.658 / +3.767
     - +0.326 / +0.187 / +0.089
     - +0.147 / +2.362 / +3.588; +0.244 / +0.156 / +0.069
   * - ``shift``
     - +11.051 / +14.468 / +16.157
     - +0.133 / +0.090 / +0.031
     - +11.307 / +14.653 / +16.277; +0.244 / +0.129 / +0.051

The worst paths, from the timing page of this run (``make timing-report``):

::

   func, slow, setup  +0.133  u_core.u_regs.num_foci_q[2]_reg -> u_core.u_seq.access_enable[1]_reg/D, 19 stages
   func, fast, hold   +0.102  g_slice[23].shadow_duty[1]_reg -> g_slice[23].active_duty[1]_reg/D
   func, fast, removal +0.089 (asynchronous group)
   shift, slow, setup +11.051 ilock_n -> ch_out[45] through the scan-output interlock gate
   shift, slow, hold  +0.133  g_slice[8].shadow_phase[7]_reg -> g_slice[8].out_q_reg/SCD
   shift, fast, hold  +0.031  u_core.u_seq.burst_active_reg (clock at 1.146 ns)
                              -> u_core.u_regs.iterations_q[6]_reg/SCD (clock at 1.538 ns)

Shift hold is now set by links between clock branches, as the plan expected: the worst one runs from the
sequencer's free flip-flops to a register behind one of the register file's gates, whose clock arrives 0.39 ns
later, and the routed repair left it at +0.031 ns with its margin of 0.05 ns. Shift setup lost 0.256 ns at the slow
corner on the interlock path to the scan-output pad of chain 3, whose gate stands 561 um from its last flip-flop,
as in 2.0. ``func`` setup at the slow corner is 14 ps below 2.1's, on a register-file path to the sequencer, and
every other ``func`` and ``bist`` figure is better.

Electrical: 28 of 28 items, no slew, capacitance or fanout pin over. Clock slew 65 ps (2.1: 110 ps). Port skew in
``func`` 0.177 ns (2.1: 0.202 ns); in ``shift``, where every scan flip-flop counts as a port register, 0.386 ns
against a limit of 1.2 ns (2.1: 0.317 ns), from ``u_element.pair_element[5]`` at 3.305 ns against a mean of
2.919 ns.

Layout and own checks
---------------------

.. image:: ../doc/images/chip.png
   :width: 400

Every own check of ``make signoff`` passed on the final database but the stricter antenna reading, each run as
the target runs it:

- Floorplan and scan (``check-final-floorplan``): 27 of 27, utilization 53.1%, the chain items above.
- Layout (``check-layout``): utilization 53.10%; keep-out clear; channel spread 0.550 ns (slow fall edge,
  ``ch_out[34]`` at 7.761 ns to ``ch_out[7]`` at 8.311 ns); interlock, latest channel ``ch_out[57]`` 13.041 ns
  after ``ilock_n`` at the slow corner.
- Spare cells: 10 of 10, 49 groups, none in use, every point of the rows within 338.33 um of a group.
- Feed points: every feed point where the grid joins its pad.
- Own IR and current density at 1.25 times the peak window: VDD 0.30% and VSS 0.26% against 2%, and current density worst
  31.8% of ``DCCURRENTDENSITY`` against 70%, on a Metal1 rail at (1536.0, 1289.0) um in the workload scenario,
  beside the clock buffers where the sign-off's VDD drop also peaks (2.1: 0.28%, 0.25% and 23.6%).
- Scan shift through the final netlist: 4 of 4 chains, every bit back in order (52 s).
- Four-state: 69 of 69 control outputs known after reset.
- Final netlist with extracted delays (``final-sim``): 14 of 14 at the slow and fast corners, among them
  ``trig-missed`` and ``burst-meet``; in test mode the scan-output pads fell 3.123 ns and all channels 4.597 ns
  after ``ilock_n`` with the clock stopped (fast corner).
- Capture on the final netlist (``scan-capture-final``): 4 patterns, 30,888 captured bits and 1,368 gate outputs
  equal to the stitched netlist's at the slow and at the fast corner (752 s). The flag was loaded, set by a
  trigger during a burst and cleared by ``ERR_CLEAR`` in the captures.
- Stricter antenna reading of the stream (``make antenna-strict``, 4,543 s on three threads): **FAIL**, 8 markers::

     antenna-strict: Ant.b_Metal4: 2 markers at (1277.9, 1755.0), (1277.9, 1756.7)
     antenna-strict: Ant.b_Metal5: 2 markers at (1277.9, 1755.0), (1277.9, 1756.7)
     antenna-strict: Ant.b_TopMetal1: 2 markers at (1277.9, 1755.0), (1277.9, 1756.7)
     antenna-strict: Ant.b_TopMetal2: 2 markers at (1277.9, 1755.0), (1277.9, 1756.7)
     check: FAIL antenna-strict: 8 markers

  The markers lie on input ``A`` of ``fanout1975`` (``sg13g2_buf_1``, pin at (1277.8, 1756.0) um), net
  ``net1975``, a buffer of the tree stage's fanout repair. As with 2.0's marked net, the sign-off's antenna check
  and the router's pass it.

The sign-off's own figures: DRC clean; LVS clean with 263,569 instances, 59,809 nets and 82 ports (2.1: 263,557,
60,341 and 82); antenna clean; power 72.24 mW on the peak window (clock network 22.09 mW, pads 23.52 mW, macros
4.80 mW), against 2.1's 72.86 mW and the goal of 74.32 mW; static IR drop 0.241% on VDD (2.90 mV, at a clock buffer
at (1515.6, 1281.9) um) and 0.201% on VSS (2.41 mV); bench 16 of 16 items; mutants 29 of 30 (96.7%) and 17 of 20
in control (85.0%, 2.1: 80.0%), with survivors 11, 93, 98 and 101; coverage 99.68% of lines and 99.02% of
branches, as in 2.1; equivalence of the final netlist 7,722 of 7,722 registers; RTL comparison 7,763 of 7,814
registers proved and no difference in 64 random runs; gate-level runs 24 of 24.

Hand-off views
--------------

``make handoff`` on this build wrote and checked 15 files in ``build/flow/handoff`` (``handoff: PASS 15 files``,
112 s): the stream, LEF, netlist with and without supply pins, Liberty and SPEF at the slow, typical and fast
corners, the SDC of each mode and ``spare_cells.csv`` with the 49 groups, all free. ``make pinout`` wrote the
chain table of the pinout page again (1,933, 1,933, 1,931 and 1,925 flip-flops; lockups 0, 1, 0 and 0), and
``make pinout-check`` then passed.

What failed or went unchecked
-----------------------------

- ``make pinout-check`` failed on the committed pinout page of 2.0 (four chain rows) until ``make pinout`` wrote it
  again from this build.

- ``make check-power`` ran first before the sign-off had written its report, so it estimated the power, and
  OpenROAD's ``write_pg_spice`` then stopped with ``map::at`` (an instance without power in the estimate) after
  writing a network without sources. The check failed, as it must, and left that file behind, which a second run
  would have reused; the folder was cleared and the check ran again on the sign-off's power table.
- The channel spread grew from 0.454 ns to 0.550 ns (limit 2.0 ns): each channel register now drives its scan
  link of up to 31 um directly, where 2.0 gave 62 of them a buffer beside the register.
- Shift hold at the fast corner rests on the routed repair's 25 delay cells, and the tree's hold repairs add 249
  more hold cells than 2.0's, on estimates that the extraction later relaxed.
- The stricter antenna reading fails on one net (above). The flow has no step that cures such a net, so the
  release build waits for one.
- The release build, one ``make signoff`` from a clean checkout into an empty folder, has not been run.

The release build, with the antenna repair held 5% under the cumulative rule, is in the run record "Release 3.0:
the release build".
