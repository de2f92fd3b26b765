Converter's program check inside the lane
=========================================

The decimal converter has its own program check: a reserved kind, a length beyond the kind's
limit, a scale above 9 or a nonzero scale on a binary kind sets bit 3 of its fault, which the lane
reports as ERRORS.PROGRAM. Inside the lane, the walker checks the same descriptor first. A field
whose descriptor the walker faults reaches the converter as a null, and the converter flags only
fields that are not null. Since commit ``48ac46c``, which made a ZONED or PACKED scale above 9 a
fault of the walker, no input at the lane's ports reaches the converter's check.

What was run
------------

``tb/unit/crs_program_check_tb.sv`` sets the walker's descriptor input and the converter's kind,
length and scale to each of the 2,048 combinations of kind, length and scale, as the lane passes
them from the descriptor to the converter. It fails when a descriptor that the walker passes as a
field faults the converter. Built on the RTL of commit ``59ddaed``, it passed. With the walker of
commit ``56d373f``, before ``48ac46c``, it failed as intended, since ZONED and PACKED fields with a
scale of 10 to 15 then reached the converter's check.

==============================  ===============  ===============
Descriptors                     ``59ddaed``      ``56d373f``
==============================  ===============  ===============
Faulted by the walker           1,508            1,352
Passed to the converter         284              440
Faulted there                   0                156
==============================  ===============  ===============

A copy of the strip testbench counted, in all seven lanes, the converter's program faults on a
valid output and the walker's ERRORS.PROGRAM pulses over the 14 inputs of
``scripts/run_bench.sh``. The converter flagged none. The walker flagged 1,215 fields in
``errors`` and 120 in ``errors@scale_fault``.

Building the lane without it
----------------------------

A parameter of the converter, cleared by the lane and left set for the converter's unit
testbench, removes the check from the lane's build. Synthesis of the lane with the project's
synthesis script and the previous layout's technology set-up gave these figures:

========================================  ==========  ==========  ==========
Build                                     Cells       Registers   Area (um²)
========================================  ==========  ==========  ==========
Lane, as it is                            26,338      6,960       11,170.7
Lane, check removed                       26,430      6,960       11,174.0
Converter alone at 1,000 ps, with check   3,271       494         437.8
Converter alone at 1,000 ps, removed      3,269       494         436.3
========================================  ==========  ==========  ==========

The check costs about two cells. Its three flag flops and the fault bit stay, because synthesis
keeps every register, and the lane's count moves by more than the check between two syntheses of
nearly the same source. The gain would be in verification alone. Sign-off's mutants on the
lane's path from the converter's fault bit to ERRORS.PROGRAM can be caught by no input, as the
survivor ``crs_lane.sv:312`` of ``build/signoff/final_top`` shows, and with the check cleared
they become constant. With the parameter in place, the strip testbench passed its 14 inputs, and
the lane and converter unit testbenches passed. Sign-off was not run on it.
