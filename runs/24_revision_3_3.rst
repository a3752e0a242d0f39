Revision 3.3: a pending swap at a burst's end
=============================================

Revision 3.3 mends a swap that waited through a burst. The change is in the RTL, so the layout is a new run from
synthesis. The stages ran in one ``make build/flow/6_final.gds`` of a clean checkout of commit ``3fe9f3e`` into an
empty build folder (113 min of stage time). The checkout then moved to commit ``ef83407``, which adds the bench's
swap tests and their failing case and changes no input of a stage (RTL, flow scripts, settings and constraints are
those of ``3fe9f3e``). One ``make signoff SIGNOFF_FLAGS=--record FINAL_SIM_JOBS=8`` in the same folder found every
stage up to date and ran the sign-off, the own checks and the stricter antenna reading. Every figure below comes
from that build.

The fault
---------

The interface ("Commands", ``SWAP``) copies the shadow registers into the active registers as soon as no burst
runs. A ``trig`` edge taken in cycle ``T`` starts a burst with ``F = T + 2``, so an edge taken in ``E + 1`` of a
burst starts the next one in ``E + 3``, and no burst runs in ``E + 1`` and ``E + 2``.

On 3.1 and 3.2 the swap decision sees the burst state through one register, ``burst_hold``, which loaded
``burst_go | burst_busy``. In ``E + 1`` it still held the busy state of cycle ``E``, the burst's last, so the swap
could not fire there, although the next burst's start is decided in that cycle and a swap that fires with a start
still lands before the burst. In ``E + 2`` it held that start. The swap then waited for the end of the next burst,
and again for every burst whose edge came in the ``E + 1`` of the one before, so a train of such edges held it off
for good. With the edge in ``E + 2`` or later, or with a ``BURST`` written in ``E + 1``, the swap landed before the
next burst.

``burst_hold`` now loads ``burst_go | (burst_busy & ~burst_stop)``, the value that ``burst_busy`` takes at the
same edge. Without an interlock the register therefore equals ``burst_busy``, and a pending swap fires in
``E + 1``, as on 3.0, together with a start decided there. After an interlock clear it reads 1 for one more
cycle, as before. The decision still takes the burst state through this one register of the core reset's domain,
so ``swap`` and ``swap_pending`` decide from the same settled value when the interlock clears the burst in
mid-cycle.

The bench's ``swap_trig`` and ``swap_burst`` tests (checks page, "Swap at a burst's end") write the other set to
all 64 shadow registers, request a swap during a burst started by ``trig``, and start the next burst by a ``trig``
edge in ``E + 1``, in ``E + 2``, in a train of three bursts each started in the ``E + 1`` of the one before, and by
a ``BURST`` taken in ``E + 1``. On 3.2's RTL both trials with an edge in ``E + 1`` fail: the later bursts run on
the old set at all 64 channels with ``SWAP_PENDING`` set. ``make bench-3-2-negative`` runs the sign-off's bench
check on 3.2's RTL and expects these lines. On this revision's RTL every trial passes.

The build
---------

Synthesis gave 46,905 logic cells (3.2: 46,897). The floorplan, grid, spare cells and constraints are those of
3.2. The stitch gave four chains of 1,942, 1,933, 1,941 and 1,935 flip-flops (spread 0.46%) with one lockup, in
chain 1. Global routing had no overflow (Metal2 28.22%, Metal3 23.41% of resources used), with setup +0.095 ns and
hold -0.263 ns before the routed repair. Detailed routing left no violation. After it 97 nets read over the
lowered antenna rule, and five repair rounds left none. The routed repair took three extractions (setup -0.521,
-0.182 and +0.071 ns) and the shift hold repair two (hold -0.081 and +0.050 ns). The final stage found no net
within 5% of the cumulative rule, and the final database holds 1,138 antenna diodes (3.2: 1,133).

The flag ``u_core.u_regs.trig_missed_q_reg`` stands at place 585 of chain 0's 1,942 flip-flops, counted from 1
for the first flip-flop after the scan-input pin, along the chain through its hold buffers. ``make pinout`` wrote
the pinout page's chain table from this build.

.. image:: images/revision_3_3_scan_chains.png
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
     - 3.2, setup and hold
   * - ``func``, ``bist``
     - +0.075 / +2.400 / +3.608
     - +0.282 / +0.149 / +0.075
     - +0.122 / +2.380 / +3.630; +0.209 / +0.131 / +0.079
   * - ``shift``
     - +11.310 / +14.598 / +16.189
     - +0.121 / +0.086 / +0.050
     - +11.476 / +14.756 / +16.331; +0.095 / +0.074 / +0.050

From the sign-off's slack report:

::

   func, slow, setup   +0.075  g_side[1].read_channel_q[0]_reg -> g_side[1].read_q[9]_reg/D
   func, slow, hold    +0.282  g_slice[18].active_duty[7]_reg -> g_slice[18].out_q_reg/D
   func, fast, hold    +0.075  g_lane[0].sum_re1[13]_reg -> u_element.odd_x[9]_reg/D
   shift, slow, setup  +11.310 ilock_n -> ch_out[45] (output check)
   shift, fast, hold   +0.050  g_slice[31].out_q_reg -> g_slice[31].active_phase[6]_reg/SCD

Electrical: 28 of 28 items, no pin over. Port skew in ``func`` 0.188 ns at the slow corner (limit 0.5 ns), in
``shift`` 0.370 ns (limit 1.2 ns). The clock slew is 96 ps (limit 150 ps), at
``u_channel.g_side[3].read_channel_q[3]_reg/CLK`` (3.2: 68 ps).

Sign-off figures besides timing: power 72.37 mW on the peak window (3.2: 72.31 mW, goal 74.32 mW); static IR drop
VDD 0.250% (3.00 mV), VSS 0.184% (2.21 mV), limit 1.6%; DRC clean; LVS clean with 264,388 instances, 60,235 nets
and 82 ports; antenna clean. Bench 16 of 16 items in 12 runs, gate simulation 24 of 24, coverage lines 99.69% and
branches 99.03%. Mutants 96.7% of all (29 of 30), control 90.0% in the report and 75.0% by the own bench alone
(bars 85% and 70%); the survivors are 11, 93 and 101. Equivalence of the final netlist 7,751 of 7,751 registers;
RTL comparison 7,792 of 7,843 proved and the rest on 64 random runs of 20,000 cycles. The crossing check passed
its 16 items. The routing check's 'tool:' row was run again in this sign-off with signoff 1.6d and gave the same 78
ports.

Own checks
----------

.. image:: ../doc/images/chip.png
   :width: 400

Every own check of the call passed:

- Floorplan and scan (``check-final-floorplan``): 27 of 27, the chains above with 281,933 um of scan links, the
  longest 978.5 um from the ``spi_cs_n`` scan-input pad to ``g_lane[0].op_tag[0]`` in chain 2 and 750.0 um from
  the ``trig`` pad, and pad registers' links at most 29.1 um.
- Feed points (``check-power-sources``): every feed point where the grid joins its pad.
- Layout (``check-layout``): 6 of 6. Utilization 53.15%, keep-out clear, channel spread 0.498 ns (slow fall edge,
  ``ch_out[53]`` at 7.877 ns to ``ch_out[7]`` at 8.375 ns), latest channel 8.696 ns (``ch_out[10]``, rise),
  interlock 13.269 ns to ``ch_out[55]`` at the slow corner, frame end +25.839, +23.217 and +21.803 ns at the slow,
  typical and fast corners (51 request registers, no path in ``shift``), and reset race +1.478, +0.865 and
  +0.539 ns (``access_data[15]`` at each corner, ``func`` and ``bist`` alike).
- Spare cells: 10 of 10, 49 groups, none in use, every point of the rows within 338.33 um of a group.
- Own IR at 1.25 times the peak window: VDD 0.31% and VSS 0.23% against 2%. Current density: worst 27.8% of
  ``DCCURRENTDENSITY`` against 70%, on the Metal1 rail at (684.0, 1319.2) um in the ``bist0`` scenario (3.2:
  22.7%).
- Scan shift through the final netlist: 4 of 4 chains, every bit back in order.
- Four-state: 69 of 69 control outputs known after reset.
- Final netlist with extracted delays (``final-sim``): 18 of 18 at the slow and fast corners, the two sweeps
  included (3,416 s at eight runs at a time). In test mode the scan-output pads fell 3.101 ns and all channels
  4.732 ns after ``ilock_n`` with the clock stopped (fast corner; slow corner 7.770 and 12.163 ns).
- Capture on the final netlist (``scan-capture-final``): 4 patterns, 31,004 captured bits and 1,368 gate
  outputs equal to the stitched netlist's at the slow and the fast corner; the flag loaded, set and cleared in
  each capture (990 s).
- Stricter antenna reading of the stream: no marker in 31 rule categories (4,325 s).

``make handoff`` on the build gave ``handoff: PASS 15 files`` (105 s). The views are not committed.

The sweeps
----------

The sign-off run's own ``make final-sim`` ran both sweeps on the sign-off's SPEF, eight runs at a time (checks
page, "Sweeps across a clock edge"):

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Sweep
     - 3.2
     - 3.3
   * - ``ilock-swap-sweep``, slow and fast
     - windows -5.794 and -2.118 ns (``burst_hold``); 16 and 16 steps, all pass
     - windows -5.534 and -2.038 ns (``burst_hold``); 16 and 16 steps, all pass (437 s and 362 s)
   * - ``reset-load-sweep``, slow
     - ``macro_run`` decides at -2.754 ns; 285 steps, all pass
     - ``macro_run`` decides at -3.025 ns, ``access_address[7]`` at -5.880 ns; 261 steps from -9.509 to
       +7.975 ns, all pass (1,389 s)
   * - ``reset-load-sweep``, fast
     - ``macro_run`` at -1.036 ns; 130 steps, all pass
     - ``macro_run`` at -1.175 ns, ``access_address[7]`` at -2.246 ns; 120 steps from -4.100 to +9.825 ns, all
       pass (695 s)

The interlock sweep requests a swap during a burst and drops ``ilock_n`` across the clock edge at which the
cleared burst reaches the swap decision. In its dry run only ``burst_hold``'s data input changed among the probes,
and every step ended with ``SWAP_PENDING`` clear and the next burst on the new set at all 64 channels.

What failed or went unchecked
-----------------------------

- The build is two calls: the stages at ``3fe9f3e`` and the sign-off and own checks at ``ef83407``, which changes
  no stage input.
- ``make timing-report`` failed on this build, so the timing page still shows revision 3.2's build. The sign-off's
  path report lists the five worst paths of each path group, and the worst ``func`` recovery item at the slow
  corner, from ``rst_n`` to ``u_rst_sync.stage2_reg/RESET_B`` with +0.839 ns, is sixth in its group, so the
  report's comparison of that item with the paths that it lists fails (worst listed recovery path +3.861 ns).
- No final-netlist run with extracted delays has a swap pending at a burst's end with the next burst started in
  the cycle after it. The bench runs it on the RTL and the sign-off's gate simulations on the netlists.
- ``macro_run`` samples an asynchronous fall with one register, as on 3.2, and the reset-race margin leaves out
  clock uncertainty.
- ``ID`` still reads ``0x42480004``.
- The control mutants stay at 75.0% by the own bench alone (bar 70%).
- Not run: the sweeps at the typical corner, and a second build from an empty folder at the landing commit.
