Power grid
==========

.. include:: generated/power_grid_figures.rst
   :end-before: .. part straps

The core has one supply, ``VDD`` at 1.2 V with ``VSS``. Four pads of each net feed it, one ``sg13g2_IOPadVdd``
and one ``sg13g2_IOPadVss`` at the centre of each side. A ring of 20 um on TopMetal1 and TopMetal2 runs around the
core, and a mesh of straps on the same two layers spans it, vertical on TopMetal1 and horizontal on TopMetal2.
Metal1 follow-pin rails supply the rows, and Metal5 straps over each macro tie its Metal4 supply pins to the
mesh. The grid is fed from the pads alone. The grid stage of the flow (``flow/pdn.tcl``) builds it, and the
reasons for its sizes are given in the plan, section "Power grid".

The figures on this page come from |grid_run|. ``make grid-report`` measures them on the final database and
writes them, with the pictures, to ``doc/generated/power_grid_figures.rst`` and ``doc/images/grid_*.png`` (see
`Regenerating this page`_).

.. image:: images/grid_layout.png
   :width: 600

The picture shows the die at 4 um a pixel. ``VDD`` is red and ``VSS`` blue, darker on TopMetal1 and lighter on
Metal5, the macros are grey, the core supply pads are outlined and the keep-out is hatched in orange.

The grid as built
-----------------

Layers and vias
~~~~~~~~~~~~~~~

The straps of the two nets alternate, so that every 100 um of the core holds one strap of each net on each top
layer. Beside the pads the mesh holds more straps, so that the current of a pad spreads into the mesh near the
ring instead of running along it. Under every TopMetal1 strap a stack of Via1 to TopVia1 joins the rails, and
the Metal5 straps cross the ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins of the macros with Via4 and meet the
TopMetal1 straps with TopVia1.

.. include:: generated/power_grid_figures.rst
   :start-after: .. part straps
   :end-before: .. part vias

.. include:: generated/power_grid_figures.rst
   :start-after: .. part vias
   :end-before: .. part feeds

Feeds
~~~~~

Each core supply pad joins its own ring through a join of its own, up to 16 um wide, which the flow adds on the top
layer that crosses that side of the ring. Where a strap of the join's own net runs beside it on that layer, the
join either stays 5 um clear of the strap or overlaps it, and the shape that the two make stays under 30 um across,
the widest that the kit allows without slits. The grid generator adds links of its own between the core ring and
the supply buses that run through every cell of the pad ring, so current also runs along the pad ring and enters
the core ring beside other pads. A link on the layer of the ring segments that it meets ends 2 um short of the
outer one, so it reaches no ring and carries nothing. The table counts, for each side, the links and those that
reach the core ring.

.. include:: generated/power_grid_figures.rst
   :start-after: .. part feeds
   :end-before: .. part budgets

.. image:: images/grid_west_feed.png
   :width: 450

The picture shows the west pair of core supply pads at 1 um a pixel, with the ``VDD`` pad below the ``VSS`` pad,
their joins, the ring, and the links beside the neighbouring pads.

Keep-out
~~~~~~~~

The 300 um square at the south-west core corner, |keepout_box|, holds no cells, routing or core straps. The grid
holds |keepout_inside| wires or vias inside it. The straps that would cross it stop at its edge (|keepout_cut|),
while the ring runs outside the core and is whole.

Budgets
-------

The sign-off runs the testbench's workload on the final netlist, with the parasitics that it extracts, and
gives the chip's power at the typical corner. The pads' own power is left out, because their drivers draw from
the I/O supply, which leaves |workload_mw| for the core. The grid is judged at 1.25 times that power,
|margin_mw|, which is |rail_ma| in each rail, or |pad_ma| for each pad if the four pads shared it evenly. The
plan sized the grid for 80 mW, that is 83 mA a rail and 21 mA a pad at 1.25 times.

The static drop must stay within |margin_limit_pct| of the supply in each rail at 1.25 times the workload's
power, |margin_limit_mv|. Drop is linear in current, so at the workload's own power the limit is
|workload_limit_pct|, |workload_limit_mv|, which is the limit that the sign-off applies. Every strap, via and
ring segment must carry less than 70% of the technology LEF's ``DCCURRENTDENSITY`` at 1.25 times the workload.
The limit is given per um of width for wires and per cut for vias, so the current of a via array is shared
among its cuts.

.. include:: generated/power_grid_figures.rst
   :start-after: .. part budgets
   :end-before: .. part limits

.. include:: generated/power_grid_figures.rst
   :start-after: .. part limits
   :end-before: .. part drops

Results at 1.25 times the workload
----------------------------------

Static drop
~~~~~~~~~~~

The worst static drop is |vdd_drop| on ``VDD`` and |vss_drop| on ``VSS``, against |margin_limit_mv|. The
sign-off's own analysis of the same database at the workload's power gives |vdd_signoff_drop| and
|vss_signoff_drop|, against |vdd_drop_workload| and |vss_drop_workload| here. The sign-off feeds each rail at one
point on each pad's join, where this analysis feeds it at the pads' TopMetal2 pins, so the two differ
slightly.

.. include:: generated/power_grid_figures.rst
   :start-after: .. part drops
   :end-before: .. part pads

.. image:: images/grid_ir_vdd.png
   :width: 400

.. image:: images/grid_ir_vss.png
   :width: 400

The maps show ``VDD`` and ``VSS``. Each pixel is the worst node within 8 um, from blue at no drop to red at
|map_scale_mv|, the worst drop of either rail, along the bar at the bottom. The keep-out is outlined in orange.
Over the macros only the Metal5 straps have nodes.

Pads
~~~~

A pad's current is summed where the metal crosses the outline of its cell. Part of it runs along the pad ring
and enters the core ring through links beside other pads, so the table also gives the current that enters the
core ring on each pad's side. A pad on a side where few links reach the core ring (see `Feeds`_) delivers
less, because much of its current must run along the pad ring to the links of the neighbouring sides. The pad
that delivers the most current is |vdd_worst_pad| on ``VDD`` and |vss_worst_pad| on ``VSS``.

.. include:: generated/power_grid_figures.rst
   :start-after: .. part pads
   :end-before: .. part keepout

Current density
~~~~~~~~~~~~~~~

The table gives the worst element of each kind as a share of its ``DCCURRENTDENSITY``, with its place and load.
Pad links are the wires between the pad ring and the core ring, the supply pads' own joins among them. Metal5
fill is the metal that the grid generator adds in the via stacks between the rails and TopMetal1. The worst
element of all is |worst_share|, against a bar of 70%.

.. include:: generated/power_grid_figures.rst
   :start-after: .. part density
   :end-before: .. part bist

Memory BIST
-----------

The sequencer tests banks ``b`` and ``b + 4`` together at 100 MHz, and no simulation gives the activity of that
test on the final netlist. Each macro under test is therefore charged the largest access energy of its BIST
clock pin in the kit's typical view, |bist_pj|, in every cycle, with its leakage. That gives |bist_mw|, or
|bist_ma| a macro, and |bist_margin_ma| at 1.25 times. **Every BIST figure on this page is an estimate**,
because it rests on the typical view alone: the largest access energy is |bist_fast_pj| in the fast view and
|bist_slow_pj| in the slow one.

The rest of the chip stays at 1.25 times the workload. Each pair is analyzed in turn, and then all eight macros
under test at once, which the sequencer never does but which bounds every pair on the straps over the macros
(|bist_all_mw| in all).

.. include:: generated/power_grid_figures.rst
   :start-after: .. part bist-drops
   :end-before: .. part end

.. include:: generated/power_grid_figures.rst
   :start-after: .. part bist
   :end-before: .. part bist-drops

The worst element on and under the macro straps in any BIST case is |worst_macro_share| of its limit.

What the keep-out costs
-----------------------

The keep-out lies |keepout_pad_distance| from the nearest west or south core supply pad, along the ring. To see
what it costs, the report carries the |joined| straps that stop at it across it, to their other piece or to the
ring, with TopVia2 cuts where they cross, and solves the workload again on that grid. The grid exists only in the
report's session. The pad table above gives each pad's current on that grid, and the table below the drops.

.. include:: generated/power_grid_figures.rst
   :start-after: .. part keepout
   :end-before: .. part density

Without the keep-out, the current of no west or south pad would change by more than |keepout_pad_change|, and
the worst drop of either rail would change by |keepout_drop_change| at most. The keep-out thins the mesh only in the corner,
and the ring around it carries the south-west quarter's current from both sides, so the west and south pads
feed the core much as they would without it.

Method and limits
-----------------

OpenROAD's ``analyze_power_grid`` solves each rail alone. Every instance draws its power from the sign-off's
instance table, scaled to 1.25 times the workload, and the pads draw nothing. Each rail is fed at the
TopMetal2 pin shapes of its four core supply pads, and the pads' pins join all of a pad's pin shapes, so current
runs along the supply buses of the pad ring as it does on the chip. The layer and cut resistances are put back
to the technology LEF's values, in place of the flow's fits for signal wires.

The report takes the solver's branch currents and finds each node's drop from them. It fails when the worst node
drop differs from the solver's by more than 2%, when the pads' currents do not add up to the rail's current
within 2%, and when a net has no pad on a side, a join that misses its ring, or a grid wire on the other net's pad
pins. The current density of a wire is its load summed over the pieces that the solver splits it into, divided
by its width. This is the method of ``make check-ir`` and ``make check-current-density``, which judge the targets
in the sign-off; this page only reports.

The analysis is static. It does not cover dynamic drop, the I/O supply, the metal inside the macros, or the
pads' metal beyond their pins, and the resistances are the LEF's nominal values. The power is the sign-off's, at
the typical corner.

Regenerating this page
----------------------

``make grid-report`` reads the final database and a sign-off run, and rewrites
``doc/generated/power_grid_figures.rst`` and the four pictures ``doc/images/grid_*.png``. It runs OpenROAD with
``POWER_THREADS`` threads (two by default), and took about 16 minutes on the build named above.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Variable
     - Use
   * - ``FLOW_OUT``
     - The build folder, whose ``6_final.odb`` is analyzed (``REPORT_DB`` names another database)
   * - ``CHECK_SPEF_DIR``
     - The sign-off run's ``parasitics`` folder. The run is its parent folder, whose ``report.json`` and
       ``power/instances.tsv`` give the power. Without it the run is ``SIGNOFF_OUT``.
   * - ``REPORT_RUN``
     - The words that name the run on this page
   * - ``REPORT_OUT``
     - Folder for the analysis, by default ``FLOW_OUT/checks/reports``

The report fails without a sign-off run, since an estimated power would not be the workload's.
