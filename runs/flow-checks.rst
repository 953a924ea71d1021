Flow checks seen to fail
========================

Each check of the flow was run once on a bad input, made from run 04's
databases in a folder of its own, and stopped the stage with exit status 1.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Stage
     - What the flow printed
   * - ``get_ports {credit0 credit1 credit2}`` in a copy of the functional SDC
     - floorplan
     - ``constraints: ... gives 1 warnings``, on the port credit2 that was not found
   * - The lanes' output delays left out of a copy of the SDC
     - floorplan
     - ``constraints: check_setup is not clean: There are 36 output ports missing set_output_delay. There are 36 unconstrained endpoints.``
   * - Macro 0 moved by 1 nm in the power grid's database
     - place
     - ``macros: 1 faults: u_linestore.u_sram\[0\].u_wrapper.u_macro is off the manufacturing grid at 21.501``
   * - Macro supply pins named ``vccd2 vssd2`` in a copy of the settings
     - power grid
     - ``supplies: 16 of 131188 supply pins unconnected, such as: u_linestore.u_sram\[0\].u_wrapper.u_macro/vccd1 is not on a POWER net``

The floorplan check failed on real inputs in runs 02, 05 and 06 (H1 over 50%,
the RICE_BLOCK = 10 netlist on the old floorplan, and a 1.360:1 outline). The
equivalence check gave no answer, and failed, twice on run 03's netlist, after
6 and 25 minutes, while its job required the netlist to match every value of
the RTL's unknowns (the defaults of its unique case statements). With the
unknowns allowed to take any value, as the tools' notes say for such findings,
it proved the same netlist in 12 s.

Not checked: a run of the flow in which a macro's orientation alone is wrong
(the macro placer refuses a turned macro before the flow's own check sees
it), and the early sign-off checks on a bad input.
