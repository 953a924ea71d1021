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

The picture is the routed A0 block of run 12, reduced from `make picture`
by `make readme-picture`.

**Status: release 1.0, declared on commit 9a56c4f.** `make signoff` from a
clean clone of that commit, with an empty build folder, gave SIGNOFF PASS
for A0 (`signoff/cmpr.toml`, 29 checks) and for B0 (`signoff/cmpr_b0.toml`,
30 checks, the `[frozen]` table included), both under `--release` with their
figures within 2% of `runs/signoff.csv`; every own check passed, the checks
seen to fail failed, and the hand-off views of both revisions were built
(runs/16). A0 is built on the outline of 45% starting utilization that the
specification's limits hold (die 3,590,000 to 3,625,000 um2; run 12). B0 is
the change order as a script on A0's final database: 36 buffers added (40
instances with the router's diodes, 0.116% of A0's), no clock buffer or gate
changed (run 14). The figures below come from runs 12 and 14, whose layouts
the release build reproduced. Still open at the release, and listed below:
mutant survivor 14, whose proof the equivalence checker leaves undecided;
the SRAM's typical-only timing; IR drop from ideal pin sources; the outline
ratio of 1.339.

**RTL freeze** is declared on the RTL of commit 3b65a92, which only
rewrote the design's own assertions for the four-state simulator; the logic
is unchanged since e69c3ed. Since the freeze, 4e1c156 and 44f2ba9 changed
`rtl/` with assertions only, to make the arguments for three mutant
survivors checks that run (runs/15), and synthesis gives the same netlist
byte for byte. A later RTL change needs a reason from a report, a review or
a failing test, given in its commit and in `runs/`. B0 changes no logic.

## Targets and results

Every figure names the run that gave it. Runs 12 (A0) and 14 (B0) are the
whole sign-offs recorded in `runs/signoff.csv`; the own checks ran on the
same layouts.

| Target | Specification | A0 measured | B0 measured |
|---|---|---|---|
| Clock, functional | 12.5 ns, setup uncertainty 375 ps, hold 50 ps | setup WNS +1.839 ns at ss, hold WNS +0.084 ns at ff, TNS 0 at every corner (run 12) | the same paths and slack (run 14) |
| Clock, scan shift | 50 ns | setup +22.606 ns at ss, hold +0.084 ns at ff (run 12) | the same (run 14) |
| Sample bus input delay | A0 5.0 ns, B0 6.25 ns, west pins in both | +3.446 ns at ss at 5.0 ns (run 12, A0 constraints); +2.196 ns at 6.25 ns | +2.196 ns at ss at 6.25 ns (run 14) |
| Credit input delay | A0 5.6 ns, B0 6.8 ns | +4.942 ns at ss at 5.6 ns (run 12); +3.742 ns at 6.8 ns on the same pins | +3.149 ns at ss, north pins (run 14) |
| Lane output delay | A0 5.0 ns, B0 6.25 ns | +4.918 ns at ss at 5.0 ns (run 12); +3.668 ns at 6.25 ns on the same pins | +3.165 ns at ss, north pins (run 14) |
| Lane and credit pins | A0 east edge, B0 east third of the north edge | east edge at the north end | 38 pins from x 1,462.11 to 1,624.03 um of the 2,197.76 um north edge (east third from 1,093.88 um) |
| Insertion delay | at most 3.5 ns | 3.356 ns at ss (`make clock-skew`, run 12) | 3.356 ns (`make b0-clock-skew`, run 14) |
| Skew | within 0.6 ns | 0.365 ns over 12,874 clock pins; port registers 0.180 ns (sign-off) | 0.365 ns; port registers 0.177 ns |
| Outline | about 1.3:1 at 45% starting utilization; die 3,590,000 to 3,625,000 um2 | die 1,640.8 x 2,197.8 um (1.339:1, 3,606,129 um2), core 1,631.6 x 2,186.9 um, 45.2% at the start (run 12) | A0's outline (frozen) |
| Region densities at the start | 50% or less, strip north end below 40% | H1 49.5%, H2 49.3%, strip 46.5%, north end 36.1% (run 12) | as A0 |
| Utilization at the end | routes on met1 to met4 | 50.1% by the specification's formula, 79.4% by the sign-off's figure (run 12) | as A0 with 36 buffers |
| Routing | no overflow, met1 to met4 | global route 6 gcell edges over the router's reserve; 0 router, DRC and antenna markers, LVS clean (run 12) | incremental route with no overflow; 0 markers, LVS clean (run 14) |
| Cells | about 34,000 (ceiling 68,000) | 29,352 synthesized, 34,494 placed (fillers and taps aside), 12,866 flops, 539,636 um2 (run 12) | 34,530 placed, 539,921 um2 |
| Change order | at most 3% of A0's instances changed, no clock change | | 40 added (36 buffers, 4 router diodes), 0 resized, moved or removed, 0.116% of 34,502; clock network unchanged (`make b0-checks`); sign-off's goal 0.104% |
| Throughput | 2.0 samples a cycle, none lost | 2.000, 0 lost (sign-off goals) | the same |
| Power | | 108.9 mW on the workload at tt, 65.8 mW of it the macros' Liberty figures (run 12) | 109.1 mW (run 14) |
| Static IR drop | within 2% per rail | VDD 0.041%, VSS 0.040%, fed over the block's met5 supply pins (run 12) | the same |
| SRAM paths at ss, macro derated by the cells' ss/tt ratio (1.99) | estimate | worst read +3.490 ns, worst write +6.826 ns (`make sram-ss-estimate`, runs/13) | not run |
| Coverage | 90% of lines and branches | 100% lines (824), 100% branches (350) | the same RTL and bench |
| Mutants | 85% of 30, 70% of 20 in control | 96.7% (29 of 30), 85% (17 of 20); survivors 92, 95 and 104 stand behind design assertions, survivor 14 is undecided (runs/15) | the same |

Every setup and hold figure by mode and corner is in `runs/12-outline-45.rst`
and `runs/14-b0-eco.rst`; the sign-off's own figures are in
`runs/signoff.csv`.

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

builds A0 from the checkout to GDS (synthesis, floorplan, scan, grid,
placement, clock tree, global and detailed routing, fill, GDS), runs its
whole sign-off (`signoff run signoff/cmpr.toml`, both modes, every corner),
the own checks and the hand-off views, then makes B0 from A0's final
database (`make b0`, the change order in `eco/cmpr_b0.tcl`) and runs its whole
sign-off (`signoff/cmpr_b0.toml`), its own checks and its hand-off views.
Both sign-offs run under `--release`, which compares their figures with
`runs/signoff.csv`; after a change of the layout, write that record with
`make signoff-full SIGNOFF_FLAGS=--record` and `make b0-signoff-full
B0_SIGNOFF_FLAGS=--record`. Each stage saves its database and DEF under
`build/cmpr/` (B0 under `build/cmpr_b0/`), and make restarts from the first
stage whose inputs changed; the B0 targets never rebuild A0. The other
targets are `synth`, `floorplan`, `scan`, `pdn`, `place`, `cts`, `groute`,
`route`, `final`, `gds`, `picture`, `equivalence`, `early`, `fpcheck`,
`pictures`, `own-checks`, `own-mutants`, `handoff` and `handoff-b0` (abstract
LEF, a timing model per corner, netlist, SPEF, SDC and GDS for chip
integration, described in `doc/integration.rst`), `handoff-mutants`, `b0`,
`b0-gds`, `b0-checks`, `b0-mutants`, `invariant-mutants`, `survivor-proofs`,
`survivor-proofs-mutants`, `sram-ss-estimate` (SRAM paths at ss
with the macro derated by the cells' own ratio) and `model` (the Murphi
models of the lane protocol, outside CI).

`build/` holds every result and is never committed. Make it a link to a
folder outside the checkout if you want results kept between checkouts.

## Own checks

The sign-off command does not measure these, so the project's own scripts
do. `make own-mutants` shows each of them failing on a bad input.

| Check | Command | Result |
|---|---|---|
| Insertion delay at most 3.5 ns and skew within 0.6 ns at every register and SRAM clock pin, slow corner | `make clock-skew`, `make b0-clock-skew` | A0 3.356 ns, 0.365 ns, PASS (run 12); B0 the same, PASS (run 14) |
| Scan shift through all eight chains of the final netlist | `make scan-shift-final` | 8 chains of 1,608 or 1,609 flops, 384 bits back after exactly the chain length, PASS (run 12) |
| Four-state run: no control output unknown after reset | `make fourstate` | no unknown control output from cycle 3 on, PASS |
| Floorplan: utilization by the specification's formula within 44.5% to 46%, region densities, keep-outs, gaps, pin sides, orientations, chains, layers | `make fpcheck` | PASS on the placed design (run 12) |
| Schedule properties behind mutant survivors 92, 95 and 104 (`a_trailer_held`, `a_emit_reloaded`, `a_channel0_single`) | every bench run; `make invariant-mutants` | hold on all twelve runs; each fires on an RTL copy that breaks it (runs/15) |
| Survivor 14 equal to the design at the coder's ports from reset | `make survivor-proofs` | no answer from the equivalence checker, so FAIL and open (runs/15) |
| B0 against A0: added, resized and moved instances (at most 3%), no change to a clock buffer or gate, SRAMs and west and south pins in place, moved pins in the east third of the north edge | `make b0-checks` | 40 added, 0.116% of 34,502, 0 clock changes, PASS (run 14) |

`make own-mutants` shows the A0 checks, the schedule assertions and the
survivor proof failing on bad inputs, `make b0-mutants` the B0 check on a
resized clock buffer and on a lane pin outside the east third, and
`make handoff-mutants` the hand-off checks on four planted faults.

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
| doc/physical.rst | outline, regions, clocking, timing budget, routing, power |
| doc/integration.rst | what the top-level owner must provide, for A0 and B0, and the hand-off views |
| doc/design_review.rst | the review's failing cases, fixes, covering tests and their results |
| doc/verification.rst | the testbench, its runs and the own checks |
| doc/link_model.rst | the Murphi models of the lane protocol and their findings |
| runs/ | the table of runs and a record of each run that decided something |

## Open items

| Item | State |
|---|---|
| Surviving mutant 14 | the equivalence checker finds no run that shows it at the coder's ports (positions inside a block) but proves nothing either, so `make survivor-proofs` fails; on the bare coder it shows through positions past the block, which `a_position` rules out (runs/15) |
| B0 port budgets in the sign-off | the B0 budgets are held by `constraints/b0/cmpr_func_b0.sdc` alone; `[[timing.port]]` entries in `signoff/cmpr_b0.toml` would bind nothing, because the included limits' A0 entries for the same ports match first (runs/14) |
| SRAM timing and power | the macro has a typical-only Liberty view, so every path that touches it and the macros' power are estimates at ss and ff; `make sram-ss-estimate` shows the read path keeps +3.490 ns with the macro slowed by the cells' own ss/tt ratio |
| IR drop | computed with the block's met5 supply pins as ideal sources; the drop of the chip's grid above them comes on top |
| Outline ratio | 1.339:1 against "about 1.3:1"; at 45% no outline nearer 1.3 keeps both channels at 50% or less (`doc/physical.rst`) |
| Clock slew | 144 ps at tt against the sign-off's 150 ps limit, in A0 and B0 |
