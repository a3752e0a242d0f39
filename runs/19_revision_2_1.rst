Revision 2.1: a metal-only change from the spare cells
======================================================

This record covers revision 2.1, the first change that uses release 2.0's spare cells: a sticky
``STATUS.TRIG_MISSED`` flag, ``ID`` = ``0x42480003``, and a cure for the one net that the stricter antenna reading
marked on 2.0's stream. The change is planned in "Revision 2.1" and reviewed in the design review, rows G1 to G8.
It rewires 11 spare cells of 2.0's final routed database and routes only the nets whose pins change, so every
base layer stays as 2.0 has it.

The release build
-----------------

RELEASE_BUILD_TEXT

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
