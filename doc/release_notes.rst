Release notes
=============

Bhangradrum-HFC has had nine releases, each on its own tag: release 1.0 (``v1.0``), revision 1.1 (``v1.1``), an
engineering change on the routed database of 1.0, release 2.0 (``v2.0``), revision 2.1 (``v2.1``), a metal-only
change on the routed database of 2.0, release 3.0 (``v3.0``, commit ``743087a``), a full mask set, revision 3.1
(``v3.1``), a new layout of 3.0 with four repairs, revision 3.2 (``v3.2``), a new layout that completes the third
of them, revision 3.3 (``v3.3``), a new layout that mends the swap at a burst's end, and revision 3.4 (``v3.4``), a
new layout with one supply join moved. Main builds revision 3.4. Each earlier release builds from its tag, as
"Building earlier releases" below describes.

Revision 3.4
------------

Revision 3.4 is a new layout of revision 3.3, pin for pin the same chip, with one change in the power grid. The
grid stage slid each core supply pad's join along the pad pin until it stood 5 um clear of the other net, and did
not look at its own. On the north side the ``VSS`` join runs on TopMetal1 between two ``VSS`` straps 17 um apart,
and it sat 0.32 um and 0.68 um from them where all three cross the core ring. The pad stage filled those gaps,
which broke the minimum space, and so made one TopMetal1 plate 33 um across, from (1,700.68, 2,858.90) to
(1,733.68, 2,903.90) um, over the 30 um that the kit allows without slits (``Slt.c.TM1``). Only the kit's extra
rules (``sg13g2_maximal.drc``) hold the slit rules, and the sign-off's configuration left them out for a die of
this size. Now a join takes a place only where each strap of its own net beside it on its layer is 5 um clear of it
or overlaps it, and the shape that they make is under 30 um across. The north ``VSS`` join moved from 1,717 um to
1,712 um, and the seven other joins kept their places. The sign-off now runs the kit's extra rules on the whole
die. The run record "Revision 3.4: a TopMetal1 plate over the slit width" gives the decks' results on both layouts
and the run.

``ID`` still reads ``0x42480004``, so software cannot tell 3.4 from 3.3, 3.2, 3.1 or 3.0 by the register.

Revision 3.4 is SIGNOFF OPEN with only the 'tool:' routing row open, as every earlier release, and every own check
of the run passed, the stricter antenna reading of the stream, the reset-race check and both gate-level sweeps
included. The sign-off's DRC ran the kit's main and extra rules, 863 rules with the density rules, and found no
marker. The whole build ran in one ``make signoff SIGNOFF_FLAGS=--record`` of a clean checkout of commit
``7be2034`` into an empty folder. The figures come from that build. 3.3's build was made on another machine. A
build of 3.3's commit on this build's machine gave a netlist equal to 3.4's and the same figures up to the stream,
which already differ from 3.3's recorded build at global routing, so the two columns below differ by the machine,
not by the grid.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Target
     - 3.4
     - 3.3
   * - Setup, ``func`` and ``bist`` (ns)
     - +0.169 slow, +2.397 typical, +3.606 fast
     - +0.075, +2.400, +3.608
   * - Setup, ``shift`` (ns)
     - +11.599, +14.811, +16.336
     - +11.310, +14.598, +16.189
   * - Hold, ``func`` and ``bist`` (ns)
     - +0.277, +0.157, +0.090
     - +0.282, +0.149, +0.075
   * - Hold, ``shift`` (ns)
     - +0.130, +0.084, +0.049
     - +0.121, +0.086, +0.050
   * - Electrical
     - 28 of 28 items, no pin over
     - 28 of 28
   * - Clock slew; port skew
     - 103 ps; 0.210 ns in ``func``, 0.375 ns in ``shift``
     - 96 ps; 0.188 ns, 0.370 ns
   * - Channel outputs (slow corner)
     - latest 8.704 ns, spread 0.544 ns
     - latest 8.696 ns, spread 0.498 ns
   * - Interlock, routed timing
     - latest channel 13.279 ns
     - 13.269 ns
   * - Frame end, hold slack at 20 ns
     - +21.827 ns at the fast corner; no path in ``shift``
     - +21.803 ns
   * - Reset race, margin of ``macro_run`` over the macro port registers
     - +1.429 ns slow, +0.839 ns typical, +0.521 ns fast
     - +1.478, +0.865, +0.539 ns
   * - Interlock sweep across the swap decision
     - 15 of 15 steps slow, 16 of 16 fast
     - 16 of 16 steps at each corner
   * - Reset sweep
     - 262 steps slow and 122 fast, all pass
     - 261 steps slow and 120 fast, all pass
   * - Power on the peak window (goal 74.32 mW)
     - 72.36 mW
     - 72.37 mW
   * - Static IR drop on the peak window
     - VDD 0.252% (3.03 mV), VSS 0.188% (2.25 mV)
     - VDD 0.250% (3.00 mV), VSS 0.184% (2.21 mV)
   * - DRC, LVS, sign-off antenna
     - clean under the main and the extra rules; clean with 264,428 instances, 60,250 nets and 82 ports; clean
     - clean under the main rules; 264,388 instances, 60,235 nets, 82 ports; clean
   * - Utilization (own check)
     - 53.15%
     - 53.15%
   * - Scan chains
     - 1,942, 1,933, 1,941 and 1,935 flip-flops; 1 lockup; 281,347 um of links, longest 978.5 um from the
       ``spi_cs_n`` scan-input pad; pad registers' links at most 29.1 um
     - the same lengths; 281,933 um, 978.5 um; 29.1 um
   * - Bench; mutants; coverage
     - 16 of 16 items in 12 runs; 96.7% and control 90.0% (75.0% by the own bench alone); lines 99.69%,
       branches 99.03%
     - the same
   * - Equivalence
     - final netlist to RTL: 7,751 of 7,751 registers; RTL comparison 7,791 of 7,843 proved, the rest on 64
       random runs of 20,000 cycles
     - 7,751 of 7,751; 7,792 of 7,843
   * - Own IR and current density at 1.25 times the peak window
     - VDD 0.31%, VSS 0.24%; worst 28.2%
     - 0.31% and 0.23%; 27.8%
   * - Stricter antenna reading
     - no marker in 31 rule categories
     - no marker in 31 rule categories
   * - Final netlist runs; scan capture with delays
     - 18 of 18 at both corners, the sweeps included; 31,004 bits and 1,368 gate outputs equal at each corner
     - 18 of 18 at both corners, the sweeps included; 31,004 bits and 1,368 gate outputs equal at each corner

Open at revision 3.4
~~~~~~~~~~~~~~~~~~~~

- ``ID`` reads ``0x42480004`` as on 3.0 to 3.3, because no change of it was asked for, so software cannot tell the
  five layouts apart.
- A build of 3.3's commit on 3.4's machine did not repeat 3.3's recorded build. Its global routing used 28.23% of
  Metal2 against 28.22% in 3.3's build, and its routed repair's first extraction read setup -0.733 ns against
  -0.521 ns. Its final netlist equals 3.4's. The flow gave the same result twice on one machine, but not on two.
- The windows and grid-only streams through which the kit's decks showed the fault and its mend were cut and run
  by hand, as the run record gives, and no make target repeats them. The sign-off's extra rules judge the whole
  stream.
- The extra rules took the sign-off's DRC to 5,501 s, and the sign-off to about 95 minutes.
- ``make timing-report`` fails on 3.4's build as on 3.3's, so the timing page still shows 3.2's build. The worst
  ``func`` recovery item at the slow corner (``rst_n`` to ``u_rst_sync.stage2_reg``, +0.834 ns) is not among the
  paths that the sign-off's report lists, whose worst recovery path has +3.903 ns.
- Of "Open at revision 3.3" below, the items on the swap tests, ``macro_run``, the reset-race failing case, the
  scan-input link of chain 2 and the current density (now 28.2%) stand. The duplicates tool reports 105 pairs on the whole
  tree, and none that this revision adds.

Revision 3.3
------------

Revision 3.3 is a new layout of revision 3.2, pin for pin the same chip, with one change. A swap that waits for a
burst's end now lands in the cycle after the burst's last cycle, as on 3.0, also when a ``trig`` edge taken in
that cycle starts the next burst. On 3.1 and 3.2 the register through which the swap decision sees the burst,
``burst_hold``, still showed the ended burst in that cycle and the new start in the next, so the swap waited
through the next burst, and through every burst whose edge came in the cycle after the one before. The register
now loads the value that the burst state takes at the same edge, so without an interlock it equals that state.
The decision still sees the burst through this one register, so an interlock in mid-cycle still cannot lose or
split a swap. The interface states the behaviour ("Commands", ``SWAP``), and the run record "Revision 3.3: a
pending swap at a burst's end" gives the cause and the run. The bench's ``swap_trig`` and ``swap_burst`` tests
check a pending swap with the next burst started by a ``trig`` edge in the cycle after the burst, in the cycle
after that, and by a ``BURST``, and ``make bench-3-2-negative`` shows them failing on 3.2's RTL.

``ID`` still reads ``0x42480004``, so software cannot tell 3.3 from 3.2, 3.1 or 3.0 by the register.

Revision 3.3 is SIGNOFF OPEN with only the 'tool:' routing row open, as every earlier release, and every own
check of the run passed, the stricter antenna reading of the stream, the reset-race check and both gate-level
sweeps included. The stages ran in one ``make build/flow/6_final.gds`` of a clean checkout of commit ``3fe9f3e``
into an empty folder. The checkout then moved to commit ``ef83407``, which adds the swap tests and their failing
case and changes no stage input, and one ``make signoff SIGNOFF_FLAGS=--record`` in the same folder found every
stage up to date and ran the sign-off, the own checks and the stricter antenna reading. The figures come from that
build.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Target
     - 3.3
     - 3.2
   * - Setup, ``func`` and ``bist`` (ns)
     - +0.075 slow, +2.400 typical, +3.608 fast
     - +0.122, +2.380, +3.630
   * - Setup, ``shift`` (ns)
     - +11.310, +14.598, +16.189
     - +11.476, +14.756, +16.331
   * - Hold, ``func`` and ``bist`` (ns)
     - +0.282, +0.149, +0.075
     - +0.209, +0.131, +0.079
   * - Hold, ``shift`` (ns)
     - +0.121, +0.086, +0.050
     - +0.095, +0.074, +0.050
   * - Electrical
     - 28 of 28 items, no pin over
     - 28 of 28
   * - Clock slew; port skew
     - 96 ps; 0.188 ns in ``func``, 0.370 ns in ``shift``
     - 68 ps; 0.223 ns, 0.315 ns
   * - Channel outputs (slow corner)
     - latest 8.696 ns, spread 0.498 ns
     - latest 8.788 ns, spread 0.601 ns
   * - Interlock, routed timing
     - latest channel 13.269 ns
     - 12.800 ns
   * - Frame end, hold slack at 20 ns
     - +21.803 ns at the fast corner; no path in ``shift``
     - +21.409 ns
   * - Reset race, margin of ``macro_run`` over the macro port registers
     - +1.478 ns slow, +0.865 ns typical, +0.539 ns fast
     - +1.670, +0.980, +0.606 ns
   * - Interlock sweep across the swap decision
     - 16 of 16 steps at each corner
     - 16 of 16 steps at each corner
   * - Reset sweep
     - 261 steps slow and 120 fast, all pass
     - 285 steps slow and 130 fast, all pass
   * - Power on the peak window (goal 74.32 mW)
     - 72.37 mW
     - 72.31 mW
   * - Static IR drop on the peak window
     - VDD 0.250% (3.00 mV), VSS 0.184% (2.21 mV)
     - VDD 0.244% (2.93 mV), VSS 0.171% (2.05 mV)
   * - DRC, LVS, sign-off antenna
     - clean; clean with 264,388 instances, 60,235 nets and 82 ports; clean
     - clean; 264,386 instances, 59,979 nets, 82 ports; clean
   * - Utilization (own check)
     - 53.15%
     - 53.07%
   * - Scan chains
     - 1,942, 1,933, 1,941 and 1,935 flip-flops; 1 lockup; 281,933 um of links, longest 978.5 um from the
       ``spi_cs_n`` scan-input pad; pad registers' links at most 29.1 um
     - 1,937, 1,938, 1,940 and 1,936; 1 lockup; 289,340 um, 1,112.8 um from the ``spi_cs_n`` pad; 30.5 um
   * - Bench; mutants; coverage
     - 16 of 16 items in 12 runs, the swap tests included; 96.7% and control 90.0% (75.0% by the own bench
       alone); lines 99.69%, branches 99.03%
     - 16 of 16; 96.7% and 90.0% (75.0%); 99.69%, 99.03%
   * - Equivalence
     - final netlist to RTL: 7,751 of 7,751 registers; RTL comparison 7,792 of 7,843 proved, the rest on 64
       random runs of 20,000 cycles
     - 7,751 of 7,751; 7,793 of 7,843
   * - Own IR and current density at 1.25 times the peak window
     - VDD 0.31%, VSS 0.23%; worst 27.8%
     - 0.30% and 0.22%; 22.7%
   * - Stricter antenna reading
     - no marker in 31 rule categories
     - no marker in 31 rule categories
   * - Final netlist runs; scan capture with delays
     - 18 of 18 at both corners, the sweeps included; 31,004 bits and 1,368 gate outputs equal at each corner
     - 18 of 18 at both corners, the sweeps included; 31,004 bits and 1,368 gate outputs equal at each corner

Open at revision 3.3
~~~~~~~~~~~~~~~~~~~~

- ``ID`` reads ``0x42480004`` as on 3.0 to 3.2, because no change of it was asked for, so software cannot tell the
  four layouts apart.
- The build is two calls: the stages ran at ``3fe9f3e``, and the sign-off and own checks at ``ef83407``, which
  changes no stage input.
- A swap pending at a burst's end with the next burst started in the cycle after it is tested by the bench on the
  RTL and by the sign-off's simulations of the synthesized and final netlists. No final-netlist run with extracted
  delays has that case: the ``swap`` run of ``make final-sim`` leaves a long gap between its bursts, and the
  interlock sweep ends the burst by the interlock, not by its count.
- ``make timing-report`` fails on 3.3's build, so the timing page still shows 3.2's build. The sign-off's path
  report lists the five worst paths of each path group, and the worst ``func`` recovery item at the slow corner
  (``rst_n`` to ``u_rst_sync.stage2_reg``, +0.839 ns) is sixth in its group, so the page's comparison of the
  items with the listed paths fails.
- The swap tests check which set each later burst runs on and ``SWAP_PENDING`` during it, not the cycle of the
  swap, which the interface does not give. A ``BURST`` taken in ``E + 2`` or ``E + 3`` is not tested. The
  conflicts table has no row for a pending swap that meets a start in ``E + 1`` to ``E + 3``, where the outcome
  follows from the ``SWAP`` row alone, and its row "``SWAP`` while no burst runs" does not say which set a burst
  gets whose ``trig`` edge comes within the 4 cycles that it allows.
- ``macro_run`` samples the asynchronous fall of the reset with one register. The reset-race check and the sweeps
  time the race at the slow, typical and fast corners, but no figure bounds how long ``macro_run`` may stay
  undecided when the fall meets its clock edge, and the reset-race margin leaves out clock uncertainty. The
  margin also takes no credit for the reset path that both sides share, which makes it about 0.3 ns pessimistic.
- The reset-race check's failing case asks for a margin of 1,000 ns on the global placement, where the reset net
  is not yet buffered. It shows the check failing, not a real race.
- The duplicates tool reports 105 pairs on the whole tree (``duplicates`` at commit ``d425674``). Against 3.2
  (``duplicates --change --base 5b1543a``) it pairs two places with a new side. The swap test times its ``BURST``
  write as the ``BURST`` sweeps do, and the block of 3.2's failing case repeats the shape of 3.0's, with its own
  texts. Both failing cases share the recipes that write a release's patch, its RTL and the bench run.
- The scan-input link of chain 2 from the ``spi_cs_n`` pad is 978.5 um long. The floorplan check sets no limit on
  it, and shift timing met with +11.310 ns.
- The own current density rose to 27.8% (3.2: 22.7%), on a Metal1 rail in a BIST scenario, against a limit of 70%.
- Of "Open at revision 3.2" below, the items unchanged from 3.1 and 3.0 stand, the own proof of 3.0's RTL against
  2.1 among them.

Revision 3.2
------------

Revision 3.2 is a new layout of revision 3.1, pin for pin the same chip, with one change. ``macro_run``, the
register through which the macro port registers take the core reset, now samples the reset synchronizer's second
stage directly, ahead of the test mux and the reset tree. On 3.1 it sampled the reset at the end of the tree, so
the registers that the tree clears could change the access registers' inputs before ``macro_run`` saw the reset,
and a reset at the edge that loads a host write could write a partly cleared word. Now every macro port register
loads values from before the reset at the last edge where ``macro_run`` reads 1, so a reset lets a macro write
finish whole or drops it whole. The run record "Revision 3.2: macro_run ahead of the reset tree" gives the cause
and the run. ``make check-reset-race`` now times the race with the clear arcs on.

``ID`` still reads ``0x42480004``, so software cannot tell 3.2 from 3.1 or 3.0 by the register.

Revision 3.2 is SIGNOFF OPEN with only the 'tool:' routing row open, as every earlier release, and every own
check of the run passed, the stricter antenna reading of the stream, the reset-race check and both gate-level
sweeps included. The stages ran in one ``make signoff SIGNOFF_FLAGS=--record`` of a clean checkout of commit
``1d0b2d9`` into an empty folder. That call's sign-off failed its crossing check, whose configuration still named the SPI reset
crossing's source by a net that now carries ``rst_early_n``. After the entry was changed to name the register
(commit ``8153ebe``, no stage input), a second call in the same folder found every stage up to date and ran the
sign-off, the own checks and the stricter antenna reading. The figures come from that second call.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Target
     - 3.2
     - 3.1
   * - Setup, ``func`` and ``bist`` (ns)
     - +0.122 slow, +2.380 typical, +3.630 fast
     - +0.123, +2.399, +3.612
   * - Setup, ``shift`` (ns)
     - +11.476, +14.756, +16.331
     - +11.089, +14.485, +16.139
   * - Hold, ``func`` and ``bist`` (ns)
     - +0.209, +0.131, +0.079
     - +0.317, +0.195, +0.090
   * - Hold, ``shift`` (ns)
     - +0.095, +0.074, +0.050
     - +0.095, +0.072, +0.052
   * - Electrical
     - 28 of 28 items, no pin over
     - 28 of 28
   * - Clock slew; port skew
     - 68 ps; 0.223 ns in ``func``, 0.315 ns in ``shift``
     - 137 ps; 0.174 ns, 0.258 ns
   * - Channel outputs (slow corner)
     - latest 8.788 ns, spread 0.601 ns
     - latest 8.647 ns, spread 0.474 ns
   * - Interlock, routed timing
     - latest channel 12.800 ns
     - 12.652 ns
   * - Frame end, hold slack at 20 ns
     - +21.409 ns at the fast corner; no path in ``shift``
     - +21.511 ns
   * - Reset race, margin of ``macro_run`` over the macro port registers
     - +1.670 ns slow, +0.980 ns typical, +0.606 ns fast
     - -1.203, -0.809, -0.575 ns (the check run on 3.1's database afterwards)
   * - Reset sweep
     - 285 steps slow and 130 fast, all pass
     - 6 of 8 targeted steps slow and 7 of 88 fast fail
   * - Power on the peak window (goal 74.32 mW)
     - 72.31 mW
     - 72.40 mW
   * - Static IR drop on the peak window
     - VDD 0.244% (2.93 mV), VSS 0.171% (2.05 mV)
     - VDD 0.240% (2.88 mV), VSS 0.163% (1.95 mV)
   * - DRC, LVS, sign-off antenna
     - clean; clean with 264,386 instances, 59,979 nets and 82 ports; clean
     - clean; 264,194 instances, 60,101 nets, 82 ports; clean
   * - Utilization (own check)
     - 53.07%
     - 53.11%
   * - Scan chains
     - 1,937, 1,938, 1,940 and 1,936 flip-flops; 1 lockup; 289,340 um of links, longest 1,112.8 um from the
       ``spi_cs_n`` scan-input pad; pad registers' links at most 30.5 um
     - 1,936, 1,940, 1,938 and 1,937; 1 lockup; 280,454 um, 765.8 um from a scan-input pad; 34.8 um
   * - Bench; mutants; coverage
     - 16 of 16 items in 12 runs; 96.7% and control 90.0% (75.0% by the own bench alone); lines 99.69%,
       branches 99.03%
     - 16 of 16; 96.7% and 80.0% (75.0%); 99.69%, 99.03%
   * - Equivalence
     - final netlist to RTL: 7,751 of 7,751 registers; RTL comparison 7,793 of 7,843 proved, the rest on 20,000
       random cycles
     - 7,751 of 7,751; 7,797 of 7,843
   * - Own IR and current density at 1.25 times the peak window
     - VDD 0.30%, VSS 0.22%; worst 22.7%
     - 0.30% and 0.21%; 33.2%
   * - Stricter antenna reading
     - no marker in 31 rule categories
     - no marker in 31 rule categories
   * - Final netlist runs; scan capture with delays
     - 18 of 18 at both corners, the sweeps included; 31,004 bits and 1,368 gate outputs equal at each corner
     - 14 of 14 in the run, the sweeps afterwards; 31,004 bits and 1,368 gate outputs

Open at revision 3.2
~~~~~~~~~~~~~~~~~~~~

- ``ID`` reads ``0x42480004`` as on 3.0 and 3.1, because no change of it was asked for, so software cannot tell
  the three layouts apart.
- ``macro_run`` samples the asynchronous fall of the reset with one register. The reset-race check and the sweeps
  time the race at the slow, typical and fast corners, but no figure bounds how long ``macro_run`` may stay
  undecided when the fall meets its clock edge, and the reset-race margin leaves out clock uncertainty. The
  margin also takes no credit for the reset path that both sides share, which makes it about 0.3 ns pessimistic.
- The build is two calls: the sign-off and own checks ran at ``8153ebe`` on the stages of ``1d0b2d9``.
- The reset-race check's failing case asks for a margin of 1,000 ns on the global placement, where the reset net
  is not yet buffered. It shows the check failing, not a real race. The check's result on 3.1's database, which
  fails at every corner, comes from a run outside ``make``.
- The duplicates tool reports 105 pairs on the whole tree (``duplicates`` at commit ``8153ebe``). Against 3.1
  (``duplicates --change --base f29751d``) it pairs one place with a new side: the reset-race check repeats the
  frame-end check's session loop. A shared procedure of the layout checks would serve both, and waits so that
  the frame-end check stays as the sign-off run used it.
- The scan-input link of chain 2 from the ``spi_cs_n`` pad is 1,112.8 um long (3.1: 765.8 um at most). The
  floorplan check sets no limit on it, and shift timing met with +11.476 ns.
- Of "Open at revision 3.1" below, the reset sweep, the clock slew and the bench figures that predate the BIST
  fault bench no longer apply. The own proof of 3.0's RTL against 2.1 still runs only at ``743087a``, and the
  items unchanged from 3.0 stand.

Revision 3.1
------------

Revision 3.1 is a new layout of release 3.0, pin for pin the same chip, with four repairs. Three change the RTL,
so the layout is a new run from synthesis and not a change on 3.0's database. The `interface <interface.rst>`_
states the behaviour, and the run record "Revision 3.1: a burst's carrier held, clears taken at clock edges, the
frame end timed" gives the causes.

- A burst keeps the ``CARRIER`` and ``BURST_LEN`` with which it started. On 3.0 a ``CARRIER`` of 0 written during
  a burst left it running for good, and any other write, also in the cycle of a ``trig`` edge, changed its
  length and pattern.
- The swap decision sees the burst state through one register, so an interlock that falls in mid-cycle can no
  longer clear ``SWAP_PENDING`` without the swap, or swap some sides and not others. A swap that waits for a
  burst's end lands a cycle later than on 3.0, and only after the next burst when a ``trig`` edge taken in the
  cycle after the burst's last cycle starts that burst (revision 3.3 mends this). A refused ``BURST`` or
  ``FAULT_CLEAR`` sets ``REJECT`` a cycle after the write, from its command register.
- The registers that drive the macro pins take the core reset only at a clock edge, and the macro enables are
  gated with it. A macro input no longer changes within a cycle, but a reset at the edge that loads a host write
  can still write a partly cleared word, which the reset sweep shows (see "Open at revision 3.1").
- The path from the rise of ``spi_cs_n`` to the request registers of the frame's last word is timed with the
  clear arcs on (``make check-frame-end``), at the new minimum of 20 ns from the last rising edge of ``spi_sck``.

``ID`` still reads ``0x42480004``, so software cannot tell 3.1 from 3.0 by the register.

Revision 3.1 is SIGNOFF OPEN with only the 'tool:' routing row open, as every earlier release, and every own check
of the run passed, the stricter antenna reading of the stream included. The reset sweep, run after it, fails. Its figures come from one ``make signoff
SIGNOFF_FLAGS=--record`` of a clean checkout into an empty folder, in one call of 238 min. The flow ran at commit
``53a35d8``, and the checkout moved to ``8a934df``, which changes no stage input, before the sign-off and the own
checks.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Target
     - 3.1
     - 3.0, release build
   * - Setup, ``func`` and ``bist`` (ns)
     - +0.123 slow, +2.399 typical, +3.612 fast
     - +0.140, +2.641, +3.757
   * - Setup, ``shift`` (ns)
     - +11.089, +14.485, +16.139
     - +11.030, +14.453, +16.145
   * - Hold, ``func`` and ``bist`` (ns)
     - +0.317, +0.195, +0.090
     - +0.330, +0.185, +0.091
   * - Hold, ``shift`` (ns)
     - +0.095, +0.072, +0.052
     - +0.157, +0.100, +0.032
   * - Electrical
     - 28 of 28 items, no pin over
     - 28 of 28
   * - Clock slew; port skew
     - 137 ps; 0.174 ns in ``func``, 0.258 ns in ``shift``
     - 65 ps; 0.171 ns, 0.392 ns
   * - Channel outputs (slow corner)
     - latest 8.647 ns, spread 0.474 ns
     - latest 8.624 ns, spread 0.540 ns
   * - Interlock, routed timing
     - latest channel 12.652 ns
     - 13.101 ns
   * - Frame end, hold slack at 20 ns
     - +21.511 ns at the fast corner; no path in ``shift``
     - not checked
   * - Power on the peak window (goal 74.32 mW)
     - 72.40 mW
     - 72.26 mW
   * - Static IR drop on the peak window
     - VDD 0.240% (2.88 mV), VSS 0.163% (1.95 mV)
     - VDD 0.241% (2.90 mV), VSS 0.202% (2.42 mV)
   * - Own IR and current density at 1.25 times the peak window
     - VDD 0.30%, VSS 0.21%; worst 33.2%
     - 0.30% and 0.26%; 31.8%
   * - Stricter antenna reading
     - no marker in 31 rule categories
     - no marker
   * - Final netlist runs; scan capture with delays
     - 14 of 14 at both corners; 31,004 bits and 1,368 gate outputs equal at each corner
     - 14 of 14; 30,888 bits and 1,368 gate outputs
   * - DRC, LVS, sign-off antenna
     - clean; clean with 264,194 instances, 60,101 nets and 82 ports; clean
     - clean; 263,598 instances, 59,811 nets, 82 ports; clean
   * - Utilization (own check)
     - 53.11%
     - 53.11%
   * - Scan chains
     - 1,936, 1,940, 1,938 and 1,937 flip-flops; 1 lockup; 280,454 um of links, longest 640.4 um from a latch and
       765.8 um from a scan-input pad; pad registers' links at most 34.8 um
     - 1,933, 1,933, 1,931 and 1,925; 1 lockup; 283,094 um, 887.1 um and 976.8 um; 31.0 um
   * - Bench; mutants; coverage
     - 16 of 16 items in 12 runs; 96.7% and control 80.0% (75.0% by the own bench alone); lines 99.69%,
       branches 99.03%
     - 16 of 16; 96.7% and 85.0% (80.0%); 99.68%, 99.02%
   * - Equivalence
     - final netlist to RTL: 7,751 of 7,751 registers; RTL comparison 7,797 of 7,843 proved, the rest on 20,000
       random cycles
     - 7,722 of 7,722; 7,763 of 7,814

The clock slew is the one figure that moved far. Its worst pin hangs on a buffer of the tree stage for stray
registers, which drives three side-stage registers 840 um apart. Shift hold at the slow corner is 62 ps lower, on a
scan link between two channel slices. The control mutants drop to 75.0% by the own bench because the new draw
picked ``bist_write_pin`` of bank 6 inverted, which the fault-free BIST of the bench cannot see. The extra bench
``bist_fault_tb``, added after the build, gives the macro model a coupling fault and catches it and mutant 100. A
mutant check with it (``signoff run signoff/bhangradrum.toml --only lock,design,bench,mutants`` at commit
``5757365``) gave control 90% (18 of 20), and still 75.0% by the own bench alone, which is what a release counts.

Open at revision 3.1
~~~~~~~~~~~~~~~~~~~~

- The reset sweep fails on 3.1, so the third repair is incomplete. At the edge that loads a host write, the access
  registers' data and address inputs still come from registers that the core reset clears at once
  (``u_spi.wdata_q``, the host request). ``access_data[10]`` to ``[13]`` and ``access_address[7]`` see the reset up
  to 99 ps (fast corner) or 17 ps (slow corner) before ``macro_run``, which then stays 1 through that edge while
  they load cleared bits, and the macro writes them at the next edge. The sweep wrote partly cleared words at 7 of
  88 steps at the fast corner and at 6 of 8 targeted steps in a 17 ps window at the slow corner, where the first
  run on a 25 ps grid (160 steps) had stepped over the window. The timer agrees: 1.30 ns from the reset tree's
  root to ``access_data[12]`` through ``wdata_q[12]``'s clear against 1.46 ns to ``macro_run`` at the slow corner.
  A later layout must take ``macro_run`` from the reset synchronizer ahead of the reset tree, or clear the access
  registers' data sources only at a clock edge as well, and time the race with the clear arcs on.
- ``ID`` reads ``0x42480004`` as on 3.0, because no change of it was asked for, so software cannot tell the two
  layouts apart.
- The flow ran at ``53a35d8`` and the sign-off and own checks at ``8a934df``. The bench, mutant and coverage
  figures of the run therefore predate the BIST fault bench (``5757365``) and the gate-level sweeps, which ran
  after it on the same final database.
- The clock slew rose from 65 ps to 137 ps against 150 ps, on a stray-register buffer of the tree stage that
  drives three registers 840 um apart.
- The own proof of 3.0's RTL against 2.1 (``make rtl-equiv``) holds for commit ``743087a`` and runs there. It left
  CI, because 3.1 changes the proved modules.
- Unchanged from 3.0: the 'tool:' routing row, the stricter antenna reading after the stream, the gating of review
  row F9, the ``BURST`` at cycle ``E`` and the in-cycle ``ilock_n`` races of a command on the RTL alone, the
  capture reference that shares synthesis and the stitch, ``make final-sim-rtl`` in Icarus, ``make check-power``
  before the sign-off, the failing cases that need builds of 1.0, 2.0 or 2.1, the mutant survivors 11, 93 and
  101 without a test, and the model's long run.
- The duplicates tool reports 104 pairs on the whole tree (``duplicates --most 200 --seconds 300`` at commit
  ``68ff8a4``). Against 3.0 (``duplicates --change --base v3.0``) it pairs 19 places with a new side: register
  blocks and port lists of the RTL and the benches, which the tool marks as shape alone, the carrier tests' trial
  steps, which write out each trial's checks so that a failing line names its trial, the sweep bench's watchers
  of the six macro inputs, one block a pin with its own probe define, and the patch generators of 2.1's and
  3.0's RTL.

Release 3.0
-----------

Release 3.0 is a full mask set, pin for pin the chip of revision 2.1. It takes revision 2.1's missed-trigger flag
into the RTL as an ordinary register in a scan chain, rejects a ``BURST`` in every cycle of a burst, reads ``ID``
``0x42480004``, and stitches the scan chains along the placement (the `plan <plan.rst>`_, section "Release 3.0").

Release 3.0 is SIGNOFF OPEN with only the 'tool:' routing row open, as every earlier release, and every own check
passes, the stricter antenna reading of the stream included. The figures below come from its release build (run
record "Release 3.0: the release build"): one ``make signoff SIGNOFF_FLAGS=--record`` of a clean checkout of
commit ``743087a``, tag ``v3.0``, into an empty folder, in one call of 195 min. The RTL is frozen at ``6d06ba9``.
The first build of 3.0 (commit ``e4b09ce``, run record "Release 3.0: the flag in the RTL, BURST rejected in
every burst cycle, chains stitched by placement") failed the stricter antenna reading on one
net; ``743087a`` holds the routed stages' antenna repair 5% under the cumulative rule (plan, section "Antenna
margin"), and the release build started again from empty with it. 2.1's figures are those of its release
build, given in full under "Revision 2.1" below.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Target
     - 3.0, release build
     - 2.1, release build
   * - Setup, ``func`` and ``bist`` (ns)
     - +0.140 slow, +2.641 typical, +3.757 fast
     - +0.147, +2.362, +3.588
   * - Setup, ``shift`` (ns)
     - +11.030, +14.453, +16.145
     - +11.307, +14.653, +16.277
   * - Hold, ``func`` and ``bist`` (ns)
     - +0.330, +0.185, +0.091
     - +0.244, +0.156, +0.069
   * - Hold, ``shift`` (ns)
     - +0.157, +0.100, +0.032
     - +0.244, +0.129, +0.051
   * - Electrical
     - 28 of 28 items, no pin over
     - 28 of 28
   * - Clock slew; port skew
     - 65 ps; 0.171 ns in ``func``, 0.392 ns in ``shift`` (limit 1.2 ns)
     - 110 ps; 0.202 ns, 0.317 ns
   * - Channel outputs (slow corner)
     - latest 8.624 ns, spread 0.540 ns
     - latest 8.568 ns, spread 0.454 ns
   * - Interlock, routed timing
     - latest channel 13.101 ns
     - 13.032 ns
   * - Power on the peak window (goal 74.32 mW)
     - 72.26 mW
     - 72.86 mW
   * - Static IR drop on the peak window
     - VDD 0.241% (2.90 mV), VSS 0.202% (2.42 mV)
     - VDD 0.223% (2.68 mV), VSS 0.202% (2.43 mV)
   * - Own IR and current density at 1.25 times the peak window
     - VDD 0.30%, VSS 0.26%; worst 31.8%
     - 0.28% and 0.25%; 23.6%
   * - DRC, LVS, sign-off antenna
     - clean; clean with 263,598 instances, 59,811 nets and 82 ports; clean
     - clean; 263,557 instances, 60,341 nets, 82 ports; clean
   * - Stricter antenna reading
     - no marker in 31 rule categories (first build: 8 markers on ``fanout1975/A``)
     - no marker
   * - Utilization (own check)
     - 53.11%
     - 53.28%
   * - Scan chains
     - 1,933, 1,933, 1,931 and 1,925 flip-flops; 1 lockup; 283,094 um of links, longest 887.1 um from a flip-flop;
       pad registers' links at most 31.0 um; no link buffer
     - 1,931, 1,930, 1,930 and 1,930 (2.0's chains); 342 lockups; 372,731 um, longest 2,208.1 um; 62 link buffers
   * - Spare cells
     - 49 groups, all free, every point within 338.33 um
     - 11 in use, 528 free
   * - Final netlist runs; scan capture with delays
     - 14 of 14 at both corners; 30,888 bits and 1,368 gate outputs equal at each corner
     - 12 of 12; capture on the stitched netlist only
   * - Bench; mutants; coverage
     - 16 of 16 items in 12 runs; 96.7% and control 85.0% (80.0% by the own bench alone); lines 99.68%, branches
       99.02%
     - 16 of 16; 96.7% and 80.0%; 99.68%, 99.02%
   * - Equivalence
     - final netlist to RTL: 7,722 of 7,722 registers; RTL comparison 7,763 of 7,814 proved, the rest on 20,000
       random cycles; own proof of 3.0's RTL against 2.1's, 0 of 5 checks failed
     - 7,762 of 7,814 proved

The figures that are worse than 2.1's have these causes. Setup in ``func`` at the slow corner is 7 ps lower, on a
register-file path to the sequencer of 19 stages, after a new placement. Shift hold is set by the links between
clock branches that lost their lockup latches: the worst joins the sequencer's free flip-flops to a register
behind a gate of the register file, clocked 0.39 ns later, and the routed repair leaves it at +0.032 ns. The
channel spread grew by 0.086 ns because each channel register now drives its scan link of up to 31 um itself,
where 2.0 gave 62 of them a buffer. Port skew in ``shift`` counts every scan flip-flop and grew with the new
placement. VDD's drop grew by 0.22 mV at a clock buffer in the middle of the core, and the
worst current density at 1.25 times the peak window (31.8% of the limit, against 23.6%) lies on the Metal1 rail
beside the same cluster of clock buffers, at (1536.0, 1289.0) um, where 2.1's worst was a rail in the BIST
scenario. Shift setup at the slow corner
is 0.277 ns lower on the interlock path to chain 3's scan-output pad, which 3.0 does not change.

Power is 0.60 mW below 2.1's on the same window (0.8% less), within the goal of 74.32 mW: the clock network takes
22.10 mW, the pads 23.52 mW and the macros 4.80 mW.

What changed for the board and the test program is in the `integration notes <integration.rst>`_, "Release 3.0":
the ``ID``, the ``BURST`` outcome and the scan chains.

Open at release 3.0
~~~~~~~~~~~~~~~~~~~

- The stricter antenna reading stays a check after the stream. The first build's stream showed one net,
  ``fanout1975/A``, at 200.06 against the rule of 200, which OpenROAD read as 199.34: the kit's deck counts the
  gate's own Metal1 pin, OpenROAD does not, and ``repair_antennas -ratio_margin`` lowers only partial ratios, so
  the 10% margin tried on 2.0's routed databases found nothing. The routed stages now repair against the
  cumulative rule lowered by 5%, and the final stage reports the nets within that margin (none on the release
  build). The margin rests on the three nets marked so far, all within 1% of the rule; a net whose deck ratio
  exceeds OpenROAD's by more than 5% would show only in the reading.
- The routing check counts the 78 signal ports on the kit's bond pads (TopMetal2) as nets above Metal5. Its
  'tool:' row stays in ``signoff/pending``; signoff 1.6d gave the same on 2.0's final database again, and the own
  floorplan check stands in, finding signal wiring only up to Metal5.
- Registers that hold for most of the peak window but are clocked in every cycle (review row F9) take about 9 mW
  by estimate. Their gating waits for a later release, with 3.0's bench locked first.
- A ``BURST`` at cycle ``E`` of a burst is run on the RTL alone; the final-netlist test writes at ``F - 4``,
  ``F - 3``, ``F - 2`` and ``E + 1`` (review row H7). The ``ilock_n`` race is run at whole-cycle offsets on the
  RTL, and a ``BURST`` in the cycle in which ``ilock_n`` is taken is not tested (rows G5 and H4).
- The final-netlist capture compares with the stitched netlist, which shares synthesis and the stitch with the
  netlist under test, and four patterns leave 171 of the 339 ``scan_en`` gates closed in every capture. The reset
  term of the gate enables in capture is covered on the stitched netlist only.
- The RTL equivalence with 2.1 compares code that the declared differences make equal, so its guarantee rests on
  the rule that the declared patch touches only the ``ID`` and ``BURST`` lines, and on the files check.
- ``make final-sim-rtl`` fails ``interlock`` and ``swap`` on the RTL of 2.0, 2.1 and 3.0 alike, a fault of the
  Icarus run of the RTL (a register loads the bus in place of its reset value), not of the netlist runs.
- The failing cases of the final-netlist ``testmode-interlock`` and ``trig-missed`` runs and of the spare check
  with spares in use need builds of 1.0, 2.0 or 2.1 and have no make target on main.
- The own test-mode proof of revision 1.1's interlock gates runs only from the tags; in 3.0 the gates are covered
  by the sign-off's gate-level runs, timing and the final-netlist test.
- ``make check-power`` run before the sign-off's report exists estimates the power, and OpenROAD's
  ``write_pg_spice`` then stops with ``map::at`` and leaves a network without sources, which a later run in the
  same folder would reuse.
- Survivors: mutants 11, 93, 98 and 101 (``spi_slave`` ``valid_q`` never reset, a ``sequencer`` ``init_hold`` bit,
  ``bank`` ``bist_read`` inverted, ``phasor_valid`` never reset) change nothing that a test at the pins can see
  within the specification and have no test.
- The reference model's long run on random matrices fails as a listed miss.

Repeated code
~~~~~~~~~~~~~

The duplicates tool (``duplicates --most 200 --seconds 300`` on the tree of commit ``d7808bb``) reports 99 pairs
of places that share six or more lines, against 224 on revision 2.1. The 19 copied reference files of the RTL
equivalence, the scan-link stage and revision 2.1's ``eco/`` folder are gone, the routed repair drops changed
wires in one place, and the buffer insertion of the tree, placement and routed repair is one procedure of
``flow/settings.tcl``. Every pair that remains is listed below with the reason that it stays.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Pairs
     - Reason
   * - D3, D4, D7, D8, D10 to D12, D15, D16, D20 to D22, D24 to D27, D31, D36 to D38, D45, D47, D55 to D57,
       D61 to D65, D67, D68, D70 to D78, D80, D84, D86, D88 to D93, D95 to D99 (``rtl/``)
     - The RTL is written one statement a line, so port lists, register blocks with reset and load, pipeline
       stages and instance port maps take the same shape in many modules. Each block serves its own registers;
       a shared module would add ports without saving logic.
   * - D1 (``tb/bhangradrum_tb.sv`` with itself)
     - The bench's runs write out each case's checks, so that a failing line names its case and cycle.
   * - D6, D9, D13, D23, D32, D33, D39, D40, D48, D58, D59 (benches)
     - Pin declarations, clock generation and SPI tasks of benches that the sign-off and the own checks compile
       on their own, each with a different top and cell set.
   * - D46, D66, D69, D79, D83, D85, D87, D94 (RTL against a bench)
     - Declarations and assignments of the same shape in the RTL and a bench, which the tool marks as
       boilerplate or shape alone.
   * - D42, D53 (cell models)
     - The proof and the shift simulation keep their own cell sets, and ``mux2_1`` and ``mux2_2`` need a module
       each.
   * - D2 (``Makefile``), D5 (``mk/enable_activity_units.mk``)
     - Stage rules that name the files their keys hash, and negative cases with different inputs and expected
       lines.
   * - D14, D41, D82
     - Mirror-image joins of the south and west keep-out, and readers and result lines of different logs.
   * - D17 (``checks/scan_capture.py`` and ``checks/scan_capture_final.py``)
     - The two capture tests parse their simulations alike. They could share a module; the final-netlist test
       was written last and reuses the final-netlist simulation's machinery instead.
   * - D18 (``flow/handoff_pads.tcl`` and ``flow/scan_trace.tcl``)
     - The pinout table's chain tracer predates the shared tracer of the stitch and the floorplan check, and
       could source it. It is left for the next change of the hand-off scripts.
   * - D19 (``flow/scan_stitch.tcl`` and ``tests/cases/scan_chain_faults.tcl``), D60
     - The fault script cannot source the stitch, which runs when sourced, so it carries its own pin move.
   * - D28, D34, D50, D52, D81 (grid checks)
     - The own grid checks read the same OpenROAD logs and classify the same items. They could be merged into one
       module and are not.
   * - D29, D51 (``checks/enable_activity.py``)
     - Small report and run helpers with different prefixes, and cell models read from different corners.
   * - D30, D35, D43 (checks against the flow)
     - The floorplan and utilization checks derive the scan outputs, the database and the area themselves, so
       that they do not rest on the code that they check.
   * - D44, D49, D54
     - The opening tool commands of a stage or a corner runner, and the model's own test inputs.


Revision 2.1
------------

Revision 2.1 (tag ``v2.1``) is a metal-only change on the routed database of release 2.0. It adds a sticky
``TRIG_MISSED`` flag in ``STATUS`` bit 10 and sets ``ID`` to ``0x42480003`` (the `interface <interface.rst>`_),
and it cures the one net that the stricter antenna reading marked on 2.0's stream. It is built from 11 of the spare
cells alone, rewired, with every base layer as 2.0 has it. The change is ``eco/eco.tcl`` of that tag on 2.0's
final database, and its RTL and bench changes are the patches in the tag's ``eco/`` (the plan, section "Revision
2.1").

Revision 2.1 is **not signed off**: its verdict is **SIGNOFF OPEN**, 29 checks passed, with only the 'tool:'
routing row open, as for 2.0. Every figure below comes from one build folder that started empty. ``make signoff``
of ``0a0c5bb`` (tag ``v2.0``) built release 2.0 there, and ``make signoff SIGNOFF_FLAGS=--record`` of
``d68852e`` found 2.0 up to date, applied the revision and signed off both names. After a fix of the revision's
script (commit ``98b6606``, the tie cell of "Frozen figures" in the run record), ``make eco`` and the revision's
sign-off, own checks and stricter antenna reading ran again in that folder (run record "Revision 2.1: a
metal-only change from the spare cells"). The tag ``v2.1`` is on commit ``3f90a24``, which changes only
documents after ``98b6606``.

Targets of revision 2.1
~~~~~~~~~~~~~~~~~~~~~~~

"sign-off" is the release build's ``signoff run signoff/bhangradrum_eco.toml --record``, and the other rows name
the own check, run in the same build. The ``make`` targets named here are those of the tag ``v2.1``.

.. list-table::
   :header-rows: 1
   :widths: 28 20 34 18

   * - Target
     - Specification
     - Measured on revision 2.1
     - Run
   * - Setup, ``func`` and ``bist``
     - 10 ns, slack >= 0 at every corner
     - +0.147 ns slow, +2.362 ns typical, +3.588 ns fast
     - sign-off
   * - Setup, ``shift``
     - slack >= 0
     - +11.307 ns slow, +14.653 ns typical, +16.277 ns fast
     - sign-off
   * - Hold
     - slack >= 0
     - ``func`` and ``bist`` +0.244 ns slow, +0.156 ns typical, +0.069 ns fast; ``shift`` +0.244, +0.129 and
       +0.051 ns
     - sign-off
   * - Slew, capacitance, fanout
     - Liberty's and the SDC's limits
     - no pin over in any mode or corner (28 of 28 items)
     - sign-off
   * - Clocks
     - clock slew 150 ps, port skew 0.5 ns
     - clock slew 110 ps; port skew 0.202 ns at the slow corner
     - sign-off
   * - Frozen start (2.0's final database)
     - cells added, removed, moved and resized 0; nets rerouted at most 45
     - 0, 0, 0 and 0; 31 nets rerouted; ports, pins, outline, placement, base layers and clock tree unchanged
     - sign-off
   * - Masks
     - metal and via only
     - Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4 and Metal5 with their fill; no layer below Metal1 and no cell
       differs
     - own check (``make eco-masks``)
   * - Channel outputs
     - 12 ns from the clock pad, all 64 within 2 ns
     - latest 8.568 ns, spread 0.454 ns (slow corner), as in 2.0
     - own check (``make check-channel-spread``)
   * - Power on the peak window
     - at most 91.47 mW (goal of 2.0)
     - 72.86 mW (2.0: 72.85 mW)
     - sign-off
   * - Static IR drop on the peak window
     - 1.6% per rail
     - VDD 0.223% (2.68 mV), VSS 0.202% (2.43 mV)
     - sign-off
   * - Static IR drop at 1.25 times the peak window
     - 2% per rail
     - VDD 0.28%, VSS 0.25%
     - own check (``make check-ir``)
   * - Current density at 1.25 times the peak window
     - under 70% of ``DCCURRENTDENSITY``
     - worst 23.6% (a Metal1 rail, in the BIST scenario)
     - own check (``make check-current-density``)
   * - DRC, LVS, antenna
     - clean
     - DRC clean; LVS clean (263,557 instances, 60,341 nets, 82 ports); no antenna violation
     - sign-off
   * - Stricter antenna reading
     - no marker
     - no marker on 2.1's stream (16 on 2.0's, on the net that 2.1 splits)
     - ``make antenna-strict``, ``make eco-antenna-strict``
   * - Interlock, final netlist
     - 40 ns
     - latest channel 13.032 ns after ``ilock_n`` (slow corner); final netlist 12.179 ns, and in test mode the
       scan-output pads 7.763 ns
     - own check and ``make eco-final-sim``
   * - ``TRIG_MISSED`` and ``ID`` on the final netlist
     - every case of the interface
     - ``trig_missed`` passes on the synthesized and the final netlist from four start states; ``trig-missed``
       passes on the final netlist with extracted delays at the slow and fast corners
     - sign-off (gate simulation) and ``make eco-final-sim``
   * - Scan shift, four-state
     - every bit back; no control output unknown
     - 4 of 4 chains (the chains of 2.0); 69 of 69 outputs known
     - own simulations
   * - Utilization
     - 53% within 1 point on the final database
     - 53.28%
     - own check (``make check-layout``)
   * - Spare cells
     - every row point within 350 um of a group
     - 11 in use (groups 10, 14 and 23), 528 free, every point within 338.33 um of a group; the spare check without
       the spares in use 11 of 11
     - own check (``make eco-check-spare-cells``)
   * - Bench, mutants, coverage
     - all pass; mutant bars
     - 16 of 16 items (12 runs); mutants 96.7% (control 80%); lines 99.68%, branches 99.02%
     - sign-off
   * - Equivalence
     - the final netlist equals the patched RTL
     - with the synthesized patched RTL, every output and register; with the patched RTL, 7,762 of 7,814 registers
       proved and the rest by 64 random runs without a difference
     - sign-off

The rebuild of release 2.0 in the same folder, its first build from an empty folder, gave a final database byte
for byte that of the 2.0 release build and the same sign-off figures, and is again SIGNOFF OPEN with only the
'tool:' routing row (see "Release 2.0").

Open at revision 2.1
~~~~~~~~~~~~~~~~~~~~

These items were open at revision 2.1. Release 3.0 addresses the first eight, and the README lists what stays
open.

- A ``BURST`` written in cycle ``F - 2`` of a burst started by ``trig`` was dropped without setting ``REJECT``, a
  behaviour of 2.0 that 2.1 kept. Release 3.0 rejects a ``BURST`` from ``F - 2`` to ``E`` of every burst (the
  interface, "Bursts and commands").
- A ``trig`` edge in the cycle in which ``ilock_n`` falls could leave ``TRIG_MISSED`` either way (review row G5),
  and no test covered it. Release 3.0 states the outcome by cycle in the conflicts table, and its bench runs the
  race at each synchronized cycle.
- The flag's flip-flop was a spare outside the scan chains, and no scan pattern set for 2.1 exists (row G6). In
  release 3.0 it is the register file's ``trig_missed_q``, which the stitch puts in a chain.
- The sign-off's limit of 12 bench runs made the 2.1 bench patch drop the ``resets`` run with seed 8. Release 3.0's
  bench joins tests within a run and keeps it.
- The comment above the SPI armed flag said that its scan pins stay tied off, although the flip-flop is in a
  chain. Release 3.0's RTL corrects it.
- The stitch took each chain's runs nearest first from the scan input, and the stage ``5_6_links`` buffered 62 of
  the channel registers' scan links (up to 969 um). Release 3.0 stitches along the placement and has no link stage.
- Scan capture through the clock gates (row F5) was tested only on the stitched netlist. The plan of release 3.0
  runs it on the final netlist with the SRAM models and extracted delays.
- ``make gds-compare`` once reported different layouts on unchanged files. The only mechanism found that matches
  it is KLayout's ``LayoutDiff`` binding, which returns "different" on any failure inside the comparison, and
  release 3.0's script compares without it (the `layout checks <checks.rst>`_, "Stream comparison").
- The release build took two ``make`` calls: the revision's stages, sign-off and own checks ran again in the same
  folder after the tie-cell fix of ``98b6606``.
- The edit stage's ``edit.log`` was overwritten by a later ``make picture`` with the change's folder as
  ``FLOW_OUT``, which started the edit again and failed before writing a database. ``route.log`` repeats the
  edit's messages.

Release 2.0
-----------

Release 2.0 (tag ``v2.0``) has the function, the register map and the ``ID`` (``0x42480002``) of revision 1.1, whose
interlock gates, bench runs and chain trace are in its own sources. Release 2.0 puts 339 clock gates on the
registers that hold their value for most of the workload's peak window and removes their hold multiplexers, adds 49
groups of spare cells for later metal-only changes, sets the core again for 53% utilization (2,476.80 um, a die of
3,237 um), and judges power and the grid on the specification's peak window ("Release 2.0" in the `plan
<plan.rst>`_, and its review in the `design review <design_review.rst>`_, rows F1 to F9).

The release build is ``make signoff SIGNOFF_FLAGS=--record`` of commit ``e6fc1f8``. Its stages up to the repair on
the routed wires are those of the clean-checkout build of commit ``aca114c``, whose inputs it did not change, and
make ran only the new scan-link stage (``5_6_links``, which release 3.0 removes), the final database and the stream.
The sign-off's verdict is **SIGNOFF OPEN**, 28 checks passed, with only the 'tool:' routing row of 1.0 and 1.1 open
(run record "Release 2.0: clock gates, spare cells and the peak window"). The sign-off of ``aca114c``'s own database
(commit ``3bcf575``) was also SIGNOFF OPEN, but the own channel-spread check failed there at 2.043 ns, because
``ch_out[22]``'s register also drove a scan link to a bank register far away. The stage of ``e6fc1f8`` buffers such
links beside their registers, and the spread was 0.454 ns.

Power against revision 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~

Power on the peak window and over the whole workload run, revision 1.1's release build against release 2.0's
(sign-off at the typical corner; the whole-run figure of 2.0 from ``make power-whole-run`` on the same build):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - mW
     - Revision 1.1
     - Release 2.0
     - Change
   * - Peak window, total
     - 107.61
     - 72.85
     - -32.3%
   * - Clock network
     - 38.89
     - 22.71
     - -41.6%
   * - Sequential
     - 32.18
     - 13.57
     - -57.8%
   * - Combinational
     - 8.23
     - 8.25
     - +0.3%
   * - Macros
     - 4.80
     - 4.80
     - 0
   * - Pads
     - 23.52
     - 23.52
     - 0
   * - Whole run, total
     - 52.31
     - 30.16
     - -42.3%

Targets of release 2.0
~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 (tag ``v2.0``) is **not signed off**. Every figure in this table comes from its release build,
``make signoff SIGNOFF_FLAGS=--record`` of commit ``e6fc1f8`` (run record "Release 2.0: clock gates, spare cells
and the peak window"). "sign-off" is that build's ``signoff run signoff/bhangradrum.toml --record``, whose verdict
is **SIGNOFF OPEN**, 28 checks passed, with only the 'tool:' routing row open. The other rows name the own check,
run in the same ``make signoff``, and the equivalence to 1.1 ran in CI on ``e6fc1f8``.

.. list-table::
   :header-rows: 1
   :widths: 28 20 34 18

   * - Target
     - Specification
     - Measured on the release build
     - Run
   * - Setup, ``func`` and ``bist``
     - 10 ns, slack >= 0 at every corner
     - +0.147 ns slow, +2.362 ns typical, +3.588 ns fast
     - sign-off
   * - Setup, ``shift``
     - slack >= 0
     - +11.307 ns slow, +14.653 ns typical, +16.277 ns fast
     - sign-off
   * - Hold
     - slack >= 0
     - ``func`` and ``bist`` +0.244 ns slow, +0.156 ns typical, +0.069 ns fast; ``shift`` +0.244, +0.129 and
       +0.051 ns
     - sign-off
   * - Slew, capacitance, fanout
     - Liberty's and the SDC's limits
     - no pin over in any mode or corner
     - sign-off
   * - Clocks
     - clock slew 150 ps, port skew 0.5 ns
     - clock slew 110 ps; port skew 0.202 ns at the slow corner
     - sign-off
   * - Channel outputs
     - 12 ns from the clock pad, all 64 within 2 ns
     - latest 8.884 ns, spread 0.454 ns (slow corner)
     - own check (``make check-channel-spread``)
   * - Power on the peak window
     - at most 91.47 mW (goal, 15% below 1.1)
     - 72.85 mW, 32.3% below 1.1's 107.61 mW
     - sign-off
   * - Static IR drop on the peak window
     - 1.6% per rail
     - VDD 0.223% (2.68 mV), VSS 0.202% (2.43 mV)
     - sign-off
   * - Static IR drop at 1.25 times the peak window
     - 2% per rail
     - VDD 0.28%, VSS 0.25% (revision 1.1 at the peak: 0.44% and 0.32%)
     - own check (``make check-ir``)
   * - DRC, LVS, antenna
     - clean
     - DRC clean; LVS clean (263,557 instances, 60,341 nets, 82 ports); no antenna violation
     - sign-off
   * - Stricter antenna reading
     - no marker
     - **16 markers on one gate's net, ratio 200.47** (open)
     - ``make antenna-strict``
   * - Current density at 1.25 times the peak window
     - under 70% of ``DCCURRENTDENSITY``
     - worst 23.6% (a Metal1 rail, in the BIST scenario)
     - own check (``make check-current-density``)
   * - Interlock, final netlist
     - 40 ns
     - latest channel 13.032 ns after ``ilock_n`` (slow corner); final netlist 12.179 ns, and in test mode the
       scan-output pads 7.763 ns
     - own check and ``make final-sim``
   * - Scan shift, four-state
     - every bit back; no control output unknown
     - 4 of 4 chains; 69 of 69 outputs known
     - own simulations
   * - Utilization
     - 53% within 1 point on the final database
     - 53.28%
     - own check (``make check-layout``)
   * - Die
     - at most 10,570,000 um2
     - 3,237 um square (10,478,169 um2), core 2,476.80 um x 2,475.90 um
     - sign-off
   * - Spare cells
     - every row point within 350 um of a group
     - 49 groups, 686 cells, every point within 338.33 um
     - own check (``make check-spare-cells``)
   * - Scan
     - four chains within 1%
     - 1,931, 1,930, 1,930 and 1,930 flip-flops, 342 lockups, each chain through its interlock gate
     - own floorplan check
   * - Iteration, bench, mutants, coverage
     - 2,400 cycles; all pass
     - 2,115 cycles; 16 of 16 runs; mutants 96.7% (control 85%); lines 99.68%, branches 99.01%
     - sign-off
   * - Equivalence to 1.1
     - equal in every cycle
     - the five changed modules and the core, every output and register, proved for every cycle
     - ``make rtl-equiv`` (CI on ``e6fc1f8``)

Worst paths of release 2.0, by mode and corner, are excerpted in the `timing report <timing.rst>`_, and the
grid's figures are in the `power grid report <power_grid.rst>`_.

Revision 1.1
------------

Revision 1.1 of the chip (tag ``v1.1``) is release 1.0 (tag ``v1.0``) with one engineering change on its routed
database. The change makes the four scan-output channel pads obey ``ilock_n`` in test mode, so that ``ilock_n``
low holds all 64 channel pads low in every mode, and sets the ``ID`` register to ``0x42480002``
(the page `Revision 1.1 <eco.rst>`__). 1.0 had no spare cells, so the change adds 18 logic cells and 14 antenna
diodes on filler sites and alters the base layers where they stand. In that tag ``make`` rebuilds 1.0 byte for
byte, and applies the change on top of that build.

Neither revision is **signed off**. The sign-off's verdict on revision 1.1 is SIGNOFF OPEN, 29 checks passed,
and on 1.0 SIGNOFF OPEN, 28 passed. Each has one open row, the routing check's count of the bond pads'
TopMetal2 ports as signal wiring above Metal5. That row's reason starts with "tool:", the own floorplan check
stands in for it, and it stands in ``signoff/pending`` for both names. Every timing, electrical, clock, IR,
antenna, DRC and LVS check of the sign-off passes on both, and so do the own checks.

The release build of revision 1.1 is ``make signoff SIGNOFF_FLAGS=--record`` of commit ``f797fa5`` from a clean
checkout into an empty build folder, at the flow's pinned threads: it built 1.0, applied the change on that
build, and signed off both with their own checks in 3 h 6 min (run record "Revision 1.1 on the routed database
of release 1.0", section "The release build"). Its 1.0 database, DEF and netlist are byte for byte those of the
1.0 release build, and its 1.1 database, DEF and netlist byte for byte those of the revision's earlier run on
the 1.0 build of commit ``7981a5d``. Both sign-offs gave the same figures as before, but for the RTL
simulation's run time, and wrote the same ``runs/signoff.csv``. The tag ``v1.1`` is on the commit that records
this run, which changes only documents after ``f797fa5``.

Revision 1.1 on the peak window
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification's grid basis is the peak workload, the solver looping with all lanes busy while every channel
bursts, which is the window between the workload run's ``FIGURE peak_start_ns`` and ``FIGURE peak_end_ns``
(63.45 us). The sign-offs of 1.0 and 1.1 counted the whole run instead (2.09 ms, mostly SPI loading), so their
power, IR and current-density figures in the tables below are whole-run figures. Revision 1.1's release build,
measured again on the peak window with today's limits (run record "Revision 1.1 on the peak window"):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Revision 1.1
     - Whole run
     - Peak window
     - Limit
   * - Power (``power_mw``)
     - 52.31 mW
     - 107.61 mW
     -
   * - Clock, sequential, combinational
     - 27.43, 19.18, 1.21 mW
     - 38.89, 32.18, 8.23 mW
     -
   * - Macros, pads
     - 1.01, 3.48 mW
     - 4.80, 23.52 mW
     -
   * - IR drop (sign-off), VDD and VSS
     - 0.255%, 0.186%
     - 0.356%, 0.261%
     - 1.6%
   * - IR drop at 1.25 times (own), VDD and VSS
     - 0.32%, 0.23%
     - 0.44%, 0.32%
     - 2%
   * - Current density (own), worst element
     - 28.2%
     - 34.7%
     - 70%

Every limit holds on the peak window, so 1.1 has no open item from it. Release 2.0's power goal is at most
91.47 mW on the peak window, 15% below 1.1.

Targets of revision 1.1
~~~~~~~~~~~~~~~~~~~~~~~

Every figure in this table comes from the release build of revision 1.1 (``make signoff`` of commit
``f797fa5``): "sign-off" is its ``signoff run signoff/bhangradrum_eco.toml --record`` (SIGNOFF OPEN, 29 passed,
open: routing), and the other rows name the own check, run in the same ``make signoff``. The ``make`` targets
named here are those of the tag ``v1.1``.

.. list-table::
   :header-rows: 1
   :widths: 28 20 34 18

   * - Target
     - Specification
     - Measured on 1.1
     - Run
   * - Setup, ``func`` and ``bist``
     - 10 ns, slack >= 0 at every corner
     - +0.153 ns slow, +2.534 ns typical, +3.720 ns fast
     - sign-off
   * - Setup, ``shift``
     - slack >= 0
     - +12.579 ns slow, +15.499 ns typical, +16.822 ns fast, on the new path from ``ilock_n`` to ``ch_out[26]``
     - sign-off
   * - Hold
     - slack >= 0
     - ``func`` and ``bist``: +0.265 ns slow, +0.170 ns typical, +0.116 ns fast; ``shift``: +0.061, +0.054 and
       +0.051 ns
     - sign-off
   * - Slew, capacitance, fanout
     - Liberty's and the SDC's limits
     - no pin over in any mode at any corner
     - sign-off
   * - Clocks
     - clock slew 150 ps, port skew 0.5 ns
     - clock slew 138 ps; port skew 0.346 ns at the slow corner
     - sign-off
   * - Static IR drop at the workload
     - 1.6% per rail
     - VDD 0.255% (3.06 mV), VSS 0.186% (2.23 mV) at 52.3 mW
     - sign-off
   * - Static IR drop at 1.25 times the workload
     - 2% per rail
     - VDD 0.32%, VSS 0.23%
     - ``make check-ir`` on the revision's database
   * - DRC, LVS, antenna
     - clean
     - DRC clean, density included (591 rules); LVS clean (279,847 instances, 66,634 nets); no antenna violation
     - sign-off
   * - Current density
     - under 70% of ``DCCURRENTDENSITY``
     - worst 28.2% (a Metal1 rail, with banks 1 and 5 under BIST)
     - ``make check-current-density``
   * - Stricter antenna reading
     - no marker
     - no marker in 31 rule categories of the revision's stream
     - ``make antenna-strict``
   * - Interlock to the last channel pad
     - 4 cycles (40 ns), in every mode
     - 13.402 ns at the slow corner (``ch_out[53]``); in test mode with ``clk`` stopped, the latest scan-output pad
       6.549 ns (slow) and 2.519 ns (fast), all 64 pads 12.281 ns and 4.823 ns
     - ``make check-interlock``; ``make eco-final-sim``
   * - Shift-mode path from ``ilock_n`` to the scan-output pads
     - 40 ns
     - 7.121 ns slow, 4.201 ns typical, 2.878 ns fast, pin to pin (``ch_out[26]``)
     - ``make eco-shift-paths`` on the sign-off's parasitics
   * - Test-mode interlock, proof
     - every channel pad low with ``ilock_n`` low
     - 64 of 64 pads, and test mode otherwise equal to 1.0 at 25,541 points
     - ``make eco-equiv``
   * - Frozen 1.0 database
     - ports, pins, pin order, outline, clock tree and placement unchanged; the plan's bounds
     - all unchanged; 18 cells added (at most 45), 0 moved, removed or resized, 66 nets rerouted (at most 200)
     - sign-off
   * - Channel spread
     - within 2 ns
     - 0.682 ns at the slow corner
     - ``make check-channel-spread``
   * - Utilization
     - 53% within 0.5 point
     - 53.06%
     - ``make check-utilization``
   * - Scan, four-state, final-netlist runs
     - all pass
     - four chains of 1,931, 1,930, 1,930 and 1,930 flip-flops, every bit back in order; 69 of 69 outputs known;
       10 of 10 final-netlist runs
     - ``make eco-check-final-floorplan eco-scan-shift eco-four-state eco-final-sim``
   * - Bench, mutants, coverage, netlists
     - all pass
     - 12 of 12 runs (16 of 16 items); mutants (96.7% caught) and coverage pass; gate-level runs 24 of 24,
       equivalence with the patched RTL and RTL match pass
     - sign-off

Release 1.0
-----------

The release build is ``make signoff SIGNOFF_FLAGS=--record`` of commit ``27ba661`` from a clean checkout into
an empty build folder, at ``LANES`` = 1 with six threads and eight for routing (run record "Antenna repair
first, the last repair's database and the release build"). Verdict: SIGNOFF OPEN, 28 checks passed, open:
routing. ``runs/signoff.csv`` comes from it.

An earlier run of the same command reached the same commit by another path: it began on a clean checkout of
``e0e2ef9``, and when the trial of that commit found the routed repair's database without filler cells, the
checkout was moved to ``27ba661`` and the command run again; the stages up to the antenna stage, whose inputs
are the same in both commits, were kept by their input keys. Its final database, DEF and netlist are byte for
byte those of the release build, and its sign-off gave the same figures (all 102 of the report but the RTL
simulation's run time). The own checks below, and the grid report, the timing excerpts and the picture of
release 1.0, come from that earlier run. The release build's own checks, run in its ``make signoff``, all passed
with the same figures (floorplan and scan 26 of 26, utilization, keep-out, channel spread, interlock, IR, current
density, scan shift, four-state, and the final-netlist simulations 8 of 8 with the same interlock latencies). The
run that gave each figure is named beside it.

A later clean build of commit ``7981a5d``, whose routed stages read their pad and filler checks from a file of
their own, gave a final database, DEF and netlist byte for byte those of the release build, a stream with the
same layout, a sign-off with the same figures and own checks that all passed with the same figures (run record
"The kit's extra rules on the release stream, and a rebuild of the release").

.. list-table::
   :header-rows: 1
   :widths: 28 20 34 18

   * - Target
     - Specification
     - Measured
     - Run
   * - Setup, ``func`` and ``bist``
     - 10 ns, slack >= 0 at every corner
     - +0.145 ns at the slow corner (side 3's channel read chain, ``read_channel_q[3]`` to ``read_q[8]``),
       +2.534 ns typical, +3.720 ns fast; no failing endpoint
     - sign-off
   * - Setup, ``shift``
     - slack >= 0
     - +17.361 ns slow, +18.264 ns typical, +18.780 ns fast
     - sign-off
   * - Recovery and removal
     - slack >= 0
     - met at every corner in every mode; worst removal +0.116 ns (``func``, fast)
     - sign-off
   * - Hold
     - slack >= 0
     - ``func`` and ``bist``: +0.265 ns slow, +0.169 ns typical, +0.116 ns fast; ``shift``: +0.061, +0.054 and
       +0.051 ns
     - sign-off
   * - Slew, capacitance, fanout
     - Liberty's and the SDC's limits
     - no pin over in any mode at any corner
     - sign-off
   * - Clocks
     - clock slew 150 ps, port skew 0.5 ns
     - clock slew 138 ps at the typical corner; port skew 0.346 ns at the slow corner (``ch_out[7]``'s register)
     - sign-off
   * - Static IR drop at the workload
     - 1.6% per rail
     - VDD 0.255% (3.06 mV), VSS 0.186% (2.23 mV) at 52.3 mW, the workload's power at the typical corner
     - sign-off
   * - Static IR drop at 1.25 times the workload
     - 2% per rail
     - VDD 0.32%, VSS 0.23% at 1.25 times 48.8 mW (the sign-off's 52.3 mW less the pads' own 3.5 mW); the
       ``VDD`` pads pass 50.9 mA into the core ring, east 20.5 mA the most
     - ``make check-ir`` on the final database with the sign-off's power
   * - Current density
     - under 70% of ``DCCURRENTDENSITY``
     - worst 28.2% (a Metal1 rail, with banks 1 and 5 under BIST)
     - ``make check-current-density`` on the final database with the sign-off's power
   * - DRC, LVS, antenna
     - clean
     - DRC of the main deck clean, density included (591 rules); LVS clean (279,837 instances, 66,616 nets); no
       antenna violation. The kit's extra rules (``sg13g2_maximal.drc``): 0 markers on 272 rules
     - sign-off; the extra rules on the sign-off's stream of the release build (run record "The kit's extra
       rules on the release stream, and a rebuild of the release")
   * - Iteration, 16 foci
     - 2,400 / ``LANES`` cycles
     - 2,115 cycles
     - bench, workload run
   * - Utilization
     - 53% within 0.5 point on the final database
     - 53.06% (51.3% after placement)
     - ``make check-utilization`` on the final database
   * - Cells
     - planned 33,000, at most 1.5 times 66,000 after synthesis
     - 54,122 logic cells after synthesis (57,657 with buffers and ties), 66,903 standard cells on the routed
       chip
     - synthesis, sign-off
   * - Channel spread, clock pad to output pad
     - within 2 ns, 12 ns budget
     - 0.682 ns at the slow corner, latest channel 8.111 ns (``ch_out[7]``, falling)
     - ``make check-channel-spread`` with the sign-off's SPEF
   * - Interlock to the last channel pad
     - 4 cycles (40 ns)
     - 13.393 ns at the slow corner (``ch_out[53]``)
     - ``make check-interlock`` with the sign-off's SPEF
   * - Final-netlist simulations
     - BIST, BIST with a read fault, interlock, register swap
     - at the slow and fast corners, BIST passes on all eight macros; with bit 37 of bank 5's read data inverted the
       sequencer reports a BIST failure with bank 5 alone failing; every channel pad is low 12.522 ns (slow) and
       4.918 ns (fast) after ``ilock_n`` falls, at six phases of a burst; duty and phase loaded during a burst
       take effect at the burst boundary (8 of 8 runs pass)
     - ``make final-sim`` with the sign-off's extracted delays
   * - Scan
     - four chains within 1%
     - 1,931, 1,930, 1,930 and 1,930 flip-flops, four lockups; the shift simulation gets every bit of all four chains
       back in order on the final netlist
     - ``make check-final-floorplan scan-shift-final``
   * - Four-state
     - no control output unknown after reset
     - 69 of 69 outputs known on the final netlist
     - ``make four-state-final``
   * - Bench, mutants, coverage, netlists
     - all pass
     - 15 of 15 runs; mutants (96.7% caught) and coverage pass; gate-level runs 22 of 22, equivalence and RTL
       match pass
     - sign-off
   * - Power at the workload
     - none given
     - 52.3 mW at the typical corner (27.4 mW of it in the clock network, 3.5 mW in the pads)
     - sign-off
   * - Die
     - at most 10,570,000 um2
     - 3,251 um square (10,569,001 um2), core 2,490.24 um x 2,487.24 um
     - sign-off, floorplan

Building earlier releases
-------------------------

Each earlier release builds from its tag, in a clean checkout with ``build/`` empty. Every tagged commit is an
ancestor of main, so a clone without the tags can check out the commit given beside each tag instead.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Command
     - Builds
   * - ``git checkout v1.0 && make signoff`` (commit ``451117e``)
     - Release 1.0, and signs it off
   * - ``git checkout v1.1 && make signoff`` (commit ``4649dc7``)
     - Release 1.0, then the engineering change of revision 1.1 on its routed database (the script and patches in
       that tag's ``eco/``), and signs off both
   * - ``git checkout v2.0 && make signoff`` (commit ``0a0c5bb``)
     - Release 2.0, and signs it off with its own checks and the stricter antenna reading of its stream
   * - ``git checkout v2.1 && make signoff`` (commit ``3f90a24``)
     - Release 2.0, then revision 2.1 on its routed database (the script and patches in that tag's ``eco/``), and
       signs off both, each with its own checks and the stricter antenna reading of its stream
   * - ``git checkout v3.0 && make signoff`` (commit ``743087a``)
     - Release 3.0, and signs it off with its own checks and the stricter antenna reading of its stream
   * - ``git checkout v3.1 && make signoff`` (commit ``f29751d``)
     - Revision 3.1, and signs it off with its own checks, the gate-level sweeps among them, and the stricter
       antenna reading of its stream
   * - ``git checkout v3.2 && make signoff`` (commit ``5b1543a``)
     - Revision 3.2, and signs it off with its own checks, the reset-race check and the gate-level sweeps among
       them, and the stricter antenna reading of its stream
   * - ``git checkout v3.3 && make signoff`` (commit ``8fffa0d``)
     - Revision 3.3, and signs it off as 3.2, with the kit's main rules alone in its DRC

The records of 1.0 and 1.1 were made with the specification's limits and bench of their time. Today's sign-off
compares the project with a later lock, whose limits count power on the peak window, so a rebuild of either tag
fails the sign-off's lock check on ``signoff/bhangradrum.limits.toml``, and its power and IR figures are those of
the whole workload run. The tags ``v2.0`` to ``v3.3`` hold the same ``signoff/bhangradrum.limits.toml`` as main.
