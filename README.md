# smolyan-sac: store-atomicity witness checker

The checker watches the memory traffic of a 64-agent processor on its
validation test chip and flags every load that shows a shared 32-bit counter
running backwards. Four trace fabrics deliver one observation per cycle each
at 1.125 GHz (2.304 Tb/s of load data). The design is implemented on ASAP7 as
a top, `sac_top`, with four instances of one hardened slice, `sac_slice`,
each holding its cluster's observed-maximum matrix in eight 128x64 register
files. The specification is `doc/specification.rst`, the ports and registers
are in `doc/interface.rst`.

![Routed slice, run 006](runs/006-slice-route.png)

The routed slice (run 006): the eight matrix macros along the far edge, the
port edge at the bottom, flops orange, buffers green and clock wires black.

![Routed top, run 019](runs/019-top-route.png)

The routed top (run 019): the four slices, near pair below and far pair
above the middle channel, the strip along the south edge with the log
macros at its west end.

## Status

The design is **not signed off**. The slice is signed off: `signoff run` on
its routed database gave **SIGNOFF PASS** (run 006c, commit `21d7734`,
RTL `7d05ca5`; 28 checks). The top in `build/sac_top` is run 019d: run
019's detailed route (zero violations, no mend) with the routed ECO, final,
GDS and views stages of the flow at `cce91d0`, which `make final-top`
leaves as it is. `signoff run` with `--record` (figures in
`runs/signoff.csv`) gave **SIGNOFF OPEN**, 26 checks passed, among them
every slack item in both modes at SS, TT and FF (setup +5.1 ps, hold
+2.9 ps at worst), routing, LVS, the kit's DRC deck, gate simulation,
mutants, power and the scan-port window; open with their rows in
`signoff/pending` are slew (149 pins over 320 ps at SS), port skew
(66.1 ps against 44.4 on 3 of 2,119 port registers, the log's write data
registers) and static IR drop (6.36% and 6.34% against 2.0%, at sign-off's
macro count). Runs 019c and 019d took the last three slack misses of run 019b
(-3.6, -2.2 and -3.3 ps) by flavour steps on registers and one clock gate,
which move no wire, and took the flat top-to-slice setup from -4.5 to
+12.3 ps (`runs/021-top-endpoint-eco.rst`). Run 019b's folder is
kept as `build/sac_top_019b`, run 014's as `build/sac_top_014`.

What took the top from run 014 to run 019d (`runs/017-top-clean-rebuild.rst`,
`runs/019-top-pad-columns.rst`, `runs/021-top-endpoint-eco.rst`): the mirroring step that kept the tree
stage from repeating is out; slew is repaired on the first global route's
wire lengths and in the routed ECO; chain heads behind a clock gate get a
delay cell; global route blocks M7 over the grid's pad columns on the
slices, which it had counted free between pads, so that the detailed route
reached zero violations in 1 h 33 min (run 018, without it, ended on 3
markers that no mend cleared); and the routed ECO steps a clock gate's
branch one flavour for hold between registers under two gates (func hold
-14.1 to -2.2 ps), then a register or a clock gate at each endpoint still
below its margin (all slack met). Most of the IR figure is the kit Liberty's power of the
slices' register files, to which sign-off adds the requirements' 1.8 mW a
macro; at the requirements' macro powers the grid estimate is 2.5%
(`runs/008-top-power-grid.rst`, section 5). The RTL is frozen at commit
`7d05ca5` (Specification, section 11.5).

The flat checks now time the top's port groups from the top sign-off's
reference registers (the flat mean had put them elsewhere) and read the
near pair's setup under the M7 cover; on run 014 func passes every group
and shift misses top inputs hold by 5.1 ps (run 014r). The flat skew at
slice port registers (152.1 ps on run 014) comes from the tree stage's
balance on placement estimates, which read the slice pins 29.5 ps late
against the top's registers; a balance target that would centre the two
sides was tried in run 020, whose route ended on one marker that the mend
did not clear, and is not in the flow.

Figures marked "estimate" rest on placement or global-route parasitics, or
on the macros' typical-only views.

| Target (the specification's)            | Limit             | Measured                                   | Run or check                     |
|-----------------------------------------|-------------------|--------------------------------------------|----------------------------------|
| Tracked lines (LINES)                   | 4 to 8            | 8                                          | `rtl/sac_pkg.sv`                 |
| Slice cells at synthesis                | about 22,000      | 14,017 (8 macros)                          | `signoff run`, run 006c          |
| Top cells at synthesis (own)            | about 14,000      | 12,556 (2 macros)                          | `signoff run`, runs 019c, 019d   |
| Slice sign-off verdict                  | SIGNOFF PASS      | SIGNOFF PASS, 28 checks                    | run 006c                         |
| Slice setup / hold, both modes, SS-FF   | >= 0              | +1.0 ps (func SS) / +5.7 ps (FF)           | run 006c                         |
| Slice static IR drop                    | <= 1.0%           | 0.88% (79.5 mW)                            | run 006c                         |
| Slice port registers from their mean    | <= 44.4 ps        | 23.0 ps                                    | run 006c                         |
| Slice setup under the top's M7 cover    | >= 0              | -0.9 ps (open)                             | `make check-m7-cover`, run 006c  |
| Top sign-off verdict                    | SIGNOFF PASS      | SIGNOFF OPEN, 26 passed, 3 open (slew, port skew, IR) | run 019d, flow at `cce91d0` |
| Top setup, both modes, SS-FF            | >= 0              | +5.1 ps (func SS); run 019b: -3.6 ps       | runs 019c, 019d                  |
| Top hold, both modes, SS-FF             | >= 0              | +2.9 ps (shift FF), +5.7 ps (func FF); run 019b: -3.3 and -2.2 ps | run 019c |
| Top port registers from their mean      | <= 44.4 ps        | 66.1 ps at SS (3 of 2,119 over, u_log.ram_data[17]; run 014: 54.3 ps) | run 019c |
| Top clock slew at TT                    | <= 60 ps          | 43.7 ps                                    | runs 019c, 019d                  |
| Top slew limit (Liberty, 320 ps)        | none over         | 149 pins over at SS, worst 497.0 ps (run 014: 316, 598.0 ps) | run 019c     |
| Top static IR drop                      | <= 2.0%           | 6.36% VDD, 6.34% VSS at sign-off's macro count (17.84% and 16.26% on run 007e's grid) | run 019c |
| Top static IR drop, estimate            | <= 2.0%           | 6.61% VDD, 6.76% VSS (sign-off read 6.36%, 6.34%) | `runs/008-ir-estimate.tcl`, run 008 |
| The same at the requirements' macro powers, estimate | <= 2.0% | 2.47% VDD, 2.53% VSS (29.73 mW a slice)  | run 008, scaled from the line above |
| Top DRC                                 | no marker         | none (kit deck, 112 of 560 windows drawn)  | runs 019c, 019d                  |
| Top LVS, routing, macros                | pass              | pass (router: 0 violations)                | runs 019c, 019d                  |
| Setup and hold, flat across levels      | >= 0              | func: hold +9.3 ps (slice to top), setup +12.3 ps (top to slice; run 019c: -4.5 ps); shift: top inputs hold -4.2 ps (run 019b: -17.1 ps); other groups pass | `make checks`, run 019d |
| Skew at slice port registers, flat      | <= 100 ps         | 152.8 ps SS: slices 523.4 to 579.9 ps, top 587.0 to 676.1 ps (run 014: 152.1 ps; TT and FF not run after the SS miss) | `make checks`, runs 019b and 019c |
| Sustained throughput                    | >= 2,300 Gb/s     | 2,302.3 Gb/s                               | testbench run workload           |
| Trigger latency                         | <= 8 cycles       | 4 cycles                                   | testbench run trigger            |
| SLVT share                              | <= 28% per level  | slice 10.3%, top 3.9% (routed)             | `make checks`, runs 019c, 019d   |
| Scan chain length                       | <= 500 flops      | slice 8 of 412 to 413; top 43 of 66 to 455 | `make checks`, runs 019c, 019d   |
| Coverage, lines and branches            | >= 90%            | 100% at both levels                        | `signoff ... --only coverage`    |
| Mutants (all / control)                 | 85% / 70%         | pass at both levels                        | `signoff run`, runs 006c, 019d   |
| Scan shift through every chain          | every chain shifts | slice 8, top 43 chains shift (routed)     | `make checks`, runs 019c, 019d   |
| Control outputs known after reset       | none unknown      | 0 unknown                                  | `make check-reset-x`             |

## Open items

- Top slew: 149 pins over the Liberty's 320 ps at SS (worst 497.0 ps,
  runs 019b and 019c; 316 in run 014). The worst lie on nets of drivers as strong as
  the repair's buffer (a BUFx10 with 62 loads), which the repair leaves
  alone since a BUFx4 after a strong driver cost setup in run 017.
  Run 021 split such nets into runs of at most 16 loads, each behind a
  BUFx4 (`runs/021-slew-split.patch`): on its route, before any ECO, 131
  pins were over against run 019b's 347, but that route ended on 5
  markers at the recurring spot by the M5 strap (below), so the split is
  not in the flow.
- Top port skew: 66.1 ps at SS (run 019c) against 44.4 (3 of 2,119 port registers,
  the log's write data registers under the log data gate's slow branch).
  A faster branch would pull them in but costs 22.6 ps of setup on the
  writer pointer's select paths into the same registers (run 019's ECO
  trial). Flavour steps on single buffers of that branch move its
  registers 0 to 7 ps (one-corner session on run 019c), short of the
  22 ps needed; the registers' own flavour does not move their clock pins.
- Top IR drop: 6.36% on VDD and 6.34% on VSS against 2.0% (runs 014, 019b
  and 019c), at sign-off's count of macro power, which adds the limits' 1.8 mW
  a register file (0.9 mW a log macro) to the kit Liberty's own 6.22 mW
  (3.16 mW). At the requirements' figures a slice draws 29.73 mW and the
  grid estimate is 2.47% and 2.53%, still over the share. The analysis
  takes each slice's current at one node (Specification, section 9). The
  configuration keeps sign-off's count; `signoff/pending` lists the
  reading of the limit.
- Skew at slice port registers across the hierarchy: 152.8 ps at SS
  (runs 019b and 019c; 152.1 ps on run 014) against 100 ps. The slices' port
  registers are clocked from 523.4 to 579.9 ps and the top's from 587.0 to
  676.1 ps, so the two sides do not overlap. The tree stage balances them
  on placement estimates, which read the slice pins 29.5 ps late against
  the top's registers (measured on run 014), and with the slice's
  all-register insertion (298.0 ps) where its port registers average
  284.2 ps. A target 70 ps later was tried (run 020) but did not route
  clean, and is not in the flow.
- Flat timing (the top's port groups timed from the top
  sign-off's reference registers, the near pair's setup under the M7
  cover, run 019d): func passes (hold +9.3 ps, setup +12.3 ps; top to slice
  setup was -4.5 ps on run 019c, where the slices' Liberty views read the
  reset pin's path 35.7 ps better than flat timing), and shift misses top inputs hold by 4.2 ps at the
  port data register that passes by 2.9 ps at the top's own sign-off
  (17.1 ps on run 019b, before the ECO's step on that register); the
  slices' netlists and parasitics in place of their Liberty views load the
  top's tree otherwise. On run 014 func passed in full and shift missed by
  5.1 ps (run 014r). No rebudget was made.
- The slice misses setup by 0.9 ps when extracted under the top's M7 at
  64% of the tracks (Specification, section 8.4).
- Detailed route of the top. Run 018 ended on 3 markers where the global
  route had counted M7 tracks free beside the grid's pad columns over the
  slices; with those columns blocked for global route, run 019 routed to
  zero violations. Runs 020 (a later slice balance) and 021 (the slew
  split) ended on 1 and 5 markers beside the M5 strap at (100.4, 34.7),
  where runs 008c and 013 had theirs, and their mends did not converge
  (run 021's rose from 5 to 832 and stood at 337); the cells there fill
  54% of the rows in both runs 019 and 021, so the spot is one of pin
  access rather than a pile of cells. Its cause is not yet found (a
  spreading step crashed the detailed placer, run 015), and the mend
  cannot move nets out of their guides.
- Repeatability. Two clean rebuilds of the top flow wrote identical
  databases up to global route (runs 017 and 017b; again in run 018);
  detailed route was not run twice, so its repeatability is not shown.
  A clean rebuild of the slice gave the signed-off slice byte for byte,
  dates aside (run 017c). Run 019d's stages up to the tree stage come from
  run 018's folder, its route from run 019 and its later stages from
  HEAD's scripts; `make final-top` at HEAD reruns none of them. The
  routed ECO and final stages, rerun from the same routed database, wrote
  the same final database byte for byte twice (a scratch copy and
  `build/sac_top`, run 019c).

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's function checks (lock, design, bench, coverage, mutants) at both
levels, the slice flow through global placement, the floorplan rules, the
four-state reset check, and the sign-off command's early checks on both
levels. It prints one line per step and a closing count.

| Target                                   | Result                                              |
|------------------------------------------|-----------------------------------------------------|
| `make place-slice`                       | synthesis, floorplan, scan swap, grid, placement    |
| `make final-slice`                       | clock tree, routing, ECO, GDS and views of the slice |
| `make final-top`                         | the top to a routed database, ECO, GDS, LEF, Liberty (SS, TT, FF), netlist, SPEF and SDC |
| `make image-top`                         | picture of the routed top                            |
| `make signoff`                           | both levels from clean, the sign-off command, the own checks |
| `make model`                             | the two Murphi models (outside CI)                  |
| `make checks`                            | the project's own checks, each after its bad input  |

Stages rerun when the content of their inputs changes. `build/` may be a
link to a folder outside the checkout. `TOP_BUILD` selects another folder
for the top, so that two top runs can stand side by side; the top's
stages run on four threads (`TOP_CPUS`), its detailed route and mend on
six (`TOP_ROUTE_CPUS`). Top synthesis reruns when `flow/sac_top/top.mk`
changes, since its settings live there; the later stages rerun only if its
netlist changes.

## Tools

The project needs the machine's `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), OpenROAD with OpenSTA, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, Python 3, the ASAP7
platform under `$FLOW_HOME/platforms/asap7`, and for `make model` the Debian
package `rumur`.
