clutha-scan user guide
======================

clutha-scan stitches scan chains into a placed IHP SG13G2 block and reorders
them once the clock tree exists. It builds the number of chains that you ask
for, all of the same length to within one flop, and mixes clock domains where
balance needs it, with a lockup latch at every crossing. After clock-tree
synthesis it reorders the flops within their chains, using the real clock
latencies, so that shift-mode hold closes with as few hold cells as possible.
It then traces each chain from its scan-in port to its scan-out port.

The engine, ``clutha``, is a C++17 program that makes all the decisions. A Tcl
layer, sourced in ``openroad``, exports what the engine needs from the database
and applies the change list that the engine returns. The engine never reads or
writes a database, and nothing in either part names a block, a clock or an
instance of one. The file formats that pass between them are given in the
Exchange formats document, and this guide refers to it for field-level detail.
If you are bringing up a new block, the `Block bring-up guide <bringup.rst>`_
lists what the block must provide, where each step goes in
OpenROAD-flow-scripts and what to do about each message and report item.

This guide describes version 2.0. ``clutha --version`` prints ``clutha 2.0``,
and ``clutha::version`` in the Tcl layer returns ``2.0``. Before it runs the
engine, the Tcl layer asks it for its version and stops with an error when the
major version differs from its own, because the exchange formats can change
between major versions.

Flow
----

You run clutha-scan in two steps inside the OpenROAD flow. The stitch runs after
placement, and the reorder with its hold cells after clock-tree synthesis. You
trace the result after each step.

.. list-table::
   :header-rows: 1
   :widths: 12 30 28 30

   * - step
     - where it runs
     - inputs
     - outputs
   * - stitch
     - on the placed database, after detailed placement and before clock-tree
       synthesis
     - design view, setup, and the functional slack view when you give a
       functional SDC
     - change list, SCANDEF, stitch report
   * - reorder
     - after clock-tree synthesis, before the flow's timing repair
     - design view, setup, SCANDEF of the stitch, timing view, and the
       functional slack view when you give a functional SDC
     - change list, SCANDEF, reorder report
   * - holdfix
     - right after the reorder's changes are applied
     - design view, setup, SCANDEF of the reorder, links view
     - change list, hold-cell report
   * - trace
     - after any step, and on the final routed database
     - design view, setup, latest SCANDEF
     - trace report, exit status

The stitch, reorder and holdfix steps each end with ``clutha::apply_changes``
in the flow's session. The timing and links views are exported in separate
``openroad`` processes, one per corner, that load the shift-mode SDC, because
the flow's session keeps its functional constraints. The flow then goes on with its stock
timing repair, routing and fill, and repairs shift-mode hold once more on the
routed chain links (see Hold repair after routing).

Scan flops are substituted in the floorplan step, before the power grid. The
substitution skips dont-touch flops and the flops of the test-control register,
so that those carry no scan pins. All ports, scan ports included, are placed
by the floorplan's pin constraints.

Your flow SDC leaves scan enable free and lets the test clock reach every flop
through the clock muxes, so that the flow repairs shift paths too. Because the
chains mix domains, it must also keep the functional clocks off the chain
links. A link from an ingress flop to an egress flop is otherwise timed as a
functional crossing between two unrelated clocks, and the flow's repair chases
a path that exists in neither mode. Bound the paths from the functional clocks
to the scan data pins by the test clock's period with
``set_max_delay -ignore_clock_latency`` and drop their hold checks with
``set_false_path -hold``. The test clock still times every link. The
equivalence of the final netlist with the pre-stitch one, with scan enable
held at 0, shows that scan data pins reach no functional state.

Hold repair after routing
~~~~~~~~~~~~~~~~~~~~~~~~~

The holdfix step plans its cells on placement parasitics, before the block is
routed. A late change to the routed block, or an error in that prediction, can
therefore still leave a chain link short of shift-mode hold. The flow repairs
the chain links once more in a stage between routing and the final stage
(``flow/shift_hold.tcl``). It runs for the clutha variants, with the variant's
SCANDEF: the reorder's, or the stitch's where no reorder ran.

The stage first traces the chains against the SCANDEF. It then times every
chain link at the slow, typical and fast corners as sign-off does. The routed
database is extracted once with the kit's nominal rules and the cut
resistances of the technology LEF, the capacitance is scaled by 1.12 for the
slow corner and by 0.88 for the fast one, and each corner is timed in an
``openroad`` process of its own with the shift SDC and its 5% derates. The SPEF
is read both before and after the SDC, because the SDC takes its port budgets
from the mean clock arrival while it is read. On the reduced packet buffer the
hold slack of each of the 871 links equals sign-off's at its receiving pin to
within 0.05 ps at every corner.

A link whose hold slack at any corner is below 0.02 ns gets a string of hold
cells, chosen and placed by the holdfix planner (see Hold cells) with this
margin in place of the setup's ``hold_margin``, and with the port links
planned whatever the setup's ``port_links`` says, since this stage is the one
that ``port_links after_route`` leaves them to. The planner knows a fast and a
slow corner, so it gets the lesser of the fast and typical hold slacks as the
fast one, and the lesser of the slow and typical setup slacks as the slow one.
Both are safe, since fast cells are quicker than typical ones and slow cells
slower. Because the parasitics are sign-off's own, the margin only has to keep
a string clear of the error of its planned delay and of the few picoseconds by
which rerouting the link and its neighbours moves its slack, either of which
would otherwise cost another round. On the reduced packet buffer a round left
the hold slack of every link that it did not touch unchanged to 0.1 ps, and the
string gained 4 ps more than planned.

The cells go in as an ECO on the routed database. The stage removes the fill
cells, applies the change list and legalises the new cells with every other
cell locked, removes the wires of the nets that the change list touches, and
routes them again with the global and detailed routers before it puts the fill
cells back. It then extracts and times every link again, and repeats while a
link is below the margin, for at most three rounds (``SHIFT_HOLD_ROUNDS``).
After each detailed route it repairs the antenna violations of the rerouted
nets with diodes and routes again, at most three times, as the route stage
does. When anything changed, it traces the chains again.

Every other net keeps its wires. The clock tree gives its nets a non-default
rule with twice the default spacing, but the route stage draws their pin stubs
at the default spacing, and the detailed router reads those stubs back at the
rule's spacing. Left alone, it finds spacing markers at the clock buffers that
the route stage had passed, and reroutes the clock nets to clear them. The
stage therefore takes the rule off every net outside the ECO while the router
runs and puts it back afterwards. It keeps a copy of each such net's wire, and
where the router has written the same metal again in another encoding, it
gives the net its own wire back. A net whose metal did move is named with its
distance from the nearest new cell or repaired net, and counts as a neighbour
within 2 um. Each round ends with the router's markers, ``check_antennas``,
and the router's ``check_drc`` of the round's database in a fresh process,
with the rules back on. Note that new wires are checked against the clock nets
at the default spacing only, so a repaired link may pass closer to a clock net
than the clock tree's rule asks.

When no link needs a cell, ``5_4_shift_hold.odb`` is a byte copy of
``5_route.odb``, and the final stage writes the same ``6_final.odb`` as it did
without the stage. A link left below zero does not stop the flow, since
sign-off's shift timing fails on it. A chain that does not trace stops the
stage (``FLW 984``), as do a missing input (``FLW 980``), a failed extraction
(``FLW 981``, ``FLW 982``), a link left untimed (``FLW 983``), a kept wire
that could not be put back (``FLW 985``) and a DRC check that did not run
(``FLW 986``).

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - line
     - meaning
   * - ``shift_hold: start fast worst link hold ... ns (into ...), worst link
       setup ... ns``
     - the worst link slacks at one corner before any change, one line for
       each corner, and again with ``round N`` after each round
   * - ``shift_hold: start 871 links timed, 1 below the 0.020 ns margin``
     - the links that need cells
   * - ``shift_hold: round 1: 1 cells added, 2 nets to route again``
     - the ECO of one round
   * - ``shift_hold: round 1: 6938 other routed nets kept, 21 of them without
       their non-default rule while routing``
     - the nets outside the ECO whose wires are kept
   * - ``shift_hold: round 1: 0 routing violations, 0 antenna violations``
     - the detailed router's markers and ``check_antennas`` after the ECO
   * - ``shift_hold: round 1: 0 nets outside the repair rerouted, 21 more
       written again by the router with the same metal and given their own
       wires back``
     - the nets outside the ECO whose metal moved, each then named on a line
       ``rerouted NET, D um from CELL``, with ``a neighbour`` within 2 um or
       ``left without a wire``
   * - ``shift_hold: round 1: 0 routing, 0 antenna and 0 check_drc violations
       after the round``
     - the markers of the last detailed route, ``check_antennas`` and
       ``check_drc`` on the repaired block
   * - ``shift_hold: no chain link needs a cell; 5_4_shift_hold.odb is
       5_route.odb unchanged``
     - nothing was needed, and the database is untouched
   * - ``shift_hold: no cell added; 5_4_shift_hold.odb is 5_route.odb
       unchanged``
     - links are below the margin, but the engine planned no cell for them,
       its change list could not be applied, or no round was allowed. They are
       listed with their reasons
   * - ``shift_hold: 1 cells added in 1 rounds, 0 nets outside the repair
       rerouted``
     - what the stage changed in all
   * - ``shift_hold: 1 links left below the margin:``
     - followed by one line for each link left: its receiving pin, its least
       hold slack over the corners, ``fails sign-off`` or ``meets sign-off``,
       and the reason
   * - ``shift_hold: every chain of FILE traces and matches the SCANDEF``
     - the trace before the first round, and after the last when anything
       changed

The reason for a link left below the margin is one of the holdfix reasons
(``dont_touch_receiver``, ``latch_timing``, ``deficit_too_large``,
``no_setup_room``, ``dont_touch_net``), ``not_applied`` when the change list
of a round could not be applied (the message before it says why, usually that
the new cells found no room) and was rolled back whole, or ``still below the
margin after N rounds`` when the cells of the last round did not close it.
The stage writes ``shift_hold/shift_hold.rpt`` in the variant's results folder,
with each corner's worst link hold slack before and after, the links left and
the nets outside the repair that were rerouted.
Each round keeps its SPEF files, corner logs and holdfix output in
``shift_hold/round_N``.

Scan model
----------

Scan elements
~~~~~~~~~~~~~

A scan element is a flip-flop with a scan multiplexer. The engine recognises it
from Liberty, by a ``next_state`` that selects the scan data pin when the scan
enable pin is 1 and the data pin otherwise, for example
``(SCE*SCD)+(SCE'*D)``. Cell names play no part. In the kit these are the
``sg13g2_sdfrbp_*`` cells and ``sg13g2_sdfbbp_1``.

A 2:1 multiplexer reads either way round, so ``next_state`` alone cannot tell
the scan data pin from the data pin. Where the cell's ``test_cell`` group marks
them (``signal_type`` ``test_scan_in``, and ``test_scan_enable`` or
``test_scan_enable_inverted``), those pins decide, and the scan-enable level
that selects the scan data pin then follows from ``next_state``. A cell without
a ``test_cell`` group is read with the scan data pin as the input taken while
the scan-enable pin is 1. The kit's scan cells carry ``test_cell`` groups.

The flop count F is the number of scan elements that are stitched. A scan
element is stitched unless it appears in the table of flops left out below, and
a stitched element is on one chain only. Chain length is counted in
flops. Lockup latches and hold cells are not counted.

Domains and edges
~~~~~~~~~~~~~~~~~

The domain of an element is the root of the shift-mode clock tree that drives
its clock pin. The engine traces the clock pin back to the test clock port
through buffers, inverters, clock gates and muxes under the shift-mode
constants. The root is the test-clock mux nearest the flop, which is the first
cell on that trace that passes another input in functional mode, or the test
clock itself where the trace meets no such cell. Muxes further up the trace
play no part in the domain, and gated clocks belong to their master's domain.
The mux can be a kit cell or be built from gates, for example an
``sg13g2_a22oi_1`` followed by an inverter.

Functional mode is the test-control register at its reset values. Each register
flop takes the value that its Liberty ``clear`` or ``preset`` gives, and a flop
with both takes the one that tie cells do not hold inactive. Where that still
leaves a cell's inputs unknown in functional mode, the cell counts as the mux
when inverting one of its pins that the shift-mode constants hold makes it pass
another input.

A domain is named after the functional clock port that the trace reaches
through the functional input of its mux, passing buffers, inverters and clock
gates on the way. Where that trace ends at a cell of another kind, the domain
takes the name of the net there. Elements with no test-clock mux on their clock
path form one domain, named after the test clock's net. Two roots may yield one
name. The test clock's domain then keeps it, or else the one mux whose trace
reaches the name without passing a clock gate. Every other mux's domain takes
the name followed by an underscore and the mux's instance name (for example
``clk_u_clock_mux_class.u_mux``). If two names are still equal after that, the
command stops with exit status 2 and names both roots. Names come from the
netlist on each run, so a renamed clock needs no change to the setup.

The edge of an element is the parity of inversions between the test clock port
and its clock pin under the shift-mode constants. An even count is ``rise`` and
an odd count is ``fall``. The kit has no falling-edge flop, so a falling-edge
flop is a rising-edge cell behind an inverter, and the engine finds the
inverter at any depth of the tree. The edge is taken in shift mode because that
is the clock that the chain shifts on.

A partition is one domain and edge, named ``<domain>_<edge>`` (for example
``clk_core_fall``). Each partition becomes one SCANDEF ``PARTITION``.

Divided clocks, gated branches and renamed domains
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A clock divided inside the block is a domain of its own only when it has its
own test-clock mux. Its functional trace starts at that mux's functional input
and ends where the trace cannot pass: at the register that divides the clock,
or, for a divider made from a clock gate that passes every second pulse, at the
master's own test-clock mux. Either way the domain is named after the net where
the trace ends (for example ``u_header_parser.parse_clk``), which usually
differs from the master's name, its port. The rule for equal names applies
where it does not. A divider gate clocked from port ``clk`` ahead of the
master's mux gives the partitions ``clk_rise`` for the master and
``clk_u_clock_mux_class.u_mux_rise`` for the divided clock behind
``u_clock_mux_class.u_mux``. Two dividers of ``clk_core`` behind the muxes
``u_clock_mux_half.u_mux`` and ``u_clock_mux_quarter.u_mux`` give
``clk_core_u_clock_mux_half.u_mux_rise`` and
``clk_core_u_clock_mux_quarter.u_mux_rise``. A divided clock's mux may also
take its test input from the master's mux output rather than from the test
clock port. Its flops still form a domain of their own, because the nearest mux
is the root. A divided clock without a test-clock mux of its own is no domain.
Made by a clock gate, its flops belong to the master's domain like any gated
branch, and made by a register, its flops cannot shift and are left out with
the register's output as the blocking pin.

The stitch looks only at the shift-mode edge. In shift mode the divided
clock's mux selects the test clock, so the divided clock's functional phase and
duty cycle play no part in the order or the latches. They do matter to the
functional timing that the stitch reads for its critical launchers, which comes
from your functional SDC. That SDC must therefore define the divided clock as a
generated clock with its real edges, for example ``-edges {1 2 5}`` for a clock
gate that passes every second pulse.

A clock gate on a branch of the tree is treated like a buffer. The timing
view carries its clock pin as a tree pin with early and late arrivals, the
sinks behind it hang below that pin, and the reorder's common-path credit runs
through it. A gate is open in shift
mode when its enable or its test enable is 1 under the constants, and the
classifier leaves out every flop behind a gate that is not open.

A netlist drop that renames a clock, its reset or its hierarchy renames the
domain and its partitions (``clk_eg_rise`` becomes ``clk_tx_rise``). The stitch
takes partitions in name order, which breaks ties between partitions of equal
size and sets the order in which remainders are laid along the chains. A rename
can therefore move a crossing to another chain and change which flops each
chain holds, although the chain sizes and the latch rules stay the same. To
compare two drops, map the partition names and compare the partition sizes
rather than the chains. The setup names no domain, no clock and no instance
outside the test-control register, so the drop runs with the same setup file.
Dont-touch comes from the database's flags, which your flow sets from the
``dont_touch`` attributes in the RTL, so a drop that renames a synchroniser's
hierarchy needs no change either. A drop that renames the test-control
register's instance needs a new ``register`` record, and the stitch stops with
an error until it has one.

Segments and lockup latches
~~~~~~~~~~~~~~~~~~~~~~~~~~~

In shift mode all domains run on the one test clock. An element that captures
on the falling edge must never follow one that launches on the rising edge,
because it would take the new value in the same cycle and the chain would lose
a bit. Each chain is therefore a sequence of segments, one partition each, with
the falling-edge segments ahead of the rising-edge ones. Negative-edge
flops thus sit at the scan-in end of their chain.

A crossing is any change of domain or edge between two neighbours on a chain.
Each crossing gets one lockup latch, placed next to the launching flop, with
its D pin on the launcher's output and its gate on the launcher's clock-pin
net. Where that net is dont-touch or driven by a dont-touch instance, such as a
hand-instantiated clock gate, the gate goes on the first net above it on the
clock path that may be changed and has the same parity, up to the output of the
domain's root. Behind a clock gate that is the gate's ``CLK`` net. The gate is
open in shift mode, so the latch then closes one gate delay before the launcher
launches, which only adds hold margin into the latch. The latch must be
transparent in the test-clock phase that ends with the receiver's active edge.
Since a falling-edge flop's clock-pin net is the inverted test clock, the cell
follows from that phase and that inversion.

.. list-table::
   :header-rows: 1
   :widths: 11 11 14 14 16 34

   * - launching edge
     - receiving edge
     - launcher's clock-pin net
     - transparent while the test clock is
     - cell
     - why this cell
   * - rise
     - rise
     - test clock
     - low
     - ``sg13g2_dllrq_1``
     - an active-low gate on the true clock opens while it is low
   * - fall
     - fall
     - inverted test clock
     - high
     - ``sg13g2_dllrq_1``
     - the inverted net is low while the test clock is high, so the gate is
       again active-low
   * - fall
     - rise
     - inverted test clock
     - low
     - ``sg13g2_dlhq_1``
     - the inverted net is high while the test clock is low, so the gate is
       active-high
   * - rise
     - fall
     - test clock
     - never built
     - none
     - the receiver would capture the new value in the same cycle, and the
       segment order rules this pair out

The ``RESET_B`` pin of each ``sg13g2_dllrq_1`` is tied high by an
``sg13g2_tiehi`` placed beside it.

In each case the latch closes on the receiver's active edge and reopens half a
period later, so the receiver has half a test-clock period of margin on either
side and the latch adds no shift cycle. A port at either end of a chain needs
no latch.

As an example, the stitch of the two-domain unit case
(``tests/cases/unit/two_domains.view``, two chains of 7) builds all three
kinds of crossing. Its report shows:

.. code-block:: text

   Crossings
   ---------
   chain  segment  launch      receive     latch              cell
   -----  -------  ----------  ----------  -----------------  --------------
   0      1        clk_a_rise  clk_b_rise  clutha_lockup_0_1  sg13g2_dllrq_1
   1      1        clk_a_fall  clk_b_fall  clutha_lockup_1_1  sg13g2_dllrq_1
   1      2        clk_b_fall  clk_a_rise  clutha_lockup_1_2  sg13g2_dlhq_1

Flops left out
~~~~~~~~~~~~~~

The engine classifies every sequential instance before anything is written. Lockup
latches, dont-touch instances (the database flag, which the flow sets from the
RTL), members of the test-control register and flops without a scan multiplexer
are never stitched, and none of their pins or output nets is changed. The
stitch report counts the dont-touch, register and non-scan flops in its
summary.

Every other flop is a scan cell, and the engine proves that it can shift under
the shift-mode constants. Its clock must come from the test clock through open
gates, and its asynchronous set and reset must be inactive. A clock gate is
modelled from its Liberty ``clock_gating_integrated_cell`` kind, not from its
state table, because propagating constants through the state table cannot show
that the gate is open. A scan cell that fails is left out of the chains and is
not counted in F. The stitch and trace reports name it with its blocking pin
and a reason written as a sentence.

.. list-table::
   :header-rows: 1
   :widths: 45 25 30

   * - scan cell left out
     - blocking pin given
     - why it stays out
   * - clock through a gate without a test enable whose enable is not 1
     - the gate's enable (``GATE`` of ``sg13g2_lgcp_1``)
     - it would shift on a gated clock or not at all
   * - clock through a gate whose enable and test enable are both not 1
     - the gate's test enable
     - as above
   * - clock through a mux or other cell that does not pass it under the
       constants
     - that cell's output, with the inputs that are not held
     - the clock is not the test clock
   * - clock generated by a flop (a divided clock)
     - the dividing flop's output
     - as above
   * - clock from a port other than the test clock, from a net held constant,
       or from a net with no driver or several
     - the last pin reached on the clock path
     - as above
   * - set or reset not held inactive
     - ``RESET_B`` or ``SET_B``
     - it would lose its state while shifting
   * - output net that carries the dont-touch flag (reason ``output net is
       dont-touch``)
     - ``Q``
     - the next link of the chain would ride on that net
   * - a scan cell that the engine does not model: a clock that is not a single
       pin, an active-low scan enable, or no non-inverting output
     - the instance, or its scan-enable pin
     - the stitch cannot drive it as a chain element

For example, the unit case above leaves out one flop behind an
``sg13g2_lgcp_1``, with blocking pin ``u_clk_a_cg/GATE`` and the reason "clock
gate 'u_clk_a_cg' (sg13g2_lgcp_1) has no test enable and its enable is not 1
in shift mode".

The stitch holds each scan cell left out in functional mode, including one
left out for its dont-touch output net, whose input pins may still change. Its
scan-enable pin is tied to its inactive level, which is the level at which
``next_state`` takes the data pin, and its scan data pin is tied low. The ties
are an ``sg13g2_tielo`` and, for a scan enable that is inactive at 1, an
``sg13g2_tiehi``, placed next to the flop. A pin that is already driven by tie
cells of the right value alone is left as it is. A tie cell whose net loses its
last sink in the stitch (usually the tie that held the scan pins low before
stitching) is removed with its net.

Dont-touch and register flops may not be changed, so a scan cell among them
with a floating scan pin (unconnected, or on a net without a driver) is bad
input. The flow must keep such flops out of scan substitution. The error names
every such flop and pin.

No command ever plans an edit on a pin of a dont-touch instance, or on a net
that is dont-touch or driven by a dont-touch instance. Where a step would need
one, for example a scan-enable net driven by a dont-touch register flop or a
lockup latch whose launcher's clock path holds no free net of the right parity
up to its root's output, the command stops with exit status 2 and names the
net, rather than leave ``clutha::apply_changes`` to refuse the list.

Test-control register
~~~~~~~~~~~~~~~~~~~~~

Each block carries a small test-control register that you write with its RTL,
after the test control block described in "An improved Test Control
Architecture and Test Control Expansion for Core-Based System Chips", section 2.
It has a shift stage and an update stage, both clocked by a serial clock of their own,
and an asynchronous reset that puts the update stage into functional mode. Its
serial port (clock, data in, data out, update, reset) is separate from the
chains, and the register never sits on a chain.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - output
     - shift-mode value
     - drives
   * - scan enable
     - 1
     - the scan-enable pin of each stitched element
   * - test mode
     - selects the test clock
     - the test-clock mux selects, and the gating that holds the functional
       asynchronous resets inactive
   * - input hold
     - as the block specifies
     - the block's functional inputs
   * - output hold
     - as the block specifies
     - the block's functional outputs

The setup names the register's flops and the value to which each one's ``Q`` is
forced in shift mode. The engine propagates these constants through the Liberty
functions of the netlist, so it sees the muxes select the test clock and the
resets held, as the tester does.

If any scan-enable pin is not yet on the scan-enable net, the register flop
that drives that net must not carry the dont-touch flag. The stitch connects
those pins to the net, and ``clutha::apply_changes`` refuses to change a net
that a dont-touch instance drives.

Sizes
-----

Chain sizes
~~~~~~~~~~~

With F stitched flops and N chains, the engine fixes each chain's size before
it looks at placement::

   L = ceil(F / N)
   k = N * L - F          (0 <= k < N)
   N - k chains of L flops, k chains of L - 1 flops

The balance bar allows ``ceil(F / N) + 1 = L + 1`` flops on the longest chain,
so clutha-scan keeps one flop of margin. F < N is rejected, since it would leave
chains empty.

.. list-table::
   :header-rows: 1

   * - case
     - F
     - N
     - L
     - k
     - chains
     - bar
   * - packet buffer, worked example
     - 4,800
     - 16
     - 300
     - 0
     - 16 of 300
     - 301
   * - same, five flops fewer
     - 4,795
     - 16
     - 300
     - 5
     - 11 of 300, 5 of 299
     - 301
   * - reduced packet buffer
     - F\ :sub:`r`
     - 4
     - ceil(F\ :sub:`r` / 4)
     - 4L - F\ :sub:`r`
     - 4 - k of L, k of L - 1
     - L + 1
   * - header parser
     - F\ :sub:`p`
     - 12
     - ceil(F\ :sub:`p` / 12)
     - 12L - F\ :sub:`p`
     - 12 - k of L, k of L - 1
     - L + 1

For the worked example, ``4,800 / 16 = 300``, so each chain holds 300
flops. With 4,795 flops, ``L = ceil(299.69) = 300`` and ``k = 4,800 - 4,795 =
5``, which gives ``11 * 300 + 5 * 299 = 4,795``. Each block's real F is taken
from the stitch report at freeze and kept in its freeze record.

Stock stitcher setting
~~~~~~~~~~~~~~~~~~~~~~

The baseline runs the stock stitcher with the same total chain count on the same
placed database, in no-mix mode. In that mode it groups flops by the clock that
OpenSTA reports at each clock pin, taking the first clock in SDC creation order,
so the flow SDC must create the functional clocks before the test clock. It
takes the edge from Liberty, so a falling-edge flop behind an inverter counts as
rising and the groups are simply the clocks. Its groups hold all scan cells
that is not dont-touch, which can include cells that clutha-scan leaves out, so
you take the per-group counts n\ :sub:`g` from ``report_dft_plan`` on the placed
database, not from the stitch report.

With ``-max_length M``, group g gets ``c_g = ceil(n_g / M)`` chains of at most
``ceil(n_g / c_g)`` flops. ``-max_chains`` caps c\ :sub:`g` for all groups
alike, so it serves only to correct a step. The total ``C(M) = sum of c_g``
falls as M grows. You set M to the smallest value with ``C(M) = N``. Every M up
to the next step gives the same chains. Where C(M) steps over N, no M gives N on
its own, and ``-max_chains`` is added at the largest group's count less one if
that gives N. The arithmetic goes into the baseline record, and
``report_dft_plan`` must show N chains, each named after one functional clock.
A chain named after the test clock means that the test clock was created first
and the stock stitcher has mixed the domains.

For example, with 4,800 flops split 1,250, 2,350 and 1,200 over the ingress,
core and egress clocks (an illustration, not measured figures) and N = 16:

.. list-table::
   :header-rows: 1

   * - M
     - ingress
     - core
     - egress
     - C(M)
     - longest chain
   * - 300
     - 5
     - 8
     - 4
     - 17
     - 300
   * - 312
     - 5
     - 8
     - 4
     - 17
     - 300
   * - 313
     - 4
     - 8
     - 4
     - 16
     - 313
   * - 335
     - 4
     - 8
     - 4
     - 16
     - 313
   * - 336
     - 4
     - 7
     - 4
     - 15
     - 336

At M = 312 the ingress group still needs ``ceil(1,250 / 312) = 5`` chains, and
at M = 313 it needs 4, so the setting is ``set_dft_config -clock_mixing no_mix
-max_length 313``. Any M from 313 to 335 gives 16 chains. The longest stock
chain is then ``ceil(1,250 / 4) = 313`` flops, against 300 for clutha-scan and a
bar of 301. The stock chains also place falling-edge flops after rising ones
within a clock, so the baseline's flush is expected to lose a bit at each such
junction. That is recorded as a property of the stock stitcher.

Lockup latches
~~~~~~~~~~~~~~

Crossings arise only where the remainders of different partitions share a chain
(see Stitch below). With G partitions the remainders form one sequence of at
most G parts, which has at most ``G - 1`` junctions, so a stitch builds at most
``G - 1`` lockup latches in total, whatever N is. The packet buffer has three
domains with falling-edge flops in at least two, so ``G <= 6`` and at most 5
latches are built. An ``sg13g2_dllrq_1`` with its ``sg13g2_tiehi`` takes 29.03 +
7.26 = 36.29 um2 and an ``sg13g2_dlhq_1`` takes 30.84 um2, so the latches cost
at most ``5 * 36.29 = 181`` um2. That stays under 0.1% of any block with more
than 181,000 um2 of cell area, so cell area above the baseline comes from hold
cells, not latches.

Hold cells and cell area
~~~~~~~~~~~~~~~~~~~~~~~~

Cell area must stay within 3% of the baseline's area A\ :sub:`b`. The baseline's
repair adds buffers for shift hold, and clutha-scan replaces them with
its latches and hold cells, so::

   A_latch + A_tie + A_hold - A_stock_hold <= 0.03 * A_b

A delay cell takes 14.52 um2 (``sg13g2_dlygate4sd1_1``,
``sg13g2_dlygate4sd2_1``) or 16.33 um2 (``sg13g2_dlygate4sd3_1``). At an
illustrative A\ :sub:`b` = 400,000 um2 the 3% allowance would pay for about
``(12,000 - 181) / 16.33 = 720`` of the largest delay cells. The aim is tighter
than the bar: the reorder must leave fewer hold cells than the baseline's repair
inserts, so that A\ :sub:`hold` stays below A\ :sub:`stock_hold`.

Scan wirelength
~~~~~~~~~~~~~~~

Scan wirelength W is measured over chain links, as given under Measurement. A
chain of n flops and no latch has n + 1 links, so a stitch has
``F + N + latches`` links before hold cells. The bar is
``W_clutha <= W_stock`` after routing. Hold-driven moves in the reorder lengthen
some links, so the stitch aims at least 10% below the stock stitcher::

   W_stitch <= 0.9 * W_stock

As an illustration, 4,816 links at an average of 15 um give W\ :sub:`stock`
of about 72 mm, and the target is then 65 mm, or 13.5 um a link. The stitch
happens before routing, so W\ :sub:`stitch` is taken from the routed figure as
``W_clutha * E_stitch / E_reorder``, where E is the engine's estimate over the
same links in the distance metric (stitch and reorder reports).

Engine run time
~~~~~~~~~~~~~~~

The engine must stitch or reorder a block of 35,000 cells in under one minute,
views read and results written. The run record gives the time of each
full-size run.

Algorithms
----------

Constants and classification
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The engine forces the ``Q`` of each register flop named by ``shift_value`` to
its value and ``Q_N`` to the complement, then propagates 0, 1 and unknown
through the Liberty functions of the combinational cells until nothing changes.
Tie cells give their constants, and input ports are unknown. The test clock
is followed as a clock, not as a constant. A second set of constants, for
functional mode, holds every register flop at its reset value instead (see
Domains and edges).

For each scan element the classifier then walks from the clock pin towards the
test clock port. It passes a buffer or inverter, a mux whose select is constant
(taking the selected input), a combinational cell whose other inputs are
constant and leave it a buffer or inverter, and an integrated clock gate that is
open. A ``latch_posedge`` gate is open when its enable pin is 1, and a
``latch_posedge_precontrol`` gate when its enable or its test-enable pin is 1.
The walk succeeds at the test clock port and fails anywhere else, and the pin
where it fails is the blocking pin. The ``clear`` and ``preset`` functions of
the element must evaluate to 0. The first cell on the walk whose output follows
another input under the functional constants is the test-clock mux and the root
of the domain, and a walk from its functional input gives the domain's name. The
inversions on the shift-mode walk give the edge.

Distance
~~~~~~~~

Manhattan distance misleads around the SRAMs, so the engine measures
distances around obstacles. It lays a grid over the core with a pitch of two row
heights (7.56 um in the kit) and marks as blocked each grid cell that overlaps
a macro grown by its halo or a hard placement blockage. For two points a and b:

* If either L-shaped route (horizontal first or vertical first) crosses no
  obstacle, the distance is the Manhattan distance.
* Otherwise it is the shortest four-connected path through free grid cells, in
  steps times the pitch, plus the Manhattan distance from a and from b to the
  centres of the cells where the path starts and ends. It is never less than the
  Manhattan distance.
* Where no grid path exists, because obstacles wall one point off, the
  Manhattan distance is the only estimate left and is used.

A point in a blocked cell (a flop or port at a halo edge) starts its path from
the nearest free cell and from the first free cell in each of the four
directions, because the nearest one can lie on the far side of the obstacle.
Grid paths are cached, so a stitch computes each one once. On a core that
would need more than four million grid cells the pitch is widened until the
grid fits.

Stitch
~~~~~~

The stitch allocates chains to partitions first, then cuts each partition's
flops into pieces by placement, matches chains to ports, orders each chain and
builds the latches.

*Allocation.* The chain sizes are fixed from F as above. The partitions are
visited from the largest flop count down. Each one fills as many whole chains of
its own as the free chains of L and L - 1 flops allow. What a partition has left
over is its remainder. The remainders are laid end to end, falling-edge
partitions first and rising-edge ones after them, and the sequence is cut into
the remaining chains at their exact sizes. The engine orders those remaining
sizes so that as many cuts as possible fall on partition boundaries, which saves
latches. A remainder can therefore span several chains, no chain leaves its
size, and each mixed chain gets its falling-edge segments first.

*Partition by placement.* Each partition's flops are cut into pieces of the
sizes that the allocation gave it, by recursive balanced bisection in the
distance metric. A set is cut across its longer extent. Its flops are sorted by
the difference of their distances to the middles of the two short sides of its
bounding box, which gives a straight cut in open space that bends only around
obstacles, and the list of pieces is split where the sizes balance best. A piece
that goes into a mixed chain is drawn toward its neighbours on that chain, first
toward the centroids of the neighbouring partitions and then toward the
neighbouring pieces themselves, so that mixed chains join flops that face each
other.

*Port assignment.* Chains are matched to port pairs by a minimum-cost assignment
(Hungarian method). The cost of a chain on pair i is the distance from scan-in
port i to the nearest flop of its first segment plus the distance from the
nearest flop of its last segment to scan-out port i. Chain c runs from port pair
c, and that is its number in the reports and in SCANDEF.

*Ordering.* Neighbouring segments of a mixed chain are joined at their closest
pair of flops, which fixes the ends of each segment. Each segment is then laid
as a nearest-neighbour path between its ends (the scan ports at the two ends of
the chain) and improved by 2-opt and Or-opt moves (blocks of up to three flops)
among each flop's eight nearest neighbours in the segment. The search stops when
no move shortens the path or after 50 moves per flop. Moves stay within a
segment, so the segment order is kept.

*Functional criticality.* A link rides on its launcher's functional output
net, so a long link slows that net's functional paths. When you give the stitch
a functional SDC, the Tcl layer exports the functional setup slack at each scan
element's output (see Tcl layer). At each exported corner, the setup's
``critical_launchers`` elements of lowest slack (32 unless you set it) are
critical launchers. A count serves better than a window here, because the
slow corner's worst slack before repair can stand several nanoseconds below
the paths that end up binding. The link out of a critical launcher is charged
eight times for the wire that it adds to the launcher's ``Q`` net, so the
ordering keeps chains off critical ``Q`` nets. That wire is the rectilinear
distance from the receiver's scan data pin to the net's routing, which the
engine estimates by a rectilinear minimum spanning tree over the launcher's
``Q`` pin and the pins of the functional sinks of its ``Q`` net. Pins stand
where the cell's own layout puts them, oriented with the cell (see Exchange
formats, "Design view"), because a scan flop is wider than the gap between two
neighbours: on the kit's ``sg13g2_sdfrbpq_1``, 16.8 um wide, ``Q`` and ``SCD``
sit at opposite ends, so a link to the neighbour on the ``Q`` side adds a few
microns to the net and one to the other side adds both cells' widths. Each edge of the tree is laid as an L that runs horizontally
from the pin on the launcher's side and then vertically to the other pin. Sinks
on ``Q_N`` do not count, because the link never rides that net. A
segment that ends in a lockup latch ends at its most critical launcher, and
the latch is placed beside it on the side of its sinks. For that, the junction
before such a segment enters it at the flop nearest to the previous segment's
end other than its most critical launcher, unless the segment holds no other
flop. A chain's first segment
is entered from the scan-in port after its end is chosen, so any of its
critical launchers can end it. The
latch's ``D`` pin loads the net less than a scan pin, and the link adds almost
no wire. The stitch report lists the critical launchers with the wire that
their links add.

*Connections.* Each link drives the receiver's scan data pin (``SCD`` of a flop,
``D`` of a latch, or the scan-out port) from the launcher's ``Q`` net, so the
scan data rides on the existing functional net and is never inverted. The
scan-in port's net (a new net where the port has none) drives the first flop,
and the scan-out port is moved onto the last flop's ``Q`` net. Each stitched
element's scan-enable pin is moved onto the net of the register pin named by
``scan_enable``. A lockup latch is placed against the right side of its
launcher, in the same row and orientation, with its tie cell to its right.
Every new cell is legalised by the Tcl layer with all other cells locked.

New instances and nets get these names, and a suffix ``_1``, ``_2`` and so on
where a name is taken already. Instance and net names are kept apart as well,
because Verilog puts both in one namespace, so a tie cell's net gets the
suffix ``_1`` after its cell's name:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - object
     - name
   * - scan-in net, where the port has none
     - ``clutha_scan_in_<c>``
   * - output net of a flop whose ``Q`` is unconnected
     - ``clutha_scan_<c>_<position>`` (stitch), ``clutha_scan_<c>_<flop>``
       (reorder)
   * - lockup latch and its output net
     - ``clutha_lockup_<c>_<s>``, ``clutha_lockup_<c>_<s>_q``
   * - tie-high of a latch, and its net
     - ``clutha_lockup_<c>_<s>_tie``, ``clutha_lockup_<c>_<s>_tie_1``
   * - tie-low of the k-th flop left out (name order), and its net
     - ``clutha_tielo_<k>``, ``clutha_tielo_<k>_1``
   * - tie-high of the k-th flop left out, where its scan enable is inactive
       at 1, and its net
     - ``clutha_tiehi_<k>``, ``clutha_tiehi_<k>_1``
   * - j-th hold cell of the k-th link fixed, counted from the receiver, and its
       output net
     - ``clutha_hold_<k>_<j>``, ``clutha_hold_<k>_<j>_out``

Here c is the chain, s the segment that the latch leads into, and position the
flop's place on its chain, all counted from 0.

Reorder
~~~~~~~

After the clock tree exists, the timing view gives the tree itself with early
and late arrivals at both corners, under the sign-off derates. The predicted
hold slack at the fast corner of a link from flop i to flop j is::

   hold(i, j) = early(i) + clk_to_q_min(i) + w_fast * (d(i, j) - d(i, i'))
                - late(j) - hold_j
                + late(c) - early(c) - u_hold

where c is the deepest tree pin shared by the clock paths of i and j,
``late(c) - early(c)`` is the common-path credit, and u\ :sub:`hold` is the
test clock's hold uncertainty from the shift SDC. The timing view gives the
clock-to-output at the load that the database holds, which includes the wire of
i's present link to its successor i' in the stitch's SCANDEF. That wire is taken
off before the candidate's is added, so an unchanged link is predicted at the
exported clock-to-output. A flop that ends its segment has no such link, and
d(i, i') is 0 for it. The predicted setup slack at the slow corner is::

   setup(i, j) = T + early(j) - late(i) - clk_to_q_max(i)
                 - w_slow * (d(i, j) - d(i, i'))
                 - setup_j + late(c) - early(c) - u_setup

with T the test clock period and u\ :sub:`setup` its setup uncertainty. The
timing view carries both uncertainties, so the prediction takes them off as
OpenSTA does. At each tree pin the engine takes the arrival of the transition
that clocks the sinks below it. A pin above sinks of both
polarities takes the earlier of its rise and fall arrivals as both its early and
late arrival, so a link that shares only such pins gets no common-path credit.
The reorder report counts these pins.

The wire terms are linear in the link length. For each corner the engine takes
the most common scan-element master and the slope of its clock-to-output delay
with load, between the first two load points of the first slew row of its
Liberty ``cell_rise`` and ``cell_fall`` tables. It uses the smaller slope at the
fast corner and the larger one at the slow corner, and multiplies it by the wire
capacitance per um from the timing view. As an example, for
``sg13g2_sdfrbpq_1``, the scan flop that the flow substitutes, the slopes in the
platform's fast and slow Liberty files are about 2.01 ps/fF (fast, falling) and
5.35 ps/fF (slow, rising). With 0.173 fF/um of signal wire that gives 0.35 and
0.93 ps/um. Each bound errs toward less slack.

The reorder minimises, over all links between flops of one segment::

   cost = sum of d(i, j) + C * (links with hold(i, j) < hold margin)

C, the cost of one predicted hold cell, is the average link length of the
present order from scan-in port to scan-out port, and at least one grid pitch,
because a hold cell adds a cell and a second connection. The moves are 2-opt and
Or-opt within a segment and one-for-one exchanges of flops between segments of
different chains that share a partition. Each flop's candidates are its ten
nearest neighbours in its partition. A move is taken only if it lowers the
cost, and the search stops when no move does or after 40 moves per flop. When
you give a functional SDC, a link out of a critical launcher is charged as in
the stitch. The predicted setup slack of each link is reported but does not
steer the moves, since a move changes a link by tens of microns, worth tens of
picoseconds against a test clock period of nanoseconds. These stay as they are:

* the first and last flop of each segment, so each latch keeps its place and
  its clock leaf (after the tree, that leaf may already drive the kit's limit of
  8 sinks),
* each chain's length, segment order and partition membership, so the balance
  does not change.

Only scan data pins whose predecessor changed are reconnected. The links out of
a port or latch and into a latch or port keep their place, and holdfix times
them. A link that is still predicted below the margin, or with a negative
predicted setup slack, is listed in the reorder report with both slacks and the
reason in words.

Hold cells
~~~~~~~~~~

Once the reordered links are applied, the Tcl layer times each link in OpenSTA
with the sign-off derates and common-path pessimism removal and exports its hold
and setup slack at both corners. OpenSTA takes the shift SDC's clock uncertainty
off these slacks, as the reorder's prediction does, so the hold margin holds no
allowance for it and covers only the step from estimated to extracted
parasitics.

The margin is the setup's ``hold_margin``, in the reorder's prediction and in
holdfix alike. A setup without it is rejected, because a margin of 0 ns would
leave nothing for the step to extracted parasitics (see Setup file).

Every chain link is considered, including those from the scan-in port, into
and out of lockup latches, and into the scan-out port. With ``port_links
after_route`` in the setup, the links from scan-in ports and into scan-out
ports are left to the flow's step after routing, since the view times their
long legs on estimated wires and was up to 0.51 ns optimistic there (run
record "Link slack against sign-off on one database"). A link with
``min(hold_fast, hold_slow) < margin`` gets a string of hold cells, chosen from
``sg13g2_dlygate4sd1_1``, ``sg13g2_dlygate4sd2_1``, ``sg13g2_dlygate4sd3_1`` and
``sg13g2_buf_1``, at most four cells long. A string closes the link when, at
the fast and at the slow corner alike:

* its minimum delay at that corner is at least the margin less that corner's
  hold slack, and
* its maximum delay at that corner leaves that corner's setup slack at or above
  the setup margin.

Among the strings that close the link, the engine takes the one of least area,
then the fewest cells, then the least slow-corner delay. Each corner is checked
against its own deficit, because the corner with the larger deficit also has the
slower cells. For example, a scan-in link at -0.40 ns fast and -1.08 ns slow
needs 0.46 and 1.14 ns at a 0.06 ns margin, which three cells give.

The setup margin is the setup's ``setup_margin`` (0.10 ns unless you set it).
It keeps shift setup clear of the step to extracted parasitics after a string
has spent most of the room, and it has no effect on links that get no cell.

Delays are looked up in each corner's Liberty and derated as sign-off derates
them: minimum delays are multiplied by 0.95 and maximum delays by 1.05. Each
cell of a string is timed at its own load, which is the input pin of the next
cell or, for the last cell, the receiving pin (nothing for a scan-out port),
plus one row height of wire. The input transition is the one that the cell
itself produces at that load. A cell's minimum delay is the smaller of its rise
and fall delays, and its maximum delay the larger. Since the load depends on
the next cell, strings are compared in every order.

A lockup latch at a crossing between flops of one edge (rising to rising, or
falling to falling, both through ``sg13g2_dllrq_1``) closes on the edge at which
its launcher launches, so the link into it is an ordinary zero-cycle hold check
and gets cells like a link between flops. The links into an ``sg13g2_dlhq_1``
from a falling-edge to a rising-edge flop, and the links out of every latch,
have half a period by construction and get none.

The string is inserted at the receiving scan pin (for a scan-out port, the port
is moved onto the string's output net) and placed to the left of the receiver,
then legalised. The SCANDEF does not change, since hold cells are not scan
elements. A link that is not closed stays in the report with one of these
reasons, checked in this order:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - reason
     - meaning
   * - ``dont_touch_receiver``
     - the receiving pin belongs to a dont-touch instance
   * - ``latch_timing``
     - the link goes out of a lockup latch, or into one between a falling-edge
       and a rising-edge flop. Such a link has half a period of margin by
       construction, so a failure there points at the latch's clock connection
       and gets no delay
   * - ``deficit_too_large``
     - no string of four cells covers the hold deficit at both corners
   * - ``no_setup_room``
     - some strings cover the hold deficit at both corners, but each of them
       would leave a setup slack below the setup margin
   * - ``dont_touch_net``
     - a string was chosen, but the net into the receiving pin is dont-touch or
       driven by a dont-touch instance, so the string cannot be inserted

Trace
~~~~~

The tracer starts at each scan-in port and follows the sensitised path under the
shift-mode constants. It passes buffers, inverters, delay cells and any gate
that the constants reduce to one of those, a flop's scan data pin when that
flop's scan enable is at its active level, and the ``D`` pin of a latch. It
stops at a scan-out port. For each flop and latch on the way it checks that the
clock comes from the test clock and that set and reset are inactive, as the
classifier does. It compares the elements, their pins, their partitions and
their order with the SCANDEF, and where a chain stops it names the last good
element, the pin and the reason.

The tracer counts inversions on every link, from the launcher's output (``Q``
counts as even, ``Q_N`` as odd) to the next scan data pin, latch ``D`` or
scan-out port. An odd count is a break, because the stitch never inverts scan
data, and patterns written from the SCANDEF would arrive complemented behind
that link. Two inverters in a row are accepted.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - break
     - reason as printed (names filled in)
   * - no path
     - ``no sensitised path to a scan pin, latch or scan-out port``, with the
       pin that the path reached and its scan-enable value where scan enable
       was not at its active level
   * - fork
     - ``scan path forks to A and B``
   * - inversion
     - ``the path into A inverts the scan data``
   * - wrong port
     - ``chain ends at P, not at its pair Q``
   * - loop
     - ``chain loops back to A``
   * - flop that is not a scan element
     - ``A is dont-touch``, ``A belongs to the test-control register``, or
       ``A is left out by the classifier:`` followed by the classifier's reason
   * - clock
     - ``clock of A:`` followed by the classifier's reason
   * - set or reset
     - ``A:`` followed by the classifier's reason
   * - edge order
     - ``falling-edge A follows rising-edge B, so it would capture the new
       value in the same cycle``, whether or not a latch lies between them
   * - missing latch
     - ``missing lockup latch between A (P) and B (Q)``, for neighbouring flops
       A and B of different partitions P and Q
   * - latch gate
     - ``lockup latch L is gated from D, not from the clock of A (E)``, where A
       is the flop before L and D and E name the clock domain, followed by
       ``, inverted`` where the clock reaches the pin inverted
   * - latch phase
     - ``lockup latch L is transparent while the test clock is high, but B
       captures on its rising edge`` (or low and falling), where B is the flop
       after L
   * - SCANDEF
     - the first difference, for example ``position 3: netlist has A, SCANDEF
       has B``

A trace passes when every chain reaches its own scan-out port and matches the
SCANDEF, every scan element is on a chain, every SCANDEF chain starts at a
scan-in port of the setup, and the longest chain holds at most
``ceil(F / N) + 1`` flops, with F taken from the classifier. Anything else
fails with exit status 1 after the report is written. Every crossing needs a
lockup latch, since the table under Segments and lockup latches has no pair of
edges that does without one.

A lockup latch between two flops must take its gate from the clock of the flop
before it, and must be transparent in the test-clock phase that ends with the
active edge of the flop after it: low for a rising-edge receiver, high for a
falling-edge one. The stitch joins the gate to the launcher's clock-pin net or
to a free net above it, and the tree builder may split that net later (it
clones the inverter in front of each group of falling-edge flops), so the
tracer asks only that the gate and the launcher's clock pin reach the test
clock through the same root with the same parity of inversions. It compares the
test-clock mux itself, not the domain's name, and it also compares the roots of
two neighbouring flops when it looks for a missing latch. It takes the phase
from the latch's enable polarity in Liberty and those inversions, so it judges
the cell and its clock together rather than the cell name. A latch that adds a
shift cycle or reopens at the receiver's edge is therefore a break.

Commands
--------

The engine is one program with a subcommand for each step. The Tcl layer finds
it through the environment variable ``CLUTHA_BIN`` (default: ``clutha`` on
``PATH``). Each subcommand reads and checks all of its inputs before it writes
anything into ``--out``. It writes its files into a hidden folder beside
``--out`` and renames that folder into place only when every file is written,
so a failure part-way leaves ``--out`` as it was. An existing ``--out`` is
replaced as a whole, so it may hold only files that clutha writes
(``changes.txt``, ``scan.def``, the four reports and ``summary.json``), and any
other content is bad input.

.. list-table::
   :header-rows: 1
   :widths: 22 42 36

   * - command
     - inputs
     - writes into ``--out``
   * - ``clutha stitch``
     - ``--design`` ``--setup``
     - ``changes.txt``, ``scan.def``, ``stitch.rpt``, ``summary.json``
   * - ``clutha reorder``
     - ``--design`` ``--setup`` ``--scandef`` ``--timing``
     - ``changes.txt``, ``scan.def``, ``reorder.rpt``, ``summary.json``
   * - ``clutha holdfix``
     - ``--design`` ``--setup`` ``--scandef`` ``--timing`` (a links view)
     - ``changes.txt``, ``holdfix.rpt``, ``summary.json``
   * - ``clutha trace``
     - ``--design`` ``--setup`` ``--scandef``
     - ``trace.rpt``, ``summary.json``
   * - ``clutha fingerprint``
     - ``--design``
     - nothing (prints the fingerprint on standard output)
   * - ``clutha --version``
     - none
     - nothing (prints ``clutha 2.0`` on standard output)

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - option
     - argument
   * - ``--design FILE``
     - design view of the database as it is now
   * - ``--setup FILE``
     - the block's setup file
   * - ``--scandef FILE``
     - the SCANDEF written by the previous step (stitch, then reorder)
   * - ``--timing FILE``
     - timing view for ``reorder``, links view for ``holdfix``
   * - ``--slack FILE``
     - functional slack view for ``stitch`` and ``reorder``, written by
       ``clutha::export_slack`` (optional)
   * - ``--out DIR``
     - output folder

The program has no help option, and ``--version`` takes no other argument. A
missing or unknown command, an unknown option, an option that the command does
not take, a missing required option or an option given twice prints the usage
on standard error and is bad input.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - status
     - meaning
   * - 0
     - success, and for ``trace`` a pass as defined under Trace
   * - 1
     - ``trace`` only: a break, a difference from the SCANDEF, a scan element on
       no chain, a SCANDEF chain from no scan-in port, or a chain longer than
       ``ceil(F / N) + 1``. The report and summary are written, and standard
       error gives the first failure
   * - 2
     - bad or unsupported input, with a message on standard error that gives
       the file, line and reason, and nothing written
   * - 3
     - internal error, and nothing written. The engine checks every planner
       result before it writes (chain count and sizes, one place for every
       element, partitions, segment order, fixed segment ends) and reports a
       failed check as ``internal error:`` with what failed

Any other status is a crash, and the Tcl layer and the flow treat it as a
failure.

Reports
~~~~~~~

Each report is plain text for reading. A title underlined with ``=`` is
followed by sections, each a heading underlined with ``-`` over one table. A
table has a header row, a rule and one row per item, with columns aligned by
spaces, and an empty table prints ``none``. Reasons are written as sentences,
except the hold-cell reasons, which are the keywords above. Scripts should read
``summary.json`` rather than the reports, because several columns contain
spaces. A report gives each imbalance and each hold path that its step leaves,
with its reason, and each scan cell left out, with its blocking pin.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - report
     - section
     - content
   * - ``stitch.rpt``
     - Summary
     - design, fingerprint, N, F, L, latches, scan cells left out, counts of
       dont-touch, register and non-scan flops, scan wirelength estimate, tie
       cells added and removed
   * -
     - Partitions
     - flops in each partition
   * -
     - Chains
     - each chain with its ports, length, segments, latches and wirelength
       estimate
   * -
     - Segments
     - each segment with its partition, length, first and last flop
   * -
     - Crossings
     - each crossing with the segment that it enters, the launching and
       receiving partitions, the latch and its cell
   * -
     - Flops left out
     - each scan cell left out with its master, blocking pin and reason
   * -
     - Critical launchers
     - each critical launcher with its corner, slack, the corner's worst
       slack and the wire its link adds, when a functional slack view was given
   * -
     - Imbalance
     - each chain shorter than L, with its length and the reason (F is not a
       multiple of N)
   * - ``reorder.rpt``
     - Summary
     - chains, F, latches, wirelength estimate and predicted hold cells before
       and after, links reconnected, flops moved between chains, hold margin,
       wire delay per um at each corner, hold-cell cost, tree pins with sinks
       of both polarities or of undecided polarity
   * -
     - Chains
     - each chain with its length, segments and wirelength estimate before and
       after
   * -
     - Hold paths left
     - each link between flops of one segment that is still predicted below the
       margin or has a negative predicted setup slack, with its position, both
       predicted slacks and the reason
   * - ``holdfix.rpt``
     - Summary
     - hold and setup margins, links timed, links below the margin, links
       fixed, hold paths left, hold cells added and their area
   * -
     - Delay cells
     - each candidate cell with its fast-corner minimum delay and slow-corner
       maximum delay, derated, as the last cell of a string into the most
       common scan element's scan data pin, and its area
   * -
     - Hold cells inserted
     - each link fixed, with the fast-corner hold slack, the slow-corner setup
       slack and its cells, listed from the receiver
   * -
     - Hold paths left
     - each link below the margin that was not closed, with the same slacks and
       its reason
   * - ``trace.rpt``
     - Summary
     - result (``PASS`` or ``FAIL``), N, chains traced and matching, F, scan
       elements in no chain, longest chain, ``ceil(F / N) + 1``, balance
       (``PASS`` or ``FAIL``)
   * -
     - Chains
     - each port pair with its ports, flops, latches and status (``ok``,
       ``mismatch`` when the chain reaches its own scan-out port but differs
       from the SCANDEF, ``break`` otherwise)
   * -
     - Breaks and mismatches
     - each chain that is not ``ok``, with the last good element, the pin and
       the reason
   * -
     - SCANDEF problems
     - each SCANDEF chain that does not start at a scan-in port of the setup,
       or repeats one
   * -
     - Scan elements in no chain
     - each scan element that no chain reaches, with its master
   * -
     - Flops left out by the classifier
     - each scan cell left out, with its blocking pin and reason

Summary file
~~~~~~~~~~~~

``summary.json`` holds one object. Its keys are given below for each command.
Counts are integers. Lengths, areas and the margin are decimal numbers in um,
um2 and ns.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - ``stitch`` key
     - value
   * - ``command``, ``design``, ``fingerprint``
     - ``"stitch"``, the block name and the fingerprint of the design view read
   * - ``chains``, ``flops``, ``chain_size``
     - N, F and L
   * - ``chain_lengths``
     - list of chain lengths in port-pair order
   * - ``partitions``
     - object with the flop count of each partition
   * - ``latches``
     - lockup latches built
   * - ``left_out``
     - scan cells left out
   * - ``dont_touch``, ``register``, ``non_scan``
     - flops of each kind that are never stitched
   * - ``wirelength_dbu``, ``wirelength_um``
     - scan wirelength estimate in the distance metric, from each scan-in port
       through every flop to its scan-out port
   * - ``ties_added``, ``ties_removed``
     - tie cells added for scan cells left out, and tie cells removed
   * - ``changes``
     - records in the change list after its header

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - ``reorder`` key
     - value
   * - ``command``, ``design``, ``fingerprint``, ``chains``, ``flops``,
       ``chain_lengths``, ``latches``, ``changes``
     - as for the stitch
   * - ``wirelength_before_dbu``, ``wirelength_after_dbu``
     - scan wirelength estimate before and after the reorder
   * - ``wirelength_um``
     - the estimate after the reorder
   * - ``hold_cells_before``, ``hold_cells``
     - predicted hold cells (links between flops of one segment predicted below
       the margin) before and after
   * - ``hold_paths_left``
     - links still predicted below the margin
   * - ``links_changed``
     - scan data pins reconnected
   * - ``moved_between_chains``
     - flops now on another chain than before

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - ``holdfix`` key
     - value
   * - ``command``, ``design``, ``fingerprint``, ``changes``
     - as for the stitch
   * - ``hold_margin``, ``setup_margin``
     - the margins used, in ns
   * - ``port_links``
     - ``plan`` or ``after_route``, as the setup gives it
   * - ``links``, ``links_below_margin``
     - chain links timed, and those with ``min(hold_fast, hold_slow)`` below
       the margin
   * - ``links_fixed``, ``hold_paths_left``
     - links given hold cells, and links below the margin that were not closed
   * - ``hold_cells``, ``hold_cell_area_um2``
     - hold cells inserted and their total area
   * - ``hold_cells_by_master``
     - object with the number of cells of each master

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - ``trace`` key
     - value
   * - ``command``, ``design``, ``fingerprint``, ``chains``, ``flops``
     - as for the stitch, with F from the classifier
   * - ``pass``
     - ``true`` when the trace passes
   * - ``chains_ok``
     - chains that trace and match the SCANDEF
   * - ``chain_lengths``
     - flops traced on each chain, in port-pair order
   * - ``longest``, ``limit``, ``balanced``
     - longest chain, ``ceil(F / N) + 1``, and ``true`` when the first is at
       most the second
   * - ``unchained``, ``left_out``
     - scan elements in no chain, and scan cells left out
   * - ``first_failure``
     - the first failure in words, empty on a pass

Bad or unsupported input
------------------------

Bad or unsupported input never changes your design. The engine checks all
inputs before it writes anything, and on the first error prints
``clutha COMMAND: FILE:LINE: reason`` on standard error and exits with status
2, leaving ``--out`` as it was. The Tcl layer then raises a Tcl error and
applies nothing. ``clutha::apply_changes`` checks the fingerprint and every
record against the database state that the earlier records would leave before
it makes the first edit, so a change list that fails leaves the database
untouched.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - input
     - example
   * - a record that does not parse, or a wrong first line
     - an ``inst`` record with eight fields
   * - a setup pattern that matches nothing, or a setup without one of its
       required records
     - a ``register`` pattern left over from an older netlist, or no
       ``hold_margin``
   * - scan ports that do not match the chain count, or a scan port with no
       placed pin
     - 15 ``scan_in`` ports for ``chains 16``
   * - ``shift_value`` or ``scan_enable`` on an instance outside the register,
       or a scan-enable net that is not 1 under the shift values, for
       ``stitch``
     - the scan-enable output forced to 0
   * - a used master with signal pins and no Liberty cell
     - a cell from a library that the session did not load
   * - fewer stitched flops than chains
     - F = 12 with ``chains 16``
   * - a dont-touch or register scan cell with a floating scan pin
     - a synchroniser substituted by mistake
   * - a database that already holds ``clutha_`` instances or nets, or in
       which a scan element's scan data pin is driven by anything but a tie
       cell, for ``stitch``
     - stitching twice
   * - a step that would need an edit on a dont-touch instance or on a net
       that is dont-touch or driven by a dont-touch instance
     - a scan-enable net driven by a register flop with the dont-touch flag
   * - two domain roots whose names stay equal after the rule for equal names
       (see Domains and edges)
     - a divider register whose output net is named like another domain with
       its mux's instance name appended
   * - an output folder that holds files clutha did not write
     - ``--out`` pointed at a folder of notes
   * - a SCANDEF not written by clutha-scan, one that names an instance or pin
       that the design lacks, or one whose chains do not trace in the database,
       for ``reorder`` and ``holdfix``
     - a SCANDEF from another block
   * - a timing view without both corner roles, or without a chain element or
       tree pin, or (for ``reorder``) whose clock port is not the setup's test
       clock
     - a view exported with the functional SDC
   * - a links view that lacks a chain link at either corner, or has a link that
       the SCANDEF does not hold
     - a links view made from the stitch's SCANDEF, given with the reorder's
   * - a change list whose fingerprint does not match the database
     - applying a stitch to the database after clock-tree synthesis
   * - an engine whose major version differs from the Tcl layer's, or that
       does not answer ``--version``
     - ``CLUTHA_BIN`` pointing at an engine built from an older checkout

Tcl layer
---------

Source ``tcl/clutha.tcl`` in ``openroad``. Each step exports its views into
the folder ``DIR.views`` next to its output folder ``DIR``, runs the engine,
checks its exit status and applies the change list, all in one call. The views
are ``design.txt`` and, for the reorder and holdfix, ``timing.txt`` or
``links.txt``. The engine creates ``DIR`` itself. The timing and links views
come from separate ``openroad`` processes that the Tcl layer starts on a copy of
the database, so your session keeps its constraints. Progress lines start with
``clutha:``, and the engine's own messages are printed indented.

.. list-table::
   :header-rows: 1
   :widths: 24 34 42

   * - procedure
     - arguments
     - what it does
   * - ``clutha::version``
     - none
     - returns the Tcl layer's version, ``2.0``
   * - ``clutha::export_design``
     - ``FILE``
     - writes the design view of the loaded database and returns the file name
   * - ``clutha::export_slack``
     - ``FILE -sdc SDC`` and optionally ``-corners {fast slow}``
     - writes the functional slack view, the functional setup slack at each scan
       element's output under the functional SDC ``SDC``, timed in one
       ``openroad`` process per corner
   * - ``clutha::export_timing``
     - ``FILE -sdc SDC`` and the timing options below
     - writes the timing view
   * - ``clutha::export_links``
     - ``FILE -sdc SDC -scandef SCANDEF`` and the timing options
     - checks that every instance, pin and port of the SCANDEF's links exists,
       then writes a links view, the timing view plus the hold and setup slack
       of every chain link
   * - ``clutha::apply_changes``
     - ``FILE``
     - checks the change list, applies it and returns the number of records
   * - ``clutha::stitch``
     - ``-setup FILE -out DIR``, and ``-functional_sdc SDC`` to weigh
       functional criticality
     - exports the design view (and with ``-functional_sdc`` the functional
       slack view, passed as ``--slack``), runs ``clutha stitch`` and applies
       ``DIR/changes.txt``
   * - ``clutha::reorder``
     - ``-setup FILE -scandef FILE -sdc SDC -out DIR``, the timing options
       ``-corners``, ``-fast_libs``, ``-slow_libs``, ``-spef``, ``-rc_script``,
       and ``-functional_sdc SDC``
     - exports the design and timing views (and the functional slack view),
       runs ``clutha reorder`` and applies its change list
   * - ``clutha::holdfix``
     - as ``clutha::reorder``, with the reorder's SCANDEF
     - exports the design and links views, runs ``clutha holdfix`` and applies
       its change list
   * - ``clutha::trace``
     - ``-setup FILE -scandef FILE -out DIR``
     - exports the design view and runs ``clutha trace``, then returns on
       status 0, raises an error naming the report on status 1 and a plain
       error on any other status

A step raises an error without touching the database when the engine exits with
any status but 0, and says whether the input was rejected (status 2).

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - timing option
     - meaning and default
   * - ``-sdc``
     - the shift-mode SDC (required)
   * - ``-corners``
     - corners to export, from ``fast`` and ``slow`` (default: both, which the
       engine needs)
   * - ``-fast_libs``, ``-slow_libs``
     - Liberty files of each corner (default: ``FAST_LIB_FILES`` and
       ``SLOW_LIB_FILES`` from the environment)
   * - ``-spef``
     - a dictionary of corner and SPEF file. Without one, parasitics are
       estimated from placement
   * - ``-setup``, ``-test_clock``
     - ``export_timing`` and ``export_links`` only. The test clock is the clock
       of the SDC whose source is the setup's ``test_clock`` port, or the port
       that ``-test_clock`` names. With neither, the SDC must define exactly
       one clock. The step procedures pass their ``-setup``
   * - ``-rc_script``
     - the wire RC script (default: the flow's ``LAYER_PARASITICS_FILE`` or
       ``SET_RC_TCL`` from the environment, or ``setRC.tcl`` in
       ``PLATFORM_DIR``, or the ihp-sg13g2 platform's ``setRC.tcl`` under
       ``FLOW_HOME``)

The Tcl layer saves the database into ``FILE.work`` and runs one ``openroad``
process per corner, in parallel and with one thread each. Each process reads
only its own corner's Liberty files and the saved database, sets a 0.95 early
and 1.05 late derate, sources the RC script and reads the SPEF or estimates the
parasitics. Only then does it read the SDC, and it sets propagated clocks, the
derates again and common-path pessimism removal, and loads the parasitics once
more, in the order that sign-off uses. An SDC that counts port budgets from the
mean clock arrival picks its reference register while it is read, and without
wires it can pick one that the test clock reaches hundreds of picoseconds away
from the mean, which would move the slack of every link from or to a port by as
much. The corners never share a process, because with both corners loaded
the fast view would get slow delays. ``FILE.work`` is removed when
every corner succeeds, and kept with each corner's log otherwise. The
processes run the ``openroad`` named by ``OPENROAD_EXE``, or the one on
``PATH``. The timing view also carries the test clock's setup and hold
uncertainty from the shift SDC, which the reorder takes off its predicted
slacks.

The export walks the test clock's tree from its port. At each cell it follows
only the outputs that a timing arc from the pin where it arrived still reaches
under the SDC's case analysis. A mux input that the constants disable can
still carry the test clock through another branch, and it never becomes the
parent of the mux's subtree. A clock that the SDC defines at a pin of the test
clock's tree, such as a generated clock of the test clock at a mux output,
stops the test clock there in OpenSTA and would leave the flops below it off
the tree. The export therefore fails and names that clock and its pin. Define
such clocks in the flow SDC only, never in the shift-mode SDC that you give
the export.

``clutha::apply_changes`` exports the database into a temporary folder next to
the change list to compare fingerprints, then checks every record as below. It
applies the records in order, keeping a journal, and legalises the new cells by
running ``detailed_placement`` with every other placed cell locked. If an edit
or the legalisation fails, every edit is rolled back and an error raised. At the
end it runs ``global_connect`` when the block has global connection rules, and
otherwise warns that the new cells have no supply pins connected.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - record
     - rejected when
   * - every record
     - the first line is not ``clutha-changes 1``, the keyword is unknown or
       the field count is wrong, or the list has no ``fingerprint`` or ``step``
       record, two of either, or a step other than ``stitch``, ``reorder`` or
       ``holdfix``
   * - ``add_net``, ``add_inst``
     - the name lacks the ``clutha_`` prefix or exists already
   * - ``add_inst``
     - the master does not exist or is not a standard cell (LEF class
       ``CORE``), the orientation is unknown, the position is not an integer,
       or the cell would reach outside the core
   * - ``connect``, ``disconnect``, ``remove_inst``
     - the instance does not exist or is dont-touch, or the pin is missing from
       its master or is a supply pin
   * - ``connect``
     - the pin is connected already, or the net is missing or a supply net
   * - ``disconnect``
     - the pin is not connected
   * - ``connect_port``
     - the port does not exist, the net is missing or a supply net, or the port
       is on that net already
   * - ``remove_inst``
     - a signal pin is still connected
   * - ``remove_net``
     - the net is missing, a supply net, or still has a pin or port
   * - any record that changes a net
     - the net is dont-touch or is driven by a dont-touch instance (for
       ``connect_port``, the port's old net as well)

A change list replays on a fresh copy of the start database and gives the same
database again, so a flow stage can be rerun from its saved input.

Setup file
----------

You write one setup file for each block. It names the chain count, the scan
ports, the test clock and the test-control register, and nothing else about the
block: no domain, no flop count and no instance outside the register. A new
netlist drop that adds a queue or renames a clock domain therefore runs with the
same setup. The Exchange formats document gives each record's fields and rules.

.. code-block:: text

   clutha-setup 1
   chains 16
   scan_in scan_in[*]
   scan_out scan_out[*]
   test_clock test_clk
   register u_test_ctrl.*
   shift_value u_test_ctrl.update_scan_enable_reg 1
   shift_value u_test_ctrl.update_test_mode_reg 1
   shift_value u_test_ctrl.update_input_hold_reg 1
   shift_value u_test_ctrl.update_output_hold_reg 1
   scan_enable u_test_ctrl.update_scan_enable_reg Q
   hold_margin 0.06
   critical_launchers 32

Scan ports pair up in natural order, so ``scan_in[3]`` and ``scan_out[3]`` form
port pair 3. Dont-touch never comes from the setup, only from the database
flags that the flow sets from the RTL. ``critical_launchers`` is optional and
defaults to 32. It sets how many scan elements of lowest functional output
slack count as critical launchers at each corner, and it has an effect only
when you give a functional SDC. ``setup_margin`` is optional too and defaults to
0.10 ns. It is the shift setup slack that a string of hold cells must leave at
each corner (see Hold cells), so a setup written without it works unchanged.
``port_links after_route`` makes the hold-cell planner leave every link from a
scan-in port and into a scan-out port, each listed with the reason
``port_link_after_route``. Use it when your flow times the chain links again
after routing, because the links view times those legs on estimated wires
(see Hold cells).

The hold margin covers only the step from the links view, which OpenSTA times
with placement parasitics, to the routed and extracted block that sign-off
times. Both include the shift SDC's clock uncertainty, and the reorder takes it
off its own prediction, so the margin holds no allowance for it. Derive the
margin from a finished full-size run of your block with
``scripts/hold_compare/hold_compare.sh``, which lists every chain link with its
hold slack at the hold-cell step (planned cells included) beside its signed-off
hold slack at the fast corner in shift mode. Take the largest optimistic error
(predicted less signed-off slack) over the flop-to-flop links and the links
into lockup latches, and round it up to the next 0.01 ns. Use the largest
error rather than the mean plus a multiple of the standard deviation, because
the errors have a long tail. On the packet buffer's run at 22f8daa the 5,919
such links had a mean error of +1.9 ps, a standard deviation of 4.6 ps and a
largest error of 58.4 ps, so the margin is 0.06 ns. Links from scan-in ports,
into scan-out ports and out of lockup latches are not covered by it: their
errors reached 445, 255 and 197 ps there, all on links with ample slack.
Timed on the routed block with sign-off's SPEF, the links view equals sign-off
on every link. What is left is the step from estimated to routed wires, which
grows with a link's length, and these classes hold most of the long links (a
port leg runs to the die's edge, and a link out of a latch runs to the next
segment's first flop). The run record "Link slack against sign-off on one
database" gives the figures. Sign-off's shift timing covers them.

The runs that set the margin and the runs that checked it are these. Each
figure is the step from estimated to extracted wires alone, the view timed on
the same routed database once with the placement estimate and once with
sign-off's SPEF, as the worst optimistic error in ps at the fast and the slow
corner.

.. list-table::
   :header-rows: 1

   * - run
     - role
     - flop to flop
     - into a lockup latch
     - from a scan-in port
     - into a scan-out port
     - out of a lockup latch
   * - packet buffer, 22f8daa
     - set the margin (0.06 ns)
     - 58.4 at the fast corner
     - within it
     - 445
     - 255
     - 197
   * - packet buffer, 93a047a
     - checked it
     - 103, 137
     - 15, 6
     - 378, 368
     - 276, 338
     - 212, 191
   * - packet buffer, second revision, 6ee506c
     - checked it
     - 82, 106
     - 2, 9
     - 364, 301
     - 284, 384
     - 236, 268
   * - header parser, c6edaee
     - checked it
     - 58, 72
     - 16, 25
     - 480, 410
     - 395, 513
     - 465, 453

On the runs that checked it, the margin covers every link into a lockup latch
and most flop-to-flop links, whose mean error stays within 5 ps. A few long
flop links exceed it by up to 77 ps, and the port and latch-output classes by
up to 0.45 ns, so no margin can be taken for those three classes from the view.
Give the setup ``port_links after_route`` and run the flow's shift hold step
after routing, which times every link on extracted wires. Links out of lockup
latches get no cell from the planner in any case (reason ``latch_timing``).
The header parser's setup takes the packet buffer's 0.06 ns; its earlier
0.10 ns was a first value that no run had set. The ``hold_margin`` record is
required, and the engine rejects a setup without it rather than assume 0 ns.

Measurement
-----------

Each bar is judged on the whole routed and extracted block, in a fresh process.
Timing, DRC and area come from the sign-off tools. Where clutha-scan's own
tracer judges a bar, an independent check of the final netlist confirms it. A
check that cannot run (a missing tool, file or report section, an unparsed line,
a crash or a time-out) fails.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - bar
     - judged by
     - passes when
   * - every chain traces and matches the SCANDEF
     - ``clutha trace`` on the final database
     - exit status 0
   * - chain order, judged independently
     - a distinctive scan load shifted in by simulation of the routed netlist
     - every flop holds the value that its SCANDEF position gives it
   * - flush
     - Verilator on the routed netlist with cell models from Liberty, and a
       bench generated from the SCANDEF that loads the register through its
       serial port and shifts a 0011 pattern through every chain
     - no mismatch on any chain, and each chain's latency equals its length in
       flops, so a latch that adds a cycle fails
   * - shift setup and hold
     - sign-off in shift mode, slow and fast corners, extracted, 5% derate
     - no violation, apart from listed paths shown to be unfixable
   * - balance
     - the trace summary's ``longest``, ``limit`` and ``balanced``, and an
       independent count of the eligible flops in the final netlist
     - longest chain at most ``ceil(F / N) + 1``, and each eligible flop
       either on a chain or left out with an approved reason
   * - functional timing
     - sign-off in functional mode on both variants
     - worst and total negative slack no worse than the baseline's beyond
       rerun noise
   * - DRC
     - sign-off decks on the judged pair
     - no violation that the baseline does not have
   * - cell area
     - sign-off on both variants
     - at most 3% above the baseline
   * - scan wirelength
     - an ``openroad`` script on both final databases
     - ``W_clutha <= W_stock``
   * - logic unchanged
     - equivalence of the routed netlist with the pre-stitch netlist in
       functional mode, in a separate tool
     - proved equal
   * - no floating input
     - a check of the final netlist
     - each cell input is driven
   * - dont-touch and register flops kept
     - ``scripts/kept`` on the placed and the final database, with the flops
       that either database flags dont-touch and the setup's register flops
     - each keeps its cell, its flag and the far end of every pin, buffers and
       inverter pairs aside; only scan enable gains loads
   * - shift-mode exceptions proved
     - ``scripts/exempt`` on the final database with the shift-mode SDC, read
       as sign-off reads it
     - every exempted data input and reset port is proved from the netlist and
       Liberty, and no other kind of exception is held

In CI the routed reduced packet buffer is timed in shift mode by
``flow/shift_timing.sh``. It runs sign-off's timing checks on the final
database::

    signoff run signoff/packet_buffer_reduced.toml -D variant=clutha -D stitcher=clutha \
        --only timing --out build/packet_buffer_reduced/shift_timing/clutha

Sign-off extracts the layout afresh and times both modes at the slow, typical
and fast corners, and its own verdict fails on either mode. The step therefore
reads sign-off's report and judges shift mode alone. It fails when any
shift-mode slack item is below zero (setup, hold, recovery, removal, pulse width
and the scan and output ports), and when extraction, the corners or the shift
SDC's own checks fail, the 5% derate among them. Functional slack is printed but
not judged, because the functional bar compares full-size runs with the
baseline. A missing report, a corner without its setup or hold item, a line that
does not parse, a report made from another database or a sign-off crash also
fails the step. A lockup latch that borrows time shows 0 ns of setup slack at
its ``D`` pin, so the step also prints the worst shift setup slack with the
latches' ``D`` pins set aside. OpenSTA is not run on its own, because sign-off
serves every case here.

The step's tests (``tests/shift/run.sh``) plant a hold fault in a copy of the
routed database (``tests/shift/hold_fault.sh``) and time the copy in the same
way, which must fail shift-mode hold at the fast corner at the faulty link's
receiver. The copy loses the first engine hold cell, whose two routed wires
are joined by a Metal1 strap across its empty site, and the receiver of that
link gets an ``sg13g2_dlygate4sd3_1`` between its clock pin and its clock net.
Taking the cell off alone is not enough, because the engine can add a cell for
margin only: on the reduced block the link from ``scan_in[1]`` keeps 0.000 ns
without its cell and -0.267 ns with the receiver's clock delayed (run record
"Reduced packet buffer: a hold fault that fails sign-off"). The delay cell is
legalised with every other cell locked and routed as the hold repair routes
its cells, and a copy that the router leaves with a marker or an antenna
violation is refused. A block without engine hold cells gets the delay cell on
the nearest link between two scan flops on one clock net. The copy takes about
75 s on the reduced block, and the hold repair's tests
(``tests/shift/hold_repair.sh``) reuse it, so the repair also starts from a
link that fails sign-off. Sign-off's clock check then also finds the delayed
receiver too far from the mean of the port registers (``port_skew``), which
the step prints as not judged.

Scan wirelength is the sum, over every chain link, of the routed wire that leads
from the driver to the receiving scan data pin (a flop's scan input, a latch's
``D``, a hold cell's input on a chain, or a scan-out port) and feeds no
functional sink. It is taken from the routed wire segments, not from net totals.
The scan-enable tree, clocks and tie nets are reported apart.

The distinctive scan load is a set of ``ceil(log2(L + 1))`` loads. Load b puts
bit b of each flop's position on its chain (counted from 1) into that flop, so
across the loads each flop on a chain holds a distinct code. After each load
the state of each flop in simulation is compared with the bit that its SCANDEF
position gives it. This checks the SCANDEF against the netlist without any of
clutha-scan's own code.

Rerun noise applies to functional timing only. It is the spread of the
baseline's functional figures over reruns from the same placement in which only
a neutral input changes, measured once when the block is frozen. The placement
that both variants branch from is the best of the placement seeds tried at that
time, and the stitch and the stock stitcher start from the same placed database.
Cell area is judged against the fixed 3% and DRC against no new violation.

Shift-mode exceptions
~~~~~~~~~~~~~~~~~~~~~

Your shift-mode SDC drops or bounds the checks at the functional data inputs
that the test clock reaches, because the scan flops' ``D`` checks carry no
Liberty condition, and it drops hold from the reset ports. The judge proves
these exceptions on the final database with ``scripts/exempt/exempt.py``. The
check loads the database with the SDC of the sign-off configuration's
``shift`` mode, with that mode's variables (``PARSE_PERIOD``, say), from the
project's root and on the built clock tree, as sign-off does. It writes the
constraints back with ``write_sdc`` and takes the exceptions from that file, so
it judges the pins that OpenSTA holds rather than the SDC's selection rules. A
line of the written file that it cannot read stops the check. A few commands
take effect without being written back (``set_disable_inferred_clock_gating``,
``set_assigned_check``, ``set_ideal_network`` and the like), so the check notes
them while the SDC is read and fails on them.

The shift-mode constants come from the setup's ``shift_value`` records, the tie
cells and the supply nets, propagated through the Liberty functions of the
combinational cells. No other value is taken as constant. Every
``set_case_analysis`` that OpenSTA holds must give the same value as these
constants. A value is live at a pin when it can change that pin under the
constants, and its cone is every pin or port that it reaches through
combinational cells while it stays live.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - exempted
     - proved when
   * - a scan flop's ``D`` (``set_false_path`` or ``set_max_delay -to``)
     - the pin that the cell's ``test_cell`` marks as scan enable is constant
       at its active level, and ``next_state`` with the cell's constants does
       not depend on ``D``
   * - a clock gate's enable
     - the gate's ``clock_gate_test_pin`` is constant, its statetable gives the
       same next state for both enable values, and its gated-clock function
       does not read the enable
   * - a non-scan flop's data input, a latch's or an SRAM input
     - the cell's function ignores the pin under the constants (a held clock,
       say), or the cell's state is contained: the cone of its outputs ends
       only at exempted inputs and at pins that their cells ignore. A scan data
       pin, a clock or asynchronous pin, any other timed input and every output
       port break it
   * - a reset port (``set_max_delay`` or ``set_false_path -hold -from``)
     - the port resets a ``shift_value`` flop away from its shift value through
       buffers and inverters alone, so it cannot be asserted in shift mode, or
       every register whose asynchronous pin it reaches has a contained state
       (a reset synchroniser) and it reaches no other timed input
   * - ``-from`` one clock ``-to`` another
     - not judged; printed as a crossing
   * - anything else (a multicycle path, ``-through``, ``-from`` pins, an
       output port, a false path inside one clock, clock groups, disabled arcs)
     - never; the check fails on it

A contained state may go wrong in shift mode without harm, because nothing
that shifting depends on ever reads it. A reset port that still reaches a
register is named in the log with the reason that it is accepted. The check
writes each exempted input, its kind, its exceptions and its reason to
``exempt.rpt``. It does not prove a crossing between clocks. The header parser's
bound from ``tcr_clk`` to ``test_clk`` rests on the tester stopping the test
clock while it loads the test-control register.

The check's tests in ``tests/checks/run_all.sh`` use the tiny block's
``tiny_shift.sdc``. They must fail on a scan flop whose scan enable is moved
onto a functional net, on a Liberty copy whose scan mux selects ``D`` while
scan enable is 1, on a flop reset straight from the reset port, on an exempted
lockup latch, whose state reaches a scan data pin, and on a multicycle path and
a disabled arc. A command that the reader does not know (``set_voltage``) must
stop the check with status 2.
