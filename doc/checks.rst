Layout checks
=============

The sign-off command does not measure five of the chip's targets, so the project checks them with its own
scripts in ``checks/``. Each script reads one database, prints its progress and ends with a line that starts
with ``check: PASS`` or ``check: FAIL``. It exits with a non-zero status when the target is missed, and also when
the database, a library, a report or a path that it needs is missing.

.. list-table::
   :header-rows: 1
   :widths: 18 44 38

   * - Make target
     - Measures
     - Bar
   * - ``check-utilization``
     - Standard cells without fill, decap and taps, plus the eight macros, over the core area less the
       300 um keep-out
     - 53% within 1 point, judged once the core outline is frozen and printed only until then
   * - ``check-keep-out``
     - Instances, signal wires and vias, and special wires and vias (straps, rings) that overlap the 300 um
       square at the south-west core corner
     - none, while metal fill is counted but not judged
   * - ``check-channel-spread``
     - Latest arrival of each edge at the 64 ``ch_out`` pads, counted from the ``clk`` pad, in ``func`` mode at
       the slow, typical and fast corners
     - the latest and earliest channel of each edge within 2 ns at every corner
   * - ``check-interlock``
     - Delay from the ``ilock_n`` pin to each ``ch_out`` pad through the interlock reset synchronizer and the
       clear of the channel output register, at the slow, typical and fast corners
     - 4 cycles of ``clk`` (40 ns) for the latest channel at every corner
   * - ``check-frame-end``
     - Hold slack at every SPI request register (``request_toggle``, ``request_write``, ``request_addr``,
       ``request_wdata``) of the path from the rise of ``spi_cs_n`` through the frame clear and the frame
       flip-flops' clears, with ``spi_cs_n`` rising 20 ns after the last rising edge of ``spi_sck``, in every mode
       at the slow, typical and fast corners
     - slack of at least 0 in every mode and corner
   * - ``check-reset-race``
     - Margin between the latest point at which ``macro_run`` can still sample 1 after a fall of ``rst_n`` and
       the earliest change at the data input of any register that drives a macro pin, in ``func`` and ``bist``
       at the slow, typical and fast corners
     - margin of at least 0 in every mode and corner

``make check-layout`` runs all six and counts the failures. The database is ``CHECK_DB``, by default
``build/flow/6_final.odb``, and the logs go to ``build/flow/checks``.

Timing checks
-------------

The timing checks open one OpenROAD session for each corner, because the clock latencies of several corners
in one session are mixed. The frame-end and reset-race checks open one for each mode and corner, the modes of a
corner side by side. Each session reads the corner's standard cell, pad and SRAM views and the constraints of
its mode, ``func`` unless the check runs other modes. Clocks are propagated once a clock tree drives the registers, which the script takes to be so when
the ``clk`` pad drives at most 64 pins. Before the tree, arrivals leave out the clock pad and the tree, so the
spread is an estimate.

Parasitics come from SPEF when you give them, either one file for each corner in ``CHECK_SPEF_slow``,
``CHECK_SPEF_typ`` and ``CHECK_SPEF_fast``, or a folder in ``CHECK_SPEF_DIR`` that holds exactly one
``*slow*.spef``, ``*typ*.spef`` and ``*fast*.spef``. Every driver must then be annotated, except those on the
nets between a pad cell and its bond pad. Without SPEF the scripts estimate parasitics from placement and say so
in the verdict, which then marks the figure as an estimate.

The spread compares rising edges with rising edges and falling edges with falling edges, on the late path with
the constraints' 5% derate. A common shift of all 64 edges is no phase error, while the difference between
channels is. The interlock is measured from the pin, so the 4 ns input delay of the constraints is left out.
The timer does not follow a clear to a register's output by default, so the script turns this on, and it
rejects a path that reaches a channel pad without passing a register clear.

The core reset asserts in mid-cycle, and the registers that it clears feed the data inputs of the registers
that drive the macro pins (the sequencer's access registers and the banks' BIST port registers). Those
registers take the reset only through ``macro_run`` at a clock edge. At the last edge where ``macro_run`` still
samples 1, each of them must still load its value from before the reset, or a macro write is cut in half. The
reset-race check finds these registers from the netlist, as every register whose output reaches a pin of one of
the eight macros through combinational cells alone, clocks aside. It fails when it finds none, when it does not
find ``macro_run``, or when the reset clears one of them directly.

For a fall of ``rst_n`` launched at the ``clk`` edge, the check takes two figures, each counted from the clock
arrival at its own register:

* the decision, which is the latest arrival at ``macro_run``'s data input plus its setup time
* the change, which is the earliest arrival at the data input of each macro port register less its hold time

The margin of a register is its change less the decision. The clock paths are timed early for ``macro_run`` and
late for the other register, as in a setup and a hold check, and their common part is credited back once, as the
timer does for one check. The shared part of the reset path gets no such credit, so its derate stays in the margin
as pessimism. The mission constraints bound ``rst_n`` with a maximum delay and drop its hold paths, which would
hide the early arrivals. The check therefore removes both exceptions in its own sessions and times ordinary
setup and hold paths from ``rst_n``, with the clear arcs switched on. The constraint files are not changed. The
figures mean little before the reset tree is buffered, because the one reset net of the global placement alone
takes about 200 ns at the slow corner.

The rise of ``spi_cs_n`` clears the frame's bit count, command and phase flags, and through their outputs it turns
off the write, address and load edges at the request registers' inputs, while the last rising edge of
``spi_sck`` may still be on its way to their clocks. The frame-end check times this race with the clear arcs
switched on, as a hold check against that edge, at the host's minimum of 20 ns from the last rising edge to the
rise of ``spi_cs_n`` (interface, "SPI frames"). The SPI slave's frame flip-flops and shift register are
cleared by the same rise, so their inputs are not judged. In ``shift`` mode ``test_mode`` holds the frame clear
on the test reset and ``spi_sck`` is no clock, so no path exists there and the check says so.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Variable
     - Use
   * - ``CHECK_CORNERS``
     - Corners to run, by default ``slow typ fast``
   * - ``CHECK_MODES``
     - Modes of the frame-end check, by default ``func bist shift``, and of the reset-race check, by default
       ``func bist``
   * - ``FRAME_END_NS``
     - Time from the last rising edge of ``spi_sck`` to the rise of ``spi_cs_n`` in the frame-end check, by
       default 20 ns
   * - ``RESET_RACE_MARGIN_NS``
     - Least margin that the reset-race check accepts, by default 0 ns
   * - ``CHECK_PROPAGATED``
     - 1 or 0 to propagate clocks or keep them ideal, in place of the test on the ``clk`` pad's fanout
   * - ``CHECK_SDC_EXTRA``
     - One more SDC file, read after the ``func`` constraints
   * - ``CHECK_JUDGE``
     - 1 to judge the utilization before the outline is frozen
   * - ``CHECK_OUT``, ``CHECK_THREADS``
     - Folder for logs and library copies, and the thread count

Failing cases
-------------

``make check-layout-negative`` shows each check failing on a bad input from ``tests/cases``. The timing cases
run at the slow corner alone. The interlock case needs the placed database, because the interlock clear of the
global placement is not yet buffered and misses the budget by itself.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Make target
     - Bad input
     - Expected verdict
   * - ``check-utilization-negative``
     - A floorplan with the eight macros and no standard cells, judged as if frozen
     - 36.6%, outside 53% within 1 point
   * - ``check-keep-out-negative``
     - A floorplan with a cell, a signal wire and via, and a supply strap and via in the keep-out
     - five findings inside the keep-out
   * - ``check-channel-spread-negative``
     - ``ch_out[40]``'s output pad set 3 ns slower on the global placement
     - a spread of more than 2 ns
   * - ``check-interlock-negative``
     - The ``ilock_n`` input pad set to 35 ns on the placed database
     - more than 40 ns to the latest channel
   * - ``check-frame-end-negative``
     - ``spi_cs_n`` rising 5 ns before the last rising edge of ``spi_sck``, ``func`` mode on the global placement
     - a negative hold slack (-2.878 ns at the slow corner in CI)
   * - ``check-reset-race-negative``
     - A margin of 1000 ns asked for, ``func`` mode on the global placement
     - a margin short of 1000 ns (200.7 ns at the slow corner on the global placement of commit ``36c9e68``)

Power grid checks
-----------------

``make check-ir`` and ``make check-current-density`` analyze the VDD and VSS grids with OpenROAD at 1.25 times
the workload power. The power comes from the sign-off run's report when one exists, and otherwise from an
estimate on the same database. The database is ``POWER_DB``, by default ``build/flow/6_final.odb``, and the
results go to ``POWER_CHECKS_OUT``, with ``POWER_THREADS`` threads.

Each rail is fed at its four core supply pads alone. The analysis joins all pin shapes of a pad in one node,
so a pad is fed on whichever layer its stub meets it, and the I/O cells' supply buses carry current along the
pad ring as they do on the chip. A pad counts as joined when at least 5% of its net's current crosses into the
core ring on its side. The current is summed over the wires that cross a line 1 um outside the ring, and those
sums must add up to the solver's current within 2%. The line stands that close to the ring because a supply
pad's own pin metal reaches into the gap between the pads and the ring, and the solver joins a pin's points by
links that carry no current in its table: summed midway in that gap, the release build of commit ``fbb1ecf`` lost
4.1 mA of the 50.8 mA of ``VDD``, and the check failed on its own accounting. The IR check also fails when a wire or via of one supply net lies on a pad pin of the
other net, because each net is analyzed alone and such a short would not show in the figures. Note that in
every I/O cell the VSS bus lies between the VDD bus and the core edge, so a VDD stub that ends just inside a
pad lands on VSS.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Make target
     - Bad input
     - Expected verdict
   * - ``check-ir-negative``
     - A workload of 1 W
     - a drop over the limit
   * - ``check-current-density-negative``
     - A workload of 1 W, workload scenario only
     - an element over 70% of its limit
   * - ``check-ir-pad-negative``
     - The database with every VSS wire and via that reaches into ``u_pad_vss_north`` removed
     - ``u_pad_vss_north`` not joined to the core ring

Supply feed points
------------------

The sign-off analyzes the grid from the feed points that ``[power]`` of ``signoff/bhangradrum_chip.toml`` lists,
one on each core supply pad. ``make power-sources`` prints them from the grid database: ``VDD`` in the middle of the
pad's TopMetal2 ``VDD`` bus where the grid stage joins it, and ``VSS`` 1 um inside the pad on its stub.
``make check-power-sources`` compares them with the configuration within 0.01 um and fails on any other point,
layer or count. CI runs it on the grid of its own build, and ``check-power-sources-negative`` shows it failing
on a configuration whose north ``VDD`` point stayed at the previous outline
(``tests/cases/power_sources_moved.toml``).

Flow self-checks
----------------

Two flow stages stop their repair rounds on a count of the pins over their slew or capacitance limit, read from
the timer's violator report: global routing on its estimate, and the repair on the routed wires on each
extraction. The count leaves out the output pads' outer pins and the chip's ports, which drive the board load,
and stops on a line outside a section or a name that the design lacks. ``make check-electrical-count`` (in CI)
runs it on three written reports on the global-placement database:
``tests/cases/electrical_count_counted.rpt`` must give one slew, one capacitance and one port miss with the pad
pin left out, and ``electrical_count_unknown_pin.rpt`` and ``electrical_count_no_section.rpt`` must stop it.
With the pad rule removed from the counter, the test failed.

Routed stage checks
-------------------

Two checks in ``flow/routed_checks.tcl`` stop routed stages of the flow. The routed repair in ``shift`` stops
unless each of the 64 channel pads is driven by its output register, directly or through its scan multiplexer's
functional input, since that stage frees the pad nets for the scan links' hold repair. The final stage stops on
a database without filler cells, which leaves NWell notches between the cells. ``make check-routed-checks`` (in
CI) runs both on the global-placement database in five cases: the pad check passes as the database stands,
stops with pad 5 joined to slice 6's register and the pad named, and passes again with the pad joined back; the
filler check stops on the database as it stands, which has no fillers yet, and passes with one
``sg13g2_fill_1`` added. With the pad check made to print instead of stop, the self-test failed on the moved
pad's case.

Spare cell check
----------------

``make check-spare-cells`` holds the spare cells of ``CHECK_DB`` (by default ``build/flow/6_final.odb``) to the
plan that the spare stage wrote, ``SPARE_PLAN`` (by default ``build/flow/spare_cells.csv``), and to the rules of
"Spare cells" in the plan. It prints one line for each item below and fails when any fails, or when the plan
is missing, lacks its header or holds a line that it can't read. ``make check-spare-cells-global`` (in CI) runs it
on the global-placement database, and ``make signoff`` and ``make handoff`` on the final one, the hand-off before
it copies the plan into the views. The scan chains need not be stitched,
because the check looks at the nets of the spares alone.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Item
     - Passes when
   * - ``plan``
     - The ``spare_*`` instances of the database are exactly those of the plan
   * - ``places``
     - Each stands at its planned place and orientation, to the database unit, FIRM or LOCKED
   * - ``masters``
     - Each is of its planned cell, so none was resized or swapped
   * - ``contents``
     - Each group holds at least the cells that ``spare_group`` in ``flow/settings.tcl`` lists
   * - ``inputs``
     - Every input pin, clock and reset included, is on a ``spare_*`` net driven by one ``spare_*`` tie cell,
       with at most eight loads
   * - ``outputs``
     - Every output pin of a spare gate or flip-flop is on no net
   * - ``isolation``
     - No spare is a scan flip-flop, and no spare net reaches another cell or a port, so no spare is in a chain
   * - ``held``
     - Every spare cell and spare net is ``dont_touch``
   * - ``rows``
     - Every spare lies on a row's sites with the row's orientation, and overlaps neither the keep-out nor a macro
   * - ``coverage``
     - The worst of the row samples plus the 6.89 um between samples is within 350 um of a group's centre

The constraint check of ``make ci-flow`` runs ``check_setup``, which lists each spare flip-flop's clock pin as
unclocked. The check leaves out only those pins that a ``spare_*`` tie cell holds low, and drops a warning when
every pin that it lists is left out. The sign-off's own constraint check passes these pins without an entry.

``make check-spare-cells-negative`` (in CI) copies the global-placement database with three faults
(``tests/cases/spare_cells_faults.tcl``): ``spare_00_nand2_0`` moved ten sites east inside its group, so that
the coverage is unchanged, the output of ``spare_00_inv_0`` joined to a net, and the clock pin of
``spare_00_dfrbp_0`` left open. It expects exactly three failures, ``places``, ``outputs`` and ``inputs``, each
naming its pin or cell, and then the constraint check in ``func`` failing on the open clock pin alone. Before the
check counted clock pins as inputs, its first draft passed a flip-flop with an open clock pin, because the LEF
gives that pin the signal type CLOCK.

For a metal-only change, ``CHECK_SPARES_USED`` names a file whose lines start with the spares in use. Those
spares are still held to their places and masters, and are left out of the ``inputs``, ``outputs`` and
``isolation`` items, and the item ``used`` passes when each of them has left its tie cells or drives a net. Release
3.0 uses no spare, so ``make signoff`` runs the check without it. Revision 2.1 ran it with its spares in use
(``make eco-check-spare-cells``, with the failing case ``eco-check-spare-cells-negative``), and both targets run
from the tag ``v2.1``.

Stream comparison
-----------------

Two streams of one database need not match byte for byte. The release build of 1.0 and the earlier run of the same
commit wrote final databases that are byte for byte the same and GDS files that differ in 37 million bytes of 296
million. ``make gds-compare GDS_A=... GDS_B=...`` reads both streams with KLayout and compares them as layouts.
Cells are matched by name and layers by layer and datatype number. In each cell the instances (child cell,
placement, array steps and properties) and the shapes on each layer (kind, geometry in database units and
properties) are counted as multisets, so the order in which a file holds its cells, instances and shapes does not
matter. The script exits with 0 for the same layout and 1 for different layouts. With a verdict of "different" it
prints the first ten differences in a fixed order (cell, layer, and the shape or instance in um) and how many there
are. It runs in one thread and takes about 45 s and 1.7 GB for two streams of the chip.

A stream that cannot be read, a failure during the comparison (a lack of memory included) and a file whose inode,
size or modification time changed between the start and the end of the run give ``gds-compare: ERROR``, exit code 2
and no verdict. A lack of memory can also abort the process, which again gives no verdict. Note that a stream which
holds the same shapes in a different hierarchy of cells is reported as different.

The verdicts given in the run records up to revision 2.1 came from KLayout's ``LayoutDiff``, which the script
used until then.

The unrepeatable verdict
~~~~~~~~~~~~~~~~~~~~~~~~

Run sixteen times on the same two streams of revision 1.1, the script with ``LayoutDiff`` reported different
layouts in the first run and the same layout in the fifteen after it, with neither file changed in between
(run record "Revision 1.1 on the routed database of release 1.0", section "The release build"). The first run
was started while the hand-off read the same build, and it printed its verdict alone.

KLayout's Python binding of ``LayoutDiff.compare`` catches every exception raised inside the comparison and then
returns false, which is also the value for "the layouts differ". A failed memory allocation is therefore reported as
a difference, with no difference named. This was reproduced on the streams of release 2.0 with the address space
capped at 760,000 kB (``ulimit -v``), which lets both streams be read. The old script reported the 2.0 stream and
its byte-for-byte copy as different, with 0 differences, in ten runs of ten, and it reported 319 differences between
2.0 and revision 2.1 (via instances alone) instead of 4,410, so that revision 2.1's masks check lost every layer
count without an error. Without the cap, 20 runs on each of the two pairs gave the same verdict and counts each
time. The conditions of the first run cannot be recovered, so this is the mechanism that matches its output and the
only one found, not a proof for that run. The flag ``SmartCellMapping`` has no effect when whole layouts are
compared, so cells were matched by name, not by content.

The script now compares without ``LayoutDiff``, and every exception ends the run with an error. Run ten times under
the same cap and ten times under 1,200,000 kB, it gave no verdict in any of the 20 runs. Fourteen stopped with
``gds-compare: ERROR MemoryError`` and exit code 2, and six were aborted by the C library or by KLayout's own code
(exit code 127 or 134). Its output is sorted, so two runs with different ``PYTHONHASHSEED`` values print the same
lines apart from their run times. On the streams of release 2.0 and revision 2.1 it finds the same 4,410 differences
on the same layers and via cells as ``LayoutDiff`` did.

Each pair below was compared five times with ``python3 checks/gds_compare.py --layers``, one run at a time. The
copy is byte for byte the 2.0 stream. The shuffled copy was written by ``python3 tests/cases/gds_shuffle.py``
with seed 1, with every cell, instance and shape of the 2.0 stream in a new order, and it differs from the
stream in 234,573,268 of its 286,411,520 bytes. No file changed during the runs (same MD5 sums before and
after).

.. list-table::
   :header-rows: 1
   :widths: 34 22 26 18

   * - Stream B, against the 2.0 stream
     - Verdict, five runs
     - Differences
     - Run time
   * - Copy of the 2.0 stream
     - same, exit 0
     - none
     - 42 to 43 s
   * - Shuffled copy of the 2.0 stream
     - same, exit 0
     - none
     - 43 to 49 s
   * - Stream of revision 2.1
     - different, exit 1
     - 4,410, identical lines in all five
     - 43 to 50 s

Each of the five runs on revision 2.1 gave these counts:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Layer or via cell
     - Differences
   * - Metal2 drawing and fill (10/0, 10/22)
     - 371 and 2,704
   * - Metal3 drawing and fill (30/0, 30/22)
     - 201 and 585
   * - Metal4 drawing and fill (50/0, 50/22)
     - 54 and 87
   * - Metal5 drawing and fill (67/0, 67/22)
     - 15 and 74
   * - Instances of ``VIA_Via1_XY``, ``VIA_Via1_YY``
     - 5 and 19
   * - Instances of ``VIA_Via2_YX``, ``VIA_Via3_XY``, ``VIA_Via4_YX``
     - 233, 40 and 22

Cases
~~~~~

``make gds-compare-cases`` (in CI) writes small layouts of its own. It expects "same" for two copies and for
the same layout written with its cells, instances and paths in another order, whose bytes differ. It expects
"different" for a copy without the middle one of three Metal2 paths (that path named, one difference on layer
``10/0``), a copy with that path drawn twice, a copy with one instance moved by 5 nm (two instance
differences) and a copy in which one path carries another net name as its property (two differences on
``10/0``). A truncated stream must give exit code 2 with an error and no verdict, and two runs with other hash
seeds must print the same lines. ``make gds-compare-negative`` (in CI) runs the cases with the comparison
forced to find nothing and expects them to fail with "a copy with one Metal2 path removed was reported the
same".

Differences by layer
~~~~~~~~~~~~~~~~~~~~

With ``--layers`` the script also counts the differences on each layer, named from the kit's stream map, and
names the cells whose instances differ. Revision 2.1's masks check (``make eco-masks``, with its failing case
``eco-masks-negative``) read that output to hold the change to metal and via layers. It runs from the tag
``v2.1``, and main has none, because release 3.0 changes every mask.

Final netlist simulations
-------------------------

The requirements ask for three behaviours to be confirmed by simulation on the final netlist: memory BIST, interlock
latency and a short burst with a register swap. ``make final-sim`` runs them, the interlock in test mode, the missed
triggers and a ``BURST`` meeting a burst on ``$(FLOW_OUT)/6_final.v`` in Icarus Verilog, with the delays of the
sign-off's extraction at the slow and the fast corner. The testbench ``tb/final_sim_tb.sv`` drives the chip at its
pins alone, with ``clk`` at 100 MHz and SPI in mode 0 at 25 MHz, and it takes every figure that it checks from the
interface description. The runner ``checks/final_sim.py`` builds one simulation for each corner, runs three benches
at a time and prints each run's progress and verdict. A run passes only when the bench ends with ``FINAL PASS`` and
reports no failure. A missing file, a compile error, a crash or a run of more than an hour is a failure.

.. list-table::
   :header-rows: 1
   :widths: 14 48 38

   * - Run
     - Stimulus
     - Passes when
   * - ``bist``
     - ``BIST`` command, then a wait for ``stat_busy`` to fall
     - ``BIST_DONE`` is set and ``BIST_FAIL`` is 0 within 82,000 cycles
   * - ``bist-fault``
     - The same, with bit 37 of bank 5's macro read data inverted on every read
     - ``BIST_FAIL`` names bank 5 and no other bank
   * - ``interlock``
     - Every channel at phase 0 and duty 255, so that all 64 pads are high together in a burst. ``ilock_n``
       falls six times, at 0.2 ns to 9.6 ns after a ``clk`` edge, in carrier periods 1 to 10 of the burst, for
       5 ns to 250 ns.
     - Every ``ch_out`` pad is low 40 ns after each fall and stays low while ``FAULT`` is set. ``STATUS.FAULT``
       and ``stat_fault`` are set, ``stat_burst`` is low, and ``FAULT_CLEAR`` clears the fault.
   * - ``swap``
     - Set A made active between bursts. A burst of 300 carrier periods, during which set B is written to all 64
       shadow registers and ``SWAP`` is issued, then a burst of 16 periods.
     - Every cycle of the first burst follows the pulse rule with set A at every channel, and every cycle of the
       second with set B. ``SWAP_PENDING`` is set during the first burst and clear after it.
   * - ``testmode-interlock``
     - Reset in test mode, zeros and then ones shifted at 25 MHz through the four chains until every channel pad
       is high, then ``clk`` stopped and ``ilock_n`` dropped. After ``ilock_n`` rises, a mark of zeros is shifted through
       the chains, and the trip is repeated with one capture edge.
     - All 64 pads are low 40 ns after the fall and stay low through a microsecond and 16 shift edges. The mark
       reaches each scan-output pad after the chain's length in edges, as measured by the ones.
   * - ``trig-missed``
     - Trig edges with ``TRIG_EN`` clear, starting a burst, during that burst and with ``FAULT`` set, an
       ``ilock_n`` pulse, ``ERR_CLEAR`` and ``rst_n``, each followed by a ``STATUS`` read
     - ``TRIG_MISSED`` is set and cleared as "Missed triggers" of the interface description gives it, and the
       missed edge leaves the burst's length on ``stat_burst``
   * - ``burst-meet``
     - A lone ``BURST`` write and a lone trig edge, to measure each path to ``stat_burst``, then a ``BURST``
       write in cycle ``F - 4``, ``F - 3``, ``F - 2`` and ``E + 1`` of a burst of 34 cycles started by trig
     - ``stat_burst`` rises and falls in the cycles that each offset gives, every burst lasts 34 cycles, and
       ``STATUS`` shows ``TRIG_MISSED`` alone at ``F - 4``, nothing at ``F - 3``, ``REJECT`` alone at ``F - 2``
       and nothing at ``E + 1``, where a second burst starts in ``E + 4``
   * - ``ilock-swap-sweep``
     - A burst on the active set, the other set in all 64 shadow registers and ``SWAP`` pending, then ``ilock_n``
       low for 50 ns from a step's offset to a ``clk`` edge, ``FAULT_CLEAR``, a ``STATUS`` read and a burst of 30
       carrier periods, at each step of "Sweeps across a clock edge"
     - At every step, either ``SWAP_PENDING`` is clear and every channel follows the new set, or it is set,
       every channel follows the old set and the swap lands after that burst
   * - ``reset-load-sweep``
     - Eight matrix words of point 36 (elements 16 to 23, bank 2) in one frame, with ``rst_n`` low for 100 ns
       from a step's offset to the edges that load and write element 21, then a read of points 0, 4, 32 and 36,
       elements 16 to 23
     - At every step, element 21 reads its old or its new value, the elements before it read new, every other
       word is unchanged, and no input of bank 2's macro changes inside its setup or hold window

The ``burst-meet`` frames start 3 ns after a ``clk`` edge, so the last SCK edge of a write keeps that phase, and
the trig pin rises 3 ns after an edge. The offset ``k`` of a write from the first cycle ``F`` then sets the trig
pin from the write's last SCK edge by the two measured delays, because a write in cycle ``W`` starts its own
burst in ``W + 3``. The write in ``F - 3`` is also the trig edge in the cycle in which a ``BURST`` command starts
a burst, so one trial covers both rows of the conflicts table. On release 2.0's final netlist with the sign-off's
SPEF (not 3.0's, which did not exist yet) the test measured 7 and 5 cycles at both corners, every ``stat_burst``
check passed, and only the ``ID``, ``TRIG_MISSED`` at ``F - 4`` and ``REJECT`` at ``F - 2`` failed, which 2.0
lacks.

The other meeting case of the conflicts table, a missed trigger in the cycle of an ``ERR_CLEAR``, has no event at
the pins that would place it in one cycle, so it is left to the sign-off's bench. Revisions 1.1 and 2.1 ran the
benches of their time on their own netlists with patched copies of this bench (``make eco-final-sim``, from the
tags ``v1.1`` and ``v2.1``). Main's bench contains both changes and expects ``ID`` = ``0x42480004``.

The bench samples the channel pads 1 ns after each rising edge of ``clk``, which sees the values that the edge
before launched, because the outputs change between 2 ns and 12 ns after an edge. The specification gives the
latency from the burst to the outputs only as fixed, so the bench searches for the one latency at which a whole
burst matches the pulse rule, counting two cycles on each side that must be low.

Delays
~~~~~~

The runner writes one SDF for each corner with OpenROAD. It reads the final database, the corner's Liberty of
cells, pads and SRAM, the mission constraints (10 pF on every output, clocks propagated) and the sign-off's SPEF
from ``CHECK_SPEF_DIR``, and it switches on the timer's clear arcs, without which the SDF gives no delay from a
register's reset to its output. Icarus's own ``$sdf_annotate`` looks every name up by a linear search of the flat
netlist's top scope, and it had read 15,000 of the 960,000 lines of the slow SDF after eight minutes. The kit's
cell models also stop Icarus with edge-sensitive ``ifnone`` paths. The runner therefore reads the SDF itself and
writes the delays into run-time copies of the kit's models and of the netlist:

- Each timing arc of a cell, pad or macro model is one unconditional path, whose rise and fall delays are
  parameters that the annotated netlist sets on every instance. Where the SDF gives an arc both with and without
  conditions, the unconditional arc is used, and an arc given only with conditions takes the latest or
  earliest of them.
- The delay of the wire into a pin is added to every arc from that pin. A pin that a flip-flop, latch or clock
  gate samples gets a buffer with the wire's delay, in place of the kit's delayed copy for timing checks, so a
  register samples its data and its clock as late as they arrive.
- The slow corner takes the late value of each SDF triple, and of a wire's rise and fall delays, and the fast
  corner the early one.
- The macro's Liberty times ``A_CLK`` alone, so its BIST clock takes the same arc. The 64 read data arcs become
  one, at the latest or earliest of them.
- The wires between the chip's ports and its pad cells are left out, because their delay models the board's
  driver. Wires into pins that start no arc and sample nothing in the models are also left out, and the runner
  prints their count and the largest of them (112 wires, at most 0.078 ns, all into the macros' inputs).

The models have no timing checks, so a setup or hold violation does not show as an unknown value. The sign-off's
timing covers setup and hold, with the uncertainty and the 5% variation that the simulation leaves out.

``make final-sim-rtl`` runs the same benches on the RTL of ``design.json``. The kit cells that the RTL
instantiates get 50 ps from clock to output there, because a kit flip-flop without delay changes its output in
the same step as its clock edge and races the RTL registers that sample it. On the RTL of 2.0, 2.1 and 3.0 alike, ``interlock`` and
``swap`` fail there, because ``CARRIER`` reads 0 after reset and the ``BURST`` is rejected. The register's clock
gate is a kit cell and gets 50 ps from clock to output, while the core reset synchronizer's flip-flops are RTL
registers without delay. The reset is therefore released before the gated clock edge of the same ``clk`` edge
arrives, and the register loads the bus instead of its reset value. The netlist runs have real delays and are not affected, and ``trig-missed`` and ``burst-meet`` write
``CARRIER`` themselves.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Variable
     - Use
   * - ``FLOW_OUT``
     - Folder of ``6_final.v`` and ``6_final.odb``, by default ``build/flow``
   * - ``CHECK_SPEF_DIR``
     - Folder of the sign-off's ``slow_1p08V_125C.spef`` and ``fast_1p32V_m40C.spef``, by default the
       ``parasitics`` folder of the sign-off run in ``build/signoff/bhangradrum``; the runner stops when the
       folder holds no SPEF of a corner that it runs (seen with a folder that does not exist)
   * - ``FINAL_SIM_OUT``
     - Folder for the SDF, the model and netlist copies, the simulations and their logs, by default
       ``$(FLOW_OUT)/final_sim``
   * - ``FINAL_SIM_CORNERS``, ``FINAL_SIM_JOBS``
     - Corners to run, by default ``slow fast``, and the number of runs and OpenROAD threads at a time, by
       default 3

The targets build nothing of the flow, so run them once the final stage has written its database and netlist.

Sweeps across a clock edge
~~~~~~~~~~~~~~~~~~~~~~~~~~

Two runs move the fall of an asynchronous clear across a ``clk`` edge in small steps. ``ilock-swap-sweep``
checks the row "Interlock during a swap" of the conflicts table in the interface description, and
``reset-load-sweep`` checks that ``rst_n`` leaves the matrix memories, as its "Resets" table gives. Each step
drives only the pins, so the same bench runs on every release's netlist. ``make final-sim`` runs both, and
``make final-sim-sweeps`` runs them alone.

The steps are set from the netlist's own delays. Before the steps, the runner places probes on the annotated
netlist and starts a dry run that holds ``clk`` low for a cycle before each trip, so that every change it records
comes from the trip:

- For the interlock, the probes are the data inputs of the sequencer's ``swap``, ``swap_pending`` and, where the
  netlist has it, ``burst_hold`` registers, and of the four side registers of the swap in the channel unit. The
  outputs of the registers that the interlock clears ahead of them are shown too.
- For the reset, the probes are the data and reset inputs of every register that drives bank 2's macro, which the
  runner traces back from the macro's pins through the logic, and the macro's functional inputs. The reset trips
  twice, once with ``clk`` held before edge E1, while the access registers' inputs carry the write, and once
  after E1, while the macro's inputs hold it.

The dry run records, for each probe, when the trip reached it within 40 ns and when its own clock edge arrives
after the ``clk`` pad's edge. An input decides at the trip offset equal to its clock arrival less its delay from
the trip, and a macro input also at the offsets within its setup and hold windows around that one. The window of
a sweep is the spread of those offsets. The steps cover it 25 ps apart, with four steps beyond each end and two
more at 0.5 ns and 1 ns. The interlock sweep also steps 2 ps to either side of each register's offset and into
every gap of 4 ps to 25 ps between them, so that each order in which the registers can see the clear is run.
The reset sweep covers the register offsets of the trip before E1 at E1, which loads the access registers. At
E2, where the macro samples them, it covers the offsets of the macro's inputs where the trip after E1 changes
them between edges, or else those of the registers. The runner spreads the steps over ``FINAL_SIM_JOBS``
simulations, prints one line for each step as its run ends and a table at the end, and keeps the table in
``sweep_<build>_<test>.txt``. A sweep fails when its dry run fails, when a probe still changes in the last
nanosecond of the dry run, when no probe changes, or when any step fails or is not done.

The interlock sweep loads the set that is not active into the shadow registers before each step. Every
channel has its own phase and duty in each set, so every channel shows which set a burst runs on. A lost swap
(``SWAP_PENDING`` clear and the old set) and a split one (some sides on each set) fail, and so does
``SWAP_PENDING`` set with a burst on the new set. After a failing step the bench makes set A active again while no
burst runs.

In the reset sweep the bench finds the write of element 21 in the dry run, as the first edge of bank 2's
``A_CLK`` with ``A_MEN``, ``A_WEN``, the word's address and the upper half's mask, and every step drops
``rst_n`` at an offset from that write's E1. Element 21's new value has every bit set but one, so that a cleared
bit shows. The words read back hold every address and half that clearing bits of the write's address and half can
reach, since a reset only clears. The cell models have no timing checks, so
the bench also watches bank 2's macro inputs. An input that changes within its setup or hold window around an
edge at which the macro is or may be enabled fails the step. Each window is the largest setup and hold value of
that input in the macro's Liberty at the corner, for clock and input slews up to 0.2 ns (for ``A_ADDR`` at the
slow corner, 0 ps setup and 1,017 ps hold). The writes without reset in the dry run must hit none.

To run the sweeps on a build without a sign-off run, such as an earlier release, extract its parasitics first.
``make final-sim-parasitics`` extracts the final database at each corner in its own OpenROAD run, with the kit's
rules scaled as the hand-off views scale them, and writes the SPEF into ``$(FINAL_SIM_OUT)/parasitics``. It writes
nothing into ``FLOW_OUT``.

.. code-block:: sh

   make final-sim-parasitics FLOW_OUT=/path/to/release/flow FINAL_SIM_OUT=build/release_sim
   make final-sim-sweeps FLOW_OUT=/path/to/release/flow FINAL_SIM_OUT=build/release_sim \
     CHECK_SPEF_DIR=build/release_sim/parasitics FINAL_SIM_CORNERS=slow FINAL_SIM_JOBS=4

Results
~~~~~~~

The figures below come from ``make final-sim`` on the final netlist, database and sign-off SPEF of the release
build, commit ``27ba661`` (run record "Antenna repair first, the last repair's database and the release build"),
with three runs at a time, in ``make signoff``'s own checks; ``make final-sim`` took 1,016 s in all. Every run passed. The RTL column
is from ``make final-sim-rtl`` on the build of commit ``4ea3b15`` and was not run again.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Run
     - Slow corner
     - Fast corner
     - RTL
   * - ``bist``
     - 40,960 cycles, no bank failing, 440 s
     - 40,960 cycles, no bank failing, 402 s
     - 40,960 cycles, no bank failing, 7 s
   * - ``bist-fault``
     - bank 5 alone failing (``STATUS`` 0x00200080), 449 s
     - bank 5 alone failing, 385 s
     - bank 5 alone failing, 8 s
   * - ``interlock``
     - all 64 channels low 12.522 ns after the fall at every trip, 179 s
     - 4.918 ns, 140 s
     - 0 ns, 4 s
   * - ``swap``
     - 10,001 cycles on set A and 534 on set B, both matching at every channel, 288 s
     - the same, 352 s
     - the same, 12 s

The simulated interlock latency at the slow corner lies below the 13.393 ns of ``make check-interlock``, which
adds the 5% variation. On the build of commit ``4ea3b15`` (not run again), ``final-sim-interlock-negative`` failed as expected at the first trip, with every channel still
high 40 ns after ``ilock_n`` fell (62 s), and ``final-sim-swap-negative`` failed at cycle 8,546 of the first
burst, the first cycle after the ``SWAP`` command at which sets A and B differ (317 s).

Sweep results
~~~~~~~~~~~~~

The sweeps ran with four runs at a time on two builds: release 3.0's final netlist (tag ``v3.0``, commit
``743087a``) with parasitics from ``make final-sim-parasitics``, and revision 3.1's final netlist (run record
"Revision 3.1: a burst's carrier held, clears taken at clock edges, the frame end timed") with its sign-off run's
SPEF. Offsets are those of the pin's fall from the ``clk`` pad's edge under test. The step
tables are kept in ``sweep_<build>_<test>.txt`` of each run's folder. These runs set the reset sweep's steps on
the 25 ps grid alone, and wrote element 21 with a value of about half ones, so a cleared bit that was already 0
did not show. The gap steps that the runner now adds, and steps with every bit of element 21 but one set, as the
bench now writes it, were run afterwards on 3.1, as the last rows give.

.. list-table::
   :header-rows: 1
   :widths: 16 10 8 30 8 28

   * - Sweep
     - Build
     - Corner
     - Window (ns)
     - Steps
     - Failed, time
   * - ``ilock-swap-sweep``
     - 3.0
     - slow
     - -6.169 to -6.040
     - 23
     - 7, lost swaps from -6.167 to -6.042 ns, 1,231 s
   * - ``ilock-swap-sweep``
     - 3.0
     - fast
     - -2.244 to -2.196
     - 20
     - 4, lost swaps from -2.242 to -2.198 ns, 758 s
   * - ``ilock-swap-sweep``
     - 3.1
     - slow
     - -5.565
     - 16
     - none, 692 s
   * - ``ilock-swap-sweep``
     - 3.1
     - fast
     - -2.037
     - 16
     - none, 552 s
   * - ``reset-load-sweep``
     - 3.0
     - slow
     - E1: -9.271 to -5.752, E2: -0.608 to +3.084
     - 316
     - 99 from +0.625 to +3.075 ns, 3,248 s
   * - ``reset-load-sweep``
     - 3.0
     - fast
     - E1: -3.631 to -2.284, E2: +5.645 to +7.123
     - 141
     - 39 from +6.150 to +7.100 ns, each a macro input inside its window with every word read back right,
       1,446 s
   * - ``reset-load-sweep``
     - 3.1
     - slow
     - E1: -9.516 to -6.202, E2: +3.781
     - 160
     - none, 1,990 s
   * - ``reset-load-sweep``
     - 3.1
     - fast
     - E1: -3.477 to -2.384, E2: +7.517
     - 72
     - 3 from -2.475 to -2.425 ns, 898 s
   * - ``reset-load-sweep``, gap steps
     - 3.1
     - slow, fast
     - as above
     - 11, 12
     - none
   * - ``reset-load-sweep``, element 21 all ones
     - 3.1
     - slow
     - -6.225 to -6.200
     - 8
     - 6, torn element 21 from -6.217 to -6.203 ns
   * - ``reset-load-sweep``, element 21 all ones
     - 3.1
     - fast
     - -2.500 to -2.386
     - 8
     - 7 from -2.481 to -2.386 ns, two of them writing into point 4
   * - ``reset-load-sweep``, as the bench and runner now stand
     - 3.1
     - fast
     - E1: -3.477 to -2.384, E2: +7.517
     - 88
     - 7 from -2.475 to -2.391 ns, one of them writing into point 4, 768 s
   * - ``ilock-swap-sweep``
     - 3.2
     - slow
     - -5.794
     - 16
     - none, 548 s
   * - ``ilock-swap-sweep``
     - 3.2
     - fast
     - -2.118
     - 16
     - none, 332 s
   * - ``reset-load-sweep``
     - 3.2
     - slow
     - E1: -8.895 to -2.754, E2: +7.246
     - 285
     - none, 2,000 s
   * - ``reset-load-sweep``
     - 3.2
     - fast
     - E1: -3.179 to -1.036, E2: +8.964
     - 130
     - none, 710 s
   * - ``ilock-swap-sweep``
     - 3.3
     - slow
     - -5.534
     - 16
     - none, 437 s
   * - ``ilock-swap-sweep``
     - 3.3
     - fast
     - -2.038
     - 16
     - none, 362 s
   * - ``reset-load-sweep``
     - 3.3
     - slow
     - E1: -8.509 to -3.025, E2: +6.975
     - 261
     - none, 1,389 s
   * - ``reset-load-sweep``
     - 3.3
     - fast
     - E1: -3.100 to -1.175, E2: +8.825
     - 120
     - none, 695 s
   * - ``ilock-swap-sweep``
     - 3.4
     - slow
     - -5.500
     - 15
     - none, 230 s
   * - ``ilock-swap-sweep``
     - 3.4
     - fast
     - -2.018
     - 16
     - none, 283 s
   * - ``reset-load-sweep``
     - 3.4
     - slow
     - E1: -8.627 to -3.000, E2: +7.000
     - 262
     - none, 879 s
   * - ``reset-load-sweep``
     - 3.4
     - fast
     - E1: -3.127 to -1.156, E2: +8.844
     - 122
     - none, 636 s

On 3.0 the interlock clear reaches ``swap_pending``'s input 8.539 ns after the pin and ``swap``'s input 8.669 ns
after it at the slow corner, through ``burst_active`` and the same gates up to one ``nor3``, after which
``swap_pending`` takes one gate of 127 ps and ``swap`` one of 263 ps in the sign-off timer's path. Both registers'
clocks arrive 2.50 ns after the pad's edge, so a fall in the 130 ps between -6.169 ns and -6.040 ns clears
``SWAP_PENDING`` without a swap, and the next burst runs on the old values. Every step there failed, and the steps
2 ps outside it passed. The fast corner shows the same in 48 ps. On 3.1 only ``burst_hold`` takes the clear, and
every step passed.

On 3.0 the reset clears the access registers 8.3 ns after the pin at the slow corner, and bank 2's macro inputs
change 9.3 ns to 11.9 ns after it, so falls from 0.6 ns to 3.1 ns after E1 change them inside their windows around
E2. A fall 1.225 ns after E1 wrote element 21's word with part of its data cleared into point 4, and falls from
1.250 ns to 1.375 ns wrote it so into element 21 itself (``0x471543a2`` for ``0x4715c3e2`` in one step). The other
failing steps read back correctly but changed a macro input inside its setup or hold window. No step failed around
E1.

On 3.1 the macro's inputs did not change between edges, and no step failed around E2. Around E1 the access
registers still load values that the reset changes between edges: their data inputs come from the host request
and its write data, which the reset clears at once. The dry run at the fast corner found ``access_data[10]`` to
``[13]`` and ``access_address[7]`` reached up to 99 ps earlier, against their clocks, than ``macro_run``, which
decides at -2.483 ns. A fall in between leaves ``macro_run`` set through E1 while those registers load cleared
bits, and the macro writes them at E2. The steps at -2.475 ns (element 21's word with cleared bits written into
point 4) and at -2.450 ns and -2.425 ns (element 21 written as ``0x561503f3`` for ``0x5615c3f3``) failed. At the
slow corner the same race leaves 17 ps, from ``macro_run`` at -6.219 ns to ``access_data[12]`` at -6.202 ns,
which the 25 ps grid stepped over. With every bit of element 21 set, every step inside it failed (element 21 read
``0xffffaffe`` for ``0xfffffffe`` at -6.217 ns), and the steps at -6.225 ns and -6.200 ns passed. The reset
sweep therefore fails on 3.1 at both corners. The access registers take the reset only at a clock edge, but the
values that they load at that edge can already be partly cleared.

On 3.2 ``macro_run`` samples the reset synchronizer ahead of the reset tree. The 3.2 rows come from a run of
``make final-sim-sweeps`` on revision 3.2's final netlist (run record "Revision 3.2: macro_run ahead of the reset
tree"), with parasitics from ``make final-sim-parasitics``, beside the sign-off run and with the bench and runner
of 3.1's last rows. ``macro_run`` now decides at -2.754 ns at the slow corner and at -1.036 ns at the fast corner,
and the latest of the access registers' inputs, ``access_address[7]``, at -5.473 ns and -2.051 ns. A fall between
the two reaches ``macro_run`` before E1 and the access registers after it, so they load the write whole and the
closed enable drops it at E2. Every step passed at both corners. Element 21 read its old value at every step
before ``macro_run``'s offset and its new value from the first step after it (-2.750 ns slow, -1.025 ns fast).

On 3.3 ``burst_hold`` loads the value that the burst state takes at the same edge, so its data input also takes
the burst's stop condition. The 3.3 rows come from the sign-off run's own ``make final-sim`` on the sign-off's SPEF,
eight runs at a time (run record "Revision 3.3: a pending swap at a burst's end"). In the interlock sweep's dry
run only ``burst_hold``'s input changed among the probes, deciding at -5.534 ns at the slow corner and -2.038 ns
at the fast corner, and every step ended with ``SWAP_PENDING`` clear and the next burst on the new set at all 64
channels. In the reset sweep ``macro_run`` decides at -3.025 ns and -1.175 ns, and the latest access register
input that the dry run names, ``access_address[7]``, at -5.880 ns and -2.246 ns. Every step passed at both
corners.

Revision 3.4 changes the power grid alone. Its rows come from ``make final-sim`` on 3.4's final netlist and the
sign-off's SPEF, eight runs at a time, with ``FLOW_OUT`` on a copy of the build folder (run record "Revision 3.4: a
TopMetal1 plate over the slit width"). ``burst_hold`` decides at -5.500 ns and -2.018 ns, ``macro_run`` at
-3.000 ns and -1.156 ns, and ``access_address[7]`` at -5.820 ns and -2.232 ns, at the slow and the fast corner.
Every step passed at both corners.

Failing cases
~~~~~~~~~~~~~

The ``bist-fault`` run is the failing case of the BIST check, since it passes only when the sequencer reports
the injected fault in the right bank. ``make final-sim-negative`` runs the other benches on a bad input, at the
slow corner or on the RTL, and passes only when the bench reports the failure expected.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Make target
     - Bad input
     - Expected verdict
   * - ``final-sim-interlock-negative``
     - ``tests/cases/final_sim_ilock_slow_pad.sdf``, read after the corner's SDF, sets the ``ilock_n`` input
       pad to 35 ns
     - channels still high 40 ns after ``ilock_n`` falls
   * - ``final-sim-swap-negative``
     - The swap bench expects set B from the ``SWAP`` command on, in the middle of the first burst
     - no latency at which the first burst matches
   * - ``final-sim-burst-meet-negative``
     - ``burst-meet`` on revision 2.1's patched RTL (``build/rtl_2_1/rtl`` from ``make rtl-2-1``), which drops a
       ``BURST`` in ``F - 2`` without ``REJECT``
     - ``STATUS 0x00000000 after a BURST in F - 2: bits 0x00000000, expected 0x00000100``
   * - ``final-sim-sweeps-negative``, ``ilock-swap-sweep``
     - On the RTL, one step with the sequencer's ``swap`` output held low for 300 ns from the trip, and one with
       the east side's swap register held low
     - a lost swap, and a split one with the east side on the old set
   * - ``final-sim-sweeps-negative``, ``reset-load-sweep``
     - On the RTL, one step each with bank 2's ``A_ADDR[7]`` held low through the write cycle, with
       ``A_DIN[62]`` held low, and with the setup window of ``A_MEN`` widened to 10.5 ns
     - point 4 element 21 changed, element 21 neither old nor new, and ``A_MEN`` inside its setup window

The runner keeps the bad inputs of two earlier failing cases, which need an older netlist in ``FLOW_OUT``. With
``--negative testmode-interlock`` it expects the four scan-output pads of a 1.0 netlist to follow the chains while
``ilock_n`` is low, and with ``--negative trig-missed`` it expects a 2.0 netlist to leave ``TRIG_MISSED`` clear
after a trig edge during a burst. Their targets (``eco-final-sim-negative`` of revisions 1.1 and 2.1) run from the
tags ``v1.1`` and ``v2.1``, and main has no make target for either case.

Scan simulations
----------------

``make scan-shift`` and ``make scan-capture`` simulate the stitched netlist in Verilator. Each writes a Verilog
netlist of ``SCAN_DB`` (by default ``build/flow/3_2_stitch.odb``) without the pad ring's physical cells, takes
the cell models from the kit's Liberty through Yosys and the clock gate's model from ``tb/scan_shift_cells.v``,
and leaves the SRAM macros as empty black boxes. The shift test shifts random bits through all four chains at
once, with ``test_mode`` and ``scan_en`` high, and passes when every bit leaves its chain after the chain's
length. ``make scan-shift-negative`` breaks one link after a lockup and expects that chain alone to fail, so it
needs at least one lockup latch in the chains. ``make signoff`` runs the shift test on the final database
(``make scan-shift-final``).

Capture through the clock gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 has 339 clock gates whose test pin takes ``scan_en``, in front of 4,583 flip-flops. In a capture
edge (``test_mode`` high, ``scan_en`` low) such a gate opens only when its functional enable is high, so its
registers must capture as they do in functional mode. The three gates of revision 1.1 in front of the
lane, the focus unit and the element unit (1,449 flip-flops) take ``test_mode`` and are open in every test-mode
capture.

``make scan-capture`` runs ``checks/scan_capture.py`` with the testbench ``tests/scan_capture_tb.sv``. For each
pattern it loads the four chains by shift, gives exactly one capture edge in test mode and unloads every
flip-flop. It then loads the same pattern again and takes the capture edge in functional mode (``test_mode``
and ``scan_en`` low) as the reference. Both captures are repeated with ``rst_n`` low. The script traces each
chain in the netlist from its scan-output gate back to its scan input through the lockup latches, and stops
when a chain can't be traced or its length differs from the stitch log. It takes the gate of each flip-flop
from the net on its clock pin. The testbench samples every gate's output in the high phase of each capture
edge, so the script knows which branches were open.

Every scan input is low during capture, which keeps the SPI frame open (``spi_cs_n`` low). In functional mode
``spi_sck`` rises together with ``clk``, so that the 95 flip-flops of the SPI domain, which the clock
multiplexer puts on ``clk`` in test mode, capture in both modes. The pins change one at a time while ``clk`` is
low, to avoid a glitch at the clock multiplexer and at the gates.

Functional mode takes its resets and its SPI frame clear from flip-flops in the chains, so a random pattern would
clear the core in the reference capture alone. The script therefore holds the nets below in every pattern. It
finds the flip-flop behind each net through buffers and inverters, because synthesis stores some registers
inverted (both unit clock enables are).

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Net
     - Held at
     - Reason
   * - ``u_core.u_rst_sync.stage1``, ``stage2``
     - 1
     - Functional mode takes the core reset from the second stage, and the first stage reaches it at the
       capture edge.
   * - ``u_core.u_ilock_rs.stage1``, ``stage2``
     - 1
     - The same for the clear of the channel output registers.
   * - ``u_core.u_spi.armed``
     - 1
     - Functional mode clears the SPI frame unless the armed flag is set. The flag (``u_spi.u_armed``) is in a
       chain, because the stitch moves every scan flip-flop's enable to ``scan_en``.
   * - Enables of the three ``test_mode`` gates
     - 1, or 0 in one pattern
     - Their gates follow the enable in functional mode only.

Eight patterns are drawn from seed 1: three random ones with the unit clocks on, one with the unit clocks off,
and four that hold a register write on the bus (``bus_valid`` and ``bus_write`` high, ``solver_busy`` low) to
``CFG``, ``CARRIER``, ``BURST_LENGTH`` and the point of focus 2, because a random address almost never selects
a register. A missing database or stitch log, a Verilator error, a bench that stops and a run of more than
15 minutes fail the test, and so does any of the following:

- A pattern unloaded without a capture edge differs from its load.
- A flip-flop behind a closed gate changes in a capture.
- A flip-flop captures another value in test mode than in functional mode. The exception is a flip-flop behind a
  ``test_mode`` gate whose enable was low, which differs by design.
- A ``scan_en`` gate is open in one mode and closed in the other.
- A group of gates (such as every ``u_cg_duty``) has no flip-flop held behind a closed gate, or none changed
  behind an open one, over all test-mode captures.
- A gate is closed in a capture with ``rst_n`` low, or one of the 7,586 flip-flops whose clear is the core reset
  is not cleared there.

The run takes about two minutes with four threads, most of it in Verilator. Results on the stitched database
of commit ``856465d``, over all eight test-mode captures:

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 14 14

   * - Gates
     - Closed
     - Open
     - Held
     - Changed
   * - ``u_channel.g_slice[*].u_slice.u_cg_phase``
     - 509
     - 3
     - 5,090
     - 16
   * - ``u_channel.g_slice[*].u_slice.u_cg_duty``
     - 511
     - 1
     - 4,088
     - 4
   * - ``u_channel.g_slice[*].u_slice.u_cg_active``
     - 287
     - 225
     - 5,166
     - 1,984
   * - ``u_element.g_element[*].u_cg_phase``
     - 317
     - 195
     - 3,170
     - 933
   * - ``u_focus.g_focus[*].u_cg_mantissa``
     - 66
     - 62
     - 1,056
     - 502
   * - ``u_focus.g_focus[*].u_cg_shift``
     - 65
     - 63
     - 260
     - 125
   * - ``u_focus.g_focus[*].u_cg_magnitude``
     - 126
     - 2
     - 3,276
     - 24
   * - ``u_focus.g_focus[*].u_cg_entry``
     - 125
     - 3
     - 3,625
     - 42
   * - ``u_regs.g_focus[*].u_cg_point``
     - 127
     - 1
     - 3,048
     - 10
   * - ``u_regs.u_cg_cfg``, ``u_cg_carrier``, ``u_cg_burst_length``
     - 21
     - 3
     - 385
     - 24
   * - All 339
     - 2,154
     - 558
     - 29,164
     - 3,664

The test-mode and functional captures agree on every flip-flop except 571 captures in the pattern with the unit
clocks off, all behind the three gates of revision 1.1. With ``rst_n`` low all 342 gates
opened in all 16 captures, and all 7,586 flip-flops on the core reset were cleared.

``make scan-capture-negative`` runs the same test on a copy of the netlist with three kinds of fault:

- The test pins of four gates (``g_slice[5].u_slice.u_cg_phase``, ``g_element[10].u_cg_phase``,
  ``u_focus.g_focus[3].u_cg_entry`` and ``u_regs.g_focus[2].u_cg_point``) take ``test_mode``.
- The enable of ``g_slice[9].u_slice.u_cg_active`` loses its reset term, because the core reset input of the
  cell that drives its ``GATE`` pin is tied high.
- ``g_slice[20].u_slice.shadow_phase[3]_reg`` takes the free clock instead of its gate's output.

The target passes only when flip-flops behind every one of the four gates that was closed in a functional
capture differ, the fifth gate stays closed in a capture with ``rst_n`` low, the moved flip-flop changes behind
its closed gate, and nothing else fails. It names each gate's flip-flops that differ. On commit ``856465d`` all
73 flip-flops behind the four gates differed in some pattern, the fifth gate stayed closed in all 16 captures
with ``rst_n`` low (the reset clears the swap register that is left in its enable), and the moved flip-flop
changed in 8 of its 16 captures behind a closed gate.

The test leaves out the following:

- The macros are empty, so the bank wrappers' read capture registers take a constant and no path through a
  macro is exercised.
- The simulation has no delays. The timing of capture is left to the sign-off in ``shift``.
- It runs on the stitched database, before the clock tree and the hold repair, and not on the final netlist.
- The reference is the same netlist in functional mode, not the RTL. A wrong functional enable that acts the
  same in both modes is left to the RTL equivalence.
- Every flip-flop behind the 339 gates has an asynchronous clear on the core reset, so the reset term of the
  enables shows only at the gates' outputs and never in a captured value.
- ``ilock_n`` stays high, so the interlock clear in capture is not tested here.
- Some gates open rarely under these patterns (one ``u_cg_duty`` gate in 512 captures). A gate counts only
  through its group, so not every gate is seen both open and closed.
- The failing case does not exercise the count by group or the unload without a capture edge.

Capture on the final netlist
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make scan-capture-final`` runs the capture through the clock gates on ``$(FLOW_OUT)/6_final.v``, with the
kit's SRAM model and the delays of the sign-off's extraction at the slow and the fast corner, and it is one of
the sign-off's own checks. The runner ``checks/scan_capture_final.py`` makes the SDF, the model copies and the
annotated netlist as the final netlist simulations do, and runs ``tests/scan_capture_final_tb.sv`` in Icarus.
With ``test_mode`` and ``ilock_n`` high, the testbench pulses ``rst_n``, loads a pattern by shift at 40 ns, gives
one capture edge with ``scan_en`` low and the macros clocked, and unloads every flip-flop while the next pattern
goes in. The pins change 5 ns after a rising edge of ``clk`` and the scan outputs are strobed 30 ns after it,
within the ``shift`` constraints. The capture edge also sees four random bits on the scan input pins.

The expected response comes from the stitched netlist of the same build (``3_2_stitch.odb``), simulated in
Verilator without delays, with the Liberty cell models of the tests above and the kit's functional SRAM model,
through the same testbench and patterns. The stitched netlist is taken rather than the RTL because the macros
are read and written in every shift cycle, so what they hold and put out at the capture edge follows from the
whole shift, which only a netlist with the same chains repeats. The RTL has no chains, and each of its registers
would have to be loaded by name. The runner traces the chains in both netlists, through the link buffers and
delay cells of the final one, and stops unless they hold the same flip-flops in the same order. Both simulators
start the SRAM arrays from the same fill, because Icarus would start them unknown.

Four patterns are drawn from seed 1. They are shared between two simulations a corner, each from its own reset,
and the reference repeats the same runs.

.. list-table::
   :header-rows: 1
   :widths: 8 26 66

   * - Pattern
     - Purpose
     - Flip-flops held
   * - 0
     - random
     - none
   * - 1
     - trigger during a burst
     - ``trig_synced`` and ``trig_enable`` high, ``u_seq.trig_previous`` low, the burst active, and the
       missed-trigger flag low, so that the capture sets the flag
   * - 2
     - ``ERR_CLEAR`` write
     - a ``CTRL`` write on the bus with bit 7 set, ``u_seq.trig_previous`` high and the flag high, so that the
       capture clears the flag
   * - 3
     - ``CFG`` write
     - a ``CFG`` write on the bus

A corner fails on any captured bit or gate output that differs from the reference, an unknown bit, a missing
unload, a simulation that stops or runs past 30 minutes, and a flip-flop that the reset clears in the reference
but not in the netlist. The two interlock synchronizer stages are not judged after the reset, because ``rst_n``
does not clear them in test mode. The check also fails when the reference changes no flip-flop behind an open
``scan_en`` gate, holds none behind a closed one, or no bank read register captures a one from its macro. When
the RTL of ``design.json`` declares ``trig_missed_q``, ``u_core.u_regs.trig_missed_q`` must be in a chain, and
the reference must both set and clear it. The runner prints its chain, its position and its loaded, expected
and captured bit in every capture.

``make scan-capture-final-negative`` ties low the enable of the first ``scan_en`` gate that the reference opens
with a changed flip-flop behind it, and joins the data input of a flip-flop that the reference changes to its
own output. That flip-flop is the flag when it is in a chain, and otherwise the first changed flip-flop without a
gate. The target runs at the slow corner and passes only when exactly the captures of these flip-flops, and the
gate's output, differ from the reference.

On release 2.0's final netlist and the sign-off SPEF of its release build, with four threads:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Run
     - Result
     - Time
   * - ``scan-capture-final``, slow
     - 30,884 of 30,884 captured bits and 1,368 gate outputs equal to the reference
     - 753 s for the longer simulation
   * - ``scan-capture-final``, fast
     - 30,884 of 30,884 captured bits and 1,368 gate outputs equal to the reference
     - 690 s
   * - ``scan-capture-final``, in all
     - PASS. In the reference the captures changed 6,346 bits, the ``scan_en`` gates were open 194 times and
       closed 1,162 times, and the 512 bank read register bits captured 1,029 ones.
     - 889 s
   * - ``scan-capture-final-negative``
     - PASS. With the enable of ``g_slice[0].u_slice.u_cg_active`` tied low and the data input of
       ``u_spi.shift[7]_reg`` on its own output, 18 bits behind the gate and 2 at the flip-flop differed, and the
       gate's output in 2 captures, as expected.
     - 443 s

Release 2.0 has no missed-trigger flag in its RTL, so the flag's rows are not yet run on a release build.

The test leaves out the following:

- The reference shares synthesis and the stitch with the netlist under test, so a fault that is already in the
  stitched netlist is left to the sign-off's equivalence and to ``make scan-capture``.
- The models have no timing checks and the SDF has no 5% variation or clock uncertainty. A setup or hold
  violation shows only when the annotated delays alone make a register sample another value.
- Four patterns open 168 of the 339 ``scan_en`` gates at least once, and the other 171 stay closed in every
  capture.
- ``rst_n`` and ``ilock_n`` stay high in capture, and there is no capture in functional mode.
- Every macro holds the same fill, so a swap of two banks' read data would not show.
- A fault in the shift shows as a capture that differs, without a separate verdict on the shift.

Interlock gates in test mode
----------------------------

From revision 1.1 each chain reaches its scan multiplexer through an AND gate with ``ilock_n``. The chain traces of
the floorplan check (``flow/scan_trace.tcl``) and of the pinout table (``flow/handoff_pads.tcl``) pass that gate as
they pass a buffer, but only if its other input comes from the ``ilock_n`` pad. The floorplan check fails a
chain that reaches its multiplexer without passing the gate. ``make check-scan-negative`` (in CI) joins chain 0 to
its multiplexer past the gate in a copy of the stitched database (``tests/cases/scan_chain_faults.tcl``) and
expects chain 0 to fail with that finding. Revision 1.1 patched copies of both scripts for its added gates, with
the failing case ``eco-check-floorplan-negative``, and these run from the tag ``v1.1``.

Revision 1.1's own test-mode proof (``make eco-equiv``, with the failing case ``eco-equiv-negative``) showed on the
1.1 netlist that ``ilock_n`` low holds all 64 pads low in test mode, and compared test mode with 1.0's netlist. It
runs from the tags ``v1.1``, ``v2.0`` and ``v2.1`` and left main with revision 2.1. In release 3.0 the gates are
covered by the sign-off's gate-level runs of the bench, the final-netlist test ``testmode-interlock`` and the
sign-off's timing in ``shift``.

Stricter antenna reading
------------------------

The kit's antenna deck lets a diode on a net protect its gates even where only a higher metal joins the diode.
``make antenna-strict`` writes a copy of the deck to the run folder in which a gate counts as protected only by
a diode of more than 0.16 um2, as the sign-off's notes on the kit give it, runs it on ``ANTENNA_GDS`` and fails
on any marker (``checks/antenna_strict.py``). The full die takes over an hour with two threads. ``make signoff``
runs it on the final stream beside the sign-off. Revision 2.1 read its own stream so (``make eco-antenna-strict``),
and that target runs from the tag ``v2.1``.
``make antenna-strict-negative`` (in CI) feeds the marker count the report of the 1.0 stream, which holds 18
markers on two nets (``tests/cases/antenna_strict_markers.lyrdb``), and passes only when the count fails on them.

The reading counts a gate's own Metal1 pin into the cumulative ratio, which OpenROAD's check leaves out, so the
flow's routed stages repair against the cumulative rule lowered by 5% (plan, section "Antenna margin"), and the
final stage's log gives the nets within that margin. That count is a forecast, not a check: only the reading
judges the stream. On the release build of 3.0 the count was 0 and the reading found no marker.


Enable activity
---------------

A register behind its own clock gate saves power only when its enable is low in most cycles of the peak window.
``make enable-activity-units`` measures that share for the enables of the element unit's phase store, the focus
unit's per-focus registers and the register file's configuration and focus table, and for the registers that are
not gated yet: the element unit's input buffer and CORDIC, the focus unit's stages and CORDIC, the channel unit's
side stages and the register file's read path and flags. The script
``checks/enable_activity_units.py`` builds the bench with Verilator and a probe module bound into it, runs
``+test=workload``, and traces only the probe. It then counts, at each rising edge of each signal's clock between
``FIGURE peak_start_ns`` and ``FIGURE peak_end_ns``, the cycles in which each bit was high just before the edge.

The signals are listed in ``checks/enable_activity_units.list``. A line ``scope PATH`` sets the instance below the
bench's ``dut`` that the following names live in, ``clock EXPRESSION`` sets the clock for the signals that follow,
and ``NAME[WIDTH] = EXPRESSION`` adds a signal, a Verilog expression of that scope. A ``#`` in the expression
stands for the bit index, so ``phase_element[64] = init || cordic_valid && cordic_tag == #`` gives one share for
each element. A line ``flops NAME = REGISTERS`` names the registers that the signal ``NAME`` above it enables, and
an ``[A..B]`` range in a name repeats it for each index (``g_side[0..3].swap_q``). The probe sums their widths with
``$bits``, so the count follows the RTL's declarations, not the synthesized netlist, which can drop constant bits.
For a register without an enable, a second signal can compare its input with its output to count the cycles in
which it changes. The script prints each signal's share in cycles where any bit was high, the mean share of its
bits, the largest and the flip-flop count, and writes every bit's count to ``enable_activity.csv`` in its work
folder. It fails when the bench run does not pass, when the log has no ``FIGURE`` lines, when a listed signal or
flip-flop count is missing from the trace, when a ``flops`` line names a signal that no line above lists or a
register that the bench lacks, and when a clock has no edge in the window.

The cell models come from the kit's Liberty through Yosys, with the clock gate of ``tb/scan_shift_cells.v``. They
lack the kit flip-flops' clear from power-on, so a resets run with a random start can fail under this script (the
one with ``+seed=8`` does), and only the workload run is measured. ``make enable-activity-units-negative`` (in CI) reads a trace of ten cycles from
``tests/cases``: it expects 5 of 10 edges, and then a failure on a log without ``FIGURE`` lines and on a window
after the end of the trace. It then expects a count of 24 flip-flops from a copy of that trace that carries one
(``enable_activity_flops.vcd``), a failure when the trace lacks the count, and a failure on a ``flops`` line for a
signal that is not listed.

RTL equivalence with revision 2.1
---------------------------------

Release 3.0 takes revision 2.1's patched RTL as its base and changes two terms on purpose. ``ID`` reads
``0x42480004``, and the register file takes a ``BURST`` only while the sequencer's new output ``burst_blocked``
(``burst_go | burst_busy``) is low, where 2.1 tested ``burst_busy``. ``make rtl-equiv`` proves that 3.0's RTL
equals 2.1's patched RTL apart from those two terms, with ``scan_en`` and ``test_mode`` at 0: every output and
every register of each changed module, in every cycle after reset. The script ``checks/rtl_equiv.py`` reads both
sides with ``read_slang``, flattens them and makes every register an output, so that registers are paired by
name. A register found on one side only fails the check unless ``--rename`` pairs it with a register of the
other side.

Reference
~~~~~~~~~

The reference is built from committed files, so you can run the proof in a clone that lacks the tags.
``checks/rtl_2_1.patch`` turns ``rtl/`` into ``rtl/`` of tag ``v2.1`` with that tag's ``eco/rtl.patch`` applied.
Its header holds the SHA-256 sum of each of the 20 files of the result. ``make rtl-2-1`` applies the patch to a
copy of ``rtl/`` in ``build/rtl_2_1/rtl`` and fails when the patch does not apply exactly or when a file differs
from its sum, so a later change of ``rtl/`` that the patch does not cover is found there too.

``make rtl-2-1-patch`` writes the patch from the tag, and its header gives the command and the source commit.
``make rtl-2-1-check`` writes the tag's files with the tag's patch and compares them with ``build/rtl_2_1/rtl``.
It fails when the clone lacks the tag. ``make rtl-equiv`` runs it when the tag is present and otherwise prints a
note and relies on the sums. ``RTL_2_1_TAG`` names another commit with the same RTL, for example ``3f90a24``.

The declared differences are a second patch, ``checks/rtl_equiv_declared.patch``, which ``make
rtl-equiv-reference`` applies to 2.1's files in ``build/rtl_equiv/reference/rtl``:

- the ``ID_VALUE`` constant of the register file;
- the ``burst_blocked`` output of the sequencer, its port on the register file and its wire in the core;
- the register file's ``burst_take`` term, which tests ``burst_blocked``.

Every line that the patch adds or removes must hold ``ID_VALUE =``, ``burst_blocked`` or ``wire burst_take =``,
or the reference is not written. With the patch applied, the two sides must be equal in every register and
output, so any other difference fails.

Modules
~~~~~~~

``make rtl-equiv-files`` compares each file of the reference with ``rtl/`` after removing comments and empty
lines. A file whose code differs must belong to a module in ``RTL_EQUIV_MODULES``, and a file on one side only
fails. Files that differ in comments alone are listed. The proved modules are those whose code differs from
2.1's before the declared patch.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - File
     - Change from 2.1
     - Check
   * - ``regs.v``
     - ``ID_VALUE``, the ``burst_blocked`` input and the ``burst_take`` term
     - proved
   * - ``sequencer.v``
     - The ``burst_blocked`` output, and the comment above it
     - proved
   * - ``bhangradrum_core.v``
     - The ``burst_blocked`` wire and its two connections
     - proved, with ``regs`` and ``sequencer`` flattened
   * - ``spi_slave.v``
     - The comment above ``u_armed``
     - equal in code, and a black box in the core
   * - The other 16 files
     - none
     - equal, and black boxes in the core where the core uses them

The SPI slave is not proved on its own. Its code is equal once the comments are removed, and the proof has no
model of its kit flip-flops with set and clear or of its ``spi_sck`` domain.

With the declared patch applied, the code of every file is the same on both sides at commit ``6d06ba9``, and
the sequencer and the SPI slave differ in comments. The proofs still elaborate and compare both sides, so a later
code change in one of the three modules is judged by its proof, while a code change in any other file fails the
files check.

Clocking and stimulus
~~~~~~~~~~~~~~~~~~~~~

``checks/rtl_equiv_cells.v`` models the kit's gate by its function: a latch that is open while ``CLK`` is low
holds ``GATE | SCE``, and ``GCLK`` is ``CLK`` and the latch. It also models the multiplexer cells of the reset
synchronizer. Yosys' ``clk2fflogic`` turns the flip-flops, the latches and the asynchronous clears into logic on
one global step, and the miter toggles ``clk`` on every step, so a cycle takes two steps. A gated clock then
rises only where its latch lets it. ``clk2fflogic`` runs without its peephole pass, because that pass replaces
the latch of a gate with a flip-flop. Both sides have the same gates, so their latches are paired and compared
like registers.

Every input of the module is free in every step, and ``scan_en`` and ``test_mode`` are held at 0. The resets
listed for the module are held low in the first cycle and are free after it, so a reset in mid-run is covered as
well. The sequencer's ``chan_clear_n``, ``trig_synced`` and ``ilock_n_synced`` are free from the first cycle.
Undefined values are taken as 0 on both sides, as synthesis does. The options ``--gated-clock`` and
``--free-clock``, which the proof of release 2.0 used for the element and focus units, are kept for a unit that
runs on a gated clock.

Proofs
~~~~~~

Each module is proved twice, and the check passes only when both proofs pass:

1. A bounded proof from reset in SBY with Yices, to the module's depth. It names the output or register that
   differs, the cycle, and the folder of the trace.
2. A proof of every cycle with ABC's ``dprove`` on an AIG of the same miter. After a short bounded check of its
   own, it folds the two steps of each cycle into one, pairs equal registers by induction, merges equal logic,
   and then tries interpolation and property directed reachability. A counterexample of the bounded check names
   the output or register and the cycle.

Because the second proof covers every cycle, the depth does not bound the result. The depth gives a short trace
for the faults that a module's inputs reach within a few cycles. It is 8 cycles for the register file's writes
and commands, and 6 for the sequencer, which covers a ``BURST`` or a trigger edge through ``burst_go``,
``burst_start`` and ``burst_active``. The core's 4 cycles cover the reset cycle and the release of
``core_rst_n`` two cycles later.

A time-out of ``RTL_EQUIV_TIMEOUT`` seconds (900 by default) stops each proof, and its process group is killed.
A time-out, an undecided proof, a tool error, a memory left in the design, an instance without a model, a port
or register on one side only, and a missing file all fail the module.

The core's proof flattens the register file, the sequencer, the reset and input synchronizers and the core's
own clock gates, and takes the other modules as black boxes: ``spi_slave``, ``clock_mux``, ``bank`` (with the
SRAM wrapper and macro), ``lane``, ``lane_combine``, ``focus_unit`` and ``element_unit`` (with the CORDICs and
sine tables) and ``channel_unit`` (with the channel slices). A module may stand as a black box only when the code
of its file and of every module below it is the same on both sides. The outputs of a black box are free inputs
shared by both sides, and its inputs are compared as points. The kit's Liberty files give the pins of the kit
cells inside the black boxes. ``rst_n`` and ``ilock_n`` are held low in the first cycle, because ``ilock_n``
clears the interlock synchronizer.

Results
~~~~~~~

The figures below come from ``make -j3 rtl-equiv`` with ``LANES`` = 1 at commit ``f6ae8a3`` (the RTL of
``6d06ba9``), in a clone without the tags, which took 41 s in all. The files check passed, and every module
passed both proofs. The registers include the latches of the clock gates (19 in the register file, 22 in the
core).

.. list-table::
   :header-rows: 1
   :widths: 22 12 36 15 15

   * - Module
     - Depth (cycles)
     - Outputs and registers (bits)
     - From reset
     - Every cycle
   * - ``regs``
     - 8
     - 27 and 47 (572)
     - 37 s
     - 1 s
   * - ``sequencer``
     - 6
     - 53 and 44 (148)
     - 3 s
     - 1 s
   * - ``bhangradrum_core``
     - 4
     - 7 and 133 (884), and 248 black-box pins
     - 18 s
     - 5 s

Failing cases
~~~~~~~~~~~~~

``make rtl-equiv-negative`` runs the checks on bad inputs and passes only when each fails as expected. The
mutations are made on a copy of 3.0's RTL, outside the declared terms.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Case
     - Bad input
     - Expected verdict
   * - Sums of 2.1
     - ``checks/rtl_2_1.patch`` with 2.0's ``ID`` (``0x42480002``) in place of 2.1's
     - ``regs.v`` fails its sum
   * - Tag of 2.1
     - The same patch, compared with the tag (only where the clone holds it)
     - ``regs.v`` differs from the tag
   * - Declared lines
     - The declared patch with one more line, ``trig_missed`` without ``trig_enable``
     - the line is named and the reference is not written
   * - From reset
     - ``regs.v`` in which a ``BURST`` refused during a running burst sets no ``REJECT``
       (``burst_bit & ~burst_take & ~burst_active``), proved as the list proves ``regs``
     - ``register reject_q`` differs in cycle 1
   * - Every cycle
     - The same mutation with no cycle after reset in the first proof
     - ``register reject_q`` differs, found by the proof of every cycle
   * - Sequencer
     - ``sequencer.v`` in which a trigger counts as missed while triggers are disabled
       (``trig_missed = trig_edge & ~burst_go``)
     - ``output trig_missed`` differs in cycle 0

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Variable
     - Use
   * - ``RTL_EQUIV_MODULES``
     - Modules to prove, by default ``regs``, ``sequencer`` and ``bhangradrum_core``
   * - ``RTL_EQUIV_<module>``
     - The module's options: ``--depth``, ``--param``, ``--reset``, ``--blackbox``, ``--rename``,
       ``--gated-clock`` and ``--free-clock``
   * - ``RTL_EQUIV_REVISION``
     - Folder of the 3.0 sources, by default ``rtl``
   * - ``RTL_EQUIV_DECLARED``
     - The declared differences, by default ``checks/rtl_equiv_declared.patch``
   * - ``RTL_2_1_TAG``
     - Tag or commit of revision 2.1 for ``rtl-2-1-patch`` and ``rtl-2-1-check``, by default ``v2.1``
   * - ``RTL_2_1_OUT``
     - Folder of 2.1's RTL, by default ``build/rtl_2_1``, with the files in its ``rtl`` folder
   * - ``RTL_EQUIV_TIMEOUT``
     - Seconds for each proof, by default 900
   * - ``RTL_EQUIV_OUT``
     - Folder for the reference, the models, the miters, the traces and the logs, by default
       ``build/rtl_equiv``

To add a module, add its name to ``RTL_EQUIV_MODULES``. A module without ``RTL_EQUIV_<module>`` is proved to 4
cycles from reset. Each module has a target of its own (``make rtl-equiv-regs``), and ``make rtl-equiv`` reads
their verdicts and the files check's, so ``make -j3 rtl-equiv`` proves three modules at a time. CI runs
``make -j3 rtl-equiv`` and ``make rtl-equiv-negative``.

Note that the proofs hold ``scan_en`` and ``test_mode`` at 0, so scan shift and capture are left to the scan
simulations. The gate's timing is left to the sign-off's timing. The modules are proved at the built ``LANES``
only. The black boxes' insides and the chip's top level (``bhangradrum.v``) are not proved, and are equal in code
on both sides. The sign-off's equivalence of the final netlist with 3.0's RTL is a separate check.

Testbench of release 3.0
------------------------

The sign-off's bench check runs ``tb/bhangradrum_tb.sv`` with the twelve runs of ``design.json``. It is revision
2.1's patched bench with every run and check, and with the ``resets`` run with seed 8 that 2.1 dropped to make room
for ``trig_missed``. A run can name several tests joined by ``+``. Each test then starts from its own reset
(100 ns of ``rst_n``, 50 ns for ``resets``), with the output checks armed as at the start of a run. Nine runs are
2.0's, unchanged, and three join tests:

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - Run
     - Tests
   * - ``+test=testmode+testmode_ilock +seed=10``
     - ``testmode`` (seed 9 in 2.1) and ``testmode_ilock`` (seed 10). ``testmode`` draws no random number, so
       both run exactly as in 2.1.
   * - ``+test=trig_missed+burst_meet+ilock_race +seed=11``
     - 2.1's ``trig_missed``, then the ``BURST`` sweeps and the ``ilock_n`` race below
   * - ``+test=burst+carrier_zero+carrier_trig+burst_write+swap_trig+swap_burst +seed=2``
     - 2.0's ``burst``, then the three tests of a burst's carrier and the two tests of a swap at a burst's end
       below. ``burst`` comes first, so it draws the same random numbers as before.

In two runs of the sign-off's bench check (``signoff run signoff/bhangradrum.toml --only lock,design,bench -j 4``)
with the carrier tests, the twelve runs took 32.0 s and 33.5 s of processor time, and 32.1 s in one run of the same
check just before they were added. The machine's load moves each run by up to about half a second. The run with the
carrier tests took 3.3 s and 3.2 s against 2.0 s for ``burst`` alone, and the longest run (``solve``) 7.7 s and
8.5 s. With the two swap tests added to the burst run, one run of the same check took 30.3 s in all and 3.8 s for
the burst run, against 35.7 s and 3.7 s in one run just before on the same loaded machine. The swap tests add
0.61 ms of simulated time, mostly the 64-word frames that write the shadow registers. Every total is under the
40 s of ``design.json``.

BURST sweeps
~~~~~~~~~~~~

``burst_meet`` writes ``BURST`` at offsets from the first cycle ``F`` of a running or starting burst, whose last
cycle is ``E``. It first measures the cycles from a lone ``BURST`` write's last SCK edge, and from a lone trig
edge, to the rise of ``stat_burst``. Frames start and the trig pin rises 3 ns after a ``clk`` edge, so both delays
are the same in every trial. With the interface's ``F = W + 3`` for a write and ``F = T + 2`` for a trig edge, an
offset ``k`` then sets the trig pin from the write's last SCK edge so that the write lands in ``F + k``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Write in
     - Expected, burst of 34 cycles started by trig (``BURST_LEN`` 1 at 3 MHz)
   * - ``F - 4``
     - One burst from ``F - 1``, started by the write. The trig edge finds it starting and sets ``TRIG_MISSED``.
   * - ``F - 3``
     - One burst from ``F``: the write shares the trigger's start. No flag.
   * - ``F - 2`` to ``F + 8``, ``E``
     - One burst from ``F``, unchanged. ``REJECT``.
   * - ``E + 1``
     - A second burst from ``E + 4``. No flag.

In every trial ``stat_burst`` must rise in the expected cycles and stay high for the burst's length each time,
the number of bursts must match, every burst must follow the pulse rule on all 64 channels, and ``STATUS`` must
read exactly the flags of the table.

A ``BURST`` cannot meet a burst started by ``BURST`` at those offsets, because two ``CTRL`` writes need two
frames. With the interface's shortest frame timing (one word of 56 SCK edges, the frame ended 1 ns after its last
edge, 100 ns with ``spi_cs_n`` high, 20 ns to the first edge), the last SCK edges of two writes lie at least
2,321 ns apart, which is 233 cycles at the frames' ``clk`` phase, so the earliest second write lands in
``F + 230``. The interface's "Bursts and commands" gives ``F + 125`` from the 32 SCK periods of one word, a bound
that no pair of frames reaches. The second sweep therefore writes a second ``BURST`` in every cycle from
``F + 230`` to ``F + 242`` and in ``E`` and ``E + 1`` of a burst of 267 cycles (``BURST_LEN`` 8) started by
``BURST``. Up to ``E`` it must be rejected with ``REJECT`` and leave the burst as it is, and in ``E + 1`` it must
start a second burst in ``E + 4``. The trial also checks that the two writes' last SCK edges lie the intended
number of cycles apart.

Interlock race
~~~~~~~~~~~~~~

``ilock_race`` raises ``trig`` 4 ns and drops ``ilock_n`` 6 ns after a ``clk`` edge, clear of both edges, with
``TRIG_EN`` set and ``BURST_LEN`` 2, and holds ``ilock_n`` low for 40 cycles. ``ilock_n`` is taken at the first
edge after its fall, so ``L`` is the cycle in which the pin falls. The bench reads the interface's ``T`` as the
cycle in which the synchronized edge is present, which begins at the second edge after the trig pin, or at the
third with the synchronizer's extra cycle. With the pins ``D`` cycles apart, ``L - T`` is ``D - 2``, or ``D - 3``,
and the test runs ``L - T = D - 2`` from -3 to +3.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - ``L - T``
     - Expected
   * - -3 to 0
     - No rise of ``stat_burst``. ``STATUS`` reads ``FAULT`` and ``TRIG_MISSED``.
   * - +1
     - No rise of ``stat_burst``. ``STATUS`` reads ``FAULT``, with ``TRIG_MISSED`` either set or clear, because a
       three-edge pass of the trig edge gives ``L = T``. This is the only offset at which both are allowed.
   * - +2, +3
     - ``stat_burst`` high for at most 1 and 2 cycles. ``STATUS`` reads ``FAULT`` alone.

The bound on ``stat_burst`` is ``L - F + 1`` with the two-edge pass, because the burst runs at most from ``F`` to
``L``. The pins give no lower bound, since the interface states no delay from ``F`` to ``stat_burst`` and an
interlock in ``F`` may end the burst before ``stat_burst`` shows it. After each trial ``FAULT_CLEAR`` and
``ERR_CLEAR`` must leave ``STATUS`` at 0. On 3.0's RTL the race gives ``TRIG_MISSED`` clear at +1, and
``stat_burst`` high for 0, 1 and 2 cycles at +1, +2 and +3.

Carrier held by a burst
~~~~~~~~~~~~~~~~~~~~~~~

A burst keeps the ``CARRIER`` and ``BURST_LEN`` that it started with. Its length and pattern follow the
interface's "Channels and bursts" with those values, and a write to either register during the burst takes effect
from the next burst. A write in the cycle ``T`` of the trig edge that starts a burst is judged as the interface's
"Conflicts" gives it, with the values before the write, both for the burst and for ``TRIG_MISSED``. Release 3.0's
RTL ran the burst on the live ``CARRIER``, so a write of 0 left a burst running for good and any other write
changed its pattern and its length. The interface's "Channels and bursts" states that a burst keeps both values,
and the tests take them as judged at the burst's start, in ``T`` for a trig edge, so a write in ``T + 1`` must also
leave the burst as it is.

Every channel ``c`` stands at phase ``16 c`` and duty 128. Exactly 16 channels are then high in every cycle of a
burst at any carrier, so ``ch_out`` shows the burst's length as ``stat_burst`` does. The writes are placed as in
the trigger sweep, and an offset of -1 puts a one-word write in ``T``. Each trial checks the following:

- ``stat_burst`` rises in the expected cycle and stays high for the expected length, or never rises.
- ``ch_out`` has a channel high in exactly as many cycles, in one run.
- All 64 channels follow the pulse rule at the expected carrier in every cycle (the burst checker).
- ``stat_burst`` and every channel are low 24 cycles after the expected end.
- ``STATUS`` reads exactly the expected flags, and the written register reads back its new value.

A burst that still runs four times its length after its start is reported and ended by ``rst_n``, and the chip is
programmed again, so that the later trials are still judged.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Test
     - Trials and expected outcome
   * - ``carrier_zero``
     - ``CARRIER`` 0x200000 and ``BURST_LEN`` 250 (2,000 cycles), started by ``BURST``, with ``CARRIER`` 0 written
       in the next frame (``F + 233``). The burst lasts 2,000 cycles at 0x200000, and a ``BURST`` after it is
       rejected. ``CARRIER`` 0 written in ``F`` and in ``E`` of a 24-cycle burst started by trig leaves it at 24
       cycles, and the next trig edge starts no burst and sets ``TRIG_MISSED``.
   * - ``carrier_trig``
     - Bursts of 24 cycles (``CARRIER`` 0x200000, ``BURST_LEN`` 3) started by trig. ``CARRIER`` 0x300000 written
       in ``T - 1`` gives 16 cycles at 0x300000, and in ``T`` 24 cycles at 0x200000. ``CARRIER`` 0 or
       ``BURST_LEN`` 0 in ``T - 1`` gives no burst and ``TRIG_MISSED``, and in ``T`` 24 cycles and no flag.
       ``BURST_LEN`` 6 in ``T`` gives 24 cycles. A lone trig edge after each write in ``T`` follows the new value.
   * - ``burst_write``
     - ``CARRIER`` written in every cycle from ``T + 1`` to ``E + 1`` of a 24-cycle burst started by trig, in turn
       0x300000, 0x100000, 0xFFFFFF and 0x0C0FFE, and ``BURST_LEN`` 1, 0xFFFF and 0 in ``F``, ``F + 10`` and
       ``E``. Each burst lasts 24 cycles at 0x200000. A 2,000-cycle burst started by ``BURST`` gets ``CARRIER``
       0x100000 and ``BURST_LEN`` 1 in the next two frames and lasts 2,000 cycles, and the next ``BURST`` gives
       16 cycles at 0x100000.

The trials in ``T - 1`` hold the placement to the cycle. A write that landed after ``T`` would turn their
expected 16 cycles or missed trigger into a 24-cycle burst.

Release 3.0's RTL fails all three tests. ``make bench-3-0-negative`` runs the sign-off's bench check on it
(``build/rtl_3_0/rtl``, written by ``make rtl-3-0`` from ``checks/rtl_3_0.patch``) with
``signoff/bhangradrum_bench_3_0.toml``, in its own ``--out``. It passes only when the check fails and the log of
the burst run holds the lines of ``CARRIER`` 0 in ``F + 233`` and of ``CARRIER`` 0x300000 in ``T`` below. Only
the run of these tests fails there:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Trial
     - Release 3.0
   * - ``CARRIER`` 0 in ``F + 233`` of 2,000 cycles
     - ``stat_burst`` still high 10,424 cycles after it rose, ``ch_out`` held at 0xffff000000000000
   * - ``CARRIER`` 0 in ``F``, and in ``T``
     - ``stat_burst`` still high 544 cycles after it rose
   * - ``CARRIER`` 0x300000 in ``T``
     - 16 cycles, following 0x300000
   * - ``CARRIER`` in ``T + 1`` to ``F + 21``
     - From 4 to 61 cycles, each following the new value
   * - ``CARRIER`` and ``BURST_LEN`` in the frames after ``BURST``
     - 3,766 cycles, following 0x100000

On 3.0's RTL the trials in ``T - 1``, the ``BURST_LEN`` trials and the ``CARRIER`` writes in ``F + 22``, ``E``
and ``E + 1`` pass. A write in the last two cycles of a burst reaches no output of 3.0 before the burst ends, so
those trials cannot tell the two apart.

Swap at a burst's end
~~~~~~~~~~~~~~~~~~~~~

A ``SWAP`` written during a burst waits for the burst's end, and the interface's "Commands" lands it as soon as no
burst runs. A trig edge taken in ``E + 1`` starts the next burst in ``E + 3``, so the swap must land in ``E + 1``
or ``E + 2`` to come before that burst. ``swap_trig`` and ``swap_burst`` check this at every channel.

Set 0 stands at phase ``16 c`` and set 1 at phase ``16 c + 512``, both at duty 128. The two give disjoint pulses at
any carrier, so every channel shows which set a burst runs on. Each trial writes the set that is not active to all
64 shadow registers, starts a burst at ``CARRIER`` 0x200000 by a trig edge and writes ``SWAP`` in its cycle
``F + 10``. Each later burst is then started in a fixed cycle after the end of the one before. The trig pin rises
3 ns after the ``clk`` edge that the measured delay from a trig edge to ``stat_burst`` gives, and a ``BURST`` write
is timed from the last SCK edge of the ``SWAP`` write, as in the ``BURST`` sweeps.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Test
     - Next start
     - Expected
   * - ``swap_trig``
     - Trig edge in ``E + 1``
     - A second burst from ``E + 3`` on the new set
   * - ``swap_trig``
     - Trig edge in ``E + 2``
     - A second burst from ``E + 4`` on the new set
   * - ``swap_trig``
     - Trig edge in ``E + 1`` of each burst
     - Three more bursts, each from ``E + 3`` of the one before, all on the new set
   * - ``swap_burst``
     - ``BURST`` in ``E + 1``
     - A second burst from ``E + 4`` on the new set

The bursts of ``swap_trig`` last 384 cycles (``BURST_LEN`` 48). Those of ``swap_burst`` last 768 cycles
(``BURST_LEN`` 96), because the ``BURST`` write's frame starts 222 cycles before its last SCK edge and must follow
the ``STATUS`` read of the first burst. Each trial checks the following:

- ``STATUS`` reads exactly ``BURST`` and ``SWAP_PENDING`` during the first burst, exactly ``BURST`` during each
  later burst, and 0 after the last.
- ``stat_burst`` rises in the expected cycles and stays high for the burst's length each time. The fall and the
  next rise give the cycle, counted from ``E``, in which each start was taken, and it must be the trial's.
- The first burst follows the old set and every later burst the new set, at every channel and in every cycle.
  The burst checker takes the old set as the other candidate, so that a burst on the old set or on a mix of the
  two is reported as such.

The burst checker also demands three quiet cycles on either side of a burst. When two bursts are closer, its
window ends at the next burst's first output and starts after the last output of the burst before.

Revision 3.2's RTL fails both trials with a trig edge in ``E + 1``. The swap waits for the end of the burst that
the edge starts, so that burst runs on the old set at all 64 channels with ``SWAP_PENDING`` set. In the train of
three the swap waits through all of them and lands after the last. The trials with a trig edge in ``E + 2`` and
with a ``BURST`` in ``E + 1`` pass on 3.2. ``make bench-3-2-negative`` runs the sign-off's bench check on it
(``build/rtl_3_2/rtl``, written by ``make rtl-3-2`` from ``checks/rtl_3_2.patch``) with
``signoff/bhangradrum_bench_3_2.toml``, in its own ``--out``. It passes only when the check fails and the log of
the burst run holds these lines:

.. code-block:: text

   BENCH FAIL [2453098.0 ns] STATUS reads 0x00000022, expected 0x00000002 under mask 0xffffffff: swap, trig edge in E + 1: burst 2 runs with SWAP_PENDING clear
   BENCH FAIL [2454505.0 ns] swap, trig edge in E + 1: burst 2 runs on set 1 at every channel (set 0 at 64, neither at 0 of 64)
   BENCH FAIL [2649268.0 ns] STATUS reads 0x00000022, expected 0x00000002 under mask 0xffffffff: swap, trig edge in E + 1 of each of 3 bursts: burst 2 runs with SWAP_PENDING clear
   BENCH FAIL [2653128.0 ns] STATUS reads 0x00000022, expected 0x00000002 under mask 0xffffffff: swap, trig edge in E + 1 of each of 3 bursts: burst 3 runs with SWAP_PENDING clear
   BENCH FAIL [2656988.0 ns] STATUS reads 0x00000022, expected 0x00000002 under mask 0xffffffff: swap, trig edge in E + 1 of each of 3 bursts: burst 4 runs with SWAP_PENDING clear
   BENCH FAIL [2658395.0 ns] swap, trig edge in E + 1 of each of 3 bursts: burst 2 runs on set 1 at every channel (set 0 at 64, neither at 0 of 64)
   BENCH FAIL [2658395.0 ns] swap, trig edge in E + 1 of each of 3 bursts: burst 3 runs on set 1 at every channel (set 0 at 64, neither at 0 of 64)
   BENCH FAIL [2658395.0 ns] swap, trig edge in E + 1 of each of 3 bursts: burst 4 runs on set 1 at every channel (set 0 at 64, neither at 0 of 64)

Only the burst run fails there, and every other check of that run passes. Release 3.0's RTL and revision 2.1's
patched RTL pass all four trials, and ``make bench-3-0-negative`` and ``make bench-2-1-negative`` still find their
own lines in the same run.

``make rtl-3-2-patch`` generates the patch from the tag ``v3.2``, as ``make rtl-3-0-patch`` does for ``v3.0``. Each
patch is a change of ``rtl/`` and carries the sums of the files that it gives, so it must be generated again
whenever ``rtl/`` changes, and the failing case then runs in a clone without the tags.

Changed expectations
~~~~~~~~~~~~~~~~~~~~

Two results of the function change from revision 2.1, and these checks follow them:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - Revision 2.1
     - Release 3.0
   * - ``ID`` in every run that reads it, and in the final netlist runs
     - ``0x42480003``
     - ``0x42480004``
   * - ``trig_missed``, trigger sweep at offset -1, a ``BURST`` in ``F - 2`` of the trigger's burst
     - ``TRIG_MISSED`` clear, ``REJECT`` not judged (2.1 dropped the write without ``REJECT``)
     - ``STATUS`` exactly ``REJECT``
   * - ``trig_missed``, trigger sweep at offsets -2 and -3, a ``BURST`` in ``F - 1`` and ``F``
     - ``TRIG_MISSED`` clear, ``REJECT`` not judged
     - ``STATUS`` exactly ``REJECT``, as in 2.1's function, now judged

Failing case
~~~~~~~~~~~~

``make bench-2-1-negative`` runs the sign-off's bench check on revision 2.1's patched RTL (``build/rtl_2_1/rtl``,
written by ``make rtl-2-1``) with ``signoff/bhangradrum_bench_2_1.toml``, in its own ``--out``. It passes only
when the check fails, the runs ``test=trig_missed+burst_meet+ilock_race,seed=11``, ``test=spi,seed=1`` and
``test=burst+carrier_zero+carrier_trig+burst_write+swap_trig+swap_burst,seed=2`` are listed as failed, and their
logs hold these lines:

.. code-block:: text

   BENCH FAIL [1941745.0 ns] CARRIER 0x300000 in T: ch_out has channels high in 16 cycles in 1 run(s), expected 24 cycles in one run
   BENCH FAIL [2770.0 ns] ID of release 3.0 reads 0x42480003, expected 0x42480004
   BENCH FAIL [675518.0 ns] trig start, BURST in F - 2: STATUS reads 0x00000000, expected 0x00000100 (the write is rejected and the burst runs on)
   BENCH FAIL [228898.0 ns] offset -1: STATUS reads 0x00000000, expected 0x00000100 (the edge started the burst, the BURST write in its cycle F - 2 is rejected)
   BENCH FAIL [10547.8 ns] ID reads 0x42480003, expected 0x42480004

On 2.1's RTL eight runs fail, seven on the ``ID`` and the burst run on the carrier tests, whose fault 2.1 shares
with 3.0. No sweep offset other than ``F - 2`` and no ``ilock_race`` check fails. On 3.0's RTL in place of 2.1's
the target fails, because the ``ID`` and ``F - 2`` lines are missing.

Extra benches
-------------

Beside the testbench, the sign-off runs four benches of the project's own, each named under
``[[extra_bench]]`` in ``signoff/bhangradrum.toml``. They take their figures from the interface description and
end with ``BENCH PASS`` or ``BENCH FAIL``. Three of them drive the chip at its pins alone, and ``bist_fault_tb``
also places a fault in the kit's macro model. They count toward the mutant bars
and coverage of the sign-off, but not at a release, where the testbench alone is judged.

.. list-table::
   :header-rows: 1
   :widths: 18 56 26

   * - Bench
     - Checks
     - Simulated time
   * - ``zero_target_tb``
     - A solve in which the even foci have a target of 0 and the odd ones 0xFFFF, then the reverse. The foci with
       target 0 read a weight of 0, and the others a nonzero weight.
     - 0.22 ms
   * - ``swap_write_tb``
     - A host write to a shadow register in the cycle of a swap. Each burst (CARRIER 0x40000, nine periods of 64
       cycles, started by ``trig``) gets a ``SWAP`` and one write to ``CHANNEL[c]`` whose last SCK edge is moved
       in steps of one ``clk`` period around the burst's end. The next burst shows which value the swap copied.
       Channel 0 is swept over 20 offsets first, and early writes must reach the swap and late ones wait, with
       one change between them. Every channel is then written at the first offset that waits, which lands in
       the cycle of the swap and must leave the old value active, and at the offset before it, which must reach
       the swap. The new value must be active after the following swap.
     - 1.05 ms
   * - ``reset_release_tb``
     - Write frames to ``CARRIER`` that start 2 ns, 5 ns, 12 ns and 17 ns after ``rst_n`` rises, with the pin
       1 ns after a ``clk`` edge, so before the second edge that ends the core reset. Each is ignored and
       ``CARRIER`` keeps its reset value, while the next frame is taken. A frame 100 ns after the pin is taken.
     - 0.05 ms
   * - ``bist_fault_tb``
     - Two BIST runs with a coupling fault in the macros of banks 1, 3, 4 and 6, then of banks 0, 2, 5 and 7.
       ``BIST_FAIL`` must read 0x5A and then 0xA5, with ``BIST_DONE`` set.
     - 0.83 ms

The four benches include ``tests/bench_common.svh`` inside their modules. It contains the register addresses,
the pins and the ``dut`` instance, the clock, the SPI frame and register tasks, the ``check`` function, the
watchdog and the final verdict. Each ``[[extra_bench]]`` entry lists ``tests`` under ``inc``, and
``make bench-negative`` passes ``-Itests``, so the file is found from the project root. A bench must declare
``PRINT_PASSED_CHECKS`` before the include. ``swap_write_tb`` sets it to 0 and prints only its progress and
failures, and the others print a line for every check that passes.

The two phases of ``swap_write_tb`` are 0 and 512 at a duty of 128, which give disjoint pulses, so every
channel shows one of them alone. In each burst every channel but the one written last must follow the phase
that the bench expects, cycle by cycle. The sweep on one channel and the check of all 64 at the same offsets
find a channel that takes the write a cycle early or late, which a sweep over different channels cannot
tell from the spread of the write's arrival.

BIST with a faulty macro
~~~~~~~~~~~~~~~~~~~~~~~~

The testbench runs the BIST on fault-free macro models, so it never sees ``BIST_FAIL`` set. A bank that drives
its BIST write strobe inverted then passes too: each write step of the March C- test writes nothing, and each
read step writes the value that it expects just before it reads it. The mutant check left this change to
bank 6 as a survivor. ``bist_fault_tb`` binds ``tests/bist_coupling_fault.sv`` into every instance of the kit's
``SRAM_1P_behavioral_bm_bist``. In a bank that the bench selects, a BIST write to word 0x155 also lands in
word 0x2AA, and the rising read element of March C- then finds the wrong value in word 0x2AA. An inverted
write strobe turns every read into a write of the expected value, so the fault no longer shows and that bank's
bit of ``BIST_FAIL`` stays clear. Each run splits every BIST pair (``b`` and ``b + 4``) into a faulty and a
fault-free bank, and the second run swaps them, so a fail bit that is lost, stuck or taken from the other bank
of its pair is found.

The module finds its bank from its own instance path, which holds ``g_bank[b]`` in the RTL and in the
flattened copy that the mutant check simulates. The bench first checks that the module stands in all eight
banks, and fails if it does not. The sign-off forbids the testbench to reach inside ``dut``, and a ``bind``
counts as doing so, so the fault stays in this extra bench. A release judges the testbench alone, where this
mutant still survives.

The run ``signoff run signoff/bhangradrum.toml --only lock,design,bench,mutants -j 4`` on the sources of commit ``b45c02d``
gives the figures below. ``bist_fault_tb`` catches the inverted write strobe of bank 6 (mutant 107) and also
mutant 100, bank 1's BIST port enable that drops ``bist_read``, which leaves a read step without an access.
The testbench alone catches neither.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Draw
     - All benches
     - Testbench alone
   * - All, bar 26 of 30
     - 29 of 30
     - 29 of 30
   * - Control, bar 14 of 20
     - 18 of 20
     - 15 of 20

The survivors are mutant 11 (``valid_q`` of the SPI slave never reset), 93 (``init_hold`` loaded with 1 instead
of 3) and 101 (``phasor_valid`` of the sequencer never reset). The bench adds 0.83 ms of simulated time, which
took 0.7 s to 0.9 s, and the testbench's twelve runs took 32.9 s in the same run.

Mutants
~~~~~~~

The sign-off's default draw and its second draw (``--seed 2``) give the figures below. "Before" is commit
``856465d``, without ``swap_write_tb`` and ``reset_release_tb``, and "after" is the same RTL with them.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Run
     - All, before
     - All, after
     - Control, before
     - Control, after
   * - ``signoff run signoff/bhangradrum.toml --only lock,design,bench,mutants --seed 2 -j 4``
     - 27 of 30
     - 28 of 30
     - 18 of 20
     - 18 of 20
   * - ``signoff run signoff/bhangradrum.toml --only lock,design,bench,coverage,mutants -j 4``
     - 29 of 30
     - 29 of 30
     - 17 of 20
     - 17 of 20

The bars are 26 of 30 and 14 of 20. In the second draw ``swap_write_tb`` catches mutant 11, the inverted
clock of slice 43's phase gate, and the locked bench alone catches 27 of 30 and 18 of 20, which is what a release
judges. The default run gives 99.68% of lines (1,241 of 1,245) and 99.01% of branches (501 of 506) before and
after, because the new benches reach no line or branch that the others miss. Mutant 17 of the second draw, the
inverted select of the core reset synchronizer's test-mode multiplexer, is caught by the locked bench's test-mode
run, and ``reset_release_tb`` catches it in functional mode too.

Survivors without a test
~~~~~~~~~~~~~~~~~~~~~~~~

Four mutants of the second draw survive, and none of them changes what the pins show within the
specification, so they have no test.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Why no test at the pins sees it
   * - ``rtl/spi_slave.v:289``, a write never toggles ``reply_toggle``
     - The reply toggle matters only at the load edge of a read word. A read's reply copies the request toggle,
       which counts every earlier write, so the missing acknowledge only makes a read look answered before its
       reply arrives. Register reads still arrive before the load edge with ``clk`` slowed to 40 ns against
       ``spi_sck`` at 40 ns, four times the specified period. In test mode a write frame and a read frame are
       always separated by a reset, which clears both toggles.
   * - ``rtl/focus_unit.v:109``, ``multiply_low[3]`` inverted while the multiplier holds
     - The bit toggles in every cycle that the multiplier holds. The divider loads the product exactly six
       unit clock edges after the multiplier's last step (8 steps against the CORDIC's 14, and 6 in every focus
       of the locked bench's solve run), so the bit it reads has toggled an even number of times and is correct.
       The next focus comes 16 or more cycles later.
   * - ``rtl/lane.v:246``, ``product_last`` never reset
     - In functional and BIST use the core reset ends two ``clk`` edges after ``rst_n`` rises. The lane clock
       enable is high in reset and ``input_last`` is cleared, so those two edges clear ``product_last``. In test
       mode the reset follows the pin, but a stale bit only feeds the focus unit one forward result of zero
       sums before any frame can arrive, and its per-focus registers are not written then, because the unit
       enable has fallen.
   * - ``rtl/focus_unit.v:435``, ``in_valid`` inverted in the ``pass_ready`` clear
     - ``pass_ready`` is then cleared in the cycle after the normalization with one focus, and otherwise when
       focus 0 has passed. The sequencer looks at it only after the nine cycles of settling that follow the last
       forward read, and in the locked bench's solve run the normalization came at least 37 cycles after those,
       so the sequencer always sees the pulse.

The mutant ``'!keep'`` stuck at 1 in the data of ``weight_mantissa`` is not in today's second draw, and it
would have no test either. It changes only the value that a mantissa takes when its gate opens. With ``keep``
high every quotient of the pass is 0, so the gate opens only on ``INIT``, which takes precedence, and the value
is the same.

Failing cases
~~~~~~~~~~~~~

``make bench-negative`` (in CI) builds each new bench with Verilator on a patched copy of ``rtl/`` and passes
only when the bench fails with the expected line. The kit cells come from the Liberty through Yosys and the
clock gate from the scan shift bench.

.. list-table::
   :header-rows: 1
   :widths: 22 44 34

   * - Bench
     - Bad input
     - Expected verdict
   * - ``swap_write_tb``
     - ``tests/cases/swap_write_early_phase.patch``, slice 43's phase gate on the inverted clock, so the
       shadow phase loads half a cycle early
     - channel 43 at the boundary offset copied the new value
   * - ``reset_release_tb``
     - ``tests/cases/reset_release_no_sync.patch``, the core reset taken from the pin in functional mode
     - ``CARRIER`` reads 1193046 after the frame 2 ns after ``rst_n`` rose
   * - ``bist_fault_tb``
     - ``tests/cases/bist_fault_write_inverted.patch``, bank 6's BIST write strobe inverted at the macro pin
     - ``BIST_FAIL`` reads 0x1a, expected 0x5a
