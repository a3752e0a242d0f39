Revision 1.1
============

Revision 1.1 is an engineering change on the routed database of release 1.0. It makes the four scan-output
channel pads obey the interlock in test mode and changes the ``ID`` register to ``0x42480002``. Nothing else
changes in function. The 1.0 RTL, flow scripts and database stay as they are, so the flow still rebuilds 1.0
exactly, and the change is applied on top of that build.

Release 1.0 has no spare cells, so a metal-only change is not possible. The new cells take filler sites, so the
change alters the base layers where they stand, and every mask changes.

The change
----------

In 1.0, ``ilock_n`` low clears the 64 channel output registers in every mode. In test mode, however,
``ch_out[0]``, ``ch_out[7]``, ``ch_out[26]`` and ``ch_out[45]`` are driven by the scan multiplexers
``g_ch_pad[c].g_scan.u_scan_mux`` from the last flip-flop of scan chains 0 to 3, which the interlock does not
clear. A tester or board fault that raises ``test_mode`` with the transducers connected can therefore drive
four elements while ``ilock_n`` is low. In 1.1 each of these multiplexers takes its scan input through a
two-input AND gate whose second input is ``ilock_n``, so that ``ilock_n`` low holds all 64 channel pads low in
every mode, with or without ``clk``.

The ``ID`` register reads ``0x42480002``, so that host software can tell 1.1 from 1.0.

RTL and testbench
-----------------

The RTL and testbench changes are patches in ``eco/``, which ``make`` applies to a copy under
``build/eco/src``.

* ``rtl/bhangradrum.v``: a kit cell ``sg13g2_and2_1`` named ``u_scan_gate`` in each ``g_ch_pad[c].g_scan``
  block, with ``A`` on the chain output, ``B`` on ``ilock_n_core`` and ``X`` on the multiplexer's ``A1``.
  It is a cell, like the multiplexer, because synthesis would fold it around the core's constant scan output.
* ``rtl/regs.v``: ``ID_VALUE`` is ``32'h42480002``.
* The testbench gains a run with ``ilock_n`` low in test mode, in scan shift and in capture, and reads
  ``0x42480002`` from ``ID``.

Netlist change
--------------

The change script ``eco/eco.tcl`` reads the 1.0 ``6_final.odb`` and finds every object by query.

.. list-table::
   :header-rows: 1
   :widths: 28 12 60

   * - Cells
     - Count
     - Connection
   * - ``g_ch_pad[c].g_scan.u_scan_gate``, ``sg13g2_and2_1``
     - 4
     - ``A`` on the net that drove the multiplexer's ``A1`` in 1.0 (the chain's last flip-flop), ``B`` on the
       interlock net below, ``X`` on ``A1``.
   * - Interlock net: one ``sg13g2_buf_4`` on ``ilock_n_core``, then the buffers that ``repair_design`` adds
     - 1 + about 8
     - The buffer's input is the ``ilock_n`` pad's core-side net, so that the 1.0 interlock path sees one more
       pin load and no more wire.
   * - ``u_core.u_regs.id_*``: three ``sg13g2_nor4_1`` and a ``sg13g2_nor3_1`` over ``bus_addr``, an
       ``sg13g2_and4_1`` and an ``sg13g2_and3_1`` with ``register_read_q``
     - 6
     - ``id_read`` is high in the cycle in which ``rdata_q`` takes the read word of address ``0x4000``.
   * - ``sg13g2_nor2b_1`` before ``rdata_q[0]``, ``sg13g2_or2_1`` before ``rdata_q[1]``
     - 2
     - ``D`` of bit 0 becomes ``D & ~id_read`` and ``D`` of bit 1 becomes ``D | id_read``.
   * - ``sg13g2_antennanp``
     - 2
     - Beside the two gate inputs that the stricter antenna reading marked at ratios of 200.81 and 200.36.

Each new cell is placed in filler sites beside the pin that it drives, the buffers of the interlock net beside
the place where ``repair_design`` put them. Only fillers are removed; no 1.0 cell moves. The script then drops
the wires of every net that touches a new cell, routes incrementally, extracts, repairs what the change breaks,
fills the rows again and writes the database, netlist, DEF and the filled GDS with the seal ring.

Before any routing, the netlist is judged by equivalence: the sign-off's equivalence against the synthesis of the
patched RTL (functional mode), and a test-mode proof that the four scan-output pads are low whenever ``ilock_n``
is low, and that everything else is unchanged from 1.0 when ``ilock_n`` is high.

Modes and timing
----------------

In ``func`` and ``bist``, ``test_mode`` is 0 by case analysis, which disables the multiplexers' ``A1`` arcs, so
the gates add no path. The ``ilock_n`` pad's net gains one pin, and the read path into ``rdata_q[0]`` and
``rdata_q[1]`` gains one gate. In ``shift`` the change adds a path from ``ilock_n`` through the gates to the four
pads, timed against the tester period, and one gate on the four scan-out paths.

Sign-off
--------

The change has its own sign-off configuration, ``signoff/bhangradrum_eco.toml`` (name ``bhangradrum-eco``), with
the same limits as 1.0. Its ``[frozen]`` table starts at the 1.0 ``6_final.odb`` and keeps the ports, pins, pin
order, outline, clock tree and placement. Its goals bound the frozen check's figures, set from this plan before the first run. The frozen check counts
no filler cell, so the fillers that the new cells replace, and those that fill the gaps again, are in none of
these figures.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Figure
     - Bound
     - Basis
   * - ``cells_added``
     - 45
     - 23 cells planned above, a diode beside each input on the interlock net (up to 12), and up to 10 more
       buffers or diodes.
   * - ``cells_moved``, ``cells_removed``, ``cells_resized``
     - 0
     - New cells take filler sites only, and the repair may change only the new nets' cells.
   * - ``nets_rerouted``
     - 200
     - About 47 nets touch a planned cell and up to 17 more the spare cells, and the router may move wires of up
       to twice as many neighbours.
