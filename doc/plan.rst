=============================
Inhambane-RFC specification
=============================

Inhambane-RFC is the compressed-reference tile writer of one codec cluster.
It takes reconstructed 10-bit samples as 4x4 blocks from the cluster's encode
and decode pipelines, gathers them into 16x16 tiles, packs each complete tile
losslessly and writes it with a 64-bit size header over one AXI4 512-bit write
port. A released-tile bitmap answers status queries from motion-compensation
fetch, so a read that runs ahead of the writer waits only for its own tile.

The design is built on ASAP7 for 1.0 GHz at the SS corner (0.63 V, 100 C) as
two levels. The hardened slice ``rfc_slice`` is placed eight times under the
always-on top ``rfc_top``. What is seen at the ports and registers is
specified in the Inhambane-RFC interface. This document gives the structure,
the floorplan and clocking, and the derivation of the main sizes and margins.

Levels and names
================

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Item
     - Name
     - Notes
   * - Top level
     - ``rfc_top``
     - supply VDD, always on
   * - Partition
     - ``rfc_slice``
     - instances ``u_slice0`` to ``u_slice7``, supply VDD_SW
   * - Slice parameter
     - ``LANES``
     - packer lanes, 16 by default, 8 or 16 legal
   * - Core clock
     - ``clk``
     - 1.0 ns
   * - Register clock
     - ``reg_clk``
     - 4.0 ns, asynchronous to ``clk``
   * - Resets
     - ``rst_n``, ``reg_rst_n``
     - active low, asserted asynchronously, released through a synchroniser
   * - Top modes
     - ``func_on``, ``func_off``, ``shift``
     - ``func_on`` is the main mode
   * - Slice modes
     - ``func``, ``shift``
     -
   * - Supplies
     - ``VDD``, ``VDD_SW``, ``VSS``
     - VSS is shared

Slice k owns the tiles with ``tile_x mod 8 = k``. Frames are up to 256 x 256
tiles (4096 x 4096 samples). Blocks may arrive in any order inside a frame.

Data flow and pipeline
======================

Each ingest port has a two-entry skid buffer at the top. Its head goes to the
router, which checks the frame logic and a credit counter for the pair (port,
slice) and launches the block on the port's broadcast bus with a one-hot slice
valid. All slice inputs and outputs are registered at the slice pins, and the
wire between the router register and the slice input register is a whole
cycle of flight with no logic in it. Each port's broadcast register has one
copy for the western four slices and one for the eastern four, so that the
copy for the far slices can sit between the skid buffer and them. ``share0``
is registered again per half in the same way.

In the slice, each port has its own input queue, bypassed when empty. An
arbiter takes one head per cycle and looks it up in the 20-slot tile table in
the same stage that allocates a slot, so the next block sees the allocation.
The arbiter stays with the queue it served last while that queue's head
continues the same tile, and alternates between ready heads otherwise. Two
ports that meet on one slice therefore fall a tile apart instead of sharing it
in step.

The ingest pipeline, counted in clock edges after the accepting edge E0:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Event
   * - E0
     - block accepted into the skid buffer (valid and ready high)
   * - E1
     - router register loaded, credit taken
   * - E2
     - slice input register
   * - E3
     - lookup and slot allocation done, landed mask and width code stored
   * - E4
     - bank address and data registered at the SRAM pins
   * - E5
     - bank write edge

An uncontended block is in its bank at E5, one cycle inside the required six.
A tile is complete at E3 of its last block, but that block is written only at
E5. The packer's first read is registered at E4 at the earliest, and a read
that meets a write on the same bank yields to it, so no word is read before it
is written.

Credit loop and queue depth
---------------------------

A credit returns to the top for each block that leaves a queue (a bypass
counts as leaving). The loop for one credit:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Event
   * - t
     - router register loaded, credit counter decremented
   * - t+1
     - slice input register
   * - t+2
     - block leaves the queue, slice credit register set
   * - t+3
     - top credit capture register (after the clamp and a cycle of flight)
   * - t+4
     - credit counter incremented
   * - t+5
     - earliest launch that uses the returned credit

The loop is five cycles, so five credits sustain one block per cycle on one
slice. Each port has six credits and six queue entries. The sixth lets a
port keep its full rate across one cycle in which the arbiter serves the other
port, because the block waits in the queue while the router goes on
launching. A queue cannot overflow, since no more blocks can be between the
router and the arbiter than the port holds credits.

Slice storage
-------------

Each slice has four ``fakeram_256x64`` banks (single port, no write mask)
behind the ``rfc_bank`` wrapper, 32 banks in the design. A block's 160 bits
are three words of 6, 6 and 4 samples. Word ``w = 3 x blk + k`` of slot ``s``
lies in bank ``w mod 4`` at row ``12 s + w div 4``. One block therefore writes
three different banks in one cycle, a slot takes 48 words, and 20 slots take
240 of each bank's 256 rows. Writes have priority over packer reads.

The SRAM's read data is registered at the clock edge and is unknown after a
cycle in which ``ce_in`` was low. The packer uses ``rd_out`` only in the cycle
after it issued a read, to keep the four-state simulation clean.

Tile table and shares
---------------------

Each of the 20 slots holds valid, context, frame parity, ``tile_y``, the tile
column (``tile_x div 8``), a 16-bit landed mask, the 16 width codes and an
age. The slots are shared out between the contexts by the SHARE register (10
and 10 after reset, 20 and 0 when one port is idle). A head that needs a new
slot while its context holds its share waits, and the other queue's head may
pass it. A context over its share therefore stalls only its own port. The
limit this puts on open tiles is stated in the Inhambane-RFC interface,
section Ingest ports.

A slot matches its tile until it is freed after the packer's last read. A
block for a landed position or for a complete tile is dropped and counted as
an error. A new frame purges, in all slices and in order with its port's
blocks, the incomplete slots of the same context and frame parity.

Width unit and packer
---------------------

On ingest, a 16-lane width unit computes each block's 15 residuals and its
width code, which is stored with the mask bit. The header is therefore known
when the tile completes.

The packer takes complete slots in the order in which they completed. For
each it sends the descriptor (context, frame parity, tile, widths), reads the
16 blocks in order, packs each group in ``16 / LANES`` cycles and sends the
packed stream as 128-bit words, padded to whole 512-bit lines. The slot is freed after its last read. The descriptor of
the next tile may be sent before the last word of the current one, and the
word stream follows descriptor order.

Packing format
==============

A group is one 4x4 block with samples ``s(r, c)``. Sample ``s(0, 0)`` is the
base and is stored raw in 10 bits. Each other sample is predicted from its
left neighbour, or from the sample above it in column 0:

* ``c > 0``: residual ``s(r, c) - s(r, c-1)``
* ``c = 0``: residual ``s(r, 0) - s(r-1, 0)``

Residuals are 11-bit signed values. The width ``w`` is the smallest
two's-complement width that holds all 15 residuals (``w = 0`` when all are
zero, ``w = n`` holds -2^(n-1) to 2^(n-1)-1).

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - Width
     - Code
     - Group layout, lowest bit first
   * - 0 to 9
     - ``w``
     - base (10 bits), then the 15 residuals in raster order skipping (0, 0),
       ``w`` bits each, 10 + 15w bits in all
   * - 10 or more
     - 10
     - the 16 samples raw in raster order, 160 bits

Groups 0 to 15 are concatenated lowest bit first, group 0 at bit 0, each
field with its least significant bit first. The stream is padded with zeros to
a whole number of 512-bit lines. Line ``l`` is stream bits
``[512l+511 : 512l]``, and packed word ``j`` is stream bits
``[128j+127 : 128j]``. The header holds the 16 codes, code ``g`` at bits
``[4g+3 : 4g]``. Prediction does not cross a group, so groups and tiles decode
independently.

A tile is at most 16 x 160 = 2,560 bits, its fixed footprint of five 64-byte
lines (320 bytes). The smallest tile is 160 bits, one line.

Write merge and tracking table
==============================

Every clamped slice output except scan passes a landing register placed in
the slice's clamp band, next to the slice's own clamp-enable register. The path
from the slice's output register through the clamp to the landing register
stays short. In the same way, the merge's ``desc_ready`` and ``pk_ready`` cross
the die as permits and are registered again in the band, and these ready
registers drive the slice pins. Credits and ``idle`` go from the landing
register straight to the router and the register block. The flight from the
south-western band to the merge is about 650 um, more than a cycle at the slow
corner, so descriptors and words pass a second register (the transit register)
at the merge's input, and ``err`` passes one on its way to the error counter.
The floorplan holds the transit registers in a band of the strip above the
slice's column, which splits the flight from a southern slice into two cycles.

In the merge, each slice has a tile register and one 512-bit line slot of four
packed words. The transit register holds the descriptor until its header has
left, since a descriptor permit is given only while none is held. Each line is
written as its
own single-beat AXI write, so lines of different slices can follow each other
without interleaving a burst. The header is a single-beat write with eight
strobe bytes. Requests are served round robin over the slices. The address and
strobe format is in the Inhambane-RFC interface, section AXI write port.

A permit given at edge P reaches the slice pin in cycle P+1, so the item it
lets through is handed over at edge P+2, is in the landing register in cycle
P+2 and in the transit register in cycle P+3. Until then the merge counts the
permit as an item in flight:

* A descriptor permit is given only while no descriptor is held and no
  descriptor permit is in flight, so the merge asks for a descriptor every
  fourth cycle until one comes.
* A word permit is given while the tile has more words left than permits in
  flight and the slot has a free place beyond them. A slot whose write is done
  in the current cycle counts as empty. Up to four word permits are in flight.

One slot is enough for the full rate. Four words and their write take about
ten cycles a line, so a tile of five lines (incompressible) leaves its slice in
about 58 cycles, and the two ports deliver one tile to each slice every 64
cycles. With the AXI port always ready, such a tile's writes span 48 cycles
from the first to the last.

A write is done one edge after both the address stage and the W register have
taken it, so the AXI readies drive only the channel registers and the done
flags. The address stage holds the head entry's set, tile index, line number
and tracking entry, gathered from its slice, and the AW register loads the
address formed from the stage one cycle later. The header's 64-bit lane is
decoded once, when the tile register is loaded, and each quarter of the W
register has its own copy of the head entry.

The write path, counted from the edge T at which the slice hands over an item:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Event
   * - T
     - descriptor or word in the landing register
   * - T+1
     - descriptor or word in the transit register
   * - T+2
     - descriptor held, or word in its line slot
   * - T+3
     - descriptor: tracking entry taken and address pipeline started (at the
       earliest)
   * - T+4
     - last word of a line: line in the W register and the address stage (at
       the earliest)
   * - T+5
     - last word of a line: address in the AW register (at the earliest)
   * - T+10
     - descriptor: tile register loaded with the addresses, header requested
   * - T+12
     - descriptor: header in the W register and the address stage (at the
       earliest)
   * - T+13
     - descriptor: header address in the AW register (at the earliest)

Counted from the edge at which the slice loads its output register, the
landing and transit registers add two cycles to each of these paths against
a merge that reads the clamps directly, and the ready register adds one cycle
between a permit and the transfer it allows.

The descriptor allocates an entry of the 32-entry tracking table (its index is
the AWID) and loads it with the tile's write count, the lines given by its
widths plus the header. Each B response counts its entry down, and at zero the
tile is released to the bitmap and the entry freed. Counting from the
descriptor keeps a tile from being released while a line is still to be
issued.

Tracking table size
-------------------

Both ports at full rate complete 2 / 16 = 0.125 tiles per cycle. An
incompressible tile needs five lines and a header, six writes, so the AXI port
carries 0.125 x 6 = 0.75 writes per cycle. An entry is held from the
descriptor to the tile's last B response. With 32 entries at 0.125 tiles per
cycle, each entry may be held for 32 / 0.125 = 256 cycles (equally, 32 x 6 =
192 writes outstanding at 0.75 per cycle). An incompressible tile takes about
58 cycles to leave its slice through the merge, so the table keeps full rate
with a write-response latency of up to about 256 - 58 = 200 cycles. Beyond
that the descriptor handshake stalls and the packers back up, which slows the
ports but loses nothing.

Frames, bitmap and status
=========================

Each context has two sets of frame registers, one per frame parity, each with
a staged set that software writes and an active set that addresses use. The
first block of the other parity starts the new frame at the router once the
frame two back is complete and the staged set is armed. The staged values are
copied to the active set at that start, and the old newest frame retires. The
rules are in the Inhambane-RFC interface, section Frames.

Per context, the bitmap holds the newest frame's base row B, exact bits for
rows B to B+7 (8 x 256 bits, circular by row mod 8), a release count for each
of those rows and a release count for the frame. The base advances when its
row's count reaches the frame width, at most one row per cycle, and the row
that enters is empty. A retiring frame keeps only its base row and its count
of outstanding tiles. The eight exact rows cost 2 x 4 x 256 = 2,048 more
flip-flops than four rows would, and they let tiles of a 128x128 superblock
row (eight tile rows) answer as soon as each is written.

The status port answers three cycles after the query, one cycle inside
the required four. The answer rules are in the Inhambane-RFC interface,
section Status port.

Throughput
==========

Two ports at one block per cycle each carry 32 samples per cycle. Each slice
takes one block per cycle from its queues and packs 16 samples per cycle at 16
lanes (8 at 8 lanes). The write merge paces its output at about ten cycles a
line, so an incompressible tile leaves its slice in about 58 cycles. With tile
columns spread over eight slices, the ports deliver one tile to each slice
every 64 cycles. The AXI port sustains one write per cycle against the 0.75
needed. At the reset share, one port can send at least 160 blocks of
incompressible tiles into one slice at one block per cycle.

The workload run feeds incompressible noise frames on both ports at full
rate, both ports starting in the same cycle on frames of equal size, with the
AXI port always ready and a fixed B response latency. It sends one frame of
64 x 8 tiles on each port at a B latency of 40 cycles, and each frame start
costs its port one cycle. It prints
``FIGURE samples_per_cycle <value>``, which must be at least 32.0. The
steady-state window is defined on clock edges:

* Blocks accepted on both ports are counted together in edge order.
* E_start is the edge at which the 256th block is accepted.
* E_end is the edge at which the last block of the measured run is accepted.
  The measured run ends with the first port to run out of blocks, so E_end is
  the earlier of the two ports' last acceptance edges.
* N is the number of blocks accepted at edges after E_start up to and
  including E_end.
* ``samples_per_cycle = 16 N / (E_end - E_start)``, printed with three
  decimals.

The run must offer blocks on both ports at each edge of the window. Because
the ports fall about a tile apart at the start, one port finishes up to 16
cycles after the other. Counting that tail, in which only one port is
accepting, would read below 32 for a design without stalls, so the window
ends with the first port to finish.

Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 16 40

   * - Clock
     - Period
     - Setup uncertainty
     - Hold uncertainty
     - Use
   * - ``clk``
     - 1.0 ns
     - 30 ps
     - 8 ps
     - all registers except the register-port interface
   * - ``reg_clk``
     - 4.0 ns
     - 120 ps
     - 8 ps
     - register-port interface
   * - ``clk``, ``reg_clk`` in shift
     - 10 ns each
     - 30 ps, 120 ps
     - 8 ps
     - scan shift, driven from the same pins

All configuration and status registers are in the core domain, so the
power-control register, the clamps and the bitmap share one clock. The only
crossings are the register port's request and acknowledge levels, which pass
``rfc_sync`` synchronisers, its address and data hold registers, which the
core reads only while the request level is stable, the core's read data,
which the port loads only after the acknowledge level has been synchronised,
and the two reset synchronisers. Each of these paths is bounded to one core
period and has no hold check. There is no clock group between the two clocks.

``clk`` enters at the west edge and drives the top's tree and the eight slice
``clk`` pins. The top's tree balances each slice pin against its sinks using
the slice's insertion delay from the slice timing view, so registers on both
sides of the boundary see the same mean arrival. ``reg_clk`` drives only the
register-port interface at the west end of the north strip.

The routed tree does not keep that balance by itself. It reached the eight
slice pins 47 ps apart at SS, and its leaves spread the top's port registers
over 37.9 ps (run r21). The ECO stage therefore balances the clock in three
steps (``flow/rfc_top/clock_balance.tcl``). Ahead of the routed repair, a slice
pin more than 20 ps ahead of the latest one gets a BUFx12f beside its pin buffer,
so that hold repair sees the later clock. After the repair, the buffers that
drive an early slice pin alone move from LVT to RVT, the leaves of late port
registers get a faster threshold voltage and then a faster buffer, and the
leaves of early port registers get a slower threshold voltage and then a
smaller buffer. Each leaf moves only where the paths through its registers keep
their setup and hold margin (``runs/r27_r31_clock_balance.rst``,
``runs/r40_r43_top_eco.rst``). On the layout of release 1.1 the port registers
spread over 25.4 ps at SS, 26.5 ps at TT and 27.4 ps at FF, and the mean
arrivals of the two levels' registers lie 5.3 ps apart at SS (run r44,
``runs/release_1_1.rst``).

The insertion delay at the top's registers is about 656 ps at SS in release
1.1 (run r44, the sign-off command's mean arrival of ``clk``). It is set by
the slices: their own tree takes about 190 ps from the clock pin (the view's
clock tree paths at SS), and the top's tree takes 300 to 340 ps to reach the
eight pins across the die, in seven buffer stages of 30 to 55 ps each on the
strip's long wires. The top's registers are balanced against that sum, six
stages further and behind the clock gates. A shorter insertion delay needs the
tree built again with fewer and stronger trunk stages, which moves every
balance above; that build was not run.

The project's clock check measures, at each level, mode and corner, the
spread of clock arrivals over the port registers and holds it to 3% of the
clock's period in that mode. For ``clk`` in the functional modes that is 30 ps,
the skew bound that the slice's tree is built to. A port register is one that a
path timed in the mode joins to a port, so the scan chains' first and last
registers count in shift alone. The check prints the insertion delay
and fails on any clock-tree pin whose slew is over the SDC's 160 ps.

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - Mode
     - Level
     - Conditions
   * - ``func_on``
     - top
     - ``test_mode`` 0, VDD_SW on, clamps open
   * - ``func_off``
     - top
     - ``test_mode`` 0, VDD_SW off, clamps set, so the clamp outputs are 0
       and no slice path is timed
   * - ``shift``
     - top
     - ``test_mode`` 1, ``scan_en`` 1, both clocks at 10 ns
   * - ``func``
     - slice
     - ``test_mode`` 0, ``scan_en`` 0
   * - ``shift``
     - slice
     - ``test_mode`` 1, ``scan_en`` 1, ``clk`` at 10 ns

Power domains
=============

The slices form the domain VDD_SW, which the board regulator switches off
when the cluster idles. The top, with the register port and the bitmap, stays
on VDD. There is no power switch cell, no retention and no level shifter,
since both rails run at the same voltage. The UPF describes the two domains,
the supplies and the clamps, and netlists, grid and LVS follow it.

Each slice output passes an ``rfc_clamp`` AND2 cell (``AND2x2_ASAP7_75t_L``)
in the top, placed just outside the slice's pins, so a clamped output reads 0.
There are 220 outputs a slice, 1,760 clamps in all. Each slice's clamps are
driven by its own copy of the clamp-enable register (``clamp_enable_n[k]``),
so every enable tree stays beside its slice. The power-control register CTRL
in the core domain holds ``iso`` (clamps set) and ``slice_reset``, both set
by ``rst_n``. The slice reset pin and the eight clamp enables are registered
in the top, all from the same CTRL state.
``test_mode`` opens the clamps and releases the slice reset, so scan can shift
through the slices. Both ingest ports are not ready while a slice is in reset
or clamped. The power-up and power-down sequences are in the Inhambane-RFC
interface, section Power-up and power-down.

Floorplan
=========

Slice outline
-------------

The banks set the slice's lower half. A ``fakeram_256x64`` is 16.72 x 42.00 um
in the kit's LEF, and all of its 139 signal and clock pins lie on its west
edge on M4. The banks stand along the south edge as two mirrored pairs, the
western bank of each pair MY (pins facing east) and the eastern bank R0, with
a pin channel between them.

* The channel faces 2 x 139 = 278 pins. Leaving northwards on M3 (0.036 um
  pitch) and M5 (0.048 um pitch), about 48.6 tracks per um, they need 5.7 um.
  The channel is 8.0 um.
* The channel is a placement blockage. Tap insertion leaves rows shorter than
  14 um beside a macro without taps, so cells are not placed there.
* A pair is 16.72 + 8.00 + 16.72 = 41.44 um wide. It stands in a corner of
  the core with a 4.0 um halo on its inner side and 2.16 um on its north
  side, so its keep-out is 45.44 x 44.16 um, 2,007 um2, and both pairs take
  4,013 um2.
* The pairs stand at the west and east ends of the south edge. The cell region
  between them is 126.0 - 2 x 45.44 = 35.1 um wide, wide enough for taps.

The standard-cell area is estimated from the flip-flops the plan names
(section Size estimates) and the requirements' 24,000 cells a slice. About
5,600 scan flip-flops at 0.3645 um2 (``SDFHx1``) take 2,041 um2. The other
18,400 cells at an assumed 0.093 um2 average take 1,711 um2, about 3,750 um2
in all. At 53% utilisation that needs 7,080 um2 outside the keep-outs.

A slice of 126.0 x 88.0 um is 11,088 um2, which leaves 7,075 um2 beside and
above the banks (35.1 x 44.16 um between the pairs and 126.0 x 43.84 um above
them), 5 um2 short of the 7,080 um2 needed. The first synthesis replaces the
estimate, and the outline is then resized to hold 53% utilisation of the core
less the macros and their halos.

All 597 slice pins (377 inputs, 220 outputs) are on the north edge on M5. At
one M5 track in three (0.144 um) they take 85.8 um, centred on the edge.
Inputs are in the western part of the edge, facing the router, and outputs in
the eastern part, facing the write merge.

Die outline
-----------

The slices are placed R0 in two rows of four, ``u_slice0`` to ``u_slice3``
in the northern row and ``u_slice4`` to ``u_slice7`` in the southern row,
each row from west to east. A north strip above them holds the port
registers, router, bitmap, registers and write merge.

* Width: 4 x 126.0 + 3 x 12.0 = 540.0 um.
* Height: 2 x 88.0 + 12.0 (channel between the rows) + 24.0 (north strip) =
  212.0 um.
* Aspect ratio 540 / 212 = 2.55, long side north.

The top's cells are estimated at about 21,400 flip-flops (7,800 um2), 12,000
other cells (1,080 um2) and 1,760 clamps (154 um2), about 9,000 um2. The
floorplan script sizes the north strip from the synthesized cell area to be
30% full with all of them (24.0 um in the outline above grows to 43.2 um), and
the channels give another 12,800 um2 for repeaters and clamps. A strip 45%
full routed globally with 3,700 nets crossing 2,800 tracks above a northern
slice, so the strip is sized by its wiring rather than by its cells. The clamps of the
southern row are placed in the channel between the rows and those of the
northern row along the south edge of the strip. Placement puts each clamp near
its landing register, and the ECO stage then moves every clamp that stands
more than 40 um from its slice pin to the free sites of its band nearest the
pin, since the slice's output buffer drives that wire alone. Placing all of
them over their pins from the start crowded the band too much to route. A
held buffer behind a moved clamp (each ``scan_out`` clamp has one) moves into
the band with it. After the routed repair, each driver of a pin still over
150 ps at SS is swapped for a cell of its kind with three times the drive, or
where it is already the strongest, gets a buffer halfway to its loads. Held
clamps and ``scan_en`` tree buffers are sized this way too.

The channels between slices are the widest that the slice grid allows
within the requirements' 12 um. Their rows are also shorter than the 14 um
that tap insertion needs beside a macro, so the floorplan script places taps
in the channels itself.

The southern row's signals rise through the vertical channels and cross the
northern row on M6 and M7. A southern slice's 597 wires take about 30% of the
1,968 M7 tracks (0.064 um pitch) over a northern slice.

RTL freeze
----------

The RTL under ``rtl/`` and the SRAM model under ``sim/`` are frozen as of
commit ``9c1552a``. A later change needs a reason from a report, a review or a
failing test, and its commit names that reason. The outline that the frozen
RTL gives is below. The slice is sized for 53% utilisation of its core less
the banks, their halos and pin channels at synthesis, and reaches 55.3% once
placed.

Changes after the freeze:

* Commit ``cdccc95``: the write merge forms the AW address from a stage
  register and decodes the header lane at the tile's take. Run r10 reported
  ``u_merge.w_select[7]`` to ``u_merge.g_w_quarter[1].data[17]`` at -208.9 ps
  and ``u_merge.g_line[4].u_line.tile_set[1]`` to ``u_merge.axi_awaddr[27]``
  at -194.9 ps (setup, SS). The outline is unchanged.
* Commit ``ca22cd6``: the write merge forms the data channel's next head entry for both values of
  ``axi_wready`` from registers, and the ready picks one last; the two words are
  kept apart in synthesis. Run r12's sign-off reported ``axi_wready`` to
  ``u_merge.g_w_quarter[1].select[7]`` at -66.4 ps (setup, SS, ``func_off``),
  with 36 of the 40 missing endpoints in ``func_on`` on that path. The copy
  assertion compares with case equality, since the head registers have no reset
  and the four-state simulator fired it on their unknown start. The strip, which
  the floorplan sizes from the cells of synthesis, grew by one row (0.27 um): the
  die is now 245.160 um high.

.. list-table::
   :header-rows: 1

   * - Level
     - Width (um)
     - Height (um)
     - Area (um2)
   * - ``rfc_slice`` die
     - 134.352
     - 95.040
     - 12,769
   * - ``rfc_top`` die
     - 584.496
     - 245.160
     - 143,295

The channels are 11.664 um wide between the slices of a row and 11.880 um
high between the rows. The north strip is 43.20 um high, and the aspect ratio
is 2.384 with the long side north. The requirements ask for about 2.5:1, which
the floorplan check takes as 2.5 within 5% (2.375 to 2.625).

Pins by edge
------------

.. list-table::
   :header-rows: 1
   :widths: 14 50 12 24

   * - Edge
     - Interface
     - Pins
     - Placement
   * - north
     - ingest 0 (``enc_``)
     - 183
     - western half
   * - north
     - ingest 1 (``dec_``)
     - 183
     - western half
   * - north
     - status (``st_``, ``st_req_frame`` is 4 bits)
     - 24
     - western half
   * - north
     - AXI write (``axi_``)
     - 662
     - eastern half
   * - west
     - register port (``reg_``)
     - 77
     -
   * - west
     - clocks and resets
     - 4
     -
   * - west
     - test (``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``)
     - 114
     -
   * - slice north
     - all slice pins
     - 597
     - inputs west, outputs east

The north edge carries 1,052 signals. The codec cluster's ports (``enc_``,
``st_``, ``dec_``, 390 pins) take the western half of the edge and the
fabric's AXI port (662 pins) the eastern half, each spread evenly in its
neighbour's pin order and alternating between M5 and M7. The codec pins are
about 0.742 um apart and the AXI pins about 0.437 um.

The 195 west pins are spread evenly along the whole west edge, 2 um from each
corner, about 1.237 um apart and alternating between M4 and M6. From north to
south they are the register port with ``reg_clk`` and ``reg_rst_n``, then
``clk`` and ``rst_n``, then the test pins.

Routing layers
--------------

Slices route signals on M1 to M5 and the top on M1 to M7. M8 and M9 carry
VDD, VDD_SW and VSS from bumps in a 50 um array over the block, each rail on
its own bumps.

Timing budgets
==============

Top ports
---------

Budgets count from the mean clock arrival. Top outputs come straight from
registers, and inputs go to registers, except
``axi_awready`` and ``axi_wready``. These drive the load enables of the AW and
W output registers directly, because a registered ready would either repeat a
beat or halve the rate.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Ports
     - Input delay
     - Output delay
     - Clock
   * - ``enc_``, ``dec_`` (ready included)
     - 400 ps
     - 400 ps
     - ``clk``
   * - ``axi_`` (ready and B channel as inputs)
     - 500 ps
     - 500 ps
     - ``clk``
   * - ``st_``
     - 450 ps
     - 450 ps
     - ``clk``
   * - ``reg_``
     - 1.6 ns
     - 1.6 ns
     - ``reg_clk``

Each port is driven by a ``BUFx2_ASAP7_75t_L`` and loaded with 5 fF. The
ready inputs leave 1,000 - 500 - 30 = 470 ps for the enable logic and the
setup of the AW and W registers.

Slice boundary
--------------

A path across the boundary has one period, 1,000 ps less 30 ps of setup
uncertainty, 970 ps. The top's part is the longer one:

* Top to slice. The router register's clock-to-output (about 50 ps) and up to
  about 500 um of repeated M6 and M7 wire, fanned out to eight slices, reach
  the farthest slice pin within 600 ps. Inside the slice, 370 ps remain for
  the pin-to-register wire and the register's setup, so an input goes
  straight to a register.
* Slice to top. An output comes straight from a register and reaches its pin
  within 520 ps. The top's clamp (about 20 ps), the short wire to the landing
  register in the clamp band and its setup then have 450 ps. The landing
  register has the next cycle for the flight to the router or the merge.

The slice constraints therefore carry an input delay of 600 ps on all input
pins and an output delay of 450 ps on all output pins, against ``clk``.
``test_mode`` and ``scan_en`` are constant in ``func`` and are timed at 10 ns
in ``shift``. The top is timed flat across the hierarchy as well, so the split
is checked from both sides.

The SRAM's timing is from the kit's single abstract Liberty (218 ps clock to
output, 50 ps setup), which has no SS or FF corner of its own. Bank timing at
either corner rests on it and is an estimate.

Size estimates
==============

The requirements estimate 24,000 cells a slice and 16,000 at the top. The top
as planned is expected at 22,000 to 26,000 cells, plus about 2,048 flip-flops
for the eight exact rows, which stays under the top's limit of 32,000. The
first synthesis counts both levels, ``LANES`` is then set to come nearest to
the slice's figure, and the planned sizes follow the counts.

Cell counts at synthesis
------------------------

The counts below are synthesis's own, at the SS corner with the three Vt
flavours and every register kept (run r01 for the first count, commit
9c1552a for these). The slice is synthesized twice to choose ``LANES``.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Level
     - Cells
     - Registers
     - Area (um2)
   * - ``rfc_slice``, ``LANES`` 16
     - 24,195
     - 7,130
     - 6,553
   * - ``rfc_slice``, ``LANES`` 8
     - 22,460
     - 6,970
     - 6,342
   * - ``rfc_top`` (slices as hard blocks)
     - 46,950
     - 16,744
     - 6,800 of standard cells

``LANES`` stays at 16. It lies 0.8% above the planned 24,000 cells a slice,
against 6.4% below at 8 lanes, and it keeps the packer's full rate. The planned
sizes are therefore 24,200 cells a slice and 47,000 at the top, about 241,000
cells in all with the eight slices.

The top is three times the requirements' estimate. Its registers set the size:
the eight exact bitmap rows (4,096 flip-flops), the eight line slots (4,096),
the landing and transit stages that carry the slice outputs across the die
(about 3,400) and the port, router, tracking and frame registers. Every ASAP7
flip-flop of the scan family has only a QN output, so each register also
brings an inverter. The sign-off size check counts 46,466 cells at the top
without buffers and ties, 3.2% under its bar of 48,000.

Flip-flops the plan names in a slice:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Group
     - Flip-flops
   * - input pin registers (2 x 180, ``share0``, ``desc_ready``, ``pk_ready``)
     - 367
   * - input queues (2 x 6 x 179) and pointers
     - 2,170
   * - lookup stage register
     - 175
   * - bank pin registers (4 x 74)
     - 296
   * - tile table (20 x 103)
     - 2,060
   * - packer, descriptor and output registers
     - 530
   * - total
     - about 5,600

Flip-flops the plan names at the top:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Group
     - Flip-flops
   * - skid buffers (2 x 2 x 181) and router registers (2 x 366)
     - 1,460
   * - credit counters
     - 48
   * - landing registers (8 x 214), ready registers (8 x 2) and transit
       registers (8 x 211)
     - 3,400
   * - frame registers, staged and active (8 x 89), frame state
     - 780
   * - bitmap bits (2 x 8 x 256) and counts
     - 4,280
   * - tile registers (8 x 40) and line slots (8 x 512)
     - 4,420
   * - tracking table (32 x 26)
     - 830
   * - AW, W and B registers
     - 650
   * - registers, status pipeline, power control
     - 250
   * - total in ``clk``
     - about 16,100
   * - register-port interface in ``reg_clk``
     - about 90

IR drop
=======

The requirements allow a static drop of 3% on VDD and on VDD_SW at 1.25 times
the peak workload's power. Static drop scales with current, so that is 3% /
1.25 = 2.4% at the peak power itself. The drops of the two levels add, and are
shared out so:

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - Level
     - Share at peak
     - At 0.63 V
     - Rail
   * - top (bumps to cells and slice pins)
     - 2.1%
     - 13.2 mV
     - VDD and VDD_SW
   * - slice (slice pins to cells)
     - 0.3%
     - 1.9 mV
     - VDD_SW
   * - total
     - 2.4%
     - 15.1 mV
     -

The slice's share is small because its grid is short and its current comes
straight down from the M8 and M9 straps above it. Both IR runs use the peak
workload's power without the 1.25 factor.

Each bank is counted at the SRAM Liberty's 2.82 mW at 1 GHz, which is 2 x
1.345 pJ of clock energy a cycle (2.69 mW) and 0.129 mW of leakage. That is
above the requirements' 2.5 mW, and no further macro power is counted on top of
it. The clock energy has no enable condition, so a bank draws it in all
cycles. A slice's banks draw 11.3 mW and the design's 32 banks 90.2 mW. The
Liberty is abstract and typical-only, so all IR figures that include the
banks are estimates.

Test and scan
=============

Flip-flops reset synchronously, since the ASAP7 scan flops have no
asynchronous reset. Only the reset synchronisers (``rfc_reset_sync``) reset
asynchronously, and they are not on a chain. Clock gates are ``rfc_clock_gate``
(``ICGx1_ASAP7_75t_L``) with ``scan_en`` on their test enable. Chains do not
mix clocks, and the scan outputs are tied to 0 in the RTL because the chains
are stitched in layout, by location, after a first global placement.

.. list-table::
   :header-rows: 1
   :widths: 18 18 24 20 20

   * - Level
     - Chains
     - Pins
     - Flip-flops
     - Per chain
   * - slice
     - 6 in ``clk``
     - ``scan_in[5:0]``, ``scan_out[5:0]``
     - 7,130
     - 1,188 to 1,189
   * - top
     - 7 in ``clk``
     - ``scan_in[54:48]``, ``scan_out[54:48]``
     - 16,735
     - 2,390 to 2,391
   * - top
     - 1 in ``reg_clk``
     - ``scan_in[55]``, ``scan_out[55]``
     - 125
     - 125

Slice k's chain i is on top pins ``scan_in[6k+i]`` and ``scan_out[6k+i]``,
and its scan outputs pass the clamps, which ``test_mode`` opens. The chains of
one clock in one level are balanced to within one flip-flop. The eight
clamp-enable registers stay off the chains, so that shift data cannot close
the clamps on the slices' scan outputs. The counts are those of the placed
layouts of runs r02 and r14 (the top of runs r21 and r26 keeps run r14's
placement), and the floorplan check holds the slice's chains to at most 1,400
flip-flops and the top's to at most 2,600. The longest chain shifts in about
24 us at 100 MHz, which a chain count above the 56 scan pins cannot shorten.

Verification
============

The self-checking top-level testbench is written from this specification and
the Inhambane-RFC interface, and a reference model comes before the RTL. It
tests the slices where they stand in the top. Its runs:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What it shows
   * - workload
     - incompressible noise frames on both ports at full rate, AXI always
       ready, ``FIGURE samples_per_cycle`` at least 32.0, activity for power
   * - orders
     - 128x128 superblock, filter-delayed and codec-tile-column orders, each
       ending with all tiles released and no stall longer than a bound; a
       tile's last block, sent after a pause, taken between two blocks of
       the other port's tile in the same slice, with each tile written once
   * - frames
     - back-to-back frames, queries of both frames during the change, frame
       registers rewritten at random times, an ARM write swept across the
       frame start that clears its bit
   * - shares
     - both ports at their share in one slice, then one port over it while
       the other keeps full rate
   * - power
     - valid held high through the end of ``rst_n``, power-down and power-up,
       no acceptance while the slices are off, power-down with the AXI port
       stalled
   * - duplicates
     - duplicate blocks before completion, during packing and after release,
       each followed by a clean frame of the same parity
   * - axi
     - one-cycle and random response latency, random ready, beat counts,
       error responses, responses for ids of no entry in use
   * - resets
     - each reset alone in mid-traffic, an access in the first cycle after
       each, minimum lengths, random start state, a core reset in each
       ``clk`` cycle of a register transfer at four phases of the two clocks

``make model`` runs two Murphi models outside CI, one of the release protocol
(descriptors, write counts, responses, releases, frames, window and queries)
and one of the slice's lookup pipeline (queues, arbiter, tile table, shares,
purge). The clamp simulation forces all slice outputs unknown on the final
top netlist in ``func_off`` and requires all top outputs, the register port
and the status port to stay defined.
