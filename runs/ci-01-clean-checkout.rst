CI from a clean checkout
========================

``.ci/run`` was run on a fresh clone of commit ``009518d`` with an empty home
folder and no standard input, as CI runs it. Every step passed, in about 22
minutes in all:

==========================  ========  =====================================================
Step                        Seconds   Result
==========================  ========  =====================================================
unit-benches                94        7 unit testbenches pass
lane-function               174       lock, design, bench and mutants: SIGNOFF PARTIAL
top-function                871       lock, design, bench and mutants: SIGNOFF PARTIAL
lane-placement              27        synthesis, floorplan and placement of crs_lane
lane-floorplan-check        1         placed DEF held to the floorplan and scan targets
floorplan-check-bad-input   1         the check fails on its bad DEF, as intended
flow-checks-bad-input       1         the flow's checks fail on a constraint that matches nothing
lane-equivalence            5         placed netlist proved equal to the RTL
lane-early                  65        sign-off's early checks on the placed lane: PARTIAL
top-synthesis               10        the top synthesized against the lane's timing views
top-early                   69        sign-off's early checks on the top netlist: PARTIAL
==========================  ========  =====================================================

The top's mutant check takes most of the time. Its figures were at the bars:

======================  ==========  ==========
Mutants                 crs_lane    crs_top
======================  ==========  ==========
All modules (26 of 30)  30 of 30    26 of 30
Control (14 of 20)      19 of 20    14 of 20
======================  ==========  ==========

The top's draw covers the lane's modules too. New inputs in the occurs, decimal
and errors runs (commit ``be2f548``) then took the top to 29 of 30 and 18 of 20.
Three survivors remain there: ``crs_lane.sv:312`` (``convert_valid`` stuck at 1
toward ERRORS.PROGRAM, reached only by a scale above 9, for which no input exists
yet), ``crs_field_walker.sv:433`` (``column_base`` on a header, no effect found at
the ports) and ``crs_field_walker.sv:533`` (the reset value of ``field_read``, a
record buffer read during reset). The lane's one survivor
(``crs_field_walker.sv:445``, ``occurs == 0`` stuck at 0) needs a group of occurs 0
that shares a column with a field before it. All four are open.

In this clone, sign-off's lock check of the configuration found no locked copies
to compare, because the clone stood alone without them. In CI the check compares
the configuration's locked limits with their locked copies.
