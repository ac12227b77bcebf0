Run r05: function checks of both levels
=======================================

The sign-off command's function checks (lock, design, bench, mutants) ran on the RTL of commit a825227 at both
levels, as CI runs them. The slice level runs the top-level bench with ``dut.u_slice0`` as its instance.

.. list-table::
   :header-rows: 1

   * - Level
     - lock
     - design
     - bench
     - mutants
     - Time
   * - ``rfc_slice``
     - pass
     - pass
     - pass, 10 runs, 178 s
     - pass, 375 s
     - 6.3 min
   * - ``rfc_top``
     - pass
     - pass
     - pass, 10 runs, 153 s
     - pass, 728 s
     - 12.2 min

The workload gave ``bench_samples_per_cycle=32`` against the goal of at least 32.0.

Both mutation bars were met, but mutants survived, seven at the slice level and six at the top::

    survivor 22 (all): rtl/rfc_slice_table.sv:112: 'slot_mask[s][head_block[q]]' stuck at 0
    survivor 109 (control): rtl/rfc_slice_banks.sv:66: u_banks.bank_we[2] stuck at 1
    survivor 23 (all): rtl/rfc_top_router.sv:78: '!rst_n' stuck at 0 in '!rst_n || !slice_rst_n'
    survivor 109 (control): rtl/rfc_slice.sv:270: u_slice7.err stuck at 0

Each survivor is answered by a stronger run, never by a change of the design. The shares run now fills a
slice from both contexts with back-to-back allocations, and the duplicates run keeps every slot of every slice
in use with mixed width codes and copies in slices 0 and 7. Nine of the thirteen survivors then fail a run,
each checked by applying the mutation to a scratch copy of the RTL. Four change nothing that any legal input
shows at the ports:

* slice 96 (``chunk_last`` stuck at 1 in ``closes``): every group is a multiple of 5 bits, so at 16 lanes a
  chunk can end on a line boundary only at the tile's end, where the term is 1 anyway;
* slice 109 (bank 2 write enable stuck at 1): the extra write goes to the row being read, the read returns
  the old word, and every row is rewritten before it is read again;
* top 23 (``!rst_n`` dropped from the decode router's credit reload): the slice reset is held from the first
  edge of a core reset, so the counters reload either way;
* top 103 (``start_select[0]`` stuck at 1): the register it loads is read only in a cycle that carries the
  right select.

Coverage and gate-level runs were not run.
