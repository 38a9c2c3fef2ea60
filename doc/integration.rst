.. ----------------------------------------------------------------------------
.. integration.rst
.. Placement, views, pins, clocks and power of the checker
.. ----------------------------------------------------------------------------

==================================================
Store-Atomicity Witness Checker: Integration Notes
==================================================

1. Block
========

``sac_top`` is a hard block of 280 x 200 um that contains four instances of
the hardened slice ``sac_slice``. The outline is a planning estimate until the
first synthesis (Specification, section 7.2). The block is placed in R0, with
its south edge against the trace fabric, whose pins it meets in the fabric's
own order. Any other orientation would reverse that order or turn the port
edge away from the fabric.

The observation ports and ``trigger`` lie on the south edge, the check clock,
its reset and APB on the west edge, and scan on the east edge. The block
routes signals on M1 to M7 and carries its supply on M8 and M9, with bumps on
M9 over its own area, so no chip-level wiring can pass over it.

2. Views
========

The views handed over are listed below. All are built by the Makefile from a
clean checkout of this repository and the installed tools.

===============  ==========================================================================
View             Content
===============  ==========================================================================
GDS              Full layout of ``sac_top``, with the slice layout placed four times as
                 one cell
LEF              Abstract of ``sac_top``: outline, pins, and obstructions on M1 to M9
Liberty          Timing model of ``sac_top`` at the SS, TT and FF corners, in mode func
Netlist          Final Verilog netlist of ``sac_top``, with ``sac_slice`` as its own module
SPEF             Parasitics of ``sac_top`` and of ``sac_slice`` for each corner
SDC              Constraints of ``sac_top`` for the modes func and shift
===============  ==========================================================================

Each Liberty file is written in a session with one corner, from a constraint
set without a driving cell on the clock port. Otherwise the model writer adds
that cell's delay, about 25 ps on ASAP7, to every arc. The Liberty model
leaves out the paths inside the slices. To time the block flat, read the top's
netlist together with the slice's, link the top, and read the top's SPEF and
the slice's SPEF once for each instance (``read_spef -path``).

Both memory macros have typical timing views only, so every timing view of
the block rests on derated typical models and its figures are estimates.

3. Pin Order
============

3.1 South edge
--------------

The south edge holds 2,105 pins on M5 at a pitch of two tracks (0.096 um),
in the trace fabric's frozen order. From west to east the order is:

1. for each data byte b from 0 to 63, bits 8b to 8b+7 of ``obs0_data``, then
   the same byte of ``obs1_data``, ``obs2_data`` and ``obs3_data`` (2,048
   pins),
2. for each port k from 0 to 3, ``obs{k}_valid``, ``obs{k}_kind``,
   ``obs{k}_agent[3:0]``, ``obs{k}_line[2:0]``, ``obs{k}_field[3:0]`` and
   ``obs{k}_ready`` (56 pins),
3. ``trigger``.

The pins span 202.1 um of the 280 um edge. Their exact positions are given by
the LEF.

3.2 West and east edges
-----------------------

``clk`` and ``rst_n`` enter the west edge at the height of the middle channel,
124 um from the south edge in the planned floorplan. ``pclk``, ``presetn`` and
the ``apb_*`` ports enter the west edge beside the strip, within 50 um of the
south-west corner. ``scan_en``, ``scan_in[42:0]`` and ``scan_out[42:0]`` lie on
the east edge.

4. Clocks, Resets and Port Timing
=================================

4.1 Clocks and resets
---------------------

The block needs the clocks and resets listed below.

=============  ===================================================================
Signal         Requirement
=============  ===================================================================
``clk``        888.8 ps in mode func and 10 ns in mode shift. Uncertainty 27 ps
               for setup and 8 ps for hold
``pclk``       10 ns in both modes, asynchronous to ``clk``. Same uncertainty
``rst_n``      Active low, asynchronous to ``clk``. Resets the ``clk`` domain only
``presetn``    Active low, asynchronous to ``pclk``. Resets the ``pclk`` domain only
``scan_en``    0 in mode func, 1 in mode shift
=============  ===================================================================

Either reset can be applied alone while the other domain keeps running. The
minimum length of each reset and its effect at the ports are given in
Interface, section 7.

4.2 Port timing
---------------

The block is closed to the port delays below. Delays count from the mean
clock arrival at the block's port registers, and are relative to ``clk`` for
the observation ports, ``obs{k}_ready`` and ``trigger``, and to ``pclk`` for
APB.

==============================  =====  =====================  =====================  ===================
Ports                           Mode   Input delay            Output delay           Driver or load
==============================  =====  =====================  =====================  ===================
``obs{k}_*`` inputs             func   360 ps, min and max                           ``BUFx4_ASAP7_75t_R``
``obs{k}_ready``, ``trigger``   func                          0 to 400 ps            5 fF
``apb_*``                       func   5.0 ns, min and max    0 to 5.0 ns            ``BUFx4_ASAP7_75t_R``,
                                                                                     10 fF
Other ports                     func                                                 ``BUFx4_ASAP7_75t_R``,
                                                                                     10 fF
All ports                       shift  0 to 4.0 ns            0 to 4.0 ns            ``BUFx4_ASAP7_75t_R``,
                                                                                     10 fF
==============================  =====  =====================  =====================  ===================

5. Scan
=======

Every flop is a scan flop, and every chain holds at most 500 flops of one
clock. In mode shift both clocks run at 10 ns, ``scan_en`` is 1, and the clock
gates are held open by ``scan_en``. Chain c of slice k is on bit 8k + c of
``scan_in`` and ``scan_out`` (Interface, section 2.3). The chains are grouped
as follows.

==================  ================  =========  ======
Bits                Flops of          Clock      Chains
==================  ================  =========  ======
7 to 0              Slice at port 0   ``clk``    8
15 to 8             Slice at port 1   ``clk``    8
23 to 16            Slice at port 2   ``clk``    8
31 to 24            Slice at port 3   ``clk``    8
41 to 32            ``sac_top``       ``clk``    10
42                  ``sac_top``       ``pclk``   1
==================  ================  =========  ======

The length of each chain is counted by the scan shift simulation after scan
insertion.

6. Slice Abstract
=================

The slice is built once. Its LEF, Liberty model, netlist, GDS and SPEF serve
all four instances, which are placed as follows.

==============  ===========  ================================================
Row             Orientation  Port edge
==============  ===========  ================================================
Far, north      R0           South, facing the middle channel
Near, south     MX           North, facing the middle channel
==============  ===========  ================================================

Both orientations keep the west-to-east pin order of the slice, so a near pin
and a far pin share each x position. The slice LEF carries all its signal pins
on its port edge on M5, at a pitch of four tracks (0.192 um), and obstructs M1
to M6. Above it, M7 is left to the top for the nets to the slice pins and for
the short pads that join the top's M8 to the slice's M6 straps. The slice's
constraint set holds at every position (Specification, section 8.2), so no
instance has views, constraints or timing exceptions of its own.

7. Power
========

VDD and VSS enter through bumps on M9 over the block's own area, each fed
over its pad area. The M9 and M8 mesh carries both rails across the block,
and short M7 pads join M8 to each slice's M6 straps. Bumps of 10 um stand
18 um apart on each rail, VSS offset from VDD by 9 um in x and y, with their
columns placed about the slices' centre lines (Specification, section 9.3).
The grid stage lists every bump and the M9 straps under it in
``reports/bumps.txt`` of the top's build folder. The block's share
of static IR drop is counted from the bumps, so the drop in the package and
in the chip's bump feed lies outside it. The power estimate is given in
Specification, section 9.1.

8. Open Items
=============

The following items are not yet done or not yet settled:

- The bump pitch and positions are the block's own choice for its static IR
  drop. The package's bump map must place bumps of each rail over those
  positions or closer.
- The bit order within each byte and each control bus of the south edge is
  not yet written down here. Until it is, the LEF is the reference.
- The slice clock pin has no agreed position. A pin at the centre of the
  port edge would give the four branches from the root equal, short lengths,
  but the slice pin order of Interface, section 8 places ``clk`` among the
  last pins at the east end. The position is settled before the slice pin
  order is frozen.
- The one revision of the slice budget (Specification, section 8.3) has
  not been made. Flat timing of the assembly passes on the first budget
  (README, table of targets).
- The block is not signed off. The views are built by ``make final-top``,
  and the top's sign-off run leaves the slew limit open at SS (README,
  Open items).
