Run r12: top routed with the merge stage
========================================

The top was built again from synthesis to a merged GDS with the RTL of commit ``cdccc95``, the
placement scripts of run r09 and the clock tree's 25 ps skew bound (``make top``, 12 threads,
650 s for the top alone; the slice of run r08 was used unchanged). The sign-off command then ran
the slack, electrical and crossings checks on it
(``signoff run signoff/rfc_top.toml --only slack,electrical,crossings -j 8``, 828 s, 3.0 GB).

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - Stage (SS unless named)
     - Run r09
     - Run r12
   * - synthesis
     - 47,001 cells
     - 47,210 cells
   * - clock tree: setup, hold
     - -200.1 ps, +23.4 ps
     - -37.6 ps, +20.0 ps
   * - clock tree: skew at the top's registers
     - 45.6 ps
     - 27.3 ps, port registers within 14.2 ps of the mean
   * - global routes: setup
     - not recorded
     - -155.3 ps (TNS -9.8 ns)
   * - detailed routing
     - 0 violations
     - 0 violations
   * - after the ECO, extracted: setup, hold (FF)
     - -204.4 ps, +8.4 ps
     - -153.8 ps (TNS -1.5 ns), +6.7 ps
   * - cell area after the ECO
     - n/a
     - 116,518 um2

Global routing left 12% of the die above what detailed routing can fill, up to 152% near
(450, 197) um, at the strip's lower edge over the north-eastern slices (``rfc_top_congestion.png``).
Detailed routing closed it.

Sign-off excerpts
-----------------

::

    FAIL  crossings    10 of 11 items passed, 155 s
            fail pending/*: nothing fails under the pending row rfc_top:crossings: remove the row
            fail slew/func_on/SS: 1281 pins over; worst scan_out[13] 1.051 ns (at most 0.16)
            fail port_buffers: 65 ports meet logic with no buffer or pad between: axi_awready,
              axi_bid[4], axi_bid[5], axi_wready, dec_data[106] and 60 more
            fail setup/func_on/SS: -0.14451 ns (at least 0), u_slice0/desc_width[54] to
              g_landing[0].u_landing.desc_width[54]$_DFF_P_/D; 40 of 36792 endpoints miss,
              by 1.633 ns in all
            fail setup/func_off/SS: -0.066403 ns (at least 0), axi_wready to
              u_merge.g_w_quarter[1].select[7]$_DFF_P_/D; 39 of 35088 endpoints miss,
              by 1.488 ns in all
    figures: period_ns=1 setup_slack_ns=-0.14451 hold_slack_ns=0.006553

The crossings row of ``signoff/pending`` was removed, since all ten crossing items pass. The
write-merge paths of run r10 no longer appear among the worst: 40 endpoints miss in ``func_on``
against 680, by 1.6 ns in all against 60.4 ns.

Worst paths
-----------

* ``u_slice0/desc_width[54]`` into its landing register, -144.5 ps in ``func_on``. The slice
  drives the pin from an INVx1, and the clamp stands far along the band from the pin, so the
  slice's view gives a slow, load-dependent output transition. This is the slew miss of the
  clamp nets, and the clamps' placement of run r11 answered it but made the top unroutable.
* ``axi_wready`` into the four copies of the data channel's head entry, -66.4 ps in
  ``func_off``, through the input budget and the ready's fan-out across the strip.

What was not run
----------------

The full sign-off (DRC, LVS, IR, power, gatesim and the rest), flat timing and the project's own
clock, Vt and IR checks have not run on this layout. Its figures above are the only ones taken
from it.
