Run r22: the drop on VSS, and the project's own IR analysis
===========================================================

Run r21 fed the top's rails at their bumps and left VSS at 2.86% at the workload, against the
top's share of 2.1%. The project's own analysis of the same layout read about three times the
sign-off figures. This run finds both causes on run r21's layout and compares grid and bump
plans on it.

The own analysis
----------------

The own analysis gives each top cell its power from the sign-off power table of the workload
(46.6 mW over the top's cells). Its report printed that total, yet VDD read 5.21% where sign-off
read 1.80%. Run without the table, on the timer's own estimate alone, the same analysis reported
114 mW and VDD 3.87%. The installed analysis adds a power set on an instance to the timer's
estimate for it instead of replacing it, so each cell drew both. The slices have no power in
their timing view, so VDD_SW, which feeds only them, agreed with sign-off all along (1.46%
against 1.55%).

``scripts/ir_modes.tcl`` now sets each instance's power less the timer's estimate, and gives
cells that the table leaves out nothing.

.. list-table::
   :header-rows: 1

   * - Rail, run r21's layout, workload power
     - Sign-off
     - Own, before
     - Own, now
   * - VDD
     - 1.80%
     - 5.21%
     - 1.59%
   * - VDD_SW
     - 1.55%
     - 1.46%
     - 1.46%
   * - VSS
     - 2.86%
     - 6.90%
     - 2.59%

The own analysis now reads about a tenth under sign-off. Both use the same bump points. Changing
the own analysis's layer resistances to those of the extraction rules moved VDD by less than 4%,
and cutting its via resistances from 6 to 17 ohm a cut to 1 ohm by 18%, so neither was the
cause.

VSS
---

VSS returns the current of both supplies, 278 mA at 0.7 V against 67 mA on VDD and 211 mA on
VDD_SW, yet each rail had 20 bumps. The M9 straps ran in sets of three 10 um wide, so under a
VSS bump, which falls on a set's middle strap, only one VSS strap lay within the 16 um pad,
against two for the other rails: VSS was fed at 80 points and the others at 160. Its drop was
about 10 mV everywhere, 16 to 17 mV at the slice supply pins and 20 mV at the north-east corner
of the strip, which lies 50 um from the nearest VSS bump::

    fail drop/VSS: 2.8594 % (at most 2.1), 20 mV at u_merge.g_w_quarter[0].data[46]$_DFF_P_ (554.445, 243)

M9 and its vias to M8 were redrawn on run r21's routed layout by a scratch script, and the
sign-off command's grid and ir checks ran on each variant, and the own analysis on the bump plans.
Redrawn at the old pitch, the layout gave the same 2.8594% as run r21.

.. list-table::
   :header-rows: 1

   * - M9 sets, bumps (VSS, VDD, VDD_SW)
     - VDD
     - VDD_SW
     - VSS
   * - 10 um, in turn (20, 20, 20), sign-off (run r21)
     - 1.80%
     - 1.55%
     - 2.86%
   * - 8 um, in turn (20, 20, 20), sign-off
     - 1.67%
     - 1.52%
     - 2.16%
   * - 8 um, in turn (20, 20, 20), own
     - 1.50%
     - 1.42%
     - 1.99%
   * - 8 um, in turn one place on (20, 20, 20), own
     - 1.26%
     - 1.39%
     - 1.97%
   * - 8 um, checkerboard (30, 6, 24), own
     - 1.44%
     - 1.15%
     - 1.40%
   * - 8 um, checkerboard (30, 6, 24), sign-off
     - 1.53%
     - 1.21%
     - 1.50%
   * - 10 um, checkerboard (30, 6, 24), own
     - 1.46%
     - 1.17%
     - 1.70%
   * - 10 um, checkerboard (30, 6, 24), sign-off (run r26)
     - 1.55%
     - 1.23%
     - 1.83%

Sets of 8 um put at least two straps of each rail under every pad, and took VSS to 2.16%, still
over. In the checkerboard VSS takes every other bump, and all three rails pass sign-off with
at least a quarter of their share to spare::

    drop/VDD 1.5294 % (at most 2.1), 10.7 mV at rebuffer7870 (364.608, 207.63)
    drop/VDD_SW 1.206 % (at most 2.1), 8.44 mV at u_slice0 (79.512, 154.44)
    drop/VSS 1.497 % (at most 2.1), 10.5 mV at rebuffer9 (520.668, 245.16)

The six other bumps of the top row, over the north strip where the top's cells are, carry VDD,
and the 24 over the slices VDD_SW. VDD drops less with six bumps over its cells than with 20
spread over the die.

Commit 54e87e4 drew M9 in 8 um sets (the grid rounds an even third up, so the spacing was
1.064 um) and assigned the bumps as the checkerboard. The power grid script's own sources
agreed with the scratch script's within 6 nm. In the clean build of run r24 the new M9 changed
the clock tree and the top did not close, so commit d11727e keeps M9 in 10 um sets and only
the checkerboard. Under a VSS bump one VSS strap then lies within the pad, and VSS is fed at
120 points.

Not checked
-----------

The 8 um variants were drawn on run r21's layout by a scratch script, not by the flow, and the
DRC deck was not run on them.
