Run r04: top placement with landing and transit stages
======================================================

Run r03 showed that a slice output cannot reach the north-east write merge in one cycle. The RTL then got a
clamp-enable register for each slice, a landing register stage just after each slice's clamps and a transit
stage in the strip above each slice column (review item R19). The floorplan holds the clamps, the enable and the
landing registers in a band just north of each slice's pins, and the transit registers in a band above each
column.

The first placement of that RTL still missed by 189 ps. The worst paths ran through repair buffers that had
been placed near their wires but were legalized back into a register band, because placement and repair put
new buffers into the group of the cell they drive::

    u_regs.err_pulse[3]$_DFF_P_/D                   slack -188.72
    u_merge.g_w_quarter[0].data[0]$_DFF_P_/D        slack -130.60

The place script now records each band's members before the timing-driven placement and takes every cell
added later out of the band, after placement and again after repair. The error pulses got one transit stage
like the other slice outputs.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Cells at synthesis
     - Registers
   * - r03
     - -685.5
     - -307,149
     - 42,554
     - 14,150
   * - r04, before the band fix
     - -188.7
     - -5,327
     - 49,057
     - 17,421
   * - r04
     - +27.1
     - 0
     - 49,240
     - 17,429

Worst remaining paths run from the router's east broadcast copy to ``u_slice7/blk0_data`` (+27 ps) and inside
the address pipeline (+63 ps). The die is 584.5 x 230.6 um (aspect 2.53), with channels of 11.66 um. The
floorplan, scan and clamp checks pass, with seven ``clk`` chains of 2,471 to 2,472 flip-flops and one
``reg_clk`` chain of 125.

Clocks are ideal here: the top has no clock tree yet, so hold, clock skew and the latency match against the
slices' 206 to 223 ps are not judged. The size check fails with 48,542 cells against 48,000.
