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

The design is **not signed off**. The last sign-off records of the two
levels are these:

- `sac_slice`, run 006c (commit `21d7734`, RTL `7d05ca5`): **SIGNOFF PASS**,
  28 checks, on the first boundary budget. Under the top's M7 it misses
  setup by 0.9 ps (`make check-m7-cover`).
- `sac_top`, run 025d3 (flow at `7151f8d` to `f3f8fdc`, rebuilt byte for
  byte as run 027r at `b54b603`): **SIGNOFF OPEN**, 28 checks passed, the
  slew limit at SS open.

At this commit the slice budget has been revised once from flat timing of
runs 025d3 and 006c (Specification, section 8.3, `runs/028-slice-budget.rst`),
the record's value registers are clocked late and the slice's routed ECO
mends setup under the top's M7 (run 028s). The slice is being closed again
to the revised budget: its detailed route ended on one M4 spacing marker
after 13 iterations and the mend stage routes the nets at it again. Neither
level has been signed off at this commit, and the top has not been rebuilt
on the new slice. The figures below are those of runs 006c and 025d3.

| Target (the specification's)            | Limit             | Measured                                   | Run                     |
|-----------------------------------------|-------------------|--------------------------------------------|-------------------------|
| Sign-off verdict, slice                 | SIGNOFF PASS      | SIGNOFF PASS, 28 checks                    | 006c                    |
| Sign-off verdict, top                   | SIGNOFF PASS      | SIGNOFF OPEN, 28 passed, slew open         | 025d3                   |
| Setup / hold, slice, both modes, SS-FF  | >= 0              | +1.0 ps / +5.7 ps                          | 006c                    |
| Setup / hold, top, both modes, SS-FF    | >= 0              | +6.7 ps / +6.6 ps                          | 025d3                   |
| Slice setup under the top's M7          | >= 0              | -0.9 ps planned cover, -0.9 and -1.2 ps under the top's routed M7 | 006c under 025d3 |
| Slew limit (Liberty, 320 ps)            | none over         | top: 11 pins at SS, worst 345.4 ps         | 025d3                   |
| Port registers from their mean          | <= 44.4 ps        | slice 23.0 ps, top 42.6 ps                 | 006c, 025d3             |
| Static IR drop                          | 1.0% slice, 2.0% top | slice 0.88%, top 1.72% VDD and 1.80% VSS | 006c, 025d3           |
| DRC, LVS, routing                       | clean             | clean at both levels                       | 006c, 025d3             |
| Flat setup / hold across levels         | >= 0              | func +5.4 ps / +27.9 ps, shift hold +9.2 ps | checks on 025d3        |
| Skew at slice port registers, flat      | <= 100 ps         | 89.0 ps SS, 71.5 ps TT, 62.2 ps FF         | checks on 025d3         |
| Sustained throughput                    | >= 2,300 Gb/s     | 2,302.3 Gb/s                               | testbench run workload  |
| Trigger latency                         | <= 8 cycles       | 4 cycles                                   | testbench run trigger   |
| SLVT share                              | <= 28% per level  | slice 10.3%, top 3.3%                      | checks on 025d3         |
| Scan chains                             | <= 500 flops, every chain shifts | slice 8 of 412 to 413, top 43 of 66 to 455, all shift | checks on 025d3 |
| Coverage, lines and branches            | >= 90%            | 100% at both levels                        | sign-off function checks |
| Mutants, all / control                  | 85% / 70%         | top 90% / 85%                              | 025d3                   |
| Die area                                | 8,894 um2 slice, 55,921 um2 top | 8,893.8 um2, 55,920.4 um2     | 006c, 025d3             |

## Closed and open

Closed: the function checks at both levels (bench, coverage, mutants,
equivalence), every reset test of the test plan on the RTL (Specification,
section 11.2), DRC, LVS, routing, IR drop, port skew and every slack item
of run 025d3, flat timing and flat skew on runs 006c and 025d3, and the one
revision of the slice budget.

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
- The slice's closure to the revised budget (run 028s) and the top's
  rebuild on it, with the flat timing after the revision.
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
