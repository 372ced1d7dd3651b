Register crossing
-----------------

``cfg_regs`` has two halves. The AXI4-Lite slave and ``CTRL`` run on ``clk_axi``, while the event counters,
``STATUS`` and the outputs to the leaf directory and intake run on ``clk_core``. ``clk_div`` makes ``clk_axi`` from
one register, which samples ``clk_div_phase`` on every core edge, and the ``test_mode`` clock mux. The generated
clock is declared at the mux output, and the register must stay out of the scan chains. Every rising edge of
``clk_axi`` falls on a core edge, so we call those core edges the shared edges and the others the middle edges.

The two halves are synchronous and have no synchronizers. Every crossing is a timed path of one core cycle (833 ps),
and the clock tree keeps the two clocks within the block's skew, so hold is met at the shared edges. We keep every
signal that crosses from the core side unchanged at the shared edges, so it is stable over the whole cycle in which
the AXI4-Lite side samples it.

Handshake
~~~~~~~~~

The AXI4-Lite side sends each write and each read to the core side as a request level, which is held from the
accepting edge until it sees the acknowledge. The core side copies each request into its acknowledge register on
every core edge and acts in the one cycle in which the request is high and the acknowledge is still low. A
one-``clk_axi``-cycle request is therefore seen in two core cycles and acted on once. Requests change only at shared
edges. The core side sees each change at the next middle edge and answers it there, so everything that it returns
changes at middle edges and holds for at least two core cycles.

=====================  ===========  ================================================================
Signal                 Direction    Held
=====================  ===========  ================================================================
``CTRL.ENABLE``        to core      a register on the AXI4-Lite side, copied into ``ctrl_enable``
write request          to core      from the accepting edge until the acknowledge is seen
write kind             to core      with the write request (invalidate, or clear of ``STRAY_BEAT``)
read request           to core      from the accepting edge until the acknowledge is seen
read word address      to core      from the accepting edge until the next read
write acknowledge      to AXI       follows the write request one core cycle later
read acknowledge       to AXI       follows the read request one core cycle later
read data              to AXI       loaded at the middle edge at which the read acknowledge rises
=====================  ===========  ================================================================

A write with ``INVALIDATE`` set runs as below, with A the accepting edge. A clear of ``STRAY_BEAT`` takes the same
steps and is applied at A+1, where a stray beat that arrives in the same cycle leaves the bit set.

==========  ==============  ================================================================================
Core edge   Kind            Action
==========  ==============  ================================================================================
A           shared          write accepted, write request rises
A+1         middle          write acknowledge rises, ``leaf_invalidate`` rises for one core cycle
A+2         shared          ``leaf_dir`` applies the pulse, ``axi_bvalid`` rises and the request falls
A+3         middle          write acknowledge falls
==========  ==============  ================================================================================

A read runs the same way. ``CTRL`` is read on the AXI4-Lite side at the accepting edge A, and every other register
is copied into the read data at A+1, together with the ``STATUS`` clear of a write accepted at A. ``axi_rvalid``
rises at A+2. A read and a write of one register accepted at one edge therefore return the value from before the
write. Both readies of the write channel rise one ``clk_axi`` cycle after both valids are seen, so an address is
never taken without its data.

The next request of a channel can only be accepted after the response of the last one has completed, at least five
core cycles after its acknowledge has fallen.

Resets
~~~~~~

``aresetn`` acts on every register of the AXI4-Lite side directly, with no pipeline, and ``axi_awready``,
``axi_wready``, ``axi_arready``, ``axi_bvalid`` and ``axi_rvalid`` are gated by the reset input itself. That makes
a path from the ``aresetn`` port to those five outputs within one ``clk_axi`` cycle. The core side uses the
registered core reset from the top's pipeline.

==========================  ===============================================  ========================================
Signal                      ``aresetn`` alone                                Core reset alone
==========================  ===============================================  ========================================
``CTRL.ENABLE``             returns to 1, and ``ctrl_enable`` follows a      unchanged, and ``ctrl_enable`` keeps
                            core cycle later                                 following it
requests                    fall at the first edge that samples the reset    unchanged
                            low
acknowledges                fall one core cycle after their requests         keep following their requests
read data                   unused until the next read                       keeps working, and returns the counters
                                                                             as cleared
``leaf_invalidate``         a pulse already started is not withdrawn         held low, and a waiting write is
                                                                             answered without a pulse
counters, ``STRAY_BEAT``    unchanged                                        cleared
==========================  ===============================================  ========================================

A request rises at a shared edge and the core side acts on it at the next middle edge, before ``aresetn`` can
withdraw it at the following shared edge. An accepted write therefore always takes effect, although its response
may be lost. The readies stay low until the first edge that samples ``aresetn`` high, by which time both
acknowledges have fallen.

In simulation ``clk_axi`` comes from a register and so rises a few delta cycles after ``clk``. The AXI4-Lite side
therefore samples the core side's registers after they have taken the shared edge, which makes no difference, since
none of those it reads changes there. A testbench that drives the AXI4-Lite ports from its own clock must drive them
after its edge, not with nonblocking assignments at it.
