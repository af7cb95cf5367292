===============================================
Run cts5: memory test, test_mode without buffer
===============================================

Run cts5 took the RTL of release 1.1 (commit 527b42d, memory test) with the
flow of commit c41c43a from synthesis to global route on 8 threads, in the
outline of release 1.0. Placement met every clock, but global route left
the ``test_mode`` net at 1.48 ns of slew against the 1 ns limit, so the run
was not taken further.

=================================  ==========================================
Stage                              Result
=================================  ==========================================
Synthesis, floorplan               111,467 cells, 57,482 of them ABC
                                   buffers, 11,157 flip-flops; 53,974
                                   cells and 52.2% starting utilization
Placement                          WNS lclk +0.276, cclk +0.166, sclk
                                   +4.495 ns; 10 pins over the slew limit;
                                   1,889,132 um2 (63%)
Clock tree                         setup -0.548 ns, hold +0.102 / -0.092 ns;
                                   841 hold cells
Global route                       overflow 0, setup -0.512 ns (TNS
                                   -2.33), hold +0.124 / +0.048 ns; 441 hold
                                   cells; 18 pins over the slew limit
=================================  ==========================================

The global route report listed the loads of ``test_mode``::

    _198983_/S                              1.00    1.48   -0.48 (VIOLATED)
    u_cclk_mux.u_cell/S                     1.00    1.40   -0.40 (VIOLATED)
    u_lclk_mux.u_cell/S                     1.00    1.39   -0.39 (VIOLATED)

The port drove 16 loads directly: the three clock muxes, five gates of the
reset logic and eight antenna diodes. ``buffer_ports`` skips an input under
case analysis, and design repair leaves such a net alone, so the net had no
buffer in release 1.0 either, where its 12 loads reached 1.53 ns on
placement estimates and 1.01 ns at global route, and the routed net passed
sign-off's 1 ns limit. Release 1.1 gates the lclk reset with
``func_hold``, which added loads, and the ECO stage could not have mended
the net, because it sizes or buffers a driving cell and a port has none.

Commit e684b6f lifts the case analysis on ``test_mode`` at placement while
the ports are buffered and repaired, as for ``scan_en``, and the clock stage
finds the mux select through the new port buffer. Run cts6 followed.

The clock stage's setup miss lay on ``u_mbist.func_hold_reg/D``, which
setup repair had brought to -0.142 ns or better before hold repair put delay
cells on the scan inputs behind ``u_mbist.background`` and
``u_mbist.element[1]``. Global route repaired it (+0.332 ns on placement
estimates), and its worst path was the AHB-Lite read path of release 1.0.
