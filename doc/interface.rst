.. ===========================================================================
.. interface.rst : ports, registers, SPI frame and jobs
.. ===========================================================================

=====================================
Antthrush-ACE interface specification
=====================================

Antthrush-ACE captures 2 ms of GPS L1 and L5 from a 2-bit front end, finds
the L5 pilot code phase of one satellite and Doppler cell at a time by
circular correlation, and refines the pseudorange in ``LANES`` time-domain
lanes. A host configures the chip over an SPI target, writes a job list,
starts it and reads the results. This document gives what is seen at the
ports and registers. Arithmetic inside the units is given by the reference
model and described in the plan.

Revision 2 of the chip also reports the second-highest correlation peak of
each cell, at the register addresses 0x50 to 0x5F (section 6). Everything
else is the same in both revisions, and ``CONFIG`` tells them apart.

1. Ports
========

The chip has 28 signal pads. The table lists them by side.

======== ============= ===== ======= =================================================
Side     Port          Dir   Clock   Function
======== ============= ===== ======= =================================================
west     ``fe_clk``    in    --      sample clock, 16.368 MHz, forwarded by the front end
west     ``fe_data``   in    fe_clk  8 bits, one 2-bit sample of L1 I, L1 Q, L5 I, L5 Q
west     ``fe_lock``   in    async   front-end PLL lock, high when samples are valid
east     ``spi_sck``   in    --      SPI clock, 20 MHz at most
east     ``spi_cs_n``  in    spi_sck SPI chip select, active low
east     ``spi_mosi``  in    spi_sck SPI data in, sampled on the rising edge
east     ``spi_miso``  out   spi_sck SPI data out, launched on the falling edge
east     ``host_irq``  out   async   interrupt, active high, level
east     ``fe_en``     out   async   front-end enable, register ``CTRL.FE_EN``
south    ``core_clk``  in    --      core clock, 85 MHz
south    ``rst_n``     in    async   chip reset, active low
north    ``scan_en``   in    --      scan shift enable
north    ``scan_mode`` in    --      test mode, static; 0 in normal operation
north    ``scan_in``   in    --      4 bits, scan chain inputs
north    ``scan_out``  out   --      4 bits, scan chain outputs, low while ``scan_mode`` is 0
======== ============= ===== ======= =================================================

Every output drives a 10 pF board load. ``scan_mode`` and ``scan_en`` must
be held at 0 in normal operation.

1.1 Sample format
-----------------

``fe_data`` is sampled on every rising edge of ``fe_clk``. Each component is
a sign bit and a magnitude bit.

========== ============== ==============
Component  Sign bit       Magnitude bit
========== ============== ==============
L1 I       ``fe_data[1]`` ``fe_data[0]``
L1 Q       ``fe_data[3]`` ``fe_data[2]``
L5 I       ``fe_data[5]`` ``fe_data[4]``
L5 Q       ``fe_data[7]`` ``fe_data[6]``
========== ============== ==============

A sign bit of 1 means negative. A magnitude bit of 1 means 3, and 0 means 1,
so each component takes the values -3, -1, +1 and +3.

2. Clocks and resets
====================

``core_clk``, ``fe_clk`` and ``spi_sck`` are mutually asynchronous. All
memories and all registers that the host reads run on ``core_clk``. The
``fe_clk`` domain holds only the sample registers, the word assembly and a
sample counter. The ``spi_sck`` domain holds only the SPI shift register,
the bit counter, the request hold register and the ``spi_miso`` register.
The timing in this document holds for ``core_clk`` at 85 MHz. Other
frequencies are not supported.

2.1 Chip reset
--------------

``rst_n`` low resets all three domains at once and asynchronously. The core
and sample domains leave reset through their own two-stage synchronizers, on
the second rising edge of their clock after ``rst_n`` rises. The SPI domain
leaves reset when ``spi_cs_n`` falls. The host must hold ``spi_cs_n`` high
while ``rst_n`` is low and for at least 100 ns after it rises.

After ``rst_n`` every register holds its reset value (section 4), the job
list is empty (all entries 0, which is ``END``), the twiddle table and the
capture memories hold undefined data, and ``fe_en`` and ``host_irq`` are
low.

2.2 Reset of one domain alone
-----------------------------

Each domain can be reset while the others run. No port accepts a transfer
while the logic behind it is in reset.

============ =========================================== ==================================================================
Domain       Cause                                       Effect
============ =========================================== ==================================================================
core         write of 1 to ``CTRL.SOFT_RESET``           The write is acknowledged first. The core logic is then held in
                                                         reset for exactly 256 ``core_clk`` cycles: job controller, FFT,
                                                         load, code generator, lanes, capture control and every register
                                                         return to their reset values. The twiddle table and capture
                                                         memories keep their contents. SPI accesses that reach the core
                                                         during these cycles are refused (section 3.4).
sample       capture not running, ``fe_lock``            No sample is accepted. A partial capture word is discarded. The
             low, or core reset                          sample counter keeps counting (it is reset by ``rst_n`` only).
SPI          ``spi_cs_n`` high                           The frame ends. A write whose last data bit has not arrived is
                                                         dropped. A read in progress is abandoned. A request already
                                                         handed to the core (section 3.3) is still carried out.
============ =========================================== ==================================================================

After a reset of one side of any crossing, the receiving side restarts from
the synchronized state of the other side, so no earlier request or word is
taken again and none is lost that was handed over before the reset.

3. SPI target
=============

3.1 Frame
---------

The SPI target uses mode 0: ``spi_sck`` idles low, ``spi_mosi`` is sampled
on the rising edge, and ``spi_miso`` changes after the falling edge. Bits
go most significant first. A frame starts when ``spi_cs_n`` falls and ends
when it rises. Every frame starts with a command byte.

=========== ========= ==========================================================
SCK periods Direction Content
=========== ========= ==========================================================
1 to 8      MOSI      command: bit 7 is ``R`` (1 read, 0 write), bits 6:0 the word address
1 to 8      MISO      status byte (section 3.4)
9 to 40     MOSI      write: 32 data bits
9 to 16     MISO/MOSI read: 8 dummy periods, MISO low, MOSI ignored
17 to 48    MISO      read: 32 data bits
=========== ========= ==========================================================

Bits after the last data bit are ignored and ``spi_miso`` is then low.
``spi_miso`` is low whenever ``spi_cs_n`` is high. The first bit of the
status byte (1, the first ``MARKER`` bit) is driven from the falling edge of
``spi_cs_n``. A host that samples that bit must drive ``spi_cs_n`` low one
``spi_sck`` period ahead of the usual launch, at least 53 ns before the
first rising edge. ``spi_miso`` returns low once ``spi_cs_n`` rises, and the
host samples no bit after that.

Timing at the pads: ``spi_sck`` period 50 ns or more, high and low for at
least 25 ns each. ``spi_mosi`` and
``spi_cs_n`` change between 2 ns and 22 ns after the falling edge of
``spi_sck`` (for ``spi_cs_n`` falling, before the first rising edge).
``spi_miso`` is valid at most 22 ns after each falling edge into 10 pF.
Between frames ``spi_cs_n`` stays high for at least one ``spi_sck`` period
(50 ns).

3.2 Write
---------

A write is handed to the core on the falling edge that ends period 40,
the period of its last data bit. ``spi_cs_n`` rises at the earliest 2 ns
after that falling edge (27 ns after the last rising edge at 20 MHz), as
for any change of ``spi_cs_n``, and the write is still carried out. A frame
that ends before that falling edge writes nothing.

3.3 Read
--------

A read is handed to the core on the falling edge that ends period 8, the
period of the last address bit. The core returns the register value within the 8
dummy periods, and bit 31 appears on ``spi_miso`` after the falling edge
that ends period 16. The value is that of the register in the
``core_clk`` cycle in which the core takes the request. Reading has no side
effect on any register.

3.4 Status byte and refused accesses
------------------------------------

The status byte is shifted out during the command byte.

===== ============ ==============================================================
Bit   Name         Meaning
===== ============ ==============================================================
7:5   ``MARKER``   always 101
4:3   --           0
2     ``BUSY``     a job list is running
1     ``REFUSED``  an access has been refused since the last accepted access
0     ``IN_RESET`` the core is in soft reset
===== ============ ==============================================================

Bits 2 to 0 are synchronized into the SPI domain during the command byte,
and show the state of the core at least two ``spi_sck`` periods before they
are shifted out. Every request that the core took before the frame began is
included.

A request that reaches the core while it is in soft reset is refused: a
write changes nothing, and a read returns 0. The refusal sets ``REFUSED``,
which is cleared by the next accepted access. ``rst_n`` clears it too.

4. Registers
============

Registers are 32 bits wide at word addresses 0x00 to 0x7F. Addresses that
the table does not list read 0 and ignore writes. RW registers read back
what was written in the bits listed; other bits read 0. W1C bits are
cleared by writing 1. If the hardware sets a W1C bit in the ``core_clk``
cycle in which a write clears it, the bit stays set. WO registers
(``COMMAND``, ``TWIDDLE_DATA``) read 0. Reset values are 0 unless stated.

======== ===================== ===== ================================================================
Address  Name                  Type  Content
======== ===================== ===== ================================================================
0x00     ``ID``                RO    0x414E5431
0x01     ``CONFIG``            RO    [7:0] ``LANES``, [15:8] revision, 1 or 2 (section 6)
0x02     ``CTRL``              RW    [0] ``FE_EN``, drives ``fe_en``; [31] ``SOFT_RESET``, write 1, reads 0
0x03     ``COMMAND``           WO    [0] ``START``: start the job list at entry 0
0x04     ``STATUS``            mixed [0] ``BUSY`` RO; [1] ``CAPTURED`` RO, set until a reset; [2] ``LOCK_LOST`` W1C;
                                     [3] ``JOB_ERROR`` W1C; [4] ``START_REFUSED`` W1C;
                                     [5] ``WRITE_REFUSED`` W1C; [11:8] ``JOB_INDEX`` RO
0x05     ``IRQ_STATUS``        W1C   [0] ``LIST_DONE``, [1] ``ERROR``
0x06     ``IRQ_ENABLE``        RW    [1:0], as ``IRQ_STATUS``
0x07     ``CAPTURE_TIME``      RO    sample count of the first sample of the last capture
0x08     ``TWIDDLE_INDEX``     RW    [10:0] index of the next twiddle point
0x09     ``TWIDDLE_DATA``      WO    [31:16] real part, [15:0] imaginary part
0x0A     ``CELL_CYCLES``       RO    ``core_clk`` cycles of the last ``CELL`` job
0x0B     ``ROUND_CYCLES``      RO    ``core_clk`` cycles of the last ``REFINE`` job
0x0C     ``CODE_EXPONENT``     RO    [4:0] block exponent of the code spectrum
0x10     ``L1_CODE_RATE``      RW    L1 chips per sample, unsigned, 2^-32 units
0x11     ``L5_CODE_RATE``      RW    L5 chips per sample, unsigned, 2^-32 units
0x12     ``L1_CARRIER_RATE``   RW    L1 carrier cycles per sample, signed, 2^-32 units
0x13     ``L5_CARRIER_RATE``   RW    L5 carrier cycles per sample, signed, 2^-32 units
0x14     ``L1_CODE_BASE``      RW    L1 code phase of lane 0, unsigned, 2^-28 chips
0x15     ``L1_CODE_STEP``      RW    L1 code phase step between lanes, unsigned, 2^-28 chips
0x16     ``L5_CODE_BASE``      RW    L5 code phase of lane 0, unsigned, 2^-28 chips
0x17     ``L5_CODE_STEP``      RW    L5 code phase step between lanes, unsigned, 2^-28 chips
0x18     ``L1_PHASE_BASE``     RW    L1 carrier phase of lane 0, 2^-32 cycles
0x19     ``L1_PHASE_STEP``     RW    L1 carrier phase step between lanes, 2^-32 cycles
0x1A     ``L5_PHASE_BASE``     RW    L5 carrier phase of lane 0, 2^-32 cycles
0x1B     ``L5_PHASE_STEP``     RW    L5 carrier phase step between lanes, 2^-32 cycles
0x1C     ``L1_STATE``          RW    [9:0] G1, [19:10] G2 at the reference chip
0x1D     ``L5_STATE``          RW    [12:0] XA, [25:13] XB at the reference chip
0x1E     ``L5_CHIP``           RW    [13:0] index of the reference chip in the L5 period;
                                     [16:14] secondary-code signs of periods 0, 1, 2 (1 negative)
0x1F     ``L5_XB_INIT``        RW    [12:0] XB state at chip 0 of every L5 period
0x20+k   ``LANE_SCORE[k]``     RO    score of lane k in the last round, k = 0 to ``LANES``-1
0x2C     ``BEST_LANE``         RO    [3:0] lane with the highest score, the lowest index on a tie
0x2D     ``BEST_SCORE``        RO    score of that lane
0x40+j   ``JOB[j]``            RW    job list entry j, j = 0 to 15
0x50+2c  ``SECOND_INDEX[c]``   RO    revision 2 only: [13:0] lag of the second peak of cell c, c = 0 to 7
0x51+2c  ``SECOND_POWER[c]``   RO    revision 2 only: power at that lag
0x60+4c  ``PEAK_INDEX[c]``     RO    [13:0] lag of the highest correlation of cell c, c = 0 to 7
0x61+4c  ``PEAK_POWER[c]``     RO    power at that lag
0x62+4c  ``POWER_MEAN[c]``     RO    mean power over all 16,384 lags
0x63+4c  ``EXPONENT[c]``       RO    [5:0] block exponent of the correlation of cell c
======== ===================== ===== ================================================================

While ``STATUS.BUSY`` is 1, writes to ``JOB[j]``, to the lane registers
0x10 to 0x1F and to ``TWIDDLE_DATA`` are refused: they change nothing and
set ``STATUS.WRITE_REFUSED``. A refused ``TWIDDLE_DATA`` write does not
advance ``TWIDDLE_INDEX``. Writes to read-only and unlisted addresses are
ignored and set no flag, whether a list runs or not. Writes to ``CTRL``, ``STATUS``, ``IRQ_STATUS``,
``IRQ_ENABLE`` and ``TWIDDLE_INDEX`` are always taken. A write with
``SOFT_RESET`` = 1 leaves ``FE_EN`` at its reset value 0, like every other
register. A write of ``START``
while ``BUSY`` is 1 is ignored and sets ``STATUS.START_REFUSED``. Any of
``LOCK_LOST``, ``JOB_ERROR``, ``START_REFUSED`` or ``WRITE_REFUSED``
rising sets ``IRQ_STATUS.ERROR``. ``host_irq`` is high while any bit of
``IRQ_STATUS`` and ``IRQ_ENABLE`` are both 1. ``host_irq`` and ``fe_en``
follow their registers within two ``core_clk`` cycles.

4.1 Twiddle table
-----------------

The FFT needs W^k = exp(-j 2 pi k / 16384) for k = 1 to 2,048, which the
host loads in that order. Each value is written to ``TWIDDLE_DATA`` as a
signed Q1.15 real part in bits 31:16 and a signed Q1.15 imaginary part in
bits 15:0, both round(32768 x value) limited to 32767. A write stores
W^(i+1), where i is ``TWIDDLE_INDEX``, and then increments
``TWIDDLE_INDEX``. The table must be loaded completely before the first
``CODE`` or ``CELL`` job, and is kept through a soft reset. The table
keeps two points in each word. A write at an even index (i = 2a) is held
until the write at index 2a + 1 stores both points, so a host that rewrites
one point rewrites its pair, even index first. ``TWIDDLE_INDEX`` wraps from
2,047 to 0.

5. Job list
===========

The host writes up to 16 entries to ``JOB[0]`` to ``JOB[15]`` and then
writes ``COMMAND.START``. The job controller carries out the entries in
order until it reaches ``END`` or passes ``JOB[15]``, then clears
``STATUS.BUSY`` and sets ``IRQ_STATUS.LIST_DONE``. ``STATUS.JOB_INDEX``
gives the entry being carried out or, once the list has ended, the entry
that ended it: the ``END`` entry, the entry in error, or 15 when the list
passed ``JOB[15]``. A list whose first entry is ``END`` ends at once:
``IRQ_STATUS.LIST_DONE`` is set and ``STATUS.BUSY`` may never be seen as 1.

Each entry has an opcode in bits 31:28 and an operand in bits 27:0.
Operand bits that the table does not name are ignored.

====== =========== ====================================================================
Opcode Job         Operand and action
====== =========== ====================================================================
0      ``END``     ends the list
1      ``CAPTURE`` captures 32,768 consecutive samples of each band into the capture
                   memories, and records ``CAPTURE_TIME``
2      ``CODE``    [12:0] XB state at chip 0; [13] ``ROTATE``. Generates one L5 pilot
                   code period at 16.384 Msps and transforms it into the code spectrum
3      ``CELL``    [23:0] Doppler word, signed; [25:24] ``FOLD``. Loads and wipes off
                   the L5 capture, transforms it, multiplies by the conjugate code
                   spectrum, transforms back and writes ``PEAK_INDEX[c]`` to
                   ``EXPONENT[c]``, where c counts the ``CELL`` entries of this list
                   from 0. Revision 2 also writes ``SECOND_INDEX[c]`` and
                   ``SECOND_POWER[c]``
4      ``REFINE``  runs one round of all lanes on both captures and writes
                   ``LANE_SCORE``, ``BEST_LANE`` and ``BEST_SCORE``
====== =========== ====================================================================

An opcode above 4, ``FOLD`` = 3, or a ninth ``CELL`` entry stops the list
at that entry and sets ``STATUS.JOB_ERROR``. A list that stops at an entry
in error also clears ``STATUS.BUSY`` and sets ``IRQ_STATUS.LIST_DONE``,
like a list that reaches ``END``. The results of each ``CODE``, ``CELL``
and ``REFINE`` job are written in one ``core_clk`` cycle when the job ends, so a read never
returns a mixture of two cells' values in one word; a read of result words
in the cycle in which they are written may return either value. A cell's
results should be read once ``STATUS.JOB_INDEX`` has passed its entry.

5.1 Capture
-----------

The capture starts with the first sample that the sample domain takes
after it sees the core's enable (not aligned to any value of the sample
counter), stores 2,048 words of 16 samples per band, and ends. Both bands are taken
on the same ``fe_clk`` edges. ``CAPTURE_TIME`` is the sample counter's
value at the first stored sample. ``CAPTURE_TIME`` is loaded when the first
word of a capture, or of a restarted capture, is stored, so it can change
while a ``CAPTURE`` job runs. The sample counter counts every rising
edge of ``fe_clk`` from the chip reset: it reads 0 at the third rising edge
after ``rst_n`` rises, and wraps at 2^32.

If ``fe_lock`` is low during the capture, the capture restarts from word 0
once ``fe_lock`` is high again, and ``STATUS.LOCK_LOST`` is set. A low
level shorter than two ``core_clk`` periods may be missed. ``fe_lock`` low
when the capture starts delays it until ``fe_lock`` is high, and sets
``LOCK_LOST`` as well: the flag tells the host that the capture did not
start when it was asked for. ``fe_clk`` may stop only while ``fe_lock`` is
low. A capture then waits, and restarts from word 0 once ``fe_clk`` runs and
``fe_lock`` is high again.
``STATUS.CAPTURED`` is set when a capture completes. A capture cannot
start during another: ``CAPTURE`` is a job, jobs run one at a time, and
``START`` is refused while a list runs.

5.2 Doppler cell and fold
-------------------------

The L5 capture is multiplied by exp(-j 2 pi D n / 2^28), where D is the
Doppler word and n the sample number from 0, resampled from 16.368 to
16.384 Msps (output point m takes input sample floor(1023 m / 1024)), and
folded into one code period of 16,384 points: point m of the period is
x(m) + s x(m + 16384), with s = +1 for ``FOLD`` = 0, -1 for ``FOLD`` = 1,
and 0 for ``FOLD`` = 2. The host chooses s from the L5 secondary-code signs
d0, d1, d2 of the three code periods that the capture touches: s = d0 d1
where d0 = d2, and s = 0 otherwise.

Where d0 differs from d1 the correlation is negacyclic. ``ROTATE`` turns
code sample m by exp(+j pi m / 16384). The host then sets ``ROTATE`` in the
``CODE`` entry and lowers the Doppler of every cell of that satellite by
500 Hz (half a bin), which turns the signal the same way and makes the
correlation circular. Over the second half that turn adds a half cycle, so
the host also inverts s: with d0 = d2 and d0 different from d1 it uses
``FOLD`` = 0.

5.3 Correlation results
-----------------------

The correlation covers lags 0 to 16,383 of one code period at 16.384 Msps,
where lag L means that the code starts L output samples after the first
sample of the capture. ``PEAK_INDEX`` is the lag of the highest power,
the lowest lag on a tie. Power is I^2 + Q^2 of the correlation point.
``POWER_MEAN`` is the sum of all 16,384 powers divided by 16,384. The true
correlation is the reported one times 2^``EXPONENT``, as the plan defines.

5.4 Refinement round
--------------------

Lane k (k = 0 to ``LANES``-1) tests the hypothesis whose code phases and
carrier phases are BASE + k x STEP for each of the four pairs of registers.
It correlates 32,736 samples of each band with its L1 C/A and L5 pilot code
and carrier, applies the L5 secondary-code sign of each code period, and
scores max(\|L5 + L1\|, \|L5 - L1\|) of the two complex sums, as the plan
defines. The code phase of lane k, an integer and a fraction of a chip,
counts from the reference chip whose generator states ``L1_STATE``,
``L5_STATE`` and ``L5_CHIP`` give, and must stay below 16 chips.
``L5_CHIP[13:0]`` must be below 10,230. A fourth L5 code period, where the
code phases reach one, takes the sign of the third.

Every code generator state (G1, G2, XA, XB, in ``L1_STATE``, ``L5_STATE``,
``L5_XB_INIT`` and the ``CODE`` operand) holds stage 1 of the shift register
in its most significant bit and the output stage in bit 0, so a state
written as stages 1 to n reads as a binary number. For example, the XB
start state of L5 Q5 for PRN 1 is 0x12CC.

6. Revision 2: second peak
==========================

Revision 2 adds a second peak to the results of every ``CELL`` job, so that
the host can tell a satellite's peak from a cross-correlation peak of
another satellite. ``CONFIG[15:8]`` reads 2 in revision 2 and 1 in
revision 1. The registers of sections 1 to 5 have the same meaning and
timing in both revisions, and a ``CELL`` job takes the same number of
``core_clk`` cycles in both.

6.1 Second peak
---------------

The second peak is searched over the same 16,384 powers as the first. The
power P(L) at lag L is I^2 + Q^2 of the correlation point, as for
``PEAK_POWER``, and the first peak p is the lag that ``PEAK_INDEX`` reports.
Lags i and j are min(\|i - j\|, 16,384 - \|i - j\|) apart, so the distance
is circular and lags 16,383 and 0 are 1 apart. A lag whose distance from p
is 3 or more is a candidate. The lag p itself and the four lags at a
distance of 1 or 2 are not candidates.

``SECOND_INDEX`` is the candidate with the highest power, and the lowest
such lag when several candidates share that power. This is the tie rule of
``PEAK_INDEX``. ``SECOND_POWER`` is P(``SECOND_INDEX``). At least 16,379
lags are candidates, so the second peak always exists. ``SECOND_POWER``
never exceeds ``PEAK_POWER``, and equals it when a candidate has the same
power as the first peak.

The examples below show the distance and tie rules. Lags that are not
listed have power 0.

============== ================ ==========================================================
``PEAK_INDEX`` ``SECOND_INDEX`` Powers
============== ================ ==========================================================
0              16,381           9,000 at 0, 8,000 at 16,382, 7,000 at 16,381
16,383         2                9,000 at 16,383, 8,000 at 1, 7,000 at 2
5,000          4,997            9,000 at 5,000, 8,500 at 4,998 and 5,002, 7,000 at 4,997
                                and 5,003
8,191          8,188            9,000 at 8,191, 8,000 at 8,193, 7,000 at 8,194 and 8,188
700            8,892            250,000 at 700, 8,892 and 9,000
700            300              250,000 at 700 and 701, 100 at 300 and 12,000
0              3                the same power at every lag
============== ================ ==========================================================

6.2 Registers
-------------

Each cell slot c has two more result registers, listed below. Both are
read-only. A write to them is ignored and sets no flag, while a list runs
or not.

======== ===================== ===== ================================================================
Address  Name                  Type  Content
======== ===================== ===== ================================================================
0x50+2c  ``SECOND_INDEX[c]``   RO    [13:0] lag of the second peak of cell c, c = 0 to 7; [31:14] 0
0x51+2c  ``SECOND_POWER[c]``   RO    [31:0] power at that lag
======== ===================== ===== ================================================================

Revision 1 treats 0x50 to 0x5F as unlisted addresses: they read 0 at all
times, whatever jobs have run, and ignore writes.

6.3 Timing and reset
--------------------

A ``CELL`` job writes ``SECOND_INDEX[c]`` and ``SECOND_POWER[c]`` in the
same ``core_clk`` cycle as ``PEAK_INDEX[c]`` to ``EXPONENT[c]`` and
``CELL_CYCLES``, the cycle in which the job ends. At the end of that cycle
``STATUS.JOB_INDEX`` moves to the next entry (unless the entry is
``JOB[15]``), and ``STATUS.BUSY`` falls if the list ends there.
``IRQ_STATUS.LIST_DONE`` is set after that, and ``host_irq`` follows it as
section 4 gives. A host that has seen ``JOB_INDEX`` pass the entry,
``BUSY`` fall, ``LIST_DONE`` set or ``host_irq`` high therefore reads the new
second peak, as it reads the new first peak.

Before that cycle, a read returns the value that the register held before
the job, and never an intermediate state of the search. That is the value
written by the last ``CELL`` job of an earlier list with the same c, or 0
if none has run since the last reset. A list does not clear the registers
when it starts. A ``CELL`` entry that stops the list with
``STATUS.JOB_ERROR`` writes neither register.

The reset value of both registers is 0, after ``rst_n`` and after a soft
reset. A soft reset during a ``CELL`` job abandons the job, so the cell
writes nothing and every slot reads 0 afterwards.

