.. ===========================================================================
.. r19_keepout_wiring.rst : the keep-out closed to signal wires, and its check
.. ===========================================================================

=====================================================
R19 Keep-out wiring and the ECO's moved-cell goal
=====================================================

The requirements put a square in the northeast corner of the core, a fifth
of the core width on a side, where no cells and no signal wires go and
power straps may cross. This record gives the band that the flow of
release 1.0.1 left open to signal wires, the mend, the check that now
reads the routed wires, its failure on a rebuild of release 1.0.1 and its
pass on release 1.0.2, and the ECO goal on moved cells.

The band
========

The core side is 3,386.88 um, so the square is 677.376 um on a side, from
x = y = 3,072.384 um in the die's coordinates to the core corner at
3,749.76 um. At commit 7a94dbe (release 1.0.1) ``flow/blockages.tcl``
rounded the placement blockage up to the site grid (677.76 um, from
3,072.0 um) and started the Metal1 to Metal5 obstruction 2.0 um inside
the blockage, at 3,074.0 um, so that the grid's rail along the south edge
and its via stacks would be kept. That left an L-shaped band 1.616 um
wide along the square's west and south edges open to the router. The
floorplan check accepted an obstruction that started up to 3.0 um inside
the square, and no check compared the routed wires with it.

Run T56 rebuilt release 1.0.1 from an empty folder at commit df4d674,
whose flow is 7a94dbe's (``make final THREADS=8``); its 16 frozen-stage
digests equal ``runs/release_1_0_1.digests``, so its final database is
release 1.0.1's frozen database. In it, inside the square:

* two signal nets have Metal2 wires in the band: ``net19803`` from
  (3,096.38, 3,060.86) to (3,096.58, 3,073.24) and ``net25853`` from
  (3,093.02, 3,010.04) to (3,093.22, 3,073.66), 0.86 and 1.28 um into
  the square across its south edge;
* besides the TopMetal1 and TopMetal2 mesh, the supply nets have Metal1
  rails and via stacks down to them: 99 VDD and 90 VSS Metal1 shapes, 18
  VDD shapes on each of Metal2 to Metal4 and 27 on Metal5, and 45 VDD
  cuts on each of Via1 to Via4.

The mend
========

Since commit 133f53d the obstruction covers the exact square, from
3,072.384 um, on Metal1 to Metal5, and the placement blockage keeps its
site-grid rounding. The grid is built after the obstruction, and
``pdngen`` ends its rails and via stacks at it. On the macros checkpoint
of T56 the blockages and grid stages of the new flow left no Metal1 to
Metal5 supply shape in the square, and ``check_power_grid`` found both
nets connected. In the final database of run T57 (below) the square holds
only TopMetal1 and TopMetal2 straps and the TopVia2 cuts between them,
90, 90 and 81 shapes of each supply net. The ECO starts from that
database and keeps its obstruction, so its routing is closed to the
square as well.

Rails off the manufacturing grid
================================

``pdngen`` ends each Metal1 rail west of the square 0.22 um short of the
obstruction. With the obstruction at 3,072.384 um, off the kit's 5 nm
manufacturing grid, the 180 rails ended at 3,072.164 um. Run T57, ``make
signoff THREADS=8 ECO_THREADS=8 SIGNOFF_J=6 SIGNOFF_ECO_J=8`` from an
empty folder at commit 133f53d, built both databases, and its frozen
sign-off's DRC failed on 360 ``metal1_drw_Offgrid`` markers, two at each
rail end; T56's database, with the obstruction at 3,074.0 um, has none.
T57 was stopped while the ECO's GDS was streamed.

Since commit b64058d the final stage (``snap_supply_shapes`` in
``flow/final.tcl``) moves every supply-shape edge that lies off the grid
inward onto it, on the routed database, and stops on a supply via off
the grid. On T57's sizing database it moved the 180 rail ends to
3,072.160 um and left no supply or signal shape off the grid; the rails
end past the last site of their rows at 3,072.0 um, so no pin and no via
loses its rail. Rounding the obstruction's edge down to the grid in the
blockages stage would mend the cause, but changes every stage after it,
and was not built.

Run T59 made ``make signoff``'s steps at b64058d in T57's build folder:
make redid the final stage, whose script alone had changed, and every
step after it, frozen and ECO, with the frozen GDS streamed beside the
ECO's build; synthesis to the sizing stage kept T57's databases. Run
T58, ``make eco`` from another empty folder at 133f53d, gave T57's
digests at every stage through sizing and at every ECO stage.

The check
=========

``scripts/check_floorplan.py`` (``make check-place``, ``make
check-route``, ``make eco-check-route``) now has two items for the
square:

* ``keep-out``: a placement blockage that covers the square and is at
  most 1 um larger, an obstruction over the whole square on each of
  Metal1 to Metal5, and no cell overlapping it;
* ``keep-out wiring``: every routed shape of every net that is not a
  supply net (wire segments and patches from each net's wire, the boxes
  of every via on each of its layers, and special wires), and a failure
  for any that overlaps the square by a positive area, on any layer.

``make check-keepout-cases`` (part of ``make ci``) builds six small
blocks in memory and reads them with the check's own procedure: the clean
block, with supply shapes in the square and a signal wire that ends
0.5 um short of it, gives no shape, and each block with a wire segment, a
via, a patch, a branch from a junction or a special wire of a signal net
in the square gives one or more.

On T56's final database the check fails, as it should::

    CHECK keep-out                 FAIL 5 problems: no Metal1 obstruction over the whole keep-out; ...
    CHECK keep-out wiring          FAIL 3 problems: 2 signal nets with wires or vias in the keep-out;
                                   net19803 on Metal2 at (3096.38, 3060.86, 3096.58, 3073.24);
                                   net25853 on Metal2 at (3093.02, 3010.04, 3093.22, 3073.66)

On T59's final database it passes::

    CHECK keep-out                 PASS 677.376 um square, no cell, obstructed on Metal1 to Metal5
    CHECK keep-out wiring          PASS 1810225 wire and via shapes of 58418 routed signal nets read, none in the square

On T59's ECO database it passes as well, with 2,071,041 wire and via
shapes of 63,597 routed signal nets read. The check read the whole final
database in 33 s.

The ECO's moved-cell goal
=========================

The requirements let the ECO move fewer than 3% of the placed standard
cells. The goal in ``signoff/antthrush_eco.toml`` was a fixed 1,761,
taken from run T39's 58,716 cells; against release 1.0.1's 58,689 cells
3% is 1,760.67, so 1,761 allowed one cell too many. Since commit 133f53d
the ECO's patch stage counts the placed standard cells of the frozen
database that it starts from, fillers aside (N), and writes the goal as
the largest count m with 100 m < 3 N to ``eco/cells_moved_goal.toml`` in
the build folder, which the sign-off configuration includes. For release
1.0.2's frozen database, N = 58,663 and the goal is 1,759; sign-off counted
38 moved cells on T59's ECO database.
