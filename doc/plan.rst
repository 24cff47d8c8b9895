.. ===========================================================================
.. plan.rst : design plan of the snapshot correlator
.. ===========================================================================

=========================
Antthrush-ACE design plan
=========================

Antthrush-ACE is a dual-band GNSS snapshot correlator in IHP SG13G2. It
captures 2 ms of GPS L1 and L5 from an external RF front end as 2-bit I/Q
samples, finds the L5 pilot code phase of one satellite and Doppler cell at
a time by circular correlation, and refines the pseudorange in ``LANES``
time-domain lanes, each of which tests one ionospheric delay hypothesis. A
host MCU configures the chip over an SPI target. The core,
``antthrush_core``, holds 11 kit SRAMs and, with four lanes, 42,361
standard cells at synthesis of the frozen RTL against the 33,000 planned
(section 8.1).
It runs at 85 MHz inside a ring of 56 pads. The chip is implemented flat as
one level, ``antthrush``. What the host sees at the ports and registers is given
in the interface specification.

1. Function
===========

A host session writes the twiddle table once, then a job list of up to 16
entries: a ``CAPTURE``, a ``CODE`` job for each satellite, up to eight
``CELL`` jobs (one per Doppler hypothesis) and ``REFINE`` rounds. Each
``CELL`` job gives the lag of the highest correlation, its power, the mean
power over all lags and the block exponent. The host picks the best cell,
sets the lane registers around its peak and runs ``REFINE``, which scores
``LANES`` delay hypotheses at once.

1.1 Processing chain
--------------------

The processing chain runs in the order below. Sample rates are those of
the data at each step.

=== ================== ================================== =================================== =================
No. Step               Input                              Output                              Unit
=== ================== ================================== =================================== =================
1   Capture            ``fe_data``, 16.368 Msps, 2 bits   32,768 samples per band in          capture
                       per component                      2,048 words of 16 samples
2   Wipe-off           L5 samples x(n)                    x(n) exp(-j 2 pi D n / 2^28)        load
3   Resampling         32,736 samples at 16.368 Msps      32,768 points w(m) at 16.384 Msps,  load
                                                          from sample floor(1023 m / 1024)
4   Fold               w(0) to w(32,767)                  y(m) = w(m) + s w(m + 16,384),      load
                                                          16,384 points, s from ``FOLD``
5   Forward transform  y(m)                               signal spectrum in S0 to S3         FFT engine
6   Code               XB state, ``ROTATE``               one L5 pilot period, 16,384         code generator,
                                                          points, transformed into C0 to C3   FFT engine
7   Product            both spectra                       signal times conjugate code         product
8   Inverse transform  product                            correlation, lags 0 to 16,383       FFT engine
9   Peak search        correlation                        peak lag, peak power, mean power,   peak search
                                                          exponent
10  Refinement         both captures, lane registers      one score per lane, best lane       lanes
=== ================== ================================== =================================== =================

The correlation covers exactly one code period. The capture spans 2 ms, so
it touches three L5 code periods with secondary-code signs d0, d1 and d2.
The fold adds the second millisecond onto the first with the sign
s = d0 d1 when d0 = d2, which keeps 2 ms of coherent signal, and drops the
second millisecond (s = 0) otherwise. Where d0 differs from d1 the sign
changes inside the folded period, so the correlation is negacyclic. The code
is then generated with the rotation exp(+j pi m / 16,384), and the host
lowers the Doppler of each cell by half a bin (500 Hz), which turns the
signal the same way and makes the correlation circular. Over the second
millisecond that turn adds half a cycle, so the host also inverts s. The
interface specification (section 5.2) gives these rules to the host.

The code of sample m is chip floor(10,230 m / 16,384), so one lag is 0.624
L5 chips. A delay halfway between two lags loses at most 3.25 dB
(section 8.9). At 45 dB-Hz a 2 ms coherent sum has an SNR of 18.0 dB, which
leaves 14.8 dB at the worst delay, against about 9.9 dB for the largest of
16,384 noise lags. With s = 0 only 1 ms is summed and the margin falls to
about 2 dB.

Each lane correlates 32,736 samples of both bands with its own L1 C/A and
L5 pilot replica and carrier. It applies the host's L5 secondary-code sign
to each of the three partial code periods, and scores the larger of
\|L5 + L1\| and \|L5 - L1\|, so that an L1 data bit of either sign cannot
cancel the correct hypothesis. The same electron content delays L5 by 1.79
times as much as L1, and the host sets the code and carrier phase steps of
the lanes accordingly.

2. Units and pipeline
=====================

The units below make up ``antthrush_core``. The list runs in build order,
hardest first.

====================== ========================================================== ================================
Unit                   Function                                                   Rate
====================== ========================================================== ================================
FFT engine             in-place radix-2 transform of 16,384 points over four      one butterfly per cycle
                       banks, forward and inverse, block floating point
Bank ports             one per SRAM, clock gate and a read register next to the   one access per cycle
                       DOUT pins
Spectrum product       signal spectrum times the conjugate code spectrum,         one word of two points per cycle
                       written back into the signal banks, the second point of
                       each word in the first inverse stage
Peak search            power, maximum with its lag and the power sum over lags    two points per cycle
                       0 to 16,383, on the inverse transform's last stage
Load                   reads CAP_L5, Doppler wipe-off, resampling to 16.384       one capture word and eight
                       Msps, fold of the two halves, groups in transform order    points per cycle
Code generator         L5 pilot code from the XA and XB registers, one period     eight points per cycle
                       of 10,230 chips at 16.384 Msps, optional half-bin rotation
Lanes (``LANES``)      L1 C/A and L5 pilot codes and carrier NCOs of one          four samples per band per cycle
                       hypothesis, secondary-code signs, two-band score
Capture broadcast      reads both capture banks and pipelines each word pair      one word per band per 4 cycles
                       along the lanes
Capture                ``fe_clk`` word assembly, crossing, writes to CAP_L1 and   two words per 16 sample clocks
                       CAP_L5
SPI target, registers  mode 0 frames, register file, twiddle loading, job list,   SCK up to 20 MHz
                       results
Job controller         runs the job list, performance counters, interrupt
====================== ========================================================== ================================

The job lengths with four lanes follow from these rates. The cycle budgets
are derived in section 8.6.

============ ============================================= ==================
Job          ``core_clk`` cycles                           Time at 85 MHz
============ ============================================= ==================
``CAPTURE``  32,768 sample clocks of ``fe_clk``            2.002 ms
``CODE``     2,048 + 114,688 = 116,736, plus fill          1.373 ms
``CELL``     239,616 and 43 of fill, at most 242,000       2.820 ms
``REFINE``   8,184 and 13 of fill, at most 8,200           96.4 us
============ ============================================= ==================

The ``CELL`` phases run back to back on the same four signal banks.

=================== ========= ============================================================
Phase               Cycles    Work
=================== ========= ============================================================
Load and wipe-off   2,048     one group of 8 points per cycle into S0 to S3
Forward transform   114,688   14 stages of 8,192 butterflies
Product             8,192     one word per cycle, S_k times the conjugate of C_k for the
                              first point of each word
Inverse transform   114,688   14 stages, the product of the second points in the first,
                              peak search on the last
Total before fill   239,616
=================== ========= ============================================================

2.1 Spectrum unit
-----------------

The spectrum unit holds the signal banks S0 to S3, the code banks C0 to C3,
the twiddle table and the engine that transforms them. The engine runs one
radix-2 butterfly per cycle with a turnaround of exactly 7 edges and block
floating point per stage. It transforms the code period into the code
spectrum once per satellite. For each cell it transforms the loaded signal,
multiplies it by the conjugate code spectrum and transforms the product
back while the peak search watches the last stage. The unit has one complex
multiplier, which serves the butterflies and the product alike. The engine,
the product and the peak search sit at the centre of the spine channel,
between the S banks to the south and the C banks to the north.

The unit is made of the modules below.

============================== ==============================================================
Module                         Content
============================== ==============================================================
``antthrush_spectrum``         bank ports, group map, bank multiplexers, exponents
``antthrush_fft_control``      start and done, slot counter, product step counter
``antthrush_fft_address``      word pair, ports and twiddle exponent of a slot
``antthrush_fft_requests``     port request registers, write-back delay line, read steering
``antthrush_fft_twiddle``      twiddle table read and octant symmetry
``antthrush_fft_input``        engine input registers after the bank read registers
``antthrush_fft_butterfly``    operand select, add and scale, write data registers
``antthrush_fft_multiplier``   two-stage complex multiplier, radix-4 Booth and Dadda tree
``antthrush_fft_scale``        shift decision per stage, transform exponent and width
``antthrush_product``          product step addresses, product shift
``antthrush_peak``             power, peak and mean power
============================== ==============================================================

The bank ports are the instances ``g_bank[k].u_signal_bank`` (S\ k),
``g_bank[k].u_code_bank`` (C\ k), for k = 0 to 3, and ``u_twiddle_bank``
of ``antthrush_spectrum``.

Cycle numbers count ``core_clk`` cycles from the cycle in which a start
pulse is high, which is cycle 0. Edges inside the engine count from the
edge that reads a word pair, which is edge 0.

2.1.1 Bank map
~~~~~~~~~~~~~~

A transform works on 16,384 points at positions 0 to 16,383. Word m holds
positions 2m (bits 63:32) and 2m + 1 (bits 31:0), each as {I[15:0],
Q[15:0]}. Word m lives at address m[12:2] of bank {m[1], parity(m)}, where
parity(m) is the XOR of all 13 bits of m. The code banks use the same map.

Two words that differ in one bit always differ in parity, so the partner
words of every stage lie in different banks, one in bank 0 or 2 and the
other in bank 1 or 3. The engine reads and writes banks 0 and 2 through
port X and banks 1 and 3 through port Y.

The four words of a load group g (words 4g to 4g + 3) share address g and
fall in four different banks, as listed below.

=================== ========== ========== ========== ==========
parity(g)           Bank 0     Bank 1     Bank 2     Bank 3
=================== ========== ========== ========== ==========
0                   word 4g    4g + 1     4g + 3     4g + 2
1                   4g + 1     4g         4g + 2     4g + 3
=================== ========== ========== ========== ==========

Point j of group g, from the load unit or the code generator, is position
8g + j, so the forward transform takes its input in natural order.

2.1.2 Transform schedule
~~~~~~~~~~~~~~~~~~~~~~~~

Both directions use multiply-first butterflies, A' = A + W B and
B' = A - W B, where A is the point at the lower position. The forward
transform takes natural-order input and leaves the spectrum in bit-reversed
order. The inverse takes that order and returns the correlation in natural
order, so lag L is position L and no reordering pass is needed. The two
directions are listed below, with p the lower position of a butterfly and
rev14 the reversal of 14 bits.

========= =================== ============================== ==========================================
Direction Stage s pairs       Twiddle                        In-word stage
========= =================== ============================== ==========================================
Forward   position bit 13 - s W^k, k = (rev14(p) mod 2^s)    13
                              x 2^(13 - s)
Inverse   position bit s      W^-k, k = (p mod 2^s)          0, which multiplies by the conjugate code
                              x 2^(13 - s)                   coefficient instead of a twiddle
========= =================== ============================== ==========================================

Stage s pairs the words whose indices differ in word bit u, which is
12 - s for the forward stages 0 to 12 and s - 1 for the inverse stages 1 to
13. The in-word stage pairs the two positions of each word and visits the
word pairs of u = 0. A stage visits its 4,096 word pairs t = 0 to 4,095 in
increasing order. The lower word is t with a 0 inserted at bit u, and the
upper word adds 2^u. The word of even parity goes to port X, and the pair
is marked swapped when that is the upper word.

Each word pair gives two butterflies, or slots, on successive cycles. In an
ordinary stage slot 2t combines the first points of the two words and slot
2t + 1 the second points. In the in-word stage slot 2t is the butterfly of
word X and slot 2t + 1 that of word Y. A transform is 14 x 8,192 = 114,688
slots, and stages follow one another with no gap.

2.1.3 Turnaround
~~~~~~~~~~~~~~~~

A word pair is read on an even edge and written back 7 edges later, on an
odd edge. Each bank therefore sees at most one access per edge, a read on
an even edge or a write on an odd one. The registers of one pair are
listed below.

===== ======================================================================
Edge  Register
===== ======================================================================
-1    port request registers (address and bank of X and Y), twiddle exponent
0     SRAM read of X and Y, twiddle table read
1     bank read registers
2     engine input registers, twiddle point register
3     multiplier carry-save rows of the first butterfly
4     product of the first butterfly, carry-save rows of the second
5     scaled first butterfly, product of the second
6     scaled second butterfly, write data X' and Y' and their request
7     SRAM write of X' and Y'
===== ======================================================================

The write data launches from the edge-6 registers, and no other register
lies between the read and the write. The write request comes from a delay
line of four registers that shifts with every read request.

A word read by stage k + 1 must have been written by stage k on an earlier
edge. Every stage visits its pairs in increasing order, so the last pairs
of a stage hold the highest words and the first pairs of the next stage
the lowest ones. The smallest distance from a stage-k write to the
stage-(k + 1) read of the same word is 4,089 edges in both directions.

The RTL checks these rules itself with immediate assertions, which every
simulation of the unit or the chip evaluates. Partner words must lie in an
even and an odd bank, no bank may be read and written on one edge, no read
may reach a word whose write is still in the delay line, and no load or
code group may be written while the engine uses the banks. The reference
model checks the same rules for every stage in both directions.

2.1.4 Twiddles
~~~~~~~~~~~~~~

The table holds W^1 to W^2048, W = exp(-j 2 pi / 16384), in Q1.15. Point i
is W^(i + 1), and point 2a + h of word a sits in bits 63:32 for h = 0 and
in bits 31:0 for h = 1. W^0 is exactly 1 in logic. The engine needs W^k
for 0 <= k < 8,192 and takes it from octant point o as listed below, where
(R, I) is table point o - 1 and o = 0 stands for the exact 1.

===================== ====================== ==================
k                     o                      W^k
===================== ====================== ==================
0 to 2,047            k                      (R, I)
2,048 to 4,095        4,096 - k              (-I, -R)
4,096 to 6,143        k - 4,096              (I, -R)
6,144 to 8,191        8,192 - k              (-R, I)
===================== ====================== ==================

The inverse uses the conjugate. The signs are not built into the values but
passed to the multiplier, which flips the sign of its Booth digits, so
-32,768 and its negation are exact. The table read and the symmetry run
two edges ahead of the data read, outside the turnaround.

2.1.5 Arithmetic and block floating point
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The multiplier forms the exact product T = W B of two 16-bit complex
values in two stages and keeps it with four fractional bits, as
T4 = floor((T + 2^10) / 2^11) for a Q1.15 twiddle and
T4 = floor(T 2^4 / 2^p) for a code coefficient (section 2.1.6). With the
stage shift s, each part of the outputs is::

    A' = round((16 A + T4) / 2^(4 + s)),  B' = round((16 A - T4) / 2^(4 + s))

where round takes the nearest integer and an exact half to the even one.
Rounding halves up instead would shift every butterfly the same way and
build a bias of tens of LSB in the low bins.

The shift of stage k + 1 follows from every output of stage k. It is 0 if
every output part fits 14 signed bits, 1 if it fits 15, and 2 otherwise.
A stage grows a part by at most 1 + sqrt(2), so outputs never exceed
19,778 in magnitude and no result saturates. The shift of the first stage
follows the same rule from the points that the load unit or the code
generator wrote since their group 0. The inverse starts with shift 0.

The shift is registered on the edge that registers the last output of a
stage (edge 6 of its last pair). The first output of the next stage is
scaled in the following cycle and registered one edge later (edge 5 of the
next pair), so the decision is complete exactly when it is first needed,
with no edge to spare. An immediate assertion in the RTL checks that a new
shift is decided on that edge and on no other, and the reference model
checks the timing for every stage.

The exponent of a transform is the sum of its 14 shifts. Its width is the
narrowest signed format that holds every output of the last stage, from 1
to 16 bits. The code transform keeps both as the code exponent and code
width, and the forward signal transform as the signal exponent and width.

2.1.6 Product
~~~~~~~~~~~~~

The product P = S conj(C) is shifted down by::

    p = max(0, signal width + code width - 14)

so that every part of P lies within +-2^13. Two products then add without
overflow in the first inverse stage, which therefore runs with shift 0.

The product is split between the product step and the first inverse
stage, because the unit has only the one complex multiplier. The product
step replaces the first point of every signal word by P = round(T4 / 16),
with T4 the code-coefficient product of section 2.1.5 and the same
rounding, and keeps the second point unchanged. On count t it reads signal
word and code word t (bank t[1:0], address t[12:2]) and writes the signal
word back 7 edges later. The written bank always differs from the read
bank in bank bit 0, so one port reads while the other writes, one word per
cycle.

The second point of every word is multiplied in the first inverse stage.
That stage is the in-word stage, whose twiddles are all 1, so its
multiplier is free. Each butterfly takes the code point at the second
position as its coefficient and gives P(2m) + P(2m + 1) and
P(2m) - P(2m + 1), which is what the first inverse stage computes. The
product thus costs 8,192 cycles and no second multiplier.

The signal banks hold half a product between the product step and the
inverse transform, so an inverse transform is correct only when it follows
the product step directly, on the same spectra and with the same code
exponent. The job controller always runs the two in that order within one
``CELL`` job, and a soft reset between them abandons the job.

2.1.7 Peak search
~~~~~~~~~~~~~~~~~

The last inverse stage pairs lags L and L + 8,192, with L rising from 0 to
8,191, one butterfly per cycle. The power I^2 + Q^2 of both outputs is
formed exactly in two stages after the butterfly (the four squares, then
their sums), and the peak search keeps
the highest power with its lag. On equal powers the lower lag wins. Within
a butterfly lag L wins, and a new point replaces the held one only if it is
a top point (lag below 8,192) and the held one a bottom point. The mean
power is the sum of all 16,384 powers, kept in 46 bits, divided by 16,384
and truncated.

The cell exponent is the sum of the signal exponent, the code exponent, p
and the inverse exponent, limited to 63. A reported correlation point times
2^exponent is 16,384 times the circular correlation, the sum over n of
x(n + L) conj(c(n)).

2.1.8 Accuracy
~~~~~~~~~~~~~~

The reference model was compared with a double-precision transform for
random inputs of 12 to 16 bits, which is the range that the load unit and
the code generator deliver. The figures below are from 40 cases of each
kind.

=============================== =====================================
Result                          Largest error
=============================== =====================================
forward transform, any point    6.4 LSB of the output (rms 1.7 LSB)
correlation, any lag            1.0 x 10^-3 of the peak
=============================== =====================================

Inputs much smaller than 12 bits leave the first stages unshifted, and
their rounding noise then grows with the data. The model also checks each
forward output against a worst-case bound that adds, per stage, twice the
incoming error, the twiddle error of half an LSB of Q1.15 on each part,
and the rounding.

2.1.9 Cycle counts
~~~~~~~~~~~~~~~~~~

The unit's phases take the cycles listed below, counted from the start
pulse to the done pulse.

=========================== ========== ============================================
Phase                       Cycles     Made of
=========================== ========== ============================================
Forward or inverse          114,699    114,688 slots, 8 edges of turnaround and
transform                              2 of peak search
Product step                8,201      8,192 words and 7 edges of write-back
=========================== ========== ============================================

With the load unit's 2,056 cycles (section 2.2.5) and the job
controller's four start cycles (section 2.4.8), a ``CELL`` job counts
2,056 + 114,699 + 8,201 + 114,699 + 4 = 239,659 cycles in ``CELL_CYCLES``
(section 8.6).

2.1.10 Ports
~~~~~~~~~~~~

The ports of ``antthrush_spectrum`` are listed below. All are on
``core_clk`` except ``rst_n``, which resets every register asynchronously.

=================== ===== ========== ==============================================================
Port                Dir   Width      Function
=================== ===== ========== ==============================================================
``clk``             in    1          ``core_clk``
``rst_n``           in    1          ``core_rst_n``, active low
``scan_en``         in    1          test enable of the nine bank clock gates
``fft_start``       in    1          pulse, starts a transform when the unit is idle
``fft_code``        in    1          1 transforms the code banks (always forward)
``fft_inverse``     in    1          1 runs the inverse on the signal banks, with peak search
``fft_done``        out   1          pulse in cycle 114,699
``product_start``   in    1          pulse, starts the product step when the unit is idle
``product_done``    out   1          pulse in cycle 8,201
``peak_index``      out   14         lag of the highest power
``peak_power``      out   32         power at that lag
``power_mean``      out   32         mean power
``exponent``        out   6          cell exponent
``code_exponent``   out   5          exponent of the last code transform
``load_valid``      in    1          writes one load group to S0 to S3 at the end of the cycle
``load_group``      in    11         group index g
``load_point``      in    8 x 32     points 8g to 8g + 7, point 0 in bits 255:224
``codegen_valid``   in    1          writes one code group to C0 to C3 at the end of the cycle
``codegen_group``   in    11         group index g
``codegen_point``   in    8 x 32     points 8g to 8g + 7, point 0 in bits 255:224
``twiddle_write``   in    1          writes one table word at the end of the cycle
``twiddle_addr``    in    10         word address a
``twiddle_data``    in    64         point 2a in bits 63:32, point 2a + 1 in bits 31:0
=================== ===== ========== ==============================================================

A start pulse while a transform or the product step runs is ignored. The
peak results are final in the ``fft_done`` cycle of an inverse transform
and hold until the next inverse transform starts. The code exponent
changes two cycles before ``fft_done`` of a code transform. The load unit,
the code generator and the twiddle writes share the bank buses with the
engine, so ``load_valid``, ``codegen_valid`` and ``twiddle_write`` must be
low from a start pulse to its done pulse. Immediate assertions in the RTL
check this for the groups and for the twiddle table.

After a reset the code exponent and width are 0 while the code banks keep
their contents, so a ``CODE`` job must run before the next ``CELL`` job.

2.1.11 Size
~~~~~~~~~~~

Synthesis of the unit alone with the flow's mapping gives about 17,400
cells, 1,712 of them flip-flops, and 0.23 mm2 at the slow corner, an
estimate before placement. The complex multiplier takes 5,150 cells and the
exact power of two points per cycle 3,300, together half of the unit. The
nine bank read registers take 576 of the flip-flops.

2.2 Front end
-------------

The front end brings the samples into the chip and prepares them for the
two correlators. The capture side assembles the ``fe_data`` samples of each
band into 64-bit words in the ``fe_clk`` domain and hands each word pair to
the core, which writes it into CAP_L1 and CAP_L5. For a ``REFINE`` round the
broadcast reads both capture memories and passes the word pairs to the
lanes. For a ``CELL`` the load unit reads CAP_L5, wipes off the Doppler,
resamples and folds it into one code period for the signal spectrum, and
for a ``CODE`` job the code generator makes one L5 pilot code period for the
code spectrum. The sample registers and the word assembly sit at the west
end of the top channel beside the ``fe_clk`` pad, the capture control, the
capture banks and the broadcast above CAP_L1 and CAP_L5, and the load unit
and the code generator in the spine channel.

The front end is made of the modules below.

============================== ============ ================================================
Module                         Clock        Content
============================== ============ ================================================
``antthrush_capture``          ``fe_clk``   sample register, sample counter, word assembly,
                                            hold register and toggle
``antthrush_capture_control``  ``core_clk`` crossing receiver, capture sequencer, write
                                            address, ``CAPTURE_TIME``
``antthrush_capture_banks``    ``core_clk`` CAP_L1 and CAP_L5 bank ports and their muxes
``antthrush_broadcast``        ``core_clk`` word pair reads for the lanes
``antthrush_load``             ``core_clk`` CAP_L5 reads, alignment, wipe-off, fold
``antthrush_load_nco``         ``core_clk`` carrier phase accumulator
``antthrush_load_carrier``     --           carrier table products of one half
``antthrush_codegen``          ``core_clk`` chip position, half-bin rotation, output
``antthrush_l5_code``          ``core_clk`` XA and XB registers, 4 or 5 chips a cycle
============================== ============ ================================================

Cycle numbers below count ``core_clk`` cycles from the cycle in which the
start pulse is high, which is cycle 0, so cycle k begins with the k-th
rising edge that samples the pulse or follows it.

2.2.1 Capture
~~~~~~~~~~~~~

The sample register takes ``fe_data`` on every rising edge of ``fe_clk``.
Two chains of 15 nibbles shift behind it, one per band, so that on the edge
that completes a word the hold register takes the 16 samples of each band
at once. Sample j of a word sits in bits 4j+3 to 4j, as {Q sign, Q
magnitude, I sign, I magnitude}, which is ``fe_data[3:0]`` for L1 and
``fe_data[7:4]`` for L5. The word toggle flips on the same edge, and the
hold register then keeps the pair for 16 sample clocks (978 ns at
16.368 MHz).

The sample counter counts every rising edge. It is reset by ``fe_rst_n``,
which the reset synchronizer on ``fe_clk`` releases on the second rising
edge after ``rst_n`` rises, and its reset value is 2^32 - 1. The third
rising edge is therefore the first that the counter sees, and it takes it
to 0 while the sample register takes the sample of that edge. The counter
value is always the number of the sample in the sample register. It wraps
at 2^32 and no other reset touches it.

The word assembly runs only while ``sample_enable`` is high. That is the
core's ``capture_enable`` after an ``antthrush_sync`` on ``fe_clk``, not a
reset synchronizer, for three reasons. The sample-domain flip-flops keep
``fe_rst_n`` as their only asynchronous reset, so in scan the bypassed reset
synchronizer still drives them from ``rst_n``, where a reset synchronizer on
``capture_enable`` would pass a scan flip-flop of the core through to them.
No sample can be taken without an ``fe_clk`` edge, so an asynchronous
assertion would gain nothing. And the synchronized level goes back to the
core as the acknowledge of the enable. While ``sample_enable`` is low the
word slot and the first-sample flag are held at 0, so a partial word is
discarded and no toggle is sent.

The first stored sample is the one that the sample register takes on the
rising edge at which ``sample_enable`` goes high. On the next edge the
counter value of that sample is copied into ``start_time``, which then
stays unchanged until ``sample_enable`` has fallen and risen again. The
hold register, the toggle and ``start_time`` load on clock gates
(``sg13g2_slgcp_1`` behind ``antthrush_clock_gate``, test enable on
``scan_en``).

The ports of ``antthrush_capture`` are listed below.

==================== ===== ===== ============ ===========================================
Port                 Dir   Bits  Clock        Function
==================== ===== ===== ============ ===========================================
``fe_clk``           in    1     --           ``fe_clk_int``
``fe_rst_n``         in    1     async        ``rst_n`` through the reset synchronizer on
                                              ``fe_clk_int``
``scan_en``          in    1     --           clock gate test enable
``fe_data``          in    8     ``fe_clk``   samples, interface specification 1.1
``capture_enable``   in    1     async        level from the capture control
``sample_enable``    out   1     ``fe_clk``   synchronized enable, acknowledge to the core
``word_toggle``      out   1     ``fe_clk``   flips with each new word pair
``word_l1``          out   64    ``fe_clk``   held L1 word, to the CAP_L1 data input
``word_l5``          out   64    ``fe_clk``   held L5 word, to the CAP_L5 data input
``start_time``       out   32    ``fe_clk``   number of the first stored sample
==================== ===== ===== ============ ===========================================

2.2.2 Crossing and capture control
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The capture control synchronizes ``word_toggle``, ``sample_enable`` and the
``fe_lock`` pin with three ``antthrush_sync`` instances. A fourth register,
``toggle_seen``, follows the toggle synchronizer in every cycle and in every
state, so after a reset of either side the receiver restarts from the
synchronized value of the far side, and a toggle that arrives while no
capture runs is dropped. A word is pending in the cycle after its toggle is
seen, and it is taken in that cycle if the sequencer runs, the lock is high
and the acknowledge is still high. The extra cycle keeps a reset of the
sample side, which clears toggle and acknowledge together, from being taken
as a word when the two synchronizers resolve one cycle apart.

A taken word is written in the next cycle to both banks at the write
address, straight from the hold register of the ``fe_clk`` side, which the
capture control passes on as ``cap_l1_wdata`` and ``cap_l5_wdata`` without
a register. The write edge follows the toggle by at most 6 core cycles (71 ns), well inside the
978 ns for which the hold register is stable. The sequencer has the four states below.

============ ================== ================================================================
State        ``capture_enable`` Leaves when
============ ================== ================================================================
IDLE         0                  ``capture_start`` (to ARM)
ARM          0                  the acknowledge has read low for 32 consecutive cycles and the
                                lock is high (to START, write address 0)
START        1                  the acknowledge is high (to RUN), or the lock is low (to ARM)
RUN          1                  the lock or the acknowledge is low (to ARM, a restart), or word
                                2,047 is taken (to IDLE)
============ ================== ================================================================

The acknowledge alone cannot tell a sample side that has stopped from one
that has not yet seen the enable fall, or from one that has just left its
own reset with the enable still high. The 32 quiet cycles, more than 5
sample clocks, settle that, and they also cover the two cycles after a core
reset in which the synchronizers read 0. A restart rewrites the memories
from word 0, so a word written just before it is overwritten.

``capture_time`` loads ``start_time`` when word 0 of a capture is taken, so
after a restart it holds the number of the first sample of the restarted
capture. ``capture_done`` is a single-cycle pulse in the cycle after the
write of word 2,047. ``lock_lost`` is a level, high in each cycle in which
the synchronized ``fe_lock`` is low while the sequencer is in START or RUN,
or in ARM after its quiet period. A lock low for less than two core periods
may pass unseen. The register file sets ``STATUS.LOCK_LOST`` from it.

The capture takes 2,048 words, 32,768 sample clocks (2.002 ms), from the
first stored sample. Before it come the 32 quiet cycles, two core cycles to
START, and two to three sample clocks for the enable synchronizer.

The ports of ``antthrush_capture_control`` are listed below. All are on
``core_clk`` unless stated.

==================== ===== ===== ==========================================================
Port                 Dir   Bits  Function
==================== ===== ===== ==========================================================
``clk``, ``rst_n``   in    1     ``core_clk``, ``core_rst_n``
``scan_en``          in    1     clock gate test enable
``capture_start``    in    1     pulse from the job controller, taken in IDLE only
``capture_done``     out   1     pulse, the cycle after the last write
``capture_time``     out   32    number of the first sample of the last (re)started capture
``lock_lost``        out   1     level, as above
``fe_lock``          in    1     pin, asynchronous
``capture_enable``   out   1     level to the ``fe_clk`` side, from a register
``sample_enable``    in    1     acknowledge, ``fe_clk`` domain
``word_toggle``      in    1     ``fe_clk`` domain
``word_l1``          in    64    ``fe_clk`` domain, held
``word_l5``          in    64    ``fe_clk`` domain, held
``start_time``       in    32    ``fe_clk`` domain, held
``cap_write``        out   1     write strobe to both banks
``cap_addr``         out   11    write address
``cap_l1_wdata``     out   64    ``word_l1``, passed through
``cap_l5_wdata``     out   64    ``word_l5``, passed through
==================== ===== ===== ==========================================================

The crossings of the capture are listed below for the sign-off
configuration.

================================================= ============ ==============================================
From                                              Scheme       Into
================================================= ============ ==============================================
``capture_enable``                                synchronizer ``antthrush_capture.u_enable_sync``
``word_toggle``                                   synchronizer ``antthrush_capture_control.u_toggle_sync``
``sample_enable``                                 synchronizer ``antthrush_capture_control.u_enable_sync``
``fe_lock`` pin                                   synchronizer ``antthrush_capture_control.u_lock_sync``
``word_l1``, ``word_l5`` (hold register)          qualified    CAP_L1 and CAP_L5 data inputs, written under
                                                               ``cap_write`` and the bank clock gates, which
                                                               follow the toggle synchronizer
``start_time``                                    qualified    ``capture_time``, clock gate enabled from the
                                                               toggle synchronizer
================================================= ============ ==============================================

Resets of one side act on the capture as follows.

=================================== =============================================================
Reset                               Effect on a capture in progress
=================================== =============================================================
``rst_n`` (both sides)              The capture ends, the counter restarts (0 on the third edge)
Core reset alone (soft reset)       ``capture_enable`` falls at once and the sequencer returns to
                                    IDLE. The sample side discards its partial word two sample
                                    clocks later. A new capture may start in the first cycle after
                                    the reset.
Sample side alone                   With the enable or ``fe_lock`` low, the partial word is
                                    discarded and no sample is taken. The counter keeps
                                    counting. The core restarts from word 0.
``fe_rst_n`` alone                  The acknowledge falls, the core restarts from word 0 and
                                    ``capture_time`` follows the restarted counter
=================================== =============================================================

2.2.3 Capture banks
~~~~~~~~~~~~~~~~~~~

CAP_L1 and CAP_L5 are ``antthrush_bank_port`` instances with ``ADDR_BITS``
= 11, ``u_bank_cap_l1`` and ``u_bank_cap_l5``. The job controller runs one
job at a time, so at most one of the capture writes, the broadcast reads and
the load reads is active, and each address is the AND-OR of the requests.
CAP_L1 serves the capture and the broadcast, CAP_L5 all three. The data
inputs take the held capture words with no register between and ``wen`` is
``cap_write``. Each bank's clock gate is open in a cycle with a request and
in the cycle after a read, when the read register takes DOUT. A read
requested in cycle k (``bcast_read`` or ``l5_read`` high) is in ``l1_rdata``
and ``l5_rdata`` in cycle k+2, and the read register keeps it until the
data of the next read arrives.

The ports of ``antthrush_capture_banks`` are listed below, all on
``core_clk``.

==================== ===== ===== ==========================================================================================
Port                 Dir   Bits  Function
==================== ===== ===== ==========================================================================================
``clk``, ``rst_n``   in    1     ``core_clk``, ``core_rst_n``
``scan_en``          in    1     clock gate test enable
``cap_write``        in    1     write of both banks
``cap_addr``         in    11    write address
``cap_l1_wdata``     in    64    held L1 word of the capture
``cap_l5_wdata``     in    64    held L5 word of the capture
``bcast_read``       in    1     read of both banks
``bcast_addr``       in    11    broadcast address
``bcast_read_last``  in    1     ``bcast_read`` one cycle later, which keeps CAP_L1's clock gate open for its read register
``l5_read``          in    1     read of CAP_L5
``l5_addr``          in    11    load address
``l1_rdata``         out   64    CAP_L1 read register
``l5_rdata``         out   64    CAP_L5 read register
==================== ===== ===== ==========================================================================================

2.2.4 Broadcast
~~~~~~~~~~~~~~~

For a ``REFINE`` round the broadcast reads word pair w (w = 0 to 2,045, the
32,736 samples of each band that the lanes correlate) in cycle 1 + 4w. The
pair is in ``bcast_l1`` and ``bcast_l5`` from cycle 3 + 4w to 6 + 4w, which
are the bank read registers themselves, and ``bcast_valid`` is high in cycle
3 + 4w only. ``bcast_first`` and ``bcast_last`` mark words 0 and 2,045 with
their ``bcast_valid``. The first ``bcast_valid`` is in cycle 3 and the last
in cycle 8,183, so the lanes' 8,184 cycles of samples run from cycle 3 to
8,186. Of the 16 cycles of fill in a round, the job controller's start
pulse takes one and the first read two, and 13 remain for the lanes'
pipeline and result (section 8.6).

The ports of ``antthrush_broadcast`` are listed below, all on
``core_clk``.

==================== ===== ===== ==========================================================
Port                 Dir   Bits  Function
==================== ===== ===== ==========================================================
``clk``, ``rst_n``   in    1     ``core_clk``, ``core_rst_n``
``bcast_start``      in    1     pulse, with the lanes' ``round_start``
``bcast_read``       out   1     read request to both banks
``bcast_addr``       out   11    word address
``bcast_read_last``  out   1     ``bcast_read`` one cycle later
``l1_rdata``         in    64    CAP_L1 read register
``l5_rdata``         in    64    CAP_L5 read register
``bcast_valid``      out   1     one cycle per word pair
``bcast_first``      out   1     word 0
``bcast_last``       out   1     word 2,045
``bcast_l1``         out   64    L1 word, samples 16w to 16w+15
``bcast_l5``         out   64    L5 word
==================== ===== ===== ==========================================================

2.2.5 Load
~~~~~~~~~~

The load unit turns the L5 capture into the 16,384 points of one code period
at 16.384 Msps. Point m of the 32,768 resampled points takes input sample
n(m) = floor(1023 m / 1024), and folded point m is w(m) + s w(m + 16,384).
Since n(m + 16,384) = n(m) + 16,368, the partner sample lies exactly 1,023
words later. The unit delivers 8 folded points a cycle, group g holding
points 8g to 8g+7.

Group g uses its base sample b(g) = 8g - floor(g/128). Point k (k = 1 to 7)
takes sample b(g) + k - 1, and point 0 takes b(g) - 1, except in groups
where g mod 128 = 0, whose point 0 repeats sample b(g). That is the one
sample in 1,024 that the resampling uses twice.

The unit reads CAP_L5 in cycles 1 to 2,046, first-half word w in cycle
2w + 1 and its partner 1023 + w in cycle 2w + 2. An aligner cuts samples
15 - h to 30 - h (h = floor(w/64)) out of each word and the same half's
previous word as the word arrives, and groups 2w and 2w + 1 take the lower
and upper eight of those 16 samples.

The carrier of both halves is evaluated once per group, with D', the
Doppler word with bits 7:0 cleared (steps of 15.6 Hz):

* A(g) = D' b(g) mod 2^28, from a 20-bit accumulator on ``doppler[23:8]``
* first half: phase index p1 = floor(A(g) / 2^24)
* second half: H = floor((16,368 D' mod 2^28) / 2^20), and
  p2 = floor(((floor(A(g) / 2^20) + H) mod 256) / 16)

The phase index p stands for exp(-j 2 pi (p + 1/2) / 16), and every point of
the group is multiplied by the table value t(p) = (-j)^q (c - j s), where
q = floor(p/4) and (c, s) is (5, 1), (4, 3), (3, 4) or (1, 5) for p mod 4 =
0 to 3. The table values are listed below. Their magnitude is 5.10 or 5.00,
and their angle is within 3.1 degrees of the step centre.

=== ====== ====== === ====== ====== === ====== ====== === ====== ======
p   Re t   Im t   p   Re t   Im t   p   Re t   Im t   p   Re t   Im t
=== ====== ====== === ====== ====== === ====== ====== === ====== ======
0   5      -1     4   -1     -5     8   -5     1      12  1      5
1   4      -3     5   -3     -4     9   -4     3      13  3      4
2   3      -4     6   -4     -3     10  -3     4      14  4      3
3   1      -5     7   -5     -1     11  -1     5      15  5      1
=== ====== ====== === ====== ====== === ====== ====== === ====== ======

With x(n) the complex sample (components +-1, +-3), the folded point is

    y = t(p1) x(n) + s t(p2) x(n + 16,368)

with s = +1 for ``FOLD`` = 0, -1 for 1 and 0 for 2 and 3. The hardware
applies s = -1 as index p2 + 8, which negates t exactly. Each component of y
lies within +-42 and leaves as a 16-bit value 256 y, at most 10,752 in
magnitude. An input of that size cannot overflow the first radix-2 stage,
even with a twiddle factor, and its quantization stays far above that of
the transform, whose block exponent takes the growth from there. The point
word is {I[15:0], Q[15:0]}, and ``load_point[k]`` holds point 8g + k.

Holding the carrier for the eight samples of a group, the 16-step phase and
D' cost the correlation power listed below (the magnitude of the mean of
exp(j(applied - exact phase)) over all 32,736 samples, worst case within
each band).

================================= ===============
\|Doppler\| up to                 Loss (dB)
================================= ===============
32 kHz                            0.08
64 kHz                            0.10
128 kHz                           0.18
256 kHz                           0.30
511.5 kHz (the end of the range)  0.96
================================= ===============

The first ``load_valid`` is in cycle 8, group g in cycle 8 + g, and
``load_done`` is a pulse in cycle 2,056, the cycle after group 2,047.
``doppler`` and ``fold`` must hold from ``load_start`` to ``load_done``,
which the job controller's operand register does.

The ports of ``antthrush_load`` are listed below, all on ``core_clk``.

==================== ===== ======== =======================================================
Port                 Dir   Bits     Function
==================== ===== ======== =======================================================
``clk``, ``rst_n``   in    1        ``core_clk``, ``core_rst_n``
``load_start``       in    1        pulse from the job controller
``doppler``          in    24       Doppler word D, signed, bits 7:0 unused
``fold``             in    2        ``FOLD``
``load_done``        out   1        pulse, cycle 2,056
``l5_read``          out   1        CAP_L5 read request, cycles 1 to 2,046
``l5_addr``          out   11       CAP_L5 address
``l5_rdata``         in    64       CAP_L5 read register, data of cycle k's request in k+2
``load_valid``       out   1        a group in this cycle
``load_group``       out   11       group index g, 0 to 2,047 in order
``load_point``       out   8 x 32   ``[0:7]``, point 8g+k in element k, {I, Q} signed
==================== ===== ======== =======================================================

2.2.6 Code generator
~~~~~~~~~~~~~~~~~~~~

The code generator makes one period of the GPS L5 pilot (Q5) code as
defined in IS-GPS-705 (Navstar GPS Space Segment/User Segment L5
Interfaces), section 3.3.2. Each chip is XA xor XB. XA has the polynomial
1 + x^9 + x^10 + x^12 + x^13, starts from all ones and restarts from all
ones at chip 8,190. XB has the polynomial 1 + x + x^3 + x^4 + x^6 + x^7 +
x^8 + x^12 + x^13 and starts from ``xb_init``. A chip of 1 is the negative
level. The period is 10,230 chips. In ``xb_init`` bit 12 is stage 1 and bit
0 is stage 13, the first chip out, so a state printed in Table 3-Ia of the
specification as stages 1 to 13 is written as that binary number (PRN 1 Q5,
1001011001100, is 0x12CC).

Point m (0 to 16,383) takes chip floor(m x 10,230 / 16,384). The first chip
of group g advances by 4 or 5 chips per cycle, and the registers step by the
same amount. Group 1,639 covers chips 8,186 to 8,191 and is the only window
across the restart of XA.

With ``ROTATE`` set, point m is multiplied by 256 exp(+j pi (r + 1/2) / 32)
with r = floor(m / 512), that is exp(+j pi m / 16,384) held for 512 points,
at most 2.8 degrees off. The values are C + jS with C = T[r] and S = T[15-r]
for r < 16, and C = -T[31-r] and S = T[r-16] for r >= 16, from the table
T[i] = round(256 cos((i + 1/2) pi / 32)) below. Without ``ROTATE``,
C = 256 and S = 0.

=== ===== === ===== === ===== === =====
i   T[i]  i   T[i]  i   T[i]  i   T[i]
=== ===== === ===== === ===== === =====
0   256   4   231   8   172   12  86
1   253   5   220   9   152   13  62
2   248   6   206   10  132   14  38
3   241   7   190   11  109   15  13
=== ===== === ===== === ===== === =====

Each point leaves as (+-32 C, +-32 S), the sign that of the chip, so an
unrotated point is +-8,192 and no component exceeds 8,192. The first
``codegen_valid`` is in cycle 2, group g in cycle 2 + g, and ``code_done``
is a pulse in cycle 2,050, the cycle after group 2,047. ``rotate`` must hold
from ``code_start`` to ``code_done``, and ``xb_init`` is taken with
``code_start``.

The ports of ``antthrush_codegen`` are listed below, all on ``core_clk``.

==================== ===== ======== =======================================================
Port                 Dir   Bits     Function
==================== ===== ======== =======================================================
``clk``, ``rst_n``   in    1        ``core_clk``, ``core_rst_n``
``code_start``       in    1        pulse from the job controller
``xb_init``          in    13       XB state at chip 0
``rotate``           in    1        ``ROTATE``
``code_done``        out   1        pulse, cycle 2,050
``codegen_valid``    out   1        a group in this cycle
``codegen_group``    out   11       group index g, 0 to 2,047 in order
``codegen_point``    out   8 x 32   ``[0:7]``, point 8g+k in element k, {I, Q} signed
==================== ===== ======== =======================================================

The front-end reference model gives every point of the load and the code
generator bit for bit, and its model check compares it with the
definitions above and with Table 3-Ia.

2.3 Lanes
---------

A ``REFINE`` round correlates 32,736 samples of each capture with
``LANES`` hypotheses at once, four in this chip (section 8.1). Lane k
takes the code and carrier phases BASE + k STEP of the registers 0x14 to
0x1B. All lanes share one timebase at the west end of the top channel. It
holds the code NCO and code generator of each band, and the carrier NCO of
each band, all started from BASE. For every group of four samples it sends along the lanes the
phase fractions and a window of the next 20 chips of each code. A lane adds
its own offset k STEP to these. It picks its chip and carrier-table index
for each sample, wipes off carrier and code, and sums the complex products
of each band. It then scores the larger of the magnitudes of L5 + L1 and
L5 - L1. Lanes 3j to 3j+2 share one register stage of the broadcast
pipeline, and one stage of the best-lane selection.

The unit is made of the modules below. All run on ``core_clk``.

=============================== ===================================================================
Module                          Content
=============================== ===================================================================
``antthrush_lanes``             round control, word pairs into sample groups, broadcast pipeline,
                                lane offsets, best-lane selection, ``LANES`` lane instances
``antthrush_lanes_timebase``    code and carrier NCOs, generators, sample steps
``antthrush_lanes_code_nco``    code NCO of one band
``antthrush_lanes_l1_code``     G1 and G2 with the 20-chip window
``antthrush_lanes_l5_code``     XA and XB with restarts, secondary-code signs and the 20-chip window
``antthrush_lanes_offset``      lane index times a step, at most one adder
``antthrush_lanes_best``        best of a lane group and the lanes before it
``antthrush_lane``              one hypothesis: offsets, rotation register, sums, accumulators, score
``antthrush_lane_phase``        chip and carrier-table index of four samples of one band
``antthrush_lane_rotate``       wipe-off and sum of four samples of one band
=============================== ===================================================================

Lane k is the instance ``g_lane[k].u_lane`` of ``antthrush_lanes``.

2.3.1 Ports
~~~~~~~~~~~

The ports of ``antthrush_lanes`` are listed below. Every input is sampled
on the rising edge of ``clk`` and every output is a register or is
decoded from registers.

==================== ============ ===== ==========================================================
Port                 Width        Dir   Function
==================== ============ ===== ==========================================================
``clk``              1            in    ``core_clk``
``rst_n``            1            in    asynchronous reset, active low (``core_rst_n``)
``scan_en``          1            in    test enable of the clock gates
``round_start``      1            in    pulse, starts a round; ignored while a round runs
``l1_code_rate``     32           in    register 0x10 ``L1_CODE_RATE``
``l5_code_rate``     32           in    register 0x11 ``L5_CODE_RATE``
``l1_carrier_rate``  32           in    register 0x12 ``L1_CARRIER_RATE``
``l5_carrier_rate``  32           in    register 0x13 ``L5_CARRIER_RATE``
``l1_code_base``     32           in    register 0x14 ``L1_CODE_BASE``
``l1_code_step``     32           in    register 0x15 ``L1_CODE_STEP``
``l5_code_base``     32           in    register 0x16 ``L5_CODE_BASE``
``l5_code_step``     32           in    register 0x17 ``L5_CODE_STEP``
``l1_phase_base``    32           in    register 0x18 ``L1_PHASE_BASE``
``l1_phase_step``    32           in    register 0x19 ``L1_PHASE_STEP``
``l5_phase_base``    32           in    register 0x1A ``L5_PHASE_BASE``
``l5_phase_step``    32           in    register 0x1B ``L5_PHASE_STEP``
``l1_state``         20           in    register 0x1C ``L1_STATE`` [19:0]
``l5_state``         26           in    register 0x1D ``L5_STATE`` [25:0]
``l5_chip``          17           in    register 0x1E ``L5_CHIP`` [16:0]
``l5_xb_init``       13           in    register 0x1F ``L5_XB_INIT`` [12:0]
``bcast_valid``      1            in    a word pair is on ``bcast_l1`` and ``bcast_l5``
``bcast_first``      1            in    word 0, with ``bcast_valid``
``bcast_last``       1            in    word 2,045, with ``bcast_valid``
``bcast_l1``         64           in    capture word of CAP_L1, read only with ``bcast_valid``
``bcast_l5``         64           in    capture word of CAP_L5, read only with ``bcast_valid``
``round_done``       1            out   pulse, the results below are valid
``scores``           32 ``LANES`` out   score of lane k in bits 32k+20 to 32k, bits 32k+31 to
                                        32k+21 always 0
``best_lane``        4            out   lane with the highest score, the lowest lane on a tie
``best_score``       32           out   score of that lane, bits 31 to 21 always 0
==================== ============ ===== ==========================================================

The lane registers must not change from ``round_start`` to ``round_done``,
which the register file ensures by refusing their writes while
``STATUS.BUSY`` is 1. Word pairs must come at least 4 cycles apart, and the
first no earlier than the second cycle after ``round_start``. Later or
irregular word pairs leave the results unchanged and only delay
``round_done``. The scores of the lanes in broadcast stage g take their new
value in cycle 8,194 + g of a round (section 2.3.2), and ``best_lane`` and
``best_score``
in the cycle of ``round_done`` itself. All of them then hold until the next
round reaches the same point.

2.3.2 Round timing
~~~~~~~~~~~~~~~~~~

The capture broadcast reads word w of both captures and shows it with
``bcast_valid`` in cycle 3 + 4w after ``round_start`` (cycle 0), for
w = 0 to 2,045. The round then runs as follows. G is the number of
broadcast stages, ceil(``LANES`` / 3), and g the stage of a lane.

=============================== ===================================================================
Cycle                           Event
=============================== ===================================================================
0                               NCOs, carrier phases and generators load from the registers
1                               generators step off the whole chips of the code bases
3 + 4w                          word pair w is taken, and its groups 4w to 4w + 3 follow
4 + n                           group n's timebase enters stage 0
5 + n + g                       group n's samples are in stage g, and the lane forms its band sums
7 + n + g                       group n is in the lane's accumulators
8,190 + g                       \|I\| and \|Q\| of A and B, the larger first (section 2.3.6)
8,191 + g                       floor(m / 2) - floor(M / 8) of A and B
8,192 + g                       mag(A) and mag(B)
8,193 + g                       score register
8,194 + g                       best of stage g and the stages before it
8,194 + G                       ``round_done``
=============================== ===================================================================

``round_done`` therefore comes 8,196 cycles after ``round_start`` for 4 to 6
lanes, 8,197 for 7 to 9 and 8,198 for 10 to 12. ``ROUND_CYCLES`` counts the
cycles of ``round_start`` and ``round_done`` both, so it reads 8,197 to
8,199 against the limit of 8,200, and 8,197 with four lanes. The last word
pair is valid in cycle 8,183. Its last group reaches stage 0 five cycles
later and the last stage after G - 1 more, and ``round_done`` follows 7
cycles after that for the band sums, the accumulation, the three magnitude
steps, the score register and the selection.

The timebase of a group travels one stage ahead of the group's samples,
so that each lane can register its rotation indices before the samples
arrive.

2.3.3 Code NCOs and generators
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The code phase of sample m of a round, in chips from the reference chip,
is Phi(m) = BASE / 2^28 + m RATE / 2^32 for the common timebase of a band.
The NCO of the band starts with the fraction of BASE, shifted left by 4
bits, and advances by 4 RATE for each group, so it follows Phi(4n) exactly.
In cycle 1 the generator steps off the whole chips of BASE, at most 15, in
one step. From then on it steps by the carry of the NCO, 0 to 4 chips for a
group. For group n the timebase sends the top 12 bits of the NCO fraction
and the 20 chips from floor(Phi(4n)) on.

Both generators hold their registers as the chips ahead, stage 10 or 13
(the output) in bit 0 and stage 1 in the top bit, which is the order of
the registers 0x1C, 0x1D and 0x1F. A state written as stages 1 to 13
therefore reads as a binary number, as in Table 3-Ia of IS-GPS-705. The
generator polynomials are those of IS-GPS-200 (section 3.3.2) for G1 and G2
and of IS-GPS-705 (section 3.3.2) for XA and XB. The C/A code is G1 xor G2
at the output. Loaded with the state of a satellite's delayed G2, it
repeats after 1,023 chips with no counter.

The L5 generator starts at chip ``L5_CHIP[13:0]`` of a period from
``L5_STATE`` and counts the chips left before the next restart. XA restarts
from all ones at chip 8,190. Both registers restart at the period end, XA
with all ones and XB with ``L5_XB_INIT``, and the period index then counts
up. A step may cross one restart, which the generator applies at the
crossing chip, and chips of the window past a restart come from the
restarted registers. Each window chip is XORed with the secondary-code sign
of its period: ``L5_CHIP[14]`` for period 0 (that of the reference chip),
bit 15 for period 1 and bit 16 for period 2 and any later period. A
reference chip of 10,230 or more lies outside the code and must not be
written. The generator then counts (10,230 - reference) modulo 2^14 chips
to its first period end.

2.3.4 Carrier NCOs
~~~~~~~~~~~~~~~~~~

The carrier phase of the common timebase, in 2^-32 cycles, starts at
PHASE_BASE and advances by 4 RATE for each group, modulo 2^32, with the
signed rate. The timebase sends its top 10 bits for each group.

2.3.5 Lane offsets and sample phases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Lane k adds these offsets, computed from the top bits of the step
registers and truncated.

================ ====================================================== ==============
Offset           Value                                                  Unit, width
================ ====================================================== ==============
code, K          floor(((k x floor(CODE_STEP / 2^12)) mod 2^20) / 2^4)  2^-12 chips, 16
carrier, C       floor(((k x floor(PHASE_STEP / 2^18)) mod 2^14) / 2^4) 2^-10 cycles, 10
================ ====================================================== ==============

The steps from sample 0 of a group to sample j = 1, 2, 3 are
S(j) = floor(j RATE / 2^20) for a code and T(j) = floor((j RATE mod 2^32) /
2^22) for a carrier, with S(0) = T(0) = 0. With f and t the fraction and
carrier phase the timebase sends for group n, sample 4n + j of lane k uses
window chip::

    floor(K / 2^12) + floor((f + (K mod 2^12) + S(j)) / 2^12)

which is 0 to 19, and carrier-table index::

    floor(((t + C + T(j)) mod 2^10) / 2^7)

A chip of 1 adds 4 to the index modulo 8, a half turn. Each truncation
lowers the phase, by less than 3.75 x 2^-12 chips and 3.75 x 2^-10 cycles
in all. The phase that a lane uses is therefore never later than
BASE + k STEP + m RATE, and earlier by less than these amounts. The code
phase of a lane, BASE + k STEP, must stay below 16 chips.

2.3.6 Wipe-off and score
~~~~~~~~~~~~~~~~~~~~~~~~

A sample (I, Q) with components of -3, -1, 1 and 3 (interface section 1.1)
is multiplied by c - j s from the table below. Index i is centred on
(i + 1/2) x 45 degrees, within 4.1 degrees, and every entry has magnitude
sqrt(5), so the table adds no amplitude ripple.

===== ===== ===== ===== ===== ===== ===== ===== =====
Index 0     1     2     3     4     5     6     7
===== ===== ===== ===== ===== ===== ===== ===== =====
c     2     1     -1    -2    -2    -1    1     2
s     1     2     2     1     -1    -2    -2    -1
===== ===== ===== ===== ===== ===== ===== ===== =====

The product is I c + Q s in phase and Q c - I s in quadrature, at most 9 in
size. The sums of a group are at most 36 per band, so A = L5 + L1 and
B = L5 - L1 are at most 72 per group and 589,248 per round, held in 21-bit
two's complement accumulators that wrap. Each of A and B gets the
two-segment magnitude::

    mag = max(M, M - floor(M / 8) + floor(m / 2))

where M and m are the larger and the smaller of its \|I\| and \|Q\|. The
score is the larger of mag(A) and mag(B), a 21-bit unsigned number. It stays
below 2^21 for any sums, at most 1,441,792 with both parts at -2^20. A
replica of full scale, every product 9 + 3j in both bands, gives
A = 65,472 (9 + 3j) and scores 613,800.

The lane forms the magnitude on its accumulator adders in three steps. The
first takes \|I\| and \|Q\| and puts the larger in the I register. The
order comes from the sums before the step, with a negative part inverted
and its sign bit appended as the least significant bit, because the
inverse of a negative x is \|x\| - 1. The second step replaces m with
floor(m / 2) - floor(M / 8), and the third adds that difference to M where
it is positive.

The segments meet at m = M / 4. Without truncation the magnitude lies
between 4/sqrt(17) = 0.9701425 and sqrt(65)/8 = 1.0077822 times the true
magnitude r = sqrt(I^2 + Q^2) at every phase, the lower limit at m = M / 4
and the upper one at m / M = 4 / 7. Truncating M / 8 adds at most 7/8.
Truncating m / 2 takes off at most 1/2, but never more than 0.372 below the
lower limit, because the result is never below M. For every pair of sums::

    0.97014 r - 0.372 <= mag <= (sqrt(65) / 8) r + 0.875

The lower limit is reached at \|I\| = \|Q\| = 1 and the upper one at
(M, m) = (3,703, 2,116), where mag = 4,299 equals (sqrt(65) / 8) r + 0.875.
For r of 1,000 or more the error is within -3.01% and +0.87%. A lane therefore scores higher than another whenever
its true magnitude exceeds the other's by more than 3.9% and 1.3 units.

2.3.7 Broadcast pipeline and best-lane selection
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each word pair is held from its ``bcast_valid`` and sent down the pipeline
as four groups of four samples on the following cycles. Sample j of a
group sits in bits 4j+3 to 4j of its 16-bit slice of the word. One stage
of 119 register bits serves three lanes, about 1.6 mm of the channel at
four lanes and 0.8 mm at eight (section 5.3). A stage carries a group's
samples (35 bits with valid, first and last) and, one cycle ahead, its
timebase (84 bits).

Stage j of the selection compares the best of lanes 0 to 3j - 1 with lanes
3j to 3j + 2 in lane order, and a later candidate must be strictly higher.
The last stage drives ``best_lane`` and ``best_score``.

2.3.8 Clocking and reset
~~~~~~~~~~~~~~~~~~~~~~~~

Each lane and the shared logic have their own clock gate, enabled from
``round_start`` to ``round_done``, with ``scan_en`` on its test input. The
round control flip-flops run on the free clock. All flip-flops are reset by
``rst_n``. A reset during a round abandons it, and no ``round_done`` follows.

2.3.9 Area and timing
~~~~~~~~~~~~~~~~~~~~~

The cell counts below come from Yosys with the slow-corner Liberty. The
first pair of rows uses ``synth -flatten`` and plain ``abc``, without
buffers. The last row uses the synthesis script of the flow, whose ABC
script maps for the 11.764 ns delay target and sizes cells up.

============================ ============== ============== ==============
Figure                       4 lanes        8 lanes        12 lanes
============================ ============== ============== ==============
cells, plain ``abc``         15,086         26,685         38,293
flip-flops                   1,723          2,732          3,734
cells, flow script           17,215         30,683         44,146
============================ ============== ============== ==============

One lane alone has 2,657 cells with plain ``abc`` (215 flip-flops and one
clock gate) and 3,208 with the flow script. Each added lane costs about
2,900 and 3,370 cells with its share of the pipeline, the selection and
the offsets. The shared part is about 3,480 and 3,750 cells. The lane
count of the chip follows from these figures (section 8.1).

The 8-lane unit alone was placed in a 2,300 um by 330 um strip at 58%
utilization, with inputs on its edge at 2 ns after the clock, buffering and
placement parasitics, but no clock tree, scan or derating. The worst setup
slack at the slow corner was 2.8 ns, in the L5 generator. Inside the lanes
it was 3.5 ns in the magnitude step that orders the parts (sign bit, order
comparison and swap, 36 cells deep), 4.4 ns in the accumulation and 4.7 ns
in the rotation index, and 4.1 ns in the selection. These figures are
estimates.

2.4 Control
-----------

The control unit connects the host to the core. It holds the SPI target in
the ``spi_sck`` domain, the core side of the SPI crossing, the register file
with the soft reset generator, and the job controller. Everything except
the SPI target runs on ``core_clk`` and is placed in the east area, next to
the SPI pads. The unit also integrates ``antthrush_core`` and the signal
pads of the chip top ``antthrush``. Its modules are listed below.

=========================== ============== ==================================================
Module                      Clock          Content
=========================== ============== ==================================================
``antthrush_spi``           ``spi_sck``    frame logic, request hold register, MISO register
``antthrush_spi_receiver``  ``core_clk``   request synchronizer, refusal, read data register
``antthrush_regs``          ``core_clk``   register map, twiddle pairing, soft reset generator
``antthrush_jobs``          ``core_clk``   job list sequencer and cycle counter
``antthrush_pkg``           --             identification, addresses, opcodes, limits
``antthrush_core``          all            clocking, resets, units, scan tails
``antthrush``               --             signal pads around ``antthrush_core``
=========================== ============== ==================================================

2.4.1 SPI frame logic
~~~~~~~~~~~~~~~~~~~~~

The target counts the falling edges of ``spi_sck`` in a frame in a 6-bit
counter that stops at 63. MOSI is sampled on every rising edge into one
register that the pad drives alone, because it may change only 3 ns before
that edge, and shifts on into a 32-bit register on the next rising edge.
The flow places the MOSI register at the core edge beside its pad.
The rising edge that samples period N and the falling edge that ends it
both see the count N - 1, so every action of the frame is decoded from the
count alone. The command register and the request hold register load on
the falling edge that ends the last bit they take, when the shift register
and the MOSI register together hold every bit of it. The edges that act
are listed below.

======================= ==============================================================
Edge                    Action
======================= ==============================================================
``spi_cs_n`` falling    frame reset released, ``spi_miso`` shows 1 (bit 7 of the status
                        byte)
rising, period 4        status register takes ``BUSY``, ``REFUSED`` and ``IN_RESET`` from
                        their synchronizer, which sampled them on the rising edge of period 2
falling, period 8       command byte complete, the command register takes the read flag
                        and the address. A read also loads the hold register with them
                        and flips the request toggle.
rising, period 16       read only, the shift register takes the core's read data register
falling, period 40      write only, the hold register takes address and data and the
                        request toggle flips
falling, periods 1-7    MISO register takes status bits 6 to 0 (bits 2 to 0 from the
                        status register)
falling, periods 16-47  read only, MISO register takes bit 31 of the shift register, which
                        shifts left on each rising edge from period 17
any other falling edge  MISO register takes 0
======================= ==============================================================

The bit counter, the command register, the request hold register with its
toggle, and the MISO register run on the falling edge of ``spi_sck``. A
test clock multiplexer (``u_fall_clock_mux``) gives them the rising edge of
the test clock in scan, like every other flip-flop, so that shift keeps a
whole period. They are the only falling-edge flip-flops of the chip.

``spi_miso`` is the MISO register ANDed with the inverse of ``spi_cs_n``,
so it is low whenever ``spi_cs_n`` is high. In scan the gate passes the
register alone. The MISO register is set to 1 while the frame reset is
asserted, so the first status bit appears through the gate when
``spi_cs_n`` falls, before any clock edge. The path from ``spi_cs_n``
through the gate (or through the set pin) to ``spi_miso`` is the only
combinational path from pad to pad. It is given two ``spi_sck`` periods
from the falling edge that launches ``spi_cs_n``, which is why a host that
samples the first status bit drives ``spi_cs_n`` one period early.

The frame reset is ``rst_n`` AND the inverse of ``spi_cs_n``, passed
through a test multiplexer that selects ``rst_n`` in scan. It resets only
the bit counter and the MISO register. Because ``spi_sck`` does not run
between frames, the frame logic is released by ``spi_cs_n`` falling.
``spi_cs_n`` may fall only 3 ns before the first rising edge, and the input
pad alone takes 2.2 ns for a falling edge at the slow corner, so no release
could be timed against that edge. Against the
first falling edge the release has 28 ns, and the count is 0 at the first
rising edge whether or not the release has been seen. The MOSI, shift,
command and status registers need no frame reset, since every use of them
follows the edges that load them in the same frame, and they are reset by
``rst_n``.

2.4.2 Request crossing
~~~~~~~~~~~~~~~~~~~~~~

The request hold register (read flag, 7-bit address, 32-bit data) and the
request toggle are reset by ``rst_n`` only. ``spi_cs_n`` rising cannot
take back a request once the falling edge that ends its last bit has loaded
it, and ``spi_cs_n`` rises at the earliest 2 ns after that edge. The
receiver synchronizes the toggle in two stages and keeps a third register,
the acknowledge toggle, that follows the synchronizer every cycle.
A request is new when the two differ. For three cycles after its own reset
the receiver takes no request, so it starts from whatever value the far side
shows. The receiver is reset by ``core_por_rst_n`` and never by the soft
reset, so the acknowledge toggle always agrees with the SPI side and no
request is replayed or lost, the soft reset write itself included.

The hold register is sampled in the cycle in which the new toggle value
leaves the synchronizer, at least one core period after the hold register
changed. The times below are for a write and follow the falling edge that
ends period 40, at 85 MHz, with the crossing path bounded by one core
period.

=================================================== ==========
Step                                                ns after
                                                    the edge
=================================================== ==========
Request toggle reaches the core                     11.8
First synchronizer stage                            23.5
Second synchronizer stage, request is new           35.3
Access register (address, data, write flag)         47.1
Register written                                    58.8
=================================================== ==========

The next request can be loaded no earlier than 430 ns after that edge
(2 ns to ``spi_cs_n`` rising, 50 ns high, 3 ns to the first rising edge and
7.5 periods to the falling edge that ends period 8 of a read), so the hold
register never changes while the core samples it.

2.4.3 Read turnaround
~~~~~~~~~~~~~~~~~~~~~

A read request leaves on the falling edge that ends period 8. The core
takes it as above, the register file returns the value two cycles after
the access, and the receiver writes it into the read data register one
cycle later. The shift register takes that register on the rising edge of
period 16, 7.5 SCK periods after the request, without a synchronizer, and
bit 31 leaves on the falling edge that ends period 16. The chain is 8 core
periods long with the path into the shift register, 94.1 ns against the
375 ns of 7.5 SCK periods at 20 MHz (section 8.8), with 280.9 ns to
spare. The chip supports no core clock frequency other than 85 MHz
(interface specification, section 2). A read refused during a
soft reset writes 0 into the read data register in the cycle the request
is taken.

2.4.4 Status byte
~~~~~~~~~~~~~~~~~

``BUSY`` (``u_jobs``), ``REFUSED`` (``u_spi_receiver``) and ``IN_RESET``
(``u_regs``) are core registers that feed a 3-bit synchronizer on
``spi_sck``. The synchronizer samples them on the rising edge of period 2,
at least 53 ns after ``spi_cs_n`` falls, and the status register takes them
on the rising edge of period 4. Bits 2 to 0 are shifted out from the
falling edges that end periods 5 to 7, between 3.5 and 5.5 periods after
they were sampled. A request shows in these bits at most two core cycles
(23.5 ns) after the core takes it (``BUSY`` after a ``START``), so every
request taken before the frame began is included.

2.4.5 Core reset
~~~~~~~~~~~~~~~~

``core_rst_n`` is the AND of ``core_por_rst_n`` and the inverse of the soft
reset flag, two ``core_clk`` registers, and needs no register of its own.
The soft reset flag is itself cleared by ``core_por_rst_n``, so it can only
change while ``core_por_rst_n`` is high, and the two never move in opposite
directions together. The core units therefore leave the chip reset on the
second rising edge of ``core_clk``, together with ``core_por_rst_n``. The
soft reset flag is a scan flip-flop, so a test multiplexer
(``u_core_reset_bypass``) replaces the whole net by ``rst_n`` in scan. The
reset nets and the crossings of the unit are part of sections 4.2 and 4.3.

2.4.6 Soft reset
~~~~~~~~~~~~~~~~

A write of 1 to ``CTRL.SOFT_RESET`` runs as listed below, where cycle a is
the one in which the receiver finds the request new.

========== ===================================================================
Cycle      Event
========== ===================================================================
a          acknowledge toggle follows the request, access register loaded
a + 1      register file applies the write. The soft reset flag rises and its
           counter is loaded with 255 on the edge that ends this cycle (E0).
E0 to E256 ``core_rst_n`` low for exactly 256 cycles, ``IN_RESET`` = 1, every
           request found new is refused
E256       flag falls and ``core_rst_n`` rises. The recovery of every core
           flip-flop is timed against the next edge.
after E256 a request found new is accepted, the register file is out of reset
========== ===================================================================

The other bits of the same ``CTRL`` write are applied on E0 and cleared by
the reset at once, so ``FE_EN`` ends at 0. A refused write changes nothing,
and a refused read returns 0. ``REFUSED`` is set by a refused request and
cleared by the next accepted one. The soft reset generator and ``REFUSED``
are on ``core_por_rst_n``, so otherwise only ``rst_n`` clears them.

2.4.7 Register file
~~~~~~~~~~~~~~~~~~~

The register file decodes one access per cycle from the access register.
While ``BUSY`` is 1, writes to ``JOB[j]``, to 0x10 to 0x1F and to
``TWIDDLE_DATA`` are dropped and set ``WRITE_REFUSED``, and ``START`` sets
``START_REFUSED``. A W1C bit set by the hardware in the cycle of its clearing
write stays set. ``IRQ_STATUS.ERROR`` is set when one of the four error
flags goes from 0 to 1. ``host_irq`` is registered from ``IRQ_STATUS`` AND
``IRQ_ENABLE``, and ``fe_en`` comes straight from the ``FE_EN`` register.

The twiddle table holds two points per 64-bit word. A write to
``TWIDDLE_DATA`` at an even index is kept in a 32-bit register, and the
write at the following odd index writes the word (even point in bits 63:32,
odd point in bits 31:0) to address index/2 of the twiddle bank through
``twiddle_write``, ``twiddle_addr`` and ``twiddle_data``. The index advances
on every accepted write and wraps from 2,047 to 0.

Reads take two register stages, which keeps the multiplexer of about 90
registers out of one cycle. The first stage selects within three groups of
addresses (0x00 to 0x1F, 0x20 to 0x5F and 0x60 to 0x7F), and the second
selects the group. The job controller reads its next entry from a separate
16-way multiplexer. The register file holds the state below, 2,244
flip-flops with ``LANES`` = 8 and 2,116 with four lanes, whose scores take
164. The job controller adds 86 and the receiver 79.

=============================================== ============
Content                                         Flip-flops
=============================================== ============
Job list, 16 entries                            512
Lane parameters 0x10 to 0x1F, listed bits only  460
Cell results, 8 cells of 84 bits                672
Lane scores, best lane and score                292
Cycle counts and code exponent                  69
Control, status, interrupts, soft reset         21
Twiddle pairing                                 86
Read stages                                     132
=============================================== ============

A trial synthesis of the receiver, the register file and the job controller
with ``LANES`` = 8 (Yosys and ABC on the slow-corner Liberty, no placement)
gives 7,960 cells, 2,409 of them flip-flops, and 0.189 mm2 (estimate). After
a trial placement of that netlist alone, the longest register-to-register
path takes 7.6 ns of the 11.764 ns period at the slow corner (estimate, no
clock tree and no wires to other units).

2.4.8 Job controller
~~~~~~~~~~~~~~~~~~~~

The job controller has an idle state and one state per phase of a job. It
starts each unit with a registered single-cycle pulse in the cycle after the
previous unit's done pulse, and writes the job's results with a
combinational strobe in the cycle of the last unit's done pulse, so the
spectrum and the lanes must present their results in that cycle. The
operands of the entry are kept in a register for the whole job. The phases
of each job, each a start pulse and the done pulse it waits for, are these.

============ ======================================================= ===================================
Job          Phases                                                  Results written
============ ======================================================= ===================================
``CAPTURE``  ``capture_start`` to ``capture_done``                   ``CAPTURED`` set
``CODE``     ``code_start`` to ``code_done``, ``fft_start`` on the   ``CODE_EXPONENT``
             C banks to ``fft_done``
``CELL``     ``load_start`` to ``load_done``, forward ``fft_start``  ``PEAK_INDEX[c]`` to ``EXPONENT[c]``,
             to ``fft_done``, ``product_start`` to                   ``CELL_CYCLES``
             ``product_done``, inverse ``fft_start`` to ``fft_done``
``REFINE``   ``round_start`` to ``round_done``                       ``LANE_SCORE``, ``BEST_LANE``,
                                                                     ``BEST_SCORE``, ``ROUND_CYCLES``
============ ======================================================= ===================================

The entry after the current one is decoded while the current job runs. In
the cycle in which a job writes its results, the controller already
dispatches the next entry, so the next start pulse follows in the very next
cycle and no cycle is lost between jobs. ``END``, an opcode above 4,
``FOLD`` = 3 and a ninth ``CELL`` are found at that dispatch, which ends the
list with ``LIST_DONE`` (and ``JOB_ERROR`` for the three errors) and leaves
``JOB_INDEX`` on that entry. After entry 15 the list ends without a
dispatch. The cell count, which selects the result registers of a
``CELL``, restarts at 0 with every list.

The cycle counter is 1 in the cycle of a job's first start pulse and counts
up to the cycle of its results strobe, so ``CELL_CYCLES`` and
``ROUND_CYCLES`` count both ends. A job therefore costs the sum, over its
phases, of the cycles from each start pulse to its done pulse, plus one
cycle per phase for the registered start. The controller's share of each
budget is listed below.

============ ================ =====================================================
Job          Controller cost  Limit left for the units
============ ================ =====================================================
``CELL``     4 cycles         241,996 cycles for load, two transforms and product
``REFINE``   1 cycle          8,199 cycles from ``round_start`` to ``round_done``
``CODE``     2 cycles         no limit
``CAPTURE``  1 cycle          no limit
============ ================ =====================================================

2.4.9 Core ports
~~~~~~~~~~~~~~~~

``antthrush_core`` has the chip's signal ports, one for each pad, and the
parameter ``LANES``. In ``antthrush`` every input passes through an
``sg13g2_IOPadIn`` and every output through an ``sg13g2_IOPadOut16mA``,
named ``u_pad_<port>`` (``u_pad_fe_data_3``). Supply pads, corners and
fillers are placed by the floorplan script. The ports are used inside the
core as listed below.

============= ===== ============ =========================================================
Port          Dir   Clock        Use inside the core
============= ===== ============ =========================================================
``core_clk``  in    --           every core unit, and test clock of the other two domains
``rst_n``     in    async        reset synchronizers, SPI hold and frame resets, scan resets
``fe_clk``    in    --           ``u_fe_clock_mux`` to ``fe_clk_int`` (``u_capture``)
``fe_data``   in    ``fe_clk``   ``u_capture`` sample register, 8 bits
``fe_lock``   in    async        ``u_capture_control``, synchronized
``spi_sck``   in    --           ``u_spi_clock_mux`` to ``spi_clk_int`` (``u_spi``)
``spi_cs_n``  in    ``spi_sck``  frame reset and MISO gate
``spi_mosi``  in    ``spi_sck``  MOSI register, which feeds the shift register
``spi_miso``  out   ``spi_sck``  MISO register, falling edge
``host_irq``  out   async        ``u_regs`` register
``fe_en``     out   async        ``u_regs`` register, ``CTRL.FE_EN``
``scan_en``   in    --           every clock gate, scan enable of every flip-flop
``scan_mode`` in    --           test clock and reset multiplexers, scan tails
``scan_in``   in    --           first flip-flop of each chain, 4 bits, joined at scan insertion
``scan_out``  out   --           one AND gate per chain with ``scan_mode``, 4 bits
============= ===== ============ =========================================================

The input of each scan tail is tied low in the RTL and moved to the last
flip-flop of its chain at scan insertion, so ``scan_out`` is low whenever
``scan_mode`` is 0.

3. Memories
===========

All eleven memories are kit single-port macros behind the project's
wrappers. BIST pins are tied off, ``A_DLY`` is tied high and the bit mask is
all ones. Every macro is clocked by ``core_clk`` through its bank port's own
clock gate. The macros and their bank-port instances are listed below,
with k = 0 to 3 for the signal and code banks. The macro itself is the
instance ``g_2048.u_sram.u_macro`` inside each bank port (``g_1024`` for
the twiddle table). The floorplan finds each macro by its master and by
the bank-port instance on its path, and fails unless every bank port
matches exactly one macro.

============= ======================================= ===== ==========================================================
Role          Macro                                   Count Bank port instances
============= ======================================= ===== ==========================================================
Capture       ``RM_IHPSG13_1P_2048x64_c2_bm_bist``    2     ``u_core.u_capture_banks.u_bank_cap_l1``,
                                                            ``u_core.u_capture_banks.u_bank_cap_l5``
Signal S\ k   ``RM_IHPSG13_1P_2048x64_c2_bm_bist``    4     ``u_core.u_spectrum.g_bank[k].u_signal_bank``
Code C\ k     ``RM_IHPSG13_1P_2048x64_c2_bm_bist``    4     ``u_core.u_spectrum.g_bank[k].u_code_bank``
Twiddle       ``RM_IHPSG13_1P_1024x64_c2_bm_bist``    1     ``u_core.u_spectrum.u_twiddle_bank``
============= ======================================= ===== ==========================================================

Each spectrum word holds two points of 16-bit I and 16-bit Q. Each capture
word holds 16 samples of one band. The twiddle table holds W^1 to W^2048,
two points per word, and W^0 is a constant in logic.

The accesses in each job phase are listed below (R read, W write, by the
unit named). A phase not listed leaves every memory idle.

====================== ================ ================ =================== ================ ==============
Phase                  CAP_L1           CAP_L5           S0 to S3            C0 to C3         Twiddle
====================== ================ ================ =================== ================ ==============
``CAPTURE``            W capture,       W capture,       idle                idle             idle
                       1 per 16 fe_clk  1 per 16 fe_clk
``CODE`` generation    idle             idle             idle                W code gen,      idle
                                                                             4 per cycle
``CODE`` transform     idle             idle             idle                R and W engine   R engine
``CELL`` load          idle             R load,          W load,             idle             idle
                                        1 per cycle      4 per cycle
``CELL`` forward       idle             idle             R and W engine      idle             R engine
``CELL`` product       idle             idle             R and W product     R product        idle
``CELL`` inverse       idle             idle             R and W engine,     idle             R engine
                                                         peak on last stage
``REFINE``             R broadcast,     R broadcast,     idle                idle             idle
                       1 per 4 cycles   1 per 4 cycles
Twiddle loading        idle             idle             idle                idle             W registers
====================== ================ ================ =================== ================ ==============

In a transform, the engine reads one word pair from two banks on one edge
and writes the results back to the same words 7 edges later. Twiddle words
are written only while no list runs, because ``TWIDDLE_DATA`` writes are
refused while ``STATUS.BUSY`` is 1.

4. Clocking and resets
======================

4.1 Clocks
----------

The three clocks are mutually asynchronous in functional mode. Every
clock's SDC name is that of its source port.

============= ============ ================== ===================================================================
Clock         Source pad   Period             Domain contents
============= ============ ================== ===================================================================
``core_clk``  south        11.764 ns (85 MHz) every unit not listed below, all 11 SRAMs, every register the host reads
``fe_clk``    west         61.095 ns          sample registers, word assembly, sample counter
                           (16.368 MHz)
``spi_sck``   east         50 ns at least     MOSI, shift, command and status registers, bit counter, request
                           (20 MHz)           hold register, MISO register
============= ============ ================== ===================================================================

Inside the core, ``fe_clk`` and ``spi_sck`` pass through test clock
multiplexers (``fe_clk_int``, ``spi_clk_int``) that select ``core_clk``
while ``scan_mode`` is 1. No SRAM is clocked by anything but ``core_clk``.

4.2 Crossings
-------------

Crossings use two-stage synchronizers behind a wrapper, and held data is
qualified by a synchronized toggle. The one exception is the SPI read data,
which is timed to be stable long before it is taken. Each crossing path is
bounded by a maximum delay of one ``core_clk`` period with its hold check
removed.

=========================== ========== ========== ================================================================
Crossing                    From       To         Method
=========================== ========== ========== ================================================================
capture word pair (128 b)   fe_clk     core_clk   held 16 sample clocks (978 ns), toggle synchronized
capture enable              core_clk   fe_clk     level, synchronized
capture acknowledge         fe_clk     core_clk   synchronized enable returned as a level
capture start time (32 b)   fe_clk     core_clk   held, loaded when word 0 is taken
``fe_lock``                 pad        core_clk   level, synchronized
SPI request                 spi_sck    core_clk   read flag, address and data in a hold register loaded on the
                                                  falling edge that ends the last bit, toggle synchronized,
                                                  cleared by ``rst_n`` only
SPI read data               core_clk   spi_sck    read data register written 82 ns after the request, taken on
                                                  the rising edge of period 16 without a synchronizer, section 8.8
status bits                 core_clk   spi_sck    three-bit synchronizer, sampled on the rising edge of period 2
``rst_n``                   pad        all        reset synchronizers, section 4.3
``fe_en``, ``host_irq``     core_clk   pads       asynchronous outputs from core registers
=========================== ========== ========== ================================================================

After a reset of one side of a toggle crossing, the receiving side waits
until its synchronizer shows the far side and restarts from that value, so
no request or word is taken twice.

4.3 Resets
----------

Every flip-flop has an asynchronous active-low reset, except the 64-bit
read register of each of the eleven bank ports, 704 flip-flops in all
(``antthrush_bank_port``), which takes the SRAM's DOUT on every edge of the
bank's gated clock, so that a read defines its contents. The chip reset
``rst_n`` asserts all three domains at once and asynchronously. The core and
sample domains leave reset on the second rising edge of their own clock
after ``rst_n`` rises, and the SPI domain when ``spi_cs_n`` falls. The host
holds ``spi_cs_n`` high while ``rst_n`` is low and for at least 100 ns
after. The reset nets inside the core are these.

=================== ================================================ ====================================================
Reset net           Source and release                               Resets
=================== ================================================ ====================================================
``rst_n``           pad, asynchronous                                SPI request hold register and toggle, MOSI, shift,
                                                                     command and status registers
``core_por_rst_n``  ``rst_n`` through ``u_core_reset_sync`` on       SPI receiver, soft reset generator, ``REFUSED``
                    ``core_clk``
``core_rst_n``      ``core_por_rst_n`` AND NOT the soft reset flag,  every other core unit: registers, jobs, spectrum,
                    ``rst_n`` in scan (``u_core_reset_bypass``)      load, code generator, lanes, broadcast, capture
                                                                     control
``fe_rst_n``        ``rst_n`` through ``u_fe_reset_sync`` on         sample counter and word assembly
                    ``fe_clk_int``
SPI frame reset     ``rst_n`` low or ``spi_cs_n`` high, released by  bit counter, MISO register
                    ``spi_cs_n`` falling, ``rst_n`` in scan
=================== ================================================ ====================================================

Each domain can also be reset alone while the others run, and no port
accepts a transfer while the logic behind it is in reset.

========= ======================================== ================================================================
Domain    Reset alone                              Effect
========= ======================================== ================================================================
core      write of 1 to ``CTRL.SOFT_RESET``, which ``core_rst_n`` is asserted for exactly 256 ``core_clk`` cycles.
          is acknowledged before the reset         Jobs, FFT, load, code generator, lanes, capture control and
          asserts                                  every register return to reset. The twiddle table and the
                                                   capture memories keep their contents. SPI requests that reach
                                                   the core in these cycles are refused and set ``REFUSED``.
sample    capture not running, ``fe_lock`` low,    No sample is accepted and a partial word is discarded. The
          or core reset, through the synchronized  sample counter keeps counting, since only ``rst_n`` resets it.
          capture enable
SPI       ``spi_cs_n`` high                        The frame ends. A write whose frame ends before the falling edge
                                                   of period 40 is dropped, and a read in progress is abandoned. A
                                                   request already in the hold register is still carried out.
========= ======================================== ================================================================

4.4 Test mode
-------------

``scan_mode`` is static during test. While it is 1, ``fe_clk_int`` and
``spi_clk_int`` are driven by ``core_clk`` through the test multiplexers,
every reset synchronizer and the SPI frame reset are bypassed so that
``rst_n`` drives each domain reset directly, and ``scan_out`` is enabled
(it is held low while ``scan_mode`` is 0). ``scan_en`` enables every clock
gate and selects the scan path of every flip-flop. Scan is full, on four
chains of equal length within 1%, stitched by placement, from
``scan_in[i]`` to ``scan_out[i]``. A chain crosses from one clock tree to
another only through a lockup latch, and no chain ends on the first stage of
a synchronizer. Shift runs at 25 MHz.

The three trees still differ in insertion delay in test mode, and a
capture cycle (``scan_en`` low) exercises the functional paths between them,
including the crossings. The shift mode therefore fixes only
``scan_mode`` = 1 and leaves ``scan_en`` free, so that shift and capture
paths between the trees are both timed for setup and hold at 25 MHz. The
scan shift simulation includes a capture cycle.

In scan mode ``spi_mosi`` is cut off from the MOSI register, which then
takes 0 (review item R21). The tester drives every input 16 ns after the
``core_clk`` edge, 40% of the shift period, and holds it until its next
drive, so the shift mode gives each input that time as its earliest and
latest change. No input then needs hold delay against the trees, which
reach the registers after 5 ns at most.

4.5 Clock trees
---------------

The trees are built by the flow's clock tree stage from ``sg13g2_buf_4``,
``_8`` and ``_16`` buffers. Leaf clusters take at most 8 sinks within 60 um,
because the Liberty fanout limit of 8 holds on clock nets too, and trunk
buffers stand at most 100 um apart. The clock gates and the test
multiplexers form a tree of their own, clustered in fours within 300 um.

That tree reaches the gated registers of the lanes and the capture logic,
and the ungated registers of the east area, up to 2 ns later than the spine
(3.26 ns to 5.34 ns at the slow corner before balancing). The stage then
inserts delay cells in two passes, ``sg13g2_dlygate4sd1_1`` (0.28 ns)
and then ``sg13g2_buf_2`` (0.12 ns), at the input of the highest buffer or
clock gate whose registers all lead a common target, the arrival of the
latest registers but half a percent. The sample and SPI trees begin at
their multiplexers and are left as built.

Each SRAM clock pin hangs on its bank's clock gate, and the 64 read
registers of the bank sit two buffers further down, so the pin leads its
read registers by about two buffer delays. The plan asks for a lead of
0.3 ns to 0.8 ns at the slow corner, measured against the mean arrival at
the registers of the SRAM's own clock gate, which are the ones that take
its read data (section 8.7). A pin that leads by more gets a delay cell in
front of it. ``make clock-report`` reports insertion delay, skew and every
SRAM's lead at the three corners and fails when a lead at the slow corner
is out of range.

The frame reset gets a fixed chain of eight ``sg13g2_dlygate4sd3_1`` cells
on its ``spi_cs_n`` input, marked so that timing repair keeps it. It meets
removal against the falling SCK edge that may come 2 ns before
``spi_cs_n`` falls (review item R22), and keeps ``rst_n`` off the chain for
its one-period bound.

All 98 SPI registers are set out before global placement in one block of
eight columns at the east edge of the core, on the free rows nearest the
SPI pads, one register on every other row. One small tree then serves them,
so that the port registers among them see ``spi_sck`` within 1.5 ns of the
mean of its registers in the functional mode and ``core_clk`` within
1.2 ns of the mean of all its registers in shift, with no delay cell at a
single clock pin.

Every other hold miss is repaired with delay cells, which are free for that
step alone, at a margin of 0.1 ns over the two corners.

Electrical repair in the clock tree, global route and closure stages keeps
10% of every slew limit and 5% of every capacitance limit in hand
(``repair_slew_margin`` and ``repair_cap_margin``). Closure repairs once
more on placement estimates with 15% of both, for routes longer than their
Steiner trees, and the sizing stage sizes up drivers within 15% of their
slew limit and buffers loaded within 15% of their capacitance limit. Sign-off extracts the
slow corner with max-RC rules about 11% above the nominal rules of the
flow, and on a wire-driven net both R and C grow, so its slew grows by
about 23%. The address pins of the twiddle SRAM, whose limit is 0.595 ns,
were the first to show it.

5. Floorplan
============

The floorplan follows the data flow. The macros lie in three rows across
the core with their pin edges facing two logic channels, the spine between
the signal and code banks and the top channel above the capture banks. All
sizes below follow from the synthesis of the frozen RTL with four lanes
(0.740 mm2 of standard cells) and are derived in section 8. Coordinates
are in um from the southwest corner of the core.

5.1 Core and die
----------------

The main sizes are listed below.

============================= ============= ===================================================
Quantity                      Value         Basis
============================= ============= ===================================================
Standard-cell area            0.740 mm2     synthesis of the frozen RTL, four lanes
Macro area                    5.180 mm2     ten 2048x64 and one 1024x64 macro (LEF sizes)
Core side                     3,386.88 um   52% utilization, rounded up to 30.24 um
Utilization                   51.6%         after the rounding, at synthesis
Keep-out side                 677.28 um     one fifth of the core side
Core to die edge              362.88 um     section 8.4
Die side                      4,112.64 um   core side plus 2 x 362.88 um (16.914 mm2)
============================= ============= ===================================================

5.2 Macro rows
--------------

The macro pins are all on one long edge (the south edge in R0), so each row
faces its channel. The macros of one column share an x position, so that
S_k and C_k face each other across the spine. Neighbouring macros in a row
are 10.08 um apart, the centre gap is 120 um in every row, and the rest of
the core width is split into equal margins at the west and east ends
(54.4 um each), which carry the pad wires past the macros.
Row A stands on the south core edge, and rows B and C stand back to back,
3.78 um apart.

====== ========================= ============ ================= ================= ====================
Row    Macros, west to east      Orientation  y (um)            Pin edge          Column x (um)
====== ========================= ============ ================= ================= ====================
A      S0, S1, gap, S2, S3       MX           0 to 626.7        north             54.4, 849.0,
                                                                                  1,753.4, 2,548.0
B      C0, C1, gap, C2, C3       R0           1,545.2 to        south             as row A
                                              2,171.9
C      CAP_L1, CAP_L5, gap,      MX           2,175.7 to        north             first three columns
       twiddle, open slot                     2,802.4
====== ========================= ============ ================= ================= ====================

The twiddle macro (336.46 um high) is placed back to back with C2, from
y = 2,175.7 to 2,512.2, and the space above it belongs to the top channel.
Macro positions are snapped down to the 0.48 um site and the 0.42 um track
grid, so that no macro reaches past the core edge.

5.3 Channels and regions
------------------------

The regions between the macros are these.

================= ========================== ======================== ====================================================
Region            x (um)                     y (um)                   Contents
================= ========================== ======================== ====================================================
Spine             0 to 3,386.9               626.7 to 1,545.2         FFT engine at the centre, product and peak search
                                                                      beside S0 and S1, ECO area, load, code generator
Trunk gap         1,633.4 to 1,753.4         0 to 626.7               clock and reset trunk from the south pads
B and C gap       1,633.4 to 1,753.4         1,545.2 to 2,802.4       L5 capture words to the load unit, twiddle words
                                                                      to the engine, both pipelined
East area         2,528.0 to 3,386.9         2,191.9 to 2,709.6       SPI target, registers, job controller
Top channel       0 to 2,709.6               2,802.4 to 3,386.9       lanes and broadcast, placed without fences
                                                                      (below)
Keep-out          2,709.6 to 3,386.9         2,709.6 to 3,386.9       no cells and no signal wires, power straps only
ECO area          889.4 to 1,389.4           1,020.6 to 1,220.6       empty, blocked for placement until the ECO
================= ========================== ======================== ====================================================

Cells are kept 20 um from every macro edge. The flow builds no lane fences
(``lane_fences`` is 0 in ``flow/settings.tcl``): global placement places
the lanes' cells by their connections, with no region of their own, as it
does every other unit. On run T57's placement 90% of each lane's
registers lie between x = 1,370 and 2,525 um, the four lanes over one
another, and the broadcast registers between x = 865 and 1,338 um, mostly
in the top channel; 5% of lane 2's registers lie below y = 2,170 um. The ECO area is 500 um wide and
200 um high. It is set after global placement, 20 um west of the
westernmost peak-search cell and centred on the peak search's height in the
spine, which puts it 394 um above the S pins, clear of the band within
100 um of the DOUT pins where the read registers sit.
Signals do not cross macros, except on Metal5 where no other route exists.

5.4 Pad ring
------------

Each side holds 14 pad cells between two ``sg13g2_Corner`` cells. Inputs
use ``sg13g2_IOPadIn``, outputs ``sg13g2_IOPadOut16mA``, and supplies
``sg13g2_IOPadVdd``, ``sg13g2_IOPadVss``, ``sg13g2_IOPadIOVdd`` and
``sg13g2_IOPadIOVss``. A 70 um bond pad sits on the outer edge of every pad
cell. No signal pad faces the keep-out in the northeast corner: the north
side ends with three supply pads. The order of each side is listed below,
with west and east counted from south to north and north and south from
west to east, as ``flow/settings.tcl`` sets it. The position of every pad
and bond pad in the routed database, with its package pin, is in
``pinout.rst``, which ``make pinout`` generates.

==== ================ ================ ================ ================
Pos  West             North            East             South
==== ================ ================ ================ ================
1    IOVSS            IOVSS            IOVSS            IOVDD
2    ``fe_lock``      ``scan_out[0]``  ``fe_en``        VDD
3    ``fe_data[0]``   ``scan_out[1]``  ``host_irq``     VSS
4    ``fe_data[1]``   ``scan_out[2]``  VDD              IOVSS
5    ``fe_data[2]``   ``scan_out[3]``  VSS              VDD
6    ``fe_data[3]``   ``scan_mode``    IOVDD            VSS
7    VSS              ``scan_en``      ``spi_miso``     ``core_clk``
8    VDD              ``scan_in[0]``   ``spi_mosi``     ``rst_n``
9    ``fe_clk``       ``scan_in[1]``   ``spi_cs_n``     VSS
10   ``fe_data[4]``   ``scan_in[2]``   ``spi_sck``      VDD
11   ``fe_data[5]``   ``scan_in[3]``   VDD              IOVDD
12   ``fe_data[6]``   VDD              VSS              VSS
13   ``fe_data[7]``   VSS              IOVSS            VDD
14   IOVDD            IOVDD            IOVDD            IOVSS
==== ================ ================ ================ ================

The eight VDD and VSS pairs sit four on the south side, where the signal
banks write in the load phase, two on the east side, one in the middle of
the west side and one at the east end of the north side. ``core_clk`` and
``rst_n`` sit side by side in the middle of the south side, below the
trunk of the core clock tree. ``fe_clk`` enters in the middle of the west
side, between the two halves of the front-end data pads, so that the
sample registers placed at the data pads sit on short branches of their
tree. The four SPI pads sit together on the east side beside the block of
SPI registers.

6. Power
========

6.1 Grid
--------

The core supply pads feed a ring around the core, and a mesh on the two
top metals covers it. The grid is listed below with first values, which
the IR drop run confirms.

================ ============ ============ ============ ================ ===============================================
Element          Layer        Direction    Width        Pitch per net    Connection
================ ============ ============ ============ ================ ===============================================
Core ring        TopMetal1,   around the   5 um per     VDD and VSS      4.5 um from the core, joined to every core
                 TopMetal2    core         net          2 um apart       supply pad
Mesh             TopMetal1    vertical     2.2 um       75.6 um          over channels, macros and the keep-out
Mesh             TopMetal2    horizontal   2.2 um       75.6 um          TopVia2 to TopMetal1 at every crossing
SRAM straps      Metal5       horizontal   2 um         25 um            Via4 to the Metal4 pins (VDD!, VDDARRAY!,
                                                                         VSS!), TopVia1 to the TopMetal1 mesh
Rails            Metal1       horizontal   0.44 um      every row        stacked vias to TopMetal1 at each strap
================ ============ ============ ============ ================ ===============================================

The macros block Metal1 to Metal4, so their supply reaches them only
through the Metal5 straps. The VDD! pins of a 2048x64 macro occupy only
the 38.8 um band next to its pin edge, and the VDDARRAY! pins the rest.
Because the strap pitch (25 um) is below the band's height, at least one
VDD strap crosses the VDD! band of every macro. The 10.5 um between
neighbouring Metal5 straps over a macro are left for the signal crossings
that have no other route.

6.2 Load-phase peak
-------------------

The highest current flows in the load phase of a ``CELL`` job, when the
four signal banks are written and CAP_L5 is read in every cycle. The
energies below are the macro's Liberty internal power per access. The
load phase lasts 2,048 of the 239,616 cycles of a cell, so the average hides
it.

================================== ============== ============= ==============
Quantity                           Typical        Fast          Slow
                                   1.20 V 25 C    1.32 V -55 C  1.08 V 125 C
================================== ============== ============= ==============
Write energy (pJ)                  155.4          185.2         121.3
Read energy (pJ)                   122.4          154.9         92.3
Load phase, 4 W + 1 R (pJ/cycle)   743.9          895.6         577.3
Load phase at 85 MHz (mW)          63.2           76.1          49.1
Transform, 1 W + 1 R (pJ/cycle)    277.8          340.1         213.5
Transform at 85 MHz (mW)           23.6           28.9          18.1
================================== ============== ============= ==============

The logic, clock tree and leakage add about 47 mW (estimate), so the
load-phase peak of the chip is about 110 mW typical (estimate, replaced by
the power of the workload run). The signal banks alone draw 621 pJ per
cycle in the load phase, against 278 pJ for a transform.

6.3 IR drop and electromigration
--------------------------------

Static IR drop must stay within 3% on VDD and within 3% on VSS, with
current entering at the supply pads only. The chip is one flat level, so
the whole 3% (36 mV at 1.2 V) belongs to it. Power, IR drop and
electromigration are analysed with the activity of a window of the
workload run that holds only load-phase cycles, so that the peak and not
the average is signed off.

A first estimate treats the mesh as a square sheet fed along its edges.
TopMetal1 straps of 2.2 um per 75.6 um give 0.72 ohm per square for one
net, and TopMetal2 0.50 ohm, about 0.60 ohm combined. The centre of a
uniformly loaded square drops 0.074 x I x R, which at 92 mA (110 mW at
1.2 V) is 4.1 mV. A 500 um stretch of the 5 um ring between a pad and the
straps it feeds has 1.45 ohm on TopMetal2, so half a pad's 11.5 mA drops
about 8 mV along it. Both figures are estimates, and together they leave
more than half of the 36 mV for the pads, vias and rails.

Every grid segment and via must stay within the DC current densities of
the technology LEF. The tightest elements are the connections of one SRAM,
which draws 11.9 mA on writes at the fast corner (185.2 pJ at 85 MHz and
1.32 V). Each net is sized for the whole current.

============= ======================== ======================= =================================
Element       DC limit (tech LEF)      Current                 Provided
============= ======================== ======================= =================================
Metal5 strap  2 mA per um              11.9 mA per macro       about 25 straps of 2 um per net
Via4          0.4 mA per cut           11.9 mA per macro       30 cuts per net needed
TopVia1       1.4 mA per cut           11.9 mA per macro       9 cuts per net needed
Ring          15 mA per um (TopMetal1) 11.5 mA from one pad    5 um, 75 mA
Mesh strap    15 mA per um (TopMetal1) a share of 92 mA        2.2 um, 33 mA each, 45 per net
============= ======================== ======================= =================================

7. Timing conventions
=====================

Every clock carries 0.35 ns setup and 0.05 ns hold uncertainty, and 5%
early and late derates on cells and nets. Setup and hold are checked at
the slow corner (1.08 V, 125 C) and at the fast corner, with extracted
parasitics.
Pad ports are budgeted against the clock pin. The port delays are these.

========================== ====== ============================ ================================================
Port                       Mode   Reference                    Delay
========================== ====== ============================ ================================================
``fe_data[7:0]``           func   ``fe_clk`` rising            input 2 ns min, 27 ns max, captured rising
``spi_mosi``               func   ``spi_sck`` falling          input 2 ns min, 22 ns max, captured rising
``spi_cs_n``               func   ``spi_sck`` falling          input 2 ns min, 22 ns max, recovery at the next
                                                               falling edge, two periods to ``spi_miso``
``spi_miso``               func   ``spi_sck`` rising           output 0 ns min, 3 ns max, launched falling
every other port           shift  ``core_clk`` (40 ns)         input and output 40% of the period
every output               both                                10 pF
========================== ====== ============================ ================================================

``rst_n``, ``fe_lock``, ``fe_en`` and ``host_irq`` are asynchronous and
bounded by a maximum delay of one ``core_clk`` period with the hold check
removed, as are the crossings of section 4.2. In shift mode only
``scan_mode`` is fixed (section 4.4). Every output pad's ``pad`` pin drives
10 pF, above its Liberty ``max_capacitance`` (2.1 pF at the slow corner) but
inside its delay tables (15 pF), and is listed as a macro pin held to the
table range. No port and no crossing is left unconstrained.

8. Derived sizes and margins
============================

8.1 Core side
-------------

The macro sizes come from the kit LEFs: the 2048x64 macro is 784.48 um by
626.7 um (0.49163 mm2) and the 1024x64 macro 784.48 um by 336.46 um
(0.26395 mm2). Ten of the first and one of the second give 5.180 mm2. At
52% utilization the core side is

   s = sqrt((A_cells + 5.180 mm2) / 0.52)

which the floorplan rounds up to a whole multiple of 30.24 um (63 sites of
0.48 um and 8 rows of 3.78 um), so that rows and tracks start at the core
corner and utilization ends between 51% and 52%. The core side, the
height left for the two channels (section 8.3) and the die side at other
cell areas are these.

=============== ============== ============== ============== ==============
Cell area       s at 52%       Core side      Channel total  Die side
=============== ============== ============== ============== ==============
0.50 mm2        3,305.1 um     3,326.40 um    1,442.5 um     4,052.16 um
0.60 mm2        3,334.1 um     3,356.64 um    1,472.8 um     4,082.40 um
0.70 mm2        3,362.8 um     3,386.88 um    1,503.0 um     4,112.64 um
0.80 mm2        3,391.2 um     3,417.12 um    1,533.2 um     4,142.88 um
0.90 mm2        3,419.5 um     3,447.36 um    1,563.5 um     4,173.12 um
1.00 mm2        3,447.5 um     3,477.60 um    1,593.7 um     4,203.36 um
=============== ============== ============== ============== ==============

The plan started from an estimate of 0.70 mm2 for about 33,000 cells with
eight lanes. Trial syntheses of the whole chip (Yosys on the slow-corner
Liberty, with a delay target of one core period, no placement) give the
figures below, from which the sizes of sections 5 and 8 are derived. The
runs are those of the run table. They are trial figures, and the final
values are set at RTL freeze.

============================== ============== ============== ==============
Figure                         8 lanes (T3)   4 lanes (T4)   4 lanes (T6)
============================== ============== ============== ==============
ABC script                     flow's own     flow's own     Yosys's
Standard cells                 63,071         49,185         42,181
of which flip-flops            8,061          6,967          6,968
Standard-cell area             0.909 mm2      0.734 mm2      0.727 mm2
s at 52%                       3,422.1 um     3,372.6 um     3,370.3 um
Core side                      3,447.36 um    3,386.88 um    3,386.88 um
Utilization at synthesis       51.2%          51.6%          51.5%
Die side                       4,173.12 um    4,112.64 um    4,112.64 um
============================== ============== ============== ==============

With the flow's first ABC script each lane added about 3,470 cells to a
base of about 35,300 (T3 against T4). The planned 33,000 cells are
therefore missed at every lane count that the requirements accept, and the
chip is built with ``LANES`` = 4, the count that comes nearest. The flow
now maps with Yosys's own delay-targeted ABC script, which gives 14% fewer
cells for 1% less area (T6), still 28% above the 33,000. With four lanes
the core side is the same 3,386.88 um that the first estimate gave. The
trial placement of T6, after scan replacement, repair buffers and tie
cells, holds 52,542 cells and 0.909 mm2, 53.1% utilization.

The cells of each unit at ``LANES`` = 4 are given in the table below,
from a synthesis of the frozen RTL that keeps the units apart
(``make cell-audit``, run T17). The spectrum unit and the lanes take
30,400 of the 42,221 cells, and the register file, whose result and job
registers hold 2,116 flip-flops, another 6,500. The estimate of 33,000
cells came before the unit RTL, so the planned size of the chip is now the
42,361 cells that the flat synthesis of the frozen RTL gives. The flat
netlist holds 140 more cells but 60 fewer flip-flops than the sum of the
units, because synthesis merges equal registers across the unit boundaries
and maps the logic around them differently.

======================= ========== =========== =========== ========
Unit                    Flip-flops Logic cells Total cells Area um2
======================= ========== =========== =========== ========
u_spectrum                   1,833      13,604      15,437  231,352
u_lanes                      1,723      13,259      14,982  228,651
u_regs                       2,116       4,366       6,482  167,168
u_load                         662       2,413       3,075   63,601
u_capture                      328         107         435   17,099
u_codegen                      105         525         630   11,374
u_capture_banks                130          55         185    6,842
u_spi                           98         134         232    6,833
u_jobs                          86         202         288    6,345
u_spi_receiver                  79         146         225    5,503
u_capture_control               66          89         155    4,131
u_broadcast                     20          58          78    1,506
u_core_reset_sync                2           2           4      125
u_fe_reset_sync                  2           2           4      125
u_core_reset_bypass              0           1           1       20
u_fe_clock_mux                   0           1           1       20
u_spi_clock_mux                  0           1           1       20
g_scan_tail[0].u_tail            0           1           1        9
g_scan_tail[1].u_tail            0           1           1        9
g_scan_tail[2].u_tail            0           1           1        9
g_scan_tail[3].u_tail            0           1           1        9
core, outside the units          0           2           2       16
Total                        7,250      34,971      42,221  750,768
======================= ========== =========== =========== ========

The cells take about 6% of the core and about 15% of the channel area
outside the keep-out, so the channels are sparse and the macro edges, not
the cell area, set the routing.

The RTL is frozen with the netlist that the flow synthesizes from it
(``LANES`` = 4), which sets the core and die below. The figures are those
of the synthesis stage of the routed pass (run T14 and its route).

================================ ==================== =================================
Quantity                         Value                Derivation
================================ ==================== =================================
Standard cells at synthesis      42,361               of which 7,190 flip-flops
Standard-cell area               739,573 um2          Yosys on the slow-corner Liberty
Macro area                       5,180,282 um2        ten 2048x64 and one 1024x64 macro
s at 52%                         3,374.1 um           sqrt((A_cells + A_macros) / 0.52)
Core side                        3,386.88 um          112 x 30.24 um
Core area                        11.471 mm2           3,386.88 um square
Utilization at synthesis         51.6%                (A_cells + A_macros) / core area
Spine channel                    918.54 um            section 8.3
Top channel                      584.46 um            section 8.3
Die side                         4,112.64 um          core side + 2 x 362.88 um (8.4)
Die area                         16.914 mm2           4,112.64 um square
================================ ==================== =================================

Commits 1823c32 and c5c2507 changed the RTL after freeze, for sign-off's
``rtl`` check, without changing its function: synthesis then gives 42,217
cells with 7,163 flip-flops and 736,976 um2, 51.6% of the same core, and
the core and die above are kept.

8.2 Rows and gaps
-----------------

Rows A and B hold four 2048x64 macros each: 4 x 784.48 = 3,137.92 um, plus
two spaces of 10.08 um between neighbours and the 120 um centre gap, which
is 3,278.08 um. The centre gap is wider than the 100 um that the clock
trunk needs so that it lines up with the 120 um B and C gap. Against the
core side of 3,386.88 um this leaves 108.8 um, a margin of 54.4 um at each
end. A row fits only while s is at least 3,278.08 um, which 52%
utilization gives from 0.408 mm2 of cells. Below that the core must be
widened and utilization falls under 52%.

Row C ends with the twiddle macro at x = 2,537.9 um. The keep-out starts at
0.8 s = 2,709.6 um, 172 um further east. Its south edge (2,709.6 um) lies
70 um below the top of row C, beside the open slot over C3, and 560 um
above C3, so it touches no macro.

8.3 Channel heights
-------------------

The three macro rows take 3 x 626.7 = 1,880.1 um, and rows B and C stand
3.78 um apart, so the two channels share s - 1,883.88 um, which is
1,503.0 um at s = 3,386.88 um. Each channel loses 20 um of halo at each
macro edge, which leaves it for pin access and routing. The first split
gave the spine 45% (676.6 um). The split now follows the synthesized area
of each channel's units at a placement density of 62%, with the 0.1 mm2
ECO area counted in the spine, and is rounded to whole rows. After flat
synthesis only the flip-flops keep their unit's name, so the areas are
taken from them. The frozen netlist gives the spine 61.2% (918.54 um) and
the top channel 584.46 um, which section 5 uses, so 878.5 um and 544.5 um
remain for cells between the halos. The trial syntheses gave 895.86 um and
607.14 um with four lanes and 790.0 um and 773.5 um with eight. Because
the channels take whatever the core side leaves, the stack fits at every
cell area: even with no cells at all (s = 3,175.20 um after rounding),
1,291.3 um remain.

Fixed channel heights do not. With the earlier heights of 650 um and
800 um, the stack needs s = 1,880.1 + 1,450 = 3,330.1 um, which 52% gives
only from 0.587 mm2 of cells (0.599 mm2 with the 3.78 um between rows B and
C). This is why the channel heights are derived from the core side at
freeze.

8.4 Pad ring and die
--------------------

The distance from the core to the die edge is made up as follows.

================================================ ==========
Item                                             Width (um)
================================================ ==========
Seal ring and its spacing                        70
Bond pad on the outer edge of the pad cell       70
Pad cell (``sg13g2_io``, 80 um by 180 um)        180
Core ring (4.5 + 5 + 2 + 5 um) and clearance     40
Sum                                              360
Rounded up to 12 x 30.24 um                      362.88
================================================ ==========

Along a side the pad cells run from -42.88 um to s + 42.88 um in core
coordinates, 3,472.64 um at s = 3,386.88 um, for 14 pads of 80 um
(1,120 um in all), so a uniform pitch is 3,472.64 / 14 = 248.05 um. The die
is core-limited, since 14 pads with 180 um corners would need only
1,480 um. The die side is s + 725.76 = 4,112.64 um.

On the north side the twelve pads west of the keep-out share the span from
-42.88 um to 0.8 s - 20 = 2,689.6 um, a pitch of 227.7 um, which puts the
last signal pad's edge at 2,615.7 um. The two supply pads east of it share
the remaining 740.2 um at 370.1 um. On the south side the two signal pads
are centred at 1,648.4 um and 1,738.4 um, on the trunk gap, and the six
supply pads on each side of them share 1,651.3 um at 275.2 um. At a
uniform pitch slots 7 and 8 would end 24 um short of the gap on each side.

8.5 FFT turnaround
------------------

The turnaround is counted from the SRAM clock edge that reads a word to the
edge that writes its result. The requirement allows 8 edges and the plan
uses exactly 7. In 13 of the 14 stages the two points of a word belong to
two butterflies, so a word pair (A, B) is read on one edge from two banks
and gives two butterflies on successive cycles.

===== ==============================================================
Edge  Register
===== ==============================================================
0     SRAM read of A and B
1     read registers at the banks
2     engine input registers
3, 4  two multiply stages of the first butterfly
5     add, subtract and scaling of the first butterfly
6     the same for the second butterfly, A' and B' launch from here
7     SRAM write of A' and B'
===== ==============================================================

An 8-edge turnaround does not work, for two reasons. The second butterfly
finishes one edge after the first, so a separate write-data register would
put the write on edge 8, with no spare at all. And one word pair is read on
every second edge, so with an even turnaround each write would land on an
edge on which the next word pairs are read, and a bank would see a read and
a write on one edge. With 7 edges reads fall on even edges and writes on odd
edges, so the single-port banks never see two accesses on one edge,
provided partner words lie in different banks. No register may be added
inside this loop. The address map and butterfly order must also ensure that
no read of stage k+1 reaches a word whose stage-k write is still in
flight, and the block exponent must be decided before the first scaled
output that depends on it. The model checks all three rules for every stage
in both directions, and immediate assertions in the RTL check them in every
simulation (section 2.1.3).

8.6 Cycle budgets
-----------------

A ``CELL`` job has 2,048 + 114,688 + 8,192 + 114,688 = 239,616 cycles of
work. The fill of the units and the hand-over between phases add the
cycles listed below, so ``CELL_CYCLES`` reads 239,659, which is 2,341
cycles (1.0%) under the limit of 242,000.

=============================================== ==========
Item                                            Cycles
=============================================== ==========
Load fill, ``load_done`` in cycle 2,056         8
Forward transform, turnaround and tail          11
Product step, write-back of the last word       9
Inverse transform, turnaround and peak search   11
Registered start pulses of the job controller   4
Total over the 239,616 of work                  43
=============================================== ==========

A ``REFINE`` round reads 32,736 samples of each band at 4 per cycle, 8,184
cycles, against the limit of 8,200 for ``ROUND_CYCLES``, which leaves 16
cycles of fill. The job controller's start pulse takes one of them and the
first capture-bank read two, so 13 remain for the broadcast pipeline along
the top channel, the lane pipeline, the magnitude, the score and the
best-lane selection (sections 2.2.4 and 2.4.8). The lanes use 10 to 12 of
them, depending on ``LANES`` (section 2.3.2), so ``ROUND_CYCLES`` reads
8,197 to 8,199, and 8,197 with four lanes. This is the tightest budget of
the chip, with a single cycle to spare at twelve lanes.

8.7 SRAM read path
------------------

The 2048x64 macro reads in 9.05 ns at the slow corner (Liberty clock to
DOUT at a clock slew of 0.11 ns and 10 fF). Its read data goes straight into
a scan flip-flop within 100 um of the pins, and the clock pin of the macro
is tapped 0.3 ns to 0.8 ns before the read register's clock. The budget of
that path is this.

==================================================== ================
Item                                                 ns
==================================================== ================
Period                                               11.764
Setup uncertainty                                    -0.350
SRAM read, clock to DOUT, slow corner                -9.050
5% late derate on the read                           -0.453
Read register setup (``sg13g2_sdfrbpq_1``, slow)     -0.350
Wire of at most 100 um                               -0.020
5% derates on 1.0 ns of clock branch on each side    -0.100
Slack with no early tap                              1.441
Early tap of 0.3 to 0.8 ns, and the derate it saves  +0.315 to +0.840
Slack with the early tap                             1.76 to 2.28
==================================================== ================

The early tap costs the same time on the paths into the macro. ``A_ADDR``
and ``A_DIN`` have negative setup times, and ``A_MEN`` and ``A_WEN`` need at
most 0.97 ns, so a bank-port input has 11.764 - 0.35 - 0.8 - 0.97 = 9.6 ns
for the launch register and up to 1.7 mm of wire, which one full cycle of
the turnaround covers.

8.8 SPI read turnaround
-----------------------

A read request leaves the SPI domain on the falling edge that ends period
8, and its data is taken into the shift register on the rising edge of
period 16, 7.5 SCK periods (375 ns at 20 MHz) later. The worst case of the
chain between them is listed below.

=============================================================== ===========
Step                                                            ns after
                                                                the edge
=============================================================== ===========
Request toggle reaches the core (bounded by one core period)    11.8
First synchronizer stage, at the next core edge                 23.5
Second synchronizer stage                                       35.3
Access register in the register file                            47.1
First read stage                                                58.8
Second read stage                                               70.6
Read data register in the receiver                              82.4
Read data reaches the SPI shift register (one core period)      94.1
=============================================================== ===========

The data is stable 94 ns (1.9 SCK periods) after the request, which leaves
281 ns (5.6 periods) before the rising edge of period 16, so the read data
register can be taken without a synchronizer. Bit 31 then leaves on the
falling edge that ends period 16.

8.9 L5 lag spacing
------------------

The L5 code runs at 10.23 Mcps. Where the true delay lies halfway between
two lags, the nearest lag is half a lag away, and the ideal correlation
triangle leaves one minus the offset in chips of the amplitude.

================ ============== =============== ============ ============
Sample rate      Chips per lag  Halfway offset  Amplitude    Loss
================ ============== =============== ============ ============
8.192 Msps       1.249          0.624 chips     0.376        8.51 dB
16.384 Msps      0.624          0.312 chips     0.688        3.25 dB
================ ============== =============== ============ ============

The loss is -20 log10(amplitude). At 8.192 Msps the worst delay loses
8.5 dB. At 45 dB-Hz a 2 ms sum then keeps 9.5 dB of its 18 dB, which is
about the level of the largest of 8,192 noise lags, so the peak can be
missed. At 16.384 Msps the worst loss is 3.25 dB. The model check of the
lag grid computes the same figures from the triangle and from the sampled
L5 pilot code of PRN 1 (8.35 dB and 3.22 dB), and fails if the design's rate
loses 3.5 dB or more.

9. ECO
======

After closure the peak search is extended by ECO to report, for each cell,
the second-highest power whose lag lies more than two samples from the
first peak, with its lag, so that the host can reject cross-correlation.
The distance is circular over one code period: lags i and j are
min(\|i - j\|, 16,384 - \|i - j\|) apart. Since the correlation covers exactly
one period, the first peak has no twin one period away, and every one of
the 16,384 lags is a candidate.

One pass is exact with six candidates. Let q be the lag of highest power
more than two samples from the first peak p. Every lag ranked above q lies
within two samples of p, and there are at most five such lags (p and two on
each side), so q is among the six highest. The candidates are ranked by power and, at equal
power, by the lower lag, the same rule as the first peak. The peak search
takes two points per cycle, lag L of the top stream and lag L + 8,192 of the
bottom stream, and merges both into one list of the six highest points of
the pass. The first of them is the peak, which the peak register already
holds, so five ranks are kept beside it. No shorter list is exact, since
the five lags around the peak can all outrank q. One list for each
stream would need six ranks in each, because the five lags lie in one
stream unless the peak is one of the two lags at an end of a stream.

The logic sits in the ECO area beside the peak search. The eight pairs of
result registers sit there too, and the register file reads them through
its read multiplexer, so the ECO adds no flip-flop to the register file.
The five ranks and the eight register pairs are clocked through clock gates
with the scan enable, as in the banks and lanes, so they need no hold
multiplexers. A synthesis before placement, which maps each changed unit
alone as the flow does, gives the ECO the figures below against the frozen
units.

================= ========= ============ ============
Unit              Cells     Flip-flops   Area
================= ========= ============ ============
Peak search       +3,788    +598         +0.0611 mm2
Register file     -29       0            +0.0013 mm2
ECO               +3,759    +598         +0.0625 mm2
================= ========= ============ ============

The flip-flops are five ranks of a 32-bit power and a 14-bit lag (230) and
eight pairs of result registers (368), and 13 clock gates are among the
cells. The ECO thus takes about 62% of the 0.1 mm2 area before placement
adds its buffers. The results take two more words per cell in the unused
addresses 0x50 to 0x5F, given in the interface specification when the ECO
is made. The ECO keeps the die, the pads, the macro placement
and the keep-out, meets the same limits, and moves fewer than 3% of the
placed standard cells, about 1,580 of the 52,542 cells of the trial
placement with four lanes. The frozen design's RTL and
scripts stay as they are. The ECO is a script on the frozen database, with
the RTL change as a patch, and has its own sign-off configuration
(``signoff/antthrush_eco.toml``).
