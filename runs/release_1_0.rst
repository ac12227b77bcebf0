Release 1.0: run r33, ``make release`` from a clean checkout
============================================================

Run r33 is the closing run of the design and the build of release 1.0. It is::

    git clone <repository> clean && cd clean && git checkout cfbc55e
    make release THREADS=12

on this 15-core, 47 GB machine, with an empty ``build/`` and no earlier result of any stage.
``THREADS=12`` is the count that the layouts were closed with. ``make release`` runs ``make signoff``
(both levels from RTL to GDS, both sign-offs, the project's checks and their planted faults, the
gate-level runs and theirs), then the sign-off command's ``--release`` run on each level and
``make handoff``. A run r32 of the same kind, on commit d333c1d, was cut off when the machine
was replaced, and its results are lost.

Wall time and memory
--------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Threads
     - Start (min)
     - Seconds
     - Result
   * - views (slice synthesis to GDS, views)
     - 12
     - 0
     - 75
     - pass
   * - top (synthesis to GDS, ECO stage)
     - 12
     - 1
     - 2,290
     - pass
   * - signoff-slice
     - 3
     - 1
     - 2,315
     - pass, SIGNOFF PASS
   * - signoff-top
     - 12
     - 40
     - 2,285
     - fails as expected: SIGNOFF OPEN (DRC)
   * - gatesim, gatesim-faults
     - 2
     - 39
     - 9, 11
     - pass
   * - checks, check-faults
     - 10, 2
     - 78
     - 793, 133
     - pass
   * - release-slice (``--release``)
     - 3
     - 91
     - 2,819
     - pass, SIGNOFF PASS
   * - release-top (``--release``)
     - 12
     - 91
     - 2,342
     - fails as expected: SIGNOFF FAIL (DRC)
   * - handoff
     - 4
     - 130
     - 855
     - pass

``make signoff`` took 5,469 s (91 minutes) and ``make release`` 8,666 s (2 hours 24 minutes) in
all, with 910% of one core on average. The largest process reached 14.3 GB (GNU time's maximum
resident size, the top's sign-off). The machine's memory in use was sampled every 10 s only
during the release part, from minute 97 on: at most 40.4 GB, with both release runs side by
side; the ``make signoff`` part was not sampled.

The layouts
-----------

The router's logs give the SHA-256 of each layout it wrote, so a later build can be compared
with this one (``tools/logs/top_eco_r33.txt``):

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
   * - ``rfc_slice/final.def``
     - ``989c2b6a1e6036602e5a9091d6352158b3048e19d3340a2a37582d82e36828d0``
   * - ``rfc_top/place.def``
     - ``f2e4df386d4d3aa74b83760020ce91383873fb3d7439fce6a8113e558f38095b``
   * - ``rfc_top/route.def``
     - ``dcdd9644eef3b9b881c7739d8685a924ae3f5a4bd18547ca176c49e8cad92ca9``
   * - ``rfc_top/final.def``
     - ``7680f6465dbe4b5341d2159425e39c1b4c080f11899e1a0efb941965820e806c``

The top's ECO stage ran as in run r31 and gave its figures to the tenth of a picosecond: the
same 49 slow pins after the repair, 8 slice-pin buffers moved to RVT, the port registers from
541.0 to 581.2 ps down to 550.7 to 578.1 ps at SS in the flow's extraction, and the flow's
setup +9.7 ps at SS, hold +13.0 ps at SS and +5.3 ps at FF after it.

Sign-off
--------

Slice (``signoff run signoff/rfc_slice.toml -j 3``)::

    PASS  slack        36 of 36 items passed, 1310 s
    PASS  ir           2 of 2 items passed, 1280 s
    PASS  drc          3 of 3 items passed, 2164 s
    PASS  mutants      2 of 2 items passed, 2310 s
    SIGNOFF PASS rfc_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Top (``signoff run signoff/rfc_top.toml -j 12``)::

    PASS  ir           3 of 3 items passed, 1362 s
    OPEN  drc          3 of 4 items passed, 2274 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF OPEN rfc_top (not signed off): 28 passed; open: drc; not applicable: lock, frozen, antenna,
      rebuilt, faults

In these two runs the lock check was not applicable, since the clone had no locked limits
beside it; the release runs below had them and passed it, and ``signoff lock`` passes on the
same files. The DRC ``tool:`` row was tried again: 750 M4.W.3 markers in 20 of the 295 windows
drawn, the same as in runs r14 to r26.

Figures against the README of commit cfbc55e, whose figures came from runs r13, r21 and r26:

.. list-table::
   :header-rows: 1

   * - Figure
     - README before (run)
     - Run r33
   * - slice setup (SS), hold (FF)
     - +35.8, +11.1 ps (r13)
     - +35.8, +11.1 ps
   * - slice drop
     - 0.141% (r13)
     - 0.141% VDD, 0.134% VSS
   * - top setup (SS), hold (FF), ``func_on`` and ``func_off``
     - +15.3, +5.1 ps (r26)
     - +11.3, +4.5 ps
   * - top setup in ``shift`` (SS)
     - +747.7 ps (r26)
     - +747.7 ps; recovery +335.5 ps
   * - top worst slew (SS)
     - no pin over (r26)
     - no pin over, worst 143.7 ps
   * - top drop VDD, VDD_SW, VSS
     - 1.55%, 1.23%, 1.83% (r26)
     - 1.55%, 1.23%, 1.83%
   * - top power at the workload (TT)
     - 194.3 mW (r26)
     - 194.4 mW
   * - top cells (sign-off size check)
     - 46,466 (r06)
     - 46,603
   * - coverage, top lines and branches
     - 99.6%, 98.5% (r07)
     - 99.6%, 98.5%
   * - coverage, slice lines and branches
     - 99.2%, 96.3% (r07)
     - 99.2%, 96.3%
   * - DRC
     - 750 M4.W.3 (r26)
     - 750 M4.W.3
   * - die area
     - 143,295 um2 (r26)
     - 143,295 um2

The top's setup is 4.0 ps and its hold 0.6 ps below run r21's, on run r21's routed layout under
the ECO stage. This misses the closure's bar of keeping run r21's slack and is listed open in
the README. The two worst paths were read in the sign-off reports:

* Hold, FF, +4.5 ps: ``u_merge.g_w_quarter[1].data[26]`` to the scan input of
  ``u_merge.g_w_quarter[0].data[23]``. Its launch leaf ``clkbuf_leaf_3__018692_`` is one that the
  clock balance made faster (BUFx8 to BUFx12f) to bring the late write-merge registers in. The
  move kept 8 ps of hold room in the ECO session's own timing, which reads 4.5 ps in sign-off.
* Setup, SS, +11.3 ps: ``u_track.release_valid`` to ``g_context[1].u_bitmap.retiring_left[16]``.
  The launch clock arrives at 554.7 ps (an RVT leaf from the tree builder, not moved by the
  ECO stage) and the capture clock at 469.6 ps, so 85 ps of skew stand against the path, which
  crosses the strip on six BUFx6f stages of about 45 ps each. The last setup pass swaps only
  buffers of at most 4x drive and stops at 10 ps of slack (10.1 ps after it in the flow's
  extraction), so it left this path alone.

Recovering run r21's slack needs more hold room for a faster leaf (about 12 ps in the ECO
session, for 8 ps in sign-off) and a setup pass that reaches 16 ps and the stronger buffers of
long strip nets. Either moves the port-register spread, which has 0.24 ps of margin at FF, and
the layout would then need a new release build. Run r34 tried both on a scratch clone: the hold
came back to +5.2 ps, but the setup fell to +8.5 ps, so neither was adopted
(``runs/r34_slack_trial.rst``).

The project's checks
--------------------

``make checks`` on the sign-off run's netlists, parasitics and power table (commit cfbc55e),
then ``make checks`` and ``make check-faults`` again on the same build at commit d55bfcb, whose
checks also judge VSS in the summed drop, hold the own analysis to sign-off within 10% and time
the flat netlist at TT (commits 1ebedbf, 91442db and ba0eb79). Both passed; the figures are
those of the second run, and the first gave the same for what it checked:

.. list-table::
   :header-rows: 1

   * - Check
     - Run r33
   * - flat timing, ``func_on``, ``func_off``, ``shift``
     - pass: setup +5.79 ps (SS), +104.1 ps (TT), +151.2 ps (FF) in the functional modes; hold
       +15.47 (SS), +9.27 (TT), +4.48 ps (FF)
   * - clock balance, mean of the slices' 57,072 registers against the top's 16,745
     - pass: 2.52 ps (SS), 0.50 ps (TT), -0.26 ps (FF), at most 10 ps
   * - port-register spread of ``clk``, functional modes
     - pass: 25.52 ps (SS, 549.51 to 575.03 ps), 26.50 ps (TT), 29.76 ps (FF), at most 30 ps;
       ``reg_clk`` 1.12 ps; slice 7.30 to 7.72 ps
   * - own IR analysis against sign-off, ``func_on``
     - pass: VDD -5.8%, VDD_SW -5.4%, VSS -7.3%, at most 10%
   * - summed drop at 1.25 times
     - pass: sign-off VDD 1.93%, VDD_SW 1.72%, VSS 2.46%; ``func_on`` (own) 1.82%, 1.64%, 2.29%;
       ``func_off`` (own) VDD 0.72%, VSS 1.01%
   * - Vt mix
     - pass: SLVT top 13.3%, slice 1.9%, chip 5.1%
   * - floorplans
     - pass at both levels: channels 11.664 and 11.880 um, aspect 2.384, slice 55.6% placed
   * - SRAM pin markers
     - pass: 750 of 750 on an SRAM pin
   * - power sources
     - pass: the committed copy equals the built file (360 points)

Each check's planted fault was seen to fail (``make check-faults``): flat timing (-864.2 ps with
900 ps of uncertainty), clock balance (slice clock buffers derated 1.3 times: means -45.2 ps
apart), clocks, Vt, floorplan, IR (every drop at 9%), IR on VSS alone (3.29%), IR agreement (own
VDD raised by a fifth: +13.0%), SRAM markers (one marker moved 0.2 um) and power sources.

Gate-level runs
---------------

On the final netlists of this run (``make gatesim``, ``make gatesim-faults``)::

    build/rfc_top/final.v: 56 chains of 125 to 2391 flops, 73900 in all
    56 chains, 2591 shift cycles, 0 failed
    7558 output samples, 0 with an unknown, 215 register transfers, 3000 status answers
    cycle 468: tiles released 1 1, 12 writes, 12 responses
    slice_scan_broken: the fault was detected as expected
    clamp_open: the fault was detected as expected
    reset_held: the fault was detected as expected

The slice's six chains (1,188 to 1,189 flip-flops) shifted on their own as well.

Before and after, by class
--------------------------

.. list-table::
   :header-rows: 1

   * - Class
     - Before (run)
     - After, run r33
     - Cause and fix (record)
   * - VSS drop, top at the workload
     - 2.86% against 2.1% (r21)
     - 1.83%
     - VSS returned both supplies' current on a third of the bumps and one strap a pad; it now
       takes every other bump (``runs/r22_vss_drop.rst``)
   * - own IR analysis against sign-off, VDD
     - 5.21% against 1.79% (r21)
     - 1.457% against 1.547%
     - the timer's own power estimate was added to every instance's set power
       (``runs/r22_vss_drop.rst``)
   * - clock means, top less slice registers, SS
     - 12.0 ps (r21)
     - 2.52 ps
     - the routed tree reached the slice pins 47 ps apart; early pins' buffers to RVT
       (``runs/r27_r31_clock_balance.rst``)
   * - port-register spread, SS / TT / FF
     - 37.9 / 33.3 / 32.8 ps (r21)
     - 25.5 / 26.5 / 29.8 ps
     - late leaves faster, early leaves RVT, after the routed repair (same record)
   * - flat timing, setup at SS
     - -11.3 ps (r21)
     - +5.79 ps
     - the port reference fell on an early slice register; the balance above
   * - CI from a clean clone
     - 48.1 minutes, steps one after another
     - 15.3 minutes, nine steps side by side (commit ba0eb79)
     - steps side by side at pinned thread counts (``scripts/run_steps.sh``)

Release runs
------------

Each level's ``signoff run ... --release`` ran once, with the locked limits beside the clone::

    rfc_slice: PASS  lock         2 of 2 items passed, 0 s
               SIGNOFF PASS rfc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    rfc_top:   PASS  lock         2 of 2 items passed, 0 s
               FAIL  drc          3 of 4 items passed, 2331 s
               SIGNOFF FAIL rfc_top (not signed off): 29 passed; failed: drc; not applicable: frozen,
                 antenna, rebuilt, faults

The slice passes the release bar. The top fails it on DRC alone, as expected: a release run
takes no open row, so the ``tool:`` row that keeps the ordinary run OPEN fails it here. Every
other check of the top passed, with the same figures as the ordinary run.

Hand-off views
--------------

``make handoff`` wrote 78 files to ``build/handoff/`` in 855 s, from commit cfbc55e, and its own
checks passed. Run again at commit d55bfcb, it found every view up to date with the content of
its inputs and passed its checks again::

    PASS gds: build/handoff/gds/rfc_slice.gds
    PASS gds: build/handoff/gds/rfc_top.gds
    PASS lef: rfc_top 584.496 x 245.160 um, 1247 signal pins on their edges and layers as placed, supply
      pins VDD 24 shapes, VDD_SW 96 shapes, VSS 60 shapes, M1, M2, M3, M4, M5, M6, M7 obstructed
    PASS pins: 1247 signal pins on their edges, 2 neighbour orders kept
    PASS supplies: netlists and grid of both levels follow build/handoff/upf/rfc_top.upf

The manifest lists, with size, SHA-256 and command: ``bumps/rfc_top.bumps.tsv``, ``.txt``;
``gds/rfc_top.gds`` (243 MB), ``gds/rfc_slice.gds`` (44 MB), ``gds/check.txt``;
``ir/func_on.txt``, ``ir/func_on.bumps.tsv``, ``ir/func_off.txt`` and a map of each rail in each
state (``ir/<state>.<rail>.png``); ``lef/rfc_top.lef``, ``lef/rfc_slice.lef``, ``lef/check.txt``;
``lib/rfc_top.<SS|TT|FF>.lib``, ``lib/rfc_slice.<SS|TT|FF>.lib``, ``lib/port_comparison.txt``;
``netlist/rfc_top.v``, ``rfc_top.pg.v``, ``rfc_slice.v``, ``rfc_slice.pg.v``;
``pins/north.csv``, ``west.csv``, ``east.csv``, ``south.csv``, ``pins/check.txt``;
``sdc/rfc_top.<func_on|func_off|shift>.<corner>.sdc`` and ``sdc/rfc_slice.<func|shift>.<corner>.sdc``
(15 files); ``spef/rfc_top.<corner>.spef``, ``spef/rfc_slice.<corner>.spef``;
``timing/rfc_top.summary.txt`` and ``timing/rfc_top.<func_on|func_off>.<corner>.<setup|hold>.txt``
(12 files); ``upf/rfc_top.upf``, ``upf/check.txt``.

The top's timing model against the extracted layout, ``func_on``, largest difference of port
slack (model less layout, ps; positive is a model more optimistic than the layout):

.. list-table::
   :header-rows: 1

   * - Port group
     - SS setup
     - SS hold
     - TT setup
     - TT hold
     - FF setup
     - FF hold
   * - ingest, 364 inputs
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0
   * - ingest, 2 outputs (``enc_ready``)
     - -10.4
     - +37.5
     - -6.6
     - +24.9
     - -4.5
     - +18.2
   * - status, 22 inputs
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0
   * - status, 2 outputs (``st_rsp_valid``)
     - -40.1
     - +60.3
     - -28.3
     - +43.3
     - -21.7
     - +33.6
   * - AXI, 11 inputs
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0
   * - AXI, 651 outputs (``axi_wdata[222]``)
     - -45.1
     - +72.8
     - -30.8
     - +48.7
     - -22.6
     - +36.4
   * - register, 44 inputs
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0
   * - register, 33 outputs (``reg_rdata[0]``)
     - -10.5
     - +22.5
     - -6.7
     - +15.3
     - -4.7
     - +10.9

The inputs agree exactly. The model gives each output one clock-to-output delay, the latest of
its bits, so it is pessimistic in setup and optimistic in hold by the spread of the outputs'
arrivals, up to 72.8 ps at the AXI outputs at SS. An integrator who times hold at the block's
outputs from the model must take off that spread, or time with the netlist and SPEF.

In run r33 the timing reports gave each mode and corner's worst ten endpoints with their
slack, but the full path of only the first five, since the sign-off run's reports hold five
paths a path group. At commit 6c5aed9, ``make handoff`` on the same build timed the ten worst
endpoints of each path group again on the sign-off run's layout, parasitics and effective
constraints (``scripts/handoff/worst_paths.tcl``, about 85 s a mode and corner), found every one
of the ten worst at sign-off's slack within 0.06 ps, and wrote all ten full paths; the manifest
now names that commit. At commit 53703fa, which only mends the new fault's message,
``make handoff`` found every view up to date and ``make handoff-faults`` passed with the new path
fault. The ``func_on`` IR report gives every bump's current (VDD 6 bumps, 66.74 mA; VDD_SW 24,
210.98 mA; VSS 30, 277.72 mA). The ``func_off`` report gives no bump current, since the
project's analysis writes no branch currents. The SPEF of the three corners are equal, since
the platform has one set of extraction rules.

What failed or went unchecked
-----------------------------

* The top is not signed off: DRC stays open as a ``tool:`` row (``signoff/pending``). The
  SRAMs' own layout must be merged into the GDS, and the chip's DRC then judges the 750 pads.
* The top's sign-off slack is below run r21's (+11.3 against +15.3 ps setup, +4.5 against
  +5.1 ps hold), as said above.
* The top's insertion delay (575 ps at the latest port register at SS) was not shortened; the
  tree was not built again (``doc/plan.rst``, section on clocking).
* The port-register spread at FF has 0.24 ps of margin.
* The make steps ``signoff-top`` and so ``signoff`` end failed, since the top is SIGNOFF OPEN;
  every step after them ran, as the step runner orders them.
* Peak memory was sampled only for the release part of the run, as said above.
