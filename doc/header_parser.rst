Header parser test block
========================

The header parser is the second test block that clutha-scan is developed on. It takes Ethernet frames in
on a 32-bit input port, parses their layer 2 to layer 4 headers as the words stream past, and hands one
parse record per frame to a classifier. The classifier hashes the addresses and ports, matches the record
against eight programmable rules, keeps counters and per-bucket statistics in SRAM, and presents one
result per frame on a result port. The parser runs on the main clock ``clk``. The classifier runs on a
clock divided by two from it inside the block. Each of the two clocks passes its own test-clock mux, and a
small test-control register, loaded over its own serial port, switches the block between functional mode
and shift mode.

The RTL is in ``tests/cases/header_parser/rtl`` and its file list, in compile order and relative to the
repository root, is ``tests/cases/header_parser/rtl/files.f``. The list takes the synchroniser, the
clock-mux wrapper and the test-control register from the packet buffer's RTL. The top module is
``header_parser``, and the wrapper ``header_parser_reduced`` gives the reduced configuration (see
`Reduced configuration`_).

Function
--------

A frame is a sequence of 32-bit words from a word with ``in_sop`` to a word with ``in_eop``. Bytes are
little-endian within a word (byte 0 of the frame is ``in_data[7:0]`` of the first word), and ``in_bytes``
on the last word gives the number of valid bytes, with 0 meaning all four. A frame starts at the
destination address and ends with its four-byte frame check sequence. Header fields are big-endian, as on
the wire. In every rule below, a byte past the end of the frame reads as zero, and n is the frame's length
in bytes.

A word without ``in_sop`` outside a frame is dropped. A word with ``in_sop`` inside a frame abandons the
unfinished frame, which gives no result, and starts the new one.

The parser reads each frame in this order:

* **Tags.** The frame has a tag if bytes 12 and 13 hold 0x8100 or 0x88A8, and a second tag if it has a
  tag and bytes 16 and 17 hold 0x8100. The EtherType is then taken from bytes 12, 16 or 20, and the
  network header starts at B = 14, 18 or 22. A third tag leaves 0x8100 as the EtherType, which is neither
  IPv4 nor IPv6.
* **IPv4** (EtherType 0x0800). With IHL the header length in words and L the total length, the header is
  in error if the version is not 4, IHL is below 5, L is below 4 × IHL, or B + L + 4 > n. The packet ends
  at E = B + L and the transport header starts at B + 4 × IHL. The packet is a fragment if MF is set or
  the fragment offset is not zero.
* **IPv6** (EtherType 0x86DD). The header is in error if the version is not 6 or B + 40 + P + 4 > n, with
  P the payload length, and the packet ends at E = B + 40 + P. The parser then follows the next-header
  chain from B + 40. A hop-by-hop (0), routing (43) or destination-options (60) header is skipped with
  its length field (8 × (length + 1) bytes), at most ``EXTENSION_LIMIT`` of them (3) and only while the
  header starts inside the frame. If the chain ends beyond E, the header is in error. A fragment header
  (44) ends the chain and marks the packet as a fragment. If the chain still names an extension header
  after the limit, the result has the extension-limit flag and no transport header.
* **Transport.** For a valid IPv4 or IPv6 packet that is not a fragment and did not reach the extension
  limit, protocol 6 is TCP if 20 header bytes fit before E, and protocol 17 is UDP if 8 bytes fit. Only
  then are the ports, the TCP flags (byte 13) and the transport offset reported.
* **Checksums.** The IPv4 header checksum is checked for every valid IPv4 packet. The TCP or UDP checksum
  is checked over the pseudo header and the segment up to E, except for IPv4 UDP with a zero checksum and
  for IPv6 packets with a routing header, whose final destination may not be the one in the header. An
  IPv6 UDP checksum of zero is checked and fails. The frame check sequence is checked over all n bytes,
  and a frame shorter than four bytes fails it. A frame shorter than 64 bytes is a runt.

The parse record that each frame leaves carries the result fields below and the source and destination
addresses, which the classifier needs for the hash.

.. list-table::
   :header-rows: 1

   * - Result field
     - Width
     - Content
   * - ``res_flags``
     - 16
     - flags, see the next table
   * - ``res_length``
     - 16
     - n, saturated at 65,535
   * - ``res_vlan``
     - 16
     - first tag's control field, 0 without a tag
   * - ``res_protocol``
     - 8
     - IPv4 protocol, or the IPv6 next header where the chain stopped, 0 unless the IPv4 or IPv6 flag is
       set
   * - ``res_tos``
     - 8
     - IPv4 type of service or IPv6 traffic class, 0 unless the IPv4 or IPv6 flag is set
   * - ``res_source_port``, ``res_destination_port``
     - 16, 16
     - transport ports, 0 without the transport flag
   * - ``res_tcp_flags``
     - 8
     - TCP flags, 0 if not TCP
   * - ``res_l4_offset``
     - 16
     - byte offset of the transport header, 0 without the transport flag
   * - ``res_hash``
     - 32
     - flow hash, 0 unless the IPv4 or IPv6 flag is set (see `Classification`_)
   * - ``res_rule_hit``, ``res_rule``
     - 1, 3
     - a rule matched, and which rule (0 without a match)
   * - ``res_queue``, ``res_drop``
     - 3, 1
     - queue for the frame, and the matched rule's drop flag (0 without a match)

.. list-table::
   :header-rows: 1

   * - Flag
     - Name
     - Set when
   * - 0
     - tag
     - the frame has at least one tag
   * - 1
     - double tag
     - the frame has two tags
   * - 2, 3
     - IPv4, IPv6
     - the EtherType names the protocol and the header has no error
   * - 4, 5
     - TCP, UDP
     - see Transport above
   * - 6
     - fragment
     - the packet is a fragment
   * - 7
     - transport
     - TCP or UDP
   * - 8
     - FCS error
     - the frame check sequence is wrong
   * - 9
     - error strobe
     - ``in_error`` was high with any word of the frame
   * - 10
     - runt
     - n < 64
   * - 11
     - network error
     - the IPv4 or IPv6 header is in error
   * - 12
     - IPv4 checksum error
     - the header of a valid IPv4 packet does not sum to 0xFFFF
   * - 13
     - checksum checked
     - the transport checksum was checked
   * - 14
     - checksum error
     - the checked transport checksum is wrong
   * - 15
     - extension limit
     - the IPv6 chain names an extension header after ``EXTENSION_LIMIT`` of them

The parser passes every frame on, errors included, so that the receiver decides what to drop.

Classification
~~~~~~~~~~~~~~

The hash is the receive-side scaling hash with the Toeplitz function, as "Verifying the RSS Hash
Calculation" defines it, over the source address, the destination address and, with the transport flag,
the source and destination ports. IPv4 uses four-byte addresses and IPv6 sixteen-byte ones. The 40-byte
key resets to the key of that document, so the figures in its table apply after reset. The classifier
takes 36 tuple bits a cycle over eight cycles.

Each of the eight rules compares a 64-bit key built from the record under its mask. The lowest-numbered
enabled rule whose key equals its value in the bits where the mask is 1 matches. The frame then takes
the rule's queue and drop flag. Without a match it takes queue ``res_hash[2:0]`` when spreading is on, or
the default queue.

.. list-table::
   :header-rows: 1

   * - Key bits
     - Field
   * - 63 to 58
     - fragment, UDP, TCP, IPv6, IPv4 and tag flags, in that order
   * - 57 to 46
     - VLAN ID, ``res_vlan[11:0]``
   * - 45 to 40
     - DSCP, ``res_tos[7:2]``
   * - 39 to 32
     - ``res_protocol``
   * - 31 to 16
     - ``res_source_port``
   * - 15 to 0
     - ``res_destination_port``

Eight counters and one hit counter per rule count the results as they are made. With statistics on, the
classifier also adds one packet and n bytes to bucket ``res_hash[7:0]`` of the statistics memory. Every
counter wraps.

Clock domains and rates
-----------------------

.. list-table::
   :header-rows: 1

   * - Domain
     - Clock, reset
     - Contents
     - Testbench period
   * - parse
     - ``clk``, ``rst_parse_n``
     - input port, parser, write side of the record FIFO, the divider and ``class_phase``
     - 5 ns
   * - class
     - ``clk`` divided by two, ``rst_class_n``
     - read side of the record FIFO, hash, rules, settings, counters, statistics RAMs, result and
       management ports
     - 10 ns

The input port takes one 32-bit word a parse cycle. A minimum frame of 64 bytes is 16 words, which gives
the classifier 8 divided-clock cycles, and the hash takes exactly 8. A statistics update holds the RAM for
2 of those cycles and a management read of a bucket for another 2. Frames of 64 bytes and more therefore
pass at the full word rate while ``res_ready`` stays high. Shorter frames, and a result port that stalls,
back-pressure the input once the two-entry record FIFO and the parser's own record are full.

The divided clock is a gated branch of ``clk``. A toggle register ``divider_q`` on the parse clock
enables a kit clock gate (``u_gate_divider``, an ``sg13g2_slgcp_1`` in ``hp_clock_gate``), which passes
the pulse of ``clk`` that follows each cycle in which the divider is low. Its test enable is test mode.
The gate takes its clock from the class clock mux, which selects ``clk`` in functional mode and
``test_clk`` in test mode, and the gate's output is the class clock. The class registers therefore sit
behind the same mux, gate and tree in both modes, and the tree builder balances the two domains from
``clk`` as one tree. With the mux after the gate, the test clock had reached the class registers 1.24 ns
early in shift mode (run record "Header parser period search"). The tree builder balances the parse
branch against the class branch with 14 delay buffers between ``clk`` and the parse clock mux, and the
post-tree hook copies them in front of the mux's ``test_clk`` input, so that the test clock reaches the
parse registers as late as ``clk`` does (run record "Header parser: baseline and rerun noise", third
freeze). The gate passes every second pulse, so
the divided clock rises with every second rising
edge of ``clk`` and falls half a parse period later, at a duty cycle of 25%. Its period is two parse
periods, and a class register that captures on the falling edge does so half a parse period after the
rising edge. ``class_phase`` is high at exactly the rising edges of ``clk`` that are divided-clock edges.
A neighbour that has only ``clk`` samples and drives the result and management ports at those edges.
``class_phase`` is launched on the falling edge of ``clk``, so that it is stable around the edge that it
marks. In test mode every ``test_clk`` edge is a class-clock edge for the result and management ports,
and ``class_phase`` marks nothing.

Both domains come from one clock source, so the paths between them are timed as synchronous paths. The
record FIFO compares the two sides' binary pointers directly, and each side may see the other's move one
edge late but never early. Every signal that crosses a domain boundary is listed here.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Method
   * - record FIFO pointers and storage, parse to class
     - synchronous, timed
   * - record FIFO read pointer, class to parse
     - synchronous, timed
   * - reset pins into each domain
     - ``pb_sync`` as reset synchroniser (asynchronous assertion, synchronous release)
   * - test-control register outputs
     - static, changed only with the functional traffic stopped

The period of ``clk`` is 28 ns at full size, the shortest that the stock flow closed in the period search
(see `Constraints`_), and the divided clock's is 56 ns.

Ports
-----

``N`` is ``NUM_SCAN_CHAINS`` (12). Widths are for the full configuration.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Domain
     - Description
   * - ``clk``
     - in
     - 1
     - parse
     - main clock
   * - ``rst_parse_n``, ``rst_class_n``
     - in
     - 1
     - asynchronous
     - active-low domain resets
   * - ``in_valid``, ``in_ready``
     - in, out
     - 1
     - parse
     - word handshake, transfer when both are high at a rising edge
   * - ``in_data``
     - in
     - 32
     - parse
     - frame data
   * - ``in_sop``, ``in_eop``
     - in
     - 1
     - parse
     - first and last word of a frame
   * - ``in_bytes``
     - in
     - 2
     - parse
     - valid bytes in the last word, 0 for all
   * - ``in_error``
     - in
     - 1
     - parse
     - error from the sender, taken with any word of the frame
   * - ``class_phase``
     - out
     - 1
     - parse
     - high at the edges of ``clk`` that are divided-clock edges, launched on the falling edge
   * - ``res_valid``, ``res_ready``
     - out, in
     - 1
     - class
     - result handshake at divided-clock edges
   * - ``res_*``
     - out
     - see `Function`_
     - class
     - result fields, launched on the falling edge of the divided clock
   * - ``mgmt_valid``, ``mgmt_ready``
     - in, out
     - 1
     - class
     - management request handshake
   * - ``mgmt_write``, ``mgmt_addr``, ``mgmt_wdata``
     - in
     - 1, 8, 32
     - class
     - write flag, word address, write data
   * - ``mgmt_rvalid``, ``mgmt_rdata``
     - out
     - 1, 32
     - class
     - read data, one divided-clock cycle after the accepted read
   * - ``test_clk``
     - in
     - 1
     - test
     - shift clock of both domains in test mode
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
     - control: bit 0 statistics on, bit 1 spreading on, bits 6 to 4 default queue
     - read, write
     - ``0x03``
   * - ``0x01``
     - status: bit 0 statistics busy (clearing after reset, or a bucket read pending)
     - read
     - 1 until the clear ends
   * - ``0x02``
     - bucket select: bits 7 to 0 bucket, bit 8 clear after reading. A write starts the read, and is
       ignored while the statistics are busy.
     - read, write
     - 0
   * - ``0x03``
     - packets of the selected bucket (24 bits)
     - read
     - 0
   * - ``0x04``, ``0x05``
     - bytes of the selected bucket, bits 31 to 0 and 39 to 32
     - read
     - 0
   * - ``0x08`` to ``0x0F``
     - counters: results, FCS errors, error strobes, runts, network errors, IPv4 checksum errors,
       transport checksum errors, drops
     - read
     - 0
   * - ``0x10`` + w, w = 0 to 9
     - hash key bytes 4w to 4w + 3, byte 4w in bits 31 to 24
     - read, write
     - the key of "Verifying the RSS Hash Calculation"
   * - ``0x20`` + r
     - matches of rule r
     - read
     - 0
   * - ``0x40`` + 4r + f
     - rule r: f = 0 value bits 31 to 0, 1 value bits 63 to 32, 2 mask bits 31 to 0, 3 mask bits 63 to 32
     - read, write
     - 0
   * - ``0x80`` + r
     - rule r action: bit 0 enable, bit 1 drop, bits 6 to 4 queue
     - read, write
     - 0

Bits that a register does not list have no effect, and what they read is free.

To read a bucket, you write its number to ``0x02`` (with bit 8 set to clear it), wait until bit 0 of
``0x01`` is 0, and read ``0x03`` to ``0x05``. A read with clear is atomic with the updates, so no packet
is lost between the read and the clear. You should change the key and the rules only while no frames
flow, because a record that is being hashed or matched during the write may see part of the change.

SRAM map
--------

The statistics memory is four ``RM_IHPSG13_1P_256x16_c2_bm_bist`` (236.8 µm by 118.78 µm, 112,508 µm² in
all), instantiated by their kit name in ``hp_stats``. Each has ``A_DLY`` tied high, ``A_BIST_EN`` and the
other BIST inputs tied low, and ``A_BM`` tied to all ones.

.. list-table::
   :header-rows: 1

   * - Instance
     - Contents
     - Address
   * - ``u_classifier.u_stats.gen_slice[s].u_ram``, s = 0 to 3
     - bits 16s + 15 to 16s of the bucket word: packets in bits 23 to 0, bytes in bits 63 to 24
     - bucket, ``res_hash[7:0]``

The RAM contents are unknown at power-up, so after every class reset the classifier writes zero to all
256 buckets, which takes 256 divided-clock cycles. Results that need a statistics update wait meanwhile,
and the input back-pressures once the record FIFO is full.

Resets
------

Each domain has one active-low asynchronous reset, asserted asynchronously and released through a
``pb_sync`` reset synchroniser in each domain that uses it. The parser and both sides of the record FIFO
use a link reset, which is the AND of the two reset pins, so either reset clears both sides of the FIFO
at the same instant. The divider is reset by ``rst_class_n`` through a synchroniser on the parse clock, so
the divided clock stops during a class reset.

Parse reset alone:

* The frame being received, the records in the FIFO and the record being hashed are lost. At most one
  result, the one already in the result register, is still delivered.
* ``in_ready`` is low while ``rst_parse_n`` is low and rises after the third rising edge of ``clk``
  after the release, so the first word is taken at the fourth.
* A sender that continues a cut frame sends words without ``in_sop``, which are dropped.
* The classifier keeps its settings, counters and statistics, and the management and result ports stay
  usable.

Class reset alone:

* Everything that the link reset clears is lost, as for a parse reset, and the result register is
  cleared too, so no result of an earlier frame is delivered afterwards.
* The settings, counters and statistics return to their reset values, and the statistics memory is
  cleared (see `SRAM map`_).
* ``in_ready``, ``res_valid``, ``mgmt_ready``, ``mgmt_rvalid`` and ``class_phase`` are low during the
  reset. The divided clock restarts at the third edge of ``clk`` after the release. ``in_ready`` rises
  after that same edge, and ``mgmt_ready`` is high from the fourth divided-clock edge after the release,
  the ninth edge of ``clk``.

A reset edge is not coordinated with the other domain's logic, so a domain should only be reset
mid-traffic where losing the frames in flight at that instant is acceptable.

Falling-edge flops
------------------

The kit has no falling-edge flop, so each of these is a rising-edge cell behind an inverter. Before the
clock tree is built, the flow splits the registers behind each inverter into clusters of at most 8 within
60 um and gives each cluster its own inverter at its centre, so that the tree reaches every inverter as a
sink and the inverter drives only a short wire. One inverter per register, placed at the register, was
pushed up to 198 um away by legalisation in the crowded strip of result registers at the die's right edge.

.. list-table::
   :header-rows: 1

   * - Domain
     - Flops
     - Reason
   * - parse
     - ``phase_q`` (1)
     - ``class_phase`` is centred on the rising edge of ``clk`` that it marks, with half a period of setup
       and hold either side.
   * - class
     - ``u_classifier.result_*`` (every result port and ``res_valid``, 161 in all)
     - The divided clock reaches its registers through the gate, its mux and its own tree, whose delay
       a neighbour cannot match. Launching on the falling edge gives the receiver half a parse-clock
       period of hold margin whatever that delay is. The port registers copy the rising-edge result
       register, so the two agree at every rising edge and the handshake uses the latter.

Clock gates
-----------

Every management register word (control, ten key words, four words and an action for each rule, 51
words in all) loads on its own gated clock, made by an instantiated ``sg13g2_slgcp_1`` in
``hp_clock_gate``. Its ``GATE`` is the write strobe of that word, and its ``SCE`` is scan enable, so the
gate is open in every shift cycle. Test mode alone leaves the gates to their write strobes, so the
registers keep their function when the block runs on ``test_clk``. The flops behind each gate load
``mgmt_wdata`` directly, without a hold mux. One more gate makes the divided clock (see `Clock domains and
rates`_).

Test-control register
---------------------

The test-control register ``u_tcr`` is the packet buffer's ``pb_tcr``, which follows the test control
block of "An improved Test Control Architecture and Test Control Expansion for Core-Based System Chips"
(section 2). Its serial port and loading sequence are described in the packet buffer's specification.
The register is never part of a scan chain.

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
     - scan enable, kept as net ``scan_enable`` for the scan flops, and the test enable of every
       management register's clock gate
   * - 1
     - ``test_mode``
     - 0
     - 1
     - selects ``test_clk`` in both clock muxes, opens the divider's clock gate and holds every
       functional reset released, the divider's included
   * - 2
     - ``in_hold``
     - 0
     - 1
     - forces ``in_valid``, ``in_error``, ``res_ready`` and ``mgmt_valid`` to 0 inside the block
   * - 3
     - ``out_hold``
     - 0
     - 1
     - forces ``in_ready``, ``res_valid``, ``mgmt_ready``, ``mgmt_rvalid`` and ``class_phase`` to 0, and
       blocks the inputs as ``in_hold`` does, so that no transfer happens that a neighbour cannot see

The clock muxes are ``pb_clock_mux`` instances ``u_clock_mux_parse`` and ``u_clock_mux_class``, each
around the kit cell ``sg13g2_mux2_2`` with ``A0`` ``clk``, ``A1`` ``test_clk`` and ``S`` ``test_mode``.
``u_clock_mux_class`` drives the divider's gate ``u_gate_divider``. Every synchroniser flop is a register
of a ``pb_sync`` instance named ``u_sync_*``, and the flow keeps these as dont-touch from the module's
``dont_touch`` attribute. The divider and
``phase_q`` are ordinary flops of the parse domain and are stitched.

Constraints
-----------

The constraints are in ``tests/cases/header_parser/flow``, arranged by clock and interface as the packet
buffer's are. ``flow.sdc`` is for the implementation flow, ``func.sdc`` and ``shift.sdc`` for sign-off's
two modes, and ``clutha.setup`` asks for 12 chains. Every SDC that times ``clk`` reads its period from the
environment variable ``PARSE_PERIOD`` and stops if it is unset, and the shift-mode SDC takes its bound on
the functional data inputs from it. The full-size flow configuration sets 28 ns, the shortest period that
the stock flow closed at the slow corner after extraction in the period search (run record "Header parser
period search"), and the sign-off configuration passes the same value to both modes. The reduced block
keeps a placeholder of 35 ns, because it is built only to try the flow. The longest functional path runs
from ``in_sop`` to the record FIFO behind an input budget of 0.3 of the period. The divided clock
``clk_class`` follows at twice the period, and the ports on it are constrained against it. The test and register clocks stay at 20 ns.

``clk_class`` is a generated clock on the gate's output ``u_gate_divider.u_icg/GCLK``, made with
``-edges {1 2 5}`` of ``clk``. It rises with the first edge of ``clk``, falls with the second, half a parse
period later, and rises again with the fifth, two parse periods on. OpenSTA passes no other clock through a
pin that defines a clock, so the flow SDC, which has both the functional and the test clocks, also defines
``test_clk_class`` on the same pin as ``test_clk`` divided by one, with ``-add``. The sign-off SDCs need no
such clock, because each has only one mode's clocks. The flow takes both generated clocks out while the
clock tree is built (``CLOCKS_AFTER_TREE``), because the tree builder's latency balancer finds no arrival
at the sinks of a generated clock and would leave the class branch unbalanced. During the tree ``clk``
reaches the class registers through the gate, and the flow SDC, which is read again once the tree is
built, defines both clocks anew.

``shift.sdc`` sets case analysis on scan enable and test mode but leaves both port holds free. The holds
make every clock gate's enable constant 0, and OpenSTA then passes no clock through a gate even with its
test enable at 1, which would leave the 51 gated groups untimed in shift mode. The held outputs carry
output delays against ``test_clk`` and the held inputs carry none, so leaving the holds free only adds
paths.

Reduced configuration
---------------------

The wrapper ``header_parser_reduced`` in ``header_parser_reduced.sv`` has the same port names and sets
these parameters of ``header_parser``. Its IPv6 support is off, so it reports EtherType 0x86DD frames as
not IP. Its setup file is ``clutha_reduced.setup``.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Full
     - Reduced
   * - ``DATA_BYTES``
     - 4
     - 2
   * - ``NUM_RULES``, ``NUM_QUEUES``
     - 8, 8
     - 2, 4
   * - ``IPV6``, ``EXTENSION_LIMIT``
     - 1, 3
     - 0, 2
   * - ``HASH_STEPS``
     - 8
     - 16
   * - ``RECORD_FIFO_DEPTH``
     - 2
     - 2
   * - ``PACKET_COUNT_BITS``, ``BYTE_COUNT_BITS``
     - 24, 40
     - 12, 20
   * - ``NUM_SCAN_CHAINS``
     - 12
     - 4
   * - SRAMs
     - 4
     - 2

In the reduced block ``in_bytes`` is 1 bit (0 for two valid bytes, 1 for one), ``res_rule`` is 1 bit and
``res_queue`` 2 bits, and the SRAM macro area is 56,254 µm². The default queue and a rule's queue are
bits 5 and 4 of ``0x00`` and of ``0x80`` + r, and spreading takes ``res_hash[1:0]``. A minimum frame is
32 words, which covers the 16 hash steps.

Size
----

The counts below are from generic Yosys mapping, not from the implementation flow, and they exclude
buffers. The SRAMs are counted apart.

.. list-table::
   :header-rows: 1

   * - Top
     - Cells
     - Flops
     - Clock gates
     - SRAMs
   * - ``header_parser``
     - 21,286
     - 3,795
     - 52
     - 4
   * - ``header_parser_reduced``
     - 12,066
     - 2,158
     - 22
     - 2

You get them with ``tests/cases/header_parser/tb/count_cells.sh header_parser`` (or
``header_parser_reduced``), which runs the same Yosys steps as the packet buffer's script. The function
sets the size, and nothing was added to reach it. About 7,100 cells are the parser, about 11,600 the
classifier (of which about 2,800 the settings with their read-back and about 600 the statistics engine),
and about 1,900 the record FIFO. The reduced block stays above half the full size, because the header
window, the record, the 40-byte key and the counters do not shrink with the parameters.

Smoke test
----------

The testbench ``tests/cases/header_parser/tb/header_parser_tb.sv`` (top ``header_parser_tb``) and the
reduced top ``header_parser_reduced_tb`` drive the block through its ports only. A reference model in the
bench builds each frame, parses it by the rules above, hashes and classifies it with the bench's copy of
the settings, and keeps the expected counters and bucket statistics. The bench sets no DUT parameter, uses
no DPI and writes no file. It uses the kit's SRAM Verilog model with ``FUNCTIONAL`` defined, the packet
buffer's model of ``sg13g2_mux2_2`` and its own model of ``sg13g2_slgcp_1`` in ``tb/sg13g2_slgcp_1.sv``.

You run every test on both tops with::

    tests/cases/header_parser/tb/run_smoke.sh

The script builds each top with ``verilator --binary --timing --assert`` under ``build/rtl`` (or
``$BUILD_DIR``), runs the tests one by one, prints the bench's progress and exits non-zero if any build
fails or any run does not end with ``BENCH PASS``. ``TOPS``, ``TESTS`` and ``SEED`` select a subset or
another seed. One test is chosen with ``+test=traffic``, ``+test=resets``, ``+test=tcr`` or
``+test=workload`` (the default ``all`` runs the first three in turn), and ``+verbose`` prints every frame
taken and every result delivered. The periods can be set in picoseconds with ``+clk_ps``,
``+test_clk_ps`` and ``+tcr_clk_ps``, and a value that is not a whole number from 800 to 999,999,999
stops the run with ``BENCH FAIL``.

.. list-table::
   :header-rows: 1

   * - Test
     - What it checks
   * - ``traffic``
     - The hash of four frames against the published figures of "Verifying the RSS Hash Calculation"
       (IPv4 rows 1 and 2, IPv6 row 1, with and without ports; IPv4 only in the reduced block), in the
       model and in the block. Then 1,500 random frames with idle cycles and ``res_ready`` stalls, mixing
       tags, IPv4 with options and fragments, IPv6 with up to one extension header more than the limit,
       TCP, UDP, ICMP and other protocols, cut and short frames, and errors of every flag. Every result
       must match the model in order, and the counters and all 256 buckets must match. The run is
       repeated with random rules and a random key, with the input back-pressured by a stalled result
       port, with 100 minimum frames back to back that must pass with no cycle of back-pressure, and with
       short frames and statistics off. Every result flag, a rule match and a drop must have been seen.
   * - ``resets``
     - Each reset alone while idle and four times in mid-traffic, with the result port stalled in two of
       the rounds, and with an input word offered in the first cycle after each release (it must not be
       taken, and its frame must later pass). After a class reset a management read is offered before the
       first divided-clock edge, which must not take it, and the key must read its reset value. Ports
       must be closed during each reset, results lost by the rules above must never appear, and the
       counters and statistics must match.
   * - ``tcr``
     - Loads the register over its serial port and checks the read-back on ``tcr_do``, output hold, input
       hold (a management write and a one-word frame offered under it must have no effect), test mode
       with the functional clock stopped and both reset pins asserted (management access and ten frames
       on ``test_clk``), shift mode, then ``tcr_rst_n`` back to functional mode, where the resets must
       take effect again and traffic must pass.
   * - ``workload``
     - 300 random frames with stalls on both sides and random rules, then the counter checks. It prints
       ``FIGURE workload_start_ns`` and ``FIGURE workload_end_ns`` for a power window.

The bench has a watchdog of six million parse cycles and bounded waits, and ends with ``BENCH PASS`` or
``BENCH FAIL`` and the reason. The three tests take about one to three seconds each and the build about
20 seconds per top, 45 to 55 seconds for the whole script on a shared machine. All three tests pass on
both tops with the default seed 1 and with seeds 1 to 60 (``+verilator+seed+N``), and ``workload`` passes
with seed 1.

The bench starts with both reset pins high and pulls them low after 20 cycles. A simulator that starts
every net at zero sees no falling edge on a reset that is low from the start, and the registers whose
reset value is not zero (the key and the control register) would then keep zero.

Limits
------

* Frames longer than 65,535 bytes are outside this specification.
* Only the tags 0x8100 and 0x88A8 are recognised, and only as described under Tags.
* The hash of a fragment uses the addresses alone, and the hash of a packet whose transport header is cut
  short does too, as the transport flag decides.
* The rule key holds no address, so rules cannot match on addresses.
