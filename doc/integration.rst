Integration notes
=================

Kintampo-PSCCH is handed to the modem top as one hardened, flat ASAP7 block (``pscch_top``) that contains its
ten SRAM macros. The top places it, feeds both supply rails from the bumps above it, connects the pins on its
west, east and south edges, and may run its own wires across it on reserved M7 tracks. The behaviour at the
ports is in the interface specification (``doc/interface.rst``).

Each figure below names the layout or run it was taken from. R12 is the released layout, built from a clean
checkout and signed off in full (``runs/r12_closure.rst``), and R8 and R11 are the records of the IR attempts
(``runs/r08_ir_drop.rst``, ``runs/r11_ir_grid.rst``).

Outline and pins
----------------

The block is a 3:2 rectangle with its long side east-west, 231.984 x 155.520 um (LEF ``SIZE``, R12 layout).
The core is 227.664 x 151.200 um, 2.16 um inside the die on every side. Samples enter on the west edge, records
leave on the east edge, and the register port, clocks, resets and scan pins are on the south edge. The north
edge has no pins. Every pin is a 0.024 um wide shape reaching 0.3 um into the die.

.. list-table:: Pins by edge (R12 layout, ``pscch_pin_order.txt``)
   :header-rows: 1
   :widths: 10 8 8 74

   * - Edge
     - Pins
     - Layer
     - Order and spacing
   * - West
     - 68
     - M4
     - North to south ``s_axis_tvalid``, ``s_axis_tready``, ``s_axis_tlast``, ``s_axis_tuser[16:0]``,
       ``s_axis_tdata[47:0]``, from y = 148.284 um down to 7.212 um at about 2.09 um pitch
   * - East
     - 98
     - M4
     - North to south ``sci_valid``, ``sci_ready``, ``sci_data[95:0]``, from y = 40.860 um down to 3.372 um at
       about 0.41 um pitch, in the stretch of edge below the survivor memory
   * - South
     - 120
     - M5
     - Register port, clocks, resets and ``scan_en`` at 1 um pitch from x = 63.996 um (``rst_cfg_n``) to
       150.972 um (``cfg_rdata[0]``), with ``clk_cfg`` at 65.004 um and ``clk_core`` at 115.980 um. Each chain's
       ``scan_in[k]`` and ``scan_out[k]`` sit 1 um apart at the middle of the k-th of 16 stripes of the core,
       from x = 8.508 um (``scan_in[0]``) to 222.492 um (``scan_out[15]``). Inside the register-port group they
       fall halfway between its pins.

The pin-order view gives every pin with its edge, index along the edge, layer and centre.

Routing over the block
----------------------

The block routes its signals on M1 to M7 and uses M8 and M9 for its supply grid alone. The top may route across
the block on M7 only, and only on the reserved tracks, which are every third track of the M7 grid starting with
the first. The M7 grid is the platform's (offset 0.016 um, pitch 0.064 um, tracks running north-south), so the
reserved tracks lie at x = 0.016 + 0.192 k um for k = 0 to 1208, 1,209 of the 3,625 tracks, over the full
height of the die (R12 layout). A top wire on them must be of minimum width (0.032 um), enter and leave at the
north and south edges, and drop no via into the block.

Inside the block each reserved track is a routing obstruction one minimum-width wire wide, and no signal wire,
grid wire or via pad lies on it. In the LEF the reserved tracks are open, and every other M7 obstruction is cut
back to one spacing from the edge of a minimum-width wire on them, so such a wire is clean against the
abstract. M8
and M9 are obstructed over the whole block except for the supply pins.

Power
-----

The grid has M1 and M2 followpin rails, M8 straps east-west and M9 straps north-south. Single-cut via stacks
join the rails and the macros' M4 supply pins to the M9 straps, and they land only on M7 tracks left to the
block. Each stack on a macro pin is repeated three M7 tracks apart across the width that the pin shares with
its strap. The supply pins ``VDD`` and ``VSS`` are the M9 straps, which run the full height of the die. The top
connects on M9 only.

.. list-table:: Straps (R12 layout)
   :header-rows: 1
   :widths: 8 12 10 16 54

   * - Layer
     - Direction
     - Width
     - Pitch of each rail
     - Positions
   * - M9
     - north-south
     - 1.6 um
     - 5.376 um
     - VSS and VDD alternate 2.688 um apart (1.088 um gap). The first VSS strap is centred at x = 3.760 um and
       the first VDD strap at 6.448 um, 43 VSS and 42 VDD straps in all
   * - M8
     - east-west
     - 0.4 um
     - 1.62 um
     - Over every third VSS rail from y = 4.860 um, with a VDD strap 0.81 um above each. Straps break 0.2 um
       short of a macro unless they line up with its supply pins

The M9 pitch is 28 triplets of M7 tracks, so every strap keeps the same phase against the reserved tracks. The
flow picks the phase of the M9 straps from the macro positions (``flow/pdn.tcl``), so the LEF of the
delivered layout is the reference for their positions.

The IR check of the block feeds each rail from the modem's bumps above it, as ``scripts/power_sources.py``
writes them into ``signoff/pscch.toml``. Each rail has a square array of 40 um pitch. A VDD bump sits on the
die centre (115.992, 77.760 um) and the VSS array is offset by 20 um in x and in y. Each bump is a 16 um
square pad that feeds every M9 strap of its rail passing under it, with one source point per strap width
along the strap, and a pad that hangs over the die edge feeds only the part that lies on the die. On the R12
die this gives 35 VDD pads (15 of them whole) and 24 VSS pads. A top whose bumps over the block sit elsewhere
or at another pitch needs the block's drop checked again with its own array.

The block's limit is a static drop of 2.5% of the supply per rail (17.5 mV at TT), with the workload's
activity and the specification's macro powers added to the macros' Liberty power, counted from the pads to
the cells. That is the block's share only. Whatever the top loses from its supply to the pads adds to it, so
the chip's budget must hold both.

.. list-table:: Static drop per rail at sign-off
   :header-rows: 1
   :widths: 52 24 24

   * - Grid and run
     - VDD
     - VSS
   * - One stack per macro pin (R9, ``runs/r08_ir_drop.rst``)
     - 2.91% (20.4 mV)
     - 2.83% (19.8 mV)
   * - Macro-pin stacks repeated (R11, ``runs/r11_ir_grid.rst``)
     - 2.25% (15.8 mV), 90% of the limit
     - 1.46% (10.2 mV), 58% of the limit
   * - The same grid, released layout (R12 release run, ``runs/r12_closure.rst``)
     - 2.25% (15.8 mV), 90% of the limit
     - 1.46% (10.2 mV), 58% of the limit
   * - The same grid with ECO 1, release 1.1 (R13, ``runs/r13_eco1.rst``)
     - 2.25% (15.8 mV), 90% of the limit
     - 1.46% (10.2 mV), 58% of the limit

The worst point is the path bank ``u_decoder.u_bank_2`` on both grids. The figures rest on the macros'
abstract views and the specification's macro powers, so they are conservative estimates.

Clocks
------

``clk_core`` (850 MHz, 1,176 ps) and ``clk_cfg`` (200 MHz) are asynchronous to each other in functional
operation, and each drives its own tree. The ``clk_cfg`` tree is far smaller, and a delay chain at its root
brings its insertion delay up to that of ``clk_core``, because in scan shift both clocks come from one
source.

The port budgets count from the mean clock arrival at the registers on port paths, so that arrival is the
block's insertion delay as the top sees it. The table gives the late arrival from each clock pin to those
registers, with the functional constraints (a ``BUFx4_ASAP7_75t_R`` driver on the pin and the 5% late derate)
and the parasitics of the layout. The spread is the skew among those registers.

.. list-table:: Clock arrival at the port registers, in ps (R12 release run, ``scripts/clock_ports.tcl`` as run
   by ``make closure-checks``)
   :header-rows: 1

   * - Clock
     - Corner
     - Registers
     - Mean
     - Earliest
     - Latest
     - Spread
   * - ``clk_core``
     - SS
     - 560
     - 288.8
     - 269.4
     - 295.9
     - 26.5
   * - ``clk_cfg``
     - SS
     - 73
     - 300.1
     - 297.8
     - 301.5
     - 3.7
   * - ``clk_core``
     - FF
     - 560
     - 163.4
     - 150.5
     - 167.9
     - 17.4
   * - ``clk_cfg``
     - FF
     - 73
     - 156.3
     - 152.2
     - 157.8
     - 5.6

The timing models carry the insertion delay in their clock-to-output and setup arcs (without the port driver),
so a top timed with them sees it directly. To use the budgets below in full, the top's clock must reach the
block's clock pin about one insertion delay ahead of its own registers at the interface.

Port budgets
------------

An input budget is the part of the cycle that the top may spend from its launching edge to the pin, and an
output budget the part it may spend from the pin to its capturing edge. Both count from the mean arrival
above. Minimum delays are 0 on every port, so hold at the pins is checked with nothing added outside. Sign-off
times every input with a ``BUFx4_ASAP7_75t_R`` driver. These budgets are set in ``constraints/`` and locked
in ``signoff/pscch.limits.toml``.

.. list-table:: Functional mode (``pscch_func.sdc``)
   :header-rows: 1
   :widths: 40 12 12 12 24

   * - Ports
     - Clock
     - Input
     - Output
     - Output load
   * - ``s_axis_tvalid``, ``s_axis_tlast``, ``s_axis_tdata``, ``s_axis_tuser``, ``s_axis_tready``
     - ``clk_core``
     - 470 ps
     - 470 ps
     - 4 fF
   * - ``sci_ready``, ``sci_valid``, ``sci_data``
     - ``clk_core``
     - 590 ps
     - 590 ps
     - 10 fF
   * - ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``, ``cfg_ack``, ``cfg_rdata``
     - ``clk_cfg``
     - 2,000 ps
     - 2,000 ps
     - 5 fF
   * - ``scan_in``, ``scan_out``
     - ``clk_core``
     - 470 ps
     - 470 ps
     - 5 fF
   * - ``rst_core_n``, ``rst_cfg_n``
     - ``clk_core``
     - 470 ps, and at most 1,176 ps from the pin to the synchronizers
     -
     -
   * - ``scan_en``
     - held at 0
     -
     -
     -

.. list-table:: Scan shift mode (``pscch_shift.sdc``)
   :header-rows: 1
   :widths: 40 12 12 12 24

   * - Ports
     - Clock
     - Input
     - Output
     - Output load
   * - ``scan_en``, ``scan_in``, ``scan_out``, sample stream and SCI ports
     - ``clk_core``, 10 ns
     - 4,000 ps
     - 4,000 ps
     - 5 fF, ``sci_valid`` and ``sci_data`` 10 fF
   * - Register port
     - ``clk_cfg``, 10 ns
     - 4,000 ps
     - 4,000 ps
     - 5 fF
   * - ``rst_core_n``, ``rst_cfg_n``
     - held at 1
     -
     -
     -

In the functional mode the register port and the reset inputs are asynchronous. Each crossing between
``clk_cfg`` and ``clk_core`` is bounded to one core period (1,176 ps) with the clock latency ignored and the
hold check cut, and so is the path from each reset pin to its synchronizers.

Resets
------

Both resets are active low and asynchronous. Each one passes a two-stage synchronizer in every domain that it
reaches, which asserts at once and releases on the second rising edge of its clock. Every other flop takes the
synchronized reset synchronously, because ASAP7 has no scan flop with an asynchronous reset. The clocks must
run during reset, and each reset must be held for at least four cycles of both clocks (20 ns at the
functional frequencies). The two resets are independent, and either may be asserted alone.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Reset
     - Synchronizers (clock)
     - Asserted alone
   * - ``rst_core_n``
     - ``u_core_reset_sync`` and ``u_tready_reset_sync`` (``clk_core``), ``u_core_reset_cfg_sync``
       (``clk_cfg``)
     - Empties the front end, decoder and record queue, returns the registers to their reset values and drops
       ``s_axis_tready`` and ``sci_valid``. ``s_axis_tready`` has its own synchronizer, so no beat is taken on
       the reset edge. A register request in flight is not acknowledged, and the core performs it once after
       its reset ends. The ``clk_cfg`` copy discards an acknowledge that was crossing when the reset came. A
       request acknowledged within one ``clk_cfg`` cycle after the assertion is performed again after it.
   * - ``rst_cfg_n``
     - ``u_cfg_reset_sync`` (``clk_cfg``)
     - Returns the register-port handshake to idle and drops ``cfg_ack``. The core, its registers and a slot in
       progress carry on. After the release the port takes a new request only once its synchronizer shows the
       core's acknowledge low, so neither a stale acknowledge nor a reset value is ever returned.

A request raised in the first ``clk_cfg`` cycle after either reset ends is taken normally, and it waits
until the core's reset has ended. The register port's behaviour at each reset is given in the interface
specification (Register port).

``s_axis_tready`` falls asynchronously when ``rst_core_n`` asserts, at any point of the ``clk_core`` cycle,
through the asynchronous set of ``u_tready_reset_sync`` and one gate. No hand-off timing model has an arc for
that fall. The stream's source should take ``rst_core_n`` as its own reset too, as AXI4-Stream resets both ends
of a stream together, or else tolerate ``s_axis_tready`` falling between its clock edges.

Scan
----

Scan is full apart from the eight flops of the four reset synchronizers, which have an asynchronous reset and
no scan equivalent in ASAP7. The 11,864 scan flops form 16 chains, each from ``scan_in[k]`` to
``scan_out[k]`` and stitched within its own stripe of the core, balanced within one flop. ``scan_en`` selects
shift on every scan flop and also drives the test enable of every unit clock gate, so the gated clocks run
while it is high. The top must hold ``scan_en`` at 0 in functional operation.

In shift the tester drives ``clk_core`` and ``clk_cfg`` at 100 MHz from one source and keeps both resets
released. ``scan_en`` is timed in the shift mode from its pin to every scan flop and clock-gate test enable,
with the same 4 ns budget as ``scan_in``, because the tester switches it between shift and capture within one
shift cycle. The shift mode also times the capture paths at the shift clock. The timing models cover the
functional mode alone and have no arcs on ``scan_en``, so the top times test mode with the netlist, the
parasitics and ``pscch_top_shift.sdc``.

.. list-table:: Chains (R12 layout, ``pscch_scan.txt``)
   :header-rows: 1
   :widths: 12 12 14 62

   * - Chains
     - Flops
     - Polarity
     - Notes
   * - 0 to 7
     - 742
     - true
     - Chain 7 holds the ``clk_core`` flops 1 to 661, then the lockup latch ``scan_lockup``, then the 81
       ``clk_cfg`` flops 662 to 742, so ``scan_out[7]`` is launched on ``clk_cfg``
   * - 8 to 15
     - 741
     - inverted
     -

The ASAP7 scan flop has only an inverted output, so each flop inverts the shift data, and a chain's polarity
depends on its length and on the inverters that the layout put on its path. The test program must take the
polarity of each chain from the scan view of the delivered layout. The lockup latch (``DLLx1_ASAP7_75t_R``)
runs on ``clk_core`` and is open while ``clk_core`` is low. It passes the last ``clk_core`` flop's bit on half
a cycle after that flop launched it, which keeps the shift from one tree into the other free of hold races.
The scan view gives, for every chain, its ports, length, polarity, the clock of each run of flops, the lockup
latch with its position, and the cells in shift order from ``scan_in`` to ``scan_out``.

Views
-----

``make views`` writes the hand-off views of the final layout (after leakage recovery) into ``build/views``, and
``make views-check`` compares the abstract with the final DEF and each timing model with the block at its
corner.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Contents
   * - ``pscch_top.gds``
     - Layout merged with the kit's cells. The SRAM macros are abstract in this kit and have no layout.
   * - ``pscch_top.lef``
     - Abstract with the pins, the supply straps as M9 pins, and obstructions on M1 to M9 with the reserved M7
       tracks open
   * - ``pscch_top_ss.lib``, ``pscch_top_ff.lib``
     - Timing models of the functional mode at SS (0.63 V, 100 C) and FF, each written in a session of its own
       with its corner's libraries and without port drivers, so the top's own drivers apply
   * - ``pscch_top_ss.spef``, ``pscch_top_ff.spef``
     - Parasitics. The platform has one set of extraction rules, so SS and FF get the same extraction. The two
       files are written in separate sessions and agree except for rounding (185 values differ, by at most
       0.6%, in the views of the R10 layout).
   * - ``pscch_top.v``
     - Netlist, with taps, fill and decap left out
   * - ``pscch_top_func.sdc``, ``pscch_top_shift.sdc``
     - Constraints of each mode as sign-off reads them, with the port delays written against a port register's
       clock pin so that they keep counting from the clock arrival
   * - ``pscch_pin_order.txt``
     - Every pin with its edge, index, layer and centre
   * - ``pscch_scan.txt``
     - Every chain with its ports, length, polarity, clocks, lockup latch and cells in shift order
   * - ``pscch_vt_mix.txt``
     - Standard cells by threshold voltage

Note that every figure involving the SRAM macros rests on the kit's abstract views, which have a typical
corner only. Their timing is derated by 10% at SS and FF in place of real corner views, the IR check adds the
specification's macro powers (2.0 mW per 256x128, 1.2 mW per 128x64, 0.5 mW for the 256x32) to their Liberty
power, and the GDS holds no layout for them. Timing through the macros, the drop at the path banks and the
power of the block are therefore estimates until the macros have full views.

Release 1.1
-----------

Release 1.1 is release 1.0 with ECO 1, the end-of-slot flag in bit 84 of ``sci_data`` (``doc/interface.rst``,
SCI records; ``doc/plan.rst``, ECO 1). The ECO added 67 cells next to the output queue and on the way from the
sequencer, moved the D pins of the queue's four bit-84 registers onto them and rerouted only the nets that it
touched (``runs/r13_eco1.rst``). The top takes the 1.1 views from ``views/eco1/`` and ``build/views_eco1/``.

What stays as in 1.0: the outline, every pin with its shape, layer and order (``pscch_pin_order.txt`` is
identical), the supply pins and the grid, the 1,209 reserved M7 tracks, the clock tree and the scan chains
(``pscch_scan.txt`` differs only in the cell count of its first line). The power hookup is therefore the same,
and the top's floorplan, pin assignment and M7 routing need no change. The LEF's size, pins and open M7
tracks are unchanged. Its obstructions differ inside the block, on M3 to M7 where the new nets run and on the
implant layers where the new cells sit, and the abstract check passes on it as on 1.0's.

The record's bit 84 now carries the flag, launched by the head entry's register as the other bits are, so the
port's timing stays as the budgets state. The new gates load that register and the new wires pass by the SCI
pins on the east edge, so a few arcs of the timing models move by a few picoseconds. The table lists every
arc of the two models that changes by more than 0.5 ps, with the larger of the rise and fall values
(``python3 scripts/compare_models.py views/pscch_top_ss.lib views/eco1/pscch_top_ss.lib``, and ``_ff``).

.. list-table:: Timing-model arcs that differ between 1.0 and 1.1 (ps; capacitance in fF)
   :header-rows: 1
   :widths: 18 22 15 15 15 15

   * - Pin
     - Arc
     - SS 1.0
     - SS 1.1
     - FF 1.0
     - FF 1.1
   * - ``sci_data[84]``
     - clock to output
     - 715.2
     - 723.4
     - 384.4
     - 388.1
   * - ``sci_ready``
     - hold
     - 152.8
     - 165.8
     - 93.4
     - 101.4
   * - ``sci_ready``
     - setup
     - 336.3
     - 339.1
     - 174.6
     - 175.8
   * - ``sci_valid``
     - clock to output
     - 791.3
     - 796.3
     - 386.9
     - 389.2
   * - ``sci_valid``
     - pin capacitance
     - 3.29
     - 3.94
     - 3.29
     - 3.94
   * - ``sci_data[65]``, ``[54]``, ``[69]``, ``[62]``
     - clock to output
     - 702.3 to 718.3
     - 707.2 to 724.1 (up to +5.8)
     - 377.0 to 384.0
     - 379.0 to 386.1 (up to +2.4)
   * - 11 more ``sci_data`` bits, ``scan_out[9]``, ``scan_out[10]``
     - clock to output
     -
     - within +2.2 and -0.5 of 1.0
     -
     - within +1.2 of 1.0

The ``sci_ready`` hold arc grows because the ECO's pop path from that pin into the bit-84 registers is shorter
than the released ones. Sign-off holds it with the locked minimum input delay of 0 ps, so a top that meets
the 1.0 model at that pin with less than 13 ps to spare at SS (8 ps at FF) must be checked again against the
1.1 model.

.. list-table:: Clock arrival at the port registers, release 1.1 (``make eco1-checks``, ps)
   :header-rows: 1

   * - Clock
     - Corner
     - Registers
     - Mean
     - Spread
   * - ``clk_core``
     - SS
     - 560
     - 289.1 (1.0: 288.8)
     - 26.9 (1.0: 26.5)
   * - ``clk_cfg``
     - SS
     - 73
     - 300.1
     - 3.7
   * - ``clk_core``
     - FF
     - 560
     - 163.6 (1.0: 163.4)
     - 17.6 (1.0: 17.4)
   * - ``clk_cfg``
     - FF
     - 73
     - 156.3
     - 5.6

Release 1.2, the 1 GHz grade
----------------------------

Release 1.2 is a second speed grade of the block, with the function of 1.1 and ``clk_core`` at 1 GHz
(``doc/plan.rst``, Release 1.2). It is a layout of its own, made from the grade's sources in the same die, so
the top can place either grade in the same spot. The top takes its views from ``views/1ghz/`` and
``build/views_1ghz/``.

What stays as in 1.0: the die of 231.984 x 155.520 um, every signal pin with its shape, layer and order
(``pscch_pin_order.txt`` is identical, and sign-off's frozen comparison with the 1.0 layout holds pins, pin
order and outline), the 1,209 reserved M7 tracks, open in the LEF, and the port budgets in nanoseconds. The
abstract check passes on the 1.2 LEF as on 1.0's. What differs in the LEF: the obstructions inside the block
on every layer, since the cells and wires are placed afresh, and the ``VDD`` pin, which gains a 0.632 um M9
strap along the east edge (x = 231.352 um to the die edge, the full height), under the modem's edge bumps.
The top's VDD bumps over that edge must reach it, as the block's IR check assumes. The scan chains are
stitched anew, 16 chains of 738 and 739 flops, with the same ports.

.. list-table:: Timing models of 1.1 and 1.2 by interface, SS (ps; capacitance in fF)
   :header-rows: 1
   :widths: 16 18 22 22 22

   * - Pins
     - Arc
     - 1.1
     - 1.2
     - Change
   * - ``sci_ready``
     - setup
     - 339.1 to 354.9
     - 96.5 to 99.9
     - -255.1 to -242.6
   * - ``sci_ready``
     - hold
     - 138.9 to 165.8
     - 196.6 to 209.3
     - +43.5 to +57.7
   * - ``sci_valid``, ``sci_data``
     - clock to output
     - 688.8 to 796.3
     - 627.0 to 860.6
     - -122.3 to +103.4
   * - ``s_axis_*``
     - setup
     - 3.7 to 338.6
     - -3.9 to 249.3
     - -105.8 to +141.9
   * - ``s_axis_*``
     - hold
     - 121.8 to 212.6
     - 76.9 to 238.8
     - -103.9 to +73.5
   * - ``s_axis_tready``
     - clock to output
     - 900.8 to 1,003.3
     - 837.1 to 923.6
     - -79.7 to -63.7
   * - ``cfg_*``
     - setup, hold, clock to output
     - -36.0 to 14.0, 212.4 to 256.4, 626.5 to 789.9
     - -34.7 to 9.1, 216.6 to 258.7, 632.3 to 803.3
     - -79.4 to +94.4
   * - ``sci_data[95:85]``
     - pin capacitance
     - 0.4 to 0.6
     - 18.3
     - one tie-low net

Each figure is the largest value of its table, over the slews and loads that the table spans, and the range
runs over the pins of the interface (``python3 scripts/compare_models.py --by-interface
views/eco1/pscch_top_ss.lib views/1ghz/pscch_top_ss.lib``, and ``_ff``). Every arc moves, because the
layout is new. The ``sci_ready`` setup falls by about 250 ps, as the pin now loads only six registers through
one select each, and its hold grows by 44 to 58 ps for the same reason. A top that meets the 1.1 model at
``sci_ready`` with less than 58 ps of hold to spare at SS (34 ps at FF) must be checked against the 1.2
model. Bits 95:85 of ``sci_data``, always zero, now come from one tie-low cell shared by the eleven pins, so
each of them shows that net's 18.3 fF.

.. list-table:: Clock arrival at the port registers, release 1.2 (``make grade-checks``, ps)
   :header-rows: 1

   * - Clock
     - Corner
     - Registers
     - Mean
     - Spread
   * - ``clk_core``
     - SS
     - 515
     - 309.1 (1.0: 288.8)
     - 40.4 (1.0: 26.5)
   * - ``clk_cfg``
     - SS
     - 73
     - 303.6
     - 4.6
   * - ``clk_core``
     - FF
     - 515
     - 173.0 (1.0: 163.4)
     - 36.9 (1.0: 17.4)
   * - ``clk_cfg``
     - FF
     - 73
     - 157.9
     - 4.3

The tree of the grade is about 20 ps deeper at SS than 1.0's, and the top must balance its own tree to the
1.2 arrival when it takes this grade.

On the workload at 1 GHz and TT the grade draws 57.8 mW, 45.5 mW of it in the macros with the specification's
macro powers scaled to 1 GHz (2.36, 1.42 and 0.59 mW), and 1.32 mW of leakage. The standard cells leak
30.96 uW at TT after recovery, 54.34 uW before. The grid is 1.0's with a VDD M9 strap along the east edge and
M8 bars on the VDD pins of the path banks and the survivor memory (``runs/r16_1ghz_grid.rst``). Its feed points
are the same bump array, with the edge strap under the edge pads (``scripts/power_sources.py --strap-width
0.6``).

.. list-table:: Release 1.2 against 1.0 (R16 sign-off; 1.0 from R12)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.0
     - 1.2
   * - Static drop, VDD
     - 2.25% (15.8 mV) at ``u_decoder.u_bank_2``
     - 0.94% (6.6 mV) at a clock buffer beside ``u_decoder.u_bank_3``
   * - Static drop, VSS
     - 1.46% (10.2 mV) at ``u_decoder.u_bank_2``
     - 1.71% (12.0 mV) at ``u_decoder.u_bank_2``
   * - Power on the workload, TT
     - 49.3 mW at 850 MHz
     - 57.8 mW at 1 GHz
   * - Vt mix of the standard cells
     - SLVT 1.8%, LVT 4.9%, RVT 93.3%
     - SLVT 2.8%, LVT 5.8%, RVT 91.4%
   * - Placed standard cells
     - 68,866
     - 69,462

Release 1.3, power recovered at 850 MHz
---------------------------------------

Release 1.3 is the 850 MHz block with the function of 1.1 and a clock gate on every memory clock pin
(``doc/plan.rst``, Release 1.3). It is a layout of its own, made from the revision's sources in 1.0's die, with
1.0's grid and feed points, so the top places it and hooks up its power as for 1.1. The top takes its views
from ``views/lowpower/`` and ``build/views_lowpower/``. The figures below come from the final layout of R21
and its recorded sign-off (``runs/r18_lowpower.rst``).

What stays as in 1.0: the die of 231.984 x 155.520 um and every one of the 288 pins of the LEF, ``VDD`` and
``VSS`` included, each with the same shapes and layers (compared pin by pin with ``views/pscch_top.lef``);
the pin order (``pscch_pin_order.txt`` is identical, and sign-off's frozen comparison with the 1.0 layout
holds pins, pin order and outline); the 1,209 reserved M7 tracks, open in the LEF; the port budgets. What
differs in the LEF: the obstructions inside the block, since the cells and wires are placed afresh. The scan
chains are stitched anew, 16 chains of 739 and 740 flops, with the same ports.

.. list-table:: Timing models of 1.1 and 1.3 by interface (ps; capacitance in fF)
   :header-rows: 1
   :widths: 16 18 22 22 22

   * - Pins
     - Arc
     - 1.1, SS
     - 1.3, SS
     - 1.3, FF (1.1 in brackets)
   * - ``sci_ready``
     - setup
     - 339.1 to 354.9
     - 182.4 to 210.5
     - 73.6 to 83.9 (175.8 to 192.8)
   * - ``sci_ready``
     - hold
     - 138.9 to 165.8
     - 111.1 to 123.2
     - 83.8 to 89.3 (89.0 to 101.4)
   * - ``sci_valid``, ``sci_data``
     - clock to output
     - 688.8 to 796.3
     - 661.5 to 928.7
     - 352.4 to 524.0 (354.8 to 389.2)
   * - ``s_axis_*``
     - setup
     - 3.7 to 338.6
     - 30.6 to 437.9
     - -13.4 to 227.7 (-15.6 to 170.9)
   * - ``s_axis_*``
     - hold
     - 121.8 to 212.6
     - -30.5 to 143.8
     - 30.6 to 105.6 (88.8 to 126.0)
   * - ``s_axis_tready``
     - clock to output
     - 900.8 to 1,003.3
     - 669.5 to 728.2
     - 423.6 to 436.2 (460.8 to 482.1)
   * - ``cfg_*``
     - setup, hold, clock to output
     - -36.0 to 14.0, 212.4 to 256.4, 626.5 to 789.9
     - 20.9 to 58.5, 151.1 to 190.8, 562.7 to 654.0
     - -6.9 to 20.7, 92.8 to 116.2, 290.0 to 315.4
   * - ``clk_core``, ``clk_cfg``
     - pin capacitance
     - 5.2 to 7.5
     - 4.1 to 8.6
     - 4.2 to 9.1 (5.3 to 7.9)
   * - ``s_axis_*``
     - pin capacitance
     - 0.5 to 9.0
     - 0.5 to 18.0
     - 0.5 to 18.0 (0.6 to 9.1)
   * - ``sci_data[95:85]``
     - pin capacitance
     - 0.4 to 0.6
     - 23.6
     - one tie-low net, as in 1.2

Each figure is the largest value of its table, over the slews and loads that the table spans, and the range
runs over the pins of the interface (``python3 scripts/compare_models.py --by-interface
views/eco1/pscch_top_ss.lib views/lowpower/pscch_top_ss.lib``, and ``_ff``). Every arc moves, because the
layout is new, and the records' arcs are those of 1.2's queue at 850 MHz: ``sci_ready`` loads only the read
pointer, the level and ``sci_valid``, so its setup falls by 129 to 173 ps, and the data leave through the read
pointer's select, which lengthens the slowest clock-to-output by 132 ps at SS and 135 ps at FF against 1.1,
inside the 590 ps budget (sign-off's ``output_setup`` passes). Two arcs grow that the top must check against
the 1.3 model where it met the 1.1 model with less to spare: the setup of some ``s_axis_*`` inputs, by up to
171 ps at SS and 68 ps at FF, and the clock-to-output of some ``sci_*`` pins, by up to 171 ps at SS and 169 ps
at FF. Every hold arc at the ports falls or stays within 4 ps. Bits 95:85 of ``sci_data`` come from one
tie-low cell, as in 1.2, so each shows that net's 23.6 fF. The ``s_axis_*`` pin with 18.0 fF is
``s_axis_tready``, an output, whose own net the model shows at the pin (7.9 fF in 1.1).

.. list-table:: Clock arrival at the port registers, release 1.3 (``make lowpower-checks``, ps)
   :header-rows: 1

   * - Clock
     - Corner
     - Registers
     - Mean
     - Spread
   * - ``clk_core``
     - SS
     - 515
     - 242.8 (1.0: 288.8)
     - 58.4 (1.0: 26.5)
   * - ``clk_cfg``
     - SS
     - 73
     - 230.5
     - 5.3
   * - ``clk_core``
     - FF
     - 515
     - 164.8 (1.0: 163.4)
     - 56.7 (1.0: 17.4)
   * - ``clk_cfg``
     - FF
     - 73
     - 127.3
     - 5.3

The tree of 1.3 reaches the port registers about 46 ps earlier at SS than 1.0's, and spreads them over 58 ps
rather than 27 ps, so the top balances its own tree to the 1.3 arrival when it takes this release.

On the workload at 850 MHz and TT the block draws 30.06 mW, against 49.27 mW for 1.0 (R17), by sign-off's
power report summed by part (``scripts/power_by_part.py``):

.. list-table:: Power at TT by part, release 1.3 against 1.0 (mW)
   :header-rows: 1

   * - Part
     - 1.0 (R17)
     - 1.3 (R21)
   * - Specification's macro figures
     - 15.30
     - 15.30
   * - Four path banks
     - 18.82
     - 3.59
   * - Survivor memory
     - 2.42
     - 0.22
   * - Five LLR macros
     - 2.26
     - 0.76
   * - Registers
     - 6.18
     - 5.92
   * - Clock tree and gates
     - 2.99
     - 2.94
   * - Other logic
     - 1.30
     - 1.34
   * - Sum
     - 49.27
     - 30.06

These figures rest on the memories' abstract views, whose Liberty gives their clock and pin energies, with the
specification's macro figures added on top of each, and they leave glitches out, since sign-off's activity
comes from a simulation without cell delays. The standard cells leak 33.27 uW at TT after recovery, 52.73 uW
before.

.. list-table:: Release 1.3 against 1.0 (R21 sign-off; 1.0 from R12)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.0
     - 1.3
   * - Static drop, VDD
     - 2.25% (15.8 mV) at ``u_decoder.u_bank_2``
     - 0.80% (5.6 mV) at ``u_decoder.u_bank_2``
   * - Static drop, VSS
     - 1.46% (10.2 mV) at ``u_decoder.u_bank_2``
     - 0.60% (4.2 mV) at ``clkbuf_0_clk_core``
   * - Power on the workload, TT
     - 49.3 mW
     - 30.1 mW
   * - Vt mix of the standard cells
     - SLVT 1.8%, LVT 4.9%, RVT 93.3%
     - SLVT 2.0%, LVT 4.7%, RVT 93.3%
   * - Placed standard cells
     - 68,866
     - 70,737

The grid, the feed points and the ``VDD`` and ``VSS`` pins are 1.0's, so the top's power hookup is that of 1.1.
The drop falls with the memories' power: the path banks no longer draw their clock current in every cycle.

Release 1.4, spare cells for metal-only fixes
---------------------------------------------

Release 1.4 is release 1.3 with 68 groups of spare cells over the standard-cell area (``doc/plan.rst``, Release
1.4), so that a later functional fix can be made in the metal and via masks alone. The function, the clocks,
the constraints and the power goal are 1.3's, and the layout is made afresh from 1.3's netlist in 1.0's die,
with 1.0's grid and feed points, so the top places it and hooks up its power as for 1.3. The top takes its views
from ``views/spares/`` and ``build/views_spares/``. The figures below come from the final layout of R24 and its
recorded sign-off (``runs/r23_spares.rst``).

What stays as in 1.0: the die of 231.984 x 155.520 um and every one of the 288 pins of the LEF, each with the
same shapes and layers (compared pin by pin with ``views/pscch_top.lef``), the pin order
(``pscch_pin_order.txt`` is identical, and sign-off's frozen comparison with the 1.0 layout holds pins, pin order
and outline), the 1,209 reserved M7 tracks and the port budgets. The scan chains are stitched anew over the
functional and the spare flops: 16 chains of 747 and 748 flops with the same ports, 136 of the 11,967 flops
spare. A test program written for 1.3's chains does not fit 1.4's, and the scan report in ``views/spares/``
gives each chain's length and its spare flops.

The spare list ``views/spares/pscch_spares.txt`` gives every spare's instance, function, master, group and
lower-left corner, and each spare flop's chain and position from ``scan_in``. A fix made from it must clear the
cell's dont_touch, free the inputs it uses from the group's tie net and leave the rest on it. A spare flop
keeps its clock and its place on the chain, so only its D and the functional load on its QN change. Hold repair
has put buffers between some spare flops' QN and the next SI, and those stay.

.. list-table:: Timing models of 1.3 and 1.4 by interface (ps; capacitance in fF)
   :header-rows: 1
   :widths: 16 18 22 22 22

   * - Pins
     - Arc
     - 1.3, SS
     - 1.4, SS
     - 1.4, FF (1.3 in brackets)
   * - ``sci_ready``
     - setup
     - 182.4 to 210.5
     - 147.4 to 175.9
     - 47.9 to 58.2 (73.6 to 83.9)
   * - ``sci_ready``
     - hold
     - 111.1 to 123.2
     - 146.1 to 158.5
     - 105.7 to 112.1 (83.8 to 89.3)
   * - ``sci_valid``, ``sci_data``
     - clock to output
     - 661.5 to 928.7
     - 631.2 to 952.9
     - 342.9 to 503.2 (352.4 to 524.0)
   * - ``s_axis_*``
     - setup
     - 30.6 to 437.9
     - 72.9 to 328.1
     - -3.3 to 163.8 (-13.4 to 227.7)
   * - ``s_axis_*``
     - hold
     - -30.5 to 143.8
     - 12.0 to 130.9
     - 61.9 to 111.6 (30.6 to 105.6)
   * - ``s_axis_tready``
     - clock to output
     - 669.5 to 728.2
     - 691.2 to 757.6
     - 444.5 to 456.8 (423.6 to 436.2)
   * - ``cfg_*``
     - setup, hold, clock to output
     - 20.9 to 58.5, 151.1 to 190.8, 562.7 to 654.0
     - -3.2 to 29.8, 183.4 to 221.1, 612.1 to 717.3
     - -20.4 to 7.1, 111.3 to 132.1, 312.5 to 343.9 (-6.9 to 20.7, 92.8 to 116.2, 290.0 to 315.4)
   * - ``clk_core``, ``clk_cfg``
     - pin capacitance
     - 4.1 to 8.6
     - 4.4 to 8.7
     - 4.4 to 9.1 (4.2 to 9.1)
   * - ``sci_data[95:85]``
     - pin capacitance
     - 23.6
     - 26.7
     - one tie-low net, as in 1.2 and 1.3

Each figure is the largest value of its table, over the slews and loads that the table spans, and the range
runs over the pins of the interface (``python3 scripts/compare_models.py --by-interface
views/lowpower/pscch_top_ss.lib views/spares/pscch_top_ss.lib``, and ``_ff``). Every arc moves by some tens of
picoseconds, because the cells are placed afresh around the spares. Two arcs grow that the top must check
against the 1.4 model where it met the 1.3 model with little to spare: the clock-to-output of some ``sci_*``
pins, by up to 89.6 ps at SS and 44.4 ps at FF, and the hold of some ``s_axis_*`` inputs, by up to 68.7 ps at
SS and 37.2 ps at FF. The ``cfg_*`` clock-to-output grows by up to 72.2 ps at SS, against a 2 ns budget. Every
arc still meets its port budget (sign-off's ``slack`` check).

.. list-table:: Clock arrival at the port registers, release 1.4 (``make spares-checks``, ps)
   :header-rows: 1

   * - Clock
     - Corner
     - Registers
     - Mean
     - Spread
   * - ``clk_core``
     - SS
     - 516
     - 264.2 (1.3: 242.8)
     - 23.2 (1.3: 58.4)
   * - ``clk_cfg``
     - SS
     - 73
     - 264.6 (1.3: 230.5)
     - 3.4
   * - ``clk_core``
     - FF
     - 516
     - 171.6 (1.3: 164.8)
     - 20.5 (1.3: 56.7)
   * - ``clk_cfg``
     - FF
     - 73
     - 144.2 (1.3: 127.3)
     - 4.6

The tree of 1.4 reaches the port registers about 21 ps later at SS than 1.3's and spreads them over 23 ps
rather than 58 ps, so the top balances its tree to the 1.4 arrival when it takes this release. One more port
register than in 1.3 is counted, the spare flop that opens chain 0 behind ``scan_in[0]``.

.. list-table:: Release 1.4 against 1.3 (R24 sign-off; 1.3 from R21)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.3
     - 1.4
   * - Static drop, VDD
     - 0.80% (5.6 mV) at ``u_decoder.u_bank_2``
     - 0.80% (5.6 mV) at ``u_decoder.u_bank_2``
   * - Static drop, VSS
     - 0.60% (4.2 mV) at ``clkbuf_0_clk_core``
     - 0.54% (3.8 mV) at ``clkbuf_2_0__f_clk_core``
   * - Power on the workload, TT
     - 30.1 mW
     - 30.4 mW, 0.14 mW of it the spares
   * - Vt mix of the standard cells
     - SLVT 2.0%, LVT 4.7%, RVT 93.3%
     - SLVT 1.6%, LVT 4.1%, RVT 94.4%
   * - Placed standard cells
     - 70,737
     - 70,795, 1,564 of them spares

The grid, the feed points and the ``VDD`` and ``VSS`` pins are 1.0's, so the top's power hookup is that of 1.3.
Every figure here that rests on the SRAMs' abstract views is an estimate: the timing of every path into and out
of a memory (their Liberty is typical only), the memories' power, which is their Liberty's clock and pin
energies with the specification's macro figures added on top, and the drop, which follows from that power.
Glitches are left out of the power, since sign-off's activity comes from a simulation without cell delays. The
standard cells leak 30.19 uW at TT after recovery, 53.13 uW before.

Release 1.5, the deadline-missed flag
-------------------------------------

Release 1.5's fixed layout was not released. Release 1.6 (below) carries its function in a layout of its own,
and what follows describes the fixed layout as it was built.

Release 1.5 is release 1.4 with ``STATUS[10]``, deadline missed, made in the metal and via masks from 1.4's
spare cells (``doc/plan.rst``, Release 1.5, and ``doc/interface.rst``, Release 1.5). The cells, their places, the
die, the pins, the pin order and the grid are 1.4's, so the top keeps 1.4's placement, power hook-up and feed
points, and takes its views from ``views/eco2/`` and ``build/views_eco2/``. The figures below come from the
fixed layout of R26 and its recorded sign-off (``runs/r26_eco2.rst``).

Views against 1.4
~~~~~~~~~~~~~~~~~

The LEF has 1.4's size, the same 288 pins with the same shapes and layers, and the same reserved M7 tracks.
Only its obstructions on M2 to M7 differ, where the fix's 119 nets run. The pin order, scan and Vt reports equal
1.4's byte for byte: the 16 chains keep their flops, lengths and order, since each used spare flop keeps its SI,
SE and QN chain load, and the two used spare flops stay in chain 8 at positions 149 and 154. The spare list
``views/eco2/pscch_spares.txt`` gains a column that names the fix's gate for each of the 59 used spares, and
``-`` for the 1,505 that stay free. A later fix must take its spares from the free ones.

.. list-table:: Timing models of 1.5 against 1.4, largest change of any arc of an interface (ps)
   :header-rows: 1
   :widths: 22 26 26 26

   * - Pins
     - Arc
     - SS
     - FF
   * - ``cfg_*``
     - setup, hold, clock to output
     - +1.06, +0.26, +0.57
     - +0.44, +0.13, +0.23
   * - ``s_axis_*``, ``sci_*``, ``rst_*``
     - every arc
     - within 0.2
     - within 0.2
   * - ``scan_out[5]``, ``scan_out[7]``
     - clock to output
     - +28.0 and +42.1
     - up to +17.8
   * - ``clk_*``, every input
     - pin capacitance
     - within 0.01 fF
     - within 0.01 fF

The figures come from ``python3 scripts/compare_models.py --by-interface views/spares/pscch_top_ss.lib
views/eco2/pscch_top_ss.lib`` (and ``_ff``). Two scan outputs are slower, because the last flop of chain 5 and
of chain 7 is a register that the fix reads, whose QN now also drives the fix's gates. These outputs carry chain
data only in functional mode and are timed at the 10 ns shift clock, where they meet their 40% budget.

The clock reaches the port registers as in 1.4: 264.3 ps at SS over a spread of 23.2 ps for ``clk_core`` and
264.6 ps over 3.4 ps for ``clk_cfg``, 171.6 and 144.3 ps at FF (``make eco2-checks``).

Telling 1.5 from 1.4
~~~~~~~~~~~~~~~~~~~~

The ID register reads ``0x50534343`` in every release, and the block has no revision register, because a metal
fix is identified by the chip's own revision. On 1.0 to 1.4 bit 10 of ``STATUS`` is reserved and reads 0,
also after a slot that misses its deadline. Firmware that relies on the flag must therefore know from the
chip's revision that the part holds release 1.5. Firmware that cannot tell keeps reading ``DEADLINE`` after
each slot, which gives the same information on every release.

Release 1.6, faults mended
--------------------------

Release 1.6 is release 1.5's function with five faults mended (``doc/interface.rst``, Release 1.6, and
``doc/plan.rst``, Release 1.6). It is a new layout from RTL in the die, pins, pin order and grid of 1.0 to 1.4,
so the top places it where it placed 1.4 and takes its views from ``views/fixes/`` and ``build/views_fixes/``.
The figures below come from the final layout and its checks (``make fixes-checks``, ``runs/r35_fixes_tree.rst``).

Views against 1.4
~~~~~~~~~~~~~~~~~

The LEF has 1.4's size, pins, pin shapes and reserved M7 tracks, and ``pscch_pin_order.txt`` equals 1.4's byte
for byte. Every arc of the timing models moves, as for any new layout, and the spare list
``views/fixes/pscch_spares.txt`` names 66 groups and 1,518 spares, all free, where 1.4 has 68 and 1,564. The
16 scan chains hold 752 or 753 flops, 132 of them spare.

.. list-table:: Timing models of 1.6 against 1.4, range of the change over the arcs of an interface (ps)
   :header-rows: 1
   :widths: 22 26 26 26

   * - Pins
     - Arc
     - SS
     - FF
   * - ``s_axis_*``
     - clock to output (``s_axis_tready``)
     - +197.5 to +235.1
     - +14.4 to +24.0
   * - ``s_axis_*``
     - setup, hold
     - -122.5 to +65.8, +9.2 to +163.8
     - -28.0 to +51.5, -21.4 to +41.7
   * - ``sci_*``
     - clock to output, setup, hold
     - -123.6 to +144.5, -42.0 to +11.3, +29.5 to +46.7
     - -92.2 to +33.2, -7.0 to +6.6, -1.6 to +14.4
   * - ``cfg_*``
     - clock to output, setup, hold
     - +8.1 to +141.1, -59.1 to +3.8, +7.4 to +55.8
     - +4.1 to +62.8, -23.2 to +4.7, +2.5 to +24.5

The figures come from ``python3 scripts/compare_models.py --by-interface views/spares/pscch_top_ss.lib
views/fixes/pscch_top_ss.lib`` (and ``_ff``). ``s_axis_tready`` now leaves from the sequencer's hold-off
register, which sees the clock later than the intake's ready register that 1.4's worst path started from. It
still meets its 470 ps budget inside the block (sign-off's ``slack``), and the model carries the longer delay
for the top's own timing.

The clock reaches the port registers at 302.3 ps at SS over a spread of 26.7 ps for ``clk_core`` and at
318.3 ps over 6.6 ps for ``clk_cfg`` (1.4: 264.3 and 264.6 ps), and at 169.1 and 165.5 ps at FF.

Telling 1.6 from 1.5 and earlier
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ID register reads ``0x50534343`` in every release, so firmware knows 1.6 from the chip's revision. Firmware
written for 1.0 to 1.5 runs unchanged on 1.6. What it sees differently is that ``STATUS`` bit 0 falls at the
close of a slot rather than when its last words are written, bit 4 stays clear while a newer arm waits, bit 9
is set only when the timeout closed a slot, ``DEADLINE`` no longer jumps to 0xFFFFF for a slot that was on
time, and the first access after the resets returns the right value whatever their order. Beats sent right
after a slot's closing beat, with the next slot armed, now reach that next slot.

