Array testbench
---------------

The array testbench ``isect_array_tb`` holds one ``isect_array`` as ``dut`` and plays every partner of it:
traversal, which sends rays and takes hits, the L1, which answers leaf fetches from the leaf memory of a case set,
and the cluster's AXI4-Lite master. It is written from the interface document and this plan, and it takes every
expected hit from the model's array cases (``tests/cases/array_*.hex``) and from a divisor set of its own, which
``tb/divisor_cases.py`` writes with the model (``tb/array_divisors_*.hex``).

Partners and timing
~~~~~~~~~~~~~~~~~~~

The bench makes ``clk`` from ``+period_ns`` and its own 600 MHz cluster clock, which rises with every second core
edge. It drives ``clk_div_phase`` high in the core cycle before each rising edge of the cluster clock, so the
design's ``clk_axi`` rises with it, and the AXI4-Lite master runs on the cluster clock, never on a clock of the
design. Every input changes a quarter core period after an edge, and every output is sampled at the falling core
edge before the edge that takes it, so no sample races the divided clock inside the design. Both resets are driven
synchronously, ``rst_n`` in core cycles and ``aresetn`` in cluster cycles, and each partner is reset with its domain:
at the first edge that samples ``rst_n`` low, traversal drops its queue and the request it offers, the L1 drops its
open fetches and the beat it offers, and the rays in flight are forgotten. The AXI4-Lite master drops its access at
the first edge that samples ``aresetn`` low.

- Traversal sends the rays that a run queues, each no earlier than a chosen edge. It gives every request a tag that
  no ray in flight holds, taken in turn from 0 to 255, so a tag comes back into use as late as possible after a
  reset. ``hit_ready`` is high, random at a set percentage, or low until a chosen edge.
- The L1 holds the leaf memory as a map from leaf pointer to the eight records of a case leaf. It takes fetches
  (``l1_req_ready`` high, random, or low until a chosen edge), notes the contents at the time of each fetch, and
  answers fetches in order with eight beats in record order, after a set latency with an optional spread, with
  random gaps between beats. It can hold the last beat of a fetch to a chosen edge, hold every answer, assert
  ``rst_n`` at the first edge of a chosen beat, and send stray beats when no fetch is open. Changing the map stands
  for new contents of a leaf in memory.
- The AXI4-Lite master writes with the address before, with or after the data, and takes responses at once or a set
  number of cycles late. Once an address or write data is taken, the master changes it to a random value.

A case ray is sent with its tag, and where a run moves a ray to another leaf pointer, the pointer is replaced in the
request and in the ``prim_id`` of the expected hit word. The result depends only on the ray and the records, so a
pointer whose contents change over a run still has a known answer for each ray aimed at the records it holds.

Checks
~~~~~~

Hits and fetches:

- Every request taken gives exactly one hit word, matched by tag and equal in all 96 bits to the case's expected
  word. A hit whose tag no ray in flight holds fails, so a ray accepted before a core reset must never return.
- Each run ends by waiting for every ray, then 64 more cycles in which no hit may come.
- A fetch must name a leaf that a ray taken since the last core reset named, and one that the case set lists.
  No more than ``L1_OUTSTANDING`` fetches are open at once. A beat offered waits no more than eight cycles for
  ``l1_rsp_ready``, the reads of one pair's primitives.

Every port, in every cycle from the first edge that samples its domain's reset low:

- a valid, once high, stays high with its data unchanged until the transfer, unless the domain is reset;
- at every edge that samples the domain's reset low, and at the edge that releases it, the design's side of each
  handshake (``req_ready``, ``hit_valid``, ``l1_req_valid``, ``l1_rsp_ready`` and every AXI4-Lite valid and ready)
  is low, so no transfer completes. The one exception is the first edge of a core reset, where a core port may
  still complete a transfer; at power-up that edge is left unchecked and the next one is checked;
- a valid or ready is never unknown, and data is never unknown while its valid is high (four-state simulation);
- ``req_ready`` and ``l1_rsp_ready`` are high with a request or beat offered no later than the ninth edge after the
  release of ``rst_n``;
- ``req_ready`` is low from two edges after the response to a write that clears ``CTRL.ENABLE``;
- ``axi_bresp`` and ``axi_rresp`` are OKAY in every cycle;
- a write's address and data are taken at the same edge, no write is taken before the last one is answered and no
  read before the last one's data, and no response comes without its access.

Registers: reads are compared with the register map, and at the end of each run, with the array idle, ``RAYS_IN``,
``HITS_OUT`` and ``LEAF_FETCHES`` must equal the transfers the bench counted since the last core reset, the four
``ROWn_PAIRS`` must add up to ``RAYS_IN``, ``COPY_FETCHES`` must not exceed ``LEAF_FETCHES``, and ``STATUS`` must show
``IDLE`` and the stray-beat flag the bench expects.

Runs
~~~~

Each run ends with ``BENCH PASS`` or ``BENCH FAIL`` and has a watchdog of its own. The runs take ``+seed`` for the
random choices, and ``+verbose`` lists every transfer.

======================  ==============================================  ====================================  ========
Plusargs                Drives                                          Checks beyond the above               Findings
======================  ==============================================  ====================================  ========
``+test=workload``      the sustained set (spheres, 8 leaves) at full   ``FIGURE lanes`` from the ``LANES``   R1, R4
                        rate with ``hit_ready`` high and the store      register, equal to the package's;
                        kept full; after 600 cycles the ``ROWn_PAIRS``  ``FIGURE row_pair_interval`` of the
                        counters are read at the start and the end of   worst row, at most ``INTERVAL``
                        a window of 2,400 cycles
``+test=latency``       one ray at a time on resident leaves of each    ``FIGURE hit_latency_cycles``, the    R5, D2
                        kind mix of the alternating set (spheres,       longest request-to-hit time, at most
                        disks, the two in turn, in pairs), three        120; no second fetch; the second
                        rounds; then two rays on one resident leaf,     ray starts on the first cycle the
                        so on one row, the second taken 1 to            row's grid allows, or one later when
                        ``INTERVAL`` + 2 cycles after the first and     its ray-store write waited for the
                        on both sides of each grid point and of         first one's read; ``FIGURE
                        ``RESTART_GAP``                                 contended_hit_latency_cycles``, at
                                                                        most the latency budget plus
                                                                        ``INTERVAL`` - 1 below
                                                                        ``RESTART_GAP``, else 120
``+test=leaf_races``    two back-to-back rays on a missing leaf; a      one fetch per leaf in each case; a    R2
                        second ray on a resident leaf from 12 cycles    miss waits while no slot can be had;
                        before to 2 after the first one's hit; misses   the hot leaf fetched once a row, at
                        on 12 other leaves with back-pressure; a        least 16 of its rays on each row's
                        second ray on a filling leaf from 6 cycles      copy, and fetched again after the 32
                        before to 8 after its last beat; every slot     misses
                        held by waiting rays behind full hit queues
                        while misses on 40 leaves arrive; then a hot
                        leaf in each slot in turn (see "Hot leaves")
``+test=columns``       the columns set back to back: the nearest hit   every tag and ``prim_id``; the pairs  R3
                        in columns 0 to 3 in turn, then 3 to 0; then    that each row took of the special
                        the special set in one burst with               set are shown; each row takes at
                        back-pressure; then the divisor set at full     least 100 pairs of the divisor set
                        rate (see "Divisors in the sixth eighth")
``+test=intake``        four misses while the L1 holds its answers,     the four misses go one to each row;   R7
                        then 16 bursts at full rate on three rows with  cycles in which a request is offered
                        one ray on the idle row's leaf amid them; then  and ``req_ready`` is low are counted
                        400 random rays over 40 leaves with
                        back-pressure, fetch spread and gaps
``+test=single_leaf``   one ray, then the single-leaf set at full       every row takes pairs, more than      R8
                        rate, the rows read over 1,200 cycles, then     three rows' worth in ``FIGURE
                        three rays one at a time                        single_leaf_pairs_per_cycle``; every
                                                                        fetch after the first counted in
                                                                        ``COPY_FETCHES``; the single rays
                                                                        all go to row 0
``+test=invalidate``    rays linked to a resident slot and held by      rays linked before finish with the    --
                        full hit queues; rays linked to a fill in       old records, rays after the response
                        flight; an idle invalidate; the leaf's records  fetch anew and see the new ones
                        change before each ``CTRL.INVALIDATE``
``+test=registers``     every register and unmapped address, byte       read values; requests held while      --
                        offsets, writes to read-only registers,         ``ENABLE`` is 0; ``IDLE`` low with a
                        ``wstrb``, address before and after data, late  fetch open; the stray flag sticky
                        responses, a write and a read of ``CTRL``       and cleared only by a 1 in byte 0;
                        together, stray beats and their clear, a stray  read data held while the counters
                        beat from 6 cycles before a clear to 6 after;   move
                        counters read with late responses during
                        traffic
``+test=core_reset``    ``rst_n`` alone in mid-traffic and in           each leaf fetched anew; the stray     R6
                        mid-fill, with rays offered in the first cycle  flag set, then cleared by the reset;
                        after; a stray beat in the first cycle after;   the write answered within four
                        a ``CTRL.INVALIDATE`` write and reads during a  ``clk_axi`` cycles
                        long core reset
``+test=axi_reset``     ``aresetn`` alone in mid-traffic with           traffic goes on, ``CTRL`` back to 1;  R9
                        ``ENABLE`` at 0, a read and a write in the      no access ends at or after the reset
                        first cycle after it; ``aresetn`` in each       edge; counters kept through
                        cycle of a write address, write response and    ``aresetn``
                        read data transfer; both resets in mid-traffic
``+test=reset_edges``   ``rst_n`` at the edge of a request, in each     no transfer at or after the reset     R9
                        cycle a request waits with ``ENABLE`` at 0, in  edge, no lost ray returns
                        each of four cycles of a waiting hit and of a
                        waiting fetch, and at the first edge of each
                        beat of a fill
``+test=reset_min``     both resets at their minimum lengths from a     registers at their reset values; the  R6, R9
                        random start (``+verilator+rand+reset+2``),     leaf fetched anew after every core
                        rays in the first cycle after; then each        reset and kept through ``aresetn``
                        transfer between the domains (a ``CTRL``        alone; a write kept through
                        write, an invalidate, a ``STATUS`` clear, a     ``rst_n``
                        counter read) with ``rst_n``, ``aresetn`` or
                        both at their minimum lengths in each cycle
                        from its AXI4-Lite edge
======================  ==============================================  ====================================  ========

The runs core_reset, axi_reset, reset_edges and reset_min start from a random state (see "Power-up"), the others
from zeros. The review's findings R10 and R11 concern the layout and are covered by the project's own checks, not
by this bench.

Contended latency
~~~~~~~~~~~~~~~~~

Finding D2 is checked in the latency run. Both rays of a trial name one resident leaf, so they share its row, and
the first is taken with the row idle. The second can start only on the first one's grid until ``RESTART_GAP``
has passed, so its start lies at the first spacing s' >= s that is a multiple of ``INTERVAL`` or at least
``RESTART_GAP``, where s is the spacing of the two requests. We allow one cycle more, for an intake write that
waits for the first ray's dispatch read. Below ``RESTART_GAP`` its request to hit is held to the latency budget of
the tile schedule (30 + ``TILE_LATENCY``, 112 at one lane) plus ``INTERVAL`` - 1, 135 cycles. From
``RESTART_GAP`` on the ray is not contended and the 120-cycle bound applies. At one lane the first ray takes 111
cycles and the second 111 plus exactly the grid wait in every trial, 134 at most (``FIGURE
contended_hit_latency_cycles``). A copy of the dispatcher that restarted 20 cycles early made the run fail.

Power-up
~~~~~~~~

Every run starts with both resets low, so its first core edge samples ``rst_n`` low while the registers behind
the core ports still hold the start state. The interface defines no transfer at that edge (review finding D5),
and the cluster and the L1 must ignore one. The partners offer one there all the same, and the bench ignores it:

- traversal offers a request on a leaf pointer that no case set lists, with tag 255, which no later ray takes
  before 255 others have;
- the L1 offers a stray beat and holds ``l1_req_ready`` high;
- ``hit_ready`` is high.

The second edge is the first that the port checks judge, so every core port must be closed there and stay closed
until the release. Nothing from the first edge may survive the reset: a hit word that carries the first edge's
leaf pointer fails, and so does any fetch of it, since no case lists it. The counters and ``STATUS`` read at the
end of the run, and in the reset_min run also once the first rays after power-up have returned, must hold only
what the bench counted after the reset, with ``STRAY_BEAT`` clear. The design's assertions are held off until
edge 3, when the reset has reached every unit, because from a random start they would judge state that no reset
has cleared.

The runs core_reset, axi_reset, reset_edges and reset_min start every register, memory and bench variable from
random two-state values (``+verilator+rand+reset+2``, each with a seed of its own). Each run prints the four port
values it saw at the first edge. In the sign-off run they were these, so each of the four transfers completed at
the first edge in one run or more:

===============  =============  =============  ================  ================
Run              ``req_ready``  ``hit_valid``  ``l1_req_valid``  ``l1_rsp_ready``
===============  =============  =============  ================  ================
core_reset       1              0              0                 0
axi_reset        0              0              0                 1
reset_edges      0              1              1                 0
reset_min        0              0              1                 1
===============  =============  =============  ================  ================

The other eight runs start from zeros and see all four low. Sign-off's gate-level check runs every run again from
three random starts and from all ones on each netlist. We also ran all twelve runs from three more random starts
each, and the reset_min run from eight random two-state starts in the simulator named in the tools README, where
each port was high at the first edge in four or more of the eight. Every one of these runs passed.

Leaving scan shift is not run, because the RTL has no stitched chains. A random start stands for the state that
a shift leaves in the port registers.

Hot leaves
~~~~~~~~~~

The leaf directory counts the rays linked to each slot in nine bits, and a burst on one leaf is the ordinary way to
drive a count past 15. The leaf_races run ends with one round for each slot index k from 0 to 7. After a core
reset, and while the L1 holds every answer:

1. one ray on each of 4k leaves of the random set. Each miss goes to the row with the fewest rays waiting, so they
   take slots 0 to k - 1 of every row;
2. a burst on one leaf of the sustained set: 256 rays for k = 0, which fills the ray store, and 68 + 4k rays
   otherwise. The first ray takes slot k of row 0, and once its row has more than four rays waiting, copies take
   slot k of the other three rows. The rays then split evenly, 17 + k on each copy, or 64 for k = 0;
3. the L1 answers, and every hit, the four fetches of the hot leaf, the pairs of each row (at least 16 of the hot
   leaf's) and the counters are checked;
4. with the L1 holding its answers again, 32 rays on leaves of their own from the special set. With every count
   back at zero they take all 32 slots, so the hot leaf must be fetched again for one more ray.

A count that does not return to zero after a burst keeps its slot resident, so the last step fails. A copy of
``leaf_dir`` with bit 4 of slot 6's count stuck at 0 failed the run in round k = 6 in that way.

Divisors in the sixth eighth
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each tile divides on one pipeline, whose first quotient digit compares against a threshold chosen by the
divisor's eighth of [1, 2). With the threshold of the sixth eighth, [1.625, 1.75), set as high as that of the
last, about one quotient in eleven with such a divisor comes out short, by 0.03% to 13%. A wrong quotient in one
primitive seldom reaches the hit word, since the nearest of eight primitives usually decides it. With those short
quotients put into the model, only 26 of the 536 array case rays whose a = d·d lies in that eighth change their
hit word.

The divisor set is built so that every short quotient wins the row. Each of its eight leaves holds eight disks of
radius 64 through one point of a line, with normals that put den = d·n in the sixth eighth times 0.5, 1 or 2. The
64 rays of a leaf run along that line and reach the point at t from 1 to 16, so the eight quotients
t = num / den of a ray agree to within rounding, and the dividends sweep their significand. The columns run sends
the 512 rays at full rate after the special set. Every ray divides eight times by such a den, two in each tile of
its row, and the rows took 127 to 129 pairs each, so every tile divides about 256 times by a divisor in that
eighth. Copies of the RTL with the threshold raised in one tile at a time made the columns run fail in each of the
16 tiles, with 10 to 23 wrong hits.

Mutants and coverage
~~~~~~~~~~~~~~~~~~~~

The first mutant run at the array caught 24 of 30 drawn mutants. Most survivors sat in one tile instance each,
in the divider, the comparators and the sphere's miss test, which the array's case sets reach only with ordinary
values. We added the special set to the columns run: tile cases with special, extreme, zero and midpoint values,
origins and centers at opposite extremes and far roots, each on a leaf of its own with the other six primitives
of kind 0, moved to every column. The misses of one burst spread over the rows by their waiting rays (160 pairs
a row), and the cases that need one tile instance each, rays whose a overflows, whose t overflows on a disk of
infinite radius, whose a·delta flushes to zero on a grazing miss, and far roots on a tile's first primitive, go
four times into each column, so that they reach every row. The registers run now reads the counters with late
responses during traffic, and the AXI4-Lite master changes address and data once they are taken.

=====================  ====================  ====================  ===========================================
Check                  Before                After                 Run
=====================  ====================  ====================  ===========================================
Mutants, all           24 of 30              27 of 30              ``signoff run --only mutants``
Mutants, control       16 of 20              16 of 20
Lines                  98.22% (940 of 957)   100% (1004 of 1004)   ``signoff run --only coverage``
Branches               97.75% (391 of 400)   100% (416 of 416)
=====================  ====================  ====================  ===========================================

The after figures come from the benches of commit 6d76a91. The control column's RTL changed between the two runs,
so the draws differ in a few mutants. One exclusion is set: the failing branch of ``leaf_dir``'s check that no row
holds one leaf in two live slots, which no input reaches while the directory is correct. At that commit the twelve
runs took 11.4 s together in Verilator.

The second round added the hot-leaf rounds, the divisor set and the power-up stimulus above, and the checks were
run again (``signoff run --only lock,design,bench,coverage,mutants``). The RTL is unchanged, so the draw is the
same.

=====================  ==========================  ==========================================
Check                  CI run of commit 77e49ce    Benches of commit 92d95ee
=====================  ==========================  ==========================================
Mutants, all           27 of 30                    28 of 30
Mutants, control       16 of 20                    17 of 20
Lines                  100%                        100% (1004 of 1004)
Branches               100%                        100% (416 of 416)
=====================  ==========================  ==========================================

The columns run now catches the divider's threshold for divisors in [1.625, 1.75) in tile r2c1, and the
leaf_races run catches bit 4 of slot 6's count stuck at 0. The twelve runs took 18.8 s together in Verilator, of
which leaf_races took 4.7 s and columns 3.0 s, against the 30 s of the design file.

The survivors of the sign-off's draw are these:

- ``clock_gate``, the clock of one store gate inverted. The store then loads at the falling edge, from values
  that were settled at the rising one, and no run shows a difference in simulation without delays.
- ``prim_engine``, bit 1 of a new pair record's index inverted at every write. A record is written once at the
  start and held for 23 more cycles before it shifts on, 24 writes in all, so the bit arrives unchanged.
- ``prim_engine``, bit 23 of the phase register's reset value. The extra bit causes one shift of empty records in
  the first cycle after reset, and no pair can start that early.
- ``ray_lists``, ``to_slot`` taken as 1 in the enable of slot 31's list-head register, which then also loads while
  the link stage holds a ray for slot 31 and the slot's list is empty. No input can show it. The head is read
  only when a splice appends the slot's list to a ready queue, which needs ``slot_listed``, and the link stage
  waits in every splice cycle, so no other append reads it then. The list becomes non-empty only at a link to the
  filling slot, where both designs load the linked entry, and while it stays non-empty neither loads. Every extra
  load therefore comes while the list is empty and is overwritten before the next read. The sign-off's proof did
  not finish, since the lists hold 256 next pointers.
- ``cfg_regs``, the read address register loading at every ``clk_axi`` edge instead of only at the edge that
  takes a read. No input can show it in function. The core side reads the register once for each read, at the
  first core edge after the accepting ``clk_axi`` edge, while the request is high and its acknowledge still low.
  ``clk_axi`` is ``clk_div_phase`` sampled by a core flop, so it rises only at core edges and never at two in a
  row, whatever the cluster drives. The next ``clk_axi`` edge, where the extra load comes, therefore follows that
  read, and at the accepting edge both designs load the address taken. In scan shift ``clk_axi`` is ``clk``, and
  the core side still takes the value from before the shared edge. The sign-off's proof takes ``cfg_regs`` with
  ``clk_div`` cut out, where ``clk_axi`` is free to rise between the accept and the read.

What the bench leaves open
~~~~~~~~~~~~~~~~~~~~~~~~~~

- Data outputs while their valid is low are not checked, since the interface does not define them. Nor is
  ``scan_out``: the RTL ties it low, but in the stitched netlist it carries the chains.
- The bench cannot see slot counts or rows. Finding R2's count race is checked through its outcome: no second
  fetch, every hit right, and slots taken again by later misses. A count that does not return to zero shows only
  as a slot that stays resident, which the hot-leaf rounds look for. The row of a ray shows only in the
  ``ROWn_PAIRS`` counters.
- ``COPY_FETCHES`` is checked only against ``LEAF_FETCHES``, because a copy fetched while the first fetch of that
  leaf is still filling may or may not count.
- The interface gives the conditions in which ``req_ready`` is low but does not require it high otherwise, so the
  intake run counts the cycles in which a request waits instead of failing on them.
- A write and a read of one register count as one cycle only when both are taken at the same edge; the run notes
  it when the slave takes them at different edges.
- The first edge after leaving scan shift is not run, since the RTL has no stitched chains (see "Power-up").
