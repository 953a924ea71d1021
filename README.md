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

The picture is the routed A0 block of run 39, the line-rate repair's,
reduced from `make picture` by `make readme-picture`. A1 differs from it
only in the 38 nets on met1 to met3 near the strip's north end that
`doc/images/cmpr_a1_changes.png` shows in yellow over A0's layout, with the
17 spares that A1 uses ringed in cyan (`make a1-picture`, drawn by
`scripts/a1_picture.tcl` from A1's final database).
`doc/images/cmpr_100_routed.png` is the routed 100 MHz grade of run 39 in
the same outline (`make grade-readme-picture`); the derivative's and C0's
pictures below are of run 39 too.

**Status: main holds the line-rate repair of the framer and new layouts of
all six levels (run 39), each signed off in the working build; release 1.7
is not declared, because no clean `make signoff` of main has run yet.
Release 1.6 stays declared on commit 4619802, whose layouts carry the
framer before the repair.** With credits at line rate, that framer
discarded a firing started at T + `GAP_MIN` whole when two status frames
stood on lane 0 at its acceptance, because a status frame held one of lane
0's two frame descriptors. From commit 3e60f65 status frames hold no data
frame descriptor (doc/specification.rst, Discard), and the testbench's
`status_before_firing` case shows the loss on the old framer and none now.
The change reaches A0, A1, B0, the grade, the derivative and C0, and each
was laid out again from synthesis with the pins of its release (the section
below; runs/39). The specification and interface also state, from commit
ecbd2df, the status merge window, the timing of the words after a status
start word and of a start word after the lane's frame before it, the
per-lane code limit, the writes that show in the status words, where a
whole discard's clear takes effect, and consecutive credit cycles. A CI
run of the README's test command on a clean clone of 0510d2e (empty home,
`sh .ci/run`) exited 0 in 11 minutes 49 seconds; the commit after it
changes the README and runs/39 alone.

Release 1.6 (stepping C0, `cmpr_c0`) adds to A1's function a memory
self-test of the eight line store macros (March C- over two backgrounds,
started by `MEMORY_TEST` at address 2 with the key 0xA5C, results and a
4-bit signature in S3) and observation flops on the macros' input cones, a
full-layer stepping in A0's die on B0's pins. Its RTL and bench are the
patches `eco/c0/rtl.patch` and `eco/c0/bench.patch`, applied after A1's to
a copy (`make c0-src`). `make signoff` from a clean clone of 4619802, with
an empty build folder and an empty home, gave SIGNOFF PASS under
`--release` for all six levels and passed every own check (runs/38); it
exited with status 2 only because C0's path-class mutant named a bus with
no hold cell, which commit 350b47d corrected. C0's layout in that release is
run 37's (runs/34 to runs/37).

<img src="doc/images/cmpr_c0_routed.png" width="300" alt="cmpr_c0 routed: A0's die, two columns of four SRAMs, channels H1 and H2, the east strip">

Release 1.5 (adding the 384-sample derivative `cmpr_384`: A1's function
with `MAX_LENGTH` 384 on eight 1 KB line store macros,
`sky130_sram_1kbyte_1rw1r_32x256_8`, in an outline of its own of 2,823,638
um2, 78.3% of A0's) stays buildable from commit 46c68e0, where `make
signoff` gave SIGNOFF PASS under `--release` for five levels (runs/33). Its
RTL and bench are the patches `eco/d384/rtl.patch` and
`eco/d384/bench.patch`, applied after A1's (`make d384-src`); its trials and
sign-offs are in runs/30 to runs/32.

<img src="doc/images/cmpr_384_routed.png" width="300" alt="cmpr_384 routed: two columns of four 1 KB SRAMs, channels H1 and H2, the wide east strip">

Release 1.4 (A0, A1, B0 under its own limits, the 100 MHz grade) stays
buildable from commit b4a397a (runs/29). Release 1.3 (A0, stepping A1 in metal, B0 on A1) stays buildable from
commit 08398e4 (runs/25). Release 1.2 stays buildable from commit fcd85bf, where `make signoff` gave
SIGNOFF PASS for A0 and B0 under `--release` (runs/22), release 1.1 from
commit 461bb56 (runs/19), and release 1.0 from commit 9a56c4f (runs/16).
The lock gained `signoff/cmpr_b0.limits.toml` and
`signoff/cmpr_100.limits.toml` with release 1.4, so releases up to 1.3 are
rebuilt from their commits without the lock folder beside the clone, as
their records were.

**RTL changes after the freeze.** The RTL freeze of 1.0 was declared on
commit 3b65a92. Release 1.1 changes the RTL for power, for the reason given
by 1.0's power report (runs/17): 82d99af adds the clock gates, 6d3715f keeps
each gated bank in its own generate block so that the sign-off's RTL reader
can compare it, and f411587 adds one assertion. Releases 1.2 to 1.6 change
nothing in `rtl/` and `tb/`. The line-rate repair (3e60f65) changes the
framer's descriptor rule in `rtl/cmpr_framer.sv`, and the testbench's
descriptor model and cases with it. A1's RTL and bench changes are the
patches `eco/a1/rtl.patch` and `eco/a1/bench.patch`, which make applies to
a copy (`make a1-src`). The 100 MHz grade is built from that copy and has
no RTL patch of its own. The derivative's RTL and bench changes are the
patches `eco/d384/rtl.patch` and `eco/d384/bench.patch`, and C0's are
`eco/c0/rtl.patch` and `eco/c0/bench.patch`, each applied after A1's. The
lock holds the five limits files; the testbench and the bench patches left
it so that they could follow the repaired descriptor rule, and they changed
only in that rule and its new case (runs/39). Each plan was reviewed against the requirements before it
was built on (doc/design_review.rst: C1 to C7, S1 to S5 and P1 to P9, A1 to
A5 and E1 to E6, G1 to G5, M1 to M3, T1 to T5).

## Line-rate repair (run 39)

Each level was built again from synthesis on the repaired framer, at 6
threads, with the flow changes of runs/39: the pins laid from the plans of
releases 1.2, 1.3 and 1.5, tie cells of their own for the two status bits
that A1 takes over, H1's east half held at 40% in the derivative, a 400 um
cluster span for A0's and C0's clock trees, and A1's metal stage and B0's
change order adapted to the new A0. Each level's whole sign-off ran in the
working build with `--record`, and its own checks, the checks seen to fail
and its hand-off views ran there too. Release 1.6's A1 edit list, metal
stage and B0 change order, which the new layouts no longer use, are kept in
`eco/release_1.6/` outside the build and CI; they run, with release 1.6's
flow settings, at commit 4619802. No clean `make signoff` of main has run, so
the record check against these figures has not run either. Figures from
the layouts of commit 41c7291; the later commits change checks and
documents only.

| Figure | A0 | A1 | B0 on A1 | 100 MHz grade | 384-sample derivative | Stepping C0 |
|---|---|---|---|---|---|---|
| Whole sign-off in the working build, with `--record` | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 29 checks |
| Setup at ss, hold at ff | +1.770 ns, +0.067 ns | +1.770 ns, +0.067 ns | +1.770 ns, +0.067 ns | +1.328 ns, +0.095 ns | +0.802 ns, +0.104 ns | +0.878 ns, +0.046 ns |
| Power on the workload at tt | 79.80 mW | 79.82 mW | 79.99 mW | 88.84 mW | 77.03 mW | 81.20 mW |
| Cells synthesized, standard-cell area | 29,615, 535,104 um2 | 29,622, 535,104 um2 | 29,622, 535,375 um2 | 30,908, 547,267 um2 | 29,674, 535,272 um2 | 30,763, 544,686 um2 |
| Coverage and mutants (sign-off) | 100% lines (805), 99.39% branches (328 of 330); mutants 30 of 30, 16 of 20 | 100% lines (810), 99.40% branches (330 of 332); mutants 30 of 30, 16 of 20 | A1's RTL and bench: as A1 | A1's RTL and bench: 30 of 30, 16 of 20 | 100% lines (821), 99.41% branches (336 of 338); mutants 29 of 30, 16 of 20 | 99.79% lines (940 of 942), 99.47% branches (374 of 376); mutants 30 of 30, 16 of 20 |
| Insertion delay and skew at ss | 3.451 ns, 0.398 ns | 3.451 ns, 0.397 ns | 3.451 ns, 0.396 ns | 3.390 ns, 0.326 ns | 3.171 ns, 0.282 ns | 3.482 ns, 0.360 ns |
| Port registers' mean arrival from B0's 3.211, 1.765 and 1.153 ns at ss, tt, ff |  |  | the reference | -0.024, -0.019, -0.004 ns |  | +0.093, +0.059, +0.050 ns |
| Global route after the tree, gcell edges over the router's reserve | 2 | A0's | A0's | 42 | 379 | 62 |
| Detailed route | 0 markers, LVS clean | 0 markers, LVS clean | 0 markers, LVS clean | 0 markers, LVS clean | 0 markers, LVS clean | 0 markers, LVS clean |
| Change against the start |  | metal only: 17 spares, 38 nets on met1 to met3; base layers and via3 to met5 A0's | 36 cells added, 0.099% of 36,341; no clock change against A1 or A0 |  |  |  |
| Pins | release 1.2's | A0's | moved pins at release 1.3's places | B0's | release 1.5's | B0's |
| Own checks, checks seen to fail, hand-off views | `own-checks`, `own-mutants`, `handoff` | `a1-checks`, `a1-mutants`, `a1-spare-report-mutants`, `a1-masks-mutant`, `handoff-a1` | `b0-checks`, `b0-mutants`, `handoff-b0` | `grade-checks`, `grade-mutants`, `handoff-100` | `d384-checks`, `d384-mutants`, `handoff-384` | `c0-checks`, `c0-mutants`, `handoff-c0` |

Every own check passed and every check run to be seen failing failed for its reason, each on the layouts above.

## Targets and results of release 1.6

The table below is release 1.6's (commit 4619802); the layouts on main are
run 39's, above. Every figure names the run that gave it. The whole sign-offs of A0 (run 20),
A1 (run 23), B0 on A1 (run 24, signed off again under its own limits in
run 26 with no figure moved) and the 100 MHz grade (run 28, commit 3f2aed3),
the 384-sample derivative (run 32, layout from commit febba24) and stepping
C0 (run 37, layout from commit 4900bb4) were recorded in `runs/signoff.csv`
as it stands at commit 4619802, where release 1.6's clean run (run 38)
rebuilt all six byte for byte and passed the record check on each; the
file on main holds run 39's figures. The grade's, the derivative's and C0's targets
differ from A0's where their columns say so; they are locked in
`signoff/cmpr_100.limits.toml`, `signoff/cmpr_384.limits.toml` and
`signoff/cmpr_c0.limits.toml`.

| Target | Specification | A0 (run 20) | A1 (run 23) | B0 on A1 (run 24) | 100 MHz grade (run 28) | 384-sample derivative (run 32) | Stepping C0 (run 37) |
|---|---|---|---|---|---|---|---|
| Sign-off | SIGNOFF PASS at every level | 29 checks | 30 checks, `[frozen]` included | 30 checks, `[frozen]` included | 29 checks | 29 checks | 29 checks, with the record |
| Status word S3[1:0] | A1: `credit_overflow` of lanes 1 and 0 | 0 | the flags, 14 of 14 mutants of their logic killed (`make a1-mutants`) | as A1 | as A1 | as A1 | as A1; S3[15:2] the self-test's signature, fail flags, running and done (`doc/interface.rst`) |
| `LENGTH` | even, 2 to 768, reset value 768; derivative 2 to 384, reset value 384; other writes ignored and counted | 2 to 768, 768 at reset | as A0 | as A0 | as A0 | 2 to 384, 384 at reset; 386, 768 and 770 refused and counted in `protocol_errors` (the derivative's bench patch) | as A0 |
| Power on the workload at tt | at most 90.0 mW (sign-off goal); grade at most 100 mW; derivative at most 90 mW | 79.65 mW | 79.67 mW | 79.84 mW | 89.74 mW (goal at most 100 mW) | 77.88 mW | 81.46 mW; 87.73 mW during the self-test (`make c0-selftest-power`) |
| Clock, functional | 12.5 ns, setup uncertainty 375 ps, hold 50 ps; grade 10 ns | setup +1.761 ns at ss, hold +0.089 ns at ff, TNS 0 | setup +1.628 ns at ss, hold +0.089 ns at ff, TNS 0 | setup +0.878 ns at ss (the sample bus at its 6.25 ns budget), hold +0.089 ns at ff, TNS 0 | 10 ns, same uncertainty: setup +1.097 ns at ss, hold +0.093 ns at ff, TNS 0 | setup +1.327 ns at ss, hold +0.090 ns at ff, TNS 0 | setup +0.586 ns at ss (lane 1's request register to the copy register), hold +0.095 ns at ff, TNS 0 |
| Credit loop | A1's branches on the credit counter's outputs took 0.919 ns of the loop's setup slack at ss on release 1.3's layout (+6.581 to +5.662 ns in the stage's timing); not measured on run 39's A1 |
| Clock, scan shift | 50 ns | setup +22.184 ns at ss, hold +0.089 ns at ff | the same paths | +22.184 ns | +22.837 ns | +23.373 ns | +22.281 ns |
| Sample bus input delay | A0 5.0 ns, B0 6.25 ns, grade 5.25 ns, west pins | +2.030 ns at ss at 5.0 ns (flow's final report) | as A0 | +0.878 ns at ss at 6.25 ns (sign-off) | +2.363 ns at ss at 5.25 ns (flow); one gate from pin to register | +4.915 ns at ss at 5.0 ns (flow); one gate from pin to register | +3.680 ns at ss at 6.25 ns (extracted, hand-off timing) |
| Credit input delay | A0 5.6 ns, B0 6.8 ns, grade 5.68 ns | +4.327 ns at ss at 5.6 ns | as A0 | +2.487 ns at ss, north pins (flow) | +2.070 ns at ss at 5.68 ns (flow) | +4.972 ns at ss at 5.6 ns (flow) | +3.741 ns at ss at 6.8 ns (extracted, hand-off timing) |
| Lane output delay | A0 5.0 ns, B0 6.25 ns, grade 5.25 ns | +5.335 ns at ss at 5.0 ns | as A0 | +3.587 ns at ss, north pins (flow) | +1.766 ns at ss at 5.25 ns (flow) | +5.281 ns at ss at 5.0 ns (flow) | +3.288 ns at ss at 6.25 ns (extracted, hand-off timing) |
| Lane and credit pins | A0 east edge, B0 and grade east third of the north edge | east edge at the north end | A0's (frozen) | 38 pins from x 1,459.80 to 1,619.78 um | B0's places, from `flow/cmpr_100/pins.tcl` (`make grade-pins`) | A0's sides: east edge at the north end | B0's places, from `flow/cmpr_100/pins.tcl` (`make c0-pins`) |
| Insertion delay | at most 3.5 ns | 3.078 ns at ss (`make clock-skew`) | 3.079 ns (`make a1-clock-skew`) | 3.079 ns (`make b0-clock-skew`) | 3.304 ns (`make grade-clock-skew`) | 3.147 ns; SRAM clk0 2.893 to 3.134 ns (`make d384-clock-skew`) | 3.265 ns at ss (`make c0-clock-skew`) |
| Skew | within 0.6 ns | 0.390 ns over 12,956 clock pins | 0.390 ns | 0.390 ns | 0.340 ns over 12,958 clock pins | 0.390 ns over 12,961 clock pins | 0.390 ns over 13,085 clock pins |
| Port registers' mean clock arrival | grade and C0 within 0.3 ns of B0's at ss, tt and ff | 2.877 ns at ss | 2.880 ns | 2.882 ns at ss, 1.603 at tt, 1.061 at ff | 3.127 ns (+0.245), 1.717 (+0.114), 1.129 (+0.068), PASS (`make grade-arrival`) | 2.875 ns at ss (sign-off) | 3.106 ns (+0.224), 1.713 (+0.110), 1.130 (+0.069), PASS (`make c0-arrival`) |
| Clock-pin slew at tt | at most 150 ps | 127.8 ps | 127.8 ps | 127.8 ps | 128.3 ps | 130.99 ps | 129.4 ps |
| Outline | about 1.3:1 at 45% starting utilization; die 3,559,000 to 3,625,000 um2; grade A0's die; derivative 1.25 to 1.35 at 44.5% to 46%, every region at 50% or less, die 2.6 to 3.0 mm2 | die 1,634.4 x 2,205.9 um (1.350:1, 3,605,310 um2), 44.7% at the start with the spares (`make fpcheck`) | A0's (frozen) | A0's (frozen) | A0's die; 45.4% at the start, measured (`make grade-fpcheck`) | 1,468.3 x 1,923.0 um (1.310:1), 2,823,638 um2, 78.3% of A0's die; 44.6% at the start with the spares; H1 42.2%, H2 39.5%, strip 48.8%, north end 40.9% (`make d384-fpcheck`) | A0's die to the database unit; 45.6% at the start with the spares; H1 49.4%, H2 49.2%, strip 47.2%, north end 37.7% (`make c0-fpcheck`) |
| Cells | about 34,000 (ceiling 68,000) | 29,771 synthesized, 35,438 placed with the spares, 12,948 flops, 530,090 um2 | A0's 135,548 instances with fillers and taps, the same places; 17 spares used | A1's and 39 added | 31,073 synthesized, 37,293 placed with the spares, 12,950 flops, 549,138 um2 | 29,780 synthesized, 35,936 placed with the spares, 12,953 flops, 532,344 um2 | 30,754 synthesized, 37,620 placed with the spares, 13,077 flops, 543,741 um2; test logic about 10,400 um2 |
| Masks against A0 | A1: metal only, via3 to met5 held | | mcon, met1, via, met2, via2, met3 changed; nwell to li1 and via3 to met5 the same (`make a1-masks`, sign-off `[frozen] layers`); 38 nets rerouted | A1's and B0's own | all, a new set | all, a new set in its own outline | all, a new set in A0's die |
| Change order | at most 3% of the start's instances changed, no clock change | | | 39 added (36 lane buffers, an antenna buffer, 2 router diodes), 0 resized, moved or removed, 0.110% of 35,446; clock network unchanged against A1 and against A0 (`make b0-checks`) | |  |  |
| Spare cells | about 40 groups, about 200 um from every cell | 45 groups, 749 cells; every logic cell within 198.5 um of each spare gate type, delay cell and diode, and within 231 um of a spare flop but for the west gap's 36 tie cells | 732 left; gates and delay cells within 253.4 um, diodes within 193.9 um, flops within 246.9 um but for the west gap's tie cells (`make a1-spare-report`) | A1's | A0's 45 groups, 749 cells; gates and delay cells within A0's reach, diodes 194.1 um, flops 253.4 um but for the west gap's tie cells (`make grade-spare-report`) | 52 groups, 868 cells; every logic cell within 201.6 um of each spare gate type, delay cell and diode, and within 195.5 um of a spare flop but for the west gap's 24 macro tie cells (`make d384-spare-report`) | A0's plan: 45 groups, 749 cells; gates and delay cells within 199.0 um, diodes 194.1 um; flops within 597.3 um, at a slew buffer in the west gap (open), but for the west gap's tie cells (`make c0-spare-report`) |
| Routing | no overflow, met1 to met4 | global route 3 gcell edges over the router's reserve; 0 router, DRC and antenna markers, LVS clean | new wires on met1 to met3 alone; 0 markers, LVS clean | 0 markers, LVS clean | global route after the tree 12 gcell edges over the reserve by one track; 0 markers, LVS clean | global route after the tree 116 gcell edges over the router's reserve (open); 0 markers, LVS clean | global route after the tree 896 gcell edges over the reserve (open); 0 markers, LVS clean |
| SRAM paths and clk0 limits at ss, macro derated by the design's ss/tt ratio | estimate | worst read +3.024 ns, write +7.615 ns; +1.433 ns read at the library's worst ratio 5.43 (`make sram-ss-estimate`) | not run (A0's paths) | not run | read +2.472 ns, write +3.206 ns at the design's 1.95; clk0 high and low time +2.800 and +3.142 ns over the derated pulse width; at the worst ratio 5.43 read +1.061 ns, but clk0 high time -0.604 ns, low -0.261 ns, period -0.621 ns (open) (`make grade-sram`) | 1 KB macro: read +4.241 ns, write +6.277 ns at the design's 1.99; clk0 high, low and period +4.313, +4.489 and +8.936 ns; at the worst ratio 5.43 read +2.735 ns, clk0 +1.233, +1.408 and +2.775 ns (`make d384-sram`) | read +3.137 ns, write +6.297 ns at the design's 1.98; clk0 high, low and period +4.148, +4.290 and +8.627 ns; at the worst ratio 5.43 read +1.468 ns, clk0 +0.774, +0.916, +1.879 ns (`make c0-sram`) |
| Throughput | 2.0 samples a cycle, none lost | 2.000, 0 lost | the same | the same | 2.000, 0 lost | 2.000, 0 lost | 2.000, 0 lost |
| Static IR drop | within 2% per rail | 0.032%, fed over the block's met5 supply pins | 0.032% | the same grid | 0.035% | 0.031% | 0.032%; 0.052% during the self-test |
| Coverage | 90% of lines and branches | 100% lines (812), 99.4% branches (329 of 331) | 100% lines (817), 99.4% branches (331 of 333) | A1's RTL and bench | A1's RTL and bench: 100% lines, 99.4% branches | the derivative's RTL and bench: 100% lines (828), 99.41% branches (337 of 339) | C0's RTL and bench: 99.79% lines (947 of 949), 99.47% branches (375 of 377) |
| Mutants | 85% of 30, 70% of 20 in control | 100% (30 of 30), 80% (16 of 20); survivors 92, 93, 104 and 107 stand behind design assertions | 100%, 80%, the same four survivors | as A1 | 100%, 80%, the same four survivors | 96.7% (29 of 30), 80% (16 of 20); survivor 9 open, and the same four control survivors | 100% (30 of 30), 80% (16 of 20); the control survivors are A1's four (`make c0-function`) |

Power by class at tt on the workload, from the sign-off's figures. The
sign-off's `macro_power_mw` holds the specification's 6 mW for each SRAM
and the macros' own Liberty power.

| Class | 1.0 (run 12) | 1.1 A0 (run 17) | 1.2 A0 (run 20) | 100 MHz grade (run 28) | 384-sample derivative (run 32) | Stepping C0 (run 37) |
|---|---|---|---|---|---|---|
| SRAM, Liberty power and 8 x 6 mW as specified | 65.83 mW | 50.95 mW | 50.95 mW | 51.65 mW | 49.93 mW | 50.95 mW |
| Sequential | 24.24 mW | 12.55 mW | 12.79 mW | 16.12 mW | 12.37 mW | 13.31 mW |
| Clock tree | A0, A1 and B0 have 3.451 ns and 0.398 ns on run 39's layout, against the aim of 3.30 ns and 0.50 ns that leaves room for a metal change: the 3.5 ns limit is met by 0.049 ns. The builder's own cluster span gave 3.588 ns on that placement and a span of 400 um 3.451 ns; its result moves by up to 0.4 ns with small changes (runs/20, runs/39), so a rebuilt tree must be measured again |
| Combinational | 8.13 mW | 7.90 mW | 7.91 mW | 10.56 mW | 7.19 mW | 8.75 mW |

The derivative's limits are locked in `signoff/cmpr_384.limits.toml`; its
column comes from the whole sign-off of run 32 and `make d384-checks` on the
same layout, which the release run rebuilt byte for byte (runs/33). Its
bench passed 15 of 15 runs with the derivative's bench patch. Its
worst setup path at sign-off is a line store read register to `scan_out[5]`
at its 5.0 ns functional budget; the coder's request to copy path, whose
block word crosses from the strip to the channel and back, has +1.661 ns
in the path class check.

Every setup and hold figure by mode and corner is in `runs/signoff.csv`;
A1's stage, trial, rehearsal and masks are in `runs/23-stepping-a1.rst`, and
the grade's worst path of each class before and after, against A1 and B0, in
runs/27 and runs/28.

## Using the repository

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks on the RTL, its design and bench checks on A1's patched copy (`make
a1-bench-checks`, which fails when a change to `rtl/` or `tb/` breaks A1's
patches), the twelve testbench runs in the simulator in four states (`make
bench-sim`), then the flow through global placement with its own checks:
synthesis, floorplan, scan swap, power grid, placement with scan stitching,
equivalence of the placed netlist with the RTL, the sign-off command's early
checks on the placed DEF, and the floorplan check, for A0, for the
100 MHz grade (`make grade-ci`), for the 384-sample derivative, after its
design and bench checks on its patched copy (`make d384-ci`), and for
stepping C0, after its design and bench checks on its patched copy and the
algorithm test of its memory self-test (`make c0-ci`).

    make signoff

builds A0 from the checkout to GDS (synthesis, floorplan, scan, grid,
placement, clock tree, global and detailed routing, fill, GDS), runs its
whole sign-off (`signoff run signoff/cmpr.toml`, both modes, every corner),
the own checks and the hand-off views. It then makes A1 (`make a1`: A1's
patched copy and its netlist, the metal-only stage with `eco/a1/edits.tcl`
on A0's final database, and its GDS) and runs its whole sign-off
(`signoff/cmpr_a1.toml`), own checks, mutants and hand-off views, and then
B0 from A1's final database (`make b0`, the change order in
`eco/cmpr_b0.tcl`) with its whole sign-off (`signoff/cmpr_b0.toml`), own
checks and hand-off views, and last the 100 MHz grade from A1's patched RTL
(`make grade-signoff`: its synthesis and layout at 10 ns, whole sign-off
with `signoff/cmpr_100.toml`, own checks, the checks seen to fail and
hand-off views), and then the 384-sample derivative from its patched copy
(`make d384-signoff`: synthesis and layout with `flow/cmpr_384/config.tcl`,
whole sign-off with `signoff/cmpr_384.toml`, own checks, the checks seen to
fail and hand-off views; `make d384-STAGE` runs any stage or check of the
flow on it, and `make d384-function` its design, bench, coverage and mutant
checks), and last stepping C0 from its patched copy (`make c0-signoff`:
synthesis and layout with `flow/cmpr_c0/config.tcl` in A0's die on B0's
pins, whole sign-off with `signoff/cmpr_c0.toml`, own checks, the checks
seen to fail and hand-off views; `make c0-STAGE` runs any stage or check of
the flow on it, `make c0-function` its design, bench, coverage and mutant
checks, `make c0-memtest` the algorithm test, `make c0-selftest-power` the
self-test's power and IR drop and `make handoff-c0` its views). The
sign-offs run under `--release`, which compares the
figures with `runs/signoff.csv` and refuses an open item. After a change of
a layout, write the record with `make signoff-full SIGNOFF_FLAGS=--record`,
`make a1-signoff-full A1_SIGNOFF_FLAGS=--record`, `make b0-signoff-full
B0_SIGNOFF_FLAGS=--record` and `make grade-signoff-full
GRADE_SIGNOFF_FLAGS=--record` and `make d384-signoff-full
D384_SIGNOFF_FLAGS=--record` and `make c0-signoff-full
C0_SIGNOFF_FLAGS=--record`. The grade runs the flow's own stages in a make
of its own with its folder, RTL list, constraints and settings
(`flow/cmpr_100.mk`): `make grade-STAGE` runs any stage or check of the flow
on it, such as `grade-place`, `grade-final` or `grade-gds`. Each stage saves its
database and DEF under `build/cmpr/` (A1 under `build/cmpr_a1/`, B0 under
`build/cmpr_b0/`, the grade under `build/cmpr_100/`), and make restarts from the first stage whose inputs
changed; the A1 and B0 targets never rebuild the level they start from. The
other targets are `synth`, `floorplan`, `scan`, `pdn`, `place`, `cts`,
`groute`, `route`, `final`, `gds`, `picture`, `equivalence`, `early`,
`fpcheck`, `pictures`, `own-checks`, `own-mutants`, `handoff`, `handoff-a1`
and `handoff-b0` (abstract LEF, a timing model per corner, netlist, SPEF, SDC
and GDS for chip integration, described in `doc/integration.rst`),
`handoff-mutants`, `a1-src`, `a1-synth`, `a1`, `a1-checks`, `a1-mutants`,
`a1-spare-report-mutants`, `a1-masks`, `a1-masks-mutant`, `b0`, `b0-gds`,
`b0-checks`, `b0-mutants`, `a1-picture`, `grade-checks`, `grade-mutants`,
`handoff-100`, `clock-arrival`, `spare-report`,
`spare-report-mutants`, `metal`, `metal-gds` and `metal-signoff` (the
metal-only stage with the flop rehearsal, its GDS and the sign-off's checks
of it), `invariant-mutants`, `survivor-proofs`, `survivor-proofs-mutants`,
`sram-ss-estimate` and `model` (the Murphi models of the lane protocol,
outside CI).

`build/` holds every result and is never committed. Make it a link to a
folder outside the checkout if you want results kept between checkouts.

## Own checks

The sign-off command does not measure these, so the project's own scripts
do. `make own-mutants` shows each of them failing on a bad input.

| Check | Command | Result |
|---|---|---|
| Insertion delay at most 3.5 ns and skew within 0.6 ns at every register and SRAM clock pin, slow corner | `make clock-skew`, `make a1-clock-skew`, `make b0-clock-skew` | A0 3.451 ns, 0.398 ns; A1 3.451 ns, 0.397 ns; B0 3.451 ns, 0.396 ns; PASS (run 39) |
| Scan shift through all eight chains of the final netlist | `make scan-shift-final` | 12,946 flops on 8 chains, the spare flops included, 384 bits back after exactly the chain length, PASS (run 39) |
| Four-state run: no control output unknown after reset | `make fourstate` | PASS (run 39) |
| Floorplan: utilization by the specification's formula within 44.5% to 46%, spares counted, region densities, keep-outs, gaps, pin sides, orientations, chains, layers | `make fpcheck` | 44.7%, PASS on the placed design, and 0 failed on the final layout (run 39). On a routed layout the units' shares of their regions are noted, not judged, because the fences hold only during placement; the scan tracer follows the hold repair's clkdlybuf4s cells, which it stopped at on two chains of run 39's final A0 before |
| Spare cells: every group complete and fixed, ties, clock, scan links, and the reach of each type | `make spare-report` | 45 groups, 749 spares, PASS; every spare gate type within 198.5 um of a logic cell (run 39) |
| Schedule properties behind mutant survivors 92, 93, 104 and 107 (`a_trailer_held`, `a_emit_reloaded`, `a_pair_held`), and `a_position`, `a_channel0_single` | every bench run; `make invariant-mutants` | hold on all twelve runs; each fires on an RTL copy that breaks it (doc/verification.rst) |
| Survivor 14 of release 1.0: the coder's cone from the copy to the choice of k equal with and without the change | `make survivor-proofs` | proved equivalent by the equivalence checker in 3 s, PASS; closed |
| B0 against its start (A1) and against A0: added, resized and moved instances (at most 3%), no change to a clock buffer or gate, SRAMs and west and south pins in place, moved pins in the east third of the north edge; scan shift; floorplan check against A0's final results but for the moved pins | `make b0-checks` | 36 added, 0.099% of 36,341, 0 clock changes against A1 and against A0, moved pins at release 1.3's places, PASS (run 39) |
| A1: scan shift, four-state reset run of A1's RTL, insertion and skew, spares used and left, floorplan check against A0's final results | `make a1-checks` | 12,946 flops on 8 chains with the used spare flops, PASS; fourstate PASS; 3.451 ns, 0.397 ns; 17 used, 732 left, PASS; 73 results as on A0, PASS (run 39) |
| A1's masks against A0's, by XOR of every drawn layer of the GDS | `make a1-masks` | mcon to met3 changed; nwell, diff, tap, poly, licon, li1 and via3 to met5 the same, PASS; the same check with met3 held fails (`make a1-masks-mutant`) (run 39) |
| A1's flag logic against the bench | `make a1-mutants` | 14 of 14 mutants killed, PASS (run 39) |
| Grade: insertion and skew, the port registers' mean arrival within 0.3 ns of B0's at ss, tt and ff, scan shift, four-state run of A1's RTL, floorplan with the starting utilization measured and each region's density (at most 52%), spares, the SRAM estimate with the macro's clock limits, the pin plan against B0's DEF, no hold cell on the one-cycle loops | `make grade-checks` | 3.390 ns, 0.326 ns; -0.024, -0.019, -0.004 ns; 12,948 flops; PASS; 45.4%, H2 50.6%; 749 spares; read +2.306 ns and clk0 limits met at the design's ratio 1.97; 86 pins; 0 hold cells; all PASS (run 39) |
| Derivative: insertion and skew, scan shift through the final netlist, four-state run of its RTL, floorplan (44.5% to 46%, aspect, regions at 50% or less, north end 45%), spares, the SRAM estimate with the 1 KB macro's read arc and clock limits, no hold cell on the one-cycle loops; each seen to fail on a bad input by `make d384-mutants` | `make d384-checks` | 3.171 ns, 0.282 ns; 12,951 flops on 8 chains; PASS; 44.6%, aspect 1.310, north end 40.8%, 0 failed; 52 groups, gates within 200.7 um; read +3.649 ns and clk0 limits met at the design's ratio 1.99; 0 hold cells; all PASS (run 39) |
| C0: insertion and skew, the port registers' mean arrival against B0's at ss, tt and ff, scan shift through the final netlist (observation flops and test bit included), four-state run of C0's RTL, floorplan (A0's die to the database unit, 44.5% to 46%, regions at 50% or less), spares, the SRAM estimate, the pin plan, path classes (no hold cell on the one-cycle loops), observation of the macros' input cones on C0 and on A0, the algorithm test, power and IR during the self-test; each seen to fail by `make c0-mutants` | `make c0-checks` | 3.482 ns, 0.360 ns; +0.093, +0.059, +0.050 ns; 13,075 flops; PASS; 45.7%, all regions within; 749 spares; read +3.310 ns in the flow's timing; 86 pins; 0 hold cells; none unobserved on C0, 328 pins listed on A0; 17 cases PASS; 87.53 mW during the self-test, PASS (run 39) |

`make own-mutants` shows the A0 checks, the spare check, the schedule
assertions and the survivor proof failing on bad inputs, `make
a1-spare-report-mutants` and `make a1-masks-mutant` the spare check on wrong
used lists and the mask comparison on a held met3, `make b0-mutants` the B0
check on a resized clock buffer and on a lane pin outside the east third,
`make grade-mutants` the grade's path check on a class with hold cells, its
SRAM estimate at a 4 ns clock and the arrival check on a reference 0.5 ns
away, and `make handoff-mutants` the hand-off checks on four planted faults.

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
| doc/integration.rst | what the top-level owner must provide, for A0, A1, B0, the 100 MHz grade, the 384-sample derivative and stepping C0 (its self-test and test access), and the hand-off views |
| doc/design_review.rst | the review's failing cases, fixes, covering tests and their results |
| doc/verification.rst | the testbench, its runs and the own checks |
| doc/link_model.rst | the Murphi models of the lane protocol and their findings |
| runs/ | the table of runs and a record of each run that decided something |

## Open items

| Item | State |
|---|---|
| Grade: SRAM clock limits at the library's worst ratio | derated by the library's worst ss/tt ratio of 5.43, the macro's pulse width and period need 5.31 ns and 10.62 ns; on run 39's layout the clock reaches the macros with 4.833 ns high, 5.091 ns low and a 10 ns period, so these figures miss by 0.478, 0.220 and 0.621 ns (run 28: 0.604, 0.261 and 0.621 ns). The grade's SRAM timing rests on the design's ratio of 1.97, where every figure holds (`make grade-sram`) |
| Grade: mean clock arrival | the port registers' mean arrival is 0.024 ns earlier than B0's at ss on run 39's layouts (run 28: 0.245 ns later), within the 0.3 ns window; a rebuilt tree must be measured again |
| Grade: channel density | H2 starts at 50.6% in A0's outline on run 39's layout (run 28: 50.7%), above A0's 50% planning figure; the grade holds its channels to 52%, and the route is clean |
| Grade: global route | after the tree and repairs, 42 gcell edges over the router's reserve on run 39's layout (run 28: 12; A0: 2); the detailed route leaves no marker |
| SRAM timing and power | the macro has a typical-only Liberty view, so every path that touches it and the macros' power are estimates at ss and ff; `make sram-ss-estimate` shows the read path keeping +3.024 ns on 1.2's layout with the macro slowed by the design's own ss/tt ratio of 2.00, and +1.433 ns at the library's worst ratio |
| IR drop | computed with the block's met5 supply pins as ideal sources; the drop of the chip's grid above them comes on top |
| Outline ratio and utilization | 1.350:1 against "about 1.3:1", and 44.7% at the start with the spares against 45%: H1 needed one 6.9 um step for its spares, and the strip was widened until the height was within 1.35 times the width (`doc/physical.rst`) |
| Clock tree | 3.078 ns and 0.390 ns against the aim of 3.30 ns and 0.50 ns; the tree builder's result moved by up to 0.4 ns with small changes of its slew bound (runs/20), so a rebuilt tree must be measured again |
| Pairing trial | the trial that shows the sign-off's equiv pairing a spare flop with its RTL register (runs/23) ran after the edit list was written, before its sign-off, not before the list as planned |
| Nets that lose a pin | the stage routes them again whole on met1 to met3 (run 39's A1: the tie LO nets of spare groups 25, 28, 29 and 42, two tie HI nets and the two tie nets of A0's own tie cells, which keep one pin and no wire); it keeps none of their A0 wire, and stops if their A0 wire reaches above met3, which is why A0 gives S3[1:0] tie cells of their own |
| Held routing | the global router counts held wires as blocked tracks and reports congestion, so it runs with congestion allowed and only the detailed router's markers decide; a branch joins a segment span of at least 2 um, because a join on a 1 um stub among the credit counter's wires left spacing markers (run 39) |
| Credit loop | A1's branches on the credit counter's outputs take 0.919 ns of the loop's setup slack at ss (+6.581 to +5.662 ns in the stage's timing) |
| Spare reach | 732 spares left after run 39's A1; spare gates lie up to 276.3 um from a logic cell (a buf_4), spare flops up to 248.9 um, and 604 um from the 36 tie cells of the macros' unused port in the west gap, whose groups have no flops; a hold fix on a whole port bus needs more delay cells than lie within reach (doc/design_review.rst, P6) |
| Scan capture through the macros | the macros are deselected in shift only; the cones into their inputs are observed only through the macros (doc/design_review.rst, C1) |
| Mutant survivors 92, 93, 104, 107 | argued equivalent at the ports and backed by design assertions; no testbench run can show them (doc/verification.rst) |
| Derivative: global route after the tree | 379 gcell edges over the router's reserve after the tree and repair on run 39's layout, with H1 east of the column gap held at 40% (run 32: 116; the first global route failed there without the hold); the detailed route leaves no marker (runs/39) |
| Derivative: placement sensitivity of the coder's request to copy path | its block word crosses from the strip to the channel's local selection and back; it is the worst setup path at sign-off on run 39's layout, +0.802 ns at ss (run 32: +1.327 ns, +1.661 ns on this path), and it read -0.970 and -4.070 ns at the first global route in runs 31 and 32 before the repairs closed it; a changed placement must be followed through the tree before it is judged |
| Derivative: north end | starts at 40.8% on run 39's layout (run 32: 40.9%), above A0's 40% rule for B0's buffers; the derivative plans no I/O change order, so its limit is 45% |
| Derivative: survivor 9 | the read capture gate of `u_sram[7]` held open survives the derivative's bench, because the read word is used only in the cycle after its capture, and the macro model holds dout0 until its next clk0 edge, so a later load changes no value that is used; no better test was found (doc/verification.rst) |
| C0: clock margins | the insertion delay (3.482 ns against 3.5 ns) and the port arrival at ss (+0.093 ns against the 0.3 ns window) are met by 0.018 and 0.207 ns on run 39's layout, less than the tree builder's spread: cluster spans of 200 and 800 um gave 3.527 and 3.900 ns (runs/39). A change of C0's placement or tree settings must be followed through `make c0-clock-skew c0-arrival` on the routed layout before it is taken |
| C0: timing margins | on run 39's layout setup is +0.878 ns at ss (the reset register to `u_rice1.in_valid`; run 37: +0.586 ns on lane 1's request to copy path) and hold +0.046 ns at ff, on `credit1` to its port register at B0's input budget of 6.8 ns (run 37: +0.095 ns) |
| C0: spare flop reach | on run 39's layout the spare flops lie within 215.3 um of every logic cell but for the west gap's tie cells (run 37: 597.3 um, at a slew buffer in the west gap), and every spare gate type within 198.5 um; the spare report judges no reach |
| Derivative: spare flop reach | a slew buffer of the tree stage's repair (`load_slew18929`) lies 521.1 um from the nearest spare scan flop and 523.8 um from the nearest spare enable scan flop on run 39's layout, against about 200 um; every spare gate type is within 200.7 um; the spare report judges no reach (run 32: 195.5 um) |
| C0: region allocation with lane 1's coder at H2's east end | tried (`flow/cmpr_c0/trial_h2_east.tcl`, used by no target): the tree stage came down to 2.58 to 2.98 ns, but every first global route failed on the border between the channels and the coder, which then carries channel 15's 200 residual nets from the strip's north end (runs/37) |
| C0: global route after the tree | 62 gcell edges over the router's reserve on run 39's layout (run 37: 896); the detailed route leaves 0 markers |
| C0: synthesis at A0's budgets | synthesized at A0's port budgets and signed off at B0's; at B0's budgets the synthesis grew the coders by about 5,400 um2 and the slice started at 46.4%, over its 46% bound (doc/physical.rst) |
| C0: survivors outside the sign-off's draw | in two more mutant draws a mutant of the signature fold's first XOR survives (it also folds the one issued sequence to 1000) and a lost reset of the compare control survives; both listed with their reasons in doc/verification.rst |
| Derivative: SRAM clock limits at the worst ratio | hold at the library's worst ratio of 5.43 with +1.233 ns of high time (reported, not judged; runs/32) |
