Bhangradrum-HFC plan
====================

Bhangradrum-HFC drives a 64-element HIFU therapy array. The host loads a propagation matrix from each element
to 256 candidate focal points over SPI, selects up to 16 of them as foci with a target weight each, and starts
the solver. The solver runs weighted Gerchberg-Saxton iterations and leaves one 10-bit phase per element. The
channel unit turns those phases and an 8-bit duty per channel into 64 gated pulse trains at the carrier
frequency. The chip is one IHP SG13G2 die with a pad ring, clocked at 100 MHz, with eight 1024x64 single-port
SRAM macros and about 33,000 standard cells.

The pins, registers and SPI frames are given in the interface description. This page gives the structure, the
arithmetic bit for bit, the schedule, the clocking, the floorplan and the budgets.

Structure
---------

The design is implemented flat as one level, ``bhangradrum``. The top module holds the 100 pads and one
``bhangradrum_core``. The sizing parameter is ``LANES`` on the core (1 to 4, planned 2). The first synthesis
counted 62,746 cells at two lanes and 53,652 at one, and ``LANES`` is set to the value nearest the planned
33,000 cells, so the chip is built with one lane and its iteration bound is 2,400 cycles.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Module
     - Function
     - Instances in the core
   * - ``spi_slave``
     - Mode 0 shifter on ``spi_sck``, toggle handshake to the core clock
     - ``u_spi``
   * - ``regs``
     - Configuration, focus table, status, command decode, read multiplexer
     - ``u_regs``
   * - ``bank``
     - One macro behind ``sram_1024x64``, load write port, read capture, BIST drive and compare
     - ``g_bank[b].u_bank``, b = 0 to 7
   * - ``lane``
     - One complex multiply-accumulate per cycle over the lane's banks
     - ``g_lane[l].u_lane``
   * - ``lane_combine``
     - Sum of the lanes' forward results
     - ``u_combine``
   * - ``focus_unit``
     - Vectoring CORDIC, weight update and normalization, weighted focus phasors
     - ``u_focus``
   * - ``element_unit``
     - Input buffer, vectoring CORDIC (phase), element phase store, phasor table
     - ``u_element``
   * - ``channel_unit``, ``channel_slice``
     - Carrier accumulator, side register stages, 64 slices with shadow and active registers
     - ``u_channel``, ``g_slice[c].u_slice``
   * - ``sequencer``
     - Iteration schedule, bursts and swaps, memory BIST controller
     - ``u_seq``
   * - ``sine_table``
     - Quarter-wave sine table (generated)
     - inside ``u_focus`` and ``u_element``
   * - ``sync``, ``reset_sync``, ``clock_gate``, ``clock_mux``, ``sram_1024x64``
     - Wrappers around kit cells and the macro
     -

Lane ``l`` owns banks ``floor(8l/LANES)`` to ``floor(8(l+1)/LANES) - 1``. Bank ``b`` holds elements ``8b`` to
``8b + 7`` for all 256 points. Word ``4p + (e mod 8)/2`` of bank ``e/8`` holds point ``p`` of the element pair,
the even element in bits 31:0 and the odd one in bits 63:32. An entry is ``{Q[15:0], I[15:0]}``.

Number formats
--------------

Every value is an integer in two's complement unless it is called unsigned. ``>>>`` is an arithmetic shift
right, which rounds towards minus infinity. The reference model in ``model/`` follows this section exactly, and the
RTL must give the same bits.

Sine table
~~~~~~~~~~

``S[k] = floor(2047 sin(2 pi k / 1024) + 0.5)`` for ``k`` = 0 to 256, computed in double precision. For a
10-bit phase ``a`` with quadrant ``q = a[9:8]`` and index ``i = a[7:0]``:

.. list-table::
   :header-rows: 1
   :widths: 20 40

   * - ``q``
     - ``sin10(a)``
   * - 0
     - ``S[i]``
   * - 1
     - ``S[256 - i]``
   * - 2
     - ``-S[i]``
   * - 3
     - ``-S[256 - i]``

``cos10(a) = sin10((a + 256) mod 1024)``. Both are 12-bit signed values in -2047 to 2047.

Element phasors
~~~~~~~~~~~~~~~

Element ``e`` has a 10-bit phase ``phi_e`` (one step is 2 pi / 1024) and the phasor
``x_e = (cos10(phi_e), sin10(phi_e))``. ``INIT`` and reset set every ``phi_e`` to 0.

Forward pass
~~~~~~~~~~~~

For focus ``f`` at point ``p`` and each element ``e`` of a lane, with entry ``(I, Q)`` and phasor ``(c, s)``:

``re = I c - Q s`` and ``im = I s + Q c``, exact (28-bit signed).

The lane adds ``re >>> P`` and ``im >>> P`` into two 28-bit accumulators, with ``P = 5`` for two or more lanes
and ``P = 6`` for one lane, so that no sum can overflow. ``lane_combine`` adds the lanes' sums into 30-bit values
``(X, Y)``. The order of the additions does not change the result.

Vectoring CORDIC
~~~~~~~~~~~~~~~~

Both CORDICs use one function. The input is ``(x0, y0)``, 24-bit signed. The angle ``z`` is 16 bits wide (one
step is 2 pi / 65536) and wraps. ``A[i] = floor(atan(2^-i) 65536 / (2 pi) + 0.5)`` for ``i`` = 0 to 13.

1. If ``x0 < 0``: ``x = -x0``, ``y = -y0``, ``z = 32768``. Otherwise ``x = x0``, ``y = y0``, ``z = 0``. ``x``
   and ``y`` are 26-bit signed from here on.
2. For ``i`` = 0 to 13: if ``y >= 0``, then ``x' = x + (y >>> i)``, ``y' = y - (x >>> i)``, ``z' = z + A[i]``.
   Otherwise ``x' = x - (y >>> i)``, ``y' = y + (x >>> i)``, ``z' = z - A[i]``.
3. The magnitude is ``x`` after step 13, about 1.647 times the input's. The 10-bit phase is
   ``((z + 32) >> 6) mod 1024``.

An input of ``x0 = y0 = 0`` gives magnitude 0 and phase 0, in place of the result of the steps above.
The phase is within one step of the exact angle for inputs of magnitude 1,024 and more, and the magnitude
within 0.1% above about 8,192. Normal inputs lie far above both.

The number of pipeline stages is free and does not change the result.

Focus unit
~~~~~~~~~~

For focus ``f`` the CORDIC takes ``x0 = X >>> 6`` and ``y0 = Y >>> 6``, and gives the magnitude ``m_f``
(26-bit, not negative) and the phase ``theta_f``. ``MAGNITUDE[f]`` reads ``m_f``.

The weight update divides by the magnitude in a serial divider. With the current weight ``w_f`` (16-bit
unsigned) and the target ``t_f`` (16-bit unsigned), ``N = w_f x t_f x 64`` (38-bit unsigned) and

``q_f = 0`` if ``N = 0``, else ``q_f = 65535`` if ``N >= 65536 x m_f``, otherwise ``q_f = floor(N / m_f)``.

A zero field therefore gives the largest weight to every focus with a target above zero.

After the last focus of the forward pass, one common scale is applied to every weight, so that the weights
neither vanish nor saturate over many iterations. With ``M`` the largest ``q_f`` over the selected foci:

- if ``M = 0``, every weight keeps its old value;
- otherwise ``s`` is the number of leading zeros of ``M`` in 16 bits, and every ``w_f`` becomes ``q_f << s``,
  so that the largest weight lies in 32768 to 65535.

Foci that are not selected keep their weight and magnitude. Reset sets every magnitude to 0.

The common scale keeps the largest weight in range over any number of iterations. A single focus that receives
more than its share of the field even at a small weight sees its weight fall by a constant factor each iteration,
as it does in the floating-point algorithm, and once its quotient is 0 the weight stays 0 until ``INIT``. The
resolution of ``q_f`` follows ``t_f x 64 / m_f``, so targets near ``m_f / 64`` use the full 16 bits.

The table gives ``m_f`` for 16 foci on random-phase matrices of amplitude 16,000 after 20 iterations, from the
reference model on eight matrices and targets from 1,500 to 8,000 (``python3 model/focus_range.py --seeds 8``).
The chip is built with ``LANES`` = 1, where ``P`` = 6 halves ``m_f``. A target fits when no weight reaches 65535,
because a saturated weight no longer follows its focus. The targets tried were 1,500, 2,000 to 4,000 in steps of
500, 5,000, 6,000 and 8,000, so each limit lies between its two columns.

.. list-table::
   :header-rows: 1
   :widths: 16 30 30 24

   * - ``LANES``
     - ``m_f`` (``MAGNITUDE``)
     - Largest target that fits
     - Smallest target that saturates
   * - 1 (as built)
     - about 170,000 to 300,000
     - 3,500
     - 4,000
   * - 2
     - about 390,000 to 650,000
     - 6,000
     - 8,000

The focus phasor for the backward pass is ``v_f = ((w_f cos10(theta_f)) >>> 16, (w_f sin10(theta_f)) >>> 16)``
with the new weight, 12-bit signed. ``INIT`` and reset set every ``w_f`` to 32768.

Backward pass
~~~~~~~~~~~~~

For element ``e``, over the selected foci in order, with entry ``(I, Q)`` at the focus's point and
``v_f = (c, s)``:

``re = I c + Q s`` and ``im = I s - Q c``, exact.

The lane adds ``re >>> P`` and ``im >>> P`` into two 28-bit accumulators for each element of the pair, which
cannot overflow with 16 foci.

Element unit
~~~~~~~~~~~~

For element ``e`` the CORDIC takes ``x0 = re_sum >>> 4`` and ``y0 = im_sum >>> 4`` and gives the new phase
``phi_e``. The magnitude is not used. The phasor table is updated from the new phases
before the next forward pass.

Iteration
~~~~~~~~~

One iteration is a forward pass over every selected focus, the weight update and normalization, and a backward
pass over every element, in that order. The passes do not overlap, so the forward pass of iteration ``k + 1``
uses the phases of iteration ``k``.

Iteration schedule
------------------

A lane does one complex multiply-accumulate a cycle and reads one word every two cycles. Each read gives the
two entries of an element pair, which the next two cycles use.

The forward pass is point-major. For each focus every lane sums its elements, one a cycle, while the focus unit
works on the previous focus. The backward pass is element-pair-major. For each pair the lane keeps two
accumulators and sums over the foci in ``2 x NUM_FOCI`` cycles. A pair's slot is at least ``2 x LANES`` cycles,
and a buffer of ``2 x LANES`` entries stands in front of the element unit's CORDIC, because every lane finishes
its pair in the same cycle and the CORDIC takes one input a cycle.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Step, with ``LANES`` = 2 and 16 foci
     - Cycles
   * - forward pass, 32 elements x 16 foci per lane
     - 512
   * - lane pipeline, combine, focus unit and normalization after the last focus
     - about 45
   * - backward pass, 16 pairs x 32 cycles per lane
     - 512
   * - lane pipeline, element unit and phasor table
     - about 30
   * - total, against a limit of 1,200
     - about 1,100

With ``LANES`` lanes the limit is 2,400 / ``LANES`` cycles. With three lanes the banks split 2, 3 and 3, so the
iteration takes about 840 cycles against 800.

The lane accumulator is a one-cycle loop (a 28-bit add and a select between load and accumulate) and cannot be
pipelined. The multipliers and everything else are pipelined for 10 ns at the slow corner. The lane registers
the selected bank word, the phasor and the operation before its adders, because the bank select fans out over
the words of every bank. The focus unit's CORDIC does one iteration a cycle (fourteen cycles), and the element
unit's CORDIC registers after every second iteration and once more after the angle sum, seven stages in all.
Each phasor port of the element unit registers the stored phase ahead of its sine tables, and the sequencer
issues the phasor index a cycle earlier to match, so the iteration keeps its length. The divider gives one
quotient bit a cycle and finishes within the 32-cycle focus interval (16 cycles at four lanes). An iteration with
16 foci takes 2,115 cycles at ``LANES`` = 1 (bench, workload run).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 20 26 40

   * - Clock
     - Source
     - Period
     - Use
   * - ``clk``
     - pad ``clk``
     - 10 ns, 40 ns in scan shift
     - everything but the SPI shifter
   * - ``spi_sck``
     - pad ``spi_sck``
     - 40 ns
     - SPI shifter, replaced by ``clk`` through ``clock_mux`` in test mode

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Mode
     - Held by case analysis
     - Timed
   * - ``func``
     - ``test_mode`` = 0, ``scan_en`` = 0, macro BIST enable = 0
     - functional paths at 10 ns, SPI at 40 ns
   * - ``bist``
     - ``test_mode`` = 0, ``scan_en`` = 0, macro BIST enable = 1
     - BIST port paths at 10 ns, SPI at 40 ns
   * - ``shift``
     - ``test_mode`` = 1
     - scan shift and capture at 40 ns on ``clk``

Each lane, the focus unit and the element unit sit behind one ``clock_gate`` (the kit's gate with a test
enable, open in test mode). The macros' clocks come from an early branch of the tree, about 1 ns ahead of the
register leaves, because the macro's clock-to-output is 7.3 ns at the slow corner and its input hold is 0.85 ns.

Registers that hold in most cycles have clock gates of their own in place of hold multiplexers. Each gate opens
in exactly the cycles in which the register takes a new value, and during reset, so that the register is
cleared by a clock edge even where the reset edge itself is missed, as at the start of a simulation. Its test
enable is ``scan_en``, so every gated register shifts, and in capture the gate follows its functional enable.
The gates of the element and focus units' registers run from the free clock, with the unit's enable in their own
enables, so that no gate stands behind another. The gates are listed in "Release 2.0".

The tree is built from the ``clk`` pad on the west side with leaf clusters of at most eight sinks, since the
kit's fanout limit of 8 holds on the clock too. The macro clock pins are kept off it and hung on a branch of
their own from the root: one buffer at the centre of the macro array and one for each column of four macros.
Delay cells ahead of that branch set the macros' lead over the registers' mean arrival to at most 1.3 ns at the
slow corner. The builder balances each gated branch on its own, so a delay cell ahead of each clock gate brings
its branch to within 0.2 ns of the registers' mean arrival.

``rst_n`` is asserted asynchronously and released through ``reset_sync`` in the ``clk`` domain. The SPI frame
logic has no synchronizer of its own, because ``spi_sck`` runs only inside frames. It is cleared while the core
reset is asserted, while ``spi_cs_n`` is high, or while the frame-armed flag is low. The flag is a flip-flop of the
``spi_sck`` domain that clock edges leave as it is. Core reset clears it asynchronously, and ``spi_cs_n`` high
outside reset sets it asynchronously. A frame that was running when the core left reset is therefore ignored to
its end, and the frame logic always leaves its clear on a fall of ``spi_cs_n``, half an SCK period before the first
rising edge. No register of the ``clk`` domain takes ``spi_cs_n``. The release of the frame clear is timed as
recovery against ``spi_sck``, and its core-reset part by the bound on crossings.

The request toggle, the held request fields and the reply synchronizer of the SPI handshake are cleared by the
core reset alone, never by ``spi_cs_n``, so that a frame end cannot fake or lose a request. They leave reset while
the flag still holds the frame logic clear, so no SCK edge changes them at their release. The flag is stored
inverted in ``sg13g2_sdfbbp_1``, the kit's flip-flop with both a set and a clear, so that the core reset takes the
set, which wins when both are asserted. The flag, the frame control (bit count, phase flags, command and
``spi_miso``) and the request toggle are kit flip-flops in the RTL, because a kit cell's model applies a clear that
stands from power-on, as the silicon does, where an RTL register would keep its random start state.

Commands reach the core as a toggle with held data. Read data comes back in a held register that the SPI slave
loads once its own two-stage synchronizer has seen the core's reply toggle. A read frame toggles the request on
rising edge 24 of ``spi_sck`` and loads the reply on edge 32, so the reply toggle must reach the synchronizer
before edge 30. At 25 MHz that is 240 ns. The core's part is counted in ``clk`` edges from the first edge that
samples the request.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Read
     - Reply toggle at edge
     - Core path
   * - Register
     - 6
     - read data two edges after the request
   * - Channel shadow register
     - 7
     - read data three edges after the request
   * - Matrix
     - 10
     - bank access and read capture

With 10 ns for each crossing and one more edge for a metastable first stage, a matrix read's reply toggle
reaches the synchronizer within 130 ns, which leaves 110 ns (11 cycles). A register read takes two edges so
that no source multiplexer shares a cycle with the register read multiplexer. In the first cycle the register
file registers the addressed focus table entry and the focus unit's weight and magnitude, and the sequencer
registers the element phase index ahead of the element unit's read multiplexer. A channel shadow register is
read through a tree of slices along the channel's side. ``trig`` passes a two-stage ``sync``.

The interlock uses a ``reset_sync`` in the ``clk`` domain. ``ilock_n`` low clears the 64 channel output
registers, the side register stages and the burst state asynchronously, and sets the fault flag asynchronously.
The clear is released on the second ``clk`` edge after the pin rises. Because the fault flag holds the trip, no
burst can restart, however short the pulse was. A separate two-stage ``sync`` gives the live interlock state for
``STATUS.ILOCK`` and for ``FAULT_CLEAR``. In test mode every asynchronous reset comes from ``rst_n`` through a
``test_mode`` multiplexer, the interlock clear comes straight from ``ilock_n``, and the ``spi_cs_n`` clear and the
flag's set are blocked, because that pad then carries scan data.

Floorplan
---------

The die carries 25 pads a side, each 80 um wide and 180 um deep, between 180 um corner cells. The core is
square, so that standard cells (without fill, taps and decap) and macros fill 53% of the core less the keep-out on
the final database. At RTL freeze the side was set on the placed database to 2,449.44 um, and the first routed
build then read 54.80%, because the clock tree, the repairs and the antenna diodes added 1.8 points. The side was
therefore set once more from that build's cell area, to 2,490.24 um (a whole number of 0.48 um sites, with 3.0 um
above the last row), and the die was 3,251 um on a side (10.57 mm2, the outline limit). Release 2.0 sets it
again for its clock gates and spare cells, to 2,476.80 um and a die of 3,237 um ("Release 2.0").

The eight macros (784.5 um x 336.5 um each) stand in two columns of four rows. Rows 1 and 2 hold the banks of
lane 0 and face each other across channel A. Rows 3 and 4 hold the banks of lane 1 and face each other across
channel B. The upper macro of each pair is placed R0 and the lower one MX, so that the pin edge of every macro faces
its lane's channel. Bank ``b`` stands in column ``(b div 2) mod 2`` and row ``1 + 2 (b div 4) + (b mod 2)``,
so that with four lanes each lane keeps to one column, and the BIST pair ``b`` and ``b + 4`` lies in different
channels. Rows 2 and 3 stand back to back, separated by the centre band, which holds the combine, the
focus unit, the element unit and the carrier accumulator. A vertical spine between the columns joins both
channels to the centre band, because Metal5 is the only signal layer over a macro and it runs horizontally. With
four lanes each channel holds two lanes, one for each column. With one lane, the lane shares the centre band
with the centre units, and its wires to both channels run through the spine.

The channels are 120 um high, which leaves the centre band 623 um. The west column stands 325 um from the west
core edge, clear of the keep-out, and the east column 150 um from the east edge, just clear of the east slices.
The spine takes what is left between the columns, 405 um. Global routing of the first full placement, with
200 um channels, a 200 um spine and the columns centred, overflowed in the centre band at 69% local
utilization, where the focus entries and the element phase store are read through wide multiplexers.

Every placement region is one rectangle, because the global placer spreads a region's cells over the bounding
box of all its boxes. The lane therefore has no fence of its own in the spine. The channel shadow registers are
read through a tree of slices along each side, so that no wide multiplexer in the centre band draws their wires
from all four edges. Each slice of the tree is the middle of its span of the side, with the middles of the two
halves as its children, so the read passes at most five slices on a side of 19.

A west band beside the control pads holds the SPI slave, the register file, the sequencer and the input
synchronizers. The 300 um square at the south-west core corner is a hard blockage for cells, macros, routing and
core straps on every layer. The west and south sides start with an I/O supply pair beside it, so that no signal
pad faces the keep-out. The 64 channel slices stand along the four core edges beside their pads, each output
register within about 100 um of its pad. Channel outputs are numbered clockwise from the west side, so the first
channel pad of each side is that side's scan output.

Spare cells
-----------

Spare cells stand in groups over the standard-cell rows, so that a later metal-only change finds gates near any
logic it has to mend. Every point of the rows must lie within 350 um of a group's centre, measured along rows and
columns. Rows stop at the keep-out and at the 20 um halos of the macros, so a group on a row is clear of both.
Each group is one row of cells, 43.68 um long:

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Cell
     - Count
     - Inputs tied low
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_inv_1``
     - 2 each
     - ``A``, ``B`` (the inverter ``A``)
   * - ``sg13g2_and2_1``, ``sg13g2_or2_1``
     - 1 each
     - ``A``, ``B``
   * - ``sg13g2_mux2_1``
     - 1
     - ``A0``, ``A1``, ``S``
   * - ``sg13g2_buf_4``
     - 1
     - ``A``
   * - ``sg13g2_dfrbp_1``
     - 1
     - ``D``, ``CLK``, ``RESET_B``
   * - ``sg13g2_tielo``
     - 3
     - None. Each drives at most eight inputs, the kit's fanout limit

The 21 inputs of a group are tied low and every output is left open. ``RESET_B`` is active low, so the spare
flip-flop is held in reset, which is its intended state until a change uses it. The groups are made after the
power grid and before global placement (``flow/spare_cells.tcl``, stage ``2_4_spares``), so the scan swap never
sees them, and the stitch takes only scan flip-flops and skips ``spare_*`` names. Their cells are placed FIRM,
and every spare cell and tie net is ``dont_touch``, so that the repairs, the resizer and the clock tree leave them
alone. The spare flip-flop's clock pin is tied low and is no sink of the tree. A group inside a placement fence
joins the fence's group, and no group crosses a fence edge.

The stage samples the rows every 10 um along their middle. The distance to the nearest group changes by at most
the distance moved, so the worst sample plus 6.89 um (half a step and half a row) bounds every point, and the
groups are planned for 343.11 um. The core is cut into equal steps along each side, and the cut points whose
indices add up to an even number cover the core with squares turned by 45 degrees, one step from centre to
corner. Each point moves to the nearest free place on a row, and a point that would cover no sample not already
covered is dropped. Groups are then added at the worst sample until every sample is within reach. The stage tries
the fewest steps that fit the reach and the next two, and keeps the plan with the fewest groups, since finer
steps leave more room for the move to a free place. At the present core side of 2,476.80 um, 8 steps of 309.60 um give 49
groups (41 on the lattice and 8 added), 686 cells and 8,090 um2 (0.13 points of utilization), and every point of
the rows lies within 338.33 um of a group. The plan follows the rows of the floorplan, so a new core side gives a new count
(55 groups from 9 steps at a trial side of 2,600.16 um).

Spare cells count as standard cells in the utilization. The stage writes each spare's group, instance, cell,
place (um, lower left) and orientation to ``build/flow/spare_cells.csv``, and ``make handoff`` copies that file
into the hand-off views. A metal-only change reads it to find the spares, and must clear ``dont_touch`` on each
spare cell and tie net that it rewires, because the database refuses to connect or disconnect their pins
otherwise (ODB-0369, ODB-0372).

Power grid
----------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Layer
     - Use
   * - Metal1
     - Follow-pin rails, 0.44 um
   * - Metal5
     - Horizontal straps over the macros, 2 um at a 40 um pitch, tied to their Metal4 ``VDD!``, ``VDDARRAY!`` and
       ``VSS!`` pins
   * - TopMetal1
     - Vertical straps over the whole core, 8 um at a 100 um pitch for each net, and the core ring
   * - TopMetal2
     - Horizontal straps over the whole core, 8 um at a 100 um pitch for each net, and the core ring

The grid is sized for 80 mW of peak power. At 1.25 times that, each net carries 83 mA, or 21 mA from each of the
four core supply pads. The static drop limit is 2% per rail at 1.25 times peak power. Drop is linear in current,
so the figure at the workload's own power must stay at or below 1.6% (19.2 mV). It is shared as 4 mV for the pads
and the ring, 10 mV for the TopMetal mesh, and 5 mV for Metal5, the via stacks and the rails.

A square mesh fed along its edges drops at most ``0.074 I R`` at its centre, with ``R`` the mesh's sheet
resistance. Two 8 um straps every 100 um on TopMetal1 (0.021 ohm a square) give 0.26 ohm a square, so the mesh
drops about 1.6 mV at 83 mA. The ring is 20 um wide on both top layers. Near each pad the mesh gets extra straps
over 500 um, so that the pad's current enters the mesh close to the ring instead of running along it.

Every strap, via and ring segment must carry less than 70% of the technology LEF's ``DCCURRENTDENSITY`` at 1.25
times the workload's current (TopMetal2 16 mA/um, TopMetal1 15 mA/um, Metal5 2 mA/um, TopVia1 1.4 mA a cut,
Via4 0.4 mA a cut). A ring branch of 20 um carries 11 mA at most, far below its limit. A macro under BIST draws
about 8.4 mA, nine times its share in use, so the Metal5 straps and vias over each macro are sized for 10.5 mA.
The keep-out has no straps, so the current for the south-west quadrant flows around it. The grid is fed from the
pads alone.

Each core supply pad joins its ring through a stub of its own, up to 16 um wide, on the top layer that crosses
that side of the ring (TopMetal1 on the north and south sides, TopMetal2 on the east and west), with TopVia2 cuts
where the stub crosses its own ring. The grid generator's own stubs stop 2 um short of a ring that runs on their
layer, and it makes none for some pads, so the flow adds these after it and keeps them 5 um clear of the other
net. The sign-off feeds each rail at the four stub ends.

Timing budgets
--------------

Every path is timed at the slow corner (1.08 V, 125 C) with 0.3 ns of setup uncertainty and 5% on-chip
variation, and at the fast corner (1.32 V, -40 C) with 50 ps of hold uncertainty. Port budgets count from the
clock pad.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Path
     - Budget
   * - Lane accumulate
     - One cycle: a 28-bit add and a select, from the accumulator back to itself.
   * - Macro read
     - The macro's clock comes about 1 ns early, so its 7.3 ns clock-to-output leaves about 3 ns to the read
       capture register.
   * - Channel and status outputs
     - 12 ns from the clock pad to the output pad, and at least 2 ns for hold. All 64 channels within 2 ns.
   * - ``spi_mosi``, ``spi_cs_n``
     - 16 ns input delay against ``spi_sck``, with 1 ns of uncertainty.
   * - ``spi_miso``
     - 20 ns output delay against ``spi_sck``. Launched on the rising edge, a full-period path.
   * - ``trig``, ``ilock_n``
     - Asynchronous, 4 ns input delay, each into a two-stage synchronizer.
   * - Crossings between ``clk`` and ``spi_sck``
     - At most 10 ns of data delay, since the held data is stable for many cycles of the receiving clock. The
       core reset's clear of the ``spi_sck`` domain has the same bound.
   * - Interlock
     - Pin to every channel pad within 4 cycles, about 10 ns through the asynchronous clear.

Test
----

Full scan uses four chains of equal length within 1%, stitched by placement. Scan inputs 0 to 3 share
``spi_sck``, ``spi_mosi``, ``spi_cs_n`` and ``trig``. Scan output ``k`` shares the first channel pad of side
``k`` (west, north, east, south), so each chain runs from the west edge to its own side. No chain ends on a
synchronizer's first stage. From revision 1.1 each scan output passes an AND gate with ``ilock_n`` before its
pad multiplexer, so that the interlock holds all 64 pads low in test mode too ("Revision 1.1").

The memory BIST runs a March C- test (up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0) through the
macros' BIST ports on banks ``b`` and ``b + 4`` together. All eight banks at once would draw about 81 mW in the
macros alone, since a BIST access costs about 100 pJ at the typical corner. Each bank wrapper compares its own read
data and keeps a sticky fail bit.

Release 2.0
-----------

Release 2.0 keeps the function, the register map and the ``ID`` of revision 1.1 (``0x42480002``) and changes the
base layers for power. Its grid is judged on the peak window of the workload run, the solve of three iterations
with all lanes busy and every channel bursting, which the bench marks with ``FIGURE peak_start_ns`` and
``FIGURE peak_end_ns``. Revision 1.1 draws 107.61 mW there (38.89 mW in the clock network, 23.52 mW in the
pads), against 52.31 mW over the whole run (run record "Revision 1.1 on the peak window"). Release 2.0 must draw
at most 91.47 mW on that window, 15% less.

The kit has no flip-flop with an enable, so a register that holds its value is clocked in every cycle and fed back
through a multiplexer. At the peak a holding channel register still takes about 4.3 uW at its clock pin, and the
clock network about 5 uW for each of its 7,721 flip-flops. Release 2.0 therefore puts the registers that hold for
most of the peak window behind clock gates of their own and removes their feedback multiplexers.

Clock gates
~~~~~~~~~~~

The workload's peak window is a solve without an APPLY, so no channel register is written or swapped in it,
and the units' registers are written only at the few steps of an iteration that produce them. The shares below
were counted on revision 1.1's RTL in the ``workload`` run (6,345 cycles of ``clk`` between ``peak_start_ns`` and
``peak_end_ns``) by ``make enable-activity`` and ``make enable-activity-units``. The saving of a group is its
registers' own power on the peak window plus their share of the clock network (5.0 uW a sink), from the
instance table of revision 1.1 (run record "Revision 1.1 on the peak window"). It is an estimate, because the
tree's buffers above each gate keep running and the gates' own clock pins are not counted.

.. list-table::
   :header-rows: 1
   :widths: 30 26 10 9 9 16

   * - Gates
     - Enable, besides reset
     - High at the peak
     - Flip-flops each
     - Gates
     - Saving (estimate)
   * - ``u_channel.g_slice[k].u_slice.u_cg_phase``
     - channel write to slice ``k``
     - 0%
     - 10
     - 64
     - 10.8 mW for the shadow phase and duty
   * - ``u_channel.g_slice[k].u_slice.u_cg_duty``
     - channel write to slice ``k``, not phase only
     - 0%
     - 8
     - 64
     -
   * - ``u_channel.g_slice[k].u_slice.u_cg_active``
     - swap of the slice's side
     - 0%
     - 18
     - 64
     - 10.8 mW
   * - ``u_element.g_element[e].u_cg_phase``
     - phase result for element ``e``, or INIT
     - 0.063%
     - 10
     - 64
     - 5.5 mW
   * - ``u_focus.g_focus[f].u_cg_mantissa``
     - new weight of focus ``f``
     - 0.063%
     - 16
     - 16
     - 2.2 mW
   * - ``u_focus.g_focus[f].u_cg_shift``
     - normalization or new weight of focus ``f``
     - 0.110%
     - 4
     - 16
     - 0.6 mW
   * - ``u_focus.g_focus[f].u_cg_magnitude``
     - magnitude of focus ``f``
     - 0.047%
     - 26
     - 16
     - 3.7 mW
   * - ``u_focus.g_focus[f].u_cg_entry``
     - phasor entry of focus ``f``
     - 0.047%
     - 29
     - 16
     - 4.1 mW
   * - ``u_regs.g_focus[f].u_cg_point``
     - write of ``FOCUS[f]``
     - 0%
     - 24
     - 16
     - 3.6 mW
   * - ``u_regs.u_cg_cfg``, ``u_cg_carrier``, ``u_cg_burst_length``
     - write of ``CFG``, ``CARRIER``, ``BURST_LEN``
     - 0%
     - 15, 24, 16
     - 3
     - 0.5 mW

The 339 gates take 4,583 flip-flops off the free clock and remove their hold multiplexers. Together they should
save between 30 and 42 mW of the 107.61 mW, well past the goal, since the gates' own clock pins and the delay
cells of the tree run in every cycle. The first build measured 35.3 mW (run record "Release 2.0: clock gates,
spare cells and the peak window"). A coarser gate, one for a side or a unit, would keep the
clock off as well at the peak, but the registers behind it would still need their multiplexers, because each
register is written on its own. Every enable also holds its gate open while ``rst_n`` is asserted, because a
simulation that starts with the reset already low gives the asynchronous clear no edge. In silicon this only
adds clock edges during reset.

Every new gate is a ``clock_gate`` (``sg13g2_slgcp_1``) whose test input takes ``scan_en``, so that scan shift
clocks every flip-flop behind it. In capture (``test_mode`` high, ``scan_en`` low) each gate follows its functional
enable, so capture also tests the enable logic. The three unit gates of 1.0 keep ``test_mode`` on their test input.
The channel output registers, the lanes' pipeline and every register that changes in nearly every cycle stay on
the free-running clock or on their unit's gate.

The gate's latch is transparent while ``clk`` is low and closes at the rising edge, so an enable launched at one
rising edge must arrive before the next, less the latch's setup, as at a flip-flop. Its hold is checked against
the same rising edge. The enables are two or three cell levels from their registers (the channel write decode,
the focus and element index compares) and reach the gates well inside the cycle. The clock pin of a gate sits one
gate delay above its registers, so its setup loses that much against a flip-flop's. The reset release now also
reaches every gate's enable, and is timed as an ordinary path.

Registers that still hold
~~~~~~~~~~~~~~~~~~~~~~~~~

Some registers of release 2.0 still take the free clock, or their unit's clock, in every cycle of the peak window
although they change in few of them. ``make enable-activity-units`` counts their write enables on the RTL of
release 2.0 over the same 6,345 cycles, with the flip-flop count of each group taken from the RTL's declarations.
Where synthesis removes constant bits, the count of the final netlist is given in parentheses. The bench's peak
window has no SPI access, so the register file's and the side stages' shares are those of a host that stays
silent during the solve. Each register read opens the read path for two or three cycles.

The saving is an estimate. It adds each group's own power on the peak window, from the instance table of
release 2.0's sign-off (run record "Release 2.0: clock gates, spare cells and the peak window"), and 5.0 uW a sink
of clock network, scales the sum by the share of cycles in which the gate would stay closed, and subtracts 2.6 uW
a gate for the gate's clock pin and one delay cell (1.54 and 1.01 uW on average in that table).

.. list-table::
   :header-rows: 1
   :widths: 34 10 22 9 9 16

   * - Registers
     - Flip-flops
     - Write enable
     - High at the peak
     - Saving (estimate)
     - Next change of the RTL
   * - ``u_element``: ``pair_element``, ``even_x``, ``even_y``, ``odd_x``, ``odd_y`` (input buffer)
     - 102
     - ``unit_enable`` and ``in_valid``
     - 1.513%
     - 0.86 mW
     - Gate, one gate a lane
   * - ``u_focus``: ``product_operand_reg``, ``product_quotient``, ``product_shift``, ``product_focus``,
       ``product_last``, ``product_zero``
     - 42
     - ``unit_enable`` and ``divide_done``
     - 0.757%
     - 0.35 mW
     - Gate with the product stage
   * - ``u_focus`` product stage: the six above, ``product_cosine``, ``product_sine``, ``product_re``,
       ``product_im``, ``product_step``, ``product_running``, and ``running_max``
     - 126 (122)
     - ``unit_enable`` and (``divide_done`` or ``product_running``)
     - 5.296%
     - 1.00 mW
     - Gate, one gate
   * - ``u_channel.g_side[0..3]``: ``write_channel_q``, ``write_phase_q``, ``write_duty_q``,
       ``write_phase_only_q``
     - 100
     - none, loads in every cycle (``write_enable`` would do)
     - 0%
     - 0.94 mW
     - Gate, one gate a side
   * - ``u_channel.g_side[0..3]``: ``write_enable_q``, ``swap_q``
     - 8
     - none (a write, a swap, or either strobe set)
     - 0%
     - 0.06 mW
     - Keep
   * - ``u_regs``: ``point_read_q``, ``target_read_q``, ``weight_read_q``, ``magnitude_read_q``
     - 66
     - none, loads in every cycle (``register_read`` would do)
     - 0%
     - 0.59 mW
     - Gate with ``rdata_q``
   * - ``u_regs``: ``rdata_q``
     - 32
     - ``register_read_q``, ``channel_read_q[1]`` or ``mem_read_done``
     - 0%
     - 0.30 mW
     - Gate with the read stage
   * - ``u_regs``: ``cmd_*_q`` (7), ``mem_request_q``, ``reject_q``, ``access_error_q``, ``shadow_pending``,
       ``register_read_q``, ``channel_read_q``, ``rvalid_q``
     - 15
     - none (a bus request, or a flag or pulse set)
     - 0%
     - 0.14 mW
     - Keep
   * - ``u_focus`` multiply stage: ``multiply_*``
     - 60
     - ``unit_enable`` and (``in_valid`` or ``multiply_running``)
     - 6.809%
     - 0.48 mW
     - Gate, one gate
   * - ``u_focus`` divide stage: ``divide_*``
     - 135 (129)
     - ``unit_enable`` and (``divide_load`` or ``divide_running``)
     - 12.104%
     - 0.99 mW
     - Gate, one gate
   * - ``u_focus.u_cordic``: ``x``, ``y``, ``z``, ``step``, ``running``, ``finished``, ``zero``
     - 73
     - ``unit_enable`` and (``in_valid``, ``running`` or ``finished``)
     - 12.104%
     - 0.56 mW
     - Gate, one gate
   * - ``u_element.u_cordic``: every stage register and the output registers
     - 551 (453)
     - none, loads in every cycle (a valid input or stage would do)
     - 16.643%
     - 3.29 mW
     - Gate, one gate

The groups marked for a gate would save about 3.7 mW of release 2.0's 72.27 mW in the first eight rows and
5.3 mW more in the last four. The strobes, flags and pulses of the side stages and the register file stay on the
free clock, because each is a single bit whose gate enable would repeat its own next-state logic, and a gate
with its delay cell costs about as much as one of them saves. In the product stage, the 42 registers loaded at a
divide's end and ``running_max`` keep their hold multiplexers, since they hold while the stage steps. The same
holds for ``divide_sine`` in the divide stage.

The side data stage, the register file's read stage and the element unit's CORDIC have no enable now and follow
their inputs in every cycle. Behind a gate they hold instead, so their values differ from revision 1.1's between
the cycles in which they are read. The RTL equivalence pairs every register with 1.1's and would fail on them. It
must then compare these registers only in the cycles where they are used (``write_enable_q``, ``register_read_q``
and ``channel_read_q[1]``, and a set ``valid_stage`` bit), and the outputs in every cycle. Every other gate opens
in each cycle in which its registers can change, so their values stay those of 1.1. The four gates of the side
stages stand at the stages and must be balanced against the slices' gates of their side, because the stages feed
the slices' shadow registers without logic.

Clock tree
~~~~~~~~~~

The tree builder puts every clock gate on the tree that it builds for macros, whose arrivals it balances against
the register tree as if every gate's branch were equally deep. The small branches of the slices, the units'
tables and the register file therefore arrive early, and the large branches behind the unit gates late: in the
first tree of the gated RTL, the element unit's registers came 1.7 ns after the free registers (2.83 ns at the slow
corner), and gates nested behind the unit gates put their registers up to 1.35 ns later still. The tree stage
therefore takes three steps:

- No gate stands behind another. The element and focus units' table gates take the free clock and AND the
  unit's enable into their own.
- Delay cells ahead of the register tree's root bring the free registers to within 0.2 ns of the latest large
  gated branch (more than 100 registers), at the slow corner.
- Delay cells ahead of each smaller gate's clock pin, sized from one timing update for all gates and repeated once,
  bring its branch to within 0.2 ns of the free registers' mean.

The macro branch and the channel output registers' four side branches are then set against the registers as in
1.0, so the macros' lead (at most 1.3 ns), the port skew (0.5 ns) and the channel spread (2 ns from the clock pad to
the output pads) come from the same branches. The whole tree is about 1.4 ns longer than in 1.0, which moves every
output port's clock-to-pad time by the same amount, within the 12 ns budget of the channel outputs (8.1 ns in
1.0). The tree stage reports every gated branch's mean, earliest and latest register arrival against the free
registers.

Spare cells and outline
~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 adds groups of spare cells over the standard-cell rows ("Spare cells"), so that a later change can
be metal-only. The clock gates took 68,000 um2 of hold multiplexers out of the placed design and the spares put
8,000 um2 back, so the core was set again for 53% utilization of the core less the keep-out on the final
database, from a placement of the gated RTL with the growth of 1.0 from placement to the final database and
20,000 um2 more for the buffers and delay cells of the new gated branches. The core side is 2,476.80 um and the die
3,237 um (10.48 mm2). The pad ring, the supply feed points, the macro columns and the keep-out follow from the
core side as before, and the centre band and the spine are 14 um narrower.

Revision 2.1
------------

Revision 2.1 is a metal-only change on the routed database of release 2.0. It adds the sticky flag
``STATUS.TRIG_MISSED`` (the interface page, "Missed triggers") and changes ``ID`` to ``0x42480003`` (the interface
page, "Address map"), and it cures the one net that the stricter antenna reading finds on 2.0's stream. It uses only the cells of the spare groups
("Spare cells"), rewired. No cell is added, removed, moved or resized, and every base layer stays as 2.0 has it.
The RTL and scripts of 2.0 stayed as they were. The RTL change was ``eco/rtl.patch``, and the change on the
database ``eco/eco.tcl``, which ran on 2.0's final database (``make eco``). Both are in tag ``v2.1`` (commit
``3f90a24``); release 3.0 takes the change into the RTL.

Function
~~~~~~~~

In the RTL the sequencer gives ``trig_missed = trig_edge & trig_enable & ~burst_go``, and the register file keeps

``trig_missed_q <= err_clear_bit ? trig_missed : trig_missed_q | trig_missed``

which is cleared by ``rst_n``. ``STATUS`` bit 10 reads ``trig_missed_q``. On the netlist the same function is

``next = ~(~(trig_edge & TRIG_EN) | burst_go) | ~(Q_N | err_clear)``

with one NAND, two NORs and an OR in front of a spare ``sg13g2_dfrbp_1``. ``rdata_q[10]`` takes its old next
value OR ``select_status & register_read_q & flag``, because bit 10 of the ``STATUS`` word is 0 in 2.0 and
``rdata_q`` loads ``read_word`` when ``register_read_q`` is high. The term is a NAND of the select and
``register_read_q`` into a spare mux whose ``A1`` input stays on its tie cell, which gives ``~S & A0`` with the
flag on ``A0``, and an OR in front of ``D``.

Bit 0 of the ``ID`` word is 0 in 2.0 too, but the next value of ``rdata_q[0]`` is the chip's slowest path, from
the element phase read, and a gate in front of its ``D`` pin would add the wire to a spare group and back. That
next value is a NAND of a load term and a hold term that carries ``rdata_q[0]`` itself, so the new term enters on
the hold side: a spare mux with ``A1`` on its tie passes the hold term unless ``select_id & register_read_q``
(an AND) is high, and a 0 on the NAND's input gives a 1 at its output. The script finds the hold input as the one
whose driver reads the register's own output, and stops if the next value does not come from a NAND2.

The address decode sits beside the trigger logic, about 500 um from the read registers, and its select nets
carry the read path's own slack (1.8 and 2.9 ns on the placed wires' estimate). A trial that took
``select_status`` to a gate beside the read registers slowed its NOR driver by 1.5 ns and missed setup at
``rdata_q[0]`` by 0.74 ns. So both AND terms are formed in the flag's group, where a select gains the shortest
wire, and one new net carries each to its read register.

Netlist points
~~~~~~~~~~~~~~

``eco/find_points.py`` finds each point by its function, not by a gate name. It simulates 2.0's final netlist
on 2,048 random patterns of its flip-flop outputs, with the address biased towards the decoded words, and takes
every net whose values equal the point's function, or its complement. Three patterns in four take an address of
the register map or one bit away from a decoded word, since random addresses would almost never select a
register. A first draw with fewer addresses matched ``select_id`` on a net that also reads ``CFG``, and the
equivalence before routing failed on ``rdata_q[0]``. Register outputs are found by register
name, which synthesis keeps. ``eco/eco.tcl`` then takes the copy of true polarity nearest to the gate that it
feeds, among those with room for one more load under the kit's fanout limit of 8 and whose driver keeps 3 ns of
setup slack on the placed wires' estimate (or else the one with the most slack), and stops if a changed net ends
over that limit. The sign-off's equivalence with the patched RTL is the proof, so a match that held only on the patterns
would fail there.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Point
     - Function
     - Nets on 2.0's netlist
   * - ``err_clear``
     - ``bus_valid & bus_write & (bus_addr == 0x4001) & bus_wdata[7]``
     - 1
   * - ``trig_edge``
     - ``trig_synced & ~trig_previous``
     - 1
   * - ``trig_enable``
     - output of ``trig_enable_q_reg``
     - 1
   * - ``burst_go``
     - ``D`` of ``burst_start_reg``
     - 4, and 1 inverted
   * - ``select_status``
     - ``bus_addr == 0x4005``
     - 3, and 2 inverted
   * - ``select_id``
     - ``bus_addr == 0x4000``
     - 2, and 1 inverted
   * - ``register_read``
     - output of ``register_read_q_reg``
     - 5 (its fanout buffers), and 1 inverted

None of the selects is folded away, so no decode is rebuilt from the address bits. ``ctrl_write`` is found too
(2 nets and 1 inverted), but ``err_clear`` itself exists and is used. The copies taken are ``_36874_``
(``trig_edge``), ``_36250_`` (``err_clear``), ``u_core.trig_enable``, ``_36881_`` (``burst_go``), ``_35859_``
(``select_status``, 1.8 ns of slack, the most of the copies with room), ``_35829_`` (``select_id``, 2.9 ns) and
``net2512`` (``register_read``, 4.1 ns, for both terms). Net names are those of the 2.0 netlist.

Spare cells
~~~~~~~~~~~

Each gate takes the free spare of its kind nearest to the point that it serves. The flag serves the middle of the
trigger edge, ``TRIG_EN``, the burst start and the error clear, at (577.2, 1398.6) um, and takes group 14's
flip-flop, 192.9 um from that point. Its four gates serve the flag and take the cells of the same group, 18.7 to
31.9 um from the flag. The two AND terms are formed beside the flag too, in the same group, and their last gates serve the ``D`` pin of
``rdata_q[10]`` at (599.5, 1976.9) um and the hold input of the NAND in front of ``rdata_q[0]`` (at (582.2, 2124.4)
um), in group 23. Distances below are from the cell's
centre to the point it serves, along rows and columns.

.. list-table::
   :header-rows: 1
   :widths: 22 18 34 12

   * - Spare
     - Cell
     - Output net
     - Distance (um)
   * - ``spare_14_nand2_1``
     - ``sg13g2_nand2_1``
     - ``trig_edge_enabled_n``
     - 31.9
   * - ``spare_14_nor2_1``
     - ``sg13g2_nor2_1``
     - ``trig_missed``
     - 28.1
   * - ``spare_14_nor2_0``
     - ``sg13g2_nor2_1``
     - ``trig_missed_kept``
     - 30.0
   * - ``spare_14_or2_0``
     - ``sg13g2_or2_1``
     - ``trig_missed_next``
     - 18.7
   * - ``spare_14_dfrbp_0``
     - ``sg13g2_dfrbp_1``
     - ``trig_missed_q`` and ``trig_missed_qn``
     - 192.9
   * - ``spare_14_nand2_0``
     - ``sg13g2_nand2_1``
     - ``status_read_n``
     - 33.8
   * - ``spare_14_mux2_0``
     - ``sg13g2_mux2_1``
     - ``status_trig_missed``
     - 13.2
   * - ``spare_14_and2_0``
     - ``sg13g2_and2_1``
     - ``id_read``
     - 21.1
   * - ``spare_23_or2_0``
     - ``sg13g2_or2_1``
     - ``rdata_next_10``
     - 110.1
   * - ``spare_23_mux2_0``
     - ``sg13g2_mux2_1``
     - ``rdata_hold_0``
     - 268.8
   * - ``spare_10_buf_0``
     - ``sg13g2_buf_4``
     - ``bank_host_data[160]_split``
     - 0.0 (see "Antenna net")

The longest new wires are the two terms from group 14 to group 23, about 620 um each, and the branch of
``register_read`` from its buffer at (615, 1702) um to group 14, about 450 um, because the address decode and the
flag lie that far from the read registers. Every other new wire is within the spares' 350 um reach. Group 14's
first tie cell serves no input after the change, and its net is removed, so that it drives nothing, like the
spares' open outputs.

Clock and reset of the flag
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flag is clocked by ``clk`` like ``reject_q``. The script follows the clock and reset nets of ``reject_q_reg``
back through buffers to their roots (``clk_core`` and ``u_core.core_rst_n``). The reset comes from the branch of
the nearest flip-flop with the same root whose net has room for one more load under the kit's fanout limit of 8,
``fanout_tree_56_0_80_out`` at ``u_seq.phasor_pair[1]_reg``, 16.5 um away. The nearest branch, 11.0 um away, has
8 loads already. For the clock it takes every ungated leaf with fewer than 8 sinks and a sink within 50 um of the nearest such
leaf's sink, six
leaves from 6.7 to 53.5 um away, times the placed database on estimated wires, and takes the leaf that the clock
reaches first, because an early clock at the flag is what hold at its ``D`` pin needs. The six arrive within
1.562 and 1.581 ns at the fast corner, and ``clknet_leaf_40_clk_core_regs`` (35.4 um, at
``u_seq.access_half_reg``) is the earliest. The new sink adds one pin and about 35 um of wire to that leaf. The leaf is an ungated leaf, so the flag
sees every edge, as its RTL does. Its data inputs come from registers on the same tree
through three gate levels, so hold has the margin of three gates and about 200 um of wire, and setup has most of
the 10 ns cycle. A trial route of the change on 2.0's database, timed on its own
extraction (``make eco-timing``), gave the flag these slacks in ``func``:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Check at the flag
     - Corner
     - Slack (ns)
     - Worst path from
   * - Setup at ``D``
     - slow
     - +3.350
     - ``bus_addr[3]``, through ``err_clear``
   * - Hold at ``D``
     - fast
     - +0.191
     - ``trig_enable_q_reg``
   * - Recovery at ``RESET_B``
     - slow
     - +6.011
     - ``u_rst_sync.stage2_reg``
   * - Removal at ``RESET_B``
     - fast
     - +1.275
     - ``u_rst_sync.stage2_reg``
   * - Setup from the flag to ``rdata_q[10]``
     - slow
     - +7.915
     - the flag

The hold slack is the smallest. Its path runs from ``trig_enable_q_reg`` through the NAND, the NOR and the OR.
The trial took the nearest leaf (``clknet_leaf_33_clk_core_regs``), which the clock reaches 6 ps after the leaf
now chosen, so the hold slack should grow by about that much. If a later build reads a hold miss there, the fix
is a spare inverter pair in front of the NAND input.

The spares are plain flip-flops, so the flag is in no scan chain. The chains of 2.0 are unchanged.

Antenna net
~~~~~~~~~~~

The stricter antenna reading of 2.0's stream marks input ``C`` of ``u_seq._339_`` (``sg13g2_nor4_2``) at
(663.7, 923.4) um, net ``bank_host_data[160]``, at a cumulative ratio of 200.47. The net's driver, a bank's
``a21oi_2`` at (1278.7, 904.3) um, joins it on Metal5, and a 463 um Metal3 run reaches the gate before that, so
the gate carries the run alone until Metal5 is made. A jumper to Metal4 near the gate would need a free Metal4
track beside a crowded bank bus, so the cure is the third one: a spare ``buf_4`` between driver and gate. The
script takes the buffer whose worse side is least, weighing each side's wire by the gate area it charges (the
buffer's input has 0.3146 um2, the gate's 0.4836 um2), which is ``spare_10_buf_0`` at (1005.1, 928.0) um, 295 um
from the driver and 345 um from the gate. Both halves are shorter than the run that failed, and each must pass
both antenna readings.

Nets that reroute
~~~~~~~~~~~~~~~~~

The change touches 29 nets: the 12 new nets of the spare outputs, the 10 nets that gain a pin (the seven
points, the clock leaf, the reset branch, and the split net, which gives its gate pin to the buffer), the old
next value of ``rdata_q[10]`` and the hold term of ``rdata_q[0]``, which each move from one gate pin to another,
and the 5 tie nets that give up some spare inputs. A sixth tie net, ``spare_14_low_0``, gives up all of its
inputs and is removed. Each of the 29 loses its wire and is routed again. The router may also move a few neighbours to clear
its own spacing faults. The goal for ``nets_rerouted`` is at most 45, the 29 and a margin of 16 for such
neighbours.

Release 3.0
-----------

Release 3.0 is a full mask set, pin for pin the chip of revision 2.1. It takes revision 2.1's missed-trigger flag
into the RTL, rejects a ``BURST`` in every cycle of a burst, and reads ``ID`` ``0x42480004`` (the interface page,
"Bursts and commands" and "Address map"). Inside, the scan chains are stitched again along the placement, and the
flow's scan-link stage is gone. The pinout, pad ring, outline, keep-out, macro places and orientations and the
power grid's plan stay as 2.0 has them, and so do every limit of the specification, utilization (53% within 1
point), the 49 spare groups (placed again, all free) and the integration notes of 2.1 apart from the ``ID``, the
``BURST`` outcome and the chains. Power on the peak window may exceed 2.1's 72.86 mW by at most 2%, so the goal
is 74.32 mW.

RTL changes
~~~~~~~~~~~

The flag is 2.1's function written as RTL. The sequencer gives ``trig_missed = trig_edge & trig_enable &
~burst_go``, and the register file keeps ``trig_missed_q``, cleared by ``rst_n`` and by ``ERR_CLEAR``, which
keeps a miss of its own cycle. ``STATUS`` bit 10 reads it. ``trig_missed_q`` is an ordinary register of the
register file, so synthesis maps it to a scan flip-flop and the stitch puts it in a chain like any other.

A ``BURST`` reaches the sequencer one cycle after its write. In 2.0 the register file judged it against
``burst_busy`` (a start pulse or a running burst), so a write in the cycle in which a trigger's start was decided
(``burst_go``) was taken and then dropped by the sequencer without ``REJECT``. The sequencer now also gives
``burst_blocked = burst_go | burst_busy``, and the register file takes a ``BURST`` only when it is low. Every
write from ``F - 2`` to ``E`` is then rejected, and a write that is taken always finds the sequencer idle one
cycle later, because ``burst_busy`` in the next cycle can only come from ``burst_go`` or ``burst_busy`` now.
``STATUS.BURST`` and every other use of ``burst_busy`` are unchanged. As before, the register file also rejects a
``BURST`` while ``FAULT`` is set, which includes the interlock's clear, or while ``BURST_LEN`` or ``CARRIER`` is 0.

The race of a ``trig`` edge with a fall of ``ilock_n`` (review row G5) needs no new logic. ``ilock_n`` reaches the
burst start and the flag's next state only through the channel clear, which asserts at once and holds the start
and burst flip-flops in reset. Both outcomes that a late or early sample can give are the two rows of the
interface page: the edge is missed when the clear is in by the edge that ends the trigger's cycle, and otherwise
it starts a burst that the clear ends at once. A start pulse cleared in the same cycle shows at no pin, so the
only uncertainty at the pins is which ``clk`` edge first sees each pin.

The comment above the SPI slave's armed flag now says that the stitch joins its scan pins to a chain.

Scan chains
~~~~~~~~~~~

In 2.0 each gated branch went whole to one chain, the free flip-flops were cut into four arcs by angle, and each
chain's runs were taken nearest first from the scan input. A chain then ended wherever its last run lay, and the
output registers of the channels were linked to flip-flops up to 969 um away, which the stage ``5_6_links``
buffered (62 buffers). Every change of clock branch had a lockup latch: 342 on 344 branches.

Release 3.0 orders each chain from its scan input on the west side toward its scan output, along the global
placement. Each chain walks the channel slices of its own output side toward its scan-output pad: chain 0 the west
slices from channel 6 to 0, chain 1 the north slices from 25 to 7, chain 2 the east slices from 44 to 26 and
chain 3 the south slices from 63 to 45. The inner flip-flops go to the chain whose side lies nearest, with weights
that balance the chains. Chain 0 takes the west band and the west of the centre band, chain 1 the SPI slave,
channel A and the north of the centre band, chain 2 the east of the centre band, and chain 3 channel B and the
south of the centre band. The flip-flops of one clock gate stay together, the free flip-flops are cut into tiles
of 100 um, and the bank read registers are ordered at their SRAM data pins. A link that would cross a macro is
costed around it.

A lockup latch is placed only where a chain passes between clock trees that the tree builder does not balance
against each other. The tree builder hangs the 342 clock gates and the SPI clock multiplexer on one tree, and
``flow/cts.tcl`` then delays the register tree, every gated branch and the four side branches of the channel
output registers into line. Every gate is held open by ``test_mode`` in ``shift`` (the gate's ``SCE`` input), so
the core clock's branches form one balanced tree there, and a link between two of them is an ordinary hold path
of the ``shift`` mode, timed by the sign-off at both corners with OCV and repaired by the flow's ``shift`` hold
steps before and after routing. Nothing balances the SPI multiplexer's branch, which is ``spi_sck`` in ``func``,
so a link into or out of it keeps its latch. On 2.0's final database in ``shift`` at the fast corner, with the
sign-off's parasitics, every scan flip-flop's clock arrives between 1.190 and 1.467 ns, and clock to ``Q`` takes
0.149 ns, so a direct link fails hold only where the capturing clock is about 0.2 ns late. Taking 2.0's arrivals
for the new order, 25 of the 430 links between core branches have less than the repair's margin of 0.1 ns and
none is negative (an estimate, with the wire left out), so the repair should add about 25 delay cells in place
of 341 latches and their tie cells.

Every flip-flop that drives an output pad (the 64 channel output registers, four status registers and the
``spi_miso`` flip-flop) is followed in its chain by the nearest flip-flop of the same tree, at most 30 um away at
global placement, against 50 um on every later database, so that it drives only its pad and a short link. The
stitch moves a neighbour beside such a register where none is close enough. The link stage is removed. The floorplan
check holds every database to these rules: a lockup exactly where a chain changes tree, every pad register's next
chain cell within 50 um, and no chain ending on a synchronizer's first stage. Each chain ends in a channel slice
beside its scan-output pad (slices 0, 7, 27 and 46 in the first build of 3.0).

The figures below were measured by the floorplan check, pin to pin, on the placed database of 2.0's release build
and on a trial of the new stitch on 2.0's global placement.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure, after placement
     - 2.0
     - 3.0 stitch on 2.0's placement
   * - Lockup latches
     - 342
     - 1 (SPI branch to the core clock, chain 1)
   * - Scan wire, Manhattan, all chains
     - 324,502 um
     - 239,940 um
   * - Longest link from a flip-flop
     - 2,192.2 um
     - 845.5 um
   * - Pad register to its successor, largest
     - 996.8 um (63 of 69 over 50 um at the stitch)
     - 34.4 um
   * - Link buffers
     - 62 (stage ``5_6_links``)
     - 0
   * - Chain lengths
     - 1,931, 1,930, 1,930, 1,930
     - within 1% (the flag adds one flip-flop to 7,722)

Most of the wire runs inside the gated branches, whose flip-flops are spread, so keeping branches whole costs
wire. Chains 2 and 3 begin with a long link from their scan-input pads (986 and 675 um), because chain 0 holds the
west band between those pads and their regions. The pad cell drives these links. The interlock gates stay where
the placement puts them: beside their pads they broke the 10 ns bound on the ``ilock_n`` paths by 0.78 ns.

Equivalence with 2.1
~~~~~~~~~~~~~~~~~~~~

The own proof compares 3.0's RTL with 2.1's patched RTL (2.1's RTL with ``eco/rtl.patch`` of tag ``v2.1``
applied), module by module as the earlier proof of 2.0 against 1.1 did, in every cycle with the scan inputs low.
The reference is given the two intended differences, the ``ID`` value and the ``BURST`` acceptance term, as a
short patch of its own. With it applied the two designs must be equal in every register and output, so any
other difference fails. The proof has a failing case, a mutant outside the two terms. The sign-off's
equivalence of the final netlist with 3.0's RTL stands beside it.

Tests
~~~~~

The bench is 3.0's own: it keeps every run and check of 2.1's patched bench and the ``resets`` run with seed 8,
within the sign-off's 12 runs, and adds the ``BURST`` sweep and the ``ilock_n`` race. Two checks change their
expectation: the ``ID`` read (``0x42480003`` in 2.1, ``0x42480004`` now) and a ``BURST`` in cycle ``F - 2``
of a burst started by ``trig`` (taken and dropped without ``REJECT`` in 2.1, rejected with ``REJECT`` now). The
bench fails on 2.1's patched RTL on those two. The final netlist runs at the slow and fast corners keep 2.1's
runs and add the sweep at three offsets and a trigger in the cycle of a ``BURST`` start. Scan capture through the
clock gates runs on the final netlist with the SRAM models and extracted delays, at both corners, with the flag
in its chain (``make scan-capture-final``, an own check of the sign-off, with its failing case
``make scan-capture-final-negative``).

Antenna margin
~~~~~~~~~~~~~~

The stricter antenna reading of 3.0's first build marked input ``A`` of ``fanout1975`` (``sg13g2_buf_1``) at a
cumulative ratio of 200.06 after Metal4, against the rule of 200, where OpenROAD's check read 199.34 and passed
it. Both count Metal3 (185.08) and Metal4 (13.46) alike; the deck also counts the gate's own Metal1 pin (0.72),
which OpenROAD leaves out. The nets that the reading marked on the streams of 1.0 and 2.0 read 200.81, 200.36
and 199.93 in OpenROAD, so the class is nets within 1% of the rule. ``repair_antennas -ratio_margin`` lowers only
the partial ratios, and the kit's metal rules are cumulative, so a margin given there finds nothing. The routed
stages (antenna, routed repair and shift hold repair) therefore check and repair against the routing layers'
cumulative rule lowered by 5%, to 190, and restore the kit's rule before they go on (``with_antenna_margin`` in
``flow/antenna_rounds.tcl``). The final stage reports the nets within that margin. On the first build's routed
database, whose stages up to detailed routing the release build repeated byte for byte, the lowered rule finds
94 nets after detailed routing, against 71 under the kit's rule, and three repair rounds cure all of them,
``net1975`` with three diodes. The release build's final stage found no net within the margin, and the stricter
reading of its stream no marker (run record "Release 3.0: the release build").

RTL freeze
~~~~~~~~~~

Release 3.0's RTL is frozen at commit ``6d06ba9``: ``rtl/`` does not change for the release build, and a fault
found later goes to the next release or to a change of its own.
