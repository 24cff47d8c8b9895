.. ===========================================================================
.. r16_release_1_0.rst : record of the release run T49 (release 1.0)
.. ===========================================================================

=================================
R16 Release run T49: release 1.0
=================================

Run T49 was ``make signoff THREADS=8 ECO_THREADS=8 SIGNOFF_J=6
SIGNOFF_ECO_J=8`` from an empty build folder at commit bc8364c, in a
fresh checkout beside the project's lock, on a machine that held no
earlier build folder. Between 79eef55 (run T47) and bc8364c only records
and documents changed, so the flow, the RTL, the ECO patches and the
sign-off configurations are those of T47. Both databases signed off
OPEN with only the ``tool:`` row of ``signoff/pending`` open, and every
check of the project passed on both. Its figures are those of release
1.0.

The run started at 18:09 and ended at 22:15, 4 hours 6 minutes in all; its console output is cut
down to the check lines in ``runs/t49_signoff.txt``.

Frozen half
===========

The stages took 1 hour 32 minutes at 8 threads from synthesis to the
GDS: synthesis to placement 5 minutes, clock tree 6, global route 19,
detailed route 16, closure 14, sizing 10, final under a minute and the
GDS 23.

The clock tree stage's detailed placement mirrored 23,140 cells, as in
runs T42 and T43, where T44, T45, T46 and T48 mirrored 23,139
(``runs/r15_release.rst``). The frozen database is therefore another
one than T45's and T46's: it has T46's cell count (58,724) but not its
area or timing. The build folders of those runs went with their
machine, so where the databases part was not traced further than the
clock tree stage's log.

T49's frozen sign-off (``runs/t49_signoff.txt``, 55 minutes at ``-j 6``
beside the ECO's build): SIGNOFF OPEN, 28 checks passed, ``lock``,
``drc`` and ``lvs`` among them, and only the ``routing`` item
``top_layer`` open, the ``tool:`` row. It fails as on every database
since T24, on the 28 signal pads' bond pad pins.

========================================= =====================
Figure                                    T49 frozen
========================================= =====================
setup (func, slow)                        +0.195 ns
hold (shift, fast; func, fast)            +0.051 ns; +0.056 ns
port skew spi_sck, fe_clk, shift (slow)   1.24, 1.56, 0.97 ns
clock pin slew at typical                 114.0 ps, 7,193 pins
placed cells, area                        58,724, 1,077,443 um2
utilization placed                        54.6%
static IR drop                            1.21% (VDD), 1.06% (VSS)
power on the load-phase workload          113.4 mW (an estimate)
scan chains                               1,797 to 1,798 flops
========================================= =====================

The project's checks of the frozen chip passed: ``check-route``
(keep-out 677.4 um square and empty, signals on Metal1 to Metal5),
``clock-report`` (11 SRAM clock pins led by 0.3 to 0.8 ns),
``four-state``, ``scan-shift`` and ``current-density`` (worst 0.545 of
the limit, VDD Metal1).

ECO half
========

The ECO's stages ran at 8 threads beside the frozen sign-off: netlist and
patch 6 minutes, route 29, clock pins and their extraction 6, sizing 9,
final under a minute, GDS 24.

========================================= =====================
Figure                                    T49 ECO
========================================= =====================
patch                                     4,098 cells, 611 registers
clock offset before, after the taps       1.636, 0.119 ns
setup on global routes, second repair     +0.325 ns
detailed route                            0 markers, 2 antenna rounds
clock pin buffers (of them whole-net)     28 (11), 34 nets rerouted
sizing stage's start, setup, hold         -0.687 ns, -0.077 ns
sizing stage's own view, setup, hold      +0.525 ns, +0.050 ns
sizing stage's reroute                    342 nets, 0 markers
final extraction, setup (slow)            +0.450 ns
final extraction, hold (fast)             +0.044 ns
cells added, removed, resized             5,416, 153, 68
frozen cells moved                        0 (0.12% moved or resized)
placed cells (area)                       63,987 (1,165,739 um2)
========================================= =====================

The ECO's project checks passed (``eco-check-route`` with the frozen
floorplan, macros and pads unchanged and the scan chains as the ECO
stitched them, 1,945 to 1,948 flops; ``eco-clock-report``,
``eco-four-state``, ``eco-scan-shift``, ``eco-current-density``, worst
0.546 of the limit). T49's ECO sign-off ran alone after the frozen one,
in 58 minutes at ``-j 8``: SIGNOFF OPEN, 29 checks passed, ``lock``,
``frozen`` (ports, pins, pin order and outline unchanged), ``rtl``,
``drc``, ``lvs`` and ``goals`` among them, and only the same tool row
open. ``rtl`` passed (7 of 7 items) as in T46 and T47; it had failed
only on run E10's database, under a heavier load of the machine.

========================================= =====================
Figure                                    T49 ECO, sign-off
========================================= =====================
setup (func, slow)                        +0.450 ns
hold (fast, both modes)                   +0.044 ns
port skew spi_sck, fe_clk, shift (slow)   1.23, 1.56, 0.98 ns
clock pin slew at typical                 106.7 ps, 7,791 pins
placed cells, area                        63,987, 1,165,739 um2
utilization placed                        55.3%
cells moved (sign-off's count, limit)     31 (1,761)
cells added, removed, resized             5,362, 153, 68
nets rerouted                             9,379
cycles of one cell with the second peak   239,659 (at most 242,000)
static IR drop                            1.21% (VDD), 1.06% (VSS)
power on the load-phase workload          113.8 mW (an estimate)
========================================= =====================

Sign-off counts 31 moved cells where the flow's own figure says none.
A comparison of the start and final DEF files in sign-off's ``frozen``
folder shows that all 31 are cells that the ECO's sizing gave a larger
master, which the detailed placement then legalised at another place
(the farthest 105 um away); no frozen
cell that kept its master moved. The flow counts a resized cell as
resized only. Setup and hold agree with the flow's final extraction (+0.450 and
+0.044 ns).

Hand-off
========

``make handoff THREADS=4`` built the 13 views of the frozen database in
2 minutes, and with ``HANDOFF_FROM`` and ``HANDOFF_DIR`` set to the ECO's
folders those of the ECO database in 2 minutes. ``make pinout`` on each
database wrote a pad list equal to the committed ``doc/pinout.rst``.
``doc/timing_frozen.rst`` and ``doc/timing_eco.rst`` were generated from
T49's sign-off output, ``runs/signoff.csv`` holds T49's figures from both
``--record`` runs, and the routed pictures were drawn from T49's final
DEF files.

Repeatability
=============

Three runs from an empty folder with the same frozen flow and thread
count (T46 at b380508, T48 at 79eef55, T49 at bc8364c) have given three
different frozen databases. T48's is T45's byte for byte; T45's, T46's
and T49's each signed off OPEN with only the tool row (T45's with the
Metal5 fill of its time). The release is the database that T49 built; a rebuild may give
another, which would need its own sign-off. Making the clock tree
stage's placement choose the same way on every run is open.

One probe was made after the run: ``optimize_mirroring`` run again on
T49's clock tree database, in four OpenROAD processes at one thread
each, mirrored 3,067 more cells in each and gave the same orientation
of every instance in all four. The command is therefore not random on
a fixed input, and a second call is not idempotent; the branch point
lies earlier in the stage or in what it gives the mirroring, and was
not found.
