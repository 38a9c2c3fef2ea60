# smolyan-sac: store-atomicity witness checker

The checker watches the memory traffic of a 64-agent processor on its
validation test chip and flags every load that shows a shared 32-bit counter
running backwards. Four trace fabrics deliver one observation per cycle each
at 1.125 GHz (2.304 Tb/s of load data). The design is implemented on ASAP7 as
a top, `sac_top`, with four instances of one hardened slice, `sac_slice`,
each holding its cluster's observed-maximum matrix in eight 128x64 register
files. The specification is `doc/specification.rst`, the ports and registers
are in `doc/interface.rst`.

![Top after placement, run 003b](runs/003-top-place.png)

The top after placement (run 003b): the four slices in two rows with their
port edges on the middle channel, and the south strip with the log macros at
its west end and the slice boundary registers in a band under the slices.

## Status

The design is **not signed off**. Both levels are placed at full size. The
slice is routed to zero DRC and its first full sign-off run gave SIGNOFF FAIL
(setup, slew and the synthesised netlist's gate simulation, listed in
`signoff/pending`). The top has been taken through global route, where 14,134
track segments still overflow. The figures below come from commits `8f064a8`
(top) and `fc62871` (slice) and the runs recorded in `runs/`. Every figure
from placement or global route rests on estimated parasitics, the slice's
placed abstract and the macros' typical views, so it is an estimate.

| Target (the specification's)            | Limit             | Measured                              | Run or check                     |
|-----------------------------------------|-------------------|---------------------------------------|----------------------------------|
| Tracked lines (LINES)                   | 4 to 8            | 8                                     | `rtl/sac_pkg.sv`                 |
| Slice cells at synthesis                | about 22,000      | 13,906 (3,282 flops, 8 macros)        | `make synth-slice`               |
| Top cells at synthesis (own)            | about 14,000      | 12,440 (4,589 flops, 2 macros)        | `make synth-top`, run 003        |
| Slice setup at SS after placement       | WNS >= 0          | -12.6 ps (TNS -138 ps), ideal clocks  | `make place-slice`, run 002      |
| Slice setup at SS, routed, sign-off     | WNS >= 0          | -82.7 ps (TNS -3.79 ns), hold +5.4 ps | `signoff run`, run 004           |
| Slice DRC after routing                 | 0                 | 0                                     | run 004                          |
| Slice static IR drop                    | <= 1.0%           | 0.84% (79.4 mW)                       | `signoff run` ir, run 004        |
| Top setup at SS after placement         | WNS >= 0          | 0.0 ps, ideal clocks                  | run 003b                         |
| Top global route overflow               | 0                 | 14,134 (M7 over the near pair 41.9%)  | run 003b                         |
| Sustained throughput                    | >= 2,300 Gb/s     | 2,302.3 Gb/s                          | testbench run workload           |
| Trigger latency                         | <= 8 cycles       | 4 cycles                              | testbench run trigger            |
| SLVT share                              | <= 28% per level  | slice 5.2%, top 3.4% (placed)         | `make check-slvt`                |
| Scan chain length                       | <= 500 flops      | slice 8 chains of 410 to 411          | `make check-chains-slice`        |
| Coverage, lines and branches            | >= 90%            | 100% at both levels                   | `signoff ... --only coverage`    |
| Mutants (all / control)                 | 26 of 30 / 14 of 20 | top 26 / 16, slice 30 / 20          | `signoff ... --only mutants`     |
| Control outputs known after reset       | none unknown      | 0 unknown of 2,452 samples            | `make check-reset-x`             |
| Setup and hold, flat across levels      | >= 0              | not run: the top is not routed        | `make check-flat`                |
| Skew at slice port registers            | <= 100 ps         | slice alone: within 31.1 ps of its mean; across the hierarchy not run | run 004, `make check-skew` |
| Top static IR drop                      | <= 2.0%           | not run                               | `signoff run` ir                 |

## Open items

- The top's global route overflows in the column at x = 120 to 160 um, where
  the strip's centre-line crossing, the writer band and the inner ends of
  the port edges meet (run 003b). The next floorplan must clear it before
  detailed routing.
- The routed slice misses setup by 82.7 ps on the clock-gate enables of the
  last-store table, which the map port and `rst` reach in the same cycle
  (runs 002 and 004). Registering those inputs in the slice is the RTL
  change that the sign-off report calls for. 38 pins, mostly on the
  `scan_en` fan-out, exceed the slew limit after extraction.
- The top's own scan chains (32 to 41) are not stitched yet, so the top's
  scan shift and chain checks fail. The top has 4,523 `clk` flops against
  nine chains of at most 500, so either the RTL loses flops or the scan plan
  gains a chain and a port pair.
- Flat timing, port skew, IR drop, DRC and LVS have not been run at the top.
- Eight top mutants survive. Six change no output the testbench can see,
  and two are counter bits 31 and 17 that no short test reaches.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's function checks (lock, design, bench, mutants) at both levels, the
slice flow through global placement, the floorplan rules, the four-state
reset check, and the sign-off command's early checks on both levels. It
prints one line per step and a closing count.

| Target                                   | Result                                            |
|------------------------------------------|---------------------------------------------------|
| `make place-slice`                       | synthesis, floorplan, scan swap, grid, placement |
| `make route-slice`, `make final-slice`   | clock tree, routing, GDS and views of the slice   |
| `make groute-top`                        | top synthesis, floorplan, placement, global route |
| `make model`                             | the two Murphi models (outside CI)               |
| `make checks`                            | the project's own checks, each after its bad input |

Stages rerun when the content of their inputs changes. `build/` may be a
link to a folder outside the checkout.

## Tools

The project needs the machine's `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), OpenROAD with OpenSTA, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, Python 3, the ASAP7
platform under `$FLOW_HOME/platforms/asap7`, and for `make model` the Debian
package `rumur`.
