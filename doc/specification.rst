.. ----------------------------------------------------------------------------
.. specification.rst
.. Specification of the madoc_pal palette search block
.. ----------------------------------------------------------------------------

==============================
madoc_pal specification
==============================

1. Design
=========

madoc_pal is the AV1 palette and color-index search block of one encoder pipe of
a screen-content transcoder. For each candidate block that mode decision sends,
it finds an eight-color palette for luma and one for chroma by k-means, sorts
and prices each palette against the neighbors' colors as AV1 codes them, and
chooses every color index by distortion plus a lambda-weighted rank cost. The
results go to the entropy coder.

The block is hardened flat as one ASAP7 macro, ``madoc_pal``, and closed at
900 MHz (1.111 ns) at the SS corner, 0.63 V and 100 C, with hold also closed at
FF. It holds eight SRAM macros and about 127,000 placed cells (section 4.7).
Its ports, packets and registers are given in the madoc_pal interface
document.

The RTL is frozen at commit ``eef449e`` (the block clock gate of section 7.1),
the RTL of implementation run R3. A later change to ``rtl/`` is made with its
reason in its commit and in the run records, and goes through synthesis,
layout and the whole sign-off run again, or through an ECO on the layout that
``signoff`` proves equal to the new RTL.

2. Workload
===========

A 3840x2160 stream at 30 frames per second has 2,025 superblocks of 64x64 a
frame, 60,750 a second. At 900 MHz that leaves 14,815 cycles a superblock, and
the block is held to 14,700. Mode decision prices two partitionings of every
superblock, so every pixel is searched twice. Candidates are 8, 16, 32 or 64
pixels wide and high, and each is searched for luma and for chroma as a (U, V)
pair.

3. Algorithm
============

The algorithm below is exact. The reference model implements it bit for bit,
and every result of the block equals the model's.

3.1 Seeds
---------

For each plane, the minimum and maximum of the candidate's samples are found.
Cluster k (k = 0 to 7) is seeded at

   seed(k) = min + ((max - min)(2k + 1) >> 4)

For chroma the U and V components are seeded each from its own minimum and
maximum.

3.2 Updates
-----------

Two k-means updates follow. In each, every pixel is assigned to the cluster
with the least squared error, (p - y)^2 for luma and (u - cu)^2 + (v - cv)^2
for chroma, ties going to the lower cluster number. Every cluster then sums its
pixels (S) and counts them (N). A cluster with N > 0 moves, in each component,
to the mean rounded half up,

   c = floor((2S + N) / 2N)

and a cluster with N = 0 keeps its centroid. Centroids stay 8-bit integers.

3.3 Final assignment
--------------------

After the second update, every pixel is assigned once more in the same way. Its
cluster number is written to the index map, and every cluster counts its pixels.

3.4 Palette
-----------

The palette is made from the clusters that have at least one pixel in the
final assignment. Empty clusters and duplicates are dropped. Because ties go to
the lower cluster number, a cluster whose centroid equals a lower cluster's
never wins a pixel, so dropping empty clusters also drops every duplicate.

The remaining colors are sorted: luma by value, chroma by U and then by V. The
palette size n is their number. A plane with n < 2 has no palette. Its result
shows the size and the one color, its map words are not sent, its cache flags,
color bits and cost are 0, and its index pass is skipped. The nearest color of each pixel is the palette entry of
its cluster.

3.5 Cache and color bits
------------------------

The luma cache is the merge of the above and left luma palettes of the neighbor
packet, and the U cache that of the U palettes, as AV1 builds it. Both lists
are walked in ascending order. The smaller head is taken first, equal heads
are taken once and advance both lists, and a value equal to the last one taken
is skipped. The cache holds at most 16 colors.

The cache flags are found as AV1 finds them. Cache entries are visited in
order while fewer than n palette colors have been found. An entry is flagged
when it equals a palette color not yet matched, the lowest-numbered such color
being taken. The flags of the visited entries are coded, and their number is
the flag count F. This is the count that the AV1 bitstream writer codes, not
libaom's rate estimate, which charges every cache entry. Unmatched palette
colors, in palette order, are delta coded. For chroma only the U component is
matched, and two entries with the same U give a delta of 0.

With m unmatched colors x(0) to x(m-1), a bit depth of 8 and a least delta d
(1 for luma, 0 for U), the delta code costs

- 0 bits for m = 0, and 8 bits for m = 1;
- otherwise 8 + 2 bits, then m - 1 deltas. The first delta takes
  b = max(ceil(log2(D + 1 - d)), 5) bits, D being the largest delta
  x(i) - x(i-1). After each delta, with R starting at 256 - x(0) - d and
  reduced by that delta, b becomes min(b, ceil(log2(R))).

The V colors, in palette order, cost one flag bit and the smaller of 8n bits
(raw) and 2 + 8 + (bv + 1)(n - 1) - z bits (delta), where for each of the
n - 1 steps the distance is ``e = min(abs(v(i) - v(i-1)), 256 - abs(v(i) -
v(i-1)))``, z counts the steps with e = 0, and bv = max(ceil(log2(max e + 1)),
4).

The luma color bits are F plus the luma delta code. The chroma color bits are
the U flag count, the U delta code and the V cost. ceil(log2(x)) is 0 for x
at most 1.

3.6 Index decision
------------------

Each plane with a palette is decided pixel by pixel in raster order of the
candidate. For the pixel at row r and column c, with decided indices L (left,
c > 0), T (top, r > 0) and TL (top-left, both), the AV1 color order and context
are formed:

1. Scores start at 0. L adds 2, TL adds 1 and T adds 2 to the score of its
   index.
2. The order starts as 0 to 7. Three times, for position i = 0, 1, 2, the entry
   with the highest score among positions i to n - 1 (the first one on equal
   scores) is moved to position i, the entries between shifting down by one.
   For n = 2 the range of position 2 is empty and its score stays 0.
3. With s0, s1 and s2 the scores at positions 0 to 2, the hash s0 + 2s1 + 2s2
   of 2, 5, 6, 7 or 8 gives context 0, 4, 3, 2 or 1.

The rank of an index is its position in the order. The candidates are, in this
order, the nearest color N, then L and T where they exist. Each costs

   cost = D + RANK_COST[175p + 35ctx + n(n - 1)/2 - 1 + rank]

where D is the squared error of the pixel against the candidate's color (the
sum of both components for chroma) and p is 0 for luma and 1 for chroma. The
candidate with the least cost is chosen, ties going to the earlier candidate.
The first pixel of a candidate (r = c = 0) takes N and no rank cost. Note that
L and T always rank 0 or 1.

3.7 Costs
---------

The cost of a plane is the sum over its pixels of D and the rank cost of the
chosen index, plus LAMBDA times the plane's color bits. It fits in 31 bits.

4. Units and pipeline
=====================

4.1 Data flow
-------------

The units, with their modules and their share of the logic, are listed below.

.. table::

   ========================  ===================================  ===================================================
   Unit                      Modules                              Function
   ========================  ===================================  ===================================================
   stream loader             ``madoc_stream_loader``              tiles into the free bank, plane minimum and maximum
                                                                  of started candidates
   sequencer                 ``madoc_sequencer``                  command intake, credits, pause, the two array
                                                                  slots, pass order, map ring allocation
   distance array            ``madoc_distance_array``,            four pixels against eight colors a cycle, nearest
                             ``madoc_distance_lane``              cluster, ties to the lower number
   centroid update           ``madoc_centroid_update``,           eight accumulators with holding registers, centroid
                             ``madoc_divider``                    sets of two candidates, pipelined divider
   palette unit              ``madoc_palette_sort``,              palette queue, empty removal, sort, cache merge and
                             ``madoc_cache_coder``                match, color bits
   index decision lanes      ``madoc_index_lane`` (4)             final indices, luma and chroma interleaved
   rank-cost table           ``madoc_rank_cost_table``            350 entries of 12 bits in flops, lane read ports
   result formatter          ``madoc_result_formatter``           result packets, map ring release
   AHB-Lite registers        ``madoc_ahb_regs``                   AHB front end, handshake, register file
   memories                  ``madoc_source_banks``,              six source macros and two index-map macros, their
                             ``madoc_map_banks``                  port arbitration
   wrappers                  ``madoc_sram_256x128``,              macros, clock gates and synchronizers
                             ``madoc_sram_256x64``,
                             ``madoc_clock_gate``,
                             ``madoc_sync``,
                             ``madoc_reset_sync``
   ========================  ===================================  ===================================================

A candidate passes through the units in order. The sequencer starts it once its
superblock is loaded, and the loader reads its minimum and maximum. The
distance array then makes six passes over it: the two updates and the final
assignment, for luma and for chroma. The final assignment writes the cluster
numbers into the map ring. The candidate joins the palette queue, where its
palettes are formed, and the index lanes decide its maps in place in the ring.
The formatter sends the result, the cache beat waiting for the neighbor packet.
The palette unit, index lanes and formatter work on earlier candidates while
the array works on the next two.

4.2 Distance array
------------------

A source word is one 4x4 tile, and the array takes one tile row of four pixels
a cycle (``DISTANCE_LANES`` = 4). Each lane subtracts the pixel from the eight
centroids, squares and adds the components, and finds the least of the eight
distances in a tree of comparators that keeps the lower number on equal
distances. The nearest cluster and the pixel go to the eight accumulators,
each of which adds the pixels of its cluster from all lanes.

The centroids are broadcast to every lane and the pixels fan into eight
accumulators, so these nets are registered at both ends and kept within the
array's region of the floorplan. Accumulator inputs are isolated (held at 0)
outside passes, so idle cycles do not toggle the adder trees.

4.3 Centroid update
-------------------

At the end of each pass the sums and counts are copied to holding registers
and the accumulators clear, so the next pass starts at once. The divider then
takes the held sums, one component a cycle, computes floor((2S + N) / 2N) in
eight quotient stages, and writes the new centroid into the candidate's set,
keeping the old one when N = 0. A luma update takes 8 divides and a chroma one
16. The centroid sets of the two candidates in the array are kept apart.

4.4 Pass order
--------------

The array holds two candidates, in slots 0 and 1. It runs their passes in the
order luma of slot 0, chroma of slot 0, luma of slot 1, chroma of slot 1, and
so on, each slot going through update 1, update 2 and the final assignment of
each plane. Between two passes of one plane of a slot there are therefore three
passes of other work, in which the pipeline drains and the divider finishes.
When a slot finishes, the next started candidate takes it.

4.5 Index lanes
---------------

The four lanes decide one tile row of the candidate, lane r taking pixel row r
of the tile row. A lane decides one luma pixel and one chroma pixel every two
cycles, so each plane's recurrence (the left index) closes in two cycles. Lane
r runs two pixels behind lane r - 1, so the top and top-left indices are known
a step before they are needed, and only the left index is on the loop. The
squared errors of the pixel against all palette colors are formed ahead of the
loop, so the loop holds only the context, the three table reads, the adds and
the comparison. The recurrence is built from real pipeline stages, with no
multicycle path.

4.6 Map ring
------------

The index-map macros hold a ring of 256 tile words, used in candidate order.
Luma and chroma words of a tile share an address. A final assignment writes a
tile's word only once the formatter has freed it, tile by tile, so a large
candidate followed by small ones does not idle the array for a whole index
pass. The index lanes read the cluster numbers and write the final indices in
place. The formatter sends each tile row once the lanes have finished it, and
frees its words.

The two candidates in the array may need more than the 256 words together
(two 64x64s, or a 64x64 and any other). The younger candidate's final
assignment then waits until the older one's final assignments have written all
their words, because the older one's words are freed only after its own index
pass, and the younger one taking words first would deadlock the ring.

4.7 Size
--------

The requirements planned about 50,000 placed cells at four distance lanes. The
first synthesis at four lanes, the smallest count, gave about 127,000 mapped
cells and 22,600 flops, with 17,000 um2 of standard-cell area. The planned size
is therefore corrected to the measured one, and ``DISTANCE_LANES`` stays at 4.
No function was cut. With the frozen RTL, synthesis gives 127,108 cells (run
R5); after the clock tree (with its gate clones), hold repair and routing the
layout held 136,548 cells, fill, decap and taps aside, of which 10,511 were
hold cells. With the scan chains stitched again in leaf order after the tree
(run R6), it holds 127,168 cells after global routing, of which 2,595 are
hold cells. Run R9, with R7's clock tree and a routed ECO of Vt swaps alone,
holds 127,432 cells in its final database, fill, decap and taps aside, and
the release run R10, with its clock gates sized by load and 35 hold cells
added by its routed ECO, holds 127,551. The current RTL, with the register
handshake mended, gives 127,171 cells at synthesis, and its layout R14
holds 127,642. The
largest units are listed below, from
the synthesis report of the run recorded as P4.

.. table::

   ==========================  ========  ======  ===================================
   Unit                        Cells     Flops   Main contents
   ==========================  ========  ======  ===================================
   distance array (4 lanes)    28,200    2,890   64 squarers, compare trees
   index lanes (4) + control   39,100    4,780   48 squarers, row buffers, loop
   centroid update             12,200    2,530   accumulators, holding registers,
                                                 divider
   cache coder                 11,700    2,600   8 neighbor packets, merge, costs
   rank-cost table             11,600    5,240   350 entries, slice mux
   palette sort                7,100     1,410   queue of 4, sort
   loader, sequencer, rest     11,200    3,180
   ==========================  ========  ======  ===================================

5. Throughput
=============

5.1 Passes
----------

A pass over a candidate of P pixels takes P/4 cycles. Six passes make 1.5P
cycles, so a superblock searched twice costs 2 x 1.5 x 4,096 = 12,288 cycles of
passes, whatever the partitioning. That leaves 2,412 of the 14,700 cycles for
the gaps between passes.

5.2 Gaps
--------

With one candidate in the array, each pass would have to wait for the divider
of the pass before it. For an 8x8 candidate the pass is 16 cycles, while the
pipeline drain, the divider latency and 16 chroma divides take about 30, so an
8x8 would take about 130 cycles for its 96 cycles of passes. With two candidates
interleaved, three passes lie between dependent passes, 48 cycles at 8x8, which
covers the drain and the divides. A pass then follows the one before it with a
gap of a few cycles for the pipeline's fill, and the largest per-superblock
count, all 8x8, stays under the budget. The bench's throughput runs measure
it (section 10).

5.3 Index pass
--------------

A 64x64 candidate's index pass takes 4,096/4 x 2 = 2,048 cycles for both
planes, and two of them fit in a superblock's 14,700 cycles beside the array.
The palette queue holds four finished candidates, so the array never waits for
the index lanes unless the map ring is full.

6. Memories
===========

The eight macros are listed below. Each sits behind a wrapper that registers
its read data in the cycle after the read, because the kit model drives unknown
data after any cycle without ``ce_in``. Each macro is clocked through its own
clock gate, enabled only on an access.

.. table::

   ============================  ===================  ===========  ===============================
   Instances                     Macro                Size (um)    Holds
   ============================  ===================  ===========  ===============================
   ``u_src_y_a``, ``u_src_u_a``  ``fakeram_256x128``  16.72 x 84   bank A, one plane each
   ``u_src_v_a``
   ``u_src_y_b``, ``u_src_u_b``  ``fakeram_256x128``  16.72 x 84   bank B, one plane each
   ``u_src_v_b``
   ``u_map_y``, ``u_map_c``      ``fakeram_256x64``   16.72 x 42   luma and chroma map ring
   ============================  ===================  ===========  ===============================

A source word is one tile, at address 16ty + tx. Each source macro serves, in
priority order, the array, the index lanes and the loader's minimum and maximum
reads. The loader writes only a bank that no candidate reads. Each map macro
serves, in priority order, the final assignment, the index lanes and the
formatter.

7. Clocks, resets and modes
===========================

7.1 Clocks
----------

The two clocks are listed below.

.. table::

   ============  ==========  =============  ===========  ===========================
   Clock         Mode func   Mode shift     Setup unc.   Hold unc.
   ============  ==========  =============  ===========  ===========================
   ``core_clk``  1.111 ns    10 ns          30 ps        10 ps
   ``hclk``      2.5 ns      10 ns          75 ps        75 ps
   ============  ==========  =============  ===========  ===========================

The clocks are asynchronous. Every crossing goes through ``madoc_sync`` or
``madoc_reset_sync``, with held data behind a synchronized toggle, and has a
``set_max_delay`` bound in the constraints.

Every unit is clocked by ``core_work_clk``, the output of one block clock gate
(``u_work_gate``) on ``core_clk``. Only the core-domain reset synchronizers,
the core side of the register handshake and the gate's hold counter run on
``core_clk`` itself, so every clock behind the gate stops when the block has
no work. The unit and SRAM clock gates are placed below the block gate. The
block gate is enabled in any cycle in which one of the terms below is true, and
for 15 cycles after the last of them, which lets the pipelines behind a result
or a register access settle.

.. table::

   ========================  =================================================
   Term                      Signal
   ========================  =================================================
   core reset                output of the core reset synchronizer
   sample beat               ``smp_tvalid`` and the loader's ready register
   command beat              ``cmd_valid`` and the sequencer's ready register
   result beat               ``res_tvalid`` register of the formatter
   candidates in flight      the sequencer's outstanding count is not 0
   register access           request toggle after its synchronizer differs
                             from the acknowledge, or an access in progress
   ========================  =================================================

The gate latches its enable while ``core_clk`` is low. A beat offered in the
cycle after a closed edge therefore opens the gate for the next edge and is
taken there, exactly as with a free clock, and no beat is lost. Note that the
block gate stands at the top of the tree (section 8.4), so its clock arrives
ahead of the registers' mean and the paths from ``smp_tvalid`` and
``cmd_valid`` to its enable have less of the cycle than a register input. In
shift mode ``test_mode`` holds the gate open.

7.2 Resets
----------

Each domain has a reset synchronizer with asynchronous assertion and
synchronous release. Everything else uses synchronous reset or none, because no
ASAP7 scan flop has an asynchronous reset, except the armed flag of the
register handshake and ``hold_taken_q`` (section 7.3), which stay out of the
scan chains like the synchronizers. ``hresetn`` reaches the core domain through
a reset synchronizer. The core reset reaches the ``hclk`` domain through a
synchronizer that the core domain's synchronizer output clears, so that one
synchronizer decides whether a short pulse on ``core_rst_n`` is a reset, and
both domains see it or neither does. The AHB front end takes ``hresetn``
directly as a synchronous reset, timed as an AHB input. An assertion between
edges may be taken by its flops one edge apart, which leaves nothing behind
because ``hresetn`` stays low for at least two edges. What each reset does is
given in the interface document, section 6.

A synchronizer output asserts at any point of its clock's cycle. Where it
decides something that outlives the reset, it is therefore taken through one
register first, so that a single flop decides. The front end reads the core
reset through ``core_down_q``, and the core end of the handshake and the
register writes read either reset through ``handshake_rst_q``. The armed flag
and ``hold_taken_q``, which both synchronizers clear, feed only each other, the
front end's synchronizers and ``execute_q``, and they are cleared together. The
units of the core take the core reset directly as a synchronous reset. Their
flops may see its assertion one edge apart, but ``core_rst_n`` is low for at
least one ``core_clk`` period, so the synchronizer holds the reset for at least
two edges, every flop is cleared before it ends and nothing that they held is
kept.

7.3 Register handshake
----------------------

The AHB front end captures a transfer, holds its address and data, and flips a
request toggle. The core side, after two synchronizer stages, sees the toggle
differ from its acknowledge, carries out the access, holds the read data and
flips the acknowledge. The front end, after two stages, completes the transfer.

A reset of either domain clears both toggles and every synchronizer chain of
the handshake, and the two ends leave reset independently. Three more flags,
each through a two-stage synchronizer, keep a request from being lost, repeated
or invented at any clock ratio:

- The front end raises ``reset_hold_q`` on a reset of either side and drops it
  once it sees ``hold_taken_q``, which the core end sets when it sees the hold.
- The core end sets its armed flag (``armed_q``) only after it has taken the
  hold and seen it fall, with its request chain at 0. A request sent on a stale
  armed flag, before the front end saw a short core reset, has therefore been
  cancelled before the core end can take it, even when a second reset comes
  while an arm is still on its way to the front end.
- The front end flips the request toggle only while it sees the armed flag.
  Until then it holds the transfer with wait states.

Either reset clears ``hold_taken_q`` and the armed flag asynchronously, and the
front end holds its synchronizers of both in reset with its own. A transfer
pending at a core reset is completed with ERROR, and every later one with
ERROR until the front end sees the core out of reset.

The front end clears its request toggle on the first ``hclk`` edge that sees
``hresetn`` low, which may come right after the pin falls, and the core end
could take that change as a request two ``core_clk`` edges (2.222 ns) later.
That access must not write, so ``write_now`` takes ``handshake_rst_q``, which
samples the core's copy of ``hresetn`` on the same edge. ``hresetn`` is
bounded to 1.111 ns from the pin to the core synchronizer's clear pins, as
``core_rst_n`` is to its own, which leaves about 1 ns for one clear arc and the
gate into ``handshake_rst_q``. A read started that way changes nothing, so a
transfer in progress at ``hresetn`` is carried out at most once. The same bound
clears the armed flag and ``hold_taken_q`` before the front end samples them
again after the release, at least one ``hclk`` period after the pin fell.

7.4 Modes
---------

The modes are listed below.

.. table::

   =======  ==============  ===========  ===============================================
   Mode     ``test_mode``   ``scan_en``  Behaviour
   =======  ==============  ===========  ===============================================
   func     0               0            normal operation
   shift    1               1            both clocks at 100 MHz, clock gates open, reset
                                         synchronizers bypassed, SRAM ``ce_in`` low
   =======  ==============  ===========  ===============================================

Scan chains never mix clock domains, and none ends on a synchronizer's first
stage. They are stitched by location after placement, and again after the
clock tree in leaf order: each chain keeps its ports, domain and length, and
visits the leaves of its strip one after another, so that most shift hops
join two flops on one leaf net and need no hold buffer.

8. Floorplan
============

8.1 Outline
-----------

The outline is a rectangle of width to height 1.5:1 at 54% starting
utilization, cells and macros over the core area, for the netlist that is
placed, in which every flop counts at the size of its scan twin. The macros
take 6 x 16.72 x 84.0 + 2 x 16.72 x 42.0 = 9,832 um2. The frozen scan netlist
has 18,682 um2 of standard cells, so the core area is
(18,682 + 9,832) / 0.54 = 52,800 um2. Rounded to whole rows and sites, the
core is 281.50 x 187.65 um and the die, with its 2.16 um margin,
285.82 x 191.97 um (54,869 um2), which lies within the locked range of
54,300 to 55,350 um2. The floorplan script computes the outline, and the
floorplan check holds the utilization and aspect. The east strip for the
index lanes, palette unit and formatter comes to about 100 um at this size.

8.2 Placement
-------------

Data flows from west to east. The south row holds, from the west, a loader
strip of about 15 um next to the sample pins and the six source macros as three
plane pairs (Y, U, V). The A macro of each pair is mirrored with its pins east
and the B macro has its pins west, so each pair faces a channel of at least
15 um that holds the plane's read registers, bank select, write data and hold
cells. The backs of neighboring pairs stand about 2 um apart under a placement
blockage. East of the V pair, a strip (about 100 um at the measured size)
holds the index lanes, palette unit and formatter, with the two map macros
stacked against the east edge, pins west.

The band above the macros holds the sequencer and command intake in the west,
the distance array and centroid update over the Y and U pairs, and the
rank-cost table over the V pair beside the index lanes. The AHB front end sits
under its pins.

8.3 Pins
--------

Samples are on the lower west edge and commands on the upper west edge. Results
are on the east edge above the map macros. AHB is on the east half of the north
edge, ``core_clk`` near its centre and the test ports on its west half.

8.4 Clock tree
--------------

The block clock gate of section 7.1 is kept as one cell (a trunk gate), left
where placement put it beside the logic of its enable, and the tree below it
is built like a root's: when it closes, every buffer below it stops.
Above it, ``core_clk`` has a short tree of its own to the trunk gate and to the
few free registers. One BUFx24 beside the clock pin drives the 96 um to the
trunk gate. A second buffer on that line, as the tree builder placed it, cost
every sink below the gate 27.9 ps at SS (run R10). No clock pin is ever moved
across the trunk gate.

Each unit clock gate of the RTL is cloned after placement, one clone for each
compact group of at most 24 of its registers within 36 um, and each clone is
placed among its group and sized by its load: the register count plus one
register's worth for each 3 um of the group's span (width plus height), on
ICGx1 up to 11, ICGx2 up to 18, ICGx3 up to 26 and ICGx5 above. Sized by
count alone, six registers 35.5 um apart on ICGx1 took 72.3 ps of clock slew
at TT against 60 ps (run R9). The tree below the trunk gate is built
down to these clones, so every clone is a leaf driver with no buffer below it,
the same as the tree's own leaf buffers. The tree builder groups the clones
four to a leaf buffer; larger groups (ten within 45 um, run R6) came out
later on extraction. The tree's bottom level reaches the leaf buffers at the
die's edges over long nets (up to 159 um and 47.5 ps of wire at SS in run
R10), which made every sink over 350 ps. A leaf buffer whose latest register
lands more than 20 ps after the median therefore hangs on a branch of its
own from an earlier tap: a buffer beside the tap and repeaters at most 60 um
apart on the line to the leaf, with at most two branches on one tap. The tap
is chosen by a predicted arrival of 22 ps for each branch buffer, and a leaf
that is still late is branched again with the error of that prediction.
Leaves that land more than 20 ps from
the median register are moved to other taps below the same gate, and late
leaves are branched once more after that. A tap is a tree buffer that drives
no register itself: seven clock gates hung on a leaf buffer of 30 registers
stretched its net, and one of its registers took 71.2 ps of clock slew at
TT against 60 ps (run R11d). A leaf buffer whose registers spread wider than
60 um (width plus height) gets one driver for each part, on the same parent
(run R12b: the worst register leaf from 47.7 to 35.6 ps at TT on the
placement estimate; on R12b's final extraction the worst register clock
pin is 52.1 ps at TT, behind a clock gate). Leaves, and
free registers, that still land more than 20 ps early get SLVT delay buffers
ahead of their leaf driver, so that no delay buffer drives a register and the
delay tracks the SLVT tree across corners. A delay stage that would land its
leaf more than 20 ps after the median is taken back. The tree is balanced on M7's wire
figures, which came closest to the extracted tree of run R4. A free leaf whose
registers spread wider than 40 um (width plus height) gets one driver for each
part, on the same parent, so that its far registers keep their clock slew.
Each SRAM's
clock gate is fed by a branch of its own from the root buffer below the trunk
gate, timed to land 20 ps ahead of the median register, which gives the SRAM
inputs part of their 50 ps hold. The limits are 350 ps of insertion and 80 ps
of skew over every sink, SRAMs included, at SS and FF. The final clock report
judges them on the extracted database and fails on a miss, naming the sink.

9. Power
========

Power is taken from three bench runs on the final netlist: full load (the
workload), idle (clocks running, no candidates) and quarter load. The quarter
run releases the samples and candidates of each of four superblocks at four
times the full-load run's own cycles per superblock (its ``FIGURE
superblock_cycles``), and its power window covers whole pace periods, those of
superblocks 1 and 2, so that it holds their sample loading as the full-load
window does. Idle standard-cell power must be at most 15% of full load, and
quarter load at most 40%. These ratios come from clock gating and operand isolation alone: the
block clock gate of section 7.1 stops the whole core clock tree when the block
has no work, every unit's clock is gated when it has no work, every SRAM is
clocked only when accessed, the rank-cost table is clocked only while written,
and the array's accumulator inputs are isolated outside passes.

The power grid uses M8 and M9 for straps, with the supply pins on M9. Static IR
drop is held within 3% per rail with 2.5 mW for each 256x128 macro and 1.5 mW
for each 256x64 macro. Figures that rest on the abstract SRAM views are
estimates.

10. Verification
================

10.1 Reference model
--------------------

The Python reference model implements section 3 bit for bit, and writes the
expected result packets of every bench case.

10.2 Testbench
--------------

The self-checking testbench compares every result packet. It models mode
decision, which sends each neighbor packet a fixed 40 cycles after the last
result that it depends on has been received, and holds it back while an earlier
header's neighbor packet has not been sent. Its runs are listed below.

.. table::

   ==================  =============================================================
   Run                 Purpose
   ==================  =============================================================
   workload            four superblocks or more, two partitionings each, every size
                       a quarter of the pixels; prints ``FIGURE superblock_cycles``
   all8                all 8x8, prints the figure
   all64               all 64x64, prints the figure
   big_then_small      a 64x64 followed by 8x8 candidates, prints the figure
   backpressure        random ``res_tready`` and ``smp_tvalid``
   config              configuration writes while busy and while paused
   resets              AHB reset alone in every handshake wait state, then core
                       reset alone in mid-traffic, each with access after it, then
                       the trials of ahb_first and core_first at the nominal clocks
   ahb_first           read of RESULTS in the first cycle after an AHB reset of 1 to
                       16 cycles, ``core_clk`` 2.0 ns, ``hclk`` 2.5 ns, random phase
   core_first          back-to-back reads over a core reset of 1 to 4 cycles,
                       ``core_clk`` 2.5 ns, ``hclk`` 1.111 ns, random phase, then
                       core resets of 0.2 to 2 ns around a CTRL write, ``core_clk``
                       1.111 ns, ``hclk`` 10 ns and 4 ns
   quarter             samples and candidates paced per superblock (power)
   degenerate          one color, uniform chroma, two colors, ties, empty and
                       duplicate clusters, full cache hits
   wake                each sample beat and each header offered after an idle gap
                       of 0 to 24 cycles, across the block clock gate's hold, with
                       the last result beat held back 0 to 24 cycles
   ==================  =============================================================

Every register transfer must end within 2,000 ``core_clk`` cycles. The
sign-off command takes at most 12 runs, so the idle run of the power
measurement (clocks running, no candidates) is not among them. The largest
figure of the four throughput runs must be at most 14,700 cycles.

11. Measured figures of the current design
==========================================

The figures below are those of run R14, the layout of the current RTL: a
clean checkout built from synthesis to the extracted GDS, then the sign-off
run and the project's own checks on its final database. The sign-off
command gives SIGNOFF PASS on it with its recorded figures renewed from the
run, and the project's own checks all pass. The run record
gives each tool's lines.

.. table::

   ======================================  =============  ===========================
   Figure                                  Target         R14
   ======================================  =============  ===========================
   die (section 8.1)                       54,300 to      285.82 x 191.97 um,
                                           55,350 um2     54,869 um2
   placed cells, fill and taps aside       (section 4.7)  127,642
   setup at SS, extracted                  0 ps           +6.6 ps
   hold at SS / TT / FF, extracted         0 ps           +8.1 / +6.6 / +5.9 ps
   core insertion, every sink, SS / FF     350 ps         329.7 / 238.3 ps
   core skew, every sink, SS / FF          80 ps          48.9 / 49.7 ps
   register clock pin slew at TT           60 ps          46.2 ps
   static IR drop, VDD / VSS               3%             1.60% / 1.83%
   power at TT, workload (estimate)        (section 9)    45.8 mW
   idle / quarter load, standard cells     15% / 40%      4.2% / 38.2% of full
                                                          load (estimates)
   SLVT share of cells                     25%            15.7%
   superblock cycles, largest run          14,700         14,427 (big_then_small)
   ======================================  =============  ===========================
