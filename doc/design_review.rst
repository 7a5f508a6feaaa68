.. ----------------------------------------------------------------------------
.. design_review.rst
.. Review findings on the madoc_pal plan and their cover
.. ----------------------------------------------------------------------------

==============================
madoc_pal design review
==============================

1. Findings
===========

The plan was reviewed against the requirements before design work began, by
reviewers who had no part in it. Each finding below was shown with a concrete
case. A second reading of the plan later added findings S1 to S3. The register
handshake was changed later, which brought findings H1 and H2, and its new
design was reviewed in the same way, which added H3 to H5, and again after
its mend, which added H6 and H7. The table
gives the failing case, its severity, the fix taken into the specification and
the test or run that covers it. The state of each cover is given in section 2.

.. table::

   =====  ========  =====================================  ===================================  ===================================
   No.    Severity  Failing case                           Fix                                  Cover
   =====  ========  =====================================  ===================================  ===================================
   R1     high      With one candidate in the array an     Two candidates interleave in the     bench runs all8, all64, workload,
                    8x8 takes about 130 cycles for 96 of   array, giving each plane 48 cycles   big_then_small print
                    passes, so an all-8x8 superblock       to turn around at 8x8                ``superblock_cycles``; goal
                    needs 15,100 to 16,900 cycles                                               ``bench_max_superblock_cycles``
   R2     high      After a 64x64, an 8x8's final          Map ring of tile words, freed        bench run big_then_small and its
                    assignment would overwrite map words   tile by tile as the formatter        figure
                    still to be decided, idling the        sends them; palette queue of four
                    array for about 2,000 cycles
   R3     high      With lanes one step apart, top and     Lane r runs two steps behind lane    placed timing of the index lanes at
                    left are decided in the same cycle,    r - 1, so only the left index is     SS (run record); bench cases of
                    putting context and ranks on the       on the loop                          width 8 crossing tile rows
                    two-cycle loop
   R4     high      Neighbor palettes in the header make   Header packet starts the passes; a   bench mode-decision model sends each
                    each dependent 8x8 wait about 85       later neighbor packet feeds only     neighbor packet 40 cycles after its
                    cycles (17,700 a superblock)           the cache beat, which comes last     neighbors' results, in every run
   R5     medium    Last luma read meets the first chroma  Sums and counts copied to holding    back-to-back passes in every run;
                    read at the accumulators while the     registers at the end of each pass    mutants on the holding registers
                    divides still read them
   R6     high      A core reset alone after one write     Either reset clears both ends of     bench run resets,
                    repeats the write from held data; an   the handshake; pending access gets   after odd and even access counts
                    AHB reset alone invents an access      ERROR; no repeat
   R7     high      A transfer in the first cycle after    Front end takes ``hresetn`` as a     bench run resets: read and write
                    ``hresetn`` releases completes OKAY    synchronous reset, timed as an AHB   in the first cycle after release
                    while the front end is in reset        input
   R8     medium    A ready output high as the core reset  ``smp_tready``, ``cmd_ready`` and    bench run resets: reset between
                    asserts accepts a beat that the        ``res_tvalid`` ANDed with the        edges with valid and ready high
                    logic drops                            reset synchronizer output
   R9     high      A per-command lambda prices a          No lambda in the command; lambda     bench run config: write while busy
                    candidate with a half-rewritten        and table written only when paused   gets ERROR, then pause, drain,
                    table                                  and drained                          write and resume
   R10    medium    Uniform chroma gives a one-color       A plane with fewer than two colors   bench run degenerate (one-color
                    palette that AV1 cannot code           has no palette; result flags it      luma, uniform chroma)
   R11    medium    The cell estimate left out the         Estimate revised to 53,000 logic     cell count per unit at first
                    table's read ports and the SRAM        and 58,000 placed cells; planned     synthesis and at placement (run
                    hold cells                             size corrected from synthesis        record)
   R12    medium    Logic crowded into the east of the     Narrow loader strip, 40 um east      density and congestion maps of the
                    north band at 83 to 94% density        strip, array over the Y and U pairs  first placed run (run record)
   S1     high      Headers fill every place while a       Eight credits, returned by each      bench mode-decision model keeps
                    neighbor packet waits behind a         result's last beat; room for every   eight credits; ``cmd_ready`` always
                    stalled header, and the block hangs    accepted header's neighbor packet;   high out of reset
                                                           ``cmd_ready`` never low
   S2     high      Pause stops the link, so neighbor      Pause holds only the start of new    bench run config pauses with
                    packets of started candidates never    candidates; the link stays open;     candidates started and neighbor
                    arrive and the block never drains      drained means no started candidate   packets outstanding
   S3     high      Neighbor packets become ready out of   Neighbor packets are sent in header  bench mode-decision model holds back
                    header order and carry no candidate    order; mode decision holds back      early packets (deps); workload has
                    number                                 early ones                           Z-order 8x8 candidates
   H1     high      First read after an AHB reset (core    Front end flips the request only     bench runs ahb_first and
                    2.0 ns, hclk 2.5 ns) or a core reset   once it sees the core end armed      core_first, and resets at the
                    (core 2.5 ns, hclk 1.111 ns) flips     through a synchronizer; either       nominal clocks
                    the request before the core end has    reset clears the armed flag at
                    armed, and ``hreadyout`` stays low     once
   H2     high      A core reset near an ``hclk`` edge is  Each synchronizer output that        ``make reset-use`` (structure on
                    taken by ``front_q``, ``resp_q`` and   decides beyond the reset passes      the RTL); run record R14 lists
                    ``req_q`` on different edges (OKAY     one register; ``hresp`` decoded      every use before and after
                    for a cancelled transfer), and         from the front end's state
                    ``write_now`` takes it directly
                    (LAMBDA of mixed bits)
   H3     medium    After a short core reset (core         Reset hold ``reset_hold_q`` and its  bench run core_first, trials at
                    1.111 ns, hclk 10 ns) the core end     answer ``hold_taken_q``; the core    ``hclk`` 10 ns with short core
                    re-arms before the front end sees      end arms only after the hold has     resets around a CTRL write
                    the reset, and a write sent on the     risen and fallen
                    stale flag is carried out twice and
                    answered ERROR
   H4     low       ``hresetn`` asserted just before an    ``hresetn`` bounded to 1.111 ns      ``constrained`` and ``slack`` on
                    edge, with 2.6 ns inside the block,    inside the block, so the armed       the bound; ``make clear-arcs``
                    lets the core end take the front       flag falls before the core end       reads the clear arcs
                    end's reset of the toggle as a         can act
                    request and repeat the last access
   H5     low       ``start``, which takes the             Capture gate opens on the pending    ``make reset-use``; zero-delay
                    asynchronously cleared armed flag,     request alone, so only               simulation cannot show it
                    is sampled by ``execute_q`` and the    ``execute_q`` samples the flag
                    capture gate's latch, so an access
                    can start uncaptured
   H6     high      A pulse on ``core_rst_n`` near the     The ``hclk`` copy of the core reset  ``make reset-use``; zero-delay
                    minimum width clears one of the two    is cleared by the core domain's      simulation cannot show it
                    synchronizers only: the bus hangs, or  synchronizer output; ``core_rst_n``
                    the last write is carried out again    low for one ``core_clk`` period
   H7     medium    After an asynchronous ``hresetn``,     ``write_now`` takes                  ``make reset-use``; zero-delay
                    2.3 ns from the pin to the armed       ``handshake_rst_q``, the registered  simulation cannot show it
                    flag (clear arcs untimed) repeats the  reset of either side
                    last write
   =====  ========  =====================================  ===================================  ===================================

2. State of the cover
=====================

The state of each cover, as measured, is given below.

.. table::

   =====  ==============================================================  ========
   No.    Result                                                          State
   =====  ==============================================================  ========
   R1     all8 12,417, all64 11,605, workload 13,685, big_then_small       covered
          14,427 cycles per superblock, under 14,700
   R2     big_then_small 14,427 cycles; the array waits about 11 cycles   covered
          a superblock on the ring
   R3     R14, extracted: loop halves at +244.9 ps and +78.3 ps at SS     covered
          (release run R10: +235.5 ps and +30.6 ps; run R5: +266.4 ps
          and +15.1 ps; runs R3 and R4: +147.9 ps and +88.2 ps; run
          R1: +142.1 ps and +14.5 ps; placed run P4: +181 and +247 ps)
   R4     every throughput run sends neighbor packets 40 cycles after     covered
          their neighbors' results
   R5     every run has back-to-back passes; the mutant draw caught       covered
          29 of 30
   R6     resets passes, after odd and even access counts and in every    covered
          wait state
   R7     resets: a read and a write in the first cycle after             covered
          release complete once
   R8     resets: ready and valid outputs fall at the instant of          covered
          assertion
   R9     config: writes while busy get ERROR and change nothing; pause,  covered
          drain, write and resume
   R10    degenerate: one-color luma and uniform chroma give no palette   covered
   R11    127,108 cells at synthesis; 127,168 cells after the tree,       covered
          hold repair and global routing with the scan chains in leaf
          order (run R6, 2,595 hold cells), against 136,548 in R5
          (10,511 hold cells; runs R3 and R4: 126,916 and 139,082
          after routing); 127,432 in R9's final database, 127,551
          in the release run R10's and 127,642 in R14's (current RTL,
          127,171 at synthesis); the planned size is corrected
          (specification, section 4.7)
   R12    density and congestion maps of P1 and P4 (run records)          covered
   S1     every run keeps eight credits with ``cmd_ready`` high; no       covered
          run hangs
   S2     config pauses with candidates started and their neighbor        covered
          packets still to come, and drains
   S3     workload and all8 send Z-order 8x8 neighbor packets in header   covered
          order with early ones held back
   H1     ahb_first and core_first hang on the RTL before the mend and    covered
          pass after it; first transfer after an AHB reset 11 to 14 wait
          states at the nominal clocks
   H2     reset-use check: on ``hclk`` only ``core_down_q`` and on        covered
          ``core_clk`` only ``handshake_rst_q`` sample a reset
          synchronizer output beyond the registers it clears; 32
          failures on release 1.1 (``front_q``, ``resp_q``,
          ``ready_q``, ``down_q``, ``lambda_q`` among them), none on
          ``cdcfd10``; structure only, no delay
   H3     core_first: 200 short core resets around a CTRL write at hclk   covered
          10 and 4 ns; the write answered ERROR left CTRL at 1 on the
          RTL before the mend, and never after it
   H4     ``make clear-arcs`` on R14's final database, extracted:         covered
          ``hresetn`` to the output of ``armed_q`` in 540.8 ps at SS
          and 268.0 ps at FF, against 1,511 ps; the sign-off command's
          ``slack`` and ``constrained`` pass on the same database
   H5     reset-use check: the capture gate's enable takes no reset or    covered
          cleared flag, and ``armed_q`` is sampled by ``execute_q``
          alone; fails on ``7996ff6``, passes on ``cdcfd10``
   H6     reset-use check: both flops of ``u_hclk_core_reset`` are        covered
          cleared from ``core_rst_n_sync``; fails on ``46811d9``,
          passes on ``cdcfd10``; the minimum pulse itself is not
          simulated
   H7     reset-use check: ``write_now`` takes either reset only          covered
          through ``handshake_rst_q``; fails on release 1.1 and on
          ``46811d9``, passes on ``cdcfd10``; the clear arcs are read
          by ``make clear-arcs`` (H4)
   =====  ==============================================================  ========
