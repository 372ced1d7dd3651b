Control column
--------------

The control column takes each request through a short intake pipeline into the ray store and the leaf directory,
links the ray to a leaf slot, and starts its pair on the slot's row once the leaf is resident. Every step has a
fixed latency except where the ray waits for a fill, a busy row or the hit port. Nothing waits after a pair has
started: a row starts a pair only with its hit-return entry reserved, and the tiles and the hit return then take
every beat and result in the cycle it comes.

==================  ================================================================================================
Unit                Holds
==================  ================================================================================================
``req_intake``      request register, free map of the 256 ray-store entries with two entries drawn ahead (the
                    candidate and a reserve), queue of three labels (leaf, tag, entry) ahead of the directory
``ray_store``       two ``fakeram_256x128`` (the ray: origin, direction, t_min, t_max) and one ``fakeram7_256x32``
                    (the label: tag and slot), each with its own address, read data registered beside the macros
``leaf_dir``        32 slots of tag, free, filling or resident, stale flag and count; rays waiting per row; lookup
                    stage; fetch queue of slots; next-request and L1 request registers; beat register
``ray_lists``       next-pointer table of 256 entries, a list per slot (head, tail), a ready queue per row, link
                    stage
``dispatcher``      start rule per row (a flop for the next cycle), pair pipeline, ray setup, staged ray per row,
                    leaf-read sequencer per row, row bus registers
``hit_return``      per row 16 entries of tag, slot and result, pointers and counts; hit word register and a
                    skid register behind it
``leaf_buffer``     one ``fakeram7_64x256`` per row, address slot × 8 + primitive index
``reset_pipe``      sampled ``rst_n``, six copies of the column reset, one reset per tile, port release
==================  ================================================================================================

Every SRAM output is registered in its wrapper, since the macros' typical-only views give about 240 ps from clock
to data. Registers that are written seldom (labels and results of the hit return, next pointers, slot lists, slot
tags, the staged rays, the request and the beat registers, the SRAM output registers) load through clock gates of
their own instead of hold multiplexers, with the test enable on ``scan_en``. Since release 1.3 so do the
dispatchers' stream data registers, which load only with a beat and between pairs hold the last record with the
valid low; the whole ray setup, on one gate open while a ray is in it; the leaf directory's slot state (filling,
resident, stale, count) on any decision, release, splice or invalidation and while a stale slot is resident, its
fetch entries, lookup stage and L1 request registers; the intake's free map in 16 groups of 16 entries, each open
for a release into it and all open in a cycle that may draw, and its three lookup-queue entries; the hit return's
column-0 results on ``chain_valid``; each status counter on its own event or the reset; and the core-side read
register on a read. A gated register with a reset has the reset in its gate's enable.

Intake
~~~~~~

A request is accepted into the request register with the candidate entry. Its ray half is written into the two wide
macros in the first cycle without a dispatch read, and in that cycle its label moves into the queue. The label goes
on to the lookup stage, where its leaf is compared with all 32 tags, and then to the directory decision.

``req_ready`` is a flop that takes the port release (see "Reset") with its other terms. It is high for the next
cycle when ``CTRL.ENABLE`` is 1, a candidate entry is left after this cycle's accept, and the request register will
be empty or will drain in the next cycle. The register drains only in a cycle without a dispatch read, which the
dispatcher decides a cycle ahead, and only with room in the queue, counted as if the queue did not move. An
accepted request therefore always finds room.

Two entries are drawn from the free map ahead of the port: the candidate, which the next accept takes, and a
reserve behind it. Each cycle in which one of the two is empty draws the lowest free entry, found by a binary tree
over the map, and takes it out of the map. The search depends on flops alone, so an accept only moves the reserve,
or the entry drawn in that cycle, into the candidate. An entry returns to the free map in the cycle of its dispatch
read.

A request that cannot get a slot waits in the lookup stage, and those behind it fill the queue and the request
register, so ``req_ready`` falls with up to five requests held in order.

Leaf directory
~~~~~~~~~~~~~~

The decision is made in one cycle for the ray in the lookup stage. This cycle's release and its fill completion are
applied first, then the match, the allocation and the count increment, which all take effect at the same edge.

- A slot matches when its tag equals the leaf and it is filling or resident and not stale. The tags are compared a
  cycle ahead. Only a slot allocated by the decision before can have changed its tag since, and for that slot the
  compare of the two rays' leaves stands in, also while the ray waits.
- The rays waiting in a row are those linked to its slots whose pair has not started. They count up at the decision
  and down at the start.
- A ray that matches goes to the holding row with the fewest rays waiting, the lowest row on a tie.
- If every holding row has more than ``COPY_THRESHOLD`` rays waiting and another row has a slot to spare, the ray
  allocates a copy in the non-holding row with a spare slot and the fewest rays waiting, the lowest row on a tie.
- A ray that matches nowhere allocates in the row with a spare slot and the fewest rays waiting, the lowest row on
  a tie. A spare slot is a free slot, or else a resident slot whose count is zero after this cycle's release, the
  lowest index of each kind. With no spare slot anywhere the ray waits.
- An allocation writes the tag, sets the slot filling, clears its stale flag, sets its count to 1 and puts the slot
  into the fetch queue. ``leaf_invalidate`` sets every stale flag in its cycle, before the match.
- A resident slot that is not stale stays resident and matches when its count reaches zero. A stale slot is free
  once its count is zero, at once if it is zero already.

The decision passes entry, tag and slot to the link stage in ``ray_lists``.

Ray lists
~~~~~~~~~

A ray is on at most one list, so one table of next pointers serves the 32 slot lists and the four ready queues.
The link stage writes the label into the narrow macro in a cycle without a dispatch read, and in the same cycle
appends the ray to the ready queue of its row if the slot is resident, or else to the slot's list. The ray is thus
never visible to dispatch before both halves are written. In the cycle after a slot's eighth beat is written
(a splice) the slot becomes resident and its list is appended to its row's ready queue as a whole. The link stage
waits in that cycle, so every cycle writes the next-pointer table at most once. A ray linked after the splice sees
the slot resident and joins the ready queue directly.

A start pops the head of the row's queue. A queue of one ray becomes empty, or takes a ray appended in the same
cycle as its new head. Otherwise the new head is read from the next-pointer table in the next cycle, and the row
does not start in that cycle, which its start rule forbids anyway. The queue's ready flag, which the dispatcher
reads, is a flop formed from the same terms a cycle ahead.

A next pointer is written into the table one cycle after the list decision that makes it, from three flops (write,
entry and value), so that the decode to the 256 clock gates starts from flops. No read can miss such a write. A
pointer is written while its entry is a list's tail, and read in the cycle after that entry leaves the head of a
ready queue with rays behind it. Those rays were appended in an earlier cycle, so the write has landed by then. An
assertion checks that the pending read and the late write never name the same entry.

Fetch and fill
~~~~~~~~~~~~~~

Slots enter the fetch queue in allocation order, which is also the order of the L1 requests and of their responses,
so each beat's slot is the one at the head of the queue. The slot at the send pointer of the queue is kept in a
register of its own, and the leaf of that slot is read into a next-request register in the cycle after its
allocation. The L1 request register loads from it while it is empty and fewer than ``L1_OUTSTANDING`` requests are
outstanding, which leaves one cycle between requests. The request register thus has a single register behind it
and can be placed by the port. ``l1_req_valid`` is a flop of its own. ``LEAF_FETCHES`` counts every request sent
and ``COPY_FETCHES`` those that allocated a copy.

A beat is taken into the beat register, with its slot and index, and written into the slot's row buffer in the
first cycle without a dispatch read of that row. ``l1_rsp_ready`` is a flop that is high for the next cycle only if
the beat register will be empty or written then, which the row's read schedule tells a cycle ahead. It can
therefore stay low for the eight reads of a pair. Both outcomes of the cycle's capture are formed from flops, and
``l1_rsp_valid`` only selects between them. A beat that arrives with no request outstanding is taken, dropped and
reported as a stray beat.

Dispatch
~~~~~~~~

The tiles' schedule is free of conflicts only for pairs that start a whole multiple of ``INTERVAL`` apart, or at
least ``RESTART_GAP`` apart. A row whose last start is less than ``RESTART_GAP`` ago may start only on its grid,
a multiple of ``INTERVAL`` after that start. An idle row may start in any cycle that is on no busy row's grid. The
busy rows' grids therefore never meet, and one ray-store read a cycle serves them all. A row also needs a ray in its
ready queue and a free hit-return entry. Restarts of several rows in one cycle go in round robin. The start rule of
each row is kept in a flop, formed a cycle ahead from the counts as they will be without a start. A row that starts
is on its grid or restarts, so it is on no grid in the next cycle, and a start only clears its own row's flop. The
ready flag of each queue is a flop as well, so the arbiter starts from flops alone.

A start in cycle P reserves the hit-return entry and pops the queue. The timing of the pair counts from the
ray-store read R = P + 1:

==============================  ==========================================================================
Cycle                           Step
==============================  ==========================================================================
R                               ray store read at the popped entry
R + 2                           ray and label registered; the ray is staged for its row, the tag and slot
                                go to the hit-return entry, the direction enters the ray setup
R + 2 + ``SETUP_LATENCY``       a = (dx·dx + dy·dy) + dz·dz out of the ray setup
R + 3 + ``SETUP_LATENCY`` = T   ray beat on the row's bus
T - 2 to T + 5                  leaf-buffer reads of indexes 6, 7, 4, 5, 2, 3, 0, 1
T + 1 to T + 8                  primitive beats, ``dest`` 3, 3, 2, 2, 1, 1, 0, 0
==============================  ==========================================================================

The ray setup has three multipliers and two adders and takes one ray a cycle. A row's staged ray is written at
R + 2 and read at T - 1, so the next pair of the row, at least ``INTERVAL`` later, can only overwrite it at the edge
that reads it, since ``INTERVAL`` is at least ``SETUP_LATENCY``. Between pairs the bus data register repeats the
last record with the valid low. Reserved bits 255:226 of a record are dropped at the beat register and go out as 0.

Hit return
~~~~~~~~~~

Each row has 16 entries, reserved at the start, labelled at R + 2, completed in start order by column 0's result,
which is registered first, and freed when the hit word is loaded. The next row to load is chosen a cycle ahead, in
round robin over the rows with a completed entry. At the load the slot's leaf pointer is read into the hit word and
the slot's count is released one cycle later, so the entries hold no pointer and the slot cannot change its leaf
before the pointer is read. A miss goes out as t = +infinity, index 0 and status 0.

The hit word register drives the port and has a skid register behind it. A word is loaded only while the skid
register is empty: into the hit word register if that is empty or sends in the cycle, else into the skid register.
``hit_ready`` therefore steers only these two registers and the ``hit_valid`` flop, and reaches no queue. A load
into an empty port register goes out in the next cycle, as without the skid register.

Reset
~~~~~

``rst_n`` is sampled in one flop. The next stage holds six copies of the column reset, one for each unit, and one
reset per tile. A row's tiles span over 300 um, and each tile needs about 345 ps of the cycle inside for its own
reset tree, so every tile pin gets a flop and a net of its own. ``req_ready``, ``hit_valid``, ``l1_req_valid`` and
``l1_rsp_ready`` are flops that drive their ports directly. Each takes the port release, which is ``rst_n`` and the
sampled ``rst_n`` high with the column reset low, so the ports open at the third edge after the first edge that
samples ``rst_n`` high, and fall right after the first edge that samples it low. They were gated by ``rst_n``
directly at first, but a 40% input budget and a 50% output budget left 83 ps for that path, which is out of reach.
Flops that need a reset take it synchronously: valids, pointers, counts, slot states and the free map. The SRAMs,
tags, next pointers and data registers take none, since nothing reads them before they are written.

Latency
~~~~~~~

With the leaf resident, the row idle and ``hit_ready`` high, the steps from the edge at which the request is taken
(cycle 0) are these.

======================================  ============  ==============================================
Step                                    Cycle         Unit
======================================  ============  ==============================================
request register, ray half written      1             ``req_intake``
tag compare                             2             ``leaf_dir``
decision                                3             ``leaf_dir``
label written, ray linked               4             ``ray_lists``
start                                   5             ``dispatcher``
ray-store read                          6             ``ray_store``
ray beat in column 0                    18            ``dispatcher``, with ``SETUP_LATENCY`` = 9
column 0's second own beat, S           26            row of tiles
column 0's result                       S + TL        ``isect_tile``, TL = ``TILE_LATENCY``
result registered                       S + TL + 1    ``hit_return``
hit word loaded                         S + TL + 2    ``hit_return``
hit transferred                         S + TL + 3    ``hit_*`` port
======================================  ============  ==============================================

Request to hit is therefore 29 + ``TILE_LATENCY`` cycles: 111, 110 and 103 at one, two and three lanes.

Size
~~~~

A synthesis of the column at the SS corner, with the tiles as black boxes, gives about 37,500 cells, of which 13,800
are registers, and meets the clock in its own estimate. The ray setup's binary32 units take about 7,200 cells when
synthesized alone at the same clock. These are estimates before scan insertion and layout, which adds buffers on
the wide fanouts (the next-pointer write data reaches 256 registers).
