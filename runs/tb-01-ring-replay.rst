Ring reset replay test in the strip testbench
=============================================

Sign-off's mutant check of the top left survivor 19 in release 1.3 (run
``release-07-signoff``), ``u_ring_master.u_ring_reset_core.settled`` stuck at 1 in
``crs_reset_sync.sv:22``. With it, the core side of the ring crossing never sees a ring reset.
After an odd number of transfers since the last reset, the core then takes the cleared request
toggle for a new request and runs the request that the stop held once more. The interface says
that a ring reset alone clears the core side of the crossing and leaves the data flow alone, so
no command may run twice. The testbench's own ring resets could not show the fault, because a
second run of a read, or of a write of the same value, changes no register.

The test
--------

The ``errors`` run now holds the test. It uses the first two files in a row of its case that
share their set-up and a strip error, files 1 and 2 of ``tests/cases/errors``, both of which set
``ERRORS.RDW``. After file 1 and its register checks, the bench makes the count of transfers since
the last reset even with a read of ``LANES`` where needed, and then clears ``ERRORS`` once more as
the last transfer. File 2 runs with no transfer, since it needs no set-up, and sets ``RDW`` again.
The bench then pulses ``ring_rst_n`` alone for 40 ns, the specification's minimum, and reads
``ERRORS``, which must still hold ``RDW``. File 2's usual register checks follow.

The bench fails if any transfer completes or waits between the clear and the reset, or if the
count before the reset is even, and it names the count. In the ``errors`` run on its own case it
also fails when the case holds no such pair of files. On the other cases that the ``errors`` run
takes (``cut_batch`` and ``scale_fault``) there is no such pair, and the bench prints that the
test was not run.

Results
-------

The bench was built in Verilator from the unchanged RTL of commit ``33b6fd1`` before and after the
change (``scripts/run_bench.sh``, builds ``bench_before`` and ``bench``). All 14 runs passed in
both builds. The test adds 2 ring transfers and
420 core cycles to the ``errors`` run. Run times varied with the load of a shared machine, 26.6
and 36.1 s for the sum of the runs in two passes of the changed bench against 27.5 s before.

======================  ==================  ==============
``errors`` run          ``bench_before``    ``bench``
======================  ==================  ==============
Ring transfers          884                 886
Core cycles             77,877              78,297
Run time                3.5 s               3.2 s, 4.5 s
Words checked           4,006               4,006
======================  ==================  ==============

The changed run prints the count::

  ring reset alone after 147 transfers, the last a clear of strip ERRORS 2; file 2 set strip ERRORS 2

A copy of the RTL with the mutant in that instance alone (a copy of ``crs_reset_sync`` with
``settled`` held at 1, used only for ``u_ring_reset_core`` in a copy of ``crs_ring_master``) was
built with the changed bench. Its ``errors`` run failed, and its ``reset_ring`` run passed::

  BENCH FAIL errors: ring reset alone after 147 transfers, the last a clear of strip ERRORS 2: strip ERRORS: unit 0 register 00000103 reads 00000000, expected 00000002 (mask 00000007)

Each guard was seen to fail once. A bench copy that left the count odd before the clear, one
that read ``LANES`` after the clear, and the changed bench on a copy of the ``errors`` case with
the strip errors of every second file removed gave these first lines::

  BENCH FAIL errors: ring replay: the ring reset follows 148 transfers since the last reset, an even count
  BENCH FAIL errors: ring replay: 1 transfers completed and 0 queued after the ERRORS clear
  BENCH FAIL errors: ring replay: no two files in a row share their set-up and a strip error

The mutant copy, the bench copies and the case copy are not kept in the repository.

Sign-off's mutant check
-----------------------

``signoff run CONFIG --only design,bench,mutants -j 4`` ran at both levels on the changed bench.
The top ran twice, on the configuration of commit ``33b6fd1`` (run ``signoff_top``) and on that of
commit ``940017f``, which moved its settings into ``signoff/settings/`` (run ``signoff_top_2``).
The two drew the same mutants with the same verdicts. Release 1.3's draw of the top had left
survivors 19 and 108. Survivor 19 is now caught by the ``errors`` run, and survivor 108 alone
remains, which no input at the ports can reach (``runs/rtl-02-walker-mutant.rst``). No new
survivor appeared.

=================  =========  ============  ======================  ==============
Run                Level      All modules   Control logic           Survivors
=================  =========  ============  ======================  ==============
``signoff_top``    crs_top    30 of 30      19 of 20, 1 set aside   108
``signoff_top_2``  crs_top    30 of 30      19 of 20, 1 set aside   108
``signoff_lane``   crs_lane   30 of 30      20 of 20                none
=================  =========  ============  ======================  ==============

The mutant check's lines in ``signoff_top`` and ``signoff_lane``::

  PASS  mutants      2 of 2 items passed, 1002 s
        note: control: set aside by rule, without proof, and redrawn: 105. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
        note: survivor 108 (control): rtl/lane/crs_field_walker.sv:539: the value after 'if (!core_srst_n) begin' stuck at 1, in the logic of g_lane[0].u_lane.u_field_walker.field_read

  PASS  mutants      2 of 2 items passed, 280 s

Each run passed design, bench and mutants and ended as a partial sign-off, with the other
checks not run. In the top's draw mutant 15 was proved equivalent and replaced. The bench check
noted that the bench's runs took 44 s (``signoff_top``) and 46 s (``signoff_lane``) in all, above
the 40 s that sign-off asks for, while ``signoff_top_2`` made no such note. These sums follow the
machine's load, and no sign-off run of the unchanged bench was made beside them to compare.

Coverage
--------

``signoff run CONFIG --only coverage -j 4`` passed at both levels (runs ``coverage_top`` and
``coverage_lane``). Each left its list of uncovered points empty, apart from the points that
the configurations' exclusions leave out, 6 at the top and 2 in the lane.

======================  ======================  ======================
Coverage                ``coverage_top``        ``coverage_lane``
======================  ======================  ======================
Lines                   100% (1,726 of 1,726)   100% (907 of 907)
Branches                100% (664 of 664)       100% (360 of 360)
======================  ======================  ======================

Not run
-------

Sign-off's other checks, the gate-level runs of the bench among them, were not run with the
changed bench.
