.. ===========================================================================
.. r20_rtl_readings.rst : the rtl check's readings under load, and the mend
.. ===========================================================================

=================================================
R20 The rtl check under load, and its mend
=================================================

Sign-off's ``rtl`` check failed on the ECO database of release 1.0.2 in
its release run T59, and on T16, E4, E10 and a rebuild of release 1.0
before it (``runs/r18_rtl_check.rst``), each time after it had left its
reading of the RTL as written for an optimised one. This record gives
full ECO sign-offs of T59's database in the conditions of that run, what
they show of the check's readings and times, the cause in the RTL, the
mend, and full ECO sign-offs of the mended release. The check's own
files (its folder ``BUILD/signoff/NAME/rtl``) and ``signoff help logic``
are the sources; the command was not read, changed or wrapped. The
processes of each sign-off were sampled every 10 s (``ps``) and the
threads of the command's own process every 20 s (``/proc``), by shell
loops outside the project.

The check's readings and limits
===============================

Each reading of the RTL has a folder with its Yosys script, command line
and log; the proof's ABC files (``abc.aig``, its command line, log and
counterexamples) and ``points.txt`` lie at the top.

* ``read_verilog-written`` stops at once in every run, on the first
  ``return`` of the ``case`` in ``cosine_table`` of
  ``rtl/antthrush_codegen.sv`` (``syntax error, unexpected
  TOK_CONSTVAL``).
* ``read_slang-written`` reads the RTL as written: ``proc``,
  ``flatten``, ``opt_expr -keepdc``, ``wreduce -keepdc``, ``alumacc``,
  ``memory_map``, no register merging. Its Yosys run takes under a
  minute; its log stays empty (``-q``).
* ``read_slang-optimised`` adds ``synth -run coarse:fine``, ``opt -fast
  -full``, ``memory_map`` and ``opt -full`` before mapping.

On the reading as written the proof ran ABC six times in each of T60
to T62 below, the first time as ``&fraig -x -C 100; &sat -a -z -C 100`` and the
last as ``&fraig -x -C 3000; &sat -a -z -C 3000``, and then the random
runs (64 runs of 20,000 cycles) for the points left undecided. Between
the ABC runs no child process of the command ran for the check: that
work is done inside the command's own process, which also serves its
other checks. During the reading as written that process used 104% to
112% of one core in every 20 s sample (T60, 13:20 to 13:41), that is, it
was bound to one core. Patience is 12 in both configurations.

Before the mend
===============

Full sign-offs of T59's ECO database (run T57's build folder, commit
b64058d), each ``signoff run signoff/antthrush_eco.toml -j 8`` with its
own ``--out``, as ``make signoff-eco`` runs it, and at patience 12. The
reading as written starts when its folder is made (its script's time);
its Yosys run ends at the folder's last change; the six ABC runs follow;
the proof ends with the points list.

====== ================================== ======== ======== ================= ======== ======= ==========================
Run    Beside it                          Reading  Yosys    ABC runs (first,  Points   rtl     Verdict of rtl
                                          begins   run ends last)             list     check
====== ================================== ======== ======== ================= ======== ======= ==========================
T59    a CI run at nice 19, until 11:20   10:51    10:52    (overwritten)     --       2,861 s fail: the optimised
                                                                                               reading, begun at 11:29
T60    a CI run at nice 19 for the first  13:18:18 13:21:57 13:25:07,         13:57:04 2,391 s pass, as written
       17 minutes                                           13:54:42
T61    release build T63 at 8 threads     14:04:30 14:07:21 14:10:45,         14:43:49 2,446 s pass, as written
       (synthesis to routing), a CI run                     14:41:01
       at nice 19
T62    release build T63 at 8 threads     14:48:27 14:57:26 15:10:55,         15:28:08 2,486 s pass, as written
       (routing to sizing)                                  15:25:16
====== ================================== ======== ======== ================= ======== ======= ==========================

T60 to T62 each ended SIGNOFF OPEN with only the tool row open. Their
points lists hold only the 41 bits of ``u_peak.squares`` that the proof
left undecided and the random runs then passed. The failure was not
reproduced: the three runs spent 38.8 to 39.7 minutes on the reading as
written and kept it, where T59 had left it for the optimised reading 38
minutes after it began, so the time on that reading alone does not tell
when the command takes the next one, and its files do not say why it
did in T59. What the runs do show is that the reading as written, about
four minutes when the check runs alone (R18), takes about 40 minutes in
a full sign-off at ``-j 8``, bound to the one core of the command's
process, and that the verdict then rests on whichever reading the
command ends on.

The cause
=========

The optimised reading fails because its registers are not the netlist's.
Synthesis (``flow/synth.tcl``: ``synth``, then ``abc`` on mapped cells)
merges flip-flops whose next states are the same bit and removes those
that hold a constant; the optimised reading merges only whole words and
keeps the rest. Every register that T59's check left without a partner
is such a bit:

* ``u_lanes.u_timebase`` registered the single code and carrier steps
  beside the double steps, which hold the same bits shifted by one
  (42 flip-flops);
* ``u_load`` registered the table terms x, 3x, -x and -3x of both
  carrier halves, whose low bits are equal, and all sixteen point parts,
  whose bit 0 is the same parity (59);
* each lane registered a band sum and difference with the same bit 1
  (8); the code generator registered cosine, sine and their negatives
  with a shared bit 0 and a repeated sign bit (3); the capture banks
  registered the broadcast's read strobe a second time (1); the
  butterfly's multiplier registered bit 32 of the real part's first sum
  word, which is always 1 (1);
* the last four, the spectrum's ``code_input_mask`` and ``stage_shift``
  (with the netlist's ``code_input_mask[0]`` and ``u_scale.stage_shift``
  on the other side), are fed by the registers above: the masks follow
  the load and code points, the stage shift the masks. No file of the
  check says why they lost their partners.

A diagnostic comparison, outside the project, repeated the optimised
reading's Yosys steps on the RTL and paired its registers with the
flip-flops of the flow's synthesised netlist by name (instance or output
net, any alias of the register's output). On release 1.0.2's ECO RTL and
netlist it left 140 RTL registers unpaired: the check's list but for
the second strobe register, ``code_input_mask`` and ``stage_shift``,
which it paired through their aliases, and besides them the lane steps'
bit 0, which is always 0, the squares' bits 1 and 31, the code
generator's ``remainder[2:0]`` and the best-lane bit 2, all constants
that synthesis removes.

The mend
========

Commits 1823c32 and c5c2507 change the RTL so that no two flip-flops
hold the same bit and none holds a constant; the chip's function and the
testbench are unchanged, and ``eco/second_peak.patch`` applies with the
same changed lines:

* the timebase holds the double and triple steps and wires the single
  steps from the double ones;
* the load unit holds the two phases and the second table's enable, and
  the carrier tables follow the registers; one register holds the
  points' parity;
* the lane's sum step holds bits 7 to 1 and the difference step bits 7
  to 2; the code generator holds ``remainder[12:3]``, ``cosine[9:1]``,
  ``sine[8:1]`` and ``-sine[8:0]``; the capture banks take the
  broadcast's delayed read strobe; the multiplier holds bits 31 to 0 of
  the real part's first sum word; absent lanes of the best-lane tree have
  lane number 0; the peak unit holds each square as bits 30 to 2 and 0.

The squares, the only points that the proof could not decide, are now a
Dadda tree written out bit by bit with one final adder, as the
butterfly's multiplier is, so that synthesis keeps the tree's full
adders and the proof can follow them. All 65,536 inputs of the new
square function were simulated against v * v (Verilator) with no
difference.

After the mend, the diagnostic comparison pairs all 7,163 frozen and all
7,761 ECO registers, in both directions, and the synthesised netlist has
42,217 cells with 7,163 flip-flops (42,361 and 7,190 before). A first
commit also held only the lower bit of the spectrum's code input mask;
``make unit`` failed on it (the random case drives code points beyond
the code generator's bound), and c5c2507 restored both bits. The release
run of 1823c32 and 7b91d9c was stopped at the clock-tree stage for that.

After the mend
==============

Run T63: ``make signoff THREADS=8 ECO_THREADS=8 SIGNOFF_J=6
SIGNOFF_ECO_J=8`` from an empty build folder at commit c5c2507, in a
fresh checkout beside the project's lock.

Frozen database, sign-off at ``-j 6`` beside the ECO's build at 8
threads: the ``rtl`` check read the RTL as written (folder at 16:15:54,
Yosys run ended 16:19:25) and ran ABC once, 16:36:03 to 16:36:43, with
``-C 3000``; its points list is empty. It passed in 1,286 s: 7,326 of
7,326 registers' next states, 7,150 registers' clocks and resets and
3,166 macro inputs proved, and no random runs, since no point was left
undecided. The check took 17 minutes from the end of the reading to the
proof's end, where T60 to T62 took 31 to 37 minutes on release 1.0.2's
ECO database and T59's frozen sign-off 1,813 s. The diagnostic
comparison pairs all 7,163 RTL registers with the final netlist's
flip-flops; the netlist has three more, the scan lockup latches.

The sign-off of the frozen database ended SIGNOFF FAIL: 27 checks
passed, ``drc`` (no marker: the rail ends lie on the grid, see below),
``lvs``, ``equiv``, ``bench``, ``mutants`` and ``slack`` among them
(setup +0.144 ns at the slow corner, hold +0.022 ns), the tool row open,
and ``clocks`` failed on one item: the shift-mode port skew at the slow
corner is 1.803 ns against 1.2 ns, with the four sample registers
``u_capture.sample[0]`` to ``[3]`` at 5.737 ns against a mean of
3.933 ns. In shift ``core_clk`` reaches them through the front-end clock
multiplexer and the tree that the tree builder made for all 169 front-end
clock registers; they stand at the west pads at y = 1,826 um, on a leaf
of that tree that the repair buffered for length (two ``sg13g2_buf_16``
and a clock pin buffer). In release 1.0.2 (T59) they hung on a separate
two-level tree below a clone of the multiplexer's output driver
(``clonenet_1_u_core.fe_clk_int``, four sinks), which placement's repair
had made, and were within the limit; in T63 no such clone was made.
Commit e80655a gives each group of sample registers farther than 500 um
from the multiplexer a copy of it before the tree builder runs. On T63's
placed database, in a scratch folder, the clock tree stage made one copy
for ``sample[0]`` to ``[3]``; with placement parasitics at the slow corner
they then see the shift edge at 4.31 ns against a core_clk register mean
of 4.87 ns, where T63's own clock tree stage gave 6.83 ns against
4.80 ns. Run T65 then built the frozen database at commit 2f7d8ce in a
folder holding T63's stages through placement (their digests' inputs
unchanged), from the clock tree stage on (8 threads), and ran sign-off's
``clocks``, ``slack`` and ``electrical`` checks alone on it
(``--only``, ``-j 4``): all passed. The shift-mode port skew is 1.094 ns
(limit 1.2 ns; the latest register is now in the butterfly, the sample
registers within it), the front-end port skew 1.592 ns (limit 1.83 ns)
after the closure stage's four sample delay cells, setup +0.011 ns and
hold +0.018 ns. The rest of sign-off and the ECO were not run on T65.

The ECO's build stopped in the patch stage (RSZ-0074: the second repair
round's resizer found a global route of
``u_core.u_regs.read_stage_middle[20]`` that reaches one of its three
loads). Commit bb9d1a3 lets that round fall back to placement estimates
on that error alone. ``make eco THREADS=8 ECO_THREADS=8`` at bb9d1a3 in
T63's folder then redid the patch stage and everything after it: the
round fell back (setup -1.593 ns on the global routes after it, against
-0.481 ns in T59), and the ECO's final database has setup -0.104 ns and
hold +0.026 ns at its own stage's estimate, 64,910 cells, 0 cells moved.

``make signoff-eco SIGNOFF_ECO_J=8`` on that database (T63's ECO
sign-off), beside a second full ECO sign-off (T64) started a minute
later and the build T65: the ``rtl`` check read the RTL as written (its
Yosys run ended at 18:29:02); its folder shows a first ABC run ended by
18:43:53 and the last one, with ``-C 3000``, from 18:50:12 to 18:51:31,
and the check ended with an empty points list at 18:54:16, 25 minutes
after the reading, passing in 1,648 s with every point proved. This
run's folder was not sampled while it ran, so the runs between are not
known. The same sign-off
fails ``slack`` (setup -0.104 ns, one endpoint, the path to
``u_scale.stage_shift[0]``), ``electrical`` (two pins over their
capacitance limit, by 15.1 fF and 6.8 fF) and ``clocks`` (the shift-mode
port skew of the frozen database, 1.781 ns); the tool row is open.

T64, the second full ECO sign-off started a minute after T63's, was
killed at 18:51 (exit status 137, a SIGKILL) before its ``rtl`` check
ended: its reading as written had ended at 18:11:17, and its proof had
written a 970 KB ``abc.aig`` at 18:34:00 with no ABC run after it. When
looked at (19:09), the command's process of T63's ECO sign-off held
17 GB and the machine 34 of its 47 GiB, with the build T65 beside them;
the kernel's log could not be read here, so the cause of the kill is not
known. T64 gives no verdict.

T63's ECO sign-off was stopped at 19:42, before its ``drc`` and ``lvs``
checks ended, so that a further full ECO sign-off, T66, could run alone
with the build T65 (``runs/t63_eco_signoff.txt`` holds its 28 finished
checks). T66 (``signoff run signoff/antthrush_eco.toml -j 8`` on the same
database, beside the end of the build T65) passed ``rtl`` with every
point proved, in 2,437 s on the reading as written: its Yosys run ended
at 19:45:32, ABC ran from 19:55:50 to 19:57:08 and, with ``-C 3000``,
from 20:17:22, and the points list was empty at 20:24:27, 39 minutes
after the reading. Its process held 18.6 GB and used 109% of a core when
looked at (20:10). T66 fails ``slack``, ``electrical`` and ``clocks`` as
T63's ECO sign-off does; it was stopped at 20:30, with 27 checks
finished, before its ``drc``, ``lvs`` and ``mutants`` checks ended.

Two full sign-offs of the mended ECO database (T63's and T66) thus
passed ``rtl``, each on the reading as written and with no point left to
the random runs. Neither took the optimised reading, so that reading's
verdict on the mended RTL rests on the diagnostic comparison above, not
on the check.

The keep-out obstruction
========================

Commit 7b91d9c rounds the obstruction's edges outward onto the 5 nm
grid in the blockages stage (3,072.380 um), and the final stage no longer
moves supply shapes (``flow/retired/snap_supply_shapes.tcl`` holds the
procedure that release 1.0.2's final stage ran). In T63 the grid
generator ended the rails on the grid: a diagnostic OpenROAD script
counted 0 of 169,905 supply shapes and vias off the grid on the pdn and
final databases (180 on T57's pdn database), and sign-off's DRC found no
marker on the frozen database.
