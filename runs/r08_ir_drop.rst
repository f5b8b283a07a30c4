R8: static IR drop
==================

Sign-off's IR check feeds each rail at points on its M9 straps and runs the workload's activity at TT. Three
attempts were made, all on layouts of the committed design with the specification's macro powers added to the
macros' Liberty power, as the limits state them (about 49.5 mW in all).

.. list-table::
   :header-rows: 1

   * - Attempt
     - Layout and feed model
     - VDD
     - VSS
   * - 1
     - grid of 0904e3d, one feed point per bump, array off-centre
     - 4.19% (29.3 mV)
     - 3.82% (26.7 mV)
   * - 2
     - same grid, each bump a 16 um pad over the straps of its rail, array symmetric on the die (162734d);
       the final layout of R9 gives the same figures
     - 2.91% (20.4 mV)
     - 2.83% (19.8 mV)
   * - 3
     - trial grid with each macro-pin stack repeated every third M7 track under its strap, same pad model
     - 2.25% (15.8 mV)
     - 1.46% (10.2 mV)

The worst point is at the path bank ``u_decoder.u_bank_2`` in every attempt. The cells around it sit at 7 to
9 mV on VDD, so most of the drop lies in the macro's own connection to the grid: each pin reached M9 through
single-cut stacks of about 46 ohm at sign-off's via resistances, 88 of them for VDD and 43 for VSS on that
bank. The M9 straps cannot widen, because the deck wants 1.0 um between wide M9 wires and they stand
1.088 um apart. Note also that sign-off adds the specification's macro figures to the macros' Liberty power,
which the kit's abstract views already put at 4.7 mW for each path bank and 2.4 mW for the survivor memory,
so the drop figures are conservative estimates.

Attempt 3 routed with 0 router markers in the flow and kept the flow's setup slack positive. Its sign-off
routing check is recorded in the run table; its DRC, LVS and timing at sign-off were not run in this session,
so the grid of the signed layout is still the one of attempt 2, and the IR item stays open.

The grid of attempt 3 went into ``flow/post_pdn.tcl`` afterwards, and R11, rebuilt with it, passed the whole
sign-off at the same figures (``runs/r11_ir_grid.rst``).
