===============================
Inhambane-RFC integration notes
===============================

``rfc_top`` is the compressed-reference tile writer of one codec cluster, built on ASAP7 for
1.0 GHz at the SS corner (0.63 V, 100 C). It takes 4x4 blocks of 10-bit samples from the
cluster's encode and decode pipelines on two ingest ports, gathers them into 16x16 tiles in eight
hardened slices (``rfc_slice``, instances ``u_slice0`` to ``u_slice7``), packs every complete
tile losslessly and writes it with its size header over one AXI4 512-bit write port. The top
stays on VDD and holds the register port, the status port and the released-tile bitmap. The
slices form the switched domain VDD_SW, which the board regulator turns off when the cluster
idles, and every slice output is clamped in the top.

What is seen at the ports and registers is specified in the Inhambane-RFC interface, and the
structure and its margins in the Inhambane-RFC specification.

Release 1.1 is not signed off. The slice passes sign-off. The top ends SIGNOFF OPEN with DRC as
the one open check of the sign-off command, because the command does not draw the SRAMs inside
the slice (section SRAMs), and every project check passes (section Release figures). Every
measured figure names the run that made it. The release figures are those of run r44, a clean
checkout of commit b367d56 built with ``make release`` at its defaults.

Outline and orientation
=======================

The die is 584.496 x 245.160 um (143,295 um2, aspect 2.384, floorplan check of run r44), with
its origin at the lower left corner and the core filling it (``flow/rfc_top/floorplan.tcl``).
The long side faces north, where the codec cluster and the fabric sit. Every signal pin is on
the north or the west edge, and the pin orders below hold for the block placed R0.

``flow/rfc_top/floorplan.tcl`` places the slices R0 in two rows of four on a 0.432 um grid, with
a north strip of 43.20 um above them for the port registers, router, bitmap, registers and write
merge. Each slice is 134.352 x 95.040 um.

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Row
     - Instances, west to east
     - Lower left corners (um)
   * - northern
     - ``u_slice0`` to ``u_slice3``
     - (12.096, 106.920), (158.112, 106.920), (304.128, 106.920), (450.144, 106.920)
   * - southern
     - ``u_slice4`` to ``u_slice7``
     - (12.096, 0), (158.112, 0), (304.128, 0), (450.144, 0)

The channels are 11.664 um wide between the slices of a row and 11.880 um high between the
rows (run r44). The top routes signals on M1 to M7 and the slices on M1 to M5. M8 and M9 carry
VDD, VSS and VDD_SW over the whole die in 1.6 um straps, three to a 10 um set, and the block
routes no signal on them.

Pins
====

.. list-table::
   :header-rows: 1
   :widths: 14 26 8 12 40

   * - Edge
     - Interface
     - Pins
     - Layers
     - Place and order
   * - north
     - ingest 0 (``enc_``), status (``st_``), ingest 1 (``dec_``)
     - 390
     - M5, M7
     - western half, x = 2.0 to 291.248 um, in the order of
       ``flow/pins/codec_cluster.ports``
   * - north
     - AXI write (``axi_``)
     - 662
     - M5, M7
     - eastern half, x = 293.248 to 582.496 um, in the order of
       ``flow/pins/fabric.ports``
   * - west
     - register port, clocks, resets, test
     - 195
     - M4, M6
     - y = 2.0 to 243.16 um, in the order given below

Along each span the pins are spread evenly and alternate between the two layers
(``flow/pins/place_pins.tcl``). The two port lists have one line for each port, the neighbour's
name (``rfc_enc_valid``, ``s_axi_awid[5:0]``) and then the block's. Bus bits follow the order in which
the range is written, and the first line lies at the west end, so ``enc_tag[20]`` is west of
``enc_tag[0]``. The pin script stops on a line whose two names differ in width, on a name that is
not a port of the block and on a port that has no place.

The west edge holds, from north to south, ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_we``,
``reg_addr[2]`` to ``reg_addr[11]``, ``reg_wdata[0]`` to ``reg_wdata[31]``, ``reg_ack``,
``reg_rdata[0]`` to ``reg_rdata[31]``, ``clk``, ``rst_n``, ``test_mode``, ``scan_en``,
``scan_in[0]`` to ``scan_in[55]`` and ``scan_out[0]`` to ``scan_out[55]``.

``make handoff`` writes the pins of each edge from the final layout to
``build/handoff/pins/<edge>.csv`` (port, direction, layer, position along the edge in um and
order from the edge's start), and checks that each north-edge interface follows its
neighbour's port list in ``flow/pins/`` in order.

Every output comes straight from a register. Every input goes to a register, except
``axi_awready`` and ``axi_wready``, which drive the load enables of the AW and W output
registers directly. Every signal port has a held buffer beside its pin (run r13). The outputs
``axi_awlen`` (0), ``axi_awsize`` (``3'b110``), ``axi_awburst`` (``2'b01``), ``axi_awlock`` (0)
and ``axi_wlast`` (1) are constant, because every write is a single 64-byte INCR beat.

Bumps
=====

The bumps stand in a 50 um array of 12 columns (c = 0 to 11) and 5 rows (r = 0 to 4), with
centres at x = 25 + 50 c um and y = 25 + 50 r um from the lower left corner of the die, each
with a 16 um pad (``flow/rfc_top/pdn.tcl``). Each rail has its own bumps. VSS returns the
current of both supplies, so it takes every bump where c + r is odd. Of the other bumps, the
six in the top row (r = 4, over the north strip) carry VDD and the 24 over the slices carry
VDD_SW.

.. list-table::
   :header-rows: 1
   :widths: 12 10 34 14 30

   * - Rail
     - Bumps
     - Where
     - Feed points
     - Current at the workload
   * - VSS
     - 30
     - c + r odd
     - 120
     - 278 mA
   * - VDD_SW
     - 24
     - c + r even, rows 0 to 3
     - 192
     - 211 mA
   * - VDD
     - 6
     - c + r even, row 4 (x = 25, 125, 225, 325, 425 and 525 um)
     - 48
     - 67 mA

Every M9 strap set is centred on a bump column, so a VSS bump has one VSS strap under its pad
and every other bump two straps of its rail. The power grid script writes four feed points 4 um
apart on each such strap, 360 in all, and the sign-off configuration reads a committed copy
(``signoff/rfc_top.sources.toml``), which matched the built file in run r44. The currents were
read at 0.7 V on run r21's layout, which run r26 signed off (run r22). They include the SRAM power
estimate (section SRAMs).

Supplies and isolation
======================

``upf/rfc_top.upf`` (UPF 2.1) describes two domains on three supply ports.

.. list-table::
   :header-rows: 1
   :widths: 14 46 14 12 14

   * - Domain
     - Elements
     - Power
     - Ground
     - States
   * - PD_TOP
     - the top scope, except the slices
     - VDD
     - VSS
     - ON 0.63 V
   * - PD_SLICE
     - ``u_slice0`` to ``u_slice7``
     - VDD_SW
     - VSS
     - ON 0.63 V or OFF

The power state table ``rfc_pst`` has two states, ``SLICES_ON`` (both supplies on) and
``SLICES_OFF`` (VDD on, VDD_SW off). VDD_SW is switched on the board, so the block has no switch
cell. Both rails run at 0.63 V, so there is no level shifter, and no state is retained.

Eight isolation strategies, ``iso_slice0_outputs`` to ``iso_slice7_outputs``, cover the outputs
of one slice each. They clamp to 0, sit in the parent, are powered by VDD and VSS and are enabled
by ``u_power/clamp_enable_n[k]``, active low. The strategies describe cells that the RTL
instantiates, and no tool is to insert isolation for them.

* The clamps are AND2 cells (``rfc_clamp`` instances ``u_clamp0`` to ``u_clamp7``, cells
  ``g_bit[i].u_and``), one for each of the 220 outputs of a slice, 1,760 in all. Input A takes
  the slice output and input B the slice's own clamp enable, so a clamped output reads 0. They
  are ``AND2x2_ASAP7_75t_L``, and the ECO stage may swap a slow one for ``AND2x6_ASAP7_75t_L``
  (run r21).
* Each slice has its own clamp-enable register in the top, behind which a buffer tree reaches its
  220 clamps. The registers are kept off the scan chains.
* The clamps stand in a band just above their slice's north edge. The ECO stage moves every
  clamp that placement left more than 40 um from its pin into the band next to that pin.
* ``scripts/check_clamps.tcl`` holds the placed top to the UPF in CI (one clamp for each slice
  output, one enable source for each slice, 1,760 clamps, slice supplies on VDD_SW and VSS).

The clamp simulation forces every slice output unknown on the final netlist in ``func_off``. In
run r44 it read 7,558 output samples and found none unknown.

Power-up and power-down of VDD_SW
=================================

The sequences are driven by software through the register port. All registers are in the core
domain, and a write takes effect at the ``clk`` edge at which the core performs it (W below).
Register accesses take at most 12 ``reg_clk`` cycles from the request to the acknowledge with the
core out of reset, and the next request is sampled two edges after the acknowledge, so one write
takes at most 14 ``reg_clk`` cycles (56 ns). Two writes are always more than 8 ``clk`` cycles
apart.

.. list-table::
   :header-rows: 1
   :widths: 12 14 12 62

   * - Address
     - Register
     - Access
     - Fields used here
   * - 0x004
     - CTRL
     - RW
     - [0] ``iso``, clamps set (reset 1). [1] ``slice_reset`` (reset 1)
   * - 0x008
     - STATUS
     - RO
     - [7:0] idle of slice 7 to 0, once the write merge has passed every write of the slice to
       the address stage and the W register. [8] ``slices_on``. [9], [10] context 0 or 1 waits for a frame start
   * - 0x00C
     - SHARE
     - RW
     - [4:0] ``share0``, slots of each slice for context 0 (reset 10). Context 1 gets 20 minus
       ``share0``
   * - 0x010
     - ARM
     - RW1S
     - bit ``2c + p`` arms frame set (context c, parity p)
   * - 0x014
     - AXI_ATTR
     - RW
     - [3:0] ``awcache`` (reset ``4'b0011``). [6:4] ``awprot``. [11:8] ``awqos``
   * - 0x100 + 0x40 c + 0x20 p
     - frame set
     - RW
     - BASE_LO, BASE_HI, HDR_LO, HDR_HI, COLS, ROWS at +0x00 to +0x14 (staged copy)

The power-control register holds ``iso`` and ``slice_reset``. From them the top registers the
slice reset pin, ``STATUS.slices_on`` and the eight clamp enables one edge later, at W+1, and
the slice registers its reset pin once more at W+2 (``rtl/rfc_top_power.sv``,
``rtl/rfc_slice.sv``). The ready outputs ``enc_ready`` and ``dec_ready`` are registered from
``slices_on`` and follow at W+2.

Power-up:

.. list-table::
   :header-rows: 1
   :widths: 6 38 26 30

   * - Step
     - Action
     - Length or wait
     - Effect
   * - 1
     - With VDD on and both clocks running, hold ``rst_n`` and ``reg_rst_n`` low and release
       them
     - 16 ``clk`` and 4 ``reg_clk`` cycles at least
     - CTRL reads 3, so the slices are in reset and clamped and both ingest ports are not
       ready
   * - 2
     - The board regulator switches VDD_SW on
     - keep the slice reset for 8 ``clk`` cycles at least after the rail is good
     -
   * - 3
     - Write SHARE, AXI_ATTR, the staged frame set of parity 0 for each context in use, then
       ARM
     - one write each
     - any write started after the rail is good covers the wait of step 2
   * - 4
     - Write CTRL = 1
     - slice reset pin released at W+1, slice's own reset register at W+2
     - slices out of reset, clamps still set
   * - 5
     - Write CTRL = 0
     - clamp enables and ``slices_on`` at W+1, readies from W+2
     - STATUS.slices_on reads 1 and both ports become ready

Power-down:

.. list-table::
   :header-rows: 1
   :widths: 6 38 26 30

   * - Step
     - Action
     - Length or wait
     - Effect
   * - 1
     - Stop both ingest ports at a point where every tile started is complete
     -
     - a slice with an open tile never becomes idle
   * - 2
     - Read STATUS until bits [7:0] are all 1
     - start 16 ``clk`` cycles at least after the last block. A stalled AXI port holds a bit
       at 0 while the write merge still holds writes of its slice
     - every slice idle, every write passed to the address stage and the W register; those
       writes finish in ``func_off``
   * - 3
     - Write CTRL = 1
     - clamps and ``slices_on`` at W+1, readies low from W+2
     - slice outputs read 0
   * - 4
     - Write CTRL = 3
     - slice reset pin at W+1, slice's own reset register at W+2
     - slices in reset, credit counters reloaded
   * - 5
     - The board regulator switches VDD_SW off
     - after the acknowledge of step 4
     - ``func_off``

The acknowledge of a write returns through a two-flop synchroniser in ``reg_clk``, so it comes
later than W+2 and the clamps and the slice reset have acted when software sees it.

While the slices are off, the top finishes the writes it holds, releases their tiles, answers
status queries and takes register accesses. A block waiting at the router for a frame start
stays there until the slices are on again. Setting ``iso`` or ``slice_reset`` while a slice is
not idle loses that slice's tiles, which are then never released. Full recovery takes ``rst_n``,
after which software repeats steps 3 to 5 of the power-up.

``test_mode`` at 1 opens every clamp and releases the slice reset whatever CTRL holds, so it must
stay 0 whenever VDD_SW is off.

Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 12 12 14 12 14 36

   * - Clock
     - Pin
     - Functional
     - Shift
     - Uncertainty (setup, hold)
     - Drives
   * - ``clk``
     - west
     - 1,000 ps
     - 10,000 ps
     - 30 ps, 8 ps
     - every register of the top but the register-port interface, and the eight slices
   * - ``reg_clk``
     - west
     - 4,000 ps, asynchronous to ``clk``
     - 10,000 ps
     - 120 ps, 8 ps
     - the register-port interface at the west end of the north strip

In shift both clocks run at the same period and phase from their own pins. Cell and net delays
are derated by 5% early and late (``constraints/rfc_top_clocks.sdc``). Both clocks are
propagated once the tree is built. ``clk`` must keep running while VDD_SW is off, since the top
works on in ``func_off``.

The top's tree balances each slice ``clk`` pin against the top's registers with the slice's own
insertion delay from its timing view, so the registers of both levels see the same mean arrival.
The clock figures, each from the run named, are these:

.. list-table::
   :header-rows: 1
   :widths: 62 22 16

   * - Figure
     - Value
     - Run
   * - ``clk`` at the top's 1,534 port registers, functional modes, SS
     - 689.5 to 714.9 ps
     - r44
   * - spread of the same at SS, TT and FF (at most 30 ps)
     - 25.4, 26.5, 27.4 ps
     - r44
   * - ``clk``, mean arrival (midway between early and late) over the top's 16,745 registers, SS
       and FF
     - 655.9 ps, 400.1 ps
     - r44
   * - ``clk``, the same over the slices' 57,072 registers, SS and FF
     - 650.6 ps, 399.1 ps
     - r44
   * - worst slew in the clock tree, SS
     - 68.3 ps
     - r44
   * - ``reg_clk`` at its 79 port registers, SS
     - 80.2 to 81.3 ps
     - r44
   * - ``reg_clk`` spread at its port registers
     - 1.2 ps
     - r44

The ECO stage sets this balance. Ahead of the routed repair it adds an RVT buffer beside the pin
buffer of each slice ``clk`` pin that arrives more than 20 ps ahead of the latest, so that hold
repair sees the later clock. After the repair it moves the buffers that drive an early slice
``clk`` pin alone to RVT, makes the leaves of late port registers faster by threshold voltage
first and by drive after that, and slows the leaves of early ones by up to two steps
(``flow/rfc_top/eco.tcl``, ``flow/rfc_top/clock_balance.tcl``). The clock figures come from
``make checks`` on the sign-off parasitics.

Every port budget counts from the mean arrival of its clock at the block's registers, not from
the clock pin (``at_mean_arrival`` in ``constraints/rfc_top_ports.sdc``). The chip's tree must
therefore bring ``clk`` to the neighbours' port registers at the mean arrival of the top's
registers, about 656 ps after the block's ``clk`` pin at SS (the sign-off command's mean arrival
of ``clk``, run r44). The spread over the block's port registers is part of the sign-off timing
of the ports, which passes, and it stays within the specification's 30 ps at every corner (25.4
ps at SS, 26.5 ps at TT, 27.4 ps at FF, run r44).

.. list-table::
   :header-rows: 1
   :widths: 14 24 24 38

   * - Reset
     - Minimum
     - Resets
     - Timing
   * - ``rst_n``
     - 16 ``clk`` cycles, ``clk`` running
     - the whole core domain, CTRL back to 3
     - asserted asynchronously, released by a synchroniser two ``clk`` edges after the rise
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles, ``reg_clk`` running
     - the register-port interface only
     - the same in ``reg_clk``

Both resets reach only their synchronisers, within a bound of 1,000 ps and with no hold check
(``constraints/rfc_top_crossings.sdc``). The first edge that acts normally is the third after
the rise, or the fourth if the rise falls in the synchroniser's setup window. The fabric must be
reset with ``rst_n``, as the AXI protocol requires, so that no B response of a write issued
before the reset arrives after it.

Port budgets
============

The constraints have one file for each mode, which sets the periods and case analysis and
sources the common files for clocks, ports and crossings.

.. list-table::
   :header-rows: 1
   :widths: 12 30 28 30

   * - Mode
     - File
     - Case analysis
     - What is timed
   * - ``func_on``
     - ``constraints/rfc_top_func_on.sdc``
     - ``test_mode`` 0, ``scan_en`` 0
     - every functional path, slices powered
   * - ``func_off``
     - ``constraints/rfc_top_func_off.sdc``
     - as ``func_on``, and 0 on pin B of every clamp
     - the top alone, with no path from a slice output
   * - ``shift``
     - ``constraints/rfc_top_shift.sdc``
     - ``test_mode`` 1, ``scan_en`` 1
     - scan paths, both clocks at 10 ns

The budgets are the same in every mode (``constraints/rfc_top_ports.sdc``, with the sign-off
configuration giving the shift mode the same figures).

.. list-table::
   :header-rows: 1
   :widths: 14 40 12 12 12 10

   * - Interface
     - Ports
     - Clock
     - Input
     - Output
     - Modes
   * - ingest
     - ``enc_*``, ``dec_*`` (the readies as outputs)
     - ``clk``
     - 400 ps
     - 400 ps
     - all
   * - status
     - ``st_req_*`` in, ``st_rsp_*`` out
     - ``clk``
     - 450 ps
     - 450 ps
     - all
   * - AXI write
     - ``axi_*`` (``awready``, ``wready`` and the B channel as inputs, ``bready`` as output)
     - ``clk``
     - 500 ps
     - 500 ps
     - all
   * - register port
     - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata`` in, ``reg_ack``, ``reg_rdata`` out
     - ``reg_clk``
     - 1,600 ps
     - 1,600 ps
     - all
   * - test
     - ``test_mode``, ``scan_en``, ``scan_in[54:0]``, ``scan_out[54:0]``
     - ``clk``
     - 2,500 ps
     - 2,500 ps
     - all
   * - test
     - ``scan_in[55]``, ``scan_out[55]`` (the ``reg_clk`` chain)
     - ``reg_clk``
     - 2,500 ps
     - 2,500 ps
     - all

* Every minimum delay is 0 ps, so each port keeps a hold check against its own register.
* Every input is driven by a ``BUFx2_ASAP7_75t_L`` and every output loaded with 5 fF. The design
  limits are 160 ps of transition and a fanout of 32.
* In the functional modes the setup check from ``scan_in`` and to ``scan_out`` is dropped, and
  the hold check stays. Scan data is captured only in shift.
* ``axi_awready`` and ``axi_wready`` leave 1,000 - 500 - 30 = 470 ps inside the block for the
  enable logic and the setup of the AW and W registers.
* The register-port crossing is bounded by one core period at the synchronisers' first stages,
  the held request and the read data (``constraints/rfc_top_crossings.sdc``). These exceptions
  name leaf pins inside the block, so chip-level timing must read them with the block's netlist.

Scan
====

Flip-flops reset synchronously, and only the two reset synchronisers reset asynchronously. They
are not on a chain, nor are the clamp-enable registers. The chains are stitched in layout after
the first global placement, each ends on a register with a reset, and no chain mixes clocks.

.. list-table::
   :header-rows: 1
   :widths: 20 14 36 16 14

   * - Chains
     - Clock
     - Pins
     - Flip-flops a chain
     - Run
   * - 6 in each slice, 48 in all
     - ``clk``
     - slice k chain i on ``scan_in[6k+i]``, ``scan_out[6k+i]``
     - 1,188 to 1,189
     - r44
   * - 7 in the top
     - ``clk``
     - ``scan_in[54:48]``, ``scan_out[54:48]``
     - 2,390 to 2,391
     - r44
   * - 1 in the top
     - ``reg_clk``
     - ``scan_in[55]``, ``scan_out[55]``
     - 125
     - r44

The 56 chains hold 73,900 flip-flops (run r44). Shift runs at 10 ns on ``clk`` and ``reg_clk``
with ``test_mode`` and ``scan_en`` at 1, so the longest chain loads in about 24 us. ``test_mode``
opens the clamps and releases the slice reset, which lets the slice chains shift out through
their clamps. ``scan_en`` selects the scan input of every flip-flop and the test enable of every
clock gate (``ICGx1_ASAP7_75t_L``). The constraints have a shift mode and no capture mode. In
function the chip holds ``test_mode`` and ``scan_en`` at 0.

The gate-level shift simulation passed through every chain of the final netlists in run r44
(2,591 shift cycles, no failed bit).

SRAMs
=====

Each slice holds four ``fakeram_256x64`` banks of the ASAP7 platform (single port, 256 words of
64 bits, 16.72 x 42.00 um, 139 signal and clock pins on the west edge on M4), 32 in the block. The
project has their abstract only: the LEF, one typical Liberty that stands in at every corner (218 ps
clock to output, 50 ps setup) and the simulation model ``sim/fakeram_256x64.v``. The GDS stream
(``flow/lib/gds.py``) writes them as empty cells named ``fakeram_256x64``, in the slice GDS and
in the top GDS that contains it. The chip team must merge the memory's own layout into the GDS
under that name.

This is also why the top's DRC stays a listed open item of the sign-off (``signoff/pending``).
The slice's M4-to-M5 supply vias over the SRAM pins leave M4 pads of 0.216 x 0.096 um. The slice's
own run takes them as part of the SRAM pins and passes, but at the top the SRAMs are not drawn,
and the pads are judged bare. In run r44 they gave 859 markers of rule M4.W.3 in 20 of
the 295 windows drawn, and ``make check-sram-markers`` found every marker on an SRAM pin. Once the SRAM
layout is merged, the chip's DRC judges these pads together with the SRAM pins under them.

Views
=====

``make handoff`` writes every view that integration reads to ``build/handoff/``, from the final
layouts of both levels and the sign-off run, with ``build/handoff/MANIFEST``, which lists each
file with its size, SHA-256 and the command that wrote it. Nothing generated is kept in the
repository; ``make release`` rebuilds the views of release 1.1 from a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - View
     - Files in ``build/handoff/``
   * - layout
     - ``gds/rfc_top.gds`` (the top merged with the slice, cells kept as instances) and
       ``gds/rfc_slice.gds``, streamed with the platform's layer map; the SRAMs are empty cells
       named ``fakeram_256x64`` (section SRAMs)
   * - abstracts
     - ``lef/rfc_slice.lef`` (as the top reads it) and ``lef/rfc_top.lef`` (outline, pins on their
       edges and layers, obstructions on M1 to M7, supply pins on M8 and M9 under the bumps)
   * - timing models
     - ``lib/rfc_slice.<corner>.lib`` and ``lib/rfc_top.<corner>.lib`` for SS, TT and FF, each
       written in a session of its own in ``func_on`` from an SDC without ``set_driving_cell``;
       ``lib/port_comparison.txt`` times the top's ports with its model against the extracted
       layout
   * - netlists
     - ``netlist/rfc_top.v``, ``netlist/rfc_slice.v``, and the power-aware ``netlist/*.pg.v`` with
       every cell's supply pins connected as the UPF says
   * - parasitics
     - ``spef/rfc_top.<corner>.spef`` and ``spef/rfc_slice.<corner>.spef``; the platform has one
       set of extraction rules, so the corners' files hold the same values
   * - constraints
     - ``sdc/rfc_top.<mode>.<corner>.sdc`` for ``func_on``, ``func_off`` and ``shift``, and
       ``sdc/rfc_slice.<mode>.<corner>.sdc`` for ``func`` and ``shift``, as sign-off read them, in ns
       and fF (``set_cmd_units -time ns -capacitance fF`` before reading them, since the platform's
       Liberty is in ps)
   * - power intent
     - ``upf/rfc_top.upf`` and ``upf/check.txt``: every slice supply pin on VDD_SW, every top cell
       and clamp on VDD, every clamp enabled from its always-on register
   * - pins
     - ``pins/north.csv``, ``west.csv``, ``east.csv``, ``south.csv`` and ``pins/check.txt``
   * - timing reports
     - ``timing/rfc_top.summary.txt`` and the ten worst endpoints of ``func_on`` and ``func_off``,
       setup and hold at SS, TT and FF, from the sign-off run, each with its full path, timed again
       on the sign-off run's layout, parasitics and constraints at sign-off's slack
   * - IR reports
     - ``ir/func_on.txt`` (sign-off's analysis) and ``ir/func_off.txt`` (the project's analysis,
       written only once it agrees with sign-off in ``func_on`` within 10%), a voltage map of each
       rail in each state, and ``ir/func_on.bumps.tsv``
   * - bumps
     - ``bumps/rfc_top.bumps.tsv`` and ``bumps/rfc_top.bumps.txt``: each bump's rail, place and
       current at the workload

The top's timing model gives each output one clock-to-output delay, the latest of its bits.
Against the extracted layout it is therefore up to 51.7 ps pessimistic in setup and up to 74.7 ps
optimistic in hold at the AXI outputs at SS, 38.3 ps at the status outputs, and exact at every
input (``lib/port_comparison.txt``, run r44). Time the hold of the neighbours' input registers
with the netlist and SPEF, or take the spread off the model's hold slack.

The constraints themselves are ``constraints/rfc_top_func_on.sdc``, ``rfc_top_func_off.sdc``,
``rfc_top_shift.sdc`` and the files they source, and the pin orders of the north edge come from
``flow/pins/codec_cluster.ports`` and ``flow/pins/fabric.ports``.

Release figures
===============

Run r44 is ``make release`` at its defaults on a clean checkout of commit b367d56
(``runs/release_1_1.rst``): both levels from RTL to GDS, both sign-offs, the project's checks, the
gate-level runs, the sign-off command's release runs and the hand-off views.

.. list-table::
   :header-rows: 1
   :widths: 36 24 40

   * - Figure
     - Limit
     - Run r44
   * - sign-off of the slice
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - sign-off of the top
     - SIGNOFF PASS
     - SIGNOFF OPEN, 29 checks passed, DRC open as a ``tool:`` row
   * - setup, ``func_on`` and ``func_off``
     - 0 or more
     - +8.0 ps (SS)
   * - hold, every mode
     - 0 or more
     - +5.3 ps (FF)
   * - setup, ``shift``
     - 0 or more
     - +740.0 ps (SS)
   * - flat timing of both levels, every mode
     - 0 or more
     - setup +7.8 ps (SS), hold +5.3 ps (FF)
   * - slew
     - 160 ps
     - no pin over at any corner, worst 148.9 ps (SS)
   * - static drop at the workload, fed at the bumps
     - 2.1% (the top's share)
     - VDD 1.55%, VDD_SW 1.23%, VSS 1.93%
   * - drop of both levels at 1.25 times the workload
     - 3%
     - VDD 1.94%, VDD_SW 1.72%, VSS 2.58%
   * - drop in ``func_off`` at 1.25 times the workload (project's analysis)
     - 3%
     - VDD 0.73%, VSS 1.08%
   * - DRC
     - no class beyond a stock block's
     - 859 M4.W.3 markers, all on SRAM pins
   * - clock spread at the port registers, SS, TT, FF
     - 30 ps
     - 25.4, 26.5, 27.4 ps
   * - SLVT share
     - 35%
     - top 14.6%, slice 1.9%, chip 5.2%
   * - die area
     - 143,300 um2
     - 143,295 um2
   * - power at the workload (TT)
     - none
     - 195.5 mW
   * - throughput of the bench workload
     - 32 samples a cycle
     - 32.0
   * - slice, setup and hold
     - 0 or more
     - +35.8 ps (SS), +11.1 ps (FF)
   * - slice, static drop
     - 0.3%
     - 0.141%

These figures rest on estimates:

* SRAM power. Each bank counts at its Liberty's 2.82 mW at 1 GHz, 90.2 mW for the 32 banks. The
  Liberty is abstract and typical-only, so the power at the workload, the rail currents and every
  drop figure that includes the banks are estimates.
* SRAM timing. The single typical Liberty stands in at SS and FF, so every bank path of the slice
  is an estimate. The slice derates its own delays by 10% instead of 5%, and its bank inputs carry
  50 ps of hold margin (run r02).

Known limits
============

Three cases of the interface stay open in this version (the Inhambane-RFC interface, section
Known limits, and the Inhambane-RFC design review, rows R13 and R14). The first two stall a port
until ``rst_n``, and the third can answer a tile released before it is in memory, so the codec
and software must keep clear of all three.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Case
     - What the block does
     - What the neighbour or software must do
   * - A frame with a missing block, for example after a decode error (R13)
     - The frame never completes. The first block of the frame two later waits at the router
       for ever, and its port stalls until ``rst_n``. STATUS bit 9 or 10 then stays 1 while the
       ARM bit of the waiting frame's set reads 1.
     - The codec sends every block of every tile inside COLS x ROWS, once, in every frame, also
       after a decode error. When software sees the wait bit stay set with the set armed, the
       chip must apply ``rst_n``, and software then repeats steps 3 to 5 of the power-up.
   * - More open tiles in one slice than the context's share, with the blocks that would
       complete them behind the waiting block (R14)
     - The port waits for a slot that never frees and stalls until ``rst_n``. The other port
       goes on. STATUS has no bit for this wait.
     - The codec keeps at most SHARE.share0 open tiles of context 0, and at most 20 minus
       share0 of context 1, among the tiles of equal ``tile_x mod 8``. A filter-delayed order
       needs COLS / 8 + 1 slots a slice, which fits frames up to 72 tiles (1,152 samples) wide
       at the reset share of 10 and up to 152 tiles at 20. Software can write SHARE = 20 when
       only the encode port runs and 0 when only the decode port runs. Wider frames need an
       order that keeps fewer tiles open.
   * - A second full copy of a tile already released
     - The copy is packed, written again and released again. The frame's release count then runs
       ahead, so a missing tile can answer released and a fetch can read a tile before it is in
       memory. A full copy counts no error.
     - The codec never resends a tile of a frame. Partial copies are dropped or purged and
       counted in ERR_COUNT, which software can read. Blocks outside the frame (``tile_x >= COLS``
       or ``tile_y >= ROWS``) are not supported either.
