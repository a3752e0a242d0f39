Bhangradrum-HFC interface
=========================

This page gives everything that is seen at the pins and registers of the chip. You can drive and check the
chip from it alone. The arithmetic that the solver performs is given in the plan, section "Number formats",
and the registers below name its values.

Pins
----

Every signal pin has its own pad. Inputs use ``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut16mA``.

.. list-table::
   :header-rows: 1
   :widths: 14 8 10 68

   * - Pin
     - Dir
     - Clock
     - Function
   * - ``clk``
     - in
     - own
     - Core clock, 100 MHz in functional and BIST use, 25 MHz during scan shift.
   * - ``rst_n``
     - in
     - async
     - Chip reset, active low. Asserted asynchronously, released two ``clk`` edges after the pin rises.
   * - ``spi_sck``
     - in
     - own
     - SPI clock, mode 0, at most 25 MHz. It runs only inside frames. Scan input 0 in test mode.
   * - ``spi_cs_n``
     - in
     - ``spi_sck``
     - SPI chip select, active low. Scan input 2 in test mode.
   * - ``spi_mosi``
     - in
     - ``spi_sck``
     - SPI data into the chip, sampled on the rising edge of ``spi_sck``. Scan input 1 in test mode.
   * - ``spi_miso``
     - out
     - ``spi_sck``
     - SPI data from the chip, launched on the rising edge of ``spi_sck``. Low outside read data.
   * - ``trig``
     - in
     - async
     - Burst trigger. A rising edge starts a burst when ``CFG.TRIG_EN`` is set. High and low for at least 20 ns
       each. Scan input 3 in test mode.
   * - ``ilock_n``
     - in
     - async
     - Interlock, active low. Low forces every channel output low and sets the fault.
   * - ``ch_out[63:0]``
     - out
     - ``clk``
     - Channel pulse outputs. In test mode ``ch_out[0]``, ``ch_out[7]``, ``ch_out[26]`` and ``ch_out[45]``
       carry scan outputs 0 to 3.
   * - ``stat_busy``
     - out
     - ``clk``
     - The solver or the memory BIST is running.
   * - ``stat_burst``
     - out
     - ``clk``
     - A burst is running.
   * - ``stat_done``
     - out
     - ``clk``
     - Copy of ``STATUS.DONE``.
   * - ``stat_fault``
     - out
     - ``clk``
     - Copy of ``STATUS.FAULT``.
   * - ``test_mode``
     - in
     - static
     - Scan test mode. Held low in use.
   * - ``scan_en``
     - in
     - static
     - Scan shift enable, used only in test mode. Held low in use.

The channel and status outputs change between 2 ns and 12 ns after the rising edge of ``clk`` at its pad,
with a 10 pF board load. All 64 channel outputs lie within 2 ns of each other.

SPI frames
----------

The chip is an SPI slave in mode 0 (clock idle low, data sampled on the rising edge). A frame starts when
``spi_cs_n`` falls and ends when it rises. Every field is sent most significant bit first.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Frame bits
     - Field
     - Meaning
   * - 0 to 7
     - command
     - ``0x02`` write, ``0x03`` read. Any other value makes the rest of the frame a no-operation.
   * - 8 to 23
     - address
     - Word address of the first access.
   * - write: 24 onwards
     - data
     - 32-bit words. Each complete word is written at the address, which then increments.
   * - read: 24 to 31
     - dummy
     - Ignored bits that give the chip time to fetch the first word.
   * - read: 32 onwards
     - data
     - 32-bit words on ``spi_miso``, from the address upwards.

A write takes effect when the last bit of its word has been sampled, so you can end a frame right after the
last word. A frame that ends inside a word drops that word. The address increments by one after every word
and wraps from ``0xFFFF`` to ``0x0000``.

On a read, the chip launches frame bit ``n`` on rising edge ``n`` of ``spi_sck``, counting the fall of
``spi_cs_n`` as edge 0, so you sample it on edge ``n + 1``. ``spi_miso`` is low during the command, the
address and the dummy bits, and between frames. A read frame fetches up to two words beyond the last word that
you read, so a read that ends at ``0xFFFE`` or ``0xFFFF`` during a solve or BIST sets ``ACCESS_ERR``.

The frame timing at the pins is as follows.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Parameter
     - Value
   * - ``spi_sck`` period, minimum
     - 40 ns
   * - ``spi_sck`` high and low, minimum
     - 16 ns
   * - ``spi_mosi`` and ``spi_cs_n`` valid after the previous rising edge of ``spi_sck``, maximum
     - 16 ns
   * - ``spi_miso`` valid after the rising edge of ``spi_sck``, maximum (output delay)
     - 20 ns
   * - ``spi_cs_n`` fall to the first rising edge of ``spi_sck``, minimum
     - 20 ns
   * - ``spi_cs_n`` rise after the last rising edge of ``spi_sck``, minimum
     - 20 ns
   * - ``spi_cs_n`` high between frames, minimum
     - 100 ns
   * - first frame after ``rst_n`` rises, earliest
     - 100 ns

``spi_sck`` may still be high when ``spi_cs_n`` rises. Words are accepted at the full 25 MHz rate with no gap, in
both directions.

Address map
-----------

Addresses are word addresses and every word is 32 bits wide. Bits that a register does not hold read as zero and
are ignored on writes. A read of an address that is not listed returns zero. A write to a read-only register or
to an address that is not listed is ignored and leaves ``REJECT`` clear.

.. list-table::
   :header-rows: 1
   :widths: 18 14 8 60

   * - Address
     - Name
     - Access
     - Content
   * - ``0x0000``-``0x3FFF``
     - ``MATRIX``
     - R/W
     - Propagation matrix entry of point ``p`` and element ``e`` at address ``64p + e``: ``Q`` in bits 31:16 and
       ``I`` in bits 15:0, both two's complement.
   * - ``0x4000``
     - ``ID``
     - R
     - ``0x42480004`` (release 3.0). Revision 2.1 reads ``0x42480003``, release 2.0 and revision 1.1 read
       ``0x42480002``, and release 1.0 reads ``0x42480001``.
   * - ``0x4001``
     - ``CTRL``
     - W
     - Commands, one bit each (see below). Reads as zero.
   * - ``0x4002``
     - ``CFG``
     - R/W
     - Bits 4:0 ``NUM_FOCI`` (1 to 16), bits 15:8 ``ITERATIONS`` (1 to 255), bit 16 ``TRIG_EN``,
       bit 17 ``AUTO_APPLY``. Reset value ``0x00000110`` (16 foci, one iteration).
   * - ``0x4003``
     - ``CARRIER``
     - R/W
     - Bits 23:0, the carrier phase increment per ``clk`` cycle. The carrier frequency is
       ``CARRIER x 100 MHz / 2^24``. Reset value ``503316`` (3.0 MHz).
   * - ``0x4004``
     - ``BURST_LEN``
     - R/W
     - Bits 15:0, the burst length in carrier periods (1 to 65535). Reset value 16.
   * - ``0x4005``
     - ``STATUS``
     - R
     - Status flags (see below).
   * - ``0x4006``
     - ``ITER_CYCLES``
     - R
     - Bits 15:0, the ``clk`` cycles of the last complete iteration.
   * - ``0x4010``-``0x401F``
     - ``FOCUS[f]``
     - R/W
     - Focus ``f``: bits 7:0 point index, bits 31:16 target weight (unsigned). Reset value zero.
   * - ``0x4020``-``0x402F``
     - ``WEIGHT[f]``
     - R
     - Bits 15:0, the current weight of focus ``f``.
   * - ``0x4030``-``0x403F``
     - ``MAGNITUDE[f]``
     - R
     - Bits 25:0, the field magnitude of focus ``f`` from the last forward pass.
   * - ``0x4040``-``0x407F``
     - ``PHASE[e]``
     - R
     - Bits 9:0, the solver's phase of element ``e``.
   * - ``0x4080``-``0x40BF``
     - ``CHANNEL[c]``
     - R/W
     - Shadow register of channel ``c``: bits 9:0 phase, bits 23:16 duty. Reset value zero.

Commands
~~~~~~~~

A write to ``CTRL`` issues every command whose bit is set, in the order of the table. A command that cannot
be carried out is dropped and sets ``STATUS.REJECT``. Each command sees the effects of those before it in the same
write, so ``APPLY`` and ``BIST`` in the write that starts a solve are rejected, and a ``BURST`` in the write whose
``FAULT_CLEAR`` is taken is not held off by the fault. A ``SWAP`` waits for an ``APPLY`` of the same write to
finish, and a ``BURST`` of that write starts first, on the old active values. The swap then follows at the
burst's end.

.. list-table::
   :header-rows: 1
   :widths: 8 16 76

   * - Bit
     - Name
     - Action
   * - 6
     - ``FAULT_CLEAR``
     - Clears ``STATUS.FAULT`` if ``ilock_n`` is high. Rejected while ``ilock_n`` is low.
   * - 7
     - ``ERR_CLEAR``
     - Clears ``STATUS.REJECT``, ``STATUS.ACCESS_ERR`` and, from revision 2.1, ``STATUS.TRIG_MISSED``. A
       rejection by a later bit of the same write sets ``REJECT`` again.
   * - 1
     - ``INIT``
     - Sets every element phase to 0 and every weight to 32768. Rejected while the solver or BIST runs.
   * - 0
     - ``SOLVE``
     - Runs ``CFG.ITERATIONS`` iterations with ``CFG.NUM_FOCI`` foci, starting from the current phases and
       weights. Clears ``STATUS.DONE``. Rejected while the solver or BIST runs, or when ``NUM_FOCI`` is 0 or
       above 16, or ``ITERATIONS`` is 0.
   * - 4
     - ``APPLY``
     - Copies the 64 solver phases into the phase fields of the channel shadow registers. Rejected while the
       solver runs.
   * - 3
     - ``SWAP``
     - Requests a swap: every channel's shadow register is copied into its active register at once, as soon as
       no burst runs. Sets ``STATUS.SWAP_PENDING`` until then.
   * - 2
     - ``BURST``
     - Starts a burst. Rejected while a burst starts or runs (from release 3.0 in every such cycle, see
       "Bursts and commands"), while ``STATUS.FAULT`` is set, or when ``BURST_LEN`` or ``CARRIER`` is 0.
   * - 5
     - ``BIST``
     - Starts the memory BIST. Rejected while the solver or BIST runs.

Status
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - Bit
     - Name
     - Meaning
   * - 0
     - ``BUSY``
     - The solver runs.
   * - 1
     - ``BURST``
     - A burst runs.
   * - 2
     - ``DONE``
     - The last solve finished. Cleared by ``SOLVE``.
   * - 3
     - ``FAULT``
     - The interlock has tripped since the last ``FAULT_CLEAR``. Set by every low pulse of ``ilock_n``.
   * - 4
     - ``ILOCK``
     - ``ilock_n`` is low now (synchronized).
   * - 5
     - ``SWAP_PENDING``
     - A swap waits for the end of a burst.
   * - 6
     - ``BIST_BUSY``
     - The memory BIST runs.
   * - 7
     - ``BIST_DONE``
     - The last BIST finished. Cleared when a BIST starts.
   * - 8
     - ``REJECT``
     - A command or a register write was rejected. Sticky.
   * - 9
     - ``ACCESS_ERR``
     - A matrix access came while the solver or BIST used the memories. Sticky.
   * - 10
     - ``TRIG_MISSED``
     - Revision 2.1. A rising edge of ``trig`` with ``TRIG_EN`` set started no burst. Sticky. Reads 0 on
       release 2.0 and earlier.
   * - 23:16
     - ``BIST_FAIL``
     - One bit a bank: the last BIST found a fault in that bank. Cleared when a BIST starts.

Solver
------

``SOLVE`` runs weighted Gerchberg-Saxton iterations on the points named by ``FOCUS[0]`` to
``FOCUS[NUM_FOCI - 1]``, as the plan gives them bit for bit. ``BUSY`` and ``stat_busy`` are high from the
cycle after the command until the last phase is stored. ``DONE`` and ``stat_done`` then rise. With
``AUTO_APPLY`` set, the chip then does an ``APPLY`` and a ``SWAP`` of its own before ``DONE`` rises. With
``LANES`` = 2, one iteration with 16 foci takes at most 1,200 cycles, and ``ITER_CYCLES`` gives the measured
count.

Channels and bursts
-------------------

Each channel has a shadow and an active register, each holding a 10-bit phase and an 8-bit duty. The host and
``APPLY`` write the shadow registers. The channel outputs use only the active registers.

A burst starts on ``BURST`` or on a rising edge of ``trig`` with ``TRIG_EN`` set. It clears the 24-bit carrier
accumulator, which then adds ``CARRIER`` every cycle. The carrier phase ``theta`` is the accumulator's bits 23:14.
During the burst, channel ``c`` is high in every cycle in which

``(theta + phase_c) mod 1024 < 2 x duty_c``

so a duty of 128 gives a 25% pulse and a duty of 255 almost 50%. Counting the first cycle of the burst as
``n = 0``, cycle ``n`` uses the accumulator value ``n x CARRIER mod 2^24``. The burst lasts
``ceil(BURST_LEN x 2^24 / CARRIER)`` cycles, so it ends with the cycle before the accumulator value that follows
its last overflow, and every channel is then low. Sixteen periods at 3 MHz give 534 cycles. ``stat_burst`` is
high from ``F`` to ``E``, and the channel outputs show burst cycle ``n`` two ``clk`` cycles after ``stat_burst``
shows it. A burst keeps the ``CARRIER`` and ``BURST_LEN`` with which it started. Writes during a burst take effect
from the next burst.

Bursts and commands
~~~~~~~~~~~~~~~~~~~

The cycles below are ``clk`` cycles inside the chip. A ``CTRL`` write is taken in its write cycle ``W``, and a
``trig`` edge in the cycle ``T`` that begins with the first ``clk`` edge at which its synchronizer passes it, two
or three edges after the pin. A write to any register is taken in its write cycle ``W``, at the same point of its
frame as a ``CTRL`` write.
Call ``F`` the first cycle of a burst (``n = 0`` above) and ``E`` its last. A ``BURST`` taken in cycle ``W``
starts a burst with ``F = W + 3``, and a ``trig`` edge taken in cycle ``T`` one with ``F = T + 2``.

From release 3.0, a ``BURST`` whose write cycle lies anywhere from ``F - 2`` to ``E`` is rejected and sets
``REJECT``, whether the burst began on ``trig`` or on ``BURST``. A ``BURST`` in cycle ``E + 1`` starts the next
burst, with its first cycle at ``E + 4``. A ``BURST`` in cycle ``F - 3`` is the one that starts the burst, or,
when a ``trig`` edge is taken in ``F - 2``, shares that start with it. In release 2.0 and revision 2.1 a
``BURST`` written in cycle ``F - 2`` of a burst started by ``trig`` is dropped without setting ``REJECT``.

A second ``CTRL`` write needs a frame of its own, because the address increments after each word. With the
shortest frame timing above, two ``CTRL`` writes are therefore at least about 230 cycles apart, and a second
``BURST`` can meet a burst started by ``BURST`` only from about ``F + 230`` on.

Missed triggers
~~~~~~~~~~~~~~~

From revision 2.1, ``STATUS.TRIG_MISSED`` tells you that a trigger was dropped. It is set by every rising edge
of ``trig`` with ``TRIG_EN`` set that starts no burst. Such an edge starts no burst when a burst is running or
starting, when ``FAULT`` is set or ``ilock_n`` holds the interlock, or when ``BURST_LEN`` or ``CARRIER`` is 0.
The flag stays set until an ``ERR_CLEAR`` or ``rst_n`` clears it. ``ilock_n`` leaves it. An edge with
``TRIG_EN`` clear, and any edge during reset, leave it unchanged.

Interlock
---------

When ``ilock_n`` is low, every channel output is cleared within 4 ``clk`` cycles of the pin (in practice about
10 ns), in every mode and whether or not ``clk`` runs. Any low pulse of at least 5 ns has this effect. The clear is
released two ``clk`` edges after ``ilock_n`` rises. A low pulse also ends any running burst and sets ``FAULT``,
however short it is. While ``FAULT`` is set no burst starts, so the channels stay low until you clear the fault
and start a new burst.

Memory BIST
-----------

``BIST`` runs a March C- test at 100 MHz on every word of every bank through the macros' BIST ports, on two
banks at a time (banks ``b`` and ``b + 4``). It overwrites the whole matrix, so you must load the matrix again
afterwards. It takes about 41,000 cycles. ``BIST_FAIL`` then holds one bit a bank and ``BIST_DONE`` is set.

Conflicts
---------

Where two requests meet on one register or resource, the outcome is as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Matrix write or read while the solver or BIST runs
     - The write is dropped, a read returns zero, and ``ACCESS_ERR`` is set. The solver's data is untouched.
   * - Write to ``CFG`` or ``FOCUS`` while the solver runs
     - Dropped, and ``REJECT`` is set. The running solve keeps its settings.
   * - Host write to a shadow register in the cycle of a swap
     - The swap copies the old shadow value. The new value waits for the next swap.
   * - ``APPLY`` during a burst
     - Carried out. It changes only the shadow registers, so the burst keeps its phases.
   * - ``trig`` edge or ``BURST`` during a burst
     - The trigger is ignored and sets ``TRIG_MISSED`` (revision 2.1), and ``BURST`` is rejected. The running
       burst is not affected.
   * - ``BURST`` written in the cycle in which ``ilock_n`` is taken
     - No burst runs and ``FAULT`` is set. The command is either rejected, setting ``REJECT``, or taken and ended
       at once by the interlock, leaving ``REJECT`` clear, because the interlock clears the burst asynchronously.
   * - ``BURST`` from the cycle in which a burst's start is taken to the burst's last cycle
     - Rejected, and ``REJECT`` is set, in every cycle from ``F - 2`` to ``E`` (release 3.0, see "Bursts and
       commands"). A ``BURST`` in cycle ``E + 1`` starts the next burst.
   * - ``trig`` edge in the cycle in which a ``BURST`` command starts a burst
     - One burst starts. The trigger is taken as part of that start and leaves ``TRIG_MISSED`` (revision 2.1).
   * - Missed ``trig`` edge in the cycle of an ``ERR_CLEAR``
     - ``TRIG_MISSED`` is set after the write (revision 2.1). The clear removes only the misses before it, as
       it does for ``REJECT``.
   * - ``trig`` edge taken in cycle ``T`` while ``ilock_n`` falls
     - ``ilock_n`` is taken at the first ``clk`` edge after the pin falls; call ``L`` the cycle that this edge
       ends. If ``L`` is ``T`` or earlier, the trigger starts no burst and sets ``TRIG_MISSED``. If ``L`` is
       later than ``T``, the trigger starts a burst and leaves ``TRIG_MISSED`` clear, and the interlock ends
       that burst in cycle ``L``, before its first cycle when ``L`` is ``T + 1``. ``FAULT`` is set either way
       (release 3.0 states this case, which revision 2.1 left open). At the pins the only uncertainty left is
       that of the synchronizers: the ``trig`` edge is taken two or three edges after the pin, and a fall of
       ``ilock_n`` just before an edge may be taken at that edge or the next. Both outcomes can therefore occur
       only when ``ilock_n`` falls within about one cycle of the edge that ends ``T``, which at the pins is two
       to four cycles after the rise of ``trig``.
   * - Write of ``CFG``, ``BURST_LEN`` or ``CARRIER`` in the cycle of a ``trig`` edge
     - The edge is judged with the values before the write, both for the burst and for ``TRIG_MISSED``.
   * - ``BIST`` during a solve, or ``SOLVE`` during a BIST
     - Rejected.
   * - ``SOLVE`` during a solve
     - Rejected. The running solve carries on.
   * - Interlock during a swap
     - The swap completes. The interlock clears only the channel outputs and the burst.
   * - Interlock during a solve
     - The solve carries on.
   * - Read of ``WEIGHT``, ``MAGNITUDE`` or ``PHASE`` while the solver runs
     - Returns a value of the running iteration, which is not defined. Read them once ``DONE`` is set.
   * - ``SWAP`` while no burst runs
     - The swap takes place within 4 cycles of the command, or of the end of an ``APPLY`` in the same write.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 16 30 34 20

   * - Reset
     - Clears
     - Leaves
     - Minimum length
   * - ``rst_n`` low
     - Every register of the core and of the SPI slave, including the SPI request and reply handshake, the
       fault and the interlock clear. It disarms the SPI slave, so any frame in progress is ignored to its end.
     - The matrix memories.
     - 50 ns
   * - ``spi_cs_n`` high
     - The SPI frame logic: bit count, command, address and shift registers, and ``spi_miso``. Outside reset it
       also arms the SPI slave for the next frame.
     - The SPI request and reply handshake, so a write or read request that is already handed to the core
       completes.
     - 100 ns
   * - ``ilock_n`` low
     - The 64 channel output registers and the burst.
     - Everything else, including the shadow and active registers and a pending swap.
     - 5 ns

After ``rst_n`` rises, the core accepts a command from the first frame that starts with a fall of ``spi_cs_n``
at least 100 ns later. A frame that was already running when the reset ended is ignored to its end, because the
SPI slave accepts a frame only after it has seen ``spi_cs_n`` high outside reset. No input is taken while the
logic behind it is in reset: ``trig`` edges and frames during reset have no effect.

Test mode
---------

With ``test_mode`` high, the SPI slave runs on ``clk``, every asynchronous reset comes straight from
``rst_n``, the interlock clear comes straight from ``ilock_n``, and the ``spi_cs_n`` frame clear and arming are
blocked. The four scan chains run from ``spi_sck``, ``spi_mosi``, ``spi_cs_n`` and ``trig`` to ``ch_out[0]``,
``ch_out[7]``, ``ch_out[26]`` and ``ch_out[45]``. ``scan_en`` selects shift. Each scan output reaches its pad
through an AND gate with ``ilock_n``, so ``ilock_n`` low holds all 64 channel pads low in test mode too, in shift
and in capture and without ``clk``. The other 60 pads are held low by the interlock clear of their registers.
With ``ilock_n`` high, the four scan-output pads follow the chains.

Release 1.0 lacks the AND gates: there the four scan-output pads follow the chains whatever ``ilock_n`` does, so
hold ``ilock_n`` high while testing a 1.0 chip. The ``ID`` register tells the two apart.
