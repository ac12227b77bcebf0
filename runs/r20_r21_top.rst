Runs r20 and r21: a clean build, and the top's last slews
=========================================================

Run r20 is ``make signoff THREADS=12`` on a clean clone of commit f9b4d65. Run r21 takes run
r14's routed top through a new ECO stage that mends the slew misses of run r18, and runs the
sign-off command on it in full, with the top's IR analysis fed at its bumps. The slice is run
r13's in both.

Run r20: ``make signoff`` from a clean checkout
-----------------------------------------------

The clone built both levels from synthesis to GDS, ran the sign-off command on the slice and on
the top, and then the project's checks, their planted faults and the gate-level runs. It took
3 hours 50 minutes on this 15-core machine, at most 13.7 GB::

    step signoff-slice passed in 1585 s
    step signoff-top FAILED in 8390 s
    step checks FAILED in 3569 s
    step check-faults passed in 183 s
    step gatesim passed in 18 s
    step gatesim-faults passed in 28 s
    signoff: 4 passed, 2 failed

The slice's final DEF, netlist and timing views, and the top's synthesized netlist, placed DEF,
routed database and final DEF, are equal byte for byte to those of runs r13 and r18, built
stage by stage. The GDS files differ only in their time stamps. The slice ended SIGNOFF PASS
(28 checks), and the top SIGNOFF OPEN with the figures of run r18: 28 checks passed, with
electrical (35 pins over the slew limit at SS) and DRC (750 M4.W.3 markers) open, and the record
check passed on all 17 figures. The DRC item, a ``tool:`` row since run r18, was run again and
gave the same 750 markers. The step ``signoff-top`` fails because only SIGNOFF PASS passes it,
and ``checks`` fails on flat timing, the clock spread and IR, as in run r18.

Where run r18's slew came from
------------------------------

The 35 pins over the limit in run r18 were read on its final layout with extracted SS parasitics:

* six ``scan_out`` clamps, each of which the ECO stage had moved to its slice pin while the held
  buffer behind it stayed up to 95 um away (214 ps at ``scan_out_18_clamp21749/A``);
* clamps that drive a landing register up to 90 um away, which repair may not size since they
  are held;
* ``scan_en`` tree buffers (``load_slew22053``, a BUFx2 on 136 um of wire);
* buffers of the routed repair whose wires ran far round the crowded strip, up to seven times
  their pins' span, mostly on M6 and M7 (``net18426``: 21 um span, 141 um of wire, 206 ps at its
  BUFx2's output).

Changes
-------

* The ECO stage moves the held buffer behind a moved clamp into the clamp's band beside it (27
  buffers).
* After the routed repair, ``flow/rfc_top/last_slews.tcl`` swaps each driver of a pin over
  150 ps at SS for the smallest cell of its kind and threshold voltage with three times the drive
  (a BUFx2 becomes a BUFx6f, an AND2x2 clamp an AND2x6). Where the driver is already the
  strongest, it puts a BUFx6f halfway to the loads. The cells are legalized with every other cell
  locked, and their nets are routed again, in up to three passes.
* The sign-off configuration includes the top's bump points (``signoff/rfc_top.sources.toml``),
  so the IR check feeds each rail under its bumps instead of over all its M9 pins.
* The project's IR analysis read each rail's source list up to the end of the file, because a
  Tcl pattern takes its greediness from its first quantifier, and so fed VDD at the points of
  all three rails. It now reads each rail's own line.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - Figure (flow's logs, extracted)
     - Run r18
     - Run r21
   * - clamps moved, held buffers moved with them
     - 547, 0
     - 547, 27
   * - pins over 150 ps at SS after the routed repair
     - not counted
     - 49 (34 drivers swapped), then 4, then 0
   * - router violations after
     - 0
     - 0
   * - setup (SS), hold (FF) at the stage's end
     - +9.3 ps, +5.5 ps
     - +2.0 ps, +5.3 ps
   * - final view, setup and hold at SS
     - -12.2 ps, +10.5 ps
     - +2.0 ps, +13.1 ps

The first pass swapped 34 drivers and routed 70 nets again, the second 3 drivers and 6 nets, and
the third found no pin over 150 ps (``tools/logs/top_eco_r21.txt``).

Sign-off of run r21
-------------------

The top of run r21 ran in full and was recorded (``signoff run signoff/rfc_top.toml -j 12
--record``, 57 minutes, at most 13.9 GB)::

    SIGNOFF OPEN rfc_top (not signed off): 27 passed; open: ir, drc; not applicable: frozen,
      antenna, rebuilt, faults, record
    figures: ... cell_area_um2=14776 wire_length_um=1.865e+06 power_mw=194.31 period_ns=1
      setup_slack_ns=0.015329 hold_slack_ns=0.005137 ...
    fail drop/VSS: 2.8594 % (at most 2.1), 20 mV at u_merge.g_w_quarter[0].data[46]$_DFF_P_
    fail rule/M4.W.3: 750 of 'M4 vertical width may not be an even integer multiple of its minimum
      width' at (289.76, 113.45) in rfc_top, ...
    record: 15 figures were written to runs/signoff.csv, not compared

Electrical now passes in every mode and corner (28 of 28 items): no pin is over the slew limit,
where run r18 had 35 at SS. A first call of this run was stopped once its electrical check had
failed on the pending row of run r18, which no longer had a miss under it. The row was removed
and the run started again.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - ``func_on``, ``func_off``
     - +15.3 ps
     - +107.4 ps
     - +155.5 ps
     - +15.5 ps
     - +9.3 ps
     - +5.1 ps
   * - ``shift``
     - +747.7 ps
     - +835.5 ps
     - +882.8 ps
     - +15.5 ps
     - +9.3 ps
     - +5.1 ps

Fed at the bumps, the IR check reads VDD 1.79%, VDD_SW 1.55% and VSS 2.86% at the workload,
against the top's share of 2.1%. Over all M9 pins (runs r18 and r20) it read under 1% on every
rail. VSS misses because each VSS bump has one strap under its pad, where VDD and VDD_SW have
two. The DRC drew the same 295 windows and found the same 750 M4.W.3 markers, each on an SRAM pin
(``make check-sram-markers``).

Project checks and gate-level runs on the final netlists and parasitics of run r21:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, both levels
     - fail at SS in ``func_on`` and ``func_off``: setup -11.3 ps (TNS -41.8 ps) at eight
       ``axi_wdata`` outputs, worst ``axi_wdata[474]`` (run r18: -17.6 ps at six); hold +15.5 ps (SS)
       and +5.1 ps (FF); ``shift`` and FF pass
   * - clocks
     - slice pass (spread 5.0 to 7.7 ps); top ``clk`` spread over 1,534 port registers in the
       functional modes 37.9 ps at SS, 33.3 ps at TT and 32.8 ps at FF against 30 ps, fail (run r18:
       36.9, 31.4 and 31.2 ps); ``shift`` and ``reg_clk`` pass; worst clock slew 63.9 ps
   * - Vt mix
     - pass: SLVT top 13.3%, slice 1.9%, chip 5.1%
   * - floorplans, power sources
     - pass
   * - IR
     - fail: own ``func_on`` analysis VDD 5.21% at the workload, 6.52% at 1.25 times with the slice's
       share, VSS 6.90%; sign-off's figures of both levels summed VDD 2.25% and VDD_SW 2.11% at
       1.25 times. With each rail fed at its own points the own analysis reads about three times
       what sign-off reads on the same points and power. The cause is not found.
   * - SRAM pin markers
     - pass: 750 of 750
   * - gate-level runs
     - pass: scan shift through 6 slice and 56 top chains, clamp run in ``func_off`` (7,558 samples,
       none unknown), four-state reset run; the three planted faults each caught
   * - planted faults of the checks
     - each of the seven checks fails on its bad input (``make check-faults``), the power source check
       among them

What was not run
----------------

Run r21's layout was built stage by stage from run r14's routed database with the committed ECO
scripts at 12 threads, and its sign-off ran on its own. ``make signoff`` from a clean checkout
has run for commit f9b4d65 (run r20), not for the commits that change the ECO stage.
