..
   ---------------------------------------------------------------------------
   interface.rst    Ports, records, ring packets and registers
   ---------------------------------------------------------------------------

==========================
gavial-cdc interface
==========================

1. Ports
========

1.1 Top level (gavial_cdc)
--------------------------

The ports of the top level are listed in the following table. Every input is
sampled on the rising edge of its clock, and every output is driven from a
register of its clock.

================================  ======  ==========  =====  ==========================================
Port                              Dir     Clock       Edge   Function
================================  ======  ==========  =====  ==========================================
``smp_data[767:0]``               in      clk         south  tile t samples at bits 96t+95 to 96t
``smp_valid[7:0]``                in      clk         south  sample vector t is valid
``smp_ready[7:0]``                out     clk         south  tile t accepts a vector (0 only in reset)
``evt_data[63:0]``                out     clk         north  tagged violation record
``evt_valid``                     out     clk         north  record valid
``evt_ready``                     in      clk         north  receiver takes the record
``clk``                           in      --          west   core clock, 1.47 GHz
``rst_n``                         in      async       west   core reset, active low
``ring_clk``                      in      --          west   ring clock, 100 MHz
``ring_rst_n``                    in      async       west   ring reset, active low
``ring_in_valid``                 in      ring_clk    west   ring word valid
``ring_in_data[15:0]``            in      ring_clk    west   ring word
``ring_out_valid``                out     ring_clk    west   ring word valid, after the last tile
``ring_out_data[15:0]``           out     ring_clk    west   ring word, after the last tile
``jtag_tck``                      in      --          west   test clock
``jtag_tms``                      in      jtag_tck    west   test mode select
``jtag_tdi``                      in      jtag_tck    west   test data in
``jtag_tdo``                      out     jtag_tck    west   test data out, changes on the falling edge
``jtag_trst_n``                   in      async       west   test reset, active low
``scan_en``                       in      static      west   scan shift enable
``test_mode``                     in      static      west   1 during scan: every SRAM deselected
``scan_in[42:0]``                 in      clk/ring    west   scan chain inputs
``scan_out[42:0]``                out     clk/ring    west   scan chain outputs
================================  ======  ==========  =====  ==========================================

A transfer on ``smp`` or ``evt`` takes place on a rising edge of ``clk`` at
which both valid and ready are 1. ``evt_valid`` and ``evt_data`` are held
while ``evt_ready`` is 0.

The scan chains of the top level are numbered as follows. Chain 5t+c is chain
c of tile t (c from 0 to 4, on ``clk``). Chains 40 and 41 hold the top's own
``clk`` registers. Chain 42 is on ``ring_clk``: it runs through chain 5 of
tiles 0 to 7 in order and then through the top's own ring registers.

1.2 Tile (gv_tile)
------------------

The ports of the tile are listed in the following table.

================================  ======  ==========  =====  ==========================================
Port                              Dir     Clock       Edge   Function
================================  ======  ==========  =====  ==========================================
``smp_data[95:0]``                in      clk         south  sample vector
``smp_valid``                     in      clk         south  sample valid
``smp_ready``                     out     clk         south  0 only in reset
``evt_data[63:0]``                out     clk         north  violation or overflow record
``evt_valid``                     out     clk         north  record valid
``evt_ready``                     in      clk         north  receiver takes the record
``clk``                           in      --          west   core clock
``rst_n``                         in      async       west   core reset, active low
``ring_clk``                      in      --          west   ring clock
``ring_rst_n``                    in      async       west   ring reset, active low
``ring_in_valid``                 in      ring_clk    west   ring word valid
``ring_in_data[15:0]``            in      ring_clk    west   ring word
``tile_id[2:0]``                  in      static      west   tile index, tied at the top
``scan_en``                       in      static      west   scan shift enable
``test_mode``                     in      static      west   1 during scan
``scan_in[5:0]``                  in      clk/ring    west   chains 0 to 4 on clk, chain 5 on ring_clk
``ring_out_valid``                out     ring_clk    east   ring word valid
``ring_out_data[15:0]``           out     ring_clk    east   ring word
``scan_out[5:0]``                 out     clk/ring    east   scan chain outputs
================================  ======  ==========  =====  ==========================================

``smp_ready`` is 0 while the tile's synchronized core reset is asserted and 1
otherwise. A vector is accepted on an edge at which ``smp_valid`` and
``smp_ready`` are 1 and the tile enable bit (CTRL bit 0) is 1. A vector
presented while the tile is disabled is taken by the handshake and discarded.

``smp_ready`` is driven by the last flop of the tile's reset synchronizer. It
falls as soon as ``rst_n`` is asserted, because the synchronizer is cleared
asynchronously, and rises after the second rising edge of ``clk`` at which
``rst_n`` is high, or the third when the release meets the first edge. The
first transfer can take place at the next edge, at which the tile's registers
are already out of reset. CTRL is 0 after the reset, so vectors are discarded
until the host enables the tile. ``smp_ready[t]`` of the top is the
``smp_ready`` of tile t.

2. Violation record
===================

Each tile sends 64-bit records, and the top sends them on with the crossing
identifier filled in. The fields of a violation record are listed in the
following table.

=======  =========================  ==================================================================
Bits     Field                      Value
=======  =========================  ==================================================================
63:61    tile                       ``tile_id`` of the tile that sent it
60       overflow                   0
59:56    slot                       slot index, 0 to SLOTS-1
55       class                      0 for a bus slot (capture), 1 for handshake and pulse (protocol)
54:52    kind                       rule bits, one for each rule that fired (section 3)
51:40    crossing                   0 from the tile, the tag word's crossing identifier at the top
39:32    sample                     sample number, modulo 256, of the sample that fired
31:24    unknown                    X flags of the slot's eight inputs
23:16    value                      resolved values of the eight inputs
15:8     previous                   resolved values of the eight inputs at the previous sample
7:0      coherent                   the slot's last coherent value before this sample
=======  =========================  ==================================================================

The sample number counts, modulo 256, the samples that the tile has
accepted since its core reset, the first being 0, history samples included.
It is kept apart from SAMPLES, so a ring write of SAMPLES does not move it.
Until SAMPLES is written, the sample number equals bits 7:0 of SAMPLES at the
edge that accepts the sample. The unknown, value and previous fields carry
all eight inputs whatever the mask, and the coherent field is the last
coherent value (value AND mask).

An overflow record carries the count of records that the tile's FIFO dropped.
Its fields are listed in the following table.

=======  =========================  ==================================================================
Bits     Field                      Value
=======  =========================  ==================================================================
63:61    tile                       ``tile_id``
60       overflow                   1
59:16    --                         0
15:0     dropped                    records dropped since the previous overflow record, saturating
=======  =========================  ==================================================================

The kind bits are listed in the following table.

===========  ====  ============================================================
Protocol     Bit   Rule
===========  ====  ============================================================
bus          52    incoherent capture
handshake    52    data unknown or moved while the request waits
handshake    53    request fell before its acknowledge, or acknowledge rose
                   without a request
handshake    54    request rose before the acknowledge fell, or acknowledge
                   fell before the request
pulse        52    toggles closer than the spacing
pulse        53    toggle while the previous toggle is unknown
===========  ====  ============================================================

3. Ring
=======

3.1 Words and packets
---------------------

The ring carries 16-bit words with a valid bit, one word per ``ring_clk``
cycle. It runs from ``ring_in`` through the top's node and the nodes of tiles
0 to 7 to ``ring_out``. Each node is one register stage, so a word reaches
``ring_out`` 9 cycles after it enters.

A packet is three consecutive valid words: a header, data bits 31:16 and data
bits 15:0. The host must leave at least one cycle with ``ring_in_valid`` at 0
between packets, because a header is recognised as a valid word that follows
a cycle without one. A valid word that follows the third word of a packet
with no such cycle between them is not a header. It is passed on unchanged
and no node acts on it, and the same holds for every valid word after it up
to the next cycle without one. The fields of the header are listed in the
following table.

=======  =========  ==========================================================
Bits     Field      Meaning
=======  =========  ==========================================================
15:12    node       0 top registers, 1 to 8 tiles 0 to 7, 9 tag table,
                    10 log bank 0, 11 log bank 1; others are passed on
11       write      1 write, 0 read
10       busy       set by the node: access not done, retry
9        done       set by the node: write accepted, or read data returned
8:0      address    32-bit word address within the node
=======  =========  ==========================================================

Nodes 0 and 9 to 11 are one ring node at the top. An access to nodes 9 to
11 that reaches the core while a BIST test runs waits until the test ends,
and packets to node 0 are answered busy as well meanwhile, for up to the rest
of the test (about 3.5 us).

The host sends busy and done as 0. Every node passes every word on. A node
changes only the header and data words of a packet that names it. A cycle
without a valid word leaves every node with data 0, whatever
``ring_in_data`` holds, so ``ring_out_data`` is 0 whenever ``ring_out_valid``
is 0.

3.2 Writes
----------

A node that is idle and whose core side is out of reset accepts a write: it
sets done, and the write is made in the core domain about four ``clk`` cycles
plus two ``ring_clk`` cycles after its header passes the node. Otherwise
the node sets busy and the write is not made. The data words pass unchanged,
done or busy. Done means that the node has taken the write, not that it is
made: the packet to a late node (tile 7) is back at ``ring_out`` before its
write is made. A host that needs the write made waits that long or reads the
register back.

3.3 Reads
---------

A read takes at least two passes, because the answer crosses two
synchronizers and cannot catch the packet that asked for it. With
``ring_clk`` at 100 MHz and the retry sent as soon as the first pass
returns, a read takes two passes for a ``clk`` period of up to 16 ns. With a
slower ``clk`` the retry can find the read still under way, and it is then
answered busy and sent again.

- First pass: the node starts the read at the ``ring_clk`` edge at which it
  passes the header on, whether or not the data words follow. It sets busy
  and leaves the data words unchanged. When the core answers, the node
  holds the data with its address.
- Retry: a read of the held address is answered from the hold. The node
  replaces the data words, sets done and clears busy, and then discards the
  hold, so each held word is returned exactly once.
- A read of another address while data is held discards the hold and starts
  the new read (busy).
- A read of any address while an access is still under way sets busy and is
  not started.
- Any write packet that names the node discards the hold, even one
  answered busy. So does a core reset. A ring reset keeps the hold and the
  result of a read that had reached the core (section 7.3).

A host that polls a register therefore sees a new value at every read that
returns done, which is every second read while two passes hold.

3.4 Busy and resets
-------------------

Every packet that names a node is answered busy while that node's core side
is in reset. The ring side's view of the core reset falls with ``rst_n`` and
rises two ``ring_clk`` edges after the core side's own synchronized reset, so
at any ``clk`` frequency the node accepts packets from the third ``ring_clk``
edge after its core side has left reset, and never before. A core
reset that arrives during an access makes the ring side abandon it: the
request is lowered, the node becomes idle once the acknowledge is 0, and no
acknowledge is waited for. A write that had reached the core before the reset
may or may not have been made, and the host must write it again.

While ``ring_rst_n`` is low every ring stage holds no valid word. An access
that reached the core before a ring reset is made exactly once, and after the
reset the node starts no new access until the acknowledge of the old one has
fallen. After a ring reset each node ignores words until it has seen a
header, and the host must send nothing for 8 ``ring_clk`` cycles after the
release. A node counts the cycle before its first active edge after the
reset as a cycle with a valid word, so a word that is already valid at that
edge is not a header.

A read that reached the core before a ring reset keeps its answer: the node
fills its hold when the core answers, also during the ring reset, and the
host's retry after the reset is answered from it (section 7.3).

A host keeps one access open at a time. Read retries and writes from one
host must not interleave, because each write discards the held read data
that the retry of the read needs, so the read would never complete.

3.5 Order
---------

Ring accesses to one node are made one at a time, in the order in which their
packets were accepted. A ring write to a register in the same ``clk`` cycle as
a hardware update of that register (a counter, a seed advance) wins, and the
update of that cycle is lost. A ring read returns the value that the register
holds in the ``clk`` cycle of the access, and the order against hardware
updates in neighbouring cycles is free.

4. Tile registers
=================

The tile's registers lie in node ``tile_id + 1``. Every register is 32 bits
wide. A read of an address not listed returns 0, and a write there has no
effect. The registers are listed in the following table, where s is a slot
and g a generator.

===============  =====================  ====  =======  ===============================================
Address          Name                   Acc   Reset    Fields
===============  =====================  ====  =======  ===============================================
0x000            CTRL                   RW    0        bit 0: tile enable
0x001            FIFO_DROPS             RW    0        15:0: FIFO drops not yet reported
0x002            SAMPLES                RW    0        accepted samples, wraps at 2^32
0x010 + g        SEED[g], g < 24        RW    note 1   generator state
0x040 + k        PROB[k], k < 24        RW    0        byte j: probability p(4k+j)
0x080 + 2s + h   SELECT[s][h]           RW    0        byte j, bits 6:0: source bit of input 4h+j
0x100 + 4s       SLOT_CFG[s]            RW    0        1:0 protocol, 2 arm, 15:8 mask, 23:16 spacing
0x101 + 4s       SLOT_CAPTURES[s]       RC    0        15:0, saturating
0x102 + 4s       SLOT_VIOLATIONS[s]     RC    0        15:0, saturating
0x103 + 4s       SLOT_DROPS[s]          RC    0        15:0, saturating
===============  =====================  ====  =======  ===============================================

Note 1: after reset, generator g holds ``0x9E3779B9 XOR g``. A write of 0
loads the same value, because the generator would lock at 0. A read returns
the generator's current state, which advances once per accepted sample.

RC marks a counter that a read clears (section 7). It is written like an RW
register.

The protocol codes are 0 bus, 1 handshake and 2 pulse. Code 3 acts as bus.
A select value above 95 selects bit 95. A read of SELECT returns the 7-bit
values as they were written, also those above 95, with bit 7 of each byte at
0. Unused bits of each register read as 0.

5. Top registers
================

5.1 Node 0
----------

The top's own registers lie in node 0 and are listed in the following table.

=========  ============  ====  =======  ======================================================
Address    Name          Acc   Reset    Fields
=========  ============  ====  =======  ======================================================
0x000      MERGE_HOLD    RW    1        bit 0: 1 holds the merge (no record leaves a link)
0x001      LOG_CTRL      RW    0        bit 0: hold a bank, bit 1: the held bank
0x002      LOG_STATUS    RO    0        8:0 count of bank 0, 24:16 count of bank 1, 31 active bank
0x003      LOG_LOST      RC    0        records lost from the log, saturating
0x004      ID            RO    const    0x6A7C_0003
=========  ============  ====  =======  ======================================================

RC marks a counter that a read clears (section 7). ID tells the releases
apart: release 1.0 reads 0x6A7C_0001 and release 1.1 0x6A7C_0002. As in a
tile, a read of an address not listed returns 0, and a write there has no
effect.

MERGE_HOLD is 1 after every core reset and after every BIST run. The host
must load the tag table and then write 0 to release the merge.

5.2 Tag table (node 9)
----------------------

Node 9 addresses the tag SRAM as 256 words of 64 bits. Address bits 8:1 give
the entry and bit 0 the half: 0 for bits 63:32 and 1 for bits 31:0. A write of
the upper half is kept in a staging register, and a write of the lower half
writes the whole entry from the staging register and the new data. A read of
either half reads the entry.

The entry of a record is {tile, slot, class}, an 8-bit index. The fields of a
tag word are listed in the following table.

=======  =========  ==========================================================
Bits     Field      Meaning
=======  =========  ==========================================================
11:0     crossing   identifier written into the record's bits 51:40
12       report     1 sends the record on the event port
13       log        1 writes the record into the log
63:14    --         ignored
=======  =========  ==========================================================

The tag SRAM is read for an overflow record as well, at the entry that its
bits 63:61 and 59:55 give (entry 32t for tile t), because the read starts
before the record is decoded. The word read is ignored: an overflow record
is always sent and logged, with crossing 0.

A write of the upper half goes to the staging register alone. The staging
register has no reset and is changed only by such writes, so it keeps its
value across a core reset and a BIST run.

5.3 Log banks (nodes 10 and 11)
-------------------------------

Nodes 10 and 11 read log banks 0 and 1 with the same address layout as the
tag table. Writes to them are answered done and have no effect.

6. Test access port
===================

The TAP has the controller, the instruction register and the BYPASS
register of IEEE 1149.1. It has no boundary-scan register, and so no
SAMPLE/PRELOAD or EXTEST, and its IDCODE holds no manufacturer code in bits
11:1. The instruction register is 4 bits long and captures 0b0001 in
Capture-IR, so the first bit shifted out is 1. The instructions are
listed in the following table. Every other code, 0b0000 included, selects
BYPASS. The Bits column gives the length of the path from ``jtag_tdi`` to
``jtag_tdo`` in Shift-DR, and each register is captured with the value shown.

===============  ==============  ======  =========================================================
Code             Instruction     Bits    Data register
===============  ==============  ======  =========================================================
0b0001           IDCODE          32      0x10CD_C001 (reset instruction)
0b1000           MBIST_CTRL      4       0 start, 1 tag SRAM, 2 log bank 0, 3 log bank 1
0b1001           MBIST_STATUS    8       0 done, 1 running, 2 tag fail, 3 log 0 fail, 4 log 1
                                         fail, 7:5 read as 0
0b1111, others   BYPASS          1       0
===============  ==============  ======  =========================================================

The instruction register is loaded on the falling edge of ``jtag_tck`` in
Update-IR. Test-Logic-Reset, by TMS or by ``jtag_trst_n``, selects IDCODE.
MBIST_CTRL is written on the falling edge in Update-DR and returns its value
on Capture-DR. Test-Logic-Reset clears it. ``jtag_tdo`` changes on the
falling edge and is 0 outside the Shift-IR and Shift-DR states. A rise of the
start bit starts a test of the selected SRAMs. Clearing the start bit, or
``jtag_trst_n``, stops a running test.

MBIST_STATUS is captured on Capture-DR and is read-only. The test's state
comes from ``clk`` as one two-bit code, {done, started}, in which every change
of state moves one bit (idle 00, running 01, done 11), through a two-flop
synchronizer on ``jtag_tck``. Done and running are decoded from it (running is
started and not done). The three fail bits pass through the same
synchronizer. On the ``clk`` side they are steady for a cycle before done
rises, and they stay so until a cycle after done falls, at a core reset or at
the next start. MBIST_STATUS shows them while done reads 1, and reads them as
0 otherwise. A capture therefore always reads a state that the test has been
in, fail bits included, two or three rising edges of ``jtag_tck`` late. While
done reads 1, the fail bits are those of the test that set it, also when a
core reset or a new start follows. The fail bits are valid once done reads 1.

7. Read and clear
=================

7.1 Counters
------------

A read of an RC counter returns its count and clears it in the same access,
so no count is lost between a read and a clearing write. The RC counters are
listed in the following table.

=====================  ========  ======  ===============================================
Counter                Node      Width   Added at one edge
=====================  ========  ======  ===============================================
SLOT_CAPTURES[s]       tile      16      1 for a capture
SLOT_VIOLATIONS[s]     tile      16      1 for a violation record raised
SLOT_DROPS[s]          tile      16      1 for a record dropped at the pending register
LOG_LOST               top       32      the losses summed two edges earlier, up to 256
                                         at a bank move and 512 at the end of a BIST run
=====================  ========  ======  ===============================================

FIFO_DROPS is not an RC counter, because the overflow record reports and
clears it. SAMPLES keeps running, and a read of it clears nothing.

7.2 The clearing cycle
----------------------

The clear acts in the ``clk`` cycle whose value a read returns (section 3.5):
in a tile the cycle of the access pulse, at the top the cycle after it. At
the edge that ends that cycle the outcome is as listed in the following
table, where C is the count held in the cycle and A the addition of that
edge.

=========================================  ===================  ======================
Case at the clearing edge                  Read returns         Counter afterwards
=========================================  ===================  ======================
no addition                                C                    0
an addition A (tile: 1)                    C                    A
saturated (tile 0xFFFF, top 0xFFFF_FFFF)   all ones             A, or 0 without one
LOG_LOST: a bank move adds up to 256       C                    A
LOG_LOST: the end of a BIST run adds the   C                    A
unread records of both banks
=========================================  ===================  ======================

A read therefore returns all ones of the counter's width exactly when the
counter had saturated, and every count added after the clearing edge is
returned by the next read. A ring write cannot meet a clear in the same
cycle, because a node has one access open at a time. A write of an RC
counter sets it as in release 1.0, and the next read returns the written
value plus what was added after it. A read of any other address clears
nothing. Counters of other slots, and of the other counters of the same
slot, are not touched by the clear.

7.3 Resets and the held answer
------------------------------

Once the core has taken the read, the count exists only in the answer. The
answer crosses into ``ring_clk`` and waits in the node's hold for the host's
retry (section 3.3). The outcome of each reset during a read of an RC counter
is listed in the following table.

=========================================  ==========================================================
Reset and time                             Outcome
=========================================  ==========================================================
``rst_n``, before the core takes the read  No clear. The first pass or retry is answered busy, and the
                                           counter is cleared by the reset itself.
``rst_n``, after the core takes the read   The hold is discarded and the count is lost, as the reset
                                           clears every counter in any case.
``ring_rst_n``, before the first pass's    Nothing starts. The counter keeps counting.
header passes the node
``ring_rst_n``, after the first pass's     The read is made once. The node fills its hold when the
header has passed the node                 answer arrives, also while the ring is in reset, and the
                                           host's first packet to the node after the reset, the retry,
                                           is answered from the hold with done.
``ring_rst_n``, while the answering        The hold was given up when the retry's header passed the
packet travels from the node to            node, so the count is lost with no sign. This window is
``ring_out``                               about ten ``ring_clk`` cycles: the stages after the node and
                                           the two data words.
both resets together                       As ``rst_n`` alone. The counters and the hold are cleared.
=========================================  ==========================================================

A count is lost outside a reset only when the host breaks the rule of one
open access (section 3.4): a read of another address or a write to the node
while an answer is held discards the hold, and the count in it.

7.4 Differences from release 1.0
--------------------------------

The differences are listed in the following table. Every other behaviour,
the ring framing and the passes of a read included, is the same in both
releases.

=========================================  ==============================  ==============================
Item                                       Release 1.0                     Release 1.1
=========================================  ==============================  ==============================
read of an RC counter                      returns the count               returns the count and clears it
RC counters' access                        RW                              RC, written as before
ID                                         0x6A7C_0001                     0x6A7C_0002
hold and result flag at a ring reset       cleared                         kept
retry after a ring reset                   starts a new read               answered from the hold
=========================================  ==============================  ==============================

8. Differences from release 1.1
===============================

Release 1.2 differs from release 1.1 at the ports and registers as listed in
the following table. Every other behaviour is the same in both releases.

=========================================  ==============================  ==================================
Item                                       Release 1.1                     Release 1.2
=========================================  ==============================  ==================================
handshake kind 53                          request withdrawn               also acknowledge without request
handshake kind 54                          request before ack fell         also acknowledge withdrawn
handshake kind 52, data after an X         not flagged                     flagged when the resolved value
                                                                           moved while the request waits
packets after ``rst_n``, slow ``clk``      can be taken before the core    busy until the third ``ring_clk``
                                           side leaves reset, and the      edge after the core side leaves
                                           node can then stay busy         reset
MBIST_STATUS at a change of state          can read 0x00 or 0x03 for one   always a state of the test,
                                           ``jtag_tck`` cycle, and done    fail bits included
                                           with clear fail bits (0x01)
                                           for two or three after a core
                                           reset or a start that follows
                                           a failed test
MBIST_STATUS fail bits while a test runs   the fails found so far          0
ID                                         0x6A7C_0002                     0x6A7C_0003
=========================================  ==============================  ==================================
