Stream switch test block
========================

The stream switch is the third test block that clutha-scan is developed on, and the largest. It takes
packets in on four input lanes, filters each packet by a set of rules shared by the lanes, and moves it
to one of four output lanes through packet memories held in single-port SRAMs, one bank for each
output. A statistics engine counts the accepted packets of each input lane in a bucket chosen by a
keyed hash of its header, and a management port gives access to the settings, the counters and the
buckets. The input lanes and the output lanes run on clocks of their own, asynchronous to each other
and to the rest of the block. The switching core runs on a third clock, and the statistics engine and
the management port run on a clock divided by two from it inside the block. A small test-control
register, loaded over its own serial port, switches the block between functional mode and shift mode.

The RTL is in ``tests/cases/stream_switch/rtl`` and its file list, in compile order and relative to the
repository root, is ``tests/cases/stream_switch/rtl/files.f``. The list takes the synchroniser, the
asynchronous FIFO, the clock-mux wrapper and the test-control register from the packet buffer's RTL, and
the clock gate and the record FIFO from the header parser's. The top module is ``stream_switch``, and the
wrapper ``stream_switch_reduced`` gives the reduced configuration that development runs use outside CI
(see `Reduced configuration`_).

Function
--------

Packets
~~~~~~~

A packet is a sequence of 8 to 64 words of 32 bits on one input lane, from a word with ``rx_sop`` to a
word with ``rx_eop``. Bytes are little-endian within a word (byte 0 is bits 7 to 0), and ``rx_bytes`` on
the last word gives the number of valid bytes, with 0 meaning all four. A packet of w words whose last
word holds b bytes is n = 4(w - 1) + b bytes long, so n runs from 29 to 256. The first word is the
header word, which the filter and the hash read whole. The last four bytes of a packet are its frame
check sequence (CRC-32 as used by Ethernet, least significant byte first).

Each input lane checks the frame check sequence as the words pass and marks the last word of a packet
whose check fails. The words then cross into the core domain through the lane's FIFO. The core ends each
packet in one of four ways and counts it in the matching counter of its input lane. The first rule that
applies decides:

* **framing drop**, if the packet has fewer than 8 words or more than 64, or if a word with ``rx_sop``
  arrives before its last word. That word starts the next packet. A packet is dropped at its 65th word,
  and its words up to ``rx_eop`` are dropped with it.
* **filtered**, if the filter drops it.
* **FCS error**, if its frame check sequence is wrong.
* **accepted** otherwise.

A word without ``rx_sop`` outside a packet is dropped and not counted. A packet is counted when it ends,
once, and a packet cut by a reset is not counted.

Filter
~~~~~~

Eight rules are shared by the four input lanes. Rule r has a 32-bit value, a 32-bit mask, a lane mask
and an action. It matches a packet from lane i when it is enabled, bit i of its lane mask is set, and the
header word equals the value in the bits where the mask is 1. The lowest-numbered matching rule decides.
With its drop flag set the packet is filtered, and otherwise the packet goes to the rule's output. A
packet that no rule matches goes to the default output of its lane. After reset no rule is enabled and
lane i sends to output i.

You should write the rules, the default outputs and the hash key only while no packets flow. Each is
written one word at a time, so a packet whose header is filtered or hashed between two of those writes
may see part of the change.

Switching
~~~~~~~~~

Each output has a bank of two SRAMs side by side, 256 words of 64 bits, and each bank word holds two lane
words (see `SRAM map`_). The bank is split into four regions of 64 bank words, one for each input lane.
Region (i, o) holds the packets from input i to output o, up to 128 lane words, which is room for two
packets of the longest size. A region is a ring. A packet starts on a bank word boundary, so a packet
with an odd number of words leaves the second half of its last bank word unused.

Each input packs two lane words into one bank write. A bank takes one access in each core cycle. A read
by its output goes first, and the inputs that have a packed pair waiting for the bank take the other
cycles in round-robin order, starting with the input after the one served last. While its pair waits, an
input packs at most the first word of its next pair, holds the word after it, and takes no further word
from its FIFO.

The core writes a packet into its region as its words arrive. An accepted packet is committed once its
verdict is in and the bank write of its last pair has been granted, never earlier, so an output never
reads a word of a committed packet before that word is written. A packet that is dropped after its header
has been written is discarded, and its space is free again at once. Only committed packets are visible to
the output. A region holds at most four packets, the one being written included, so a packet waits with its
first pair until its region has a free place, and with any pair until the region has free space. The wait
back-pressures the input lane through its FIFO and holds the packets behind it on that lane as well,
whatever their output.

Each output takes its four regions in turn, one whole packet at a time, and skips a region that holds no
committed packet, so packets from one input to one output leave in the order in which they arrived.
While it reads one packet it chooses the next region and takes the next packet's length from that
region's descriptor, so the next packet's first read follows the current packet's last read in the next
read slot. The output reads its bank only while its output FIFO has at least two free entries, counting as
taken every word that it has read from the bank and not yet pushed. It sends each word with
``tx_source``, the input lane of its packet. When the last word of a packet enters the output lane's
FIFO, the packet counts as sent and its space in the region is freed.

Statistics
~~~~~~~~~~

With statistics on, each accepted packet adds one packet and n bytes to a bucket of the statistics memory
of its input lane, which holds 256 buckets. The bucket is a keyed hash of the header word. Bit j of the
bucket (j = 0 to 7) is the exclusive OR, over i = 0 to 31, of header bit i AND key bit i + j. The key has
39 bits. It can be written but not read, it is cleared by a statistics reset and it is held at zero in
test mode, so you should write a new key after either. With the key at zero all packets go to
bucket 0.

A bucket counts packets in bits 11 to 0 and bytes in bits 31 to 12. A packet is at most 256 bytes, so the
byte field cannot fill before the packet field does. An update that finds the packet field at 4,095
leaves the bucket as it is and sets the overflow flag of its lane.

Each input lane has a queue of four updates in front of its statistics memory. An update that finds the
queue full, or not yet open after a reset, is not made and is counted in the lane's missed-update
counter. Outside the clear that follows a statistics reset, the rates below keep the queue from filling,
so no update is missed.

Clock domains and rates
-----------------------

.. list-table::
   :header-rows: 1

   * - Domain
     - Clock, reset
     - Contents
     - First target period
     - Testbench period
   * - rx
     - ``clk_rx``, ``rst_rx_n``
     - input lanes (port registers, frame check), write sides of the four input FIFOs
     - 32 ns
     - 8.0 ns
   * - core
     - ``clk_core``, ``rst_core_n``
     - read sides of the input FIFOs, filter and hash, regions, the eight bank SRAMs, output schedulers,
       write sides of the output FIFOs and of the update queues, the divider and ``stats_phase``
     - 25 ns
     - 6.3 ns
   * - stats
     - ``clk_stats``, ``rst_stats_n``
     - settings, key, counters, statistics engine with its four SRAMs, management port
     - 50 ns
     - 12.6 ns
   * - tx
     - ``clk_tx``, ``rst_tx_n``
     - read sides of the four output FIFOs, output lanes
     - 33 ns
     - 8.3 ns

``clk_stats`` is ``clk_core`` divided by two inside the block. The first target periods are where the
period search starts, and the search replaces them with the shortest periods that the stock flow closes
(see `Constraints`_). The bank read sets a floor on the core period. ``A_CLK`` to ``A_DOUT`` takes 5.13
to 5.44 ns at the slow corner, which with the word select in front of the read register, the 5% derate,
the read register's setup and the clock uncertainty comes to about 6.1 ns. The read register holds one
lane word, the low word of a bank word in the cycle after the read and the high word in the cycle after
that.

Rates
~~~~~

Each lane moves at most one word per cycle of its clock. The rates below hold when the core period Tc
is at most 0.8 of both the rx period Tr and the tx period Tt, which the first targets and the testbench
periods meet. Under traffic in which each output is fed by one input, with packets of one length, each
pair of lanes then moves one word per cycle of the slower of its two clocks. At the first targets that is
121 MB/s per pair, set by the tx clock, and 485 MB/s for the block. A long packet behind shorter ones
waits for a place in its region and leaves its output idle while it is written. Three 8-word packets
before each 64-word one give one word per 11.0 ns at the testbench periods.

* **Input FIFO, 8 entries.** A word written at an rx edge is taken by the core at most 4 Tc later (up to
  two edges to the first synchroniser stage, where a metastable capture may resolve late, one to the
  second and one to the read). The write side sees the entry free at most 4 Tr after that. Eight
  entries cover the round trip of 4 Tc + 4 Tr at one word per rx cycle whenever Tc is at most Tr. At the
  first targets the round trip is 228 ns, 7.1 rx cycles. The core takes a word from the FIFO in every
  cycle in which one is there, the header word included. It waits only for its region or for the bank.
* **Bank.** Each input writes two lane words at a time and each output reads two. One input and one
  output at full rate need 1/(2Tr) + 1/(2Tt) bank accesses per nanosecond, against one per Tc, which is
  77% of the bank at the first targets. An output reads at most in every other core cycle, so a single
  writer's pair is granted within two core cycles, before the input has packed its next pair. With k
  inputs waiting on one bank a pair waits at most 2k core cycles, and those inputs share what the
  output leaves.
* **Output FIFO, 16 entries.** After the tx side takes a word, the core sees the free entry within 3 Tc,
  reads the bank once two entries are free, and pushes both words within 5 Tc more, because it registers
  the free count before the read. The tx side sees a pushed word within 4 Tt. With one Tt of waiting for
  the second free entry, the round trip is at most 8 Tc + 5 Tt, 11.4 tx cycles at Tc = 0.8 Tt, which 16
  entries cover. The words in flight are counted
  as taken, because while the tx side stalls the core would otherwise read twice at an occupancy of 14
  before its first push moved the write pointer, and push 18 words into 16 entries.
* **Packets on an output.** An output reads a packet of w words in ceil(w/2) reads, one in every other
  core cycle, and starts the next packet in the next read slot, so it supplies the w words in at most
  (w + 1) Tc. The tx lane takes them in w Tt, which is longer whenever Tc is at most 0.8 Tt and w is at
  least 4. Once a packet has started on an output lane, its words follow without a gap, and so do the
  packets queued behind it.
* **Several inputs to one output** share the output's rate. The output takes one packet from each
  waiting region in turn, so with packets of one length each of k inputs gets 1/k of the output.
* **Statistics.** An accepted packet has at least 8 words and the core takes at most one word per core
  cycle, so a lane commits at most once in 8 Tc, and on average at most once in 8 Tr. An update reads
  its bucket in one stats cycle and writes it in the next, 4 Tc in all. A bucket read from the
  management port starts only in a stats cycle that no update needs and holds the memory for at most two
  stats cycles, so an update waits at most 4 Tc for it and a queue never holds more than two updates.
* **Counters.** The core passes each counter's increment for one stats cycle, and the counter adds it.
  A framing-drop counter's increment is at most 3. Only a word with both ``rx_sop`` and ``rx_eop``
  inside a packet ends two packets in one core cycle, the packet that it cuts and itself, and it leaves
  the lane outside a packet, so the two core cycles of a stats cycle end at most three. Every other packet
  counter's increment is at most 1, because an accepted, filtered or FCS-error packet has at least 8
  words. A byte counter's increment is at most 256, because an output sends at most one packet in 8 Tc.

Divided clock
~~~~~~~~~~~~~

A toggle register ``divider_q`` on ``clk_core`` enables a kit clock gate (``u_gate_divider``, an
``sg13g2_slgcp_1`` in ``hp_clock_gate``), which passes the pulse of ``clk_core`` that follows each cycle in
which the divider is low. The gate takes its clock from the stats clock mux ``u_clock_mux_stats``, which
selects ``clk_core`` in functional mode and ``test_clk`` in test mode, and its test enable is test mode.
The stats registers therefore sit behind the same mux, gate and tree in both modes, and the tree builder
balances the stats branch with the core clock as one tree, as in the header parser.

``clk_stats`` rises with every second rising edge of ``clk_core`` and falls half a core period later,
at a duty cycle of 25%. The core marks the ``clk_core`` edges that are ``clk_stats`` edges with a phase
signal, which times the counter increments and drives ``stats_phase``. ``stats_phase`` is high at those
edges and at no others. It is launched on the falling edge of ``clk_core``, so that it is stable around
the edge that it marks. A neighbour that has only ``clk_core`` samples and drives the management port at
those edges.

In test mode the gate's test enable holds it open, so ``clk_stats`` is ``test_clk`` itself, and test mode
forces the phase signal to 1. Every ``test_clk`` edge is then a stats edge. ``stats_phase`` is high at
each one, unless a hold or the divider's reset keeps it low, and the core passes each increment for one
edge, so no increment is added twice.

Clock crossings
~~~~~~~~~~~~~~~

Every signal that crosses a domain boundary is listed here. No signal passes between ``clk_rx`` and
``clk_tx``. The reset-domain crossings inside the core are described under `Resets`_.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Method
   * - input FIFO pointers, rx to core and core to rx (four FIFOs)
     - Gray code, two-flop ``pb_sync`` on each side (``pb_async_fifo``)
   * - input FIFO storage read
     - multiplexed from rx-domain registers, covered by the pointer protocol
   * - input FIFO read side out of reset
     - ``pb_sync`` into the rx domain
   * - output FIFO pointers, storage and read side out of reset, core and tx (four FIFOs)
     - as for the input FIFOs
   * - update queues, core to stats
     - ``hp_record_fifo``, synchronous and timed, binary pointers compared directly. A side may see the
       other's move one edge late, never early
   * - counter increments, core to stats
     - synchronous and timed, held for one stats cycle
   * - settings (control, default outputs, rules), stats to core
     - synchronous and timed. They change only at ``clk_stats`` edges, by a management write or by the
       load that follows a statistics reset, and the filter uses them only while the settings flag is
       high
   * - hash key, stats to core
     - synchronous and timed. Its asynchronous reset can tear the bucket of the packet in transfer, which
       is then counted in a wrong bucket (see `Limits`_)
   * - settings flag, stats to core
     - ``pb_sync`` on ``clk_core`` (``u_sync_settings``)
   * - statistics reset into the core domain, and the stats domain out of reset back into it
     - ``pb_sync`` on ``clk_core``
   * - reset pins into each domain, apart from the core sides of the links
     - ``pb_sync`` as reset synchroniser (asynchronous assertion, synchronous release)
   * - reset pins into the core sides of the links
     - ``ss_link_reset``, a request flop cleared by the pins and two plain stages on ``clk_core``, so
       assertion and release fall at ``clk_core`` edges
   * - link reset request, core to rx and core to tx
     - request flop of ``ss_link_reset`` as the reset input of the far side's ``pb_sync``
   * - test-control register outputs
     - static, changed only with the functional traffic stopped, and ``test_mode`` only with
       ``test_clk`` stopped

Ports
-----

Widths are for the full configuration. ``L`` is ``NUM_LANES`` (4) and ``N`` is ``NUM_SCAN_CHAINS`` (16).
Lane k of a bus uses bits 32k + 31 to 32k of the data, bits 2k + 1 to 2k of the byte counts and of
``tx_source``, and bit k of the other signals.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Domain
     - Description
   * - ``clk_rx``, ``clk_core``, ``clk_tx``
     - in
     - 1
     - own
     - functional clocks
   * - ``rst_rx_n``, ``rst_core_n``, ``rst_stats_n``, ``rst_tx_n``
     - in
     - 1
     - asynchronous
     - active-low domain resets
   * - ``rx_valid``, ``rx_ready``
     - in, out
     - L
     - rx
     - word handshake of each lane, transfer when both are high at a rising edge of ``clk_rx``
   * - ``rx_data``
     - in
     - 32L
     - rx
     - packet data
   * - ``rx_sop``, ``rx_eop``
     - in
     - L
     - rx
     - first and last word of a packet
   * - ``rx_bytes``
     - in
     - 2L
     - rx
     - valid bytes in the last word, 0 for all
   * - ``tx_valid``, ``tx_ready``
     - out, in
     - L
     - tx
     - word handshake of each lane, transfer when both are high at a rising edge of ``clk_tx``
   * - ``tx_data``, ``tx_sop``, ``tx_eop``, ``tx_bytes``
     - out
     - 32L, L, L, 2L
     - tx
     - as on the input lanes, with ``tx_bytes`` 0 on every word but the last
   * - ``tx_source``
     - out
     - 2L
     - tx
     - input lane of the packet, with each word
   * - ``stats_phase``
     - out
     - 1
     - core
     - high at the ``clk_core`` edges that are ``clk_stats`` edges
   * - ``mgmt_valid``, ``mgmt_ready``
     - in, out
     - 1
     - stats
     - management request handshake at ``clk_stats`` edges
   * - ``mgmt_write``, ``mgmt_addr``, ``mgmt_wdata``
     - in
     - 1, 8, 32
     - stats
     - write flag, word address, write data
   * - ``mgmt_rvalid``, ``mgmt_rdata``
     - out
     - 1, 32
     - stats
     - read data, one ``clk_stats`` cycle after the accepted read
   * - ``test_clk``
     - in
     - 1
     - test
     - shift clock of all four domains in test mode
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

The block has 434 ports: 152 on the input lanes, 160 on the output lanes, 77 for the management port and
``stats_phase``, seven clocks and resets, six for the test clock and the register, and 32 scan ports.
The output lane signals, ``tx_valid`` included, are launched on the falling edge of ``clk_tx``, and
``mgmt_ready``, ``mgmt_rvalid`` and ``mgmt_rdata`` are launched on the falling edge of ``clk_stats`` (see
`Falling-edge flops`_). ``mgmt_ready`` is high whenever the stats domain is out of reset and neither hold
is on, so the port takes one request in each ``clk_stats`` cycle.

Registers
---------

The management registers are word addressed. A write to a read-only register is ignored, and an address
that is not listed reads 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Access
     - Reset value
   * - ``0x00``
     - control: bit 0 statistics on
     - read, write
     - ``0x1``
   * - ``0x01``
     - default outputs: bits 2i + 1 to 2i the output of lane i when no rule matches
     - read, write
     - ``0xE4`` (lane i to output i)
   * - ``0x02``
     - status: bit 0 statistics busy (clearing after a statistics reset, or a bucket read pending)
     - read
     - 1 until the clear ends
   * - ``0x03``
     - overflow: bit i set when an update of lane i found a bucket at 4,095 packets. Writing 1 to a bit
       clears it.
     - read, write
     - 0
   * - ``0x04``
     - bucket select: bits 7 to 0 bucket, bits 9 and 8 lane, bit 12 clear after reading. A write starts
       the read and is ignored while the statistics are busy.
     - read, write
     - 0
   * - ``0x05``
     - bucket result: the bucket last read, packets in bits 11 to 0 and bytes in bits 31 to 12
     - read
     - 0
   * - ``0x06``, ``0x07``
     - hash key bits 31 to 0, and bits 38 to 32 in bits 6 to 0
     - write, reads 0
     - 0
   * - ``0x10`` + 4r, r = 0 to 7
     - value of rule r
     - read, write
     - 0
   * - ``0x11`` + 4r
     - mask of rule r
     - read, write
     - 0
   * - ``0x12`` + 4r
     - action of rule r: bit 0 enable, bit 1 drop, bits 5 and 4 output, bits 11 to 8 lane mask
     - read, write
     - 0
   * - ``0x40`` + 8i + k, i = 0 to 3, k = 0 to 4
     - counters of input lane i (24 bits): accepted, filtered, FCS errors, framing drops, missed updates
     - read
     - 0
   * - ``0x60`` + 2o, o = 0 to 3
     - packets sent on output o (24 bits)
     - read
     - 0
   * - ``0x61`` + 2o
     - bytes sent on output o (32 bits)
     - read
     - 0

The counters wrap and are cleared only by a statistics reset. To read a bucket you write its number and
lane to ``0x04`` (with bit 12 set to clear it), wait until bit 0 of ``0x02`` is 0, and read ``0x05``. A
read with clear is atomic with the updates, so no packet is lost between the read and the clear. While
packets flow, the value read is the bucket as it stood at one instant between the write to ``0x04`` and
the end of the busy flag. After a read with clear, the updates that follow that instant count in the
cleared bucket, so the value read and a later read of the same bucket together hold every packet.

SRAM map
--------

All twelve SRAMs are ``RM_IHPSG13_1P_256x32_c2_bm_bist`` (416.64 µm by 118.78 µm, 49,488.5 µm²),
instantiated by their kit name in ``ss_bank`` and ``ss_stats``. Their macro area is 593,862 µm². Each
SRAM has ``A_DLY`` tied high, ``A_BIST_EN`` and the other BIST inputs tied low, and ``A_BM`` tied to all
ones.

.. list-table::
   :header-rows: 1

   * - Instance
     - Contents
     - Address
   * - ``gen_output[o].u_bank.gen_slice[s].u_ram``, o = 0 to 3, s = 0, 1
     - lane word 2k + s of bank word k of the packets to output o
     - input lane (2 bits), bank word in the region (6 bits)
   * - ``u_stats.gen_lane[i].u_ram``, i = 0 to 3
     - buckets of input lane i, packets in bits 11 to 0, bytes in bits 31 to 12
     - bucket (8 bits)

The contents of the statistics memories are unknown at power-up, so after each statistics reset the
engine writes zero to all 256 buckets of the four memories at once, which takes 256 stats cycles. Status
bit 0 is 1 meanwhile. Updates that arrive during the clear wait in their queue and are made after it,
and once the queue is full they are missed.

Resets
------

Each domain has one active-low asynchronous reset pin. Besides its own reset, each side of the rx-core
link and of the core-tx link uses a link reset, which either domain's pin requests. The far side of a
link, that is the input lanes with the write sides of their FIFOs or the output lanes with the read sides
of theirs, enters reset at the instant of the request and leaves it through a ``pb_sync`` on its own
clock. The core side of a link enters and leaves reset at ``clk_core`` edges, through an
``ss_link_reset``. Every other reset is asserted asynchronously and released through a ``pb_sync`` reset
synchroniser clocked by its domain. Each reset pin must stay low for at least 1 ns, longer than the
minimum clear pulse of the kit's flop at the slow corner with a clear slew of up to 0.5 ns (0.85 ns), so
that a pulse clears every flop that its pin reaches.

.. list-table::
   :header-rows: 1

   * - Synchroniser
     - Clock
     - Reset input
     - Resets
   * - ``u_link_reset_rx``
     - ``clk_core``
     - ``rst_rx_n`` AND ``rst_core_n``
     - read sides of the input FIFOs, filter, packet assembly
   * - ``u_sync_rst_rx_link``
     - ``clk_rx``
     - request flop of ``u_link_reset_rx``
     - input lanes, write sides of the input FIFOs
   * - ``u_sync_rst_core``
     - ``clk_core``
     - ``rst_core_n``, with the entered flags of both link resets as its data
     - regions, hand-over registers, banks
   * - ``u_link_reset_tx``
     - ``clk_core``
     - ``rst_core_n`` AND ``rst_tx_n``
     - output schedulers, bank read registers, write sides of the output FIFOs
   * - ``u_sync_rst_tx_link``
     - ``clk_tx``
     - request flop of ``u_link_reset_tx``
     - output lanes, read sides of the output FIFOs
   * - ``u_sync_rst_divider``
     - ``clk_core``
     - ``rst_stats_n``
     - divider and ``stats_phase``
   * - ``u_sync_rst_stats``
     - ``clk_stats``
     - ``rst_stats_n``
     - key, counters, statistics engine, management port
   * - ``u_sync_rst_stats_link``
     - ``clk_core``
     - ``rst_stats_n``, with the output of ``u_sync_rst_stats`` as its data
     - write sides of the update queues, counter increments
   * - ``u_sync_settings``
     - ``clk_core``
     - ``rst_core_n``, with the stats domain's settings-loaded bit as its data
     - none. Its output is the settings flag

The flops of every ``pb_sync`` are reset by its reset input AND NOT ``test_mode``, and every flop of each
``ss_link_reset`` is held in reset by ``test_mode`` too (see `Link resets`_). Each synchroniser's output
is held released while ``test_mode`` is 1. Every domain is therefore held in reset at the instant
``test_mode`` falls and leaves reset through its synchroniser, so the functional logic never starts from
the state that the chains shifted in. The divider's reset stops ``clk_stats`` during a statistics reset.
The core side of the statistics link leaves reset only after the stats domain has, so the increments and
updates that the core sends after a reset reach a stats domain that counts them. The key is held at zero
in test mode.

The settings registers (control, default outputs and the rules) have no asynchronous reset. They keep
their values through a statistics reset and take their reset values in the first cycle of the clear that
follows it, when the stats domain also sets its settings-loaded bit. That bit is cleared at once by a
statistics reset and reaches the core through ``u_sync_settings`` as the settings flag. While the flag is
low the filter uses no rule and sends lane i to output i, which are the reset settings, so at power-up
and after a statistics reset the core never sees settings that change between two of its edges. In test
mode the flag is held high, like a released reset, and the filter uses the settings as they stand. A core
reset clears the flag at once. The flag reaches only the packet assembly and the update queues, and the
core reset holds the hand-over registers until the packet assembly has been reset, so the only effect
outside the core is on counting.

Link resets
~~~~~~~~~~~

Each ``ss_link_reset`` holds the four flops below, all on ``clk_core``.

.. list-table::
   :header-rows: 1

   * - Flop
     - Cleared by
     - Next value at a ``clk_core`` edge
     - Drives
   * - ``far_release_q`` (request flop)
     - the link request AND NOT ``test_mode``
     - 1 once the core side is in reset, held until the next request
     - reset of the far side's ``pb_sync``, ``stage_q``
   * - ``stage_q``
     - ``test_mode``
     - ``far_release_q``
     - ``reset_q``
   * - ``reset_q``
     - ``test_mode``
     - ``stage_q``
     - reset of the core side, held released in test mode
   * - ``entered_q`` (entered flag)
     - ``rst_core_n`` AND NOT ``test_mode``
     - 1 once the core side is in reset, held until ``rst_core_n`` falls again
     - data of ``u_sync_rst_core``, ANDed with the other link's flag

The request flop catches a request of any length at once, and the core side enters reset at the second or
third ``clk_core`` edge after it. The request flop is set again at the first edge at which the request
has ended and the core side is in reset, and the core side leaves reset two edges later, at the third
edge after the release at the earliest. The far side is reset by the request flop, so it enters reset
first and leaves it only after the core side has entered reset. The write side of an input FIFO then
stays closed until the read side's alive flag has come back through its synchroniser, which happens only
after the core side has left reset. The core domain leaves reset only after the core sides of both links
have entered theirs, because ``u_sync_rst_core`` takes the entered flags as its data. A pulse on
``rst_core_n`` shorter than a core cycle therefore never releases the regions while the link logic still
holds its state from before the reset.

Region state, the hand-over registers and the bank arbiters are on the core reset, while the logic that
writes and reads the regions is on the core sides of the links. Region state takes from that logic only
single-bit strobes (a pair to write, a commit, a discard and a free), each registered once by a flop on
the core reset, and keeps pointers, lengths and counts in the region's own registers. A packed pair and
its words wait for the bank write in registers on the core reset. From the ``clk_core`` edge after the
core side of a link enters reset, the core reset takes nothing from it: the hand-over registers load no
pair and no verdict, the bank sees no read request, and the regions see no free. Each of these
qualifiers is the link reset itself, the output of ``reset_q``, so their paths are timed like any other, and
the flops that the reset clears may settle at any time while it is held. A link reset requested at any
instant therefore gives each region, bank and hand-over operation whole or not at all. The bank's read
register belongs to the output's link. A region discards by itself a packet that is not committed when
its input's link reset is seen, unless the packet's commit is waiting, which keeps its last pair through
the reset.

Until its own reset, the core side of a link may see the far side's pointer jump back to 0 through its
pointer synchroniser. The jump is caused by the request flop, so ``stage_q`` samples the request no later
than the pointer synchroniser's first stage samples the jump, and the core side enters reset no later
than the edge at which the jumped pointer could first move a word. That word reaches only registers of
the core side, which the reset clears, and from the next edge on the core reset takes nothing from them.
On the output side the free count can go wrong at the same edge, and the first read that it could start
falls where the bank already ignores the output.

Each reset alone
~~~~~~~~~~~~~~~~

Input reset alone (``rst_rx_n``):

* The input lanes, both sides of the input FIFOs and the packet assembly in the core are reset. The input
  lanes and the write sides of their FIFOs are reset at once and the core side at the second or third
  ``clk_core`` edge. Until then the core keeps taking the words already in its FIFOs, so a packet whose
  last word it takes in that time is stored and counted. Other words in the FIFOs are lost, and packets
  that were being written into regions are discarded and not counted.
* Committed packets are kept and sent.
* ``rx_ready`` is low while ``rst_rx_n`` is low. After the release it stays low until the core side of its
  FIFO has left reset (at the third ``clk_core`` edge after the release, later after a pulse that ends
  before the core side has entered reset, see `Link resets`_), its read side's alive flag (set at the
  next edge) has passed a two-stage synchroniser back into the rx domain, and at least four ``clk_rx``
  edges have passed. A word offered in the first cycle after the release is therefore not taken.
* A sender that continues a cut packet sends words without ``rx_sop``, which are dropped.
* The core, the output lanes and the stats domain keep running, and the settings, counters and buckets
  are kept.

Core reset alone (``rst_core_n``):

* The regions are emptied, so all stored packets are lost, including packets already counted as
  accepted. The banks, the filter and packet assembly and the output schedulers are reset. The core domain
  leaves reset at the third ``clk_core`` edge after the release at the earliest, and never before the core
  sides of both links have entered reset.
* Both links are reset. The input lanes are handled as for an input reset. The output lanes and both
  sides of the output FIFOs are reset, so ``tx_valid`` is low from the instant of the assertion, a packet
  being sent stops without its last word, and packets in the output FIFOs are lost.
* The update queues and counter increments belong to the statistics reset, so the packets that were
  counted before the reset reach their counters and buckets.
* The settings, counters, buckets and management port are kept, and ``clk_stats`` and ``stats_phase``
  keep running.

Output reset alone (``rst_tx_n``):

* The output lanes, both sides of the output FIFOs and the output schedulers are reset. The output lanes
  and the read sides of their FIFOs are reset at once, so ``tx_valid`` is low from the instant of the
  assertion and a packet being sent stops without its last word. The core side is reset at the second or
  third ``clk_core`` edge.
* A packet whose last word has entered an output FIFO before the core side is reset counts as sent and is
  lost if it had not left the port. That is at most three packets for each output. The core side starts no
  bank read on a free count that the jump of the far side's pointer has corrupted, so the FIFO's 16 words
  and the port register's one word hold at most the last word of one packet and two whole packets of 8
  words.
* Any other packet that an output was reading from its region stays there and is sent again from its first
  word after the reset.
* ``tx_valid`` stays low for at least four ``clk_tx`` edges after the release.
* The input lanes keep accepting and the core keeps storing packets until regions fill, and the
  counters, buckets and settings are kept.

Statistics reset alone (``rst_stats_n``):

* The key, the counters, the overflow flags and the statistics engine return to their reset values, and
  the statistics memories are cleared (see `SRAM map`_). The settings registers take their reset values
  in the first cycle of the clear.
* From the fourth ``clk_core`` edge after the assertion at the latest, the filter decides with no rule
  and sends lane i to output i. A header decided before that edge uses the old settings, whole.
* ``mgmt_ready``, ``mgmt_rvalid`` and ``stats_phase`` are low during the reset. ``clk_stats`` restarts
  at the third ``clk_core`` edge after the release, and ``mgmt_ready`` is high from the fourth
  ``clk_stats`` edge after the release, the ninth ``clk_core`` edge.
* The core side of the statistics link leaves reset at the seventh ``clk_core`` edge after the release.
  Packets that end before then are not counted.
* The input lanes, the core and the output lanes keep running.

A receiver must treat ``tx_sop`` inside a packet as the end of a truncated packet. Counting is not
guarded against a reset edge. A reset edge that falls inside the setup window of a counter increment can
lose that count or add a wrong one, so a domain should only be reset in mid-traffic where miscounting the
packet in transfer at that instant is acceptable.

Reset-domain check
~~~~~~~~~~~~~~~~~~

You check the rules above on the flow's synthesised netlist of each configuration with the reset-domain
check of the sign-off checks (``scripts/reset_domain``) and the configuration
``tests/cases/stream_switch/flow/reset_domain.cfg``. It fails on any register or SRAM input that a reset
pin can change within a cycle without also clearing the register behind that input. The bank SRAMs are
on the core reset and the statistics SRAMs on the statistics reset. The check accepts only the counting
paths of `Limits`_, from the core reset into the counter increments and the update queues and from the
statistics reset into the bucket of an update, and prints how many inputs each acceptance covers.

Falling-edge flops
------------------

The kit has no falling-edge flop, so each of these is a rising-edge cell behind an inverter. Each port
register copies a rising-edge register, so the two agree at every rising edge, and the handshake uses
the rising-edge register. The neighbours are clocked by the chip's clock tree, which meets the block's
registers only to within the chip's skew. Launching on the falling edge gives a neighbour about half a
period of hold margin against that skew, and its cost in setup is covered by the budgets in
`Constraints`_.

.. list-table::
   :header-rows: 1

   * - Domain
     - Flops
     - Reason
   * - core
     - ``phase_q`` (1)
     - ``stats_phase`` is stable around the rising edge of ``clk_core`` that it marks.
   * - stats
     - ``u_settings.port_ready_q``, ``u_settings.port_rvalid_q``, ``u_settings.port_rdata_q`` (34)
     - The neighbour is on ``clk_core``, and the stats registers meet it only after the divider's gate
       and the stats branch of the tree. Launched on the falling edge of ``clk_stats``, the outputs change
       half a core period after the stats edge, whatever that branch's offset.
   * - tx
     - ``gen_output[o].u_tx_lane.port_*_q`` (39 for each lane, 156 in all)
     - The receiver on each output lane gets a word that changes half a tx period away from its capturing
       edge.

Dont-touch flops
----------------

The flops below are dont-touch. The flow keeps their cells and connections as synthesis made them and
leaves them out of the chains. They are marked in the RTL by the attribute ``(* dont_touch = "true" *)``
on the modules ``pb_sync`` and ``ss_link_reset`` and on the declaration of the key register, and the flow
takes its marks from there.

.. list-table::
   :header-rows: 1

   * - Flops
     - Count
     - Reason
   * - ``sync_stage`` in each ``pb_sync`` instance (``u_sync_*``)
     - 162 (66 in the input FIFOs, 82 in the output FIFOs, 14 in the seven reset and flag synchronisers)
     - A scan cell's input multiplexer and a chain link on the output would slow the first stage and
       shorten the time that its output has to resolve. The two stages must stay a pair of plain flops,
       placed next to each other.
   * - the four flops of each ``ss_link_reset`` (``u_link_reset_rx``, ``u_link_reset_tx``)
     - 8
     - ``stage_q`` and ``reset_q`` synchronise the request flop and must stay plain flops, as above. The
       request flop and the entered flag are cleared by the reset pins, and all four are held in reset in
       test mode, so none of them could shift.
   * - ``u_settings.key_q``
     - 39
     - The hash key is a secret. A chain would shift it out to a tester and let a tester set it. It is
       also held at zero in test mode, so capture cycles cannot observe it through the hash.

The four FIFOs on one link have equal alive flags on their read sides, so synthesis keeps one flag for each
link and one synchroniser for it, and each link has 6 synchroniser flops fewer than its four FIFOs would
have alone.

No placement region holds them. The synchronisers sit between the two sides of their FIFO or at the
logic that their reset serves, and the key register sits among the hash logic of the four input lanes,
so they all lie among the scan flops, where the chains run. The stitch has to pass between them without
touching them.

Clock gates
-----------

Each management register word that a write loads whole (control, default outputs, the two key words,
and the value, mask and action of each rule, 28 words in all) loads on its own gated clock, made by an
``hp_clock_gate``. Its ``GATE`` is the write strobe of that word, or for the settings words also the
first cycle of the clear, and its ``SCE`` is scan enable, so the gate is open in shift mode. The flops
behind each gate take ``mgmt_wdata`` directly, forced to the word's reset value in the cycle of the
clear. The overflow flags and the bucket select are ordinary registers with an enable, because a write to
them does more than load them. One more gate makes ``clk_stats`` (see `Divided clock`_).

Test-control register
---------------------

The test-control register ``u_tcr`` is the packet buffer's ``pb_tcr``, which follows the test control
block of "An improved Test Control Architecture and Test Control Expansion for Core-Based System Chips"
(section 2). Its serial port and loading sequence are described in the packet buffer's specification. It
is asynchronously reset into functional mode and is never part of a scan chain.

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
     - scan enable, kept as net ``scan_enable`` for the scan flops, and the test enable of the 28
       management clock gates
   * - 1
     - ``test_mode``
     - 0
     - 1
     - selects ``test_clk`` in the four clock muxes, opens the divider's gate, forces the phase signal to
       1, holds every synchroniser in reset with its output released and the settings flag high, and
       holds the key at zero
   * - 2
     - ``in_hold``
     - 0
     - 1
     - forces ``rx_valid``, ``tx_ready`` and ``mgmt_valid`` to 0 inside the block and ``rx_ready``,
       ``tx_valid`` and ``mgmt_ready`` to 0 at the ports
   * - 3
     - ``out_hold``
     - 0
     - 1
     - does what ``in_hold`` does, and forces ``mgmt_rvalid`` and ``stats_phase`` to 0

Either hold closes both ends of every handshake, so neither the block nor a neighbour sees a transfer
that the other does not make. A word waiting at an output lane stays in its port register and is sent
once the holds are off, and a word offered at an input lane stays with its sender. ``out_hold`` also
hides a read response, so a read accepted just before it is set gets no ``mgmt_rvalid``. Data outputs are
not held. You change the holds only with the functional traffic stopped.

You change ``test_mode`` only while ``test_clk`` is stopped, because the clock muxes are plain
``sg13g2_mux2_2`` cells that can cut a pulse when they switch. Leaving test mode, by a load or by
``tcr_rst_n``, puts every domain through its reset (see `Resets`_).

The clock muxes are ``pb_clock_mux`` instances ``u_clock_mux_rx``, ``u_clock_mux_core``,
``u_clock_mux_stats`` and ``u_clock_mux_tx``, each around the kit cell ``sg13g2_mux2_2`` with ``A1``
``test_clk`` and ``S`` ``test_mode``. ``u_clock_mux_core`` and ``u_clock_mux_stats`` both take
``clk_core`` on ``A0``, and ``u_clock_mux_stats`` drives the divider's gate. In shift mode the gate
passes every pulse of ``test_clk``, so all four domains shift on the test clock.

Constraints
-----------

The constraints are in ``tests/cases/stream_switch/flow``, arranged by clock and interface as the other
blocks' are. ``flow.sdc`` is for the implementation flow, ``func.sdc`` and ``shift.sdc`` are for
sign-off's two modes, and ``clutha.setup`` asks for 16 chains.

The period search varies the core period. The rx and tx periods follow at 1.28 and 1.32 times it, the
ratios of the first targets, so that the rates hold at each period that the search tries, and
``clk_stats`` follows at twice it. ``clk_stats`` is a generated clock on ``u_gate_divider.u_icg/GCLK``,
made with ``-edges {1 2 5}`` of ``clk_core``, and the flow SDC also defines ``test_clk_stats`` on the
same pin as ``test_clk`` divided by one, with ``-add``, as the header parser's flow SDC does for its
divided clock. The test and register clocks stay at 20 ns.

Paths between ``clk_rx`` or ``clk_tx`` and ``clk_core`` carry only FIFO storage read under the pointer
protocol and Gray pointers into synchronisers, so each direction is bounded to the shorter of its two
periods with ``-ignore_clock_latency``, and its hold check is dropped. Paths between ``clk_core`` and
``clk_stats`` are timed.

Port budgets
~~~~~~~~~~~~

Each neighbour is taken to sit on the chip's clock tree at the mean arrival of the block's registers on
the neighbour's own clock, which is how sign-off times a block's ports. Every port is therefore
constrained against its neighbour's clock at that mean arrival, with ``-max`` and ``-min`` set apart. The
``-min`` of 0 assumes a neighbour with no clock-to-output delay, which covers the chip's skew between
the neighbour and that mean. The figures in this table are assumed, not measured, and T is the period of
the clock in the second column.

.. list-table::
   :header-rows: 1

   * - Ports
     - Neighbour's clock
     - Block's register edge
     - ``-max``
     - ``-min``
   * - ``rx_valid``, ``rx_data``, ``rx_sop``, ``rx_eop``, ``rx_bytes`` (in)
     - ``clk_rx``
     - rising, captures
     - 0.3 T
     - 0
   * - ``rx_ready`` (out)
     - ``clk_rx``
     - rising, launches
     - 0.3 T
     - 0
   * - ``tx_ready`` (in)
     - ``clk_tx``
     - rising, captures
     - 0.3 T
     - 0
   * - ``tx_valid``, ``tx_data``, ``tx_sop``, ``tx_eop``, ``tx_bytes``, ``tx_source`` (out)
     - ``clk_tx``
     - falling, launches
     - 0.1 T
     - 0
   * - ``stats_phase`` (out)
     - ``clk_core``
     - falling, launches
     - 0.1 T
     - 0
   * - ``mgmt_valid``, ``mgmt_write``, ``mgmt_addr``, ``mgmt_wdata`` (in)
     - ``clk_core``, one transfer in two cycles
     - ``clk_stats`` rising, captures
     - 0.6 T
     - 0
   * - ``mgmt_ready``, ``mgmt_rvalid``, ``mgmt_rdata`` (out)
     - ``clk_core``, one transfer in two cycles
     - ``clk_stats`` falling, launches
     - 0.6 T
     - 0

The management port is timed against ``clk_core`` because its neighbour has no other clock, and a
transfer takes two core cycles. Its inputs carry a setup multicycle of 2 and a hold multicycle of 1
(``-start``) into ``clk_stats``, so setup is timed over two core periods and hold against the capturing
edge itself. Its outputs carry the same multicycles with ``-end``, so setup runs from the falling edge of
``clk_stats`` to the next stats edge and hold is checked against the stats edge before the launch. Both
relations were checked with OpenSTA on a small netlist of kit cells. Without them an input would be timed
for setup over one core period, and an output would be required at the next core edge.

A falling-launched output leaves the block half a period minus its ``-max`` from its launching edge,
0.4 T. At the slow corner its path is at most the port register's offset from the mean arrival (0.5 ns,
the most that sign-off's clocks check allows beside macros), the clock-to-output delay of
``sg13g2_sdfrbp_1`` (0.56 ns at 0.3 ns slew and 10 fF), the hold gate (``sg13g2_and2_1``, 0.26 ns), the
port buffer (``sg13g2_buf_4``, 0.25 ns) and 0.1 ns of wire. That is 1.67 ns, 1.75 ns with the 5% derate
and 1.90 ns with the setup uncertainty of 0.15 ns. 0.4 T covers it for T from 4.75 ns, below the bank's
floor of about 6.1 ns on the core period, so neither ``stats_phase`` nor the tx outputs set the period.
At that floor ``stats_phase`` keeps 0.54 ns of margin. The management outputs have 1.5 core periods from
their launch less 0.6 T, 0.9 core periods, which also covers the stats branch's offset from the core
tree. The period-search record reports the worst slack of these ports at each period tried.

Shift mode
~~~~~~~~~~

``shift.sdc`` sets case analysis on scan enable and test mode but leaves both port holds free, because
the holds make the management gates' enables constant 0 and OpenSTA then passes no clock through the
gates. The forced holds belong to the engine's trace alone, which models a gate from its Liberty clock
gating kind and so sees it open. Shift-mode timing and the engine's timing export take the holds free. A
shift SDC that forced them would leave the 585 scan flops behind the settings gates without a clock, and
their chain links untimed. A copy of ``shift.sdc`` with the holds forced must therefore stop the timing
export, with its error about a clock-tree pin without an arrival, and fail sign-off's constrained check
on the unclocked registers.

As in the other blocks' shift SDCs, the functional capture checks are bounded to the divided clock's
period and their hold checks dropped, selected by cell type and pin. They are the ``D`` pins of the scan
flops and of every plain flop that the test clock reaches, the clock gates' ``GATE`` pins and the SRAM
inputs. The plain flops include the first stages of the synchronisers, whose Gray pointers become
same-clock paths between the tree's branches in shift mode and whose ``D`` connections cannot take a
delay cell. A bound rather than a false path keeps the paths from the free port holds constrained. The
judge's proof of the shift-mode exceptions backs the exclusion, and a flow check fails on any shift-mode
hold endpoint at a dont-touch flop's ``D`` pin.

Stock stitcher setting
~~~~~~~~~~~~~~~~~~~~~~

In no-mix mode the stock stitcher groups scan flops by the first clock that OpenSTA sees at the clock
pin and cuts each group into chains of at most L flops (``-max_length``). With the scan flop counts of
`Size`_ (rx 1,340, core 5,029, stats 1,500 and tx 349, F = 8,218 in all), L = ceil(F / 16) = 514 gives
17 chains, and the shortest L that gives 16 is 559 (ceil(5,029 / 9)), with 3, 9, 3 and 1 chains. The
baseline's longest chain then misses the balance bar of ceil(F / N) + 1 = 515 by 44 flops. The figures
come from the synthesised netlist and are recomputed before the block is frozen.

Floorplan
---------

The die is 1,840 µm by 1,231 µm, with the core from 19.68 µm to 1,820.16 µm and from 18.90 µm to
1,209.60 µm, which holds 315 rows of 3.78 µm. The core's corners lie on the site grid, where the flow would
otherwise move them, and the core reaches just past the SRAM bands, which run from 20 µm to 1,820 µm. Coordinates below are on the die, and each is the lower-left corner
of a macro. The SRAMs are placed by ``macros.tcl`` with a 10 µm halo, and each row of SRAMs is covered by
a placement blockage that spans its macros, the gaps between them and their halos. ``sram_blockages.tcl``
draws those blockages after the macro placer, which counts a blockage over a halo twice and would find no
room for the cells.

.. list-table::
   :header-rows: 1

   * - Row
     - SRAMs
     - x (µm)
     - y (µm)
     - Orientation
   * - top band
     - ``u_stats.gen_lane[0..3].u_ram``
     - 20, 480.80, 942.08, 1,403.36
     - 1,089.74
     - R0, pins facing down
   * - upper middle
     - ``gen_output[0].u_bank.gen_slice[0..1].u_ram``
     - 493.28, 929.60
     - 632.36
     - MX, pins facing up
   * - lower middle
     - ``gen_output[1].u_bank.gen_slice[0..1].u_ram``
     - 493.28, 929.60
     - 473.60
     - R0, pins facing down
   * - bottom band
     - ``gen_output[2]`` and ``gen_output[3]``, slices 0 and 1
     - 20, 480.80, 942.08, 1,403.36
     - 20
     - MX, pins facing up

The two middle rows stand back to back, with their pins facing away from each other into the logic
above and below. Between their halos, from 602.38 µm to 622.36 µm, runs a channel four rows high
(rows 155 to 158, 604.80 µm to 619.92 µm) and 873 µm long, from the left end of the middle rows at
483.28 µm to 1,356.24 µm. There a hard placement blockage, 60 µm wide, covers the full height of the
middle rows and their halos (x from 1,356.24 µm to 1,416.24 µm, y from 463.60 µm to 761.14 µm), so the
channel is open to cells at its left end only.

The two macros of a middle row are 19.68 µm apart (x from 909.92 µm to 929.60 µm). Their halos close that
gap to cells, and ``macros.tcl`` closes it to wires with a routing blockage on Metal2 to Metal4 over the
height of each middle row (y from 473.60 µm to 592.38 µm and from 632.36 µm to 751.14 µm). The floorplan
then gives the stitcher places where placement distance and routed length differ:

* The flow routes on Metal2 to Metal5, of which Metal2 and Metal4 run vertically. The SRAMs block Metal1
  to Metal4 and the routing blockages close the gaps, so no vertical wire crosses a middle row between
  493.28 µm and 1,346.24 µm. A flop in the middle of the channel, near x = 920 µm, and a flop just above
  the upper middle row are about 150 µm apart in Manhattan distance, but a wire between them runs about
  430 µm along the channel to either end of the middle rows, up and back, about 1,000 µm in all.
* A placement blockage keeps cells out but lets wires through. A flop at the right end of the channel and
  a flop just right of the blockage are about 70 µm apart by wire, but a stitcher that takes the
  blockage for an obstacle sees the channel's only way out at its far end, and a path of about
  2,100 µm.
* The channel is 19.98 µm between the halos, more than twice the 7.56 µm pitch of clutha-scan's distance
  grid, so the grid keeps it open wherever its origin falls.

Whether the channel holds flops is up to the placer. The register stages that feed both middle banks
(the packed bank writes of the four input lanes) are drawn towards it, and the placement record counts
the scan flops and the dont-touch flops in the channel. A check on the routed database counts the wires
that cross a middle row between its ends, and fails on any.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - core, rows of 3.78 µm
     - 1,800.48 × 1,190.70 µm, 315 rows
   * - SRAM macro area
     - 593,862 µm²
   * - free area (rows outside the SRAM rows, their blockages and the blockage at the channel's end,
       counted row by row on the site grid of the floorplan that the flow's scripts make)
     - 1,398,382 µm²
   * - standard cells after scan substitution, estimated from the synthesised netlist without its buffers
       (780,060 µm²) and 18.86 µm² for each scan flop, as measured on the reduced block
     - 935,000 µm²
   * - utilisation of the free area
     - 66.9%
   * - utilisation of the core, SRAMs included
     - 71.3%

The die is sized again from the synthesised area, keeping the arrangement and the channel, if the
utilisation of the free area falls outside 62% to 68%. Placement uses a density of 0.70, as the other
blocks do.

``pins.tcl`` places each port on the left or right edge of the die, in the ranges below. It takes the
ranges from the block's flow configuration, so one script serves both configurations, and a check after
the floorplan compares the placed pins with these tables.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Count
     - Range
   * - left
     - input lanes, ``clk_rx``, ``rst_rx_n``, ``clk_core``, ``rst_core_n``, ``rst_stats_n``, ``test_clk``,
       the register's serial port, ``scan_in``
     - 179
     - y from 170 µm to 1,070 µm
   * - right
     - output lanes, ``clk_tx``, ``rst_tx_n``, ``scan_out``
     - 178
     - y from 170 µm to 760 µm, ``scan_out`` as below
   * - right
     - the management port and ``stats_phase``, near the statistics logic
     - 77
     - y from 780 µm to 1,070 µm

``scan_in[k]`` and ``scan_out[k]`` are placed at y = 170 + 60k µm on their edges, from 170 µm to
1,070 µm. That spreads the chains' ends over the logic rows between the bottom and top SRAM bands, which
with their halos reach 148.78 µm and begin at 1,079.74 µm.

Reduced configuration
---------------------

The wrapper ``stream_switch_reduced`` in ``stream_switch_reduced.sv`` has the same port names and sets
these parameters of ``stream_switch``. It keeps every clock, crossing, reset, falling-edge group and
dont-touch group of the full block, and the back-to-back SRAMs with the channel and the blockage, at
about a tenth of its size.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Full
     - Reduced
   * - ``NUM_LANES``
     - 4
     - 1
   * - ``LANE_BYTES`` (bytes in a lane word, so SRAMs per bank is half of it)
     - 4
     - 2
   * - ``NUM_RULES``
     - 8
     - 1
   * - ``RX_FIFO_DEPTH``, ``TX_FIFO_DEPTH``
     - 8, 16
     - 4, 4
   * - ``REGION_PACKETS``
     - 4
     - 2
   * - ``PACKET_COUNT_BITS``, ``BYTE_COUNT_BITS``
     - 24, 32
     - 8, 8
   * - ``NUM_SCAN_CHAINS``
     - 16
     - 4
   * - SRAMs
     - 8 bank, 4 statistics
     - 1 bank, 1 statistics

In the reduced block a lane word has 16 bits, so a packet of 8 to 64 words is 15 to 128 bytes long,
``rx_bytes`` and ``tx_bytes`` are 1 bit (0 for two valid bytes, 1 for one), and the key has 23 bits (bits
15 to 0 in ``0x06``, bits 22 to 16 in bits 6 to 0 of ``0x07``). A bank word still holds two lane words,
in one SRAM, and a region still holds 128 lane words. ``tx_source`` is 1 bit and always 0, and the lane
and output numbers are 0 bits wide, so their register fields read 0 and a rule's lane mask has one bit.
With one writer and one reader for each bank and shallow FIFOs, the rates of `Clock domains and rates`_
do not apply, and its tests run without the rate checks.

CI does not take the reduced block through the flow, because a routed pass of a block of about 9,500
cells took 17 minutes on 15 cores (design review, "Review of the stream switch plan"). It is sized for
development runs outside CI, where one routed pass must take under 10 minutes on 6 cores. The reduced
packet buffer, of about 4,300 cells with two SRAMs, goes from synthesis to a routed database in about 8
minutes on 4 cores (run record "Reduced packet buffer: link hold slack from prediction to sign-off"). The
first development run of this block records its own time.

The reduced die is 640 µm by 517 µm, with the core from 20.16 µm to 619.68 µm and from 18.90 µm to
495.18 µm (126 rows). The bank SRAM ``gen_output[0].u_bank.gen_slice[0].u_ram`` sits at (90.08 µm, 118.28 µm) in
R0 with its pins facing down, and the statistics SRAM ``u_stats.gen_lane[0].u_ram`` at (90.08 µm,
277.04 µm) in MX with its pins facing up, back to back. Between their halos, from 247.06 µm to
267.04 µm, runs a channel of four rows (rows 61 to 64, 249.48 µm to 264.60 µm). A placement blockage
60 µm wide closes its right end (x from 516.72 µm to 576.72 µm, y from 108.28 µm to 405.82 µm). Each
macro is one piece, so no vertical wire crosses the middle between 90.08 µm and 506.72 µm. The free area
is 141,843 µm², and the 91,371 µm² of standard cells after scan substitution in the floorplan fill 64.4% of
it. The SRAM macro area is 98,977 µm².

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Count
     - Range
   * - left
     - input lane, ``clk_rx``, ``rst_rx_n``, ``clk_core``, ``rst_core_n``, ``rst_stats_n``, ``test_clk``,
       the register's serial port, ``scan_in``
     - 36
     - y from 60 µm to 460 µm
   * - right
     - output lane, ``clk_tx``, ``rst_tx_n``, ``scan_out``
     - 28
     - y from 60 µm to 240 µm, ``scan_out`` as below
   * - right
     - the management port and ``stats_phase``
     - 77
     - y from 280 µm to 480 µm

``scan_in[k]`` and ``scan_out[k]`` are placed at y = 80 + 110k µm (80 µm to 410 µm), beside the logic
strips to the left of the SRAMs and to the right of the blockage.

Size
----

The cells, flops and clock gates below come from ``tests/cases/stream_switch/flow/count_cells.sh
stream_switch`` (or ``stream_switch_reduced``), which runs the same Yosys steps as the other blocks' count
scripts. Buffers are excluded and the SRAMs are counted apart. The scan, dont-touch and falling-edge flops
are counted on the flow's synthesised netlist, by name and by the clock at each flop's clock pin.

.. list-table::
   :header-rows: 1

   * - Top
     - Cells
     - Flops
     - Scan flops (F)
     - Dont-touch flops
     - Falling-edge flops
     - Clock gates
     - SRAMs
   * - ``stream_switch``
     - 36,801
     - 8,435
     - 8,218
     - 209
     - 191
     - 29
     - 12
   * - ``stream_switch_reduced``
     - 3,527
     - 893
     - 812
     - 73
     - 56
     - 7
     - 2

The flops that are neither scan flops nor dont-touch are the test-control register's eight. The reduced
block has one clock gate fewer than its seven register words and the divider would suggest, because its
default-outputs word has no bit. The function sets the size, and nothing is added to reach it. Mapped
module by module, most of the cells are in the eight FIFOs (12,400 cells, of which 3,616 flops hold FIFO
words), the core sides of the four input lanes with their filter and hash (7,200 cells) and their frame
checks (2,200 cells), the sixteen regions (4,300 cells) and the settings with the counters and the
management read multiplexer (4,300 cells).

The full block's scan flops split into rx 1,340, core 5,029, stats 1,500 and tx 349. Its 16 chains hold
ceil(8,218 / 16) = 514 flops, six of them 513, and the balance bar is 515. The reduced block's split is
rx 117, core 413, stats 234 and tx 48, and its 4 chains hold 203 flops each, against a bar of 204.

Smoke test
----------

The testbench ``tests/cases/stream_switch/tb/stream_switch_tb.sv`` (top ``stream_switch_tb``) and the
reduced top ``stream_switch_reduced_tb`` drive the block through its ports only, against a reference
model in the bench. They use the kit's SRAM Verilog model with ``FUNCTIONAL`` defined, the packet
buffer's model of ``sg13g2_mux2_2`` and the header parser's model of ``sg13g2_slgcp_1``, and set no DUT
parameter, use no DPI and write no file. ``tests/cases/stream_switch/tb/run_smoke.sh`` builds each top
with ``verilator --binary --timing --assert``, runs the tests one by one, prints the bench's progress and
exits non-zero if a build fails or a run does not end with ``BENCH PASS``.

CI runs the smoke test only: the full top with ``traffic``, ``arbitration``, ``resets`` and ``tcr`` at the
default seed, which must finish in under a minute with its build. The other tests and the reduced top
run with ``TESTS=all`` outside CI.

.. list-table::
   :header-rows: 1

   * - Test
     - What it checks
   * - ``traffic``
     - registers, random packets on every lane with stalls and faults, delivery in order with the right
       ``tx_source`` and ``tx_bytes``, counters and buckets, bucket reads in traffic
   * - ``arbitration``
     - four inputs writing one bank, with the committing input last in the round-robin order
   * - ``rates``
     - the rates of `Clock domains and rates`_, at the bound Tc = 0.8 Tt among others (full block only)
   * - ``resets``
     - each reset alone while idle and in mid-traffic, with an access in the first cycle after each
       release, and the rounds named in the reset rules above
   * - ``crossings``
     - clock ratios from 0.5 to 1.0 in both directions with drifting periods, increment bursts
   * - ``tcr``
     - the register's serial port, each hold alone, test mode, shift mode and leaving test mode
   * - ``saturation``
     - a bucket filled to 4,095 packets, the overflow flag and a read with clear
   * - ``workload``
     - 300 packets for sign-off's power window

Limits
------

* A reset edge inside the setup window of a counter increment or of a statistics update can miscount
  the packet in transfer or count it in a wrong bucket. These are the only paths that the reset-domain
  check accepts.
* A bucket read while packets flow returns the bucket at an instant that the ports do not show, within
  the bounds given under `Registers`_.
* The rates apply to the full block only.
