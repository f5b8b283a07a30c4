R15: the grade's first layout
=============================

R15 is the first build of the 1 GHz grade from its sources (``make grade-leakage``): the released RTL with
ECO 1's patch and ``grade/1ghz/rtl.patch``, synthesized by ``tools/synth_1ghz.tcl`` and laid out with
``flow/1ghz/config.mk`` in the 1.0 outline, with 1.0's grid. A second build from 87749eb, whose patch reads
the padded path bits through a named word, gave a byte-identical netlist and final DEF, so R15 is also the
layout of the committed sources.

Synthesis
---------

Three tries decided the synthesis script. Each figure is synthesis's own estimate of the layout.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Try
     - Settings
     - Synthesis's estimate
   * - 1
     - 1.0's settings at 1,000 ps
     - clock missed by 154 ps, all of it on ``read_pointer[0]`` to ``sci_data[28]`` (needed at 100.2 ps); the
       clock then taken as out of reach and every path aimed at what was in reach
   * - 2
     - clocks at zero latency
     - clock met with 1 ps to spare; latest path ``z_q`` to ``corr_q`` in channel estimation, whose carry ends
       in six majority cells in a row
   * - 3
     - late derate 1.10, high effort
     - clock met with 4 ps to spare; 59,089 cells, 11,829 of them registers, 16,794.9 um2 with the macros;
       the high-effort build kept, the medium one rated 1.9% worse

The first try counted a clock tree of about 157 ps against the SCI outputs, because synthesis takes port
delays from the clock's source while the constraints take them from the registers' mean arrival. It then
relaxed the whole clock to the one output path. With the clocks at zero latency the port budgets sit where
layout puts them, and the derate asks for wider carries and faster cells than the estimate alone would.

Layout
------

.. code-block:: text

   floorplan     pscch grade outline: core 227.664 x 151.200 um, die 231.984 x 155.520 um (release 1.0),
                 start utilization 51.80%
   place         functional mode, ideal clocks: worst slack +25.1 ps
                 flow constraints: worst slack -84.3 ps, 762 endpoints, every one a scan-enable pin
   cts           worst slack max 7.04, worst slack min 19.45; 4304 hold buffers
   route         Number of violations = 0; wire 415,641 um
   finish        worst slack max 42.52 (flow's extraction)
   eco           12 input ports given back their buffer, 176 delay cells for hold margin;
                 244 cells changed, 477 nets routed again
   leakage       setup floor 25.0 ps; 54.34 uW -> 31.30 uW at TT (42.4% less);
                 RVT 91.4%, LVT 5.8%, SLVT 2.8% of 69,463 cells; worst setup +25.1 ps, hold +17.7 ps

The flow's constraints leave ``scan_en`` free so that placement and repair see the scan-enable tree. At
1,000 ps with its 400 ps budget that tree is the flow's worst path until repair sizes it, and after the ECO it
still missed by 5.9 ps. Leakage recovery took that as its setup floor for every path, which would have let
the swaps spend functional slack down to -5.9 ps. We stopped that run. The grade's recovery now times the
layout with ``scan_en`` held low, as sign-off's functional mode does, and shift mode, where ``scan_en`` moves,
runs at 10 ns.

The equivalence proof of the placed netlist with the grade's RTL passed (EQUIVALENT), and so did the flow
checks of the placed design.

Sign-off
--------

The full sign-off of R15 (``signoff run signoff/pscch_1ghz.toml``) passed every check but two:

.. code-block:: text

   FAIL  structure    fail constant_output: 11 constant outputs not listed under [[allow]] ...
                      sci_data[85], sci_data[86], sci_data[87], sci_data[88], sci_data[89] and 6 more
   FAIL  ir           fail drop/VDD: 2.6403 % (at most 2.5), 18.5 mV at u_decoder.u_bank_2.u_macro
                      (225.644, 136.704)
   PASS  frozen       3 of 3 items passed
   PASS  slack        39 of 39 items passed

Bits 95:85 of the record are zero by the format, and the grade no longer stores them, so they are listed as
constant outputs with that reason. The drop is the one that the plan expected from 1.0's grid at 1.18 times
the power (2.65%): R16 reinforces the grid.
