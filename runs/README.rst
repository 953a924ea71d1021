Runs
====

``runs.csv`` holds one row for each run of the flow that decided something.
The timing columns are the slow corner (ss, 1.60 V, 100 C) in functional
mode, with scan flops, clock gates, 5% derates, the SRAM's 10% derate and the
setup uncertainty, on parasitics from the first global route and ideal
clocks. ``overflow`` counts the gcell edges short of tracks in that route,
with routes held to the tracks. ``area_um2`` is the standard-cell area after
placement and repair, without taps and macros. ``drc`` stays empty until a
run reaches detailed routing.

Each deciding run has a record beside this file. Figures that rest on the
SRAM's typical-only timing view are estimates.
