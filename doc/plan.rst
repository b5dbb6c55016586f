Weft-TC design plan
===================

Weft-TC is a two-port XGS-PON OLT downstream framer for ASAP7. Each port builds the 125 us downstream PHY frame on a byte lane at 1244.16 MHz, one byte per LCLK cycle, and encrypts XGEM payloads with AES-128 in counter mode. Payload arrives from the traffic manager on one 64-bit AXI4-Stream at 1000 MHz. The design is one flat block, ``weft_tc``, of about 50,000 cells and 12 SRAMs. What is seen at the ports and registers is specified in the Weft-TC interface document.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - Clock
     - Function
   * - ``ingress_buffer``
     - ``u_ingress``
     - FCLK write, LCLK read
     - AXI4-Stream slave, four two-clock 128x64 register files per port forming a 512-word ring, descriptors committed on TLAST, byte streams towards the packers
   * - ``placement_scheduler``
     - ``u_sched0``, ``u_sched1``
     - LCLK
     - Places XGEM frames, applies the frame filling rules, drops SDUs without a key, and requests keystream blocks in the port's engine slots
   * - ``key_store``
     - ``u_key0``, ``u_key1``
     - LCLK
     - The port's 256x128 key SRAM and its 256 loaded flags
   * - ``keystream_engine``
     - ``u_engine``
     - LCLK
     - ``ROUND_UNITS`` iterated AES-128 round units with on-the-fly key expansion
   * - ``keystream_aligner``
     - ``u_aligner0``, ``u_aligner1``
     - LCLK
     - Holds returned keystream blocks, XORs the payload bytes, lane output register
   * - ``frame_packer``
     - ``u_packer0``, ``u_packer1``
     - LCLK
     - Frame timing, synchronization block, framing header from its 256x64 map SRAM and the PLOAM queue, XGEM headers with HEC, payload, padding, idle frames, parity positions
   * - ``apb_regs``
     - ``u_apb``
     - PCLK
     - APB slave, PCLK registers, key staging, PLOAM slots, handshakes towards the other domains
   * - ``lclk_regs``, ``fclk_regs``
     - ``u_lregs``, ``u_fregs``
     - LCLK, FCLK
     - Registers and counters of those domains, reached through a synchronized request and acknowledge
   * - ``clock_controller``
     - ``u_lclk_ctrl``, ``u_fclk_ctrl``
     - own clock, SCLK
     - Glitch-free switch between the functional clock and ``sclk``, and the capture pulse gate
   * - ``clock_test_mux``
     - ``u_pclk_mux``
     - PCLK, SCLK
     - PCLK test mux

Every SRAM, clock cell and synchronizer is instantiated through a wrapper (``sram_*``, ``clock_*``, ``sync_*``). Each domain's reset passes through ``sync_reset`` and is then used synchronously.

Lane pipeline
-------------

The packer's front decides, in every lane cycle, which byte the lane sends a fixed number of cycles later. It keeps the lane cycle counter of the PHY frame and the XGTC offset of the next data byte, and it pops placed frames from the scheduler's queue. The aligner XORs a payload byte with its keystream byte and registers the result in the lane output register. The scheduler works ahead of the front in XGTC offsets. Its lead is the distance from the front's offset to the scheduler's pointer, counted across the frame boundary, and it is never more than the time left, because the synchronization block and the parity positions only add time.

Placement
~~~~~~~~~

The scheduler's pointer is the offset of the next frame to place, with a bit that tells whether it is in the front's XGTC frame or the next. Each placement adds the frame's length to the pointer and compares the result with the end of the XGTC frame in one cycle (the 18-bit add and compare that the requirements fix). When the region is full, the pointer moves to the next frame's first XGEM offset, which is known once that frame's header has been frozen.

A placed frame record holds the kind (SDU frame or idle), the frame length, PLI, key index, XGEM port-ID and LF. The queue between scheduler and packer holds 8 records.

Leads are counted in lane cycles until the front decides the byte, with the synchronization block, parity and start gaps included, because a lead counted in bytes lets blocks be issued up to a parity gap early (the aligner then reached five or six blocks). Only the cap of 96 is counted in bytes. The front is three cycles ahead of the pin: it decides the byte, the next stage picks it from the payload stream, the packer registers it, and the aligner XORs it into the pin register.

The scheduler places an SDU frame when all of these hold:

1. a descriptor (or the rest of a fragmented SDU) waits and its key is loaded,
2. the queue has room and the lead is below the cap of 96 bytes,
3. no keystream block of an earlier frame is still waiting for its slot,
4. the payload's first byte has a lead of at least the keystream lead plus the cycles to the port's next slot, and, where the payload reaches a second 16-byte block, that block has a lead of at least the same plus one slot period.

Conditions 3 and 4 apply to encrypted frames, which are placed only in the cycle before one of the port's slots. Clear frames may be placed in any cycle. The scheduler evaluates the conditions in one stage and does the pointer add and compare in the next, so it places at most every second cycle, several times the rate a lane can use.

It places an idle frame when the lead falls below 16 and no SDU frame can be placed. An SDU whose key is not loaded, or whose key index is 3, is discarded at the head of the queue: the scheduler takes its descriptor with the drop flag, and the buffer skips its bytes.

For the latency bound, nothing lies between placement and payload when the frame placed just before was an idle filler and no synchronization, parity or start gap lies between the front and the payload. Such records are marked at placement and checked at the pin by an assertion. When the port is idle the lead stays between 16 and 24. A waiting SDU is then placed in the cycle before one of its slots, with its payload 22 to 24 bytes ahead, so its first payload byte leaves the lane 25 to 27 cycles after placement (see `Latency`_). Under load SDUs are placed back to back as soon as the conditions hold.

Keystream requests
~~~~~~~~~~~~~~~~~~

Every payload of an encrypted SDU frame needs one keystream block for each 16-byte block index that it touches. Blocks are never shared between frames, so a 16-byte block that holds the end of one payload and the start of the next gets two AES blocks. The scheduler queues the blocks of each placed frame in order. At each of its port's slots it issues the head block if the lead of that block's first payload byte is at most the issue window. The window is the keystream lead plus two slot periods. A block is thus entered as late as its first byte allows, and the aligner holds at most four blocks.

The key is read from the key SRAM two cycles before the slot, so that it is in the SRAM's output register at the slot. Each block carries a 4-bit tag that counts the port's issued blocks, and the aligner checks their order.

.. list-table::
   :header-rows: 1

   * - Constant
     - Value
     - Derivation
   * - keystream lead
     - 21 cycles
     - 22 engine cycles and 1 aligner register, less the 2 cycles from the front to the XOR
   * - slot period
     - 10 (7 with three units)
     - longest gap between one port's slots
   * - issue window
     - 41 (35)
     - the keystream lead plus two slot periods
   * - idle lead
     - 16 cycles
     - the packer needs every record at least 14 cycles before its first byte
   * - payload lead for the latency bound
     - at most 24 cycles
     - 27 less the 3 cycles from the front to the pin
   * - aligner depth
     - 4 blocks
     - finding R2; the lane tests saw at most 3

Keystream engine
~~~~~~~~~~~~~~~~

A round unit computes one AES round in two pipeline stages, split inside the S-box, and keeps two blocks in flight. The round key is expanded beside the state. Each unit yields a block every 10 cycles. Each port owns one of the two slots of every unit, at fixed phases of a 20-cycle counter:

.. list-table::
   :header-rows: 1

   * - ``ROUND_UNITS``
     - Port 0 slots
     - Port 1 slots
     - Port share, blocks per cycle
   * - 2
     - 0, 10
     - 5, 15
     - 1/10
   * - 3
     - 0, 7, 14
     - 5, 11, 18
     - 3/20

A block entered in slot cycle s leaves the engine registered in cycle s + 22.

``ROUND_UNITS`` is 2. The first synthesis of the whole design gave 54,980 cells with two units and 59,708 with three, and two is the nearer to the planned 50,000. ``CONFIG`` reads the value back, so a testbench can tell which of the two it runs. The demand of one port is 1/16 of a block per cycle for long payloads and 1/8 for 8-byte payloads that straddle a block boundary. Three units cover the worst case. With two units the scheduler's condition 3 holds back short SDUs and places idle frames ahead of them.

Latency
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage
     - LCLK cycles
   * - placement, in the cycle before a slot
     - 1
   * - counter block and entry (key read ahead from the descriptor), initial AddRoundKey
     - 1
   * - 10 rounds of 2 stages
     - 20
   * - engine output register to aligner
     - 1
   * - XOR and lane register
     - 1
   * - total, against 27
     - 24

The remaining cycles leave room for the placement to fall 1 to 3 cycles before the slot.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Clocks
     - Contents
   * - ingress ring
     - ``fakeregfile_128x64``
     - 8 (4 per port)
     - write FCLK, read LCLK
     - payload words
   * - keys
     - ``fakeram_256x128``
     - 2
     - LCLK
     - 128 ONUs by 2 key indices (address ONU times 2 plus key index less 1)
   * - bandwidth map
     - ``fakeram_256x64``
     - 2
     - LCLK
     - two pages of 128 allocation structures

The kit ships these with typical-only Liberty and abstract views, so every figure that rests on them is an estimate. The project's own models stand behind the wrappers. SRAM outputs are registered with no logic in front, and every wrapper holds the enables low while ``scan_en`` is 1.

Clock domain crossings
----------------------

.. list-table::
   :header-rows: 1

   * - Crossing
     - From, to
     - Scheme
   * - descriptor count
     - FCLK to LCLK
     - Gray-coded count through ``sync_bit``
   * - descriptor words, each with its SDU's last word address
     - FCLK to LCLK
     - flops written before the count moves, read after it has been synchronized
   * - ring read pointer and descriptor release count
     - LCLK to FCLK
     - Gray-coded, freed words handed back one per cycle
   * - ring pointers for the relink after a reset
     - LCLK to FCLK
     - held still while the LCLK side is down, under a 2-bit link state that changes one bit per step
   * - register requests
     - PCLK to LCLK and FCLK
     - four-phase request and acknowledge, address and data held stable
   * - key staging
     - PCLK to LCLK
     - held stable during the ``KEY_LOAD`` request
   * - PLOAM slots
     - PCLK to LCLK
     - commit and release toggles, message flops held while the lane owns them
   * - reset status
     - each domain to the others
     - ``sync_bit``

Each crossing is bounded by ``set_max_delay -ignore_clock_latency`` of one period of the faster clock, with its hold path false.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Pin edge
     - Sinks
   * - ``lclk``
     - 803.75 ps
     - south, middle
     - scheduler, engine, aligner, packer, key and map SRAMs, read side of the ring
   * - ``fclk``
     - 1,000 ps
     - west
     - ingress write side, ring write ports
   * - ``pclk``
     - 10 ns
     - south
     - APB registers, PLOAM slots, key staging
   * - ``sclk``
     - 10 ns
     - south
     - every scan flop in ``shift``

Each domain resets synchronously from its own pin through ``sync_reset``. The state that a crossing owns jointly (the ingress in-packet flag and the PLOAM commit and release toggles) is cleared only by a joint reset, so that a reset of one domain alone neither cuts nor repeats a packet or message, and one domain alone decides whether a reset is joint, so that the two halves of a pair are cleared together or not at all. For the PLOAM toggles the PCLK domain decides: at a pclk edge where its own reset and the LCLK reset's status are both seen, it clears its commit toggles and raises ``joint_clear``, which the LCLK domain synchronizes and uses to clear the release toggles. The LCLK reset's status (``lclk_quiet``) stays low for 16 lclk cycles after the reset ends, so that the PCLK domain sees even a 4-cycle reset, and the lanes do not start until 64 lclk cycles after an LCLK reset (``lclk_settled``), by which time a decision taken on that reset has reached them. For the in-packet flag the FCLK side decides, and counts its own reset for 6 fclk cycles longer, since the LCLK reset's status reaches it up to 5 cycles late. The price is a near-miss band: resets that come just after one another without overlapping may count as joint, as the interface document states. Its figures follow from the synchronizer depths above, and ``tests/top/reset_bands_tb.sv`` (``make reset-bands``) sweeps each band at random clock phases, requires every try inside a band's sure part to count as joint and none beyond its end, and prints the counts between.

The modes are ``func``, ``shift`` and ``capture``. Each clock controller is a glitch-free switch of instantiated AND and OR cells. The functional clock's enable is registered on its falling edge and comes from a register, so a gating check is inferred and lies within one clock. The ``sclk`` enable is a latch that is transparent while ``sclk`` is low, so the first ``sclk`` pulse after ``scan_en`` rises already shifts. ``test_mode`` low forces the functional enable on and the scan enable off without any clock. The controllers' select flops and latches stay off the scan chains.

Clock gating
------------

Release 2.0 gates the LCLK and FCLK domains for power. Every gated clock comes from ``clock_gate``, a wrapper around the kit's integrated clock gate (a latch that is transparent while the clock is low, an AND, and a test enable), and the gates are instantiated by hand in the RTL. Synthesis infers none and keeps every instantiated gate. ``pclk`` and ``sclk`` stay ungated, because the APB registers and the test clock draw little power.

.. list-table::
   :header-rows: 1

   * - Clock
     - What is gated
     - Enable
     - Gates
     - Behind them
   * - ``lclk``
     - each SRAM's clock (key and map SRAMs, the read port of each register file)
     - that cycle's chip enable with ``scan_en`` masked, combinational for the key and map SRAMs
     - 12
     - 12 macro clock pins
   * - ``fclk``
     - each register file's write clock
     - its write enable with ``scan_en`` masked
     - 8
     - 8 macro clock pins
   * - ``lclk``
     - register banks of 16 flops or more with one load condition: round-unit state, round keys and middle stage, keystream outputs, aligner entries, key flags and read data, ingress read and queue words, packer header, map, structure and XGEM registers, scheduler requests and queue entries, the counters and PON-ID registers
     - that cycle's load condition, with the domain's reset where the bank resets synchronously
     - 94
     - 7,600 flops
   * - ``fclk``
     - the ingress write side's skid entries and slot table, and the length-drop counters
     - the same
     - 7
     - 1,216 flops

In all, 8,816 of the 12,945 flops sit behind one of the 101 register gates.

The enable of a register gate is the condition under which its bank loads in that cycle, exactly what the bank's recirculating multiplexer selected before, and a registered copy is never used, since it would open the gate one cycle late and the bank would capture the next cycle's data. A gated bank loses its multiplexer. Where a bank loaded every cycle before (the round units' loop, the packer's map read word and sync structures), the enable is the condition under which the new value is used, and the comment at each gate says which. A bank that resets synchronously must be clocked while its domain is in reset, so its enable includes that domain's synchronized reset. Every enable is known from within the reset on, so the gates' latches, which start unknown, hold known values before the reset ends. The key SRAM's chip enable (the scheduler's read request or a key load) and the map SRAM's (an address compare and add) are combinational enable paths and are timed as such.

The enable must be stable at the gate's clock pin, which lies upstream of the bank's sinks by the gate's sub-tree, so an enable path has about 100 ps less than a flop-to-flop path. Deep load conditions (the scheduler's descriptor take, the ingress read side's byte pop) are left ungated.

Each SRAM's gate takes the place of the buffer that the clock tree script hangs beside the macro: its clock pin is fed from the net above the register leaf nearest to the macro, so that the macro sits as deep in its tree as the registers. A register gate stays in the tree, and the tree builder balances its branch against the ungated sinks of its domain. Every register gate is one of the kit's drive-compensated cells in LVT (``ICGx5p33DC``, ``ICGx6p67DC`` or ``ICGx8DC``), the smallest that keeps a 50 ps edge at SS on its load, and all 101 are ``ICGx5p33DC``. The 20 SRAM gates are ``ICGx8DC`` in SLVT: an SRAM's gate hangs one level above the registers, and in LVT it would reach its macro some 10 ps after them, where SLVT is 8 ps quicker at SS. ``ICGx4`` and the smaller gates are not used, since at SS they add about 48 ps over the buffer they replace. The flops behind one gate are stitched next to each other, because neighbours in a chain on different sub-trees cost hold buffers on the scan path.

In ``shift`` the test enable of every register gate is ``scan_en``, so every chain shifts at full length, and ``capture`` exercises the functional enables. The SRAM gates take chip enable with ``scan_en`` already masked and have their test enable tied low, so no macro is clocked in ``shift``.

The budgets of the gating, against release 1.1 and the routed layout of release 2.1 (run 22, which runs 23 and 24 repeat). Insertion there is the latest late arrival and skew the latest late less the earliest early arrival, with the constraints' 5% derates, as `Clock trees`_ describes; release 1.1's figures and the budgets were taken on the mean of the early and late arrivals, which reads some 15 ps lower at SS:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1
     - Budget
     - Release 2.1
   * - ``fclk`` insertion at SS, limit 350 ps
     - 307 ps
     - a drive-compensated gate in place of one buffer level, +5 to +13 ps
     - 226.6 ps
   * - ``lclk`` insertion at SS
     - 292 ps
     - +5 to +13 ps
     - 297.3 ps
   * - skew per domain, limit 80 ps
     - 27 ps at most
     - gated and ungated sinks balanced together
     - 72.2 ps at most (``lclk``; 54.1 ps ``fclk``, 38.8 ps ``pclk``)
   * - cells after synthesis
     - 52,005
     - fewer, since a gated bank loses its multiplexers
     - 46,886
   * - routed utilization
     - 56.96%
     - between 55% and 57%
     - 56.05% of a re-derived die
   * - block power, workload at SS
     - 105.9 mW
     - at most 70 mW
     - 31.22 mW
   * - cells' power
     - 24.6 mW (revision 2 without gates)
     - at least 20% lower, at most 19.66 mW
     - 10.09 mW

Against revision 2 built without gates (run 16: 296 ps on FCLK and 269 ps on LCLK as mean arrivals), release 2.0's trees grew by 30 and 29 ps, more than the budget's 5 to 13 ps. The tree work of `Clock trees`_ then took most of that back on FCLK, whose controller had stood 100 um from its pin. Had the limits not held, FCLK's register banks would have stayed ungated.

Clock trees
-----------

The tree builder builds one tree for each functional clock from its controller's output, with SLVT buffers (``BUFx4`` to ``BUFx12f``, a ``BUFx16f`` root), at most 50 ps of skew and 50 ps of slew as its own aims, and clock wires priced on M5. The flow then mends what the builder leaves:

- Each controller stands just inside the core beside its functional clock pin, moved there after global placement and legalized: ``lclk``'s at the middle of the south edge, ``fclk``'s on the west edge and ``pclk``'s on the south edge. ``sclk`` reaches the FCLK controller over 220 um, and gets a ``BUFx12f`` repeater at least every 60 um on the way. ``test_mode`` must reach that controller's enable flop before the falling edge of ``fclk`` in the high phase in which it rises, so its pin stands at the west end of the south pins, 102 um from the controller, with a ``BUFx16f`` port buffer and a ``BUFx12f`` repeater that are kept from resizing.
- The switch cells of each controller are the LVT ``AND2x2`` and, for the output, ``OR2x4``, and are kept from the timing repair, which sees the test-mode gates as untimed in ``func``.
- The builder puts a root and a leaf buffer between each clock port and its controller. The root buffer drives the controller's pins itself, and the leaf is removed.
- Each lockup latch hangs on the leaf net of the flop that launches into it.
- Each SRAM's gate is hung on the net above the register leaf nearest to its macro, as `Clock gating`_ describes, and the tree buffer that drives that net is resized so that its output, and the registers behind it, arrive about where they did before the gate's clock pin loaded it.

Every limit is judged on the extracted layout with the constraints' 5% derates: insertion as the latest late arrival at any sink, from the clock's port, and skew as the latest late less the earliest early arrival, in every mode and at every corner (``make clock-report``, which also runs a planted early derate of 0.70 that must fail on skew). At SS in run 22:

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock
     - Sinks
     - Earliest early, ps
     - Insertion, ps
     - Skew, ps
   * - ``func`` and ``capture``
     - ``lclk``
     - 9,300
     - 225.1
     - 297.3
     - 72.2
   * - ``func`` and ``capture``
     - ``fclk``
     - 1,751
     - 172.5
     - 226.6
     - 54.1
   * - ``func``
     - ``pclk``
     - 1,932
     - 188.1
     - 226.9
     - 38.8
   * - ``shift``
     - ``sclk`` at the LCLK sinks
     - 9,288
     - 234.5
     - 305.6
     - 71.1
   * - ``shift``
     - ``sclk`` at the FCLK sinks
     - 1,743
     - 245.2
     - 308.5
     - 63.3
   * - ``shift`` and ``capture``
     - ``sclk`` at the PCLK sinks
     - 1,932
     - 198.1
     - 239.2
     - 41.0

In ``shift`` the sinks behind the SRAM gates (12 on LCLK, 8 on FCLK) are held off and not counted. The 5% derates alone spread each domain's arrivals by some 25 to 30 ps, so ``lclk``'s skew, over a tree of 9,300 sinks that the builder balanced to about 45 ps, is the figure with the least margin.

Timing budgets
--------------

Every target holds at SS (0.63 V, 100 C) with 5% OCV on cells and nets, and hold also at FF. Setup uncertainty is 3% of each period and hold uncertainty 8 ps. The SRAMs have typical views only and get 10% derate.

.. list-table::
   :header-rows: 1

   * - Item, ps
     - LCLK
     - FCLK
   * - period
     - 803.75
     - 1,000
   * - setup uncertainty
     - 24.12
     - 30
   * - skew and clock-path OCV below the common point
     - about 40
     - about 40
   * - clock-to-Q (LVT scan flop, 3 to 6 fF) and setup
     - 105 to 120
     - 105 to 120
   * - 5% OCV on clock-to-Q and logic
     - about 35
     - about 45
   * - left for logic and wire
     - about 600
     - about 770

A round unit's stage, the scheduler's pointer update and every SRAM output path are built to the LCLK line with LVT flops. SRAM outputs are registered with no logic in front: their clock-to-Q is 218 ps in the typical view, plus the 10% derate.

Every budgeted port is registered at the pin, so the port budget is spent on the pin's buffer and wire:

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget
     - Left inside the block, ps
   * - AXI inputs, FCLK
     - 450 ps input delay
     - 1,000 - 450 - 30 - setup, about 490
   * - ``s_axis_tready``, FCLK
     - 450 ps output delay
     - 1,000 - 450 - 30, about 520 for clock-to-Q and wire
   * - lanes, LCLK
     - 320 ps output delay
     - 803.75 - 320 - 24.12, about 460 for clock-to-Q and wire
   * - bandwidth map inputs, LCLK
     - 400 ps input delay
     - 803.75 - 400 - 24.12 - setup, about 350
   * - APB, PCLK
     - 4 ns each way
     - about 5,700

Crossings are bounded by one period of the faster clock: 803.75 ps between LCLK and FCLK or PCLK, 1,000 ps between FCLK and PCLK. The scan ports have 2 ns of ``sclk`` each way in ``shift`` and ``capture``.

Floorplan
---------

The die is sized from synthesis and from the growth that the routed layouts showed. Standard cells take 7,978 um2 after synthesis and the scan twins add 938 um2. From this scan netlist to the routed layout, port buffers, clock trees and timing repair added 5.7% in run 07 and 6.5% in run 08, whose hold repair aims at 15 ps instead of 5 (taps and fill are not counted, since they hold no logic). The plan allows 6.5%, which gives 9,496 um2 of cells, and with the macros' 6,461 um2 it aims at 56.5% of the core. The half point above the specification's 56% is needed because at exactly 56% the die, with its 2.16 um margin, would pass the outline goal of 30,000 um2. The core is therefore 213.89 x 132.03 um and the die 218.21 x 136.35 um (1.600:1, 29,753 um2). The routed layout of run 08 takes 56.49% of the core, and the floorplan check holds the routed utilization within one point of 56% on both sides.

Release 2.0 keeps this derivation. Its gates remove the recirculating multiplexers of 8,816 flops, and its cells take 7,483 um2 after synthesis against 7,997 for revision 2 without gates. On release 1.0's die the routed layout fills only 54.64% of the core (run 18), below the point under 56% that the floorplan check allows, so the die is re-derived at 56.5% in 1.6:1: the core is 210.38 x 129.87 um and the die 214.70 x 134.19 um (28,811 um2), and the routed layout fills 56.41% of it. The pins keep their edges and their order, and the supply grid keeps its widths and pitches, so only their places scale with the outline. Above 57% the area would be recovered in the cells, because a die re-derived from a larger area would pass the 30,000 um2 goal.

Runs 03 to 07 used a 15% allowance and a die of 224.10 x 140.13 um, which left 53.2% of the core used and empty rows along the north edge and beside the register-file pairs. The smaller die takes its 5.9 um of width from the east third, because the engine column's west edge is set by the west third (two register-file pairs, their pin channels and the key SRAM), and its 3.8 um of height from the middle bands.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - west third
     - AXI pins and the FCLK write logic in the middle band. Port 0's four register files along the north edge and port 1's along the south edge, as back-to-back pairs (R0 and MY) whose pin edges face a 16.4 um channel. The read-side serializers to their east.
   * - centre
     - The keystream engine in a column 45.36 um wide, held to 55% density during global placement, between the two key SRAMs. These stand upright with their pins facing the column, port 0's mirrored (MY).
   * - east third
     - Port 0's scheduler, aligner and packer in the north band and port 1's in the south. The map SRAMs in R0 flush with the east edge at the north-east and south-east corners. ``tx0_`` north of ``tx1_`` in the middle of the east edge, with the ``bwm_`` pins on either side.
   * - south band
     - APB registers near the APB and test pins, and ``lclk`` at the middle of the south edge.

Each macro has a 1.08 um keep-out. Channels are 16.4 um, not 10, because taps need rows of at least 14 um between the keep-outs. Pins sit on M4 on the east and west edges and on M5 on the south edge. Signals and supplies use M1 to M7 only.

Power grid
----------

The supply is fed along all four edges, where the chip's mesh meets the block's core ring, and the static drop must stay within 2.5% of 0.63 V (15.75 mV) per rail. The IR-drop check feeds each rail at the ends of its M7 straps on the north and south sides of the ring and along the west and east sides at the strap pitch.

The grid is sized for the current that the sign-off check draws at SS in the workload run: 39 mA of cells and 6.77 mW for each SRAM, which is its typical view's power plus the 1.5 mW that the check adds to every macro, 168 mA per rail in all. The requirements assume 1.5 mW per SRAM, which with the same cells would be 67 mA. Over the 213.89 x 132.03 um core the even load is 5.95 nA/um2, and the drop divides as follows:

.. list-table::
   :header-rows: 1

   * - Path
     - Drop, mV
   * - M1 rails doubled on M2, between M5 straps 2.7 um apart
     - 0.04
   * - V1 to V4 stacks under the M5 straps
     - 0.27
   * - M5 straps of 0.12 um between M6 straps 5.4 um apart
     - 0.23
   * - V6 cuts, 8 per crossing
     - 0.18
   * - M6 straps of 0.288 um every 5.4 um (5.3% of M6) and M7 straps of 0.544 um every 1.536 um (35.4% of M7)
     - 14.62
   * - total, against 15.75
     - 15.34

The M6 and M7 straps act as one sheet held at the supply on all four edges, and the drop at its centre is the sum of the sheet's Fourier series. The M7 pitch is the widest on the track grid that keeps the total within the limit (34.4% per rail is needed). M7 at a tenth per rail, as first planned, would drop 48.4 mV. The sheet's drop depends on the current and the aspect and hardly on the size, so the smaller die keeps the strap widths and pitches of run 07. Wider M6 straps would feed the west and east edges better, but they overflowed global routing beside the key SRAMs (run 05). The M2 rails give every grid V1 cut a continuous M2 wire, which the deck's corner-to-corner rule for V1 cuts needs. Over the engine column the M7 straps take 590 of its 708 tracks, which are reserved before placement, and no signal is routed on M7. Each SRAM gets M5 straps every 2.16 um to reach its M4 supply pins, and the grid's M6 to M7 vias use a cut pitch of 0.34 by 0.08 um.

The derivation assumes an even load, while the ingress SRAMs draw about 98 mA in the west third. The sign-off check on the routed block gives the drop that counts: 2.01% on VDD and 2.03% on VSS in run 08, fed at 456 and 454 points on the ring's M7 straps, which ``make feed-points`` writes from the routed layout. Release 2.1's layout, which draws about a third of that current, drops 0.79% and 0.84%, fed at 448 and 446 points. Both rest on the SRAMs' typical views, so they are estimates.

Power
-----

The sign-off check estimates power at SS from the testbench's workload run on the routed netlist with its parasitics, and adds the requirements' 1.5 mW to every SRAM. The SRAMs' typical views charge 1.345 pJ on every clock edge whatever the chip enable does, so their share rests on those views and is an estimate, while the cells' share is measured on the same workload.

The baseline of release 2.0 is revision 2 built with release 1.1's flow and no clock gate (run 16). It draws 105.81 mW, of which the twelve SRAMs take 81.23 mW and the cells 24.58 mW:

.. list-table::
   :header-rows: 1

   * - Group
     - Baseline, mW
     - Release 2.0, mW
   * - clock (tree buffers)
     - 5.61
     - 3.16
   * - sequential (flops and latches)
     - 13.92
     - 4.28
   * - combinational
     - 5.05
     - 2.49
   * - macros
     - 81.23
     - 21.13
   * - internal
     - 79.03
     - 7.91
   * - switching
     - 7.00
     - 3.24
   * - leakage
     - 1.78
     - 1.91
   * - total
     - 105.81
     - 31.07

Nearly all of the cells' power is clock power: every one of the 12,941 flops takes about 1.2 uW for its clock pin alone, at 1,244 or 1,000 MHz, whether it loads or not. By unit, the ingress buffer's flops take 3.30 mW, the engine's 3.43 mW, each packer's 1.28 mW, each scheduler's 0.81 mW, each aligner's 0.58 mW and the LCLK register file's 0.52 mW. The largest banks are the ingress write side's slot table (768 flops, 0.70 mW), the round units' state, keys and middle stage (0.59, 0.53 and 0.51 mW), the aligners' block buffers (512 flops, 0.56 mW each), the schedulers' queues (0.31 mW each), the key flags (0.30 mW each), the counters (0.30 mW) and the ingress read and queue words (0.29 mW each). These are the banks that release 2.0 gates. ``scripts/power_units.py`` gives these sums from the check's instance table.

Release 2.0 must draw at most 70 mW, and its cells at least 20% less than the baseline's, at most 19.66 mW. Both are goals of the sign-off configuration, set before its sign-off run, and release 2.1 keeps them: it draws 31.22 mW, of which the cells take 10.09 mW (run 23; clock 3.26, sequential 4.29, combinational 2.54 and SRAMs 21.13 mW). The figures below are release 2.0's. On the same workload release 2.0 draws 31.07 mW, of which the cells take 9.93 mW, 59.6% less than the baseline's (run 19). The flops' clock power falls from 13.92 to 4.28 mW and the trees' from 5.61 to 3.16 mW, since the tree below each gate toggles only while it is open, and the gates themselves take 0.14 mW. Leakage rises by 0.13 mW, with the 121 gates and more SLVT cells (742 against 441 in the baseline). The SRAMs fall from 81.23 to 21.13 mW, of which 18 mW is the check's fixed 1.5 mW for each, because their views are now charged only on the edges that the gates pass. The largest remaining banks are the round units' state, keys and middle stage (0.26, 0.23 and 0.22 mW), which load in most cycles under the workload's traffic, and the ingress read side's current words and the pin registers, which stay ungated.
