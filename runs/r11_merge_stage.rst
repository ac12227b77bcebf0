Run r11: write-merge stage, bench start and a failed electrical layout
=====================================================================

This run answers the top's setup miss of run r10 in the RTL and the bench's start-up fault that
failed ``gatesim`` at both levels, and tries a layout for the top's electrical misses. The RTL
and bench changes passed their checks. The layout change made the top unroutable and was taken
back.

RTL change
----------

Run r10's setup report at SS gave two paths that the RTL had to answer:

* ``u_merge.w_select[7]`` to ``u_merge.g_w_quarter[1].data[17]``, -208.9 ps, through the header
  lane adder and decoder behind the gather of the slices' tile registers.
* ``u_merge.g_line[4].u_line.tile_set[1]`` to ``u_merge.axi_awaddr[27]``, -194.9 ps, through the
  gather and both address adders in one cycle.

Commit ``cdccc95`` decodes the header lane once, when a slice's tile register loads, and gathers
the one-hot lane like the data. The AW channel gathers the head entry's fields into a stage
register and forms the address from it one cycle later. Each quarter of the W register has its
own copy of the head entry. Two new assertions compare the decoded lane with the header address
and the copies with the head entry. Synthesis gives 47,210 cells (the size bar is 48,000).

Checks of the change (``make ci-function-slice``, ``make ci-function-top``):

.. list-table::
   :header-rows: 1

   * - Level
     - lock, design, bench, coverage, mutants
     - Survivors
   * - ``rfc_slice``
     - pass (bench 13 of 13, 846 s; mutants 1,125 s)
     - 96 and 109, the two of run r05
   * - ``rfc_top``
     - pass (bench 14 of 14, 856 s; mutants 1,467 s)
     - 23 and 103, the two of run r05

Bench start
-----------

The clocks started before ``period_ns`` was read, so clk rose at time zero in the same step as
the reset fell, before the reset reached the flops that the assertions read. From all ones an
assertion of ``rfc_top_line`` fired there, and from random starts a slice assertion fired before
the slice reset, two registers behind the core synchroniser, had acted. Commit ``bd742de`` starts
the clocks after the plusargs are read, drops both resets a quarter period after time zero and
switches assertions on when the first core reset is released.

The ten runs were repeated in Verilator builds made like sign-off's gate-level build, outside make:
at RTL from all ones and from seeds 1 to 3 (40 of 40 pass, against 10 of 40 before), with the
slice's final netlist (40 of 40), and with the top's final netlist of run r09 for four runs
(``axi``, ``power``, ``status``, ``duplicates``; 16 of 16). Sign-off's ``gatesim`` item has not
been run again, and the synthesised netlists were not run.

Electrical layout attempt
-------------------------

Commit ``12b892c`` put each clamp straight above the slice pin it takes, moved the clock gates to
their registers before the scan_en tree was cut, gave every top port a held buffer beside its pin
and bounded the clock tree's skew at 25 ps. On the placed top:

.. list-table::
   :header-rows: 1

   * - Figure (SS)
     - Run r09
     - This run
   * - slew and load violators, placed
     - 695
     - 4
   * - ports without a buffer beside the pin
     - 250
     - 0
   * - slice pin to clamp
     - up to 100 um
     - 1.5 um at most
   * - setup after the clock tree
     - -200.1 ps
     - -33.7 ps
   * - skew at the top's 16,745 registers
     - 45.6 ps
     - 29.4 ps, port registers within 13.8 ps of the mean

Global routing then left 13% of the die above what detailed routing can fill, up to 138% near
(490, 194) um, and detailed routing ended with 899,735 violations. ``rfc_top_congestion_r11.png``
shows the gcell edges over capacity: a row along the northern slices' pins, where the clamps now
stand in one row, and the mouths of the three vertical channels into the strip, worst in the
east. Commit ``69ef391`` took back the clamp placement and port buffers and kept the skew bound.
The scripts stay in commit ``12b892c``. The clamps need spreading over the band's rows, and the
channel mouths need room, before they are tried again.

What was not run
----------------

No sign-off item beyond lock, design, bench, coverage and mutants has run on the new RTL. The top
of run r10 still stands as the top's last signed-off layout.
