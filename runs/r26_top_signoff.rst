Run r26: the top's sign-off with VSS on the bump checkerboard
=============================================================

Run r26 runs the sign-off command in full on the top of run r21 with the power sources of
commit d11727e, which gives VSS every other bump, and then the project's checks. The slice is
run r13's, which passed sign-off again in run r24 with the current lock.

The layout
----------

Commit d11727e changes only the bump plan in the power grid script. On a clone of it the flow
built a placed DEF equal byte for byte to run r14's, and a clock tree stage whose COMPONENTS and
NETS are equal to run r14's, with THREADS=12 as run r14. Route and ECO stages followed on the
same clone and ended as run r21's (15,069 gcell edges over the adjusted capacity, no router
violation, +2.0 ps setup at SS and +5.3 ps hold at FF in the flow's extraction), with a final
DEF equal byte for byte to run r21's. That build reused the clone's slice, and its top synthesis
and floorplan inputs from run r24.

Sign-off
--------

``signoff run signoff/rfc_top.toml -j 10 --record`` took 64.5 minutes, at most 13.3 GB::

    PASS  ir           3 of 3 items passed, 2123 s
    OPEN  drc          3 of 4 items passed, 3853 s
            fail rule/M4.W.3: 750 of 'M4 vertical width may not be an even integer multiple of its minimum width'
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF OPEN rfc_top (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record

Timing, electrical and clocks are as in run r21: +15.3 ps setup at SS, +5.1 ps hold at FF, no
pin over the slew limit. The outline goal of the current lock passes. The DRC ``tool:`` row was
run again with the command's version 1.6d and gave the same 750 markers in the same 295 windows.

.. list-table::
   :header-rows: 1

   * - Rail, sign-off at the workload
     - Run r21 (bumps in turn)
     - Run r26 (checkerboard)
   * - VDD, 6 bumps in run r26
     - 1.80%
     - 1.55%
   * - VDD_SW, 24 bumps
     - 1.55%
     - 1.23%
   * - VSS, 30 bumps
     - 2.86%
     - 1.83%

The worst VSS point moved from the north-east corner of the strip to the supply pins of
``u_slice4`` (12.8 mV).

Project checks
--------------

The checks read the sign-off run's netlist, parasitics and power table, and the power sources
that the clone's build of commit d11727e wrote.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - IR, own analysis and sums
     - pass: ``func_on`` VDD 1.46%, VDD_SW 1.17%, VSS 1.70%; ``func_off`` VDD 0.57%, VSS 0.81%; at
       1.25 times with the slice's share VDD 1.93% and VDD_SW 1.72% from sign-off's figures,
       1.82% and 1.64% from the own analysis (run r21: fail, VDD 6.52%)
   * - power sources
     - pass: the committed copy equals the built file (360 points)
   * - SRAM pin markers
     - pass: 750 of 750
   * - Vt mix, floorplans
     - pass: SLVT top 13.3%, slice 1.9%, chip 5.1%
   * - clocks
     - fail as in run r21: top ``clk`` 37.9 ps at SS, 33.3 ps at TT, 32.8 ps at FF
   * - flat timing
     - fail as in run r21: -11.3 ps at SS at eight ``axi_wdata`` outputs

In the flat netlist the mean late clock arrival at SS is 544.6 ps over the slices' 57,072
registers and 555.7 ps over the top's 16,745, so the levels are balanced. The outputs fail
because the port budgets' reference falls on a slice register (``u_slice1/u_table.write_slots[14]``,
472.8 ps on the capture side), where the sign-off command's falls on a top register.

Not checked
-----------

The gate-level runs and the planted faults of the checks were not run again: the netlists are
run r21's, on which they passed. ``make signoff`` has not run from a clean clone of commit
d11727e: the layout was built on the clone of run r24, moved on, from the stages that commit
d11727e changes.
