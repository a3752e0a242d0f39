Revision 1.1 on the routed database of release 1.0
===================================================

This record covers the first change after release 1.0: an engineering change on the 1.0 routed database that
makes the four scan-output channel pads obey ``ilock_n`` in test mode, and sets the ``ID`` register to
``0x42480002``. The change is described in "Revision 1.1" and its review in the design review, rows E1 to E9.

The request
-----------

With ``test_mode`` high, ``ch_out[0]``, ``ch_out[7]``, ``ch_out[26]`` and ``ch_out[45]`` follow the scan chains
through their scan multiplexers and ignore ``ilock_n``, although the requirements ask that the interlock force
every channel low within 4 cycles in every mode. 1.0 has no spare cells, so the change could not be metal-only:
it puts new cells on filler sites and changes the base layers where they stand.

The netlist change
------------------

``eco/eco.tcl`` reads the 1.0 ``6_final.odb`` of the clean build of commit ``7981a5d`` (byte for byte the release
build's database) and adds:

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - Cells
     - Count
     - Place
   * - ``g_ch_pad[c].g_scan.u_scan_gate`` (``sg13g2_and2_1``)
     - 4
     - beside each scan multiplexer, within 3 um
   * - ``u_scan_ilock`` (``sg13g2_buf_4``) and the buffers of ``repair_design`` (``sg13g2_buf_8``)
     - 1 + 5
     - the root beside the ``ilock_n`` pad net's first load at (506, 1402) um; branches at (508, 1406),
       (508, 2449), (1117, 1312), (1669, 896) and (1687, 2665) um
   * - ``u_core.u_regs.u_id_zero_*``, ``u_id_address``, ``u_id_read``
     - 6
     - beside the ``addr_q`` registers and ``register_read_q``, around (540 to 601, 1977 to 2011) um
   * - ``u_core.u_regs.u_id_bit_0``, ``u_id_bit_1``
     - 2
     - beside ``rdata_q[0]`` and ``rdata_q[1]``
   * - ``sg13g2_antennanp``
     - 11 + 3
     - 9 beside the inputs of the interlock net, 2 beside the gates that the stricter reading marked in 1.0,
       and 3 that the antenna repair added after routing on ``net3922``

The script places its own cells in filler sites, and the flow's antenna repair, which takes every filler out
and fills the rows again, places its three diodes in free sites. The pictures show the ``ID`` decode beside the
address registers and the interlock gate and its diode beside the scan multiplexer of ``ch_out[26]``, with the
new cells highlighted (``make eco-picture``).

.. image:: images/revision_1_1_id_decode.png
   :width: 400

.. image:: images/revision_1_1_scan_gate_26.png
   :width: 300

The frozen check of the revision's sign-off, against the 1.0 database,
gives the figures below against the goals that the plan set before the first run. It counts no filler and no
antenna diode.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Goal
     - Revision 1.1
     - Kept items
   * - ``cells_added``
     - at most 45
     - 18
     - ports, pins, pin order, outline, clock tree and placement: 0 changes each
   * - ``cells_moved``, ``cells_removed``, ``cells_resized``
     - 0
     - 0, 0, 0
     -
   * - ``nets_rerouted``
     - at most 200
     - 66
     -

Before routing, ``make`` judged the edited netlist twice. The sign-off's equivalence with the synthesis of the
patched RTL passed its 6 items (functional mode). The own test-mode proof passed both proofs: all 64 pads are 0
with ``ilock_n`` low, in every register state, and test mode equals 1.0 at 25,541 points but for the functional
``D`` of the two ``ID`` bits. On the 1.0 netlist the first proof fails at exactly ``ch_out[0]``, ``ch_out[7]``,
``ch_out[26]`` and ``ch_out[45]``.

The rerouted wire is 7,707 um longer than in 1.0 (5,842,221 um against 5,834,514 um), with 240 more vias.

What failed on the way
----------------------

Three routes were needed.

1. The first route step read the edited database and started the incremental router there. The router follows
   only netlist changes made after it starts, so it planned no route for the 18 new nets, and the detailed router
   left them open. The sign-off's routing check found them ("18 of 66630 signal nets open: scan_ilock_n ..."),
   although the script's own antenna and placement checks had passed. The route step now makes the same edit
   again after starting the router, and stops unless the netlist it writes is byte for byte the one that passed
   equivalence.
2. The second route placed the ``ID`` decode beside ``rdata_q``, about 170 um from the address registers. The
   rerouted ``bus_addr[1]`` then loaded ``u_core.u_spi.addr_q[1]_reg/Q`` with 308.4 fF against 300 fF at the slow
   corner, the only miss of that sign-off ("capacitance/func/slow_1p08V_125C: 1 pins over"). Resizing the register
   would change a 1.0 cell, which the goals forbid, so the decode moved beside the address registers, and only
   ``id_read`` runs to the read data bits. The timing step of ``make eco`` now stops on any miss.
3. The third route is the one signed off below. It ran twice: a step added to the script afterwards changed the
   route stage's input key, and the second run wrote a database with the same content, so the stream was kept.

In both the second and third routes the antenna check after routing found one net, ``net3922``, in violation at
``g_side[1].theta[8]_reg``, which the rerouting of the net to the new diode beside ``g_side[2].theta[8]_reg``
had lengthened. One round of the flow's antenna repair added three diodes and cleared it.

Sign-off
--------

``signoff run signoff/bhangradrum_eco.toml --record`` on the revision's database, netlist and stream, with the
1.0 database as the frozen start and the patched RTL's synthesis as the equivalence reference:

::

    PASS  frozen       6 of 6 items passed, 292 s
    PASS  electrical   28 of 28 items passed, 270 s
    PASS  slack        63 of 63 items passed, 276 s
    PASS  drc          3 of 3 items passed, 2029 s
    PASS  lvs          24 of 24 items passed, 2202 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF OPEN bhangradrum-eco (not signed off): 29 passed; open: routing; not applicable: rebuilt, levels, faults, record

The open item is the 'tool:' row of the bond pads' TopMetal2 ports, the same as in 1.0.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (sign-off unless named)
     - 1.0, clean build of ``7981a5d``
     - Revision 1.1
   * - Setup ``func``/``bist``, slow / typical / fast
     - +0.145 / +2.534 / +3.720 ns
     - +0.153 / +2.534 / +3.720 ns
   * - Hold ``func``/``bist``, slow / typical / fast
     - +0.265 / +0.169 / +0.116 ns
     - +0.265 / +0.170 / +0.116 ns
   * - Setup ``shift``, slow / typical / fast
     - +17.361 / +18.264 / +18.780 ns
     - +12.579 / +15.499 / +16.822 ns
   * - Hold ``shift``, slow / typical / fast
     - +0.061 / +0.054 / +0.051 ns
     - +0.061 / +0.054 / +0.051 ns
   * - TNS, every mode and corner
     - 0
     - 0
   * - Slew, capacitance and fanout misses
     - 0
     - 0
   * - Clock slew, port skew (``func``, slow)
     - 138 ps, 0.346 ns
     - 138 ps, 0.346 ns
   * - IR drop VDD / VSS at the workload
     - 0.255% / 0.186% at 52.31 mW
     - 0.255% / 0.186% at 52.31 mW
   * - IR drop at 1.25 times the workload (``make check-ir``)
     - 0.32% / 0.23%
     - 0.32% / 0.23%
   * - DRC (591 rules, density), LVS
     - clean; 279,837 instances, 66,616 nets
     - clean; 279,847 instances, 66,634 nets
   * - Channel spread (``make check-channel-spread``)
     - 0.682 ns
     - 0.682 ns
   * - ``ilock_n`` to the last channel pad (``make check-interlock``)
     - 13.393 ns
     - 13.402 ns
   * - Final-netlist interlock, slow / fast (``make final-sim``)
     - 12.522 / 4.918 ns
     - 12.531 / 4.922 ns
   * - Test mode, ``ilock_n`` to the latest scan-output pad, slow / fast
     - pads stay high (the failing case)
     - 6.549 / 2.519 ns
   * - Utilization (``make check-utilization``)
     - 53.06%
     - 53.06%

The worst ``shift`` setup path is now the new one, from ``ilock_n`` through the interlock net to ``ch_out[26]``.
``make eco-shift-paths`` reports it on the sign-off's parasitics at each corner, with the tester's 10 ns of input
and output delay at a 40 ns period:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Corner
     - ``ilock_n`` to the latest pad (``ch_out[26]``), pin to pin
     - Setup slack
     - Hold slack (earliest pad, ``ch_out[0]``)
   * - slow
     - 7.121 ns
     - +12.579 ns
     - +5.418 ns
   * - typical
     - 4.201 ns
     - +15.499 ns
     - +3.293 ns
   * - fast
     - 2.878 ns
     - +16.822 ns
     - +2.165 ns

The functional interlock is 9 ps slower, from the new buffer on the ``ilock_n`` pad's net. The setup figure of
``func`` moved by 8 ps on the rerouted read data paths, and stays positive.

Own checks
----------

All passed on the revision's database with the sign-off's parasitics:

- floorplan and scan with the patched chain trace, 26 of 26; its failing case, with chain 0's gate taken off the
  interlock, breaks chain 0 off as it should;
- utilization, keep-out, channel spread and interlock, 4 of 4;
- own IR at 1.25 times the workload and current density;
- scan shift through all four chains, 4 of 4 (the broken chain 3 alone fails in the failing case);
- four-state, 69 of 69 outputs known;
- final-netlist runs, 10 of 10: the eight runs of 1.0 and ``testmode-interlock`` at the slow and fast corners;
  on the 1.0 netlist ``testmode-interlock`` fails ("scan-output pads 1111 ... 40.0 ns after ilock_n fell with
  clk stopped, expected 0000");
- the test-mode proof against 1.0, and both of its failing cases;
- the pinout table, traced through the interlock gates, matches ``doc/pinout.rst``;
- current density, worst 28.2% of the limit on a Metal1 rail with banks 1 and 5 under BIST, as in 1.0;
- ``make eco-handoff``: 14 views, with the sign-off's parasitics.

The stricter antenna reading (``make antenna-strict``) on the revision's stream took 4,159 s with two threads
and found no marker in its 31 rule categories ("check: PASS antenna-strict: no marker in 31 rule categories").
On the 1.0 stream it had marked ``g_slice[48].u_slice._45_/A1`` at 200.81 and ``g_side[2].theta[8]_reg/D`` at
200.36. The diodes beside both gates cured them, and the diodes on the interlock net kept its 3 mm branches clear.

The stream differs from 1.0's as a layout (``make gds-compare``), as it must: the new cells change the base
layers where they stand.

The release build
-----------------

``make signoff SIGNOFF_FLAGS=--record`` of commit ``f797fa5``, from a clean checkout into an empty build folder
with an empty ``HOME``, at the flow's pinned threads (six, and eight for routing), took 3 h 6 min (11,135 s):

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Part
     - Ended after
     - Result
   * - 1.0, synthesis to the filled stream
     - 1 h 30 min
     - database, DEF and netlist byte for byte those of the 1.0 release build
   * - Revision 1.1: patches, synthesis, edit, both proofs, route, stream, timing in each mode
     - 1 h 53 min
     - the edit placed 29 cells (18 logic cells, 11 diodes) and the antenna round after routing 3 more diodes
       (905 diodes on the chip against 891); database, DEF and netlist byte for byte those of the revision run
       above
   * - Both sign-offs side by side
     - 2 h 37 min
     - ``bhangradrum``: SIGNOFF OPEN, 28 passed; ``bhangradrum-eco``: SIGNOFF OPEN, 29 passed; open in both:
       routing (the 'tool:' row)
   * - Own checks of both, and the stricter antenna reading beside them
     - 3 h 6 min
     - all passed; the stricter reading took 4,176 s and found no marker in 31 rule categories

The figures of both sign-off reports equal those of the runs above in every one of their 101 (1.0) and 106
(1.1) figures except ``rtl_simulation_s`` (7.088 s and 7.391 s in this run), and ``--record`` wrote a
``runs/signoff.csv`` equal to the committed one. The own checks gave the same figures: floorplan and scan 26 of
26 on both databases, with the revision's failing case breaking chain 0 off; utilization 53.06%; channel spread
0.682 ns; interlock 13.393 ns (1.0) and 13.402 ns (1.1); IR at 1.25 times the workload VDD 0.32%, VSS 0.23% on
both; current density 28.2%; scan shift 4 of 4 on both, with the broken chain 3 alone failing; four-state 69 of
69 on both, with the open reset failing; final-netlist runs 8 of 8 on 1.0 (interlock 12.522 ns slow, 4.918 ns
fast) and 10 of 10 on 1.1 (interlock 12.531 and 4.922 ns; test mode with ``clk`` stopped, the latest scan-output
pad 6.549 and 2.519 ns, all 64 pads 12.281 and 4.823 ns), with ``testmode-interlock`` failing on the 1.0 netlist
as it should; the test-mode proof 64 of 64 pads and 25,541 of 25,541 points, with both failing cases; the
shift-mode paths from ``ilock_n`` to ``ch_out[26]`` with setup slack +12.579, +15.499 and +16.822 ns and hold
slack on ``ch_out[0]`` of +5.418, +3.293 and +2.165 ns at the slow, typical and fast corners.

After the run, on the same build: ``make eco-pinout-check`` passed ("doc/pinout.rst matches the database"), and
``make eco-handoff`` wrote its 14 views ("handoff: PASS 14 files"). ``make gds-compare``'s script, run sixteen
times on the revision's stream against the earlier run's, reported different layouts in the first run, started
while the hand-off was reading the same build, and the same layout in the fifteen after it (six of them three at a
time), on two files that had not changed. That check's verdict is therefore not taken as proof on its own (README,
open items), and the script now names the first differences with its verdict.
