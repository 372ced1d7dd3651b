Interface of the intersection array
===================================

The intersection array ``isect_array`` takes rays from traversal, makes sure that each ray's leaf is resident in one
of its four leaf buffers, tests the ray against the leaf's eight primitives in one row of four tiles and returns the
closest hit. This note gives everything that is seen at the ports and registers of the array and of its tile
``isect_tile``. The arithmetic is in the plan, section "Arithmetic", and the field layouts are in the package
``isect_pkg``.

All ports of the array are synchronous to ``clk_core`` (port ``clk``, 833 ps) except the AXI4-Lite ports, which are
synchronous to ``clk_axi``, the divided clock (1,666 ps). Every handshake is valid/ready: a transfer completes at a
rising edge of its clock at which both are high. Once a valid is high it stays high, with its data unchanged, until
the transfer completes. A ready may wait for its valid.

Top-level ports
---------------

=================  =====  ==========================  =========  ========================================
Port               Dir    Width                       Clock      Function
=================  =====  ==========================  =========  ========================================
clk                in     1                           --         core clock, 1.2 GHz (100 MHz in shift)
clk_div_phase      in     1                           clk_core   phase of the cluster's 600 MHz clock
rst_n              in     1                           clk_core   core reset, active low, synchronous
aresetn            in     1                           clk_axi    AXI4-Lite reset, active low, synchronous
req_valid          in     1                           clk_core   request valid
req_ready          out    1                           clk_core   request ready
req_data           in     288                         clk_core   request word
hit_valid          out    1                           clk_core   hit valid
hit_ready          in     1                           clk_core   hit ready
hit_data           out    96                          clk_core   hit word
l1_req_valid       out    1                           clk_core   leaf fetch valid
l1_req_ready       in     1                           clk_core   leaf fetch ready
l1_req_leaf        out    24                          clk_core   leaf pointer to fetch
l1_rsp_valid       in     1                           clk_core   leaf beat valid
l1_rsp_ready       out    1                           clk_core   leaf beat ready
l1_rsp_data        in     256                         clk_core   one primitive record
axi_awvalid        in     1                           clk_axi    write address valid
axi_awready        out    1                           clk_axi    write address ready
axi_awaddr         in     12                          clk_axi    write byte address
axi_wvalid         in     1                           clk_axi    write data valid
axi_wready         out    1                           clk_axi    write data ready
axi_wdata          in     32                          clk_axi    write data
axi_wstrb          in     4                           clk_axi    write byte strobes
axi_bvalid         out    1                           clk_axi    write response valid
axi_bready         in     1                           clk_axi    write response ready
axi_bresp          out    2                           clk_axi    write response, always OKAY
axi_arvalid        in     1                           clk_axi    read address valid
axi_arready        out    1                           clk_axi    read address ready
axi_araddr         in     12                          clk_axi    read byte address
axi_rvalid         out    1                           clk_axi    read data valid
axi_rready         in     1                           clk_axi    read data ready
axi_rdata          out    32                          clk_axi    read data
axi_rresp          out    2                           clk_axi    read response, always OKAY
test_mode          in     1                           --         1 in scan shift, 0 in function
scan_en            in     1                           clk_shift  scan enable, 0 in function
scan_in            in     SCAN_PORTS                  clk_shift  scan chain inputs
scan_out           out    SCAN_PORTS                  clk_shift  scan chain outputs
=================  =====  ==========================  =========  ========================================

``SCAN_PORTS`` is 16 x ``TILE_SCAN_CHAINS`` + ``TOP_SCAN_CHAINS`` (package ``isect_pkg``). Chains
``[t*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]`` belong to tile ``t = 4*row + col`` and the last ``TOP_SCAN_CHAINS`` to the
control column. The RTL ties ``scan_out`` low; the chains are stitched in the layout. The AXI4-Lite slave has no
AWPROT or ARPROT, since it ignores them.

Request
-------

The request word on ``req_data`` is eight binary32 values and two integers.

==========  ========  ================================
Bits        Field     Meaning
==========  ========  ================================
31:0        org_x     ray origin
63:32       org_y
95:64       org_z
127:96      dir_x     ray direction, not normalized
159:128     dir_y
191:160     dir_z
223:192     t_min     a hit counts when t_min < t
255:224     t_max     and t <= t_max
279:256     leaf      leaf pointer
287:280     tag       returned with the hit
==========  ========  ================================

The array holds up to 256 rays. ``req_ready`` is low while the ray store is full, while the request register holds a
request that cannot yet get a leaf slot, while ``CTRL.ENABLE`` is 0, and while the core domain is in reset (see
"Resets"). It can also fall for a cycle while dispatch reads the ray store, whose one port serves dispatch first. Traversal should keep tags unique among its rays in flight; the array does not look at them.

Hit return
----------

One hit word returns for every accepted request. Hits return in completion order, not request order.

==========  ========  ========================================================
Bits        Field     Meaning
==========  ========  ========================================================
31:0        t         distance of the closest hit, +infinity (7f800000) on a miss
63:32       prim_id   {5'b0, leaf, index}: the leaf pointer and the primitive's index 0 to 7
71:64       tag       the request's tag
72          hit       1 on a hit
74:73       kind      the hit primitive's kind (1 sphere, 2 disk), 0 on a miss
95:75       --        0
==========  ========  ========================================================

A miss returns t = +infinity, status 0, and the request's leaf pointer with index 0 in ``prim_id``. A ray hits the primitive with the smallest counting t; of two
with equal t the lower index wins. With ``hit_ready`` held high and the leaf resident, the time from the request's
transfer to its hit's transfer is at most 120 cycles when no other ray competes for the row. A pair that started in
the same row less than ``RESTART_GAP`` cycles earlier counts as competing, since the new pair must wait for the row's
next grid point (up to ``INTERVAL`` - 1 cycles). Such a ray, with no other ray ahead of it, takes at most the
latency budget of the plan's tile schedule plus ``INTERVAL`` - 1 cycles, which is 135, 122 and 112 cycles at one,
two and three lanes.

Leaf fetch
----------

A primitive record is 256 bits.

==========  ==========  ====================================================
Bits        Field       Meaning
==========  ==========  ====================================================
31:0        center_x    sphere center, or a point of the disk's plane
63:32       center_y
95:64       center_z
127:96      radius
159:128     normal_x    disk's unit normal, ignored for a sphere
191:160     normal_y
223:192     normal_z
225:224     kind        0 none, 1 sphere, 2 disk, 3 reserved (never hits)
255:226     --          ignored
==========  ==========  ====================================================

The array sends a leaf pointer on ``l1_req_*``. The L1 answers each request with exactly eight beats on ``l1_rsp_*``,
records 0 to 7 in order, and answers requests in the order it took them. Up to ``L1_OUTSTANDING`` (8) requests can be
outstanding. ``l1_rsp_ready`` may stay low for up to eight cycles while the target row's leaf buffer serves a pair's eight
dispatch reads.
A beat that arrives with no request outstanding is taken, dropped, and sets ``STATUS.STRAY_BEAT``. A request is
outstanding from the edge after its transfer, so a beat at the edge of the transfer is a stray unless an earlier
request is outstanding, and the first beat of a response can come one cycle after its request.

Configuration registers
-----------------------

The slave decodes byte addresses ``axi_awaddr[11:2]`` and ``axi_araddr[11:2]``. Reads of other addresses return 0 and
writes to them are ignored; every response is OKAY. Counters are 32 bits, wrap, are kept in the core domain and are
cleared by the core reset.

=======  ==============  ======  ========  ==================================================================
Offset   Name            Access  Reset     Function
=======  ==============  ======  ========  ==================================================================
0x000    ID              RO      49534131  identification ("ISA1")
0x004    LANES           RO      LANES     multiply lanes per tile
0x008    CTRL            RW      00000001  bit 0 ENABLE: accept requests, none taken after the response to a
                                           write that clears it; bit 1 INVALIDATE: write 1 to invalidate
                                           every leaf, reads 0
0x00C    STATUS          RO/W1C  00000002  bit 0 STRAY_BEAT: sticky, write 1 to clear; bit 1 IDLE: no ray
                                           held, no fetch outstanding and no L1 beat being taken, as of three
                                           core cycles before the read is accepted
0x010    RAYS_IN         RO      0         requests accepted
0x014    HITS_OUT        RO      0         hit words returned
0x018    LEAF_FETCHES    RO      0         leaf fetches sent to the L1, copies included
0x01C    COPY_FETCHES    RO      0         fetches that allocated a copy
0x020    ROW0_PAIRS      RO      0         pairs issued to row 0 (0x024, 0x028, 0x02C for rows 1 to 3)
=======  ==============  ======  ========  ==================================================================

Bits 31:2 of CTRL and STATUS read 0 and writes to them are ignored. Only ``axi_wstrb[0]`` is used, for CTRL and
STATUS. The slave takes a write when both its address and data are valid, and answers it before it takes the next;
it takes one read at a time. A read and a write can be taken at one edge, and the read then returns the value from
before the write. The write response to a CTRL write with INVALIDATE set rises only after the core domain has marked
every slot stale, so a request accepted after that response never uses a leaf fetched before it.

Where requests meet
-------------------

==================================================  ================================================================
Case                                                Outcome
==================================================  ================================================================
Two rays on one leaf, back to back                  Both are linked to one slot; the second never starts a fetch.
Ray on a leaf that is filling                       Linked to the filling slot; dispatched once its eighth beat is
                                                    written.
Ray on a leaf whose slot is stale                   A stale slot matches no new ray; the ray gets a new slot and a
                                                    new fetch.
Ray matches a slot in the cycle its last ray        The release is applied first, then the match: the slot stays
releases it                                         resident and the ray is linked to it.
Invalidate with rays waiting on a slot              Every slot is marked stale. Rays already linked are tested
                                                    against the slot's contents as fetched. A stale slot is free
                                                    once its count is zero, at once if it is zero already.
Invalidate with a fill in flight                    The fill completes into the stale slot and serves the rays
                                                    already linked; the slot then frees at count zero.
No slot can be had for a missing leaf               The request waits in the intake register; ``req_ready`` stays
                                                    low until a slot frees.
A leaf resident in several rows                     The ray goes to the holding row with the fewest rays waiting
                                                    (lowest row on a tie).
Stray L1 beat and a STATUS clear in one cycle       The bit stays set.
AXI4-Lite write and read of one register offered    Both can be taken at one edge, and the read then returns the
in one cycle                                        value from before the write.
Hits of several rows ready in one cycle             Round robin; the order between rows is free.
==================================================  ================================================================

A resident slot whose count is zero stays resident and matches new rays until a miss reuses it or an invalidate
frees it. Rays waiting in a row are the rays linked to its slots whose pair has not started. A miss takes a
free slot of the row with the fewest rays waiting (lowest row on a tie), else that row's resident slot with count
zero. When every holding row has more than ``COPY_THRESHOLD`` (4) rays waiting and another row has a slot to spare,
a copy is fetched into the non-holding row with a spare slot and the fewest rays waiting (lowest row on a tie), and
the ray is linked to the copy.

Clocks
------

``clk_axi`` is ``clk_core`` divided by two, made by ``clk_div`` from ``clk_div_phase``. ``clk_div_phase`` is 1 in
the core cycle before each rising edge of the cluster's 600 MHz clock, so that ``clk_axi`` rises at the same core
edges as the cluster's clock and the AXI4-Lite master and slave share their edges. ``clk_div`` has no reset: it
follows ``clk_div_phase`` from the first core edge, and neither reset stops ``clk_axi``. In scan shift
(``test_mode`` = 1) the AXI4-Lite domain is clocked by ``clk`` directly.

At the 1.333 GHz speed grade the core clock is 750 ps and the cluster's AXI4-Lite clock 667 MHz, with
``clk_div_phase`` marking its edges in the same way. Every latency and interval in this document is counted in core
cycles and is the same at both speeds; release 1.4 changes no pipeline stage.

Resets
------

Both resets are active low and synchronous to their own clocks. For ``rst_n``, a transfer can still complete at
the first edge that samples it low, and every core port is closed from the next edge on. The logic behind the port
is reset later through a registered pipeline, so a request, fetch or beat taken at that first edge is dropped with
the rest of the state, and a hit delivered there is the last before the reset. That edge is defined only where
``rst_n`` was high at the three edges before it. At power-up and on leaving scan shift the ports' values at that
edge are unknown, and the cluster and the L1 must ignore any transfer there. The core ports stay closed until the
last stage of the pipeline has released. The ports' readies and valids come from a register, since ``rst_n`` has
the whole input budget of a core port. For ``aresetn``, every AXI4-Lite valid and ready uses the reset input
directly, so no AXI4-Lite transfer completes at an edge that samples it low.

=========================  ===================================================================================
Event                      Outcome
=========================  ===================================================================================
``rst_n`` alone            Empties the ray store, leaf directory, dispatcher, tiles and hit queues, and clears
                           the counters and ``STATUS.STRAY_BEAT``. ``req_ready``, ``l1_req_valid``,
                           ``l1_rsp_ready`` and ``hit_valid`` are low from the edge after the first that samples
                           it low until at most 8 edges after the first edge that samples it high. Traversal and the L1
                           are reset with it and drop their outstanding transfers; a ray accepted before it never
                           returns. The AXI4-Lite slave keeps answering; a CTRL write waiting on an invalidate is
                           answered at once.
``aresetn`` alone          Returns CTRL to its reset value and holds every AXI4-Lite valid and ready low from the
                           first ``clk_axi`` edge that samples it low until the first that samples it high.
                           Traffic in the array goes on and finishes.
Both together              Each acts as above.
=========================  ===================================================================================

Minimum lengths: ``rst_n`` low for at least 4 core cycles, and ``aresetn`` low for at least 2 ``clk_axi`` cycles.
This covers the reset pipelines and every transfer between ``clk_core`` and ``clk_axi``, which completes within one
``clk_axi`` cycle. The first request, L1 beat or AXI4-Lite access after a reset sees an empty array, every slot free
and the registers at their reset values.

Tile ports
----------

``isect_tile`` has one clock. Its stream pins face east and west, so tiles abut in a row; the top ties column 3's
east chain input to a miss.

=================  =====  ================  ==================================================================
Port               Dir    Width             Function
=================  =====  ================  ==================================================================
clk                in     1                 core clock
rst_n              in     1                 core reset from the top's pipeline, active low, synchronous
scan_en            in     1                 scan enable and clock-gate test enable
scan_in            in     TILE_SCAN_CHAINS  scan chain inputs
scan_out           out    TILE_SCAN_CHAINS  scan chain outputs
stream_in_valid    in     1                 west: a beat is present
stream_in_first    in     1                 west: the beat is a ray beat
stream_in_data     in     288               west: the beat
stream_out_valid   out    1                 east: forwarded beat
stream_out_first   out    1
stream_out_data    out    288
chain_in_valid     in     1                 east: the east neighbor's result is present
chain_in_data      in     38                east: the east neighbor's closest hit
chain_out_valid    out    1                 west: this tile's result is present
chain_out_data     out    38                west: closest hit of this tile and those east of it
=================  =====  ================  ==================================================================

A pair is nine beats on consecutive cycles: the ray beat (``ray_beat_t``: origin, direction, t_min, t_max, and a =
d·d) and eight primitive beats (``prim_beat_t``: the record, its index and ``dest``, the number of tiles it must
still pass). The primitive beats come in reverse column order, indexes 6, 7, 4, 5, 2, 3, 0, 1, with ``dest`` 3, 3,
2, 2, 1, 1, 0, 0. The tile's schedule is free of conflicts only on its own grid, so two ray beats of a row come a
whole multiple of ``INTERVAL`` cycles apart, or at least ``RESTART_GAP`` cycles apart (both in package
``isect_pkg``). A tile registers every beat once and forwards it
east; it takes the primitive beats whose ``dest`` is 0 and does not forward them, and decrements ``dest`` on the
others. Tile ``c`` therefore receives its own two primitives in cycles 7 - c and 8 - c after the ray beat entered
column 0.

Let S be the cycle in which the tile's second primitive beat is on ``stream_in``. The tile drives its result on
``chain_out`` in cycle S + ``TILE_LATENCY`` with ``chain_out_valid`` high for that one cycle, and reads ``chain_in``
in cycle S + ``TILE_LATENCY`` - 1, which is where its east neighbor's result arrives. ``chain_in_valid`` low reads as
a miss, and a miss on ``chain_out`` is exactly ``CHAIN_MISS`` (hit 0, kind 0, index 0, t = +infinity). The tile's
``rst_n`` follows the array's rules and minimum length of 4 cycles; a pair may start in the first cycle after it. The chain word (``chain_t``) is hit, kind, index and t; the tile keeps the nearer of its own result and the
east one, its own on a tie. Its own result is the nearer hit of its two primitives, the lower index on a tie.
