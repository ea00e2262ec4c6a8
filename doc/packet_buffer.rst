Packet buffer test block
========================

The packet buffer is one of the two test blocks that clutha-scan is developed on. It takes packets
in on an ingress port, stores them in eight per-queue packet queues held in single-port SRAMs, and
sends them out on an egress port in the order chosen by an output scheduler (strict priority, then
deficit round robin). Ingress, core and egress each run on their own clock and reset, and the
domains are joined by asynchronous FIFOs. A small test-control register, loaded over its own serial
port, switches the block between functional mode and shift mode.

The RTL is in ``tests/cases/packet_buffer/rtl`` and its file list, in compile order and relative to
the repository root, is ``tests/cases/packet_buffer/rtl/files.f``. The top module is
``packet_buffer``. The same RTL gives the reduced configuration through the wrapper
``packet_buffer_reduced`` (see `Reduced configuration`_).

Function
--------

A packet is a sequence of 128-bit words from a word with ``ing_sop`` to a word with ``ing_eop``.
Bytes are little-endian within a word (byte 0 is ``ing_data[7:0]``), and ``ing_bytes`` on the last
word gives the number of valid bytes, with 0 meaning all 16. The last four bytes of every packet are
its frame check sequence (CRC-32 as used by Ethernet, least significant byte first). ``ing_queue`` on
the first word selects one of the eight queues.

The ingress domain registers each accepted word, checks the frame check sequence over the whole
packet and passes the word, flagged bad if the check failed or an error strobe was seen, through the
ingress FIFO to the core. The core writes the words into the queue's region of the packet RAM and,
on the last word of a good packet, writes a descriptor (length and last-word byte count) and
commits the packet. A packet becomes visible to egress only when it is committed, so a packet that
is dropped on the way never reaches a queue.

The core drops a packet by these rules:

* a packet whose frame check sequence fails, or that saw ``ing_error``, is dropped at its last word,
  and a packet shorter than four bytes fails the check,
* a packet longer than 16 words (256 bytes) is dropped whole,
* a word without ``ing_sop`` outside a packet is dropped,
* a word with ``ing_sop`` inside a packet drops the unfinished packet and starts the new one,
* an unfinished packet is dropped when the ingress FIFO is reset (see `Resets`_).

A packet for a full queue waits at the head of the ingress FIFO and holds the packets behind it,
whatever their queue, so a paused queue that fills closes the ingress port.

Egress sees which queues hold packets through synchronised status bits. Its scheduler sends queue
requests to the core through the request FIFO. Queues in the strict mask are served first, lowest
index first. The others share the port by deficit round robin with a quantum per queue in bytes. A
queue's deficit is debited by the packet's length when its last word is taken, so with two requests
in flight a queue can run ahead of its deficit by one packet, which the next round corrects. For each
request the core reads the descriptor and streams the packet through the egress FIFO, or returns an
empty answer if the queue has meanwhile run dry. Egress presents the words on the egress port and
counts the packets and bytes sent per queue.

Clock domains and rates
-----------------------

.. list-table::
   :header-rows: 1

   * - Domain
     - Clock, reset
     - Contents
     - Testbench period
   * - ingress
     - ``clk_ing``, ``rst_ing_n``
     - port staging register, frame check, error strobe, write side of the ingress FIFO
     - 7.0 ns
   * - core
     - ``clk_core``, ``rst_core_n``
     - read side of the ingress FIFO, queues, all twelve SRAMs, read engine, read side of the
       request FIFO, write side of the egress FIFO
     - 4.3 ns
   * - egress
     - ``clk_eg``, ``rst_eg_n``
     - scheduler, output register, management registers and counters, write side of the request
       FIFO, read side of the egress FIFO
     - 6.1 ns

Each port moves one word per clock cycle. The packet RAM is one bank, so every word costs one core
cycle to write and one to read. For full bandwidth the core clock must therefore be at least the sum
of the ingress and egress word rates, and a slower core back-pressures ingress through the ingress
FIFO. The testbench periods above are the defaults, unrelated on purpose, and leave the core short
of that sum, so that back-pressure is exercised. The implementation is signed off at 28, 23 and 15 ns,
which its constraints set, and the ``workload`` test runs at those periods.

The ingress and egress FIFOs are 16 words deep. A word written into one is seen by the read side
after the Gray-coded pointer register and two synchroniser stages, and its slot is seen free again
by the write side after the same path back, about six to eight cycles of the slower clock in total.
Sixteen entries cover that round trip with margin, so the FIFOs do not limit the port rate. The
request FIFO is four entries deep, since at most two requests are outstanding.

Egress keeps two requests outstanding because a request's round trip is long. From the scheduler
through the request FIFO, the descriptor fetch and the egress FIFO back to the output register it takes
about 64 ns at the testbench periods, while the port needs 24 ns for a four-word packet. A request
stays outstanding until its empty answer arrives or its last word leaves the output register, so an
egress reset never finds more than two fetched packets. The next request can issue at the edge at which
one retires. With two requests outstanding a drain of stored four-word packets from four queues, with
egress never stalled, takes about 8.8 ns per word instead of 16 ns. The core
spends six cycles on such a packet (the request, the descriptor fetch and four reads), so no drain can
be faster than the slower of one egress cycle and 1.5 core cycles per word. When the ingress writer and
the egress reader need the packet RAM in the same core cycle they take turns, so neither port can
starve the other. While ingress writes at its full rate a drain still gets every other core cycle, and
a four-word packet then takes about ten core cycles, or 2.5 core cycles (10.75 ns) per word. A request
issued before the queue status has caught up with the previous fetch can come back empty, which costs
a round trip. With ingress writing to other queues throughout, a drain therefore takes 10.8 to 11.5 ns
per word at the testbench periods, depending on the phases of the clocks.

The ``traffic`` test holds the block to these rates with margin. A drain of stored four-word
packets must take no more than twice the slower of one egress cycle and 1.5 core cycles per word
(12.9 ns at the testbench periods). With ingress writing at its full rate, the same drain must take
no more than 3.5 core cycles per word (15.05 ns), or two egress cycles where that is longer, and
ingress must meanwhile take a word at least every 3.5 core cycles, or two ingress cycles where that
is longer.

The test then times both drains at the testbench periods, whatever periods the run was given, at four
phase settings (``clk_core`` and ``clk_eg`` restarted to rise 0 and 0, 1/4 and 1/2, 1/2 and 3/4, or 3/4
and 1/4 of their own period after ``clk_ing``). Each run resets the core, stores 128 words in four-word
packets in queues 0 to 3 with every queue paused, and releases them with ``eg_ready`` high. The time
from the egress edge that transfers the first word to the edge that transfers the last, divided by 127,
must be at most 9.24 ns (8.8 ns with 5% for "about"). While ingress offers four-word packets with a
bad frame check sequence to queues 4 to 7 back to back, so that it writes throughout and stores
nothing, the limit is 11.29 ns (2.5 core cycles with the same 5%). The reduced block drains a single
queue, so it never changes queue and these limits cannot show there a request that issues a cycle
late.

Every signal that crosses between domains is listed here.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Method
   * - FIFO pointers (ingress, request and egress FIFOs)
     - Gray code, two-flop ``pb_sync`` on each side
   * - FIFO storage read
     - multiplexed from write-domain registers, covered by the pointer protocol
   * - read side out of reset (one flag per FIFO)
     - ``pb_sync`` into the write domain
   * - queue status, core to egress
     - one ``pb_sync`` bit per queue (independent levels)
   * - core-egress link reset level into the egress domain
     - ``pb_sync``
   * - reset pins into each domain
     - ``pb_sync`` as reset synchroniser (asynchronous assertion, synchronous release)
   * - test-control register outputs
     - static, changed only with the functional traffic stopped

Ports
-----

Widths are given for the full configuration. ``Q`` is the number of queue bits (3), ``B`` the
number of byte-count bits (4) and ``N`` is ``NUM_SCAN_CHAINS`` (16).

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Domain
     - Description
   * - ``clk_ing``, ``clk_core``, ``clk_eg``
     - in
     - 1
     - own
     - functional clocks
   * - ``rst_ing_n``, ``rst_core_n``, ``rst_eg_n``
     - in
     - 1
     - asynchronous
     - active-low domain resets
   * - ``ing_valid``, ``ing_ready``
     - in, out
     - 1
     - ingress
     - word handshake, transfer when both are high at a rising edge
   * - ``ing_data``
     - in
     - 128
     - ingress
     - packet data
   * - ``ing_sop``, ``ing_eop``
     - in
     - 1
     - ingress
     - first and last word of a packet
   * - ``ing_bytes``
     - in
     - B
     - ingress
     - valid bytes in the last word, 0 for all
   * - ``ing_queue``
     - in
     - Q
     - ingress
     - queue of the packet, taken from the first word
   * - ``ing_error``
     - in
     - 1
     - ingress
     - error strobe, sampled on the falling edge
   * - ``eg_valid``, ``eg_ready``
     - out, in
     - 1
     - egress
     - word handshake
   * - ``eg_data``, ``eg_sop``, ``eg_eop``, ``eg_bytes``
     - out
     - 128, 1, 1, B
     - egress
     - as on ingress
   * - ``eg_abort``
     - out
     - 1
     - egress
     - with ``eg_eop``, ends a packet cut by a core reset
   * - ``eg_frame``, ``eg_frame_queue``
     - out
     - 1, Q
     - egress
     - frame strobe and queue of the packet, launched on the falling edge. Between packets
       ``eg_frame_queue`` keeps the queue of the last packet, and it is 0 after an egress reset.
   * - ``mgmt_valid``, ``mgmt_ready``
     - in, out
     - 1
     - egress
     - management request handshake
   * - ``mgmt_write``, ``mgmt_addr``, ``mgmt_wdata``
     - in
     - 1, 8, 32
     - egress
     - write flag, word address, write data
   * - ``mgmt_rvalid``, ``mgmt_rdata``
     - out
     - 1, 32
     - egress
     - read data, one cycle after the accepted read
   * - ``test_clk``
     - in
     - 1
     - test
     - shift clock of every domain in test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - N
     - test
     - chain ports, unused and tied low in the RTL, stitched later
   * - ``tcr_clk``, ``tcr_rst_n``, ``tcr_di``, ``tcr_update``, ``tcr_do``
     - in, out
     - 1
     - test-control register
     - serial port of the test-control register

The management registers are word addressed.

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Access
     - Reset value
   * - ``0x00``
     - strict mask, one bit per queue
     - read, write
     - ``0x01`` (queue 0 strict)
   * - ``0x01``
     - pause mask, a paused queue is not scheduled
     - read, write
     - 0
   * - ``0x02``
     - packets ended with an abort word
     - read
     - 0
   * - ``0x10`` + q
     - quantum of queue q in bytes (12 bits)
     - read, write
     - 256
   * - ``0x20`` + q
     - packets sent from queue q
     - read
     - 0
   * - ``0x30`` + q
     - bytes sent from queue q
     - read
     - 0

The counters are 32 bits wide and wrap. A write to a read-only register is ignored, and an address
that is not listed reads 0.

SRAM map
--------

All twelve SRAMs are ``RM_IHPSG13_1P_256x16_c2_bm_bist`` (236.8 µm by 118.78 µm), instantiated by
their kit name in ``pb_core``. Their macro area is 12 × 28,127 µm² = 337,525 µm². Every SRAM has
``A_DLY`` tied high, ``A_BIST_EN`` and the other BIST inputs tied low, and ``A_BM`` tied to all ones.

.. list-table::
   :header-rows: 1

   * - Instance
     - Contents
     - Address
   * - ``u_core.gen_bank[0].gen_slice[s].u_ram``, s = 0 to 7
     - bits 16s+15 to 16s of the packet words
     - queue (3 bits), word offset (5 bits)
   * - ``u_core.gen_descriptor[d].u_ram``, d = 0 to 3
     - descriptors of queues 2d and 2d+1
     - queue bit 0, descriptor index (7 bits)

Each queue owns a region of 32 words (512 bytes) in the packet RAM, used as a ring. A packet is at
most 16 words long, so two of them fit and a packet that has started can always be completed once
egress drains the queue. A descriptor holds the length in words minus one in bits 3 to 0 and the
last-word byte count in bits 7 to 4. A queue can hold at most 32 packets (one word each), well
within its 128 descriptors.

Resets
------

Each domain has one active-low asynchronous reset. Every reset that a domain uses is asserted
asynchronously and released through a ``pb_sync`` reset synchroniser clocked by that domain. Besides
its own reset, each side of the ingress-core link and of the core-egress link uses a link reset,
which is the AND of the two domains' reset pins. A reset in either domain therefore clears both
sides of every FIFO it touches at the same instant, and each side leaves reset on its own clock. The
write side of each FIFO stays closed until the read side has left reset and that has been
synchronised back, so no side ever reads an entry from before the reset. In the case of a 16-entry
FIFO with write pointer 9 and read pointer 5, an ingress reset returns both pointers to 0, never
only the write pointer.

Ingress reset alone:

* The ingress logic, both sides of the ingress FIFO and the core's packet assembly are reset.
* Packets already committed to a queue are kept and go on to egress. Words still in the staging
  register or the ingress FIFO are lost, and the packet being assembled is dropped.
* ``ing_ready`` is low while ``rst_ing_n`` is low. After the release it stays low until the core
  side of the FIFO has left reset (three core clock edges) and that has passed a two-stage
  synchroniser back into the ingress domain, and never for less than four ingress clock edges.
* If the upstream sender continues a packet that the reset cut, its remaining words have no
  ``ing_sop`` and are dropped.
* The core and egress keep running, and the management registers and counters are kept.

Core reset alone:

* Every queue is emptied, and the queue pointers, descriptors and read engine are reset.
* Both links are reset, so ingress is handled as for an ingress reset and ``ing_ready`` stays low
  until the ingress FIFO is open again. The scheduler's requests and the egress FIFO are cleared.
* If egress is in the middle of a packet whose last word is not yet in its output register, it ends
  the packet with one extra word that has ``eg_eop`` and ``eg_abort`` high and zero data, and counts
  it in the abort register and not in the queue's packets or bytes sent. A packet whose last word is
  already in the output register completes.
* The egress management registers and counters are kept and the management port stays usable.

Egress reset alone:

* The output register, scheduler, management registers and counters are reset (quanta and masks
  return to their reset values).
* The core-egress link is reset. The request and egress FIFOs are cleared, and the core's read
  engine stops. Packets whose descriptors were already fetched (at most two, one per outstanding
  request) are lost. Every other stored packet is kept and is sent after the reset.
* ``eg_valid``, ``eg_frame``, ``mgmt_ready`` and ``mgmt_rvalid`` are low during the reset, from the
  instant it is asserted, and ``mgmt_ready`` rises at the third egress clock edge after the
  release.
* A packet that was being sent stops without its last word. The receiver must treat a start of
  packet inside a packet as the end of a truncated packet.
* Ingress keeps accepting and the core keeps storing packets while egress is in reset.

The FIFOs themselves are safe against a reset at any time, but an asynchronous reset assertion is
not coordinated with the other domains' logic. A reset edge that falls inside the setup window of a
commit or descriptor fetch in the core is a reset-domain crossing that this block does not guard,
so a domain should only be reset mid-traffic where losing or corrupting the packet in transfer at
that instant is acceptable.

Falling-edge flops
------------------

The kit has no falling-edge flop, so each of these is a rising-edge cell behind an inverter.

.. list-table::
   :header-rows: 1

   * - Domain
     - Flops
     - Reason
   * - ingress
     - ``u_ingress.error_strobe_q`` (1)
     - ``ing_error`` is a half-period pulse centred on the falling edge of ``clk_ing``, in a cycle
       in which a word of the packet is offered. Rising-edge flops would miss it, so it is sampled
       at its centre and the rising-edge logic marks the packet of the word offered in that cycle.
       A pulse while the ingress logic is in reset is lost, so a sender repeats it in every cycle
       that it offers the word.
   * - egress
     - ``u_egress.frame_q`` (1), ``u_egress.frame_queue_q`` (Q)
     - ``eg_frame`` (high from the first word presented to the last word taken) and
       ``eg_frame_queue`` are launched half a cycle after the data, so a receiver with a late clock
       still has half a period of hold margin on them.

Test-control register
---------------------

The test-control register ``u_tcr`` (module ``pb_tcr``) follows the test control block of "An
improved Test Control Architecture and Test Control Expansion for Core-Based System Chips"
(section 2). It has a 4-bit shift stage ``shift_q`` and an update stage with one flop per output
(``scan_en_q``, ``test_mode_q``, ``in_hold_q``, ``out_hold_q``), both clocked by ``tcr_clk``. The
register is never part of a scan chain.

.. list-table::
   :header-rows: 1

   * - Port
     - Function
   * - ``tcr_clk``
     - serial clock of both stages
   * - ``tcr_di``
     - serial data in, shifted into bit 3 on each rising edge of ``tcr_clk`` with ``tcr_update`` low
   * - ``tcr_do``
     - serial data out, bit 0 of the shift stage
   * - ``tcr_update``
     - high at a rising edge of ``tcr_clk``: the update stage loads the shift stage, which holds
   * - ``tcr_rst_n``
     - asynchronous reset of both stages to 0, which is functional mode

To load a value you shift bit 0 first, so after four shifts bit i of the shift stage holds the i-th
bit shifted, then give one ``tcr_clk`` edge with ``tcr_update`` high. ``tcr_do`` shows the previous
contents of the shift stage, bit 0 first, while you shift.

.. list-table::
   :header-rows: 1

   * - Bit
     - Output
     - Functional
     - Shift
     - Effect
   * - 0
     - ``scan_en``
     - 0
     - 1
     - scan enable, used by nothing in the RTL and kept as net ``scan_enable`` for the scan flops
   * - 1
     - ``test_mode``
     - 0
     - 1
     - selects ``test_clk`` in the three clock muxes and holds every functional reset released
   * - 2
     - ``in_hold``
     - 0
     - 1
     - forces ``ing_valid``, ``ing_error``, ``eg_ready`` and ``mgmt_valid`` to 0 inside the block
   * - 3
     - ``out_hold``
     - 0
     - 1
     - forces ``ing_ready``, ``eg_valid``, ``eg_frame``, ``mgmt_ready`` and ``mgmt_rvalid`` to 0

Both holds are 1 in shift mode. With ``out_hold`` the neighbours of the block see no transfer while
the chains toggle every flop, and with ``in_hold`` the capture cycles between loads do not depend on
whatever the neighbours drive. Data outputs are not held, since no receiver takes them without a
valid.

Each domain clock passes through its own ``pb_clock_mux`` (instances ``u_clock_mux_ing``,
``u_clock_mux_core``, ``u_clock_mux_eg``), which instantiates the kit cell ``sg13g2_mux2_2`` with
``A0`` the functional clock, ``A1`` ``test_clk``, ``S`` ``test_mode`` and ``X`` the domain clock.
Every synchroniser flop is a register of a ``pb_sync`` instance (named ``u_sync_*``), and
``pb_sync`` carries the attribute ``dont_touch``, so the flow keeps these as dont-touch whatever
their instance names, and they are never stitched.

Reduced configuration
---------------------

The wrapper ``packet_buffer_reduced`` in ``packet_buffer_reduced.sv`` has the same port names and
sets these parameters of ``packet_buffer``.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Full
     - Reduced
   * - ``DATA_WIDTH``
     - 128
     - 16
   * - ``NUM_BANKS``, ``QUEUES_PER_BANK``
     - 1, 8
     - 1, 2
   * - ``QUEUES_PER_DESCRIPTOR_RAM``
     - 2
     - 2
   * - ``MAX_PACKET_WORDS``
     - 16
     - 32
   * - ``FIFO_DEPTH``, ``REQUEST_FIFO_DEPTH``
     - 16, 4
     - 8, 4
   * - ``MAX_OUTSTANDING``, ``DEFAULT_QUANTUM``, ``DEFAULT_STRICT_MASK``
     - 2, 256, 1
     - 2, 256, 1
   * - ``NUM_SCAN_CHAINS``
     - 16
     - 4
   * - SRAMs
     - 8 packet, 4 descriptor
     - 1 packet, 1 descriptor

In the reduced block ``ing_bytes`` and ``eg_bytes`` are 1 bit (0 for two valid bytes, 1 for one),
each queue has a 128-word region, and the SRAM macro area is 56,254 µm².

Size
----

The counts below are from generic Yosys mapping, not from the implementation flow, and they exclude
buffers. The SRAMs are counted apart.

.. list-table::
   :header-rows: 1

   * - Top
     - Cells
     - Flops
     - SRAMs
   * - ``packet_buffer``
     - 26,905
     - 6,031
     - 12
   * - ``packet_buffer_reduced``
     - 4,314
     - 939
     - 2

You get them with ``tests/cases/packet_buffer/tb/count_cells.sh packet_buffer`` (or
``packet_buffer_reduced``). The script reads the typical-corner standard-cell and SRAM Liberty files
as blackboxes, then runs ``read_slang -D SYNTHESIS --compat=vcs --ignore-assertions``,
``synth -flatten``, ``chformal -remove``, ``dfflibmap`` and ``abc`` with
``sg13g2_stdcell_typ_1p20V_25C.lib``, and sums ``stat``. The count repeats exactly for the same RTL,
but it moved by up to 1,000 cells between small RTL edits. The full block comes out near 27,000
cells rather than 30,000 because its function needs no more. Most of the flops are in the two
16-entry FIFOs of 138-bit words, the per-queue counters and the output register.

Smoke test
----------

The testbench ``tests/cases/packet_buffer/tb/packet_buffer_tb.sv`` (top ``packet_buffer_tb``) and
the reduced top ``packet_buffer_reduced_tb`` drive the block through its ports only, with a
reference model written as queues in the bench. It sets no DUT parameter, uses no DPI and writes no
file. It uses the kit's SRAM Verilog model, which works in Verilator when ``FUNCTIONAL`` is defined
(the timing branch of the model relies on delayed signals from its specify block, which Verilator
does not build), and its own model of ``sg13g2_mux2_2`` in ``tb/sg13g2_mux2_2.sv``.

You run every test on both tops with::

    tests/cases/packet_buffer/tb/run_smoke.sh

The script builds each top with ``verilator --binary --timing --assert`` under ``build/rtl`` (or
``$BUILD_DIR``), runs the tests one by one, prints the bench's progress and exits non-zero if any
build fails or any run does not end with ``BENCH PASS``. ``TOPS``, ``TESTS`` and ``SEED`` select a
subset or another seed. One test is chosen with ``+test=traffic``, ``+test=resets``, ``+test=tcr`` or
``+test=workload`` (the default ``all`` runs the first three in turn), and ``+verbose`` prints every
packet taken and delivered. Each clock's period can be set in picoseconds with ``+clk_ing_ps``,
``+clk_core_ps``, ``+clk_eg_ps``, ``+test_clk_ps`` and ``+tcr_clk_ps``. A value that is not a whole
number from 800 to 999,999,999 stops the run with ``BENCH FAIL``. The ``+period_ns`` that sign-off
appends is ignored, because it gives only the ingress period.

.. list-table::
   :header-rows: 1

   * - Test
     - What it checks
   * - ``traffic``
     - the reset value of every management register, and every writable bit written both ways and
       read back. Then 1,500 random packets with idle cycles at ingress and ``eg_ready`` stalls, 8%
       with an error strobe, 8% with a bad frame check sequence and 5% oversize. Every good packet
       must arrive whole and in order within its queue, no bad one may arrive, ``eg_frame`` and
       ``eg_frame_queue`` must be right at every transfer, and the counters must match. A phase with
       egress 92% stalled must back-pressure ingress. A paused queue is filled and good packets and
       packets with an error strobe are then offered in turn at the closed port, of which only the
       good ones may arrive. Queue 0 must be served strictly before queue 1, several strict queues
       (2, 5 and 7 in the full block) must be served lowest index first, and with quanta 1:4 queue 0
       may send at most four packets while queue 1 sends eight. Last, drains of stored packets are
       timed against the rates in `Clock domains and rates`_, alone and with ingress writing at full
       rate, first at the run's periods and then at the testbench periods at four clock phases.
   * - ``resets``
     - each domain reset alone while idle and four times in mid-traffic, with an access offered on
       the port in the first cycle after each release (the port must still be closed and the packet
       must later arrive), a core reset while egress is sending (the packet must end with an abort
       word), an egress reset while egress is sending (the packet must stop without its last word),
       and an ingress reset in the middle of a packet with the ingress FIFO full and its read
       pointer at 5 and write pointer at 21 of 32. Four egress resets on packets stored in paused
       queues come first. In the first, 20 one-word packets (four-word in the reduced block) wait in
       queue 1, the port stalls on the first one's last word for 500 cycles before a two-cycle
       reset, and within 3,000 cycles the third packet and every later one must arrive in order. In
       the other three, four to six short packets per queue (two or three words, four to six in the
       reduced block) go out with random stalls, and the reset comes while the second or third is
       on the port with its last word held, twice in one queue and once in two queues served in
       turn. Ports must be closed from the instant each reset is asserted, packets kept by the rules
       above must arrive, packets flushed must never arrive, an egress reset may lose at most two
       stored packets in all queues together, the one on the port included, and the counters must
       match.
   * - ``tcr``
     - loads the register over its serial port and checks the read-back on ``tcr_do``, output hold
       and input hold with a packet waiting at the egress port (it must not be taken during input
       hold although ``eg_ready`` is high, and must arrive whole afterwards) and a packet offered at
       the ingress port during input hold (it must never arrive), test mode with the
       functional clocks stopped and every reset pin asserted
       (management access on ``test_clk`` must work), shift mode, then ``tcr_rst_n`` back to
       functional mode, where the resets must take effect again and traffic must pass.
   * - ``workload``
     - 300 random packets with stalls on both sides, then the counter checks. It prints the start
       of the traffic and the time of the last delivery as ``FIGURE workload_start_ns`` and
       ``FIGURE workload_end_ns``, which bound the window for sign-off's power check. Sign-off
       runs it at the signed-off periods.

The bench has a watchdog of 4.3 million cycles of the slowest functional clock (about 30 ms at
the default periods) and bounded waits, and ends with ``BENCH PASS`` or
``BENCH FAIL`` and the reason. Each run takes well under a second of simulation and the build about
20 seconds per top. All three tests pass on both tops with the default seed 1 and with seeds 1 to
300 (``+verilator+seed+N``).
