Revision 1.1 on the peak window
===============================

The sign-off of 1.0 and 1.1 counted the workload run's power from its start to its end, 2.09 ms on the final
netlist. Most of that run loads the case over SPI, with the lanes gated off and the macros nearly idle. The
solve with all lanes busy and every channel bursting is only its last 63 us, the window that the bench marks
with ``FIGURE peak_start_ns`` and ``FIGURE peak_end_ns`` and checks with "the peak window has the solver looping
and all channels bursting". The grid basis of the requirements is that window, and the specification's limits
now name it (``[power] from_ns = "peak_start_ns"``, ``to_ns = "peak_end_ns"``). So the 52.3 mW of 1.0 and 1.1,
the sign-off's IR drop, and the own IR and current-density figures of both releases rest on the whole run, not on
the peak.

This record measures revision 1.1 on the peak window. It changes no layout.

The runs
--------

All runs read the release build of revision 1.1 (``make signoff`` of commit ``f797fa5``, a clean checkout of
that commit with ``build/`` at that build):

- the sign-off's parasitics, power and IR checks with the limits that name the window:
  ``signoff run signoff/bhangradrum_eco.toml --only parasitics,power,ir -j 4`` (SIGNOFF PARTIAL, 3 of 3
  passed),
- the own IR check at 1.25 times the window's power and the own current-density check on the same database,
  reading that run's power (``make check-power`` with ``POWER_SIGNOFF_REPORT`` set to that run's report),
- ``checks/power_groups.py`` on that run's instance table against the release build's.

The sign-off counted activity "from 2.02679e+06 to 2.09024e+06 ns of the run's 2.10114e+06" (63.45 us), with
99.548% of 226,320 pins annotated.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Whole run (release build)
     - Peak window
     - Limit
   * - ``power_mw``
     - 52.31
     - 107.61
     -
   * - ``clock_power_mw``
     - 27.43
     - 38.89
     -
   * - ``sequential_power_mw``
     - 19.18
     - 32.18
     -
   * - ``combinational_power_mw``
     - 1.21
     - 8.23
     -
   * - ``macro_power_mw``
     - 1.01
     - 4.80
     -
   * - ``pad_power_mw``
     - 3.48
     - 23.52
     -
   * - IR drop, VDD (sign-off)
     - 0.255% (3.06 mV)
     - 0.356% (4.27 mV)
     - 1.6%
   * - IR drop, VSS (sign-off)
     - 0.186% (2.23 mV)
     - 0.261% (3.13 mV)
     - 1.6%
   * - IR drop at 1.25 times, VDD (own)
     - 0.32%
     - 0.44% (5.28 mV)
     - 2%
   * - IR drop at 1.25 times, VSS (own)
     - 0.23%
     - 0.32% (3.85 mV)
     - 2%
   * - Current density, worst element (own)
     - 28.2%
     - 34.7% (a Metal1 rail, with banks 1 and 5 under BIST)
     - 70% of ``DCCURRENTDENSITY``

Every limit holds at the peak, so revision 1.1 keeps no open item from this measurement. The peak is twice the
whole run's power, and the core's share (84.1 mW, the peak less the pads' 23.5 mW) is above the 80 mW that the
grid was sized for in the plan. The grid still has a large margin, because the drop model of the plan counted the
whole current through the mesh's centre.

Where the power goes
--------------------

``checks/power_groups.py`` sorts the instance table by register group. Clock gates, tree buffers and clock delay
cells count as the clock network.

.. list-table::
   :header-rows: 1
   :widths: 40 12 16 16

   * - Group
     - Flip-flops
     - Whole run (mW)
     - Peak window (mW)
   * - Clock network
     -
     - 27.22
     - 38.69
   * - Channel shadow registers
     - 1,152
     - 4.48
     - 5.01
   * - Channel active registers
     - 1,152
     - 4.51
     - 5.02
   * - Element phase table
     - 640
     - 0.30
     - 2.34
   * - Focus weights, magnitudes and entries
     - 1,184
     - 0.57
     - 4.46
   * - Register file points, targets and settings
     - 552
     - 2.35
     - 2.38
   * - Lanes
     - 443
     - 0.66
     - 5.03
   * - Banks
     - 704
     - 2.89
     - 2.80
   * - Element unit, other
     - 591
     - 0.41
     - 3.04
   * - Focus unit, other
     - 431
     - 0.24
     - 1.81
   * - Channel unit, other
     - 276
     - 1.32
     - 3.09
   * - Sequencer and SPI
     - 475
     - 1.64
     - 1.76
   * - Pads
     -
     - 3.48
     - 23.52
   * - Macros
     -
     - 1.01
     - 4.80
   * - Other
     - 57
     - 0.97
     - 3.60

A channel register that holds its value still takes about 4.3 uW at its clock pin at the peak, and the clock
network spends about 5 uW for each of its 7,721 flip-flops. The groups that mostly hold, 4,680 flip-flops of the
channel slices, the element phase table, the focus unit and the register file, take 19.2 mW themselves and, by
their share of the clock sinks, about 23 mW of the clock network. That share is an estimate, since the tree's
buffers are not split by the registers that they drive.

Release 2.0's power goal follows: ``power_mw`` on the peak window at least 15% below 107.61 mW, so at most
91.47 mW.
