Run r02: slice floorplan and placement
======================================

The slice outline is computed by the floorplan script from the synthesized cell area plus the scan swap, at
53% of the area left by the four banks, their pin channels and halos. It came out at 134.35 x 95.04 um, a
little above the 126 x 88 um of the plan, because the real cell area is larger than the estimate.

The banks stand along the south edge as MY R0 MY R0 with 8.0 um pin channels, and every signal pin lies on
the north edge. The floorplan check passed every item::

    PASS bank_orientation             west to east: MY R0 MY R0
    PASS pin_channels                 widths 8.00 8.00 um, allowed 7.0 to 9.0
    PASS utilisation                  55.4% of 8279 um2 free, target 53% +- 3 points
    PASS chains_clk                   6 chains, lengths 1188 1188 1189 1188 1188 1189

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Cell area (um2)
   * - placed, ideal clocks
     - +51.5
     - 0
     - -6.3
     - 4,348
   * - after the clock tree
     - +10.1
     - 0
     - +7.4
     - 4,571

The tree has a latency of 206 to 223 ps and 17 ps of skew. Hold repair inserted 2,709 buffers, most of them on
the bank inputs, which carry 50 ps of hold margin because the SRAM has only a typical view.

The placed netlist was proved equal to the RTL. Not run: routing, extraction and the sign-off timing.
