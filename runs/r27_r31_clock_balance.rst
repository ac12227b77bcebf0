Runs r27 to r31: the hierarchy's clock after routing
====================================================

Run r26 left three clock misses on the top of run r21: the slices' registers were reached
12.0 ps ahead of the top's own on average at SS, the top's 1,534 port registers spread over
37.9 ps, and flat timing missed by 11.3 ps at eight ``axi_wdata`` outputs. These runs repeat
only the top's ECO stage on run r21's routed database, which the flow rebuilds byte for byte
from the committed files at 12 threads (run r26).

Where the imbalance came from
-----------------------------

The mean clock arrival, midway between early and late, was measured at every register of both
levels in the flat netlist with both levels' sign-off parasitics (``make check-flat-timing`` now
prints it):

.. list-table::
   :header-rows: 1

   * - Run r21, flat
     - Slice registers (57,072)
     - Top registers (16,745)
     - Difference
   * - SS
     - 506.7 ps
     - 518.7 ps
     - 12.0 ps
   * - FF
     - 328.2 ps
     - 331.6 ps
     - 3.4 ps

The tree builder balanced every slice clock pin against the one latency of the slice's timing
view (min and max clock tree paths of 176.5 and 204.1 ps at SS). The routed tree then reached
the eight identical slice pins over 47 ps (mid arrival 289.3 ps at ``u_slice0`` to 336.1 ps at
``u_slice7``, SS), so the slice view was right and the top's routed tree was not. Five slices
sit behind a BUFx4 leaf that drives their pin alone, two behind a BUFx12f leaf under a BUFx4.

The flat check takes the port reference from the register nearest the mean of all 73,817, which
lies 9.3 ps ahead of the mean of the top's own registers, where the top's sign-off takes it. At
``axi_wdata[474]`` the router's timer gives -2.1 ps on the top alone with the sign-off parasitics
and -11.3 ps in the flat netlist. OpenSTA, which the sign-off command runs, gives +54.1 ps on the
same top: it takes the reference pin's late arrival into the required time, where the flat check
takes its early arrival with the common-path credit.

The fix
-------

``flow/rfc_top/clock_balance.tcl`` runs in the ECO stage:

- Every slice pin more than 10 ps ahead of the latest gets the buffers that drive it alone moved
  from LVT to RVT (eight cells, same footprint and pins, so no wire changes). That moves the
  early pins about 9 ps later each at SS and 4 ps at FF.
- Each leaf buffer that clocks a port register more than 22 ps after the earliest gets the next
  faster buffer, where the paths into its registers keep 25 ps of setup and the paths out of
  them 8 ps of hold.
- Each LVT leaf that clocks a port register more than 22 ps ahead of the latest moves to RVT,
  where the paths out of its registers keep 12 ps of setup and the paths into them 10 ps of hold.

``flow/rfc_top/last_setup.tcl`` then sizes up weak buffers on paths under 10 ps of setup, or
under 28 ps at the outputs, where the ECO session's two corners put the port reference 17.6 ps
later than a session of the slow corner alone (969.2 against 986.8 ps required at
``axi_wdata[474]`` on run r21's layout).

Trials
------

.. list-table::
   :header-rows: 1

   * - Run
     - Change against run r21's ECO stage
     - Flow's setup at SS after the stage
     - Port register spread, SS
     - Flat, SS (flow parasitics)
   * - r27
     - slice pins; faster late leaves (22 ps) ahead of the repair; setup pass; last clock pass
     - -59.9 ps
     - 32.8 ps
     - -57.5 ps, ``axi_wready`` to the write merge's ``select`` registers
   * - r28
     - r27 and RVT on early leaves; stopped, superseded by r29
     - not reached
     - 21.9 ps before the repair
     - not run
   * - r29
     - r28 with 25 ps of room for every leaf move; stopped
     - not reached
     - 31.5 ps before the repair (the earliest leaves had no room)
     - not run
   * - r30
     - r29 with 12 ps of room for a slower leaf
     - -17.6 ps
     - 21.3 ps (SS), 27.2 ps (FF)
     - -15.6 ps at ``select``, -8.7 ps at ``axi_awaddr``
   * - r31
     - every clock move after the repair, with setup and hold room
     - +9.7 ps
     - 27.5 ps (SS), 27.4 ps (TT), 29.4 ps (FF)
     - +8.9 ps; hold +5.3 ps at FF

In runs r27 and r30 the routed repair started from a changed tree and ended worse than in run
r21 (-30.5 against +2.0 ps in run r30): the path from ``u_merge.stage_set[1]`` to
``u_merge.axi_awaddr[21]`` took 57 ps more in its data path. Run r31 therefore leaves the repair
its run r21 input and moves the clock afterwards, on the repaired timing.

Run r31
-------

The repair of run r31 repeated run r21's exactly (the same 49 slow pins after it), and the clock
moves came after it::

    eco: before clock means at slow: top registers 521.8 ps, slice pins 310.6 ps (291.4 to 332.6),
      slice registers by the view 506.8 ps, difference 15.0 ps
    eco: slice clocks: 8 buffers moved to RVT
    eco: port_clocks pass 1: port registers 541.0 to 581.2 ps at the slow corner, spread 40.1 ps
    eco: port_clocks pass 4: port registers 541.0 to 578.1 ps at the slow corner, spread 37.1 ps
    eco: early port registers: 119 leaf buffers under 556.1 ps moved to RVT, 0 without room
    eco: early port registers: port registers 550.7 to 578.1 ps at the slow corner, spread 27.4 ps
    eco: setup pass 1: 39 endpoints under 10 ps (outputs 28 ps) at the slow corner, worst 0.9 ps,
      85 cells to swap
    eco: setup pass 2: 0 endpoints under 10 ps (outputs 28 ps) at the slow corner, worst 10.1 ps
    eco: after slow setup 9.7 ps, tns 0.0 ps, hold 13.0 ps
    eco: after fast setup 157.4 ps, tns 0.0 ps, hold 5.3 ps

The project's checks on the stage's netlist with the flow's extraction for the top and the
slice's sign-off parasitics (``func_on``):

.. list-table::
   :header-rows: 1

   * - Check
     - Run r21 (sign-off parasitics, run r26)
     - Run r31 (flow's extraction)
   * - port register spread, SS / TT / FF
     - 37.9 / 33.3 / 32.8 ps
     - 27.5 / 27.4 / 29.4 ps
   * - mean arrival, top less slice registers, SS / TT / FF
     - 12.0 / not measured / 3.4 ps
     - 5.1 / 2.3 / 1.1 ps
   * - flat setup at SS
     - -11.3 ps
     - +8.9 ps
   * - flat hold at FF
     - +5.1 ps
     - +5.3 ps

The faster leaves brought the latest register in only from 581.2 to 578.1 ps: 279 port registers sit on
BUFx12f leaves below the write merge's clock gates, where the tree has no faster cell, or on
leaves whose paths had no room. The spread comes down from the early end instead, by 119 RVT
leaves, which leaves the insertion delay of the latest registers as it was. FF has the least
margin (0.6 ps), since the RVT leaves move the early registers only about 4 ps there.
