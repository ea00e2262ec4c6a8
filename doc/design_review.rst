Design review
=============

Before any design work, the plan for clutha-scan was given to reviewers who had
no part in it, with only the requirements and the plan to go on. Each fault
below was worked through on a concrete case and shown to fail. The plan was
then fixed as the table states, and the user guide describes the fixed design.

The last column names the test or run that covers a row. Where part of it is
not yet written, it reads "pending", with the test that is planned.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - 1
     - The lockup latch was chosen from the receiving flop's edge alone. A
       falling-edge flop is a rising-edge cell behind an inverter, so its
       clock-pin net is the inverted test clock. From falling to rising the
       plan built ``sg13g2_dllrq_1`` on that net, which opens on the
       receiver's capture edge and adds a shift cycle (326 shifts for 325
       flops). From falling to falling it built ``sg13g2_dlhq_1``, which
       reopens at the receiver's sampling edge with 0.35 ns of margin instead
       of half a period.
     - high
     - The latch is transparent in the test-clock phase that ends with the
       receiver's active edge, and the cell follows from that phase and the
       inversion of the launcher's clock-pin net.
     - ``unit_lockup`` and the latch checks of ``cli_stitch`` (engine tests);
       ``flush_good`` and ``flush_wrong_latch`` (check tests) on a routed
       case with both latch cells, where the wrong cell adds a shift cycle;
       the latch phase and gate faults of ``cli_trace_rules``, which the
       tracer must report as breaks
   * - 2
     - Shift-mode clocking was only checked by the tracer, after the netlist
       had been changed. A flop behind ``sg13g2_lgcp_1`` (no test enable) or
       on a divided clock without a test-clock mux would be stitched and
       shift at random. Propagating constants through a clock gate's state
       table cannot show that the gate is open.
     - high
     - Before writing anything, the classifier proves for each element that
       its clock comes from the test clock through open gates (each gate
       modelled from its Liberty clock-gating kind) and that its set and
       reset are inactive. A flop that fails is left out and reported with
       the blocking pin.
     - ``cli_classifier`` (engine tests)
   * - 3
     - Remainders were packed first-fit decreasing and split over at most two
       chains. With F = 4,800 and N = 16 (L = 300), remainders of 290, 290,
       256, 40 and 24 flops leave one chain at 302 or more. The promise of L
       or L-1 flops per chain also failed when there were more pure chains
       than F - N(L-1), and F < N gave empty chains.
     - high
     - Each chain's size (L or L-1) is fixed from F first. The remainders are
       laid end to end, falling-edge groups first, and cut at those exact
       sizes. F < N is rejected with exit status 2.
     - ``unit_chain_sizes`` and ``unit_stitch`` (engine tests)
   * - 4
     - The D-pin setup and hold checks of ``sg13g2_sdfrbp_1`` carry no Liberty
       condition, so case analysis on scan enable does not remove them. With
       all domains on the test clock, FIFO data and Gray pointers into the
       synchronisers were timed across the offset between domain trees. A
       0.3 ns tree offset and a 0.2 ns path miss hold by 0.1 ns, so shift-mode
       sign-off would fail on paths that do not exist in shift mode, and the
       flow would repair them.
     - high
     - The shift-mode SDC and the test-clock paths of the flow SDC exclude
       functional capture checks, selected by cell type and pin, each with a
       written reason. The tracer's proof that scan enable is 1 at each
       stitched flop backs the exclusion.
     - ``cli_trace`` (scan enable not 1 at one flop); shift-mode sign-off of
       the full-size packet buffer, both variants, with no violation at any
       corner (run records "Packet buffer baseline" and "Packet buffer clutha
       run"); shift-mode timing of the reduced block in CI
   * - 5
     - Rerun noise was taken as the spread over three placement seeds, while
       the comparison is paired on one placement and the flow after placement
       is deterministic. Seeds at -0.05, -0.12 and -0.20 ns would pass a tool
       0.13 ns worse than its own baseline. The same band was applied to cell
       area and DRC.
     - high
     - Cell area is judged against the fixed 3% and DRC against no new
       violation. Timing noise comes from reruns on the same placement with
       only a neutral input changed, measured once at freeze. The branch
       placement is the best seed tried.
     - the packet buffer's freeze manifest and the run record "Packet buffer
       rerun noise"
   * - 6
     - Scan wirelength counted whole nets that reach a scan pin. About 5,200
       Q nets carry functional fanout several times longer than the 10 to
       20 um scan links, so a 2% change in routing swamps the planned saving.
       The scan-enable tree and the latches' clock and tie nets were counted
       as well.
     - high
     - Each link is measured as the routed wire from the driver that feeds
       only the receiving scan data pin, taken from the routed wires. Scan
       enable is reported apart, and the stitch's target is set in the same
       measure.
     - ``wirelength_known``, ``wirelength_known_run`` and
       ``wirelength_unrouted`` (check tests)
   * - 7
     - The reorder could change a segment's end flop and so move its lockup
       latch. After the clock tree the launcher's leaf may already drive 8
       sinks (the kit's fanout limit), so the latch either breaks the fanout
       limit on a clock net or hangs on a new branch whose timing was never
       exported.
     - medium
     - The first and last flop of each segment stay in place during the
       reorder, so each latch keeps its position and clock leaf.
     - ``unit_reorder`` and ``cli_reorder`` (engine tests); the trace of the
       reduced block's routed database in CI
   * - 8
     - Extra dont-touch patterns in the setup would match nothing after a
       netlist drop that renames a domain. The synchronisers would then be
       stitched and success reported.
     - medium
     - Dont-touch comes from the database flags, which the flow sets from the
       RTL. A setup pattern that matches nothing is an error.
     - ``cli_errors`` (engine tests); pending: the netlist-drop run of the
       second release
   * - 9
     - The stock stitcher takes the edge from Liberty, so a flop behind an
       inverter counts as rising, and it counts ``-max_chains`` per clock. A
       setting derived over clock and edge gave 14 chains, not 16. Its chains
       also place falling-edge flops after rising ones.
     - medium
     - The stock setting is derived over the clocks that it sees, and
       ``report_dft_plan`` must confirm N chains with one domain each. The
       baseline's flush failure at such junctions is recorded as a property
       of the stock stitcher.
     - the run record "Packet buffer baseline"
   * - 10
     - One arrival per clock pin cannot carry the 5% derate or the credit for
       a shared clock path. The error is about 10 ps for flops on one leaf
       but 70 ps for flops whose clocks part at the domain root, and a
       latency-driven reorder tends to pick those.
     - medium
     - The timing view carries the clock tree with early and late arrivals,
       and per-link slacks come from OpenSTA with the sign-off derates and
       common-path pessimism removal. The hold margin covers extraction only
       and is calibrated on the reduced block.
     - the run record "Reduced packet buffer: link hold slack from prediction
       to sign-off", which also found that the timing export read port
       budgets before the tree

The review of the budgets also showed that measuring noise on each configuration
at each release would take about half of the working time. Noise is therefore
measured once per block at freeze, the DRC and LVS decks run only on the pair of
runs being judged, and two full-size runs share the machine side by side.

Second review
-------------

The plan as fixed above was reviewed again in the same way. A case is marked
fixed only once its fix is built and a test covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 40 14

   * - #
     - failing case
     - severity
     - fix
     - status
   * - 1
     - Scan cells that are left out of the chains keep floating scan-enable and
       scan-data pins. In functional mode a floating scan enable can select
       the scan input at random.
     - high
     - The change list ties scan enable and scan data low on each scan cell
       that is left out. Dont-touch and register flops are kept out of scan
       substitution, so they carry no scan pins. The final netlist fails a
       check on any undriven cell input.
     - fixed: ``cli_left_out_ties`` and ``cli_protected_scan_pins`` (engine
       tests); ``undriven_floating`` (check tests); the undriven check on the
       reduced block in CI
   * - 2
     - Nothing proves that the functional logic survived the netlist changes.
       Trace and flush only exercise shift mode.
     - high
     - The routed netlist is proved equivalent to the pre-stitch netlist in
       functional mode, by a separate tool, and CI runs the same proof on the
       reduced block.
     - fixed: ``equiv_moved`` (check tests); the equivalence check on the
       reduced block in CI
   * - 3
     - A reset of one clock domain alone corrupts the asynchronous FIFOs. The
       other side keeps its pointer, so the two pointers no longer describe
       the same contents.
     - high
     - A reset handshake. A reset on either side clears both sides of the
       FIFO, the ports stay closed until both sides acknowledge, and a packet
       cut by the reset is dropped by a stated rule.
     - fixed: the block's reset scheme (Packet buffer, Resets); the smoke
       test's FIFO reset case, which fails when one side keeps its pointer
   * - 4
     - Trace and balance are judged by the tool's code against its own
       flop count, so a flop that the tool wrongly leaves out passes unseen.
     - high
     - An independent judge counts the eligible flops in the final netlist
       and fails on any omission that is not approved. A distinctive scan load
       then compares each flop's state with its SCANDEF position.
     - fixed: ``judge_omission``, ``judge_swapped`` and ``flush_swapped``
       (check tests); the judge and the flush with its position check on the
       reduced block in CI

Review of functional criticality and the hold margin
----------------------------------------------------

The critical launchers, the segment ends of critical launchers, the test
clock's uncertainty in the reorder's prediction and the derivation of the hold
margin were given, as the user guide and the exchange formats describe them,
to a reviewer who had no part in them, with the requirements. The delays in
the cases are read from the kit's fast and slow Liberty at about 3.7 fF. Rows 1,
3, 4, 6 and 7 are fixed in the engine, and each has a test that was written from
the review's statement apart from the fix and failed on the engine before it.
Rows 2 and 5 were closed later, by the links view's load order, the hold repair after
routing and a check of the margin on three runs that did not set it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 40 14

   * - #
     - failing case
     - severity
     - fix
     - status
   * - 1
     - The hold-cell planner sizes a string for the worse corner's deficit with
       fast-corner delays. A scan-in link at -0.40 ns fast and -1.08 ns slow,
       with 5 ns of setup room, needs 1.14 ns by that rule, which four
       ``sg13g2_dlygate4sd3_1`` (1.00 ns fast) cannot give, so it is left as
       unfixable, although three cells close it at both corners (+0.35 and
       +0.66 ns).
     - high
     - Require at each corner that the string's minimum delay there covers the
       margin less that corner's hold slack.
     - fixed; ``cli_hold_corners`` (this case closes with three cells or
       fewer), ``cli_hold_cells``, ``unit_hold_cells``
   * - 2
     - Links from scan-in ports, into scan-out ports and out of lockup latches
       are not covered by the margin: their errors reached 445, 255 and 197 ps
       in the run at 22f8daa, so a scan-in link at +0.25 ns in the links view
       gets no cell and could sign off at -0.195 ns.
     - high
     - Find why the links view and sign-off disagree on these links, and until
       then give each link class its own measured margin, or run the hold-cell
       step again after routing on extracted parasitics.
     - fixed; the links view took the port budgets' reference register before
       it loaded any wires, and now reads the SDC after them as sign-off does
       (``test_port_reference``), so on the routed block it equals sign-off on
       every link. The step from estimated to routed wires on long links
       cannot be covered by a margin, so ``port_links after_route`` leaves
       port links to the hold repair after routing, which times every link on
       sign-off's extraction (``cli_hold_port_links``, the ``hold`` suite)
   * - 3
     - Into a lockup latch at a same-edge crossing, hold is an ordinary
       zero-cycle check, not half a period. With the falling-edge inverter
       cloned by the tree, a launcher's clock at T/2 + 0.52 ns and the latch's
       gate at T/2 + 0.70 ns leave -0.064 ns, and the hold-cell planner files
       the link as latch timing without a cell.
     - high
     - Let the planner put cells on links into a latch at a same-edge crossing,
       and keep the latch-timing reason for links out of a latch.
     - fixed; ``cli_hold_latch`` (both same-edge latch kinds get cells on
       the link in, links out stay ``latch_timing``), ``cli_reorder``
   * - 4
     - The planner's cell delays carry no derate, and it uses setup room down
       to zero. A link at -0.93 ns fast and -0.60 ns slow with 2.46 ns of setup
       room takes four ``sg13g2_dlygate4sd3_1``, which sign off at +0.02 ns
       hold and -0.098 ns setup.
     - medium
     - Derate fast minimum delays by 0.95 and slow maximum delays by 1.05, load
       each cell with its real next pin, and keep a setup margin.
     - fixed; ``cli_hold_derate`` (this case is now left open rather than
       given four cells), ``cli_setup_margin`` (the setup key
       ``setup_margin``, default 0.10 ns)
   * - 5
     - The margin is the largest error of one run (58.4 ps against 60 ps), so a
       second run of the same size exceeds it with a probability of about one
       half, and only the fast corner is calibrated.
     - medium
     - Check the margin on a run that did not set it, at both corners, or run
       the hold-cell step after routing.
     - fixed; checked at both corners on three runs that did not set it,
       class by class (user guide, "Setup file"): it covers the links into
       lockup latches and most flop links, and the hold repair after routing
       closes what it misses
   * - 6
     - The output box takes the sinks of ``Q_N`` as well as ``Q``, though a link
       rides ``Q`` alone, and a box charges nothing for a receiver inside it: a
       launcher at the centre of four sinks on a 200 um square gains 50 um of
       tree from a receiver at (50, 150) at no charge.
     - medium
     - Take the sinks of the link's own net, and charge the distance to the
       net's Steiner tree.
     - fixed; ``cli_critical_steiner`` (50 um charged in this case, and the
       ``Q_N`` sinks ignored), ``cli_critical_tree``
   * - 7
     - The exported clock-to-output carries the present link's load, and the
       prediction adds the candidate link's wire again, so an unchanged
       150 um link is predicted about 52 ps optimistic.
     - medium
     - Take the present link's wire off the clock-to-output, or export it at
       the functional load alone.
     - fixed; ``cli_reorder_link_load`` (the unchanged 150 um link is
       predicted at the exported clock-to-output), ``unit_reorder``

Review of divided clocks, gated branches and renamed domains
------------------------------------------------------------

The second release adds a block with a clock divided inside it and registers
behind kit clock gates, and a netlist drop that adds a queue and renames a
clock domain. The user guide's description of how these are classified, named
and stitched was given, with the requirements, to a reviewer who had no part
in it. The reviewer built small design views for the cases and ran the stitch
and the trace on them where the case allowed, and worked the timing cases from
the kit's fast Liberty. Rows 3 and 6 repeat rows 3 and 7 of the review above.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 40 14

   * - #
     - failing case
     - severity
     - fix
     - status
   * - 1
     - Domains were named after the net where the functional trace ends and
       compared by name. A divider gate clocked from port ``clk`` ahead of the
       master's mux, two dividers of one clock, or a divided clock's mux fed
       from the master's mux output gave one name to two tree roots. The
       flops merged into one partition, a crossing got no lockup latch, and
       the trace passed because its latch checks compared the same names.
     - high
     - Key a domain on the test-clock mux nearest the flop, make names unique
       by appending the mux instance where two roots share one, stop with
       status 2 if they still clash, and compare roots in the trace.
     - fixed; ``cli_domain_roots`` (the three wirings give separate partitions
       with a latch at each crossing, and a deleted latch fails the trace)
   * - 2
     - A test-clock mux built from ``sg13g2_a22oi_1`` and an inverter was not
       recognised, because no single held pin flips it. Two such domains
       merged into the test clock's domain with no latch between them.
     - medium
     - Propagate a second set of constants with the test-control register at
       its reset values, and take the first cell where the functional walk
       leaves the shift-mode walk as the mux.
     - fixed; ``cli_gate_mux``
   * - 3
     - Links into an ``sg13g2_dllrq_1`` lockup latch were never given hold
       cells, although their hold check is an ordinary same-edge check. At
       50 ps of skew between launcher and latch the link sits below the
       margin with no cell.
     - medium
     - Treat a link into a latch at a same-edge crossing like a flop-to-flop
       link.
     - fixed; ``cli_hold_latch``, ``cli_reorder``
   * - 4
     - A launcher behind a dont-touch clock gate cannot drive a lockup
       latch's gate, because the latch would join the gate's protected output
       net, so the stitch stopped with status 2. A drop can move a segment end
       onto such a flop.
     - medium
     - Gate the latch from the first unprotected net above the launcher's
       clock pin with the same parity.
     - fixed; ``cli_latch_gate``
   * - 5
     - The guide said that a rename changes the partition names and nothing
       else, but partitions are taken in name order, which sets ties and the
       order of remainders, so a rename can move a crossing to another chain.
     - low
     - State this in the guide, and compare two drops by partition sizes
       rather than by chains.
     - fixed in the user guide; the netlist drop's full-size run
   * - 6
     - The reorder's hold prediction counted the present link's load twice,
       about 28 ps optimistic on an 80 um link.
     - low
     - Take the present link's wire off the exported clock-to-output.
     - fixed; ``cli_reorder_link_load``
   * - 7
     - The timing export's tree walk followed a cell's output from whichever
       input it reached first. With repeaters on the test clock's wire to a
       divided clock's mux, the divided tree hung below the divider gate and
       its links got a false common-path credit.
     - low
     - Follow an output only through an arc that the shift-mode case analysis
       leaves enabled.
     - fixed; ``tests/tcl/test_tree.tcl``
   * - 8
     - A clock defined on the test clock's tree (for example a generated
       clock on a mux output in the shift SDC) stopped the reorder with a
       message about a clock pin that is not a timing node.
     - low
     - Fail the export and name the clock, its pin and the rule.
     - fixed; ``tests/tcl/test_tree.tcl``
   * - 9
     - A drop that renames a synchroniser's hierarchy while the flow's
       dont-touch pattern names the old one gets the synchroniser stitched,
       and the kept check, which reads the same flags, does not notice.
     - low
     - The flow takes dont-touch from ``dont_touch`` attributes on the
       synchroniser and register modules in the RTL, carried through
       synthesis to the mapped flops and into the database, and no longer
       from instance names (bring-up guide, "Dont-touch flags").
     - fixed; ``tests/dont_touch/renamed_drop.sh`` (the second revision with
       a synchroniser renamed, reduced, to the stitch and the kept check)

Review of the stream switch plan
--------------------------------

The plan of the third test block, the stream switch, was reviewed before any
RTL was written by three reviewers who had only the requirements and the plan.
One worked through ordinary operation, one limits, errors and mode changes, and
one the budgets. Each fault below was shown on a concrete case, and the
specification was fixed as the table states. Where the fix differs from the one
the case suggested, the fix column gives the reason. No testbench has run on the
RTL yet, so every entry in the last column is pending and names the test or run
that is to be written and must show the fix.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 34 18

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - 1
     - A packet was committed when its last word was taken, not when its last
       pair was written. With all four inputs sending 8-word packets to output
       0, input 3 took its last word while inputs 0 to 2 had pairs waiting.
       Output 0 began the packet at once, the write slots between its reads
       went to the other inputs first, and the read of the last bank word came
       a cycle before its write, so two stale words left with no frame check
       left to catch them.
     - high
     - A packet is committed once its verdict is in and its last pair's bank
       write has been granted, never earlier. Reads go first, and the inputs
       with a pair waiting take the other cycles in round-robin order, so a
       pair waits at most 2k core cycles behind k writers.
     - pending: ``arbitration`` test: four writers to one bank with 8-word
       packets, the committing input last in the round-robin order, the output
       reading each packet as soon as it is committed
   * - 2
     - ``stats_phase`` is launched on the falling edge of ``clk_core``, and a
       budget of 0.3 Tc left 0.2 Tc from that edge. Its path at the slow corner
       is at least 1.85 ns, which holds the core period above 9.3 ns, while the
       bank allows about 5.8 ns, so the period search would stop at this port.
     - high
     - Falling-launched outputs carry an output delay of 0.1 T, leaving 0.4 T
       from the launching edge, and the specification derives their path at the
       slow corner, 1.90 ns with derate and uncertainty, so they allow T down
       to 4.75 ns. The neighbours are placed at the mean arrival of the block's
       registers, as sign-off times a block's ports. Timing from the clock
       pins, as the case did, would add the block's insertion delay (2.77 ns,
       the mean arrival at the header parser's slow corner in the run record
       "Header parser: divided clock on the parse tree") and keep these outputs
       near 10 ns whatever their budget.
     - pending: the first period-search record, with the worst slack of
       ``stats_phase`` and the ``tx_*`` and management outputs at each period
       tried
   * - 3
     - Each port budget was one figure, 0.3 of the period, so the input delay
       served for hold as well (3.8 ns at Tc = 6.3 ns). The real hold at the
       management words, which take ``mgmt_wdata`` directly behind two clock
       gates, was about -0.7 ns for a neighbour clocked at the clock pin with a
       fast clock-to-output, and no repair would pad the inputs.
     - medium
     - Every input interface has a ``-max`` of 0.3 of its transfer period and a
       ``-min`` of 0, set apart, against its neighbour's own clock at the mean
       arrival of row 2, so hold is timed to the real capture clock and the
       flow pads what misses.
     - pending: sign-off's sdc check with the specification's port limits, and
       a copy of the flow SDC with ``-min`` equal to ``-max``, which must fail
       it
   * - 4
     - The output FIFO's free count ignored words in flight. With ``tx_ready``
       low and 14 of 16 entries taken, the core read the bank, read again two
       cycles later before its first push moved the write pointer, and pushed
       18 words into 16 entries.
     - medium
     - The free count subtracts every word read from the bank and not yet
       pushed.
     - pending: ``traffic`` test with stalls that hold each output FIFO at 14
       of 16 while the core reads, with the FIFO bound assertion on
   * - 5
     - At the stated bound Tc = 0.8 Tt, a 9-word packet needs five reads, 10
       Tc, against 11.25 Tc on the tx lane. A scheduler turnaround of two
       cycles between packets gave 12 Tc of supply, and the output lane idled
       between packets. The rate test ran at 0.714, where the margin hid this.
     - medium
     - The output chooses the next region and takes its length from the
       descriptor while it reads the current packet, and issues the next
       packet's first read in the next read slot, so a packet of w words takes
       at most w + 1 core cycles.
     - pending: ``rates`` test, run (D): Tc = 0.8 Tt with 9-word packets, each
       tx lane busy 99% of its cycles
   * - 6
     - The plan asked for bursts of 4 increments in one stats cycle, which no
       traffic gives. Only a word with both ``rx_sop`` and ``rx_eop`` inside a
       packet ends two packets in one core cycle, and it leaves the lane
       outside a packet, so a stats cycle ends at most three.
     - low
     - The bound is 3, for the framing-drop counter, and 1 for the other packet
       counters.
     - pending: ``crossings`` test: runt bursts that make 3 framing drops in
       one stats cycle, in both orders
   * - 7
     - The key spans two registers written in separate stats cycles. A header
       hashed between the two writes used 32 new and 7 old key bits, so its
       bucket matched neither key.
     - low
     - The key, like the rules, is written only while no packets flow. A
       staging register that loads all 39 bits at once was not chosen, because
       it would hold 32 key bits in flops that the chains shift out, and would
       have to join the dont-touch group.
     - pending: ``traffic`` test writes keys only while idle; the rule is in
       the specification
   * - 8
     - A bucket read during traffic gives a value that depends on when queued
       updates reach the memory, which the ports do not show, so an exact check
       against the model could not pass.
     - low
     - The specification bounds the value: the bucket at one instant between
       the write to ``0x04`` and the end of the busy flag, and after a read
       with clear the value read and a later read hold every packet.
     - pending: ``traffic`` test: reads without clear checked between the
       model's two values, reads with clear by their sum with a later read
   * - 9
     - ``tx_bytes`` on words other than the last was not specified, so a bench
       could not check it.
     - low
     - ``tx_bytes`` is 0 on every word but the last.
     - pending: the bench's delivery monitor, on every word
   * - 10
     - An output reset could lose three packets counted as sent, not two. The
       port register holds the last word of packet A while the FIFO's 16
       entries hold packets B and C of 8 words.
     - medium
     - The bound is three for each output, from the 16 FIFO words and the port
       register's one.
     - pending: ``resets`` test: ``tx_ready`` stalled with A's last word in the
       port register and two 8-word packets in the FIFO, then an output reset
   * - 11
     - In test mode the divider's gate is open, so every ``test_clk`` edge is a
       stats edge, but the divider kept toggling. ``stats_phase`` was high at
       every other edge, and an increment held for two core cycles was added
       twice to its counter while its bucket gained once.
     - medium
     - Test mode forces the phase signal to 1, so each ``test_clk`` edge is a
       stats edge for the increments and for ``stats_phase``.
     - pending: ``tcr`` test: packets and management access on ``test_clk``,
       ``stats_phase`` high at every edge, counters and buckets exact
   * - 12
     - ``in_hold`` forced the block's inputs low but left ``rx_ready``,
       ``tx_valid`` and ``mgmt_ready`` live. A word waiting at an output port
       was taken by the receiver at every held edge while the block kept it, an
       offered input word was handed over and dropped, and a management write
       was accepted and lost.
     - medium
     - Either hold closes both ends of every handshake at the ports, and
       ``out_hold`` also forces ``mgmt_rvalid`` and ``stats_phase`` low. The
       case suggested leaving ``in_hold`` inactive in test mode, which was not
       taken, so that a hold means the same in both modes.
     - pending: ``tcr`` test: each hold alone with a word at every output and
       input port and a management write and read, nothing duplicated or lost
   * - 13
     - A statistics reset cleared the rules asynchronously while the core used
       them. A reset edge in the setup window of the core's decision register
       let the two output bits resolve apart, and the packet went whole to an
       output that neither setting named.
     - medium
     - The settings registers have no asynchronous reset and take their reset
       values at the first cycle of the clear. The filter uses them only while
       a flag, synchronised into the core by ``u_sync_settings``, is high, and
       uses the reset settings otherwise, so the core never sees them change
       between two of its edges.
     - pending: reset-domain check on the synthesised netlist (to be written),
       which a copy with the settings reset asynchronously must fail;
       ``resets`` test: statistics reset in mid-traffic with every lane ruled
       to a non-default output
   * - 14
     - Region state and the banks are on the core reset, but their strobes,
       pairs, read requests and addresses came from logic that the link
       resets clear asynchronously. An input reset in the setup window of a
       commit could leave a packet count of 3 read as 7, and the region then
       never had a free place, stalling the lane until a core reset. An
       output reset in the setup window of a read slot, with a pair waiting,
       could switch a bank SRAM's enables and address bit by bit and write
       the pair over another input's packet.
     - medium
     - Region state takes only single-bit strobes from the link logic, each
       registered once on the core reset, and keeps its pointers and lengths
       in its own registers. The core side of each link is reset at a
       ``clk_core`` edge by ``ss_link_reset``, whose request flop resets the
       far side at once. From the next edge on, the hand-over registers, the
       bank and the regions take nothing from the link, so no core-reset
       register or SRAM pin samples a flop that the reset is clearing. The
       core domain leaves reset only after both links' core sides have
       entered it, and a region discards a packet left uncommitted by its
       input's link reset.
     - reset-domain check on the synthesised netlist: passes on both
       configurations, and a copy without the bank's qualifier fails (run
       record "Stream switch: reset-domain check before and after the link
       reset mend"); pending: ``resets`` test, input and output resets with
       every region in use, at every phase of ``clk_core``, then traffic that
       fills and drains every region
   * - 15
     - In shift mode the Gray pointers into the synchronisers' first stages
       became same-clock paths between the tree's branches. Their ``D`` hold
       failed by 0.03 ns at the fast corner, and the dont-touch stages can take
       no delay cell, while the shift SDC set only case analysis.
     - medium
     - The shift SDC bounds the functional capture checks and drops their hold,
       selected by cell type and pin, as the other blocks' do: the ``D`` pins
       of scan flops and of every plain flop that the test clock reaches,
       synchronisers included. A bound rather than the suggested false path
       keeps the paths from the free port holds constrained, as sign-off
       requires.
     - pending: shift-mode sign-off of the reduced configuration with no
       endpoint at a synchroniser's ``D`` pin; a flow check that fails on a
       shift-mode hold endpoint at a dont-touch ``D`` pin; the judge's
       exemption proof
   * - 16
     - The management inputs were budgeted against ``clk_stats`` with one
       figure, while their neighbour drives them from ``clk_core`` without the
       stats branch. Timed as the neighbour really is, with a clock-to-output
       of 0.15 ns, hold at the fast corner was -0.06 ns against 3.70 ns of
       apparent margin.
     - medium
     - The management port is timed against ``clk_core`` with ``-max`` 0.6 Tc
       and ``-min`` 0. Its inputs carry a setup multicycle of 2 and a hold
       multicycle of 1 into ``clk_stats``, its outputs the same at the other
       end, so setup spans the two-cycle transfer and hold stays on the
       capturing edge.
     - pending: as row 3, with the management inputs in the hold report of the
       flow before repair
   * - 17
     - With ``in_hold`` forced as in the trace, every management gate's enable
       is 0, and OpenSTA then passes no clock through the gate although its
       test enable is 1. The 585 scan flops behind the settings gates lost
       their clock without an error, and their chain links went untimed.
     - medium
     - The forced holds belong to the engine's trace, which models a gate from
       its Liberty clock-gating kind. Shift-mode timing and the timing export
       take the holds free, and a shift SDC that forces them must stop the
       export and fail sign-off's constrained check.
     - pending: a planted copy of ``shift.sdc`` with the holds forced, which
       must stop the timing export and fail sign-off's constrained check
   * - 18
     - Test mode held the synchroniser outputs released, but the synchronisers
       are not in the chains. Leaving test mode with the reset pins high
       started every domain from shifted data, so a FIFO's read side took scan
       data as a packet, which was then counted.
     - low
     - Each synchroniser's flops are reset by its input AND NOT ``test_mode``
       and its output is held released in test mode, so every domain is in
       reset when ``test_mode`` falls. ``test_mode`` changes only while
       ``test_clk`` is stopped.
     - pending: ``tcr`` test: leaving test mode with every reset pin high after
       traffic in test mode, then traffic
   * - 19
     - The plan's port-timing check let ``tx_*`` and the management outputs
       change only at falling edges, while the reset rules close the ports at
       the instant of an asynchronous assertion, so every reset in mid-traffic
       failed the check.
     - low
     - Changes caused by a reset assertion or a hold change are exempt from the
       falling-edge check, and must happen at that instant.
     - pending: the bench's port-timing monitor in the ``resets`` and ``tcr``
       tests
   * - 20
     - The first-cycle access after a statistics reset offered a management
       request before the first ``clk_stats`` edge, where no design can take
       it, so the check could not fail.
     - low
     - One write is held valid from the release on, and must take effect
       exactly once, at the ninth ``clk_core`` edge.
     - pending: ``resets`` test, statistics reset rounds
   * - 21
     - The register test wrote ``0x04`` right after reset, while the clear
       keeps the statistics busy and the write is ignored, so the read-back
       failed.
     - low
     - The register round waits for status bit 0 to read 0, and tests ``0x04``
       as a bucket-read command.
     - pending: ``traffic`` test, register round
   * - 22
     - The saturation check needed 4,096 packets in one bucket, more than the
       traffic test sends on all four lanes together.
     - low
     - Saturation has its own test, with the key at zero and 4,100 packets on
       one lane.
     - pending: ``saturation`` test
   * - 23
     - The reduced configuration (about 9,700 cells) could not run in CI. A
       stand-in of 9,544 cells built from the specification's leaf functions
       took 17 minutes for one routed pass on 15 cores, and CI needs two routed
       variants.
     - high
     - CI runs the block's smoke test only, an RTL simulation of under a
       minute. The reduced configuration is cut to one lane of 16-bit words,
       one rule, 4-deep FIFOs, 8-bit counters, one bank SRAM and one statistics
       SRAM, about 3,800 cells, keeping every clock, crossing, reset,
       falling-edge group and dont-touch group, for development runs outside CI
       of under 10 minutes per routed pass on 6 cores.
     - pending: the first development run of the reduced configuration, with
       its time per routed pass; the CI log, with the smoke test's time
   * - 24
     - The two macros of each middle row are 19.68 µm apart, and the placement
       blockage over the gap lets about 41 Metal2 and 41 Metal4 tracks through
       it. The distance example's flop sat at that gap, where a wire runs about
       150 µm, not 1,000 µm.
     - medium
     - A routing blockage on Metal2 to Metal4 over each gap makes the middle
       rows a wall from 493.28 µm to 1,346.24 µm, and the example is restated
       from that geometry. The macros were not abutted, because their shapes
       reach their edges on several layers and an abutment is not shown
       DRC-clean.
     - pending: the floorplan check of the SRAM places and blockages; a check
       on the routed database that no wire crosses a middle row
   * - 25
     - The core period search stopped at ``stats_phase`` near 10 ns, with about
       40% slack left on register paths, and the specification's claim of half
       a period either side of the falling-edge outputs was off by about 2 ns.
     - medium
     - As row 2. The specification now records the bank's floor of about 5.8 ns
       and gives the falling launch's reason as hold margin against the chip's
       skew.
     - pending: as row 2
   * - 26
     - The reduced die is 760 µm tall, but the only pin rule placed the
       management port above 780 µm, and the reduced configuration had no pin
       table.
     - medium
     - The reduced configuration has its own pin table, and ``pins.tcl``
       computes every range from the die and the SRAM rows.
     - pending: the floorplan check of the pins, both configurations
   * - 27
     - The module table summed to 8,074 scan flops and the domain split to
       8,082, and the input FIFO rows exceeded their calibration, so the chain
       lengths and the balance bar differed by one.
     - low
     - One module table, with its scan flops by domain, gives F = 8,159 after
       the fixes, the domain split, the chain lengths (510), the bar (511) and
       the stock stitcher's L (534).
     - pending: the size record at freeze, recomputed from the synthesised
       netlist
   * - 28
     - Scan ports at y = 60 + 70k put three port pairs beside the bottom and
       top SRAM bands, 22 µm to 92 µm from the nearest row.
     - low
     - Scan ports sit at y = 170 + 60k, over the logic rows between the bands.
     - pending: the floorplan check of the pins
