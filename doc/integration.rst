=====================================
Antthrush-ACE integration notes
=====================================

These notes are for the board and system designer. They give what the
chip needs at its pins; the registers, the SPI frame and the jobs are in
the interface specification (``interface.rst``), and the pad list with
the package pinout in ``pinout.rst``. Timing figures at the pins are the
budgets of the sign-off constraints (``constraints/antthrush_func.sdc``
and ``constraints/antthrush_shift.sdc``); whether the layout meets them
is recorded in the README's targets table and in section 8 below.

1. Supplies
===========

============ ======== ======= ===============================================
Supply       Voltage  Pads    Serves
============ ======== ======= ===============================================
``VDD``      1.2 V    8       core logic and the SRAMs
``VSS``      0 V      8       core ground
``IOVDD``    3.3 V    6       pad ring drivers and receivers
``IOVSS``    0 V      6       pad ring ground
============ ======== ======= ===============================================

Sign-off covers the slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast
(1.32 V, -40 C) corners of the kit, with the pad library at 3.0, 3.3 and
3.6 V. Static IR drop of the core grid is held to 3% per rail from the
supply pads; the figure of the last full run is in the README.

2. Clocks
=========

============ =========== ================================================================
Clock        Frequency   Source and use
============ =========== ================================================================
``core_clk`` 85 MHz      Board oscillator. Runs all memories, the FFT, the lanes and the
                         host registers. Scan shift also runs on it (section 5).
``fe_clk``   16.368 MHz  Forwarded by the RF front end with ``fe_data``. Runs only the
                         sample registers, the word assembly and the sample counter.
``spi_sck``  20 MHz max  The host's SPI clock, mode 0. Runs only the SPI shift register,
                         bit counter, request hold register and ``spi_miso`` register.
============ =========== ================================================================

The three clocks are asynchronous to each other; every crossing goes
through synchronizers or a toggle handshake (``interface.rst`` section 2).
The constraints give each input clock an edge of 0.5 ns to 2.0 ns at the
pad. ``core_clk`` should run before ``rst_n`` rises. The timing in the
interface specification holds for ``core_clk`` at 85 MHz. Other frequencies
are not supported.

3. Reset and power-up
=====================

``rst_n`` is asynchronous and active low. It resets all three domains at
once; the core and sample domains leave reset on the second rising edge
of their own clock after ``rst_n`` rises, and the SPI domain when
``spi_cs_n`` next falls. The order that the chip needs at power-up:

1. Bring up ``VDD`` and ``IOVDD`` with ``rst_n`` low. The project has not
   read a sequencing rule between the two supplies in the kit's pad
   library documentation, so none is stated here.
2. Start ``core_clk`` and, once the front end is enabled, ``fe_clk``.
3. Hold ``spi_cs_n`` high. Release ``rst_n`` once both supplies are in
   range and ``core_clk`` runs; keep ``spi_cs_n`` high for at least 100 ns
   after ``rst_n`` rises.
4. Hold ``scan_mode`` and ``scan_en`` at 0 (tie them low on the board in
   normal operation); ``scan_in`` may be left at 0.

After reset ``fe_en`` and ``host_irq`` are low. The host sets
``CTRL.FE_EN`` to enable the front end, which then drives ``fe_clk`` and
raises ``fe_lock`` when its samples are valid. ``fe_clk`` may stop only
while ``fe_lock`` is low. A capture then waits, and restarts from word 0
once ``fe_clk`` runs and ``fe_lock`` is high again.

4. Interface timing at the pins
===============================

All input budgets count from the clock edge at the pin; outputs drive a
10 pF board load.

================ ================ ===================================================================
Pin              Reference        Budget
================ ================ ===================================================================
``fe_data[7:0]`` ``fe_clk`` rise  may change from 2 ns to 27 ns after the rising edge (61.095 ns
                                  period); sampled on the next rising edge
``fe_lock``      asynchronous     synchronized to ``core_clk``; a low level shorter than two
                                  ``core_clk`` periods may be missed
``spi_sck``      --               period 50 ns or more, high and low 25 ns or more each
``spi_mosi``     ``spi_sck`` fall may change from 2 ns to 22 ns after the falling edge; sampled on
                                  the rising edge
``spi_cs_n``     ``spi_sck`` fall as ``spi_mosi``; falls at least 53 ns before the first rising edge
                                  if the host samples the first status bit; high for 50 ns or more
                                  between frames
``spi_miso``     ``spi_sck`` fall valid at most 22 ns after each falling edge, and changes only after
                                  a falling edge; low while ``spi_cs_n`` is high
``host_irq``     asynchronous     level, active high; follows its register within two ``core_clk``
                                  periods
``fe_en``        asynchronous     follows ``CTRL.FE_EN`` within two ``core_clk`` periods
``rst_n``        asynchronous     released as in section 3
================ ================ ===================================================================

The SPI budgets are those of ``interface.rst`` section 3.1. ``spi_miso``
leaves the chip through a 3.3 V pad driver whose delay into 10 pF is part
of the 22 ns: the constraints leave the host 3 ns of setup before the
next rising edge at 20 MHz.

5. Scan
=======

Four scan chains run on ``core_clk`` with ``scan_mode`` = 1: 1,790 to
1,791 registers long in revision 1 and 1,938 to 1,941 in revision 2
(release 1.0.3, run T69), whose new registers join the same four
chains. The tester runs shift at 25 MHz (40 ns period), drives
``scan_in[3:0]`` and ``scan_en`` 16 ns after the ``core_clk`` rising edge
(40% of the period) and samples ``scan_out[3:0]`` 16 ns before the next
rising edge. In scan mode the sample and SPI registers also run on
``core_clk``, through the test clock multiplexers, and the SPI frame reset
is bypassed. ``scan_out`` is low while ``scan_mode`` is 0. Capture cycles
use the same clock and budgets with ``scan_en`` = 0. Chain order and
lengths come from the routed database (``make scan-shift`` simulates a
flush of every chain on the final netlist).

6. Board loads and edges
========================

- Every output is timed into 10 pF. A heavier load slows ``spi_miso``
  against its 22 ns budget; the pad's Liberty limits are listed in the
  sign-off configuration.
- Inputs are timed with edges of 0.5 ns (hold) to 2.0 ns (setup) at the
  pad. A slower ``spi_sck`` edge moves the SPI registers' clock against
  each other: the falling edge already reaches the falling-edge registers
  1.95 ns after the rising edge reaches the rising-edge ones at the slow
  corner.
- ``scan_mode`` and ``scan_en`` are static in normal operation; tie them
  to ``IOVSS`` through the board, not through a floating connector.

7. Revisions
============

Two databases are built from the same floorplan and pad ring:
revision 1, the frozen chip, and revision 2, the same routed chip with
the second-peak search added by an engineering change
(``interface.rst`` section 6). ``CONFIG[15:8]`` tells them apart. The
pads, their order, the die and the macros are the same in both, so the
pinout, the supplies and the budgets above hold for both. A board for
revision 1 takes revision 2 unchanged; the host reads the second peak
at 0x50 to 0x5F only when ``CONFIG[15:8]`` reads 2.

8. What is not signed off
=========================

The state of every sign-off item, with the run and commit of its figure,
is in the README's targets table and in ``signoff/pending``. At the time
of writing these items are open:

- The routing item ``top_layer`` of the sign-off command counts the
  signal pads' bond pads on TopMetal2 as wires above Metal5. This is a
  tool row in ``signoff/pending`` for both revisions. ``make check-route``
  stands in and shows that no routed signal wire leaves Metal1 to Metal5.
- Release 1.0.3 (commit bfb8768), run T69: revision 1 is SIGNOFF OPEN
  with only that tool row open, and so is revision 2.
- The input and output budgets of section 4 are the sign-off
  constraints' own. The pads' delays into the board load are read from
  the kit's pad library at its three corners. No board-level
  simulation has been run.

A board design should not rely on margins beyond the budgets above until
the README states SIGNOFF PASS, or SIGNOFF OPEN with only tool rows, for
the database it uses.
