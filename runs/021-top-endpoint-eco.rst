.. ----------------------------------------------------------------------------
.. 021-top-endpoint-eco.rst
.. The top's last slack misses mended by flavour steps on registers and
.. clock gates (run 019c), and the split of strong drivers' nets (run 021)
.. ----------------------------------------------------------------------------

=====================================================================
Runs 019c and 021: Register and Gate Steps, Strong-Driver Nets
=====================================================================

1. Purpose
==========

Run 019b (``runs/019-top-pad-columns.rst``) left the top's sign-off open on
three slack items of a few ps each, on slew (149 pins), port skew, IR and
the flat checks. This record gives the routed ECO step that mends the three
slack items without a wire change (run 019c, now ``build/sac_top``) and the
split of nets whose drivers are as strong as the slew repair's buffer
(run 021).

2. The Three Misses, Read Cell by Cell
======================================

A scratch session on run 019b's ECO database with the flow's extraction
(``5_4_eco.spef``) timed each path and swapped single cells, with the
timing read again after each swap and the cell put back:

.. code-block:: text

   base                                   func setup SS -3.3  hold FF -2.2 | shift hold FF -4.6
   place6993 BUFx3 SL -> BUFx6f SL        func setup SS +5.3  (wider cell: wires to move)
   gate g_port[0]...g_data[0] R -> L      func setup SS +5.3
   _11947_ OAI21x1 R -> OAI21xp33 R       func hold FF -1.3   (xp cells are barred)
   head[72] (launching) SDFHx1 L -> R     func hold FF -1.3   (next endpoint then worst)
   ram_data[72] (capturing) L -> R or SL  func hold FF -1.3
   group_data[39] (capturing) L -> R      shift hold FF -2.2  (the log paths then worst)
   group_data[39] L -> SL                 shift hold FF -11.8

- Setup, ``obs0_valid`` into the enable of
  ``g_port[0].u_port.g_data[0].u_gate``: the port buffer and two
  placement buffers are SL already; the last drives 9 loads over about
  93 um, so the enable sees 181 ps of slew and the gate 83 ps of setup
  time. The gate's L flavour has a shorter setup time and clocks its
  64 registers 17 ps earlier (639 to 646 ps, then 622 to 629 ps, by the
  flow's session at SS).
- Func hold, writer queue heads into ``u_log.ram_data``: two R data cells.
  Only the xp drives of the same functions would slow them in place, and
  the platform bars every xp cell but the HB delay cells. A register's
  flavour sets its clock-to-output and its setup and hold times, and shares
  its layout with the other flavours.
- Shift hold, ``obs3_data[167]`` into
  ``g_port[3].u_port.g_data[2].group_data[39]``: the port buffer and one
  placement buffer, both R. The capturing register's R flavour has the
  smaller hold time.

None of these moves a wire, unlike the wider buffer, which would need its
two nets routed again (``runs/019-top-pad-columns.rst``, section 11, for
what that cost with inserted cells).

3. The Step in the Routed ECO
=============================

``flow/sac_top/5_4_eco.tcl`` now ends each mode's repair with
``eco_endpoint_swaps``: for each endpoint below the margin (5 ps), worst
first, the capturing register takes either other flavour and the launching
register one step slower (hold), or the capturing register, the launching
register and a clock gate at the endpoint one step faster (setup). The
step that raises the endpoint's slack most is kept, if the worst slack of
the same kind does not fall and the other kind keeps its margin, or where
it was below already, its value. In mode shift, registers on func setup
paths within 35 ps are left alone, and the shift steps are undone, last
first, while func setup is under half its margin (2.5 ps).

The first version undid the shift steps whole when func setup fell under
the full margin: the R flavour on ``group_data[39]`` took func setup from
5.5 to 4.4 ps, so the shift miss stayed. Half the margin still covers the
step from the flow's extraction to sign-off's (1.3 ps at most on run 019b's
three misses).

The flow's log of run 019c (``build/sac_top/logs/5_4_eco.log``):

.. code-block:: text

   eco endpoint round 0: max at g_port[0].u_port.g_data[0].u_gate.u_icg/ENA, ... ICGx1_ASAP7_75t_R to ICGx1_ASAP7_75t_L, -2.235989 to 16.103453 ps, worst max 5.547 ps, min -2.223 ps
   eco endpoint round 0: min at u_log.ram_data[72]$_DFF_P_/D, u_writer.g_queue\[0\].u_queue.head\[72\]$_DFF_P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R, -2.222972 to 5.690615 ps, worst min -1.307 ps
   ... (five head registers to R in all)
   eco endpoint round 0: min at g_port[3].u_port.g_data[2].group_data[39]$_DFF_P_/D, ... SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R, -12.807034 to 0.065392 ps
   eco: 2 shift register steps kept, 0 undone, func setup 4.442 ps
   eco: func after: worst slack max 5.3, worst slack min 5.7

The shift figures of this session are the worst over SS and FF with both
corners loaded; the SS figure there reads the gated registers' latency
mixed between corners (-12.8 ps against sign-off's +1.1 ps at SS for the
same path, run 019b), so it is pessimistic. Sign-off times one corner at a
time.

4. Run 019c
===========

Run 019c is run 019b's route (run 019's detailed route, unchanged) with
the routed ECO, final, GDS and views stages rerun by ``make final-top`` at
``c9e922b``; a scratch copy run first (``build/sac_top_r21``) wrote the
same database byte for byte. ``signoff run signoff/sac_top.toml --record``
(``build/signoff/sac_top``): **SIGNOFF OPEN**, 26 passed; every slack item
passes:

.. code-block:: text

   setup/func/SS   pass 0.005082 ns, obs0_data[327] to g_port[0].u_port.g_data[5].group_data[7]$_DFF_P_/D
   hold/func/FF    pass 0.005655 ns, u_writer.g_queue[2].u_queue.head[72]$_DFF_P_/QN to u_log.ram_data[72]$_DFF_P_/D
   hold/shift/TT   pass 0.007719 ns, obs3_data[167] to g_port[3].u_port.g_data[2].group_data[39]$_DFF_P_/D
   hold/shift/FF   pass 0.002949 ns, obs3_data[167] to g_port[3].u_port.g_data[2].group_data[39]$_DFF_P_/D
   port_skew/func/SS/clk fail 0.066076 ns (at most 0.04444), u_log.ram_data[17]$_DFF_P_/CLK at 0.6594, mean 0.5933; 3 of 2119 port registers over
   slew/func/SS    fail 149 pins over; worst _11911_/A2 0.497 ns (at most 0.32)
   ir drop/VDD     fail 6.3554 % (at most 2), 44.5 mV at u_slice0 (68.04, 85.923)

The three slack rows left ``signoff/pending``. Open, with their rows: slew,
port skew (66.1 ps; the gate step moved the mean by 0.2 ps) and IR.

5. Project Checks on Run 019c
=============================

``make -k -f scripts/checks.mk checks`` on run 019c first failed the top's
scan shift: Icarus did not know ``ICGx1_ASAP7_75t_L``, since the project's
clock gate model (the Liberty gives the cell no function) was written for
the R flavour alone. The model file now holds all three flavours
(``scripts/models/ICGx1_ASAP7_75t.v``); the scan shift and the four-state
reset simulation read it. Then, with every bad case refused first:

.. code-block:: text

   PASS  scan  43 chains of 66 to 455 flops in sac_top, each pattern at scan_out after exactly its chain length
   PASS  slvt  3.9% SLVT (919 of 23335 standard cells) in sac_top, limit 28%
   PASS  chains  43 chains of 66 to 455 flops in sac_top, limit 500, one clock each
   FAIL  skew  152.8 ps spread of clock arrival (late 152.8, early 140.4) at 5122 port registers around 4 blocks at SS, limit 100 ps
   flat: mode func, hold:   PASS  flat  hold 9.3 ps, worst of 5 port groups at SS, TT, FF
   flat: mode func, setup:  FAIL  flat  top to slice setup -4.5 ps, worst of SS, TT, FF
   flat: mode shift, hold:  FAIL  flat  top inputs hold -4.2 ps, worst of SS, TT, FF
   flat: mode shift, setup: PASS  flat  setup 5496.3 ps, worst of 5 port groups at SS, TT, FF

Shift top inputs hold went from -17.1 ps (run 019b) to -4.2 ps with the
R flavour on the capturing port data register. The route is run 019's,
so ``runs/019-top-route.png`` shows run 019c too.

6. Setup into the Slices (Run 019d)
===================================

Run 019c missed flat top-to-slice setup by 4.5 ps at
``u_slice3/u_config.slice_rst``, where the top's own timing, with the
slices' Liberty views, read +31.2 ps for the same path into
``u_slice3/rst`` (a one-corner SS session on run 019c's final database
and extraction, which read the sign-off's setup and hold figures to the
0.1 ps). Flat, the path crosses six hold buffers inside the slice; the top
drives it through ``place6442`` (BUFx5 L), ``wire7661`` (BUFx16f R) and
``place6440`` (BUFx2 L). No other slice input was within 100 ps of it.

The routed ECO now takes paths into slice inputs to its setup margin plus
that 35.7 ps, one flavour step at a time on their data cells, undone if
hold falls below its margin (``eco_slice_input_setup``). On run 019c's
route it stepped two cells of the ``u_slice1`` and ``u_slice3`` reset
paths, +16.8 ps by the flow's extraction, with the func worst slacks
unchanged (+5.3 ps setup, +5.7 ps hold). Run 019d is that ECO at
``cce91d0`` with final, GDS and views; ``signoff run --record`` gave the
same verdict and figures as run 019c (SIGNOFF OPEN, 26 passed). ``make
checks`` on run 019d:

.. code-block:: text

   flat: mode func, hold:   PASS  flat  hold 9.3 ps, worst of 5 port groups at SS, TT, FF
   flat: mode func, setup:  PASS  flat  setup 12.3 ps, worst of 5 port groups at SS, TT, FF
   flat: mode shift, hold:  FAIL  flat  top inputs hold -4.2 ps, worst of SS, TT, FF
   FAIL  skew  152.8 ps spread of clock arrival (late 152.8, early 140.4) at 5122 port registers around 4 blocks at SS, limit 100 ps

The shift miss is the port data register that the ECO stepped to R: its
path is the port buffer and one placement buffer, both R already, so no
flavour step is left on it.

A slip in this run: with the slew split of run 021 applied in the working
tree, a ``make image-top`` after run 019d's final stages saw the changed
slew script and started the global route and detailed route of
``build/sac_top`` again. It was stopped within six minutes, and the first
route's repair, the final global route, the routed database, their logs,
reports and stamps were copied back from run 019b's folder (run 019d's
route is run 019's); every stamp then matched its files. Run 021 runs from
a worktree of its own since.

7. Run 021: Splitting the Nets of Strong Drivers
================================================

Of run 019b's 149 slew pins at SS, 113 lay on five nets whose drivers are
as strong as the slew repair's BUFx4 or stronger, which the repair leaves
alone (run 017): ``net4935`` (BUFx10 SL, 62 data muxes of the log writer's
select over 45 by 24 um, 39 pins over, worst 497 ps), ``net7710`` (BUFx24
SL, 75 loads, 40 over), ``net5047`` (BUFx5 SL, 28 loads, 24 over),
``net6400`` and ``net5200``. The far muxes sit behind the whole wire's
resistance, whatever drives it. The rest lie on port data registers' nets
to a slice pin about 70 um away and on single-load placement buffers.

Run 021 (scratch folder ``build/sac_top_021``, the flow at ``cce91d0``
with the change in ``runs/021-slew-split.patch``) starts from run 019's
first global route. The first route's slew repair splits a net with a
driver as strong as its buffer and more than 16 loads: its loads, in order
along the longer side of their box, go in runs of at most 16 to a BUFx4
at each run's centre.

.. code-block:: text

   slew: 221 nets over 240 ps at SS get a BUFx4_ASAP7_75t_L beside their driver; 16 with a driver as strong and over 16 loads are split by 65 buffers; 0 with a driver as strong and fewer loads are left
   final global route: overflow 0, worst setup -17.2 ps, hold +8.8 ps (run 019: -13.0 and -4.2 ps)
   detailed route: 39 iterations, 2 h 50 min on six threads (18.4 GB), 5 markers:
     Short M2 (100.687, 33.894), Short M2 (100.399, 35.676), Short M2 (98.995, 35.784),
     Short M3 (100.815, 36.163), Short M2 (100.993, 45.270)
   mend: 58 nets' wires destroyed, a DRT-1231 retry at u_apb_slave.u_acknowledge_sync.stage2/SE,
     then 832, 486, 427, 369, 367, 361, 337 violations; stopped

The markers lie at the spot beside the M5 strap at x = 100.4 um where runs
008c, 013 and 020 ended theirs; the cells there fill 54% of the rows from
(97, 32) to (104, 38) um, the same as in run 019, so the spot is not a
pile of cells but a place where the router's pin access fails, and the
mend, bound to the guides, spreads the fault instead of clearing it.
The M5 strap pair there (VSS at x = 100.80 um, VDD at 100.99 um, 0.072 um
apart, with stacks down to the M2 rails in every row) is like every other
pair along the strip, one each 10.8 um, so the grid's layout alone does
not explain why the markers gather at this pair; the cells beside it are
the writer's queue and log-count logic (``_169xx_`` NAND and AND gates,
``u_writer.log_count``) and hold cells.
Nor is it the crowding under the pair: in the strip (y below 50 um), 88
cells with 373 connected pins overlap the pair at x = 100.8 um in both
runs 019d and 021, against 149 to 201 cells at each pair from x = 46.8 to
90.0 um, which routed clean (an odb count over each pair's x range,
scratch session).
Run 021 was stopped there.

On its routed database (5 markers), an extraction in a scratch session
read 131 pins over the 320 ps limit at SS before any routed ECO, worst
394 ps, where run 019b's route had 347 at the same point (150 after its
ECO's SL swaps), and none of the split nets among the worst. The split is
not in the flow: it waits for a route that ends clean at that spot.
