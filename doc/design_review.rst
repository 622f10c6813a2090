..
   ---------------------------------------------------------------------------
   design_review.rst    Review findings, fixes and covering tests
   ---------------------------------------------------------------------------

==============================
gavial-cdc design review
==============================

1. Scope
========

The architecture plan was reviewed against the requirements before any design
work, by working concrete cases through it: area and pin counts against the
floorplan, timing budgets across boundaries and corners, the clock and power
plans, and the design's own hazards. A second reading of the plan added the
cases R1 to R6. Every fix below is part of the specification. The tile bench
is ``gv_tile_tb`` and the top bench ``gavial_cdc_tb``, and a run is named by
its ``+test`` argument.

2. Serious findings
===================

The serious findings are listed in the following table.

====  ================================================  ========  =====================================================  ==========================================
ID    Failing case                                      Severity  Fix                                                    Covered by
====  ================================================  ========  =====================================================  ==========================================
D1    Bus bits 01 to 10: draws (0,1) capture 11 with    high      A bit with injection is lub(s(n-1), s(n)) whatever     tile bench runs rules and cases (every
      one X and no flag, draws (1,1) capture the old              the draw; the fourth code carries the resolved         draw of a two-bit change, a Gray
      value with two X and a flag                                 value (specification 4.3)                              sequence); model unit tests
D2    First sample after 8 idle cycles lost at the      high      Edge-0 bank ahead of the root gate on leaf gates of    tile bench run idle (gaps of 1, 2, 8 and
      shut root gate (340 + 137 + 65 + 200 + 20 ps                at most 24 flops enabled by ``smp_valid``              100 cycles); top bench run latency
      against 680 ps)                                             (specification 4.7)
D3    Synchronous reset never reaches gated banks;      high      Synchronized reset ORed into every gate enable, and    tile bench run resets (reset with a full
      stale FIFO records after release, X from                    a minimum reset length that covers the enable          FIFO); gate-level runs from random and
      random start                                                latency (specification 3)                              all-ones starts; four-state reset check
D4    Ring read of a drained tile hangs: no root        high      Root enable holds "handshake not at rest" for reads    tile bench run ring (idle and disabled
      enable term sees the request                                and writes, not masked by the tile enable              tile)
D5    Ring read data arrives after the packet that      high      Two-pass reads with a held answer (interface 3.3)      tile bench run ring; top bench run ring
      asked has left
D6    Tile enable in the root enable freezes a busy     high      Enable acts at intake only; the tile drains; first     tile bench run enable; top bench run
      tile and repeats records                                    sample after re-enable is history                      enable
D7    BIST restarts after a core reset and overwrites   medium    Start on a rise seen after reset (history flop reset   top bench run bist
      a part-read log bank                                        to 1); at the end both banks emptied and counted,
                                                                  merge held until released
D8    Tile outline too small for 64% (plain flop        medium    Sizes from the scan flop (0.3645 um2), replaced by     first placement's utilization report
      area used)                                                  the first synthesis                                    (runs record)
D9    Point-fed alternating bumps drop about 4%         high      Bumps as pad shapes on wide M9 straps, dense M8 and    grid-only drop run on the floorplan,
      against 2.4% for both levels                                M9, split 1.7% top and 0.7% tile (locked)              then the IR check of the first full pass
====  ================================================  ========  =====================================================  ==========================================

3. Smaller findings
===================

The smaller findings are listed in the following table.

====  ================================================  ========  =====================================================  ==========================================
ID    Failing case                                      Severity  Fix                                                    Covered by
====  ================================================  ========  =====================================================  ==========================================
N1    A request high across a core reset is done        low       The core acts only on a request rise seen after its    tile bench run resets
      again                                                       own reset
N2    A ring reset cannot cancel an access that         low       The access is done once and the host reads back        tile bench run resets
      reached the core
N3    The ring releases at the top before the tiles     low       Nodes ignore words until a header, and the host        tile bench run resets; top bench run
      and cuts a first packet                                     waits 8 ring cycles                                    resets
N4    IEEE 1149.1 TRST is asynchronous                  low       The TAP has an asynchronous reset and is not scanned   top bench run bist
N5    A zero seed locks an xorshift generator           low       A zero seed loads 0x9E3779B9 XOR g                     tile bench run ring; model unit tests
N6    p tops out at 255/256                             low       p = 255 always delays                                  tile bench run rules
N7    The log fills in 256 cycles and reads in about    low       Logging wraps within the bank that is not held and     top bench run log
      26 us                                                       counts what it overwrites unread
N8    The kit's SRAM model ORs writes and drives X      low       The benches use a corrected model of the macro         every top bench run
      when deselected
N9    The ring's hop back along a row is about          low       Buffered in the channels                               top placement and routing
      420 um
N10   Tagger and ring share the tag SRAM with no        low       A ring access takes the next cycle and holds the       top bench run ring
      rule; a stall holds the SRAM output                         merge; the tagged record is registered
N11   Partial load leaves about 12% for the top,        low       None in the design; the margin is measured             partial-load power figure
      with about 1% of margin
N12   Small gates get no tree, synthesis merges the     low       Gates drive at least 11 flops or get a buffer, the     synthesis report; clock tree report
      tracker copies, R90 SRAM supply pins parallel               copies are kept, and the SRAMs are placed R0 (R3)
      to M5
====  ================================================  ========  =====================================================  ==========================================

4. Second reading
=================

The cases of the second reading are listed in the following table.

====  ================================================  ========  =====================================================  ==========================================
ID    Failing case                                      Severity  Fix                                                    Covered by
====  ================================================  ========  =====================================================  ==========================================
R1    Under sustained overload a tile sends only        medium    After an overflow record the next one waits until 4    tile bench run overflow; model case
      overflow records once its FIFO is full                      violation records have entered the FIFO or the FIFO    overload
                                                                  is empty (specification 4.6)
R2    A bus slot with p(0) = 0 and p(1) = 128 going     high      Flag when at least one used input is X and at least    tile bench run rules; model case
      00 to 11 holds one X and is taken as a Gray                 two changed, a known input counting as changed when    mixed injection
      step, though 01 is possible                                 it differs from its previous value
R3    A core reset during a ring access leaves the      high      The ring side abandons its access while it sees the    tile bench run resets
      node busy for ever and the root gate open                   core reset, and the minimum reset length covers it
R4    Held read data has no end of life, so a later     medium    Held data is returned once, and discarded by a read    tile bench run ring
      read returns an old value                                   of another address, any write and either reset
R5    SRAMs placed R90 turn their fins and gates        high      SRAMs are placed R0, R180, MX or MY only, in a band    top floorplan check script
      across the process's fixed direction                        of about 45 um, and the outline grows by about 10%
R6    A core reset during or after BIST releases the    high      MERGE_HOLD resets to 1, and the host loads the tag     top bench runs bist and resets
      merge with a destroyed tag table                            table before it releases the merge after every
                                                                  core reset
====  ================================================  ========  =====================================================  ==========================================

5. Findings after RTL freeze
============================

Cases found by the testbenches after RTL freeze are listed in the following
table. Each was seen to fail on the frozen RTL before its fix.

====  ================================================  ========  =====================================================  ==========================================
ID    Failing case                                      Severity  Fix                                                    Covered by
====  ================================================  ========  =====================================================  ==========================================
F1    A record waiting at a link when a BIST run ends   high      The merge is also held in the finish cycle, so no      top bench run bist (BIST under full load
      passes the merge in the finish cycle, before                record passes before MERGE_HOLD is set                 on each SRAM in turn)
      MERGE_HOLD is set, and is tagged with the March
      test's leftovers or leaves before the host
      releases the merge
====  ================================================  ========  =====================================================  ==========================================

6. Review of the release 1.1 change
===================================

The read-and-clear counters and their ECO were reviewed against the
requirements, the released interface and the released RTL by working cases
through them. The findings are listed in the following table.

====  ================================================  ========  =====================================================  ==========================================
ID    Failing case                                      Severity  Fix                                                    Covered by
====  ================================================  ========  =====================================================  ==========================================
E1    A netlist difference between the routed tile and  high      The ECO edits the routed database explicitly, by the   ECO levels' frozen, equiv and rtl checks
      a fresh synthesis of the patched RTL is about               kept names of registers and gates, and is proved       and goals (ECO record)
      8,000 cells (scan, tree, hold buffers), so goals            equal to the patched RTL; goals of 900 cells in the
      set from it bound nothing                                   tile and 100 at the top
E2    SLOT_VIOLATIONS holds 5, the core returns 5 and   medium    Hold and result flag survive a ring reset; the host    tile bench run clear (ring, core and both
      clears, a ring reset clears the hold, and the               retries the open read first; the loss window is        resets at 20 positions over a read) and
      retry returns 0                                             stated (interface 7.3)                                 run resets; top bench run resets
E3    Four whole sign-off runs take about 7 hours       medium    ``make signoff`` shows the 1.0 rebuild equal to the    ``make signoff`` record of release 1.1
                                                                  release and signs off the 1.1 levels; 1.0 is re-
                                                                  signed by a target of its own
E4    LOG_LOST adds up to 256 or 512 at one edge and    low       Rules per register: the clear keeps the edge's whole   top bench runs log (clear swept over a
      is 32 bits wide, so tile rules fail for it; a               addition and saturation reads all ones of the          bank move, saturation) and bist (clear
      clear decoded at the access pulse meets the                 register's width; decode kept out of the carry path    swept over the end of a stopped test);
      carry-select path                                                                                                  ECO top's slack
E5    A registered LOG_LOST read decode (the plan's     low       Decode from the node's held access fields and the      ECO top's slack, frozen clock_tree and
      fix for E4) adds a flop that no frozen scan                 registered access state, which are stable for the      scan check
      chain or clock tree holds                                   whole access
====  ================================================  ========  =====================================================  ==========================================

7. Review of the release 1.2 plan
=================================

The plan for release 1.2, a new layout of the 1.1 function with lower power
and spare cells, was read against the requirements and the release 1.1
records by working cases through it. The findings are listed in the
following table.

====  ================================================  ========  =====================================================  ==========================================
ID    Failing case                                      Severity  Fix                                                    Covered by
====  ================================================  ========  =====================================================  ==========================================
P1    Spare groups in proportion to the top's band      high      About 1% of each level's own cells: 40 groups in the   check_spares.py on both levels, the cell
      (about 110) take the top from 93.2% to 86.9%                tile, 8 at the top; spare flops counted as ungated,    mix check with the spare flops counted
      gated flops against 92%, and a spare flop put to            scan flops with scan enable and scan input tied, and   as ungated, the floorplan checks with
      use would be an unscanned register                          named in the specification among the registers         the spare flops off the chains
                                                                  outside the chains
P2    Slower tree cells move the tile's insertion       medium    The top's latency stays within 5 ps of 1.1 at SS and   goals of the 1.2 top's sign-off
      delay, the top's tree follows it, and the chip's            FF, delay at the top's root absorbs the tile's         configuration, the top's routed latency
      tree would have to follow the top; unshared tree            change, and each tree lever is judged on the tile's    report, the root enable report
      delay costs setup through OCV                               root enable and timing
P3    CI at 7,721 s leaves no margin on a slower        medium    CI checks a manifest of the 1.0 and 1.1 inputs and     CI step times (1.2 run record); the
      machine, and a 1.2 setting in the released flow             runs the current release's levels alone; 1.2 has its   fingerprint checks in make signoff
      would break the 1.0 fingerprints                            own settings and stage steps, and flow/ is not edited
P4    The targets were set on different bases, so a     low       Clock group at most 42 mW, tile goal 17.6 mW in its    power split record of 1.1; 1.2 power
      tile that met 17.7 mW missed 148 mW at the top              own run, top 161 mW in its sign-off; the data-path     check
                                                                  saving taken from the split's combinational and hold
                                                                  classes
====  ================================================  ========  =====================================================  ==========================================
