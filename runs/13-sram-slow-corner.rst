13 SRAM paths at the slow corner
================================

The line store macro (``sky130_sram_2kbyte_1rw1r_32x512_8``) has a typical
Liberty view only (TT, 1.8 V, 25 C). At ss_100C_1v60 the flow and the
sign-off time it from that view with a late cell delay derate of 1.10
(``constraints/cmpr_electrical.sdc``), while the standard cells get their own
ss library, which is far slower than tt. This run times the SRAM paths of
run 10's final layout once more, with the macro's late derate set to the
standard cells' own ss/tt delay ratio. The result is an estimate and does
not replace the sign-off.

The macro has one delay arc, ``clk0`` to ``dout0``, launched on the falling
edge. Its write side (``din0``, ``addr0``, ``wmask0``, ``csb0``, ``web0``)
has only setup and hold constraints (0.103 ns and -0.056 ns at every slew),
which a cell delay derate does not change. The estimate therefore also
reports a case in which the macro's setup constraints are scaled by the same
ratio.

Ratio of ss to tt delay
-----------------------

The ratio was measured in two ways by ``scripts/sram_ss_estimate.tcl``:

- **Library.** ``cell_rise`` and ``cell_fall`` of every delay arc of 30
  cells (inverters, buffers, clock buffers, the design's most common gates,
  the full adder and the flops' clock-to-output), read from
  ``sky130_fd_sc_hd__ss_100C_1v60.lib`` and ``sky130_fd_sc_hd__tt_025C_1v80.lib``
  and interpolated at the same input slews (0.05, 0.2 and 0.5 ns) and loads
  (2, 10 and 30 fF). Over 1,242 samples the median is 1.759, the minimum
  1.260 and the maximum 5.427. The maximum is the falling output of
  ``inv_4`` at 0.5 ns input slew and 2 fF (0.118 ns against 0.022 ns), where
  the tt output switches early in the slow input ramp.
- **Design.** Run 10's routed layout timed in one session at ss with the
  final stage's max RC extraction and at tt with its nominal one. On the
  worst 50 read and 50 write paths at ss, the ss and tt delays of the same
  timing arc were compared for 152 standard-cell stages (the launching
  flops' clock-to-output and every gate after it). The median is 1.950, the
  minimum 1.719 and the maximum 2.498. This figure is larger because it
  includes the slower input slews at ss and the higher RC of the max
  extraction.

The larger median, 1.95 from the design, is used as the macro's late derate,
because it is the conservative one. The larger maximum, 5.43, is reported as
a bound. Everything else stays as the flow has it: the 5% early and late
derates on all other cells and on the nets, and the macro's early derate of
0.90. The script checks that every stage's path delay is its ss arc delay
times 1.05, and that the read slack moves by exactly the change of derate
times the macro's own arc delay (0.464 ns at ss before derating).

Results
-------

Setup slack at ss_100C_1v60 on run 10's layout (ns):

.. list-table::
   :header-rows: 1

   * - Worst path
     - Flow, delay x1.10
     - Delay x1.95 (estimate)
     - Delay and setup x1.95
     - Delay and setup x5.43 (bound)
   * - Read: ``u_sram[0].u_wrapper.u_macro/dout0[27]`` to ``u_sram[0].u_wrapper.read_data[27]``
     - 4.019
     - 3.624
     - 3.624
     - 2.009
   * - Write address: ``request_address[4][2]`` to ``u_sram[4]``'s ``addr0[2]``
     - 7.328
     - 7.328
     - 7.231
     - 6.872
   * - Write data: ``region_data[0][4]`` to ``u_sram[2]``'s ``din0[4]``
     - 8.504
     - 8.504
     - 8.406
     - 8.048
   * - Write enable: ``request_write[4]`` to ``u_sram[4]``'s ``web0``
     - 8.481
     - 8.481
     - 8.383
     - 8.024
   * - Chip select: ``request_select[6]`` to ``u_sram[6]``'s ``csb0``
     - 9.072
     - 9.072
     - 8.974
     - 8.616
   * - ``wmask0``
     - no path
     - no path
     - no path
     - no path

No SRAM path fails at the measured ratio, or at the bound. The read path is
the closest and loses 0.395 ns, because ``clk0`` to ``dout0`` grows from
0.511 ns to 0.905 ns. The write paths do not move with the delay derate,
since no macro arc lies on them. Scaling the setup constraints costs them
0.098 ns. The ``wmask0`` pins are tied by ``sky130_fd_sc_hd__conb_1`` cells
and carry no timed path. The design is not changed.

The worst read path with the estimated derate, shortened from
``sram_ss_paths.rpt``:

.. code-block:: text

     6.250    6.250   clock clk (fall edge)
     3.258    9.508   clock network delay (propagated)
     0.000    9.508 v u_linestore.u_sram[0].u_wrapper.u_macro/clk0
     0.905   10.413 v u_linestore.u_sram[0].u_wrapper.u_macro/dout0[27]
     0.200   10.613 v max_cap17453/X (sky130_fd_sc_hd__buf_1)
     0.325   10.938 v max_cap14828/X (sky130_fd_sc_hd__buf_12)
     0.128   11.066 v u_linestore.u_sram[0].u_wrapper.read_data[27]$_DFF_P_/D
    -0.509   14.690   library setup time
              3.624   slack (MET)

and the script's summary:

.. code-block:: text

   sram: library ratio ss/tt over 1242 samples: median 1.759, min 1.260, max 5.427
   sram: design ratio ss/tt over 152 stages: median 1.950, min 1.719, max 2.498
   sram: macro late derate 1.95 from the design median, bound 5.43
   sram: flow, delay x1.10        worst read slack 4.019 ns, worst write slack 7.328 ns (addr0)
   sram: delay x1.95              worst read slack 3.624 ns, worst write slack 7.328 ns (addr0)
   sram: delay and setup x1.95    worst read slack 3.624 ns, worst write slack 7.231 ns (addr0)
   sram: delay and setup x5.43    worst read slack 2.009 ns, worst write slack 6.872 ns (addr0)
   sram: PASS, as an estimate

Hold at ss with the estimate is +6.565 ns on the read side and +0.644 ns
(``din0``) at the least on the write side. These figures do not depend on the
late derate.

Running the estimate
--------------------

The target is defined in ``flow/sram_estimate.mk``. It reads the final
stage's DEF, its ss and tt SPEF files, the macro's run-time views and
``constraints/cmpr_func.sdc``, and writes ``sram_ss_estimate.rpt``,
``sram_ss_paths.rpt`` and ``log.txt`` to ``build/sram_estimate/``. It checks
that its inputs exist and never builds them, so you must run the final stage
first. By default it reads ``build/cmpr/final`` and ``build/cmpr/kit``. To
time another layout, point ``SRAM_FINAL`` and ``SRAM_KIT`` at it:

.. code-block:: text

   make sram-ss-estimate SRAM_FINAL=/var/cache/iolaus-cmpr/run10/final \
       SRAM_KIT=/var/cache/iolaus-cmpr/run10/kit SRAM_OUT=build/sram_estimate/run10

A run takes about 35 s on 4 threads. The target fails if an input is
missing, and the script exits with 1 if a file can't be read, if the two
extractions name different nets, if a loaded driver has no parasitics, if
no macro or no read or write path is found, if either self-check fails, or if
a path misses setup with the estimated derate. Each of these bad inputs was
seen to fail:

.. list-table::
   :header-rows: 1

   * - Input
     - Outcome
   * - No ss SPEF beside the DEF, through make
     - ``sram-ss-estimate: .../cmpr.ss_100C_1v60.spef is missing``, make exits with 2
   * - No ss SPEF, script run directly
     - ``sram: FAIL, .../cmpr.ss_100C_1v60.spef is missing or empty``, exit 1
   * - ss SPEF cut off at 30 MB
     - ``[ERROR STA-1670] ... syntax error``, then ``sram: FAIL, can't read ...``, exit 1
   * - tt SPEF of a later build of the final stage
     - ``sram: FAIL, ... do not name the same nets``, exit 1

Without that last check the wrong tt SPEF gave a design ratio of 2.855, with
stages from 0.826 to 19.497, and passed, because the timer's annotation report
covers one corner only. A stage that is faster at ss than at tt
now fails the run as well.

On run 12's layout
------------------

``make sram-ss-estimate`` on the final stage of run 12 (the 45% outline, with
a buffer at every macro input) measured the design ratio again over 231
standard-cell stages: median 1.982, from 1.700 to 2.616. The macro's arcs were
derated by 1.99.

.. list-table::
   :header-rows: 1

   * - Derate
     - Worst read slack
     - Worst write slack
   * - Flow's 1.10
     - +3.851 ns
     - +6.928 ns (``addr0``)
   * - 1.99 on the macro's delays
     - +3.490 ns
     - +6.928 ns
   * - 1.99 on delays and setup times
     - +3.490 ns
     - +6.826 ns
   * - Bound of 5.43
     - +2.026 ns
     - +6.472 ns

The macro's ``clk0`` to ``dout0`` arc is 0.405 ns at ss before derating, so
the measured ratio costs the read path 0.360 ns. No SRAM path fails even at
the bound.

What was not checked
--------------------

- The derate stands in for a slow view of the macro that does not exist. The
  macro's bitlines, sense amplifiers and internal timing need not slow down
  like standard-cell logic, and its setup and hold constraints need not
  scale at all in the same way. All figures above are estimates.
- ``set_timing_derate`` scales delays, not slews. The buffer after
  ``dout0`` still sees the typical view's output slew (0.010 ns).
- Hold at ff_n40C_1v95 was not timed again. It stays as the flow and the
  sign-off have it, from the typical view with the early derate of 0.90, and
  the macro's true hold requirement at ff is unknown too. Hold at ss was
  reported only.
- The minimum pulse width and period of ``clk0`` (0.978 ns and 1.956 ns) were
  not derated. Both are far from the 6.25 ns half period.
- The parasitics are the final stage's extraction, not the sign-off's own,
  so the figures can differ from the sign-off's by some tens of
  picoseconds.
- Only the functional mode was timed. In scan shift the macros are
  deselected (``csb0`` and ``web0`` held high by ``scan_en``).
