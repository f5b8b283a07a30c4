R11: the power grid with repeated macro-pin stacks
==================================================

R9's layout missed the static drop limit at the path bank ``u_decoder.u_bank_2`` (``runs/r08_ir_drop.rst``):

.. code-block:: text

   FAIL  ir   fail drop/VDD: 2.9136 % (at most 2.5), 20.4 mV at u_decoder.u_bank_2.u_macro (225.644, 136.704)
              fail drop/VSS: 2.8319 % (at most 2.5), 19.8 mV at u_decoder.u_bank_2.u_macro (225.644, 136.32)

Cause. Each macro supply pin reached its M9 strap through one single-cut stack of about 46 ohm, while the
cells around the bank sat at 7 to 9 mV. Most of the drop therefore lay in the macro's own connection, and
the M9 straps could not widen, since they already stand at the deck's spacing for wide wires.

Fix. ``flow/post_pdn.tcl`` now repeats every stack that lands on a macro pin across the width that the pin
and its strap share, three M7 tracks (0.192 um) apart, so that each copy stays on a free track like the stack
itself. Where a stack ends in its own V8 cut, the copies join it on an M8 bar along the pin. The grid log of
R11 reads ``23284 stacks repeated on macro pins``. The routing-layer check now also reads the grid's M7 wires
and via pads, and both it and the floorplan check pass on R11 and fail on a copy of the placement with the
stacks moved one track west onto the reserved tracks (``make layer-faults``: 42,781 faults found).

R11 is the whole flow rebuilt from the committed scripts of 2bd8698 and 4ff8a3e (synthesis gives the same
netlist as R10), and its full sign-off passed (``runs/r12_closure.rst``).

.. list-table::
   :header-rows: 1

   * - Layout
     - VDD drop
     - VSS drop
     - Worst point
     - Setup at SS (sign-off)
     - Hold at FF (sign-off)
   * - R9, one stack per macro pin
     - 2.91% (20.4 mV)
     - 2.83% (19.8 mV)
     - ``u_decoder.u_bank_2``
     - +30.6 ps
     - +16.8 ps
   * - R11, repeated stacks
     - 2.25% (15.8 mV)
     - 1.46% (10.2 mV)
     - ``u_decoder.u_bank_2``
     - +31.3 ps
     - +16.0 ps

The grid cost about 10 ps of setup at routing in the flow's estimate (+37.3 ps on R10 against +27.2 ps on
R11). Leakage recovery spends setup slack down to the same floor of 25 ps on both, and sign-off reads +31.3 ps
on R11. Hold at FF came out 0.8 ps below R9's, at a path bank's write-address pin, which R12 takes back. The figures are conservative estimates: sign-off adds the specification's macro
powers to the macros' Liberty power, which the kit's abstract views already put at several milliwatts for a
path bank. More cuts per stack and M8 under the bank were not tried, since VDD came out below 2.3%.
