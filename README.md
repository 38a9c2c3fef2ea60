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

![Routed top, run 025d3](runs/025-top-route.png)

The routed top (run 025d3): the four slices, near pair below and far pair
above the middle channel, the strip along the south edge with the log
macros at its west end.

## Status

The design is **not signed off**. The slice is signed off: `signoff run` on
its routed database gave **SIGNOFF PASS** (run 006c, commit `21d7734`,
RTL `7d05ca5`; 28 checks). The top in `build/sac_top` is run 025d3, built
by the flow at `7151f8d` with `make TOP_THREADS=6 final-top` from run
022t's synthesis and floorplan (whose stages' inputs are unchanged since),
its routed ECO rerun at `7ec3365` and its final stage, GDS and views at
`f3f8fdc`. At `768087f`, whose defaults are six threads and the buffer ECO
off, `make final-top` reran the global route and every stage after the
detailed route and wrote the same databases, GDS, netlist, SPEF, SDC, LEF
and Liberty, byte for byte (`runs/027-top-buffer-eco.rst`, section 5); it
leaves them as they are at this commit. `signoff run` with `--record` (figures in `runs/signoff.csv`) gave
**SIGNOFF OPEN**, 28 checks passed, among them every slack item in both
modes at SS, TT and FF (setup +6.7 ps, hold +6.6 ps at worst), port skew
(42.6 ps against 44.4), static IR drop (1.72% and 1.80% against 2.0%),
routing, LVS, the kit's DRC deck, gate simulation, mutants and power;
open, with its row in `signoff/pending`, is the slew limit at SS alone (11
pins over 320 ps, worst 345.4 ps).

What took the top from run 022t to run 025d3
(`runs/025-top-port-rows.rst`): the grid repeats each full-width M6 strap
half a pitch above in the 48 rows below the slices, and each M5 strap pair
half a pitch east in the 16 rows above the writer band's top, where the
port groups' clock buffers had read the die's worst drop; static IR drop
went from 3.76% and 3.22% to 1.72% and 1.80% (run 025d3). The same pairs in
all 48 rows (runs 025a and 025b) routed far slower. The route of the new
grid left a few top port registers just past the 44.4 ps port skew limit
(48.3 ps on run 025b), and the routed ECO now steps the flavour of the
highest clock cell that clocks only registers near the limit. The ECO's
slew step also looks at FF, where run 025d2 had four scan enable pins at
321.7 ps. The 11 slew pins at SS lie on five nets that run from a port data
register in the strip across a near slice on M7 to an inverter beside a
far slice; the route lays them over up to twice their span, and the global
route does not single them out (section 2 of the record). Run 025e, which
gives every such net a stronger driver, was stopped before its route
ended. The RTL is frozen at commit `7d05ca5` (Specification, section 11.5).

Figures marked "estimate" rest on placement or global-route parasitics, or
on the macros' typical-only views.

| Target (the specification's)            | Limit             | Measured                                   | Run or check                     |
|-----------------------------------------|-------------------|--------------------------------------------|----------------------------------|
| Tracked lines (LINES)                   | 4 to 8            | 8                                          | `rtl/sac_pkg.sv`                 |
| Slice cells at synthesis                | about 22,000      | 14,017 (8 macros)                          | `signoff run`, run 006c          |
| Top cells at synthesis (own)            | about 14,000      | 12,556 (2 macros)                          | `signoff run`, run 025d3         |
| Slice sign-off verdict                  | SIGNOFF PASS      | SIGNOFF PASS, 28 checks                    | run 006c                         |
| Slice setup / hold, both modes, SS-FF   | >= 0              | +1.0 ps (func SS) / +5.7 ps (FF)           | run 006c                         |
| Slice static IR drop                    | <= 1.0%           | 0.88% (79.5 mW)                            | run 006c                         |
| Slice port registers from their mean    | <= 44.4 ps        | 23.0 ps                                    | run 006c                         |
| Slice setup under the top's M7 cover    | >= 0              | -0.9 ps (open)                             | `make check-m7-cover`, run 006c  |
| Top sign-off verdict                    | SIGNOFF PASS      | SIGNOFF OPEN, 28 passed, 1 open (slew)     | run 025d3, flow at `e3b7903`     |
| Top setup, both modes, SS-FF            | >= 0              | +6.7 ps (run 022t: +5.3 ps)                | run 025d3                        |
| Top hold, both modes, SS-FF             | >= 0              | +6.6 ps (run 022t: +5.1 ps)                | run 025d3                        |
| Top port registers from their mean      | <= 44.4 ps        | 42.6 ps SS, 41.1 ps TT, 41.3 ps FF (run 025b: 48.3 ps at SS before the ECO's port skew steps) | run 025d3 |
| Top clock slew at TT                    | <= 60 ps          | 46.7 ps                                    | run 025d3                        |
| Top slew limit (Liberty, 320 ps)        | none over         | 11 pins over at SS, worst 345.4 ps, none at TT or FF (run 022t: 13, 353.1 ps) | run 025d3 |
| Top static IR drop                      | <= 2.0%           | 1.72% VDD, 1.80% VSS at sign-off's macro count (run 022t: 3.76%, 3.22%) | run 025d3 |
| Top static IR drop, estimate            | <= 2.0%           | run 025d's grid with run 022t's cells and sign-off power: 1.70% VDD, 1.82% VSS | `runs/025-grid-estimate.sh` |
| Top DRC                                 | no marker         | none (kit deck)                            | run 025d3                        |
| Top LVS, routing, macros                | pass              | pass (router: 0 violations)                | run 025d3                        |
| Setup and hold, flat across levels      | >= 0              | func: setup +5.4 ps (top inputs), hold +27.9 ps; shift: hold +9.2 ps (run 022t: +16.0, +31.5, +6.3 ps) | `make checks`, run 025d3 |
| Skew at slice port registers, flat      | <= 100 ps         | 89.0 ps SS, 71.5 ps TT, 62.2 ps FF (run 022t: 94.0 ps SS) | `make checks`, run 025d3 |
| Sustained throughput                    | >= 2,300 Gb/s     | 2,302.3 Gb/s                               | testbench run workload           |
| Trigger latency                         | <= 8 cycles       | 4 cycles                                   | testbench run trigger            |
| SLVT share                              | <= 28% per level  | slice 10.3%, top 3.3% (routed)             | `make checks`, run 025d3         |
| Scan chain length                       | <= 500 flops      | slice 8 of 412 to 413; top 43 of 66 to 455 | `make checks`, run 025d3         |
| Coverage, lines and branches            | >= 90%            | 100% at both levels                        | `signoff ... --only coverage`    |
| Mutants (all / control)                 | 85% / 70%         | pass at both levels                        | `signoff run`, runs 006c, 025d3  |
| Scan shift through every chain          | every chain shifts | slice 8, top 43 chains shift (routed)     | `make checks`, run 025d3         |
| Control outputs known after reset       | none unknown      | 0 unknown                                  | `make check-reset-x`             |

## Open items

- Top slew: 11 pins over the Liberty's 320 ps at SS (worst 345.4 ps, run
  025d3), none at TT or FF. They lie on five nets from a port data
  register's SDFHx1 in the strip to an inverter beside a far slice, across
  a near slice on M7, routed over up to twice their span. Their drivers are
  in SL already. The global route's figures do not single such nets out
  (`runs/025-top-port-rows.rst`, section 2), so the 70 um rule of the
  first-route slew repair does not catch them, although it stays in the
  flow. Giving all 2,372 such nets a stronger driver before the route (run
  025e, `runs/025e-crossing-drivers.patch`) routed slower and was stopped.
  The flow now has a buffer ECO on the routed top (`5_3_buffer.tcl`): it
  buffers the nets that the SL flavour leaves over 310 ps (8 nets) and
  routes the nets it touches again, with the routing twin in an
  incremental global route. In runs 027a to 027e its detailed route stopped
  moving at 45 to 234 markers, shorts and end-of-line spacing where each
  buffer's nets pass the full port register rows below the near slices,
  and the mend rounds did not clear them (`runs/027-top-buffer-eco.rst`).
  The stage is therefore off by default (`TOP_BUFFER_ECO`).
- The top's port skew passes by 1.8 ps at SS (42.6 ps against 44.4, run
  025d3); the routed ECO's flavour steps hold it there (Specification,
  section 7.5). Flat timing passes by 5.4 ps of setup at the top's inputs.
- Flat timing across the hierarchy passes on run 025d3 (func setup +5.4 ps,
  func hold +27.9 ps, shift hold +9.2 ps), and
  so does the skew at slice port registers (89.0 ps at SS against 100 ps,
  71.5 ps at TT, 62.2 ps at FF). No rebudget of the slice ports was made.
- The slice misses setup by 0.9 ps when extracted under the top's M7 at
  64% of the tracks (Specification, section 8.4).
- Static IR drop passes with 0.2% to spare on VSS (1.80% against 2.0%). The
  worst cells are a buffer in the log macros' channel (VDD, x = 22.8 um)
  and a port register above the west log macro (VSS, x = 9.3 um,
  y = 48.6 um), where the macros' keep-out leaves the repeated M5 pairs
  out. Sign-off counts each register file at the kit
  Liberty's 6.22 mW plus the limits' 1.8 mW (Specification, section 9.1).
- Repeatability. A clean build of the top at the flow's defaults (six
  threads), from synthesis to the views, wrote run 025d3's databases,
  netlist, SDC, LEF and Liberty byte for byte, and its SPEF and GDS but for
  their dates (run 027r, `runs/027-top-buffer-eco.rst`, section 4). A clean
  rebuild of the slice gave the signed-off slice byte for byte, dates aside
  (run 017c). Both were run on this machine only.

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
stages run on `TOP_THREADS` threads (six by default, the count that run
025d3 was built at) on the cores of `TOP_CPUS` (4 to 9 by default), its
detailed route, mend and buffer ECO on six threads on those of
`TOP_ROUTE_CPUS`. A clean build at these defaults gave run 025d3 (run 027r). The buffer
ECO on the routed top (`flow/sac_top/5_3_buffer.tcl`) runs only with
`TOP_BUFFER_ECO=1`, since its route has not yet ended without markers
(`runs/027-top-buffer-eco.rst`); by default the routed top passes through
it unchanged. Top synthesis reruns when `flow/sac_top/top.mk` changes,
since its settings live there; the later stages rerun only if its netlist
changes.

## Tools

The project needs the machine's `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), OpenROAD with OpenSTA, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, Python 3, the ASAP7
platform under `$FLOW_HOME/platforms/asap7`, and for `make model` the Debian
package `rumur`.
