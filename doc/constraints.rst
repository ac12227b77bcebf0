Timing constraints and power intent
===================================

Inhambane-RFC is timed at two levels. The hardened slice ``rfc_slice`` is signed off on its
own, and the always-on top ``rfc_top`` is timed with the eight slices as hard blocks through
their timing views. Both levels run on the core clock ``clk`` at 1.0 GHz at the SS corner
(0.63 V, 100 C). The register port of the top runs on ``reg_clk``, which is asynchronous to
``clk``. The SDC files are written in ps and fF, the units of the ASAP7 Liberty files.

Clocks
------

Both clocks are defined on their ports. In scan shift both run at 10 ns from the same ports.

======== ======== ============ ============= ================= ================
Clock    Port     Functional   Shift         Setup uncertainty Hold uncertainty
======== ======== ============ ============= ================= ================
clk      clk      1000 ps      10000 ps      30 ps             8 ps
reg_clk  reg_clk  4000 ps      10000 ps      120 ps            8 ps
======== ======== ============ ============= ================= ================

Cell and net delays are derated by 5% early and late at both levels. The SRAM has a single
typical view that stands in at every corner, so the slice derates its own delays by 10%.
Once the clock tree is built (``clock_tree_built`` set in the session), the clocks are
propagated.

Files and modes
---------------

Each mode has a file of its own. The mode file sets the periods and its case analysis and
sources the shared parts, which are arranged by clock and by interface.

================================= ========= =========================================
File                              Level     Contents
================================= ========= =========================================
``rfc_top_func_on.sdc``           top       main mode, slices powered
``rfc_top_func_off.sdc``          top       VDD_SW off, clamps set
``rfc_top_shift.sdc``             top       scan shift
``rfc_top_clocks.sdc``            top       clocks, uncertainty, derates
``rfc_top_ports.sdc``             top       drivers, loads, design rules, port budgets
``rfc_top_crossings.sdc``         top       resets and the register-port crossing
``rfc_slice_func.sdc``            slice     functional mode
``rfc_slice_shift.sdc``           slice     scan shift
``rfc_slice_clock.sdc``           slice     clock, uncertainty, derates
``rfc_slice_ports.sdc``           slice     drivers, loads, design rules, port budgets
================================= ========= =========================================

Every port is driven by ``BUFx2_ASAP7_75t_L`` and loaded with 5 fF. The transition is limited
to 160 ps and the fanout to 32 on the whole design at both levels. The transition limit sits
in the middle of the Liberty tables (which end at 320 ps) and below the SRAM's own 227 ps
pin limit. It is not a clock-path limit, and the clock slew is held by the sign-off clock
check. The fanout limit also bounds the clock tree's leaf clusters, and it gives the clamp
enable (1,760 loads) and ``scan_en`` buffer trees.

Every port delay counts from the mean clock arrival at the registers, through
``at_mean_arrival`` from the sign-off command's ``sdc.tcl``. It gives the clock alone before
the tree and a reference pin after it. The flow must therefore read the SDC again once the
tree is built.

Top port budgets
----------------

======================== ============================================== ======== ======= ========
Interface                Ports                                          Clock    Input   Output
======================== ============================================== ======== ======= ========
Ingest                   ``enc_*``, ``dec_*``                           clk      400 ps  400 ps
Status                   ``st_req_*`` in, ``st_rsp_*`` out              clk      450 ps  450 ps
AXI write                ``axi_*``                                      clk      500 ps  500 ps
Register port            ``reg_*``                                      reg_clk  1600 ps 1600 ps
Test                     ``scan_in[54:0]``, ``scan_en``, ``test_mode``, clk      2500 ps 2500 ps
                         ``scan_out[54:0]``
Test, ``reg_clk`` chain  ``scan_in[55]``, ``scan_out[55]``              reg_clk  2500 ps 2500 ps
======================== ============================================== ======== ======= ========

Every minimum delay is 0 ps, so each port keeps a hold check against its own register. The
test budget is a quarter of the shift period and leaves the tester the rest. The scan ports
of the one top chain in ``reg_clk`` (``scan_in[55]`` and ``scan_out[55]``) are timed
against ``reg_clk``, the others against ``clk``. In shift both clocks have the same period,
so every chain sees the same budget.

Slice budgets
-------------

The slice budgets follow from the top. A block leaves the router's broadcast register in
the north strip at E1 and must be in the slice input register at E2, so the flight takes
the whole cycle and has no logic in it. Every slice output comes from a register and passes
one AND2 clamp on its way to a register in the north strip. Each of these cycles is split at
the slice pin.

======================== ========== ========================================== ==========
Path                     Top share  Content of the top share                   Slice share
======================== ========== ========================================== ==========
Router to slice input    600 ps     clk to Q, eight-way fan-out, up to 380 um  370 ps
Slice output to strip    450 ps     clamp, up to 500 um of wire, setup         520 ps
Scan in, shift           4000 ps    2500 ps budget, wire from the west edge    5970 ps
Scan out, shift          4000 ps    clamp, wire to the west edge, 2500 ps      5970 ps
======================== ========== ========================================== ==========

The slice share is what is left of the period after the top share and 30 ps of setup
uncertainty. A router bit reaches the farthest pin (the far end of the southern row, about
280 um along the strip and 100 um down) in roughly 300 ps of repeated wire and fan-out
buffers, so the top share of 600 ps leaves the top a margin and gives the slice enough for an
input buffer and the setup of its pin register. A slice output to the write merge in the
north-east covers at most about 500 um. The slice keeps 520 ps for clock to Q and its output
buffer.

The slice therefore sets every input delay to 600 ps (``blk*``, ``share0``, ``rst_n``,
``desc_ready``, ``pk_ready``) and every output delay to 450 ps, all against ``clk``. The test
ports take the same budgets in the functional mode and 4000 ps both ways in shift. The
minimum delays are 0 ps. The top drops the setup check of its scan ports in the functional
modes, so the slice needs no exception of its own for them. The top must deliver the
clock at the slice's registers at the same mean arrival as at its own registers, so the top's
tree ends at the slice clock pin earlier by the slice's own insertion delay.

Modes and case analysis
-----------------------

================= ============================================= ==========================
Mode              Case analysis                                 Effect
================= ============================================= ==========================
func_on, func     ``test_mode`` = 0, ``scan_en`` = 0            functional paths only
func_off          as func_on, and 0 on every clamp enable pin   slice outputs not timed
                  (pin B of each ``AND2x2_ASAP7_75t_L`` in
                  ``rfc_clamp``)
shift             ``test_mode`` = 1, ``scan_en`` = 1            scan paths, clamps open
================= ============================================= ==========================

In ``func_off`` the slices are unpowered and ``iso`` holds every clamp. The case analysis sits
on the clamp cells themselves rather than on the enable register, so that it still holds when
layout has put a buffer tree between them. The constant also reaches the clock gates whose
enables only the clamped outputs drive (the 4,096 flops of the write merge's line buffers),
so these registers get no clock in this mode. The timer's ``check_setup`` lists them as
unclocked, which is what the mode does.

In shift, ``scan_en`` holds the test enable of every ICG at 1. The timer then passes no rising
edge through these cells, so the flow leaves their registers untimed in shift. Sign-off times
them.

Flow variant
------------

The flow reads the same files with two environment variables:

- ``SDC_TEST_PINS_FREE`` drops the case analysis on ``test_mode`` and ``scan_en`` in the
  functional modes. Placement, hold repair and the tree then see the shift paths as well,
  and one flow run closes both functional and shift timing. The setup check from these two
  ports is dropped in that variant, because ``scan_en`` only changes between shift and
  capture with the shift clock running.
- ``SDC_NO_DRIVING_CELL`` leaves out the port drivers when timing views are written, because
  the view would otherwise count the clock driver into every arc.

Sign-off modes never set either variable.

The locked limits give port budgets for the top's functional modes only. The sign-off
configuration of the top must therefore give the shift mode the budgets of the top table,
and that of the slice must give both slice modes the budgets above (inputs 0.6 ns, outputs
0.45 ns, test ports 4.0 ns in shift, driver and load as at the top). Without them the
sign-off check of the SDC fails on every port that the SDC delays.

Exceptions
----------

Every exception has its reason next to it in the SDC. There is no clock group and no full
false path. The asynchronous paths keep a bound of one core period.

.. list-table::
   :header-rows: 1
   :widths: 35 20 45

   * - Exception
     - Modes
     - Reason
   * - ``set_max_delay 1000 -ignore_clock_latency`` and ``set_false_path -hold`` from
       ``rst_n`` and ``reg_rst_n``
     - all top modes
     - The resets reach only the asynchronous pins of their reset synchronisers, which
       release on their own clock. The bound keeps the reset wires short.
   * - the same to the D pins of ``u_request_sync.meta`` and ``u_acknowledge_sync.meta``
     - all top modes
     - First stage of the two-flop synchronisers of the four-phase request and acknowledge
       levels.
   * - the same from the clock pins of ``hold_we``, ``hold_addr`` and ``hold_wdata`` to
       ``clk``
     - all top modes
     - The held request is loaded before the request level rises and stays until the
       acknowledge falls, so the core samples it at least two core cycles after it settles.
   * - the same from ``clk`` to the D pins of ``reg_rdata``
     - all top modes
     - The core read data is stable while the acknowledge level is high, and the port loads
       it only after that level has been synchronised.
   * - ``set_false_path -setup`` from ``scan_in`` and to ``scan_out``
     - top functional modes
     - Scan data is captured only while ``scan_en`` is high, which is the shift mode. The
       hold check stays.
   * - ``set_false_path -setup`` from ``test_mode`` and ``scan_en``
     - flow variant only, both levels
     - As above, with the test pins left free.

The synchroniser, held-data and read-data exceptions name leaf pins by the register names
of the RTL (``rfc_sync`` instances ``u_request_sync`` and ``u_acknowledge_sync``, the held
registers and ``reg_rdata`` of ``rfc_top_regport``). A rename in the RTL must be followed in
``rfc_top_crossings.sdc``, or the sign-off check for unmatched names fails.

Power intent
------------

``upf/rfc_top.upf`` (IEEE 1801, version 2.1 commands) describes two domains:

========== ================================== ============= ============
Domain     Elements                           Power         Ground
========== ================================== ============= ============
PD_TOP     the top scope, except the slices   VDD           VSS
PD_SLICE   ``u_slice0`` to ``u_slice7``       VDD_SW        VSS
========== ================================== ============= ============

The power state table has two states: both supplies on (``SLICES_ON``), and VDD on with
VDD_SW off (``SLICES_OFF``). VDD_SW is switched by the board regulator, so no switch cell is
described. Eight isolation strategies, one a slice, cover every PD_SLICE output. Each clamps
to 0, sits in the parent, is powered by VDD and is enabled, active low, by that slice's own
bit of ``clamp_enable_n``. The clamps are instantiated in the RTL (``rfc_clamp``) rather than
inserted by a tool. Both domains run at 0.63 V, so there are no level shifters, and no state
is retained.

``scripts/check_clamps.tcl`` holds a synthesized or placed top netlist to the UPF. It reads
the domain, its supplies and the isolation signal from the UPF and requires that:

- every output pin of a PD_SLICE element drives exactly one ``AND2x2_ASAP7_75t_L`` and
  nothing else,
- the other input of every clamp of one slice traces back through buffers and an even
  number of inversions to one source, that slice's own bit of the isolation signal (or the
  register that drives it where synthesis renamed the net), and no two slices share a
  source,
- there are exactly 1,760 clamps,
- in a placed database, every clamp lies within 5 um above its slice and inside its width,
  and every slice supply pin is on VDD_SW or VSS.

A synthesized netlist has no supply connections, so that part is reported as not checked
for it. The script runs in the router's Tcl, with ``SLICE_LEF`` and either ``NETLIST`` or
``DEF`` in the environment (``UPF`` defaults to ``upf/rfc_top.upf``), and exits 1 on any fault.

Top floorplan and supplies
--------------------------

``flow/rfc_top/floorplan.tcl`` derives the outline from the slice abstract and the netlist.
The slice size is read from the master of ``u_slice0``. Slices are placed R0, ``u_slice0`` to
``u_slice3`` in the northern row and ``u_slice4`` to ``u_slice7`` in the southern row, on a
0.432 um grid in x (8 sites and 9 M5 tracks) and on rows in y. The channels are the largest
that stay within 12 um on that grid, and the west margin is 12 um rounded up to the grid. The
southern row sits on the core's south edge and the eastern column on its east edge. The
north strip holds every standard cell of the netlist at 30% utilisation, which leaves room
for the scan swap that follows and for the wires that cross it. With the slice outline of
134.352 x 95.040 um and the top's 7,565 um2 of standard cells, run r14 got:

================= ==========================
Item              Value
================= ==========================
Channels          11.664 um (x), 11.880 um (y)
West margin       12.096 um
North strip       43.20 um
Die               584.496 x 245.160 um
Aspect            2.384
================= ==========================

Each slice has a halo of 1.08 um in x and 0.54 um in y. Taps (``TAPCELL_ASAP7_75t_R``) are
placed 25 um apart in every row and at both row ends, so no cell is more than 25 um from a
tap in its own row. Row pieces that come out of the cut without a tap get one in the middle.
The 220 clamps of each slice, its clamp-enable register and its landing and ready registers
are held in a region of at least two rows right above the slice's north edge. The transit
registers of each column's two slices are held in a band of the strip just above. Soft
blockages keep logic out of the vertical channels, the west margin beside the slices and the
upper part of the middle channel, which carry the southern row's wires to the strip.

``flow/pins/place_pins.tcl`` places every pin by name. The north edge carries the codec
cluster's 390 pins (``enc_``, ``st_``, ``dec_``) on its western half and the fabric's 662 AXI
pins on its eastern half, each spread evenly in the order of its port list and alternating
between M5 and M7. The port lists (``codec_cluster.ports`` and ``fabric.ports``) have one line
per port: the neighbour's name, then ours, with bus bits in the order the range is written
and the first line at the west end. The west edge carries the other 195 pins on M4 and M6,
from north to south the register port with ``reg_clk`` and ``reg_rst_n``, then ``clk`` and
``rst_n``, then the test pins. A port that is in neither place stops the script.

``flow/rfc_top/pdn.tcl`` builds the grid:

======== ===================== ============================= =========================
Layer    Straps                Nets                          Where
======== ===================== ============================= =========================
M1, M2   rails                 VDD, VSS                      rows
M5       0.12 um, 5.4 um       VDD, VSS                      strip and channels
M6       0.288 um, 5.4 um      VDD, VSS or VDD_SW, VSS       everywhere
M7       0.544 um, 10.8 um     VDD, VSS or VDD_SW, VSS       everywhere
M8, M9   1.6 um, sets of 10 um VDD, VSS, VDD_SW in turn      whole die
======== ===================== ============================= =========================

Over the slices M6 and M7 carry VDD_SW and VSS from the slices' M5 pins up to M8. The slices'
VDD pins are joined to VDD_SW by an instance rule ahead of the general one. The vias from M6
to M7 and from M7 to M8 use a cut pitch of 0.078 um and those from M8 to M9 one of 0.114 um,
because the stock via arrays break the cut spacing there. M8 and M9 get the resistance of the
extraction rules (0.0084 and 0.0089) so that the flow's own drop analysis can run.

The bumps stand in a 50 um array from 25 um inside the lower left corner of the die. VSS
returns the current of both supplies, so it takes every other bump, those where column plus row
is odd. Of the others, the six in the top row, over the north strip, carry VDD and the 24 over
the slices VDD_SW. Every strap set is centred on a bump column, so a VSS bump has one VSS strap
under its 16 um pad and the other bumps two straps of their rail. ``pdn.tcl`` writes the
sign-off power sources to ``power_sources.toml`` in the block's build folder, as four points
4 um apart on each M9 strap of the bump's rail under the pad. The sign-off configuration
includes a committed copy, ``signoff/rfc_top.sources.toml``, because its function checks run
before any layout exists, and ``make check-power-sources`` fails where the copy and the built
file differ. The die holds 60 bumps: 30 for VSS, fed at 120 points, 24 for VDD_SW at 192 points
and 6 for VDD at 48.

Until run r21 the rails took the bumps in turn, 20 each, and VSS dropped 2.86% against the
top's 2.1%. M9 sets of 8 um, which put two straps of every rail under each pad, took it to
2.16%, but changed the clock tree that the flow built and the top no longer closed (runs r22
and r24), so M9 keeps its 10 um sets. The checkerboard alone changes no shape of the layout
(``runs/r22_vss_drop.rst``, ``runs/r26_top_signoff.rst``).

Checks run
----------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Check
     - Result
   * - Early sign-off of the slice on its first synthesis, both modes
     - PARTIAL: lock, sdc, constrained and exceptions pass
   * - Early sign-off of the top on its first synthesis, three modes
     - lock, constrained and exceptions pass. The sdc check passes but for the derate on the
       slices, whose view there had one table for all corners.
   * - ``check_setup`` in each mode, in the router's timer
     - clean at the slice, and at the top but for the unclocked line buffers in func_off
   * - Clamp check on the synthesized top
     - PASS, 1,760 clamps on ``clamp_enable_n``
   * - Clamp check with one clamp removed
     - FAIL, 1,759 clamps and one output unclamped
   * - Clamp check with one clamp enabled by ``test_mode``
     - FAIL, two enable sources
   * - Clamp check after global and detailed placement of the floorplan
     - PASS, every clamp in its band and the slice supplies on VDD_SW and VSS
   * - Clamp check on the floorplan with the VDD pin of one slice on VDD
     - FAIL
   * - ``check_power_grid`` on VDD, VSS and VDD_SW after the floorplan
     - every shape connected

Not run yet: the top on the slice's own abstract and views (the runs above used its planned
outline with pins on the north edge), timing after the clock tree (with reference pins), and
the drop analysis.
