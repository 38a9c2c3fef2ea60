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

![Routed top, run 007e](runs/007-top-route.png)

The routed top (run 007e): the four slices, near pair below and far pair
above the middle channel, the strip along the south edge with the log
macros at its west end.

## Status

The design is **not signed off**. The slice is signed off: `signoff run` on
its routed database gave **SIGNOFF PASS** (run 006c, commit `21d7734`,
RTL `7d05ca5`; run again this session on the same database with the same
verdict, 28 checks). The top was rebuilt on the frozen RTL and the routed
slice views, routed to zero violations, mended by a flavour-swap ECO and
run through the full sign-off command (run 007e, flow at commit `27ebee0`):
**SIGNOFF FAIL**. Under the configuration of commit `59adad3` (a copy
pointing at the run's folder) 21 checks passed (LVS, routing, macros,
structure, crossings, equivalence, bench, coverage, mutants and power among
them) and 8 failed: hold, electrical, clocks, IR drop, DRC, gate
simulation, the top chains' func port budget, and the record of the
copied configuration. A later top run (007f) was routed and mended but
not judged; HEAD differs from 007e's flow in the tree stage and in
synthesis with bus ports (run 007g, stopped at global route). Run 007e's
IR figure left out the slices' power; counted, as at HEAD's configuration,
it is 17.84% on VDD (run 008, section 1). HEAD's power grid (run 008) was
built for that current and estimates 6.6% for it. Most of that current is
the kit Liberty's power of the slices' register files, to which sign-off
adds the requirements' 1.8 mW a macro; at the requirements' macro powers
the estimate is 2.5% (runs/008-top-power-grid.rst, section 5). Run 008's
detailed route stopped twice on four markers that no later iteration
moved; the stage now stops after 39 iterations and routes the nets at the
markers again (runs 008c and 008d; the mend held 24 violations and was
stopped), so the new grid has no sign-off run yet. The RTL is frozen
at commit `7d05ca5` (Specification, section 11.5). Every open item stands
in `signoff/pending` and below; run 007 is in `runs/007-top-signoff.rst`.

Figures marked "estimate" rest on placement or global-route parasitics, or
on the macros' typical-only views.

| Target (the specification's)            | Limit             | Measured                                   | Run or check                     |
|-----------------------------------------|-------------------|--------------------------------------------|----------------------------------|
| Tracked lines (LINES)                   | 4 to 8            | 8                                          | `rtl/sac_pkg.sv`                 |
| Slice cells at synthesis                | about 22,000      | 14,017 (8 macros)                          | `signoff run`, run 006c          |
| Top cells at synthesis (own)            | about 14,000      | 12,556 (2 macros)                          | `signoff run`, run 007e          |
| Slice sign-off verdict                  | SIGNOFF PASS      | SIGNOFF PASS, 28 checks                    | run 006c                         |
| Slice setup / hold, both modes, SS-FF   | >= 0              | +1.0 ps (func SS) / +5.7 ps (FF)           | run 006c                         |
| Slice static IR drop                    | <= 1.0%           | 0.88% (79.5 mW)                            | run 006c                         |
| Slice port registers from their mean    | <= 44.4 ps        | 23.0 ps                                    | run 006c                         |
| Slice setup under the top's M7 cover    | >= 0              | -0.9 ps (open)                             | `make check-m7-cover`, run 006c  |
| Top sign-off verdict                    | SIGNOFF PASS      | SIGNOFF FAIL, 21 passed, 8 failed          | run 007e, configuration `59adad3` |
| Top setup, both modes, SS-FF            | >= 0              | +4.8 ps                                    | run 007e                         |
| Top hold, both modes, SS-FF             | >= 0              | -16.7 ps (FF, 25 scan hops)                | run 007e                         |
| Top port registers from their mean      | <= 44.4 ps        | 46.3 ps at SS (12 of 2,124 over)           | run 007e                         |
| Top clock slew at TT                    | <= 60 ps          | 103.8 ps at the trigger register           | run 007e                         |
| Top slew limit (Liberty, 320 ps)        | none over         | 356 pins over at SS, worst 505.5 ps        | run 007e                         |
| Top static IR drop                      | <= 2.0%           | 17.84% VDD, 16.26% VSS with the slices' power (6.42% and 4.75% without) | run 007e, `--only levels,power,ir` in run 008 |
| Top static IR drop, HEAD grid, estimate | <= 2.0%           | 6.61% VDD, 6.76% VSS, slices' current alone | `runs/008-ir-estimate.tcl`, run 008 |
| The same at the requirements' macro powers, estimate | <= 2.0% | 2.47% VDD, 2.53% VSS (29.73 mW a slice)  | run 008, scaled from the line above |
| Top DRC                                 | no marker         | M8.L.1 165 and M8.S.2 33 markers (cause fixed at HEAD, not judged) | run 007e |
| Top LVS, routing, macros                | pass              | pass                                       | run 007e                         |
| Setup and hold, flat across levels      | >= 0              | top to slice hold +49.7 ps, slice to top hold -19.4 ps; top port groups not comparable (section 4 of run 007) | `make check-flat`, run 007e |
| Skew at slice port registers, flat      | <= 100 ps         | 132.0 ps SS, 98.2 ps TT, 79.2 ps FF        | `make check-skew`, run 007e      |
| Sustained throughput                    | >= 2,300 Gb/s     | 2,302.3 Gb/s                               | testbench run workload           |
| Trigger latency                         | <= 8 cycles       | 4 cycles                                   | testbench run trigger            |
| SLVT share                              | <= 28% per level  | slice 10.3%, top 3.7% (routed)             | `make check-slvt`, run 007e      |
| Scan chain length                       | <= 500 flops      | slice 8 of 412 to 413; top 43 of 66 to 455 | `make check-chains`, run 007e    |
| Coverage, lines and branches            | >= 90%            | 100% at both levels                        | `signoff ... --only coverage`    |
| Mutants (all / control)                 | 85% / 70%         | pass at both levels                        | `signoff run`, runs 006c, 007e   |
| Scan shift through every chain          | every chain shifts | slice 8, top 43 chains shift (routed)     | `make check-scan`, run 007e      |
| Control outputs known after reset       | none unknown      | 0 unknown                                  | `make check-reset-x`             |

## Open items

- Top hold: 25 scan hops at FF (-16.7 ps) from one writer queue's gated
  group to another's, a flop output wired straight to the next scan input,
  which no flavour swap can slow. A 20 ps margin at the tree (run 007f) did
  not help: -25.5 ps on 39 such hops after routing, from the routed skew
  between two gated subtrees. Scan hops should stay inside one gated group,
  or get hold cells in a routed ECO. A routed ECO with new cells (run 009,
  a trial on run 007e) met hold by estimate, but once its 654 changed nets
  were routed again it read -58.6 ps of setup and -29.4 ps of shift hold
  at SS, so it is not in the flow. Reordering each top chain by clock
  gate (run 010) cut the hops between gates from 2,835 to 105 and read
  +10.8 ps of hold at global route, but left one M6 overflow segment, so
  it is not in the flow either and was not routed.
- Top sdc: the top's chains 32 to 42 had 0 ns budgets in func, which the
  check refuses. HEAD gives every scan port a window of 0 to 100 ps; not
  yet judged.
- Top slew: 356 pins over the Liberty's 320 ps at SS, on flop outputs that
  drive a scan hop and a load up to 72 um away. The tree stage now repairs
  slew after its hold repairs with a 20% margin, which finds only 13 nets
  at placement; half the limit as margin (run 007g) overflowed global
  route. The slews need a fix on the routed estimate. The trial ECO of
  run 009 left 214 pins over after routing, and a slew repair in the
  global-route repair stage (run 011) stopped with GRT-0232.
- Top clocks: the trigger register's clock slew (103.8 ps at TT) has a
  buffer of its own at HEAD; twelve port input registers lie up to 46.3 ps
  from the mean at SS, against 44.4.
- Top IR drop 17.84% (VDD) and 16.26% (VSS) against 2.0% once the slices
  draw their 79.46 mW each (run 007e's grid). HEAD's grid estimates 6.6%
  for the slices' current, still three times the share; the analysis takes
  each slice's current at one node, and the slices run at 8.9 W/mm², over
  twice the plan (runs/008-top-power-grid.rst, Specification, section 9).
  Sign-off adds the limits' macro power (1.8 mW a register file, 0.9 mW a
  log macro) to the kit Liberty's own (6.22 and 3.16 mW on the workload),
  so a register file counts 8.0 mW where the requirements count 1.8 mW.
  At the requirements' figures a slice draws 29.73 mW (3.3 W/mm²) and the
  grid's estimate is 2.47% and 2.53%, still over the share. The
  configuration keeps sign-off's count.
- Top DRC: 198 markers of M8.L.1 and M8.S.2 in run 007e, the V7 arrays
  of the M7 pads reaching past the M8 edge. HEAD keeps them inside; not
  yet judged.
- Run 008 (HEAD's grid and constraints) is not routed. Detailed route ran
  twice (runs 008 and 008b) and held four markers (three M2 shorts, one M3
  spacing) from its 35th iteration on, while a stubborn-tiles iteration
  took almost an hour; neither run saved a database. The stage now stops
  after 39 iterations (run 008c: 2 h 38 min, four markers again) and a
  stage of its own, `5_2_mend.tcl`, routes the nets at the remaining
  markers again, destroying the wires of any net whose pin the router
  finds without access (DRT-1231). Run 008d's mend met two such
  scan-enable pins, rerouted their nets and then held 24 violations from
  its 6th to its 16th iteration, and was stopped, so run 008 is still not
  routed.
- Top gate simulation could not run on a netlist with split ports; top
  synthesis keeps bus ports at HEAD.
- Skew at slice port registers across the hierarchy: 132.0 ps at SS.
- Flat timing: slice to top misses hold by 19.4 ps where the top's own
  sign-off on the slice's Liberty passes. The flat check counts the top's
  own port groups from the mean over all registers, slices included, so it
  is not comparable with the top's budget for those groups. No rebudget
  was made.
- The slice misses setup by 0.9 ps when extracted under the top's M7 at
  64% of the tracks (Specification, section 8.4).
- Detailed routing takes hours at each level (slice 2 h 14 min on eight
  threads; top 1 h 15 min on eight in run 007e, 2 h 34 min to its 42nd
  iteration on HEAD's grid in run 008b).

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
stages run on four threads (`TOP_CPUS`), its detailed route on eight
(`TOP_ROUTE_CPUS`). Top synthesis reruns when `flow/sac_top/top.mk`
changes, since its settings live there; the later stages rerun only if its
netlist changes.

## Tools

The project needs the machine's `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), OpenROAD with OpenSTA, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, Python 3, the ASAP7
platform under `$FLOW_HOME/platforms/asap7`, and for `make model` the Debian
package `rumur`.
