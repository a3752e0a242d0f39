Bhangradrum-HFC integration notes
=================================

Bhangradrum-HFC is a 64-channel HIFU phase solver and burst driver on one IHP SG13G2 die of |die_width| um by
|die_height| um. It has 100 pads, 25 on each side, with 78 signal pads and 22 supply pads. The core runs from
1.2 V and the pad ring from 3.3 V. Every pad cell has a 70 um square bond pad on TopMetal2 outside it, towards
the die edge. The registers, SPI frames and pin behaviour are given in the interface description
("Bhangradrum-HFC interface"). This page gives what you need to place the die in a package and on a board.

Pinout
------

Coordinates are in um from the south-west corner of the die. The pad centre is the centre of the pad cell and
the bond centre is the centre of its bond pad. The index counts along each side from its south end (west and
east sides) or its west end (north and south sides). The BIST column applies while the memory BIST runs, which
it does in normal operation with ``test_mode`` low. In the test mode column, "unused" marks an output that follows
its register and carries nothing that you need to compare.

The table is generated from the final database by ``make pinout`` (``flow/pinout.py``), and ``make
pinout-check`` fails when it no longer matches the database.

.. include:: pinout.rst
   :end-before: .. pads end

Supplies
--------

.. list-table::
   :header-rows: 1
   :widths: 14 14 22 50

   * - Net
     - Nominal
     - Range timed
     - Pads
   * - ``VDD``
     - 1.2 V
     - 1.08 V to 1.32 V
     - 4, one at the centre of each side
   * - ``VSS``
     - 0 V
     -
     - 4, beside each ``VDD`` pad
   * - ``IOVDD``
     - 3.3 V
     - 3.0 V to 3.6 V
     - 7, two on the north, east and south sides and one on the west side
   * - ``IOVSS``
     - 0 V
     -
     - 7, beside each ``IOVDD`` pad

You must bond every supply pad. The core grid is fed only from the four ``VDD`` and four ``VSS`` pads, through a
ring around the core, and its drop and current density are analyzed with every one of them bonded. The pad cells
abut, so their buses also carry all four nets around the pad ring.

Power at the workload
~~~~~~~~~~~~~~~~~~~~~

The workload is the solver iterating on a random-phase matrix while all 64 channels burst at a 3 MHz carrier. Its
power comes from the activity of that simulation annotated on the final netlist, counted over the peak window in
which the solver loops with all lanes busy and every channel bursts (63.45 us at the end of the run).

.. list-table::
   :header-rows: 1
   :widths: 50 18 32

   * - Figure
     - Value
     - Source
   * - Power on the peak window, typical corner, pads' own power included
     - 72.27 mW
     - sign-off of the build of commit ``bce7955``
   * - The same for revision 1.1
     - 107.61 mW
     - revision 1.1's release build, sign-off on the peak window
   * - Static drop at 1.25 times the peak, ``VDD`` and ``VSS``
     - 0.32% and 0.21%
     - ``make check-ir`` on the build of commit ``bce7955`` with its sign-off's power
   * - Grid design basis
     - 80 mW
     - plan, section "Power grid"

At the design basis, each core net carries 83 mA at 1.25 times peak power, or 21 mA through each core supply pad.
A memory BIST draws about 8.4 mA in each macro under test (an estimate from the typical SRAM view), and it works
on two macros at a time.

The output pads draw their switching current from ``IOVDD``. With 10 pF on every channel and every channel
toggling once per carrier period at 3 MHz, this is about 21 mW (6.3 mA), an estimate from the load alone.

Timing at the pins
------------------

Every budget counts from the pin of its clock. The constraints of each mode are in the hand-off's SDC files.

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - Pins
     - Clock
     - Requirement
   * - ``clk``
     -
     - 100 MHz in use and during memory BIST, 25 MHz in test mode
   * - ``ch_out[63:0]``, ``stat_*``
     - ``clk`` rising
     - Change between 2 ns and 12 ns after the edge, with 10 pF of board load. All 64 channels lie within 2 ns
       of each other.
   * - ``spi_sck``
     -
     - At most 25 MHz, with 1 ns of uncertainty
   * - ``spi_mosi``
     - ``spi_sck`` rising
     - Driven between 0 ns and 16 ns after an edge and sampled on the next edge
   * - ``spi_cs_n``
     - ``spi_sck`` rising
     - Falls at least 20 ns before the first rising edge and rises at least 20 ns after the last, while
       ``spi_sck`` may still be high (the interface description, section "SPI frames")
   * - ``spi_miso``
     - ``spi_sck`` rising
     - Valid at most 20 ns after the edge that launches it, so you sample it on the next edge
   * - ``trig``
     - none
     - Asynchronous, taken in by a two-stage synchronizer, with the pulse lengths of the interface description,
       section "Pins"
   * - ``ilock_n``, ``rst_n``
     - none
     - Asynchronous, each taken in by a two-stage synchronizer, with the minimum pulse lengths of the interface
       description, section "Resets"

A low level on ``ilock_n`` clears every channel output through an asynchronous clear, whether or not ``clk``
runs.

.. list-table::
   :header-rows: 1
   :widths: 34 12 18 18 18

   * - Figure at the slow corner
     - Budget
     - Release build (``27ba661``)
     - Revision 1.1
     - Release 2.0 (``e6fc1f8``)
   * - Latest channel output after ``clk``
     - 12 ns
     - 8.389 ns
     - 8.389 ns
     - 8.884 ns
   * - Spread of the 64 channel outputs
     - 2 ns
     - 0.682 ns
     - 0.682 ns
     - 0.454 ns
   * - ``ilock_n`` to the last channel output
     - 40 ns
     - 13.393 ns
     - 13.402 ns
     - 13.032 ns
   * - ``ilock_n`` to the last scan-output pad in test mode
     - 40 ns
     - not bounded
     - 7.121 ns
     - 7.763 ns (simulated)

The release figures come from the timing report (latest output) and from ``make check-channel-spread`` and ``make
check-interlock`` on the release build, commit ``27ba661``, with the parasitics of its sign-off. The revision's come
from ``make check-channel-spread`` (latest output and spread), ``make check-interlock`` and ``make eco-shift-paths``
(a target of the tag ``v1.1``) on its database, with the parasitics of its sign-off (run record "Revision 1.1 on the
routed database of release 1.0"). Release 2.0's come from ``make check-channel-spread`` and ``make check-interlock``
on its release build, with the parasitics of its sign-off. Its test-mode figure is the slow corner's final-netlist
simulation (``make final-sim``, run ``testmode-interlock``), with ``clk`` stopped.

Test
----

Scan
~~~~

The chip has four scan chains, which share their inputs with the SPI and trigger pins and their outputs with the
first channel pad of each side.

.. include:: pinout.rst
   :start-after: .. chains start
   :end-before: .. chains end

To run a scan test:

1. Hold ``ilock_n`` and ``rst_n`` high and set ``test_mode`` high. In test mode ``rst_n`` drives every
   asynchronous reset directly, and the SPI logic runs on ``clk``. ``ilock_n`` low holds all 64 channel pads
   low in test mode as well, the four scan outputs included (revision 1.1), so the chains can be read only
   while it is high.
2. Run ``clk`` at 25 MHz.
3. Set ``scan_en`` high to shift. The bit that you drive after rising edge ``n`` leaves its chain after rising
   edge ``n + L``, where ``L`` is the chain's flip-flop count. Lockup latches add no edge.
4. Set ``scan_en`` low for the capture cycles, which are timed at the same 25 MHz.

Drive the scan inputs and ``scan_en`` at most 10 ns after a rising edge of ``clk``, and sample the scan outputs
in the last 10 ns before the next rising edge.

Memory BIST
~~~~~~~~~~~

The memory BIST runs in normal operation at 100 MHz. You start it by writing bit 5 of ``CTRL`` (``0x00000020``
to address ``0x4001``) over SPI. ``stat_busy`` stays high while it runs, for about 41,000 cycles. Then
``STATUS.BIST_DONE`` (bit 7) is set and ``STATUS.BIST_FAIL`` (bits 23:16) holds one fail bit for each bank. The
BIST overwrites the whole matrix, so you must load it again afterwards.

Revision 1.1
~~~~~~~~~~~~

Revision 1.1 changes two things that you can see at the pins. The ``ID`` register (address ``0x4000``) reads
``0x42480002``, where 1.0 reads ``0x42480001``. In test mode, the four scan-output pads (``ch_out[0]``,
``ch_out[7]``, ``ch_out[26]`` and ``ch_out[45]``) now obey ``ilock_n``: with ``ilock_n`` low all 64 channel pads
are low in every mode, with or without ``clk``. On a 1.0 chip those four pads follow the chains in test mode
whatever ``ilock_n`` does, so a board that can raise ``test_mode`` must keep the transducers off a 1.0 chip
while it does. Pinout, timing budgets, scan chains and supplies are the same in both revisions.

Revision 2.1
~~~~~~~~~~~~

Revision 2.1 is a metal-only change of release 2.0. Every base layer, from the wells to the contacts, is the
same as in 2.0, so 2.1 can be made from 2.0's base wafers. The masks that change are listed below. It changes
two things that you can see at the registers:

- ``STATUS.TRIG_MISSED`` (bit 10) is set by every rising edge of ``trig`` with ``TRIG_EN`` set that starts no
  burst, and stays set until an ``ERR_CLEAR`` or ``rst_n`` (the interface page, "Missed triggers"). On 2.0 and
  earlier the bit reads 0.
- ``ID`` reads ``0x42480003``. Release 2.0 and revision 1.1 read ``0x42480002``, and release 1.0 reads
  ``0x42480001``.

Pins, timing budgets, supplies, scan chains and test mode are those of 2.0.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Revision 2.1
   * - Masks that change
     - Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4 and Metal5, with the metal fill of Metal2 to Metal5. Every
       layer from the wells to the contacts, Metal1 and the two top metals with their vias are those of 2.0
       (``make eco-masks``, run record "Revision 2.1: a metal-only change from the spare cells").
   * - Spare cells in use
     - 11 of the 539 spare logic cells, in groups 10, 14 and 23, listed with the net that each drives in the
       ``spare_cells.csv`` of 2.1's hand-off (column ``use``). 528 stay free, and every group keeps at least one
       cell of each kind except those listed there.
   * - Scan
     - In revision 2.1 the flag's flip-flop is a spare ``sg13g2_dfrbp_1``, which has no scan input, so it is in
       no chain. The chains and their lengths are those of 2.0. The chains can neither load nor observe the flag,
       so a fault in its next-state logic is found only by a functional test of ``STATUS`` over SPI. The two read
       terms end at ``rdata_q[10]`` and ``rdata_q[0]``, which are scan flip-flops, so a capture cycle sees them
       with the flag at whatever value it holds. The flag is cleared by ``rst_n``, which test mode drives
       directly, so it is 0 at the start of every test. Release 3.0 puts the flag in a chain (see "Release
       3.0").

Keep-out for the analog group
-----------------------------

A 300 um square at the south-west corner of the core is kept free for a temperature sensor and a process monitor
that will be placed later. On the die it spans x from |keepout_west| um to |keepout_east| um and y from
|keepout_south| um to |keepout_north| um, as ``make pinout`` reads it from the database.

The square holds no cells, macros, signal routing, core straps or fill, and every metal layer from Metal1 to
TopMetal2 is obstructed in it. Only the wells of the cells along its edges reach into it, by less than 0.4 um.
The core supply ring runs just outside its west and south edges. The first two pads of the west and south sides,
next to it, are an ``IOVDD`` and ``IOVSS`` pair, so no signal pad faces the square.

Hand-off views
--------------

``make handoff`` writes the views from the final database and the final stream of a finished build into
``build/flow/handoff`` (``HANDOFF_OUT``). It builds no stage of the flow itself, so you run it after ``make
flow-gds`` or ``make signoff``. It fails unless every file below exists and is not empty, and
``manifest.txt`` lists each file with its size and checksum and says where the parasitics came from.
Revisions 1.1 and 2.1 wrote their own views with ``make eco-handoff``, which runs from the tags ``v1.1`` and
``v2.1``.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Content
   * - ``bhangradrum.gds``
     - The sealed and filled stream that the sign-off checks
   * - ``bhangradrum.lef``
     - Abstract of the chip, with the bond pads as pins and every metal layer blocked elsewhere
   * - ``bhangradrum.v``, ``bhangradrum_pg.v``
     - Final netlist, without and with supply pins
   * - ``bhangradrum_<corner>.lib``
     - Timing model of the chip in ``func`` mode at ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
       ``fast_1p32V_m40C``
   * - ``bhangradrum_<corner>.spef``
     - Parasitics at the same three corners
   * - ``bhangradrum_<mode>.sdc``
     - Constraints of ``func``, ``bist`` and ``shift`` as the timer reads them
   * - ``spare_cells.csv``
     - Group, instance, cell, place (um, lower left) and orientation of every spare cell, as the spare stage
       planned them ("Spare cells" in the plan), copied once the final database has passed the spare check

The parasitics are extracted with the kit's rules, with the capacitance scaled by 1.12 for the slow corner and
0.88 for the fast one. When you give the sign-off's parasitics folder in ``CHECK_SPEF_DIR``, its files are taken
instead. They hold the same extraction and state the corner's scale in their capacitance unit.

Each timing model is written in an OpenROAD session of its own, because with several corners loaded the fast
model takes the slow delays. The models cover the ``func`` mode only. They are written from the ``func``
constraints without their ``set_driving_cell``, so that the arcs from the inputs start at the pin and leave
the board's driver to your own timing. Against models written with it, 19 values of each model changed, by
at most 0.36 ns at the slow corner, 0.23 ns at the typical and 0.17 ns at the fast one (the models of the
clean build of commit ``7981a5d`` against those of the earlier run of commit ``27ba661``, whose databases are
the same). The ``VDD`` and ``VSS`` pins of the
abstract also list the core ring and straps, which the database holds as pins of those nets, so you bond only
to the bond pads of the pinout. The netlists keep every physical cell (fill, decap, pad fillers, corners and bond
pads). The kit has no Verilog model of ``bondpad_70x70``, so a simulation needs an empty module of that name
with one ``inout pad``.

Release 2.0
-----------

Release 2.0 changes no function. The register map, the SPI frames, the pinout's order and the ``ID`` register
(``0x42480002``) are those of revision 1.1, and revision 1.1's testbench passes on it unchanged. The registers that
hold their value now sit behind clock gates, which lowers the core's power on the peak window, and the die is
3,237 um square. Every pad keeps its side and index, but the pad and bond coordinates of the pinout move with the
smaller die.

The die carries 49 groups of spare cells for a later metal-only change: in each, two ``sg13g2_nand2_1``, two
``sg13g2_nor2_1``, two ``sg13g2_inv_1``, one each of ``sg13g2_and2_1``, ``sg13g2_or2_1``, ``sg13g2_mux2_1``,
``sg13g2_buf_4`` and ``sg13g2_dfrbp_1``, with their inputs tied low and their outputs open. Every point of the
standard-cell rows lies within 350 um of a group. Their places are in ``spare_cells.csv`` of the hand-off views.

Release 3.0
-----------

Release 3.0 is a full mask set with the pinout, pad ring, pin order, outline (3,237 um square), keep-out, macro
places and supplies of revision 2.1, so it takes 2.1's package and board as they are. Every mask changes. The
rest of these notes hold for 3.0, apart from the three changes below and the spare cells: 3.0 uses none of them,
so all 49 groups are free, and its ``spare_cells.csv`` has no ``use`` column.

``ID``
~~~~~~

``ID`` (address ``0x4000``) reads ``0x42480004``. Revision 2.1 reads ``0x42480003``, release 2.0 and revision 1.1
read ``0x42480002``, and release 1.0 reads ``0x42480001``. A test program or host that must know how a chip
treats a ``BURST`` during a burst can tell 3.0 from 2.1 by it.

``BURST`` during a burst
~~~~~~~~~~~~~~~~~~~~~~~~

A ``BURST`` command is rejected, and sets ``STATUS.REJECT``, when its ``CTRL`` write is taken in any cycle from the
cycle in which a burst's start is decided to the burst's last cycle, whether that burst began on ``trig`` or on
``BURST``. In the cycles of the interface page ("Bursts and commands"), that is every write cycle from ``F - 2``
to ``E``. A ``BURST`` written in ``E + 1`` starts the next burst, with its first cycle at ``E + 4``. On 2.0 and 2.1
a ``BURST`` written in cycle ``F - 2`` of a burst started by ``trig`` is dropped without setting ``REJECT``, so
there a ``BURST`` could start nothing and leave ``REJECT`` clear. The running burst is not affected in either
case.

The interface's conflicts table also states by cycle what a ``trig`` edge does when ``ilock_n`` falls in the same
cycle, which revision 2.1 left open. At the pins the only uncertainty left is the one cycle of each synchronizer.

Scan chains
~~~~~~~~~~~

The four chains keep their scan-input pins and scan-output pads, and the scan test runs as described in "Scan"
above. The chains are stitched again along the placement, so the order of the flip-flops in every chain, the
chain lengths and the lockup latches differ from 2.1, and the patterns of 2.0 and 2.1 do not fit 3.0. Revision
3.1's new registers change its chains again, so 3.0's patterns do not fit 3.1, and revision 3.2's placement
stitches them in another order, so 3.1's patterns do not fit 3.2, nor 3.2's patterns revision 3.3. Generate
each layout's patterns from its own hand-off netlist. The chain table of "Scan" gives the lengths from the final database.

The missed-trigger flag, the register file's ``u_core.u_regs.trig_missed_q`` (flip-flop
``u_core.u_regs.trig_missed_q_reg`` of the netlist), is an ordinary scan flip-flop and is now in a chain, so
patterns load and observe it like any other register. As in 2.1, ``rst_n`` clears it. On revision 3.4's build
(run record "Revision 3.4: a TopMetal1 plate over the slit width"), the chains hold 1,942, 1,933, 1,941 and 1,935
flip-flops (chains 0 to 3), and the flag stands at place 585 of chain 0, counted from the scan input, with 1 for
the first flip-flop after the scan-input pin.

Counted so, a flip-flop at place ``P`` in a chain of ``L`` flip-flops takes bit ``L - P + 1`` of the ``L`` bits
that you shift in, and its captured value is bit ``L - P + 1`` to leave the chain when you shift out.

Not signed off
--------------

The chip is not signed off: the sign-off's verdict on the release build is SIGNOFF OPEN, with one row open in
``signoff/pending``. The routing check counts the 78 signal ports on the bond pads' TopMetal2 as nets above
Metal5; that row's reason starts with "tool:", and the own floorplan check, which finds signal wiring only up to
Metal5, stands in for it. Every other check of the sign-off passes. The README lists the open items and the
known weaknesses.
