Runs
====

Each row is a run that decided something. Figures are at the SS corner with placement-estimated wires unless
the stage says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 8 22 10 10 10 10 10 20

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - r01
     - synthesis, both levels
     - met (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - slice 6,583 um2, top 6,700 um2 of cells
   * - r02
     - slice placement and clock tree
     - +51.5, +10.1 after the tree
     - 0
     - +7.4 after the tree
     - 0.099 (placement)
     - not run
     - 134.35 x 95.04 um, 55.4%
   * - r03
     - top placement
     - -685.5
     - -307,149
     - not judged
     - not run
     - not run
     - 584.5 x 227.6 um
   * - r04
     - top placement
     - +27.1
     - 0
     - not judged
     - not run
     - not run
     - 584.5 x 230.6 um
   * - r06
     - top synthesis and placement
     - +50.8
     - 0
     - not judged
     - not run
     - not run
     - 584.5 x 230.6 um
   * - r05
     - function checks, both levels
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - r07
     - coverage and mutants, both levels
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - r08
     - slice routed, GDS, full sign-off (extracted)
     - +34.6
     - 0
     - +10.7 (FF)
     - 0
     - 0
     - 134.35 x 95.04 um, 63.7%
   * - r10
     - top full sign-off, own checks, gate-level runs
     - -208.9
     - -60,380
     - +8.8 (FF, flat)
     - n/a
     - not complete
     - n/a
   * - r44
     - ``make release`` on a clean clone of commit b367d56 at the defaults: both layouts rebuilt byte
       for byte (slice of r33, top of r43), slice SIGNOFF PASS, top SIGNOFF OPEN on the DRC ``tool:``
       row, own checks and gate-level runs, release runs, hand-off views; release 1.1
       (``release_1_1.rst``)
     - +8.0 (sign-off, SS); flat +7.8
     - 0
     - +5.3 (FF)
     - r39's route
     - 0 (router); 859 M4.W.3 at the top, all on SRAM pins
     - 584.5 x 245.2 um
   * - r43
     - r42 with the early port-register pass again after the setup moves; top sign-off with
       ``--record``, own checks, gate-level runs (``r40_r43_top_eco.rst``)
     - +8.0 (sign-off, SS); flat +7.8
     - 0
     - +5.3 (FF)
     - r39's route
     - 0 (router); 859 M4.W.3 at the top, all on SRAM pins
     - 584.5 x 245.2 um
   * - r42
     - r41 with two slews passes after the clock moves; top sign-off OPEN on the DRC ``tool:`` row,
       own checks (clock spread 30.75 ps at TT fails) (``r40_r43_top_eco.rst``)
     - +8.0 (sign-off, SS); flat +7.8
     - 0
     - +5.3 (FF)
     - r39's route
     - 0 (router); 859 M4.W.3 at the top, all on SRAM pins
     - 584.5 x 245.2 um
   * - r41
     - ``make signoff`` on the new ECO stage: slice sign-off PASS, top sign-off stopped after one
       slew pin at 160.8 ps (``r40_r43_top_eco.rst``)
     - ECO +10.2
     - 0
     - ECO +5.4 (FF)
     - r39's route
     - 0 (router)
     - 584.5 x 245.2 um
   * - r40
     - ECO stage on run r39's route: slice clock delay, threshold-voltage port-clock balance, slew
       swaps kept out of full bands (``r40_r43_top_eco.rst``)
     - ECO +10.1
     - 0
     - ECO +5.4 (FF)
     - r39's route
     - 0 (router)
     - 584.5 x 245.2 um
   * - r39
     - top from the mended RTL with release 1.0's register places as the placement's start, ECO stage
       with fallbacks for full clamp bands, sign-off (top FAIL on slew and the recorded cell area, DRC
       ``tool:`` row), own checks (clock spread and level balance fail), gate-level runs; the slice's
       sign-off PASS (``r35_r39_top_mends.rst``)
     - +11.1 (sign-off, SS); flat +15.7
     - 0
     - +0.8 (FF)
     - 2,315 tracks over 115%
     - 0 (router); 859 M4.W.3 at the top, all on SRAM pins
     - 584.5 x 245.2 um
   * - r38
     - top from the mended RTL, routability-driven placement at a target density of 0.5; stopped in
       detailed routing (``r35_r39_top_mends.rst``)
     - -222.3 (global routes)
     - -79,523
     - +2.2 (FF)
     - 6,941 tracks over 115%
     - 475 (router, iteration 23)
     - 584.5 x 245.2 um
   * - r37
     - top from the mended RTL, routability-driven timing-driven placement; stopped in detailed
       routing (``r35_r39_top_mends.rst``)
     - -222.0 (global routes)
     - -46,611
     - -0.6 (FF)
     - 15,232 tracks over 115%
     - 992 (router, iteration 9)
     - 584.5 x 245.2 um
   * - r36
     - top from the RTL of commit 6a50c1c to global routing, for comparison; equal to run r14's
       (``r35_r39_top_mends.rst``)
     - -156.5 (global routes)
     - -22,854
     - +5.0 (FF)
     - 3,880 tracks over 115%
     - n/a
     - 584.5 x 245.2 um
   * - r35
     - top from the mended RTL with release 1.0's flow; stopped in detailed routing
       (``r35_r39_top_mends.rst``)
     - -423.9 (global routes)
     - -240,602
     - -49.8 (FF)
     - 16,413 tracks over 115%
     - 690 (router, iteration 17)
     - 584.5 x 245.2 um
   * - r34
     - top: ECO stage only on run r33's route, 12 ps of hold room for a faster leaf and a last setup
       pass to 16 ps on buffers up to 6x (not adopted, ``r34_slack_trial.rst``)
     - +8.5 (sign-off, SS)
     - 0
     - +5.2 (FF)
     - as run r14
     - 0 (router)
     - 584.5 x 245.2 um
   * - r33
     - ``make release THREADS=12`` on a clean clone of commit cfbc55e: both levels from RTL, both
       sign-offs (slice PASS, top OPEN on the DRC ``tool:`` row), own checks, gate-level runs, release
       runs, hand-off views (``release_1_0.rst``)
     - +11.3 (sign-off, SS); flat +5.8
     - 0
     - +4.5 (FF)
     - as run r14
     - 0 (router); 750 M4.W.3 at the top, all on SRAM pins
     - 584.5 x 245.2 um
   * - r32
     - ``make signoff THREADS=12`` on a clean clone of commit d333c1d; cut off when the machine was
       replaced, results lost
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - 584.5 x 245.2 um
   * - r31
     - top: run r21's route, ECO stage with the clock moves after the repair and a last setup pass
     - +9.7 (flow, extracted); flat +8.9
     - 0
     - +5.3 (FF)
     - as run r14
     - 0 (router)
     - 584.5 x 245.2 um
   * - r30
     - top: slice pins, faster late and RVT early leaves ahead of the repair (not adopted)
     - -17.6 (flow, extracted); flat -15.6
     - -117.2
     - +5.3 (FF)
     - as run r14
     - 0 (router)
     - 584.5 x 245.2 um
   * - r27
     - top: slice pins and faster late leaves ahead of the repair (not adopted); r28 and r29 stopped
     - -59.9 (flow, extracted); flat -57.5
     - -425.0
     - +5.3 (FF)
     - as run r14
     - 0 (router)
     - 584.5 x 245.2 um
   * - r26
     - top: run r21's layout with VSS on the bump checkerboard (rebuilt equal by commit d11727e); full
       sign-off (recorded), own checks
     - +15.3 (sign-off, SS); flat -11.3 at eight outputs
     - 0 (sign-off)
     - +5.1 (FF)
     - as run r14
     - 0 (router)
     - 584.5 x 245.2 um
   * - r25
     - top: run r23 with a last setup pass on weak buffers (not adopted); clock spread 30.03 ps at SS
     - +1.1 (flow, extracted)
     - 0
     - +5.2 (FF)
     - as run r14
     - 0 (router)
     - 584.5 x 245.2 um
   * - r24
     - ``make signoff`` on a clean clone of commit 54e87e4 (M9 in 8 um sets): slice PASS, top ECO stage
       stopped in legalization
     - -309.7 (global routes)
     - -109,901
     - -22.1 (FF, global routes)
     - 14,898 edges over adjusted capacity
     - 0 (router)
     - 584.5 x 245.2 um
   * - r23
     - top: faster leaf buffers for the late port registers in the ECO stage (not adopted)
     - -15.2 (flow, extracted) at ten ``axi_wdata`` outputs
     - -45.6
     - +5.1 (FF)
     - as run r14
     - 0 (router)
     - 584.5 x 245.2 um
   * - r22
     - top: M9 sets and bump plans redrawn on run r21's layout, sign-off grid and IR, own IR analysis
     - as run r21
     - as run r21
     - as run r21
     - as run r14
     - not run
     - 584.5 x 245.2 um
   * - r21
     - top: run r14's route with the ECO stage's clamp moves, routed repair and last slew swaps; full
       sign-off with bump-fed IR (recorded), own checks, gate-level runs
     - +15.3 (sign-off, SS); flat -11.3 at eight outputs
     - 0 (sign-off)
     - +5.1 (FF)
     - as run r14
     - 0 (router)
     - 584.5 x 245.2 um
   * - r20
     - ``make signoff`` on a clean clone of commit f9b4d65: both levels rebuilt equal to runs r13 and
       r18, both sign-offs, own checks, gate-level runs
     - as runs r13 and r18
     - as run r18
     - as run r18
     - as run r14
     - 0 (router)
     - 584.5 x 245.2 um
   * - r18
     - top: run r14's route with far clamps moved to their pins and the routed repair in the ECO stage; full
       sign-off (recorded), own checks, gate-level runs
     - +13.4 (sign-off, SS); flat -17.6 at six outputs
     - 0 (sign-off)
     - +5.1 (FF)
     - as run r14
     - 0 (router)
     - 584.5 x 245.2 um
   * - r17
     - top: every clamp near its pin from placement (stopped in detailed routing)
     - -152.1 (global routes)
     - -23,438
     - +10.7
     - 17,857 edges over adjusted capacity
     - 800 after 17 iterations
     - 584.5 x 245.2 um
   * - r16
     - top: routed repair in the ECO stage on run r14's route (r16b; r16a stopped)
     - +6.4 (flow, extracted)
     - 0
     - +5.5 (FF)
     - as run r14
     - not checked
     - 584.5 x 245.2 um
   * - r14
     - top: slew repair after the tree; full sign-off, flat timing, own checks, gate-level runs
     - +1.8 (sign-off, SS)
     - 0
     - +6.5 (FF)
     - 15,069 edges over adjusted capacity, settled
     - 0 (router)
     - 584.5 x 245.2 um
   * - r13
     - slice output buffers (slice full sign-off: PASS); top port buffers, ``axi_wready`` picked last
     - -21.2 (top, sign-off SS); slice +35.8
     - -52
     - +6.5 (FF)
     - 14,967 edges over adjusted capacity, settled
     - 0 (router)
     - 584.5 x 245.2 um
   * - r12
     - top routed with the merge stage, sign-off slack, electrical, crossings
     - -144.5 (func_on), -66.4 (func_off)
     - -1,633
     - +6.6
     - 14,188 edges over adjusted capacity, settled
     - 0 (router)
     - 584.5 x 244.9 um
   * - r11
     - RTL merge stage; top with clamps at pins, after the clock tree
     - -33.7 (tree), detailed route failed
     - -951
     - +16.5
     - 15,307 edges over adjusted capacity
     - 899,735
     - 584.5 x 244.9 um
   * - r09
     - top routed and merged GDS (extracted)
     - -204.4
     - -56,906
     - +8.4 (FF)
     - 48 edges, settled
     - 0
     - 584.5 x 244.9 um

The layout pictures are ``rfc_slice_place.png`` (run r02), ``rfc_top_place.png`` (run r04, slices and strip
only, since the picture is too coarse to draw the top's cells), the routed layouts ``rfc_slice_final.png``
(run r13) and ``rfc_top_final.png`` (runs r21 and r26, the same layout), ``rfc_top_release.png``
(run r33, the release layout, with its bumps by rail; ``scripts/top_picture.py``), ``rfc_top_r39.png``
(run r39, the layout of the mended RTL, drawn the same way), ``rfc_top_r43.png`` (run r43, its layout after
the new ECO stage, which run r44 rebuilt byte for byte as release 1.1), and ``rfc_top_congestion.png``, the gcell edges that global
routing left over their adjusted capacity in run r14 (``scripts/congestion_picture.py``).
``rfc_top_congestion_r11.png`` shows the same for run r11, whose detailed routing failed.
