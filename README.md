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

![Routed top, run 014](runs/014-top-route.png)

The routed top (run 014): the four slices, near pair below and far pair
above the middle channel, the strip along the south edge with the log
macros at its west end.

## Status

The design is **not signed off**. The slice is signed off: `signoff run` on
its routed database gave **SIGNOFF PASS** (run 006c, commit `21d7734`,
RTL `7d05ca5`; 28 checks). The top, built by `make final-top` on HEAD's
flow (run 014, flow at commit `4fbc537`, its folder checked up to date by
make at that commit), was routed to zero violations and run through the
full sign-off command with `--record`: **SIGNOFF OPEN**, 26 checks passed
and 3 open, each with its row in `signoff/pending`: slew (316 pins over
320 ps at SS), port skew (54.3 ps against 44.4 on one of 2,119 port
registers) and static IR drop (6.36% on VDD and 6.34% on VSS against 2.0%,
at sign-off's macro count). Setup (+8.0 ps) and hold (+2.4 ps) pass at
every corner in both modes; routing, LVS, the kit's DRC deck, gate
simulation, the scan-port window and mutants pass
(`runs/014-top-hop-cells.rst`). What took the top there: the power grid of
run 008, the chains grouped by clock gate (run 013), a hold cell on each
scan hop that still crosses a gate (run 014), and a mend stage that routes
the nets at the route's last markers again. Most of the IR figure is the
kit Liberty's power of the slices' register files, to which sign-off adds
the requirements' 1.8 mW a macro; at the requirements' macro powers the
grid estimate is 2.5% (`runs/008-top-power-grid.rst`, section 5). The RTL
is frozen at commit `7d05ca5` (Specification, section 11.5). Every open
item stands in `signoff/pending` and below.

The top flow has changed since run 014 (commits `c578350` to `e1eb50f`,
`runs/017-top-clean-rebuild.rst`): the mirroring step that kept it from
repeating is out, slew is repaired on routed wire lengths, and chain heads
behind a clock gate get a delay cell. `build/sac_top` still holds run 014,
so `make final-top` at HEAD would rebuild the top from placement. Two clean
rebuilds at the new flow wrote identical databases up to global route
(runs 017 and 017b; again in run 018). Run 017, routed, missed setup
(-15.4 ps) and shift hold (-13.0 ps) by the flow's own figures, for causes
fixed in run 018, whose route ended on 3 markers that its mend did not
clear (7 after two rounds; stopped); neither was signed off. A clean rebuild of the slice matched the signed-off slice
byte for byte (run 017c). The flat checks had read one slice instance's
parasitics only; run 014's flat figures below are measured again with
every level annotated (run 014f).

Figures marked "estimate" rest on placement or global-route parasitics, or
on the macros' typical-only views.

| Target (the specification's)            | Limit             | Measured                                   | Run or check                     |
|-----------------------------------------|-------------------|--------------------------------------------|----------------------------------|
| Tracked lines (LINES)                   | 4 to 8            | 8                                          | `rtl/sac_pkg.sv`                 |
| Slice cells at synthesis                | about 22,000      | 14,017 (8 macros)                          | `signoff run`, run 006c          |
| Top cells at synthesis (own)            | about 14,000      | 12,556 (2 macros)                          | `signoff run`, run 014           |
| Slice sign-off verdict                  | SIGNOFF PASS      | SIGNOFF PASS, 28 checks                    | run 006c                         |
| Slice setup / hold, both modes, SS-FF   | >= 0              | +1.0 ps (func SS) / +5.7 ps (FF)           | run 006c                         |
| Slice static IR drop                    | <= 1.0%           | 0.88% (79.5 mW)                            | run 006c                         |
| Slice port registers from their mean    | <= 44.4 ps        | 23.0 ps                                    | run 006c                         |
| Slice setup under the top's M7 cover    | >= 0              | -0.9 ps (open)                             | `make check-m7-cover`, run 006c  |
| Top sign-off verdict                    | SIGNOFF PASS      | SIGNOFF OPEN, 26 passed, 3 open (slew, port skew, IR) | run 014, commit `4fbc537`   |
| Top setup, both modes, SS-FF            | >= 0              | +8.0 ps                                    | run 014                          |
| Top hold, both modes, SS-FF             | >= 0              | +2.4 ps (shift, FF)                        | run 014                          |
| Top port registers from their mean      | <= 44.4 ps        | 54.3 ps at SS (1 of 2,119 over, u_log.ram_data[17]) | run 014                 |
| Top clock slew at TT                    | <= 60 ps          | passes                                     | run 014                          |
| Top slew limit (Liberty, 320 ps)        | none over         | 316 pins over at SS, worst 598.0 ps        | run 014                          |
| Top static IR drop                      | <= 2.0%           | 6.36% VDD, 6.34% VSS at sign-off's macro count (17.84% and 16.26% on run 007e's grid) | run 014 |
| Top static IR drop, estimate            | <= 2.0%           | 6.61% VDD, 6.76% VSS (sign-off read 6.36%, 6.34%) | `runs/008-ir-estimate.tcl`, run 008 |
| The same at the requirements' macro powers, estimate | <= 2.0% | 2.47% VDD, 2.53% VSS (29.73 mW a slice)  | run 008, scaled from the line above |
| Top DRC                                 | no marker         | none (kit deck, 112 of 560 windows drawn)  | run 014                          |
| Top LVS, routing, macros                | pass              | pass                                       | run 014                          |
| Setup and hold, flat across levels      | >= 0              | slice boundary passes: top to slice +3.5 ps setup, +86.7 ps hold; slice to top +3.2 ps hold (both modes). Top's own groups miss: top inputs hold -168.3 ps (func), -528.3 ps (shift); outputs setup -529.3 ps; APB hold -129.9 ps (shift) | `make checks` with every level annotated, run 014f |
| Skew at slice port registers, flat      | <= 100 ps         | 152.1 ps SS (TT and FF not run after the SS miss) | `make checks`, run 014f     |
| Sustained throughput                    | >= 2,300 Gb/s     | 2,302.3 Gb/s                               | testbench run workload           |
| Trigger latency                         | <= 8 cycles       | 4 cycles                                   | testbench run trigger            |
| SLVT share                              | <= 28% per level  | slice 10.3%, top 3.5% (routed)             | `make checks`, run 014           |
| Scan chain length                       | <= 500 flops      | slice 8 of 412 to 413; top 43 of 66 to 455 | `make checks`, run 014           |
| Coverage, lines and branches            | >= 90%            | 100% at both levels                        | `signoff ... --only coverage`    |
| Mutants (all / control)                 | 85% / 70%         | pass at both levels                        | `signoff run`, runs 006c, 014    |
| Scan shift through every chain          | every chain shifts | slice 8, top 43 chains shift (routed)     | `make checks`, run 014           |
| Control outputs known after reset       | none unknown      | 0 unknown                                  | `make check-reset-x`             |

## Open items

- Top slew: 316 pins over the Liberty's 320 ps at SS (worst 598.0 ps,
  run 014), on port data registers' SDFHx1 outputs and HB4 hold cells
  driving nets that the router takes 2.4 times their span (167.7 um for
  70 um), which placement cannot see. The flow now buffers weak drivers of
  nets over 240 ps on the first route's parasitics and gives drivers still
  over the limit the SL flavour in the routed ECO, which took run 014 from
  316 to 106 pins by itself. Run 017 buffered strong drivers too and ended
  with 345 pins by the flow's extraction; run 018, weak drivers only, did
  not reach a clean route (its mend stopped on 7 markers), so the new
  repair has no routed figure yet.
- Top port skew: one log data register (u_log.ram_data[17]) stands
  54.3 ps from the mean port-register arrival at SS, against 44.4.
- Top IR drop: 6.36% on VDD and 6.34% on VSS against 2.0% (run 014), at
  sign-off's count of macro power, which adds the limits' 1.8 mW a
  register file (0.9 mW a log macro) to the kit Liberty's own 6.22 mW
  (3.16 mW). At the requirements' figures a slice draws 29.73 mW and the
  grid estimate is 2.47% and 2.53%, still over the share. The analysis
  takes each slice's current at one node (Specification, section 9). The
  configuration keeps sign-off's count; `signoff/pending` lists the
  reading of the limit.
- Skew at slice port registers across the hierarchy: 152.1 ps at SS
  (run 014f), against 100 ps: the top's port registers are clocked up to
  662.0 ps, the slices' from 509.9 ps. Earlier figures (132.0 ps) read
  only one slice instance's parasitics.
- Flat timing: with every level annotated (run 014f) the slice boundary
  passes in both modes (slice to top hold +3.2 ps, top to slice setup
  +3.5 ps), where the earlier reading, with one slice's parasitics, had
  slice to top missing hold by 19.4 ps. The top's own port groups miss
  (top inputs hold -168.3 ps func and -528.3 ps shift, outputs setup
  -529.3 ps, APB hold -129.9 ps shift): the top constraints time them from
  a register picked at the mean clock arrival, which flat timing takes over
  every register, the slices' included, where the top's sign-off takes it
  over the top alone and passes them. The flat check does not yet read the
  near slices' parasitics under the M7 cover of Specification, section 8.4.
  No rebudget was made.
- The slice misses setup by 0.9 ps when extracted under the top's M7 at
  64% of the tracks (Specification, section 8.4).
- Detailed route of the top can end on a few markers that its last
  iterations do not move. Runs 008c and 013 left them beside an M5 strap's
  via stack at (100.2, 30), under a pile of hold cells on scan hops into
  the writer queues (`runs/012-top-route-markers.rst`), and runs 013 and
  014 two or three over u_slice1 at x = 235 um. The mend stage cleared
  run 014's three; on run 013's eight and run 008c's four it did not
  converge. A step to spread piled hold cells (run 015) crashed the
  detailed placer, so nothing yet keeps such a pile from forming again.
- Repeatability. Run 014 came from a flow whose tree-stage repair did not
  repeat (`optimize_mirroring`, runs 016 and 016b), so `make` from clean
  does not give run 014. That step is out of the top flow since `c578350`;
  clean rebuilds at the new flow wrote identical databases up to global
  route (runs 017, 017b and 018), but detailed route was not run twice, so
  its repeatability is not shown. Run 018's route ended on 3 markers that
  the mend stage did not clear (7 markers after two rounds, a DRT-1231 on
  the way); runs 014 and 017, with the same count, were mended clean, so
  the mend is not yet a dependable last step. The slice flow keeps the step, and a
  clean rebuild of the slice gave the signed-off slice byte for byte,
  dates aside (run 017c).
- Top shift hold at chain heads behind a clock gate: run 017 missed by
  13.0 ps (scan_in[39] into a writer queue head register); the flow now
  pads those heads too (run 018, whose route did not end clean).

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
