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

![Routed top, run 022t](runs/022-top-route.png)

The routed top (run 022t): the four slices, near pair below and far pair
above the middle channel, the strip along the south edge with the log
macros at its west end.

## Status

The design is **not signed off**. The slice is signed off: `signoff run` on
its routed database gave **SIGNOFF PASS** (run 006c, commit `21d7734`,
RTL `7d05ca5`; 28 checks). The top in `build/sac_top` is run 022t, built
from synthesis by the flow at `d64327e` (run 022s) with its routed ECO,
final, GDS and views rerun at that commit, which `make final-top` leaves
as it is. `signoff run` with `--record` (figures in `runs/signoff.csv`)
gave **SIGNOFF OPEN**, 27 checks passed, among them every slack item in
both modes at SS, TT and FF (setup +5.3 ps, hold +5.1 ps at worst), port
skew (41.5 ps against 44.4), routing, LVS, the kit's DRC deck, gate
simulation, mutants and power; open with their rows in `signoff/pending`
are slew (13 pins over 320 ps at SS) and static IR drop (3.76% and 3.22%
against 2.0%).

What took the top from run 019d to run 022t (`runs/022-top-grid.rst`):
the grid feeds each slice where the IR-drop analysis takes its current
(a wide pad on every slice supply pin at the slice's centre line, M9 straps
beside it and an 18 um bump pitch whose columns fall about every centre
line), which took the slices' own drop from 44.5 mV to 8.6 mV; the writer
band's edges now fall midway between M5 strap pairs, away from the spot
at its west edge where the routes of runs 008c, 013, 020 and 021 had ended
on markers (runs 022 and 022s, both with the change, routed clean in 12
iterations, under an hour); the slew
repair splits the nets of strong drivers (run 021's patch, 149 slew pins to
13); the tree stage balances the slices 70 ps after the top's registers
(run 020's target), which took the flat skew at slice port registers from
152.8 to 94.0 ps and passed the top's port skew; and the routed ECO steps
func endpoints that its shift pass leaves below the setup margin. The IR
drop that remains lies in the rows below the slices, where the port groups'
clock trees run 5.4 um from the nearest M5 strap pair; a grid for those
rows (`runs/023-port-rows-grid.patch`, estimate 1.57% and 1.75%) was tried
in run 023. Its route ended on 7 markers at the writer band's edges, where
the repeated strap pairs fall, so it is not in the flow. Run 024
(`runs/024-port-rows-grid.patch`) kept those pairs off the edges but routed
too slowly to finish in this session. Run 019d's folder is
kept as `build/sac_top_019d`. The RTL is frozen at commit `7d05ca5`
(Specification, section 11.5).

Figures marked "estimate" rest on placement or global-route parasitics, or
on the macros' typical-only views.

| Target (the specification's)            | Limit             | Measured                                   | Run or check                     |
|-----------------------------------------|-------------------|--------------------------------------------|----------------------------------|
| Tracked lines (LINES)                   | 4 to 8            | 8                                          | `rtl/sac_pkg.sv`                 |
| Slice cells at synthesis                | about 22,000      | 14,017 (8 macros)                          | `signoff run`, run 006c          |
| Top cells at synthesis (own)            | about 14,000      | 12,556 (2 macros)                          | `signoff run`, run 022t          |
| Slice sign-off verdict                  | SIGNOFF PASS      | SIGNOFF PASS, 28 checks                    | run 006c                         |
| Slice setup / hold, both modes, SS-FF   | >= 0              | +1.0 ps (func SS) / +5.7 ps (FF)           | run 006c                         |
| Slice static IR drop                    | <= 1.0%           | 0.88% (79.5 mW)                            | run 006c                         |
| Slice port registers from their mean    | <= 44.4 ps        | 23.0 ps                                    | run 006c                         |
| Slice setup under the top's M7 cover    | >= 0              | -0.9 ps (open)                             | `make check-m7-cover`, run 006c  |
| Top sign-off verdict                    | SIGNOFF PASS      | SIGNOFF OPEN, 27 passed, 2 open (slew, IR) | run 022t, flow at `d64327e`      |
| Top setup, both modes, SS-FF            | >= 0              | +5.3 ps (func SS); run 022s: -6.5 ps       | run 022t                         |
| Top hold, both modes, SS-FF             | >= 0              | +5.1 ps (func FF and shift FF)             | run 022t                         |
| Top port registers from their mean      | <= 44.4 ps        | 41.5 ps at SS (run 019d: 66.1 ps)          | run 022t                         |
| Top clock slew at TT                    | <= 60 ps          | 41.6 ps                                    | run 022t                         |
| Top slew limit (Liberty, 320 ps)        | none over         | 13 pins over at SS, worst 353.1 ps, none at TT or FF (run 019d: 149, 497.0 ps) | run 022t |
| Top static IR drop                      | <= 2.0%           | 3.76% VDD, 3.22% VSS at sign-off's macro count (run 019d: 6.36%, 6.34%) | run 022t |
| Top static IR drop, estimate            | <= 2.0%           | slices alone 1.48% VDD, 1.60% VSS; with the rows below the slices densified, 1.57% and 1.75% with run 022s's cells | `runs/008-ir-estimate.tcl`, runs 022 and 022s |
| Top DRC                                 | no marker         | none (kit deck)                            | run 022t                         |
| Top LVS, routing, macros                | pass              | pass (router: 0 violations)                | run 022t                         |
| Setup and hold, flat across levels      | >= 0              | func: setup +16.0 ps (top inputs), hold +31.5 ps; shift: hold +6.3 ps (run 019d: shift top inputs hold -4.2 ps) | `make checks`, run 022t |
| Skew at slice port registers, flat      | <= 100 ps         | 94.0 ps SS, 75.9 ps TT, 63.5 ps FF (run 019d: 152.8 ps SS) | `make checks`, run 022t |
| Sustained throughput                    | >= 2,300 Gb/s     | 2,302.3 Gb/s                               | testbench run workload           |
| Trigger latency                         | <= 8 cycles       | 4 cycles                                   | testbench run trigger            |
| SLVT share                              | <= 28% per level  | slice 10.3%, top 3.4% (routed)             | `make checks`, run 022t          |
| Scan chain length                       | <= 500 flops      | slice 8 of 412 to 413; top 43 of 66 to 455 | `make checks`, run 022t          |
| Coverage, lines and branches            | >= 90%            | 100% at both levels                        | `signoff ... --only coverage`    |
| Mutants (all / control)                 | 85% / 70%         | pass at both levels                        | `signoff run`, runs 006c, 022t   |
| Scan shift through every chain          | every chain shifts | slice 8, top 43 chains shift (routed)     | `make checks`, run 022t          |
| Control outputs known after reset       | none unknown      | 0 unknown                                  | `make check-reset-x`             |

## Open items

- Top IR drop: 3.76% on VDD and 3.22% on VSS against 2.0% (run 022t;
  6.36% and 6.34% on run 019d). The slices' nodes read 1.1% to 1.2%; the
  worst cells are the port groups' clock buffers in the row at y = 44.55 um
  below the boundary registers, fed over 0.018 um rails from M5 strap pairs
  10.8 um apart and from M6 straps of their net 10.8 um apart. The grid of
  `runs/023-port-rows-grid.patch` (M6 every 5.4 um, and every M5 pair in
  the 48 rows below the slices repeated half a pitch east) reads 1.57% and
  1.75% in the grid estimate with run 022s's cells. Its route (run 023)
  ended on 7 markers at the writer band's two edges, which fall exactly on
  the repeated pairs, and its mend did not converge, so it is not in the
  flow. A next try must keep the repeated pairs off the band's edges. Sign-off counts each register file at the kit
  Liberty's 6.22 mW plus the limits' 1.8 mW (Specification, section 9.1).
- Top slew: 13 pins over the Liberty's 320 ps at SS (worst 353.1 ps,
  run 022t), none at TT or FF. Their drivers are in SL already, so only a
  larger driver or a further split would mend them, and neither is a
  routed ECO of flavour alone.
- Flat timing across the hierarchy passes on run 022t (func setup
  +16.0 ps, func hold +31.5 ps, shift hold +6.3 ps), and so does the skew at
  slice port registers (94.0 ps at SS against 100 ps, 75.9 ps at TT,
  63.5 ps at FF), with 6 ps of margin at SS. No rebudget of the slice ports
  was made.
- The slice misses setup by 0.9 ps when extracted under the top's M7 at
  64% of the tracks (Specification, section 8.4).
- The top's port skew passes by 2.9 ps at SS (41.5 ps against 44.4).
- Repeatability. Two clean rebuilds of the top flow wrote identical
  databases up to global route (runs 017 and 017b; again in run 018);
  detailed route was not run twice, so its repeatability is not shown.
  A clean rebuild of the slice gave the signed-off slice byte for byte,
  dates aside (run 017c). Run 022t's stages up to the route come from run
  022s and its later stages from `d64327e`, whose flow is run 022s's with
  the routed ECO's changes; `make final-top` at that commit reruns none of
  them.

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
