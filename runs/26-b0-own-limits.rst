26 B0 under its own limits
==========================

Up to release 1.3, ``cmpr_b0`` included A0's locked limits. Included files
add up and the first matching ``[[timing.port]]`` entry binds, so the
sign-off's constraint check held B0's SDC to A0's port figures, and only the
project's own budget check held B0's. The specification's B0 limits now
stand in their own locked file, ``signoff/cmpr_b0.limits.toml``: the kit,
corners, clocks, goals and outline of ``cmpr``, with 6.25 ns on ``smp_*``,
6.8 ns on ``credit*`` and 6.25 ns on ``lane*`` in ``func``.
``signoff/cmpr_b0.toml`` now includes that file alone (review row G4), and
``make b0-budgets``, its ``a0_budgets`` mutant and
``scripts/b0_budget_check.tcl`` are retired.

B0 of 1.3 (the change order on A1's database of run 23, unchanged since
run 24) was signed off again under ``--release``. No figure moved, so the
record was not written again.

.. code-block:: text

   PASS  sdc          20 of 20 items passed
         input_delay/func, output_delay/func: hold at 3 corners
         target/clk: 12.5 ns (at most 12.5), against the design's target_ns
         unmatched: 0 tighter limits bind nothing
   PASS  slack        36 of 36 items passed
         setup/func/ss_100C_1v60: 0.87766 ns, smp_valid to u_ingress.port_valid$_SDFF_PP0_/D
         output_setup/func/tt_025C_1v80: 4.8226 ns, u_framer.lane_data[1][3]$_DFF_P_/Q to lane1_data[3]
         output_hold/func/ss_100C_1v60: 1.0722 ns, u_framer.lane_data[1][6]$_DFF_P_/Q to lane1_data[6]
   PASS  record       19 of 19 items passed
   figures: ... power_mw=79.837 period_ns=12.5 setup_slack_ns=0.87766
            hold_slack_ns=0.089048 changed_instances_pct=0.10438
   SIGNOFF PASS cmpr_b0: 31 passed; not applicable: rebuilt, levels, faults

The worst port slack of each interface at the B0 budgets, from the change
order's own timing of the routed layout (``build/cmpr_b0/b0_ports.rpt``):

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget
     - Setup at ss
     - Hold at ss
     - Setup at ff
     - Hold at ff
   * - Sample bus (``smp_*``, west pins)
     - 6.25 ns
     - +0.780 ns
     - +0.766 ns
     - +4.291 ns
     - +0.231 ns
   * - Credits (``credit*``, north pins)
     - 6.8 ns
     - +2.487 ns
     - +0.975 ns
     - +4.436 ns
     - +0.253 ns
   * - Lanes (``lane*``, north pins)
     - 6.25 ns
     - +3.587 ns
     - +0.904 ns
     - +5.117 ns
     - +0.272 ns

The sign-off reads the sample bus at +0.878 ns, 0.098 ns more than the
change order's own timing, from its own extraction.

Releases 1.0 to 1.3 have no copy of the files that the lock gained here, so
``signoff lock`` fails on their commits when the lock folder stands beside
the clone. They are rebuilt from their commits without it, as their records
were.
