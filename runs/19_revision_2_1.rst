Revision 2.1: a metal-only change from the spare cells
======================================================

This record covers revision 2.1, the first change that uses release 2.0's spare cells: a sticky
``STATUS.TRIG_MISSED`` flag, ``ID`` = ``0x42480003``, and a cure for the one net that the stricter antenna reading
marked on 2.0's stream. The change is planned in "Revision 2.1" and reviewed in the design review, rows G1 to G8.
It rewires 11 spare cells of 2.0's final routed database and routes only the nets whose pins change, so every
base layer stays as 2.0 has it.

The release build
-----------------

The release build started from a fresh clone of commit ``0a0c5bb`` (tag ``v2.0``) in an empty build folder,
``make signoff`` of that commit, which built release 2.0 to its stream in 2 h 27 min. Its own sign-off was stopped
at the start, and ``make signoff SIGNOFF_FLAGS=--record`` of commit ``d68852e`` was started in the same folder:
by the stages' content keys make found every stage of 2.0 up to date, synthesized the patched RTL, applied the
revision and signed off both names. The revision's sign-off failed its goal ``cells_removed`` (1, against 0): the
change had removed the net of a tie cell whose every load it took, and the netlist comparison counts a cell with
no connection as removed. Commit ``98b6606`` gives such a tie one input of a free spare of its group instead.
With it, ``make eco`` redid the revision's stages in the same folder, and the revision's sign-off, own checks and
stricter antenna reading ran again. Release 2.0's sign-off and own checks of the first ``make signoff`` stand.

Release 2.0 against its release build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This is the first build of 2.0's sources from an empty folder. Its final database, DEF and netlist are byte for
byte those of the 2.0 release build of ``e6fc1f8``, which reused a build of ``aca114c`` up to ``5_5_hold``
(``cmp`` of ``6_final.odb`` and ``6_final.v``). The sign-off is SIGNOFF OPEN, 28 checks passed, with only the
'tool:' routing row, and every figure of the release notes' table of 2.0 is the same: setup +0.147, +2.362 and
+3.588 ns in ``func``, +11.307, +14.653 and +16.277 ns in ``shift``; hold +0.244, +0.156 and +0.069 ns, and
+0.051 ns in ``shift`` at the fast corner; clock slew 110 ps; port skew 0.202 ns; power 72.85 mW on the peak
window; IR 0.223% (VDD) and 0.202% (VSS); DRC clean; LVS clean with 263,557 instances, 60,341 nets and 82 ports.
Its own checks passed as on the release build: floorplan and scan 26 of 26, utilization 53.28%, channel spread
0.454 ns, interlock 13.032 ns, spare cells 10 of 10, own IR 0.28% and 0.25% and current density 23.6% at 1.25
times the peak window, scan shift 4 of 4, four-state 69 of 69, final netlist 10 of 10, feed points. The stricter
antenna reading of its stream again found the 16 markers on ``u_seq._339_/C``, which 2.1 cures.

Frozen figures
--------------

The sign-off's ``frozen`` check compares the final database with 2.0's (``signoff/bhangradrum_eco.toml``), and its
goals were set in the plan before the first run:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Goal
     - First release run (``d68852e``)
     - Release run (``98b6606``)
   * - ``cells_added``
     - 0
     - 0
     - 0
   * - ``cells_removed``
     - 0
     - **1**
     - 0
   * - ``cells_moved``
     - 0
     - 0
     - 0
   * - ``cells_resized``
     - 0
     - 0
     - 0
   * - ``nets_rerouted``
     - at most 45
     - 32
     - 31

The kept items (ports, pins, pin order, outline, placement, base layers and clock tree, with the flag's flip-flop
as the one allowed change of the tree) all passed with 0 changes. ``make eco-nets`` compares the DEF files: 18
nets of 2.0 were rerouted and 12 are new, 30 in all, which are the 30 that the edit changed (``reports/eco_nets.txt``),
and the router moved one more, ``clknet_2_3__leaf_u_core.u_regs.g_focus[1].point_clock``, a leaf of the register
file's gated clock beside group 23, to clear spacing around the new pins there. Its cells, places and sinks are
unchanged. The sign-off counts 31 (32 on the first release run, before the tie fix).

Masks
-----

``make eco-masks`` compares 2.0's stream with 2.1's layer by layer:

::

   masks: the change touches 8 masks: Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4, Metal5
   check: PASS masks: only metal, via and their fill differ

Metal2 has 371 shapes that differ and Metal3 201, Metal4 54, Metal5 15, with 2,704, 585, 87 and 74 fill shapes and
5, 19, 233, 40 and 22 via instances (Via1 in two forms, Via2 to Via4). No shape on Metal1, TopMetal1 or TopMetal2 differs.

The antenna net
---------------

Before, on 2.0's stream (``make antenna-strict`` of the release build): 16 markers, ``Ant.b`` on Metal4, Metal5,
TopMetal1 and TopMetal2 at the two pin shapes of input ``C`` of ``u_seq._339_`` (``sg13g2_nor4_2``) at (663.7,
923.4) um. The net ``bank_host_data[160]`` ran 463 um on Metal3 from (675.4, 903.0) to (1138.1, 903.0) um and
reached its driver only through Metal5, so the gate carried the Metal3 run alone (ratio 196.37 of the 200
allowed for the whole stack, with Metal1, Metal2 and Metal4 adding the rest), with no diode.

After, on 2.1's stream (``make eco-antenna-strict`` of the release build, 4,574 s with 6 threads):

::

   antenna-strict: 31 rule categories in build/eco/flow/checks/antenna_strict/antenna.lyrdb
   check: PASS antenna-strict: no marker in 31 rule categories

``spare_10_buf_0`` at (1005.1, 928.0) um takes the driver's half (295.4 um) on its input, and drives the gate's
half (345.1 um). The router's antenna check found no violation on the 30 rerouted nets, and the sign-off's
antenna check none on the chip. The reading covers every net of the stream, so each new long wire of the
change (review rows G1 and G2) passes it too.

Tests
-----

The bench patch (``eco/tb.patch``, ``eco/design.patch``) makes the locked bench expect ``0x42480003`` and a set
``TRIG_MISSED`` where its ``burst`` and ``interlock`` runs already miss a trigger, and adds the run
``trig_missed`` (161 checks), which reads the whole ``STATUS`` word after each case: an edge during a running
burst, with ``FAULT`` set, while ``ilock_n`` is low, with ``BURST_LEN`` or ``CARRIER`` 0 (set); an edge with
``TRIG_EN`` clear, one that starts a burst, one during ``rst_n`` low (left); an ``ilock_n`` pulse on a set flag
(left); ``ERR_CLEAR`` and ``rst_n`` (cleared); reset in the middle of a burst; and the two meeting cases. For those
it measures at the pins the clock edge at which ``stat_burst`` rises after a ``BURST`` write (6 edges after its
last ``spi_sck`` edge) and after a ``trig`` edge (4), then sweeps the edge from 3 cycles before to 3 after:

- against a ``BURST`` write, every offset gives exactly one burst in the predicted cycle, and ``TRIG_MISSED`` is 0
  up to the offset at which the command starts the burst and 1 after it;
- against an ``ERR_CLEAR`` during a burst, the flag is cleared for edges 3 and 2 cycles before the write takes
  effect and kept from 1 cycle before on.

The sign-off's bench, on the patched RTL with the patched bench, passed 16 of 16 items (12 runs). The sign-off
allows 12 runs, so the patch replaces the ``resets`` run with seed 8 by ``trig_missed``. ``make
eco-bench-negative`` (in CI) runs the patched bench on 2.0's RTL and requires the ``trig_missed`` run to fail on a
``TRIG_MISSED`` check. On commit ``d68852e`` it gave 9 failed runs, among them:

::

   fail run/test=trig_missed,seed=11: BENCH FAIL [2770.0 ns] ID of revision 2.1 reads 0x42480002, expected 0x42480003
   BENCH FAIL [121098.0 ns] STATUS reads 0x00000002, expected 0x00000402 under mask 0xffffffff: a trig edge
     during a burst sets TRIG_MISSED and no other flag
   eco-bench-negative: PASS, the bench failed as it should

The sign-off's gate simulation ran every bench run on the synthesized and the final netlist of 2.1 from four
start states, ``trig_missed`` included (24 of 24 items). ``make eco-final-sim`` runs the test ``trig-missed`` with
the sign-off's extracted delays at the slow and fast corners beside 2.0's five tests (12 of 12 runs; ``trig-missed`` passed in 19 s at the slow corner and 28 s at the fast
one, the interlock at 12.179 and 4.746 ns, and the test-mode scan-output pads low 7.763 ns after ``ilock_n``), and
``make eco-final-sim-negative`` requires it to fail on 2.0's netlist.

The sign-off's mutant draw on 2.1 caught 29 of 30 over all modules (96.7%, bar 85%) and 16 of 20 in control logic (80%, bar 70%), with 5 survivors
outside the new logic (``spi_slave`` ``valid_q`` never reset, ``sequencer`` ``init_hold``, ``focus_unit``
``mantissa_write``, ``bank`` ``bist_enable_port``, ``sequencer`` ``phasor_valid`` never reset). No mutant fell in the new logic, so the test was also run
on eleven faults put by hand into copies of the patched RTL (the set term without ``TRIG_EN``, without the burst
start, on the level in place of the edge; the clear never, always, in its own cycle, or by ``FAULT_CLEAR`` too;
no stickiness; no reset; the flag in bit 11), and ``trig_missed`` failed on all eleven. The copies are not kept.
Coverage is 99.68% of lines and 99.02% of branches.

Own checks
----------

Every own check of ``make signoff`` ran on 2.1's final database and passed (``make eco``'s stages and
``signoff-eco`` on commit ``98b6606``):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - Floorplan and scan (``eco-check-final-floorplan``)
     - 26 of 26; the chains of 2.0
   * - Utilization, keep-out, channel spread, interlock (``eco-check-layout``)
     - 4 of 4: 53.28%; spread 0.454 ns; interlock 13.032 ns
   * - Spare cells without the spares in use (``eco-check-spare-cells``)
     - 11 of 11: 11 in use, 1,029 inputs tied low on 147 nets, coverage 338.33 um; its failing case passed
   * - IR and current density at 1.25 times the peak window (``eco-check-power``)
     - VDD 0.28%, VSS 0.25%; worst 23.6% of ``DCCURRENTDENSITY``
   * - Scan shift, four-state
     - 4 of 4 chains; 69 of 69 outputs known
   * - Final netlist (``eco-final-sim``, ``eco-final-sim-negative``)
     - 12 of 12; the flag's test fails on 2.0 as it should
   * - Masks (``eco-masks``), nets (``eco-nets``)
     - only metal and via masks; 30 nets changed and one more moved
   * - Stricter antenna reading (``eco-antenna-strict``)
     - no marker

A ``make picture`` with the change's folder as ``FLOW_OUT``, run after the build for the chip picture, started
the change's edit stage again on the wrong start database, which failed before it wrote a database but replaced
the build's ``edit.log``. The route step's log repeats the edit's messages, and the databases, netlists and
reports are those of the build.

The trials
----------

Four trial routes on the final database of 2.0's release build (commit ``e6fc1f8``) came before the script's
final form. Each was judged at its own extraction and timing (``make eco-timing``) and by the router's antenna
check, before any stream was written.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Trial
     - Result
     - Change for the next
   * - ID term at ``D``, flag read beside the read registers
     - The router's antenna check stopped the route on ``id_read``, a 300 um net from group 23 to group 27
       (cumulative 211.48 at Metal4 against 200)
     - The ``ID`` term kept inside one group
   * - Same, with the router's jumper repair
     - The repair found no violation on its global routes but had the detailed router redo every net in its
       windows: 2,176 first-pass faults and 2 antenna violations on nets that the change did not touch
     - No repair in the change's route step
   * - ``ID`` term in front of ``D``
     - Routed clean, but setup at ``rdata_q[0]`` missed by 0.839 ns: the old next value went to group 23 and back
       on the element-phase path, the chip's slowest
     - The ``ID`` term on the hold input of the NAND in front of ``D``
   * - Hold-side ``ID`` term, selects tapped beside the read registers
     - Every mode met at its own extraction, but a trial sign-off found 3 pins over the fanout limit of 8, and
       the next trial, with room kept, tapped a ``select_status`` copy 500 um away and missed setup at
       ``rdata_q[0]`` by 0.736 ns through that select's NOR driver
     - Copies with room under the fanout limit and 3 ns of slack, the AND terms formed beside the flag

A fifth edit found ``select_id`` on a net that also reads ``CFG``, and the equivalence before routing stopped it
on ``rdata_q[0]``. The point query now draws its addresses from the whole register map.

The change
----------

``eco/find_points.py`` found every point on 2.0's final netlist by its function (8,192 patterns), and
``eco/eco.tcl`` took these spares (``reports/eco_spares.txt`` of the release build; distance to the point that
each serves):

.. list-table::
   :header-rows: 1
   :widths: 22 18 34 14

   * - Spare
     - Cell
     - Drives
     - Distance (um)
   * - ``spare_14_dfrbp_0``
     - ``sg13g2_dfrbp_1``
     - the flag, ``trig_missed_q`` and ``trig_missed_qn``
     - 192.9
   * - ``spare_14_nand2_1``, ``spare_14_nor2_1``, ``spare_14_nor2_0``, ``spare_14_or2_0``
     - NAND, NOR, NOR, OR
     - the flag's next state
     - 18.7 to 31.9
   * - ``spare_14_nand2_0``, ``spare_14_mux2_0``
     - NAND, mux
     - the ``STATUS`` term
     - 33.8, 13.2
   * - ``spare_14_and2_0``
     - AND
     - the ``ID`` read
     - 21.1
   * - ``spare_23_or2_0``
     - OR
     - ``rdata_q[10]``'s next value
     - 110.1
   * - ``spare_23_mux2_0``
     - mux
     - ``rdata_q[0]``'s hold term
     - 268.8
   * - ``spare_10_buf_0``
     - ``sg13g2_buf_4``
     - the gate half of ``bank_host_data[160]``
     - 295.4 from the driver, 345.1 from the gate

The edit took the copies ``_36874_`` (``trig_edge``), ``_36250_`` (``err_clear``), ``u_core.trig_enable``,
``_36881_`` (``burst_go``), ``_35859_`` (``select_status``, the copy with room and the most slack, 1.812 ns on the
placed estimate), ``_35829_`` (``select_id``, 2.898 ns) and ``net2512`` (``register_read``, 4.103 ns). The flag's
clock is ``clknet_leaf_40_clk_core_regs`` (35.4 um, the earliest of six leaves on the estimate) and its reset
``fanout_tree_56_0_80_out`` (16.5 um; the nearest branch already had 8 loads). The ``ID`` term entered on input
``B`` of ``u_regs._843_``, the NAND in front of ``rdata_q[0]``. The equivalence with the synthesized patched RTL
passed before routing (6 of 6 items), and the route step repeated the same netlist.

.. image:: images/revision_2_1_change.png
   :width: 400

The picture shows the area from the antenna net's buffer (bottom right) to the read registers (top), with the
spares in use in one colour and the new and rerouted nets in another.

The flag's paths
----------------

The change's own extraction and timing in ``func`` (``reports/eco_paths_func.txt`` of the release build; the
sign-off's figures are below):

.. list-table::
   :header-rows: 1
   :widths: 34 14 18 34

   * - Check
     - Corner
     - Slack (ns)
     - Worst path
   * - Setup at the flag's ``D``
     - slow
     - +3.332
     - ``bus_addr[3]`` through ``err_clear``
   * - Hold at the flag's ``D``
     - fast
     - +0.180
     - the flag's ``Q_N`` through the NOR and the OR
   * - Recovery at ``RESET_B``
     - slow
     - +6.011
     - ``u_rst_sync.stage2_reg``
   * - Removal at ``RESET_B``
     - fast
     - +1.272
     - ``u_rst_sync.stage2_reg``
   * - Setup from the flag to ``rdata_q[10]``
     - slow
     - +7.713
     - the flag through the mux and the OR
   * - Hold from the flag to ``rdata_q[10]``
     - fast
     - +0.463
     - the same
   * - Setup at ``rdata_q[0]``
     - slow
     - +0.333
     - the element phase read, as in 2.0
   * - Setup at ``rdata_q[10]``
     - slow
     - +1.714
     - ``bus_addr[3]`` through ``select_status``

::

   Startpoint: spare_14_dfrbp_0 (rising edge-triggered flip-flop clocked by clk)
   Endpoint: spare_14_dfrbp_0 (rising edge-triggered flip-flop clocked by clk)
   Path Type: min, Corner: fast
      0.004    1.243 ^ spare_14_dfrbp_0/CLK (sg13g2_dfrbp_1)
      0.111    1.355 ^ spare_14_dfrbp_0/Q_N (sg13g2_dfrbp_1)
      0.031    1.386 v spare_14_nor2_0/Y (sg13g2_nor2_1)
      0.064    1.450 v spare_14_or2_0/X (sg13g2_or2_1)
               1.450   data arrival time
               1.271   data required time
               0.180   slack (MET)

Every mode met at the change's own extraction: ``func`` and ``bist`` setup +0.147 ns (slow) and +3.588 ns (fast),
hold +0.244 and +0.069 ns; ``shift`` setup +11.307 and +16.277 ns, hold +0.244 and +0.051 ns; no slew or
capacitance miss. These are 2.0's worst paths, which the change does not touch.
