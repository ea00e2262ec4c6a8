Packet buffer, second revision
==============================

The second revision of the packet buffer is a netlist drop of the same block. Its scheduler serves
nine queues instead of eight, and the egress domain is renamed the transmit domain, with its clock,
reset, ports and hierarchy. Everything else is as described in "Packet buffer test block", which
this document does not repeat: the function, the link resets, the rates other than those that
`Ninth queue`_ gives, the test-control register and the clock muxes are unchanged. Read that
document's sections with the renames below applied, with the egress domain as the transmit domain
and with Q = 4.

The RTL is in ``tests/cases/packet_buffer_r2/rtl`` and its file list, in compile order and relative
to the repository root, is ``tests/cases/packet_buffer_r2/rtl/files.f``. The top module keeps its
name, ``packet_buffer``, as a netlist drop does. The flow knows the block as ``packet_buffer_r2``,
so its build folder and sign-off results stay apart from the first revision's.

Renames
-------

Every signal, instance and module of the egress domain that carried ``eg`` or ``egress`` now carries
``tx`` or ``transmit``. The management port keeps its names.

.. list-table::
   :header-rows: 1

   * - Kind
     - First revision
     - Second revision
   * - clock port
     - ``clk_eg``
     - ``clk_tx``
   * - reset port
     - ``rst_eg_n``
     - ``rst_tx_n``
   * - port group
     - ``eg_valid``, ``eg_ready``, ``eg_data``, ``eg_sop``, ``eg_eop``, ``eg_bytes``, ``eg_abort``,
       ``eg_frame``, ``eg_frame_queue``
     - ``tx_valid``, ``tx_ready``, ``tx_data``, ``tx_sop``, ``tx_eop``, ``tx_bytes``, ``tx_abort``,
       ``tx_frame``, ``tx_frame_queue``
   * - port and scheduler module, instance
     - ``pb_egress``, ``u_egress``
     - ``pb_transmit``, ``u_transmit``
   * - core-to-port FIFO
     - ``u_egress_fifo``
     - ``u_transmit_fifo``
   * - clock mux
     - ``u_clock_mux_eg``
     - ``u_clock_mux_tx``
   * - reset synchronisers
     - ``u_sync_rst_eg``, ``u_sync_rst_eg_link``, ``u_sync_rst_core_eg_link``
     - ``u_sync_rst_tx``, ``u_sync_rst_tx_link``, ``u_sync_rst_core_tx_link``
   * - falling-edge flops
     - ``u_egress.frame_q``, ``u_egress.frame_queue_q``
     - ``u_transmit.frame_q``, ``u_transmit.frame_queue_q``
   * - core port for the link reset
     - ``egress_link_rst_n``
     - ``transmit_link_rst_n``

The clock targets are kept, so ``clk_ing``, ``clk_core`` and ``clk_tx`` are constrained at 28, 23
and 15 ns, and ``test_clk`` and ``tcr_clk`` at 20 ns. A transmit reset alone does exactly what an
egress reset alone did, with ``tx_valid``, ``tx_frame``, ``mgmt_ready`` and ``mgmt_rvalid`` low from
the instant ``rst_tx_n`` is asserted.

Ninth queue
-----------

``QUEUES_PER_BANK`` is now 9, so ``ing_queue``, ``tx_frame_queue`` and the queue field of the FIFO
words are 4 bits wide, and the ingress and transmit FIFOs carry 139-bit words instead of 138.

.. list-table::
   :header-rows: 1

   * - Item
     - First revision
     - Second revision
   * - queues
     - 8
     - 9
   * - queue region in the packet RAM
     - 32 words
     - 16 words
   * - packets a queue can hold (one word each)
     - 32
     - 16
   * - descriptor SRAMs
     - 4
     - 5
   * - SRAMs in all
     - 12
     - 13
   * - SRAM macro area
     - 337,525 µm²
     - 365,651 µm²
   * - flops (see `Size`_), of which dont-touch
     - 6,031, 96
     - 6,180, 98

Each queue's region is a ring addressed by a pointer with one wrap bit, so its size must be a power
of two. The core gives each queue the largest power of two that fits in the 256-word packet RAM,
which for nine queues is 16 words, and leaves words 144 to 255 unused. A region of 16 words still
holds one packet of the maximum 16 words, so a packet that has started can always be completed once
the transmit side drains the queue. Each queue stores half as much as before. A drain of stored
four-word packets from four queues therefore holds four packets a queue, and while ingress writes to
other queues throughout it takes 10.5 to 12.0 ns per word at the testbench periods, depending on the
phases of the clocks. A queue holds one 16-word packet, and a second request to it comes back empty,
so with 16-word packets offered back to back to the queues in turn, at clk_ing 7.0 ns, clk_core
2.5 ns and clk_tx 6.1 ns with ``tx_ready`` high and no strict queue, the transmit side sends one
packet every 21 of its cycles and ingress takes a word every 7.7 ns. The first revision takes a word
at every ingress edge (7.0 ns) with such packets. With 8-word and 12-word packets the rates are
those of the first revision, one word at every ingress edge. These figures were measured with a
bench outside the repository, 200 packets at 300 random settings of the clock phases, which gave
7.66 to 7.87 ns a word and 21.01 to 21.02 cycles a packet with 16-word packets. The drain figure
comes from the same kind of bench, at 960 random settings of the clock phases, half of them after a
drain alone of the same packets.

The descriptor SRAMs are ``ceil(9 / 2) = 5``. Queue 8 has the lower half of
``u_core.gen_descriptor[4].u_ram`` to itself, and the upper half is unused.

.. list-table::
   :header-rows: 1

   * - Instance
     - Contents
     - Address
   * - ``u_core.gen_bank[0].gen_slice[s].u_ram``, s = 0 to 7
     - bits 16s+15 to 16s of the packet words
     - 16 × queue + word offset (4 bits)
   * - ``u_core.gen_descriptor[d].u_ram``, d = 0 to 4
     - descriptors of queues 2d and 2d+1 (queue 8 alone in d = 4)
     - queue bit 0, descriptor index (7 bits)

``ing_queue`` can now name a queue that does not exist (9 to 15). The core drops such a packet whole,
like an orphan word, so it never reaches a queue and counts in no register. This adds one rule to the
drop rules of the first revision's section "Function".

The scheduler's round robin wraps from queue 8 to queue 0, where the first revision's 3-bit counter
wrapped by itself. The management registers grow with the queue count:

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Change
   * - ``0x00``
     - strict mask
     - 9 bits, reset value still ``0x001``
   * - ``0x01``
     - pause mask
     - 9 bits
   * - ``0x10`` to ``0x18``
     - quantum of queue q
     - ``0x18`` added
   * - ``0x20`` to ``0x28``
     - packets sent from queue q
     - ``0x28`` added
   * - ``0x30`` to ``0x38``
     - bytes sent from queue q
     - ``0x38`` added

The core asserts in simulation that it never writes to a queue that does not exist and is never
asked for one, and the scheduler that its round never points past queue 8.

Shared sources
--------------

The second revision reads the first revision's unchanged files by path and has its own copy of
every file that changed. The flow's stage keys hash file content, so an edit to a shared file
rebuilds both revisions and must be followed by a new freeze of each.

.. list-table::
   :header-rows: 1

   * - File
     - Source
   * - ``pb_sync.sv``, ``pb_clock_mux.sv``, ``pb_tcr.sv``, ``pb_async_fifo.sv``, ``pb_ingress.sv``
     - shared, ``tests/cases/packet_buffer/rtl``
   * - ``pb_core.sv``
     - own copy, nine queues, region size, descriptor SRAM count, queue check
   * - ``pb_transmit.sv``
     - own copy of ``pb_egress.sv``, renamed, round robin wrap
   * - ``packet_buffer.sv``
     - own copy, renamed domain, ``QUEUES_PER_BANK`` of 9
   * - ``tb/sg13g2_mux2_2.sv``
     - shared, ``tests/cases/packet_buffer/tb``
   * - ``tb/packet_buffer_r2_tb.sv``, ``tb/run_smoke.sh``
     - own copies, adapted
   * - ``tb/count_cells.sh``
     - own copy, unchanged, reading this revision's file list
   * - ``flow/macros.tcl``
     - shared, ``tests/cases/packet_buffer/flow``, since it places any number of SRAMs
   * - ``flow/common.mk``, ``flow/pins.tcl``, ``flow/flow.sdc``, ``flow/func.sdc``, ``flow/shift.sdc``
     - own copies with the renamed clock, reset and ports, the same periods and margins, and in
       ``common.mk`` the wire RC fitted to sign-off's extraction (``flow/rc_correlated.tcl``), which
       the first revision's flow does not use
   * - ``flow/clutha.setup``
     - own copy, byte for byte the first revision's

There is no reduced configuration of the second revision. The flow scripts under ``flow/`` serve
both revisions, and the flow configuration names the functional clocks for them in
``FUNCTIONAL_CLOCKS`` (``clk_ing clk_core clk_tx``) and the test clock in ``TEST_CLOCKS``
(``test_clk``).

Scan setup
----------

The clutha-scan setup names no domain, no flop count and no instance outside the test-control
register, so the second revision runs with the first revision's setup unchanged.
``tests/checks/same_setup.sh`` compares every ``tests/cases/NAME_rN/flow/clutha.setup`` byte for
byte with ``tests/cases/NAME/flow/clutha.setup`` and fails on any difference. It runs in the checks
suite, which also feeds it a copy with a changed hold margin, which must fail, and a missing file,
which must be reported as an error.

Floorplan
---------

Synthesis and scan substitution give 684,272 µm² of standard cells (the floorplan's design area of
1,049,923 µm² less 13 SRAMs of 28,127 µm²), against 666,722 µm² in the first revision. The shared
SRAM placement puts the first six SRAMs in name order along the bottom edge and the other seven
along the top edge. Seven SRAMs of 236.8 µm need 1,657.6 µm, more than the first revision's
1,540 µm core, so the core grows to 1,700 µm wide and, to keep the utilisation, shrinks to 889 µm
high. The die is 1,740 by 929 µm with the same 20 µm margin.

.. list-table::
   :header-rows: 1

   * - Figure
     - First revision
     - Second revision
   * - core (µm)
     - 1,540 × 945
     - 1,700 × 889
   * - rows of 3.78 µm
     - 249
     - 234
   * - rows cut under the two SRAM bands (SRAM and 10 µm halo)
     - 70
     - 70
   * - free rows, sites of 0.48 µm per row
     - 179, 3,208
     - 164, 3,541
   * - free area (µm²)
     - 1,041,886
     - 1,053,666
   * - standard cells after scan substitution (µm²)
     - 666,722
     - 684,272
   * - utilisation of the free area
     - 64.0%
     - 64.9%
   * - utilisation of the core, SRAMs included
     - 69.0%
     - 69.5%

The free area is the rows outside the two bands. The gaps between the bottom SRAMs are 55.8 µm
wide, so the row cutter keeps 35.8 µm row pieces in them, but the band's placement blockage covers
them and they are not counted. The top SRAMs sit 7.1 µm apart.

The pin constraints keep the first revision's split, with the ingress, core, test and scan-in ports
on the left edge and the transmit, management and scan-out ports on the right edge.

Smoke test
----------

The testbench ``tests/cases/packet_buffer_r2/tb/packet_buffer_r2_tb.sv`` (top
``packet_buffer_r2_tb``) is the first revision's, adapted to nine queues and the renamed ports. You
run it with::

    tests/cases/packet_buffer_r2/tb/run_smoke.sh

The script builds the bench with Verilator under ``build/rtl`` (or ``$BUILD_DIR``), runs the
``traffic``, ``resets`` and ``tcr`` tests one by one and exits non-zero unless every run ends with
``BENCH PASS``. ``TESTS`` and ``SEED`` select a subset or another seed. The transmit clock's period
is set with ``+clk_tx_ps``, and every other option is as in the first revision. CI runs it as the
``smoke2`` suite of ``make ci``, in about 30 seconds.

These tests were added or changed for the second revision:

.. list-table::
   :header-rows: 1

   * - Test
     - Change
   * - ``traffic``
     - first, with every descriptor pointer still at 0, one packet of its own length is stored in
       each of the nine queues and must come back with that length, so that two queues sharing
       descriptor addresses would show. 3% of the random packets name a queue from 9 to 15 and must
       never arrive, and seven more, one for each such queue, are offered while every queue is full
       and paused, after which every stored packet must arrive intact. The strict queues are 2, 6 and
       8, and a second deficit round robin check with quanta 1:4 runs between queue 8 and queue 0,
       across the wrap of the round.
   * - ``traffic``
     - the timed drains use four-word packets, four per queue, because the rates of the first
       revision are stated for four-word packets and a 16-word region holds four of them
   * - ``traffic``
     - last, the clocks are restarted at 7.0, 2.5 and 6.1 ns with ``clk_core`` and ``clk_tx``
       rising a fraction of their own period after ``clk_ing`` (0 and 0, 1/4 and 1/2, 1/2 and 3/4,
       3/4 and 1/4). At each setting the core is reset and 400 good 8-word packets are offered back
       to back to the nine queues in turn, with ``tx_ready`` high and no strict queue. Ingress must
       take every word at consecutive ``clk_ing`` edges, from the one that takes the first word to the
       one that takes the last (7.0 ns a word, the first revision's rate). 400 packets are over twenty
       times what the regions hold, so stored packets cannot hide a transmit side that falls behind.
   * - ``resets``
     - as in the first revision, with the transmit reset in place of the egress reset. The reset with
       the last word held at the port runs in queue 1 and again in queue 8, with 16 packets because a
       region holds 16 words, and the mid-packet resets use packets of two words. The padding before
       the backed-up ingress reset is spread over queues 0, 2, 3 and on, half a region each, and the
       bench now fails unless the ingress FIFO's read pointer is at 5 of 32 when the reset comes.

The bench keeps its reference model's queues in an array of 16 rather than 9. Verilator 5.046
pushes onto a copy of a queue that sits in an unpacked array of nine, so each push replaces the
queue's contents, as a small case showed. Arrays of eight and of sixteen behave.

The three tests pass with seeds 1 to 300, and ``+test=workload`` passes at the signed-off periods.
The smoke test fails on each of these faults put into the RTL by hand: the read pointer advanced by
a 4-bit packet length (a 16-word packet then advances it by 0), four descriptor SRAMs for nine
queues, no drop of a packet that names no queue, and a round robin that counts to 15. The second
fails in ``traffic`` only, the others in all three tests.

Size
----

``tests/cases/packet_buffer_r2/tb/count_cells.sh packet_buffer``, the first revision's count script
on this file list, gives 28,653 cells and 6,180 flops without buffers, and 13 SRAMs, against 26,905
cells and 6,031 flops. Scan substitution in the flow replaces 6,082 flops and keeps the 98
synchroniser and test-control register flops as they are.

After placement, with the flow's repair buffers, the block has 44,108 standard cells of
728,841 µm² and 13 SRAMs. The placer's design area is 1,094,493 µm², 73% of the core with the SRAMs.
