.. ===========================================================================
.. r15_release.rst : release runs T46 and T47
.. ===========================================================================

==================================
R15 Release runs T46 and T47
==================================

Run T46 was ``make signoff THREADS=8 ECO_THREADS=8 SIGNOFF_J=6
SIGNOFF_ECO_J=8`` from an empty build folder at commit b380508, which
holds the ECO's clock pin stage of run E10 (``runs/r14_clock_pin_nets.rst``).
Its frozen half signed off. Its ECO half failed the kit's Metal5
coverage rule, as E10 had, so the GDS fill was changed (commit 79eef55)
and run T47 streamed both GDS files again and signed both databases off
on T46's build folder. The checkout was placed beside the project's
lock, so both sign-offs compared it (item ``lock``).

Run T46
=======

Frozen half
-----------

The stages took 1 hour 36 minutes at 8 threads from synthesis to the
GDS: synthesis to placement 6 minutes, clock tree 6, global route 23, detailed
route 21, closure 12, sizing 10, final 1 and the GDS 16.

The clock tree stage's log is the same as T44's, line for line but for
times, and differs from T43's at the last detailed placement (23,139
cells mirrored against T43's 23,140, as in T44). Two runs of three at
the same inputs and threads have taken one branch, one the other; the
cause is still not known.

T46's frozen sign-off (``runs/t46_signoff.txt``): SIGNOFF OPEN, 28
checks passed, ``lock`` among them, and only the ``routing`` item
``top_layer`` open, which is the tool row of ``signoff/pending``.

========================================= =====================
Figure                                    T46 frozen
========================================= =====================
setup (func, slow)                        +0.214 ns
hold (fast, both modes)                   +0.049 ns
placed cells, area                        58,724, 1,077,828 um2
utilization placed                        54.6%
static IR drop                            1.21% (14.5 mV)
router markers, DRC                       0, 0
power on the load-phase workload          113.4 mW (an estimate)
========================================= =====================

The project's checks of the frozen chip passed: ``check-route``,
``clock-report``, ``four-state``, ``scan-shift`` and ``current-density``.

ECO half
--------

The ECO's stages ran at 8 threads beside the frozen sign-off: patch 5
minutes, route 21, clock pins and their extraction 5, sizing 10, final
1, GDS 15.

========================================= =====================
Figure                                    T46 ECO
========================================= =====================
patch                                     4,098 cells, 611 registers
clock offset before, after the taps       1.570, 0.070 ns
setup on global routes, second repair     -0.267 ns
detailed route                            0 markers, 2 antenna rounds
clock pin buffers (of them whole-net)     32 (13), 38 nets rerouted
sizing stage's start, setup, hold         -0.826 ns, -0.010 ns
sizing stage's own view, setup, hold      +0.527 ns, +0.050 ns
sizing stage's reroute                    328 nets, 0 markers
final extraction, setup (slow)            +0.329 ns
final extraction, hold (fast)             +0.050 ns
cells added, removed, resized             5,474, 153, 80
frozen cells moved                        0 (0.14% moved or resized)
placed cells (area)                       64,045 (1,166,832 um2)
========================================= =====================

The ECO's sign-off had run for a few minutes when the run was stopped,
once run E10's sign-off had shown the Metal5 coverage failure below. It
was then run again alone, ``make signoff-eco SIGNOFF_J=6
SIGNOFF_ECO_J=8`` in the same checkout on the same build folder, with
nothing rebuilt (``runs/t46_signoff.txt``): SIGNOFF FAIL, ``drc``
failed, ``routing`` open on the tool row, every other check passed,
``rtl`` among them (7 of 7 items), which had failed on E10.

``drc`` failed M5Fil.h: Metal5 and its fill covered 24.87% of the window
from (2000, 1200) to (2800, 2000) um, which holds the ECO area, against
25%. The GDS stage filled Metal5 with wide tiles only (5 by 2 um), kept
1.0 um from drawn metal, and the new cells' routes on Metal5 leave little
room for them there.

The fill
========

Metal5 has the filler rules of Metal3 (M5Fil.a1 width 1.0 um, M5Fil.b
space 0.42 um). Commit 79eef55 gives Metal5 the passes that Metal3 has
had since a trial on run T24's layout: wide tiles, then two passes of 3 by 1 um tiles and
one of 1 um squares, all kept 0.45 um from drawn metal and from each
other. In open ground the narrow tiles find no room between the wide
ones, so the densest windows keep their coverage.

A trial streamed T46's two routed databases with the new settings and
measured Metal5 and its fill in 800 um windows on a 400 um grid, on
which the window that the deck reported lies (on E10's GDS the same
measurement gave 24.830%, the deck's figure):

========================================= ============ ============
Window                                    ECO          frozen
========================================= ============ ============
thinnest, before (T46's GDS)              24.87%       --
thinnest, with the new passes             36.72%       39.34%
densest, with the new passes              61.98%       61.98%
========================================= ============ ============

The limits are 25% and 75% (M5Fil.h, M5Fil.k). The stream took 23
minutes, 7 more than before.

Run T47
=======

T47 is ``make signoff THREADS=8 ECO_THREADS=8 SIGNOFF_J=6
SIGNOFF_ECO_J=8`` at commit 79eef55 on T46's build folder, in the same
checkout. Between b380508 and 79eef55 only ``flow/gds_fill.toml``
changed. The frozen stages are keyed by the content of their inputs, so
only the GDS stage ran again; the ECO's stages are judged by date, and
only its GDS stage was older than the changed file. T47 therefore
streamed both GDS files anew and ran both sign-offs and the project's
checks, on the databases that T46 built from an empty folder at
b380508. It is not itself a run from an empty folder.

Frozen half
-----------

The frozen GDS stage took 21 minutes. T47's frozen sign-off
(``runs/t47_signoff.txt``): SIGNOFF OPEN, 28 checks passed, ``lock``
and ``drc`` among them, and only the tool row open. Its figures are
T46's, as the database is the same: setup +0.214 ns, hold +0.049 ns,
IR drop 1.21%. ``drc`` ran the kit's 591 rules and its density deck
with no marker, and found the GDS equal to the database. The project's
checks of the frozen chip passed again.

``make handoff THREADS=4`` built the frozen hand-off views from T47's
stream in 2 minutes, and ``make pinout`` wrote a pad list equal to the
committed ``doc/pinout.rst``.

ECO half
--------

The ECO's GDS stage took 23 minutes. Its project checks passed, and
T47's ECO sign-off (``runs/t47_signoff.txt``), which ran alone after the
frozen one, ended SIGNOFF OPEN: 29 checks passed, ``lock``, ``frozen``,
``rtl``, ``drc``, ``lvs`` and ``goals`` among them, and only the tool
row open. ``drc`` ran the same rules with no marker, the Metal5 window
over the ECO area among them.

========================================= =====================
Figure                                    T47 ECO
========================================= =====================
setup (func, slow)                        +0.329 ns
hold (fast)                               +0.050 ns
placed cells, area                        64,045, 1,166,832 um2
cells moved (sign-off's count, limit)     42 (1,761)
cycles of one cell with the second peak   239,659 (at most 242,000)
static IR drop                            1.21%
power on the load-phase workload          113.8 mW (an estimate)
========================================= =====================

``make handoff`` built the ECO database's hand-off views from T47's
stream (``HANDOFF_FROM`` and ``HANDOFF_DIR`` set to the ECO's folders) in
2 minutes, and ``make pinout`` on the ECO database wrote a pad list equal
to the committed ``doc/pinout.rst``. ``doc/timing_frozen.rst`` and
``doc/timing_eco.rst`` were generated from T47's sign-off output, and
``runs/signoff.csv`` holds T47's figures from both ``--record`` runs.

Run T48: a rebuild
==================

T48 built the ECO's final database from an empty build folder at commit
79eef55 and 8 threads (``make`` of ``build/flow/eco/eco_final.odb``, in a
checkout of its own), to see whether a rebuild gives T46's databases.
It does not. Its stages up to the clock tree wrote the same logs as
T46's, but the clock tree stage's database differs: two
``sg13g2_buf_16`` clock buffers of the tree, ``clkbuf_2_0_2_core_clk_core``
and ``clkbuf_3_2_2_u_core.fe_clk_int_regs``, stand at the same places
with their orientations swapped between S and FS (DEF written from each
database). The stage's detailed placement mirrors cells to shorten
wires, and reported the same count (23,139) in both runs; the two flips
leave the wire length the same to the report's precision, and which one
the placer takes is not fixed. From global routing on the runs differ.

T48's clock tree database is the same file as T44's, and its final
database the same DEF, byte for byte, as T45's (58,689 cells), which
signed off OPEN in T45 with the fill of that time. T46's (58,724 cells)
is another branch, and T42's and T43's (23,140 cells mirrored at the
clock tree stage) a third. A rebuild at a fixed thread count therefore
gives one of at least three frozen databases, each of which has signed
off OPEN with only the tool row (T43, T45, T46), and the release figures
name the one that was built (T46's). Fixing the
placer's choice, for example by leaving symmetric clock buffers out of
the mirroring, is open.

The ECO's stages repeat: on T48's frozen database (T45's) they wrote
patch and route databases that are the same files as T45's ECO's, a
clock pin database that is the same file as E10's, and a final DEF equal
byte for byte to E10's (setup +0.159 ns, hold +0.045 ns on the flow's
extraction). T48 took 2 hours to the ECO's final database, beside the
sign-offs of T47.
