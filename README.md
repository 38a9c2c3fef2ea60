# smolyan-sac: store-atomicity witness checker

The checker watches the memory traffic of a 64-agent processor on its
validation test chip and flags every load that shows a shared 32-bit counter
running backwards. Four trace fabrics deliver one observation per cycle each
at 1.125 GHz (2.304 Tb/s of load data). The design is implemented on ASAP7 as
a top, `sac_top`, with four instances of one hardened slice, `sac_slice`,
each holding its cluster's observed-maximum matrix in eight 128x64 register
files. The specification is `doc/specification.rst`, the ports and registers
are in `doc/interface.rst`, and `doc/integration.rst` gives what chip
integration needs to place the block and reuse the slice.

![Routed top, run 025d3](runs/025-top-route.png)

The routed top (run 025d3): the four slices, near pair below and far pair
above the middle channel, the strip along the south edge with the log
macros at its west end.

## Status

The design is **not signed off**. The sign-off records of the two levels
are these:

- `sac_slice`, run 028s (flow at `4552ea2`, RTL `7d05ca5`): **SIGNOFF PASS**,
  29 checks, closed to the revised budget (Specification, section 8.3,
  `runs/028-slice-budget.rst`). It keeps +10.1 ps of setup under the planned
  M7 cover and +10.0 ps under run 025d3's routed M7.
- `sac_top`, run 025d3 (flow at `7151f8d` to `f3f8fdc`, rebuilt byte for
  byte as run 027r at `b54b603`), on the slice of run 006c and the first
  budget: **SIGNOFF OPEN**, 28 checks passed, the slew limit at SS open.

The top has not been rebuilt on run 028s's views yet, so no flat timing
after the revision exists. The top's figures below are those of run 025d3,
the flat ones those of runs 025d3 and 006c.

| Target (the specification's)            | Limit             | Measured                                   | Run                     |
|-----------------------------------------|-------------------|--------------------------------------------|-------------------------|
| Sign-off verdict, slice                 | SIGNOFF PASS      | SIGNOFF PASS, 29 checks                    | 028s                    |
| Sign-off verdict, top                   | SIGNOFF PASS      | SIGNOFF OPEN, 28 passed, slew open         | 025d3                   |
| Setup / hold, slice, both modes, SS-FF  | >= 0              | +10.8 ps / +5.4 ps                         | 028s                    |
| Setup / hold, top, both modes, SS-FF    | >= 0              | +6.7 ps / +6.6 ps                          | 025d3                   |
| Slice setup under the top's M7          | >= 0              | +10.1 ps planned cover, +10.1 and +10.0 ps under run 025d3's routed M7 | 028s       |
| Slew limit (Liberty, 320 ps)            | none over         | top: 11 pins at SS, worst 345.4 ps         | 025d3                   |
| Port registers from their mean          | <= 44.4 ps        | slice 32.8 ps, top 42.6 ps                 | 028s, 025d3             |
| Static IR drop                          | 1.0% slice, 2.0% top | slice 0.88%, top 1.72% VDD and 1.80% VSS | 028s, 025d3           |
| DRC, LVS, routing                       | clean             | clean at both levels                       | 028s, 025d3             |
| Flat setup / hold across levels         | >= 0              | func +5.4 ps / +27.9 ps, shift hold +9.2 ps | checks on 025d3        |
| Skew at slice port registers, flat      | <= 100 ps         | 89.0 ps SS, 71.5 ps TT, 62.2 ps FF         | checks on 025d3         |
| Sustained throughput                    | >= 2,300 Gb/s     | 2,302.3 Gb/s                               | testbench run workload  |
| Trigger latency                         | <= 8 cycles       | 4 cycles                                   | testbench run trigger   |
| SLVT share                              | <= 28% per level  | slice 10.3%, top 3.3%                      | checks on 025d3         |
| Scan chains                             | <= 500 flops, every chain shifts | slice 8 of 412 to 413, top 43 of 66 to 455, all shift | checks on 025d3 |
| Coverage, lines and branches            | >= 90%            | 100% at both levels                        | sign-off function checks |
| Mutants, all / control                  | 85% / 70%         | top 90% / 85%                              | 025d3                   |
| Die area                                | 8,894 um2 slice, 55,921 um2 top | 8,893.8 um2, 55,920.4 um2     | 028s, 025d3             |

## Closed and open

Closed: the function checks at both levels (bench, coverage, mutants,
equivalence), every reset test of the test plan on the RTL (Specification,
section 11.2), the one revision of the slice budget, the slice's closure to
it with setup under the top's M7 (run 028s), DRC, LVS, routing, IR drop,
port skew and every slack item of run 025d3, and flat timing and flat skew
on runs 006c and 025d3.

Open, each with its row in `signoff/pending` where the sign-off command
reports it:

- Top slew at SS, 11 pins over 320 ps (worst 345.4 ps, run 025d3) on five
  nets from a port data register across a near slice. Four kinds of fix
  missed it: a first-route slew repair (run 025c), stronger drivers or
  registers on every crossing net (runs 025e and 026), buffers on the routed
  top (runs 027a to 027e) and launch cells beside the registers (runs 028a to
  028c). Each added cells to the full port register rows below the near
  slices and made the route worse (`runs/027-top-buffer-eco.rst`,
  `runs/028-top-launch-cells.rst`).
- The top's rebuild on run 028s's views, and the flat timing after the
  revision.
- Thin margins on run 025d3: top port skew 1.8 ps, VSS IR drop 0.2%, flat
  setup 5.4 ps, flat skew 11 ps.
- The two resets' new testbench runs have run on the RTL only, not on the
  netlists.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's function checks at both levels, the slice flow through placement,
the floorplan rules, the four-state reset check, and the sign-off command's
early checks on both levels, one line per step and a closing count.

| Target                 | Result                                                         |
|------------------------|----------------------------------------------------------------|
| `make place-slice`     | synthesis, floorplan, scan swap, grid, placement of the slice  |
| `make final-slice`     | clock tree, routing, ECO, GDS and views of the slice           |
| `make final-top`       | the top to GDS, LEF, Liberty (SS, TT, FF), netlist, SPEF, SDC  |
| `make signoff`         | both levels, the sign-off command on each, the project checks  |
| `make checks`          | the project's own checks, each after its bad input             |
| `make budget-table`    | flat slack and boundary delays per slice position              |
| `make handoff`         | the hand-off set in `build/handoff`                            |

Stages rerun when the content of their inputs changes. Thread counts are
fixed in the flow (eight for the slice, fourteen for its detailed route,
six for the top), so that a build repeats exactly; `SLICE_CPUS`, `TOP_CPUS`
and `TOP_ROUTE_CPUS` pin stages to cores only when given. `TOP_BUILD`
selects another folder for the top. The run history is in `runs/`, one
record per decision and `runs/runs.csv` for every run.

## Tools

The project needs the machine's `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), OpenROAD with OpenSTA, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, Python 3, the ASAP7
platform under `$FLOW_HOME/platforms/asap7`, and for `make model` the Debian
package `rumur`.
