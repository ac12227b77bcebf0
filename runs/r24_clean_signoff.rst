Run r24: ``make signoff`` from a clean clone with the new grid
==============================================================

Run r24 is ``make signoff THREADS=12`` on a clean clone of commit 54e87e4, which draws M9 in
8 um sets and gives VSS every other bump (run r22). The slice passed. The top did not reach
sign-off: its ECO stage stopped.

The run
-------

The first call stopped at the slice's sign-off, whose lock check failed: the locked limits of
both levels had gained the outline goals (the die area at RTL freeze), and the project's copies
were older::

    FAIL  lock         1 of 2 items passed, 0 s
            fail files: 2 of 2 locked files are missing or changed: signoff/rfc_slice.limits.toml, signoff/rfc_top.limits.toml

Commit f61de1b copies the locked files. The clone was moved on to it, and ``make signoff``
started again on the stages already built, since the limits are no input of the flow::

    step signoff-slice passed in 1258 s
    step signoff-top FAILED in 1645 s
    step checks FAILED in 346 s
    step check-faults FAILED in 0 s
    step gatesim FAILED in 537 s
    step gatesim-faults FAILED in 509 s

The slice ended ``SIGNOFF PASS rfc_slice: 29 passed``, with the outline goal met (12,769 um2
against 12,770). Its layout is that of run r13.

Where the top went
------------------

The top's synthesized netlist, and the COMPONENTS and NETS of its placed DEF, are equal to those
of run r14. Only the power grid differs, in its M9 straps and pins. The clock tree stage then
built a different tree, and the layout parted from run r14's from there on:

.. list-table::
   :header-rows: 1

   * - Figure (flow's logs)
     - Run r14 and r21
     - Run r24
   * - gcell edges over the adjusted capacity
     - 15,069
     - 14,898
   * - setup at SS, hold at FF, on global routes
     - -156.5 ps, +5.0 ps
     - -309.7 ps, -22.1 ps
   * - router violations
     - 0
     - 0
   * - setup at SS at the start of the ECO stage
     - -46.8 ps
     - -142.1 ps
   * - pins over 150 ps at SS after the routed repair
     - 49
     - 946
   * - ECO stage
     - +2.0 ps at SS, +5.3 ps hold at FF
     - stopped

The last-slew script swapped 523 drivers at once with every other cell locked, and the
legalizer found no room for one of them, an upsized flop of the write merge
(``tools/logs/top_eco_r24.txt``)::

    eco: slews pass 1: 946 pins over 150 ps at the slow corner, 523 drivers to swap, 4 nets to split, 3 pins left

Each later step asked for the top again and stopped at the same place.

What it shows
-------------

The tree builder's result depends on the M9 straps, although no clock wire may use M9. Which of
its inputs carries the dependence was not found. The top's closure rests on run r14's tree and route, so
M9 goes back to run r21's 10 um sets. The checkerboard of bumps changes only the power
sources, which no later stage of the flow reads, so with it the flow should build run r21's
layout again. Run r26 judges that layout with the checkerboard's sources. No clean build has
run since.

Not done
--------

No layout of this run reached the top's sign-off, own checks or gate-level runs. The last-slew
script has no way out when the legalizer cannot place a swapped cell, and that stands as a
weakness of the ECO stage.
