# Iolaus-CMPR

Iolaus-CMPR is the channel data compressor and cable-link slice of an
ultrasound probe ASIC. It takes 16 channels of 10-bit RF from the beamformer,
two samples a cycle, predicts every sample from its own channel and from the
previous firing, codes the residuals losslessly with a Rice code, packs them
into 32-bit words and frames them with CRC-32 onto two credited 16-bit lanes to
the cable serializer. It is built in sky130hd with eight 512x32 SRAM macros
(`sky130_sram_2kbyte_1rw1r_32x512_8`) as the line store, at 80 MHz, with full
scan.

<img src="doc/images/cmpr_routed.png" width="400" alt="cmpr routed: two columns of four SRAMs, channels H1 and H2, the east strip">

The picture is the routed block of run 10, reduced from `make picture` by
`make readme-picture`.

**Status: signed off.** `make signoff` on commit c6d6141 gave SIGNOFF PASS
(29 checks, func and shift, every corner), and a clean clone of a440716 gave
the same layout and verdict. The B0 change order has not been started.
The figures below come from run 10 (`runs/10-clock-gate-strength.rst`) and
the whole sign-off on its layout (runs/11), built from commit c6d6141.

**RTL freeze** is declared on the RTL of commit 3b65a92, the last commit that
changed `rtl/`. That commit only rewrote the design's own assertions, because
the four-state simulator runs failed on them before the first reset; the
logic is unchanged since e69c3ed. A later RTL change needs a reason from a
report, a review or a failing test, given in its commit and in `runs/`.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, functional | 12.5 ns, setup uncertainty 375 ps, hold 50 ps | setup WNS +2.241 ns at ss, hold WNS +0.093 ns at ff, TNS 0 at every corner | sign-off, run 10 |
| Clock, scan shift | 50 ns | setup WNS +22.731 ns at ss, hold WNS +0.093 ns at ff | sign-off, run 10 |
| Sample bus input delay | 5.0 ns (A0), 6.25 ns (B0) | slack +2.388 ns at ss on the final layout (A0); +0.948 ns at the B0 budget after placement | final stage, run 10; runs/06 |
| Lane output delay | 5.0 ns (A0), 6.25 ns (B0) | slack +4.934 ns at ss on the final layout (A0); +4.866 ns at the B0 budget after placement | final stage, run 10; runs/06 |
| Credit input delay | 5.6 ns (A0), 6.8 ns (B0) | slack +4.792 ns at ss on the final layout (A0); +4.413 ns at the B0 budget after placement | final stage, run 10; runs/06 |
| Insertion delay | at most 3.5 ns | 3.349 ns at ss, extracted wires | `make clock-skew`, run 10 |
| Skew | within 0.6 ns | 0.398 ns over all 12,874 clock pins; 0.148 ns at the 84 port registers | `make clock-skew`; sign-off |
| Outline | about 1.3:1 at 45% starting utilization | die 1,646.8 x 2,219.5 um (1.348:1), core 1,637.6 x 2,208.6 um; 43.3% at the start | fpcheck, runs/06 |
| Utilization at the end | routes on met1 to met4 | 47.4% by the specification's formula (532,956 um2 of cells over 1,124,780 um2 of open rows); 78.2% by the sign-off's figure, macros counted | run 10 |
| Region densities | 50% or less, strip north end below 40% | H1 47.9%, H2 46.5%, strip 44.1%, north end 34.9% at the start | runs/06 |
| Routing | no overflow, met1 to met4 | 5 gcell edges over the router's reserve, none over the full tracks; 0 router markers, 0 DRC markers, 0 antenna violations, LVS clean | run 10, sign-off |
| Cells | about 34,000 (ceiling 68,000) | 29,352 synthesized, 33,598 placed (fillers and taps aside), 12,866 flops, 532,956 um2 | sign-off, run 10 |
| Throughput | 2.0 samples a cycle, none lost | 2.000, 0 lost | bench, sign-off goals |
| Power | | 108.4 mW on the workload at tt (65.8 mW of it the macros' Liberty figures) | sign-off |
| Static IR drop | within 2% per rail | VDD 0.041%, VSS 0.041%, fed over the block's met5 supply pins | sign-off |
| Coverage | 90% of lines and branches | 100% lines (824), 100% branches (350) | sign-off |
| Mutants | 85% of 30, 70% of 20 in control | 96.7% (29 of 30), 85% (17 of 20) | sign-off |

Every setup and hold figure by mode and corner, and the rest of the
sign-off's items, are in `runs/11-whole-signoff.rst`. The sign-off's own
figures are in `runs/signoff.csv`.

## Using the repository

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks on the RTL, the twelve testbench runs in the simulator in four states
(`make bench-sim`), then the flow through global placement with its own
checks: synthesis, floorplan, scan swap, power grid, placement with scan
stitching, equivalence of the placed netlist with the RTL, the sign-off
command's early checks on the placed DEF, and the floorplan check.

    make signoff

builds from the checkout to GDS (synthesis, floorplan, scan, grid, placement,
clock tree, global and detailed routing, fill, GDS), runs the whole sign-off
(`signoff run signoff/cmpr.toml`, both modes, every corner, figures written to
`runs/signoff.csv`), then the own checks and the hand-off views. Each stage saves its database and
DEF under `build/cmpr/`, and make restarts from the first stage whose inputs
changed. The other targets are `synth`, `floorplan`, `scan`, `pdn`, `place`,
`cts`, `groute`, `route`, `final`, `gds`, `picture`, `equivalence`, `early`,
`fpcheck`, `pictures`, `own-checks`, `own-mutants`, `handoff` (abstract LEF,
a timing model per corner, netlist, SPEF, SDC and GDS for chip integration,
described in `doc/integration.rst`), `handoff-mutants` and `model` (the Murphi
models of the lane protocol, outside CI).

`build/` holds every result and is never committed. Make it a link to a
folder outside the checkout if you want results kept between checkouts.

## Own checks

The sign-off command does not measure these, so the project's own scripts
do. `make own-mutants` shows each of them failing on a bad input.

| Check | Command | Result on run 10 |
|---|---|---|
| Insertion delay at most 3.5 ns and skew within 0.6 ns at every register and SRAM clock pin, slow corner | `make clock-skew` | 3.349 ns, 0.398 ns, PASS |
| Scan shift through all eight chains of the final netlist | `make scan-shift-final` | 8 chains of 1,608 or 1,609 flops, 384 bits back after exactly the chain length, PASS |
| Four-state run: no control output unknown after reset | `make fourstate` | no unknown control output from cycle 3 on, PASS |
| Floorplan: utilization by the specification's formula, region densities, keep-outs, gaps, pin sides, orientations, chains, layers | `make fpcheck` | PASS on the placed design (runs/06) |

## Tools

The project needs these installed tools: the sign-off command `signoff`
(its verdict SIGNOFF PASS is the only sign-off), the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst`, OpenROAD,
Verilator, KLayout, ImageMagick (for `make readme-picture`) and Rumur (for
`make model`). Everything that names the team's own tools lives in `tools/`.

## Documents

| Document | Contents |
|---|---|
| doc/specification.rst | the behaviour at the ports: packets, prediction, coding, bitstream, frames, credits, discard, schedule, reset |
| doc/interface.rst | ports, budgets, cycle rules, outcomes where requests meet |
| doc/microarchitecture.rst | the RTL units and the signals between them |
| doc/physical.rst | outline, regions, clocking, timing budget, power |
| doc/integration.rst | what the top-level owner must provide |
| doc/design_review.rst | the review's failing cases, fixes, covering tests and their results |
| doc/verification.rst | the testbench, its runs and the own checks |
| doc/link_model.rst | the Murphi models of the lane protocol and their findings |
| runs/ | the table of runs and a record of each run that decided something |

## Open items

| Item | State |
|---|---|
| B0 change order | not started |
| Surviving mutants | four of the sign-off's draw survive; each is argued equivalent at the ports in `doc/verification.rst`, and no test was written for them |
| SRAM timing and power | the macro has a typical-only Liberty view, so every path that touches it and the macros' power are estimates at ss and ff |
| IR drop | computed with the block's met5 supply pins as ideal sources; the drop of the chip's grid above them comes on top |
