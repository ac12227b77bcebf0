Run r34: a trial to recover run r21's sign-off slack on the release layout
==========================================================================

Release 1.0 (run r33) signs off the top at +11.3 ps setup (SS) and +4.5 ps hold (FF), below run
r21's +15.3 and +5.1 ps on the same routed layout (``runs/release_1_0.rst``). Run r34 repeats only
the top's ECO stage on run r33's routed database, with two changes that the two worst paths
called for:

* ``flow/rfc_top/clock_balance.tcl``: a faster leaf needs 12 ps of hold room at FF in the ECO
  session's timing instead of 8 ps, since the leaf under the worst hold path had kept 8 ps there
  and 4.5 ps in sign-off (``set faster_leaf_room {setup 25 hold 12}``).
* ``flow/rfc_top/last_setup.tcl``: the last setup pass takes paths under 16 ps instead of 10 ps
  and swaps buffers and inverters of up to 6x drive instead of 4x, to reach the BUFx6f stages of
  the worst setup path (``set setup_target 16``, ``$drive <= 6``).

Both changes stayed on a scratch clone; ``flow/`` on main is unchanged, so the release layout
still rebuilds. The stage ran with the flow's command line at 12 threads (38 minutes), and the
sign-off command then timed its final layout (``signoff run signoff/rfc_top.toml --only
slack,electrical -j 12``, 622 s for the slack check).

ECO log (flow's extraction)::

    eco: port_clocks pass 4: port registers 541.0 to 574.8 ps at the slow corner, spread 33.8 ps
    eco: early port registers: 100 leaf buffers under 552.8 ps moved to RVT, 0 without room:
    eco: early port registers: port registers 550.7 to 574.8 ps at the slow corner, spread 24.1 ps
    eco: setup pass 1: 72 endpoints under 16 ps (outputs 28 ps) at the slow corner, worst 2.8 ps,
      195 cells to swap
    eco: setup pass 2: 10 endpoints under 16 ps (outputs 28 ps) at the slow corner, worst 3.8 ps,
      0 cells to swap
    eco: after slow setup 3.6 ps, tns 0.0 ps, hold 13.2 ps
    eco: after fast setup 156.8 ps, tns 0.0 ps, hold 5.3 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r33 (release)
     - Run r34 (trial)
   * - sign-off setup, ``func_on``, SS
     - +11.3 ps
     - +8.5 ps, ``u_power.slice_rst_n`` to ``u_merge.g_w_quarter[1].select[0]``
   * - sign-off hold, ``func_on``, FF
     - +4.5 ps
     - +5.2 ps, ``u_merge.g_line[5].u_line.transit_width[0]`` to a scan input in
       ``g_landing[1]``
   * - worst slew, SS
     - 143.7 ps
     - 143.7 ps, no pin over
   * - flow's setup at SS after the stage
     - +9.7 ps
     - +3.6 ps
   * - port-register spread at SS, flow's extraction
     - 27.4 ps
     - 24.1 ps

The larger hold room did what it was meant to: the worst hold in sign-off is above run r21's
+5.1 ps again. The spread at SS in the flow's extraction came down to 24.1 ps (latest port
register 574.8 against 578.1 ps), with 100 early leaves moved to RVT against 119; why the late end
came in further with fewer faster leaves was not read. The wider setup pass did not help: it
swapped 195 cells, and the paths it could not reach, which have no weak stage, ended worse than
before (worst 3.8 ps in the flow's extraction, +8.5 ps in sign-off, at the write merge's
``select`` registers, which also end the worst paths from ``axi_wready``).

Not adopted. A next trial would keep the 12 ps hold room alone and the setup pass of run r33.
The project's checks, the full sign-off and the gate-level runs were not run on this layout.
