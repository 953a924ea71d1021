23 Stepping A1, credit overflow flags in metal
=============================================

A1 adds one credit overflow flag per lane to status word S3 (S3[0] lane 0,
S3[1] lane 1) on A0's base layers of release 1.2, in metal alone. The RTL
patch (``eco/a1/rtl.patch``) sets a lane's flag on a credit that meets a
count of 8 and no send, and clears both flags on reset and on
``CLEAR_COUNTERS``. ``make a1-src`` applies it and the bench patch to a copy
in ``build/cmpr_a1/src``, and ``make a1-synth`` synthesizes that copy as the
equivalence reference (29,825 cells against A0's 29,771).

Stage
-----

The 1.2 stage destroyed the wires of every touched net and routed on met1 to
met4, and the router also moved about 60 nets that no edit touched. The
stage now has three steps (``eco/metal.tcl``, ``eco/metal_route.tcl``,
``scripts/metal_splice.py``, ``eco/metal_finish.tcl``):

* The edits run on A0's final database, which is written as a DEF with A0's
  wires and a list of the changed nets.
* A session of its own reads that DEF, turns the wire of every other net
  into special wiring of that net and marks the net special, so that the
  router neither routes nor moves it, and routes on met1 to met3 only, with
  no antenna cure. A net that gains pins keeps its wire: its new pins move to
  a branch net whose pin is the free part of the net's nearest segment. A
  net that loses pins is routed again whole, and the stage stops if its A0
  wire reaches above met3.
* The routed wires are spliced into the edited DEF: a branch's wire is added
  to its net's A0 wire, less any piece that runs along the segment it
  joins. Every other net's wire is checked to equal A0's.
* A last session reads the spliced DEF, sets dont_touch back as A0 has it,
  gives the supply rules again, checks cells, places, routes, antennas and
  wiring, and writes the database, DEF, netlist and SPEF.

Three trials of the held routing were needed. The first global route stopped
on congestion (the global router counts held wires as whole blocked tracks),
so it now runs with congestion allowed and the detailed router's markers
decide. Lane 0 in group 28, nearest its counter, then left 57 markers after
three calls (shorts among the gates' own nets in the counter's wiring), so
lane 0 takes group 41, which the placement put at the counters. A pin as
wide as the segment then gave five overlaps of a branch with its own net in
the spliced design; the splice now drops those pieces.

Pairing trial
-------------

Before the full edit list was signed off, ``eco/a1/trial.tcl`` built lane 1
alone and ran the sign-off's equiv against the two-lane netlist
(``signoff run signoff/cmpr_a1.toml --only equiv -D a1=build/a1_trial``):

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 52 s
           fail registers: 1 of 12883 registers' next states differ from the
                synthesised netlist: u_framer.snapshot[3][0]
           note: 1 registers of the synthesised netlist have no partner:
                u_regs.credit_overflow[0]

Lane 1's flag, ``u_regs.credit_overflow[1]``, found its partner in
``spare_29_sedfxtp_1_0`` and proved equal, and only the lane that the trial
left out failed. So the check pairs a spare flop with the RTL register it
stands for by function, not by name.

Flop rehearsal
--------------

``eco/metal_flops.tcl`` replaces the 1.2 buffer rehearsal: a free
``sdfxtp_1`` (``spare_00``) loads its nearest register, and a free
``sedfxtp_1`` (``spare_20``) loads its nearest register while that
register's D net is high. Their outputs reach only their scan chains.
``make metal metal-gds metal-signoff`` passed antenna, equiv, slack,
routing, lvs and drc. frozen failed first on ``logic`` (the two flops'
inputs differ), which a change that wires flops must leave out; without it
(``signoff/cmpr_metal.toml``) frozen passed 9 of 9, layers via3 to met5
included, with 0 cells added, removed, resized or moved and 6 nets rerouted.

Edit list
---------

``eco/a1/edits.tcl`` wires 17 spares and moves the D pins of
``snapshot[3][0]`` and ``[1]``, which A0 holds as flops loading a constant,
from their tie nets to the flags.

.. list-table::
   :header-rows: 1

   * - Group
     - Spares
     - Function
   * - ``spare_41`` (lane 0), ``spare_29`` (lane 1)
     - ``nor2_2`` x2, ``nand2_2`` x2, ``o21ai_2``, ``sedfxtp_1``, ``buf_4``
     - count of 8 with a credit and no send, flag load enable, flag flop
       (loads 0 while the flags are not kept), buffer to the snapshot bit
   * - ``spare_42``
     - ``nor2_2``, ``diode_2``
     - flags kept: out of reset (an inverted copy of ``reset_n``, found by
       query) and no ``CLEAR_COUNTERS``; diode on the clear's long wire
   * - ``spare_39``
     - ``buf_4``
     - takes ``clear_counters`` beside its register and drives the 740 um
       wire to ``spare_42``

The first sign-off of A1 passed 29 checks and failed electrical: the clear
register drove its new 805 um branch directly (175.2 fF, at most 102.5 fF;
2.542 ns slew at the gate, at most 1.5 ns), and lane 1's flag flop drove its
634 um wire to the snapshot bit (118.8 fF, at most 107.1 fF); its setup
slack was +1.521 ns. The buffers of ``spare_39`` and of each lane's group
took those wires.

The stage changed 38 nets: 14 new ones, 16 that gained pins and kept their
whole A0 wire with a branch added, and 8 that lost pins (four tie LO nets,
two tie HI nets left with their tie pin alone, and the two constant nets),
routed again on met1 to met3. The router left 0 markers, and the spliced
design had 0 router markers, 0 antenna violations and 0 wiring faults.

Masks
-----

``make a1-masks`` compares A1's GDS with A0's by XOR of each layer:

.. code-block:: text

   nwell, diff, tap, poly, licon, li1   same
   mcon   67/44  changed        78 shapes        2.254 um2
   met1   68/20  changed       131 shapes       48.598 um2
   via    68/44  changed       161 shapes        3.606 um2
   met2   69/20  changed       253 shapes      319.092 um2
   via2   69/44  changed       295 shapes       11.800 um2
   met3   70/20  changed       147 shapes      499.001 um2
   via3, met4, via4, met5               same

So A1 changes six masks, mcon to met3, and keeps A0's other masks. The
sign-off's ``[frozen] layers`` gave 0 changes on via3, met4, via4 and met5,
and counted 38 nets rerouted.

Sign-off
--------

``make a1-signoff-full A1_SIGNOFF_FLAGS=--record`` on the final layout:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 12884 of 12884 registers
   PASS  rtl          7 of 7 items passed, 0 differences in 64 random runs
   PASS  frozen       9 of 9 items passed (base_layers, ports, pins, outline,
                      clock_tree, layer/via3, met4, via4, met5: 0 changes)
   PASS  mutants      2 of 2 items passed (30 of 30; control 16 of 20)
   PASS  coverage     3 of 3 items passed (lines 817 of 817, branches 331 of 333)
   figures: ... cell_area_um2=5.3009e+05 power_mw=79.665 period_ns=12.5
            setup_slack_ns=1.6277 hold_slack_ns=0.089007 ...
   SIGNOFF PASS cmpr_a1: 30 passed; not applicable: rebuilt, levels, faults, record

A later run of the stage with the supply rules added (for B0) wrote the same
DEF, netlist, GDS and SPEF, byte for byte.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - A0 (run 20)
     - A1
   * - setup slack, ss
     - +1.761 ns
     - +1.628 ns (``reset_n`` to lane 1's flag enable)
   * - hold slack, ff
     - +0.089 ns
     - +0.089 ns
   * - credit loop (counter to counter), setup at ss
     - +6.581 ns
     - +5.662 ns
   * - credit port to counter, setup at ss
     - +8.734 ns
     - +7.983 ns
   * - power at tt
     - 79.65 mW
     - 79.67 mW
   * - insertion, skew
     - 3.078, 0.390 ns
     - 3.079, 0.390 ns
   * - cells, places, fillers
     - 135,548 instances
     - the same

The credit loop figures come from the stage's own timing on its extracted
wires (``start_watched.rpt``, ``final_watched.rpt``). Hold through the loads
of each new net (``changed_slack.rpt``), in ns:

.. list-table::
   :header-rows: 1

   * - Net
     - Wire (um)
     - Hold at ss
     - Hold at ff
   * - ``a1_clear_far``, ``a1_flags_kept``
     - 719.3, 253.0
     - 3.400
     - 0.959
   * - ``a1_lane0_count_low``, ``_idle``, ``_credit_top_n``, ``_rest_n``
     - 5.2 to 11.3
     - 1.798 to 2.573
     - 0.571 to 0.741
   * - ``a1_lane0_flag_load``
     - 2.8
     - 1.798
     - 0.571
   * - ``spare_41_sedfxtp_1_0_scan`` (lane 0 flag), ``a1_lane0_flag``
     - 26.0, 421.3
     - 0.892, 1.322
     - 0.254, 0.376
   * - ``a1_lane1_count_low``, ``_idle``, ``_credit_top_n``, ``_rest_n``
     - 6.1 to 12.1
     - 1.531 to 1.833
     - 0.505 to 0.587
   * - ``a1_lane1_flag_load``
     - 15.2
     - 1.531
     - 0.505
   * - ``spare_29_sedfxtp_1_0_scan`` (lane 1 flag), ``a1_lane1_flag``
     - 21.8, 677.2
     - 0.829, 1.392
     - 0.228, 0.390

No new path needed a delay cell. The snapshot bits' worst hold stays 0.138 ns
at ff, on an A0 path.

Own checks
----------

``make a1-checks``: scan shift through the 8 chains of A1's netlist (12,948
flops, the used spare flops among them), four-state reset run of A1's RTL,
insertion 3.079 ns and skew 0.390 ns, the spare report (17 used, 732 left;
reach of what is left: every gate type and delay cell within 253.4 um and
every diode within 193.9 um of every logic cell, flops within 246.9 um but
for the west gap's tie cells, 604.7 um with them), the floorplan check with A0's
final results (73 items, the same one failing on both), and the mask XOR,
all PASS. ``make a1-mutants`` killed 14 of 14 mutants of the flag logic,
``make a1-spare-report-mutants`` and ``make a1-masks-mutant`` caught their
bad inputs.

Not covered: the hand-off views of A1 are built but were not loaded into a
top level; the XOR does not tell wires of different nets apart within a
layer.
