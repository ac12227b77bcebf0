Run r03: first placement of the top
===================================

The top was floorplanned with the eight slices R0 in two rows of four, 11.7 um channels and a north strip of
25.7 um, giving a die of 584.5 x 227.6 um (aspect 2.57). Its pins follow the neighbours' port lists on the
north edge and the register port, clocks and test pins lie on the west edge. Placement used the slices'
timing views from their clock-tree database. Clocks were ideal.

Placed timing at SS missed by far::

    worst slack max -685.52
    tns max -307149.38

The worst path started at the single clamp-enable register and ran through a buffer tree of about 500 ps to
all 1,760 clamps, then from a clamp of ``u_slice4`` (the south-west slice) through ten long-wire buffers of
about 87 ps each into the line buffer and the descriptor registers of the write merge in the north-east::

    u_power.clamp_enable_n$_DFF_P_/QN                      79.5
    u_clamp4.g_bit[25].u_and/Y  (AND2x2_ASAP7_75t_L)       584.0
    load_slew32225/Y            (BUFx2_ASAP7_75t_R)       1496.1
    u_merge.start_width[7]$_DFFE_PP_/D                    1613.8   slack -685.5

Slice outputs reached the merge and the router credit counters over the same distance. The cause is in the
RTL and not in the floorplan, because a slice output has one cycle from its own output register to a top
register up to 650 um away, after its own clock insertion of about 210 ps.

Fix, taken into run r04: a clamp-enable register for each slice, a landing register stage just after each
slice's clamps, and a transit stage in the strip above each slice column.
