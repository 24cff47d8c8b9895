.. ===========================================================================
.. r13_sat_patch.rst : a proven ECO netlist patch, runs E7 and E8 and the release run T43
.. ===========================================================================

==================================================================
R13 A proven ECO netlist patch (E7, E8) and the release run T43
==================================================================

Run E4's sign-off (``runs/r12_eco_closure.rst``) found the netlist patch
wrong: ``scripts/eco_netlist.py`` had reused frozen nets whose random
simulation words matched, and some of those differ only where two powers
are equal. The exhaustive proof over at most 16 inputs that replaced it
was correct but gave a patch of 19,230 cells. This record covers the SAT
proof that closes that gap, the ECO built with it (E7) and the release
run T43.

The proof
=========

``scripts/eco_netlist.py`` still finds candidate pairs by random words:
a new net whose 4,096-bit word equals a frozen net's word, and whose
structure differs. A candidate whose two cones together depend on at
most 16 registers, ports and macro outputs is proven by simulating every
assignment of them, as before. Every wider candidate now goes into one
miter: both netlists' cones on shared leaves, and one output per pair,
the exclusive OR of its two nets. Yosys turns the miter into an
and-inverter graph, and ABC runs ``strash; dc2; fraig -C 20000``. A pair
is taken as equal only when its output has become the constant 0, which
fraig does only on a SAT proof. A pair that SAT shows different, or does
not decide within the conflict limit, gets new logic.

The netlist reader now also follows ``assign`` statements and reads
``1'b1`` as a constant 1; before, both read as an undriven net of value 0
in the proofs.

``make check-eco-proof`` (in ``make ci``) synthesizes two small designs
from ``tests/cases/eco_proof``: a 16-bit comparator that the new side
changes from ``>`` to ``>=``, which random words on 32 register bits do
not tell apart, and a carry built in another shape, which only the SAT
sweep can prove. The check wants new logic for the first and the frozen
net for the second. It was seen to fail twice on a copy of the script:
with every candidate taken as proven (the comparator was reused), and
with none proven by the sweep (the carry got new logic).

Figures of the script on run T42's and T43's final netlist (the two are
the same database, see below), from the patch stage's log:

============================================== ==========================
Figure                                         Value
============================================== ==========================
candidate pairs proven on at most 16 leaves    6,938
wider candidate pairs                          8,822
of them proven by the SAT sweep                8,436
miter                                          4,972 leaves, 61,726 gates
time of the script                             about 40 s
registers added                                611
logic cells added                              3,487
register inputs changed                        42
cells of the patch with fanout buffers         4,098
============================================== ==========================

The patch is about the size of E4's wrong one (3,485 logic cells), and a
sixth of the 19,230 cells of the exhaustive proof alone.

Sign-off's checks of the patch stage's database
===============================================

Before routing, the patch stage's database was given to ``signoff run
signoff/antthrush_eco.toml`` with ``--only``, one item at a time, each
into a folder of its own:

* ``equiv``: PASS, 6 of 6 items, 26 s. E4's patch had 198 registers
  different here.
* ``rtl``: PASS. 41 of 27,040 compare points rest on 20,000 random
  cycles (the peak search's squares), as on the frozen database.
* ``gatesim``: PASS, 20 of 20 items, 3,039 s, ``second_peak`` among them.
  E4 failed its equal-power case.

These runs read the unrouted patch; they say nothing of timing or
layout.

Run E7
======

E7 took the ECO stages at commit c838e47, with ``ECO_THREADS=8``, on a
copy of the final database of a frozen build of commit b01b07b at
``THREADS=8``. That build's final DEF is byte for byte the same as that
of the release run T43 (``cmp``), so E7 is the ECO half of T43 on the
same start.

========================================= =====================
Figure                                    E7
========================================= =====================
new cells in the ECO area after placing   1,054 (1,258 final)
clock offset before, after the taps       1.596, 0.096 ns
setup on estimates after first repair     -0.057 ns
setup on global routes, first repair      -2.387 ns
setup on global routes, second repair     +0.322 ns
hold on global routes                     -0.304 ns (see below)
detailed route                            0 markers, 3 antenna
                                          rounds, 1 antenna net
                                          left
setup on the routed extraction            -0.700 ns (TNS -20.5)
sizing stage: resized, weak-driver        112, 18
buffers
sizing stage: slew sizes, slew buffers,   5, 5, 1
antenna buffers
sizing stage's own view                   +0.477 ns, hold +0.051
sizing stage's reroute                    385 nets, 0 markers,
                                          2 antenna rounds, 0
                                          antenna nets left
final extraction, setup (slow)            +0.215 ns
final extraction, hold (fast)             +0.050 ns
cells added, removed, resized             5,391, 153, 89
frozen cells moved                        1,369 (2.48%)
placed cells (area)                       63,954 (1,164,974 um2)
========================================= =====================

The patch stage's hold figure on global routes, -0.304 ns, lies on
frozen paths into SRAM data inputs (``g_bank[1].u_code_bank`` ``A_DIN``),
whose nets the global router estimates; hold repair found 749 endpoints
and could not mend them within its margin. The sizing stage's
extraction of the routed database read -0.048 ns before its own hold
repair, and +0.051 ns in its view after it.

Detailed routing took most of the time. The route stage's first pass
ended clean, but each of its three antenna rounds, and each of the
sizing stage's, reran the router over the whole design, starting from
several thousand violations. At 8 threads, with another 8-thread run on
the machine most of the time, the route stage took 81 minutes and the
sizing stage 149, against 22 and 17 minutes in E4.

The cause was read off the databases. A dump of every instance's
location from the frozen, patch, route and sizing databases shows 10
frozen cells moved by the patch stage, and 1,449 more by the route
stage, all over the die, by 0.48 to 46 um: the antenna rounds'
``repair_antennas`` legalizes each new diode among unlocked frozen
cells. Each round thereby moves frozen cells under routed wires, and the
router must repair all of them. E7's 1,369 moved cells at the end are
under the goal of 3% (1,761), but far above E4's 34. Run E8 locks the
placed cells around the antenna repair, as the patch and repair stages
already do around their legalization.

Sign-off of E7
--------------

``signoff run signoff/antthrush_eco.toml`` ran on E7's database at
``-j 10``, with the frozen build under it as the frozen database. It was
stopped after 27 checks, before ``drc``, ``lvs``, ``goals`` and
``record``, once run E8 (below) was on its way, since its verdict could
no longer be a pass. Of the checks that ran, 25 passed, among them
``equiv``, ``rtl``, ``gatesim`` (20 of 20), ``bench``, ``mutants``,
``slack``, ``frozen``, ``antenna`` and ``ir``. ``routing`` was open on
the tool row only. ``electrical`` failed on one pin:

* ``A_DIN[9]`` of ``g_bank[2].u_code_bank``'s SRAM had 0.813 ns of slew at
  the slow corner, against the constraints' 0.595 ns for the SRAM pins.
  Its net is frozen, driven by an ``sg13g2_buf_2``, with a second load
  340 um away. The sizing stage's reroute and antenna round rerouted it
  and hung a second diode on it (``ANTENNA_562``), after the stage's own
  slew repair had run. The net was moved into that reroute by the frozen
  cells that the antenna rounds had moved.

The project's checks of E7's database passed: ``eco-check-route`` (ECO
area of 1,323 cells, chains of 1,945 to 1,948, frozen floorplan),
``eco-clock-report``, ``eco-four-state`` and ``eco-scan-shift``.

Run E8
======

E8 is E7's patch stage database taken through the route, sizing and
final stages again at commit 53e167d, where the antenna rounds of the
ECO stages lock every placed cell while the diodes are placed. It ran at
4 threads (E7: 8), so it does not repeat at ``ECO_THREADS=8``.

========================================= =====================
Figure                                    E8
========================================= =====================
route stage: antenna rounds, nets left    1, 0
route stage: first violations of the      646 (E7: 12,017)
antenna round's route
frozen cells moved by the route stage     0 (E7: 1,449)
route stage time, 4 threads               28 minutes (E7: 81 at 8)
setup on the routed extraction            -0.673 ns (TNS -17.9)
sizing stage: resized, weak-driver        90, 18
buffers
sizing stage: slew sizes, slew buffers    3, 5
sizing stage's own view                   +0.601 ns, hold +0.051
sizing stage's reroute                    326 nets, 0 markers,
                                          1 antenna round
final extraction, setup (slow)            +0.455 ns
final extraction, hold (fast)             +0.051 ns
cells added, removed, resized             5,358, 153, 70
frozen cells moved                        0 (0.12% moved or resized)
placed cells (area)                       63,921 (1,164,611 um2)
========================================= =====================

Sign-off of E8
--------------

``signoff run signoff/antthrush_eco.toml --record`` at ``-j 14`` ended
SIGNOFF OPEN with 28 checks passed and only the ``routing`` item
``top_layer`` open, a ``tool:`` row (``runs/e8_signoff.txt``). Setup is
+0.455 ns and hold +0.051 ns; ``electrical`` passes 19 of 19, DRC 3 of 3,
LVS 25 of 25; ``frozen``, ``equiv``, ``rtl``, ``gatesim`` (20 of 20),
``bench``, ``mutants``, ``ir`` and ``goals`` (5 of 5, among them the
moved cells and ``bench_second_cell_cycles`` = 239,659) pass. The run
wrote the ``antthrush_eco`` rows of ``runs/signoff.csv``. It took 55
minutes.

The project's checks of E8's database pass: ``eco-check-route`` (ECO
area of 1,291 cells, chains of 1,945 to 1,948, frozen floorplan),
``eco-clock-report``, ``eco-four-state``, ``eco-scan-shift`` and
``eco-current-density``. ``make handoff`` built its views, and
``make pinout`` on it gave the committed pinout unchanged.
``doc/timing_eco.rst`` is generated from this sign-off's output.

The release run T43
===================

``make signoff THREADS=8 ECO_THREADS=8 SIGNOFF_J=6 SIGNOFF_ECO_J=8`` ran
at commit c838e47 from an empty build folder. ``make signoff`` now runs
the frozen database's checks and sign-off beside the ECO's build.

* The frozen database's final DEF is the same as that of the build under
  E7, and its figures are T42's: 58,716 cells, sign-off setup +0.245 ns
  and hold +0.051 ns (``doc/timing_frozen.rst``, generated from T43's
  output).
* Its sign-off ended SIGNOFF OPEN with 27 checks passed and only the
  ``routing`` item ``top_layer`` open, a ``tool:`` row
  (``runs/t43_signoff.txt``). The project's checks ``check-route``,
  ``clock-report``, ``four-state``, ``scan-shift`` and
  ``current-density`` passed.
* The ECO half was stopped in its sizing stage, 35 minutes in. At the
  pace of E7's routing its sign-off would have ended after the session's
  time. T43 therefore gives no ECO verdict, and no ``make signoff`` from
  an empty folder has yet signed off both databases.

What is open
============

* One ``make signoff`` from an empty folder with the ECO signed off.
* A release run with the locked antenna rounds at ``ECO_THREADS=8``: E8
  ran its last stages at 4 threads on E7's patch.
