.. ===========================================================================
.. r10_sizing_stage.rst : sizing on the closure database's own extraction
.. ===========================================================================

==========================================
R10 Sizing on the closure database's wires
==========================================

Runs T29 to T32 left setup misses of 0.6 to 1.2 ns on the butterfly's
block-exponent loop (``stage_shift`` and ``product_running`` through the
butterfly to ``stage_mask``) that closure's own view read as met. Closure
judges every net that its repairs change on estimates or on no wire at
all, since the extraction that it reads no longer fits those nets. This
pass adds a stage after closure that works on an extraction fitting every
net of the database. Every figure below is the flow's own timing
(``flow/timing.tcl``) on an extraction with the corner capacitance
scales, in the functional mode at the slow corner, unless it says
otherwise; on T29 and T31 that timing equalled sign-off's.

The sizing stage
================

``flow/extract.tcl`` now extracts the closure database too, and
``flow/sizing.tcl`` reads that SPEF and runs ``repair_timing`` with gate
sizing alone. A resized cell keeps its nets, whose extracted wires the
timing engine keeps while it takes the new pin loads, so the view stays
exact. Pin swaps, new buffers and removed buffers are left out: their nets
carry no wire on that view. A probe on T32's closure database showed both:

==================================================== ============ ==============
T32's closure database (-0.627 ns)                   repair view  same, SPEF read anew
==================================================== ============ ==============
sizing only, 20 cells                                +0.010 ns    +0.010 ns
sizing and pin swaps, 12 cells, 22 swaps             +0.098 ns    -0.101 ns
==================================================== ============ ==============

Hold repair follows the sizing, and the changes are legalized, rerouted
and checked for antennas with the procedures that closure uses, now shared
in ``flow/repair.tcl``.

Padding, reroute and antennas
=============================

Three trials on T32's closure database (4 threads) each went through
reroute and extraction:

========================================== ============ ============ ============
Trial                                      T33          T34          T35
========================================== ============ ============ ============
cells resized                              19           19           19
legalizer moves, total (largest)           689 (66) um  120 (65) um  295 (65) um
antenna buffers                            --           --           2
setup after reroute and extraction         -0.555 ns    +0.031 ns    -0.334 ns
hold, fast                                 +0.053 ns    +0.053 ns    +0.054 ns
antenna nets left                          2            2            0
========================================== ============ ============ ============

T33 legalized the resized cells with the flow's padding of one site while
every other cell was locked, which sent them up to 65.7 um from their
nets. Without padding the 19 resized cells moved 5.8 um in all (a probe
without the hold buffers); the largest moves left in T34 and T35 are hold
and antenna buffers. The legalizer now runs without padding after routing
(closure too), and the routed database's placement check
(``make check-route``) leaves the padding out.

T34 kept the two antenna nets that T32's closure had left (202.35 and
226.80 on Metal2 against 200). Three rounds of diodes, placed beside the
gates, made one of them worse (212.73). The stage now puts a
``sg13g2_buf_8``, with three times a two-input cell's gate area, in
front of each gate pin over the ratio before its repairs; T35 ended with 0
antenna nets and no antenna round.

T35 also showed how much the reroute moves timing. The same 19 cells were
sized as in T34, and a few of their nets came back longer: the output of
``_39359_`` read 56 fF against 32 fF, and the worst path -0.334 ns against
T34's +0.031 ns. Sizing alone had reached +0.010 ns in its view, with the
cells on the path at their largest size (``sg13g2_nand4_1``,
``sg13g2_xor2_1``, ``sg13g2_o21ai_1``), so it left no room for that.

Buffers behind weak drivers
===========================

T36 (``make signoff`` from an empty build folder at 9006b65) read -1.045 ns
on its closure database, and sizing stopped at -0.118 ns in its view. The
worst path had an ``sg13g2_xor2_1`` and an ``sg13g2_nand4_1`` driving 49 fF
and 39 fF of wire, 1.59 ns between them. The stage now puts a buffer beside
every gate at its largest size that drives more than 25 fF of wire on a
path under the margin. The buffer takes over the driver's net, and a copy
of the extraction hangs that net's wire on the buffer's output, so that
only the short new nets between gate and buffer carry no wire. The
buffers stay only if the worst slack improves.

========================================== ============ ============
T36's closure database (-1.045 ns)         T36          T37
========================================== ============ ============
cells resized                              27           27
buffers behind weak drivers                --           6
sizing view                                -0.118 ns    +0.268 ns
setup after reroute and extraction         -0.063 ns    +0.223 ns
hold, fast                                 +0.052 ns    +0.052 ns
rerouted nets                              81           116
========================================== ============ ============

T36 was stopped after the flow's timing. Its ``make check-route`` had
failed on the padding check (327 cells), which led to the change above.
T37 was a trial at 4 threads on a copy of T36's closure database.

Release runs
============

T38 (``make signoff THREADS=8 SIGNOFF_J=8`` at 5c96dd0, in T36's build
folder, whose stages through closure had the same inputs) rebuilt the
sizing stage with figures equal to T37's (view +0.268 ns, 116 rerouted
nets, no antenna round, no router marker) and wrote the final database.
The machine was restarted during its GDS stage, so T38 has no timing or
sign-off figures.

T39 is the same command at 5c96dd0 from an empty build folder. Its
closure stage did not repeat T36's: at the same thread count it put 70
buffers at clock pins against 73, 12 useful-skew cells against 16 and
read -0.150 ns on its own extraction against -1.045 ns. The cause was not
traced. Sizing then went from -0.150 to +0.328 ns in its view with 14
resized cells and 4 buffers behind weak drivers.

========================================== ============
T39, stage                                 figure
========================================== ============
closure, on its own extraction             -0.150 ns
sizing view (14 resized, 4 buffers)        +0.328 ns
final, flow timing, setup, func, slow      +0.247 ns
final, flow timing, hold, func, fast       +0.056 ns
final, flow timing, hold, shift, fast      +0.051 ns
rerouted nets, closure and sizing          618 and 58
antenna nets, router markers               0 and 0
placed standard cells (area)               58,716 (1,077,285 um2)
========================================== ============

T39 ended SIGNOFF FAIL with 25 checks passed (``runs/t39_signoff.txt``).
Setup at sign-off was +0.247 ns and hold +0.051 ns, both equal to the
flow's own figures. The ``slack`` check failed only on the setup row left
in ``signoff/pending``, under which nothing failed any more, so the row
was removed. The ``electrical`` check failed on one pin:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 197 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst place25291/X 625.5 fF (at most 600)

``place25291`` is a ``sg13g2_buf_2`` of placement repair that drives a
1 mm net. Closure sizes up the buffers over their limit on the routing
stage's extraction, where this one read 0.587 pF. Closure's own reroute
then took the net to 0.625 pF, and no later stage checked it. The sizing
stage now sizes up buffers on closure's extraction as well. T40, a copy
of T39's build folder from the sizing stage on at b58b21f, sized up that
one buffer and then failed on another ``sg13g2_buf_2`` at 601.1 fF,
which had read 0.600 pF on closure's extraction. Sizing now takes every
buffer within closure's capacitance margin (15%) of its Liberty limit to
the next size that holds its load with the margin. On T39's closure
database that is 20 buffers, all of placement repair.

========================================== ============ ============ ============
Run                                        T39          T40          T41, T42
========================================== ============ ============ ============
buffers sized up for capacitance           --           1            20
cells resized in sizing                    14           15           34
sizing view, setup                         +0.328 ns    +0.328 ns    +0.328 ns
rerouted nets in sizing                    58           60           98
final, flow timing, setup, func, slow      +0.247 ns    +0.244 ns    +0.245 ns
worst buffer load at sign-off              625.5 fF     601.1 fF     within limit
========================================== ============ ============ ============

T40 was stopped during its DRC run, once its ``electrical`` result was
known. Its other checks up to then passed. T41 is T40's copy again at
088fd42, and T42 is ``make signoff THREADS=8 SIGNOFF_J=8`` at 088fd42 from
an empty build folder. T42's closure repeated T39's figures (70 clock pin
buffers, 618 rerouted nets), and both runs ended SIGNOFF OPEN with 27
checks passed. Only the ``routing`` item ``top_layer`` stays open, on its
``tool:`` row, and every project check passed (``runs/t42_signoff.txt``).

========================================== ============ ============
Run (sign-off figures)                     T41          T42
========================================== ============ ============
setup, func, slow                          +0.245 ns    +0.245 ns
hold, worst (shift, fast)                  +0.051 ns    +0.051 ns
electrical                                 19 of 19     19 of 19
DRC, LVS                                   0, 25 of 25  0, 25 of 25
verdict                                    OPEN         OPEN
========================================== ============ ============
