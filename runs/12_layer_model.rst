Routed loads, the layer model and the release build
===================================================

The clean build of commit ``a6ce7c0`` (record "Closure at the final outline") routed without violations, but the
first round of its repair on the routed wires read setup -2.058 ns, hold -0.540 ns, 362 slew and 635
capacitance pins over on the extraction, where its global-route estimate had read setup +0.144 ns. It inserted
417 buffers, and its incremental detailed routing had not converged when that work landed. This record reads
that routed database, gives the causes found there and the fixes, and the builds that followed. Every build
here is ``make signoff`` from a clean checkout into an empty build folder, at six threads and eight for routing.

Reading the routed database of ``a6ce7c0``
------------------------------------------

The worst path ran from a bank read register (``sg13g2_sdfrbpq_1``) through the lane's read multiplexer: the
register drove 0.813 pF and its output slew was 4.19 ns, and the multiplexer's first gate drove 0.221 pF more.
The read data net ran 3,660 um against a 600 um box around its pins. Measured over every routed net (routed
length less the half perimeter of the pins' box), 700 nets ran more than 200 um beyond their box, 184 more than
500 um and 46 more than 1 mm. Many loops went round the upper macros, through the north edge band, on their way
between two pins in the same channel; global routing had needed all 20 of its extra congestion iterations.

Three causes came out of that database.

- **Tie cells far from their pins.** The BIST and mask inputs of the macros are tied, and 110 macro pins had their
  tie cell more than 50 um away, most at the west end of the upper channel (x = 702 um, up to 250 um from the
  pin). Their nets crossed the channel's pin rows, and on the global-route estimate the worst reached 1.93 ns of
  slew (0.38 ns allowed at a macro pin). Placement now puts each tie below its pin, like the read registers
  (520 ties); on the placed database of that build's inputs, 2 macro pins were left with a tie more than 50 um
  away, and the ties' wire fell from 35.6 mm to 16.1 mm.
- **A design-wide capacitance limit.** The flow named 0.3 pF for the whole design, the library's default, to
  make the resizer repair the read registers. Every output pin of the library carries its own limit in every
  corner's Liberty (0.3 pF for a 1x cell, 1.2 pF for ``sg13g2_buf_4``, 2.4 pF for ``sg13g2_buf_8``), and the
  design-wide value held the strong buffers to the 1x limit. On that extraction it counted 584 capacitance pins
  where the pin limits, which the sign-off applies, count 138, and the routed repair's stop rule could not be
  met. With the pin limits alone, ``repair_design`` on the same database inserted 147 buffers and took the count
  from 293 slew and 138 capacitance pins to 14 and 42 on the placement estimate of its new nets. The slew
  default, which input pins have in place of a limit of their own, stays named.
- **The layer model.** The platform's layer model gives Metal5 0.086 fF/um. A least-squares fit of the
  extracted capacitance (the kit's rules at nominal) over every routed net of the next build, by layer length and
  via count, gives the values below. The long nets run on Metal5, so global routing costed them at less than half
  their load; the placement model, one average for all layers, was right.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Layer
     - Platform (fF/um)
     - Fit, signal nets (fF/um)
     - Fit, clock nets (fF/um)
   * - Metal2
     - 0.169
     - 0.126
     - 0.122
   * - Metal3
     - 0.183
     - 0.167
     - 0.161
   * - Metal4
     - 0.166
     - 0.159
     - 0.160
   * - Metal5
     - 0.086
     - 0.199
     - 0.162
   * - Average (placement model)
     - 0.173
     - 0.172
     - 0.159

The fit covered 66,221 nets of the clean build of commit ``8595628``: 5.52 m of signal wire (19% Metal2, 34%
Metal3, 23% Metal4, 23% Metal5) with 0.10 fF per via and an error of 7.7 fF rms per net. The flow now sets the
fitted signal values for Metal2 to Metal5 after the platform's model, and keeps its resistances.

Other changes
-------------

- Global routing repairs its own estimate in up to three more rounds after its last incremental route, until
  no pin is over its limit; the earlier stage had ended with 240 slew and 121 capacitance misses after its
  repair had reported none. Its summary now gives the counts.
- The routed repair sizes up the drivers that buffering leaves over a limit: the next drive strength of the
  same family that is not barred.
- The electrical miss counter that both stages stop on leaves out the pads' outer pins and the chip's ports,
  which drive the board, and stops on a name it cannot find. ``make check-electrical-count`` runs it on three
  written reports in CI; with its pad rule removed, the test failed.
- Metal3 fill takes the local passes of Metal2. On the trial GDS of the previous record, the worst 800 um window
  of Metal3 went from 24.2% to 35.9% (25% asked), measured by an own script on that GDS streamed again, not by
  the sign-off.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Trial
     - Result
   * - Channels of 170 um instead of 120 um (the centre band 564 um), with the ties at their pins, on its own
       branch, clean build beside the next one
     - Stopped after its first mode repair. The wider channels moved the clock tree, and hold repair in
       ``func`` found 465 endpoints, inserted 52 buffers and gave up within its margin (-0.081 ns left), and
       the stage took 944 s against 118 s. The build beside it, at 120 um with the ties at their pins, needed 7
       of the router's extra congestion iterations instead of 20, and its routed wire fell from 6.33 m to
       5.83 m, so this change was not kept.

Builds
------

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Commit
     - Changes
     - Result
   * - ``8595628``
     - Ties at their pins, no design-wide capacitance limit, repair rounds at global routing, Metal3 fill
     - Global route: 0 overflow after 7 extra iterations, setup +0.271 ns, 6 slew misses after the antenna
       diodes. Detailed route: 0 violations, 5.83 m of wire; 17 nets more than 1 mm beyond their box (46
       before). Routed repair, round 1: setup -1.586 ns, hold -0.432 ns, 292 slew and 122 capacitance pins
       over; round 3: setup +0.185 ns, hold +0.081 ns, 2 slew and 33 capacitance pins over (bank read
       registers up to 0.371 pF, which ``repair_design`` left). Shift repair: hold -0.089 ns, then -0.061 ns on
       8 scan links (RSZ-0064). Stopped in its antenna stage, once its databases had given the layer fit, the
       size-up and the scan-link fix.
   * - ``a61ec3d``
     - The fitted layer model
     - Stopped during placement, to take the size-up with it.
   * - ``19528db``
     - The size-up of the drivers left over a limit
     - Global route: setup +0.344 ns, no slew or capacitance miss. Routed repair, round 1: setup -0.641 ns, hold
       -0.527 ns, 30 slew and 51 capacitance pins over; round 2: +0.068 ns, -0.004 ns, 2 and 6; round 3:
       +0.068 ns, +0.051 ns, 0 and 1. Stopped after that stage, since the next build is the same up to it.
   * - ``fbb1ecf``
     - The scan links' hold on the pad nets, and the pad check
     - The release build, below.

Release build
-------------

``make signoff SIGNOFF_FLAGS=--record`` of commit ``fbb1ecf`` from a clean checkout into an empty build folder.
The flow took 97 minutes to the filled GDS: global route with 0 overflow (setup +0.344 ns, hold -0.429 ns,
no slew or capacitance miss on its estimate), detailed route with 0 violations and 5.84 m of wire, the routed
repair as in ``19528db``, the shift repair in two rounds (hold -0.128 ns, then +0.050 ns), and the antenna
stage in two rounds (110 nets, 8, then 0).

Its sign-off ended SIGNOFF FAIL, 24 checks passed. Every failure was a row of ``signoff/pending`` that the build
had closed: clock slew, port skew, shift hold, ``M3Fil.h`` and the record ("nothing fails under the pending row:
remove the row"). Commit ``7cc657f`` changes only those rows and the two that stay open, and its ``make signoff``
ran on a copy of the build folder, where every stage's inputs matched and none was redone: SIGNOFF OPEN, 26 checks passed, open: routing, slack, electrical.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Release build (``fbb1ecf``)
     - Last whole sign-off (``4ea3b15``)
   * - Setup, slow corner, ``func`` and ``bist``
     - -0.045 ns, 1 endpoint
     - -0.234 ns, 8 endpoints
   * - Setup, typical and fast
     - +2.534 and +3.720 ns
     - met
   * - Hold, worst (``shift``, fast)
     - +0.039 ns
     - +0.051 ns
   * - Slew / capacitance pins over (slow)
     - 0 / 2
     - 26 / 52
   * - Clock slew (typical)
     - 138 ps
     - 177 ps
   * - Port skew (slow)
     - 0.366 ns
     - 0.576 ns
   * - Antenna, DRC, LVS
     - clean, clean (``M3Fil.h`` included), clean
     - 1 net, clean, clean
   * - IR (sign-off, VDD / VSS)
     - 0.255% / 0.186% at 52.3 mW
     - 0.193% / 0.219% at 50.8 mW
   * - Utilization (own check)
     - 53.05%
     - 54.80%
   * - Channel spread / interlock (own checks)
     - 0.715 ns / 13.348 ns
     - 1.160 ns / 13.9 ns
   * - Routed wire
     - 5.83 m
     - not recorded here

The setup miss is the channel read chain of side 3: its read address fans out to the slices through a 2x and a
1x buffer from placement (``fanout3560`` drives 520 fF at 1.64 ns of slew), and the routed repair's last
extraction had read +0.068 ns before the shift repair and the antenna stage's reroutes. The two capacitance
pins are bank read registers (327.7 and 302.4 fF against 300 fF); the routed repair's third round only
measures. A last scripted repair after the antenna stage would size up both; it has not been written.

The own checks on the release build: utilization 53.05%, channel spread 0.715 ns, interlock 13.348 ns, scan
shift 4 of 4 and four-state 69 of 69 on the final netlist, the floorplan and scan check 26 of 26, the feed
points, the keep-out and ``make final-sim`` 8 of 8 with SDF at the slow and fast corners pass. The IR check
computed drops of 0.32% (``VDD``) and 0.23% (``VSS``) at 1.25 times the workload and then failed on its own
current accounting (46.7 mA of ``VDD`` found crossing from the pads to the core ring against the solver's
50.8 mA; ``VSS`` balances), so ``make check-power`` stopped there, and ``make grid-report`` stopped on the same
count. The current density check, run on its own afterwards, passed at 28.1%. The hand-off views were built
(``make handoff``), ``make pinout-check`` found the committed pinout unchanged, and the timing report was
renewed from this build's sign-off run.
