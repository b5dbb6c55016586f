Weft-TC interface
=================

Weft-TC builds the downstream PHY frames of two XGS-PON OLT ports. Payload arrives as SDUs on one 64-bit AXI4-Stream, is stored per port, placed into XGEM frames, encrypted with AES-128 in counter mode where the SDU asks for it, and leaves on one byte lane per port towards the FEC encoder. The bandwidth map arrives on its own write port, and keys, PLOAM messages, configuration and counters are reached over APB. The frame format follows ITU-T G.9807.1 (XGS-PON transmission convergence layer) where this document does not say otherwise.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Function
   * - ``lclk``
     - Lane clock, 1244.16 MHz (803.75 ps). Every lane, the bandwidth map port, the scheduler and the keystream engine run on it.
   * - ``fclk``
     - Ingress clock, 1000 MHz, asynchronous to ``lclk``.
   * - ``pclk``
     - APB clock, 100 MHz, asynchronous to both.
   * - ``sclk``
     - Scan shift clock, 100 MHz, test modes only. Held low in functional operation.
   * - ``lrst_n``, ``frst_n``, ``prst_n``
     - Active-low resets of the LCLK, FCLK and PCLK domains. Each may be asserted and released at any time, independently. A reset must be held for at least 4 cycles of its own clock. At power-up the three resets must overlap, with ``lrst_n`` asserted at least two ``pclk`` cycles before ``prst_n`` is released, since the state that two domains share (the ingress in-packet flag and the PLOAM ownership toggles) is cleared only by a joint reset. The LCLK reset reaches the PCLK domain's decision only through its own synchronizer, a status flop and a two-flop synchronizer in ``pclk``, so in operation too an LCLK reset that begins less than about two ``pclk`` cycles before a PCLK reset ends may not count as joint, and the PLOAM slots that the lane owned then stay owned. Resets that come close without overlapping may also count as joint, depending on the clocks' phases. A PCLK reset that begins less than 3.5 ns after an LCLK reset ends frees the PLOAM slots that the lane owned, one that begins 3.5 to 15 ns after it may or may not, and a later one leaves them owned. An LCLK reset that begins less than 1.5 ``fclk`` cycles after an FCLK reset ends clears the ingress in-packet flag, so the source starts with a new SDU as after a joint reset. One that begins 4.5 ``fclk`` cycles or more after it leaves the flag set, and the source goes on with the cut SDU as `Resets`_ states. One that begins in between may or may not clear the flag, and the source cannot see which. An LCLK reset must therefore not begin 1.5 to 4.5 ``fclk`` cycles after the end of an FCLK reset that cut an SDU, because either a new SDU would then be discarded as the rest of the cut one, or the rest of the cut one would be taken as a new SDU.

All three functional clocks must run while their domain is used. A reset of one domain alone leaves the other two domains running, with the effects listed in `Resets`_.

Ingress stream
--------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Function
   * - ``s_axis_tvalid``
     - 1
     - in
     - Beat valid.
   * - ``s_axis_tready``
     - 1
     - out
     - Beat accepted at a rising ``fclk`` edge where both are 1. Registered.
   * - ``s_axis_tdata``
     - 64
     - in
     - Payload bytes. Byte 0 of the beat, the first on the lane, is ``tdata[7:0]``.
   * - ``s_axis_tkeep``
     - 8
     - in
     - Valid bytes of the last beat, contiguous from bit 0. Ignored on other beats, which carry 8 bytes.
   * - ``s_axis_tlast``
     - 1
     - in
     - Last beat of the SDU.
   * - ``s_axis_tdest``
     - 1
     - in
     - Port (0 or 1).
   * - ``s_axis_tuser``
     - 25
     - in
     - Key index in ``[24:23]``, ONU in ``[22:16]``, XGEM port-ID in ``[15:0]``.

``tdest`` and ``tuser`` are taken from the first beat of an SDU and ignored on the others. SDUs are not interleaved. The length of an SDU is 8 bytes for each beat before the last, plus the number of ones in the last beat's ``tkeep``. Each port stores SDUs in its own 4,096-byte ring, in which every SDU starts on an 8-byte word. An SDU is committed when its last beat has been written, and it is available to the scheduler at most 12 ``lclk`` cycles after that beat was written to the ring, which is 2 to 3 ``fclk`` cycles after it was accepted unless it or a beat before it waits for a full port.

``s_axis_tready`` falls when the port that the waiting beat names has no free word in its ring, or no free descriptor (8 per port, each held from the SDU's first beat until its last word has been read or skipped). A full port therefore stalls the shared stream until its lane drains it, but a beat for the other port is never held up by a full port before it has arrived. The input skid buffer holds four beats, so up to four beats, the first of them for the full port, are accepted before ``s_axis_tready`` falls.

An SDU of length 0, or longer than ``MAX_SDU`` (at most 4,096 bytes), is accepted and discarded up to its last beat, and counted in ``LENGTH_DROP``. Until its length passes ``MAX_SDU`` it is stored like any SDU and waits for room in its port's ring, and it never blocks the stream beyond that. An SDU of length 0 takes no word or descriptor.

Key index 0 sends the SDU in clear. Key indices 1 and 2 select one of the ONU's two keys. An SDU with key index 3, or whose key has not been loaded since the last LCLK reset, is discarded when it reaches the scheduler and counted in ``NOKEY_DROP`` or ``KEY3_DROP`` as `Revisions`_ describes.

Egress lanes
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Function
   * - ``tx0_data``, ``tx1_data``
     - 8
     - Lane byte, one in every ``lclk`` cycle while the lane runs.
   * - ``tx0_valid``, ``tx1_valid``
     - 1
     - 1 while the lane runs.
   * - ``tx0_sof``, ``tx1_sof``
     - 1
     - 1 with the first byte of each PHY frame (the first PSync byte).

All lane outputs are registered. While a lane is stopped, its data, valid and sof outputs are 0. A running lane never stalls and never sends an unknown byte.

PHY frame
~~~~~~~~~

A PHY frame lasts 155,520 lane cycles, which is 125 us. Cycle 0 is the one in which ``sof`` is 1.

.. list-table::
   :header-rows: 1

   * - Lane cycles
     - Contents
   * - 0 to 23
     - Synchronization block: PSync ``C5 E5 18 40 FD 59 BB 49``, the superframe counter structure, the PON-ID structure
   * - 24 + 248i to 24 + 248i + 215
     - Data bytes 216i to 216i + 215 of the XGTC frame, codeword i (0 to 626)
   * - 24 + 248i + 216 to 24 + 248i + 247
     - 32 FEC parity positions of codeword i, sent as 0x00 and overwritten by the FEC encoder

The XGTC frame holds 627 x 216 = 135,432 bytes, addressed by their XGTC offset (0 to 135,431).

The superframe counter structure is the 51-bit superframe counter followed by its 13-bit HEC. The PON-ID structure is the port's 51-bit ``PON_ID`` followed by its HEC. Every multi-byte field is sent most significant byte first.

HEC
~~~

A 13-bit HEC protects a field of n data bits (51 for the synchronization structures and the XGEM header, 19 for HLend). Its upper 12 bits are the remainder of d(x) x^12 divided by g(x) = x^12 + x^10 + x^8 + x^5 + x^4 + x^3 + 1, where d(x) has the field's most significant bit as its highest coefficient. Its lowest bit makes the parity of the data bits and the 12 remainder bits even.

Framing header
~~~~~~~~~~~~~~

The XGTC frame begins with the framing header:

.. list-table::
   :header-rows: 1

   * - Field
     - Bytes
     - Contents
   * - HLend
     - 4
     - Bits 31 to 21 the map length M (0 to 128), bits 20 to 13 the PLOAM count K (0 to 2), bits 12 to 0 the HEC of the upper 19 bits
   * - Bandwidth map
     - 8 M
     - Entries 0 to M-1 of the committed page, each sent as written, bits 63 to 56 first
   * - PLOAM messages
     - 48 K
     - The messages taken for this frame, slot 0 before slot 1, byte 0 first

The header is H = 4 + 8M + 48K bytes long. The rest of the XGTC frame, from offset H to 135,431, holds XGEM frames back to back. Since H is 4 modulo 8 and the XGTC frame 0 modulo 8, that region is 4 modulo 8 bytes long.

The header of each frame is frozen 512 lane cycles before its ``sof``. A map commit or PLOAM message belongs to the first frame whose header had not been frozen when it was taken. In pin terms, a map commit at least 600 lane cycles before a ``sof`` is sent in that frame, one less than 400 cycles before it is sent in the following frame, and in between either may happen. For a PLOAM commit, whose APB write completes in the PCLK domain, the same holds with 1,000 and 300 lane cycles. For the first frame of a lane that starts after its freeze point, commits made before the ``LANE_CTRL`` write are sent in it and commits made after the lane's first byte are not.

A frame without a new map commit carries an empty map (M = 0).

XGEM frames
~~~~~~~~~~~

Every XGEM frame has an 8-byte header:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - SDU frame
     - Idle frame
   * - 63 to 50
     - PLI, payload length in bytes
     - bytes of the SDU carried in this frame
     - frame length less 8
   * - 49 to 48
     - Key index
     - from ``tuser``
     - 0
   * - 47 to 32
     - XGEM port-ID
     - from ``tuser``
     - 0xFFFF
   * - 31 to 14
     - Options
     - 0
     - 0
   * - 13
     - LF, last fragment
     - 1 on the frame that carries the SDU's last byte
     - 1
   * - 12 to 0
     - HEC
     - over bits 63 to 13
     - over bits 63 to 13

The payload follows the header: PLI bytes, then 0x00 padding up to a multiple of 4 bytes. An idle frame's payload is all 0x00. A frame is therefore 8 + 4 ceil(PLI / 4) bytes long, at least 8.

Frame filling
~~~~~~~~~~~~~

Each port sends its SDUs in the order in which they were committed. Let R be the bytes left in the XGEM region of the current frame and L = 8 + 4 ceil(S / 4) the length of a frame carrying the S bytes still to send of the next SDU. The scheduler places:

1. the whole rest of the SDU if L = R or L <= R - 8;
2. otherwise, if L > R and R >= 12, a fragment exactly R bytes long with R - 8 payload bytes and LF = 0, and the rest of the SDU at the start of the next frame's XGEM region;
3. otherwise (L = R - 4, or R = 8), an 8-byte idle frame, after which the rules apply again.

Without an SDU to send it places an idle frame of 12 bytes when R = 12, and of 8 bytes otherwise. R is never left at 4, which no XGEM frame can fill. An SDU with L = R - 4 would leave 4 bytes whole and cannot be cut to fill R, so the 8-byte idle frame of rule 3 comes first and the SDU is then fragmented to fill the rest. Idle frames are also placed where the keystream for an SDU's first blocks cannot be ready in time (see `Throughput`_), and SDUs are never reordered.

Encryption
~~~~~~~~~~

The payload bytes of an SDU frame with key index 1 or 2 are encrypted. Padding, headers and idle frames are sent in clear. The payload byte at XGTC offset o in a frame with superframe counter F is XORed with byte (o mod 16) of AES-128(K, CB), where K is the key loaded for the SDU's ONU and key index, and the counter block is

CB = {13'b0, F[50:0], 50'b0, o[17:4]}

Byte j of the AES output is bits 127 - 8j to 120 - 8j. A fragment is encrypted at its own offsets in its own frame.

Lane start, stop and frame phase
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A lane runs while its bit in ``LANE_CTRL`` is 1. When the bit is set the lane starts at the first byte of codeword k = ``FRAME_PHASE`` (0 to 626). With k = 0 it starts with a whole PHY frame and ``sof``. With k > 0 the first frame is partial: the synchronization block, the framing header and the codewords before k are not sent, and XGEM frames fill the region from offset 216k. The superframe counter is 0 in the frame in which the lane starts and counts up by one at each later ``sof``. If the lane starts after the first full frame's freeze point, that header is frozen when the lane starts.

When the bit is cleared the lane stops taking SDUs, completes any SDU already begun, fills the rest with idle XGEM frames and stops at the end of the last PHY frame whose header had been frozen, so a frozen map or PLOAM message is always sent. A frame that must carry the rest of a cut SDU is frozen and sent even when the bit was cleared before its freeze point. SDUs still waiting stay in the buffer. If the bit is set again before the freeze point at which the lane would stop, the lane runs on. If it is set after that point, the lane takes no new SDU, stops at the end of that frame and then starts anew. The first byte of a started lane leaves about 40 lane cycles after the later of the ``LANE_CTRL`` write reaching the LCLK domain and the end of the 64 lane cycles that follow an LCLK reset, and at most 2 lane cycles after the APB write completes.

Throughput
~~~~~~~~~~

A lane emits one byte in every cycle. With three round units, a lane whose port always has a committed SDU waiting places no idle XGEM frame except the 8-byte ones that rule 3 requires. With two round units, idle frames can be placed ahead of an encrypted SDU only if it carries 12 payload bytes or fewer, or if it is placed within 300 lane cycles after such an SDU, because the blocks of short SDUs are needed faster than the port's share of the keystream engine delivers them.

A frame's first payload byte leaves the lane at most 27 lane cycles after the frame is placed, when nothing else lies between the placement and the payload. This bound is checked inside the design, since placement is not seen at the ports.

Bandwidth map port
------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Function
   * - ``bwm_valid``
     - 1
     - in
     - Write one map entry.
   * - ``bwm_port``
     - 1
     - in
     - Port of the write or commit.
   * - ``bwm_addr``
     - 7
     - in
     - Entry (0 to 127) in the port's open page.
   * - ``bwm_data``
     - 64
     - in
     - Allocation structure, bits 63 to 56 sent first.
   * - ``bwm_commit``
     - 1
     - in
     - Commit the port's open page with ``bwm_count`` entries.
   * - ``bwm_count``
     - 8
     - in
     - Entries in the committed map (0 to 128; larger values are taken as 128).
   * - ``bwm_open``
     - 2
     - out
     - Bit p is 1 while port p's open page accepts writes and a commit. Registered, it shows the page's state two cycles late.

All inputs are sampled on ``lclk``. Each port has two pages of 128 entries. Writes go to the open page, which the lane is not reading. A commit closes the page: ``bwm_open[p]`` falls, and writes and commits for that port are then ignored and counted in ``MAP_IGNORED`` until the page becomes the active one at the next header freeze. The other page then opens with its old contents, and ``bwm_open[p]`` rises. A write and a commit in the same cycle for the same port take effect in that order.

At most one write every second cycle is allowed for each port. A write in the cycle after another write for the same port is ignored and counted in ``MAP_IGNORED``. This bound lets the header's reads of the active page keep up, since the map memory has one port and writes take priority.

After an LCLK reset both pages are cleared to zero, which takes 256 cycles. ``bwm_open`` is 0 during the reset and the clearing, and writes and commits are ignored then and counted in ``MAP_IGNORED``. A MAC must wait for ``bwm_open[p]`` to be 1.

APB
---

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - 1
     - in
   * - ``apb_paddr``
     - 12
     - in
   * - ``apb_pwdata``
     - 32
     - in
   * - ``apb_pstrb``
     - 4
     - in
   * - ``apb_prdata``
     - 32
     - out
   * - ``apb_pready``, ``apb_pslverr``
     - 1
     - out

The port follows AMBA APB4 with registered inputs and outputs, so every access has at least one wait state. ``apb_prdata`` and ``apb_pslverr`` keep the values of the last completed access until the next one completes. Accesses to registers in the LCLK or FCLK domain wait for a synchronized handshake, about 10 ``pclk`` cycles. Write strobes select the bytes written. An access with ``apb_paddr[1:0]`` other than 0 is to an unmapped address. An access to an unmapped address, a write to a read-only register, and any access to a register of a domain that is in reset, or enters reset during the access, completes with ``apb_pslverr`` = 1 and no effect. The access counts from the ``pclk`` edge that samples its setup phase. A reset of the target domain asserted less than 24 ns before ``apb_pready`` rises cannot reach the PCLK domain in time, and the access may then complete with ``apb_pslverr`` = 0. The reset still clears the register, so a write in it has no lasting effect, and a read returns the value from before the reset.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Domain
     - Access
     - Reset
     - Function
   * - 0x000
     - ``ID``
     - PCLK
     - RO
     - 0x57540000 + r
     - Block identifier and revision r (see `Revisions`_)
   * - 0x004
     - ``STATUS``
     - PCLK
     - RO
     - 0
     - Bit 0: LCLK domain out of reset. Bit 1: FCLK domain out of reset
   * - 0x008
     - ``CONFIG``
     - PCLK
     - RO
     - 2
     - Bits 3 to 0: round units in the keystream engine (``ROUND_UNITS``)
   * - 0x010 to 0x01C
     - ``KEY0`` to ``KEY3``
     - PCLK
     - RW
     - 0
     - Key staging, ``KEY0`` holding key bytes 0 to 3 (byte 0 in bits 31 to 24)
   * - 0x020
     - ``KEY_LOAD``
     - LCLK
     - WO
     -
     - Bits 6 to 0 ONU, bit 8 key index less 1, bit 12 port. Loads the staged key in one 128-bit write. A read returns 0. A write with any byte strobe loads, and the fields in bytes whose strobe is 0 are taken as 0
   * - 0x100
     - ``LANE_CTRL``
     - LCLK
     - RW
     - 0
     - Bit p runs lane p
   * - 0x104, 0x108
     - ``FRAME_PHASE0``, ``FRAME_PHASE1``
     - LCLK
     - RW
     - 0
     - Bits 9 to 0: codeword at which the lane starts (values above 626 are stored and read back as 626)
   * - 0x110, 0x114
     - ``PON_ID0_LO``, ``PON_ID0_HI``
     - LCLK
     - RW
     - 0
     - PON-ID of port 0, bits 31 to 0 and 50 to 32
   * - 0x118, 0x11C
     - ``PON_ID1_LO``, ``PON_ID1_HI``
     - LCLK
     - RW
     - 0
     - PON-ID of port 1
   * - 0x140, 0x144, 0x148
     - ``SDU_SENT0``, ``NOKEY_DROP0``, ``MAP_IGNORED0``
     - LCLK
     - RO
     - 0
     - Port 0 counters: SDUs whose last byte left the lane, SDUs discarded for a key not loaded, ignored map writes and commits
   * - 0x14C
     - ``KEY3_DROP0``
     - LCLK
     - RO
     - 0
     - Revision 2 only. Port 0 counter of SDUs discarded for key index 3
   * - 0x150, 0x154, 0x158
     - ``SDU_SENT1``, ``NOKEY_DROP1``, ``MAP_IGNORED1``
     - LCLK
     - RO
     - 0
     - Port 1 counters
   * - 0x15C
     - ``KEY3_DROP1``
     - LCLK
     - RO
     - 0
     - Revision 2 only. Port 1 counter of SDUs discarded for key index 3
   * - 0x200 + 0x80p + 0x40s + 4w
     - ``PLOAM_p_s``
     - PCLK
     - RW
     - 0
     - Word w (0 to 11) of PLOAM slot s of port p, message byte 4w in bits 31 to 24
   * - 0x300
     - ``PLOAM_COMMIT``
     - PCLK
     - RW
     - 0
     - Write 1 to bit 2p + s to hand slot s of port p to the lane. Read: bit 2p + s is 1 while the lane owns that slot
   * - 0x400
     - ``MAX_SDU``
     - FCLK
     - RW
     - 4096
     - Bits 12 to 0: longest SDU in bytes (0 and values above 4,096 are stored and read back as 4,096). A change applies to SDUs whose first beat is written after it
   * - 0x404, 0x408
     - ``LENGTH_DROP0``, ``LENGTH_DROP1``
     - FCLK
     - RO
     - 0
     - SDUs discarded for their length

Counters are 32 bits, wrap from 0xFFFFFFFF to 0, and are cleared by a reset of their domain (see `Resets`_). Bits that a register does not use read 0 and ignore writes.

Revisions
~~~~~~~~~

Two revisions of the block exist, and software tells them apart by ``ID``. They differ only in how SDUs discarded for their key are counted. Ports, clocks, resets, memories, timing and test modes are the same in both.

.. list-table::
   :header-rows: 1

   * - Revision
     - ``ID``
     - ``NOKEY_DROP0``, ``NOKEY_DROP1``
     - ``KEY3_DROP0``, ``KEY3_DROP1``
   * - 1
     - 0x57540001
     - SDUs with key index 3, and SDUs with key index 1 or 2 whose key has not been loaded since the last LCLK reset
     - Not present. 0x14C and 0x15C are unmapped and complete with ``apb_pslverr``.
   * - 2
     - 0x57540002
     - SDUs with key index 1 or 2 whose key has not been loaded since the last LCLK reset
     - SDUs with key index 3

In revision 2 the key index 3 counters behave as the other LCLK counters. A write to them, and any access while the LCLK domain is in reset, completes with ``apb_pslverr`` and no effect.

The key load and the key memory
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A write to ``KEY_LOAD`` copies the 128 staged bits into the key memory of the given port, ONU and index, and marks the key loaded. The APB write completes after the key memory has been written. A key read for the keystream and a key load of the same port meet on one single-ported memory: the read always goes first, and the load waits for the next cycle without a read. A block whose key read comes before the load uses the old key, and one whose read comes after uses the new one. To change the key of an index in use, software loads the other index and then switches the SDUs' key index, as G.9807.1 intends, and never overwrites the index in use.

PLOAM queue
~~~~~~~~~~~

Each port has two message slots. Software writes a slot's 12 words and then commits it in ``PLOAM_COMMIT``. From the commit until its last byte has left the lane, the slot belongs to the lane: writes to its words complete with ``apb_pslverr`` and no effect, a second commit is ignored, and a PCLK reset does not disturb it. Committed slots are taken at the next header freeze (see `Framing header`_), both in one frame when both are committed. A message cut short by an LCLK reset is sent again whole after the lane restarts.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Key load against a keystream read of the same entry
     - The read goes first. The load completes in the next cycle without a read.
   * - Map write against the header's read
     - They address different pages. The write takes the memory, and the read follows in a later cycle.
   * - Map commit during a framing header
     - The header sends the active page. The commit takes effect at the next freeze.
   * - Map write or commit while the page is closed
     - Ignored and counted.
   * - Map writes in consecutive cycles for one port
     - The second is ignored and counted.
   * - PLOAM commit at a frame start
     - Taken by the next frame whose header is not yet frozen. The order is free within the window given in `Framing header`_.
   * - APB access during another domain's reset
     - ``apb_pslverr`` and no effect for that domain's registers, except for a reset asserted less than 24 ns before ``apb_pready`` as `APB`_ describes. PCLK registers are unaffected.
   * - SDU with a key not loaded since the last LCLK reset, or key index 3
     - Discarded at the scheduler and counted as `Revisions`_ describes.
   * - Register write from APB against a lane's own use of it
     - ``FRAME_PHASE`` and ``PON_ID`` are read by the lane at its start and at each frame start. A change takes effect at the next frame start.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - ``lrst_n``
     - Lanes stop and ``LANE_CTRL`` clears. The ring buffers are emptied and every committed SDU is lost. The FCLK side discards the rest of an SDU that it was writing, up to its last beat. Keys are marked not loaded, the map pages are emptied, LCLK registers and counters return to their reset values. PLOAM slots that the lane owned stay owned and are sent once the lane runs again, unless a PCLK reset counts as joint with this one as `Clocks and resets`_ describes. ``s_axis_tready`` falls within about 5 ``fclk`` cycles of the reset and stays 0 until both sides of the buffer are out of reset and agree on the ring pointers, and ``bwm_open`` is 0 until the LCLK domain is out of reset. SDUs still in the input skid buffer may be kept or discarded, each whole.
   * - ``frst_n``
     - The SDU being written is discarded. Committed SDUs stay and are sent. ``s_axis_tready`` is 0 from the reset until the FCLK side has taken the ring pointers again from the LCLK side. If the reset came within an SDU, the source must go on with that SDU when ``s_axis_tready`` returns, and its remaining beats are discarded up to the last one. If it came between SDUs, nothing is discarded, provided the previous SDU had been committed, which takes 2 to 3 ``fclk`` cycles after its last beat when its port has room. A reset before that discards that SDU alone. Complete SDUs still waiting in the input skid buffer behind a full port are discarded with the rest. ``MAX_SDU`` and the length counters return to their reset values.
   * - ``prst_n``
     - APB registers of the PCLK domain, the key staging and uncommitted PLOAM slots return to their reset values. Slots owned by the lane are kept, unless the reset counts as joint with an LCLK reset as `Clocks and resets`_ describes. An APB access in progress is abandoned, and a write in it may or may not take effect. The lanes keep running on their last configuration.

No port accepts a transfer while the logic behind it is in reset: ``s_axis_tready`` is 0, ``bwm_open`` is 0, and ``apb_pready`` stays 0 while the PCLK domain is in reset. An access that begins in the first cycle after a reset ends is served normally once the domain's own synchronized reset has ended.

Test modes
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Function
   * - ``test_mode``
     - 1 in scan shift and capture, 0 in functional operation.
   * - ``scan_en``
     - 1 while shifting.
   * - ``scan_in``, ``scan_out``
     - 16 scan chains, timed on ``sclk``. ``scan_out`` is 0 until the chains are stitched.
   * - ``test_capture_lclk``, ``test_capture_fclk``
     - Domain that captures. At most one is 1.
   * - ``test_capture_double``
     - Two capture pulses in place of one.

In shift every scan flop shifts on ``sclk``, and the memories are disabled. The clock controllers' own registers are not on the chains. While ``test_mode`` is 1 the PCLK domain, APB included, runs on ``sclk`` and ignores ``pclk``, and the LCLK and FCLK domains receive no pulse of their own clocks outside a capture. With ``scan_en`` at 0 and ``sclk`` stopped low they therefore hold their state, and a capture advances the chosen domain by exactly its one or two cycles, so a lane that was running resumes where it stopped when ``test_mode`` returns to 0 between frames of a test.

The controllers' switches respond to ``test_mode`` without a register, so the mode changes only at safe moments. ``scan_en`` and ``test_mode`` rise together, or ``test_mode`` first, while ``lclk`` and ``fclk`` are high and ``pclk`` and ``sclk`` are low, after which the LCLK and FCLK domains see no further rising edge. ``test_mode`` must rise at least 30 ps before the falling edge of ``fclk`` at the pins, since at SS it reaches the FCLK controller 48 ps after its pin and the falling edge of ``fclk`` reaches it after 28 ps; raised later, the FCLK domain may see one more rising edge. ``test_mode`` falls only while all four clocks are low, and at least 200 ps before the next rising edge of ``lclk`` and of ``fclk`` at the pins, because the functional switch opens one reset-to-output delay of its enable flop after ``test_mode`` falls. ``scan_en`` stays at 1 for at least 8 cycles of the chosen clock before it falls for a capture. During an FCLK capture a waiting AXI beat is taken once for each capture pulse. In test mode the APB port is driven from ``sclk`` edges and its outputs change only at rising ``sclk`` edges. A PCLK reset sets ``apb_prdata`` and ``apb_pslverr`` to 0. In capture the chosen domain's clock controller passes exactly one pulse of its functional clock, or two with ``test_capture_double``, after ``scan_en`` falls, and the PCLK domain captures on an ``sclk`` pulse. ``scan_en`` and the capture ports change only while ``sclk`` is stopped low. After ``scan_en`` falls the tester waits at least 8 cycles of the chosen clock before it raises ``scan_en`` again, and the first ``sclk`` pulse after that shifts every domain.

After a test that shifted the chains, the tester returns ``test_mode`` to 0 and then asserts ``lrst_n``, ``frst_n`` and ``prst_n`` together for at least 4 cycles of each clock, as at power-up, before functional use. The shifted state is not a functional state, and the state that two domains share is cleared only by a joint reset.

A broken rule has the following outcome. Where a domain receives a short pulse, its state is undefined until the joint reset.

.. list-table::
   :header-rows: 1

   * - Rule broken
     - Outcome
   * - ``test_mode`` rises while ``lclk`` or ``fclk`` is low.
     - That domain receives one more whole pulse of its own clock after ``test_mode`` rose. With ``scan_en`` already at 1, its flops are clocked once more than the ``sclk`` pulses give.
   * - ``test_mode`` rises while ``pclk`` is high.
     - The PCLK test mux ends that ``pclk`` pulse at once, and the PCLK domain receives a short pulse.
   * - ``test_mode`` rises while ``sclk`` is high.
     - The PCLK domain receives the rest of that ``sclk`` pulse as a short pulse. The LCLK and FCLK domains receive none of it.
   * - ``scan_en`` rises before ``test_mode``.
     - No ``sclk`` pulse reaches any domain while ``test_mode`` is 0, the functional clocks pass unchanged, and shifting starts normally once ``test_mode`` rises.
   * - ``test_mode`` falls while ``lclk`` or ``fclk`` is high, or less than 200 ps before its rising edge.
     - That domain receives a short pulse, the rest of the high phase in progress or a shortened first pulse.
   * - ``scan_en`` changes while ``sclk`` is high.
     - The ``sclk`` pulse in progress reaches the LCLK and FCLK domains whole, or not at all, as ``scan_en`` was before the change, and the change acts from the next ``sclk`` pulse. The PCLK domain receives every pulse.
   * - ``scan_en`` stays at 1 for fewer than 8 cycles of the chosen clock before it falls.
     - The capture is unchanged if a rising edge of the chosen clock has taken ``scan_en`` at 1 into the synchronizer, and gives no functional pulse if none has. Near one cycle either can occur.
   * - ``scan_en`` rises again fewer than 8 cycles of the chosen clock after it fell.
     - If a rising edge of the chosen clock has taken ``scan_en`` at 0, the capture pulses still come at the fourth rising edge after the fall, while ``scan_en`` is already back at 1. If none has, there is no capture pulse. Near one cycle either can occur.
   * - Both ``test_capture_lclk`` and ``test_capture_fclk`` are 1.
     - Both controllers pass their capture pulses, at times set by their own asynchronous clocks, and paths between the two domains capture with no defined phase between them.
