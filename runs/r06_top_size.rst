Run r06: top size brought under the bar
=======================================

After run r04 the sign-off size check failed at the top::

    fail cells: 48542 cells (at most 48000), buffers and ties aside; 32000 planned

The bitmap rows, line slots, landing and transit stages and port registers are specified, so the search was for
logic that served nothing. Each slice's line state held its own 37-bit header address and 34-bit line
address with an incrementer, which synthesis cannot share across eight slices. Each slice now keeps only its
frame set, tile index, tracking entry and line number, and the merge forms the address of the selected write
once. Two stages of the address pipeline went with it, and registers that held constant bits were narrowed.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells at synthesis
     - Registers
     - Sign-off size count
     - Placed WNS (ps)
     - TNS (ps)
   * - r04
     - 49,240
     - 17,429
     - 48,542 (fail)
     - +27.1
     - 0
   * - r06
     - 46,950
     - 16,744
     - 46,466 (pass)
     - +50.8
     - 0

All ten bench runs pass in both simulators on this RTL. The seven ``clk`` chains now hold 2,373 to 2,374
flip-flops. Clocks are still ideal at the top, and the equivalence check of the top was not run.
