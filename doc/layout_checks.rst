Barberry-TL layout checks
=========================

Barberry-TL is laid out as two levels: the top ``barberry_tl`` and the
hardened always-on band ``tl_aon``, which the top places as ``u_aon``.
Sign-off times the top with the band's Liberty model, so the paths inside the
band and those that cross its edge are timed only through that model, and its
clock figures count the top's own registers alone. Three checks of the
project's own cover what that leaves out. Each reads the layout netlists of
both levels and writes its results to ``build/extra/``.

.. list-table::
   :header-rows: 1
   :widths: 22 46 32

   * - Target
     - Judges
     - Fails on
   * - ``make flat-timing``
     - setup and hold of the top with the band's netlist in place, in every
       mode at SS and FF
     - negative slack
   * - ``make port-skew``
     - clock arrival at the registers on port paths, across both levels, at
       SS and FF
     - a register off its clock's mean by more than the bound
   * - ``make equiv``
     - each level's last netlist against its RTL
     - any outcome but a proof
   * - ``make check-extra-bad``
     - the three checks on their bad cases
     - a bad case that is not refused

A check that cannot run fails: a missing netlist or SPEF, a driver without
parasitics, a session that stops, or a result line that cannot be read.

Netlists and parasitics
-----------------------

By default the checks read the routed netlists ``build/LEVEL/6_final.v`` and
the SPEF that the layout flow writes beside them
(``build/LEVEL/6_final.spef``). At an earlier stage the netlist and the
parasitics are written from the stage's database (``build/LEVEL/STAGE.odb``),
with the wires estimated from the placement. Estimated wires serve for
development only. Sign-off figures come from the extracted SPEF, and a
``6_final`` check without it fails.

The stage is a make variable of each check:

.. list-table::
   :header-rows: 1
   :widths: 24 20 56

   * - Variable
     - Default
     - Use
   * - ``FLAT_STAGE``
     - ``6_final``
     - stage of both levels for flat timing
   * - ``SKEW_STAGE``
     - ``6_final``
     - stage of both levels for port skew; ``5_cts`` for the tree before
       routing
   * - ``EQUIV_STAGE``
     - ``6_final``
     - stage of both levels for equivalence
   * - ``EQUIV_NETLIST_tl_aon``, ``EQUIV_NETLIST_barberry_tl``
     - the stage's netlist
     - any other netlist of that level

Clocks are propagated once the stage has a clock tree (``5_cts`` and later)
and ideal before it.

Flat timing
-----------

The top's netlist is linked with the band's netlist under ``u_aon``. The
top's SPEF is read for the top and the band's SPEF with ``-path u_aon``.
Each mode's constraints (``constraints/barberry_tl_func.sdc``,
``_pdown.sdc`` and ``_shift.sdc``) are timed in a session of their own for
each corner, SS and FF, with that corner's libraries alone. Both SPEFs are
read again after the constraints, since a port load set after the
parasitics is not timed until they are read again.

The results are in ``build/extra/flat_timing/``. ``summary.txt`` gives the
worst slack, the total negative slack and the count of failing endpoints of
setup and hold for each mode and corner, and ``MODE_CORNER_paths.txt`` the
three worst paths of each path group. There are four items, one for each
check and corner, and each covers the three modes:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Fails when
   * - ``flat_setup_ss``
     - setup slack at SS is negative in any mode
   * - ``flat_hold_ss``
     - hold slack at SS is negative in any mode
   * - ``flat_setup_ff``
     - setup slack at FF is negative in any mode
   * - ``flat_hold_ff``
     - hold slack at FF is negative in any mode

A failed item is reported as open, and does not fail the check, while
``signoff/pending`` lists it. Such a row has the item as its key, without a
colon, and the reason after it on the same line. The key may hold ``*``. A row of this check under which
nothing fails is an error and must be removed.

Port skew
---------

The registers on port paths of a clock are those at the end of a timed path
from an input with an input delay on that clock, and those in the fan-in of
an output with an output delay on it. Paths under a path-delay exception,
such as the resets and the power handshake, carry no port budget and are left
out. A register's clock arrival is taken midway between its early and late
arrival, as the port budgets count it, and is compared with the mean of every
register of the clock in both levels. Macros and clock gates are not sinks of
the tree and are left out of both.

The check runs in ``func``, whose port budgets bind, at SS and FF, one
corner a session. A register fails when its arrival is off the mean by more
than 5% of the period or 30 ps, whichever is wider:

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Clock
     - Period
     - Bound
   * - ``clk_tl``
     - 740.7 ps
     - 37.0 ps
   * - ``clk_cfg``
     - 4.0 ns
     - 200 ps

The specification gives no budget for the insertion delay, so the mean
arrival is reported and not judged. ``build/extra/port_skew/summary.txt``
gives, for each clock and corner, the number of registers and of port
registers, the mean, the earliest and latest port register, the worst offset
and the spread, and ``CORNER_registers.txt`` lists every port register. The
items are ``port_skew_ss`` and ``port_skew_ff``, and ``signoff/pending``
lists an open one as for flat timing.

Equivalence
-----------

The band's netlist is proved against the RTL of ``tl_aon``, and the top's
against that of ``barberry_tl`` with ``tl_aon`` as a black box. The 24
register files and the band are compared at their pins. Synthesis is run
again to guide the proof, which changes nothing in the netlist that is
proved. Registers need not pair one to one, and an x in the RTL, such as a
read past the 23 entries of a path table, may take any value. The proof
holds under these conditions:

- ``scan_en`` is held at 0, and ``test_mode`` is free.
- The band's ``scan_out_cfg`` comes from its scan chains and is left out of
  both designs.
- At the top, the ends of the ports' scan chains reach only the scan clamps,
  which drive ``scan_out_tl``, while the RTL ties them to 0. ``scan_out_tl``
  is left out of both designs, and the copy of the netlist has its taps, fill
  and decaps removed.
- The top has two clocks, so glitches on clocks and resets and the clock
  crossings are not judged by the proof. The crossings are judged by
  sign-off's own check.

Each level runs in ``build/extra/equiv/LEVEL``, whose ``verdict.txt`` gives
the outcome, and ``build/extra/equiv/summary.txt`` gives both. The time
budget is 30 minutes a level.

Bad cases
---------

Each check must refuse a small case in ``tests/cases/``.

.. list-table::
   :header-rows: 1
   :widths: 26 26 48

   * - Target
     - Case
     - Must report
   * - ``check-flat-timing-bad``
     - ``flat_bad``, at a 100 ps period
     - ``flat_setup_ss`` failed, for the path from the top's input register
       into the band
   * - ``check-port-skew-bad``
     - ``flat_bad``, at a 500 ps period
     - ``port_skew_ss`` failed, with the input register ``r_in`` six clock
       buffers late as the worst
   * - ``check-equiv-bad``
     - ``equiv_bad``
     - a proof of the counter as synthesized, and a difference once the
       first ``XOR2x2`` gate is made an ``XNOR2x2``

``flat_bad`` is a top with an input register, an output register and a lane
of six clock buffers ahead of the input register, and a band with one
register behind two buffers, with hand-written SPEFs for both.
