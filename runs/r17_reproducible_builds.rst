.. ===========================================================================
.. r17_reproducible_builds.rst : where two builds from empty parted, and why
.. ===========================================================================

================================================
R17 Reproducible builds: the mirroring tie-break
================================================

Three builds from an empty folder at release 1.0's flow (T46, T48, T49)
gave three different frozen databases, and the record of release 1.0
(``runs/r16_release_1_0.rst``) left the branch point between them
unfound. This record gives the stage and the command where two builds
part, the evidence for the cause, the fix, and the digests of two builds
after it.

Digests in the flow
===================

Since commit f969040 every OpenROAD stage of the flow (frozen and ECO)
writes its database as DEF after its checkpoint and records the MD5
digest of that file as ``def_digest`` in its figures
(``BUILD/STAGE.figures``); synthesis, the final stage and the ECO's
final stage also record ``netlist_digest``, of ``synth.v`` and of
``final/antthrush.v``, and the ECO's netlist its own in
``eco/synth.figures``. The DEF written by OpenROAD holds no date, path or
tool version, so equal digests mean the same cells, places,
orientations, wires and connections in the same order. The procedure is
``def_digest`` in ``flow/common.tcl``.

With ``FLOW_STEP_DIGESTS=1`` in the environment, the clock tree stage
also writes the digest after each of its main commands to
``BUILD/cts.steps`` (``step_digest`` in ``flow/common.tcl``). Without the
variable nothing is written and the stage is unchanged.

Where two builds parted
=======================

Runs T50 and T51 were ``make signoff`` and ``make eco`` at commit f969040
(release 1.0's flow with the digests), side by side from empty folders
in two checkouts, at 8 threads, with ``FLOW_STEP_DIGESTS=1``.

* Synthesis, scan, floorplan, macros, blockages, power grid, global
  placement, scan stitching and placement gave equal digests (for
  placement ``8acafa41e27ede452434e0291682d734``).
* In the clock tree stage, the first ten steps gave equal digests in both
  runs: the tree, the first legalisation, the insertion-delay balance,
  the SPI and frame-reset delay cells, the SRAM clock taps,
  ``repair_design``, setup and hold repair and the second
  ``detailed_placement`` (``69303ddb0015cf4c0008d98b93f921a3``).
* The eleventh step, ``optimize_mirroring``, gave ``9ee726e9...`` in T50
  and ``b6a700a1...`` in T51, though both had mirrored 23,139 cells and
  reported the same wire length before and after (4,823,139.7 and
  4,769,559.7 um).

So on equal input one command gave different output. Two more runs of
the clock tree stage alone on T50's placed database, pr1 and pr2 (8
threads), each wrote the database just before ``optimize_mirroring`` and
traced its choices (``set_debug_level DPL opt_mirror 1``):

* The two databases before mirroring were byte-identical (MD5 of the
  .odb ``95a6a381c2c3cbd4a33401e98b6907c4``).
* Both took the same 54,892 candidate cells, but in another order: the
  lists part at the 1,778th candidate, and 5,526 lines of the two lists
  differ in place.
* pr1 mirrored 23,140 cells and gave ``9cf51b26...``, pr2 23,139 cells
  and gave ``b6a700a1...``. The one cell between them is the clock buffer
  ``clkbuf_3_2_2_u_core.fe_clk_int_regs`` (an ``sg13g2_buf_16``), which
  pr1 mirrored and pr2 did not. So four runs on the same placed database
  gave three different clock tree databases (T50, T51, pr1, pr2).

The cause
=========

The command's source (``src/dpl/src/OptMirror.cpp`` of OpenROAD, read
here) keeps each net's bounding box in an ``std::unordered_map`` keyed
by the net's address in memory, copies the map's entries into a list in
the map's own order, and sorts that list by length with
``std::ranges::sort``, which is not stable. Nets of equal length, and
so the cells on the edges of their boxes, come in the order of the
map, which follows the nets' addresses. The greedy pass then keeps a
cell mirrored when its nets' summed length does not grow, so that a
cell tried before or after its neighbour on a shared net can end in
either orientation. This is the command's own tie-break, and the two
symmetric clock buffers of the release records are two cells whose
orientation it decides.

The runs agree with that:

* ``optimize_mirroring`` on a database read from disk gave the same
  result in every process: on T50's placed database (1,992 cells, MD5 of
  the DEF ``a82df62b...``) in four processes with address-space
  randomisation and four without (``setarch -R``); on pr1's and on pr2's
  database before mirroring, read from disk, ``9cf51b26...`` twice. A
  database read from disk lays its nets out in its own order in one
  block of memory, whose place address-space randomisation moves as a
  whole, which keeps the map's order.
* In the stage itself, where the tree, the repairs and the delay cells
  create nets while other threads allocate memory, the order changed
  from run to run at 8 threads: three results in four runs. At one
  thread the stage ran four times (t1a to t1d) and gave ``b6a700a1...``
  each time, with the same candidate order in t1a and t1b. Every other
  step of the stage gave equal digests at 1 thread and at 8 threads, so
  that threads change no result there except through the addresses that
  the mirroring's order follows.

The fix
=======

Commit d87085a replaces ``optimize_mirroring`` in the placement and
clock tree stages by the flow's own ``mirror_cells`` (``flow/common.tcl``).
It makes the tool's choice, net by net and cell by cell, with the same
rules (supply and special nets and nets of over 100 cell pins left out;
candidates are movable core cells with a pin on the edge of a net's box,
longest nets first; a cell stays mirrored unless its nets' summed box
length grows), but sorts the nets with Tcl's stable ``lsort``, so that
nets of equal length keep the database's order, which the DEF shows.

* On T50's placed database it gave the tool's result, byte for byte
  (1,992 cells, ``a82df62b...``), in 5.3 s against the tool's 0.9 s.
* On pr1's and pr2's databases before mirroring it gave ``b6a700a1...``
  (23,139 cells) on both.
* The clock tree stage with it, twice at 8 threads on T50's placed
  database (f8a, f8b), gave ``b6a700a1...`` in both.

Symmetric cells are not left out; the order in which they are judged is
fixed.

Other causes, ruled out
=======================

=========================================== ===========================================
What usually makes builds differ            What was run or read
=========================================== ===========================================
order from the file system (globs)          The ECO patches are applied by a shell glob
                                            (``scripts/apply_eco.sh``) whose order follows
                                            the locale; the two patches change disjoint
                                            files (read), so their order changes nothing.
                                            make's wildcards serve only as prerequisites.
Python ``set`` order of strings under       see below (``scripts/eco_netlist.py``)
hash randomisation
iteration over objects keyed by address     the cause above; ``optimize_mirroring``
                                            replaced
time stamps, temporary names                Synthesis, whose ABC runs in temporary folders
                                            of random names, gave the same netlist in T50
                                            and T51 (``d1572448...``). The DEF holds no
                                            date.
absolute paths                              T50 and T51 built in different checkouts and
                                            folders with equal digests up to the tree
thread scheduling                           the clock tree stage at 1 thread, four times;
                                            every step before the mirroring equal at 1 and
                                            8 threads
=========================================== ===========================================

Digests of two builds after the fix
===================================

Runs T52 (``make signoff``) and T53 (``make eco``) were built from empty
folders in two fresh checkouts at commit 77d7e9a, which holds the fix,
side by side at 8 threads, without ``FLOW_STEP_DIGESTS``. Every frozen
stage gave equal digests in both, through the final database:

==================== ================ ==================================
Stage                Digest           T52 and T53
==================== ================ ==================================
synth                netlist_digest   ``d15724487b3049a4875d8c3061a9e435``
scan                 def_digest       ``14d46ea79b3fb53613ffb4019841a031``
floorplan            def_digest       ``285c4147f1429c91bf9ab7aa3b05c616``
macros               def_digest       ``ce10aac33a5316226bc523596ef860ff``
blockages            def_digest       ``dfdac87b6c5aa7d82d5aaf0fdbdbe17c``
pdn                  def_digest       ``895a66822a906d51a65f81697d32b7f6``
gplace               def_digest       ``80519a57e823a03668c0767edd6f4383``
stitch               def_digest       ``81fea43f0e8f98d1ea9606b794ca160f``
place                def_digest       ``8acafa41e27ede452434e0291682d734``
cts                  def_digest       ``20ad6afae4685f586febf929b34731c6``
grt                  def_digest       ``4023e311b5e8eef23163462386041151``
route                def_digest       ``2d0b4c7aa53d4f8d85e5ea39d9bba0e8``
closure              def_digest       ``8b3b46d7f899b81a3810554d96237ab3``
sizing               def_digest       ``715ebec417a6692d4d91a5fa1b914d6f``
final                netlist_digest   ``baba4f6b65fd81a81022f79ebfdbbd30``
final                def_digest       ``715ebec417a6692d4d91a5fa1b914d6f``
==================== ================ ==================================

The final stage writes the sizing stage's database unchanged, so their
DEF digests agree. The placed database is the same as in T50 and T51,
since ``mirror_cells`` gave the tool's result there.

T52's ECO build stopped at its first step, the final database's timing,
which its frozen sign-off's checks were making at the same time: one
process read the other's half-written copy of the corner SPEF
(``STA-1670``). Commit 7a94dbe makes that timing before the two sides
of ``make signoff`` part, and gives each process's SPEF copy a name of
its own. T53's ECO stages gave ``eco_patch`` ``20c56e2a...`` and
``eco_route`` ``44f4c3ad...`` before it was stopped to free the machine
for the release run.

The ECO's netlist comparison (``scripts/eco_netlist.py``), the one
Python step that builds a database, was run three times on T50's frozen
and ECO netlists with ``PYTHONHASHSEED`` 1, 2 and 77: the patch file was
the same each time (``586e18df...``) and equal to the flow's own. Its
working files differ only in the comment that ABC writes into an AIGER
file (the time and the file's path).

Release 1.0.1
-------------

Runs T54 (``make signoff THREADS=8 ECO_THREADS=8 SIGNOFF_J=6
SIGNOFF_ECO_J=8``, the release run) and T55 (``make eco THREADS=8
ECO_THREADS=8``) were built from empty folders in two fresh checkouts at
commit 7a94dbe, side by side. They gave the same digest at every stage,
frozen and ECO, 23 digests in all, which ``runs/release_1_0_1.digests``
lists; the frozen ones are T52's and T53's above, and the ECO's patch
and route equal T53's. ``make check-digests`` on each build folder
passes that list. T55's ECO netlist digest was written by ``make
eco-check-route``, since ``make eco`` alone does not write the ECO's
netlist figures.

==================== ================ ==================================
Stage                Digest           T54 and T55
==================== ================ ==================================
eco/synth            netlist_digest   ``3d79aa678188b54c44d78d9f8e574ec3``
eco/eco_patch        def_digest       ``20c56e2a534c41df3a0ecd483c84c65f``
eco/eco_route        def_digest       ``44f4c3adbc954dc4339a83dfe5b7ff7d``
eco/eco_clock_pins   def_digest       ``50fa1c711ccd34c5fb433608cfb36f48``
eco/eco_sizing       def_digest       ``3da4aa83ed4b14ee5c1d7f6d1e1e5396``
eco/eco_final        netlist_digest   ``96cb958daebe77fd92d8137b2637bc8e``
eco/eco_final        def_digest       ``3da4aa83ed4b14ee5c1d7f6d1e1e5396``
==================== ================ ==================================

Four builds from empty at the fixed flow (T52 to T55, at two commits, of
which the later also names the corner SPEF copies of
``read_corner_spef`` by process) thus gave one frozen database, and two
of them one ECO database. The flow does not digest the GDS files; the
ECO's GDS files of T54 and T55 were equal byte for byte (MD5
``3d1b74b118eb3a3775e2237375694928``).

Not tried: a build at another thread count. The digests hold for
``THREADS=8`` and ``ECO_THREADS=8``; the clock tree stage gave equal
results at 1 and 8 threads, but the other stages were not compared
across thread counts.
