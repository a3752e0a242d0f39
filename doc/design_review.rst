Design review
=============

The plan was reviewed before design work against concrete cases: area and pin counts against the floorplan,
timing budgets across boundaries and corners, the clock and power plans, and the design's own hazards. Each
row below is a case that failed against the plan as first written, with the fix now in the plan and the test or
run that covers it. Rows S1 to S3 come from a second reading of the plan and the requirements. Rows E1 to E9
cover revision 1.1 (see "Revision 1.1"): E1 is the fault that the revision corrects, and E2 to E9 come from a
reading of the revision's plan against the requirements and the change request, before its script was written.
Rows F1 to F9 come from a reading of the plan of release 2.0 ("Release 2.0") against the requirements and the
release's request, made while its first placement and clock tree were being built. Rows G1 to G8 come from a
reading of the plan of revision 2.1 ("Revision 2.1") against the requirements and the interface page alone, after
a trial route of the change and before its release build. Rows H1 to H9 come from a reading of the plan of
release 3.0 ("Release 3.0") against the requirements alone, before its stitch was written. The rows of earlier
releases name the targets of their own release, which run from its tag.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 28 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A fixed limit of 1,200 iteration cycles fails with one lane (about 2,120 cycles), which the first-synthesis
       rule can pick. With three lanes the banks split 2, 3 and 3 and an iteration takes about 840 cycles against
       800.
     - high
     - The limit is 2,400 / ``LANES`` cycles and follows ``LANES``. Three lanes are accepted with their stated
       time. One lane stands in the spine.
     - The first synthesis count (run record "First synthesis and the choice of LANES"), and
       ``FIGURE iteration_cycles`` of the workload run: 2,115 cycles at ``LANES`` = 1.
   * - R2
     - ``spi_miso`` launched on the falling edge of ``spi_sck`` arrives about 24.6 ns after the rising edge
       against 19 ns allowed, about -5.6 ns of slack at the slow corner.
     - high
     - ``spi_miso`` is launched on the rising edge, a full-period path, and the first read bit is set when
       ``spi_cs_n`` falls.
     - The bench's ``spi`` run (passes on RTL and, through the sign-off's gate-level runs, on the netlists).
       Setup and hold of ``spi_miso`` in ``func`` and ``bist`` pass at every corner in the first whole sign-off.
   * - R3
     - Memory BIST on all eight banks at once draws about 81 mW in the macros, more than the 80 mW grid basis, and
       8.4 mA a macro against about 1 mA in use.
     - medium
     - BIST runs on banks ``b`` and ``b + 4`` together. The Metal5 straps and vias over each macro are sized for
       1.25 times the BIST current.
     - The bench's ``bist`` run (passes on RTL). The own current-density check (``make check-current-density``)
       adds the BIST current of banks ``b`` and ``b + 4`` on the Metal5 straps. On the routed chip the worst element is
       at 28.2% of its limit (a Metal1 rail, banks 1 and 5 under BIST, at the sign-off's power), release build of
       commit ``27ba661`` (run record "Antenna repair first, the last repair's database and the release build").
   * - R4
     - In scan shift ``spi_cs_n`` carries scan input 2, so every 1 shifted in would clear the SPI frame flops,
       and reset synchronizers in the chains would reset the core in mid-shift.
     - high
     - The ``spi_cs_n`` clear is blocked in test mode, and every asynchronous reset comes from ``rst_n`` through
       a ``test_mode`` multiplexer.
     - The bench's ``testmode`` run, in which a write frame clocked by ``clk`` lands with ``spi_cs_n`` held high
       (passes on RTL). The scan shift simulation (``make scan-shift``) shifts random data through all four
       stitched chains at once and gets every bit back after the chain's length (passes on the stitched netlist
       after global placement).
   * - R5
     - A synchronous interlock clear takes about 41 to 42 ns from the pin to the pads against 40 ns, and in scan
       shift the scan multiplexer bypasses it.
     - high
     - ``ilock_n`` clears the 64 channel output registers asynchronously in every mode, with a synchronous
       release. The tester holds ``ilock_n`` high in test mode.
     - The bench's ``interlock`` run at 24 phases (passes on RTL). The own interlock check on the routed chip
       with extracted parasitics: 13.393 ns from the pin to the last channel pad at the slow corner (release
       build, commit ``27ba661``). ``make final-sim`` on that build's routed netlist with extracted delays:
       every channel pad low 12.522 ns after ``ilock_n`` falls at the slow corner, 4.918 ns at the fast one.
   * - R6
     - A reset synchronizer on ``spi_sck`` uses the first two SCK edges of the first frame after reset, so the
       command is read two bits late.
     - high
     - The SPI frame logic is cleared asynchronously and released by the fall of ``spi_cs_n``.
     - The bench's ``resets`` runs from random starts (bench seeds 7, 8 and 4) pass on the RTL and, in the
       sign-off's gate-level runs, on the synthesized and final netlists.
   * - R7
     - With fewer foci than lanes, the lanes hand the element unit up to four results every two cycles, more than
       its CORDIC takes, so phases are lost.
     - high
     - Each element pair gets a slot of at least ``2 x LANES`` cycles, and a buffer of ``2 x LANES`` entries
       stands in front of the element unit's CORDIC.
     - The bench's ``solve`` run with the one-focus and two-foci cases against the model (passes on RTL).
   * - R8
     - With ``scan_en`` held at 1 in ``shift``, scan capture is timed in no mode, so hold on paths that exist only
       in test mode is never checked.
     - medium
     - ``shift`` holds only ``test_mode`` = 1 and leaves ``scan_en`` free.
     - Sign-off timing in ``shift`` at every corner: in the release build (commit ``27ba661``) setup passes and
       hold passes with +0.051 ns at the fast corner. The routed repair frees the channel pad nets for the
       scan links' hold repair; held, they had left eight links up to 0.061 ns short in an earlier build.
   * - R9
     - The channel and status outputs' minimum of -2 ns makes a 2 ns hold check, and the fast corner gives only
       about 1.6 ns from the register clock.
     - medium
     - The budgets count from the clock pad, which adds about 1 ns at the fast corner. Every channel output has
       the same structure, so any repair is equal on all 64.
     - Output hold passes at every corner in the sign-off of the release build (commit ``27ba661``), +0.539 ns
       at the fast corner. The channel-spread script on that build gives 0.682 ns at the slow corner against
       2 ns.
   * - R10
     - ``trig`` and ``ilock_n`` carry input delays, so without a crossing entry the sign-off takes them as
       synchronous and does not check their synchronizers.
     - medium
     - The sign-off configuration names every asynchronous input as a crossing.
     - The sign-off configuration lists the crossings, and the crossings check passes (16 items).
   * - S1
     - A short interlock pulse (low from 2 to 8 ns after an edge) clears and releases the channels before a
       separate synchronizer samples it, so the burst resumes and no fault is set. A pulse from 2 to 12 ns is
       seen, but the clear is released before the sequencer's stop reaches the channels.
     - high
     - The interlock clear sets the fault flag asynchronously and clears the burst state and the side stages'
       run enables, which come back only with a new burst. No burst starts while the fault is set.
     - The bench's ``interlock`` run with pulses from 2 to 8 ns and from 2 to 12 ns (passes on RTL).
   * - S2
     - A frame that is running when ``rst_n`` ends is cleared only while the reset lasts, so the rest of the frame
       is decoded as a new command, and the frame flops leave reset on different SCK edges.
     - high
     - An armed flag in the SPI clock, cleared by core reset and set only while ``spi_cs_n`` is high outside
       reset, keeps the frame logic cleared until the next fall of ``spi_cs_n``. No core-clock register takes
       ``spi_cs_n``.
     - The bench's ``resets`` run with a frame begun in reset and ``rst_n`` pulsed inside frames.
   * - S3
     - Dividing each weight by its focus magnitude gives no common scale, so with magnitudes near 2 every weight
       halves each iteration and reaches zero after about 16, and with magnitudes near 0.5 every weight saturates.
     - high
     - After the forward pass every weight is scaled by one power of two, so that the largest lies in 32768 to
       65535. The model uses the same rule.
     - The bench's ``long`` run against the model (passes on RTL). The model's test on random matrices shows
       that a single over-served focus can still lose its weight, and stays as a listed miss.
   * - E1
     - With ``test_mode`` high and ``ilock_n`` low, ``ch_out[0]``, ``ch_out[7]``, ``ch_out[26]`` and
       ``ch_out[45]`` follow the scan chains through their scan multiplexers, so a tester or board fault that
       raises ``test_mode`` can drive four elements with the interlock open. The requirements make no exception
       for test.
     - high
     - Revision 1.1: an AND gate with the ``ilock_n`` pad's net in front of each scan multiplexer's ``A1``.
     - The own test-mode proof (``make eco-equiv``): all 64 pads low with ``ilock_n`` low on the 1.1 netlist, and
       on 1.0 exactly these four pads can be high. The final-netlist test ``testmode-interlock``: the latest
       scan-output pad is low 6.549 ns (slow) and 2.519 ns (fast) after ``ilock_n`` falls with ``clk`` stopped,
       and on the 1.0 netlist the four pads are still high at 40 ns. The bench's ``testmode_ilock`` run passes in
       the sign-off's gate-level runs of the 1.1 netlist and fails on the 1.0 netlist at these four pads. Run
       record "Revision 1.1 on the routed database of release 1.0".
   * - E2
     - The RTL bench cannot see the new gate: the core's scan output is the constant 0 in the RTL, so the pad is 0
       in test mode whether the gate is there, has ``B`` tied high or is missing.
     - medium
     - The bench run is kept as a smoke test on the RTL and is meaningful on the final netlist. A gate removed or
       with ``B`` tied high passes the RTL run, which was seen. Mutants are drawn on the RTL's operators, and the
       gate is a kit cell, so no mutant reaches it.
     - The own test-mode proof, the final-netlist test and the sign-off's gate-level runs of the final netlist.
   * - E3
     - If the new gates on ``rdata_q[0]`` and ``rdata_q[1]`` sat on a pin that carries shift data, a shift state
       with ``bus_addr`` = ``0x4000`` and ``register_read_q`` high would corrupt the chain.
     - high
     - None needed: ``rdata_q`` are scan flip-flops with separate ``D``, ``SCD`` and ``SCE`` pins, and the gates
       drive the functional ``D`` only. The plan now says so.
     - The own test-mode proof compares ``SCD`` and ``SCE`` of both flip-flops with 1.0 in test mode.
   * - E4
     - A test-mode proof that everything but the pads equals 1.0 fails on a correct netlist, because in capture
       the ``ID`` bits' next state differs by design.
     - low
     - The proof leaves out only the functional ``D`` of the two ``ID`` bits, which the sign-off's functional
       equivalence with the patched RTL covers.
     - The own test-mode proof and the sign-off's equivalence.
   * - E5
     - A bound on removed cells of 120 fillers implies that the frozen check counts fillers. Then the fillers that
       fill the gaps again would exceed the bound of 40 added cells.
     - medium
     - A trial on a copy of the 1.0 database, with one filler replaced by two, showed that the frozen check counts
       no filler. The bounds were set before the first run to 45 added and 0 removed, moved or resized cells.
     - The frozen check and the goals of the revision's sign-off: 18 cells added, none moved, removed or
       resized.
   * - E6
     - About 47 nets touch the planned cells and up to 17 more the spare ones, so with neighbours the bound of 150
       rerouted nets can be exceeded by a correct change.
     - low
     - The bound was raised to 200 before the first run.
     - The goals of the revision's sign-off: 66 nets rerouted.
   * - E7
     - A proof of the four scan-output pads alone would miss the other 60 pads, if scan held their clears
       inactive in test mode.
     - medium
     - The proof covers all 64 pads, with every asynchronous clear acting. The final-netlist test checks all 64
       pads with ``clk`` stopped.
     - The own test-mode proof and the final-netlist test.
   * - E8
     - The 40 ns from ``ilock_n`` to the pads is a pin-to-pin figure, while ``shift`` times the new path against
       a clock.
     - low
     - None needed: ``shift`` gives the path 40 ns less 10 ns of input delay, 10 ns of output delay and 0.3 ns of
       uncertainty, 19.7 ns in all, which is tighter than 40 ns.
     - The revision's sign-off timing in ``shift`` at every corner (worst slack +12.579 ns slow, on this path),
       ``make eco-shift-paths`` (7.121 ns pin to pin at the slow corner), and the final-netlist test's latency.
   * - E9
     - The new interlock net runs up to 3 mm, and its top segments on Metal5 can break the stricter antenna
       reading, which the plan did not rerun. No signal may go above Metal5, so only a diode can cure it.
     - low
     - A diode beside each input on the interlock net, and the stricter reading on the revision's stream.
     - The stricter reading (``make antenna-strict``) on the revision's stream: no marker in 31 rule categories,
       where the 1.0 stream had 18 markers on two nets.
   * - F1
     - The tree builder hangs every clock gate on its macro tree, so the plan's delay cells, which only delay early
       branches, left 130 of 342 gated branches late: the element unit's registers 0.58 ns, gates nested behind the
       unit gates up to 1.35 ns, and 3.9 ns between the earliest and latest clock pins. A readback path from
       ``u_focus.magnitude`` to ``u_regs.magnitude_read_q`` saw 2.89 ns of setup skew, and the fast corner
       -1.27 ns of hold skew into ``u_focus.entry_re``, whose hold multiplexers are gone.
     - high
     - No gate stands behind another: the units' table gates take the free clock with the unit enable in their
       own. Delay cells ahead of the register tree bring the free registers to the latest large gated branch, and
       then each smaller branch is delayed to them.
     - The tree stage's report of every gated branch: in the build of commit ``bce7955`` the 342 branches' means
       lie from -0.198 to +0.246 ns of the free registers (3.415 ns at the slow corner), every register from
       -0.199 to +0.291 ns. The sign-off of that build: setup +0.108 ns and hold +0.076 ns worst, port skew
       0.172 ns, clock slew 105 ps.
   * - F2
     - Every gate enable holds the gate open while ``rst_n`` is low, so the reset release reaches all 339
       ``GATE`` pins. The gates' clock pins lead their registers by about 0.5 to 0.7 ns, and 1.1's worst recovery
       slack at the side stages was +0.763 ns, so the release can miss the gates' setup by up to 0.4 ns. A miss
       gives one more clock edge after the release, which loads ``CFG`` with 0 foci and a weight of 0.
     - high
     - The reset term stays, and the paths from the reset synchronizer to the ``GATE`` pins are timed as
       ordinary paths and repaired by the flow. If they cannot be met, the term is taken from the synchronizer's
       first stage, which releases a cycle earlier while the registers are still held.
     - On the global routes of the build of ``bce7955`` the reset term had +4.26 ns of setup at the slow corner,
       and every gate enable at least +1.00 ns of setup and +0.47 ns of hold. The sign-off's slack check passed
       all 63 items of that build (setup +0.108 ns, hold +0.076 ns worst), and its gate-level ``resets`` runs
       passed.
   * - F3
     - The grain is finer than needed for the active registers: every slice of a side swaps in the same cycle,
       yet each has its own gate, which with the others costs 343 lockups in the chains and 335 delay cells.
     - medium
     - Kept. The gate beside the slice's shadow gates puts the swap's 1,152 flip-flop-to-flip-flop paths, which
       have no logic since the multiplexers went, between two short branches of one leaf. One gate a side gave a
       branch 0.7 ns behind the shadow registers (before F1's fix) and 342 sinks along a 2.4 mm side.
     - Hold of the sign-off at the fast corner on ``g_slice*.active_*`` and ``shadow_*``.
   * - F4
     - The plan does not state how the change of function is proved. A bounded proof from reset at a practical
       depth does not reach the focus normalization, which comes a whole forward pass (at least 512 cycles) after
       INIT, so the ``weight_normalize``, ``zero`` and ``keep`` terms of the weight enables stay unproven.
     - high
     - Each changed module and the core are proved against 1.1's with the gate's latch modelled and ``scan_en``
       and ``test_mode`` at 0: every output and every register, paired by name, bounded from reset in SBY (3 to 8
       cycles, which name the register and cycle of a difference) and for every later cycle by ABC's ``dprove``,
       which reaches the deep enables that no practical depth does ("RTL equivalence of release 2.0" in the checks
       of tag ``v2.0``).
     - ``make rtl-equiv`` on commit ``bce7955``: all six proofs passed in 391 s with three jobs.
       ``make rtl-equiv-negative``: a carrier gate opened on every write fails from reset and in the every-cycle
       proof, and a gate model without its latch fails. Both ran in CI through revision 2.1.
   * - F5
     - Nothing tests scan capture through the new gates (``scan_en`` low, ``test_mode`` high), a shift after a
       closed branch, or the reset term in capture. The locked shift bench holds ``scan_en`` high.
     - medium
     - A capture test on the stitched netlist loads each pattern by shift, gives one capture edge with ``scan_en``
       low and unloads every flip-flop. The same load captured in functional mode is the reference, with
       ``rst_n`` high and again low. Its failing case has four gates' test pins on ``test_mode``, one gate's
       enable without its reset term and one flip-flop moved to the free clock.
     - ``make scan-capture`` on the stitched database of commit ``856465d``: in eight patterns all 7,721
       flip-flops capture the same in test and functional mode, except 571 captures behind revision 1.1's three
       ``test_mode`` gates with their enables held low. Behind the 339 new gates, 29,164 flip-flop captures held
       at closed gates and 3,664 changed at open ones, and every gate opened with ``rst_n`` low (about two minutes).
       ``make scan-capture-negative``: the 73 flip-flops behind the four gates on ``test_mode`` differ, the gate
       without its reset term stays closed with ``rst_n`` low, the moved flip-flop changes behind its closed
       gate, and nothing else fails.
       Both run in ``make ci-scan``. From release 3.0, ``make scan-capture-final`` (an own check of the sign-off)
       runs the capture on the final netlist with the SRAM models and extracted delays at the slow and the fast
       corner, against the stitched netlist as reference ("Capture on the final netlist" in the checks). On 2.0's
       final netlist it matched 30,884 captured bits and 1,368 gate outputs at each corner, and its failing case
       (``make scan-capture-final-negative``) differed at exactly the 20 bits it broke. The reset term in capture
       is still covered on the stitched netlist only.
   * - F6
     - The sign-off's equivalence, RTL comparison and gate-level runs had not been run with 49 spare flip-flops
       that have no loads. A spare flip-flop is not a scan flip-flop, and its group's one ``buf_4`` is the only
       buffer left for its clock.
     - medium
     - The spares stay plain flip-flops, tied low and out of the chains, so they never disturb a chain. The steps
       of a metal-only change are given in "Spare cells".
     - The sign-off's ``equiv``, ``rtl``, ``structure`` and ``gatesim`` on the final database; the own spare check.
   * - F7
     - The saving of 42 mW counts 5.0 uW a sink averaged over the whole tree, but the 339 gates' clock pins and
       the delay cells run every cycle, about 2.3 mW.
     - low
     - The saving is expected between 30 and 42 mW, still past the goal's 16.14 mW.
     - The sign-off's power on the peak window against the goal of 91.47 mW, and ``make power-groups``.
   * - F8
     - The outline rests on 1.0's growth from placement to the final database plus 20,000 um2. The tree stage
       alone added about 340 delay cells, and hold repair around the gates could add 25,000 to 50,000 um2, which
       would bring the final utilization near the check's upper bound of 54%.
     - low
     - The side is set again from the first routed build's cell area if its utilization leaves 53% by more than
       half a point.
     - ``make check-utilization`` on the final database.
   * - F9
     - Some registers that mostly hold were not measured: the element unit's input buffer (102 flip-flops,
       written about once in 32 cycles), the focus unit's product registers (about 40, written on a divide's end),
       the side write-bus stages (108) and 113 more of the register file.
     - low
     - Measured, with gating left to the next change of the RTL ("Registers that still hold" in the plan). At the
       peak the input buffer (102) is written in 1.513% of the cycles and the 42 product registers in 0.757%. The
       side stages (100 data and 8 strobe flip-flops) and the register file's 113 (66 read stage, 32 read data, 15
       flags) see no write. The input buffer, the product stage with ``running_max``, the side data stages and
       the read path are to be gated, for about 3.7 mW (estimate). The strobes and flags are kept. The focus
       unit's multiply and divide stages and both CORDICs were found holding as well, for 5.3 mW more.
     - ``make enable-activity-units`` on the RTL of ``bce7955``, which has not changed since: 6,345 cycles in the
       window, flip-flop counts from the RTL's declarations.
   * - G1
     - The new wires run up to 620 um (in the plan as reviewed, the flag's ``Q_N`` to the ``STATUS`` gate; in
       the plan as built, the two read terms from the flag's group to the read registers) and 250 to 450 um
       (the select and ``register_read`` branches) into inputs of 0.18 to 0.41 um2. Scaled from the 2.0 net, such a run on one layer, joined to its
       driver only on a higher layer, reads 217 to 537 against the limit of 200, and no diode may be added.
     - high
     - The ratio stays bounded only where each long run meets its driver's diffusion on its own layer or below.
       The change is routed without diodes, and the route step stops on any violation of the router's antenna
       check. Both readings are run on every build of the change: the sign-off's antenna check on the routed
       database and the stricter reading of the whole stream. A net that fails gets a jumper or a spare
       inverter pair in a later run.
     - The sign-off's ``antenna`` and ``make eco-antenna-strict`` on the stream of 2.1 (run record "Revision
       2.1").
   * - G2
     - The driver-side half of the split antenna net charges the buffer's smaller input (0.3146 um2) through about
       297 um, scaled at 197.9, 1% under the limit, so a small detour on one layer fails it.
     - medium
     - As G1: the half is judged by both readings on the routed stream, not by its length.
     - As G1.
   * - G3
     - The clock leaf, the reset branch and the point copies gain a load, and a net at the kit's fanout limit of
       8 would then fail the sign-off's fanout check. The reroute also moves the other sinks of the leaf.
     - medium
     - The case was real: a trial sign-off of the trial route found 3 pins over the limit (the ``register_read``
       copy at 10 loads, the reset branch at 9). The script now takes only copies, leaves and branches with room
       for one more load, and stops if any changed net ends over 8. The change's timing runs over the whole chip
       in every mode and corner, not only at the flag.
     - The sign-off's ``electrical`` and ``slack`` on 2.1, ``reports/eco_nets.txt`` (loads of every changed
       net), and ``make eco-timing``.
   * - G4
     - The RTL's ``trig_missed_q`` is the netlist's ``spare_14_dfrbp_0``, of another name, with only ``Q_N`` in
       use. A proof that matched registers by name alone would leave both unmatched.
     - low
     - The next state of ``rdata_q[10]`` depends on the flag, so no proof of it can pass without a match of the
       flag's state. Both the sign-off's equivalence with the synthesized patched RTL and its comparison with the
       patched RTL are run on the change, and list nothing unproved.
     - The sign-off's ``equiv`` and ``rtl`` on 2.1, and the equivalence before routing (``make eco``).
   * - G5
     - ``ilock_n`` is asynchronous. When it falls in the cycle of an enabled ``trig`` edge, the fault reaches the
       burst start and the flag's next state by paths of different length, so the edge can start no burst and
       still leave ``TRIG_MISSED`` clear.
     - low
     - The interface page's conflicts table gives this case: the edge starts no burst, and ``TRIG_MISSED`` may or
       may not be set. ``FAULT`` reports the trip.
     - Not tested: the window is a fraction of a cycle and depends on the delays, so no bench can place an edge
       in it at the pins. The row of the conflicts table stands for it.
   * - G6
     - The flag is outside the chains, so a capture cycle that reads ``STATUS`` takes the flag's value, which the
       chains cannot load, and about 30 stuck-at faults in its gates cannot be seen by a single capture.
     - low
     - The integration notes give the flag as the one flip-flop outside the chains and say what the chains no
       longer cover. ``rst_n`` clears it, so its value is known at the start of every test, and patterns for 2.1
       must model it.
     - ``make eco-scan-shift`` shows the chains unchanged. No pattern set for 2.1 exists, and none was run.
   * - G7
     - A write of ``CFG``, ``BURST_LEN`` or ``CARRIER`` in the cycle of a ``trig`` edge is not given in the
       conflicts table.
     - low
     - The conflicts table gives it: the edge is judged with the values before the write, for the burst and for
       ``TRIG_MISSED`` alike. The burst takes ``CARRIER`` and ``BURST_LEN`` in the cycle that decides its start
       and keeps them to its end.
     - The bench's ``carrier_trig`` writes ``CARRIER`` (0x300000 and 0) and ``BURST_LEN`` (0 and 6) in the edge's
       cycle ``T``, with ``T - 1`` as the control, and ``burst_write`` writes ``CARRIER`` in every later cycle of
       the burst. ``make bench-3-0-negative`` shows 3.0's RTL, which ran the burst on the live ``CARRIER``,
       failing them.
   * - G8
     - The plan's text had four faults: the flop's 192.9 um is to the middle of the trigger logic, not to a gate;
       a sentence still said the leaf was chosen by distance; the fallback for hold named a buffer pair, but a
       group holds one buffer; and the ``ID`` change was cited to "Missed triggers" instead of the address map.
     - low
     - Corrected in the plan. The script prints the cells and places that it uses, and the plan's table is taken
       from that report.
     - ``reports/eco_spares.txt`` of the change's build.
   * - H1
     - A ``BURST`` written while ``ilock_n`` holds the interlock, or while ``FAULT`` is still set after it, leaves
       ``burst_blocked`` low, because the clear holds the burst flip-flops and stops every start. The write would
       be taken and then dropped without ``REJECT``.
     - high
     - Not a fault of the design: the register file takes a ``BURST`` only while ``FAULT`` is clear, and
       ``FAULT`` includes the interlock's clear, as the command table says. The plan named only the new term and
       now names the rest.
     - The bench's ``interlock`` run ("BURST with FAULT set is rejected"), and the interface row for a ``BURST``
       in the cycle in which ``ilock_n`` is taken.
   * - H2
     - The channel output registers of one side share a clock branch, and neighbouring ones stand about 115 um
       apart, so a stitch that keeps every branch whole follows each by a register over 50 um away.
     - medium
     - The stitch follows each pad register by the nearest flip-flop of the same tree, whatever its branch,
       which is an ordinary ``shift`` hold path (H3). The floorplan check's item "scan pad links" fails any
       pad register whose next chain cell lies over 50 um away.
     - ``make check-stitch`` and the floorplan check on the final database; the own channel-spread check; the
       sign-off's ``shift`` hold.
   * - H3
     - Dropping the lockups assumes that the gated branches are balanced in ``shift``. If the gates took
       ``scan_en``, or if their balance were only on means at the slow corner, a link from a small branch to a
       late large one would miss hold by 0.4 to 0.7 ns.
     - medium
     - Every gate's ``SCE`` takes ``test_mode`` (the clock-gate wrapper), so all gates are open in ``shift``. On
       2.0's final database in ``shift``, every scan flip-flop's clock arrives within 1.190 to 1.467 ns at the
       fast corner and 2.744 to 3.251 ns at the slow one. Links that miss are repaired by the flow's ``shift``
       hold steps, and the sign-off times ``shift`` hold at both corners with OCV.
     - The sign-off's ``slack`` in ``shift``; the scan shift and capture with extracted delays on the final
       netlist at both corners (``make scan-capture-final``); the delay-cell count in the run record.
   * - H4
     - A ``BURST`` written in the cycle in which ``ilock_n`` falls is judged on terms that the interlock clears
       asynchronously, so ``REJECT`` and the command flip-flop can sample them differently.
     - medium
     - The clear holds the burst flip-flops for at least two cycles, so no burst runs and ``FAULT`` is set
       whichever value each flip-flop takes. Only ``REJECT`` is open, and the interface page now states both
       outcomes for this cycle. The flag's sample of the same race can resolve either way, and both values are
       the interface page's stated outcomes.
     - The interface row; not tested, because the window is a fraction of a cycle. The bench's ``ilock_race`` run
       places the fall at whole-cycle offsets.
   * - H5
     - The plan fixed neither a chain's last flip-flop nor its distance to the output, so a chain could end on
       a synchronizer's first stage or return over 1 mm unbuffered to its gate.
     - low
     - Each chain ends in a channel slice beside its scan-output pad. The floorplan check fails a chain that
       ends on a synchronizer's first stage.
     - ``make check-stitch`` and ``make check-scan-negative``; the stitch's log of each chain's end.
   * - H6
     - The plan's expected chain lengths needed 7,724 to 7,728 flip-flops, but 3.0 adds one to 2.0's 7,721.
     - low
     - Corrected in the plan.
     - The stitch's log and the floorplan check's chain items.
   * - H7
     - The final-netlist ``BURST`` test has three offsets, and a write aimed at one cycle can land in the next
       at another corner.
     - low
     - The final-netlist test measures each path to ``stat_burst`` first and writes at ``F - 4``, ``F - 3``,
       ``F - 2`` and ``E + 1``. ``E`` is covered on the RTL only.
     - ``make final-sim`` (``burst-meet``) at both corners, and the bench's ``burst_meet`` run.
   * - H8
     - A ``CTRL`` write that holds both ``BURST`` and ``ERR_CLEAR`` during a burst has no stated outcome.
     - low
     - The command table gives it: ``ERR_CLEAR`` acts first, and the rejected ``BURST`` sets ``REJECT`` again.
     - The bench's ``burst`` run checks this order with a ``BURST`` rejected for a zero ``BURST_LEN``, not during a
       burst.
   * - H9
     - The plan's spare figures (8 steps of 311.28 um) came from 1.0's core side.
     - low
     - Corrected in the plan: 8 steps of 309.60 um give 49 groups at the core side of 2,476.80 um.
     - The spare stage's log and ``make check-spare-cells``.
