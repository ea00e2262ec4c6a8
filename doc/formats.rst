Exchange formats
================

clutha-scan passes every piece of data between the Tcl layer and the engine as a
line-oriented text file. Each file starts with a line that gives the format name
and its version, for example ``clutha-design 1``. After that, every line is one
record: a keyword followed by fields separated by white space. Empty lines and
lines whose first non-blank character is ``#`` are ignored. A record with an
unknown keyword, a wrong field count or a field that does not parse is an error,
reported as ``FILE:LINE: reason``, and the engine then exits with status 2
before it writes anything.

Names are the database's own strings, exactly as OpenROAD returns them from
``getName`` (instances, nets, ports, masters, pins). They never contain white
space, and no quoting is used. Lengths and coordinates are integers in database
units (the ``units`` record of the design view gives DBU per micron). Times are
in nanoseconds, written as decimals.

Patterns in the setup file use ``*`` as the only wildcard; every other
character, brackets included, is literal.

Design view
-----------

Written by ``clutha::export_design`` in the Tcl layer, with the first line
``clutha-design 2``. One view describes one database state. The engine also
reads version 1, which differs only in the ``mterm`` record.

.. list-table::
   :header-rows: 1

   * - record
     - fields
     - meaning
   * - ``design``
     - name
     - top block name
   * - ``units``
     - dbu
     - database units per micron
   * - ``liberty``
     - path
     - a Liberty file loaded in the session (the engine reads cell functions,
       sequential groups and clock-gating attributes from it); one record per
       file, at least one
   * - ``die``
     - x0 y0 x1 y1
     - die area
   * - ``core``
     - x0 y0 x1 y1
     - core area
   * - ``row``
     - x0 y0 x1 y1
     - one placement row
   * - ``master``
     - name class width height
     - every master used, with its LEF class without the subclass (``CORE``,
       ``BLOCK``, ``PAD`` ...), so a ``CORE TIELOW`` cell is written ``CORE``
   * - ``mterm``
     - master pin direction use x y
     - every signal pin of every master; direction ``input``, ``output`` or
       ``inout``; use ``signal`` or ``clock``; x y the centre of the bounding
       box of the pin's shapes in the master's own frame (orientation ``R0``,
       origin at the master's lower-left corner), rounded down to a whole
       database unit, ``- -`` when the pin has no
       shape. Supply pins are left out. A view whose first line is
       ``clutha-design 1`` writes the record without x y, and the engine then
       takes every pin at its instance's centre
   * - ``port``
     - name direction x y net
     - every block port except the supply ports, with the centre of its pin
       shape (``-1 -1`` when the port has no placed shape) and its net (``-``
       when unconnected)
   * - ``inst``
     - name master x0 y0 x1 y1 orient status flags
     - every instance with its placed bounding box, orientation (``R0`` ...),
       placement status (``PLACED``, ``FIRM``, ``LOCKED``, ``COVER``,
       ``UNPLACED``) and flags: a comma-separated list from ``dont_touch``,
       ``macro``, ``fixed``, or ``-``
   * - ``halo``
     - inst left bottom right top
     - the halo of a macro instance
   * - ``blockage``
     - x0 y0 x1 y1 kind
     - a placement blockage, kind ``hard`` or ``soft``; routing obstructions are
       not exported
   * - ``conn``
     - inst pin net
     - every connected signal pin of every instance; supply pins are left out
   * - ``net``
     - name flags
     - every signal net; flags ``dont_touch``, ``special`` or ``-``

``inst`` records come before the ``conn`` and ``halo`` records that name them,
and ``master`` records before the ``mterm`` and ``inst`` records that use them.

The engine computes the database fingerprint from the view: a 64-bit FNV-1a hash
over the lines ``inst NAME MASTER``, then ``conn INST PIN NET``, then
``port NAME NET`` (``-`` when unconnected), each group sorted bytewise and each
line ended by a newline, written as 16 hex digits.
Placement does not enter it, so legalisation after an edit does not change it.

Setup
-----

Written by the block owner, read by the engine and the Tcl layer, with the
first line ``clutha-setup 1``. It names no
domain, no flop count and no instance outside the test-control register.

.. list-table::
   :header-rows: 1

   * - record
     - fields
     - meaning
   * - ``chains``
     - N
     - number of chains
   * - ``scan_in``
     - pattern
     - scan-in ports; sorted in natural order (``scan_in[2]`` before
       ``scan_in[10]``)
   * - ``scan_out``
     - pattern
     - scan-out ports, sorted the same way; the i-th scan-in and the i-th
       scan-out port form port pair i
   * - ``test_clock``
     - port
     - the test clock port
   * - ``register``
     - pattern
     - instances of the test-control register; may be repeated
   * - ``shift_value``
     - pattern value
     - a register flop whose outputs are forced in shift mode: its ``Q`` to
       value (0 or 1) and its ``Q_N`` to the complement
   * - ``scan_enable``
     - pattern pin
     - the register flop and output pin whose net drives the scan-enable pins
       of stitched elements
   * - ``hold_margin``
     - ns
     - hold slack below which the hold-cell planner inserts a delay
   * - ``setup_margin``
     - ns
     - shift setup slack, at least 0, that a string of hold cells must leave at
       each corner; 0.10 when the record is absent
   * - ``critical_launchers``
     - N
     - scan elements that count as critical launchers at each corner of a slack
       view; an integer of at least 0, 32 when the record is absent
   * - ``port_links``
     - ``plan`` or ``after_route``
     - whether the hold-cell planner closes links from scan-in ports and into
       scan-out ports (``plan``, when the record is absent) or leaves them to
       the flow's shift hold step after routing (``after_route``)

Every record except ``critical_launchers``, ``setup_margin`` and
``port_links`` is required, ``register`` and ``shift_value`` at least once and
every other record exactly once. ``critical_launchers``, ``setup_margin`` and
``port_links`` may each be given once. Each
pattern must match at least one object, and a ``shift_value`` or
``scan_enable`` pattern only register members.
The numbers of scan-in and scan-out ports must equal ``chains``.

Timing view
-----------

The first line is ``clutha-timing 1``. Written by ``clutha::export_timing``
from one separate ``openroad`` process for each corner, which loads that corner
alone and the shift-mode SDC, with propagated clocks, the sign-off derates and
common-path pessimism removal. The file holds both corners. Each process loads
the derates and parasitics before it reads the SDC, as sign-off does, and loads
the parasitics again after it. A port budget that the SDC counts from the mean
clock arrival (``at_mean_arrival``) then takes the same reference register as
sign-off on the same database.

.. list-table::
   :header-rows: 1

   * - record
     - fields
     - meaning
   * - ``corner``
     - name role
     - a corner; role ``fast`` or ``slow``
   * - ``liberty``
     - corner path
     - a Liberty file of that corner (the hold-cell planner reads delay-cell
       delays from it)
   * - ``clock``
     - name port period
     - the test clock in the shift-mode SDC
   * - ``tnode``
     - pin parent
     - one pin of the test clock's tree, as ``inst/pin`` or a port name, and the
       tree pin that feeds it: the input pin of the cell whose output drives this
       pin's net, through an arc that the case analysis leaves enabled, or the
       port; ``-`` for the root port. Every buffer, inverter,
       gate and mux input and every sequential clock pin on the tree appears
   * - ``arrival``
     - corner pin early_rise late_rise early_fall late_fall
     - arrival of each transition at a tree pin, from the test clock's rising
       edge at the port at time 0 (rise and fall are the pin's own transition)
   * - ``element``
     - corner inst clk_to_q_min clk_to_q_max setup hold
     - for each scan element and lockup latch: clock-to-output (or
       gate-to-output) delays with the present load, the minimum derated by
       0.95 and the maximum by 1.05, and the setup and hold times of its scan
       data input (``SCD``, or ``D`` of a latch) at the present slews, not
       derated
   * - ``wire``
     - corner res_per_um cap_per_um
     - the signal wire model of the session (ohm and fF per micron)
   * - ``uncertainty``
     - corner setup hold
     - the test clock's setup and hold uncertainty, as OpenSTA holds them
       after reading the SDC. Every corner has exactly one record
   * - ``link``
     - corner from_inst from_pin to_inst to_pin hold_slack setup_slack
     - only in a links view: the slack of each chain link after the reorder, as
       OpenSTA reports it; a port end is written as ``PIN port_name``

The reorder subtracts the slow corner's setup uncertainty and the fast corner's
hold uncertainty from the slacks that it predicts from arrivals and Liberty
figures. An ``element`` record's clock-to-output includes the load of the
element's present scan link, so the reorder takes that link's wire off before
it adds a candidate link's wire. Link slacks come from OpenSTA's paths and
already include the uncertainty, so the hold-cell planner uses them as they
are. The export refuses
an SDC that sets an uncertainty at a pin or from the test clock to itself,
because one pair of figures per corner cannot describe it.

Slack view
----------

The first line is ``clutha-slack 1``. Written by ``clutha::export_slack`` with
the functional SDC, from one separate ``openroad`` process for each corner that
loads that corner's Liberty files alone. Each process applies the 0.95 early and
1.05 late derates and reads the SPEF or estimates parasitics from placement, as
for the timing view. The SDC is read with ``::clock_tree_built`` set to 1 when
you pass ``-tree_built`` and to 0 otherwise, so one SDC can serve before and
after clock-tree synthesis. You give the view to ``clutha stitch`` and
``clutha reorder`` with ``--slack``.

.. list-table::
   :header-rows: 1

   * - record
     - fields
     - meaning
   * - ``corner``
     - name ``worst`` slack
     - a corner and its worst functional setup slack in ns; one record per
       corner, all of them before the first ``slack`` record
   * - ``slack``
     - corner inst slack
     - the worst setup slack over the output pins of a register that is not a
       macro, in ns, or ``inf`` when no constrained path passes through them;
       one record per register at each corner

.. code-block:: text

   clutha-slack 1
   corner fast worst 0.1803
   corner slow worst -0.2929
   slack fast a3_reg 0.1803
   slack fast tcr_shift_0_reg inf
   slack slow a3_reg -0.2929
   slack slow tcr_shift_0_reg inf

A corner without any constrained setup path fails the export. The engine
rejects a repeated corner, a non-numeric worst slack, a ``slack`` record for a
corner that no ``corner`` record names or for an instance that is not in the
design, a second record for one instance at one corner, a non-numeric slack,
and a view in which some scan element has no record at some corner.

At each corner the engine takes the ``critical_launchers`` scan elements of
lowest finite slack as critical launchers. Instances that are not scan
elements, such as the test-control register, take no place in that count. The
output tree of a critical launcher is a rectilinear minimum spanning tree over
its ``Q`` pin and the pins of the functional sinks on its ``Q`` net, which
the links ride. An instance pin stands at its ``mterm`` record's x y, placed
in the instance's box by its orientation as DEF orients a cell (``MX`` mirrors
y within the box, ``MY`` mirrors x, ``R180`` both, and the rotated orientations
turn the point with the master); a pin without a shape, and every pin of a
version-1 view, stands at its instance's centre. A port stands at the centre
of its pin shape. Sinks on ``Q_N`` are not taken. Scan data pins of scan flops,
``clutha_`` cells and scan-out ports are left out, because they belong to the
chains. The stitch and the reorder then cost each link as its scan wire plus
eight times the wire that it adds to a critical launcher's output net, which is
the rectilinear distance from the receiver's scan data pin to the nearest wire
of the output tree: the ``SCD`` pin of a scan flop, the scan-out port's pin,
and for a lockup latch the centre at which the stitch places it. Each edge of the tree runs horizontally from the pin on the launcher's
side and then vertically. A critical launcher's lockup latch is placed on the
side that faces the box of the same pins. With
``critical_launchers 0``, or without a view, the plan is the same as without
the feature. The stitch and reorder reports list the critical launchers and the
wire that their links add.

Change list
-----------

Written by the engine, applied by ``clutha::apply_changes``.

.. code-block:: text

   clutha-changes 1
   fingerprint 9c1f02e4a77b3d10
   step stitch
   add_net clutha_scan_3_12
   add_inst clutha_lockup_3_1 sg13g2_dllrq_1 812300 440160 R0
   connect clutha_lockup_3_1 D clutha_scan_3_12
   disconnect u_core.queue_q_reg_12 SCD
   connect u_core.queue_q_reg_12 SCD clutha_scan_3_12
   connect_port scan_out[3] u_core.state_q_1_net

.. list-table::
   :header-rows: 1

   * - record
     - fields
     - meaning
   * - ``fingerprint``
     - hex
     - fingerprint of the database the list was made for
   * - ``step``
     - stitch, reorder or holdfix
     - the engine command that made it
   * - ``add_net``
     - net
     - new net; must not exist
   * - ``add_inst``
     - inst master x y orient
     - new instance in that orientation, with the lower-left corner of its
       placed bounding box at (x, y); it is legalised after the edit with every
       other cell locked
   * - ``remove_inst``
     - inst
     - remove an instance whose pins are all disconnected by earlier records
   * - ``disconnect``
     - inst pin
     - disconnect a pin from its present net
   * - ``connect``
     - inst pin net
     - connect an unconnected pin to a net
   * - ``connect_port``
     - port net
     - move a port to a net (its old net loses the port); used for scan-out
       ports
   * - ``remove_net``
     - net
     - remove a net that no pin or port is on any more

Records apply in order. Before the first edit the Tcl layer checks the
fingerprint and every record against the database state that the earlier records
would leave, and applies nothing if one fails. New instances and nets get
deterministic names with the prefix ``clutha_``.

SCANDEF
-------

DEF 5.8 ``SCANCHAINS`` with the usual ``VERSION``, ``DIVIDERCHAR``,
``BUSBITCHARS`` and ``DESIGN`` header and ``END DESIGN``. There is one DEF chain
for each segment, named ``chain<c>_seg<s>`` (both from 0, in shift order).

.. code-block:: text

   - chain3_seg1
     + PARTITION clk_core_rise
     + START clutha_lockup_3_1 Q
     + ORDERED
       ( u_core.a_reg ( IN SCD ) ( OUT Q ) )
       ( u_core.b_reg ( IN SCD ) ( OUT Q ) )
     + STOP PIN scan_out[3] ;

``START`` and ``STOP`` name a port (``PIN name``) or a lockup-latch pin. The
partition is ``<domain>_<edge>``, where the domain is named after the
functional clock port that the trace reaches through the test-clock mux (or the
root net where there is none) and the edge is ``rise`` or ``fall``. A hold cell
on a link is not listed, since it is not a scan element. The engine reads back
only SCANDEF files that it wrote.

Reports and summary
-------------------

Each command writes a text report (``stitch.rpt``, ``reorder.rpt``,
``holdfix.rpt``, ``trace.rpt``) and ``summary.json`` into its output folder. The
report's sections and the summary's keys are given in the user guide.

Commands
--------

The engine is one program, ``clutha``, with a subcommand for each step. Every
subcommand reads all of its inputs and checks them before it writes anything.
It writes its files into a hidden folder beside ``--out`` and renames that
folder to ``--out`` only when every file is written. An existing ``--out`` is
replaced as a whole and may hold only files named in the table below. An
option that a subcommand does not take, such as ``--slack`` for ``holdfix`` or
``trace``, is a usage error with exit status 2.

.. list-table::
   :header-rows: 1

   * - command
     - inputs
     - outputs in ``--out``
   * - ``clutha stitch``
     - ``--design`` ``--setup``, and ``--slack`` when you have a slack view
     - ``changes.txt``, ``scan.def``, ``stitch.rpt``, ``summary.json``
   * - ``clutha reorder``
     - ``--design`` ``--setup`` ``--scandef`` ``--timing``, and ``--slack``
       when you have a slack view
     - ``changes.txt``, ``scan.def``, ``reorder.rpt``, ``summary.json``
   * - ``clutha holdfix``
     - ``--design`` ``--setup`` ``--scandef`` ``--timing`` (a links view)
     - ``changes.txt``, ``holdfix.rpt``, ``summary.json``
   * - ``clutha trace``
     - ``--design`` ``--setup`` ``--scandef``
     - ``trace.rpt``, ``summary.json``
   * - ``clutha fingerprint``
     - ``--design``
     - prints the fingerprint on standard output

.. list-table::
   :header-rows: 1

   * - exit status
     - meaning
   * - 0
     - success; for ``trace``, every chain traces and matches the SCANDEF
   * - 1
     - ``trace`` found a break, a mismatch with the SCANDEF, a scan element on
       no chain, a SCANDEF chain that starts at no scan-in port, or a chain
       longer than ceil(F/N) + 1; the report names it
   * - 2
     - bad or unsupported input (a message gives the file, line and reason);
       nothing is written. A SCANDEF that names an unknown instance is bad
       input, except that ``trace`` reports a lockup latch named only as a
       segment's ``START`` or ``STOP`` and missing from the design as a break
   * - 3
     - internal error, such as a planner result that fails the engine's own
       consistency checks; nothing is written
