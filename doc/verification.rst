.. ===========================================================================
.. verification.rst : testbench, model checks and unit test
.. ===========================================================================

===============================
Antthrush-ACE verification plan
===============================

The chip is verified by a self-checking top-level testbench that drives
``antthrush`` through its pins alone and judges it by what the host and the
front end see. The testbench was written from the interface specification,
and its expected results come from the reference model
(``model/antthrush_model/chip.py``), which composes the unit models into
job lists. The reference model checks itself against the standards and
against the rules of the design plan, the spectrum unit has a unit test of
its own, and the RTL checks the hazards of the FFT schedule with immediate
assertions that every simulation evaluates. The findings named below are
those of the design review.

1. Top-level testbench
======================

1.1 Structure
-------------

The testbench is made of the modules below.

=============================== ===========================================================
Module                          Content
=============================== ===========================================================
``antthrush_tb``                clocks, chip reset, register checks, job list follower, runs
``antthrush_tb_spi_host``       SPI mode 0 host at 20 MHz, status byte and ``spi_miso`` checks
``antthrush_tb_front_end``      ``fe_clk``, ``fe_data`` from the sample stream, ``fe_lock``,
                                the sample counter as the specification defines it
=============================== ===========================================================

``core_clk`` runs at the period given by ``+period_ns`` (11.764 ns),
``fe_clk`` at 61.095 ns and ``spi_sck`` at 50 ns while a frame runs. The
host launches ``spi_mosi`` and ``spi_cs_n`` 2 ns or 22 ns after the falling
edge of ``spi_sck``, so ``spi_cs_n`` falls 23 ns or 3 ns before the first
rising edge. In every other pair of frames it falls one period earlier,
73 ns or 53 ns ahead, which makes the first status bit valid at the first
rising edge. ``spi_cs_n`` rises after the falling edge that ends the last
period, by the launch delay unless a test sets 2 ns or 22 ns, and stays
high for 50 ns between frames. Tests fix any of these where they need one
case. A write counts as handed over at the falling edge that ends period
40, and a read at the falling edge that ends period 8. ``fe_data`` changes
27 ns after the rising edge of ``fe_clk``, or 2 ns in ``reset_sample``.
Every run ends with ``BENCH PASS`` or ``BENCH FAIL`` and has its own
watchdog.

The checks below act on every frame or at all times, in every run.

* Bits 6 to 3 of the status byte read 0100, and bits 2 to 0 match what the
  test expects at that point (``BUSY``, ``REFUSED``, ``IN_RESET``).
* Bit 7 of the status byte reads 1 in the frames whose ``spi_cs_n`` falls
  53 ns or more ahead of the first rising edge. The timing constraints give
  the path from ``spi_cs_n`` falling to ``spi_miso`` two ``spi_sck``
  periods, and these frames check that exception. With the usual lead the
  bit is not valid and is not judged.
* ``spi_miso`` changes only within 22 ns of a falling edge of ``spi_sck``
  or at an edge of ``spi_cs_n``, is low in the 8 dummy periods and after
  the last data bit, and is low whenever ``spi_cs_n`` is high.
* ``scan_out`` is 0 while ``scan_mode`` is 0.
* ``fe_en`` and ``host_irq`` are sampled two ``core_clk`` cycles after the
  falling edge that ends the dummy periods of every read, when the core has
  taken the read. ``fe_en`` must then equal the ``FE_EN`` bit of every
  ``CTRL`` read. ``host_irq`` must be high after every ``IRQ_STATUS`` read
  with a bit that ``IRQ_ENABLE`` enables, and low after one without, when
  the status byte of that frame shows ``BUSY`` clear.
* Tests also judge ``host_irq`` and ``fe_en`` 200 ns after the access that
  changes them.

In simulation an asynchronous reset or set acts only on an edge, so
``rst_n`` starts high and falls 5 ns later, and ``spi_cs_n`` rises 1 ns
after time 0.

1.2 Vectors
-----------

``tests/cases/generate.py`` writes the vector files from the reference
model, and each file says that it is generated. ``make cases`` runs it in
about 20 s. The stream holds three synthetic satellites in one capture,
each with an L5 pilot code and an L1 C/A code made from the generator
polynomials of IS-GPS-705 and IS-GPS-200, plus noise, quantized to the
2-bit format of the interface specification, section 1.1. The satellites
of the workload are listed below.

========= ======= =========== ==================== ===============================================
Satellite Lag     Doppler     Secondary signs      Case
========= ======= =========== ==================== ===============================================
A         16,370  +1,830 Hz   -1, +1, -1           lag near 16,383, sign change inside the
                                                   capture, ``ROTATE``, ``FOLD`` = 0, L1 data bit
                                                   inverted, first refinement round, best lane 5
B         4,321   -2,745 Hz   +1, +1, +1           second refinement round, lanes 12 chips after
                                                   their reference chips, best lane 2
C         9,876.5 +640 Hz     +1, +1, -1           delay halfway between two lags, ``FOLD`` = 1
========= ======= =========== ==================== ===============================================

The lag is that of a capture starting at stream sample 0. The capture
starts at a word boundary after the core enables it, which the interface
specification does not tie to a sample count, so the generator prepares
expected values for every start from 0 to 63 samples after the ``START``
request. The testbench reads ``CAPTURE_TIME``, fails if the capture
started outside that window, and takes the values of that start. These
include the lane registers of the rounds, because the lanes count code
phase from the first captured sample. A third round uses lane registers
away from any satellite (code rates 1.3% and 12% off the nominal ones, so
that the code fractions sweep, code offsets of 13 to 15 chips, and an L5
reference chip before the XA restart), whose scores the model gives as
well. Before it writes the files, the generator checks that the model
finds A and C at their true lags (the nearer lag, or either of the two for
C) and that the best lane of each round is the one set to the true
ionospheric delay.

Satellite A's ``CODE`` entry sets ``ROTATE``, and its cell lowers the
Doppler by 500 Hz and inverts the fold sign (``FOLD`` = 0 with d0 = d2 and
d0 different from d1), as the interface specification, section 5.2, gives.
Satellite C changes sign between its second and third periods, where the
specification lets the host take s = 0. The workload takes s = d1 d2
(``FOLD`` = 1) instead, which keeps the part of the period after the sign
change and runs the subtracting fold. Every generator state that the
vectors hold (``L1_STATE``, ``L5_STATE``, ``L5_XB_INIT`` and the ``CODE``
operand) is packed with stage 1 in the most significant bit, and the
generator checks that the XB start state of the L5 pilot code of PRN 1
packs to 0x12CC.

The vector files are listed below.

========================= ==========================================================
File                      Content
========================= ==========================================================
``registers.hex``         every address with its class, reset value and read-back mask
``twiddle.hex``           ``TWIDDLE_DATA`` words of W^1 to W^2048
``workload_stream.hex``   32,832 ``fe_data`` samples, eight to a word
``workload_host.hex``     job list of the workload
``workload_expect.hex``   for each capture start, the lane registers, the expected
                          results and ``CODE_EXPONENT`` after each ``CODE`` entry
``workload_scenario.hex`` sizes of the files above
========================= ==========================================================

``make check-cases`` regenerates the files into the build folder and fails
unless every committed file is equal to the generator's output. Its last
run passed in 27 s.

1.3 Runs
--------

The runs are listed below with the findings that they cover. ``make
bench`` runs all eight in the sign-off build (Verilator, ``-O1``) with
``LANES`` = 4. The simulated and run times are those of the last run, on a
shared machine with three threads, where the eight runs took 34.5 s and the
bench step 89 s with the build. The simulated times are fixed, but the run
times follow the load of the machine, and the same eight runs have also
taken 39.8 s.

================ ====================================================================== ========== ========= =========
Run              Checks                                                                 Findings   Simulated Run time
================ ====================================================================== ========== ========= =========
``workload``     twiddle table loaded in the shortest frames, ``spi_cs_n`` rising 2 ns  R1, R2,    15.35 ms  25.0 s
                 after the falling edge that ends the last bit, and kept through a      R3, R4,
                 soft reset, ``TWIDDLE_INDEX`` wrap, a list of ``CAPTURE``, two         R5, R10,
                 ``CODE`` and two ``CELL`` entries polled back to back with each        R13, R14,
                 result checked as ``JOB_INDEX`` passes its entry, ``CODE_EXPONENT``    R15, R17,
                 held while later jobs run, ``CELL_CYCLES`` against the host's own      R18, R19
                 measurement and 242,000, three ``REFINE`` rounds of all lanes,
                 ``LIST_DONE`` and ``host_irq``, ``CAPTURED`` still set after the
                 rounds and after a write of ones. Prints ``FIGURE cell_cycles``,
                 ``FIGURE hypothesis_cycles`` and a window inside the first load
                 phase (``FIGURE load_from_ns``, ``FIGURE load_to_ns``).
``registers``    reset value of every address, read-back of every RW bit with a         R8         1.24 ms   1.9 s
                 pattern and its complement, writes to other bits ignored,
                 back-to-back reads across classes, ``TWIDDLE_INDEX`` increment and
                 wrap, empty list, ``IRQ_STATUS`` W1C and ``host_irq`` against
                 ``IRQ_ENABLE``, ``fe_en``, ``SOFT_RESET`` reading 0,
                 ``COMMAND`` and ``TWIDDLE_DATA`` reading 0 after writes
``jobs``         while a list of four rounds runs, ``START_REFUSED``,                   --         0.63 ms   1.0 s
                 ``WRITE_REFUSED`` for ``JOB``, lane registers and ``TWIDDLE_DATA``,
                 ``ERROR`` only on a rising flag, and writes to ``CTRL``,
                 ``STATUS``, ``IRQ_STATUS``, ``IRQ_ENABLE`` and
                 ``TWIDDLE_INDEX`` taken. ``END`` with an operand,
                 ``ROUND_CYCLES``, opcode 5 at entry 1, opcode 15 and ``FOLD`` = 3
                 at entry 0, each giving ``JOB_ERROR`` at that entry, ``BUSY``
                 clear, ``LIST_DONE`` and ``ERROR``.
``reset_core``   soft reset while a list runs, a refused read returning 0,              R7         0.64 ms   1.2 s
                 ``IN_RESET`` and ``REFUSED`` in the status byte, every register back
                 at its reset value, ``fe_en`` low. A probe write handed over 250 to
                 261.5 core cycles after each of 24 soft resets, after odd and even
                 transfer counts, either carried out or refused and flagged, never
                 taken before 256 cycles and never refused after an accepted one.
``reset_sample`` soft reset in mid-capture and a new capture right after it.            R7         2.53 ms   3.4 s
                 ``fe_lock`` low for four samples in mid-capture, with
                 ``LOCK_LOST``, ``ERROR``, restart and a ``CAPTURE_TIME``
                 consistent with the data, which a refinement round checks against
                 the model. ``CAPTURED`` kept through a write of ones and cleared
                 by a soft reset.
``reset_spi``    writes cut at periods 1 to 39 and writes whose ``spi_cs_n`` rises      R5, R20    0.05 ms   0.2 s
                 2 ns or 22 ns after the falling edge that ends period 39 dropped, a
                 cut ``START`` ignored, reads cut at periods 3, 8 and 30 leaving
                 nothing behind, each followed by a frame after 50 ns of
                 ``spi_cs_n`` high at the shortest setup
``reset_chip``   ``rst_n`` falling in mid-frame while a list runs, outputs low during   R6         0.40 ms   0.6 s
                 the reset, first frame 100 ns after release at the shortest setup,
                 every register back at its reset value
``spi_timing``   first frame after ``rst_n`` at the shortest setup, and the second      R5, R6,    0.88 ms   1.3 s
                 with ``spi_cs_n`` 53 ns ahead. 128 writes with ``spi_cs_n`` rising     R8, R20
                 2 ns or 22 ns after the falling edge that ends the last bit, MOSI
                 launched 2 ns or 22 ns after the falling edge and ``spi_cs_n``
                 falling with the usual or the early lead, every write read back.
                 Back-to-back reads of each register class at both launch delays
                 and during a running list, clock periods after the last bit.
================ ====================================================================== ========== ========= =========

In the last run the capture started 9 samples after the ``START`` request
in ``workload`` and 6 in ``reset_sample``. ``CELL_CYCLES`` read 239,659 in
both cells and ``ROUND_CYCLES`` 8,197, as the design plan derives. In
``reset_core`` the probes handed over up to 257.5 core cycles after the
soft reset were refused and those from 258 cycles on were accepted.

1.4 Mutants
-----------

``make mutants`` draws 30 mutants over all modules and 20 more in the
control logic, and runs the eight runs on each. The bars are 26 and 14
caught. The last run caught 28 of the 30, after one mutant had been proved
to change no output and was replaced, and 18 of the 20. With no mutant on,
every run passed. The four survivors are listed below with the reason why
no stimulus reaches them.

============================== ======= ==========================================================
Mutant                         Draw    Reason no run catches it
============================== ======= ==========================================================
``antthrush_fft_scale.sv:83``  all     Bit 1 of the stage shift is set as the final stage of a
                                       transform ends. The shift is loaded again when the next
                                       transform or product step begins, before any butterfly
                                       output uses it.
``antthrush_fft_input.sv:62``  all     The first code point register takes its input in every
                                       cycle instead of with each read. The butterfly uses it
                                       only in the cycle after a read, when both hold the same
                                       value, and the schedule is the same for every input.
``antthrush_fft_scale.sv:41``  control The output width of a transform is 0 instead of 2 when
                                       every output lies between -2 and 1. The signal and code
                                       transforms of the runs give widths of 14 and 15 bits.
                                       Only a capture whose folded points are zero but for a
                                       few would give a width of 2, and that case needs a
                                       capture and a cell of its own. The spectrum unit
                                       test's ``sparse`` case catches it (section 3).
``antthrush_spi.sv:143``       control The request address is loaded on every falling edge, so
                                       it takes the next frame's address from period 9 on,
                                       without a change of the request toggle. The core takes
                                       the address once, a few core cycles after the toggle
                                       changes, and the changed address appears 500 ns or more
                                       after that.
============================== ======= ==========================================================

The sign-off run of run T29 drew the same first three and, in place of
the last, ``antthrush_spi.sv:145`` (``write_edge`` stuck at 1 as the
condition that loads the request registers, in the logic of
``request_address``), which also survived. By reading the RTL, not by a
run: the request address then takes the command address on every falling
edge. In a read frame that is the value the command edge loads into both.
In a write frame the register already holds the last request's address,
which is still the command address at the command edge, and takes the new
address from falling edge 8 on, while the request toggle changes only at
edge 39. The core takes the address a few core cycles after a toggle
change, and edge 8 of a frame comes at least nine SPI periods after the
last change, so no input that the interface specification allows shows
the mutant.

The first two and the last of the table, and the mutant of line 145 by
the reasoning above, change no output for any input that the interface
specification allows. The third would take a crafted capture and
another ``CELL`` entry in the chip's bench, about 4.8 ms of simulated time
or 8 s of run time, which the runs cannot spend together. It is caught one
level down instead: the ``sparse`` case of the spectrum unit test
(section 3) gives a forward transform whose outputs all lie within -2 and
1, and ``tests/unit/spectrum/mutant.sh`` builds the unit test on a copy of
the RTL with this mutant and passes only if that case fails. Sign-off's
draw runs the chip's bench alone, so it still reports the mutant as a
survivor. Of the survivors of the last run
before four lanes, the power sum of the peak search and the C/A G2
sequence of the lanes are caught now, and the two of the FFT engine are
the first two above.

1.5 Not covered
---------------

A ninth ``CELL`` entry needs eight cells before it, about 1.9 million core
cycles, and a list that runs past ``JOB[15]`` needs 16 rounds, about
131,000 cycles. Both are beyond the simulation time that the runs may take
together, so neither is reached. ``FOLD`` = 2 is taken by no cell whose
results are checked. The ``CELL_CYCLES`` and ``ROUND_CYCLES`` counts are
checked against their limits and against the host's polling, not to the
cycle.

The core cycle in which a write is taken cannot be seen at the pins, so the
rule that ``host_irq`` and ``fe_en`` follow their registers within two
``core_clk`` cycles is judged against the reads alone. A pin that follows a
write up to about 17 cycles late (the 200 ns of the tests' own checks)
still passes. The simulation has no delays, so the frames with
``spi_cs_n`` 53 ns ahead check that the first status bit comes from
``spi_cs_n`` falling, and the timing constraints check that it is valid in
time.

The scan chains exist only after scan insertion in the flow, so the bench
does not reach them. The scan shift simulation of the final netlist
(section 5) covers them.

2. Reference model checks
=========================

``make model`` runs the four self-checks of the reference model below, in
about 10 s, and fails if any of them fails. Every part of a check has been
seen to fail on a bad input. ``check_spectrum.py`` runs its mutants and
``check_frontend.py`` its bad inputs on every run, ``check_lanes.py`` runs
its bad inputs with ``--bad-inputs`` (all nine were rejected in the last
run), and ``check_lag_grid.py`` fails when it is given the old rate with
``--rate 8.192``.

========================== ================================================================= ==================
Check                      Content                                                           Findings
========================== ================================================================= ==================
``check_lag_grid.py``      correlation loss of a delay halfway between two lags, from the     R13
                           triangle and from the sampled L5 pilot code of PRN 1, at 8.192
                           and 16.384 Msps, failing if the design's rate loses 3.5 dB or
                           more
``check_spectrum.py``      bank map, bank conflicts, stage overlap and scaling decision       R2, R4, R10, R19
                           timing for every stage in both directions, product step schedule,
                           accuracy against a double-precision transform and correlation,
                           peak tie rule, and eight mutants of the schedule, table and peak
                           search, each of which must be caught
``check_frontend.py``      sample format, capture word layout, XB states of IS-GPS-705        R1, R13
                           Table 3-Ia, first chips and XA short cycle of the code, code
                           points with and without rotation, load resampling and fold for
                           each ``FOLD`` value, load carrier, carrier loss against Doppler
``check_lanes.py``         C/A first chips of IS-GPS-200 Table 3-Ia and period, Q5 XB         R14, R17, R18
                           states, L5 chips across restarts and periods, carrier table,
                           lane phases of every lane and sample against exact arithmetic,
                           magnitude error bound over all phases, a synthetic capture with
                           fine steps in which the matching lane wins, a full-scale round
                           without overflow
========================== ================================================================= ==================

The last run of ``make model`` passed every check. It gave a worst loss of
3.25 dB at 16.384 Msps (8.51 dB at 8.192 Msps), a worst forward error of
5.82 LSB (rms 1.70 LSB) and a worst correlation error of 9.67 x 10^-4 of
the peak over its four random cases, and caught all eight mutants of the
spectrum check.

3. Spectrum unit test
=====================

``tests/unit/spectrum/run.sh`` builds ``antthrush_spectrum`` with its bank
ports and the PDK's cell and SRAM models in Verilator and runs it on the
cases ``peak``, ``random``, ``extreme`` and ``sparse``, with ``small``
available as well. In ``sparse`` the signal is a single point of 1, so
that every forward output lies within -2 and 1 and the transform reports
the narrowest width, 2 bits; the product step's shift then follows from
it (3 against the code's 15 bits). For each case ``vectors.py`` writes the stimulus and the model's bank
images. The test loads the twiddle table, writes the code and signal
groups, runs the code transform, the forward transform, the product step
and the inverse transform, and compares all 8,192 words of the banks after
each with the model, and the peak results after the inverse. It also
checks on its own that no group write meets the engine, that every word is
read and then written exactly once per stage, and that every output is
scaled by the shift that the previous stage decided. The RTL assertions of
the unit are evaluated as well. It covers R4, R10 and R19.

A case is about 360,000 cycles of a 10 ns clock. The last run passed all
four cases with no differing word and no assertion, in 3 min 22 s
including the build, on two threads of a machine that was also running a
layout. ``make unit`` runs the test and then ``mutant.sh``, and ``make ci``
runs both. On the mutated RTL the ``sparse`` case passed the code and
forward transforms and differed in all 8,192 words of the product step and
8,174 of the inverse transform; the mutant check took 1 min 29 s. With
``MUTANT_CASE=peak``, a case whose widths are 14 and 15 bits, the check
reported the mutant as surviving and failed, as it must.

4. RTL assertions
=================

The spectrum unit carries immediate assertions on the rules of the FFT
schedule (review finding R4), listed below. Verilator evaluates them in
every run of the testbench and of the unit test, and a failing assertion
stops the run with an error.

=============================== =====================================================================
Module                          Assertion
=============================== =====================================================================
``antthrush_fft_address``       the partner words of every pair lie in an even and an odd bank
``antthrush_fft_requests``      no read reaches a word whose write is still in the delay line
``antthrush_spectrum``          no bank is read and written on one edge, no load or code group meets
                                an engine access, no load and code group in one cycle, no twiddle
                                write meets a table read, a new shift is decided on the edge after
                                the last output of a stage and on no other
=============================== =====================================================================

5. Netlist checks
=================

Two simulations run on the final netlist that the flow writes after
routing, with the kit's cell, pad and SRAM models in Icarus Verilog 13.
``make signoff`` runs both, and each has been seen to fail on bad inputs
(the run records, run R04).

``make scan-shift`` (``scripts/scan_shift.py``) first traces every chain
in the netlist from ``scan_in[i]`` to ``scan_out[i]``, through buffers and
hold delay cells, and checks that the four chains hold all scan flops
(7,163 at commit c5c2507), are equal within 1%, end in the AND gate with ``scan_mode``, and
have a lockup latch on the launching clock wherever they pass from one
clock tree to another. It then simulates, at 25 MHz with inputs 16 ns
after the edge and ``scan_mode`` at 1, a pseudo-random flush of every
chain, checked bit for bit after exactly the chain's length, one capture
with the clock gates as the logic sets them and one with every gate open
(review finding R16), each unloaded, and a second flush. Flop and latch
outputs get 0.1 ns of delay, because IHP's models otherwise lose bits
behind a clock tree in Icarus. The SRAM arrays and output registers are
preset to 0, since the read registers would otherwise capture unknown
data. The capture check shows that ``scan_en`` low reaches every flop and
that no flop captures an unknown value; it has no expected response, so
it does not show that the captured values are right, and it runs without
timing. The run on the netlist of run T15 passed all four chains in about
4 minutes.

``make four-state`` (``scripts/four_state.py``) holds every input at a
known value, with ``scan_mode`` and ``scan_en`` at 0 and ``spi_cs_n``
high, lets every register start unknown, and checks that no output
(``spi_miso``, ``host_irq``, ``fe_en``, ``scan_out``) is unknown or
floating from 20 ns after ``rst_n`` falls to the end of the run. It runs
once with the clocks running through reset and once with them stopped
until after ``rst_n`` rises, and in both reads the ``ID`` register over
SPI afterwards. The run on the netlist of run T15 passed both in 11 s. The
RTL itself does not compile in Icarus 13 (array parameters in
``antthrush_fft_multiplier.sv``), so the check runs on netlists only.
