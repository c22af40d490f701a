NTD integration
===============

The NTD block is placed once in each shader core as a hard macro. It is hardened flat on ASAP7, contains six
SRAM macros, and runs on ``core_clk`` at 1.125 GHz with its register interface on ``apb_clk``. ``make views``
builds what the chip reads: the GDS, the LEF abstract, Liberty at SS, TT and FF, the scan-inserted netlist, the
SPEF and the SDC of the modes ``func``, ``shift`` and ``scan_enable``. The ports, registers and transfer rules are specified in
NTD interface, and the design in NTD specification.

The block's current release is 1.3, commit 192f245 (NTD releases, section Release 1.3), signed off with SIGNOFF
PASS on its run rel14b (Runs rel14 and rel14b). It repairs the gather for empty-mask waves and writes the SDC
views with the constraints that sign-off times; its views are run rel14b's. Release 1.2 (be15c0f), release 1.1.1
(ee7c26b), release 1.1 (7057783) and release 1.0 (a8a5766) are kept, and commit 949fcc8 after release 1.2 is not
signed off. All of them have the same ports, pin map, outline, macros, clocks and port budgets; release 1.2 adds
the sign-off mode ``scan_enable`` and 715 spare cells. Each measured figure below names the run that produced it
and stands in a table of its section: run rel14b is release 1.3's, run rel12 release 1.2's, run rel11c release
1.1's (Release 1.1 run, section Run rel11c) and run release release 1.0's (Release run). Figures that name only
rel12 were not measured again for release 1.3. Sections Release 1.3 against release 1.2, Release 1.2 against
release 1.1 and Release 1.1 against release 1.0 list the figures that changed. The runs are listed in Runs.

Outline
-------

Die and core
^^^^^^^^^^^^

The core is 254.88 x 127.44 um. It was sized at the RTL freeze for 46% utilization with its width twice its
height, and its height is a multiple of 2.16 um, which holds whole rows, sites and M4 tracks. The die adds
2.16 um above and below the core, which makes it 131.76 um tall, and is twice as wide as it is tall, which makes
it 263.52 um wide. The core is centred, so its lower-left corner lies at (4.32, 2.16) um and the margins are
4.32 um on the east and west and 2.16 um on the north and south. The outline is fixed. Coordinates in this
manual are in the die, from its lower-left corner, unless they are given as fractions of the core.

The margins hold no cells and no supply shapes. The only wires in them run from the pins into the core.

Layers and obstructions
^^^^^^^^^^^^^^^^^^^^^^^

Inside the block, signals are routed on M2 to M7 and the cells' pins are on M1. M1 and M2 also carry the
standard-cell rails, and M5 to M9 carry the supply straps. The signal pins are on M4, M5 and M6, and the supply
pins are the M9 straps.

The LEF abstract starts from ``write_abstract_lef``, and ``flow/abstract.py`` redraws its obstructions. They
cover the whole die, from (0, 0) to (263.52, 131.76) um, on every metal layer from M1 to M9, with a gap of one
minimum spacing around each pin, and the threshold-voltage implant layers keep the obstructions that were
written. The only openings are the signal pins at the die edge and the M9 supply pins. The chip must therefore
route nothing across the block on M1 to M9, and must reach each signal pin from outside the die on the pin's
layer. The supplies are reached from above, through the bump pads over the M9 straps (section Supplies).

Pin map
^^^^^^^

Each group of pins is spread evenly over its span on the die edge and set on the nearest free track of its
layer. Spans are fractions of the core width or height, counted from the core's lower-left corner. The pins are
0.2 um deep.

.. list-table::
   :header-rows: 1
   :widths: 10 34 8 12 16 20

   * - Edge
     - Ports
     - Pins
     - Layers
     - Span of the core
     - Die coordinates (um)
   * - North
     - ``lat_valid``, ``lat_ready``, ``lat_data``, ``lat_tag``
     - 552
     - M5
     - x 0.25 to 0.75
     - x 68.04 to 195.48
   * - South
     - ``scan_en``, ``scan_in``, ``scan_out``
     - 17
     - M5
     - x 0.12 to 0.22
     - x 34.91 to 60.39
   * - South
     - ``cmd_valid``, ``cmd_ready``, ``cmd_wave_id``, ``cmd_material``, ``cmd_active_mask``
     - 43
     - M5
     - x 0.25 to 0.43
     - x 68.04 to 113.92
   * - South
     - ``core_clk``, ``core_rst_n``
     - 2
     - M5
     - x 0.45 to 0.47
     - x 119.02 to 124.11
   * - South
     - ``res_valid``, ``res_ready``, ``res_data``, ``res_tag``
     - 77
     - M5
     - x 0.49 to 0.68
     - x 129.21 to 177.64
   * - South
     - ``apb_clk``, ``apb_rst_n`` and the ``apb_p*`` ports
     - 83
     - M5
     - x 0.72 to 0.88
     - x 187.83 to 228.61
   * - West
     - ``shm_in_data``, ``shm_in_tag``
     - 272
     - M4, M6
     - y 0.68 to 0.98
     - y 88.82 to 127.05
   * - East
     - ``shm_out_data``, ``shm_out_tag``
     - 272
     - M4, M6
     - y 0.68 to 0.98
     - y 88.82 to 127.05

On the north edge the four latent lanes lie side by side with lane 0 at the west end, and the data, tag, valid
and ready pins of one lane stay together. On the west and east edges the pins alternate between M4 and M6, with
bit 0 of the data at the south end and the tag at the north end. The slabs and their halos take these two edges
up to about y 86 um of the core, so the pass-through pins lie above them. NTD specification, section Pins and
corridor, gives the reasons for this placement.

``make pinmap`` writes the exact map, pin by pin, from the LEF abstract.

Supplies
--------

The block has one supply, ``VDD``, and one ground, ``VSS``. Their pins are the M9 straps, which run north to south
over the height of the core. The straps of the two nets alternate on each layer.

.. list-table::
   :header-rows: 1
   :widths: 14 22 16 16 32

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - Use
   * - M1, M2
     - along the rows
     - 0.018
     - one row
     - standard-cell rails
   * - M5
     - north to south
     - 0.12
     - 5.4
     - core grid, and the SRAMs' M4 supply pins
   * - M6
     - east to west
     - 0.288
     - 5.4
     - core grid
   * - M7
     - north to south
     - 0.544
     - 10.8
     - core grid
   * - M8
     - east to west
     - 1.6
     - 10.8
     - chip grid pitch
   * - M9
     - north to south
     - 1.6
     - 10.8
     - chip grid pitch, supply pins

The pitch is that of one net. On M8 and M9 a strap of the other net lies halfway between, with 3.8 um of space
on each side, and the first ``VSS`` strap is centred 2.0 um and the first ``VDD`` strap 7.4 um from the core's
west edge (M9) or south edge (M8). The M9 ``VSS`` straps are centred at x = 6.32 + 10.8k um (k = 0 to
23) and the ``VDD`` straps at x = 11.72 + 10.8k um (k = 0 to 22). The M8 ``VSS`` straps are centred at
y = 4.16 + 10.8k um and the ``VDD`` straps at y = 9.56 + 10.8k um (k = 0 to 11). A 16 um bump pad therefore
covers at least one M9 strap of each net wherever it lies over the core.

Static IR drop is judged with the chip's bumps as feed points, not with every M9 strap. Each net's bumps are
taken on a 50 um lattice at the alignment that leaves a core point farthest from its nearest bump. Each bump
feeds the M9 straps of its net under its 16 um pad, at four points on each strap, 2 um and 6 um to either side
of the bump's centre. The limit is 3% of the supply on each net (21 mV at 0.7 V), and the drop counts from the
bump pads to the cells, so what the block leaves of the 3% is the share of the chip above the pads.

.. list-table::
   :header-rows: 1
   :widths: 52 32 16

   * - Figure
     - Value
     - Run
   * - Lattice offset from the die's corner, and the farthest core point from a bump
     - (48, 48) um, 33.9 um
     - rel12, rel11c, release
   * - Feed points of each net
     - 63
     - rel12, rel11c, release
   * - Static drop, worst net
     - 1.28% of the supply (8.97 mV, ``VSS``; ``VDD`` 1.23%, 8.62 mV), at ``u_slab0`` (release 1.1: 1.28%,
       8.94 mV)
     - rel12, rel11c
   * - Share of the 3% limit that the block takes
     - 43% (1.28% of 3%)
     - rel12
   * - Left to the chip
     - 1.72% of the supply
     - rel12
   * - Static drop in release 1.0, worst net
     - 1.35% of the supply (9.45 mV)
     - release

The drop rests on the power of section Power, which is an estimate.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 22 14 14 36

   * - Clock
     - Period
     - Setup uncertainty
     - Hold uncertainty
     - Drives
   * - ``core_clk``
     - 889 ps (1.125 GHz) in ``func``, 10 ns in ``shift`` and ``scan_enable``
     - 27 ps
     - 8 ps
     - the registers and SRAMs outside ``ntd_apb``
   * - ``apb_clk``
     - 10 ns in both modes
     - 300 ps
     - 8 ps
     - ``ntd_apb``, and the first flip-flops of scan chain 7

The two clocks are asynchronous to each other. Each path between them ends on a two-flop synchronizer or on
data held stable by a synchronized handshake, and is bounded to 889 ps without clock latency, with no hold
check. Both clocks enter on the south edge.

Clock tree
^^^^^^^^^^

The ``core_clk`` tree is built of LVT buffers for the registers, with leaves of up to 24 sinks within 40 um, no
dummy loads, and the clock gates inside it, clustered by eight within 60 um. 7,494 of the 9,357 registers sit
behind 63 clock gates (the array, staging, drain, SRAM wrapper input registers, latent entries, register file,
gather and requantizer staging and result storage). The pass-through ranks hang on ungated branches.

From release 1.2 the top of the tree is planned after the tree builder has made the subtrees. The builder's
delay buffers and every tree buffer whose only load is another buffer are taken out, and each clock gate and the
root of the free-running register tree is hung on the trunk net that brings its registers nearest a common
arrival at SS. Leaves more than 45 ps under the latest are then raised by buffers at the top of each subtree
that is early. No register hangs on a net that also drives tree cells, and from release 1.3 a register more
than 60 um from its leaf's driver keeps its place and is fed by a leaf buffer of its own beside it, a sibling of
that driver. Each SRAM clock pin is driven through one or two buffers of its own from a trunk tap, chosen and sized so that the pin leads the registers' mean by
about 60 to 72 ps at FF, inside the window of 50 to 105 ps that the macros' paths allow (NTD specification,
section Clock tree). Hold into the macros is met without delay cells, and the read data leaving them keeps
about 130 ps of hold margin, so it takes no hold buffer. On release 1.2's routed layout (run rel12) the leads
are 55.7 to 89.6 ps at FF and the registers arrive at 299.7 ps mean at SS within a spread of 61.0 ps; release
1.1's tree gave 447.6 ps mean. On release 1.3's (run rel14b) the leads are 62.6 to 97.9 ps at FF and the
registers arrive at 314.3 ps mean at SS within a spread of 78.3 ps. ``apb_clk`` has a small tree in the south-east.

.. list-table::
   :header-rows: 1
   :widths: 40 18 18 12 12

   * - Figure
     - SS
     - FF
     - Limit
     - Run
   * - ``core_clk`` insertion at its 9,292 registers, minimum, mean and maximum
     - 271.8, 299.7, 332.8 ps
     - 156.6, 180.0, 205.5 ps
     -
     - rel12
   * - the same in release 1.1, at 9,291 registers
     - 392.6, 447.6, 486.5 ps
     - 226.5, 261.6, 297.1 ps
     -
     - rel11c
   * - the same in release 1.0, at 9,295 registers
     - 271.3, 311.9, 386.8 ps
     - 164.5, 184.9, 228.9 ps
     -
     - release
   * - ``apb_clk`` insertion at its 66 registers, minimum, mean and maximum
     - 81.5, 83.7, 96.0 ps
     - 48.5, 50.2, 56.4 ps
     -
     - rel12
   * - Port registers of each interface, largest distance from the mean arrival of their clock's registers
     - 26.5 ps (result)
     - 17.2 ps (latent)
     - 44.45 ps (5% of the period, the sign-off bar)
     - rel12
   * - Skew within the port registers of one interface
     - 19.7 to 32.7 ps
     - 11.7 to 30.5 ps
     -
     - rel12
   * - SRAM clock pins, arrival
     - 152.8 to 204.2 ps
     - 90.4 to 124.3 ps
     -
     - rel12
   * - SRAM clock pins, lead over the mean arrival of the ``core_clk`` registers
     - 95.4 to 146.9 ps
     - 55.7 to 89.6 ps
     - 50 to 105 ps at FF
     - rel12
   * - the same in release 1.1
     - 232.6 to 253.2 ps
     - 130.9 to 150.4 ps
     - about 170 ps
     - rel11c
   * - the same in release 1.0
     - 67.7 to 126.9 ps
     - 44.8 to 64.5 ps
     - about 170 ps
     - release

The figures are ``make clock_report`` on the final layout with extracted parasitics
(``build/ntd/final/reports/clock.rpt``). The latent group's skew of 32.7 ps at SS lies within its own 1,272
registers; the bar is on the distance from the mean, which sign-off reads as 26.5 ps in the mode ``func``
(``res_data[13]``). In the mode ``scan_enable`` every scan flip-flop takes ``scan_en`` and counts as a port
register, and sign-off reads 33.2 ps there against that mode's bar of 500 ps.

Reference of the port budgets
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A port budget counts from the mean clock arrival at the registers of its clock, at each corner. Clock gates and
SRAMs are left out of the mean. Once the tree is built, the SDC picks the register whose clock arrival lies
nearest that mean at all corners, and sets each input and output delay with that register's clock pin as its
reference pin. Before the tree the delays refer to the ideal clock. The port registers are balanced to the mean
within the distance given above.

The SDC of each mode in the views is written with the final parasitics of both corners loaded, so it names the
reference pins that sign-off timed, and it keeps the inputs' driving cell. The Liberty views are written without
the driving cell, which the model would count into every arc.

For the neighbour, an input delay of 360 ps means that its data must reach the pin no later than 360 ps after
the clock edge reaches the block's mean register. The neighbour's registers should be clocked at that same
arrival, since any difference between the two comes out of the neighbour's budget. The Liberty views carry the
block's timing at its pins at SS, TT and FF.

Port budgets
------------

For an input, the neighbour's clock-to-output and wire delay must fit in the input delay. For an output, the
neighbour's path from the pin to its register, with that register's setup time, must fit in the output delay.
The minimum input and output delays are 0, so the neighbour's data must not change before the reference edge,
and the neighbour must need no hold time beyond it. The budgets assume that each input is driven by a
``BUFx4_ASAP7_75t_R`` and that each output drives 5 fF. The internal budget is the period less the setup
uncertainty and the external delay.

.. list-table::
   :header-rows: 1
   :widths: 16 30 10 10 10 24

   * - Interface
     - Ports
     - Input delay (ps)
     - Output delay (ps)
     - Internal budget (ps)
     - The neighbour must
   * - North latent return, ``core_clk``
     - in ``lat_valid``, ``lat_data``, ``lat_tag``, out ``lat_ready``
     - 360
     - 360
     - 502
     - bring the lanes to the pins, and take ``lat_ready`` from them, within 360 ps
   * - South command, ``core_clk``
     - in ``cmd_valid``, ``cmd_wave_id``, ``cmd_material``, ``cmd_active_mask``, out ``cmd_ready``
     - 440
     - 440
     - 422
     - bring the command to the pins, and take ``cmd_ready``, within 440 ps
   * - South result, ``core_clk``
     - in ``res_ready``, out ``res_valid``, ``res_data``, ``res_tag``
     - 400
     - 400
     - 462
     - take the result, and bring ``res_ready``, within 400 ps
   * - West pass-through in, ``core_clk``
     - in ``shm_in_data``, ``shm_in_tag``
     - 480
     -
     - 382
     - bring the bus to the pins within 480 ps
   * - East pass-through out, ``core_clk``
     - out ``shm_out_data``, ``shm_out_tag``
     -
     - 440
     - 422
     - take the bus from the pins within 440 ps
   * - South register interface, ``apb_clk``
     - in ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``, out ``apb_prdata``,
       ``apb_pready``, ``apb_pslverr``
     - 4,000
     - 4,000
     - 5,700
     - meet 4,000 ps each way
   * - South scan in ``func``, ``core_clk``
     - in ``scan_en``, ``scan_in[6:0]``, out ``scan_out``
     - 440
     - 400
     - 422, 462
     - as the command and result ports
   * - South scan in ``scan_enable``, ``core_clk``
     - in ``scan_en``, ``scan_in[6:0]``, out ``scan_out``
     - 440
     - 400
     - 9,533, 9,573
     - as the command and result ports
   * - South scan in ``shift``, ``core_clk``
     - in ``scan_en``, ``scan_in[6:0]``, out ``scan_out``
     - 4,000
     - 4,000
     - 5,973
     - meet 4,000 ps each way
   * - South scan, ``apb_clk``
     - in ``scan_in[7]``, in both modes
     - 4,000
     -
     - 5,700
     - meet 4,000 ps

The functional ports keep their budgets in ``shift`` and ``scan_enable``, where both clocks run at 10 ns, and
the other scan ports in ``scan_enable`` take those of ``func``. ``core_rst_n`` and
``apb_rst_n`` are asynchronous. Each reaches its reset synchronizers within 889 ps, without clock latency and
with no hold check. ``shm_out_data`` and ``shm_out_tag`` equal ``shm_in_data`` and ``shm_in_tag`` two
``core_clk`` cycles earlier.

Unregistered outputs
^^^^^^^^^^^^^^^^^^^^

``res_data`` and ``res_tag`` leave from the output register of the result FIFO, ``apb_prdata`` and
``apb_pslverr`` from the completion registers of ``ntd_apb``, and ``shm_out_data`` and ``shm_out_tag`` from rank
2 of the pass-through. The outputs below pass through logic after their register.

.. list-table::
   :header-rows: 1
   :widths: 26 38 36

   * - Outputs
     - Logic after the register
     - Reason
   * - ``cmd_ready``, ``lat_ready``, ``res_valid``
     - AND NOT the synchronized core reset, and for ``cmd_ready`` also AND NOT ``CTRL.ABORT``
     - They fall in the cycle in which a core reset reaches the logic, and ``cmd_ready`` from the edge at which
       ``ABORT`` is set.
   * - ``apb_pready``
     - AND NOT the synchronized APB reset
     - It is low from the cycle in which an APB reset reaches ``ntd_apb``.
   * - ``scan_out``
     - tied low in the RTL
     - The flow stitches the chains and drives each output from the last flip-flop of its chain.

Resets
------

``core_rst_n`` and ``apb_rst_n`` are active low and asynchronous at the pins. Each is synchronized by two
flip-flops in its domain, and ``apb_rst_n`` also into ``core_clk`` for the core side of the register
crossing. A reset reaches the logic at the second or third rising edge of its clock after the pin falls, and
leaves it at the second or third rising edge after the pin rises. Both clocks must run during either reset.
Either reset can be asserted alone, in mid-traffic. The exact outcome at the ports is given in NTD interface,
section Resets.

Core reset
^^^^^^^^^^

A core reset drops every wave and result in flight. It clears tile and slab ownership, the layout table, the
shifts, ``CTRL.ENABLE``, ``STATUS.ERROR`` and the counters, and sets ``STATUS.CORE_RESET``. Memory contents are
kept, data-path registers have no reset, and the pass-through keeps passing.

``cmd_ready``, ``lat_ready`` and ``res_valid`` fall in the cycle in which the reset reaches the logic. They are
low at the first two rising edges of ``core_clk`` after ``core_rst_n`` rises, and ``lat_ready`` is high again
after the second or the third. A transfer offered before the reset has reached the logic may be taken, and is
then dropped with the rest. While the core domain is in reset, every APB access completes with ``apb_pslverr``
high and read data 0, and changes nothing.

After the reset, the first transfer is taken in the first cycle in which a ready is high, as in normal
operation, with one exception. Lane entries that transfer before the edge at which the first command transfers
are discarded and not counted, so that L1 can deliver the beats that it owed from before the reset. The texture
unit sends its first command only once L1 has delivered or cancelled all of them. Since the reset clears
``ENABLE``, software must set it again before a command is taken, and the first command takes a weight phase.

APB reset
^^^^^^^^^

An APB reset returns both sides of the register crossing to idle. ``apb_pready`` is low while the APB domain is
in reset, and the APB master is expected to hold ``apb_psel`` low while ``apb_rst_n`` is low. A write whose
request the core side had already taken completes, and any other access in progress is lost. Waves, results and
register contents are not disturbed.

An access in the first cycle after the APB reset ends is performed normally. An access that is still selected
when the reset ends is performed again from its start.

Test
----

Full scan uses eight chains. Flip-flops are swapped to ``SDFH`` scan flip-flops after floorplanning and stitched
in placement order; after the clock tree each chain is ordered again by leaf buffer, from the latest clock
arrival to the earliest, with its ends kept. The tree stage lists the final order in
``build/ntd/cts/chains.txt``, which the hand-off views do not carry yet. ``SDFH`` has only an inverted output,
so the chains invert at each flip-flop. No chain ends on the first stage of a synchronizer.

.. list-table::
   :header-rows: 1
   :widths: 12 16 16 56

   * - Chain
     - Input
     - Output
     - Clock domains
   * - 0 to 6
     - ``scan_in[0]`` to ``scan_in[6]``
     - ``scan_out[0]`` to ``scan_out[6]``
     - ``core_clk`` only
   * - 7
     - ``scan_in[7]``
     - ``scan_out[7]``
     - the ``apb_clk`` flip-flops first, then the lockup latch ``u_scan_lockup``, then ``core_clk`` flip-flops

The lockup latch (``DLLx1``) is clocked by ``apb_clk`` and open while it is low, so it holds the bit of the last
``apb_clk`` flip-flop through the high phase, past any ``core_clk`` edge that samples it late. The sign-off
configuration lists it as an allowed latch.

In the mode ``shift``, ``scan_en`` is held at 1 and both clocks run at 10 ns (100 MHz). In ``func`` it is held
at 0. The mode ``scan_enable`` leaves it free with both clocks at 10 ns and its input delay of 440 ps against
``core_clk`` (section Port budgets), so that its rise and fall are timed for setup and hold at the ``SE`` pins of
the 9,291 ``core_clk`` scan flip-flops and the 63 clock gates, at SS and FF. The 65 ``apb_clk`` flip-flops of
chain 7 take ``scan_en`` too. In that mode ``scan_en`` also counts from ``apb_clk``, with the same 440 ps against
the mean ``apb_clk`` arrival, so that its change is timed for setup and hold at those flip-flops on ``apb_clk`` at
10 ns. The tester's ``scan_en`` must therefore meet the 440 ps budget against both clocks' edges. The
``core_clk`` reference into the ``apb_clk`` flip-flops and the ``apb_clk`` reference into the ``core_clk`` ones
are the change that the other reference already times on the capturing clock; as crossings they keep a bound
of one 10 ns period and no hold check, since the functional bound of 889 ps, counted from the mean ``core_clk``
arrival on top of the budget, no tree can meet. Sign-off times the 65 paths in that mode, with the 10 ns bound
on the cross references. The flow leaves ``scan_en`` free with eleven ``core_clk`` cycles
for its setup, so that its hold is repaired. ``scan_out`` is constrained in ``func`` as well, because it
follows the last flip-flop of its chain in both modes.

Placement gives ``scan_en`` a tree from its port buffer. Leaves drive up to 24 loads, and each level above
drives eight, then four, then two buffers, so that every load is seven buffers from the port (607 LVT buffers
with the port buffer). The upper buffers stand at the corner of their group nearest the port, so that no path
turns back. The tree stage moves the clock gates, which stretches some leaves. The flow's own report is
``scan_enable.rpt`` in each stage's folder.

.. list-table::
   :header-rows: 1
   :widths: 60 24 16

   * - Figure
     - Value
     - Run
   * - Flip-flops in each chain
     - 1,170 in chains 0 to 4, 1,169 in chains 5 to 7, chain 7's first 65 on ``apb_clk`` (release 1.1: 1,170
       in chains 0 to 3; release 1.0: 1,170 in each)
     - rel12, rel11c
   * - Scan shift simulation of the final netlist through the eight chains
     - passed
     - rel12, rel11c, release
   * - ``scan_en`` buffers between the port and each load, with the port buffer
     - 7 for every one of the 9,419 loads (release 1.1: 2 to 41)
     - scan-en, scan-base
   * - Worst transition at the ``SE`` pins at SS, placement, tree and global route
     - 77.1, 143.6 and 135.1 ps (release 1.1: 259.0 ps placed, 271.2 ps at global route)
     - scan-en, scan-base
   * - Setup from ``scan_en`` in ``scan_enable`` at SS and FF, global route
     - +8,815.0 and +9,099.4 ps
     - scan-en
   * - Hold from ``scan_en`` in ``scan_enable`` at SS and FF, global route
     - +122.9 and +55.9 ps (release 1.1: +53.8 and +17.2 ps)
     - scan-en, scan-base
   * - Sign-off in the mode ``scan_enable``, every path, routed and extracted
     - setup +735.8 ps at SS, hold +17.0 ps at SS and +9.0 ps at FF; ``sdc`` and ``constrained`` pass with
       the 10 ns bound on the cross references
     - rel12

The figures before routing are the flow's estimates; the sign-off row is the worst over every path of the
mode, of which the paths from ``scan_en`` are a part. The transition at the tree stage and after comes from the clock gates, which that stage moves by up to
about 120 um (``u_gather.u_rotate_gate``) while their ``SE`` pins stay on the leaves that placement gave them.

Spare cells
-----------

The block carries 715 spare cells for metal-only fixes. They stand in 55 groups of 13 cells, and every group
holds the same kinds. All are LVT, in the drive strengths that the flow allows. The library has no 2:1
multiplexer, so a multiplexer is made of the group's ``AO22x1`` and one of its inverters on the select.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Cell
     - In a group
     - In the block
     - Name
   * - ``INVx2_ASAP7_75t_L``
     - 2
     - 110
     - ``inv``
   * - ``BUFx4_ASAP7_75t_L``
     - 1
     - 55
     - ``buf``
   * - ``NAND2x1_ASAP7_75t_L``
     - 2
     - 110
     - ``nand2``
   * - ``NOR2x1_ASAP7_75t_L``
     - 2
     - 110
     - ``nor2``
   * - ``AOI21x1_ASAP7_75t_L``
     - 1
     - 55
     - ``aoi21``
   * - ``OAI21x1_ASAP7_75t_L``
     - 1
     - 55
     - ``oai21``
   * - ``AOI22x1_ASAP7_75t_L``
     - 1
     - 55
     - ``aoi22``
   * - ``OAI22x1_ASAP7_75t_L``
     - 1
     - 55
     - ``oai22``
   * - ``AO22x1_ASAP7_75t_L``
     - 1
     - 55
     - ``ao22``
   * - ``TIELOx1_ASAP7_75t_L``
     - 1
     - 55
     - ``tie``

Every input of a group is tied low by the group's own ``TIELOx1`` on the net ``spare_C_R_low``, which has 29
loads, and every output is left open. The cells are named ``spare_C_R_KIND_N`` and the tie cell
``spare_C_R_tie``, where C is the grid column from the west (0 to 10), R the grid row from the south (0 to 5) and
N counts cells of one kind within the group, from 0. The placement stage lists each group with its centre and
cells in ``build/ntd/place/spares.txt``.

The groups are set on a grid of 25 um by 21.24 um. Its columns lie at x = 6.76 + 25k um (k = 0 to 10), so one
column runs up the middle of the tile channel, and its rows at y = 12.78 + 21.24j um (j = 0 to 5). A grid point
that falls in a macro halo or in an SRAM channel moves to the nearest free place within its own grid cell, or is
dropped. The SRAM channels are the gaps of less than 20 um between two halos, which are the tile channel and
the column between each activation buffer and its tile buffer, where the macros' pins escape. Eleven points
are dropped (eight over the slabs and three over the tile pair and its channel), and five move (two to the top
of the columns beside the activation buffers and three to the strip above the tile pair). Every point of the
rows outside the SRAM channels then lies within 22.7 um of a group, measured along x plus y. The tile channel
holds no spares, and its middle lies 32.6 um from the groups at its two ends. The 18 groups in the array band
add 0.32% to its density (44.4% against its bound of 60%).

The cells are placed after global placement and before detailed placement, which then places the logic around
them. They are ``FIRM`` and ``dont_touch``, and so are their tie nets, so repair, sizing, the clock tree and
the eco stage neither move, resize nor remove them. The eco stage holds only cells with status ``PLACED``, so
it does not change the status of the spares. ``global_connect`` skips a ``dont_touch`` cell, so the flow joins
the spares to the supplies before it sets ``dont_touch``.

A metal-only fix uses the nearest group of the needed kind:

#. Clear ``dont_touch`` on the spare cell and on its tie net, since ``dont_touch`` also bars connecting or
   disconnecting a pin.
#. Disconnect the inputs that the fix needs from ``spare_C_R_low`` and connect them, and the output, to the
   nets of the fix. Inputs that the fix does not use stay tied. The spare keeps its place, and no other cell
   moves.
#. Set ``dont_touch`` again, so that a later repair does not undo the fix.
#. Route the change: ``global_route -start_incremental``, ``odb::dbWire_destroy`` on every net whose pins
   changed (the tie net too), ``global_route -end_incremental`` and ``detailed_route``.

The sign-off configuration needs no entry for the spares. Their open outputs drive no net, and the tie nets
are ordinary nets in the layout and the netlist, so equivalence, LVS and the structure check see dead logic
only. The goal of placed cells in the sign-off configuration counts them (70,743, release 1.1's 70,028 and the
715 spares).

No spare flip-flop is placed. A spare ``SDFH`` would be a scan flip-flop on no chain, which the floorplan check
fails. A plain flip-flop would be the only register outside the chains, and with its clock pin tied it would
be an unclocked register, while on the clock tree it would be a sink that the tree builder cannot leave alone:
a ``dont_touch`` flip-flop stops it (ODB-0370). A register in a fix is therefore made from gates, or taken
from the chained registers by a new placement.

Power
-----

Sign-off takes the block's power at the typical corner in the mode ``func``, with the activity of the
testbench's workload run on the final netlist and extracted parasitics. The workload is a sustained run of eight
full waves of materials 0 to 7, with a new material in every wave and texels in random order. Latents are
presented as soon as the port is ready, and ``res_ready`` is held high.

The SRAM macros have abstract, typical-only models. Each instance therefore counts a fixed estimate instead of a
modelled power, 2.5 mW for each 64x256 and 256x128 macro and 1.2 mW for each 128x64, which is 12.4 mW for the
six. The block's power, and the IR drop of section Supplies, rest on these estimates and are estimates
themselves.

.. list-table::
   :header-rows: 1
   :widths: 60 24 16

   * - Figure
     - Value
     - Run
   * - Power of the block in the workload (estimate)
     - 44.8 mW (release 1.1: 45.1 mW; release 1.0: 57.4 mW)
     - rel12, rel11c, release
   * - of which internal, switching and leakage, without the 12.4 mW stated for the SRAMs
     - 26.6, 4.9 and 0.9 mW (release 1.1: 26.8, 5.0 and 0.9 mW; release 1.0: 36.7, 7.3 and 0.9 mW)
     - rel12, rel11c, release
   * - of which the SRAM macros (the 12.4 mW stated among them), the clock network, sequential and
       combinational cells (repair buffers among them)
     - 31.4, 3.4, 4.8 and 5.1 mW (release 1.1: 31.4, 3.7, 4.8 and 5.2 mW; release 1.0: 31.4, 10.3, 10.1 and
       5.6 mW)
     - rel12, rel11c, release
   * - Energy of the workload run (31.1 us)
     - 1,394 nJ (release 1.1: 1,403 nJ; release 1.0: 1,786 nJ)
     - rel12, rel11c, release
   * - Wave time in the workload
     - 3,168 cycles
     - rel12, rel11c, release

The power by class, measured the same way for each release (``make power_classes``), is in Release 1.2 run,
section By class against rc1n, in Run rc1, section By class against release 1.1, and in
Release 1.1 run, section Release 1.1 against release 1.0.

Release 1.3 against release 1.2
-------------------------------

Release 1.3 changes no pin, outline, macro, clock or port budget. An empty-mask wave takes no latent beat (NTD
interface, Latent phase), the SDC views carry the driving cell and the reference registers that sign-off picks
(section Reference of the port budgets), and the clock tree gives far registers leaf buffers of their own
(section Clock tree). What the top level sees change:

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Figure
     - release 1.2
     - release 1.3
     - Run
   * - Power in the workload (estimate, with 12.4 mW stated for the SRAMs)
     - 44.8 mW
     - 44.7 mW
     - rel12, rel14b
   * - Mean clock arrival of ``core_clk`` at the registers, SS and FF
     - 299.7 and 180.0 ps
     - 314.3 and 186.1 ps
     - rel12, rel14b
   * - Port registers against the mean arrival, ``func`` (bar 44.45 ps)
     - 26.5 ps at SS (result group)
     - 42.9 ps at SS (pass-through, early), 42.1 ps at FF (latent, late)
     - rel12, rel14b
   * - SRAM clock pins ahead of the register mean, FF
     - 55.7 to 89.6 ps
     - 62.6 to 97.9 ps
     - rel12, rel14b
   * - Worst setup slack at SS, func
     - +16.0 ps
     - +19.8 ps
     - rel12, rel14b
   * - Worst hold slack at SS and FF
     - +17.0 and +9.0 ps
     - +13.0 and +6.2 ps
     - rel12, rel14b
   * - Placed cells
     - 65,523 (715 spares among them)
     - 65,424 (715 spares among them)
     - rel12, rel14b
   * - Static IR drop, bumps at 50 um
     - 1.28%
     - 1.46% (10.2 mV)
     - rel12, rel14b

A top level that balances its clock against the block's latency takes release 1.3's views, whose mean arrival
is 14.6 ps later at SS than release 1.2's.

Release 1.2 against release 1.1
-------------------------------

Release 1.2 changes no pin, outline, macro, clock or port budget. It adds the sign-off mode ``scan_enable``
(section Test), 715 spare cells (section Spare cells) and a planned top of the clock tree (section Clock tree).
What the top level sees change:

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Figure
     - release 1.1
     - release 1.2
     - Run
   * - Power in the workload (estimate, with 12.4 mW stated for the SRAMs)
     - 45.1 mW
     - 44.8 mW
     - rel11c, rel12
   * - Mean clock arrival of ``core_clk`` at the registers, SS and FF
     - 447.6 and 261.6 ps
     - 299.7 and 180.0 ps
     - rel11c, rel12
   * - Port registers against the mean arrival, SS, ``func`` (bar 44.45 ps)
     - 38.9 ps (latent group)
     - 26.5 ps (result group)
     - rel11c, rel12
   * - SRAM clock pins ahead of the register mean, FF
     - 130.9 to 150.4 ps
     - 55.7 to 89.6 ps
     - rel11c, rel12
   * - Worst setup slack at SS, func
     - +18.2 ps
     - +16.0 ps
     - rel11c, rel12
   * - Worst hold slack at SS and FF
     - +7.8 and +7.0 ps
     - +17.0 and +9.0 ps
     - rel11c, rel12
   * - Placed cells
     - 70,028
     - 65,523 (715 spares among them)
     - rel11c, rel12
   * - Static IR drop, bumps at 50 um
     - 1.28%
     - 1.28%
     - rel11c, rel12

The shorter insertion comes from the planned top of the tree, which takes out the tree builder's delay
buffers. The port budgets count from the mean arrival at each corner (section Reference of the port budgets),
so a top level that balances its clock against the block's latency takes release 1.2's views.

Release 1.1 against release 1.0
-------------------------------

Release 1.1 changes no pin, outline, macro, clock, mode or port budget: its pin map equals release 1.0's pin by
pin (Release 1.1 run, section Run rel11c). What the top level sees change:

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Figure
     - release 1.0
     - release 1.1
     - Run
   * - Power in the workload (estimate, with 12.4 mW stated for the SRAMs)
     - 57.4 mW
     - 45.1 mW
     - release, rel11c
   * - of which the clock network, sequential, combinational and repair cells
     - 10.3, 10.1, 4.1 and 1.5 mW
     - 3.7, 4.8, 3.9 and 1.2 mW
     - release, rel11c
   * - Energy of the workload run (31.1 us)
     - 1,786 nJ
     - 1,403 nJ
     - release, rel11c
   * - Mean clock arrival of ``core_clk`` at the registers, SS and FF
     - 311.9 and 184.9 ps
     - 447.6 and 261.6 ps
     - release, rel11c
   * - Port registers against the mean arrival, SS (bar 44.45 ps)
     - 28.4 ps
     - 38.9 ps (latent group)
     - release, rel11c
   * - SRAM clock pins ahead of the register mean, SS
     - 67.7 to 126.9 ps
     - 232.6 to 253.2 ps
     - release, rel11c
   * - Worst setup slack at SS, func
     - +0.19 ps
     - +18.2 ps
     - release, rel11c
   * - Worst hold slack at SS and FF
     - +11.9 and +1.2 ps
     - +7.8 and +7.0 ps
     - release, rel11c
   * - Static IR drop, bumps at 50 um
     - 1.35%
     - 1.28%
     - release, rel11c

The longer insertion comes from the clock gates and the balancing of the gated branches against the free
tree (Release 1.1: power and margin). The port budgets count from the mean arrival at each corner (section
Reference of the port budgets), so a top level that balances its clock against the block's latency takes
release 1.1's views, not release 1.0's.

Known limits and open items
---------------------------

Release 1.2's sign-off ended SIGNOFF PASS with every goal met; its release bars failed on the two mutant goals
alone. The figures that leave little room, and the open items, are:

.. list-table::
   :header-rows: 1
   :widths: 34 50 16

   * - Item
     - Figure
     - Run
   * - Sign-off verdict on the final layout
     - SIGNOFF PASS, pending list empty (NTD releases, section Release 1.2)
     - rel12
   * - Worst setup slack at SS, func
     - +16.0 ps, ``cfg_abort`` to the enable of ``u_gather.u_wave_gate``; then +20.1 ps, from
       ``u_gather.rotate_selects_q[75]`` to ``tile_wdata[252]``
     - rel12
   * - Worst hold slack, every mode
     - +9.0 ps at FF, +17.0 ps at SS
     - rel12
   * - Worst slew against Liberty's 320 ps
     - 301.6 ps at SS, 253.8 ps at FF
     - rel12
   * - Clock slew at the register pins against 60 ps, TT
     - 50.4 ps (``first_word_slab``)
     - rel12
   * - Port registers against the mean arrival, bar 44.45 ps
     - 26.5 ps (``res_data[13]``, SS)
     - rel12
   * - SRAM clock lead over the register mean
     - 55.7 to 89.6 ps at FF, inside the window of 50 to 105 ps (section Clock tree)
     - rel12
   * - Hold cells in the final database
     - 1,184 against the flow's goal of 1,200; 593 of them on input-port paths
     - rel12
   * - Mutants caught
     - 27 of 30 with the access bench; 26 of 30 (86.7%) and 19 of 20 control mutants by the design's own bench
       alone, which a release counts: the locked bars of 85% and 70% are met, the project's goals of 90% and
       100% are not (NTD releases, section Release 1.2)
     - rel12, rel12-release
   * - Release 1.0's release bars
     - 25 of 30 (83.3%) by the design's own bench alone, bar 85% (NTD releases, section Release bars)
     - release, mut-own

The timing views are written from the database that was signed off.
The mode ``scan_enable`` times the change of ``scan_en`` at every scan flip-flop and clock gate, chain 7's
``apb_clk`` flip-flops on ``apb_clk`` (section Test). The power and the IR drop are estimates on
the abstract SRAM models (section Power).
