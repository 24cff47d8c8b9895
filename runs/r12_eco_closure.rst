.. ===========================================================================
.. r12_eco_closure.rst : timing closure and sign-off of the second-peak ECO (runs E2 to E6)
.. ===========================================================================

=====================================================
R12 Timing closure and sign-off of the ECO (E2 to E6)
=====================================================

Run E1 (``runs/r11_eco_first_route.rst``) routed the ECO cleanly but missed
setup by 10.359 ns after extraction. Runs E2 to E4 took the ECO stages
again on run T42's final database (commit 088fd42), copied with its SPEF
and chain file into a build folder of their own, outside ``make signoff``.
Each of them started from the netlist of ``make eco-netlist``, which was
the same in every run (``cmp`` of ``synth.v``). The patch ran at 4 threads
and the routing and sizing stages at 8. The three runs test three changes:
placement, a second repair on the global routes, and repair on the
routed extraction.

Causes found
============

A probe read every routed net of E1's database and compared its length
with the half-perimeter of its pins. The ECO's nets came to 1.40 times
their half-perimeter, and the frozen nets to 0.85 times. The worst ECO
nets were two-pin nets between cells of the ECO area, 150 to 250 um
apart, that ran 1.3 to 1.7 mm. Their global-route guides showed the same
detours: the routes left the area to the west and south in steps of one
gcell and came back round its east side.

The frozen wires do not explain this. Over the ECO area the frozen chip
uses 8% of the Metal3 tracks, 3% of Metal5, 10% of Metal2 and 26% of
Metal4. The cause is the density of the new logic. E1 placed 98,538 um2
of new cells in bins round the area at 60% of the row area, with one site
of padding on each side of a cell. The frozen chip was placed at 45%. The
new nets then found no room inside the area.

Changes
=======

* **Placement** (``flow/settings_eco.tcl``, ``flow/eco_patch.tcl``). The
  new cells are placed by global placement, with the frozen cells locked.
  The new logic is held in a fence 250 um round the ECO area, at a
  target density of 0.55 and with the placement stage's padding. At the
  placement stage's density of 0.45, a 100 um fence did not converge
  (GPL-0305). With no fence, the placer left the area empty and put the
  cells among the peak search's.
* **Clock taps.** Each new clock tree moves its root to the frozen clock
  net whose arrival, plus the tree's own insertion delay, is nearest to
  the mean arrival at the frozen registers round the new ones. Only
  buffer outputs under the same clock gate qualify, within 150 um, and
  each net keeps a fanout of at most eight. This is judged on placement
  estimates.
* **Second repair on the global routes.** After the first repair and
  global route, the patch repairs again on global-route parasitics in a
  second incremental session. The frozen cells are locked while the
  resizer works. Its own legalization moved 1,280 frozen cells by a few
  sites in a trial before the lock.
* **ECO sizing stage** (``flow/eco_sizing.tcl``). The stage runs the
  frozen chip's sizing stage (``flow/sizing.tcl``) on the extraction of
  the ECO's routed database, then routes the changes. It aims 0.6 ns
  above zero, where closure aims 0.3 ns, and allows up to 400
  weak-driver buffers found among 2,000 paths. ``eco_final`` now starts
  from it.

Runs
====

The figures below are from the stages' figure files.

========================================= =============== =============== ===============
Figure                                    E2              E3              E4
========================================= =============== =============== ===============
placement                                 bins (as E1)    global, no      global, fence
                                                          fence           250 um, 0.55
new cells in the ECO area after placing   3,441           0               1,050
clock offset before, after the taps       not balanced    1.425, 0.011 ns 1.600, 0.101 ns
setup on estimates after first repair     -0.001 ns       +0.471 ns       +0.472 ns
setup on global routes, first repair      -4.343 ns       -4.008 ns       -1.939 ns
setup on global routes, second repair     none            stopped         +0.039 ns
detailed route                            0 markers,      not routed      0 markers,
                                          1 antenna round                 2 antenna rounds
setup on the routed extraction            -7.730 ns       ..              -1.174 ns
                                          (TNS -2,250)                    (TNS -14.7)
sizing stage: resized, weak-driver        544, 77         ..              103, 20
buffers
sizing stage's own view                   -1.470 ns       ..              +0.610 ns
sizing stage's reroute                    stopped         ..              409 nets,
                                                                          0 markers
final extraction, setup (slow)            ..              ..              +0.326 ns
final extraction, hold (fast)             ..              ..              +0.044 ns
frozen cells moved, resized               0, 38           0, 10           0, 77 (0.13%)
placed standard cells (area)              ..              ..              64,037
                                                                          (1,166,289 um2)
========================================= =============== =============== ===============

Notes on the runs:

* **E2** is the E1 patch on T42's database, followed by the new sizing
  stage. The routed nets were too slow for sizing: its view stayed at
  -1.470 ns. Its detailed route of the changes then began with 23,765
  violations and had 4,304 left after five optimization passes. It was
  stopped there.
* **E3** is the unfenced global placement. Its patch was stopped after
  the first global-route figure. An earlier unfenced patch without the
  second repair was routed, but it was not taken further.
* **E4** with a sizing margin of 0.3 ns read +0.313 ns in the sizing
  stage's view and -0.074 ns on the extraction of its result, at one
  endpoint. That endpoint is ``g_rank[5].entry[10]`` in the peak search,
  behind a chain of ``sg13g2_nor4_2`` and ``sg13g2_nand4_1`` cells. The
  reroute of the changes had taken 0.387 ns. With the margin at 0.6 ns
  the result is the column above. The stages took 11 minutes (patch),
  22 (route), 1 (extraction), 17 (sizing) and 1 (final).

Sign-off of E4
==============

``signoff run signoff/antthrush_eco.toml`` ran on E4's database, with
run T42's build folder as the frozen database (``runs/e4_signoff.txt``).
The verdict was SIGNOFF FAIL, with 23 checks passed. Setup was +0.326 ns
and hold +0.044 ns, as in the flow. The frozen check passed, and so did
LVS (25 of 25), DRC, IR drop, antennas, crossings, the bench and
mutants. Sign-off counted 34 cells moved, against the goal's 1,761. The
project's own checks of the ECO database all passed: ``eco-check-route``,
``eco-clock-report``, ``eco-four-state`` and ``eco-scan-shift`` (chains of
1,945 to 1,948).

The failures and their causes:

* **equiv, rtl, gatesim: the patch was wrong.** Sign-off's equivalence
  check found the next states of 198 registers different from the
  patched synthesis: the entries of ranks 1 to 5 of the peak search. The
  gate-level bench failed ``second_reset``. In that test all powers are
  equal, and register 0x50 read 0x2000 where 0x3 was expected.
  ``scripts/eco_netlist.py`` had matched nets by structure and also by
  random simulation. Random words equal on all 4,096 bits were taken as
  equal logic. A comparator that differs from a frozen one only when two
  32-bit powers are equal gives the same random words as that frozen
  net, so the patch reused the frozen net and broke the tie rule.

  A probe simulated both netlists on words whose bus bits take the
  values of their bit index, so that equal-width buses are equal. It
  showed the same registers different. On random words alone it showed
  them equal.

  Three remedies were tried on the patch of run T42's database:

  - Matching by structure alone is correct by construction. It gave
    28,428 new cells and 4,523 changed register inputs, because the new
    synthesis builds equal logic in other shapes.
  - Index-correlated values in half of each random word (so that buses
    of equal width carry equal values) gave 3,329 new cells. Sign-off's
    equivalence check on that patch's database (``--only equiv``) found
    460 registers different, more than before.
  - A candidate equal in its random words is now taken only if both cones
    depend on at most 16 registers and ports together and agree on every
    assignment of them. This is exhaustive simulation, and therefore a
    proof. The script then gave 19,230 new cells, 2,209 changed inputs,
    4,596 nets matched and 14,359 candidates refused, in 15 s. The
    script ran on its own; no patch stage, route or sign-off was run on
    it. A patch of that size cannot be placed in the ECO fence.

  The committed script is the third variant: it is correct, but it does
  not yet give a usable patch. The next step is a SAT proof for the wide
  cones, such as comparators and adders, that exhaustive simulation
  cannot cover.
* **electrical: slew.** A frozen butterfly net reached 2.596 ns of slew
  at the slow corner, against a limit of 2.507 ns. The ECO's routing had
  rerouted it, and its driver is an ``sg13g2_xor2_1``, which has no
  larger size. The sizing stage now sizes up every driver within 15% of
  its slew limit, or buffers it when it is at its largest size (run E5).
* **goals: no figure.** The bench printed no second-peak cycle figure.
  The bench patch now prints ``FIGURE second_cell_cycles`` after the
  directed list.
* **record.** ``runs/signoff.csv`` has no row for the ECO yet. The first
  ECO run of ``make signoff`` records one.
* **routing: the tool row.** The pending row now names both
  configurations (``antthrush*``).

Run E5 repeated E4's sizing and final stages on E4's routed database,
with the slew repair. It sized up 1 driver and buffered 5 (a margin of
15%). The final extraction read +0.324 ns setup and +0.046 ns hold, with
76 frozen cells resized and none moved. E5 was not signed off, because
the fault in the patch stands below it.

Run E6 started the whole ECO again with the index-correlated words. It
was stopped after its patch stage, once that patch failed the
equivalence check.

A repeat of E4's patch stage, after ``flow/eco_patch.tcl`` was
reorganized (the bin placer of E1 removed, the shared procedures
factored), gave figures identical to E4's at 4 threads.
