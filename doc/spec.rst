..
   ---------------------------------------------------------------------------
   spec.rst    Function, clocking, resets and floorplan
   ---------------------------------------------------------------------------

==========================
gavial-cdc specification
==========================

1. Design
=========

gavial-cdc checks the clock-domain crossings of a design that runs on the
emulator. Every core cycle it takes eight 96-bit vectors of synchronizer
inputs, one for each tile. Each tile models every synchronizer with zero or
one extra cycle of delay, tracks every bit as 0, 1 or in transition (X),
gathers the bits of each crossing into a slot, and reports every incoherent
capture and every broken protocol as a 64-bit record. The top merges the
records of the eight tiles, tags each with a crossing identifier from an SRAM,
logs it in two more SRAMs, and sends it on at the north edge. The top also
holds a memory BIST, a JTAG test access port and the first node of a
configuration ring.

The design has two levels. The tile (``gv_tile``) is hardened once and placed
eight times. The top (``gavial_cdc``) holds the eight tiles, its own logic and
three ``fakeram_256x64`` SRAMs. Ports, records and registers are given in the
interface document (gavial-cdc interface).

The number of slots in a tile is the parameter ``SLOTS`` of the package
``gv_pkg``. It is 12 and may lie between 6 and 14. Throughput does not depend
on it.

2. Clocks and modes
===================

The clocks are listed in the following table. They are asynchronous to each
other in every mode.

============  ==============  ==========  =====================================================
Clock         func            shift       Domain
============  ==============  ==========  =====================================================
``clk``       0.680 ns        10 ns       samples, slots, queues, merge, tag, log, MBIST
``ring_clk``  10 ns           10 ns       ring nodes of the top and of each tile
``jtag_tck``  10 ns           10 ns       TAP controller and its data registers
============  ==============  ==========  =====================================================

In ``func``, ``scan_en`` and ``test_mode`` are 0. In ``shift`` both are 1 and
every chain shifts at 100 MHz. BIST runs in ``func`` on ``clk``. Every clock
gate passes the clock while ``scan_en`` is 1.

3. Resets
=========

3.1 Structure
-------------

Each reset port is asserted asynchronously and released through a two-flop
synchronizer in each domain that uses it, at the top and again inside each
tile. Downstream of the synchronizer every register has a synchronous reset or
none, because no ASAP7 scan flop has an asynchronous reset. The synchronized
reset is ORed into the enable of every clock gate, the root gate included, so
that gated registers see their reset edge. The TAP is reset asynchronously by
``jtag_trst_n``. The synchronizers and the TAP are the only registers outside
the scan chains.

3.2 Effect of each reset
------------------------

A reset of one domain leaves the other domains running. The effect of each
reset is listed in the following table.

=================  ==========================================================================
Reset              Effect
=================  ==========================================================================
``rst_n``          ``smp_ready`` is 0, every core register takes its reset value, and
                   queued records are lost. ``evt_valid`` falls at the first rising edge of
                   ``clk`` after ``rst_n`` falls, and a record taken at that edge is valid
                   and whole. Ring accesses to core registers are answered busy, and an
                   access under way is abandoned (interface 3.4). The merge is held
                   afterwards (MERGE_HOLD = 1). A running BIST stops and does not start
                   again until the start bit rises after the reset.
``ring_rst_n``     Every ring stage is emptied and ring output is 0. Core configuration is
                   kept. An access that had reached the core is made exactly once.
``jtag_trst_n``    The TAP enters Test-Logic-Reset, MBIST_CTRL is cleared, and a running BIST
                   stops.
=================  ==========================================================================

The core side of each ring handshake acts only on a request rise that it sees
after its own reset, so a request that stayed high across a core reset is not
acted on. The ring side of each node abandons its access while it sees the
core reset, so a core reset alone leaves the ring usable.

3.3 Minimum length
------------------

Each reset must stay low for at least 40 ns. The length is set by the slowest
clock that must see the reset, ``ring_clk`` or ``clk`` in ``shift`` at 10 ns,
and is four cycles of it:

- one cycle for the asynchronous edge to meet a clock edge at the synchronizer;
- one cycle for the synchronized reset to open the clock gates through their
  enable latches;
- one cycle for the gated registers to take their reset value;
- one cycle for the ring side to lower its request, which only ``rst_n`` needs.

``jtag_trst_n`` needs the same length, because the ``clk`` side must see the
cleared start bit through its synchronizer to stop a running BIST.

4. Tile
=======

4.1 Pipeline
------------

Samples enter on the south edge and records leave on the north edge. The
stages are listed in the following table. Edge n is the n-th rising edge of
``clk`` after the edge that accepts the sample (edge 0).

=====  ===================  ================================================================
Edge   Unit                 Work
=====  ===================  ================================================================
0      ``gv_smp_in``        sample and valid registered, on leaf gates enabled by ``smp_valid``
1      ``gv_injector``,     delay drawn for each bit, ternary state of each bit registered
       ``gv_tracker``
2      ``gv_gather``        ternary states in three copies, one beside each group of slots
3      ``gv_gather``        96:1 select of every slot input, registered at the slot
4      ``gv_slot``          one-cycle state update and violation flags
5      ``gv_event_queue``   record in the slot's pending register
6      ``gv_event_queue``   round-robin grant and FIFO write
7      ``gv_event_queue``   FIFO head in the output register, ``evt_valid`` to the top
=====  ===================  ================================================================

The tile accepts one vector in every cycle and never stalls its intake. A
record reaches ``evt_data`` 7 cycles after its sample is accepted when no
other record is ahead of it.

The counters that a sample moves change at the edges listed in the following
table, counted as above. A ring read returns the value of its ``clk`` cycle
(interface section 3.5), so a read made before that edge does not yet count
the sample.

================================  =====  =========================================
Register                          Edge   Condition
================================  =====  =========================================
SAMPLES, SEED[g]                  1      every accepted sample
SLOT_CAPTURES, SLOT_VIOLATIONS    4      the sample is counted by the slot (4.5)
SLOT_DROPS                        5      the slot's pending record is full (4.6)
FIFO_DROPS                        6      the record is granted while the FIFO is
                                         full, so later if it waits for its grant
================================  =====  =========================================

4.2 Injector
------------

Bit i has an 8-bit probability p(i). For each accepted sample it draws an
8-bit number r(i) and sets its delay flag

    d(i) = 1 if p(i) = 255 or r(i) < p(i), else 0.

So p(i) = 0 never delays and p(i) = 255 always delays. The draws come from 24
xorshift generators of 32 bits. Generator g serves bits 4g to 4g+3, and bit
4g+j takes byte j (bits 8j+7 to 8j) of the generator's state. A generator
advances once for every accepted sample, after its draw:

    x = x XOR (x << 13);  x = x XOR (x >> 17);  x = x XOR (x << 5)

A run therefore repeats exactly for the same seeds and samples.

4.3 Tracker
-----------

The tracker follows the transition phase of the ternary method of Bryant,
"Race Detection in MOS Circuits by Ternary Simulation", section 4, in which
a signal that changes is held at X, the least upper bound of its old and new
values (section 3). With s(n) the n-th accepted sample and s(n-1) the one
before it, the ternary state t(i) of bit i and its resolved value are listed
in the following table.

==========  =================  =========  ================================
p(i)        s(n-1) vs s(n)     t(i)       Resolved value
==========  =================  =========  ================================
0           any                s(n)       s(n)
above 0     equal              s(n)       s(n)
above 0     different          X          s(n-1) if d(i) = 1, else s(n)
==========  =================  =========  ================================

The state does not depend on the draw, so a bit with injection is X exactly
when it changed. The resolved value is the modelled synchronizer output. Each
state is carried as two bits {unknown, value}: 00 is 0, 01 is 1, 10 is X
resolved to 0 and 11 is X resolved to 1.

The first sample accepted after a core reset, and the first accepted after
a write changes CTRL bit 0 from 0 to 1, is a history sample. Its state is s(n) for every bit,
whatever p(i). It updates every slot's previous inputs and last coherent
value, and raises no flag and counts nothing. Generators advance on it.

4.4 Gather
----------

Each slot has eight inputs. Input j of slot s takes the ternary state of the
bit that SELECT[s] names for it. The tracker's states are registered in three
copies (edge 2), and each copy feeds the selects of one group of slots:
slots 0 to 3, 4 to 7 and 8 to SLOTS-1. The copies are kept apart through
synthesis.

4.5 Slots
---------

Every slot is evaluated on every sample that reaches edge 4. With inputs
(u(j), v(j)) for j = 0 to 7, its previous inputs (pu(j), pv(j)) and its mask m,
input j has changed when

    c(j) = u(j) OR (NOT pu(j) AND (v(j) XOR pv(j))).

An X input has always changed. A known input after an X has not. A known
input has changed when its value differs from the previous known value, which
covers bits without injection.

On every sample the slot sets its previous inputs to the current ones, and,
when no used input (m(j) = 1) is X, sets its last coherent value to v AND m.
A used input is one whose mask bit is 1, for every protocol. Flags and
counters, the pulse slot's spacing counter included, act only while the slot
is armed and the sample is not a history sample. The capture counter counts samples in which at least one used
input changed. The violation counter counts samples that raise a record.
Both saturate at 65535.

The bus rule is listed in the following table, where X is the number of used
inputs that are X and C the number of used inputs that changed.

=======  =======  ======  ===================================================================
X        C        Flag    Reason
=======  =======  ======  ===================================================================
0        any      no      no input in transition: the capture is the new value
1        1        no      a single change (a Gray step) resolves to the old or the new value
at 1+    at 2+    yes     some resolution of the X inputs is neither the old nor the new value
=======  =======  ======  ===================================================================

A handshake slot takes input 0 as request (req), input 1 as acknowledge (ack)
and the used inputs among 2 to 7 as data. It works on resolved values, with
the previous sample's in the columns marked n-1, and a dash marks either
value. Its rules are listed in the following table, and mask bits 0 and 1
are ignored. Kind 53 marks a broken first half of the handshake (request
and acknowledge rising) and kind 54 a broken second half.

======  =======  =======  =====  =====  ================================  ===========================
Kind    req n-1  ack n-1  req n  ack n  Data                              Case
======  =======  =======  =====  =====  ================================  ===========================
52      1        0        1      --     a used data input moved           data not stable
53      1        0        0      --     any                               request withdrawn
53      --       0        0      1      any                               acknowledge without request
54      0        1        1      --     any                               request before ack fell
54      1        1        1      0      any                               acknowledge withdrawn
======  =======  =======  =====  =====  ================================  ===========================

A used data input has moved when it is X in sample n or its resolved value
differs from that of sample n-1. A known input after an X therefore moves
when its resolved value changes, although c(j) counts it as unchanged.
Request and acknowledge that change in the same sample (00 to 11, or 11 to
00) break neither half.

A pulse slot takes input 0 as a toggle signal and ignores the mask. A toggle
is a sample in which input 0 changed. The slot counts samples since its last
toggle in a counter that saturates at 255 and starts there after reset.
The counter counts only while the slot is an armed pulse slot, and keeps its
value otherwise. Its rules are listed in the following table, with S the
spacing from SLOT_CFG.

======  ================================================================  ================
Kind    Condition                                                         Case
======  ================================================================  ================
52      a toggle whose distance in samples from the last is below S       toggles too close
53      input 0 is X in this sample and in the previous one               toggle while X
======  ================================================================  ================

The distance of a toggle is the counter's value plus 1. A sample that raises
any rule raises one record with every rule's bit set.

4.6 Event queue
---------------

Each slot has one pending record. A slot that raises a record while its
pending record is full drops the new one and increments SLOT_DROPS. In each
cycle the queue grants one pending record, chosen round-robin starting after
the slot granted last, and writes it into an 8-entry FIFO. If the FIFO is full
the granted record is dropped and FIFO_DROPS is incremented. The FIFO head is
held in the output register until ``evt_ready`` takes it.

While FIFO_DROPS is above 0 the queue writes an overflow record, in place of
a grant, when the FIFO has a free entry and either the FIFO is empty or at
least 4 violation records have entered the FIFO since the last overflow
record. FIFO_DROPS is cleared when its record is written. The reserve keeps
violation records flowing under sustained overload, when a drop count is
always waiting.

A ring write of FIFO_DROPS with a value above 0 is a waiting drop count like
any other. Into an empty FIFO the overflow record is therefore written at the
first edge after the write takes effect, carrying the written value, and it
reaches ``evt_data`` at the next edge. This also holds while the tile is
disabled. A written value is reported at once and is not kept, so a read of
FIFO_DROPS after such a write returns 0 unless new drops have been counted.

A pending register counts as free when its record is granted at the same
edge, so a slot that raises a record on every sample loses none while it is
granted. The FIFO's full, free and empty states are judged before the record
that moves to the output register at that edge has left, which keeps
``evt_ready`` out of the FIFO write path, and the output register is in
addition to the 8 entries. The count of violation records
since the last overflow record starts at 0 after reset and stops at 4. An
overflow record written in place of a grant does not move the round-robin
pointer. A grant made while the FIFO is full moves it, and its record is
dropped.

Two slots that raise records in one cycle both enter their pending
registers. Their order in the FIFO follows the round-robin pointer, which
after reset gives slot 0 the first turn.

4.7 Clock gating
----------------

The tile's clock enters a root clock gate whose enable is the OR of:

- the registered input valid and any valid stage of the pipeline;
- a non-empty FIFO, output register or pending record;
- the core side of the ring handshake not at rest (synchronized request or
  acknowledge high), for reads and writes, whatever the tile enable;
- the synchronized core reset.

The input bank of edge 0 lies ahead of the root gate on leaf gates of at most
24 registers, enabled by ``smp_valid``, because the port's 340 ps input delay
leaves too little time to reach the root gate's latch. Every other register
bank has its own gate on its own enable. A gate drives at least 11 registers,
or its output gets a buffer. The tile enable acts only at intake, so a
disabled tile drains its queue before its root gate shuts.

5. Top
======

5.1 Record path
---------------

The top's stages are listed in the following table.

=====  =====================  ==============================================================
Edge   Unit                   Work
=====  =====================  ==============================================================
8      ``gv_link`` x 8        tile record into a two-entry skid buffer, ``evt_ready`` registered
9      ``gv_merge``,          round-robin choice of one link, tag SRAM address registered
       ``gv_tagger``
10     ``gv_tagger``          tag word read, tagged record registered
11     ``gv_event_out``,      record in the output register and written to the active log bank
       ``gv_event_log``
=====  =====================  ==============================================================

A record reaches ``evt_data`` 11 cycles after its sample is accepted when no
other record contends, against the limit of 16.

The merge chooses one link per cycle, round-robin starting after the link
chosen last (link 0 first after reset), and takes nothing while MERGE_HOLD is 1, while BIST runs, or in
the cycle that a ring access uses the tag SRAM. No record is lost at the top
except by the report and log enables of its tag word.

A record whose tag word has report 0 is not sent, and one with log 0 is not
logged. The tag SRAM is read at edge 9 and its word is applied as the record
enters the tagged register. It is also read for an overflow record, whose
word is ignored (interface section 5.2). A link takes a record from its tile
(``evt_ready`` 1) when its occupancy after the edge is below 2.

The event output holds two records: the output register, which drives
``evt_data``, and one skid entry behind it. A record that leaves the tagged
register while the output register waits for ``evt_ready`` enters the skid
entry, and it moves to the output register at the edge at which ``evt_ready``
takes the record ahead of it. A record that is sent leaves the tagged
register only while the skid entry is empty, as registered at the edge
before, so that ``evt_ready`` reaches no further than the output. When
``evt_ready`` returns to 1, records again leave at one per cycle. A record
that is not sent leaves the tagged register at the next edge whatever
``evt_ready`` does, and is logged then if its log bit is 1. While
``evt_ready`` stays 0, the output therefore takes one record beyond the one
that it shows, and then the tagged register, the merged record register of
edge 9 and the merge stop in turn.

5.2 Log
-------

The two log SRAMs are used ping-pong. Each bank has a count of the records
written into it since it was last emptied. Records are written in order to
the active bank. The edge that writes its 256th record moves logging to the
other bank if the host does not hold that bank at the edge. That bank's count
is then added to LOG_LOST, because its records are overwritten unread, and
the count restarts at 0. LOG_STATUS shows the other bank active from that
edge, and the next record goes to its entry 0. If the host holds the other
bank, logging wraps within the active bank, whose count stays at 256, and
adds 1 to LOG_LOST for every record that it overwrites. When a release then
frees the other bank while the active bank is full, logging moves with the
first record written after the release, which goes to entry 0 of the other
bank. LOG_STATUS shows the full bank active until that record.

A release empties the released bank and adds nothing to LOG_LOST, because
its records were there for the host to read. Changing the held bank directly
releases, and so empties, the bank held before. If the newly held bank is
the active one, logging moves into the bank just released, and nothing is
added to LOG_LOST.

The host holds bank b by writing LOG_CTRL with bit 0 set and bit 1 = b. If b
is active at that time, logging moves to the other bank at once, under the
same rule. The host reads the held bank over the ring, and releases it by
clearing bit 0, which empties it. A ring read of the bank that is being
written returns the word stored at the time of the read, and its order
against logging is free. A ring read of the bank that is being written takes
the cycle, and the record waits one cycle in a delay register, so no record
is lost. A second such read is answered busy until a cycle without a log
write, so under sustained full load only the held bank can be read. Records
that are in the pipeline while BIST runs are sent by their report bit with
their own crossing, and are not logged. Those whose log bit is 1 are counted
in LOG_LOST.

LOG_LOST changes two edges after the edge at which records are lost, which
is the edge of an overwrite, of a bank move, of a record dropped during BIST
or of the end of a test. The losses of one cycle are registered, summed at
the next edge and added at the one after, so a read in between returns the
old value. A ring write of LOG_LOST at the edge of an addition wins, and that
addition is lost (interface section 3.5).

5.3 Memory BIST
---------------

``gv_mbist`` runs March C- on the selected SRAMs in parallel on ``clk``:
up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0). It runs the
march twice, first with the solid background (0 is all zeros) and then with
a checkerboard (0 is 0xAAAA_AAAA_AAAA_AAAA at even addresses and
0x5555_5555_5555_5555 at odd ones). A read that does not return the expected
word sets the SRAM's fail bit. Functional and ring access to the SRAMs is
blocked while the test runs. A ring access to nodes 9 to 11 that reaches the
core during the test waits until the test ends, and the node answers busy
meanwhile. Nodes 0 and 9 to 11 are one ring node, so packets to node 0 are
answered busy as well while such an access waits, for up to the rest of the
test (about 3.5 us). An upper-half write of node 9 is the exception, because it goes
only to the staging register and is made at once.

MBIST_STATUS done is set when a test completes and cleared when one starts, so
a stopped test leaves it at 0. The state reaches the TAP as {done, started},
where started is set at a start and cleared by a stop or a core reset: idle 00,
running 01 and done 11, so that every change of state moves one bit. In a core
reset done clears one edge after started, so the code passes through 10, which
reads as done, and never through the running code. The fail bits cross to the
TAP through the same synchronizer. Done rises one ``clk`` edge after the last
fail bit of a test is set, and the fail bits clear one edge or more after done
falls: from the edge after the next start, in the first element of the test,
which reads nothing, or in a core reset once done has cleared. MBIST_STATUS
shows the fail bits only while the synchronized done reads 1, so a capture
reads done only with the fail bits of the test that set it. A test runs even
with no SRAM selected. The setting of MERGE_HOLD at the end of a test wins over
a ring write to it in the same cycle.

The ``clk`` side starts only on a rise of the start bit that it sees after
its own reset: the flop that holds the bit's last value is reset to 1, so a
core reset never starts a second test. When the test ends or is stopped, both
log banks are emptied, their counts are added to LOG_LOST, and MERGE_HOLD is
set. The active bank (LOG_STATUS bit 31) is kept. The host must rewrite
the tag table before it releases the merge.

The test leaves the rest of the top as it was. The merge keeps its
round-robin pointer, so that after the host releases it the merge continues
after the link that it chose last, and records wait in the links and tiles
meanwhile. The tag staging register keeps its value as well (interface
section 5.2), so a lower-half write after the test without a new upper-half
write uses the upper half written before it.

5.4 Crossings
-------------

Each crossing between domains is listed in the following table.

==============  ==============  ====================================  ===========================================
From            To              Signal                                Scheme
==============  ==============  ====================================  ===========================================
``ring_clk``    ``clk``         access request (four-phase)           synchronizer on request, held address, data
``clk``         ``ring_clk``    acknowledge and read data             synchronizer on acknowledge, held data
``clk``         ``ring_clk``    core reset                            synchronizer in each node of the core side's
                                                                      synchronized reset, cleared at once by ``rst_n``
``jtag_tck``    ``clk``         MBIST start and select                synchronizer on start, held select
``clk``         ``jtag_tck``    MBIST state and fail                  synchronizer on {done, started}, whose every
                                                                      change moves one bit, and on the fail bits,
                                                                      steady for a ``clk`` cycle before done rises
                                                                      and after it falls
reset ports     each domain     ``rst_n``, ``ring_rst_n``,            reset synchronizer
                                ``jtag_trst_n``
==============  ==============  ====================================  ===========================================

6. Test
=======

Scan flops replace every register but the synchronizers and the TAP. The
spare flops of release 1.2 are scan flops outside every chain (section
10.1). Each chain stays in one clock domain, holds at most 1,500 flops and runs from the
west edge toward the east. ``test_mode`` holds every SRAM deselected. The
chain numbering is given in the interface document, section 1.

7. Power
========

Power is judged at the TT corner on the routed netlists of both levels, with
their extracted parasitics and the activity of the top-level testbench's own
runs. Full load is the sustained workload (eight vectors per cycle, one
record per cycle at the event port). Cell power is the total less the SRAM
macros. The limits are listed in the following table.

==========================================  ===============================  ==========
Condition                                   Window                           Limit
==========================================  ===============================  ==========
Idle, every tile enabled, no vectors        the testbench's idle window      15% of the
                                                                             full-load
                                                                             cell power
Two tiles enabled at full rate, six idle    the testbench's partial window   35%
No SRAM chip enable asserted                the idle window                  never
Static drop, top and tile together          1.25 x full load, each SRAM at   3% per rail
                                            2.5 mW enabled and 0.2 mW
                                            deselected, fed at the bumps
==========================================  ===============================  ==========

Full load for one tile is every slot armed, injection on all 96 bits, and
the samples and records that the top-level testbench's workload gives each
tile. The tile's own testbench drives the same load, so that the tile's power
and drop are taken at its share of the full load. The statistics of both are
listed in the following table. The tile's column is printed by its workload
run, the top's column is computed from the top-level testbench's load
generator for one tile over 2,000 samples.

===================================  =====================  =====================
Statistic per tile                   Tile testbench         Top-level testbench
===================================  =====================  =====================
``smp_valid`` duty                   100%                   100%
Slots armed, bits with p above 0     12, 96                 12, 96
Bits changed per sample              11.86                  11.88
Toggles per sample, Gray bits 0-7    .508 .254 .127 .063    .508 .254 .127 .063
                                     .032 .016 .008 .008    .032 .016 .008 .008
Request and acknowledge bits         0.200, 0.200           0.200, 0.200
Handshake data bits                  0.050                  0.051
Pulse bits 80 and 88                 0.167                  0.167
Noise bits 81-87 and 89-95           0.143                  0.143
Records per cycle                    0.125                  0.125
``evt_ready`` duty                   100%                   100%
===================================  =====================  =====================

The static drop at full-load power (1.0 x) is shared between the levels,
because their drops add. It is at most 0.7% of the supply per rail inside the
tile, at the tile's own full-load workload, and 1.7% at the top, where each
tile counts at that power and each SRAM at its enabled 2.5 mW. The sum, 2.4%,
stays within the 3% at 1.25 x full load.

At full load the tag SRAM and one log bank are enabled in every cycle and the
other log bank is deselected. The drop limits count all three SRAMs as
enabled, which covers that case with margin. At least 92% of the flops are clock-gated and
at most 28% of the logic cells are SLVT, counted on each level and on the
chip (eight tiles and the top). Fill, decap and tap cells are not logic
cells.

8. Floorplan and size
=====================

The tile is a 3:2 rectangle of 117.07 x 78.03 um (9,135 um2) at 64% starting
utilization, with signals on M1 to M6. The top places the eight tiles in two
rows of four with 10 um channels, and its own logic and the three SRAMs in a
52 um band along the north edge. Its die is 518.30 x 222.34 um (115,238 um2),
with M7 straps over the tiles and an M8 and M9 mesh that carries power only.

The sizes of the two levels are given in the following table. The cell
settings are twice the expected synthesized cells, and the sign-off size check
allows 1.5 times the setting. The plan's 25,000 cells for the top was an
estimate made before any RTL existed. Its first synthesis gave about 7,000
cells with every unit of the top present (links, merge, tagger, event output,
log, MBIST, TAP, top registers, ring node and SRAM wrappers), so the setting
is twice that figure and nothing is added to reach a size.

====================  ==============================  ==============================
Item                  Tile (``gv_tile``)              Top (``gavial_cdc``)
====================  ==============================  ==============================
Cell setting          78,000 (2 x 39,000)             14,000 (2 x 7,000, own logic)
Synthesized cells     36,953                          6,992 (own logic)
Die                   at most 9,140 um2               at most 115,300 um2
Signal layers         M1 to M6                        M1 to M7 (M8 and M9 power only)
Static drop, 1.0 x    0.7% per rail                   1.7% per rail
====================  ==============================  ==============================

The outlines were frozen with the RTL, so closure never grows them.

The tile's cells (taps included, filler and decap cells aside) fill the core
within the limits of the following table. The starting utilization is the
requirement. The placer may fill up to 70%, which leaves the scan swap and
the repairs during placement their room. After placement the clock tree adds
its buffers and sizes up the clock gates, and hold repair adds delay buffers:
in the first full pass this took the tile from 66.3% to 70.1% (3.4 points for
the tree and its repair, 0.4 for the repair at global route, about 1,350 hold
buffers in all). The routed ceiling adds that growth to the placement ceiling,
and one more point for an ECO round as large as the tile's whole hold repair
(1.2% of the core).

==========================  ============  ===================================
Stage                       Limit         Reason
==========================  ============  ===================================
Floorplan                   64% +/- 1     starting utilization, die cost
Placed                      at most 70%   placement ceiling
Routed                      at most 75%   70% + 3.8 points of tree and repair
                                          + 1.2 points of ECO room
==========================  ============  ===================================


9. Release 1.1
==============

9.1 Read-and-clear counters
---------------------------

Release 1.1 makes a ring read of an event counter return the count and clear
the counter in the same access (interface section 7). The counters are
SLOT_CAPTURES, SLOT_VIOLATIONS and SLOT_DROPS of every slot of every tile and
LOG_LOST at the top. ID reads 0x6A7C_0002. FIFO_DROPS, SAMPLES and every other
register behave as in release 1.0, and so do the ring framing and the passes
of a read.

In a tile the read decode is the write decode of the counter's address ANDed
with a read at the access pulse, and the clear is one gate at each counter
bit and one term in the counter bank's gate enable. Bit 0 takes the
increment of the clearing edge and the other bits take 0. The synchronized
reset keeps its priority over the clear.

At the top the clear of LOG_LOST acts in the cycle after the access pulse,
whose value the read returns. It is decoded from the access fields that the
node holds for the whole access and from the registered access state, so it
adds no logic ahead of the counter's carry-select path. The plan's registered
read decode would have added a register outside the frozen scan chains and
clock tree (review table, E5). The clear keeps the addition of its edge,
which reaches only the low 11 bits.

9.2 Held answer across a ring reset
-----------------------------------

Each node's hold and its result flag are cleared by a core reset, a read of
another address and a write to the node, and no longer by a ring reset.
While the ring is in reset the node decodes no packet, so the two flags then
follow only the arriving answer and the core reset. The one remaining window
in which a taken count is lost is a ring reset while the answering packet
travels from the node to ``ring_out`` (interface 7.3).

9.3 Implementation as an ECO
----------------------------

The RTL and flow of release 1.0 are kept, so that make rebuilds the 1.0
databases unchanged. The change is a patch that make applies to a copy of
the RTL, the benches and the model. Each level's ECO stage starts from that
level's routed 1.0 database. It finds the counter registers, their bank
gates and the node's flags by their kept names. The increment nets and the
address decodes of the routed netlist have no kept names, so they are found
by simulating the released netlist on random register states. The stage
adds the gates, repairs only new and newly loaded nets, legalizes the new
cells among the locked released ones, and reroutes the nets whose pins
changed. The sign-off's equivalence and RTL checks prove each edited netlist
against the patched RTL. The 1.0 layouts hold no spare cells, so the change
is made in the base layers and is not metal-only.

10. Release 1.2
===============

Release 1.2 is a new layout of both levels. Its aims are lower full-load
power, spare cells for a later change in metal alone, and four mends of the
1.1 function (section 10.2). ``ID`` reads 0x6A7C_0003. Every other function,
the interface and the registers are those of release 1.1.

10.1 Spare cells
----------------

Each level holds spare groups on a regular grid over its core: 40 in the
tile (a 15 um pitch) and 8 along the top's logic band. A group holds a NAND2,
a NOR2, two inverters, an AOI22, an OAI22, a buffer, one scan flop (SDFHx1)
and a tie-high and a tie-low cell. Every input is tied, each gate at its
inputs' level of least leakage, and the flop's scan enable, scan input, data
input and clock are tied low. The spare flops are the only registers outside
the scan chains besides the synchronizers and the TAP, and they count as
ungated flops. Their outputs are unloaded and constant. The list of every
group's cells, names and positions is written with the layout and given in
the integration notes.

10.2 Mends of release 1.1
-------------------------

The RTL of release 1.2 is that of release 1.1 with one patch applied after
the 1.1 patch. Its mends are listed in the following table.

==========================  ==========================================================  ============
Unit                        Mend                                                        Section
==========================  ==========================================================  ============
``gv_slot``                 A handshake slot flags an acknowledge that rises without    4.5
                            a request (kind 53) or falls while the request is high
                            (kind 54).
``gv_slot``                 Data is judged on resolved values, so a data input that     4.5
                            moves from X to a new value while the request waits
                            raises kind 52.
``gv_ring_node``            The ring side's view of the core reset is released from     5.4
                            the core side's synchronized reset, so the ring side never
                            leaves reset first when ``clk`` is slow.
``gv_mbist``, ``gv_tap``    The BIST state crosses to ``jtag_tck`` as {done, started},  5.3
                            in which every change moves one bit, and the fail bits
                            cross beside it, steady for a ``clk`` cycle before done
                            rises and after it falls, and shown only while done is
                            set.
==========================  ==========================================================  ============
