.. ===========================================================================
.. r11_eco_first_route.rst : second-peak ECO routed on run T39's database
.. ===========================================================================

=====================================
R11 First routed second-peak ECO (E1)
=====================================

Run E1 took the ECO stages (``eco_patch``, ``eco_route``, ``eco_final``,
4 threads) through to an extracted database, starting from run T39's
final database at 5f516aa. The patched netlist was built by ``make
eco-netlist`` from ``eco/*.patch``. The stages ran from a copy of T39's
final database, SPEF and chain file, outside ``make signoff``. The routing
converged, but timing after extraction missed by far, so no ECO sign-off
was run.

Patch and routing
=================

The new cells are now legalized with the placement stage's padding of
one site. Without it, the detailed route of an earlier trial on run T24's
database stalled at 20 markers, and after four passes most of its 1,247
markers lay between two abutting new cells. With the padding, E1's route
ended clean.

The patch and routing figures are listed below.

======================================== ==========================
Figure (run E1)                          value
======================================== ==========================
cells in the patch, registers            4,096, 611
cells swept from the frozen netlist      153
new cells in the ECO area                3,438 of 4,144 placed there
frozen cells moved, resized              0, 41 (0.07%)
cells added in all (repair, tree, scan)  5,778
nets rerouted                            6,343
frozen nets cleared off the new pins     1,337 (Metal2 over new cells)
detailed route                           0 markers, 30 min
antenna rounds, nets left                2, 0
placed standard cells                    64,457 (1,172,734 um2)
======================================== ==========================

Timing
======

The patch's repair reads placement estimates, and on that view it ended
at +0.236 ns of setup slack and -0.224 ns of hold slack. After routing
and extraction, the flow's timing read as follows:

======================================= ============ ============
ECO database (run E1)                   func         shift
======================================= ============ ============
setup, slow (TNS)                       -10.359 ns   +12.281 ns
                                        (-2,479 ns)
hold, fast (TNS)                        -0.670 ns    -0.670 ns
                                        (-27.7 ns)   (-27.7 ns)
======================================= ============ ============

There are two causes, both seen on the worst paths:

- **Routed detours in the ECO area.** The nets of the new logic came
  back up to seven times longer than their placement estimates. The
  following probe read each net on estimates and then on the extraction:

  ================== ============== ========== ==========
  Net                pins, HPWL     estimate   extracted
  ================== ============== ========== ==========
  ``eco_net_2203``   2, 248 um      0.048 pF   0.336 pF
  ``eco_net_2022``   4, 308 um      0.060 pF   0.354 pF
  ``net30125``       9, 557 um      0.114 pF   0.462 pF
  ``net29481``       7, 626 um      0.127 pF   0.250 pF
  ================== ============== ========== ==========

  The worst setup path (``u_peak.bottom_power[29]`` to
  ``u_peak.g_rank[4].entry[4]``) spends 2.0 to 3.3 ns in each of four
  cells that drive such wires (``sg13g2_buf_1``, ``sg13g2_inv_1``,
  ``sg13g2_nand2_1`` and ``sg13g2_a21oi_1``). The incremental global
  route reported no overflow, with a demand of 2.7% of its resources. The routes run around the frozen
  wires that fill the spine channel beside ``u_peak``. Whether the
  detours come from global or detailed routing was not measured.
- **Skew of the new clock trees.** The new registers hang on trees that
  the patch builds below taps of the existing tree. At the fast corner,
  ``g_rank[2].entry[21]`` is clocked at 2.129 ns and
  ``g_rank[4].entry[35]`` at 3.172 ns. The scan path between them misses
  hold by 0.670 ns. In func at the slow corner the clock reaches
  ``g_rank[4].entry[4]`` at 6.3 ns, against about 4.0 ns at the frozen
  registers.

Next steps
==========

The next trial judges the repair on routed wires, not on estimates. It
needs a repair stage after ``eco_route`` on the ECO's own extraction, as
the sizing stage does for the frozen chip, with buffering allowed for
nets whose wire is known. It also needs a global route of the new nets
with room reserved in the ECO area. The ECO's clock trees are to be
balanced against the arrivals of the frozen registers that they exchange
data with, not tapped a fixed number of levels up. The ECO area's
density (``eco_fill`` 0.6) and its place beside the spine channel are
the other levers. None of these was tried in E1.
