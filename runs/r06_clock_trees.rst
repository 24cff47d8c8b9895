.. ===========================================================================
.. r06_clock_trees.rst : clock trees, balancing and pad delays
.. ===========================================================================

=====================================
R06 Clock trees and hold at the pads
=====================================

The first tree (run T10) was built with the builder's own settings apart
from the fanout limit. It put the 22 clock gates and test multiplexers on a
tree of their own and left the registers 2.39 ns to 5.28 ns after the
``core_clk`` pin at the slow corner, a skew of 2.9 ns. Hold repair then
found 12,494 endpoints short, the worst -4.68 ns, and had not finished
after 40 minutes, so the run was stopped.

.. code-block:: text

   T10  core_clk  min 2.389 (scan_lockup_1)  max 5.284 (u_lanes.hold_l1[9])
        [INFO RSZ-0046] Found 12494 endpoints with hold violations.
        0 | ... | -4.678 | -6972.935 | u_core.u_capture.sample[7]/D

Most of the short paths came from three inputs that the tester drives
0 ns after the ``core_clk`` pin in shift: ``scan_en`` to 7,190 scan enables,
``rst_n`` to every reset in scan, and the sample pads. The rest came from
the skew itself. Grouped by the cell that heads each register's clock
path, the arrivals showed where it came from.

==================================== =========== ==============================
Registers (head of the clock path)   Count       Arrival at slow corner (ns)
==================================== =========== ==============================
core_clk pad, spine and banks        about 3,400 3.4 to 3.8
core_clk pad, east area registers    about 620   4.0 to 4.5
lane gates                           806         4.2 to 4.5
round gate of the lanes              914         5.1 to 5.7
capture gates and sample multiplexer 327         5.0 to 5.6
==================================== =========== ==============================

Run T11 shortened the trunk spacing to 100 um and clustered the gates,
and put delay chains behind the ``scan_en`` and ``rst_n`` pads. Hold repair
then finished, but its delay cells landed on functional paths between the
early spine and the late lanes and broke setup there (-0.686 ns,
``u_regs.parameter_word`` to ``u_lanes.l1_code_triple``). The ``spi_mosi``
hold in shift took 11 delay cells, which the functional check survived
only behind five delay cells on the SCK clock, and those made
``spi_cs_n`` miss removal by 2.99 ns.

Three changes followed. The clock tree stage balances ``core_clk`` by
inserting delay cells at the highest tree node whose registers all lead
(plan, section 4.5). The MOSI register ignores ``spi_mosi`` in scan mode
(review item R21), so the SCK delay went away and the flow's constraints no
longer pass ``core_clk`` through the inverting leg of the SPI clock
multiplexer, a combination that no mode has. The SPI frame reset got a
delay chain for its removal check (R22).

That chain needed two more runs. In T12 setup repair took two of its seven
cells out again as buffers and resized others, which left ``spi_cs_n``
removal at -0.302 ns. In T13 the chains are kept untouchable while setup is
repaired, but the chain behind the reset bypass also lengthened the
``rst_n`` paths to the SPI registers past their one-period bound. T14 puts
the chain on the ``spi_cs_n`` input of the gate that forms the frame reset.

====================================== ========= ========= ========= ========= =========
Figure (placement parasitics)          T10       T11       T12       T13       T14
====================================== ========= ========= ========= ========= =========
core_clk register arrival, slow (ns)   2.39-5.28 3.43-4.53 4.60-5.34 4.60-5.34 4.60-5.34
hold endpoints before repair (flow)    12,494    2,294     2,294     2,287     2,287
func setup WNS, slow (ns)              --        -0.686    +0.215    -0.745    -0.662
func hold WNS, fast (ns)               --        -2.988    -0.302    +0.075    +0.075
shift setup / hold WNS (ns)            --        --        +9.26 /   --        +9.26 /
                                                           +0.075              +0.075
SRAM clock lead, slow (ns)             --        --        0.49-0.60 0.49-0.60 0.49-0.60
====================================== ========= ========= ========= ========= =========

The arrival ranges leave out the sample and SPI registers, whose trees start
at their multiplexers. In T11 the range is that of a scratch tree with the
same settings before the pad chains were added.

T14 still misses its functional setup at one place. ``rst_n`` must reach
the SPI registers that it clears directly within one core period, and in
shift it must not release them before the ``core_clk`` tree's edge, which
comes about 3 ns later at the fast corner. Hold repair put five delay cells
on that branch for the shift removal check, and the functional recovery
bound then misses by 0.662 ns.

.. code-block:: text

   T14 func  Startpoint: rst_n  Endpoint: u_core.u_spi.request_data[14]/RESET_B
             pad 0.125, rst_n chain 3.738, five hold cells 4.832, buffers 3.405
             12.102 arrival, 11.440 required   -0.662 slack (VIOLATED)

The fix belongs in the RTL: the SPI registers that ``rst_n`` clears directly
can take their reset inactive while ``scan_mode`` is 1, as the MOSI pad
already is, so that shift has no removal check on them. It was not made in
this pass, which was routed with T14.

Not done: the sample and SPI trees are not balanced against ``core_clk``
in shift, which the capture paths between the trees then pay for in hold
delay. The flow's merged constraints still time ``spi_sck`` through the
non-inverting leg of the SPI clock multiplexer and ``rst_n`` to every
register at one core period, which no sign-off mode does, so the flow's
own slack figures read worse than the modes'.
