Organza-PSL interface specification
====================================

Organza-PSL takes the compressed partial-sum stream of the upstream chip on
``rx_data``, adds this chip's local per-user sums from the combiner, requantizes
the result and sends it on ``tx_data`` to the chip downstream. This document
gives everything that can be seen at the ports and registers. The names of
clocks, modes and ports are fixed by the architecture plan. ``LANES`` is 6 in
this implementation. The formulas below hold for 6 to 8 lanes, and the
figures are given at 6.

This is revision 5 of the block. Revision 2 added an interrupt at the end
of a commit and at the end of a snapshot, and revision 3 keeps an AHB-Lite
transfer that a master starts while the hclk logic is still leaving reset.
Revision 5 bounds a change of ``HEAD`` and never forwards part of a frame
across it, closes a frame where the RX FIFO overflowed, sets interrupt bits 0
to 5 for every counter that leaves zero, and takes the FIFO flush into each
clock domain through a synchronizer. Revision 6 is revision 5 with a clock
gate at each SRAM clock pin, and differs from it at the ports and registers
only in its ID. The earlier revisions are given under Registers, Earlier
revisions.

Ports
-----

=============== ===== ====== ========== =========================================
Port            Dir   Width  Clock      Function
=============== ===== ====== ========== =========================================
``rx_data``     in    256    link_clk   link words from the upstream chip
``tx_data``     out   256    link_clk   link words to the downstream chip
``link_clk``    in    1                 PHY parallel clock, 781.25 MHz
``link_rst_n``  in    1      async      link domain reset, active low
``cmb_valid``   in    1      core_clk   local sample valid
``cmb_tag``     in    16     core_clk   block tag of the local sample
``cmb_sum``     in    256    core_clk   local sums, lane k at [32k+31:32k], I in the upper half; [255:192] (lanes 6 and 7) not read
``cmb_ready``   out   1      core_clk   the block accepts local samples
``core_clk``    in    1                 core clock, 1105.92 MHz
``core_rst_n``  in    1      async      core domain reset, active low
``hclk``        in    1                 AHB-Lite clock, 250 MHz
``hresetn``     in    1      async      AHB-Lite reset, active low
``hsel`` ...    in           hclk       AHB-Lite slave inputs (``haddr[11:0]``, ``htrans``, ``hwrite``, ``hsize``, ``hburst``, ``hprot``, ``hwdata``, ``hready``)
``hreadyout``   out   1      hclk       AHB-Lite ready
``hresp``       out   1      hclk       always OKAY (0)
``hrdata``      out   32     hclk       read data
``irq``         out   1      hclk       interrupt, active high, level
``scan_clk``    in    1                 scan clock, 100 MHz
``scan_en``     in    1      scan_clk   scan shift enable
``test_mode``   in    1      static     1 in scan shift and capture
``scan_in``     in    16     scan_clk   scan chain inputs
``scan_out``    out   16     scan_clk   scan chain outputs, low when ``test_mode`` is 0
=============== ===== ====== ========== =========================================

All inputs are driven by a BUFx2_ASAP7_75t_R cell and every output sees 5 fF.
The timing budgets are in the architecture plan and in the sign-off limits.

Link words
----------

One 256-bit word moves in each direction in every ``link_clk`` cycle. Bits
[255:240] are the word header and bits [239:0] carry fifteen 16-bit payload
units. Unit ``u`` (0 to 14) occupies bits [239-16u:224-16u], so unit 0 is the
most significant and is sent first.

========== ============================================================
Bits       Content
========== ============================================================
[255:252]  type: FILL 0x0, SOF 0x5, DATA 0xA, EOF 0xF
[251:248]  the bitwise complement of the type
[247:244]  zero
[243:240]  units in use: 1 to 15 in a DATA word, 0 in the others
[239:0]    payload
========== ============================================================

Any DATA word, not only the last, may carry fewer than 15 units. A receiver
takes the units in use in order.

A FILL word is ``16'h0F00`` followed by zeros. An all-zero word is not a FILL
word. A word whose complement does not match, whose type is not one of the
four, whose bits [247:244] are not zero, or which is a DATA word with 0 units
in use, or another type with a non-zero count, is an invalid word. The
receiver drops an invalid word and marks the open frame as failed.

Frames
~~~~~~

A frame is one SOF word, zero or more DATA words and one EOF word, with any
number of FILL words between them. SOF and FILL payloads are zero. The EOF
payload holds the CRC-32 in units 0 (bits 31:16) and 1 (bits 15:0), and zeros
in the other units.

The CRC-32 uses the polynomial 0x04C11DB7 with an initial value of
0xFFFFFFFF. It is computed over all 240 payload bits of every DATA word of the
frame, bit 239 first, without reflection, and the result is inverted. Unused
units of a DATA word are sent as zero and are part of the CRC.

A received frame is good when its EOF carries the CRC computed over its DATA
words, it contained no invalid word, it ended on a group boundary, and it was
not cut. DATA and EOF words outside a frame are ignored. A frame that held no
group produces no TX frame. The CRC failure counter counts every received
frame that is not good, whatever the cause. A frame is cut when
an SOF arrives before its EOF, when the RX FIFO overflowed inside it, when
a reset of the link or core domain flushed the RX FIFO inside it, or when
``HEAD`` was set while it was forwarded and it did not end in time (see
Configuration commit).

An SOF followed by an EOF with no DATA word between them is an empty frame.
It is counted, it is good when its EOF carries 0x00000000, and it makes no
TX frame.

The RX FIFO holds 64 words. It is full when 64 words wait in it by the count
kept on ``link_clk``, which sees the core's reads through a two-stage
synchronizer. When a word other than FILL finds the RX FIFO full, it is
dropped, and so is every later word up to the first SOF that finds room. This
counts as one RX overflow. The frame in which the first word was dropped is
cut right after its last word that found room, and is closed as failed as
soon as the receiver has taken that word, without waiting for the next SOF.
If the first word dropped is an SOF, that frame is lost whole and no frame is
cut.

Each group that is received is forwarded as soon as it has been combined, so
the TX frame is already on the link when the RX frame's CRC result is known.
The TX EOF therefore carries the correct CRC of the TX frame when the RX frame
was good, and its bitwise complement when the RX frame failed.

A group that the end of its frame cuts is dropped if its header and row 0
had not all arrived. Otherwise it is completed with zero mantissas from its
first row that had not all arrived, and sent in the TX frame, which fails,
and it has taken its local block.

Groups
~~~~~~

The DATA payload of a frame is a sequence of groups that are packed back to
back on unit boundaries. A group has ``2 + ceil(LANES/4)`` header units and
then 12 rows of ``LANES`` units. At 6 lanes a group is 4 header units and
72 row units, 76 units in all.

=========== ==========================================================
Unit        Content
=========== ==========================================================
0           tag ``{symbol[3:0], block_index[11:0]}``
1           flags
2           exponents of lanes 0 to 3, lane 0 in bits [15:12]
3           exponents of lanes 4 to 7, lane 4 in bits [15:12], zero where there is no lane (bits [7:0] at 6 lanes)
4 + 6r + k  row ``r`` (0 to 11), lane ``k`` (0 to 5): ``{I[7:0], Q[7:0]}``
=========== ==========================================================

The last DATA word of a frame holds the end of the last group, and its unit
count says how many units are in use. A receiver ignores the units beyond
that count. It also ignores the exponent bits of lanes that it does not
have, and the chip sends them as zero.

``block_index`` is ``slot * 273 + resource_block`` and runs from 0 to 3,275.

========== ===================================================================
Flag bits  Meaning
========== ===================================================================
[15:8]     tag check: CRC-8 of the tag, polynomial 0x07, initial value 0, MSB first; set by the head chip and forwarded unchanged
[7:1]      reserved: forwarded as received, zero from the head chip
[0]        no local sums: some chip of the chain had no local block for this group
========== ===================================================================

A mantissa ``m`` with exponent ``e`` stands for ``m * 2^e``. Exponents 0 to 12
are used, and 13 to 15 are read as 12.

Groups per frame
~~~~~~~~~~~~~~~~

A chip with ``HEAD`` clear forwards frames as they arrive: each TX frame holds
the groups of one RX frame and ends where that RX frame ended. A chip with
``HEAD`` set forms its frames from local blocks alone and puts
``GROUPS`` groups into each frame. A group is formed every 12 core cycles,
which is 8.48 link cycles. One group per frame would need 8 words in that
time at 6 lanes, 94% of the link, and 9 words at 8 lanes, more than the link
can carry. ``GROUPS`` is therefore at least 2. Two groups need 13 words in
16.95 link cycles at 6 lanes (77%).

Combiner interface
------------------

A local sample is taken in every ``core_clk`` cycle in which ``cmb_valid`` and
``cmb_ready`` are both high. A block is 12 samples with one tag, and sample
``s`` of a block is subcarrier ``s``. Every lane of a sample carries the same
block index. Idle cycles may fall between the samples of a block.

A new block starts at every sample whose tag differs from the previous
sample's, and after every 12 samples with one tag. A block that ends with
fewer than 12 samples is discarded and counted as partial, except as given
under Combining. After a core reset the first sample starts a new block.

``cmb_ready`` is low from the first ``core_clk`` edge after ``core_rst_n``
falls until the committed configuration has been loaded after the reset. A
sample taken at that edge is lost with the block in progress. The core
requests the configuration while it is still in reset, so the load normally
ends a few core cycles after the release, and within about 30 ns when
``hresetn`` was asserted as well. ``cmb_ready`` is high at all other times: the combiner is
never stalled in operation.

With one sample taken in every core cycle, the block adds one complex sum
per lane per cycle, 6 x 1105.92 MHz = 6.6355 G sums/s.

Combining
---------

Local sums are held for at least 1,024 ``core_clk`` cycles, two samples to
a 384-bit pair word. When a group's header arrives from upstream, its tag is
compared with the tags of the local blocks that are held in full:

* If the tag check in the flags fails, the group is treated as unmatched and
  the held blocks are left alone. The event is counted as a tag error only,
  not as an unmatched group.
* If the oldest held block matches, its samples are added row by row.
* If a younger block matches, the older blocks are dropped and counted, and
  the matching block is added.
* If no block matches, the group is sent on with zero local sums and flag bit
  0 set, and the held blocks are left alone.

A block takes part in matching only when all 12 of its samples are held. If
several held blocks carry the group's tag, the oldest one is taken. A
header and a local sample in the same cycle are handled header first.

A block is dropped, and counted, when a new local sample needs its space
before the block was matched. The point at which an unmatched block is
dropped is free from 1,024 samples after its first sample on. While a
matched block is being read, a new sample that would overwrite one of its
pair words not yet read is discarded instead, with the rest of its block.
This keeps every matched block whole for its full hold, also when the
group's rows arrive with idle cycles between them. A block discarded by this
rule gives its space back and is counted as dropped only, also when it ends
with fewer than 12 samples. A partial block that is discarded gives its
space back. The adders saturate each 20-bit I and Q sum to [-524,288,
524,287]. Local sums are sign-extended from 16 bits.

Requantization
--------------

For each lane the requantizer predicts the group's exponent ``p`` from the
exponent history at ``block_index``. A history row that has not been written
since the last core reset, and every ``block_index`` above 3,275, reads as the
default exponent ``DEFEXP``. Values above 12 are used as 12.

Each of the 24 values of a lane (I and Q of 12 rows) is quantized in row
order, I and Q separately, with first-order error feedback:

1. ``v = sat20(x + f(e))``, where ``x`` is the sum from the adder and ``e``
   is the error kept from the previous row of the same component, 0 at row 0.
2. ``f(e)`` is 0, ``e >> 2``, ``e >> 1`` or ``e`` for ``COEF`` 0 to 3.
3. The mantissa is ``v >> p`` (arithmetic, rounding down), clipped to
   [-128, 127].
4. The kept error is ``v mod 2^p``, the part of ``v`` below the quantization
   step. A clipped value keeps only this part, so clipping error never feeds
   forward.

The group header sent downstream carries ``p`` as the lane's exponent. The
block's true exponent is the smallest ``n`` from 0 to 12 for which every one
of the lane's 24 values ``x`` satisfies ``-128 * 2^n <= x <= 127 * 2^n``, or 12
when none does. It is written into the history at ``block_index`` and is
the prediction for that block index in the next symbol.

Head chip
---------

With ``HEAD`` set, the block forwards and matches nothing from ``rx_data``,
but its RX frame, CRC failure and RX overflow counters still count what
arrives there. It makes one group for each complete local block, in order.
Blocks held when ``HEAD`` takes effect become head groups first, in order.
The group's tag is the block's tag, its upstream mantissas and exponents are
zero, and flag bit 0 is clear. Frames of ``GROUPS`` groups are closed with a
good CRC.

Registers
---------

The registers are reached over AHB-Lite at ``haddr[11:0]``. Every access is
taken as a 32-bit access to the word at ``haddr[11:2]``, whatever ``hsize``.
``hresp`` is always OKAY, and the block inserts wait states only after
``hresetn`` (see Transfers after hresetn). Unmapped addresses read as zero
and ignore writes.

The block takes ``haddr`` at every ``hclk`` edge at which ``hready`` is high,
also with ``hsel`` low, and ``hrdata`` shows the register at that address until
the next such edge (ID after ``hresetn``). While another slave holds ``hready``
low, ``hrdata`` keeps showing the same register.

======= ============ ====== =========== =======================================
Offset  Name         Access Reset       Content
======= ============ ====== =========== =======================================
0x00    ID           RO     0x50530506  ``0x5053``, version 0x05, ``LANES`` (6)
0x04    CONFIG       RW     0x00000260  staged configuration, fields below
0x08    COMMIT       RW     0           write 1 to bit 0: commit; read bit 0: commit busy
0x0C    APPLIED      RO     0x00000260  the committed configuration
0x10    SNAPSHOT     RW     0           write 1 to bit 0: take a snapshot; read bit 0: busy
0x14    FRAMES       RO     0           [15:0] RX frames closed by an EOF (a cut frame counts only as a CRC failure), [31:16] TX frames, each counted when its EOF is queued for sending
0x18    ERRORS       RO     0           [15:0] CRC failures, [31:16] RX overflows
0x1C    MATCHING     RO     0           [15:0] unmatched groups, [31:16] dropped blocks
0x20    LOCAL        RO     0           [15:0] partial blocks, [31:16] tag errors
0x24    IRQ_STATUS   W1C    0           event bits, below
0x28    IRQ_ENABLE   RW     0           one enable for each event bit
======= ============ ====== =========== =======================================

The ID register holds ``0x5053`` in bits [31:16], the version in bits
[15:8] and ``LANES`` in bits [7:0], so it reads 0x50530506 at 6 lanes and
0x50530508 at 8. Revision 6 reads 0x50530606.

CONFIG fields: bit 0 ``HEAD``, bits [2:1] ``COEF``, bits [7:4] ``DEFEXP``
(reset 6), bits [15:8] ``GROUPS`` (reset 2). A write of 0 or 1 to ``GROUPS``
stores 2. Other bits read as zero.

IRQ_STATUS and IRQ_ENABLE have one bit for each event. Bits [31:8] read as
zero and ignore writes, so IRQ_ENABLE written with all ones reads 0x000000FF.

===== ================ ============================================
Bit   Name             Set when
===== ================ ============================================
0     CRC_FAILURE      the CRC failure counter leaves zero
1     RX_OVERFLOW      the RX overflow counter leaves zero
2     UNMATCHED        the unmatched group counter leaves zero
3     DROPPED          the dropped block counter leaves zero
4     PARTIAL          the partial block counter leaves zero
5     TAG_ERROR        the tag error counter leaves zero
6     COMMIT_DONE      a commit that software started has ended
7     SNAPSHOT_DONE    a snapshot that software started has ended
===== ================ ============================================

Configuration commit
~~~~~~~~~~~~~~~~~~~~

Software writes CONFIG, then writes 1 to COMMIT. The commit copies CONFIG into
APPLIED and hands APPLIED to the core domain by a four-phase request and
acknowledge, which takes about 20 ns. COMMIT bit 0 reads 1 until the
acknowledge has been withdrawn. A write to COMMIT while it is busy is ignored,
and a write to CONFIG during a commit changes only CONFIG.

The core uses a new configuration from these points on:

* ``COEF`` and ``DEFEXP`` from the next group header that reaches the
  requantizer.
* ``GROUPS`` from the next frame that the head chip starts.
* ``HEAD`` set: at once if no RX frame is being forwarded. A frame that is
  being forwarded is finished from the upstream if it ends within 1,024
  ``core_clk`` cycles, and is cut then otherwise. Its group in progress is
  treated as any group that the end of its frame cuts, and its TX frame
  fails. Head groups start once that frame has closed.
* ``HEAD`` cleared: no head group starts after the load. A group being sent
  is finished, and a head frame that waits for its next block is closed at
  once, good, with the groups that it holds. The chip then forwards every RX
  frame that starts after its head frame has closed. An RX frame that had
  already started is ignored to its end, so a frame is forwarded whole or
  not at all.

Status snapshot
~~~~~~~~~~~~~~~

The counters live in the core domain and saturate at 0xFFFF. Writing 1 to
SNAPSHOT copies all of them into the registers at 0x14 to 0x20 and clears
them, in one core cycle. An event in that same cycle is counted in the new
period. SNAPSHOT bit 0 reads 1 until the copy has been acknowledged; a
write while busy is ignored. The copied values stay until the next
snapshot or ``hresetn``.

Interrupts
~~~~~~~~~~

Writing 1 to an IRQ_STATUS bit clears it, and writing 0 leaves it alone.
When a setting and a clear meet in one ``hclk`` cycle, the bit stays set.
``irq`` is a register. It is high from the ``hclk`` cycle after any of bits
0 to 7 is set together with its enable, and it falls one cycle after the
last such pair has gone, whether by a clear or by a write to IRQ_ENABLE.

Bits 0 to 5 follow the counters. Such a bit is set within 12 ``hclk``
cycles each time its counter leaves zero, also when several counters do so
close together or around a snapshot. The counters restart from zero at each
snapshot, so a bit that software has cleared is set again by the first event
after the next snapshot.

Bits 6 and 7 mark the end of a handshake that software started. A write of 1
to bit 0 of COMMIT is accepted when COMMIT bit 0 reads 0 in the write's data
phase, and it then copies CONFIG into APPLIED. COMMIT_DONE is set at the end
of the first ``hclk`` cycle after an accepted write in which COMMIT bit 0
reads 0 again. A read of COMMIT that returns 0 after the commit is
therefore followed by an IRQ_STATUS that shows bit 6. SNAPSHOT_DONE follows
the same rule with SNAPSHOT and is set as SNAPSHOT bit 0 falls at the end of
a snapshot that an accepted write to SNAPSHOT started. Each accepted write
sets its bit once. The following set nothing:

* the core's own request for the committed configuration after
  ``core_rst_n`` and at power-on. It runs the same handshake and COMMIT
  reads busy meanwhile, but no write started it.
* a write to COMMIT or SNAPSHOT while bit 0 reads 1. It is ignored, also
  while the busy bit comes from the core's own request, and the handshake in
  progress sets its bit at its end only if a write started it. A COMMIT
  write while ``core_rst_n`` is held low is such a write, because the core
  has already asked for the configuration.
* a handshake cut by ``hresetn``, and a busy bit that the core still shows
  for a few cycles after ``hresetn`` has been released.

A core reset during a commit or a snapshot that software started does not
cancel its completion. The bit is still set once, when bit 0 falls at the
end of that handshake.

Transfers after hresetn
~~~~~~~~~~~~~~~~~~~~~~~

``hreadyout`` is high while ``hresetn`` is low, as AHB-Lite asks of every
slave, and it stays high when ``hresetn`` rises. The hclk logic then stays
in reset for two more ``hclk`` edges, the two stages of its reset
synchronizer, and the ready flop is set at the third edge.

The block takes every address phase in which it is selected for a transfer
(``hsel`` high, ``htrans`` NONSEQ or SEQ, ``hready`` high), also while the
hclk logic is still in reset, and marks the transfer pending. A pending
transfer whose data phase comes before the ready flop is set is held with
``hreadyout`` low until it is, and is then performed like any other, write
or read. Any other cycle, an IDLE to the block among them, gets its
zero-wait OKAY. ``hreadyout`` is therefore low only while a transfer waits:

============================================================ ===================================
Situation                                                    ``hreadyout``
============================================================ ===================================
``hresetn`` low                                              high
``hresetn`` rising                                           high, no change
Nothing pending (IDLE, BUSY or not selected), at any edge    high
Transfer taken at edge 1 after the release                   low at edges 2 and 3, high at 4
Transfer taken at edge 2 after the release                   low at edge 3, high at 4
Transfer taken at edge 3 or later                            high, no wait state
============================================================ ===================================

Edges are counted from the last edge with ``hresetn`` low (edge 0). A write
to CONFIG whose address phase is at edge 1 goes as follows:

===== =========== ============= ==================================================
Edge  ``hresetn`` ``hreadyout`` Transfer
===== =========== ============= ==================================================
0     low         high          none (``hresetn`` rises just after this edge)
1     high        high          address phase taken, hclk logic in reset
2     high        low           data phase held, hclk logic in reset
3     high        low           data phase held, ready flop set at this edge
4     high        high          data phase ends, CONFIG takes ``hwdata``
===== =========== ============= ==================================================

The same holds whether ``hready`` comes from the fabric or is the block's
own ``hreadyout``. Every fall of ``hreadyout`` follows a rising ``hclk`` edge
at which a transfer was taken, and meets the AHB output budget. The release
of ``hresetn`` cannot make it fall, because nothing is pending then. This
relies on the AHB-Lite rule that the master drives IDLE while ``hresetn`` is
low. A master that drives a transfer to the block during reset would leave
it pending, and ``hreadyout`` would then fall as ``hresetn`` rises, without
timing.

If ``hresetn`` falls in the middle of a transfer, the transfer is lost and
the registers take their reset values. In scan shift and capture the reset
synchronizer is bypassed, so there is no such window in test mode.

Earlier revisions
~~~~~~~~~~~~~~~~~

The ID tells the revisions apart. The registers, events and interrupts of
revisions 3 and 4 are those of revision 2. Revision 4 is the corrected
revision 3 with a clock gate at each SRAM clock pin.

======== ======= ============ ============ ============================ ===========================
Revision Release ID, 6 lanes  ID, 8 lanes  IRQ bits 6 and 7             Transfer at edges 1 and 2
======== ======= ============ ============ ============================ ===========================
1        1.0/1.1 0x50530106   0x50530108   read 0, writes ignored       ends OKAY, not performed
2        1.2     0x50530206   0x50530208   COMMIT_DONE, SNAPSHOT_DONE   ends OKAY, not performed
3        1.3/1.4 0x50530306   0x50530308   COMMIT_DONE, SNAPSHOT_DONE   kept and performed
4        1.4     0x50530406   none         COMMIT_DONE, SNAPSHOT_DONE   kept and performed
======== ======= ============ ============ ============================ ===========================

Revision 1 has no COMMIT_DONE or SNAPSHOT_DONE. Bits 6 and 7 of IRQ_STATUS
and IRQ_ENABLE read 0 and ignore writes, so IRQ_ENABLE written with all ones
reads 0x0000003F. Software that enables every bit must check the version
first (see the Organza-PSL integration notes, Software).

Revisions 1 and 2 hold ``hreadyout`` low while ``hresetn`` is low. Their
address-phase registers are in the synchronized reset, so an address phase
taken at the first or second ``hclk`` edge after ``hresetn`` rises is
cleared. ``hreadyout`` is low at the first three edges, and the data phase
ends at the fourth edge with OKAY, but the transfer is not performed. A
write is lost, and a read returns ID. Software must start no transfer to
these revisions until ``hreadyout`` has been seen high after ``hresetn``
rises.

Revision 3 as released in 1.3 drives ``hreadyout`` as the ready flop OR NOT
``hresetn``. It keeps and performs a transfer as above, but ``hreadyout``
falls as ``hresetn`` rises, through one gate and without timing, and is low
at the first three edges even when nothing is pending. Where ``hready`` is
the block's own ``hreadyout``, the fabric may take that fall at the next
edge or not, so master and block can disagree about a transfer. The
corrected revision 3 keeps ID 0x03, so the ID does not tell the two apart.

Revisions 1 to 4 differ from revision 5 as follows. A change of ``HEAD``
waits for the old source without a bound: a cleared ``HEAD`` waits for the
head frame to fill, and a set ``HEAD`` for the forwarded frame to end. On
leaving the head source they take up the upstream stream at once, so the
rest of an RX frame can leave as a TX frame of its own with a good CRC, and
the head source can stall until ``core_rst_n``. A frame in which the RX FIFO
overflowed stays open until the next SOF, and its matched block with it.
Interrupt bits 0 to 5 follow a level that the hclk domain samples, so a
counter that leaves zero within a few core cycles of a snapshot can set no
bit. The FIFO flush reaches running logic as it falls, so a link reset that
falls close to a core edge can pass the cut frame on as good or join it to
the next one. Software should write ``HEAD`` only while the upstream sends no
frame and the chip takes no local block, and must not rely on bits 0 to 5
alone.

Resets
------

Each reset is asserted asynchronously and released through a synchronizer in
its own domain. The minimum reset length is 64 ns for each of ``core_rst_n``,
``link_rst_n`` and ``hresetn``, with all four clocks running. This covers the
two-stage synchronizers, the flush of each FIFO from the other side and 16
``hclk`` cycles.

=============== ================================================================
Reset           Effect
=============== ================================================================
``core_rst_n``  Clears the core domain: alignment buffer, tag FIFO, requantizer
                state, history valid bits, counters and the core's copy of the
                configuration. Flushes the RX and TX FIFOs. The TX frame in
                flight is cut, so the chip downstream closes it as failed.
                After the reset the core requests the committed configuration
                again and keeps ``cmb_ready`` low and the data path idle until
                it has been loaded.
``link_rst_n``  Clears the link port registers and flushes both FIFOs. Each
                domain takes the flush at one of its clock edges, so an RX
                frame in flight is closed as failed and the next frame is
                received whole, whenever the reset falls. A frame whose words all
                wait unread in the RX FIFO is lost and is counted nowhere.
                Words of the TX frame in flight that were not yet sent are
                lost; the rest of that frame follows without its SOF, and the
                downstream chip ignores it.
``hresetn``     Returns every register to its reset value. The core keeps the
                configuration that it was last given. ``hreadyout`` is high
                while ``hresetn`` is low and stays high at the release. A
                transfer started at the first two ``hclk`` edges after the
                release waits until the hclk logic has left reset (see
                Registers, Transfers after hresetn).
=============== ================================================================

No reset sets an IRQ_STATUS bit by itself. In a block without traffic and
with IRQ_STATUS clear, IRQ_STATUS still reads 0 after each reset alone, after
any of them together and after power-on, because the core's reload of the
configuration sets nothing. ``core_rst_n`` and ``link_rst_n`` leave bits
that are already set as they are. After ``hresetn`` alone, a counter that is
still above zero sets its bit again.

While ``link_rst_n`` is low, ``tx_data`` is all zeros, which is an invalid
word. In scan shift and capture the reset synchronizers are bypassed. In
capture, ``core_clk`` and ``link_clk`` each reach their domain as exactly two of
their own pulses after ``scan_en`` falls, so ``cmb_ready`` and ``tx_data``
change only at rising edges of their clocks in test mode as well.

Ordering
--------

Where requests can meet on one resource, the outcome is:

* History row: a read wins the single port; a write waits in the lane's
  one-entry write buffer, and a read of the buffered row takes the buffer's
  data.
* Alignment banks: bank A writes on even and reads on odd ``core_clk``
  cycles, bank B the reverse, so a write and a read never meet.
* Tag FIFO: a block released by a match and a block dropped by a new write in
  the same cycle are both removed.
* Registers: as in the commit, snapshot and interrupt rules above.
