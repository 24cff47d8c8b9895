.. ===========================================================================
.. r21_eco_global_routes.rst : nets that the ECO's incremental route left
.. without wire or route, the mend, and the release run
.. ===========================================================================

=====================================================================
R21 The ECO's global routes, and the release run of the mend
=====================================================================

In run T63 the ECO's patch stage stopped in its second repair round
with RSZ-0074: the resizer found that the global route of
``u_core.u_regs.read_stage_middle[20]`` reaches one of the net's three
loads. Commit bb9d1a3 then let that round fall back to placement
estimates, and the ECO database built with it missed setup by 0.104 ns
and two capacitance limits (``runs/r20_rtl_readings.rst``). This record
gives the cause, the mend in the patch stage, and the release run.

The cause
=========

The patch stage was run by hand on T63's frozen database, in a build
folder of its own, with three additions, each run once: the resizer's
debug output of ``repair_net`` (level 2) for the second round; the
router's segments (``grt::write_segments``) and the changed nets' wires
and guides before and after the first round's ``global_route
-end_incremental``; and the router's pin places
(``grt::write_pin_locations``) after the session's start, after the
patch and after the sweep of unloaded cells.

* In the second round, 12 of the 4,378 nets that the resizer read with
  pins in more than one routing cell had no route segment at all. The
  resizer's tree from the driver then reaches only the loads in the
  driver's own cell. Eleven of them have no load there, and the resizer
  went on; ``read_stage_middle[20]`` has one (the scan input of
  ``u_core.u_regs.job_list[451]``), and the check of the load count
  stopped the round.
* All 12 are nets whose pins the patch changed, and all 12 had detailed
  wires before the first session's end and none after it. The session
  routed 5,878 nets, while 5,934 nets had changed pins; none of the 12
  is among the 5,878.
* In each, the patch removed a frozen cell's pin and connected a new
  cell's pin in the same routing cell. On ``read_stage_middle[20]`` the
  router held the pins of ``job_list[451]``/SCD and the driver's Q at
  (3078000, 2869200), ``_66401_``/B2 at (3063600, 2646000) and
  ``_65282_``/A at (3063600, 2869200); after the patch, ``_65282_`` is
  gone and ``eco_219``/A0 is at (3063600, 2869200). The eleven others
  are the inputs of the new cells ``eco_1``, ``eco_42`` and ``eco_193``,
  and one of ``eco_30``, each placed where the cell it replaces stood.

The router's incremental update (``GlobalRouter::updateDirtyNets`` in
OpenROAD's source, read for this) takes, for every net that an edit
touched, the net's pins anew and removes its detailed wire; it routes
the net again only if the count of pins at each routing cell and layer
differs from the one it held when the net was first touched. A net whose
pins moved within their cells, or whose removed pin was replaced by a
new one in the same cell, thus keeps neither its wire nor a route. The
same holds for a held net on a frozen cell that a repair resized in
place: it loses its wire without a route, and only the detailed router,
which follows the net's old guides, wires it again.

The mend
========

Commit 490d548 changes the patch stage (``flow/eco_patch.tcl``) alone:

* No incremental session is open during the patch and the first repair
  round, which works on placement estimates.
* After the round, each net whose pins changed (a pin added or removed,
  or a cell on it moved or resized, from the stage's list of every
  net's pins before the patch) loses its detailed wire, and one full
  ``global_route`` routes every net without wires. The frozen wires of
  all other nets count as used tracks, as in the incremental mode, and
  the flat adjustment of ``read_constraints`` applies.
* A check then writes the router's segments and fails the stage if a
  changed net with two pins or more has neither a wire nor a segment.
* The second round repairs on the global routes within an incremental
  session, as before. At its end the stage counts the changed nets that
  the session left without wire or route (figure
  ``incremental_unrouted_nets``), and routes every changed net again in
  the same way, with the same check.
* The fallback of bb9d1a3 is gone: any error of the resizer stops the
  stage.

The check was seen to find the fault: applied to the incremental
session's result in the second round, it counts the nets left unrouted
(12 in T67 below); after the full route it counts none.

Run T67: the patch stage on T65's frozen database
-------------------------------------------------

T65's frozen database is the one that the release run below builds
again (the same digest at the clock tree stage, its inputs unchanged).
The ECO's stages were run on it by hand at 8 threads, each as ``make``
runs it, in a folder of their own, with the flow of 490d548.

================================= ============== ============== ==============
Patch stage figure                T59            T63 (bb9d1a3)  T67
================================= ============== ============== ==============
setup after round 1, placement    +0.199 ns      +0.146 ns      +0.066 ns
setup on global routes, round 1   -2.679 ns      -1.757 ns      -1.310 ns
round 2 on                        global routes  placement      global routes
setup on global routes, round 2   -0.481 ns      -1.593 ns      -0.069 ns
nets left by the session's end    --             --             12
cells moved                       0              0              0
================================= ============== ============== ==============

The full route took 37 s after the first round and 55 s after the
second, each with 11 rounds of rip-up and no overflow left. During the
second one's rip-up the estimator printed EST-0350 for pins of nets
whose routes were being remade (1,000 lines, its message limit); the
database was the same (DEF digest 0c32c944) in a repeat with the timing
view on placement estimates during the route, which printed them too.

The rest of the ECO's stages then ran as ``make`` runs them: the routing
stage ended with no router marker and no antenna net, and the sizing
stage read setup -0.987 ns on the routed database's extraction and
-0.209 ns after its gate sizing. The final database has setup
-0.191 ns and hold +0.005 ns on its extraction, 0 cells moved.

The one setup miss is a frozen path, from
``u_core.u_spectrum.u_control.product_running`` to
``u_core.u_spectrum.u_scale.stage_shift[0]``, which runs along the ECO
area's south edge; on T65's frozen database the same path has +0.070 ns.
Compared stage by stage, the ECO adds 0.368 ns to the data path and
0.050 ns net to the clocks' favour:

* The patch connects a new cell to ``_04430_``, the inverse of
  ``product_running``; its first repair round sized the driver
  ``_34356_`` from ``sg13g2_inv_8`` to ``sg13g2_inv_16``, and the
  legalizer moved it 36 um north to make room. Its input net
  ``net25520``, a long frozen net of four loads, was routed again: its
  guides add up to 1,382 um against 864 um in the frozen database, and
  its capacitance rose from 0.160 pF to 0.271 pF. The buffer
  ``place25520`` at its far end takes 0.343 ns against 0.200 ns.
* A hold buffer on the register's own output (0.016 ns), a frozen buffer
  sized up on a later net (0.016 ns), and 2 to 18 ps at most other cells
  of the path, whose nets run among the ECO area's new wires.
* The launch clock arrives 0.062 ns later and the capture clock 0.112 ns
  later.

Sizing alone does not recover a long wire's delay, and every path from
``stage_shift[0]`` had 0.746 ns. The same run showed a register output
at 291 fF of its 300 fF limit on the flow's extraction
(``u_core.u_capture.started``, which sign-off read at 315 fF in T63's
ECO, with the extraction's capacitance times 1.12).

Run T68: the fix stage on T67's sized database
----------------------------------------------

Commit bfb8768 adds a stage, ``eco_fix`` (``flow/eco_fix.tcl``), between
the sizing stage and the final one, on an extraction of the sizing
stage's database. Each driver within 15% of its capacitance limit goes to
the next drive size of its family or, at its largest size, gets a
``sg13g2_buf_8`` beside it that takes over its net. Each register still
missing setup (under +0.02 ns) gets a ``sg13g2_dlygate4sd1_1`` and a clock
buffer in front of its clock pin, as the frozen chip's closure does, when
every path from it keeps 0.3 ns beyond the step of about 0.4 ns and its
clock arrival stays within the closure's window. Hold repair and the
routing of the changes follow, as in the sizing stage.

On T67's sized database (``eco_fix`` and ``eco_final`` by hand at 8
threads): three drivers sized up, one buffer behind
``u_core.u_regs.read_stage_cells[22]`` (558 fF of 600 fF, already at its
largest size), ``stage_shift[0]`` delayed; 31 nets routed again, no
router marker, no antenna net. The final database has setup +0.042 ns
and hold +0.051 ns on its extraction in the functional mode, hold
+0.051 ns in shift, no pin within 3% of its capacitance limit at 1.12
times the extraction, and 0 cells moved (0.14% resized).

The release run
===============

Run T69 built release 1.0.3 in a fresh checkout beside the project's
lock: ``make gds final THREADS=8`` from an empty build folder at commit
20d2e75 (21:34 to 00:10, with T67's stages beside part of it), then, at
bfb8768, whose frozen stages have the same inputs, ``make signoff
THREADS=8 ECO_THREADS=8 SIGNOFF_J=6 SIGNOFF_ECO_J=8`` in the same
folder. Make found every frozen stage up to date, ran the frozen chip's
checks and sign-off (00:10 to 01:46) beside the ECO's build from its
first stage (00:10 to 02:02), and then the ECO's checks and
sign-off (02:02 to 03:52).

The frozen database is T65's again: the same DEF and netlist digests at
the clock tree stage and at every stage after it. Its patch stage and
every later ECO stage gave the same digests as T67 and T68.

* Revision 1 (frozen): SIGNOFF OPEN, 28 checks passed and only the
  routing item ``top_layer`` open (the tool row). Among them ``rtl``
  (every register, output, clock, reset and macro input proved, 1,705 s
  into the run), ``clocks`` (shift-mode port skew 1.094 ns against
  1.2 ns, at ``u_core.u_spectrum.u_butterfly.butterfly_out[15]``; the
  front-end port skew 1.592 ns against 1.83 ns), ``drc`` (591 KLayout
  rules and density, no marker), ``lvs``, ``equiv``, ``bench`` and
  ``mutants``. Setup +0.011 ns (the path to ``stage_shift[0]``), hold
  +0.018 ns, IR drop 1.25%, 115.9 mW (an estimate). The project's checks
  of the routed chip pass.
* Revision 2 (ECO): SIGNOFF OPEN, 29 checks passed and only the same
  tool row open. Among them ``rtl`` (every point proved, 2,164 s into
  the run), ``frozen``, ``slack`` (setup +0.042 ns, the next path after
  the delayed register; hold +0.051 ns), ``electrical``, ``clocks``
  (shift-mode port skew 1.142 ns), ``goals`` (48 cells moved by
  sign-off's count, against its limit of 1,798), ``drc``, ``lvs``,
  ``equiv``, ``bench``, ``gatesim`` and ``mutants``. IR drop 1.26%,
  116.4 mW (an estimate). The project's ECO checks pass.

Both ``rtl`` checks read the RTL as written and made no optimised
reading; their points lists were empty. ``runs/t69_signoff.txt`` holds
the run's sign-off excerpts.
