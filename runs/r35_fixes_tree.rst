R35 to R37: release 1.6 with 1.4's clock tree slew, signed off
================================================================

R35: the leaf slew aim
----------------------

R33 found that the tree builder aimed 1.6's leaves at a slew of 37.5 ps where it had aimed 1.4's at 33.1 ps,
with the same settings and libraries. The slower leaves drove more registers each, the tree came about 75 ps
later, and hold repair put in 849 more buffers than for 1.4. The final layout then sat 3.4 um2 over the plan's
utilization window. R35 gives 1.6's tree 1.4's aim by hand
(``-max_slew 33.1`` in ``flow/fixes/config.mk``) and changes nothing else. A clean clone built the layout first,
and the build of 882cb11 then made the same final DEF byte for byte (SHA-256 begins 79d89823), in 4 minutes
on four threads.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - R30 try 2 (the layout of R31)
     - R35
   * - Leaf slew aim, tree buffers, leaf buffers
     - 37.5 ps, 446, 365
     - 33.1 ps, 611, 542
   * - ``clk_core`` latency at CTS
     - 291.1 to 309.2 ps
     - 274.4 to 297.2 ps
   * - Hold buffers after the tree and after routing
     - 3,883 and 1,846
     - 3,660 and 1,538
   * - Flow's setup slack, hold violations
     - +25.1 ps, 0
     - +25.0 ps, 0
   * - Functional utilization of the final layout
     - 54.51%, over the window
     - 54.45%, within 51.5% to 54.5%
   * - Standard-cell leakage at TT, before and after recovery
     - 50.13 and 31.08 uW
     - 42.67 and 26.79 uW

The tree still reaches the registers later than 1.4's (216.0 to 228.5 ps), so the aim explains part of the
difference and not all of it. It is enough for the window. The clock at the port registers, by the project's
report, is at 302.3 ps at SS for ``clk_core`` over a spread of 26.7 ps and at 318.3 ps for ``clk_cfg`` (169.1 and
165.5 ps at FF).

``make fixes-checks`` on the new layout passed every check, the final floorplan check included, except the
judge of that check, which failed because ``signoff/pending`` still listed the miss:

.. code-block:: text

   pscch floorplan check: 0 failed
   FAIL check_floorplan: the check passes, so its row in signoff/pending must be removed

With the row removed the judge prints ``PASS check_floorplan``. The spare check holds the same 66 groups, 1,518
spares and a worst functional cell 22.92 um from a group, the scan chains keep 752 and 753 flops with 132
spares, the equivalence proof of the final netlist ended EQUIVALENT and the shift simulation passed. The views
were rebuilt (``make fixes-views-layout``, committed in 8159ee7): pin order and spare list are unchanged, and
the abstract and both timing models pass their checks.

R36: the recorded sign-off
--------------------------

``signoff run -j 4 signoff/pscch_fixes.toml --record`` ran on R35's layout with the views of 8159ee7 and wrote
the ``pscch_fixes`` rows of ``runs/signoff.csv``. It gave SIGNOFF PASS with 30 checks in 46 minutes
(``signoff/r36_report_excerpt.txt``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - R31
     - R36
   * - Setup slack, ``func`` and ``shift`` at SS
     - +29.3 ps, +4.86 ns
     - +34.0 ps, +4.84 ns
   * - Hold slack at FF, both modes
     - +18.13 ps
     - +18.59 ps
   * - Power on the workload at TT
     - 30.58 mW
     - 30.85 mW
   * - Static drop, VDD and VSS
     - 0.81%, 0.51%
     - 0.81%, 0.66%
   * - Placed cells, cell area
     - 71,563, 10,451 um2
     - 71,039, 10,430 um2
   * - Vt mix
     - SLVT 2.1%, LVT 6.2%, RVT 91.7%
     - SLVT 1.7%, LVT 5.4%, RVT 92.9%
   * - Coverage, mutants
     - 98.3% and 96.3%, 29 of 30 and 17 of 20
     - the same

The worst setup path runs from ``u_decoder.op_compute[7]`` to ``u_decoder.g_path[2].u_path.alpha4[18]``, and
the worst hold at FF from ``u_frontend.u_mmse.data_samples[49]`` to the scan input of
``u_frontend.u_intake.tok_samples[97]``. The VSS drop peaks at a clock buffer near the tree's root
(``clkbuf_3_0__f_clk_core``), 4.61 mV. The clocks check holds the port registers of ``clk_core`` within 12.1 ps
of their mean at SS.

R37: the release run
--------------------

On a clean checkout of c09f5e5, make rebuilt 1.6's and 1.4's layouts (``make -j2 fixes-leakage
spares-leakage``, 5 minutes) and 1.6's views. The final DEF equals R35's byte for byte (SHA-256 begins
79d89823), and the seven committed views equal the rebuilt ones. ``signoff run -j 4 signoff/pscch_fixes.toml
--release`` then gave SIGNOFF PASS with 30 checks in 52 minutes, with the 16 recorded figures within their bounds
(``signoff/r37_report_excerpt.txt``). Its lock check is not applicable in a checkout without the locked files
beside it, and ``signoff lock`` passes on the working tree. ``make fixes-checks`` in the same checkout passed
every check, the final floorplan check included (``PASS check_floorplan``).

``make ci`` on a clean clone of aa4aaa0 with an empty ``HOME``, which builds 1.6's flow with the new setting
through placement, passed in 1,040 s.
