Protocol models
===============

The release protocol and the slice's lookup pipeline are checked as two small
Murphi models in ``models/`` before their RTL is written. Both run with the
rumur model checker, whose generated C is compiled with ``-O2 -mcx16`` and run
on four threads. ``make model`` checks the planned design and must end with no
error and no deadlock. ``make model-faults`` turns on one seeded fault at a time
and must see every variant fail. Neither target runs in CI.

Both models use rumur's stuttering deadlock check. Apart from status queries,
idle clock cycles and the restart rule that follows a finished run, every rule
moves the state forward (more blocks sent, more writes answered, more releases
applied), so a state from which the run cannot finish is a state whose rules
all lead back to itself, and the check reports it. Fields that carry no
information in a state (a free tracking entry, an empty queue entry, a tile
that is not in flight) are undefined so that they do not split states.

Release protocol
----------------

``models/release.m`` follows one context from the ingest port to the status
answer. A tile is sent as one unit, which stands for its 16 blocks. The sender
sends every tile of a frame before the first tile of the next frame, as the
interface requires of it, and the model takes this as an assumption. The
messages are these:

==========================  ==================================================
Message                     Model
==========================  ==================================================
block of a tile             the port hands the next tile of a frame to the router
frame start                 a block of the other parity than frame F waits for frame F-1 to complete and for ARM, then F := F+1, the set is copied and frame F retires
descriptor                  any tile complete in the slices takes the lowest free tracking entry, loaded with lines + 1
write                       header and line writes are issued one at a time on the entry's ID
B response                  any issued write of any ID may be answered next
release                     a count that reaches zero frees the ID and puts the release in a one-entry register
bitmap update               the release sets its bit and row count inside the window and counts toward the frame, or counts down the retiring frame
row advance                 the base row moves when its count equals COLS
status query                any frame number 0 to 3, 14 or 15 and any tile, answered from the bitmap as planned
==========================  ==================================================

Any message that the receiving state does not expect stops the run with an
error: a B response on a free ID or against another tile, a release that
neither the newest nor the retiring frame expects, a tile released twice and a
bit set twice. The checks are these:

- Ownership. An ID in use belongs to exactly one tile that is still being
  written. A tile in flight finds its own frame in the active register set of
  its parity, so at most two frames are in flight.
- Data. A query never answers released for a tile that has a write without its
  response. A query of the newest frame answers released for every tile whose
  release was applied while its row was in the window, and every query of a
  complete frame answers released.
- Order. The router takes each block for the frame that the source sent it in,
  and each release is applied to the frame it belongs to.
- Deadlock. Every run of three complete frames ends with all tiles released.

The model has COLS = 2, ROWS = 2, a window of one row, three frames of one
context, two tracking entries and a write count of two (one line and the
header). This is the smallest size at which two IDs are in use at once, a
release falls beyond the window, the frame two back blocks a frame start and a
release of the retiring frame meets the frame start. The model leaves out:

- the second context, which shares only the tracking table and the AXI port
  with the first, and the values of the frame registers;
- the purge, which is modelled in ``lookup.m``;
- the timing rule of the status answer (edges Bq + 2 and Q + 3), which is for
  the RTL testbench, because the model applies a release and answers a query
  each in one step;
- write counts above two, because the count is loaded once and counted down,
  so its value does not change the protocol;
- frames with a missing block, which never complete (an open case of the
  design), and a whole tile sent twice, which the bitmap would count twice
  toward its frame;
- error responses, which are counted and then released like OKAY.

Lookup pipeline
---------------

``models/lookup.m`` is one slice, cycle by cycle. One rule is one clock edge,
and its parameters are the two ports' transfers and the packer's step. Each
cycle the model does the following in order:

- the arbiter takes one ready head, where a head is the queue's first entry or,
  with the queue empty, the slice input register (bypass);
- the lookup compares the head with every valid slot and allocates a free slot
  in the same step, so the next cycle sees it;
- a block for a landed position or a complete tile is dropped and counted in
  err, and a purge frees the incomplete slots of its context and parity and
  counts each one;
- the packer takes a complete slot, or frees the slot that it packs;
- the entry that left its queue returns a credit one cycle later;
- each port may launch one transfer if it holds a credit.

The arbiter stays with the port that it served last while that port's head
matches the slot of the block it just served, and otherwise alternates between
the ready heads. A head is ready unless it needs a new slot while its context
holds its share.

Context 0 sends frame A (tile 0, parity 0), frame B (tiles 0 and 1, parity 1),
the purge of parity 0 once frame A is released, and frame C (tile 0, parity 0).
Context 1 sends frame A (tiles 0 and 1, parity 0), whose tile 0 has the same
coordinates as that of context 0. Every block of a frame is sent before the
next frame, and the order of blocks inside a frame is free. Context 0 may send
one duplicate of its frame A block before frame B starts, and the slot that
the duplicate reopens stays until the purge. Context 0 may also open one tile
more than its share, and a run in which it does so may end with context 0
stalled, but context 1 must still finish.

The checks are these:

- Ownership. No two valid slots hold the same context, parity and tile, and a
  context never holds more than its share.
- Exactly one slot. A block lands in the slot of its own tile instance, never
  on a landed position, and a block that is no duplicate is never dropped.
- Duplicates. At the end of a run the error count equals the number of
  duplicates sent, and the purge frees only slots that a duplicate reopened.
- Isolation. The arbiter never idles while a head is ready, and context 1
  finishes in every run.
- Deadlock. Every run within the limit ends with all tiles packed and freed.

The model has three slots (share0 = 2, so context 1 holds one), queues of two
entries with two credits per port, tiles of two blocks and one slice. It leaves
out:

- the router register stage, so the credit loop is one cycle shorter than the
  plan's, which changes throughput but not order;
- the age order of the packer, which may take any complete slot, a superset of
  oldest first;
- the width unit, the banks and their read priority, and the descriptor and
  packed-word handshakes, which appear only as the packer holding its slot for
  some cycles;
- the other seven slices, which see the purge in the same order;
- a frame A of two tiles on context 0. A duplicate therefore never meets a
  second open tile of its own frame. The slot that it reopens meets the two
  tiles of frame B instead, which takes the context to the same slot count.

The last point is the cut that brings the run from 208 s to about 40 s. The
earlier model gave context 0 two tiles in frame A and one in frame B and let
the two frames interleave, which the interface no longer allows.

Results
-------

=========================  ==========  =============  ========  ===========
Run                        States      Rules fired    Time      Result
=========================  ==========  =============  ========  ===========
``release.m``              3,052,573   84,775,956     122 s     no error
``lookup.m``               1,029,132   6,229,372      39 s      no error
=========================  ==========  =============  ========  ===========

Times are wall clock on four threads of a machine shared with other work.
Every seeded variant fails within 10 s. State counts of the variants vary a
little from run to run, because the threads share one queue.

=======================================  ===================================================  =========
Switch                                   First error                                          States
=======================================  ===================================================  =========
``release FAULT_COUNT_AT_ISSUE``         an ID in use is owned by exactly one tile            14
``release FAULT_EARLY_FRAME_START``      a tile in flight finds its frame in the active set   8,588
``release SENDER_INTERLEAVES``           deadlock                                             27,934
``release CHECK_MONOTONIC``              query answer went back to not released               4,091
``lookup FAULT_LATE_ALLOCATION``         one slot per tile                                    207
``lookup FAULT_SHARE_STALLS_STAGE``      deadlock                                             379,967
``lookup STALE_SLOT_OUTSIDE_LIMIT``      deadlock                                             210,096
=======================================  ===================================================  =========

``FAULT_COUNT_AT_ISSUE`` counts writes up as they are issued instead of loading
the count from the descriptor. ``FAULT_EARLY_FRAME_START`` lets a new frame
start without waiting for the frame two back to complete.
``SENDER_INTERLEAVES`` lets the sender start a frame before the previous one is
fully sent. ``CHECK_MONOTONIC`` adds the check that an answer never returns to
not released. ``FAULT_LATE_ALLOCATION`` makes a new slot visible to the lookup
one cycle late. ``FAULT_SHARE_STALLS_STAGE`` lets the arbiter pick a head that
is over its share and hold the stage until it can go.
``STALE_SLOT_OUTSIDE_LIMIT`` lets the source leave a duplicate out of its count
of open tiles.

Findings and decisions
----------------------

Frames on one port. Frames never interleave on one port. A block whose parity
differs from that of the newest frame F is the first block of frame F+1, so
every block of frame N must be sent before any block of frame N+1 of that
context. The router holds the first block of a new frame until frame F-1 is
complete and its register set is armed. With this wait, two register sets and
one retiring count are enough, because a tile in flight always finds its own
frame in the active set of its parity. Without the wait
(``FAULT_EARLY_FRAME_START``), frame 2 takes over the set of parity 0 while
every tile of frame 0 is still in flight, and the bitmap loses the count of
frame 0. A sender that interleaves (``SENDER_INTERLEAVES``)
sends tile 0 of frame 0, then tile 0 of frame 1, then tile 1 of frame 0. That
tile is taken as the first block of frame 2 and waits for frame 0 to complete,
which needs the tile itself, so the port hangs.

A frame with a missing block hangs the port in the same way. It never
completes, so the first block of the frame two later waits at the router until
``rst_n``, while the frame in between still starts and completes. The design keeps this
as a known open case (Inhambane-RFC interface, section Known limits).

Answers across a frame start. A tile of the newest frame released in the window
answers released, and after the next frame starts it answers not released again
until the retiring frame completes, because the retiring frame keeps only its
base row (``CHECK_MONOTONIC``). The design keeps the planned bitmap, since the answer
stays safe and becomes released again when the frame completes. The interface
must say that an answer for a retiring frame can go back to not released.

Duplicates and the share. A duplicate that arrives after its tile was released
reopens the tile, and the slot stays until the purge at the next frame of its
parity, so it holds one of the share through the next frame as well. With the
context at its share, a new tile's first block then waits in front of the
blocks that would finish an open tile, and the port hangs
(``STALE_SLOT_OUTSIDE_LIMIT``). The design stays, and the limit is stated as:
open tiles per slice and context, counting each duplicate block as an open tile
until the next frame of its parity starts, at most the share.

Releases beyond the window. A tile released while its row is at or beyond
B + 8 counts only toward its frame, so its row never reaches COLS when it
enters the window, and the base row stops there until the frame completes.
Answers stay safe and lose only precision, as planned.

The model confirms the plan on three more points. The write count must be
loaded from the descriptor (``FAULT_COUNT_AT_ISSUE`` frees an ID after the
header's response while the line is not yet issued). The lookup must allocate
in the same stage (``FAULT_LATE_ALLOCATION`` opens two slots for one tile). A
head over its share must not be offered to the arbiter, because a stage that
waits for it stops the other port (``FAULT_SHARE_STALLS_STAGE``).

Directed tests
--------------

Each counterexample is a directed test for the top-level testbench. Tiles are
named by (x, y) and blocks by blk. Slice 0 owns tile columns 0, 8 and so on.
M2 checks the wait at a frame start that ``FAULT_EARLY_FRAME_START`` removes,
M6 follows the ``STALE_SLOT_OUTSIDE_LIMIT`` trace and M7 the
``SENDER_INTERLEAVES`` trace.

===  ==========================================================  ==============================================================
Id   Stimulus                                                    Expected outcome
===  ==========================================================  ==============================================================
M1   One tile of one line. The header's B response returns at    Queries of the tile answer not released until the line's B
     once, and the line write is held back 50 cycles.            response, and released from its edge Bq + 2 on.
M2   Context 0, frames of 2 x 2 tiles. All of frame 0 with its   The frame 2 block waits at the router (STATUS [9] high) until
     B responses held back, then all of frame 1, then the first  the last B response of frame 0, and frame 2 starts after it.
     block of frame 2. The parity 0 set is rewritten with        Every line of frame 0 is written at frame 0's BASE, and every
     another BASE and armed once frame 0 has started.            line of frame 2 at the new one. ERR_COUNT stays 0.
M3   Frame 0 tile (0,0) released while row 0 is in the window,   Released before the first block of frame 1, not released after
     with the rest of frame 0 sent and its B responses held      it while frame 0 has tiles outstanding, released again once
     back, then the first block of frame 1; query (frame 0, 0,   frame 0 completes.
     0) before and after.
M4   Blocks of one tile sent back to back on one port.           One descriptor for the tile, ERR_COUNT 0.
M5   share0 = 2. Port 0 opens two tiles in slice 0 and sends     Port 1's tile is written at full rate while port 0 waits.
     the first block of a third; port 1 then sends a whole tile  ERR_COUNT 0.
     to slice 0.
M6   share0 = 2, frames of 9 x 1 tiles. Port 0 sends tile (0,0)  As sent, the stimulus is beyond the limit: port 0 stops until
     of frame 0, waits for its release, resends one of its       rst_n and port 1 keeps its rate. With (8,0) of frame 1 opened
     blocks and sends the rest of frame 0. In frame 1 it sends   only after (0,0) completes, every tile is written and
     the first block of (0,0), the first block of (8,0), then    ERR_COUNT reads 1 once frame 2 starts.
     the rest of both.
M7   Context 0 sends tile (0,0) of frame 0, then a block of      Frame 1 starts. The next frame 0 block is held as the first
     frame 1, then the rest of frame 0. This order is outside    block of frame 2 (STATUS [9] high), and port 0 stalls until
     the interface.                                              rst_n while port 1 keeps its rate. After rst_n both ports work
                                                                 again.
===  ==========================================================  ==============================================================


Each case is a step of one testbench run (``make sim`` and ``make
bench-verilator``), which prints ``model case Mn passed`` when the step ends
without a bench error. The runs number frames on from their earlier steps, so
a case's frames are shifted against the table above.

===  ==========  ==============================================================
Id   Run         Frames in the run
===  ==========  ==============================================================
M1   axi         context 0 frame 3, 2 x 1 flat tiles, queries at 70 edges
M2   frames      context 0 frames 6 to 8
M3   frames      context 0 frames 9 and 10
M4   orders      context 0 frame 2, 2 x 1 tiles
M5   shares      context 0 frame 1 (24 x 1), context 1 frame 2 (2 x 1)
M6   shares      context 0 frames 2 to 6, context 1 frame 3
M7   resets      context 0 frames 1 to 3, context 1 frame 1
===  ==========  ==============================================================

The runs differ from the table in these points:

- In M4 and M5 the measured tile is not the first of its frame. The purge at a
  frame start takes one router cycle, so a first tile is taken in 17 cycles
  instead of 16. Each run therefore sends another tile of the frame first and
  then requires the 16 blocks in 16 consecutive cycles.
- M6 runs both orders. In the legal order ERR_COUNT reads 0 after frame 3 and
  1 after frame 4 starts. In the order beyond the limit, port 0 must hold
  valid with ready low and take no block for 400 cycles, while port 1 takes
  at least 396 blocks in the same 400 cycles.
- M7 makes the same two port checks and reads STATUS [9] high with frame
  number 2 for context 0.
- M6 and M7 end with ``rst_n``, power-up and one frame on each port, which must
  be written and released in full.

What was run
------------

``make model`` and ``make model-faults`` were run as described above. The
models were not run at larger sizes, and no check of the answer's timing rule,
of the second context in the release protocol or of more than one slice was
made with them. The directed tests pass in all ten runs in the simulator and
in Verilator with seed 1, and no other seed was run. Each of M1, M2, M3 and
M7 was seen to fail once against a testbench altered to expect a wrong
outcome.
