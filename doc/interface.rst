=========================
Inhambane-RFC interface
=========================

``rfc_top`` has two ingest ports that take 4x4 blocks of 10-bit samples, an
AXI4 512-bit write port that writes packed tiles and their headers, a status
port that tells motion-compensation fetch whether a tile is in memory, and a
32-bit register port. This document specifies what is seen at those ports, at
the registers and at the boundary of the hardened slice ``rfc_slice``. The
structure behind it is in the Inhambane-RFC specification.

Conventions
===========

All ports except the register port are synchronous to ``clk``. A signal is
sampled at a rising clock edge, and "cycle n" is the cycle that follows edge
n. A transfer on a valid/ready pair happens at an edge at which both are high,
and while valid is high and ready is low the sender holds valid and its
payload unchanged. Outputs come straight from registers, except the
scan outputs, which are tied to 0 in the RTL and stitched in layout.

Top ports
=========

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 58

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - core clock, 1.0 ns
   * - ``reg_clk``
     - in
     - 1
     - register clock, 4.0 ns, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - core reset, active low
   * - ``reg_rst_n``
     - in
     - 1
     - register-port reset, active low
   * - ``enc_valid``
     - in
     - 1
     - ingest 0 (encode reconstruction, context 0) block valid
   * - ``enc_ready``
     - out
     - 1
     - ingest 0 ready
   * - ``enc_data``
     - in
     - 160
     - block samples
   * - ``enc_tag``
     - in
     - 21
     - ``{frame, tile_y[7:0], tile_x[7:0], blk[3:0]}``
   * - ``dec_valid``, ``dec_ready``, ``dec_data``, ``dec_tag``
     - 
     - 
     - ingest 1 (decode reconstruction, context 1), as ingest 0
   * - ``st_req_valid``
     - in
     - 1
     - status query, one cycle per query
   * - ``st_req_ctx``
     - in
     - 1
     - context of the query
   * - ``st_req_frame``
     - in
     - 4
     - frame number of the query
   * - ``st_req_tile_x``, ``st_req_tile_y``
     - in
     - 8, 8
     - tile of the query
   * - ``st_rsp_valid``
     - out
     - 1
     - answer valid, one cycle
   * - ``st_rsp_released``
     - out
     - 1
     - 1 when the tile is in memory
   * - ``axi_awvalid``, ``axi_awready``
     - out, in
     - 1, 1
     - AW handshake
   * - ``axi_awid``, ``axi_awaddr``, ``axi_awlen``
     - out
     - 6, 40, 8
     -
   * - ``axi_awsize``, ``axi_awburst``, ``axi_awlock``
     - out
     - 3, 2, 1
     -
   * - ``axi_awcache``, ``axi_awprot``, ``axi_awqos``
     - out
     - 4, 3, 4
     -
   * - ``axi_wvalid``, ``axi_wready``
     - out, in
     - 1, 1
     - W handshake
   * - ``axi_wdata``, ``axi_wstrb``, ``axi_wlast``
     - out
     - 512, 64, 1
     -
   * - ``axi_bvalid``, ``axi_bready``
     - in, out
     - 1, 1
     - B handshake
   * - ``axi_bid``, ``axi_bresp``
     - in
     - 6, 2
     -
   * - ``reg_req``, ``reg_we``
     - in
     - 1, 1
     - register request and write enable (``reg_clk``)
   * - ``reg_addr``
     - in
     - [11:2]
     - word address, byte address ``{reg_addr, 2'b00}``
   * - ``reg_wdata``
     - in
     - 32
     - write data
   * - ``reg_ack``
     - out
     - 1
     - acknowledge, one ``reg_clk`` cycle
   * - ``reg_rdata``
     - out
     - 32
     - read data
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 56, 56
     - scan chains

Scan bits ``6k+i`` (k = 0 to 7, i = 0 to 5) carry chain i of slice k, bits 48
to 54 the top's seven ``clk`` chains and bit 55 its ``reg_clk`` chain. The
port budgets are in the Inhambane-RFC specification, section Timing budgets.

Ingest ports
============

Port ``enc_`` carries context 0 and port ``dec_`` context 1. A block is
identified by its context, its frame parity (``tag[20]``), its tile
(``tile_x``, ``tile_y``) and its position ``blk = 4 x block_row + block_col``
in raster order inside the tile. Sample i of a block, ``i = 4 x row + col``,
is at ``data[10i+9 : 10i]``.

``enc_ready`` and ``dec_ready`` are registered. A port is ready when its
two-entry skid buffer has room and STATUS.slices_on is 1, that is when CTRL
has both ``iso`` and ``slice_reset`` at 0 or ``test_mode`` is 1. An
uncontended block accepted at edge E0 is in its slice's bank at edge E5.

The sender keeps these rules:

* Inside a frame, blocks may come in any order. Each block of each tile with
  ``tile_x < COLS`` and ``tile_y < ROWS`` is sent once.
* All blocks of a frame are sent before the first block of the next frame of
  the same context, and the parity alternates from frame to frame. The first
  frame after ``rst_n`` has parity 0.
* In any one slice (tiles with equal ``tile_x mod 8``), a context keeps at
  most its share of tiles open. A tile is open from its first block until its
  last block has been sent. The share is SHARE.share0 for context 0 and 20
  minus that for context 1.

When a context has its share of slots in use and its next block needs a new
slot, that port waits while the other port goes on. The slots of complete
tiles are freed by the packer without further input, so a wait for them ends
by itself. If instead the blocks that would complete an open tile are behind
the waiting block, the port stalls until ``rst_n``. As an example, a
filter-delayed order keeps a whole tile row open while the next superblock row
opens its first tile in the same slice, so it needs COLS / 8 + 1 slots a slice
(rounded up). At the reset share of 10 it fits frames up to 72 tiles (1,152
samples) wide, and at a share of 20 up to 152 tiles.

Status port
===========

A query is one cycle of ``st_req_valid`` with the context, a frame number
``f`` and a tile. The port takes one query per cycle and has no ready. A query
sampled at edge Q is answered by ``st_rsp_valid`` high in cycle Q+3, with
``st_rsp_released`` in the same cycle. Answers come in query order, and
``st_rsp_released`` has no meaning while ``st_rsp_valid`` is low.

Frame numbers are 4 bits, counted per context. Frame F is the newest frame
started at the router, and its least significant bit is the parity that its
blocks carry. After ``rst_n``, F is 15 with no frame started, so the first
frame of each context is frame 0. The codec counts frames in the same way.

With ``d = (F - f) mod 16``, the first condition that holds gives the answer:

.. list-table::
   :header-rows: 1
   :widths: 12 62 26

   * - Frame
     - Condition
     - Answer
   * - any
     - no frame of the context started since ``rst_n``
     - not released
   * - d = 0
     - frame complete
     - released
   * - d = 0
     - ``x >= COLS`` or ``y >= ROWS``
     - not released
   * - d = 0
     - ``y < B``
     - released
   * - d = 0
     - ``y >= B + 8``
     - not released
   * - d = 0
     - otherwise
     - the bit of the tile
   * - d = 1
     - frame complete
     - released
   * - d = 1
     - ``y < RB``
     - released
   * - d = 1
     - otherwise
     - not released
   * - d = 2 to 8
     - older frames
     - released
   * - d = 9 to 15
     - frames not yet started
     - not released

B is the newest frame's base row, RB the retiring frame's base row, and COLS
and ROWS are from the newest frame's active set. Right after frame 0 starts,
queries of frames 8 to 15 answer released, since those frames count as
complete.

Release timing
--------------

A tile is released when the B response that brings its entry to zero is
sampled, at edge Bq. A query sampled at edge Bq+2 or later is answered with
the release applied, and a query sampled at Bq+1 or earlier without it. The
bitmap applies the release at edge Bq+2, against the base row that it holds
at that edge:

* A tile whose row is in the window (``B <= y < B + 8``) sets its bit and
  counts toward its row and its frame. A bit that is already set is not
  counted again in its row.
* A tile whose row is at or beyond ``B + 8`` counts only toward its frame. It
  answers not released until the frame is complete.
* A release of a retiring frame's tile counts down that frame's outstanding
  tiles.

The base advances by one row at each edge at which the count of row B equals
COLS, starting at the second edge after the count reaches it. The row that
leaves the window is cleared and enters again, empty, as row ``B + 8``. At the
edge at which the bitmap takes a frame start the base does not advance, and
the retiring frame keeps the base that it held before that edge. A frame start
at edge S (section Frames) is seen by queries sampled at S+2 or later.

An answer is never released before the tile's writes have all been
acknowledged. Orders that spread a frame over more than eight rows, and frames
that retire, lose precision, not progress.

AXI write port
==============

Each write is a single beat. Its fixed fields:

.. list-table::
   :header-rows: 1
   :widths: 24 28 48

   * - Field
     - Value
     - Notes
   * - ``axi_awlen``
     - 0
     - one beat
   * - ``axi_awsize``
     - ``3'b110``
     - 64 bytes
   * - ``axi_awburst``
     - ``2'b01``
     - INCR
   * - ``axi_awlock``
     - 0
     -
   * - ``axi_wlast``
     - 1
     -
   * - ``axi_awcache``, ``axi_awprot``, ``axi_awqos``
     - from AXI_ATTR as it stands when the write's address is loaded into
       the AW register
     - reset ``4'b0011``, 0, 0
   * - ``axi_awid``
     - ``{1'b0, entry[4:0]}``
     - tracking-table entry of the tile

A tile (x, y) of context c and parity p uses the active frame set (c, p) for
BASE, HDR_BASE and COLS, with tile index ``n = y x COLS + x``. Addresses are
computed modulo 2^40.

.. list-table::
   :header-rows: 1
   :widths: 14 36 24 26

   * - Write
     - ``axi_awaddr``
     - ``axi_wstrb``
     - ``axi_wdata``
   * - line l
     - ``BASE + 320 n + 64 l``
     - all ones
     - stream bits ``[512l+511 : 512l]``
   * - header
     - ``HDR_BASE + 8 n``
     - ``64'hFF << a``
     - header at bits ``[8a+63 : 8a]``, other bits 0

Here ``a = axi_awaddr[5:0]``, a multiple of 8. A tile has
``lines = ceil(bits / 512)`` lines, 1 to 5, and ``lines + 1`` writes. The
packed stream and the header are defined in the Inhambane-RFC specification,
section Packing format. BASE is 64-byte aligned and HDR_BASE 8-byte aligned,
and their low bits are ignored.

Order and rate:

* The lines of one tile are written in increasing l. Its header may come
  before, between or after them.
* Tiles of one slice are written in the slice's descriptor order. Writes of
  different slices may come in any order.
* The n-th W beat carries the data of the n-th AW. Either may be accepted
  first.
* With both ready inputs high the port issues one write per cycle.

``axi_bready`` is 1 whenever the core is out of reset. Each B response counts
down the entry that its ``axi_bid`` names, ``{1'b0, entry}``, and any other
``axi_bid`` names no entry. The tile is released when its entry reaches zero.
A response that counts an entry down with ``axi_bresp`` other than ``2'b00``
increments AXI_ERR_COUNT and records the tile in AXI_ERR_TILE, and the tile is
still released after all its responses. A B response whose ``axi_bid`` names
no entry in use is ignored, and is neither counted nor recorded.

During the core reset ``axi_awvalid``, ``axi_wvalid`` and ``axi_bready`` are
0. The fabric must be reset with ``rst_n``, as the AXI protocol requires, so
no B response of a write issued before the reset arrives after it.

Register port
=============

The register port runs on ``reg_clk``. The requester raises ``reg_req`` with
``reg_we``, ``reg_addr`` and ``reg_wdata`` and holds them until it samples
``reg_ack`` high. In the table, R0 is the first ``reg_clk`` edge at which the
port samples the request and Ra is the edge that starts the acknowledge
cycle.

.. list-table::
   :header-rows: 1
   :widths: 16 36 48

   * - Edge
     - Requester
     - Port
   * - before R0
     - drives ``reg_req`` 1 with the transfer
     - ``reg_ack`` 0
   * - R0
     - holds the transfer
     - samples it into hold registers and raises the request level to the
       core
   * - R0+1 to Ra-1
     - holds the transfer
     - the request level crosses into ``clk``, the core performs the access
       at one ``clk`` edge and raises the acknowledge level, which crosses
       back
   * - Ra
     - holds the transfer
     - ``reg_ack`` goes to 1 for cycle Ra, and on a read ``reg_rdata`` is
       valid in that cycle
   * - Ra+1
     - samples ``reg_ack`` 1, so the transfer is complete, and may present
       the next transfer or drop ``reg_req``
     - ``reg_ack`` goes to 0, and ``reg_req`` seen at this edge is not a new
       request
   * - Ra+2
     - 
     - earliest edge at which the next request is sampled

``reg_rdata`` changes only at an acknowledge, and a write's acknowledge shows
the register's value from before the write. The latency from R0 to Ra depends
on the phase of the two clocks and is not fixed. With the core out of reset it
is at most 12 ``reg_clk`` cycles. A read
returns the register's value from before the ``clk`` edge at which the access
is performed, and a write takes effect at that edge.

Inside, the request and acknowledge are levels that pass two-flop
synchronisers in a four-phase handshake, and the address and data wait in
``reg_clk`` hold registers that are not reset. The core reads them only while
the request level is high, so they are stable when read.

* While the core is in reset, no access is performed and no acknowledge is
  given. A transfer that waits for the core is performed after the core reset
  ends, against the reset register values, and then acknowledged once. A
  transfer whose acknowledge was already on its way back when the core reset
  asserted is acknowledged once as well. Its write is then lost with the
  reset, and its read returns the value from before the reset.
* While ``reg_rst_n`` is in effect, ``reg_ack`` is 0 and requests are not
  sampled. A transfer in progress when ``reg_rst_n`` asserts is performed
  once or not at all, never with other data, and gets no acknowledge. An
  acknowledge cycle that has begun when ``reg_rst_n`` asserts completes its
  transfer. After the reset, the port waits for the acknowledge level to fall
  before it samples a new request.

Registers
=========

All registers are 32 bits in the core domain. Unlisted addresses read 0, and
writes to them and to read-only registers are ignored. Unused bits read 0.

.. list-table::
   :header-rows: 1
   :widths: 9 17 12 62

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - ID
     - RO
     - ``0x5246_4301``
   * - 0x004
     - CTRL
     - RW
     - [0] ``iso``, clamps set (reset 1). [1] ``slice_reset`` (reset 1)
   * - 0x008
     - STATUS
     - RO
     - [7:0] idle of slice 7 to 0, 1 once neither the slice nor the write
       merge holds a block, tile or write of it. A write that has reached the
       address stage or the AW and W registers no longer counts, since the
       slice reset does not clear those registers. [8] ``slices_on``. [9] context 0 waits
       for a frame start. [10] context 1 waits. [14:11] context 0 frame
       number F. [18:15] context 1 frame number F
   * - 0x00C
     - SHARE
     - RW
     - [4:0] ``share0`` (reset 10). Values above 20 read back as written and
       act as 20
   * - 0x010
     - ARM
     - RW1S
     - bit ``2c + p`` arms frame set (context c, parity p). Writing 0 has
       no effect. Reads 1 while armed
   * - 0x014
     - AXI_ATTR
     - RW
     - [3:0] ``awcache`` (reset ``4'b0011``). [6:4] ``awprot`` (reset 0).
       [11:8] ``awqos`` (reset 0)
   * - 0x018
     - ERR_COUNT
     - RO, write clears
     - slice error pulses (dropped blocks, purged slots), saturating at
       2^32 - 1
   * - 0x01C
     - AXI_ERR_COUNT
     - RO, write clears
     - error B responses, saturating at 2^32 - 1
   * - 0x020
     - AXI_ERR_TILE
     - RO
     - last error tile (reset 0). [7:0] x. [15:8] y. [19:16] frame number. [20]
       context. [31] valid, set by the first error after ``rst_n``

Each context c and parity p has a staged frame set at ``0x100 + 0x40 c +
0x20 p``. Reads return the staged values.

.. list-table::
   :header-rows: 1
   :widths: 10 14 16 60

   * - Offset
     - Name
     - Reset
     - Fields
   * - +0x00
     - BASE_LO
     - 0
     - [31:6] address bits 31 to 6 of the line buffer base
   * - +0x04
     - BASE_HI
     - 0
     - [7:0] address bits 39 to 32
   * - +0x08
     - HDR_LO
     - 0
     - [31:3] address bits 31 to 3 of the header base
   * - +0x0C
     - HDR_HI
     - 0
     - [7:0] address bits 39 to 32
   * - +0x10
     - COLS
     - 256
     - [8:0] frame width in tiles, 1 to 256
   * - +0x14
     - ROWS
     - 256
     - [8:0] frame height in tiles, 1 to 256

COLS and ROWS must be written with values from 1 to 256. Other values give an
unspecified mapping.

The error counters count each event once. A write to a counter clears
the events counted before the edge at which it is performed, so an event at
that edge leaves the counter at the number of events of that edge.

Frames
======

Each context has a frame number F. A block whose parity equals the parity of F
belongs to frame F. A block of the other parity is the first block of frame
F+1, and it waits at the router, with STATUS bit 9 or 10 set, until both hold:

* frame F-1, the frame two back with the same parity, is complete
* the frame set of that context and parity is armed

The frame starts at edge S, the latest of the following edges, and later
only while the router lacks a credit for a slice:

* the edge at which the frame's first block reaches the head of its skid
  buffer (its accepting edge E0 if the buffer was empty)
* the edge at which the frame's ARM write is performed
* the edge at which the bitmap applies the release that completes the frame
  two back (Bq+2)

At edge S+2 the staged set is copied to the active set, its ARM bit is
cleared and queries see the new frame. The frame number goes from F to F+1,
the window of frame F+1 starts at row 0 with its bits and counts cleared, and
frame F retires with its base row and its count of outstanding tiles. The
router then sends a purge of that context and parity to all eight slices,
followed by the block. The purge frees all incomplete slots of that context
and parity, which can only be stale slots of frame F-1, and counts one error
for each.

Tiles of the retiring frame that were accepted before the start are packed,
written with the active set of their parity and released as usual. The new
frame uses the other set, so nothing of the retiring frame changes.

A frame is complete when its release count reaches ``ROWS x COLS``, or, once
it retires, when its outstanding count reaches zero. Addresses always come
from the active sets, and software writes only the staged sets. To program
frame set (c, p) for a new frame, software waits until ARM bit ``2c + p``
reads 0, writes the staged set and then writes 1 to that ARM bit. The staged
set may be rewritten at any time, and only the values it holds at the frame
start are copied.

Slice ports
===========

All slice inputs are registered at the slice pins, and all slice outputs
come straight from registers and pass a clamp in the top.

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 58

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - core clock, slice reset from the top (active low, synchronous)
   * - ``blk0_valid``
     - in
     - 1
     - one-cycle transfer from port 0 (context 0)
   * - ``blk0_purge``
     - in
     - 1
     - the transfer is a purge
   * - ``blk0_data``
     - in
     - 160
     - block samples, as at the top
   * - ``blk0_tag``
     - in
     - 18
     - ``{frame, tile_y[7:0], tile_col[4:0], blk[3:0]}``, ``tile_col =
       tile_x div 8``
   * - ``blk1_valid``, ``blk1_purge``, ``blk1_data``, ``blk1_tag``
     - in
     - 
     - port 1 (context 1), as port 0
   * - ``share0``
     - in
     - 5
     - slots that context 0 may hold, values above 20 act as 20
   * - ``desc_ready``, ``pk_ready``
     - in
     - 1, 1
     - permissions from the write merge
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - test controls
   * - ``scan_in``
     - in
     - 6
     - scan chain inputs
   * - ``blk0_credit``, ``blk1_credit``
     - out
     - 1, 1
     - one-cycle pulse when an entry leaves queue 0 or 1
   * - ``desc_valid``
     - out
     - 1
     - one-cycle descriptor of the next tile
   * - ``desc_ctx``, ``desc_frame``
     - out
     - 1, 1
     - context and frame parity of the tile
   * - ``desc_tile_y``, ``desc_tile_col``
     - out
     - 8, 5
     - tile row and tile column
   * - ``desc_width``
     - out
     - 64
     - width codes, group g at ``[4g+3 : 4g]``
   * - ``pk_valid``
     - out
     - 1
     - one-cycle packed word
   * - ``pk_data``
     - out
     - 128
     - packed word
   * - ``pk_last``
     - out
     - 1
     - last word of the tile
   * - ``err``
     - out
     - 1
     - one-cycle pulse per dropped block or purged slot
   * - ``idle``
     - out
     - 1
     - both queues empty, no slot in use, no word pending
   * - ``scan_out``
     - out
     - 6
     - scan chain outputs

The slice has 377 input and 220 output pins. The top computes ``tile_x =
8 x desc_tile_col + k`` for slice k.

* Block transfers have no ready. The router sends only with a credit, holding
  six per (port, slice), and reloads the counters to six while the slice reset
  is held. Each queue has six entries.
* A purge (``blkN_valid`` and ``blkN_purge`` both 1, data ignored) frees all
  incomplete slots of context N with parity ``tag[17]``. It is sent to all
  eight slices at once, takes one credit in each and sits in the queue in
  order with the port's blocks.
* ``desc_valid`` with ``desc_ready`` and ``pk_valid`` with ``pk_ready`` are
  valid/ready pairs. Valid stays high with stable data until a cycle in which
  ready is high, and the item is handed over at the edge that ends that cycle.
  The slice uses both readies without a pin register. The top drives them from
  ready registers beside the slice, loaded one edge after the write merge
  gives a permit, and the item lands in a register beside the slice at the
  hand-over edge. The merge gives a permit only for an item it has room for,
  counting every permit whose item may still be on its way.
* A tile's words follow its descriptor. There are ``4 x lines`` words with
  ``pk_last`` on the last, and the descriptor of the next tile may come
  before that last word.
* Two error events in one cycle may be sent as pulses in later cycles, but
  each event gives one pulse.

Resets
======

.. list-table::
   :header-rows: 1
   :widths: 14 40 16 30

   * - Reset
     - Alone, it resets
     - Minimum
     - Why that length
   * - ``rst_n``
     - the whole core domain, all registers included. CTRL returns to
       ``iso`` 1 and ``slice_reset`` 1, so the slices are reset and clamped
     - 16 ``clk`` cycles, ``clk`` running
     - the synchroniser, the slice-reset and clamp-enable registers and the
       slice's own input pipeline, each of which resets synchronously
   * - ``reg_rst_n``
     - the register-port interface only, and ``reg_rdata`` reads 0. The core
       goes on
     - 4 ``reg_clk`` cycles, ``reg_clk`` running
     - the synchroniser and the interface's synchronous reset
   * - CTRL.``slice_reset``
     - the eight slices. The top reloads the credit counters and drops the
       part of a slice's stream that it holds, which is nothing while the
       slice's STATUS idle bit reads 1
     - 8 ``clk`` cycles
     - the top's slice-reset register, the slice's input register and its
       internal reset

Both reset inputs assert asynchronously and are released by a synchroniser two
edges of their own clock after the reset input rises. The first edge that acts
normally is the third after the rise, or the fourth if the rise falls within
the synchroniser's setup window, so a testbench changes reset inputs away from
clock edges. Two register writes are always more than 8 ``clk`` cycles apart,
so writing ``slice_reset`` to 1 and then to 0 meets its minimum.

No port accepts a transfer while the logic behind it is in reset:

* Ingest ports are not ready during ``rst_n`` and the slice reset, and stay
  not ready after ``rst_n`` until software opens the slices.
* The status port answers no query sampled while the core is in reset,
  including the first two edges after ``rst_n`` rises.
* The AXI port holds ``axi_awvalid``, ``axi_wvalid`` and ``axi_bready`` at 0
  while the core is in reset.
* The register port gives no acknowledge while either the core or its own
  interface is in reset.

A slice reset is meant for power-down, with all slices idle. In mid-traffic
it loses the blocks and tiles held in the slices and the words in flight from
them. Those tiles are not released and their frames do not complete, and the
tracking entries of tiles whose stream was cut stay in use. A write of that
slice that the merge has already queued for the AXI port is issued on both
channels, and the writes not yet queued are dropped. No answer is released
early, and no write carries data of two tiles. Full recovery takes ``rst_n``.

Power-up and power-down
=======================

Power-up:

#. With VDD on and both clocks running, hold ``rst_n`` and ``reg_rst_n`` for
   their minimum lengths and release them. CTRL reads 3, so the slices are in
   reset and clamped.
#. The board regulator switches VDD_SW on. Keep the slice reset for at least
   8 ``clk`` cycles after the rail is good.
#. Write SHARE and AXI_ATTR, the staged frame sets of parity 0 for each
   context in use, and ARM.
#. Write CTRL = 1 to release the slice reset with the clamps still set.
#. Write CTRL = 0 to open the clamps. STATUS.slices_on reads 1 and both ports
   become ready.

Power-down:

#. Stop both ingest ports at a point where all tiles started are complete.
   A slice with an open tile does not become idle.
#. At least 16 ``clk`` cycles after the last block, read STATUS until bits
   [7:0] are all 1. A bit stays 0 until the write merge has passed every write
   of its slice to the address stage and the W register, so a stalled AXI port
   holds the power-down at this step while the merge still holds writes of the
   slice. The writes already passed on finish in ``func_off``.
#. Write CTRL = 1 to set the clamps. The ports stop being ready.
#. Write CTRL = 3 to assert the slice reset.
#. The board regulator switches VDD_SW off.

``test_mode`` at 1 opens the clamps and releases the slice reset whatever CTRL
holds, so scan can shift through the slices.

While the slices are off (``func_off``), the top finishes the writes it holds,
releases their tiles, answers status queries and takes register accesses. A
block waiting at the router for a frame start stays there until the slices
are on again. Setting ``iso`` while a slice is not idle loses that slice's
transfers, and recovery then takes the slice reset.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - Both ports reach one slice in one cycle
     - Each queue takes its block, and the arbiter serves one head per cycle.
       It stays with the queue it served last while that head continues the
       same tile, and alternates otherwise. The order between ports is free,
       and each port's order is kept. Blocks of two ports cannot belong to one
       tile, since the context is part of a tile's identity.
   * - A block for a landed position, or for a complete tile that is waiting
       or being packed
     - Dropped, with one error. The first copy is kept.
   * - A block of a tile whose slot was already freed
     - Opens a new slot, which holds one of the context's share until the
       next frame start of that context and parity purges it with one error.
   * - A context at its share needs a new slot
     - Its port waits and the other port passes. See section Ingest ports.
   * - SHARE written while slots are in use
     - No slot is taken away. A context above its new share allocates again
       once it is below it. The slices allocate by the new value from the
       sixth edge after the write is performed.
   * - A release and a query of one tile in one cycle
     - The query is answered not released. Queries from Bq+2 on see the
       release (section Release timing).
   * - A query and a base advance or a frame start
     - Queries from S+2 on see a frame start. A base advance changes no
       answer, except that a tile of the entering row released as the row
       enters may answer either way until its frame is complete.
   * - A frame start and blocks of the old frame still in flight
     - They finish normally with the old frame's active set. The purge frees
       only slots of the other parity.
   * - A write to a staged frame set while its frame is in use
     - No effect on that frame. The values are copied at the next start of a
       frame of that context and parity.
   * - A staged write performed at edge S+2 of a frame start
     - The copy takes the value from before that edge.
   * - A write of 1 to an ARM bit performed at edge S+2, at which a frame
       start clears it
     - The start wins and the bit ends 0. Software arms a set only when its
       bit reads 0.
   * - A write of 1 to an ARM bit that is already 1
     - No change.
   * - An error B response for an entry in use
     - Counted and recorded, and the tile is released as usual.
   * - A counter clear and an event at one edge
     - The counter ends at the events of that edge.
   * - A register transfer and a core reset
     - Acknowledged once. It is performed after the core reset ends, unless
       its acknowledge was already on its way back (section Register port).
   * - A register transfer and ``reg_rst_n``
     - Performed once or not at all, with no acknowledge.
   * - ``reg_req`` still high in the acknowledge cycle
     - Not a new request. The next request is sampled from Ra+2.
   * - Slice reset in mid-traffic
     - See section Resets.

Known limits
============

These cases are not handled in the first version and stay open:

* A frame with a missing block (for example after a decode error) never
  completes, so the first block of the frame two later waits at the router,
  and its port stalls until ``rst_n``.
* An order that keeps more tiles open in one slice than the context's share,
  with the blocks that would complete them behind, stalls that port until
  ``rst_n``. Filter-delayed orders on wide frames do this (section Ingest
  ports).
* A second full copy of a released tile is written and released again, and
  its frame's release count then runs ahead, which can answer a missing tile
  released. Blocks outside the frame (``x >= COLS`` or ``y >= ROWS``) are not
  supported.
