Revision 3.1: a burst's carrier held, clears taken at clock edges, the frame end timed
======================================================================================

Revision 3.1 repairs four faults of release 3.0 in one new layout. Three need RTL changes, so the layout is a new
run from synthesis and not an engineering change on 3.0's database. The run is one ``make signoff
SIGNOFF_FLAGS=--record`` of a clean checkout of commit ``53a35d8`` into an empty build folder, in one call. Before
the flow reached the sign-off, the checkout was moved forward to commit ``8a934df``, which changes no input of a
stage (RTL, flow scripts, settings and constraints are those of ``53a35d8``), so the sign-off and the own checks
ran with the later tests and checks. A clean checkout of ``8a934df`` gives the same stage keys. The call took
238 min, and no step of it failed.

The faults
----------

**A running burst took CARRIER from the live register.** The carrier accumulator of ``channel_unit`` added
``carrier_inc`` in every cycle of a burst, and ``bhangradrum_core`` wired it straight from the register file's
``carrier_q``. A write of ``CARRIER`` = 0 during a burst stopped the accumulator, so the burst never ended and 16
channels stayed high. A write in the cycle of a ``trig`` edge changed the burst that the edge had judged with the
old value. The sequencer now loads ``burst_carrier`` from ``carrier_inc`` in the cycle that decides a start
(``burst_go``), as it loads ``burst_remaining`` from ``BURST_LEN``, and the accumulator runs on it. No other value
is read live by a running burst: the channel slices read only the active registers, which change only by a swap
outside a burst.

**The interlock clear reached the swap decision in mid-cycle.** ``chan_clear_n`` clears ``burst_active`` and
``burst_start`` as soon as ``ilock_n`` falls, so ``burst_busy`` and with it ``swap_fire`` could change at any point
of a cycle. ``swap_fire`` fed ``swap`` and ``swap_pending``, which only ``rst_n`` resets, over paths of different
length. The swap decision now sees the burst state only through ``burst_hold``, one register of the core reset's
domain that samples ``burst_go | burst_busy``. A starting burst still holds a swap off from the cycle after its
decision, and a swap that waits for a burst's end lands a cycle later than before. A trace from the interlock
synchronizer's output with the clear arcs on (the synthesized netlist, slow corner) found two more decisions of
the same kind in the register file: a refused ``BURST`` and a refused ``FAULT_CLEAR`` set ``REJECT`` from the same
live state as their command registers. Their ``REJECT`` now follows a cycle later from the command registers. The
trace's other endpoints each take the state through one register: ``fault_latched``, ``trig_missed_q``, the
``STATUS`` read capture, and ``burst_carrier`` and the carrier accumulator, which the next start loads again. The
sign-off configuration's interlock crossing now names all of them.

**The core reset changed the macro inputs in mid-cycle.** The sequencer's access registers, which drive the
macros' ``A_MEN``, ``A_WEN``, ``A_BM``, ``A_ADDR`` and ``A_DIN``, were cleared asynchronously, and so were the
banks' BIST port registers. These registers now take the core reset only through ``macro_run``, a register that
samples it at each clock edge, and both macro enables are gated with ``macro_run``. A macro input therefore
changes only at a clock edge, and an access that a reset catches part-way is dropped whole.

**The frame end's clear raced the last word, and no check bounded it.** The rise of ``spi_cs_n`` clears the
frame flip-flops, and through their clear-to-output arcs it reaches the request registers' inputs while the last
rising edge of ``spi_sck`` is on its way to their clocks. The timer leaves these arcs out, so no check saw the
path. ``make check-frame-end`` now times it as a hold check with the arcs on, in every mode and corner, at the
host's minimum of 20 ns from the last rising edge to the rise of ``spi_cs_n``, which the interface now gives. No
RTL or layout change was needed.

The build
---------

Synthesis gave 46,897 logic cells against 3.0's 46,492 (``burst_carrier``, ``burst_hold``, ``macro_run``, the
register file's three command registers and the synchronous resets). The floorplan, grid, spare cells and
constraints are those of 3.0. The stitch gave four chains of 1,936, 1,940, 1,938 and 1,937 flip-flops (spread
0.21%) with one lockup. Global routing had no overflow (Metal2 28.34%, Metal3 23.55% of resources used). The
stages to the filled stream took 116 min of stage time. The flag ``u_core.u_regs.trig_missed_q_reg`` stands at
place 561 of chain 0, counted with the floorplan check's chain tracer from 1 for the first flip-flop after the
scan-input pin. The same count on the rebuild of 3.0 gives 528, where 3.0's record gives 527; the cause of that
difference was not examined. ``make pinout`` wrote the pinout page's chain table from this build.

.. image:: images/revision_3_1_scan_chains.png
   :width: 600

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Stage
     - Setup (ns)
     - Hold (ns)
     - Slew, cap misses
     - 3.0 setup
     - 3.0 hold
   * - Global route
     - +0.057
     - -0.282
     - 0, 2
     - +0.173
     - -0.488
   * - Routed repair, round 1 (extracted)
     - -0.845
     - -0.310
     - 49, 55
     - -0.591
     - -0.519
   * - Routed repair, round 2
     - +0.123
     - +0.090
     - 0, 2
     - +0.086
     - +0.091
   * - Routed repair, round 3
     - +0.123
     - +0.090
     - 0, 0
     - +0.140
     - +0.091
   * - Shift hold repair, round 1
     - +11.089
     - -0.068
     - 0, 0
     - +11.031
     - -0.037
   * - Shift hold repair, round 2
     - +0.236
     - +0.052
     - 0, 0
     - +0.575
     - +0.032

After detailed routing 94 nets read over the lowered antenna rule, and two repair rounds left 5 and then none.
The routed repair's first two rounds left 39 and 7 nets, which three and two antenna rounds cured, and the shift
hold repair left none. The final stage found no net within 5% of the cumulative rule. The final database holds
1,135 antenna diodes (3.0: 1,039).

Timing by mode
--------------

The sign-off's verdict is **SIGNOFF OPEN**, 28 checks passed, with only the 'tool:' routing row open (the 78
signal ports on the bond pads read as nets above Metal5), as in every release. The slack check passed all 63
items, with TNS 0 in every mode and corner. The hold figure is the worse of hold and removal.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Mode
     - Setup slow / typical / fast (ns)
     - Hold slow / typical / fast (ns)
     - 3.0, setup and hold
   * - ``func``, ``bist``
     - +0.123 / +2.399 / +3.612
     - +0.317 / +0.195 / +0.090
     - +0.140 / +2.641 / +3.757; +0.330 / +0.185 / +0.091
   * - ``shift``
     - +11.089 / +14.485 / +16.139
     - +0.095 / +0.072 / +0.052
     - +11.030 / +14.453 / +16.145; +0.157 / +0.100 / +0.032

From the sign-off's slack report:

::

   func, slow, setup   +0.123  g_side[1].read_channel_q[2]_reg -> g_side[1].read_q[11]_reg/D
   func, slow, hold    +0.317  g_slice[18].active_duty[6]_reg -> g_slice[18].out_q_reg/D
   func, fast, hold    +0.090  u_spi.request_addr[2]_reg -> u_spi.request_addr[4]_reg/D
   shift, slow, setup  +11.089 ilock_n -> ch_out[45] (output check)
   shift, fast, hold   +0.052  g_slice[45].active_phase[9]_reg -> g_slice[46].out_q_reg/SCD

Electrical: 28 of 28 items, no pin over. Port skew in ``func`` 0.174 ns at the slow corner (limit 0.5 ns), in
``shift`` 0.258 ns (limit 1.2 ns). The clock slew rose from 65 ps to 137 ps, under the 150 ps limit: the worst pin,
``g_side[3].read_channel_q[3]_reg/CLK``, hangs on ``clk_stray3331_net``, a buffer of the tree stage for stray
registers that drives three side-stage registers 840 um apart. It was not changed.

Sign-off figures besides timing: power 72.40 mW on the peak window (3.0: 72.26 mW, goal 74.32 mW); static IR drop
VDD 0.240% (2.88 mV), VSS 0.163% (1.95 mV), limit 1.6%; DRC clean; LVS clean with 264,194 instances, 60,101 nets
and 82 ports; antenna clean. Bench 16 of 16 items, gate simulation 24 of 24, coverage lines 99.69% and branches
99.03%. Mutants 96.7% of all (29 of 30), control 80.0% in the report and 75.0% by the own bench alone (bars 85%
and 70%); the survivors are 11, 93, 100, 101 and 107. Equivalence of the final netlist 7,751 of 7,751 registers;
RTL comparison 7,797 of 7,843 proved and the rest on 20,000 random cycles. The crossing check passed its 16 items
with the new description of the interlock reset.

Own checks
----------

.. image:: ../doc/images/chip.png
   :width: 400

Every own check of ``make signoff`` passed, in the same call:

- Floorplan and scan (``check-final-floorplan``): 27 of 27, the chains above with 280,454 um of scan links, the
  longest 640.4 um from the lockup latch and 765.8 um from a scan-input pad, and pad registers' links at most
  34.8 um.
- Feed points (``check-power-sources``): every feed point where the grid joins its pad.
- Layout (``check-layout``): 5 of 5. Utilization 53.11%, keep-out clear, channel spread 0.474 ns (slow fall edge,
  ``ch_out[35]`` at 7.885 ns to ``ch_out[7]`` at 8.360 ns), latest channel 8.647 ns (``ch_out[10]``, rise),
  interlock 12.652 ns to ``ch_out[45]`` at the slow corner, and the frame end below.
- Spare cells: 10 of 10, 49 groups, none in use, every point of the rows within 338.33 um of a group.
- Own IR at 1.25 times the peak window: VDD 0.30% and VSS 0.21% against 2%. Current density: worst 33.2% of
  ``DCCURRENTDENSITY`` against 70%, on the Metal1 rail at (1543.2, 1289.0) um beside the clock buffers at the
  core's centre (3.0: 31.8%).
- Scan shift through the final netlist: 4 of 4 chains, every bit back in order.
- Four-state: 69 of 69 control outputs known after reset.
- Final netlist with extracted delays (``final-sim``): 14 of 14 at the slow and fast corners. In test mode the
  scan-output pads fell 3.146 ns and all channels 4.472 ns after ``ilock_n`` with the clock stopped (fast corner;
  slow corner 7.979 and 11.580 ns).
- Capture on the final netlist (``scan-capture-final``): 4 patterns, 31,004 captured bits and 1,368 gate
  outputs equal to the stitched netlist's at the slow and the fast corner; the flag loaded, set and cleared in
  each capture.
- Stricter antenna reading of the stream: no marker in 31 rule categories (4,744 s).

``make handoff`` on the build gave ``handoff: PASS 15 files`` (109 s). The views are not committed.

The frame end
-------------

``make check-frame-end`` on the final database with the sign-off's SPEF:

::

   func and bist, slow   +25.179 ns at u_core.u_spi.request_addr[7]_reg/D (50 request register inputs)
   func and bist, typ    +22.788 ns
   func and bist, fast   +21.511 ns
   shift                 no path, test_mode holds the frame clear mux on the test reset

The slack is that of the hold check with ``spi_cs_n`` rising 20 ns after the last rising edge of ``spi_sck``.
The path runs from the ``spi_cs_n`` pad through the frame clear mux, the clear of ``shift[6]`` and the request
address logic, with 13 delay cells along it that the hold repair placed. With the rise at
0 ns after the edge, as the constraints allow for ``spi_cs_n`` in general, the same path has 1.519 ns of slack at
the fast corner (a run on the final database with placement parasitics, ``FRAME_END_NS=0``). The race therefore
had margin on this layout, but nothing had bounded it.

Sweeps across a clock edge
--------------------------

The two sweeps (``make final-sim-sweeps``, checks page "Sweeps across a clock edge") ran on the final netlist
with delays from SPEF at the slow corner, on 3.0's layout and on this one. 3.0's layout was built again from its
tag to ``6_final`` (no sign-off run) and extracted with ``make final-sim-parasitics``; this layout used the
sign-off's SPEF. Each sweep finds its window in a dry run, from the delays after which the clear reaches the
deciding registers' inputs, and steps across it 25 ps apart, with steps either side.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Sweep
     - 3.0
     - 3.1
   * - ``ilock-swap-sweep``, window
     - -6.169 to -6.040 ns (``swap`` and ``swap_pending``)
     - -5.565 ns (``burst_hold`` alone)
   * - ``ilock-swap-sweep``, steps
     - 23, of which 7 fail (-6.167 to -6.042 ns): ``SWAP_PENDING`` clear and the next burst on the old set at
       all 64 channels, a lost swap
     - 16, all pass
   * - ``reset-load-sweep``, windows
     - E1 -8.615 to -5.752 ns, E2 -0.608 to +1.818 ns
     - E1 -9.516 to -6.202 ns, E2 +3.781 ns
   * - ``reset-load-sweep``, steps
     - 239, of which 55 fail: a word that is neither old nor new (point 36, element 21 reads 0x4e1543ab against
       0x24150c0c and 0x4e15c3eb), or ``A_MEN``, ``A_ADDR`` or ``A_DIN`` changing in the macro's hold window
     - 160 on the 25 ps grid, all pass. A targeted run with element 21 written as all ones: 6 of 8 steps from
       -6.217 to -6.203 ns fail, partly cleared words written. Fast corner, final bench: 7 of 88 fail, from
       -2.475 to -2.391 ns

On 3.0 the interlock clear reaches ``swap_pending``'s input 129 ps before ``swap``'s, through ``burst_active``
and ``burst_start``, and a fall of ``ilock_n`` between the two loses the swap. On 3.1 only ``burst_hold`` sees the
clear, and both swap registers decide from it. 3.1's reset window at E1 comes from a dry run that trips the reset
while the access registers carry the write, so it includes the inputs that the SPI capture registers' clears
reach. The grid run passed only because the failing window at the slow corner is 17 ps wide and lay between two
steps, and the old data pattern hid bits that were already 0. With every bit but one of the watched word set and
a step into every gap of the grid, the sweep fails on 3.1 at both corners: at E1 the access registers' data and
address inputs come from ``u_spi.wdata_q`` and the host request, which the reset clears at once, and
``access_data[10]`` to ``[13]`` and ``access_address[7]`` see it up to 99 ps (fast) or 17 ps (slow) before
``macro_run`` does. The completed rerun of 3.0's reset sweep with the wider window failed 99 of 316 steps at the
slow corner, and 39 of 141 at the fast corner (macro window hits only). 3.0's interlock sweep at the fast corner
lost the swap at 4 of 20 steps, and 3.1's passed 16 of 16. The full tables are on the checks page, "Sweeps across
a clock edge".

What failed or went unchecked
-----------------------------

- **The third repair is incomplete.** The reset sweep writes partly cleared words on 3.1 at both corners (see
  above). The timer shows the same race: 1.30 ns (early, slow corner) from the reset tree's root through
  ``u_spi.wdata_q[12]``'s clear to ``u_seq.access_data[12]/D``, against 1.46 ns (late) to ``u_seq.macro_run/D``,
  with the access register clocked 0.31 ns later. The cure needs a new layout: take ``macro_run`` from the reset
  synchronizer ahead of the reset tree, or clear the access registers' data sources only at a clock edge as well,
  and check the race with the clear arcs on.
- The build is not one commit: the flow ran at ``53a35d8`` and the sign-off and own checks at ``8a934df``, which
  changes no stage input. The bench, mutant and coverage figures predate the BIST fault bench (``5757365``), and
  the sweeps ran after the call on the same final database.
- ``ID`` still reads ``0x42480004``.
- The control mutants drop to 75.0% by the own bench alone (bar 70%), with mutants 100 and 107 caught only by the
  BIST fault bench.
- The clock slew rose to 137 ps (limit 150 ps) on a stray-register buffer, and was left.
- Not run: the frame-end check at the host's 0 ns with extracted parasitics (the 1.519 ns above uses placement
  parasitics), 3.1's full slow-corner reset sweep with the final bench, the typical corner, and a second build from
  an empty folder at the landing commit.

