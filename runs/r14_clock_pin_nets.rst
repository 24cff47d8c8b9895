.. ===========================================================================
.. r14_clock_pin_nets.rst : release run T44, its clock pin slew, and run T45
.. ===========================================================================

==================================================================
R14 Release run T44, clock pins of partly buffered nets, run T45
==================================================================

Run T44 was the release run: ``make signoff THREADS=8 ECO_THREADS=8
SIGNOFF_J=6 SIGNOFF_ECO_J=8`` at commit caa0900 from an empty build
folder. Its frozen database failed sign-off's ``clocks`` check. This
record gives the cause, the closure stage's fix, and run T45, which
took T44's routed database through the fixed closure stage and the rest
of ``make signoff``.

T44's database is not T43's
===========================

Runs T42, T43 and a frozen build of commit b01b07b gave the same final
DEF byte for byte. T44's differs. Its stages up to placement gave the
same databases as T43's (``place.odb`` is the same file). The clock
tree stage's inputs were the same but for ``flow/common.tcl``, in which
commit 53e167d changed a procedure that the stage does not call
(``antenna_rounds``). Its log is the same as T43's up to the last
detailed placement, which mirrored 23,139 cells against T43's 23,140.
From there on the databases differ: 364 antenna diodes at global
routing against 385, 76 clock pin buffers in the closure stage against
70, and 58,682 cells in the final database against 58,716. The cause of
the one mirrored cell was not found. Both runs used 8 threads.

The failure
===========

Sign-off of T44's frozen database (``runs/t44_signoff.txt``): SIGNOFF
FAIL, 26 checks passed, ``clocks`` failed and ``routing`` open on the
tool row. Setup +0.249 ns, hold +0.060 ns; DRC, LVS (25 of 25), IR drop,
electrical, equiv, rtl, gatesim and mutants passed, as did the project's
checks of the routed chip. ``clocks`` failed its clock pin slew at the
typical corner, in both modes:

* ``u_core.u_spi.miso_bit`` and ``u_core.u_spi.command_address[0]`` had
  173.16 and 173.13 ps of slew at their clock pins, against 150 ps; no
  other of the 7,193 pins was over. The two other registers of their
  leaf net, ``bit_count[2]`` and ``bit_count[4]``, behind their own
  buffers, had 29 and 32 ps (sign-off's timing tables at the typical
  corner, functional mode).

The net is ``clknet_4_1_0_u_core.u_spi.fall_clk``: an ``sg13g2_buf_16``
at y = 1,856 um drives four SPI registers about 690 um away. The
closure stage gives a buffer of its own to each register clock pin over
0.14 ns at the slow corner, listing them before any buffer goes in. On
T44's routed database two pins of this net read 0.140 ns and got
buffers; the other two read 0.139 ns and got none. The two buffers'
inputs (``sg13g2_buf_4``) then hung on the long wire in place of two
register clock pins, and the wire was rerouted to them, so the two
unbuffered pins ended at 173 ps at the typical corner. T43's database
had no pin of this net over the threshold, and no buffer on it.

The rule the stage had, to list the pins before inserting, came from run
T24, where pins read under the limit after their neighbours' buffers,
on parasitics that no longer fitted the net. T44 shows the other half:
a pin just under the threshold before the insertion is over the limit
after it.

The fix
=======

Commit e837e31: the closure stage now buffers every register clock pin
of a leaf net that has a pin over the threshold, not only the pins over
it. On T44's routed database the stage then placed 83 clock pin
buffers, 7 more than in T44, the two pins above among them
(``clock_pin_net_buffers`` in the stage's figures). SRAM clock pins are
left out as before.

The same commit makes the stage keys name the files inside the checkout
by relative path. Before, ``design.json`` and the constraints were
named by absolute path, so a build folder's stages were run again for
another checkout of the same files.

Run T45
=======

T45 is ``make signoff THREADS=8 ECO_THREADS=8 SIGNOFF_J=6
SIGNOFF_ECO_J=8`` at commit e837e31 on a build folder that held T44's
stages up to the routing stage and its extraction, whose inputs are the
same at e837e31. The closure stage and everything after it ran anew, the
ECO half included. T45 is therefore not a run from an empty folder.

Frozen half
-----------

========================================= ===================== =====================
Figure                                    T44                   T45
========================================= ===================== =====================
clock pin buffers (of them whole-net)     76 (--)               83 (7)
closure stage: rerouted nets              576                   583
sizing stage's own view, setup, hold      --                    +0.322, +0.059 ns
final database: cells, area               58,682, 1,077,353 um2 58,689, 1,077,452 um2
sign-off setup (func, slow)               +0.249 ns             +0.231 ns
sign-off hold (fast)                      +0.060 ns             +0.060 ns
sign-off clock pin slew, typical          173.16 ps (fail)      passes
sign-off verdict                          FAIL (26 passed)      OPEN (27 passed, only
                                                                the tool row open)
========================================= ===================== =====================

T45's frozen sign-off (``runs/t45_signoff.txt``) passed every check but
the ``routing`` item ``top_layer``, which is the tool row. IR drop was
1.21% on VDD, the worst current density 0.545 of the limit (VDD,
Metal1), and the project's checks of the routed chip passed
(``check-route``: 54.6% placed, keep-out 677.4 um square and empty,
chains of 1,797 to 1,798; ``clock-report``: all 11 SRAM clock leads within 0.3 to
0.8 ns at the slow corner; ``four-state``; ``scan-shift``;
``current-density``). The
closure stage took about 9 minutes, sizing 11, and the GDS 17, at 8 threads.

The ``antthrush`` rows of ``runs/signoff.csv`` hold T45's figures. They
were written from the figures of its ``report.json``, in the command's
number format, since the checkout's copy that ``--record`` had written
was reset before it was saved.

The hand-off views of T45's frozen database were built by ``make
handoff`` (one OpenROAD session for each corner's Liberty model), and
``make pinout`` wrote a pad list equal to the committed
``doc/pinout.rst``.

ECO half
--------

The ECO stages ran at ``ECO_THREADS=8`` on T45's frozen database: patch
5 minutes, route 18, sizing 10, final 1, GDS 16.

========================================= =====================
Figure                                    T45 ECO
========================================= =====================
patch                                     4,098 cells, 611 registers
new cells in the ECO area after placing   1,057 (1,265 final)
clock offset before, after the taps       1.592, 0.044 ns
setup on global routes, second repair     +0.293 ns
detailed route                            0 markers, 1 antenna round,
                                          0 antenna nets left
setup on the routed extraction            -1.286 ns (TNS -5.88)
sizing stage: resized, weak-driver        98, 9
buffers, slew buffers                     5
sizing stage's own view                   +0.381 ns, hold +0.050
sizing stage's reroute                    328 nets, 0 markers
final extraction, setup (slow)            +0.253 ns
final extraction, hold (fast)             +0.049 ns
cells added, removed, resized             5,399, 153, 80
frozen cells moved                        0 (0.14% moved or resized)
placed cells (area)                       63,935 (1,165,422 um2)
========================================= =====================

The project's ECO checks passed on this database. Its sign-off was
stopped after 26 checks, before ``drc``, ``lvs`` and ``goals``, once
``clocks`` had failed (``runs/t45_signoff.txt``); ``equiv``, ``rtl``,
``gatesim`` (20 of 20), ``frozen``, ``slack``, ``electrical``, ``ir``
and ``mutants`` had passed. ``clocks`` failed its clock pin slew at the
typical corner:

* ``u_core.u_spectrum.u_peak.g_slot[5].slot_power[21]``,
  ``slot_power[1]`` and ``slot_index[6]`` had 214, 185 and 153 ps,
  against 150 ps.

All three are new registers of the second-peak slots, on the leaf net
``eco_gated_clock_10_0_0_net``: an ``sg13g2_buf_16`` of the ECO's own
tree at x = 2,100 um drives eight registers from x = 1,875 to 2,607 um.
The ECO area spans x = 1,910 to 2,410 um and y = 1,293 to 1,493 um; the
patch stage placed 235 of its cells outside it (``cells_placed_remote``),
among them ``slot_power[21]`` at (2,607, 1,595) um and ``slot_power[9]``
at (1,875, 1,614) um, and the tree that the stage builds for the new
registers left them on one leaf with registers inside it. The frozen chip's closure stage
buffers such pins; the ECO stages had no such step. E8's database,
with the same patch, passed this check.

The fix
-------

Commit 11672bc moves the closure stage's clock pin buffering into
``flow/clock_pins.tcl`` (``buffer_slow_clock_pins``), unchanged, and
calls it from the sizing stage as well when ``sizing_clock_pins`` is
set, which only the ECO's sizing stage does. The frozen stages do the
same as at e837e31: closure calls the same code, and the frozen sizing
stage leaves the step off.

Run E9
======

E9 took T45's ECO route database through the ECO's sizing and final
stages again at commit 11672bc, at 8 threads, on T45's frozen database
(the frozen stages' keys were written anew for the new input file and
their outputs kept, since their code is the same). Its sizing stage gave
28 register clock pins their buffers, 14 of them as the other pins of a
net with a slow one, and read setup +0.381 ns and hold +0.051 ns in its
own view after its repairs. The final stage's extraction then read setup
+0.078 ns and hold -0.078 ns at the fast corner (5,426 cells added,
0 frozen cells moved).

The GDS was streamed and ``make signoff-eco`` ran: the project's ECO
checks passed, and the sign-off was stopped after 24 checks, before
``ir``, ``drc``, ``lvs`` and ``goals``, since ``slack`` had failed
(``runs/e9_signoff.txt``). ``clocks`` now passed, with every clock pin
within 150 ps. ``slack`` failed hold at the typical and fast corners in
both modes: 4 endpoints at the fast corner, the worst -0.078 ns, from
``u_core.u_spectrum.u_peak.g_rank[1].entry[5]`` to the scan data input
(``SCD``) of ``g_slot[7].slot_power[21]``, a new register. The cause
was read afterwards on E9's final database and its extraction (fast
corner, functional constraints, six worst hold paths): each of the four
failing endpoints is a new second-peak register behind a clock pin
buffer. On the worst, the buffer's input lies at the end of the long
leaf wire (0.095 ns of wire delay, 0.183 ns of slew at the fast corner)
and the buffer adds 0.117 ns, so the register's clock edge comes 2.121
ns after the source's, against 1.362 ns at the launching register,
while its data passes one hold buffer (1.880 ns). The sizing stage had
put the buffers in at its start, on the extraction of the routed
database, and its hold repair judged the buffered leaf nets with no
wire at all, since their connections had changed.

Run E10
=======

Commit b380508 puts the clock pin buffers into an ECO stage of their
own, ``eco_clock_pins`` (``flow/eco_clock_pins.tcl``), between the ECO's
route and sizing stages. It loads the routed ECO database and its
extraction, buffers the pins with the same procedure, and routes the
changed nets as the repair stages do (unchanged cells locked). Its
database is extracted, and the ECO's sizing stage starts from that
extraction with ``sizing_clock_pins`` off. This is the frozen chip's
order too: closure buffers the pins and reroutes, and sizing repairs on
closure's extraction.

E10 ran these stages at 8 threads on a copy of E9's build folder, from
T45's ECO route database:

========================================= =====================
Figure                                    E10
========================================= =====================
clock pin buffers (of them whole-net)     28 (14)
clock pin stage: rerouted nets            34, 0 markers
sizing stage's start, setup, hold         -1.342 ns, -0.053 ns
sizing stage's own view, setup, hold      +0.378 ns, +0.050 ns
sizing stage: resized, weak-driver        100, 9
buffers, slew buffers                     5
sizing stage's reroute                    342 nets, 0 markers
final extraction, setup (slow)            +0.159 ns
final extraction, hold (fast)             +0.045 ns
cells added, removed, resized             5,432, 153, 80
frozen cells moved                        0 (0.14% moved or resized)
placed cells (area)                       63,968 (1,165,913 um2)
========================================= =====================

The sizing stage now sees the hold misses that the buffers make
(-0.053 ns at its start), and its view after repair (+0.050 ns) is
within 5 ps of the final extraction's (+0.045 ns). The clock pin stage
and its extraction took about 4 minutes.

The GDS was streamed and ``make signoff-eco SIGNOFF_ECO_J=6`` ran on
E10's database (signoff 1.6d, beside the first stages of release run
T46 at 8 threads, so the machine was loaded). The project's ECO checks
passed. SIGNOFF FAIL, 26 checks passed, with ``routing`` open on the
tool row and two checks failed (``runs/e10_signoff.txt``):

* ``slack`` and ``clocks`` passed: the hold misses of E9 are gone, and
  every clock pin is within 150 ps.
* ``drc`` failed M5Fil.h, the Metal5 coverage of an 800 um window:
  24.83% from (2000, 1200) to (2800, 2000) um, which holds the ECO area,
  against 25%. The fill of the GDS stage gave Metal5 wide tiles only,
  kept 1.0 um from drawn metal, and the ECO's reroutes there leave too
  little room for them. Commit 79eef55 gives Metal5 the passes of
  Metal3, whose filler rules are the same (``flow/gds_fill.toml``); a
  trial on run T46's databases is given there and in
  ``runs/r15_release.rst``.
* ``rtl`` failed: 364 of 7,995 registers' next states and 96 of 3,166
  SRAM inputs differ from the RTL, with 118 RTL registers and 3 netlist
  registers left without a partner. The check's folder holds a second
  reading of the RTL (``read_slang-optimised``), begun 45 minutes after
  the first, whose register count (7,995) is not the 8,093 of E8's
  passing run. In run T46's ECO sign-off, on a database with the same
  patch and the same stages, ``rtl`` passed 7 of 7 items. The reason why
  the command took its second reading in E10 was not read; the load of
  the machine is the one difference seen.
