Revision 3.2: macro_run ahead of the reset tree
===============================================

Revision 3.2 completes the third repair of revision 3.1 in one new layout. On 3.1 a reset at the edge that loads
a host write could still write a partly cleared word, which the gate-level reset sweep showed at both corners. The
change is in the RTL, so the layout is a new run from synthesis. The stages ran in one ``make signoff
SIGNOFF_FLAGS=--record`` of a clean checkout of commit ``1d0b2d9`` into an empty build folder. Before the flow
reached the sign-off, the checkout was moved forward to commit ``e06c0a0``, which changes no input of a
stage (RTL, flow scripts, settings and constraints are those of ``1d0b2d9``), so the sign-off and the own checks
ran with the new reset-race check and the mended scan capture check.

The sign-off of that first call failed its crossing check. The sign-off configuration named the source of the SPI
reset crossing by the net ``u_core.u_rst_sync.stage2``, which now carries ``rst_early_n``, so 95 crossings read as
unlisted. The call was stopped in the sign-off, and the entry was changed to name the register (commit
``8153ebe``, no stage input). A second ``make signoff SIGNOFF_FLAGS=--record`` in the same build folder found
every stage up to date and ran the whole sign-off, the own checks and the stricter antenna reading again. Every
figure below comes from the stages of the first call and from the sign-off and own checks of the second.

The fault
---------

On 3.1 the access registers and the banks' BIST port registers take the core reset only through ``macro_run``, a
register that samples it at each clock edge, and both macro enables are gated with ``macro_run``. ``macro_run``
sampled ``core_rst_n`` at the end of the reset tree, though. The registers that the tree clears at once, among
them the host request and ``u_spi.wdata_q``, reach the access registers' data inputs through their clear-to-output
arcs. At the slow corner the timer gave 1.30 ns from the tree's root through ``wdata_q[12]``'s clear to
``access_data[12]/D`` against 1.46 ns to ``macro_run/D``. A fall of ``rst_n`` in that gap left ``macro_run`` at 1
through the edge while ``access_data[12]`` loaded a cleared bit, and the macro wrote the word at the next edge.
The sweep found it in a 99 ps window at the fast corner and a 17 ps window at the slow corner.

``macro_run`` now samples stage 2 of the reset synchronizer directly, through the new output ``rst_early_n`` of
``reset_sync``, ahead of the test mux and the tree. Every register that the tree clears sees the fall a test mux,
the tree and a clear-to-output arc later. At the last edge where ``macro_run`` still reads 1, the macro port
registers therefore load values from before the reset, so the write that they carry finishes whole. At the next
edge ``macro_run`` reads 0, the enables close, and the registers clear. In ``func`` and ``bist`` the logic is
that of 3.1, since the core reset there is stage 2 itself. In test mode ``macro_run`` follows stage 2, whose clear
is the ``rst_n`` pad, in place of the pad through the test mux.

The scan capture check held the synchronizers' second stages by their output nets, which now take the name of
``rst_early_n``, and stopped on the stitched netlist. It now names the held registers by instance.

``make check-reset-race`` (checks page, "Timing checks") times the race with the clear arcs on, in ``func`` and
``bist`` at every corner. It finds the macro port registers from the netlist, 172 besides ``macro_run``: 52 of the
sequencer's ``access_*`` registers and 15 BIST port registers in each bank. On 3.1's final database with its
sign-off SPEF it fails, with ``access_data[12]`` worst at every corner: -1.203 ns slow, -0.809 ns typical and
-0.575 ns fast. The margin leaves out any credit for the reset path that both registers share, so it is
pessimistic by about 0.3 ns.

The build
---------

Synthesis gave 46,897 logic cells, as on 3.1. The floorplan, grid, spare cells and constraints are those of 3.1.
The stitch gave four chains of 1,937, 1,938, 1,940 and 1,936 flip-flops (spread 0.21%) with one lockup, now in
chain 1. Global routing had no overflow (Metal2 28.31%, Metal3 23.70% of resources used), with setup +0.084 ns
and hold -0.286 ns before the routed repair. Detailed routing left no violation. After it 96 nets read over the
lowered antenna rule, and five repair rounds left one, which the routed repair's antenna rounds cured. The
routed repair took four extractions (setup -1.363, -0.001, +0.122 and +0.122 ns) and the shift hold repair two
(hold -0.045 and +0.050 ns). The final stage found no net within 5% of the cumulative rule, and the final
database holds 1,133 antenna diodes (3.1: 1,135). The stages took 119 min of stage time.

The flag ``u_core.u_regs.trig_missed_q_reg`` stands at place 1,010 of chain 0's 1,937 flip-flops, counted from 1
for the first flip-flop after the scan-input pin, along the chain through its hold buffers. The same count on 3.1's
final netlist gives 561, as its record says. ``make pinout`` wrote the pinout page's chain table from this build.

.. image:: images/revision_3_2_scan_chains.png
   :width: 600

Timing by mode
--------------

The sign-off's verdict is **SIGNOFF OPEN**, 28 checks passed, with only the 'tool:' routing row open (the 78
signal ports on the bond pads read as nets above Metal5), as in every release. The slack check passed all 63
items, with TNS 0 in every mode and corner. The hold figure is the worse of hold and removal, and the setup figure
the worse of setup and the output checks.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Mode
     - Setup slow / typical / fast (ns)
     - Hold slow / typical / fast (ns)
     - 3.1, setup and hold
   * - ``func``, ``bist``
     - +0.122 / +2.380 / +3.630
     - +0.209 / +0.131 / +0.079
     - +0.123 / +2.399 / +3.612; +0.317 / +0.195 / +0.090
   * - ``shift``
     - +11.476 / +14.756 / +16.331
     - +0.095 / +0.074 / +0.050
     - +11.089 / +14.485 / +16.139; +0.095 / +0.072 / +0.052

From the sign-off's slack report:

::

   func, slow, setup   +0.122  trig -> u_trig_sync.stage1_reg/D (input check)
   func, slow, hold    +0.209  g_slice[51].active_duty[7]_reg -> g_slice[51].out_q_reg/D
   func, fast, hold    +0.079  g_slice[51].active_duty[7]_reg -> g_slice[51].out_q_reg/D
   shift, slow, setup  +11.476 ilock_n -> ch_out[45] (output check)
   shift, fast, hold   +0.050  g_slice[27].out_q_reg -> g_slice[27].active_phase[7]_reg/SCD

Electrical: 28 of 28 items, no pin over. Port skew in ``func`` 0.223 ns at the slow corner (limit 0.5 ns), in
``shift`` 0.315 ns (limit 1.2 ns). The clock slew is 68 ps (limit 150 ps), at ``u_combine.out_focus[0]_reg/CLK``;
3.1 had 137 ps on a buffer of the tree stage for stray registers.

Sign-off figures besides timing: power 72.31 mW on the peak window (3.1: 72.40 mW, goal 74.32 mW); static IR drop
VDD 0.244% (2.93 mV), VSS 0.171% (2.05 mV), limit 1.6%; DRC clean; LVS clean with 264,386 instances, 59,979 nets
and 82 ports; antenna clean. Bench 16 of 16 items in 12 runs, gate simulation 24 of 24, coverage lines 99.69% and
branches 99.03%. Mutants 96.7% of all (29 of 30), control 90.0% in the report and 75.0% by the own bench alone
(bars 85% and 70%); the survivors are 11, 93 and 101, and the BIST fault bench alone catches 100 and 107.
Equivalence of the final netlist 7,751 of 7,751 registers; RTL comparison 7,793 of 7,843 proved and the rest on
20,000 random cycles. The crossing check passed its 16 items.

Own checks
----------

.. image:: ../doc/images/chip.png
   :width: 400

Every own check of the second call passed:

- Floorplan and scan (``check-final-floorplan``): 27 of 27, the chains above with 289,340 um of scan links, the
  longest 1,112.8 um from the ``spi_cs_n`` scan-input pad to ``g_lane[0].op_tag[0]`` in chain 2 and 776.0 um
  from the ``trig`` pad, and pad registers' links at most 30.5 um.
- Feed points (``check-power-sources``): every feed point where the grid joins its pad.
- Layout (``check-layout``): 6 of 6. Utilization 53.07%, keep-out clear, channel spread 0.601 ns (slow fall edge,
  ``ch_out[35]`` at 7.884 ns to ``ch_out[45]`` at 8.485 ns), latest channel 8.788 ns (``ch_out[45]``, rise),
  interlock 12.800 ns to ``ch_out[57]`` at the slow corner, frame end +24.844, +22.603 and +21.409 ns at the slow,
  typical and fast corners (``request_wdata[8]``, 50 request register inputs, no path in ``shift``), and the reset
  race below.
- Spare cells: 10 of 10, 49 groups, none in use, every point of the rows within 338.33 um of a group.
- Own IR at 1.25 times the peak window: VDD 0.30% and VSS 0.22% against 2%. Current density: worst 22.7% of
  ``DCCURRENTDENSITY`` against 70%, on the Metal1 rail at (1521.1, 1289.0) um beside the clock buffers at the
  core's centre (3.1: 33.2% on the same rail).
- Scan shift through the final netlist: 4 of 4 chains, every bit back in order.
- Four-state: 69 of 69 control outputs known after reset.
- Final netlist with extracted delays (``final-sim``): 18 of 18 at the slow and fast corners, the two sweeps
  included (2,217 s at eight runs at a time). In test mode the scan-output pads fell 2.972 ns and all channels
  4.538 ns after ``ilock_n`` with the clock stopped (fast corner; slow corner 7.603 and 11.706 ns).
- Capture on the final netlist (``scan-capture-final``): 4 patterns, 31,004 captured bits and 1,368 gate
  outputs equal to the stitched netlist's at the slow and the fast corner; the flag loaded, set and cleared in
  each capture (805 s).
- Stricter antenna reading of the stream: no marker in 31 rule categories (4,211 s).

``make handoff`` on the build gave ``handoff: PASS 15 files`` (95 s). The views are not committed.

The reset race and the sweeps
-----------------------------

``make check-reset-race`` on the final database with the sign-off's SPEF, in ``func`` and ``bist`` (the two modes
give the same figures):

::

   slow   margin +1.670 ns at u_core.u_seq.access_address[9]_reg/D (macro_run decides 3.556 ns past its clock)
   typ    margin +0.980 ns at u_core.u_seq.access_data[10]_reg/D
   fast   margin +0.606 ns at u_core.u_seq.access_data[10]_reg/D

On 3.1's final database the same check gives -1.203, -0.809 and -0.575 ns, with ``access_data[12]`` worst at
each corner.

The two sweeps (``make final-sim-sweeps``, checks page "Sweeps across a clock edge") first ran beside the
sign-off, on the final netlist with parasitics from ``make final-sim-parasitics``, four runs at a time. Each sweep
finds its window in a dry run and steps across it 25 ps apart, with steps either side and into every gap.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Sweep
     - 3.1
     - 3.2
   * - ``ilock-swap-sweep``, slow and fast
     - windows -5.565 and -2.037 ns (``burst_hold``); 16 and 16 steps, all pass
     - windows -5.794 and -2.118 ns (``burst_hold``); 16 and 16 steps, all pass
   * - ``reset-load-sweep``, slow
     - ``macro_run`` decides at -6.219 ns, ``access_data[12]`` at -6.202 ns; 6 of 8 targeted steps fail, partly
       cleared words written
     - ``macro_run`` decides at -2.754 ns, the latest access register input (``access_address[7]``) at -5.473 ns;
       285 steps from -9.895 to +8.246 ns, all pass (2,000 s)
   * - ``reset-load-sweep``, fast
     - ``macro_run`` at -2.483 ns, ``access_data[12]`` at -2.384 ns; 7 of 88 steps fail
     - ``macro_run`` at -1.036 ns, ``access_address[7]`` at -2.051 ns; 130 steps from -4.179 to +9.964 ns, all
       pass (710 s)

A fall of ``rst_n`` between the two offsets reaches ``macro_run`` before E1 and the access registers after it.
They load the write whole, and ``macro_run``, now 0, closes the enables, so E2 drops it. Element 21 read its old
value at every step up to ``macro_run``'s offset and its new value from the next step on, and no macro input
changed inside its setup or hold window at any step.

The sign-off run's own ``make final-sim``, on the sign-off's SPEF and eight runs at a time, found the same windows
and passed the same steps: ``ilock-swap-sweep`` 16 of 16 at each corner (281 s and 254 s), ``reset-load-sweep``
285 of 285 at the slow corner (875 s) and 130 of 130 at the fast corner (496 s).

What failed or went unchecked
-----------------------------

- The first call's sign-off failed the crossing check, as described above, and the build is two calls.
- ``macro_run`` samples an asynchronous fall with one register. No figure bounds how long it may stay undecided
  when the fall meets its clock edge, and the reset-race margin leaves out clock uncertainty. The margin takes no
  credit for the reset path that both sides share, which makes it about 0.3 ns pessimistic.
- The reset-race check's failing case on the global placement asks for 1,000 ns, since the reset net there is not
  yet buffered. Its run on 3.1's final database, which fails at every corner, was made outside ``make``.
- ``ID`` still reads ``0x42480004``.
- The control mutants stay at 75.0% by the own bench alone (bar 70%), with 100 and 107 caught only by the BIST
  fault bench.
- Not run: the frame-end check at the host's 0 ns with extracted parasitics, the sweeps at the typical corner, and
  a second build from an empty folder at the landing commit.
