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

The picture is the routed A0 block of release 1.2 (run 20), reduced from
`make picture` by `make readme-picture`.

**Status: release 1.2, declared on commit fcd85bf.** Release 1.2 replaces
release 1.1: its A0 is the revision whose base layers go to masks first and
its B0 the change order run on that A0 (`doc/integration.rst`). It has 1.1's
function, ports, budgets and RTL, and the released testbench passes
unchanged. It adds 749 spare cells in 45 groups to A0's base layers, fixed
before the clock tree and stitched into the scan chains, so that a later
change can be made in metal only, and a scripted and rehearsed metal-only
stage (`make metal`). The clock pin moves to the east edge at the middle
gap, and the insertion delay falls from 3.487 ns to 3.078 ns against an aim
of 3.30 ns. `make signoff` from a clean clone of fcd85bf, with an empty
build folder and an empty home, gave **SIGNOFF PASS** under `--release` for
A0 (29 checks) and B0 (30 checks, the `[frozen]` table
included), with the record check on both; every own check passed, the checks
seen to fail failed, and both revisions' hand-off views were built (runs/22).
The metal-only rehearsal passed the sign-off's frozen (base layers),
routing, antenna, drc, lvs, equiv and slack checks (runs/21).

Release 1.1 stays buildable from commit 461bb56, where `make signoff` gave
SIGNOFF PASS for both revisions under `--release` (runs/19), and release 1.0
from commit 9a56c4f (runs/16).

**RTL changes after the freeze.** The RTL freeze of 1.0 was declared on
commit 3b65a92. Release 1.1 changes the RTL for power, for the reason given
by 1.0's power report (runs/17): 82d99af adds the clock gates, 6d3715f keeps
each gated bank in its own generate block so that the sign-off's RTL reader
can compare it, and f411587 adds one assertion. The new clocking was reviewed
against the requirements before it was built on (doc/design_review.rst, C1
to C7). Release 1.2 changes no RTL. Its spare and clock plan was reviewed
the same way (rows S1 to S5 and P1 to P9).

## Targets and results

Every figure names the run that gave it. Run 20's whole sign-offs of A0 and
B0 are recorded in `runs/signoff.csv`, on the layouts of commit 901e4a1;
the own checks ran on the same layouts. Release 1.1's figures come from
run 17.

| Target | Specification | 1.2 A0 (run 20) | 1.2 B0 (run 20) | 1.1 A0 (run 17) |
|---|---|---|---|---|
| Power on the workload at tt | at most 90.0 mW (sign-off goal) | 79.6 mW | 79.8 mW | 79.0 mW |
| Clock, functional | 12.5 ns, setup uncertainty 375 ps, hold 50 ps | setup +1.761 ns at ss, hold +0.089 ns at ff, TNS 0 | setup +0.878 ns at ss (the sample bus at its 6.25 ns budget), hold +0.089 ns at ff, TNS 0 | +1.872 ns, +0.084 ns |
| Clock, scan shift | 50 ns | setup +22.184 ns at ss, hold +0.089 ns at ff | the same paths | +22.303 ns |
| Sample bus input delay | A0 5.0 ns, B0 6.25 ns, west pins | +2.030 ns at ss at 5.0 ns (flow's final report) | +0.878 ns at ss at 6.25 ns (sign-off) | +2.170 ns |
| Credit input delay | A0 5.6 ns, B0 6.8 ns | +4.327 ns at ss at 5.6 ns | +2.649 ns at ss, north pins | +4.120 ns |
| Lane output delay | A0 5.0 ns, B0 6.25 ns | +5.335 ns at ss at 5.0 ns | +3.634 ns at ss, north pins | +5.339 ns |
| Lane and credit pins | A0 east edge, B0 east third of the north edge | east edge at the north end | 38 pins from x 1,459.80 to 1,619.78 um (east third from 1,089.59 um) | as 1.2 A0 |
| Clock pin | not given | east edge at the middle gap | as A0 | south edge below the strip |
| Insertion delay | at most 3.5 ns (aim 3.30 ns in 1.2) | 3.078 ns at ss (`make clock-skew`) | 3.078 ns (`make b0-clock-skew`) | 3.487 ns |
| Skew | within 0.6 ns (aim 0.50 ns) | 0.390 ns over 12,956 clock pins; SRAM clk0 2.688 to 3.078 ns | 0.390 ns | 0.494 ns |
| Clock-pin slew at tt | at most 150 ps | 127.8 ps | 127.8 ps | 124.8 ps |
| Outline | about 1.3:1 at 45% starting utilization; die 3,559,000 to 3,625,000 um2 | die 1,634.4 x 2,205.9 um (1.350:1, 3,605,310 um2), 44.7% at the start with the spares (`make fpcheck`) | A0's outline (frozen) | 1,628.4 x 2,197.8 um, 45.1% |
| Region densities at the start | 50% or less, strip north end below 40% | H1 48.6%, H2 49.5%, strip 45.9%, north end 33.6%, spares counted | as A0 | 49.7, 48.9, 47.1, 33.8% |
| Spare cells | about 40 groups, about 200 um from every cell | 45 groups, 749 cells, 6,988 um2; every logic cell within 198.5 um of each spare gate type, the delay cell and the diode, and within 231 um of a spare flop except the west gap's 36 tie cells (604 um) (`make spare-report`) | A0's, none used | none |
| Routing | no overflow, met1 to met4 | global route 3 gcell edges over the router's reserve; 0 router, DRC and antenna markers, LVS clean | 0 markers, LVS clean | 1 edge |
| Cells | about 34,000 (ceiling 68,000) | 29,771 synthesized, 35,438 placed with the spares, 12,948 flops, 530,090 um2 | A0 and 38 added | 35,150, 524,513 um2 |
| Change order | at most 3% of A0's instances changed, no clock change | | 38 added (36 buffers, 2 router diodes), 0 resized, moved or removed, 0.107% of 35,446; clock network unchanged (`make b0-checks`) | |
| Metal-only change | rehearsed, judged by the sign-off | a spare buffer on a long net in each region, a spare diode and a spare delay cell; frozen (base layers), routing, antenna, drc, lvs, equiv and slack pass (runs/21) | | none |
| SRAM paths at ss, macro derated by the design's ss/tt ratio (2.00) | estimate | worst read +3.024 ns, write +7.615 ns; +1.433 ns read at the library's worst ratio 5.43 (`make sram-ss-estimate`) | not run | +3.383 ns, +6.882 ns |
| Throughput | 2.0 samples a cycle, none lost | 2.000, 0 lost | the same | the same |
| Static IR drop | within 2% per rail | 0.032%, fed over the block's met5 supply pins | the same grid | 0.032% |
| Coverage | 90% of lines and branches | 100% lines (812), 99.4% branches (329 of 331) | the same RTL and bench | the same |
| Mutants | 85% of 30, 70% of 20 in control | 100% (30 of 30), 80% (16 of 20); survivors 92, 93, 104 and 107 stand behind design assertions | the same | the same |

Power by class at tt on the workload, from the sign-off's figures. The
sign-off's `macro_power_mw` holds the specification's 6 mW for each SRAM
and the macros' own Liberty power.

| Class | 1.0 (run 12) | 1.1 A0 (run 17) | 1.2 A0 (run 20) |
|---|---|---|---|
| SRAM, Liberty power and 8 x 6 mW as specified | 65.83 mW | 50.95 mW | 50.95 mW |
| Sequential | 24.24 mW | 12.55 mW | 12.79 mW |
| Clock tree | 10.72 mW | 7.60 mW | 8.00 mW |
| Combinational | 8.13 mW | 7.90 mW | 7.91 mW |
| Total | 108.93 mW | 78.99 mW | 79.65 mW |

Every setup and hold figure by mode and corner of 1.2 is in
`runs/signoff.csv`; the clock trials are in `runs/20-spares-and-clock.rst`.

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
Both sign-offs run under `--release`, which compares the figures with
`runs/signoff.csv` and refuses an open item. After a change of the
layout, write the record with `make signoff-full SIGNOFF_FLAGS=--record` and
`make b0-signoff-full B0_SIGNOFF_FLAGS=--record`. Each stage saves its database and DEF under
`build/cmpr/` (B0 under `build/cmpr_b0/`), and make restarts from the first
stage whose inputs changed; the B0 targets never rebuild A0. The other
targets are `synth`, `floorplan`, `scan`, `pdn`, `place`, `cts`, `groute`,
`route`, `final`, `gds`, `picture`, `equivalence`, `early`, `fpcheck`,
`pictures`, `own-checks`, `own-mutants`, `handoff` and `handoff-b0` (abstract
LEF, a timing model per corner, netlist, SPEF, SDC and GDS for chip
integration, described in `doc/integration.rst`), `handoff-mutants`, `b0`,
`b0-gds`, `b0-checks` (with `b0-budgets`), `b0-mutants`, `spare-report`, `spare-report-mutants`,
`metal`, `metal-gds` and `metal-signoff` (the metal-only stage, its GDS and the
sign-off's checks of it, `doc/integration.rst`), `invariant-mutants`, `survivor-proofs`,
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
| Insertion delay at most 3.5 ns and skew within 0.6 ns at every register and SRAM clock pin, slow corner | `make clock-skew`, `make b0-clock-skew` | A0 3.078 ns, 0.390 ns, PASS; B0 the same, PASS (run 20) |
| Scan shift through all eight chains of the final netlist | `make scan-shift-final` | 12,948 flops on 8 chains, the spare flops included, 384 bits back after exactly the chain length, PASS (runs/22) |
| Four-state run: no control output unknown after reset | `make fourstate` | PASS (runs/22) |
| Floorplan: utilization by the specification's formula within 44.5% to 46%, spares counted, region densities, keep-outs, gaps, pin sides, orientations, chains, layers | `make fpcheck` | 44.7%, PASS on the placed design (run 20) |
| Spare cells: every group complete and fixed, ties, clock, scan links, and the reach of each type | `make spare-report` | 45 groups, 749 spares, 2,162 pins as planned, PASS (run 20) |
| Schedule properties behind mutant survivors 92, 93, 104 and 107 (`a_trailer_held`, `a_emit_reloaded`, `a_pair_held`), and `a_position`, `a_channel0_single` | every bench run; `make invariant-mutants` | hold on all twelve runs; each fires on an RTL copy that breaks it (doc/verification.rst) |
| Survivor 14 of release 1.0: the coder's cone from the copy to the choice of k equal with and without the change | `make survivor-proofs` | proved equivalent by the equivalence checker in 3 s, PASS; closed |
| B0 against A0: added, resized and moved instances (at most 3%), no change to a clock buffer or gate, SRAMs and west and south pins in place, moved pins in the east third of the north edge | `make b0-checks` | 38 added, 0.107% of 35,446, 0 clock changes, PASS (run 20) |
| B0 port budgets in the B0 functional constraints: 6.25 ns on the sample bus, 6.8 ns on the credits, 6.25 ns on the lanes | `make b0-budgets` (part of `make b0-checks`) | 67 ports at their budgets, PASS; fails on a copy with the A0 figures (`make b0-mutants`) |

`make own-mutants` shows the A0 checks, the spare check, the schedule
assertions and the survivor proof failing on bad inputs, `make b0-mutants` the B0 check on a
resized clock buffer and on a lane pin outside the east third and the budget
check on the A0 figures, and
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
| B0 port budgets in the sign-off | the sign-off's constraint check binds the locked A0 figures in B0 too, because the first matching `[[timing.port]]` entry binds. The B0 budgets are held by `constraints/b0/cmpr_func_b0.sdc` and checked by the project's `make b0-budgets` (runs/14) |
| SRAM timing and power | the macro has a typical-only Liberty view, so every path that touches it and the macros' power are estimates at ss and ff; `make sram-ss-estimate` shows the read path keeping +3.024 ns on 1.2's layout with the macro slowed by the design's own ss/tt ratio of 2.00, and +1.433 ns at the library's worst ratio |
| IR drop | computed with the block's met5 supply pins as ideal sources; the drop of the chip's grid above them comes on top |
| Outline ratio and utilization | 1.350:1 against "about 1.3:1", and 44.7% at the start with the spares against 45%: H1 needed one 6.9 um step for its spares, and the strip was widened until the height was within 1.35 times the width (`doc/physical.rst`) |
| Clock tree | 3.078 ns and 0.390 ns against the aim of 3.30 ns and 0.50 ns; the tree builder's result moved by up to 0.4 ns with small changes of its slew bound (runs/20), so a rebuilt tree must be measured again |
| Functional change in metal | the metal-only stage was rehearsed with a change that keeps the function only; a change of function (`logic` dropped from the frozen list, the changed RTL's netlist as `files.synth`) has not been rehearsed (doc/design_review.rst, P1) |
| Metal-only reroutes | the router moved wires of about 60 nets that no edit touched in the rehearsal, so every metal mask can change in a metal-only round (runs/21) |
| Spare reach | spare flops lie up to 231 um from a logic cell, and 604 um from the 36 tie cells of the macros' unused port in the west gap, whose groups have no flops; a hold fix on a whole port bus needs more delay cells than lie within reach (doc/design_review.rst, P6) |
| Scan capture through the macros | the macros are deselected in shift only; the cones into their inputs are observed only through the macros (doc/design_review.rst, C1) |
| Mutant survivors 92, 93, 104, 107 | argued equivalent at the ports and backed by design assertions; no testbench run can show them (doc/verification.rst) |
