Mutant survivors
================

The command's mutant check passes its bars, and three mutants survive it.
This record gives, for each, why no port or register that the testbench may
observe can show it. The testbench may not reach inside the design.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - What it alters
   * - 7
     - ``rtl/core_regs.sv:505``, history clock gate enable held high
     - clock edges of the idle history unit
   * - 94
     - ``rtl/loop_engine.sv:376``, ``fs_read_req`` stuck at 1 in
       ``(fs_done_q || fs_served_q) && fs_read_req``
     - ``busy`` stays high one ``clk_core`` cycle longer after a filter-state
       read that comes while the loop engine is idle
   * - 108
     - ``rtl/phase_history.sv:167``, ``host_use[8]`` inverted
     - host read select of the ninth history memory, which holds no channel
       at eight channels and whose contents are undefined

Mutant 94
---------

``busy`` drives only the enable of the loop engine's clock gate in
``core_regs``. Dump selection (``!active_q && !store_q`` with a dump
pending), retiring and write-back do not depend on it, and the gate is open
whenever a dump or a read request is pending. The extra cycle therefore
falls only while the engine is idle. In that cycle ``step_q`` stays at
0xff, the control flags are 0 and ``dump_ack_q`` is already 0. The
filter-state memory is not enabled, so its output and ``sram_q`` hold. Only
the free-running datapath stages load (the two gather stages, the
normalizer, multiplier, ratio and function-unit pipelines, and the error and
filter registers), and each is loaded again from the next dump's own data
before any register that loads on a step takes it. No dump timing,
write-back, read data or ``DUMP_CYCLES`` value moves. The mutant adds one
gated clock edge for each idle filter-state read, which costs power only.
The command's proof of the mutant ran out of its CPU limit, so it stays a
survivor.

The mutant was applied by hand to a scratch copy of the RTL outside the
repository, and the eleven testbench runs were simulated on it and on the
RTL. Every run passes on both. A running digest of every port at each edge
of both clocks, and of the loop engine's outputs other than ``busy``, is the
same on both in every run. Only the count of loop clock edges differs:

.. list-table::
   :header-rows: 1

   * - Run
     - Loop clock edges, RTL
     - With mutant 94
   * - ``case_track``
     - 4,096
     - 4,160
   * - ``channels``
     - 1,236
     - 1,308
   * - ``resets``
     - 368
     - 376
   * - ``registers``
     - 400
     - 404
   * - the other seven runs
     - equal
     - equal

The command's mutant run with the testbench that times the bus
(``--only bench,mutants -j 4``, about ten minutes) passed both bars and
reported 6, 94 and 108 as survivors (RTL of release 1.3):

.. code-block:: text

   all: 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent, 1 set aside)
   control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

Not checked
-----------

The digest comparison was a scratch run and is not part of the repository.
Mutants 7 and 108 were not simulated again for this record. Their reasons
stand as written in the sign-off record.

The command's mutant check of the RTL of commit 1965e57 (``--only
lock,design,bench,coverage,mutants``) reported 7, 94 and 108 as survivors,
29 of 30 caught and 18 of 20 in control logic. Mutant 7 is the history clock
gate's enable held high, which was mutant 6 at line 488 before the bridge's
assertion added lines above it. Mutant 94 was not simulated again with the
digest above.
