Release 1.1: run r44, ``make release`` from a clean checkout
============================================================

Run r44 is the build of release 1.1, the first release of the top's mended RTL. It is::

    git clone <repository> clean && cd clean && git checkout b367d56
    make release

on this 15-core, 47 GB machine, with an empty ``build/``, no earlier result of any stage and the
locked limits beside the clone, at the Makefile's defaults (the layout flow at 12 threads).
``make release`` runs ``make signoff`` (both levels from RTL to GDS, ECO stage included, both
sign-offs, the project's checks and their planted faults, the gate-level runs and theirs), then
the sign-off command's ``--release`` run on each level and ``make handoff``. Commit b367d56 and
the commits after it up to the one that adds this record change documents, run records, one
comment of the testbench and the tools notes, none of which a stage reads.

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
     - 93
     - pass
   * - top (synthesis to GDS, ECO stage)
     - 12
     - 2
     - 2,440
     - pass
   * - signoff-slice
     - 3
     - 2
     - 3,545
     - pass, SIGNOFF PASS
   * - signoff-top
     - 12
     - 61
     - 3,130
     - fails as expected: SIGNOFF OPEN (DRC)
   * - gatesim, gatesim-faults
     - 2
     - 42
     - 12, 11
     - pass
   * - checks, check-faults
     - 10, 2
     - 113, 132
     - 1,149, 192
     - pass
   * - release-slice (``--release``)
     - 3
     - 135
     - 4,229
     - pass, SIGNOFF PASS
   * - release-top (``--release``)
     - 12
     - 135
     - 3,288
     - fails as expected: SIGNOFF FAIL (DRC)
   * - handoff
     - 4
     - 190
     - 1,703
     - pass

``make signoff`` took 8,109 s (2 hours 15 minutes) and ``make release`` 13,100 s (3 hours 38
minutes) in all. The handoff step waits for the cores of the slice's release run. The machine's
memory in use, sampled every 10 s over the whole run, reached at most 45.6 GB of its 47 GB, at
minute 144, with both release runs side by side; during ``make signoff`` it
reached 31.9 GB.

The layouts
-----------

The router's logs give the SHA-256 of each layout it wrote (``tools/logs/top_eco_r44.txt``):

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
     - Equal to
   * - ``rfc_slice/final.def``
     - ``989c2b6a1e6036602e5a9091d6352158b3048e19d3340a2a37582d82e36828d0``
     - run r33 (release 1.0)
   * - ``rfc_top/place.def``
     - ``25c272c5c0c36775f3fde4e3d18bec2f55f21cd5cfe05c2b60fa2fa872de731a``
     - run r39
   * - ``rfc_top/route.def``
     - ``9c42b3ebc05139925e1ba3ced03b55568d687537326992fc8c482b21d24ddaa2``
     - run r39
   * - ``rfc_top/final.def``
     - ``a32dda69800db43a61c9219d1ab56dc2ca3a5a618c560ebff1ca442b46b1fffa``
     - run r43

A clean checkout at the defaults therefore rebuilds the slice of release 1.0 and the top of run
r43 byte for byte. The ECO stage's log lines quoted in ``runs/r40_r43_top_eco.rst`` all stand in
this run's log; its repair on extracted wires ran 46 rounds and kept 27.

Sign-off
--------

Slice (``signoff run signoff/rfc_slice.toml -j 3``), last lines::

    PASS  drc          3 of 3 items passed, 3344 s
    PASS  mutants      2 of 2 items passed, 3540 s
    SIGNOFF PASS rfc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top (``signoff run signoff/rfc_top.toml -j 12``), last lines::

    PASS  mutants      2 of 2 items passed, 2729 s
    OPEN  drc          3 of 4 items passed, 3116 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF OPEN rfc_top (not signed off): 29 passed; open: drc; not applicable: frozen, antenna,
      rebuilt, faults

Both runs passed the lock check, and the record check passed at both levels against
``runs/signoff.csv``. The DRC ``tool:`` row was tried again: 859 markers of rule M4.W.3 in 20 of the 295
windows drawn, as in runs r39, r42 and r43, all on SRAM pins (``make check-sram-markers``).

.. list-table::
   :header-rows: 1

   * - Figure (sign-off report)
     - Run r44
   * - slice setup (SS), hold (FF)
     - +35.8 ps, +11.1 ps
   * - slice drop VDD, VSS
     - 0.141%, 0.134%
   * - slice cells, power at the workload (TT)
     - 23,973; 18.46 mW
   * - top setup (SS), hold (FF), ``func_on`` and ``func_off``
     - +8.0 ps (``u_track.release_y[3]`` to a bitmap row's clock gate enable), +5.3 ps
       (``u_merge.g_line[6].u_line.transit_word_data[14]`` to a landing register's scan input)
   * - top setup in ``shift`` (SS), recovery (SS)
     - +740.0 ps, +161.9 ps
   * - top worst slew (SS)
     - no pin over, worst 148.9 ps
   * - top drop VDD, VDD_SW, VSS
     - 1.55%, 1.23%, 1.93%
   * - top power at the workload (TT)
     - 195.5 mW
   * - top cells (sign-off size check)
     - 46,617 (47,180 from synthesis)
   * - coverage, top lines and branches
     - 99.6%, 98.5%
   * - coverage, slice lines and branches
     - 99.2%, 96.3%
   * - mutants, top
     - bars met; survivors 23 (``rtl/rfc_top_router.sv`` line 78) and 103
       (``rtl/rfc_top_merge.sv`` line 151), the two known survivors
   * - die area
     - 143,295 um2

The project's checks
--------------------

``make checks`` on the sign-off run's netlists, parasitics and power table passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Run r44
   * - flat timing, ``func_on``, ``func_off``, ``shift``
     - pass: setup +7.82 ps (SS), +130.38 ps (TT), +186.86 ps (FF) in the functional modes; hold
       +24.27 (SS), +10.83 (TT), +5.29 ps (FF)
   * - clock balance, mean of the slices' registers against the top's
     - pass: 5.30 ps (SS), 2.44 ps (TT), 1.03 ps (FF), at most 10 ps
   * - port-register spread of ``clk``, functional modes
     - pass: 25.38 ps (SS), 26.48 ps (TT), 27.40 ps (FF), at most 30 ps; insertion 714.9 ps
       (SS); ``reg_clk`` 1.17 ps; slice 7.30 to 7.72 ps
   * - own IR analysis against sign-off, ``func_on``
     - pass: VDD -6.2%, VDD_SW -5.4%, VSS -9.1%, at most 10%
   * - summed drop at 1.25 times
     - pass: sign-off VDD 1.94%, VDD_SW 1.72%, VSS 2.58%; ``func_on`` (own) 1.82%, 1.64%, 2.36%;
       ``func_off`` (own) VDD 0.73%, VSS 1.08%
   * - Vt mix
     - pass: SLVT top 14.6%, slice 1.9%, chip 5.2%
   * - floorplans
     - pass at both levels: channels 11.664 and 11.880 um, aspect 2.384, slice 55.6% placed
   * - SRAM pin markers
     - pass: 859 of 859 on an SRAM pin
   * - power sources
     - pass: the committed copy equals the built file (360 points)

Each check's planted fault was seen to fail (``make check-faults``): flat timing (-862.2 ps),
clock balance (means -42.1 ps apart), clocks, Vt (slice SLVT 100%), floorplan (a 17.664 um
channel), IR (every drop above 11%), IR on VSS alone (3.29%), IR agreement (own VDD +12.6%),
SRAM markers (one marker off a pin) and power sources.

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

The slice's six chains (1,188 to 1,189 flip-flops) shifted on their own as well (1,389 shift
cycles, none failed).

Release runs
------------

Each level's ``signoff run ... --release`` ran once, with the locked limits beside the clone::

    rfc_slice: PASS  lock         2 of 2 items passed, 0 s
               PASS  drc          3 of 3 items passed, 4010 s
               SIGNOFF PASS rfc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    rfc_top:   PASS  lock         2 of 2 items passed, 0 s
               FAIL  drc          3 of 4 items passed, 3272 s
               SIGNOFF FAIL rfc_top (not signed off): 29 passed; failed: drc; not applicable: frozen,
                 antenna, rebuilt, faults

The slice passes the release bar. The top fails it on DRC alone, as expected: a release run
takes no open row, so the ``tool:`` row that keeps the ordinary run OPEN fails it here. Every
other check of the top passed, with the same figures as the ordinary run.

Hand-off views
--------------

``make handoff`` wrote the views to ``build/handoff/`` in 1,703 s (69 files, each listed in ``MANIFEST``),
and its own checks passed::

    PASS gds: build/handoff/gds/rfc_slice.gds
    PASS gds: build/handoff/gds/rfc_top.gds
    PASS lef: rfc_slice 134.352 x 95.040 um, 597 signal pins on their edges and layers as placed, supply
      pins VDD 31 shapes, VSS 31 shapes, M1, M2, M3, M4, M5 obstructed
    PASS lef: rfc_top 584.496 x 245.160 um, 1247 signal pins on their edges and layers as placed, supply
      pins VDD 24 shapes, VDD_SW 96 shapes, VSS 60 shapes, M1, M2, M3, M4, M5, M6, M7 obstructed
    PASS pins: 1247 signal pins on their edges, 2 neighbour orders kept
    PASS supplies: netlists and grid of both levels follow build/handoff/upf/rfc_top.upf

The GDS files are 226 MB (top) and 43 MB (slice). The files are those that
``doc/integration.rst`` lists in its section Views.

The top's timing model against the extracted layout, ``func_on``, largest difference of port
slack (model less layout, ps; positive is a model more optimistic than the layout;
``lib/port_comparison.txt``):

.. list-table::
   :header-rows: 1

   * - Port group
     - SS setup
     - SS hold
     - TT setup
     - TT hold
     - FF setup
     - FF hold
   * - inputs of every group (ingest 364, status 22, AXI 11, register 44)
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0
     - 0.0
   * - ingest, 2 outputs (``enc_ready``)
     - -9.9
     - +36.8
     - -6.4
     - +25.3
     - -4.7
     - +18.5
   * - status, 2 outputs (``st_rsp_released``)
     - -9.6
     - +38.3
     - -6.6
     - +25.9
     - -4.6
     - +19.1
   * - AXI, 651 outputs (``axi_wdata[64]``)
     - -51.7
     - +74.7
     - -32.9
     - +49.4
     - -22.3
     - +34.4
   * - register, 33 outputs (``reg_rdata[30]``)
     - -10.5
     - +24.2
     - -6.8
     - +15.7
     - -4.6
     - +10.9

The model gives each output one clock-to-output delay, the latest of its bits, so its output
hold slack exceeds the layout's by the spread of the bits' arrivals. ``doc/integration.rst``
says how to time the neighbours' hold.
