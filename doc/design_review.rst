===========================
Inhambane-RFC design review
===========================

The plan was checked before design work by working concrete cases through it
(area and pin counts against the floorplan, budgets across boundaries, the
clock and power plans, and the design's own hazards). Each row below is a
case that failed, with the fix that the Inhambane-RFC specification and the
Inhambane-RFC interface now carry, or the reason it stays open. No
requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - R1
     - The router held back blocks for rows at or beyond base + 4. In
       128x128 superblock order, tile (0, 4) arrives after rows 0 to 3 of
       columns 0 to 7, while row 0 still waits for columns 8 on, which are
       behind it on the same port. The port hangs, and codec-tile-column and
       filter-delayed orders hang the same way.
     - high
     - The router no longer holds blocks for the window. The bitmap keeps
       exact bits and a count per window row and a count for the frame, and
       the base advances on its row's count. A tile released ahead of the
       window answers not released until its frame is complete.
     - orders, make model
   * - R2
     - A register write started each frame. Written late, the new frame's
       first blocks (row 0, below the old base) were dropped. Written early,
       the old frame's last rows fell outside the window and hung. In
       between, late releases of the old frame set bits of the new one, and
       its last tiles went to the new frame's buffer.
     - high
     - Blocks and queries carry the frame, each context has a frame set per
       parity, and the first block of the other parity starts the frame. The
       old frame retires with its base row and outstanding count, and a third
       frame waits until the frame two back is complete.
     - frames, make model
   * - R3
     - The 20 slots were one pool. With both ports in an order that keeps a
       tile row open (15 open tiles a slice each at 1,920 samples wide),
       slice 0 fills with 20 incomplete tiles and both heads need a 21st slot
       while the blocks that would free one are behind them.
     - high
     - The SHARE register gives each context its share of slots (10 and 10
       after reset), and a context at its share stalls only its own port. The
       interface states each port's limit on open tiles per slice.
     - shares, make model
   * - R4
     - Ready meant only room in the skid buffer. After ``rst_n``, with the
       slices still in reset and clamped, and in ``func_off``, each port
       accepted two blocks that went nowhere.
     - high
     - Ready also requires ``slices_on``, the always-on bit that says the
       slices are powered, out of reset and unclamped.
     - power
   * - R5
     - A repeated block of a tile whose slot was already freed opened a slot
       that never completed. The next frame of that parity then completed it
       with the old frame's block, and after 20 such leaks the slice
       deadlocked.
     - high
     - A slot matches its tile until freed, and a block for a landed position
       or a complete tile is dropped as an error. The frame parity keeps
       frames apart, and each frame start purges its context's stale slots
       of that parity, counting each as an error.
     - duplicates, make model
   * - R6
     - Both ports starting in step on equal frames meet on every slice. With
       plain round robin each drains at half rate and the credit loop stalls
       them, 16 blocks per 20 cycles or 25.6 samples per cycle.
     - high
     - The arbiter stays with the port it served last while that port's head
       continues the same tile, so the ports fall a tile apart.
     - workload (``FIGURE samples_per_cycle`` at least 32.0)
   * - R7
     - The tracking table counted writes as they were issued. With the packer
       stalled behind bank writes, lines 0 to 3 and the header could all be
       acknowledged before line 4 was issued, so the count reached zero and
       the tile was released early.
     - high
     - The descriptor loads the entry with the tile's lines, from its widths,
       plus the header. B responses count it down, and the tile is released
       at zero.
     - axi, make model
   * - R8
     - Every input was registered. A registered ``axi_wready`` makes the top
       repeat a beat that the fabric already took (two beats for an AWLEN 0
       write), and the only correct registered scheme gives 0.5 writes per
       cycle against the 0.75 needed.
     - high
     - ``axi_awready`` and ``axi_wready`` drive the load enables of the AW
       and W output registers directly, within their 500 ps budget.
     - workload, axi (random ready, beat counts)
   * - R9
     - The named flip-flops alone (about 5,700 scan flip-flops, 2,078 um2)
       left 0.072 um2 for each other cell of a 114 x 81 um slice at 53%.
       Four banks with pins on their west edges did not fit side by side, and
       four chains would have held over 1,400 flip-flops each.
     - high
     - Queues sized to the five-cycle credit loop (six entries), the slice
       sized from the cell area (about 126 x 88 um, die about 540 x 212 um),
       banks in mirrored pairs around 8 um pin channels, six chains a slice.
     - first synthesis cell count, placed slice floorplan check, scan shift
       simulation
   * - R10
     - The top's named flip-flops, its clamps, the merge multiplexers and the
       bitmap came to about 15,400 cells before repeaters and control,
       against the estimate of 16,000.
     - medium
     - The top is expected at 22,000 to 26,000 cells, and the planned sizes
       follow the first synthesis.
     - first synthesis cell count
   * - R11
     - The SRAM Liberty already gives 2.82 mW a bank at 1 GHz. Adding the
       requirements' 2.5 mW on top counted 5.3 mW a bank, so the IR shares
       were judged against the wrong current.
     - medium
     - Only the Liberty's 2.82 mW is counted, which is above 2.5 mW, and the
       IR record says so.
     - static IR run at each level
   * - R12
     - Queries carried only the frame parity. A query of a frame not yet
       started read the newest frame of the same parity and could answer
       released early, and a query of the frame two back never answered
       released although that frame was complete.
     - high
     - ``st_req_frame`` is a 4-bit frame number, counted in the same way at
       the router. Frames newer than the newest answer not released, and
       frames older than the retiring one answer released.
     - frames, make model
   * - R13
     - One missing block, for example after a decode error, leaves its frame
       incomplete. The first block of the frame two later then waits at the
       router for ever.
     - high
     - Open. The port stalls until ``rst_n``, and the case is listed as a
       known weakness in the interface.
     - frames (frame 11 with a missing block, then rst_n)
   * - R14
     - A filter-delayed order on a wide frame keeps more tiles open in one
       slice than the context's share, and the blocks that would complete
       them are behind the waiting block, so the port hangs.
     - medium
     - Open. The interface states the limit (open tiles per slice per context
       at most the share) and lists the case as a known weakness.
     - orders (within the share), shares (filter-delayed order over a
       share of 2, then rst_n)
   * - R15
     - The frame registers had no interlock with a frame's start or
       completion. Software rewriting them for the next frame sent tiles of
       the frame still in flight to the wrong buffer.
     - high
     - Each frame set has a staged and an active copy and an ARM bit. The
       first block of a new frame waits until its set is armed, and the
       staged values are copied to the active set at the frame start.
     - frames (frame registers rewritten at random times)
   * - R16
     - With 128x128 superblocks, a tile released in rows 4 to 7 of the window
       answered not released until its whole row had been written, because
       only four rows had exact bits.
     - medium
     - Exact bits for all eight rows that have counts, about 2,048 more
       flip-flops at the top.
     - orders (128x128 superblock order)
   * - R17
     - One parity bit cannot tell a late block of the retiring frame from the
       first block of the frame after the newest. If a sender interleaves two
       frames on one port, the late block is taken as a new frame that waits
       for the frame it belongs to, and the port hangs. The release model
       showed the trace.
     - high
     - Frames never interleave on one port. The interface requires every
       block of a frame to be sent before the first block of the next frame
       of that context.
     - make model (switch ``SENDER_INTERLEAVES`` must fail), frames
   * - R18
     - A slice reset in mid-tile left the write merge holding that slice's
       descriptor, part of a line and its permits, so the slice's next words
       were written into the old tile.
     - high
     - The merge clears each slice's landing, transit, line and permit state
       while that slice's reset is held, as the interface states.
     - resets (slice reset alone in mid-traffic)
   * - R19
     - One clamp-enable register fed all 1,760 clamps, and the slices' outputs
       flew straight from the clamps to the write merge in the north-east
       strip, up to about 650 um away. Placed timing missed by 686 ps.
     - high
     - Each slice has its own clamp-enable register, a landing register stage
       just after its clamps and a transit stage in the strip above it. The
       write path grows by two cycles and the credit loop by one, which six
       credits still cover.
     - runs r03 and r04 (top placement)
