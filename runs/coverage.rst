Coverage of the RTL by the testbench
====================================

The sign-off coverage check builds the RTL with line and branch coverage and
runs every testbench run on it. Both arms of each ``if`` and ``?:`` count as
branches, as does each case item, and the instances of a module count as one,
so the four ports are counted once. The bars are 90% of lines and 90% of
branches. The check was run with ``signoff run signoff/barberry_tl.toml --only
coverage`` on the top level and with ``signoff/tl_aon.toml`` on the band,
whose figures count only the band's own modules.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 24 26 26 24

   * - Level and commit
     - Lines
     - Branches
     - Exclusions
   * - ``barberry_tl``, 019888a
     - 99.71% (1,390 of 1,394)
     - 99.19% (610 of 615)
     - none
   * - ``barberry_tl``, 29370b6 and e32066b
     - 99.71% (1,389 of 1,393)
     - 99.52% (619 of 622)
     - none
   * - ``tl_aon``, 29370b6 and e32066b
     - 98.33% (236 of 240)
     - 98.43% (125 of 127)
     - none

The eleven runs at 019888a already met both bars. The test-mode branch of the
reset synchronizer's output was then unreached, because no run raised
``test_mode``. The ``paths`` run now raises it with ``scan_en`` at 0 and checks
that a reset pulse between clock edges resets nothing. The register host of
that run holds its request for a cycle past the acknowledge during its final
table reads, which reaches the branch of the register port's done state that
waits for the request to fall. Commit b4849f7 changed the RTL in between, so
the two top-level rows count slightly different totals.

Unreached code
--------------

No ``[[coverage.exclude]]`` entry is used. Every line and branch left
unreached can be reached from the pins, and the bars are met without them.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Place
     - Condition that no run meets
   * - ``tl_copy_engine.sv:169``, ``tl_status_read.sv:78``
     - Isolation rises in the one ``clk_cfg`` cycle in which the copy engine
       or the status read sets up its request, so the request is abandoned
       before it is raised. The ``power`` run isolates the ports three times,
       in other cycles.
   * - ``tx_sched.sv:385``
     - ``tx_drop_clear`` saturates at 65,535, which takes as many queued
       packets dropped by clears, far more than a run can afford.
