NTD interface
=============

The neural texture decoder is seen through five interfaces: the wave command port and the result port on the south edge, the four latent return lanes on the north edge, the APB register interface on the south edge, and the shared-memory pass-through from the west edge to the east edge. Everything except the APB interface is on ``core_clk``.

All ``*_valid``/``*_ready`` pairs follow the usual rule. A transfer happens at a rising edge of ``core_clk`` at which both are high. A source holds its payload and its valid until the transfer happens. The block never makes a ``*_ready`` depend combinationally on the matching ``*_valid``.

Ports
-----

=================== === ===== ===== ======== =======================================
Port                Dir Width Edge  Clock    Meaning
=================== === ===== ===== ======== =======================================
``core_clk``        in  1     south clock    functional clock, 889 ps
``core_rst_n``      in  1     south async    core reset, active low
``apb_clk``         in  1     south clock    register interface clock, 10 ns
``apb_rst_n``       in  1     south async    APB reset, active low
``cmd_valid``       in  1     south core_clk a wave command is offered
``cmd_ready``       out 1     south core_clk the block takes a command
``cmd_wave_id``     in  6     south core_clk wave ID, returned in the result tag
``cmd_material``    in  3     south core_clk material slot
``cmd_active_mask`` in  32    south core_clk bit t set when texel t is active
``lat_valid``       in  4     north core_clk one valid per lane
``lat_ready``       out 4     north core_clk one ready per lane, registered
``lat_data``        in  512   north core_clk lane l is ``lat_data[128*l +: 128]``
``lat_tag``         in  32    north core_clk lane l is ``lat_tag[8*l +: 8]``
``res_valid``       out 1     south core_clk a result is offered
``res_ready``       in  1     south core_clk the receiver takes a result
``res_data``        out 64    south core_clk eight UNORM8 channels
``res_tag``         out 11    south core_clk wave ID and texel
``apb_psel``        in  1     south apb_clk  APB select
``apb_penable``     in  1     south apb_clk  APB access phase
``apb_pwrite``      in  1     south apb_clk  1 for a write
``apb_paddr``       in  12    south apb_clk  byte address
``apb_pwdata``      in  32    south apb_clk  write data
``apb_prdata``      out 32    south apb_clk  read data
``apb_pready``      out 1     south apb_clk  access complete
``apb_pslverr``     out 1     south apb_clk  access failed
``shm_in_data``     in  256   west  core_clk shared-memory return data
``shm_in_tag``      in  16    west  core_clk shared-memory tag and enables
``shm_out_data``    out 256   east  core_clk ``shm_in_data`` two cycles later
``shm_out_tag``     out 16    east  core_clk ``shm_in_tag`` two cycles later
``scan_en``         in  1     south both     scan shift enable, 0 in functional mode
``scan_in``         in  8     south both     scan chain inputs
``scan_out``        out 8     south both     scan chain outputs
=================== === ===== ===== ======== =======================================

``scan_en`` must be held at 0 in functional operation. ``scan_out`` is driven low until scan insertion.

Data formats
------------

A texel's latent vector is 32 signed INT8 values. Latent ``k`` of a texel sits in bits ``8k+7:8k`` of its 256-bit word, so destination pair ``d`` holds latents ``2d`` (low byte) and ``2d+1``.

Each lane beat is eight 16-bit pairs. Input pair ``q`` of lane ``l`` is ``lat_data[128*l + 16*q +: 16]``. In the latent phase the lane tag is ``{texel[4:0], rotation[2:0]}``, and the block forms the texel word in two steps.

#. Rotated pair ``p`` of lane ``l`` is input pair ``(p + rotation_l) mod 8`` of that lane.
#. Destination pair ``d`` is rotated source pair ``s = select[m][d]``, where ``s[4:3]`` names the lane and ``s[2:0]`` the rotated pair, and ``m`` is the wave's material.

In the weight phase lane 0's tag is the slab word address, 0 to 161.

The weight slab image of a material is 162 words of 128 bits. Byte ``b`` of a word is bits ``8b+7:8b``.

=============== ==================================================================================
Words           Contents
=============== ==================================================================================
0 to 63         layer 1. Word ``16p + j``, byte ``c`` is the weight of output ``8p + c`` at input ``2j``, byte ``8 + c`` at input ``2j + 1``
64 to 127       layer 2, laid out as layer 1
128 to 143      layer 3, outputs 0 to 7, word ``128 + j`` laid out as ``p = 0``
144 to 161      the 72 INT32 biases, bias ``i`` in word ``144 + i/4`` at bits ``32(i mod 4)+31 : 32(i mod 4)``
=============== ==================================================================================

Biases 0 to 31 belong to layer 1, 32 to 63 to layer 2 and 64 to 71 to layer 3. All weights and biases are signed.

Every output ``o`` of a layer is computed as ``acc = sum over j of x[j] * w[o][j]`` over the 32 inputs, exact in 32 bits. Then ``v = acc + bias[o]`` in 33 bits, and ``v`` is divided by ``2^s`` with rounding half away from zero, where ``s`` is the layer's shift. Hidden layers (1 and 2) saturate the result to 0..127. The output layer saturates it to 0..255. Layer 1 reads the latents, layer 2 the layer 1 outputs and layer 3 the layer 2 outputs, all as signed INT8.

A result carries the eight output channels, channel ``c`` in ``res_data[8c+7:8c]``, and ``res_tag = {wave_id[5:0], texel[4:0]}``.

Wave command port
-----------------

A command names a wave of 32 texels, its material and its active mask. ``cmd_ready`` is high when the enable bit is set, the abort bit is clear, the block is out of reset and a tile buffer bank is free. At most three waves are in the block at once: one gathering, one waiting and one computing. A bank is freed when its wave's layer 1 has read the last texel group.

A wave whose mask is zero is accepted like any other. It takes its weight phase if it has one, retires without computing, frees its bank and counts as a completed wave.

The register values that a wave uses (the three shift amounts and the material's sixteen selects) are copied when its command transfers. A register write that completes before a command transfers is used by that wave. A write whose setup cycle follows the transfer is used by later waves only, and one in progress at the transfer may be used by that wave or only by later waves.

Latent return lanes
-------------------

Each lane has its own two-entry buffer, so a lane transfers independently of the others. The block takes entries from the heads of the four buffers according to the phase of the wave that is gathering.

Beats of a wave arrive after all beats of earlier waves. The tag carries no wave ID, so an entry that reaches the heads after its wave's gather has completed is taken as the next wave's.

Weight phase
^^^^^^^^^^^^

A wave has a weight phase when its material differs from that of the previous accepted command, and when it is the first command accepted after a core reset or after ``CTRL.ABORT`` has been set. The texture unit keeps the same rule. In the weight phase lane 0 carries the material's 162 slab words, in any order, and lanes 1 to 3 stay idle.

The wave starts gathering at the later of two edges, the one at which the previous wave's gather completes and the one after the edge at which its own command transfers. From that edge the block counts the phase's lane 0 entries and its stray entries on lanes 1 to 3 at the port. Entries that remain in the lane buffers after that edge count as transferred at it. Lane 0 is read once the slab that the wave will use is free, which is when the last wave using it has finished layer 3, and is then taken at up to one entry a cycle in port order.

A complete stray beat is one stray entry on each of lanes 1, 2 and 3, so the number of complete stray beats is the least of the three lanes' stray counts. The last entry of the phase is the lane 0 entry with which the phase's lane 0 count reaches 162 plus the number of complete stray beats among the entries that transferred at earlier edges. Every lane 0 entry up to and including it is a weight entry, whatever its tag.

* A weight entry whose tag is 162 or more is dropped and counted. It still counts towards the phase.
* An entry of lanes 1 to 3 that transfers at an edge before the one at which the phase's last lane 0 entry transfers is a stray entry, and is dropped and counted. One that transfers at the same edge or later is kept for the latent phase.
* Each weight entry with a tag below 162 writes the slab word in its tag. A later entry with the same tag overwrites it, so a stray lane 0 entry that lands on a word is repaired by the true word that follows it.

A surplus beat on all four lanes that reaches a weight phase is therefore absorbed. Its lane 0 entry is taken as one more weight entry and the phase grows by one entry. The exception is a surplus beat whose lane 0 entry is itself the last entry of the phase by that count and whose other entries transfer at the same edge. The phase then ends on it, those entries are kept for the latent phase, and the phase's last weight is taken with them as a latent beat. A surplus entry on lane 0 alone is not absorbed, and shifts lane 0 by one against the other lanes.

A wave whose material equals the previous accepted command's reuses that wave's slab and has no weight phase.

Latent phase
^^^^^^^^^^^^

A beat is taken when all four heads hold an entry. The texel is lane 0's.

* If another lane's tag names a different texel, the beat is written at lane 0's texel and counted once.
* If the texel is outside the active mask, the beat is dropped and counted.
* If the texel has already been written in this wave, the beat overwrites it and is counted.

A beat is taken at the edge after its last entry transfers, or later while it waits behind an earlier beat, for its wave to start gathering or for a group 0 read-back. The gather completes at the edge that takes the beat of the last active texel. A wave whose mask is zero takes no beat, and its gather completes at the edge that takes its last weight entry, or, without a weight phase, at the edge after the one at which it starts gathering. A beat can be both mismatched and dropped or overwritten, and then counts twice.

If every lane holds an entry at every cycle, the block may hold ``lat_ready`` low for up to ``ROWS`` cycles in a wave, to read back group 0 texels into the operand staging. This never falls after the wave's last beat.

Malformed input can corrupt the wave that it lands in. A surplus lane 0 entry without entries on the other lanes that arrives where a weight word is expected shifts lane 0 by one against the other lanes, so that the beats that follow are mismatched and the wave may not complete. Every counted error sets the sticky error bit, and software recovers with a gather abort.

Gather abort
^^^^^^^^^^^^

``CTRL.ABORT`` is a level. A write of ``CTRL`` takes effect at one ``core_clk`` edge, the abort edge when it sets ``ABORT`` and the release edge when it clears it. While ``ABORT`` is 1, ``cmd_ready`` is low, and every lane entry held in the buffers or offered at the port is taken and discarded. Discarded entries are not counted. An entry that transfers at the release edge or later is taken as in normal operation.

At the abort edge every accepted wave whose gather has not completed by that edge is dropped. This is the gathering wave and every wave waiting to gather, including one whose command transfers at the abort edge. A dropped wave's tile bank is returned, it produces no result and it is not counted in ``WAVES``. Errors that it had counted stay counted. A wave whose gather completed at or before the abort edge keeps its bank and slab, is computed and delivers every result, also while ``ABORT`` is 1. The abort leaves the result FIFO, the array and the wave that is computing untouched.

The abort also ends any weight phase in progress. A slab whose load was cut short holds no material, and the next command accepted takes a weight phase whatever its material. An abort while no wave is gathering or waiting only closes the command port and discards lane entries.

The texture unit and software recover in this order.

#. The texture unit stops presenting lane entries and commands, and software writes ``CTRL`` with ``ABORT`` set and ``ENABLE`` kept. An entry or a command that was offered and not taken may be withdrawn here, which is the only case in which the ports allow it.
#. L1 delivers or cancels every beat still owed for the dropped waves. Delivered beats are discarded.
#. Software writes ``CTRL`` with ``ABORT`` cleared and ``ENABLE`` kept.
#. The texture unit reissues the dropped waves as new commands, the first of them with its weight slab.

Result port
-----------

Results of a wave leave in ascending texel order, one per active texel, and waves leave in the order of their commands. ``res_data`` and ``res_tag`` are held while ``res_valid`` is high and ``res_ready`` is low. The result FIFO holds ``2 x ROWS`` entries. The array never stops inside a pass, so backpressure stalls whole layer 3 passes and never drops or reorders a result. ``res_ready`` high at every cycle never stalls the array.

Timing of a wave
----------------

``ROWS`` is the number of texel rows of the array and ``G = ceil(32 / ROWS)`` the number of texel groups. A wave is computed in ``G x 288`` cycles with no idle cycle, and the next wave's gather is hidden when its latents arrive in time.

For a wave that starts on an idle array, the edge that transfers the last lane entry of its last latent beat is edge 0 and the edge that captures its first products is edge 5. When the last beat waited in the lane buffers, edge 0 is the edge before the one that takes it. A wave that follows an empty-mask wave whose gather completes at edge 0 captures its first products at edge 6. Behind a computing wave, the first products come at the later of edge 5 and the edge at which the previous wave's first products are ``G x 288`` cycles old, and a wave with a weight phase can take them one edge later when that edge is edge 3, 4 or 5.

Every texel row of every pass is requantized, active or not, one row a cycle, so a wave's first result depends on its lowest active texel ``t0``, which is in group ``g0 = t0 div ROWS`` and row ``r0 = t0 mod ROWS``. Counted from the edge that captures the wave's first products, the first result is offered (``res_valid`` high) after the edge ``R = 32 x (8G + 1 + g0) + r0 + 3`` cycles later, when the array was not stalled and the result FIFO was empty. With texel 0 active and ``ROWS = 4``, ``G = 8`` and ``R = 2083``.

Registers
---------

The registers are reached over APB. Addresses are byte addresses and ``apb_paddr[1:0]`` is ignored. Reserved bits read as 0 and ignore writes. An access to an address that is not listed completes with ``apb_pslverr`` high and read data 0, and changes nothing. Writes to read-only registers are ignored and complete without error.

=========== ============== ====== ===============================================================================================================================
Address     Name           Access Contents
=========== ============== ====== ===============================================================================================================================
0x000       ``CTRL``       RW     bit 0 ``ENABLE``, opens the command port and has no other effect, reset 0. Bit 1 ``ABORT``, gather abort while 1, reset 0
0x004       ``SHIFT``      RW     bits 4:0 layer 1 shift, 12:8 layer 2 shift, 20:16 layer 3 shift, reset 0
0x008       ``STATUS``     W1C    bit 0 ``ERROR``, set by every counted error. Bit 1 ``CORE_RESET``, set by a core reset
0x00C       ``WAVES``      RO     completed waves, 32 bits, wrapping
0x010       ``TEXELS``     RO     results transferred at the result port, 32 bits, wrapping
0x014       ``ERRORS``     RO     counted errors, 32 bits, wrapping
0x018       ``TURNAROUND`` RO     bits 15:0, cycles from the edge that transfers the last lane entry of the last latent beat to the edge that captures the first products, of the last wave that started computing, saturating at 65,535, reset 0
0x01C       ``PARAMS``     RO     bits 3:0 ``ROWS``
0x100-0x2FC ``LAYOUT``     RW     at ``0x100 + 4 x (16m + d)``, bits 4:0 the select of destination pair ``d`` of material ``m``, reset 0
=========== ============== ====== ===============================================================================================================================

A status bit that software clears in the same cycle as the logic sets it stays set. Several errors in one cycle each count, so ``ERRORS`` can advance by up to four in a cycle. A wave counts in ``WAVES`` when its last result has transferred, or when it retires with an empty mask.

APB transfers
^^^^^^^^^^^^^

An access is a setup cycle with ``apb_psel`` high and ``apb_penable`` low, then access cycles with both high until ``apb_pready`` is high. The APB side raises a request that crosses to ``core_clk``, where the registers are. The core side performs the access and raises an acknowledge that crosses back. ``apb_pready`` is therefore low for several ``apb_clk`` cycles in every access, and ``apb_prdata`` and ``apb_pslverr`` are valid in the cycle in which ``apb_pready`` is high. At the clock periods of the port table, an access completes four ``apb_clk`` cycles after its setup cycle, and five when the setup cycle directly follows the cycle in which the previous access completed. ``apb_clk`` may stop between accesses.

Resets
------

Both resets are asynchronous at the pins and synchronised inside their domains by two flip-flops, so a reset reaches the logic at the second or third rising edge of its clock after the pin falls, and leaves it at the second or third rising edge after the pin rises. Both clocks must run during a reset.

A core reset alone drops every wave and result in flight. It clears the tile and slab ownership, the layout table, the shifts, the enable and abort bits, the status error bit and the counters, and sets ``STATUS.CORE_RESET``. ``cmd_ready``, ``lat_ready`` and ``res_valid`` fall in the cycle in which the reset reaches the logic. They stay low while it is there, so they are low at the first two rising edges of ``core_clk`` after ``core_rst_n`` rises, and ``lat_ready`` is high again after the second or the third. A transfer offered in the first cycles of a reset, before it has reached the logic, may be taken, and is then dropped with the rest. In the first cycle in which a ready is high again, a transfer is taken as in normal operation, except that a lane entry is then discarded as described below. Memory contents are not cleared.

Lane entries that transfer after a core reset and before the edge at which the first command after it transfers are discarded and not counted. An entry that transfers at that edge or later is taken as in normal operation. The discard window lets L1 deliver the beats that it owed from before the reset, and the texture unit sends its first command after a core reset only once L1 has delivered or cancelled every one of them. Since the reset clears ``ENABLE``, software must set it again before the first command is taken. That command takes a weight phase.

While the core domain is in reset, every APB access completes with ``apb_pslverr`` high and read data 0, and changes nothing. An access never waits for a core reset to end.

An APB reset alone returns both sides of the register crossing to idle. ``apb_pready`` is low while the APB domain is in reset, and the APB master is expected to hold ``apb_psel`` low while ``apb_rst_n`` is low. A write whose request the core side had already taken (one ``core_clk`` cycle after the synchronised request rises) completes, and any other access in progress is lost. An access that is still selected when the reset ends is performed again from its start. Waves, results and register contents are not disturbed. An access in the first cycle after an APB reset ends is performed normally.

The pass-through keeps passing during both resets.

Pass-through
------------

``shm_out_data`` and ``shm_out_tag`` equal ``shm_in_data`` and ``shm_in_tag`` two ``core_clk`` cycles earlier, bit for bit. There is no enable and no reset.

