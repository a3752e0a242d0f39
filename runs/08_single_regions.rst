Single-rectangle regions and the focus unit's long paths
========================================================

The first full pass left global routing with 101,275 overflow after one pass and setup 4.9 ns short. This
record covers the causes found on that database and the changes that removed them, judged at placement and at
one pass of global routing.

Cause of the overflow
---------------------

Binning the first pass's congestion report in 120 um squares put almost all of the horizontal overflow in two
strips along both sides of the lane's fence in the spine, and the vertical overflow over the macros. A density map
of global placement (``3_1_global``) showed why. The global placer spreads a region over the bounding box of its
boxes, and the centre region had two boxes, one on each side of the lane's fence. The centre units were placed
across the spine and the legalizer then packed them into the free rows beside it. A trial region that also
reached up the spine put cells over the macros of rows 2 and 3 for the same reason.

Over the macros, the vertical demand came mostly from the channel shadow read-back, a 64-to-1 multiplexer in
the centre band fed by 1,152 wires from all four edges (9,412 of the 13,519 vertical overflow over the macros on
the one-rectangle floorplan with the old netlist), and then from the bank read data and the side register buses.

Changes
-------

- Every region is one rectangle. The lane shares the centre band with the centre units, and the spine carries
  only its wires to the channels.
- Each side reads its shadow registers through a chain of slices from both ends to its middle slice, and a side
  register returns the value. A channel read answers two cycles later than before.
- The focus unit's CORDIC runs one step a cycle (fourteen cycles), and the divider loads the product from its
  registers. The focus entries take the registered products one cycle after the last Booth step.
- Each lane registers its operation from the sequencer, so that the bank select starts in the centre band.
- The fences are dissolved before global routing, because antenna diodes join no group and could not be
  legalized out of the middle of the centre band (DPL-0036 after 426 antenna violations).
- Global routing keeps 65% of Metal2 and 50% of Metal3, 15% of Metal4 and Metal5, for the detailed router.

Results
-------

One pass of global routing (``-congestion_iterations 1``, adjustments 0.5, 0.25, 0.15 and 0.1):

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Database
     - Horizontal
     - Vertical
     - Total
   * - Old netlist, centre region with the spine extensions, global placement
     - 27,714
     - 19,804
     - 47,518
   * - Old netlist, one rectangle, global placement
     - 467
     - 14,615
     - 15,082
   * - New netlist, one rectangle, global placement
     - 685
     - 12,997
     - 13,682
   * - New netlist, after placement repair
     - 79
     - 12,873
     - 12,952

With its iterations, global routing of the repaired placement ended with no overflow after 7 iterations (56 s)
at the old adjustments and after 10 (77 s) at the new ones. The database after the tree and repair in every
mode, at a core of 2,419.2 um and before the lane change, routed globally with no overflow in 80 s, against
101,275 after one pass and no convergence in 55 minutes before.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Stage, core 2,419.2 um, before the lane change
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
   * - Placement, ideal clocks
     - +0.179
     - 0
     - not repaired
   * - Tree and ``func`` repair
     - -1.096
     - -9.444
     - +0.082
   * - ``bist`` repair
     - -0.952
     - -6.475
     - +0.100
   * - Last ``func`` setup repair
     - -0.974
     - -6.524
     - -0.209

Placement had 64,488 cells and 1,006,103 um2 (54.1%). After the tree the worst path ran from the sequencer's
bank select in the west band to the lane's entry adder, which led to the lane change; the hold miss is the
``spi_cs_n`` removal check on the SPI armed flag, which the last setup repair undid and which is now repaired
after it. The bench passes with every change (14 runs), and an iteration takes 2,110 cycles (2,102 before).
