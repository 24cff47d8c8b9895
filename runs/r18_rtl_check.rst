.. ===========================================================================
.. r18_rtl_check.rst : why sign-off's rtl check failed under load, and the fix
.. ===========================================================================

=========================================
R18 The rtl check's verdict under load
=========================================

Sign-off's ``rtl`` check compares the final netlist, register by
register, with the RTL. It passed on most routed databases and failed
on a few (T16, E4, E10, and a rebuild of release 1.0), each time with
the same signature: hundreds of registers' next states and 96 SRAM
inputs differing, 118 RTL registers and 3 netlist registers
(``code_input_mask[0]``, ``u_scale.stage_shift[0]`` and ``[1]``)
without a partner, and a third reading of the RTL in the check's folder.
This record gives what the runs show about the cause and the fix.

The check's readings
====================

The check's folder (``BUILD/signoff/NAME/rtl``) holds one folder a
reading of the RTL, each with its Yosys script (``read.ys``), command
line and log, and at the top the proof's ABC files (``abc.aig``, its
command line and log) and ``points.txt``, the points not proved:

* ``read_verilog-written``: Yosys's own Verilog reader. It stops at once
  on ``rtl/antthrush_codegen.sv`` line 98, the first ``return`` in the
  ``case`` of the function ``cosine_table`` (``syntax error, unexpected
  TOK_CONSTVAL``), in every run.
* ``read_slang-written``: ``read_slang`` with the RTL as written
  (``proc``, ``flatten``, ``opt_expr -keepdc``, ``wreduce -keepdc``,
  ``opt_clean``, no register merging), so that registers keep the RTL's
  names and widths. Every passing run in this record ended on this
  reading, with its ``points.txt`` listing only undecided registers
  (43 bits of ``u_peak.squares``), which rest on the random runs.
* ``read_slang-optimised``: the same reader followed by ``synth -run
  coarse:fine`` and ``opt -full``. The failing runs of the records (T16,
  E4, E10) and the failing rebuild of release 1.0 hold it, begun 37 to
  45 minutes after the second. In E10 it counted 7,995 registers, where
  E8's passing run counted 8,093, and in the failing rebuild its points
  list the netlist's ``code_input_mask[0]`` (a two-bit register in
  ``antthrush_spectrum.sv`` whose upper bit synthesis drops) and the two
  ``stage_shift`` bits of ``antthrush_fft_scale.sv`` without a partner,
  with 118 RTL registers. A register without a partner is a free input
  to the comparison, so that every register and SRAM input fed by one
  differs. The failures are those of this reading's names, not a
  difference in function: the same databases, or databases of the same
  flow, passed on the second reading in other runs.

No file in the folder says why the command left the second reading for
the third; the folders of the failing runs went with their machines.

Runs of the check
=================

``signoff run signoff/antthrush.toml --only rtl``, each with its own
``--out``, on routed frozen databases. T50's database is release 1.0's
flow with stage digests (commit f969040); T52's is release 1.0.1's
(commit 77d7e9a, digests equal to T54's). Patience 1 and 4 were run from
configurations that differ from the committed one in that key alone.

======== ========== ======== =================================== ======= ===========
Run      Database   patience load                                time    verdict
======== ========== ======== =================================== ======= ===========
x1       T50        4        two flow runs at 8 threads          245 s   PASS 7 of 7
x2       T50        12       the same                            236 s   PASS 7 of 7
x3       T50        1        the same                            225 s   PASS 7 of 7
x4       T50        1        the same, the check at nice 19      288 s   PASS 7 of 7
x5       T50        12       the same, the check at nice 19      289 s   PASS 7 of 7
x6       T50        1        the same, the check at nice 19,     1,837 s PASS 7 of 7
                             16 busy loops at nice 10
T50      T50        4        full sign-off at ``-j 6`` beside    1,918 s PASS 7 of 7
                             the ECO's build at 8 threads, part
                             of it with the busy loops above
r1, r2   T52        12       T50's sign-off, T52's frozen        236 s,  PASS 7 of 7
                             checks and T53's ECO build          230 s
x7, x8,  T52        1, 4, 12 the first stages of T54 and T55,    197 s,  PASS 7 of 7
x9                           the check at nice 19                195 s,
                                                                 195 s
x10, x11 T52        1, 12    global routing of T54 and T55,      558 s,  PASS 7 of 7
                             32 busy loops at nice 15, the       557 s
                             check at nice 19
======== ========== ======== =================================== ======= ===========

Every run ended on ``read_slang-written``. The check alone needs about
four minutes: under a minute to read, 40 s for ABC's proof, three
minutes of random runs for the undecided points. The same check took
180 s on T50's scan-stage netlist and 217 s on its clock-tree-stage
netlist. In x6, starved of processor time at patience 1, ABC's proof
ended without a log and 95 points rested on the random runs instead of
43, and the check still passed on the second reading: a cut-short proof
alone does not make the command take the third reading. In T50's full
sign-off the check ran ABC three times over 31 minutes where it runs it
once alone, and passed.

In the committed excerpts of full runs the check passed in 1,433 to
2,424 s (T29 to T49, both databases) and failed in 2,976 s (E4),
3,204 s (E10) and 3,603 s (T16): every failure came after the longest
pass. That fits a time limit on the second reading near 40 minutes at
patience 4, but no run here reached it, and x6 shows that a time limit
on the proof itself leads to random runs, not to the third reading.

What was changed, and what is left
==================================

* ``patience`` is 12 in both configurations (commit 77d7e9a), three
  times the earlier time-outs. No run here failed at 1, 4 or 12, so no
  run shows its effect; it is a margin, kept because a time-out is
  never a pass and the failures came only in the longest runs.
* ``make signoff`` makes the final database's timing before its two
  sides part (commit 7a94dbe), after T52's ECO build read a half-written
  SPEF copy; that failure was the flow's, not the check's. The ECO's
  build at ``nice 19`` beside the frozen sign-off (commit 77d7e9a) was
  taken back in the same commit: T50's check passed beside an ECO build
  at normal priority, and the slower ECO build lengthened the release
  run.
* The RTL is unchanged. Rewriting ``cosine_table`` without ``return``
  would let the first reading parse it, but would rebuild both databases
  and the ECO patch, and no run showed that the first reading would
  decide what the second does not.
* Flip-flop names: the netlist's registers already carry the RTL's names
  (``NAME[BIT]$_DFF_PN0_``) and the second reading matched every one in
  every run; renaming them in synthesis was not tried.

Left open: why the command took the third reading in T16, E4, E10 and
the rebuild of release 1.0. Ruled out by the runs above: the database
(T50's and T52's pass on every try), a cut-short proof (x6), and the
load of one build beside the sign-off (T50). Not ruled out: a time
limit on the second reading as a whole, longer than any run here, and
the memory of the machine, which was not logged (``free`` read 16 and
18 of 47 GiB in use when looked at during T50's sign-off). The item is listed in the README. It has no row in
``signoff/pending``, since the check passes and a row over a passing
item fails the run.

Release 1.0.1
=============

In release run T54 (commit 7a94dbe) the check passed in both sign-offs
on the second reading: 2,127 s on the frozen database, at ``-j 6``
beside the ECO's build at 8 threads and the second build T55, and
2,388 s on the ECO database, at ``-j 8`` after it. Two more ``--only
rtl`` runs on T55's ECO database, whose digests equal T54's, passed in
239 s and 249 s beside T54's frozen sign-off and ECO build (e1, e2).
With the runs above, the check passed on the released frozen database
(T52's and T54's are the same) in eight runs and on the released ECO
database in three.

Run T59
=======

The ECO sign-off of run T59 (release 1.0.2, ``runs/t59_signoff.txt``),
at patience 12 and ``-j 8``, beside the frozen sign-off's LVS and a CI
run at the lowest priority, failed the check after 2,861 s in the same
way: the folder of the second reading (``read_slang-written``) holds its
script and an empty log, the third reading (``read_slang-optimised``)
left 118 RTL registers and 3 netlist registers without partners, and
364 registers and 96 SRAM inputs were found unequal. The frozen
sign-off of the same run passed the check in 1,813 s. A second run,
``--only rtl -j 2`` on the same ECO database, beside that sign-off's DRC
and LVS, passed. The cause is still not known.

Record R20 (``runs/r20_rtl_readings.rst``) continues this one.
