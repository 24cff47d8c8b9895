.. ===========================================================================
.. design_review.rst : review findings against the plan
.. ===========================================================================

=============================
Antthrush-ACE design review
=============================

The plan was reviewed twice before design work, each time by reviewers who
had only the requirements and the plan and who worked concrete cases
through it. Every finding that held is listed with its failing case, its
severity, the fix now in the plan or the reason for none, and the test or
run that covers it. Bench runs are those of the top-level testbench, model
checks run under ``make model``, the spectrum unit test is
``tests/unit/spectrum``, RTL assertions are immediate assertions in the RTL
that every simulation evaluates, and flow checks run under
``make check-place`` (``flow/check_place.tcl`` and
``scripts/check_floorplan.py``). The later changes to the architecture are
listed in the same form in section 3.

1. First review
===============

The first review gave twelve findings, listed below. Two of them (R1 and
R2) are changed by the later move to one folded code period at
16.384 Msps (R13), and their rows say what covers them now.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Decimation by 2 gave 16,368 points and 16 zeros, so where a lag
       wrapped the replica slipped by 16 samples. For code phases above
       4,092 the peak moved by 16 samples (about 590 m) or split into two
       peaks 2.5 dB down. A secondary-code sign change inside the capture
       did the same.
     - serious
     - No zero padding and no decimation remain. The load resamples to
       16.384 Msps and folds the two halves into exactly one code period of
       16,384 points, with the fold sign set from the secondary code and a
       half-bin rotation where the sign changes inside the period.
     - model check ``model/check_frontend.py`` (resampling and fold for
       each ``FOLD`` value), bench run ``workload`` (a satellite at lag
       16,370 with a sign change inside the capture, ``ROTATE`` and
       ``FOLD`` = 0, another with ``FOLD`` = 1), peak lag against the
       model
   * - R2
     - Two code periods in the capture gave a second peak of equal height
       one period from the first, which the ECO's second peak would always
       report.
     - serious for the ECO
     - The correlation now covers exactly one period, so there is no twin.
       The peak search covers all 16,384 lags and the ECO measures distance
       modulo 16,384.
     - model check ``model/check_spectrum.py`` (peak search), bench run
       ``workload`` with the peak at lag 16,370, and the ECO's bench case
       with the first peak at lag 16,383 and candidates at lags 1 and 2
   * - R3
     - The load needed one L5 capture word per cycle but the broadcast
       gave one per 4 cycles, so a cell took about 245,750 cycles.
     - serious
     - The load reads CAP_L5 itself at one word per cycle. The 4-cycle
       rate serves the lanes only.
     - bench run ``workload``, ``FIGURE cell_cycles`` at most 242,000
   * - R4
     - The two butterflies of a word pair finish a cycle apart, so a
       separate write register put the write on edge 8 with no spare, and
       an even turnaround made writes meet later reads on the same bank.
     - serious
     - Turnaround of exactly 7 edges, write data launched from the scaling
       registers, partner words in different banks, reads on even and
       writes on odd edges, no register added in the loop.
     - model check ``model/check_spectrum.py`` on every stage in both
       directions, RTL assertions in the spectrum unit on bank conflicts,
       stage overlap and shift decision timing, evaluated by the spectrum
       unit test and bench run ``workload``
   * - R5
     - ``spi_cs_n`` may rise 27 ns after the last rising edge, while the
       core needs up to 35 ns to take the write, which ``spi_cs_n`` high
       had already cleared.
     - serious
     - Hold register and request toggle loaded at the falling edge that
       ends the last data bit, 2 ns before ``spi_cs_n`` can rise, and
       cleared by ``rst_n`` only.
     - bench runs ``spi_timing`` (``spi_cs_n`` rising 2 ns after the
       falling edge that ends the last bit, every write checked) and
       ``reset_spi``
   * - R6
     - An SPI reset released through an SCK synchronizer lost the first
       two bits of the first frame after ``rst_n``.
     - serious
     - SPI frame logic reset asynchronously while ``rst_n`` is low or
       ``spi_cs_n`` high, released by ``spi_cs_n`` falling. The frame
       logic counts on the falling edge, so the release is a recovery
       check against the first SCK fall, 28 ns after ``spi_cs_n`` at the
       latest.
     - bench runs ``spi_timing`` and ``reset_chip`` (first frame after
       ``rst_n`` at 20 MHz with the shortest ``spi_cs_n`` setup), sign-off
       recovery check
   * - R7
     - A soft reset returned the core's acknowledge to 0 while the request
       toggle stayed 1, so the last transfer ran again and the next was
       lost. The capture toggle had the same fault after a sample-domain
       reset.
     - serious
     - Receivers restart from the synchronized far-side value. The soft
       reset bit clears itself and is acknowledged before the reset
       asserts.
     - bench runs ``reset_core`` (soft reset after an odd and after an
       even number of transfers) and ``reset_sample`` (reset in mid-capture)
   * - R8
     - Request synchronization, core read and return take more than the
       half SCK period available between address and data.
     - serious
     - 8 dummy SCK periods between the address and the read data. The
       chain needs 94 ns of the 375 ns from the falling edge that ends
       period 8 to the rising edge of period 16 (design plan, section
       8.8).
     - bench runs ``spi_timing`` and ``registers`` (back-to-back reads of
       every register class at 20 MHz)
   * - R9
     - ``sg13g2_IOPadOut16mA`` allows 2.1 pF at the slow corner, and
       10 pF gives a 3.75 ns transition against a 2.5 ns limit, so every
       output failed the electrical checks.
     - serious
     - Each output pad's outer pin is listed as a macro pin with the
       reason and held to its delay tables (15 pF). The 16 mA pad is kept
       as the faster one at 10 pF.
     - sign-off timing, electrical items of the output pads
   * - R10
     - An octant of 2,048 points from W^0 lacks W^2048 and W^6144, which
       12 of the 14 stages use.
     - minor
     - The table holds W^1 to W^2048 and W^0 is a constant in logic.
     - model check ``model/check_spectrum.py`` against a double-precision
       transform, spectrum unit test and bench run ``workload`` against the
       model
   * - R11
     - Four writes and one read per cycle in the load phase draw 63 mW
       typical and 76 mW fast, not the 60 mW the plan stated.
     - minor
     - Figure corrected from 155 pJ per write and 122 pJ per read (design
       plan, section 6.2). IR drop is analysed on load-phase activity
       (R15).
     - IR drop run
   * - R12
     - With fixed channels of 650 um and 800 um the stack fit the 52% core
       only from 0.587 mm2 of cells. With halos it needs 0.902 mm2, more
       than the 0.70 mm2 estimate.
     - minor
     - Channel heights derived from the core side and halos at freeze
       (design plan, section 8.3). The stack then fits at every cell area.
     - flow check ``make check-place`` (utilization, macro rows) on every
       placement, channel heights fixed at RTL freeze

2. Second review
================

The second review worked cases through the plan after the first fixes. Four of its
cases held and are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R13
     - At 8.192 Msps one lag is 1.25 L5 chips. A delay halfway between
       two lags is 0.62 chip from the nearest, where the correlation
       triangle leaves 0.38 of the amplitude, a loss of 8.5 dB. At
       45 dB-Hz a 2 ms correlation keeps 9.5 dB of its 18 dB, about the
       height of the largest of 8,192 noise lags, so the peak can be
       missed.
     - serious
     - After wipe-off the load resamples to 16.384 Msps and folds the two
       1 ms halves with their relative sign into 16,384 points. Where the
       signs differ, the code and the Doppler are rotated by half a bin.
       All 16,384 lags are searched. The worst loss is 3.25 dB. Fixed.
     - model checks ``model/check_lag_grid.py`` (8.51 dB and 3.25 dB,
       fails at the old rate) and ``model/check_frontend.py``, bench run
       ``workload`` with a delay halfway between two lags
   * - R14
     - The lanes ignored the L5 secondary-code signs and the L1 data bit,
       so the sums of the correct hypothesis could cancel within a band or
       between the bands.
     - serious
     - The host gives an L5 sign for each of the three partial code
       periods of the capture (``L5_CHIP`` bits 16 to 14), and each lane
       scores the larger of \|L5 + L1\| and \|L5 - L1\|. Fixed.
     - model check ``model/check_lanes.py``, bench run ``workload`` with a
       secondary-code sign change and an inverted L1 data bit
   * - R15
     - IR drop signed off at the workload's average power hides the
       load-phase peak. The load phase is 2,048 of 239,616 cycles, and the
       signal banks draw 621 pJ per cycle in it against 278 pJ in a
       transform, about 63 mW of SRAM power against 24 mW to 34 mW on
       average.
     - serious
     - Power, IR drop and electromigration are analysed with the activity
       of a window of the workload run that holds only load-phase cycles
       (design plan, section 6.3). Handled in the sign-off configuration.
     - bench run ``workload``, which prints the window
       (``FIGURE load_from_ns``, ``FIGURE load_to_ns``), and the IR drop
       run on it
   * - R16
     - In shift mode ``scan_en`` fixed at 1 disables the functional paths,
       so the capture cycles between the three clock trees were timed in no
       mode, and a hold failure between trees would fail good dies.
     - serious
     - The shift mode fixes only ``scan_mode`` = 1 and leaves ``scan_en``
       free, so capture paths between the trees are timed at 25 MHz
       (design plan, section 4.4). The scan shift simulation adds a capture
       cycle. Fixed in the shift constraints.
     - sign-off timing in shift mode, and ``make scan-shift``, whose
       simulation runs one capture with the clock gates as the logic sets
       them and one with every gate open, and checks that ``scan_en`` low
       reaches every flop and that none captures an unknown value; it has
       no expected response and runs without timing (verification plan,
       section 5)

3. Later changes
================

The changes to the architecture made after the two reviews are listed
below in the same form, each with the case that it has to survive.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R17
     - The lanes share one timebase (code and carrier NCOs and code
       generators) and each lane adds k x STEP, truncated, to it and
       truncated steps to each sample. If these truncations added up over
       a round or rounded upwards, a lane would drift off its hypothesis
       or run ahead of it, and the best lane would no longer mark the
       delay.
     - serious
     - The offsets are added to each group's timebase value and never
       accumulated, and every truncation lowers the phase. A lane is never
       later than BASE + k STEP + m RATE and earlier by less than
       3.75 x 2^-12 chips and 3.75 x 2^-10 cycles. BASE + k STEP must
       stay below 16 chips, so that the 20-chip window holds every
       sample's chip (design plan, section 2.3.5). Handled.
     - model check ``model/check_lanes.py`` (phases of every lane and
       sample against exact arithmetic), bench run ``workload`` (three
       rounds, one with code rates 1.3% and 12% off nominal and code
       offsets of 13 to 15 chips)
   * - R18
     - The score \|I\| + \|Q\| reads between 1 and sqrt(2) times the
       magnitude, depending on the phase of the sum. Of two neighbouring
       hypotheses, one with up to 41% less magnitude could score higher
       and be reported as the best lane.
     - serious
     - Each sum gets the two-segment magnitude
       max(M, M - floor(M / 8) + floor(m / 2)), which lies within
       0.97014 r - 0.372 and (sqrt(65) / 8) r + 0.875, with
       sqrt(65) / 8 = 1.0077822. A lane whose magnitude
       exceeds another's by more than 3.9% and 1.3 units scores higher
       (design plan, section 2.3.6). Fixed.
     - model check ``model/check_lanes.py`` (error bound over all phases,
       and a capture with fine steps in which the matching lane wins, both
       seen to fail with \|I\| + \|Q\|), bench run ``workload`` (scores
       of every lane against the model)
   * - R19
     - The spectrum has one complex multiplier. The product step
       multiplies only the first point of each word, and the second is
       multiplied in the first inverse stage. An inverse transform that
       does not follow the product step directly, on the same spectra,
       gives a wrong correlation with no error shown. A product step of
       one point per cycle instead would take 16,384 cycles and a cell
       about 247,850, over the 242,000 limit.
     - serious
     - The job controller runs the product step and the inverse back to
       back in every ``CELL`` job, and no job runs either alone. A soft
       reset between them abandons the job. The product keeps its 8,192
       cycles without the 5,150 cells of a second multiplier (design plan,
       section 2.1.6). Handled.
     - model check ``model/check_spectrum.py`` (product step schedule and
       correlation accuracy), spectrum unit test (bank images after the
       product step and after the inverse against the model), bench run
       ``workload`` (cell results against the model)
   * - R20
     - ``spi_cs_n`` may fall, and ``spi_mosi`` change, as late as 3 ns
       before a rising edge of ``spi_sck`` at 20 MHz, and the input pad
       alone takes 2.2 ns for a falling edge at the slow corner. A frame
       reset released by ``spi_cs_n`` cannot meet a recovery check against
       the first rising edge, and MOSI has no time for logic between the
       pad and the command and request registers.
     - serious
     - MOSI is sampled into one register straight from the pad. The bit
       counter, the command and request hold registers and the MISO
       register run on the falling edge (the rising edge of the test clock
       in scan), so the frame reset release is timed against the first
       falling edge, 28 ns after ``spi_cs_n``. A read is handed over on the
       falling edge that ends period 8 and a write on the one that ends
       period 40. In scan ``spi_miso`` shows the MISO register alone. The
       path from ``spi_cs_n`` to the first status bit on ``spi_miso`` has
       two SCK periods (interface specification, section 3.1). Fixed.
     - bench runs ``spi_timing`` (launch 2 ns and 22 ns after the falling
       edge, first frame after ``rst_n``, ``spi_cs_n`` rising 2 ns after
       the last falling edge) and ``reset_spi``, sign-off timing of the SPI
       ports and the recovery check
   * - R21
     - In scan the tester drives every input 0 ns after the ``core_clk``
       pin, and the SPI registers then run from ``core_clk`` through the
       test multiplexer, about 3 ns later at the fast corner. A capture
       cycle takes ``spi_mosi`` into the MOSI register, so that path needed
       about 3.5 ns of hold delay at the slow corner, more than the 3 ns
       that the functional mode leaves it. With that hold delay the
       functional MOSI check held only behind five delay cells on the SCK
       clock, and ``spi_cs_n`` then missed removal by 3.0 ns at the fast
       corner (first clock tree runs of the routing pass).
     - serious
     - The MOSI register takes ``spi_mosi`` AND NOT ``scan_mode``, so the
       pad reaches no register in scan and the shift mode has no hold
       check on it. The functional path gains one gate. Fixed.
     - bench runs ``spi_timing`` and ``registers``, sign-off timing of the
       SPI ports in both modes
   * - R22
     - ``spi_cs_n`` may fall 2 ns after a falling edge of ``spi_sck``,
       whose edge reaches the falling-edge SPI registers through the pad,
       the test multiplexers and their tree, about 4.8 ns at the fast
       corner. The frame reset was released 1.5 ns before that edge
       arrived, so the bit counter could count it.
     - serious
     - Eight delay cells on the ``spi_cs_n`` input of the gate that forms
       the frame reset delay the release by about 1.9 ns at the fast
       corner, while ``rst_n`` keeps its one-period bound. The recovery is
       checked against the next falling edge, so it loses no margin that
       matters, and ``spi_cs_n`` rising still turns ``spi_miso`` off at
       once. Fixed in the clock tree stage of the flow.
     - sign-off removal and recovery checks of ``spi_cs_n``
