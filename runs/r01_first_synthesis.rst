Run r01: first synthesis of both levels
=======================================

Both levels were synthesized at full size from the first complete RTL, at the SS corner with the LVT, RVT
and SLVT libraries and the keep-registers policy. The slice was synthesized twice, once for each legal
``LANES`` value, to choose the packer width. The top reads the slice as a hard block through its timing view.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Registers
     - Area (um2)
     - Synthesis estimate
   * - ``rfc_slice``, ``LANES`` 16
     - 24,265
     - 7,088
     - 6,583 (3,831 standard cells, four banks)
     - met 1.0 ns
   * - ``rfc_slice``, ``LANES`` 8
     - 22,680
     - 6,928
     - 6,372 (3,620 standard cells)
     - met 1.0 ns
   * - ``rfc_top``
     - 42,382
     - 14,051
     - about 6,700 standard cells
     - met 1.0 ns

``LANES`` 16 lies 1% above the planned 24,000 cells a slice and ``LANES`` 8 lies 5.5% below it, so the design keeps 16
lanes. At 8 lanes the packer would also lose half its rate.

The top holds far more than the 16,000 cells of the first estimate. Its registers alone are 14,051, because
the exact bitmap for eight rows holds 4,096 flip-flops and the line buffers another 4,096, and every ASAP7
flip-flop without a Q output needs an inverter behind it. The specification's planned size follows this count.

Not run: scan insertion and the clock tree, which add to these counts.
