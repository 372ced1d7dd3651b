The AXI4-Lite reset at 45% of its period
========================================

The targets give the AXI4-Lite ports 45% of the ``clk_axi`` period, and ``aresetn`` is the AXI4-Lite reset (interface
document, port table). Up to release 1.6 the constraints gave ``aresetn`` 40%, the plan's budget table and the
integration notes with them, and the locked limits of the array and its grade now bind it to the AXI4-Lite entry.
``aresetn`` gates ``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid`` and ``axi_rvalid`` through one gate
each, so those five paths run from port to port: at 45% in and 45% out they keep 166.6 ps of the 1,666 ps, against
250 ps at 40%. Release 1.6's array read +36.4 ps there at SS at 40%, so some -47 ps at 45% (not run).

This record gives the cause of the miss that follows, the layouts tried, and how the part stands. Every layout here
is the array laid out from synthesis at 8 threads on the released tile (its DEF equals release 1.5's), read by
``signoff run signoff/isect_array.toml --only slack,electrical`` with its own ``--out``.

Why the path cannot close in sign-off's reading
-----------------------------------------------

Both port delays of these paths hang on one register, ``at_mean_arrival``'s pick of ``clk_axi``
(``u_cfg_regs.read_word[8]`` at SS, ``read_word[3]`` at FF). The whole clock path is therefore common to launch and
capture. Sign-off's timer, OpenSTA, takes that register at its late arrival for the launch and at its early one for
the capture, with 0.0 ps of reconvergence credit, where ``clk_axi`` is the generated clock of the constraints. On the
same layout, parasitics and constraints, at FF, from ``aresetn`` to ``axi_rvalid``:

============================================================  ================  ========================
Constraints read by OpenSTA                                   Reference arrival  Hold at FF
                                                              launch / capture
============================================================  ================  ========================
Function, ``clk_axi`` generated on the test mux (sign-off's)   304.3 / 341.9 ps  +2.9 ps
Function, ``clk_axi`` created on the same pin, same period     one arrival       +36.5 ps
Shift, on ``clk_shift`` (sign-off's shift mode)                294.9 / 294.9 ps  +36.5 ps
============================================================  ================  ========================

So the timer charges these paths the derate spread of the whole tree to that register: 33.6 ps at FF and 53.7 ps at
SS on the first layout below. With it, setup at SS needs the path, the port's driver included, under about 104 ps,
and hold at FF needs it over about 46 ps; the cells' delays at SS run 2.2 to 2.4 times those at FF, so no choice of
cells meets both, and the part's +30 ps and +5 ps are further still. Giving the port delays as numbers from
``mean_clock_arrival`` instead of a reference pin did not help: the launch then takes the generated clock's source
latency late and the capture early, and the same path read -9.7 ps at SS, while paths from ``aresetn`` into
registers lost 45 ps to a latency counted twice. The attempt went no further.

Layouts
-------

==========================================  ====================  ====================  ===========================
Figure                                      1: ``aresetn`` among  2: the same six pins  Release 1.6 pins (not run)
                                            the five outputs,     at the span's east
                                            mid-span              end, by cfg_regs
==========================================  ====================  ====================  ===========================
Pins to gates                               about 37 um each way  a few um              up to 66 um
Sign-off setup, function, SS                -9.7 ps               +18.3 ps              about -47 ps
Sign-off hold, function, FF                 +2.9 ps               -9.6 ps (SS -7.8,     n/r
                                                                  TT -9.2)
``port_paths`` (one arrival): setup SS      +44.0 ps              +71.0 ps              n/r
``port_paths`` (one arrival): hold FF       +36.5 ps              +23.5 ps              n/r
Router's final report, setup / hold         -19.4 / -2.8 ps       +9.4 / -16.7 ps       n/r
==========================================  ====================  ====================  ===========================

Sign-off's path at SS on layout 1, from the reference register's late arrival::

    aresetn (in), driver BUFx2_ASAP7_75t_L      18.1 ps
    input385/Y   BUFx3_ASAP7_75t_SL             43.2   (37 um from the pin)
    rebuffer12665/Y  INVx3_ASAP7_75t_SL          7.6
    _44941_/Y    NOR2x2_ASAP7_75t_SL            11.3
    output1227/Y BUFx3_ASAP7_75t_SL             29.9   (37 um back to axi_wready)
    slack                                       -9.7

Layout 1 is kept: the wires between pins and gates put the path's delay where one arrival leaves at least +30 ps of
setup and +5 ps of hold, and sign-off's reading misses on setup alone; layout 2 moves the miss to hold at every
corner for 27 ps more setup than it needs.

Where it stands
---------------

- ``signoff/pending`` lists ``isect_array:slack:output_setup/func/SS`` as a ``tool:`` row, and the own check
  ``port_paths`` (``make checks``) stands in for it: it times these five paths in OpenSTA with ``clk_axi`` created on
  the test mux's output, so that the one reference register is taken at one arrival at both ends. It fails on a SPEF
  whose ``axi_wready`` net carries fifty times its capacitance (``make check-faults``).
- With the row, the array's sign-off ends OPEN, not PASS: the part is not signed off at the required AXI4-Lite
  budget.
- The flat check's function sessions leave these five paths to ``port_paths`` and say so in their result; the final
  report times them on lines of their own, and CI's route gate lists the router's four readings of them in
  ``signoff/pending``.
