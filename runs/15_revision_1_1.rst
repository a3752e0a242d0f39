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

FIGURES_FROZEN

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
3. The third route is the one signed off below.

In both the second and third routes the antenna check after routing found one net, ``net3922``, in violation at
``g_side[1].theta[8]_reg``, which the rerouting of the net to the new diode beside ``g_side[2].theta[8]_reg``
had lengthened. One round of the flow's antenna repair added three diodes and cleared it.

FIGURES_SIGNOFF
