.. ----------------------------------------------------------------------------
.. 002-slice-cts.rst
.. Slice clock tree and the matrix macro clock pins
.. ----------------------------------------------------------------------------

=================================
Run 002: Slice Clock Tree
=================================

1. Runs
=======

The clock tree was built on the placed slice of RTL 0b3435f (16,125 cells,
WNS -12.6 ps with ideal clocks) four ways, each time with a BUFx12 tree in
LVT and clock wires estimated on M5. Every figure below is the clock arrival
at SS midway between early and late, as the sign-off port check takes it,
unless the table says otherwise.

====  ==============================================================
Run   Macro clock pins
====  ==============================================================
002a  Taken off ``clk``, then wired to the nearest ungated flop leaf
002b  Left on ``clk``, so that the tree builder gives them a tree
002c  Behind one BUFx16f per macro, placed before the tree
002d  As 002c, with the small gated branches rebuilt after the tree
====  ==============================================================

2. Cause and Fix
================

A macro clock pin loads 25 fF, fifty times a flop's. In run 002a the
nearest ungated leaf lay 40 to 73 um from the macros, because the flops
beside the macros sit behind the forward and P1 clock gates. The extra
wire and load put the macros about 100 ps after the flops. In run 002b the
tree builder balanced its macro tree against the flops by delay buffers
(CTS-0033), but one BUFx12 leaf drove two macros and its slew reached
120 ps at SS::

    101.0  120.2   84.1  306.5 ^ clkbuf_leaf_0_clk/Y (BUFx12_ASAP7_75t_L)
           91.3    8.1  314.6 ^ u_matrix.g_macro[0].u_rf.u_macro/wclk

Run 002c places a BUFx16f at each macro's clock pins before the tree. The
tree builder takes that buffer as it takes a clock gate, so its input is a
sink of the register tree and its branch is balanced against the flops. The
macros then sit within the flops' range, with 28 ps of slew at their pins.
``4_1_cts.tcl`` keeps this.

The setup misses after the tree are almost all clock-gate enables in the
last-store table. The table's 64 gates are clocked about 140 ps before
their flops, because the builder gives each gate a subtree of two or three
levels even for 8 flops, and the ICGx1 needs 75 ps of setup at SS. The map
port reaches those enables through six gates in the same cycle::

    500.0  781.7 ^ input external delay
     50.7  989.6 ^ _12138_/Y (OA211x2_ASAP7_75t_SL)
     11.1 1000.7 ^ u_own_table.g_agent[3].g_slot[0].u_store_gate.u_icg/ENA
    141.0 1029.8   clock network delay (propagated)
    -75.2  927.6   library setup time
           -73.1   slack (VIOLATED)

Run 002d gave each gate of up to 64 flops one buffer, moved the gate into
the middle of its flops and put the saved time back ahead of the gate. The
gate moved only 23 ps later, because an ICGx1 and one buffer over 72 um of
flops are nearly as slow as the subtree they replace. It was dropped. The
enable paths need the map and reset ports registered in the slice, which is
an RTL change (see run 004).

The flow's own constraints also timed ``scan_en`` at the functional period
into every clock gate (-138 ps). It changes only between 10 ns shift cycles,
so the flow mode now gives its setup paths eleven periods. Sign-off modes
hold it by case analysis as before.

3. Results
==========

The clock figures of the four runs are listed below, straight after the
tree and before timing repair.

=====  =========  =========  =========  ==========  =============  ==========
Run    Flop mean  Flop min   Flop max   Port regs   Macros         Macro slew
=====  =========  =========  =========  ==========  =============  ==========
002a   277.7      256.7      313.2      34.6 off    369.0 - 387.0  64 ps
002b   312.2      285.6      347.1      (late)      310.4 - 339.1  120 ps
002c   280.4      247.8      313.6      26.2 off    282.5 - 306.3  28 ps
002d   283.2      251.7      321.9      28.0 off    282.6 - 306.4  28 ps
=====  =========  =========  =========  ==========  =============  ==========

Run 002b was read at late SS arrivals only, so its figures run about 5%
above the others. The port check allows 44.4 ps (5% of the period) from
the mean, and every run stays within it at SS and FF.

The repairs that followed run 002c are listed below. Setup is at SS and
hold at FF, with propagated clocks and a hold margin of 10 ps.

===================  =========  ==========  =========  ===========  ========
Step                 WNS ps     TNS ps      Hold ps    Hold bufs    Area um2
===================  =========  ==========  =========  ===========  ========
After the tree       -179.7     -39,649     -59.4                   4,839
After repair         -80.3      -4,642      6.1        2,764        5,248
After global route   -94.2      -3,248      9.4        108 more     5,270
===================  =========  ==========  =========  ===========  ========

The tree and repair took 2 min 30 s on 8 threads, with a peak of 0.95 GB.
Global route with its repairs took 6 min, with a peak of 1.5 GB and no
overflow (33% of the M2 to M6 resources used).

4. Open Items
=============

Clock-gate enables fed from ``cfg_map_wdata``, ``cfg_map_slot``,
``cfg_map_agent`` and ``rst`` miss setup by up to 94 ps at global route.
Internal misses of up to 30 ps remain between the P0 register and
``p1_slot_value``, and up to 10 ps from the merge into the record, the
forward register and the macros. Figures rest on estimated parasitics and
on the macros' typical view, so they are estimates.
