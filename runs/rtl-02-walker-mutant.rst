Walker mutant on the reset value of field_read
==============================================

Sign-off's mutant check of the top (``build/signoff/final_top``, mutant 108 of its control draw)
left a survivor in lane 0's walker, the value that the reset branch gives ``field_read`` stuck
at 1. That run named it ``crs_field_walker.sv:533``, and since commit ``48ac46c`` the reset
branch stands at lines 540 and 541. With the mutant, the walker asks the record buffer for a
read in the cycle after each cycle of its reset. The question was whether any input at the
strip's ports makes that read visible.

Why the read stays inside the lane
----------------------------------

``field_read`` drives nothing but the record buffer's read enable. In the cycle of the extra read,
the capture flop behind the bus port has been cleared by the same reset edge, so no beat is
written and no memory word changes. Only the read register of the two memories of
``field_half`` takes a new value.

In that cycle ``field_valid`` has been cleared too, so no token goes with the data. The
extractor's window, the converter's valid pipeline and the walker's count flight stay empty, and
the column writer, the count table and the lane's error bits take converter outputs only with
their valid. The next token that uses the memories' output brings a read of its own, because a
field that is not null is issued with ``field_read`` set, and the extractor masks a null field to
zero. The word of the extra read is therefore replaced before any valid token looks at it.

What was run
------------

The strip testbench was built three times in Verilator with ``--x-initial unique``, from the RTL
of commit ``59ddaed``: unchanged, with the mutant in lane 0 alone (as sign-off draws it), and with
the mutant in all seven lanes. A copy of
the bench wrote every port of ``crs_top``, inputs and outputs, at each rising edge of
``core_clk`` and ``ring_clk`` from time 0, and each mutant's trace was compared line for line
with the unchanged build's. Each build ran the 14 inputs of ``scripts/run_bench.sh`` from five
start states: all zeros, all ones, and random values with seeds 1, 2 and 3. Among them,
``reset_core`` and ``reset_both`` reset the core while records flow, and ``sweep`` pulses a reset
at every core cycle of a ring transfer. The traced bench copy and the mutant sources were made for
this run and are not kept in the repository.

Results
-------

===========  ====  ======  ======  ============  ==================  ============
Start state  Runs  Passed  Equal   Extra reads,  Extra reads,        Extra reads,
                           traces  11 inputs     ``reset_core`` and  ``sweep``
                                                 ``reset_both``
===========  ====  ======  ======  ============  ==================  ============
All zeros    14    14      14      47            129                 5,867
All ones     14    14      14      45            127                 5,865
Seed 1       14    14      14      46            128                 5,866
Seed 2       14    14      14      47            129                 5,867
Seed 3       14    14      14      46            128                 5,866
===========  ====  ======  ======  ============  ==================  ============

Passed counts the runs that passed in each of the three builds, and equal traces the runs whose
port traces were equal to the unchanged build's for both mutant builds. An extra read is a cycle
in which lane 0's ``field_read`` is high while its ``field_valid`` is low, counted in each run of
the inputs named. The unchanged build had none, so the mutant was active in every run. The traces
covered 3,338,675 clock edges per build, and not one port value differed.

The mutant is invisible at the ports, as the RTL shows, so no test can catch it and none was
added. It remains a survivor of sign-off's draw. Sign-off's mutant check was not rerun, and
neither the four-state simulation nor the netlists were tried with the mutant.
