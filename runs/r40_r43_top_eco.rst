Runs r40 to r43: the top's ECO stage on the layout of the mended RTL
=====================================================================

Run r39 routed the top of the mended RTL without a violation, but its ECO stage left 84 pins over
the 160 ps slew limit at SS, the top's port registers spread over 35.9 ps at SS against 30 ps, and
the two levels' mean clock arrivals 12.3 ps apart against 10 ps (``runs/r35_r39_top_mends.rst``).
Runs r40 to r42 change only the ECO stage (``flow/rfc_top/eco.tcl``, ``clock_balance.tcl`` and
``last_slews.tcl``) and start from run r39's routed database (``route.def`` ``9c42b3eb...``).
All runs use 12 threads on this 15-core machine.

Causes
------

The paths, the slew violators and the cells of each band were read on run r39's final database.

* Slew. All 84 pins sit on drivers in the clamp and transit bands: the ``scan_out`` clamp buffers
  (BUFx4 on 140 to 210 um of wire, 627 ps at the far end), clamp AND2x2 cells on 90 to 130 um, an
  INVx1 on ``u_slice2``'s clamp enable (about 400 ps at seven B pins) and SDFHx1 flops of the
  transit bands. Hold repair had filled ``u_slice6``'s band to 100% (896 hold buffers), and the
  other bands stood at 57 to 76%. In each slews pass the legalizer could not place one larger
  flop in ``u_slice6``'s band (``DPL-0035 g_landing[6].u_landing.pk_data[66]``), and the fallback
  then took back the swaps in every band, 333 in three passes.
* Port-register spread. The latest port registers were the 15 leaves under
  ``clkbuf_15_1__f_clk`` at the strip's west end (718 to 726 ps at SS), whose parent drives 17
  BUFx12f leaves, and the earliest were 17 select registers of the write merge on three leaves at
  the east end (687 to 690 ps). The stage's passes gave late leaves larger buffers, which loaded
  their parents and slowed their siblings: the spread went 39.1, 40.8, 50.9 and 46.3 ps over the
  four passes before the early leaves moved to RVT.
* Level balance. The slice pins of ``u_slice6`` and ``u_slice7`` were 33 ps ahead of the latest
  one after the balance, since an LVT-to-RVT swap of their pin buffers gives about 9 ps.

Changes
-------

* A slice clock pin more than 20 ps ahead of the latest gets a BUFx12f RVT beside its pin buffer
  ahead of the repair, so that hold repair sees the later clock (about 20 ps at SS; ``u_slice2``,
  ``u_slice3``, ``u_slice6`` and ``u_slice7``). The balance after the repair then moves the pin
  buffers behind it from LVT to RVT.
* A late port-register leaf is made faster by threshold voltage first (RVT to LVT, LVT to SLVT),
  which keeps its footprint, its wires and its parent's load, and by drive only after that. The
  late bound counts from the second percentile of the arrivals, not from the earliest, which the
  early pass handles. An early leaf gets up to two slower steps (LVT to RVT, then an RVT BUFx12f
  to a BUFx8).
* The slews passes swap a band's driver only while the band stays under 90% of its area, split a
  net whose pins span over 100 um or whose driver cannot grow, place the split buffer outside any
  band, and take back only the swaps of the cells that the legalizer names. Two passes follow the
  clock and setup moves.
* The early port-register pass runs once more after the setup moves (run r43).

ECO logs
--------

Run r40 ran the first set of changes in a scratch folder. Run r41 is ``make signoff`` on commit
5909ba2, the same changes with one slews pass after the clock and setup moves. Run r42 is commit
32d9b4f, with two such passes, and run r43 is commit b656054, with the last early pass. The runs
are equal up to the steps that they add. Run r43's stage log (flow's extraction)::

    eco: slice clock delay: u_slice6 clk at 449.1 ps, 40.5 ps ahead of the latest, slice_clock_delay81029 added
    eco: slice clock delay: u_slice7 clk at 448.8 ps, 40.8 ps ahead of the latest, slice_clock_delay81030 added
    eco: slews pass 1: 615 pins over 150 ps at the slow corner, 320 drivers to swap, 26 nets to split, 0 pins left:
    eco: slews pass 3: 9 pins over 150 ps at the slow corner, 5 drivers to swap, 3 nets to split, 0 pins left:
    eco: port_clocks pass 1: port registers 684.2 to 723.5 ps at the slow corner, spread 39.4 ps, bulk from 687.5 ps
    eco: port_clocks_1: 43 threshold voltage swaps, no nets routed again
    eco: early port registers pass 1: port registers 688.3 to 718.1 ps at the slow corner, spread 29.8 ps
    eco: port_clocks_last_early_1: 4 threshold voltage swaps, no nets routed again
    eco: early port registers pass 1: port registers 695.0 to 718.1 ps at the slow corner, spread 23.1 ps
    eco: final_slews pass 2: 2 pins over 150 ps at the slow corner, 0 drivers to swap, 1 nets to split, 0 pins left:
    eco: after slow setup 10.3 ps, tns 0.0 ps, hold 18.4 ps
    eco: after fast setup 189.6 ps, tns 0.0 ps, hold 5.4 ps
    eco: after clock means at slow: top registers 660.7 ps, slice pins 459.0 ps (451.0 to 465.0),
      slice registers by the view 655.1 ps, difference 5.6 ps

The repair on extracted wires ran 46 rounds and kept 27 of them in runs r40 to r43. In run r39 it ended
in its third round, which a legalization failure stopped, with 8,102 pins at or
over its own limits; in runs r40 to r43 it ended with about 5,400. Why run r39's third round failed
legalization and the later runs' rounds did not was not found; the four clock buffers added ahead of the repair are the
only change before it.

The latest port registers stay on the AW channel's gated leaf (``u_merge.axi_awcache[2]``), which
has 19 ps of setup into its registers, under the 25 ps that a faster leaf must keep. In run r42
four early leaves under the write merge's data gates had too little hold room in both early
passes, and the project's clock check then measured the spread at 29.7 ps at SS, 30.75 ps at TT
and 29.5 ps at FF. On run r42's final layout the same leaves had 11 to 21 ps of hold room at FF,
and an RVT swap of the four in the timer (the cells keep their footprints, so the parasitics
stand) gave 23.2, 26.6 and 27.6 ps. Which step between the early passes and the end gave them
the room was not found. Run r43 runs the early pass once more at the end, which moves those four.

Run r41 left one pin over the limit at sign-off, ``rebuffer13114/A`` at 160.8 ps, behind a split
buffer that the single last pass had placed between loads on both sides; its sign-off was stopped
after the electrical check, and run r42 adds the second pass.

Sign-off of run r42
-------------------

The slice's sign-off ran in run r41 on the slice's layout of release 1.0 (SIGNOFF PASS, 29
checks). The top's run of run r42 (``signoff run signoff/rfc_top.toml -j 12 --record``, 50
minutes) ended SIGNOFF OPEN, 28 checks passed, with DRC open on the ``tool:`` row: setup +8.0 ps
at SS, hold +5.3 ps at FF, no pin over the slew limit (worst 148.9 ps). ``make checks`` failed on
the clock spread at TT alone (30.75 ps); flat timing passed with the levels' clock means 5.27 ps
apart at SS, and the IR, Vt, floorplan, SRAM marker and power source checks passed.

Sign-off of run r43
-------------------

The top's run (``signoff run signoff/rfc_top.toml -j 12 --record``)::

    PASS  electrical   28 of 28 items passed, 939 s
    PASS  slack        63 of 63 items passed, 948 s
    PASS  clocks       24 of 24 items passed, 2419 s
    PASS  ir           3 of 3 items passed, 2452 s
    PASS  mutants      2 of 2 items passed, 2824 s
    OPEN  drc          3 of 4 items passed, 3271 s
            fail rule/M4.W.3: 859 of 'M4 vertical width may not be an even integer multiple of its minimum width'
    SIGNOFF OPEN rfc_top (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record

With ``--record`` the run wrote its figures to ``runs/signoff.csv``, so the record check had
nothing to compare. The DRC row is the ``tool:`` row of ``signoff/pending``, tried again here.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r39
     - Run r43
   * - sign-off setup at SS, ``func_on``
     - +11.1 ps
     - +8.0 ps, ``u_track.release_y[3]`` to the clock gate of a bitmap row
   * - sign-off hold at FF, ``func_on``
     - +0.8 ps
     - +5.3 ps, a transit register to a scan input of ``g_landing[2]``
   * - slew at SS, pins over 160 ps
     - 84, worst 627 ps
     - 0, worst 148.9 ps
   * - IR drop VDD, VDD_SW, VSS (sign-off)
     - 1.55%, 1.23%, 1.94%
     - 1.55%, 1.23%, 1.93%
   * - power at the workload, TT
     - 195.6 mW
     - 195.5 mW
   * - cell area
     - 14,237 um2
     - 14,386 um2
   * - top's clk spread over the port registers, SS, TT, FF (``make checks``)
     - 35.9, 32.6, 31.4 ps
     - 25.4, 26.5, 27.4 ps
   * - levels' mean clock arrivals apart at SS (``make checks``)
     - 12.3 ps
     - 5.3 ps
   * - flat timing, setup at SS and hold at FF (``make checks``)
     - +15.7 ps, +0.7 ps
     - +7.8 ps, +5.3 ps

``make checks`` passed every check on run r43: flat timing in every mode and corner, the clock
checks of both levels (the top's insertion delay 714.9 ps at its port registers at SS), the Vt mix
(SLVT 14.6% at the top), both floorplans, the summed IR drop at 1.25 times the measured power (VDD
1.94%, VDD_SW 1.72%, VSS 2.58%), the SRAM markers (859, every one on an SRAM pin) and the power sources. The gate-level
runs passed with their planted faults, and ``make check-faults`` saw all ten planted check faults fail as they should.

The layout's SHA-256 (router's logs): ``final.def`` ``a32dda69...``; ``place.def`` and
``route.def`` are run r39's.

Not done: ``make signoff`` as one run on commit b656054, the release runs and ``make handoff`` on
this layout.
