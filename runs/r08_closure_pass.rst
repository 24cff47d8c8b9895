.. ===========================================================================
.. r08_closure_pass.rst : shift inputs, SPI registers, placement density
.. ===========================================================================

================================================
R08 Closure pass: inputs, SPI tree and placement
================================================

This pass took the misses of run T16 class by class. Runs T17 to T23 were
stopped at the stage that decided them, and T24 went from an empty build
folder through GDS and a full ``signoff`` run with ``--record``.

Shift inputs and reset
======================

The shift constraints now give every input the tester's drive time, 16 ns
after the ``core_clk`` edge (40% of the 40 ns period), as its earliest and
latest change, and the flow's merged constraints give the shift inputs the
same minimum. The delay chains behind the ``scan_en`` (6 cells) and
``rst_n`` (5 cells) pads, which only the 0 ns minimum asked for, are gone,
and hold repair no longer puts cells on those nets.

============================================ ========================== ==========================
Item (sign-off, func, slow)                  T16                        T24
============================================ ========================== ==========================
``rst_n`` recovery to the SPI registers      -0.376 ns (24 endpoints)   met
``rst_n`` setup to the frame reset bypass    -0.021 ns                  met
cells on ``rst_n`` before the SPI registers  11 delay and hold cells    none
removal and hold, shift, every corner        met                        met
============================================ ========================== ==========================

T17 also showed a false recovery miss of -2.9 ns after the tree, from
``spi_cs_n`` to the bit counter against the rising SCK edge. The flow's
constraints let ``spi_sck`` through the non-inverting leg of the
falling-edge SPI multiplexer, which only ``scan_mode`` = 1 selects, when the
SPI clock multiplexer feeds ``core_clk``. That leg is now stopped for
``spi_sck`` in the flow's constraints, as the leg of the other side already
was for ``core_clk``.

SPI port registers
==================

The 98 SPI registers are set out before global placement in one block at
the east edge beside the SPI pads (``flow/gplace.tcl``), so that one small
tree serves them. The closure stage's two delay cells at the MOSI clock pin
are gone. The port registers still differ by the pad: a falling SCK edge
leaves the input pad 1.95 ns after a rising one at the slow corner, and
the tree builder hung the inverter and the falling-edge multiplexer on
leaves of the SPI tree, so the falling-edge registers saw their edge a
whole tree deeper. T24 put four delay cells (about 1 ns) in front of the
rising-edge branch. That met the functional bar within 15 ps of it and
broke shift, where every register is a port register (the scan enable
reaches all of them) and the SPI tree already came late.

.. code-block:: text

   T24 fail port_skew/func/slow_1p08V_125C/spi_sck: 1.5146 ns (at most 1.5),
       u_core.u_spi.mosi_bit$_DFF_PN0_/CLK at 2.611, mean 4.125
   T24 fail port_skew/shift/slow_1p08V_125C/core_clk: 1.9087 ns (at most 1.2),
       u_core.u_spi.shift[1]$_DFF_PN0_/CLK at 6.05, mean 4.141; 98 of 7190 port registers over

In the routed T24 database (flow parasitics, func, slow) the SPI clock
multiplexer output switches at 0.87 ns after a rising edge and 2.82 ns
after a falling one, the inverter sits behind 1.2 ns of tree, the
falling-edge multiplexer takes 0.58 ns and its own tree 0.89 ns. The next
change, run T25, moves the inverter and the non-inverting multiplexer input
to the root of the SPI tree after it is built and halves the rising-edge
delay (``flow/cts.tcl``).

Run T25 took T24's placement through the tree again with the inverter and
the non-inverting multiplexer input moved to the root of the SPI tree, two
delay cells in front of the rising-edge branch instead of four, and a
buffer at each SRAM input pin still slower than 0.45 ns after closure's
repair. It went to GDS in a scratch build; ``signoff`` was not run on it.
The figures below are the flow's own, on its nominal extraction at the
slow corner, taken the same way for both runs (mean clock arrival of all
registers of the clock, against the worst port register).

=============================================== ============== ==============
Item (flow extraction, slow)                    T24            T25
=============================================== ============== ==============
MOSI register against the ``spi_sck`` mean      -1.82 ns       -1.14 ns
SPI registers against ``core_clk`` mean, shift  +1.35 ns       +2.30 ns
twiddle SRAM ``A_ADDR`` slew, worst             0.608 ns       0.090 ns
setup WNS, func, flow constraints               -1.183 ns      -0.976 ns
hold WNS, fast                                  +0.028 ns      +0.031 ns
=============================================== ============== ==============

On T24 the same measure gave 1.82 ns where sign-off found 1.51 ns, so the
functional bar should now hold. Shift got worse: the second delay cell was
placed at the multiplexer and drives the long wire to the first buffer of
the SPI tree (1.35 ns for one cell), and the SPI clock multiplexer takes
``core_clk`` from the core tree at 3.0 ns, a register's depth. Placing the
delay cells at the branch's first buffer and taking ``core_clk`` for the
SPI multiplexer from higher in the core tree are the next changes. The six
SRAM pin buffers brought the twiddle address pins from 0.608 ns to 0.090 ns.

Placement
=========

After the tree, T17 and T19 missed setup by 2.4 ns to 2.7 ns on the block
exponent paths of the butterfly (``u_control.product_running`` and
``u_scale.stage_shift`` to ``u_scale.stage_mask``), where T18 missed by
0.85 ns. The three differed only in a small change to the SPI block or the
keep-out blockage. Comparing the global and the legal placement showed the
cause: global placement left the middle of the spine over-full, and
legalization moved about 4,000 cells there by 45 um to 76 um on average and
up to 200 um, which split the cells of these paths apart. Cells in 50 um
bins there filled 100% of the rows.

========================================= ============== ============= ==============
Run and change                            Place WNS      Place TNS     After the tree
========================================= ============== ============= ==============
T19 density 0.62                          -5.394 ns      -74.5 ns      -2.701 ns
T22 no kept buffers, 5% overflow          -8.512 ns      -685.7 ns     not run
T23 density 0.62, improve_placement       -3.631 ns      -32.2 ns      -2.690 ns
T24 density 0.45, padding, improve_pl.    -1.724 ns      -21.0 ns      -1.205 ns
========================================= ============== ============= ==============

T22 kept none of the timing-driven buffers of global placement and
stopped it at 5% overflow; it made setup far worse and was dropped. T23
optimizes the legal placement (``improve_placement``), but global routing
then overflowed during repair in the same over-full bins (GRT-0232). T24
lowers the placement density target to 0.45 and keeps one site of padding
on each side of a cell in legal placement, as global placement does. The
densest 50 um bin of the spine then holds 84%, and global routing ends
with no overflow.

The butterfly paths still miss at sign-off, where the slow corner's
capacitance is 12% above the flow's nominal extraction:

.. code-block:: text

   T24 fail setup/func/slow_1p08V_125C: -2.0169 ns, u_core.u_spectrum.u_scale.stage_shift[0]$_DFFE_PN0P_/Q
       to u_core.u_spectrum.u_scale.stage_mask[6]$_DFFE_PN0P_/D; 26 of 15260 endpoints miss, by 23.67 ns in all
   flow, final database, nominal RC: setup WNS -1.183 ns, TNS -7.83 ns; hold WNS +0.028 ns

The last four cells of the path drive 28 fF to 56 fF each through 150 um
to 300 um of wire, so the logic in front of ``stage_mask`` is still spread
over the spine. This is the first item of the next pass.

Electrical, hold and fill
=========================

Electrical repair now keeps 25% of every slew limit and 12% of every
capacitance limit in hand from the tree on, since the sign-off extraction
of the slow corner has 12% more capacitance than the flow's. The twiddle
SRAM address pins were driven by ``sg13g2_o21ai_1`` gates 36 um away, which
met the 0.595 ns limit only on the flow's nominal wires.

Hold met at every corner in both modes in T24 with the flow's margins of
0.1 ns after the tree and 0.05 ns in closure; the flow's final hold WNS was
+0.028 ns at the fast corner.

The Metal2 to Metal4 fill keeps 0.6 um from drawn metal and from other fill
tiles and adds two passes of narrow tiles. ``scripts/fill_windows.py``
splits each 800 um window's coverage into the SRAMs, the other drawn metal
and the fill.

Cells and area
==============

``make cell-audit`` counts the standard cells of T24 by class from
synthesis to the final database (fillers, pads and SRAMs are not counted
in the total). Placed cells grew by 39% over synthesis, and area by 46%.
Scan replacement adds 104,000 um2 without adding a cell. The tree adds
3,130 cells, of which 668 are the tree builder's dummy loads that drive
nothing, and timing-driven global placement keeps 7,307 of the repair
buffers. The SRAM inputs that the RTL ties, about 2,300 pins, and the
707 reset pins without a reset get a tie cell of their own, because
``repair_tie_fanout`` gives one to each load; sharing a tie cell among up
to eight pins of one SRAM would save about 2,000 cells. That, the dummy
loads and the buffer chains that the audit lists (111 chains of three or
more cells) are not yet taken out.

============================ =========== ========= =========== ========= ========= ========= =========== ========= ============ ==========
Class                        synth cells synth um2 place cells place um2 cts cells   cts um2 final cells final um2 Growth cells Growth um2
============================ =========== ========= =========== ========= ========= ========= =========== ========= ============ ==========
Logic                             35,143   386,603      35,143   387,226    35,143   387,273      35,143   387,414            0       +811
Flip-flops                         7,190   352,229       7,190   456,610     7,190   456,614       7,190   456,661            0   +104,431
Lockup latches                         0         0           3        87         3        87           3        87           +3        +87
Clock gates                           19       586          19       586        20       617          20       617           +1        +31
Clock multiplexers                     7       140           7       140         7       140           7       140            0          0
Tie cells                              2        15       3,008    21,831     3,008    21,831       3,008    21,831       +3,006    +21,816
Port buffers                           0         0           0         0         0         0           0         0            0          0
Repair buffers and inverters           0         0       7,545    59,529     8,088    71,554       8,201    73,070       +8,201    +73,070
Hold and delay cells                   0         0           0         0     1,613    26,340       1,806    29,491       +1,806    +29,491
Clock tree cells                       0         0           0         0     3,217   110,889       3,230   111,078       +3,230   +111,078
Antenna diodes                         0         0           0         0         0         0         411     2,237         +411     +2,237
Standard cells                    42,361   739,573      52,915   926,008    58,289 1,075,344      59,019 1,082,625      +16,658   +343,053
Fillers and decaps                     0         0           0         0         0         0     355,392 4,317,947     +355,392 +4,317,947
Pad ring and bond pads                28   403,200         520 2,903,840       520 2,903,840         520 2,903,840         +492 +2,500,640
SRAM macros                           11 5,180,282          11 5,180,282        11 5,180,282          11 5,180,282            0          0
============================ =========== ========= =========== ========= ========= ========= =========== ========= ============ ==========

Records
=======

``runs/t24_signoff.txt`` holds the sign-off summary of T24 and its failing
items. ``make cell-audit`` gives the cells by class and stage and by unit.
