NTD specification
=================

The neural texture decoder (NTD) turns the filtered latent vectors of a wave of 32 texels into eight UNORM8
channels for each texel. It evaluates a 32-32-32-8 INT8 network for every texel of the wave on an
output-stationary multiply-accumulate array of ``ROWS`` texel rows by 8 output columns. One instance sits in
each shader core. The block is hardened flat on ASAP7 at 1.125 GHz and contains six single-port SRAM macros.

A wave command arrives on the south edge with a wave ID, a material slot and a 32-bit active mask. The texture
L1 returns the wave's latents on four 128-bit lanes on the north edge, one beat for each texel. The gather
crossbar rotates and selects 16-bit feature pairs from the four lanes and writes one 256-bit texel word a cycle
into a tile buffer bank. Once the gather is complete and the array is free, the sequencer runs the three layers
over every texel group of the wave. The operand staging loads each group's input vectors from the tile buffer
for layer 1 and from an activation buffer for layers 2 and 3. The active weight slab supplies one weight to
each column in every step, and the requantizer turns the sums of each pass into INT8 activations or UNORM8
results. Results leave on the south edge in texel order.

The gather side and the compute side are decoupled by pairs of buffers. The gather fills one tile buffer bank
while the array computes from the other, and one weight slab loads while the other is read, so the next wave's
gather and weights are hidden behind the current wave's compute. This decoupling is taken from the memory tier
of RAICHU (Rendering Acceleration Integrating CGRA architecture for Unified VR Pipelines), section 4.1, which
describes its data access engine and shared buffers. The reconfigurable array of that design is not used.

The block also carries the load/store unit's 272-bit shared-memory return bus from the west edge to the east
edge through two register ranks. The bus shares only ``core_clk`` and the floorplan with the decoder.

The ports, registers, data formats and transfer rules are specified in NTD interface. This document
describes how the block meets them.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Target
   * - ``core_clk``
     - 889 ps (1.125 GHz), setup uncertainty 27 ps, hold uncertainty 8 ps
   * - ``apb_clk``
     - 10 ns, asynchronous to ``core_clk``, setup uncertainty 300 ps, hold uncertainty 8 ps
   * - Modes
     - ``func`` with ``scan_en`` at 0, ``shift`` with ``scan_en`` at 1 and both clocks at 10 ns, and
       ``scan_enable`` with ``scan_en`` free and both clocks at 10 ns
   * - Setup
     - SS, 0.63 V, 100 C, with 5% OCV on cells and nets
   * - Hold
     - SS and FF, with 5% OCV
   * - Threshold voltage
     - SLVT at most 28% of cells (planned under 20%), LVT and RVT free
   * - Utilization
     - 46% at RTL freeze, outline twice as wide as tall and fixed from then on
   * - Routing layers
     - M1 to M7 for signals, M8 and M9 for the chip grid
   * - Static IR drop
     - at most 3% on each rail
   * - Wave time
     - ``G x 288`` cycles, 2,304 at ``ROWS = 4``
   * - Turnaround
     - at most 8 cycles from a wave's last latent beat to its first multiply, on an idle array
   * - Pass-through latency
     - exactly 2 cycles, bit order preserved

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 28 8 64

   * - Module
     - Clock
     - Function
   * - ``ntd``
     -
     - top level, wiring only
   * - ``ntd_lat_in``
     - core
     - a two-entry skid buffer for each lane, beat assembly and classification, tag decode
   * - ``ntd_gather``
     - core
     - lane rotation stage, 32-to-16 pair select stage, tile write, group 0 copy into the staging, select and
       shift copies for each wave slot
   * - ``ntd_seq``
     - core
     - command queue, wave slots, tile bank and slab ownership, layer, group, pass and step counters, result
       credit
   * - ``ntd_stage``
     - core
     - two operand staging buffers of ``ROWS`` x 256 bits, byte select for each step
   * - ``ntd_mac_array``, ``ntd_mac``
     - core
     - ``ROWS`` x 8 processing elements with operand, product and accumulator registers, and the drain
       registers
   * - ``ntd_requant``
     - core
     - bias add, shift, rounding and saturation, eight lanes
   * - ``ntd_result``
     - core
     - result FIFO and the south result port
   * - ``ntd_regs``
     - core
     - layout table, shifts, enable, counters, error status, and the core side of the register crossing
   * - ``ntd_apb``
     - apb
     - APB slave and the APB side of the register crossing
   * - ``ntd_passthru``
     - core
     - the two register ranks of the shared-memory return bus
   * - ``ntd_sram_64x256``, ``ntd_sram_256x128``, ``ntd_sram_128x64``
     - core
     - macro wrappers
   * - ``ntd_clock_gate``, ``ntd_sync``, ``ntd_reset_sync``
     -
     - clock gate, two-flop synchronizer and reset synchronizer wrappers

Memories
--------

All six memories are single-port fakeram macros of the ASAP7 kit. Their pins sit on the left edge on M4. The
kit provides only a typical Liberty view for them, which gives read data 218 ps after the clock and requires
50 ps of hold on every input at every corner. Timing figures that rest on these views are estimates. The kit
ships no simulation model for them, so each wrapper is simulated with the project's own model.

.. list-table::
   :header-rows: 1
   :widths: 18 18 20 44

   * - Instances
     - Macro
     - Size (um)
     - Word and use
   * - ``u_tile0``, ``u_tile1``
     - fakeram7_64x256
     - 33.25 x 46.8
     - One texel a word, latent ``k`` in bits ``8k+7:8k``. Words 0 to 31 hold one wave and words 32 to 63 are
       unused. The gather writes one bank while layer 1 reads the other.
   * - ``u_act0``, ``u_act1``
     - fakeram7_128x64
     - 16.72 x 21.6
     - Word ``4t + q`` holds outputs ``8q`` to ``8q+7`` of texel ``t``, output ``8q + c`` in byte ``c``.
       Layer 1 writes ``u_act0`` and layer 2 reads it. Layer 2 writes ``u_act1`` and layer 3 reads it.
   * - ``u_slab0``, ``u_slab1``
     - fakeram_256x128
     - 16.72 x 84
     - One material's weight slab image of 162 words, as in NTD interface, section Data formats. The array
       reads one slab while the other loads.

Each tile bank has its own address, chip enable and write enable registers, and only the write data register
is common to the two banks. A common address would force a collision between one wave's last layer 1
read and the next wave's first gather write.

Accesses
^^^^^^^^

An access is a cycle in which ``ce`` is high at a wrapper's port. It is a write when ``we`` is high as well
and a read otherwise, and ``we`` is never high without ``ce``. ``ntd_sram_64x256`` connects its ports to the
macro pins, so a tile bank sees each access in the cycle in which it is asserted. ``ntd_sram_128x64`` and
``ntd_sram_256x128`` register their ports, and their macros see each access one cycle later.

Every access serves one wave and one layer, which follow from the instance and the address. The tile banks
serve layer 1. ``u_act0`` is written by layer 1 and read for layer 2, and ``u_act1`` is written by layer 2 and
read for layer 3. Slab words 0 to 63 and 144 to 151 serve layer 1, words 64 to 127 and 152 to 159 layer 2,
and words 128 to 143, 160 and 161 layer 3. A wave whose mask is not empty takes the accesses below, with
``G = ceil(32 / ROWS)``, and the accesses of a run are the sums over its waves. The tile bank is the one that
the wave is given when its command transfers (``u_tile0`` when both are free), and the slab is the one that it
computes from.

.. list-table::
   :header-rows: 1
   :widths: 16 10 22 16 12 12 12

   * - Instance
     - Access
     - Gather and weight phase
     - Layer 1
     - Layer 2
     - Layer 3
     - Wave
   * - Tile bank
     - write
     - ``N``
     - 0
     - 0
     - 0
     - ``N``
   * - Tile bank
     - read
     - 0
     - ``32 - ROWS + B``
     - 0
     - 0
     - ``32 - ROWS + B``
   * - ``u_act0``
     - write
     - 0
     - 128
     - 0
     - 0
     - 128
   * - ``u_act0``
     - read
     - 0
     - 0
     - 128
     - 0
     - 128
   * - ``u_act1``
     - write
     - 0
     - 0
     - 128
     - 0
     - 128
   * - ``u_act1``
     - read
     - 0
     - 0
     - 0
     - 128
     - 128
   * - Slab
     - write
     - 162 with a weight phase, else 0
     - 0
     - 0
     - 0
     - 162 or 0
   * - Slab
     - read
     - 0
     - ``72G - f``
     - ``72G``
     - ``18G``
     - ``162G - f``

At ``ROWS = 3`` (``G = 11``) these are the following counts.

.. list-table::
   :header-rows: 1
   :widths: 16 10 22 16 12 12 12

   * - Instance
     - Access
     - Gather and weight phase
     - Layer 1
     - Layer 2
     - Layer 3
     - Wave
   * - Tile bank
     - write
     - ``N``, 32 at a full mask
     - 0
     - 0
     - 0
     - ``N``
   * - Tile bank
     - read
     - 0
     - ``29 + B``
     - 0
     - 0
     - ``29 + B``
   * - ``u_act0``
     - write / read
     - 0 / 0
     - 128 / 0
     - 0 / 128
     - 0 / 0
     - 128 / 128
   * - ``u_act1``
     - write / read
     - 0 / 0
     - 0 / 0
     - 128 / 0
     - 0 / 128
     - 128 / 128
   * - Slab
     - write
     - 162 or 0
     - 0
     - 0
     - 0
     - 162 or 0
   * - Slab
     - read
     - 0
     - ``792 - f``
     - 792
     - 198
     - ``1,782 - f``

``N`` is the number of latent beats that the gather writes for active texels, which is the number of active
texels unless a texel is sent again. ``B`` counts the group 0 texels that are read back, which are the active
texels below ``ROWS`` that the gather wrote before the staging buffer was free for the wave (section
Turnaround). The others are copied into the staging from the select register without a read. A wave gathered
while the array is idle has ``B = 0``. In a sustained run the next wave's gather ends before the current
wave's last layer 3 group, so ``B`` is the number of active texels in group 0, and a full wave takes 32 tile
reads. ``f`` is 1 when word 0 of the wave's first pass comes from the copy that the gather keeps rather than
from the slab. That is the case when no pass is running at the moment the word is fetched and the latest
weight phase since the last core reset or abort loaded the wave's slab, word 0 included. Otherwise ``f`` is 0,
as for every wave whose first pass directly follows the previous wave's last.

The tile reads, the activation accesses and the slab reads do not depend on the mask, because every texel slot
up to 31 is loaded, computed and requantized whether it is active or not. Slots past 31 are never accessed. A
pass reads the 16 slab words ``16p`` to ``16p + 15`` above its layer's first word (0, 64 or 128) and its two
bias words ``144 + 8l + 2p`` and ``145 + 8l + 2p``, where ``l`` is 0, 1 or 2 for layers 1 to 3 and ``p`` is the
pass within the group (0 in layer 3). That is 18 reads in each of the ``4G``, ``4G`` and ``G`` passes of the
three layers. A weight phase writes one slab word for each weight entry whose tag is below 162, so 162 in
normal operation. A wave with an empty mask takes the writes of its weight phase and no other access.

.. list-table::
   :header-rows: 1
   :widths: 16 48 36

   * - Instance
     - Enables
     - Idle
   * - Tile bank
     - Writes as the gather takes the wave's beats. Read-backs once the staging buffer is free for the wave.
       One read for each texel slot of the next group up to 31, in consecutive cycles, as the first pass of
       each of layer 1 groups 0 to ``G - 2`` is started.
     - While no wave holds it, and from its wave's last layer 1 read, after which the bank is returned and
       can take the next wave's gather during layers 2 and 3.
   * - ``u_act0``
     - One write for each texel slot up to 31 in the cycles after each layer 1 pass, so the last pass's writes
       fall in the first pass of layer 2. Reads of layer 2 group 0 during the last layer 1 group, and of group
       ``g + 1`` during layer 2 group ``g``.
     - From the reads of the last layer 2 group, which are done during group ``G - 2``, until the next wave's
       first layer 1 pass ends, so through the whole of layer 3.
   * - ``u_act1``
     - As ``u_act0``, one layer later.
     - From the reads of the last layer 3 group until the next wave's first layer 2 pass ends, so through the
       whole of layer 1.
   * - Slab of the computing wave
     - Word 0 of a pass from step 28 of the previous pass, or on an idle array as soon as the wave has started
       its gather with its weights loaded. Word 1 in the cycle in which the pass is started, words 2 to 15 in
       the even steps 0 to 26, and the bias words in steps 7 and 9. Each read reaches the port in the cycle
       after the one that requests it.
     - In the other 14 cycles of each pass, and while no wave computes from it, except for word 0 read ahead.
   * - Slab being loaded
     - One write for each weight entry taken from lane 0, at most one a cycle, from when no wave that uses the
       slab is waiting or computing.
     - Outside its weight phase.

No enable is asserted while no wave is in the block. A credit stall between layer 3 passes adds no access,
since the next pass's word 0 is read once however long the stall lasts.

In the cycle in which a core reset reaches the logic, an enable registered at the edge before can still be
asserted, so each wrapper can take one access whose data nothing uses. No enable is asserted from the next
cycle on, and the first one after the reset is a slab write of the first command's weight phase.

A gather abort stops the gather side only. A weight entry taken in the cycle before the abort edge is still
written in the first cycle after it, and a latent beat taken in one of the two cycles before the edge is still
written within the first two cycles after it. From the third cycle on, the waves that the abort drops take no
access, read-backs and word 0 read ahead included. Waves whose gather has completed keep the accesses above
while ``ABORT`` is 1. A word 0 that was read ahead for a new wave's first pass is discarded by the abort and
fetched again, so a wave that the abort keeps can take one slab read more than the tables give.

Wave schedule
-------------

Passes, groups and layers
^^^^^^^^^^^^^^^^^^^^^^^^^

Each array row holds one texel and each column one output. In every cycle each row takes one input activation
and each column one weight, so one step advances every processing element by one input. A pass is 32 steps and
produces 8 outputs for ``ROWS`` texels. A group of ``ROWS`` texels takes four passes in layer 1, four in
layer 2 and one in layer 3, which is 9 x 32 = 288 cycles. The wave runs layer by layer over all ``G =
ceil(32 / ROWS)`` groups, so it takes ``G x 288`` cycles with no idle cycle between passes, groups or layers.

A texel needs 32 x 32 + 32 x 32 + 32 x 8 = 2,304 multiply-accumulates. At ``ROWS = 4`` the 32 elements do the
wave's 73,728 in 2,304 cycles with none idle. Other values leave texel slots past 31 in the last group. These
slots take zero operands, and their results are never written or sent, so no memory address past the last
texel is touched.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - ``ROWS``
     - 3
     - 4
     - 5
   * - Groups ``G``
     - 11
     - 8
     - 7
   * - Wave time ``G x 288`` (cycles)
     - 3,168
     - 2,304
     - 2,016
   * - Texel slots past 31
     - 1
     - 0
     - 3
   * - Array use
     - 97%
     - 100%
     - 91%
   * - Result FIFO depth ``2 x ROWS``
     - 6
     - 8
     - 10
   * - First result latency ``R``
     - 2,851
     - 2,083
     - 1,827

``ROWS`` is planned at 4 and may be set from 3 to 5. It is chosen from the cell count of the trial synthesis as
the value that comes nearest the planned 50,000 cells. The trial synthesis (runs record "Texel rows from the
trial synthesis") gave 65,345 cells at 3, 72,522 at 4 and 80,113 at 5, so ``ROWS`` is 3. The wave time is then
3,168 cycles, which is ``G x 288`` at three rows as the requirements state it.

Staging and memory ports
^^^^^^^^^^^^^^^^^^^^^^^^

The operand staging holds two buffers of ``ROWS`` 256-bit vectors, 2,048 bits at ``ROWS = 4``. While the array
computes a group from one buffer, the other loads the next group. Layer 1 loads take one tile read a texel and
layers 2 and 3 take four activation reads a texel. A group lasts 128 cycles in layers 1 and 2 and 32 cycles in
layer 3, so the busiest load is layer 3 at ``ROWS = 5`` with 20 reads in 32 cycles. Step ``k`` of a pass
selects byte ``k`` of each row's vector as that row's activation.

Layer 1 and 2 results are written into the activation buffers one row a cycle, ``ROWS`` writes a pass. In the
last group of a layer the next layer's first group loads from the buffer that is being written, so a write
always wins over a staging read in the same cycle, and the read follows in the next free cycle. At ``ROWS = 4``
that group has 16 writes and 16 reads in 128 cycles.

A slab word holds the weights of eight outputs at two inputs, so it serves two steps, and the active slab is
read every other cycle, 16 times a pass. The pass's eight INT32 biases take two more reads, four to a word. The
slab port is therefore busy in 18 of the 32 cycles of a pass, and the 14 free cycles leave room to place the
bias reads and to read a pass's first word ahead. The loading slab is a separate macro, so weight loading never
competes with these reads.

Read data leave a slab 218 ps after its clock (estimate). This leaves 889 - 27 - 218 = 644 ps, less the setup
time, for the slab select and the wire to the weight registers. The slabs stand at the west and east ends of
the array, so that wire can be up to about 220 um long.

Drain, requantizer and result credit
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

At the end of each pass the accumulators hand their sums to the drain registers in the same edge in which they
restart with the next pass's first product, so the array never idles between passes. The requantizer takes one
drain row a cycle, ``ROWS`` cycles a pass, and is idle for the rest of the pass. Layer 3 results enter the
result FIFO, whose depth is ``2 x ROWS``. Texels outside the active mask are computed but never sent.

The accumulators and drain registers are 21 bits wide. A pass sums 32 products of two INT8 values, each at most
2^14 in magnitude, so every sum lies within 2^19 and is exact in 21 signed bits. The INT32 accumulation of the
requirements is therefore exact, and its upper 11 bits, which can only repeat the sign, are not stored. The bias
add takes the 21-bit sum sign-extended to 33 bits.

The array never stops inside a pass. Before a layer 3 pass starts, the sequencer requires free FIFO entries for
that pass's ``ROWS`` results and for every result not yet in the FIFO, which counts the requantizer, the drain
registers and the pass that ends in the same edge. At ``ROWS = 4`` with ``res_ready`` low from the start of
layer 3, the first pass finds 8 free entries and needs 4. The second pass starts in the edge in which the first
ends and needs 4 for itself and 4 for the first, exactly the 8 that are free. At the start of the third pass
the first pass's results occupy 4 entries and the second pass's 4 results are still to come, so the third pass
waits for ``res_ready``. Under backpressure this stalls every other pass. With ``res_ready`` high the FIFO is
empty again long before the next pass starts, and no pass waits. A depth of ``2 x ROWS`` is therefore the least
that never stalls the array when results are taken at once. ``res_ready`` never reaches the array's clock
enables.

Latencies
^^^^^^^^^

Layer 3 of a wave starts 8G passes after its first products, once layers 1 and 2 are done. The drain
registers take the sums of the first layer 3 pass 32 cycles later, which is ``32 x (8G + 1)`` cycles after the
edge that captured the first products. Three more edges carry the first row through the requantizer and the
result FIFO to the result port, so the first result is offered ``R = 32 x (8G + 1) + 3`` cycles after that
edge, 2,083 at ``ROWS = 4``. With the turnaround of 5 cycles, a wave that
starts on an idle array offers its first result 2,088 cycles after its last latent beat. The requantizer may
have fewer than eight lanes if every pass's rows leave it within the next pass and ``R`` is kept.

The gather of a wave needs at most 162 + 32 + ``ROWS`` port cycles, 198 at ``ROWS = 4``, against a wave time of
2,304, so it is hidden when the latents arrive in time.

Gather and weight loading
-------------------------

Lanes and phases
^^^^^^^^^^^^^^^^

Each lane is a plain valid/ready interface with its own two-entry skid buffer. ``lat_ready[l]`` is a register
that depends only on that buffer, so a lane never waits for another to transfer. Entries are assembled and
classified at the four buffer heads, according to the phase of the wave that is gathering. The exact rules,
including the cycle from which an entry on lanes 1 to 3 is kept for the latent phase, are given in NTD
interface, section Latent return lanes.

A wave has a weight phase when its material differs from that of the previous accepted command, and when it
is the first command accepted after a core reset or after a gather abort. Lane 0 is read once the slab that the
wave will use is free, which is when the last wave using it has finished layer 3. In the weight phase lane 0's
head is taken alone and each entry is written at the slab word in its tag. The slab that the wave loads is the
one that the previous command's wave does not use, and after an abort the one that the last wave to complete
its gather does not use. A wave with the same material as its predecessor reuses its slab.

The phase length is decided at the port, where ``ntd_lat_in`` counts lane 0 entries and stray entries on lanes 1
to 3 from the edge at which the wave starts gathering. The phase takes 162 lane 0 entries plus one for each
complete stray beat, which is a stray entry on each of lanes 1, 2 and 3, so a surplus beat on all four lanes
that runs into the phase leaves the lanes aligned. The lane 0 entry that ends the phase is marked as it enters
its buffer, and the gather ends the phase when it takes the marked entry, so the gather keeps no count of
its own.

In the latent phase a beat is taken when all four heads hold an entry. Its texel is lane 0's. The beat passes
the rotation stage and the select stage with its wave slot, so beats of consecutive waves can follow each
other without a gap and each is formed with its own wave's select entry. The gather completes when every
active texel has been written. A wave with an empty mask takes its weight phase like any other, then retires
without compute and frees its tile bank, so that the next wave finds its slab loaded.

The command port accepts a wave when a tile bank is free. A bank is freed when its wave's layer 1 has read the
last group. At most three waves are then in the block: one gathering, one waiting and one computing. Three wave
slots hold each wave's ID, mask, material, select entry and shift amounts, copied when the command transfers.

Errors, stray lanes and abort
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The tag carries no wave ID, so beats of a wave must follow all beats of earlier waves, and a beat that arrives
after its wave's gather has completed is taken as the next wave's. The following cases are counted in
``ERRORS``, and each sets the sticky ``STATUS.ERROR`` bit:

* a weight entry whose tag is 162 or more, which is dropped but still counts towards the 162,
* an entry on lanes 1 to 3 that transfers during a weight phase, which is dropped,
* a latent beat whose lanes name different texels, which is written at lane 0's texel,
* a latent beat for a texel outside the active mask, which is dropped,
* a second latent beat for a texel, which overwrites the first.

Because the weight phase grows by one entry for each complete stray beat and stray entries on lanes 1 to 3
are dropped, the lanes can only lose alignment through a surplus entry on lane 0 alone. Such an entry that
lands in a weight phase is taken as a weight, so the last true weight spills into the latent phase and lane 0
then runs one entry ahead of the other lanes. The beats that follow pair different texels and are counted,
and the wave may not complete.

Software recovers with a gather abort. ``CTRL.ABORT`` is a level, and idle lanes are not used to find a wave
boundary, since the next wave's entries can follow without a gap and a short L1 miss can open a gap inside a
wave. While ``ABORT`` is 1 the command port is closed and every lane entry is taken and discarded, uncounted.
When it is set, every accepted wave whose gather has not completed is dropped and its tile bank returned. Waves
whose gather has completed are computed and deliver their results. The first command after the abort takes a
weight phase, so a slab that was partly loaded or corrupted by a stray entry is loaded again, and the texture
unit reissues the dropped waves once ``ABORT`` is cleared.

After a core reset the lanes discard in the same way until the first command transfers, so beats that L1 still
owed from before the reset never reach a weight phase.

Crossbar
^^^^^^^^

The crossbar takes 544 bits from the north edge (four lanes of 128 data bits and an 8-bit tag) and writes a
256-bit word near the centre. The rotation stage turns each lane by its own rotation, so rotated pair ``p`` is
input pair ``(p + rotation) mod 8``. Each data bit feeds an 8-to-1 multiplexer, 4,096 inputs in all. The select
stage sets destination pair ``d`` to rotated source pair ``select[m][d]``, so each of its 256 output bits is a
32-to-1 multiplexer, and each of the 512 rotated bits fans out to 16 destinations, 8,192 inputs in all. The
rotated bits must reach the whole width of the word, so if each runs once along the crossbar band, the band
needs 512 horizontal wires. An 18 um band has 375 tracks on M4 (48 nm pitch) and 281 on M6 (64 nm), and the
512 wires take 78% of them before power straps, which is why the band is planned at about 40% cell density.
These figures are estimates, and the placement run records the real congestion.

Turnaround
----------

The turnaround is counted from the edge that accepts the wave's last latent beat (edge 0) to the edge that
captures the wave's first products, with the array idle.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Captured
   * - 1
     - rotated lanes
   * - 2
     - selected 256-bit word, tile address and wave slot (the select register)
   * - 3
     - tile buffer write, and the free staging buffer when the texel belongs to group 0
   * - 4
     - operand registers, with the activation byte and weight byte of step 0
   * - 5
     - product registers, the first multiply

The first products land at edge 5, 3 cycles inside the bound of 8. The sequencer learns at edge 1 that the
gather will be complete after edge 3, and the slab's first word has been read ahead. Behind an empty-mask wave
whose gather completes at edge 0 the first word is fetched a cycle later, and the first products land at edge 6.
The path from the select register to the staging is about 60 um long and has a whole cycle.

The tile bank is single-port, and a wave whose beats arrive back to back writes it at every edge from -28 to 3.
If group 0 had to be read back after the last write, texels 0 to 3 would be read at edges 4 to 7 and the first
products would land at edge 10. For this reason every group 0 word is copied into the free staging buffer from
the select register in the same edge as its tile write, and the last beat needs no read back.

The free staging buffer for the next wave is the one not in use, which is from the start of the current wave's
last layer 3 group, or from the moment the array goes idle. Group 0 texels written before the buffer became
free are read back from the tile bank as soon as it frees. If the gather is then using every port cycle,
``lat_ready`` is held low for up to ``ROWS`` cycles to make room for these reads. That gap lies before the
wave's last beat, so it does not count against the bound. ``TURNAROUND`` records the figure for each wave that
starts computing.

Requantization
--------------

Each output is ``v = acc + bias`` in 33 bits, shifted right arithmetically by the layer's amount (0 to 31) with
rounding half away from zero, and saturated. Hidden layers saturate to 0 to 127 as INT8, which includes the
ReLU. The output layer saturates to 0 to 255 as UNORM8. A sum of 32 products of INT8 values never exceeds 2^19
in magnitude, so the 32-bit accumulator never overflows, and its add and feedback stay within one cycle. Both
saturation ranges start at 0, so a negative ``v`` always gives 0, and for ``v >= 0`` the rounding is ``(v +
2^(s-1)) >> s`` when ``s > 0``. The three shift amounts and the material's select entry are copied for each
wave slot when its command transfers, so a register write during traffic takes effect from the next accepted
wave.

Register access and crossings
-----------------------------

``ntd_apb`` is the only logic on ``apb_clk``. Every register is in ``ntd_regs`` on ``core_clk``, so an APB
reset alone never disturbs a wave. The register map is given in NTD interface, section Registers.

Each APB access raises a level request that crosses to ``core_clk`` through a two-flop synchronizer, with
address, write data and direction held stable while it is high. The core-side responder performs the access
and raises an acknowledge that crosses back through another two-flop synchronizer, with read data and the
error bit held stable. ``apb_pready`` stays low meanwhile, and a new request is raised only after the previous
acknowledge has been seen to fall. Each crossing is bounded by a maximum delay of one ``core_clk`` period
(889 ps) without clock latency.

The responder is reset by ``apb_rst_n`` synchronized into ``core_clk``, not by the core reset. While the core
domain is in reset it answers every request with an acknowledge, the error bit set and zero read data, and
touches no register. Every request therefore gets exactly one acknowledge, and an access never waits for a
core reset to end.

Resets
------

``core_rst_n`` and ``apb_rst_n`` are active low and asynchronous at the pins. Each is synchronized into its own
domain by two flip-flops, and every reset inside the block is synchronous, since ASAP7 has no scan flip-flop
with an asynchronous reset. Both clocks must run during a reset.

A core reset alone drops every wave and result in flight. It clears tile and slab ownership, the layout table,
the shifts, the enable, the error status and the counters, and sets ``STATUS.CORE_RESET``, so that software sees
even a reset shorter than an ``apb_clk`` period. ``cmd_ready``, ``lat_ready`` and ``res_valid`` are gated by the
synchronized reset at the port, so they fall in the cycle in which the reset reaches the logic and no port
accepts a transfer while the logic behind it is in reset. They stay low until the reset leaves the logic, two or
three cycles after ``core_rst_n`` rises. Lane entries are then discarded until the first command transfers.

An APB reset alone returns both sides of the crossing to idle, with ``apb_pready`` low while it lasts. A write
whose request had already reached the core side completes, and any other access in progress is lost.

Data-path registers have no reset. The pass-through ranks keep passing during both resets. The exact outcome
of each reset at the ports is given in NTD interface, section Resets.

Pass-through
------------

``shm_in`` reaches ``shm_out`` through exactly two register ranks on ``core_clk``, with no enable, no reset and
no clock gate, and with bit order preserved. The latency is therefore exactly 2 cycles. Rank 1 stands within
about 20 um of the west pins and rank 2 within about 20 um of the east pins, for the port budgets given under
Clocking. The segment between the ranks crosses the block in a whole cycle along the corridor described under
Floorplan.

Scan and clock gating
---------------------

Full scan uses eight chains, balanced within 1%. Chain 7 holds the ``apb_clk`` flip-flops first and continues
into ``core_clk`` flip-flops through one lockup latch, which the sign-off configuration lists as an allowed
latch. The other seven chains hold only ``core_clk`` flip-flops. No chain ends on a synchronizer's first stage.

Flip-flops are mapped to types that have a scan twin and are swapped to ``SDFHx*`` after floorplanning, then
stitched in placement order. Once the clock tree is built, each chain is ordered again within its own members:
flip-flops on one leaf buffer stay together, and the leaves follow from the latest clock arrival to the
earliest, so that a shift path between leaves launches later than it captures. The first and last flip-flop
of each chain and chain 7's ``apb_clk`` head and lockup latch keep their places. ``SDFH`` gives only an
inverted output, so the chains invert. ``scan_out`` is constrained in ``func`` as well as in ``shift``,
because it is a live output in both.

The modes ``func`` and ``shift`` hold ``scan_en`` by case analysis at 0 and 1. The mode ``scan_enable``
leaves it free with both clocks at 10 ns and the south edge's budget of 440 ps, so that its change between
shift and capture is timed for setup and hold at every ``core_clk`` scan flip-flop and clock gate. Chain 7's
65 ``apb_clk`` flip-flops take ``scan_en`` too. As a crossing from ``core_clk`` its change would take the bound
of one functional core period from the mean ``core_clk`` arrival, on top of the budget, which leaves no time for
any buffer. In that mode ``scan_en`` therefore counts from ``apb_clk`` as well, with the same 440 ps budget
against the mean ``apb_clk`` arrival, and its change is timed for setup and hold at those flip-flops on
``apb_clk`` at 10 ns. The ``core_clk`` reference into the ``apb_clk`` flip-flops, and the ``apb_clk`` reference
into the ``core_clk`` ones, are the same change that the other reference times on the capturing clock; as
crossings they keep a bound of one 10 ns period and no hold check. The flow's constraints leave ``scan_en`` free as well, with eleven
``core_clk`` cycles for its setup, so that its hold gets repaired. Placement gives ``scan_en`` a tree of
buffers from its port buffer, in which every load sits below the same number of buffers.

Clock gates (``ICGx*``) with ``SE`` on ``scan_en`` cover the array registers, each staging buffer, the drain
registers and the input registers of the memory wrappers. The pass-through is never gated.

The register groups in the table below are gated as well, to save power. Each of them is loaded only under a
condition, yet without a gate it took the clock in every cycle, although the latent port is idle for most of a
wave and the configuration does not change during one. A gate's enable is the group's load condition, or a
wider one, and it includes the core reset where the group is reset, since the resets are synchronous. Registers
under a gate whose enable equals their load condition load on every gated edge. Where the enable is wider, the
load condition stays on the registers' inputs, so a group keeps its value in a cycle in which its gate opens
without it. The counts are for ``ROWS = 3``.

.. list-table::
   :header-rows: 1
   :widths: 14 38 10 38

   * - Unit
     - Registers
     - Flip-flops
     - Enable
   * - ``ntd_lat_in``
     - entry data, one gate for each lane and entry
     - 8 x 128
     - a push into that entry
   * - ``ntd_gather``
     - rotation stage
     - 600
     - all four lane heads valid
   * -
     - select stage
     - 264
     - ``rotate_valid_q``
   * -
     - select entries and shifts of the wave slots
     - 285
     - ``copy_layout``
   * -
     - weight word, its slab and address
     - 137
     - a weight beat taken
   * -
     - word 0 of the slab and its slab
     - 129
     - a weight beat for word 0 taken
   * -
     - gathering wave's slot, bank, mask, slab and gathered texels
     - 68
     - a wave starting or a latent beat taken
   * -
     - tile bank addresses
     - 10
     - a tile write, read-back or load
   * - ``ntd_regs``
     - enable, abort, shifts and layout table
     - 657
     - a write to one of them, or the core reset
   * -
     - captured access (direction, address, write data)
     - 26
     - a synchronized request captured
   * -
     - read data and error bit
     - 33
     - the access being performed
   * -
     - counters of waves, texels, errors and turnaround, one gate each
     - 112
     - the counter's event, or the core reset
   * - ``ntd_requant``
     - biases
     - 256
     - either bias load
   * - ``ntd_result``
     - storage array
     - 380
     - a push
   * -
     - output register
     - 76
     - a push, or a result stored behind the output register

The rotation stage has no load condition. It loads in every cycle in which its gate is open and is read only
behind ``rotate_valid_q``, which is set only for a beat taken with all four lane heads valid. The output
register's gate leaves out ``res_ready``, which arrives late in the cycle, and the register's own load enable
still picks the cycle in which it loads.

Floorplan
---------

Outline
^^^^^^^

The macros take 2 x 1,556 um2 (tile banks) + 2 x 1,404 um2 (slabs) + 2 x 361 um2 (activation buffers), which
is 6,643 um2. An estimate of about 9,000 um2 of standard cells for 50,000 cells gives 15,643 um2, which
at 46% needs 34,008 um2 of core. With the width twice the height this is 130.4 x 260.8 um, so the trial outline
is 260 x 130 um (33,800 um2, 46.3%). Utilization here is the cell area of the scan-inserted netlist plus the
macro area, over the core area.

The outline grows with the real area of the trial synthesis, recorded in the runs table, and is fixed at RTL
freeze. At the same area for each cell (0.18 um2), the design review's count of 60,000 to 70,000 cells would
give about 275 x 138 um to 290 x 145 um. The regions below are drawn for the trial outline and scale with it.

The RTL is frozen at the commit that added the port-recovery rules (f6a9697). Its netlist has 7,735 um2 of
standard cells, 682 um2 more once the flops are swapped to scan flops, and the macros' 6,643 um2. At 46% with the
width twice the height, and the height at the nearest multiple of 2.16 um, the core is 254.88 x 127.44 um
(32,482 um2, 46.4%). The die, which the abstract gives to chip integration, is exactly twice as wide as it is
tall. It adds 4.32 um to the core on the east and west and 2.16 um on the north and south, with the core centred,
and is 263.52 x 131.76 um (34,721.4 um2). This outline is fixed, and the core is no longer sized from the netlist.
A later change to the RTL needs a reason from a report, a review or a failing test.

Regions
^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 18 24 58

   * - Region
     - Place (um)
     - Contents
   * - North strip
     - y 112 to 130
     - the lane skid buffers under the ``lat_*`` pins (x 65 to 195), and the pass-through corridor from rank 1
       at the north-west corner to rank 2 at the north-east corner
   * - Crossbar
     - x 40 to 220, y 94 to 112
     - rotation and select stages
   * - Tile buffers
     - y 47 to 94, centre
     - ``u_tile0`` and ``u_tile1`` as a mirrored pair, pins facing a channel of about 18 um that holds the
       common write data register and the bank read multiplexer
   * - Activation buffers
     - y 47 to 94, beside the tile pair
     - ``u_act0`` west and ``u_act1`` east of the tile pair, pins towards the centre
   * - Array
     - x 19 to 241, y 0 to 45
     - staging, MAC array, drain registers, requantizer and result FIFO
   * - Slabs
     - x 0 and x 243, y 0 to 84
     - ``u_slab0`` west and ``u_slab1`` east, pins facing the array
   * - South edge
     - within the array band
     - command queue and sequencer centre-west, result port centre, APB and register file south-east

Macros and halos
^^^^^^^^^^^^^^^^

The macros are placed in the orientations R0 and MY only, so that their M4 pins stay on track, and each
carries a halo of 2 um. Their pins lie on the left edge as drawn, so MY turns them to the east.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Instance
     - Orientation
     - Pins face
   * - ``u_tile0``
     - MY
     - east, into the tile channel
   * - ``u_tile1``
     - R0
     - west, into the tile channel
   * - ``u_act0``
     - MY
     - east, towards the centre
   * - ``u_act1``
     - R0
     - west, towards the centre
   * - ``u_slab0``
     - MY
     - east, into the array
   * - ``u_slab1``
     - R0
     - west, into the array

The slab at x 0 ends at x 16.72 and its halo at 18.72, and the slab at x 243 starts its halo at 241, which
fixes the array band at x 19 to 241. The tile pair is 2 x 33.25 + 18 = 84.5 um wide. Placed from y 47, it ends
at y 93.8 and its halo at y 95.8, so over the tile pair the crossbar band keeps 16.2 um of its 18 um height.

Bands
^^^^^

Each band is sized from the trial synthesis' area of its own modules, at no more than about 60% local density,
and the crossbar band at about 40%.

.. list-table::
   :header-rows: 1
   :widths: 22 26 16 36

   * - Band
     - Size (um)
     - Area (um2)
     - Cell area at the planned density
   * - Array
     - 222 x 45
     - 9,990
     - 5,994 um2 at 60%
   * - Crossbar
     - 180 x 18, less 88.5 x 1.8 of tile halo
     - 3,081
     - 1,232 um2 at 40%
   * - North strip
     - 260 x 18
     - 4,680
     - 2,808 um2 at 60%

A quick mapping of the array's logic at ``ROWS = 4`` during the design review gave 5,197 um2, which is 52% of
the array band (estimate). The band densities of the trial synthesis and of the placement are recorded in the
runs table.

Pins and corridor
^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 14 12 34 40

   * - Edge
     - Pins
     - Span
     - Interfaces
   * - North
     - 552
     - x 68.2 to 195.4, about 0.23 um apart
     - latent return lanes
   * - South
     - 222
     - x 35.7 to 228.3, in five groups
     - command, results, APB, scan, clocks and resets
   * - West
     - 272
     - y 88.9 to 127.0, on M4 and M6 alternately
     - ``shm_in_data``, ``shm_in_tag``
   * - East
     - 272
     - y 88.9 to 127.0, on M4 and M6 alternately
     - ``shm_out_data``, ``shm_out_tag``

The spans are those of the abstract of run closure, in the die (``make pinmap`` lists them). The slabs and their
halos take the west and east edges up to about y 88.6, so the pass-through pins lie in the 38 um above them.
North and south pins are on the vertical layer M5, and west and east pins on the horizontal
layers M4 and M6.

The pass-through corridor runs along the north strip on M6 and M4. Its 272 wires take 41% of the 656
horizontal tracks of the 18 um strip. The lane buffers there are wired mostly north to south, on the vertical
layers, while the crossbar below needs the horizontal ones. Over the tile buffers M5 to M7 carry the pin
escapes of the mirrored pair, so the corridor does not cross there.

Clocking
--------

Clock tree
^^^^^^^^^^

``core_clk`` and ``apb_clk`` enter on the south edge. ``apb_clk`` clocks only ``ntd_apb`` in the south-east, and
its tree is small. The ``core_clk`` tree is built for the registers, with every clock gate inside it. The
pass-through ranks hang on ungated branches.

The SRAM clock pins are left off the register tree while it is built and are joined to it afterwards, at a
point that clocks them early. An SRAM needs 50 ps of hold on every input, 58 ps with the hold uncertainty, and
its inputs come from the wrapper's input registers beside its pins. Hold at the macro is met when the register's
clock arrival plus its clock-to-output delay and wire delay is at least the macro's clock arrival plus 58 ps.
Clocking the macro early by the shortfall removes chains of hold buffers on its inputs. The short registered
paths into the macro can spare that much setup margin, and the read path out of it gains the same amount.

The bound on the other side is hold out of the macro. Its read data leaves 218 ps after its clock, 196 ps with
the early derate of a typical-only view, so a macro clocked more than about 170 ps ahead of the registers that
take its data would miss their hold. The tree therefore aims at a lead of 60 to 72 ps at FF, which is about 100 to
120 ps at SS. Each macro's clock pin is driven by one or two buffers of its own from a tap of the ungated
``core_clk`` tree, since its 25 fF would slow any net of the tree; the tap and buffers are those whose measured
lead comes nearest the aim.

The window that the leads must meet comes from the macros' own paths on a routed layout. A lead change moves
hold into a macro and setup out of it one way, and setup into it and hold out of it the other, so each macro's
worst slacks give the leads at which every path keeps the flow's margins (setup 5 ps, hold 10 ps;
``flow/sram_paths.tcl``). On run rc1's routed and extracted layout, with leads of 60.1 to 71.1 ps, every
SRAM path kept those margins, and the six macros together allowed 45.1 to 112.9 ps at FF: the lower bound is
``u_act1``'s input hold at FF (26.0 ps at a lead of 61.1 ps), the upper one ``u_slab0``'s read-data hold at SS.
The window is 50 to 105 ps at FF, which keeps about 5 ps of that range for the estimate's error before
routing. The clock report of the flow gives each macro's lead at both corners and fails outside the window.

The tree builder uses LVT buffers (BUFx4 to BUFx12), and the clock wires are estimated at the resistance of M5,
where they run, rather than the platform's default for clock nets.

Port budgets
^^^^^^^^^^^^

Port delays count from the mean clock arrival at the registers, so the port registers are balanced to that
arrival. The internal budget of each interface is the period less the setup uncertainty and the external
delay.

.. list-table::
   :header-rows: 1
   :widths: 28 16 22 34

   * - Interface
     - External delay (ps)
     - Internal budget (ps)
     - Port registers
   * - North latent return
     - 360
     - 889 - 27 - 360 = 502
     - lane skid buffers and ``lat_ready`` registers under the pins
   * - South command
     - 440
     - 422
     - command queue, centre-west
   * - South result
     - 400
     - 462
     - result FIFO output, centre
   * - West pass-through in
     - 480
     - 382
     - rank 1, within 20 um of the pins
   * - East pass-through out
     - 440
     - 422
     - rank 2, within 20 um of the pins
   * - APB
     - 4,000
     - 10,000 - 300 - 4,000 = 5,700
     - ``ntd_apb``, south-east

On the pass-through, the 382 ps in the west less the port buffer and the setup of rank 1, and the 422 ps in the
east less the clock-to-output delay of rank 2 and the port buffer, each leave about 350 ps for the edge path.
That is far more than a 20 um wire needs, and the margin covers hold buffers and OCV. The wires between the
ranks, about 220 um long, get the whole cycle of 862 ps. The lane skid buffers stand under the north pins
for the same reason, so the long wires on to the crossbar start from registers.

Unregistered outputs
^^^^^^^^^^^^^^^^^^^^

``res_data`` and ``res_tag`` come from the output register of the result FIFO, ``apb_prdata`` and
``apb_pslverr`` from the completion registers of ``ntd_apb``, and ``shm_out_data`` and ``shm_out_tag`` from rank
2 of the pass-through. The other outputs pass through logic after their register.

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - Outputs
     - Logic
     - Reason
   * - ``cmd_ready``, ``lat_ready``, ``res_valid``
     - the port's register AND NOT the synchronized core reset, and for ``cmd_ready`` also AND NOT
       ``CTRL.ABORT``
     - They must fall in the cycle in which a core reset reaches the logic, while their registers clear only
       at the edge that ends that cycle. ``cmd_ready`` must also be low from the edge at which ``ABORT`` is
       set.
   * - ``apb_pready``
     - the completion register AND NOT the synchronized APB reset
     - It must be low from the cycle in which an APB reset reaches ``ntd_apb``, when the register can still
       hold the completing access.
   * - ``scan_out``
     - tied low in the RTL
     - The flow stitches the chains and drives each output from the last flip-flop of its chain.

Power grid
----------

M1 and M2 carry the standard cell rails. M5 and M7 straps run north to south and M6 straps east to west, sized
for the array's density. M8 and M9 carry straps at the chip grid's pitch, and the block's supply pins are on
M9. Signal routing stays on M2 to M7. The macros' supply pins on M4 are joined by the M5 straps over them.

IR drop is judged with the chip's bumps as feed points, not with every M9 strap. The bumps are taken at a
50 um pitch for each rail at the worst alignment, which places at least 5 x 2 = 10 bumps of each rail over the
260 x 130 um outline. Each bump feeds the M9 straps under its 16 um pad.

The block's power was estimated at about 53 mW before synthesis, in 33,800 um2, which averages 1.6 W/mm2 and
draws about 76 mA on each rail at 0.7 V, some 7.6 mA a bump. The macros count 2.5 mW for each 64x256 and
256x128 and 1.2 mW for each 128x64, 12.4 mW in all, as estimates for the abstract models. The limit is 3% of
the supply, 21 mV at 0.7 V.

At the average density a grid fed at one point a bump drops about 2.7%, and one fed along the straps under
each pad about 1.3% (estimates). The array band draws two to three times the average, so with the same straps
it would drop 2.6% to 3.9% fed under the pads, and 5.4% to 8.1% fed at one point. The array is therefore spread
over the wider band, and the straps over it are widened to about 1.6 times the conductance, which brings 3.9%
down to 2.5% if the drop scales with the current density. The trial IR analysis holds every band to 2.5%
(17.5 mV), which leaves 0.5% for the growth from trial to final power and for the typical-only SRAM views.

.. list-table::
   :header-rows: 1
   :widths: 26 24 50

   * - Band
     - Density against average
     - Budget in the trial IR analysis
   * - Array
     - 2 to 3
     - 2.5%, with widened straps
   * - Crossbar and north strip
     - from the trial power
     - 2.5%
   * - Tile buffers (1.6 W/mm2)
     - 1
     - 2.5%
   * - Slabs (1.8 W/mm2)
     - 1.1
     - 2.5%
   * - Activation buffers (3.3 W/mm2)
     - 2.1, over 361 um2 each
     - 2.5%

The trial IR analysis runs with the trial synthesis' power before the outline is frozen, and its result is
recorded in the runs table.

Measured figures
----------------

The testbench measures three figures against the targets.

.. list-table::
   :header-rows: 1
   :widths: 22 56 22

   * - Figure
     - Measurement
     - Bound
   * - ``wave_cycles``
     - Largest interval between the first results of consecutive waves, in the workload run of at least six full
       waves with the material changing every wave, latents presented as soon as the port is ready and
       ``res_ready`` high.
     - ``G x 288``, 3,168 at ``ROWS = 3``
   * - ``turnaround_cycles``
     - First result edge less the last latent beat edge less ``R``, for waves that start on an idle array, and
       checked against ``TURNAROUND``.
     - 8
   * - ``passthrough_cycles``
     - Cycles from ``shm_in`` to ``shm_out`` for a walking pattern over all 272 bits.
     - exactly 2
