R14: the 1.0 layout at 1,000 ps
===============================

R14 times the routed 1.0 layout (the ``base`` variant of R12, rebuilt from the released sources) at SS with the
grade's functional constraints, ``constraints/1ghz/pscch_func.sdc``. Those are 1.0's with the period at
1,000 ps, the test and reset ports at 40% of it (400 ps) and the crossing bounds at one period. The layout's
own extraction is read, the clocks are propagated, and ``scripts/endpoint_units.py`` counts the failing
endpoints of ``scripts/timing_by_unit.tcl`` by unit.

.. code-block:: text

   LAYOUT=.../base/6_final.odb SDC_FILE=constraints/1ghz/pscch_func.sdc SPEF_FILE=.../base/6_final.spef
   worst slack max -148.8
   tns max -125847.8
      716    -148.8  u_frontend.u_intake
      391    -120.8  u_extractor.u_sci_queue
      245     -94.8  u_decoder.g_path[0]
      244    -102.4  u_decoder.g_path[3]
      242    -114.9  u_decoder.g_path[1]
      240     -87.5  u_decoder.g_path[2]
      175    -148.4  u_frontend.u_chest
       73    -143.9  u_frontend.u_mmse
       60     -83.3  u_decoder
       14     -47.6  u_decoder.u_sort
        6     -29.6  u_loader
     2406    -148.8  all

The worst register paths end in chains of full-adder cells: the correlator sums ``corr_q`` of channel
estimation, the partial products of the MMSE unit and the intake's address ``tok_addr``. At 1,176 ps synthesis
had time for those carries to ripple.

``scripts/sci_ready_paths.tcl`` on the same layout finds 393 endpoints behind ``sci_ready``, the 384 entry
bits of the shifting queue among them. The worst setup is
-127.9 ps at SS and the worst hold +54.0 ps at FF. The queue's one clock gate is not reached from
``sci_ready``. Its enable (push, head valid and the registered acceptance pulse) has +244.0 ps of setup, so
the misses come from the pop's fan-out to the shift selects of every entry, not from the gate.

What followed: the grade's queue keeps its entries in place behind a registered read pointer (``doc/plan.rst``,
Release 1.2), and its synthesis is planned for wide carries on the long sums (R15).
