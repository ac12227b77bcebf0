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

Each survivor is answered by a stronger run, never by a change of the design. Coverage and gate-level runs
were not run.
