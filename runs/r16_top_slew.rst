Runs r16 to r18: the top's slew, clamp distances and routed repair
===================================================================

Run r14 left 246 pins of the top over the 160 ps slew limit at SS. These runs find where they
come from, take them out in the ECO stage on run r14's routed layout, and run the sign-off
command in full on the result (run r18). The slice is run r13's, unchanged.

Where the slew came from
------------------------

Every net behind a pin over the limit on run r14's final layout was read with its extracted SS
parasitics (236 nets). They fall into four groups:

* flops' QN pins (SDFHx1) driving 50 to 85 um of wire with 12 to 20 fF, mostly in the write
  merge's lines;
* buffers that repair put on global routes, BUFx2 to BUFx8 driving 90 to 200 um;
* slice outputs reaching a clamp up to 201 um along the band (``u_slice3/desc_width[36]``),
  nets that are held because a clamp must be the first cell after the switched domain;
* ``scan_en`` leaves of 24 pins whose clock gates the tree builder had moved (231 ps at a gate's
  SE pin), held since placement.

With the placement estimates the same pins read 0.18 to 0.97 of their extracted slew (median
0.42), so the flow's earlier repairs saw most of them well inside the limit. A share of 0.6 of
the limit on placement estimates would have flagged 1,962 pins.

Changes
-------

* ECO stage (``flow/rfc_top/eco.tcl``): each clamp over 40 um from its slice pin moves to the
  free sites of its band nearest that pin, and its nets are routed again (547 clamps, 1,146
  nets, no router violation). The ``scan_en`` tree below its root buffer is released for the
  repair and held again after it.
* The repair itself is the router's routed repair (``repair_routed`` in ``flow/lib/setup.tcl``,
  redefined in ``tools/hooks.tcl``): rounds of setup, hold, slew and load repair on extracted
  wires, each routed and extracted again and taken back where it loses. Without that hook the
  stage makes its own round as before.
* Clock check (``scripts/check_clocks.tcl``): a port register is one that a path timed in the
  mode joins to a port, and the spread is held to 3% of the clock's period in the mode.
* DRC: the markers on the slice's supply vias over its SRAM pins stand in a ``tool:`` row, and
  ``make check-sram-markers`` holds every marker of a failing rule to an SRAM pin.

Flow figures
------------

All figures come from the flow's logs on extracted parasitics, at SS unless named. Runs r16b
and r18 start from run r14's routed database.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r14
     - Run r16b
     - Run r18
   * - ECO stage's repair
     - own round
     - routed repair
     - clamp moves, ``scan_en`` tree released, routed repair
   * - setup before, after (SS)
     - -46.8 ps, -5.9 ps
     - -46.8 ps, +6.4 ps
     - -46.8 ps, +9.3 ps
   * - hold after (FF)
     - +6.7 ps
     - +5.5 ps
     - +5.5 ps
   * - pins over the slew limit after (flow's report)
     - 421
     - 48
     - 51
   * - router violations after
     - 0
     - not checked
     - 0
   * - cell area after
     - 116,803 um2
     - 117,122 um2
     - 117,162 um2

In run r18 the routed repair kept 45 rounds and took back 5; the last one was taken back for too
little gain, which ended the repair short of the slew limit (``tools/logs/top_eco_r18.txt``)::

    eco: 547 clamps moved to their pins, 1146 nets routed again, 0 router violations
    eco: 927 scan_en tree buffers released
    eco: 0 router violations
    eco: after slow setup 9.3 ps, tns 0.0 ps, hold 10.5 ps
    eco: after fast setup 152.0 ps, tns 0.0 ps, hold 5.5 ps

Before the full run, ``signoff run signoff/rfc_top.toml --only slack,electrical,clocks -j 6``
read on run r18 (slack and electrical took 13 minutes, and the call was stopped before its clock
check ended): slack passes in every mode and corner (63 of 63 items), and 35 pins
are over the slew limit at SS, 10 at TT and 1 at FF, worst ``load_slew22054/A`` at 0.2245 ns, a
buffer of the ``scan_en`` tree. The remaining pins are ``scan_en`` tree buffers, buffers that the
repair's undone rounds left, and ``scan_out`` clamps that moved to their pins away from the held
buffer behind each of them.


Sign-off
--------

The top of run r18 ran in full and was recorded (``signoff run signoff/rfc_top.toml -j 6
--record``, 100.6 minutes with DRC the last check to end, beside the CI run of commit 526dcf2)::

    SIGNOFF OPEN rfc_top (not signed off): 27 passed; open: drc, electrical; not applicable: frozen,
      antenna, rebuilt, faults, record
    figures: ... cell_area_um2=14766 wire_length_um=1.8679e+06 power_mw=194.3 period_ns=1
      setup_slack_ns=0.01344 hold_slack_ns=0.005078 ...
    fail rule/M4.W.3: 750 of 'M4 vertical width may not be an even integer multiple of its minimum
      width' at (289.76, 113.45) in rfc_top, ...
    fail slew/func_on/SS: 35 pins over; worst load_slew22054/A 0.2245 ns (at most 0.16)
    record: 15 figures were written to runs/signoff.csv, not compared

Worst slack of each mode and corner, from the run's slack items:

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
     - +13.4 ps
     - +106.4 ps
     - +154.6 ps
     - +12.7 ps
     - +9.3 ps
     - +5.1 ps
   * - ``shift``
     - +747.7 ps
     - +835.5 ps
     - +882.8 ps
     - +12.7 ps
     - +9.3 ps
     - +5.1 ps

The worst output path, ``axi_wdata[243]``, has +41.2 ps at SS. The DRC drew the same 295 windows
as in run r14 and found the same 750 M4.W.3 markers in 20 of them, on the slice's M4-to-M5 vias
over its SRAM pins. ``make check-sram-markers`` placed the 7,968 M4 pin shapes of the 32 SRAMs in
the top and found every marker on one; with one marker moved 0.2 um north it fails.

Project checks and gate-level runs on the final netlists and parasitics of this run:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, both levels (``read_spef -path``)
     - fail at SS in ``func_on`` and ``func_off``: setup -17.6 ps (TNS -46.9 ps) at six ``axi_wdata``
       outputs, each behind a chain of the repair's buffers; flat timing takes the port budgets from
       ``u_track.writes_left[83]``, the register nearest the mean clock arrival of both levels'
       registers. Hold +12.7 ps (SS) and +5.1 ps (FF); ``shift`` and FF pass.
   * - clocks
     - slice pass (spread 5.0 to 7.7 ps); top ``clk`` spread over 1,534 port registers in the functional
       modes 36.9 ps at SS, 31.4 ps at TT, 31.2 ps at FF against 30 ps, fail; ``shift`` and ``reg_clk``
       pass; worst clock slew 63.3 ps
   * - Vt mix
     - pass: SLVT top 13.3%, slice 1.9%, chip 5.1% (at most 35%)
   * - floorplans
     - pass, as in run r14
   * - IR
     - fail: own ``func_on`` analysis VDD 2.843%, 3.554% at 1.25 times; sign-off figures summed VDD
       0.99% and VDD_SW 1.01% at 1.25 times; ``func_off`` VDD 0.43%
   * - SRAM pin markers
     - pass: 750 of 750 M4.W.3 markers on SRAM pins
   * - gate-level runs
     - pass: scan shift through 6 slice and 56 top chains, clamp run in ``func_off`` (7,558 samples,
       none unknown), four-state reset run; the three planted faults each caught
   * - planted faults of the checks
     - each of the six checks fails on its bad input (``make check-faults``)

Tried and taken back
--------------------

* Run r16a ran the stage's own round first and the routed repair after it; it was stopped in
  the routed repair once run r16b had ended, to free the cores. Run r16b, the routed repair
  alone on run r14's route with the clamps and the ``scan_en`` tree still held, ended at
  +6.4 ps setup (SS) and +5.5 ps hold (FF) with 48 pins over the limit in the flow's own
  report: 13 on held ``scan_en`` tree nets, 9 on held clamp nets, one at a port, and 25 on
  nets that the repair's last rounds left for too little gain.
* Run r17 placed every clamp near its pin at placement, the clamps taking the band's five rows
  in turn over twice the pins' span (at most 16 um along from the pin). Global routing read
  17,857 gcell edges over capacity (15,069 in run r14) and -152.1 ps, and detailed routing
  still had 800 violations after 17 of its iterations (16 at the same point in run r14). The
  run was stopped and the clamp moves went into the ECO stage instead.
* A second routed repair on run r18's final layout, one that routes a round for any gain (run r19,
  during the full run), kept 14 rounds and ended the same way, on a round undone for too little
  gain: the flow's count of pins over the slew limit fell from 51 to 35, setup read +11.9 ps (SS)
  and hold +5.5 ps (FF). It was not signed off and the stage stands as in run r18. The slew left
  needs the ``scan_out`` clamps' held buffers moved with their clamps and the ``scan_en`` tree's
  leaves mended at the clock stage, where its gates move.

What was not run
----------------

``make signoff`` has not run end to end from a clean checkout. The layouts of runs r16 to r18 were
built with ``make`` at 12 threads from run r14's routed database, and the project's checks ran one
by one. The slice's stages were rebuilt once by ``make`` during these runs, since a shared script
had changed, and gave a final DEF equal byte for byte to run r13's, so the slice's sign-off of
run r13 stands.
