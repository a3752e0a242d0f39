Runs
====

.. list-table::
   :header-rows: 1
   :widths: 24 12 10 10 10 10 8 16

   * - Run
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - First synthesis
     - synthesis
     -
     -
     -
     -
     -
     - 893,000
   * - Placement at LANES = 2
     - placement
     - -7.554
     - -16.445
     - -0.776
     - not run
     - not run
     - 1,077,601
   * - Placement at LANES = 1, one repair round
     - placement
     - -7.580
     - -34.420
     - -0.778
     - not run
     - not run
     - 961,091
   * - Placement at LANES = 1, two repair rounds
     - placement
     - -7.541
     - -15.841
     - -0.779
     - not run
     - not run
     - 963,470
   * - Placement with the chip select kept in the SPI clock
     - placement
     - -1.248
     - -19.219
     - -0.777
     - not run
     - not run
     - 962,067
   * - First pass, placement on the reworked floorplan
     - placement
     - -6.876
     - -269.422
     - not reported
     - not run
     - not run
     - 1,021,208
   * - First pass, clock tree and repair in every mode
     - clock tree
     - -4.897
     - -140.183
     - -0.211 (``shift`` -2.470)
     - 101,275 at one pass
     - not run
     - not reported

   * - Single rectangles, one-step CORDIC, placement (core 2,419.2 um)
     - placement
     - +0.179
     - 0
     - not reported
     - 12,952 at one pass, 0 after 7 iterations
     - not run
     - 1,006,103
   * - RTL freeze, placement (core 2,449.44 um)
     - placement
     - +0.104
     - 0
     - not reported
     - not run
     - not run
     - 1,018,789
   * - RTL freeze, tree and repair in every mode
     - clock tree
     - +0.058
     - 0
     - +0.101 (``shift`` -0.008)
     - 0 after iterations
     - not run
     - not reported
   * - RTL freeze, global route estimate
     - global route
     - -1.376
     - -3.601
     - -1.028
     - 0
     - not run
     - not reported
   * - RTL freeze, detailed route, extracted
     - detailed route
     - -1.340
     - not reported
     - -0.385
     - 0
     - 0 (router)
     - not reported
   * - RTL freeze, sign-off of the final database
     - sign-off
     - -2.551 (recovery -4.498)
     - -82.2
     - +0.039 (``shift`` -0.043)
     - 0
     - 5 markers, 2 rules
     - 1,132,060
   * - Clean build of the RTL-freeze flow, sign-off
     - sign-off
     - -2.551 (recovery -4.498)
     - -82.2
     - +0.039 (``shift`` -0.043)
     - 0
     - 5 markers, 2 rules
     - 1,132,060
   * - Trial 1, repair on the global routes, sign-off
     - sign-off (timing)
     - -1.263
     - -24.0
     - ``shift`` -0.126
     - 0
     - 0 (router)
     - not reported
   * - Trial 2, all fixes but the scan input branches, sign-off
     - sign-off (timing)
     - -0.397
     - -2.1
     - +0.050
     - 0
     - 0 (router)
     - not reported
   * - Clean build of this flow, global route estimate
     - global route
     - +0.075
     - 0
     - -0.561
     - 0
     - not run
     - not reported
   * - Clean build of this flow, sign-off
     - sign-off
     - -0.234
     - -0.58
     - +0.051
     - 0
     - 0
     - 1,127,149
   * - Trial at the new outline (old RTL), global route
     - global route
     - +0.074
     - 0.000
     - -0.675
     - 0
     - not run
     - not reported
   * - Trial at the new outline (old RTL), sign-off
     - sign-off
     - met
     - 0.000
     - -0.006 (shift)
     - 0
     - 3 (M3Fil.h)
     - 1,129,185
   * - Clean build of ``a6ce7c0``, placement
     - placement
     - +0.220
     - 0.000
     - not reported
     - not run
     - not run
     - 1,021,941
   * - Clean build of ``a6ce7c0``, global route (not finished)
     - global route
     - +0.144
     - 0.000
     - -1.151
     - 0
     - not run
     - not reported
   * - Clean build of ``8595628``, global route
     - global route
     - +0.271
     - 0.000
     - -0.463
     - 0 (7 iterations)
     - not run
     - not reported
   * - Clean build of ``8595628``, routed repair, last round's extraction
     - routed repair
     - +0.185
     - not reported
     - +0.081
     - 0
     - not run
     - not reported
   * - Release build of ``fbb1ecf``, global route
     - global route
     - +0.344
     - 0.000
     - -0.429
     - 0 (7 iterations)
     - not run
     - not reported
   * - Release build of ``fbb1ecf``, sign-off
     - sign-off
     - -0.045
     - -0.045
     - +0.039
     - 0
     - 0
     - 1,126,534
   * - Trial of ``e0e2ef9`` on the routed database of ``fbb1ecf``, last repair round
     - extraction
     - +0.145
     - 0.000
     - +0.116
     - 0
     - not run
     - not reported
   * - Trial of ``e0e2ef9``, sign-off
     - sign-off
     - +0.145
     - 0.000
     - +0.051
     - 0
     - 5,053
     - 1,127,085
   * - Release build of ``27ba661``, sign-off
     - sign-off
     - +0.145
     - 0.000
     - +0.051
     - 0
     - 0
     - 1,127,085
   * - Clean build of ``7981a5d``, sign-off
     - sign-off
     - +0.145
     - 0.000
     - +0.051
     - 0
     - 0
     - 1,127,085
   * - Revision 1.1, first route on the 1.0 build of ``7981a5d``
     - sign-off (stopped)
     - not reported
     - not reported
     - not reported
     - 0
     - not run
     - not reported
   * - Revision 1.1, second route
     - extraction
     - +0.153
     - 0.000
     - +0.051
     - 0
     - not run
     - 1,127,417
   * - Revision 1.1 of ``d2e501e`` on the 1.0 build of ``7981a5d``, sign-off
     - sign-off
     - +0.153
     - 0.000
     - +0.051
     - 0
     - 0
     - 1,127,417
   * - Release build of revision 1.1, ``make signoff`` of ``f797fa5`` from a clean checkout, sign-off of 1.1
     - sign-off
     - +0.153
     - 0.000
     - +0.051
     - 0
     - 0
     - 1,127,417
   * - Revision 1.1's release build on the peak window, power and IR only (no layout change)
     - sign-off (partial)
     - not run
     - not run
     - not run
     - not run
     - not run
     - 1,127,417
   * - Spare cells, placement of the sources of ``7496ab0``
     - placement
     - +0.178
     - 0.000
     - not reported
     - not run
     - not run
     - 1,027,433
   * - Release 2.0, ``make signoff`` of ``bce7955`` from a clean checkout, sign-off (FAIL: gatesim, drc, electrical)
     - sign-off
     - +0.108
     - 0.000
     - +0.076
     - 0
     - 2
     - 1,104,636
   * - Release 2.0, ``make signoff`` of ``aca114c`` from a clean checkout, sign-off of ``3bcf575`` on that build
       (OPEN: routing; own channel spread 2.043 ns fails)
     - sign-off
     - +0.147
     - 0.000
     - +0.051
     - 0
     - 0
     - 1,106,575
   * - Release 2.0, release build: the scan-link stage of ``e6fc1f8`` on that build, sign-off (OPEN: routing)
     - sign-off
     - +0.147
     - 0.000
     - +0.051
     - 0
     - 0
     - 1,107,486
   * - Release 2.0, first build from an empty folder (``make signoff`` of ``0a0c5bb``, sign-off of ``d68852e``;
       OPEN: routing)
     - sign-off
     - +0.147
     - 0.000
     - +0.051
     - 0
     - 0
     - 1,107,486
   * - Revision 2.1, release build in the same folder (sign-off of ``98b6606``; OPEN: routing)
     - sign-off
     - +0.147
     - 0.000
     - +0.051
     - 0
     - 0
     - 1,107,486
   * - Release 3.0, first build (``e4b09ce``), global route
     - global route
     - +0.173
     - 0.000
     - -0.488
     - 0
     - not run
     -
   * - Release 3.0, first build, sign-off (OPEN: routing)
     - sign-off
     - +0.133
     - 0.000
     - +0.031
     - 0
     - 0
     - 1,097,052
   * - Release 3.0, release build (``743087a``), sign-off (OPEN: routing)
     - sign-off
     - +0.140
     - 0.000
     - +0.032
     - 0
     - 0
     - 1,097,277
   * - Revision 3.1 (flow at ``53a35d8``), global route
     - global route
     - +0.057
     - 0.000
     - -0.282
     - 0
     - not run
     - not recorded
   * - Revision 3.1 (flow at ``53a35d8``, checks at ``8a934df``), sign-off (OPEN: routing)
     - sign-off
     - +0.123
     - 0.000
     - +0.052
     - 0
     - 0
     - 1,097,723
   * - Revision 3.2 (flow at ``1d0b2d9``), global route
     - global route
     - +0.084
     - 0.000
     - -0.286
     - 0
     - not run
     - not recorded
   * - Revision 3.2 (flow at ``1d0b2d9``, checks at ``8153ebe``), sign-off (OPEN: routing)
     - sign-off
     - +0.122
     - 0.000
     - +0.050
     - 0
     - 0
     - 1,095,170
   * - Revision 3.3 (flow at ``3fe9f3e``), global route
     - global route
     - +0.095
     - 0.000
     - -0.263
     - 0
     - not run
     - not recorded
   * - Revision 3.3 (flow at ``3fe9f3e``, checks at ``ef83407``), sign-off (OPEN: routing)
     - sign-off
     - +0.075
     - 0.000
     - +0.050
     - 0
     - 0
     - 1,099,686
   * - Revision 3.4 (``7be2034``), global route
     - global route
     - +0.095
     - 0.000
     - -0.263
     - 0
     - not run
     - not recorded
   * - Revision 3.4 (``7be2034``), sign-off (OPEN: routing)
     - sign-off
     - +0.169
     - 0.000
     - +0.049
     - 0
     - 0
     - 1,100,205

WNS and TNS are setup at the slow corner and hold is at the fast corner, with ideal clocks before the tree and
propagated clocks after it, on placement parasitics unless the row says otherwise. Overflow is the global router's
total after one pass, or after its iterations where the row says so. The records are "First synthesis and the
choice of LANES", "Placement at LANES = 2", "Placement at LANES = 1", "Chip select into the core clock", "Chip
select kept in the SPI clock", "Clock tree and the floorplan for routing", "First pass to global route",
"Single-rectangle regions and the focus unit's long paths", "RTL freeze, routing and the first whole sign-off",
"Repair on the routed wires and the first clean-checkout builds", "Closure at the final outline", "Routed loads,
the layer model and the release build", "Antenna repair first, the last repair's database and the release build",
"The kit's extra rules on the release stream, and a rebuild of the release", "Revision 1.1 on the routed
database of release 1.0", "Revision 1.1 on the peak window", "Spare cells through placement", "Release 2.0: clock gates, spare cells
and the peak window", "Revision 2.1: a metal-only change from the spare cells" and "Release 3.0: the flag in the
RTL, BURST rejected in every burst cycle, chains stitched by placement", "Release 3.0: the release build",
"Revision 3.1: a burst's carrier held, clears taken at clock edges, the frame end timed", "Revision 3.2:
macro_run ahead of the reset tree", "Revision 3.3: a pending swap at a burst's end" and "Revision 3.4: a TopMetal1
plate over the slit width". The first
revision run was stopped on the sign-off's routing check (18 new nets open),
and the second on its electrical check (one pin 8 fF over its limit), whose figures here come from the change's own
extraction. The release build of revision 1.1 built 1.0 and the revision in one run; its 1.0 sign-off gave the
figures of the row of the release build of ``27ba661``. The sign-off rows give the sign-off's own figures with
extracted parasitics at every corner, and the sign-off's figures are also in ``runs/signoff.csv``.
