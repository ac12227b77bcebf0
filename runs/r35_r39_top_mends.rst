Runs r35 to r39: the top laid out again after four RTL mends
============================================================

Commit ea485de mends four faults of the top's RTL (register port, write merge's idle bits, tracking
table's error count, ARM priority). The slice is unchanged, and its layout rebuilt byte for byte
equal to release 1.0's (final DEF SHA-256 ``989c2b6a...``). The top's netlist differs from release
1.0's by 35 cells of 47,223, but the placement took a different arrangement of the strip, and
detailed routing no longer finished. All runs below use 12 threads on this 15-core machine.

Global routing and detailed routing
-----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 14 14 16

   * - Figure (flow's logs)
     - r36: RTL of release 1.0
     - r35: mended RTL
     - r37: routability
     - r38: density 0.5
     - r39: reference placement
   * - tightest gcell area, before and after the repair on global routes
     - 142%, 154%
     - 155%, 149%
     - 152%, 159%
     - 137%, 158%
     - 136%, 147%
   * - tracks over 115% of what detailed routing can fill, before and after the repair
     - 3,880, 6,325
     - 16,413, 17,316
     - 15,232, 18,586
     - 6,941, 17,239
     - 2,315, 5,860
   * - setup at SS and TNS on global routes, after the repair
     - -156.5 ps, -22,854 ps
     - -423.9 ps, -240,602 ps
     - -222.0 ps, -46,611 ps
     - -222.3 ps, -79,523 ps
     - -174.2 ps, -17,892 ps
   * - hold at FF on global routes
     - +5.0 ps
     - -49.8 ps
     - -0.6 ps
     - +2.2 ps
     - +2.9 ps
   * - detailed routing violations
     - 0 at the end (run r33)
     - 690 after iteration 17, stopped
     - 992 after iteration 9, stopped
     - 475 after iteration 23, stopped
     - 0 after iteration 14

* Run r36 is the flow of release 1.0 on a clean clone of commit 6a50c1c, the RTL before the mends,
  up to global routing. It gave run r14's figures to the last digit, so the flow and the tools
  had not changed, and the difference came from the netlist.
* Run r35 placed the bitmaps over the northern slices' pins west of the middle (``u_bitmap``
  registers from x = 85 to 350 um). Detailed routing stalled at about 700 violations, mostly M7
  shorts in the strip and the clamp band above ``u_slice1`` (x = 150 to 250 um).
* Run r37 made the timing-driven placement routability-driven, with the route stage's layer
  adjustment. The quick first placement was unchanged, and with the same flag on it too the
  global route was equal to the last digit, so that pass settles before the router's estimate is
  read. The arrangement stayed, and detailed routing stalled as in run r35.
* Run r38 added a target density of 0.5 instead of 0.6. The tightest spot before the repair came
  down to 137%, but the repair on global routes then took it back to 158% at ``u_slice3``'s input
  pins (x = 450 um), and detailed routing stalled at 400 to 570 violations there.
* Run r39 keeps the flow of release 1.0 and starts each of the 16,872 registers that the closed
  layout also has at its place in that layout (``flow/rfc_top/reference_placement.tsv``, written
  by ``scripts/reference_placement.py`` from release 1.0's placed DEF, SHA-256 ``f2e4df38...``),
  before the scan chains are ordered and the timing-driven pass places the other cells around
  them. Its global route is as good as release 1.0's.

The scripts of runs r37 and r38 ran on scratch clones and are not in the tree.

Run r39: ECO stage
------------------

The reference placement left the placement stage at +41.9 ps setup (+65.0 ps in release 1.0) and
the clock tree stage at +11.2 ps setup at SS and +5.6 ps hold at FF, with the top's registers at a
mean of 646.4 ps at SS (512.2 ps in release 1.0) and the port registers within 8.4 ps of the mean.
Detailed routing ended with no violation after 14 iterations. The ECO stage then stopped twice,
and each stop got a fallback in the stage's scripts:

* ``flow/rfc_top/eco.tcl``: repair buffers had filled the clamp band of ``u_slice6``, and the held
  buffers behind the ``scan_out`` clamps of chains 36 to 41 found no free site. They now stay
  where placement put them (``eco: 453 clamps moved to their pins with 36 held buffers behind
  them, 6 cells without a free site, 1002 nets routed again, 0 router violations``).
* ``flow/rfc_top/last_slews.tcl``: the larger flop ``g_landing[6].u_landing.pk_data[66]`` found no
  site in the same band, and the legalizer stopped the stage, as in run r24. A failed legalization
  now takes back the swaps of the cells in a band, then every swap, and places again. Each of the
  three passes took back the swaps in bands (154, 97 and 82).

ECO log (flow's extraction)::

    eco: before slow setup -26.5 ps, tns -116.3 ps, hold 11.0 ps
    eco: before fast setup 171.6 ps, tns 0.0 ps, hold -0.1 ps
    eco: slews pass 3: 210 pins over 150 ps at the slow corner, 88 drivers to swap, 3 nets to split, 0 pins left:
    eco: port_clocks pass 1: port registers 685.7 to 724.9 ps at the slow corner, spread 39.1 ps
    eco: early port registers: port registers 687.3 to 726.0 ps at the slow corner, spread 38.6 ps
    eco: after slow setup 9.6 ps, tns 0.0 ps, hold 20.0 ps
    eco: after fast setup 174.3 ps, tns 0.0 ps, hold 1.9 ps
    eco: after clock means at slow: top registers 662.8 ps, slice pins 453.3 ps (434.6 to 466.2),
      slice registers by the view 649.4 ps, difference 13.4 ps

The layout's SHA-256 (router's logs): ``place.def`` ``25c272c5...``, ``route.def``
``9c42b3eb...``, ``final.def`` ``4890a041...``. A clean clone of commit 704ac4d placed the top to
the same ``place.def`` in CI's placement step.

Run r39: sign-off and project checks
------------------------------------

The slice's sign-off ran first in the same build, on the slice's layout of release 1.0: SIGNOFF
PASS, 29 checks passed, +35.8 ps setup at SS and +11.1 ps hold at FF. The top's run (``signoff
run signoff/rfc_top.toml -j 12``, 60 minutes)::

    PASS  slack        63 of 63 items passed, 1618 s
    FAIL  electrical   19 of 28 items passed, 1610 s
            fail slew/func_on/SS: 84 pins over; worst load_slew26805/A 0.6271 ns (at most 0.16)
    PASS  ir           3 of 3 items passed, 2521 s
    PASS  mutants      2 of 2 items passed, 2844 s
    OPEN  drc          3 of 4 items passed, 3572 s
            fail rule/M4.W.3: 859 of 'M4 vertical width may not be an even integer multiple of its minimum width'
    FAIL  record       16 of 17 items passed, 0 s
            fail cell_area_um2: 14237, recorded as 14776 (within 296)
    SIGNOFF FAIL rfc_top (not signed off): 27 passed; failed: electrical, record; open: drc

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r33 (release 1.0)
     - Run r39
   * - sign-off setup at SS, ``func_on``
     - +11.3 ps
     - +11.1 ps, ``axi_awready`` to ``u_merge.u_aw_gate.u_icg/ENA``
   * - sign-off hold at FF, ``func_on``
     - +4.5 ps
     - +0.8 ps, ``g_context[0].u_bitmap.retiring_base[5]`` to a scan input of ``g_context[1].u_bitmap``
   * - slew at SS
     - no pin over, worst 143.7 ps
     - 84 pins over 160 ps, worst 627 ps
   * - IR drop VDD, VDD_SW, VSS (sign-off)
     - 1.55%, 1.23%, 1.83%
     - 1.55%, 1.23%, 1.94%
   * - power at the workload, TT
     - 194.4 mW
     - 195.6 mW
   * - top's clk spread over the port registers, SS, TT, FF (``make checks``)
     - 25.5, 26.5, 29.8 ps
     - 35.9, 32.6, 31.4 ps
   * - levels' mean clock arrivals apart at SS (``make checks``)
     - 2.5 ps
     - 12.3 ps
   * - flat timing, setup at SS and hold at FF (``make checks``)
     - +5.8 ps, +4.5 ps
     - +15.7 ps, +0.7 ps

The slew misses sit on drivers whose swaps the last slew pass took back in the full clamp bands
(333 in three passes), among them the clamp enables of ``u_slice2`` at about 400 ps. The clock
checks miss because the tree of this placement reaches the top's registers about 100 ps later
than release 1.0's (662.8 against about 560 ps at SS) and the ECO stage's balance could not close
the spread. The gate-level runs passed with their planted faults, and the Vt mix and both
floorplan checks passed. ``make check-faults`` started beside ``make checks`` and failed at the IR
agreement fault, which found no ``func_on`` analysis yet; ``make signoff`` now runs it after the
checks. Run again after them, all ten planted faults failed as they should (176 s).

Not done: the release runs and ``make handoff`` on this layout, and a second ECO stage for the
slew and the clock spread.
