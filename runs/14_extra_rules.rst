The kit's extra rules on the release stream, and a rebuild of the release
=========================================================================

This record gives the result of the kit's extra DRC rules on the release stream of commit ``27ba661``, a
stricter reading of the antenna rules on the same stream, the comparison of the release commit's two streams,
another try of the open routing row, and a clean build of commit ``7981a5d``, whose flow checks moved into a
file of their own and gained CI cases.

Extra DRC rules
---------------

The kit's ``sg13g2_maximal.drc`` ran in deep mode with four threads on the stream that the release build's
sign-off checks (``drc/checked.gds`` of its sign-off folder, the stream as the sign-off's DRC reads it, SHA-256
``42a0fbb2ab659c5c...``). It ended after 6,208 s with "Number of DRC errors for maximum rule set: 0": the report
has 272 rule categories and no marker in any. Peak memory 7.2 GB. A second run of the same deck in one thread,
started beside it, was stopped when the first had finished.

The earlier attempts, on the stream of the earlier run of the same commit and on that of ``fbb1ecf``, never
finished: each died with its session or was ended. The only earlier result is the one on commit ``4ea3b15``'s
stream, also 0 markers on 272 rules.

Antenna rules with diodes left out
----------------------------------

The sign-off's notes on closing (``signoff help closing``, IHP SG13G2) give a copy of the kit's antenna deck in
which a gate's protection diode does not lower its ratio, because the kit's deck passes a net whose only diode is
joined through a higher metal. That copy ran on the release build's ``6_final.gds`` (the flow's stream with the
kit's cell layouts merged, seal ring and fill) in 4,703 s. It marks 18 shapes under ``Ant.b`` (Metal3 to
TopMetal2), all on two nets, each at the two transistor gates of one cell:

.. list-table::
   :header-rows: 1
   :widths: 34 36 14 16

   * - Cell and the input under the marked gates
     - Net
     - Cumulative ratio
     - Layers marked
   * - ``u_core.u_channel.g_slice[48].u_slice._45_`` (``sg13g2_mux2_1``), ``A1``
     - ``net4196``, from the repair buffer ``wire4197`` (``sg13g2_buf_8``) to two multiplexer inputs and a buffer
     - 200.81
     - Metal3 to TopMetal2
   * - ``u_core.u_channel.g_side[2].theta[8]_reg`` (``sg13g2_sdfrbpq_1``), ``D`` or ``SCD`` (both pins cross
       the marked gates)
     - ``net3922`` (``D``), from the repair buffer ``wire3923`` (``sg13g2_buf_8``) to three registers, or
       ``net3709`` (``SCD``)
     - 200.36
     - Metal4 to TopMetal2

The input is read from the marked gates' place in the cell against the pins of its layout view.

The limit is 200. Both stand 0.2% and 0.4% over it, well within the 220 that the same notes let stand for this
copy of the deck. The kit's own antenna deck in the sign-off and the flow's ``check_antennas`` pass the same
stream. Both nets are left as they are and listed here.

Streams of one database
-----------------------

The release build and the earlier run of commit ``27ba661`` wrote byte-identical final databases and GDS files
that differ in 37,351,970 of their 295,906,386 bytes. ``make gds-compare`` (KLayout's ``LayoutDiff``, new in
commit ``7981a5d``) found them the same layout: 261 cells, 57 layers, no difference in instances, shapes or
texts. It found an earlier build's stream (commit ``fbb1ecf``) different, and a copy of the release stream with
one Metal2 path removed different. So the extra rules' result on the one stream holds for the other.

The routing row, tried again
----------------------------

``signoff run --only routing`` (signoff 1.6d) on the release build again counted the 78 signal ports on the
bond pads' TopMetal2 as nets above Metal5; opens, shorts, rules and every other item of the check pass. The row
stays in ``signoff/pending`` with its 'tool:' reason, and the own floorplan check stands in.

Clean build of ``7981a5d``
--------------------------

Commit ``7981a5d`` moved the routed repair's channel pad check and the final stage's filler check into
``flow/routed_checks.tcl``, unchanged in what they judge, so that ``make check-routed-checks`` can run them in CI
on the global-placement database. It also wrote the hand-off's timing models without the SDC's driving cell. The
first change alters the routed stages' input keys, so the flow was run again: ``make signoff
SIGNOFF_FLAGS=--record`` of a clean checkout into an empty build folder, six threads and eight for routing.

- The routed repair's database (``5_4_eco.odb``), the shift repair's (``5_5_hold.odb``), the final database,
  its DEF and its netlist are byte for byte those of the release build of ``27ba661``.
- The stream is the same layout as the release stream (``make gds-compare``), though 38,701,316 of its bytes
  differ.
- Stage times: routed repair in ``func`` 2,054 s, in ``shift`` 481 s, final stage 25 s, GDS 948 s.
- Sign-off (51 minutes): SIGNOFF OPEN, 28 passed; open: routing. Its report has the same 102 figures as the
  release build's but the RTL simulation's run time, and ``runs/signoff.csv`` came out unchanged.
- Own checks, in the same ``make signoff``: all pass with the release build's figures. Floorplan and scan 26 of
  26; utilization 53.06%; keep-out clear; feed points; channel spread 0.682 ns; interlock 13.393 ns; IR drop VDD
  0.32% and VSS 0.23% at 1.25 times 48.8 mW; current density 28.2%; scan shift 4 of 4; four-state 69 of 69;
  final-netlist simulations 8 of 8 in 1,278 s (interlock 12.522 ns slow and 4.918 ns fast; with the read fault,
  ``STATUS`` 0x00200080, bank 5 failing alone).
- ``make handoff`` with the sign-off's parasitics: PASS, 14 files in 45 s; ``make pinout-check`` passes. Each
  timing model now says that it read the SDC without its driving cell. Against the models of the earlier run of
  ``27ba661`` (same database, driving cell in), 19 values of each model changed, by at most 0.36 ns at the slow
  corner, 0.23 ns at the typical and 0.17 ns at the fast one.

Not run here: the extra rules on this build's own stream, which ``make gds-compare`` finds the same layout as
the one checked.
