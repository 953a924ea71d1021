# Iolaus-CMPR

Iolaus-CMPR is the channel data compressor and cable-link slice of an
ultrasound probe ASIC. It takes 16 channels of 10-bit RF from the beamformer,
two samples a cycle, predicts every sample from its own channel and from the
previous firing, codes the residuals losslessly with a Rice code, packs them
into 32-bit words and frames them with CRC-32 onto two credited 16-bit lanes to
the cable serializer. It is built in sky130hd with eight 512x32 SRAM macros
(`sky130_sram_2kbyte_1rw1r_32x512_8`) as the line store, at 80 MHz, with full
scan.

<img src="doc/images/cmpr_placed.png" width="400" alt="cmpr placed: two columns of four SRAMs, channels H1 and H2, the east strip">

The picture is the placed block (run 06), reduced from the flow's picture by
`make readme-picture`.

**Status: not signed off.** The design is placed on its floorplan. Clock
tree, routing, GDS and the full sign-off run are in progress, and the B0
change order has not been started. The figures below come from the runs
named beside them, on the commit that this README was last updated with.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, functional | 12.5 ns, setup uncertainty 375 ps, hold 50 ps | placed WNS +1.078 ns, TNS 0, hold +0.147 ns at ss (global-route parasitics, ideal clocks) | runs/06 |
| Clock, scan shift | 50 ns | not yet timed after the tree | |
| Sample bus input delay | 5.0 ns (A0), 6.25 ns (B0) | slack +2.20 ns (A0), +0.95 ns at the B0 budget | runs/06 |
| Lane output delay | 5.0 ns (A0), 6.25 ns (B0) | slack +6.12 ns (A0), +4.87 ns at the B0 budget | runs/06 |
| Credit input delay | 5.6 ns (A0), 6.8 ns (B0) | slack +5.61 ns (A0), +4.41 ns at the B0 budget | runs/06 |
| Insertion delay, skew | at most 3.5 ns, within 0.6 ns | no clock tree yet | |
| Outline | about 1.3:1 at 45% starting utilization | 1,646.8 x 2,219.5 um, 1.348:1, 43.3% (sign-off figure 77.5%) | runs/06 |
| Region densities | 50% or less, strip north end below 40% | H1 47.9%, H2 46.5%, strip 44.1%, north end 34.9% | runs/06 |
| Global route | no overflow | 0 | runs/06 |
| Routing layers | signals on met1 to met4 | met1 to met4 through global route | runs/06 |
| Cells | about 34,000 (ceiling 68,000) | 29,352 synthesized, 12,866 flops, 486,991 um2 with scan flops | runs/06 |
| Throughput | 2.0 samples a cycle, none lost | 2.000, 0 lost (workload run at RICE_BLOCK 8) | bench |
| Static IR drop | within 2% per rail | not yet run | |

## Using the repository

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command's lock, design, bench and mutant checks on the
RTL, then the flow through global placement with its own checks: synthesis,
floorplan, scan swap, power grid, placement with scan stitching, equivalence
of the placed netlist with the RTL, the sign-off command's early checks on the
placed DEF, and the floorplan check. The other targets are `make synth`,
`floorplan`, `scan`, `pdn`, `place`, `equivalence`, `early`, `fpcheck`,
`pictures` and `model` (the Murphi models of the lane protocol, outside CI).

`build/` holds every result and is never committed. Make it a link to a
folder outside the checkout if you want results kept between checkouts.

## Tools

The project needs these installed tools: the sign-off command `signoff`
(its verdict SIGNOFF PASS is the only sign-off), the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst`, OpenROAD,
Verilator, KLayout and Rumur (for `make model`). Everything that names the
team's own tools lives in `tools/`.

## Documents

| Document | Contents |
|---|---|
| doc/specification.rst | the behaviour at the ports: packets, prediction, coding, bitstream, frames, credits, discard, schedule, reset |
| doc/interface.rst | ports, budgets, cycle rules, outcomes where requests meet |
| doc/microarchitecture.rst | the RTL units and the signals between them |
| doc/physical.rst | outline, regions, clocking, timing budget, power |
| doc/integration.rst | what the top-level owner must provide |
| doc/design_review.rst | the review's failing cases, fixes and covering tests |
| doc/link_model.rst | the Murphi models of the lane protocol and their findings |
| runs/ | the table of runs and a record of each run that decided something |

## Open items

| Item | State |
|---|---|
| Testbench at RICE_BLOCK 10 with the descriptor rule | the bench's model is being brought up to the specification; on the last landing two runs (`registers`, `random +seed=1`) failed because the model lacked the rule |
| Mutants, coverage | not yet run to their bars |
| Clock tree, routing, GDS, full sign-off | in progress |
| Own checks: scan shift through every chain, four-state reset run, insertion delay and skew | in progress |
| B0 change order | not started |
| RTL freeze | not declared |
