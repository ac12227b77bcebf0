Runs r23 and r25: pulling in the top's late port registers
==========================================================

The project's clock check holds the clock arrivals at the top's 1,534 port registers to 30 ps
at each corner. Run r21 spread them over 37.9 ps at SS (539.7 to 577.6 ps), 33.3 ps at TT and
32.8 ps at FF. These runs try a fix in the ECO stage on run r14's routed top. Neither was
adopted, and the check stays open.

Where the spread came from
--------------------------

Every port register of run r21 was listed with its arrival at SS (sign-off parasitics) and the
leaf buffer that clocks it. Most lie between 540 and 570 ps. Above that stand six registers of
``u_track`` and the write merge's headers at 577.4 ps, on ``clkbuf_leaf_262_clk``, a BUFx4 that
takes 35.5 ps behind a BUFx4 parent that takes 37.5 ps, and one ``select`` register at 572.9 ps.
The next latest are the write merge's quarter registers at 566 to 570 ps, on leaf buffers below
the four quarter clock gates, which sit three buffer levels above their registers. Twenty-one
leaf buffers clock a register more than 26 ps after the earliest.

What was tried
--------------

A script after the clamp moves of the ECO stage found the port registers as the clock check
does, and gave each leaf buffer that clocked one more than 27 ps after the earliest the next
faster buffer (BUFx4 to BUFx6f to BUFx12f, BUFx8 to BUFx12f), or the buffer above it where the
leaf was already a BUFx12f. The new cells were legalized with all others locked and their nets
routed again, in up to three passes, ahead of the routed repair. A first version also stepped
through BUFx8, which at a leaf's load is slower than a BUFx6f (26.5 against 20.7 ps at 5.8 fF in
the slow Liberty), and the register it was meant to pull in came later.

The passes, with the flow's own extraction at SS::

    eco: clocks pass 1: port registers 540.8 to 579.6 ps at the slow corner, spread 38.9 ps
    eco: clocks pass 1: 17 clock buffers to swap, 0 registers left
    eco: clocks pass 2: port registers 540.8 to 570.0 ps at the slow corner, spread 29.2 ps
    eco: clocks pass 3: port registers 540.8 to 572.1 ps at the slow corner, spread 31.3 ps,
      latest u_merge.g_w_quarter[1].data[77]$_DFF_P_/CLK
    eco: clkbuf_13_1__f_clk BUFx4_ASAP7_75t_L -> BUFx6f_ASAP7_75t_L
    eco: clocks pass 4: port registers 540.8 to 567.6 ps at the slow corner, spread 26.9 ps

Pass 3 shows the weakness of the method: a faster leaf below a clock gate loads the gate's
buffers, and the gate's other leaves come later.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure (flow's extraction, end of the ECO stage)
     - Run r21
     - Run r23
   * - port register spread at SS, after the clamp moves
     - 38.9 ps (measured in this run before its passes)
     - 26.9 ps
   * - setup at SS
     - +2.0 ps
     - -15.2 ps, TNS -45.6 ps, at ten ``axi_wdata`` outputs
   * - hold at SS, FF
     - +13.1 ps, +5.3 ps
     - +13.4 ps, +5.1 ps
   * - router violations
     - 0
     - 0

The worst path runs from ``u_merge.g_w_quarter[1].data[122]``, now clocked at 559.1 ps, through
four BUFx2 buffers that take 334 ps, to ``axi_wdata[250]``. The routed repair had taken its own
result back as worse than its start, and left those buffers as they were. Run r21's repair had
ended on different cells from a different start. The layout would have lost setup at sign-off,
so the script was left out of the flow, and ``make signoff`` of run r24 runs the ECO stage of
run r21.

Run r25: with a setup pass after the last slews
-----------------------------------------------

Run r25 repeats run r23 and adds a last pass on the paths that still fail setup at SS: each
buffer or inverter of at most 4x drive whose stage, wire included, takes over 40 ps is swapped
for the cell of its kind with three times its drive, the held port buffers among them, and the
new cells are legalized and their nets routed again::

    eco: setup pass 1: 10 endpoints under 0 at the slow corner, worst -14.3 ps, 24 cells to swap
    eco: setup pass 1: 45 nets routed again, 0 router violations
    eco: setup pass 2: 0 endpoints under 0 at the slow corner, worst 1.1 ps, 0 cells to swap
    eco: after slow setup 1.1 ps, tns 0.0 ps, hold 13.4 ps
    eco: after fast setup 172.8 ps, tns 0.0 ps, hold 5.2 ps

The project's clock check on the final netlist, with the flow's extraction for parasitics,
read 30.03 ps at SS (540.9 to 570.9 ps, latest ``u_merge.g_w_quarter[2].select[7]``) and
25.5 ps at FF. The repair and the later passes had moved the latest register 3.3 ps later than
the clock passes left it. Both scripts stand on the branch ``trial-port-clocks``.

Not done
--------

The trials ran on the flow's extraction only, and the sign-off command did not run on either
layout. Run r25 misses the 30 ps by 0.03 ps at SS. The clock passes need a margin that covers
what the repair does after them, or a last clock pass after the repair. Both trials started
from run r14's route, while run r24 built a different route (``runs/r24_clean_signoff.rst``),
so neither applies to that layout as it stands.
