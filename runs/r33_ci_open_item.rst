R33 and R34: release 1.6 in CI, its open item, and the drop counters' wait
===========================================================================

R33: 1.6's placed flow in CI
----------------------------

CI now runs 1.6's own flow through placement with the checks that the other releases' flows get
(``make fixes-ci-flow``): the placed-design checks of the three modes' constraints, the macros and the
supplies on the global placement, the floorplan and scan targets on the detailed placement, the layer faults,
the equivalence proof of the placed netlist with 1.6's RTL, the early sign-off, the four-state reset check of
the RTL and the synthesized netlist, the scan shift simulation and the spare check. On the build of 29156a5:

.. code-block:: text

   pscch floorplan check: 0 failed
   SIGNOFF PARTIAL pscch_fixes (not signed off): 5 passed
   figures: timed_endpoints=62766 exceptions=9 excepted_endpoints=832 max_delays_ns=1.176
   scan shift: 16 chains, lengths 752 to 753, 1570 shift cycles
   pscch spare check: 0 failed

The equivalence proof of the placed netlist with the RTL ended EQUIVALENT, with the ten memories compared at
their pins. The early sign-off passed lock, placement (taps), exceptions, constrained and sdc. The steps after the
placed database took 3 minutes 24 seconds on their own. ``make ci`` on a clean clone of 29156a5 with an empty
``HOME`` passed in 1,167 s on 15 cores, with simulations of R34 running beside it for its first minutes, and
``make ci`` on a clean clone of 8478a66, which adds ``make drop-wait``, passed in 936 s with nothing beside it.

The final floorplan check of 1.6 still failed on the utilization window at this point (R35 brings the layout
within it). Its miss now stands in
``signoff/pending`` under ``check_floorplan``, and ``make fixes-checks`` judges the check against that row
with ``scripts/open_item.py``:

.. code-block:: text

   pscch floorplan check: 1 failed
   FAIL functional utilization 54.51% (cells 10267.5 um2 without the spares, macros 8497.1 um2) within -0.5/+2.5 points of 52.0%
   OPEN check_floorplan: release 1.6, final layout (R31): functional utilization 54.51% against ...

The tree builder's logs of 1.6 and 1.4 (the same command and settings, lines in ``tools/README.rst``, Clock
tree of release 1.6) show where the later tree comes from, though not why. 1.6's leaves aim at a slower slew
and drive more registers each, and the small ``clk_cfg`` tree comes about 40 ps later too.

.. list-table::
   :header-rows: 1

   * - Tree at CTS
     - 1.6
     - 1.4
   * - Slew aimed at by the leaves
     - 37.5 ps
     - 33.1 ps
   * - ``clk_core`` sinks, buffers, leaf buffers
     - 11,965, 446, 365
     - 11,891, 503, 433
   * - ``clk_core`` path depth and latency
     - 5 to 7, 291.1 to 309.2 ps
     - 6 to 7, 216.0 to 228.5 ps
   * - ``clk_cfg`` sinks, buffers and latency
     - 86, 14, 137.4 to 139.0 ps
     - 85, 13, 97.4 to 98.3 ps

The builder's message names the libraries and its load ratio as the source of the aim, and neither differs
between the two runs, so what moved it was not found. R35 sets the aim by hand (``runs/r35_fixes_tree.rst``). The port
budgets are set against the mean clock arrival, so the later tree alone does not move the port paths' hold.

``make fixes-checks`` on the build of 8478a66 rebuilt the ECO and leakage stages, whose keys the build lacked,
into a final DEF equal byte for byte to R31's (SHA-256 73c5a8b2...), passed every other check and ended with the
lines above and exit status 0.

The judge fails where the row does not name a FAIL item with its figure, on a second miss, on a crash with no
FAIL line, on a miss with no row and on a row whose check passes. ``make open-item-faults`` shows each of
those five cases failing and the listed miss passing as open.

R34: the wait from taking a beat to counting it
-----------------------------------------------

The interface gave "up to several hundred cycles" for a dropped beat that waits behind the filling of missing
PRBs. A timeout with four carriers armed (``TIMEOUT`` 3,000) had shown a lag of about 1,860 cycles at the
register port. The bound was worked out from 1.6's RTL and reached in simulation.

Every evaluation in the intake waits until the work of the one before it has finished, and at most three
beats sit ahead of a taken beat (two in the input queue and two decode stages, the beat included). The
action stage passes one token a cycle to the channel estimator. A filled word or a report takes two cycles,
the first word of a carrier symbol four more for the Gold sequence, and a complete PRB 48 cycles in the
estimator (52 with the Gold load) followed by 36 cycles in the MMSE (9 subcarriers at ``MMSE_CYCLES`` 4),
during which the MMSE takes no filled word. A slot holds at most 4 carriers of 10 subchannels of 10 PRBs in 3
symbols, 1,200 words and 4 reports. The intake assembles one PRB at a time.

The longest case (D) opens carriers 1 to 3 with a beat of symbol 0 each, sends two complete PRBs of carrier
0 at one beat a cycle, ends every carrier with a beat of symbol 4 and sends one beat behind those. That beat
waits 125 cycles for the second PRB's estimate and MMSE, then 1,200 steps of two cycles and 11 Gold loads of
four, and is counted 2,569 cycles after it was taken. A timeout that fills all 1,200 words with nothing
received (T) gives 2,454. Ending a carrier and a timeout cannot add up for one beat, because the timeout is
taken only with the intake idle. This is an argument over the intake's work, not a proof. Beats kept for a
queued slot are not covered, since they are counted when that slot evaluates them.

``make drop-wait`` runs ``tests/drop_wait/drop_wait_tb.sv`` on 1.6's RTL. It measures every taken beat from
the edge that takes it to the edge on which its drop counter rises, fails on a wait above the bound, on a
beat never counted or stored and on a case that takes or counts nothing, and runs case D once more against a
bound one lower, where it must fail.

.. list-table::
   :header-rows: 1
   :widths: 12 58 15 15

   * - Case
     - Stream
     - Beats counted
     - Longest wait (cycles)
   * - A
     - four carriers, ``TIMEOUT`` 3,000, one beat per carrier and the timeout, then a beat of symbol 5
     - 5
     - 1,842
   * - B
     - one carrier, each symbol ended by ``s_axis_tlast`` on its first beat, a beat behind them
     - 1
     - 620
   * - T
     - four carriers, nothing sent, the timeout fills every word, four beats behind it
     - 4
     - 2,454
   * - D
     - the longest case above
     - 8
     - 2,569
   * - E
     - D with one more beat taken during the fill
     - 9
     - 2,569
   * - F
     - D's two complete PRBs, then the timeout (``TIMEOUT`` 27) and four beats
     - 7
     - 2,568
   * - P
     - two complete PRBs at one beat a cycle, then four beats beyond the pool
     - 4
     - 44
   * - Q
     - T with the next slot armed, a beat offered from the timeout on
     - 1
     - 4
   * - D
     - against a bound of 2,568
     - 8
     - 2,569, fails as it must

Case A's 1,842 cycles in the core domain agree with the 1,857 to 1,865 seen at the register port, which adds
the read's crossing. The interface now states the bound with its longest case (Sample stream).

The same reading found three more sentences of the interface's Sample stream section that the RTL does not
follow, and one behaviour that it did not state. The interface now states what the RTL does. A write that clears a drop counter in the cycle in which a beat is
counted loses that count. ``s_axis_tready`` is not low for the whole filling of missing PRBs, only in the cycle
after each filled word and once the input queue is full, which is how up to four beats are taken behind it. A
dropped beat that closes the current carrier symbol or ends its carrier starts the same work as a stored one.
A slot closes when every armed carrier is done, so an armed carrier that never opens keeps it open until the
timeout.
