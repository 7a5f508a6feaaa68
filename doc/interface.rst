.. ----------------------------------------------------------------------------
.. interface.rst
.. Ports, packets and registers of madoc_pal
.. ----------------------------------------------------------------------------

==============================
madoc_pal interface
==============================

madoc_pal takes 4:4:4 superblocks of 8-bit samples and candidate blocks from
mode decision, and returns for each candidate the luma and chroma palettes,
their index maps, the neighbor-cache flags and the costs. This document gives
what is seen at the ports and registers. The algorithm behind the results is in
the madoc_pal specification, section 3.

1. Ports
========

All ports are listed below. The core ports are timed on ``core_clk`` and the
AHB ports on ``hclk``. The two clocks are asynchronous to each other, and any
ratio between them is allowed with each clock at or below its nominal
frequency. The wait-state and throughput figures hold at the nominal clocks.

.. table::

   ====================  =====  ======  ===========================================
   Port                  Dir    Clock   Function
   ====================  =====  ======  ===========================================
   ``core_clk``          in             core clock, 900 MHz
   ``core_rst_n``        in             core reset, asserted low at any time
                                        for at least one ``core_clk`` period
   ``smp_tdata[127:0]``  in     core    sample beat, one 4x4 tile of one plane
   ``smp_tvalid``        in     core    sample beat valid
   ``smp_tready``        out    core    sample beat accepted
   ``smp_tlast``         in     core    last beat of a superblock
   ``cmd_data[127:0]``   in     core    command beat
   ``cmd_valid``         in     core    command beat valid
   ``cmd_ready``         out    core    command beat accepted
   ``res_tdata[63:0]``   out    core    result beat
   ``res_tvalid``        out    core    result beat valid
   ``res_tready``        in     core    result beat accepted
   ``res_tlast``         out    core    last beat of a result packet
   ``hclk``              in             AHB clock, 400 MHz
   ``hresetn``           in     hclk    AHB reset, asserted low at any time
                                        for at least two ``hclk`` edges,
                                        released synchronously to ``hclk``
   ``hsel``              in     hclk    AHB-Lite slave select
   ``haddr[11:0]``       in     hclk    byte address
   ``htrans[1:0]``       in     hclk    transfer type
   ``hwrite``            in     hclk    write transfer
   ``hsize[2:0]``        in     hclk    transfer size
   ``hwdata[31:0]``      in     hclk    write data
   ``hready``            in     hclk    bus ready
   ``hreadyout``         out    hclk    slave ready
   ``hrdata[31:0]``      out    hclk    read data
   ``hresp``             out    hclk    0 OKAY, 1 ERROR
   ``test_mode``         in     static  0 in functional mode, 1 in test
   ``scan_en``           in     static  scan shift enable
   ``scan_in[7:0]``      in     both    scan chain inputs
   ``scan_out[7:0]``     out    both    scan chain outputs
   ====================  =====  ======  ===========================================

A beat is transferred on a rising ``core_clk`` edge where valid and ready are
both high. Each data input is sampled by a register next to its pin. ``hsel``,
``htrans`` and ``hready`` decide in the same cycle whether the front end takes
a transfer, ``smp_tvalid`` and ``cmd_valid`` also open the block clock gate,
and the resets clear synchronizers. ``smp_tready``, ``cmd_ready`` and
``res_tvalid`` come from registers that are ANDed with the core reset
synchronizer output, so they fall as soon as ``core_rst_n`` is asserted,
without waiting for a clock edge.

Scan chains 0 to 6 are clocked by ``core_clk`` and chain 7 by ``hclk``. In
functional mode ``test_mode`` and ``scan_en`` are held at 0.

2. Samples
==========

2.1 Beat format
---------------

A sample beat carries one 4x4 tile of one plane. The pixel at row r and column
c of the tile (r, c = 0 to 3) is in byte 4r + c, that is
``smp_tdata[32r+8c+7 : 32r+8c]``.

2.2 Superblock order
--------------------

A superblock is 64x64 pixels of Y, U and V, sent as 768 beats: the 256 Y tiles,
then the 256 U tiles, then the 256 V tiles. Inside each plane the tiles are in
raster order, tile (ty, tx) being beat 16ty + tx of that plane. ``smp_tlast`` is
high on beat 767 only.

The beat that carries ``smp_tlast`` ends the superblock. If ``smp_tlast`` comes
on any other beat than the 768th, or 768 beats pass without it, the sticky flag
``ERRORS.SAMPLE_FRAMING`` is set. Beats after the 768th are discarded up to and
including the next beat with ``smp_tlast``. Without ``smp_tlast``, the 768th
beat ends the superblock. Tiles that a short superblock did not write keep
stale contents.

2.3 Banks
---------

The block holds two superblocks, in source banks A and B. Superblocks are
numbered from 0 after reset and superblock s is loaded into bank A for even s
and bank B for odd s. ``smp_tready`` is low while the bank that the next beat
belongs to still holds an earlier superblock. Otherwise it is high, from the
cycle after the bank is released. A bank is released when the candidate that
closes its superblock (header bit ``LAST``) has finished reading it, which is
when that candidate's index pass ends.

With both banks full, the stream therefore waits, and it never overtakes the
candidates: the first beat of superblock s + 2 is accepted only after the last
candidate of superblock s has finished its index pass.

3. Commands
===========

3.1 Packets
-----------

Mode decision sends two packets for every candidate on one link: a header
packet of one beat and a neighbor packet of three beats. ``cmd_data[3:0]`` of
the first beat of a packet gives its type. The beats of a packet may be
separated by idle cycles.

The header packet is laid out as follows.

.. table::

   =========  ==========  ====================================================
   Bits       Field       Meaning
   =========  ==========  ====================================================
   3:0        TYPE        1
   7:4                    0
   15:8       TAG         superblock tag, returned in the result
   17:16      PARTITION   partitioning number, returned in the result
   18         LAST        last candidate of its superblock
   21:19      X           left edge, in units of 8 pixels
   24:22      Y           top edge, in units of 8 pixels
   26:25      WIDTH       0: 8, 1: 16, 2: 32, 3: 64 pixels
   28:27      HEIGHT      0: 8, 1: 16, 2: 32, 3: 64 pixels
   127:29                 0
   =========  ==========  ====================================================

A candidate must lie inside its superblock (8X + width at most 64, and the same
for Y). Candidates of superblock s are sent after those of superblock s - 1, and
the last one of each superblock has ``LAST`` set. The block does not check the
tag.

The neighbor packet carries the luma and U palettes of the candidate's above
and left neighbors, which form the AV1 palette cache. Its three beats are laid
out as follows.

.. table::

   ======  =========  ==============  ==========================================
   Beat    Bits       Field           Meaning
   ======  =========  ==============  ==========================================
   0       3:0        TYPE            2
   0       7:4        ABOVE_Y_SIZE    0 to 8 colors
   0       11:8       LEFT_Y_SIZE     0 to 8 colors
   0       15:12      ABOVE_U_SIZE    0 to 8 colors
   0       19:16      LEFT_U_SIZE     0 to 8 colors
   0       63:20                      0
   0       127:64     ABOVE_Y         color i in bits 64+8i+7 : 64+8i
   1       63:0       LEFT_Y          color i in bits 8i+7 : 8i
   1       127:64     ABOVE_U         color i in bits 64+8i+7 : 64+8i
   2       63:0       LEFT_U          color i in bits 8i+7 : 8i
   2       127:64                     0
   ======  =========  ==============  ==========================================

The colors of each list are in the order that the block returns them:
ascending for luma and non-decreasing for U, since two chroma entries can share
a U value.
Entries at and beyond a list's size are ignored. Mode decision gives an above
size of 0 where AV1 leaves the above neighbor out of the cache, at the top edge
of a 64x64 superblock and where no above neighbor exists.

3.2 Order and credits
---------------------

Neighbor packets are sent in header order: neighbor packet k belongs to the
k-th header. A neighbor packet that becomes ready early is held back by mode
decision until the packets of all earlier headers have been sent. Results leave
in header order, so this costs no throughput.

The block holds at most eight candidates, counted from the acceptance of the
header to the last beat of the result. Mode decision starts with eight credits,
spends one for each header and gets one back with each ``res_tlast`` beat. It
sends a header only with a credit. A neighbor packet needs no credit, because
the block keeps room for the neighbor packet of every accepted header.

``cmd_ready`` is high whenever the core is out of reset, so the link never
blocks a neighbor packet behind a header. A beat that breaks the rules above is
dropped and sets a sticky flag in ``ERRORS``: an unknown type (``CMD_TYPE``), a
ninth outstanding header (``CMD_OVERFLOW``), or a neighbor packet with no header
waiting for one (``CMD_ORPHAN``). An orphan neighbor packet is dropped whole,
all three beats, with one flag event.

3.3 Starting a candidate
------------------------

A candidate starts when its header has been accepted, its superblock has been
fully loaded, its plane minimum and maximum have been read, the array has room
for it and ``CTRL.PAUSE`` is 0. Its distance passes do not wait for the
neighbor packet. Only the cache flags, the color bits and the costs wait for
it, and they come last in the result packet.

4. Results
==========

4.1 Packet
----------

Each candidate gives one result packet, in header order. Its beats are listed
below in the order sent.

.. table::

   ==============  =======================================================
   Beats           Contents
   ==============  =======================================================
   1               summary
   0 to 512        index map words, tile by tile in raster order; for each
                   tile the luma word if the luma palette exists, then the
                   chroma word if the chroma palette exists
   3               luma, U and V palette colors
   1               cache flags and color bits
   1               costs, with ``res_tlast``
   ==============  =======================================================

The summary beat is laid out as follows.

.. table::

   =======  ==========  ========================================================
   Bits     Field       Meaning
   =======  ==========  ========================================================
   7:0      TAG         from the header
   9:8      PARTITION   from the header
   10       LAST        from the header
   13:11    X           from the header
   16:14    Y           from the header
   18:17    WIDTH       from the header
   20:19    HEIGHT      from the header
   24:21    Y_SIZE      luma colors left after dropping, 0 to 8
   28:25    C_SIZE      chroma colors left after dropping, 0 to 8
   29       Y_VALID     luma palette exists (Y_SIZE at least 2)
   30       C_VALID     chroma palette exists (C_SIZE at least 2)
   63:31                0
   =======  ==========  ========================================================

An index map word holds the 16 indices of one 4x4 tile, 4 bits each. The index
of the pixel at row r and column c of the tile is in bits 16r+4c+3 : 16r+4c. A
tile is 4x4 pixels of the candidate, counted from its top-left corner.

The three palette beats give the luma, U and V colors in that order, color i in
bits 8i+7 : 8i. Colors of the luma palette ascend. Chroma entries are (U, V)
pairs in ascending order of U, then of V. Entries at and beyond the size are 0.
A plane without a palette still shows its one remaining color (size 1).

The cache beat and the cost beat are laid out as follows.

.. table::

   ======  =======  =============  ===============================================
   Beat    Bits     Field          Meaning
   ======  =======  =============  ===============================================
   cache   15:0     Y_CACHE_FLAGS  bit i: luma cache entry i is used, for the
                                   flags that AV1 codes
   cache   20:16    Y_CACHE_SIZE   luma cache entries, 0 to 16
   cache   31:24    Y_BITS         luma color bits
   cache   47:32    U_CACHE_FLAGS  as for luma, U colors
   cache   52:48    U_CACHE_SIZE   U cache entries, 0 to 16
   cache   63:56    C_BITS         chroma color bits, U and V
   cost    31:0     Y_COST         luma cost
   cost    63:32    C_COST         chroma cost
   ======  =======  =============  ===============================================

Bits not listed are 0. For a plane without a palette, the cache flags, cache
size, color bits and cost fields are 0, while the summary and palette beats
still show its size and its one color.

4.2 Back-pressure
-----------------

``res_tready`` can be low in any cycle. The formatter then holds the beat, and
the index lanes and the array go on until the map ring or the palette queue
fills.

5. Registers
============

5.1 Access
----------

The registers are 32 bits wide and take word transfers only. ``hsize`` other
than 2, an address that is not word-aligned, and an address that holds no
register give an ERROR response and change nothing. So does a write to a
read-only register.

Every register sits in the core domain and is reached through a handshake, so
each transfer that reaches the core has wait states, five to seven ``hclk``
cycles at the nominal clocks. The first transfer after a reset of either domain
is held until the core end of the handshake is out of reset and armed, which at
the nominal clocks makes 11 to 14 wait states after an AHB reset and 7 to 11
after a core reset. A transfer refused by the front end (another size, an
unaligned address, no register, a write to a read-only register, or the core
seen in reset) gets its ERROR after one wait state. An ERROR response
is two cycles long, as AHB-Lite requires. ``hreadyout`` is high and ``hresp`` 0
outside this slave's data phases and during AHB reset, from the first ``hclk``
edge that samples ``hresetn`` low.

The map is listed below.

.. table::

   ===============  ===========  ====  ========  ===================================
   Address          Name         Type  Reset     Contents
   ===============  ===========  ====  ========  ===================================
   0x000            ID           RO    4D500001  block identifier
   0x004            CTRL         RW    0         bit 0 PAUSE
   0x008            STATUS       RO    --        see below
   0x00C            ERRORS       W1C   0         sticky protocol flags
   0x010            LAMBDA       RW    none      bits 15:0, weight of color bits
   0x014            RESULTS      RO    0         result packets sent, modulo 2^32
   0x800 + 4i       RANK_COST i  RW    none      bits 11:0, i = 0 to 349
   ===============  ===========  ====  ========  ===================================

Bits outside the listed fields read as 0 and are ignored on writes.

STATUS holds the following fields.

.. table::

   ======  ============  =================================================
   Bits    Field         Meaning
   ======  ============  =================================================
   0       DRAINED       PAUSE is 1 and every started candidate has sent its
                         last result beat
   1       BUSY          OUTSTANDING is not 0
   5:2     OUTSTANDING   headers accepted whose results have not ended
   8       BANK_A_FULL   from the superblock's last beat until the bank is
                         released
   9       BANK_B_FULL   from the superblock's last beat until the bank is
                         released
   ======  ============  =================================================

ERRORS holds ``SAMPLE_FRAMING`` (bit 0), ``CMD_TYPE`` (bit 1), ``CMD_OVERFLOW``
(bit 2) and ``CMD_ORPHAN`` (bit 3). Writing 1 to a bit clears it.

5.2 Configuration
-----------------

LAMBDA and the rank-cost table are configuration. They have no reset value and
keep their contents over a reset of either domain, so software writes them
after power-up. A write to them is carried out only while ``STATUS.DRAINED`` is
1. At any other time it gets an ERROR response and changes nothing. Reads are
allowed at any time. A candidate uses the configuration in force when it
starts.

To change the configuration in mid-traffic, software sets ``CTRL.PAUSE``, waits
for ``STATUS.DRAINED``, writes, and clears ``CTRL.PAUSE``. While paused, the
block still accepts sample beats and command packets, and still finishes and
sends every candidate that had started. It only holds back the start of new
candidates.

RANK_COST entry i holds the lambda-weighted cost of coding a color index at a
given rank. For plane type p (0 luma, 1 chroma), palette size n (2 to 8),
context c (0 to 4) and rank r (0 to n - 1):

   i = 175p + 35c + n(n - 1)/2 - 1 + r

5.3 Requests that meet
----------------------

The cases below are where requests meet on one address or resource.

.. table::

   ==========================================  ================================================
   Case                                        Outcome
   ==========================================  ================================================
   configuration write while not drained       ERROR, no change
   CTRL.PAUSE set while a candidate runs       the candidate finishes; none starts after it
   PAUSE cleared before DRAINED                starts resume, nothing is lost
   write to ERRORS as a flag is set            the flag stays set if it is set in the same
                                               cycle as the write clears it
   header with a credit while both banks full  accepted; it starts once its superblock is in
   sample beat for a full bank                 ``smp_tready`` low until the bank is released
   map ring full                               the array waits, tile by tile, for the words
                                               that the formatter frees
   ==========================================  ================================================

6. Resets
=========

6.1 Core reset
--------------

``core_rst_n`` clears the whole core domain except LAMBDA and the rank-cost
table: both banks, which are emptied and keep their contents, the command
queues, the palette queue, the map ring and ``CTRL``, ``ERRORS`` and
``RESULTS``. From the instant it is asserted ``smp_tready``, ``cmd_ready`` and
``res_tvalid`` are low. ``smp_tready`` and ``cmd_ready`` are high from the
third ``core_clk`` edge after ``core_rst_n`` rises (the fourth if the
synchronizer's first stage goes metastable). A result packet in progress ends
without its remaining beats and without ``res_tlast``, and is never resumed.
The entropy coder, which shares the core reset, drops such a packet. After the
reset, the sample stream restarts at the first beat of a superblock, which
becomes superblock 0, and mode decision holds eight credits.

On the AHB side a core reset cancels the transfer in progress with an ERROR
response, and it is never carried out later. A write that the core carried out
before the reset stays done, although it is answered ERROR. Every transfer
whose address phase comes while the AHB side sees the core in reset also gets
ERROR. The AHB side sees the core reset through the core domain's reset
synchronizer, which releases on the second ``core_clk`` edge after
``core_rst_n`` rises, then through its own synchronizer and one register on
``hclk``. Transfers are therefore served from the address phase that ends on
the fourth ``hclk`` edge after that release (one edge later for each first
stage that goes metastable), the fourth to seventh edge after ``core_rst_n``
rises at the nominal clocks. Earlier ones get ERROR. The first transfer served
is held with wait states until the core end of the handshake is armed.

6.2 AHB reset
-------------

``hresetn`` is released synchronously to ``hclk`` and acts as a synchronous
reset of the AHB front end. A transfer in the first cycle after its release is
carried out normally, after the longer wait given in section 5.1. ``hresetn``
also clears the core's end of the register handshake through a reset
synchronizer on ``core_clk``. A transfer in progress when ``hresetn`` is
asserted is carried out at most once, and whether it is carried out is free.
Core traffic is not affected.

6.3 Each reset alone
--------------------

The table below lists what a reset of one domain alone does to the other.

.. table::

   ================  =============================  =============================
   Reset             Core domain                    AHB domain
   ================  =============================  =============================
   ``core_rst_n``    cleared, as in section 6.1     pending transfer ERROR; ERROR
                                                    until the release is seen
   ``hresetn``       handshake end cleared; data    front end cleared; next
                     traffic goes on                transfer served normally
   ================  =============================  =============================
